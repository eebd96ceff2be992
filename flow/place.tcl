source [file dirname [info script]]/lib.tcl
load_design $::env(RESULTS_DIR)/3_power.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# FIRST PLACEMENT

# Only to learn where the scan flops fall before the chains are stitched.
global_placement -density $::env(PLACE_DENSITY)

source [file dirname [info script]]/scan_stitch.tcl

if {$::env(SPARE_PITCH) ne ""} {
  source [file dirname [info script]]/spares.tcl
}

# The reset pins that a planned change moves get a driver of their own: a
# buffer behind an AOI21 whose B input takes the reset and whose A inputs
# are tied low. The change then reaches them by rewiring the two tied pins
# alone, and every wire of the reset and of the buffer's net stays. Neither
# cell nor its nets are repaired.
if {$::env(ECO_TAP_PINS) ne ""} {
  set block [ord::get_db_block]
  set tap_pins [lmap pin $::env(ECO_TAP_PINS) {get_pins $pin}]
  insert_buffer -load_pins $tap_pins -buffer_cell $::env(ECO_TAP_CELL) -buffer_name eco_tap -net_name eco_tap
  lassign [split [lindex $::env(ECO_TAP_PINS) 0] /] tap_load tap_pin
  set tap_net [[[$block findInst $tap_load] findITerm $tap_pin] getNet]
  set tap_buffer [[net_driver $tap_net] getInst]

  # The reset of the active level: back through buffers to the inverter
  # that makes the pins' low-active reset.
  set reset_net [[$tap_buffer findITerm A] getNet]
  set source [[net_driver $reset_net] getInst]
  while {[string match BUF* [[$source getMaster] getName]]} {
    set source [[net_driver [[$source findITerm A] getNet]] getInst]
  }
  if {![string match INV* [[$source getMaster] getName]]} {
    error "the tap pins' reset comes from [$source getName], not an inverter"
  }
  set reset_high [[$source findITerm A] getNet]

  set hook [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_HOOK_CELL)] eco_hook]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] eco_hook_tie]
  set hook_net [odb::dbNet_create $block eco_hook_n]
  set tie_net [odb::dbNet_create $block eco_hook_lo]
  foreach inst [list $hook $tie] {
    $inst setLocation {*}[$tap_buffer getLocation]
    $inst setPlacementStatus PLACED
  }
  [$tie findITerm L] connect $tie_net
  [$hook findITerm A1] connect $tie_net
  [$hook findITerm A2] connect $tie_net
  [$hook findITerm B] connect $reset_high
  [$hook findITerm Y] connect $hook_net
  [$tap_buffer findITerm A] disconnect
  [$tap_buffer findITerm A] connect $hook_net
  foreach object [list $tap_buffer $hook $tie $tap_net $hook_net $tie_net] {
    $object setDoNotTouch 1
  }
  puts "ECO_TAP [$hook getName] on [$reset_high getName] drives [$tap_buffer getName], which drives [$tap_net getName] to [expr {[llength [$tap_net getITerms]] - 1}] pins"
}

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
