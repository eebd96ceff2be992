source [file dirname [info script]]/lib.tcl
load_design $::env(RESULTS_DIR)/3_power.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# FIRST PLACEMENT

# Only to learn where the scan flops fall before the chains are stitched.
global_placement -density $::env(PLACE_DENSITY)

source [file dirname [info script]]/scan_stitch.tcl

# PLACEMENT WITH SCAN

# Placement's route estimate aims at 90% of capacity, to leave the rest for
# the clock tree and the hold buffers, which come after it.
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) \
  -routability_target_rc_metric $::env(PLACE_ROUTE_TARGET)
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# The scan enable tree and the repair buffers are new since the grid was built.
global_connect

# UTILIZATION

set block [ord::get_db_block]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "UTILIZATION %.1f %%, cells, taps and macros %.1f um2 in a core of %.1f um2" \
  [expr {100.0 * $used / $core_area}] $used $core_area]

save_stage 4_place
