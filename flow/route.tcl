source [file dirname [info script]]/corners.tcl
load_corners $::env(RESULTS_DIR)/5_cts.odb
estimate_parasitics -placement
read_constraints_after_tree

# GLOBAL ROUTE

# The router writes a congestion report only where edges overflow, so an
# old report is removed first and an empty one stands for none.
set congestion_reports [list $::env(RESULTS_DIR)/5_global_route_congestion.rpt \
  $::env(RESULTS_DIR)/5_global_route_congestion_repaired.rpt]
file delete -force {*}$congestion_reports

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
global_route -congestion_report_file $::env(RESULTS_DIR)/5_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route

# Repair on the global routes, which are updated where cells change.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/5_global_route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_corners global_route_repaired
write_db $::env(RESULTS_DIR)/5_global_route.odb
foreach report $congestion_reports {
  if {![file exists $report]} {
    close [open $report w]
  }
}

# ANTENNAS

# The kit's technology LEF has no antenna rules and its library no diode, so
# the check must find nothing here, and the detailed router's own bridges
# are the repair if a later kit brings rules.
set antenna_nets [check_antennas -report_file $::env(RESULTS_DIR)/5_antenna_global.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules on the global routes"
}

# DETAILED ROUTE

detailed_route -output_drc $::env(RESULTS_DIR)/5_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set antenna_nets [check_antennas -report_file $::env(RESULTS_DIR)/5_antenna_route.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules after detailed routing"
}

# FILL

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_stage 5_route
