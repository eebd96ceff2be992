read_db $::env(RESULTS_DIR)/4_place.odb
write_def $::env(RESULTS_DIR)/4_place.def

# Taps have no logic and no timing view, so the netlist for the equivalence
# check leaves them out.
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/4_place.v
