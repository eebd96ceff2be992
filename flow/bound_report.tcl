# Paths of the asynchronous pins' bounds on the final layout at the slow corner, with the hand-off
# SPEF, in one mode a session: scan_en's fall in capture, the reset pins in functional mode.
source [file dirname [info script]]/corners.tcl
load_one_corner $::env(RESULTS_DIR)/6_final.odb slow
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).slow.spef
if {$::env(BOUND_MODE) eq "capture"} {
  puts "=== capture: scan_en"
  report_checks -path_delay max -from [get_ports scan_en] -format end -group_path_count 3
  report_checks -path_delay max -from [get_ports scan_en] -to [get_cells {*u_sync_scan_en.stage[0]*}] -format end \
    -group_path_count 2
} else {
  puts "=== func: reset pins"
  report_checks -path_delay max -from [get_ports {rst_smp_n rst_fab_n}] -format end -group_path_count 4
}
