source [file dirname [info script]]/lib.tcl
set ::stage_start [clock milliseconds]
set_thread_count $::env(NUM_CORES)

# The spliced DEF becomes the database that the final stage reads.
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_eco_spare.def
save_stage 5_eco_spare
