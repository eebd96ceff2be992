source [file dirname [info script]]/corners.tcl
load_one_corner $::env(RESULTS_DIR)/6_final.odb $::env(VIEW_CORNER)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set stem $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)

# PARASITICS

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.$::env(VIEW_CORNER).spef
read_spef $stem.$::env(VIEW_CORNER).spef

# VIEWS

# One corner alone is loaded, so the model's arcs carry this corner's
# delays only. The constraints name no driving cell, which would count into
# every arc.
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) $stem.$::env(VIEW_CORNER).lib
puts [format "STAGE view %s %.1f s" $::env(VIEW_CORNER) [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
