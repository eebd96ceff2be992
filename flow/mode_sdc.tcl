source [file dirname [info script]]/corners.tcl
load_one_corner $::env(RESULTS_DIR)/6_final.odb slow
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The mode's constraints, flat, with the port budgets tied to this layout's
# mean clock arrival.
write_sdc $::env(HANDOFF_DIR)/$::env(MODE).sdc
