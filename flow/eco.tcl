source [file dirname [info script]]/corners.tcl
load_corners $::env(RESULTS_DIR)/5_route.odb
read_constraints_after_tree
set block [ord::get_db_block]

# SIGN-OFF PARASITICS

# The round is timed on the parasitics that sign-off extracted, one file a
# corner, so its slack starts where sign-off's ended. Shift mode's scene
# takes the fast corner's file.
foreach {corner file} $::env(ECO_SPEF_FILES) {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$file
}
report_corners eco_start

# Master and place of every cell, to find what the round changes.
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# EDITS

# Each line of the list is "hold PIN" or "setup PIN". A hold endpoint gets a
# delay cell in front of it, a setup endpoint a repair of setup, which
# reaches every failing path.
remove_fillers
global_route -start_incremental
set repair_setup 0
set count 0
set stream [open $::env(ECO_ENDPOINTS)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line kind pin
  if {$kind eq "hold"} {
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [get_pins $pin] \
      -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    incr count
  } elseif {$kind eq "setup"} {
    set repair_setup 1
  } else {
    error "unknown kind $kind in $::env(ECO_ENDPOINTS)"
  }
}
close $stream
if {$repair_setup} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}

# Cells that the round left alone stay where they are while the new and
# resized ones are legalized.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# REROUTE

# Every net on a cell that is new, resized or moved loses its wires, and
# the router joins it again around the rest.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength [dict keys $touched]] nets rerouted, $count hold cells"
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/5_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# FILL

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
save_stage 5_eco

# Timing after the round, on its own extraction, which comes after the
# database is written since it drops the router's patches.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_corners eco_end
