# HELD WIRES

# A scratch session from the edited DEF routes the changed nets alone. The
# router moves the wires of neighbouring nets, and FIXED wires stall it, so
# every other routed net becomes a special net with the same shapes, which
# it routes round and never moves. Only the changed nets' new wiring is
# taken back into the layout.
source [file dirname [info script]]/lib.tcl
set_thread_count $::env(NUM_CORES)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_eco_edits.def
set block [ord::get_db_block]

set kind_of [dict create]
set file [open $::env(RESULTS_DIR)/eco_nets.txt]
while {[gets $file line] >= 0} {
  dict set kind_of [lindex $line 0] [lindex $line 1]
}
close $file

set held 0
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  set kind [expr {[dict exists $kind_of [$net getName]] ? [dict get $kind_of [$net getName]] : "held"}]
  if {$kind in {new reroute}} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO held $held nets with $shapes shapes as special wiring"

# BRANCHES

# A net that only gains pins keeps every wire. Its new pins and its driver's
# output form a branch net, routed here and joined to it afterwards through
# the output pin's shape, which is long enough for a second access point.
array set gained {}
set file [open $::env(RESULTS_DIR)/eco_gains.txt]
while {[gets $file line] >= 0} {
  lassign $line net_name cell pin
  lappend gained($net_name) [[$block findInst $cell] findITerm $pin]
}
close $file
set branches [open $::env(RESULTS_DIR)/eco_branches.txt w]
set count 0
foreach net_name [lsort [array names gained]] {
  set net [$block findNet $net_name]
  set centre_x 0
  set centre_y 0
  foreach iterm $gained($net_name) {
    lassign [$iterm getAvgXY] ok x y
    set centre_x [expr {$centre_x + $x / double([llength $gained($net_name)])}]
    set centre_y [expr {$centre_y + $y / double([llength $gained($net_name)])}]
  }
  set anchor [net_driver $net]
  if {$anchor eq ""} {
    error "net $net_name has no driver to branch from"
  }
  lassign [$anchor getAvgXY] ok x y
  set best [expr {hypot($x - $centre_x, $y - $centre_y)}]
  set branch [odb::dbNet_create $block eco_branch_$count]
  foreach iterm [concat [list $anchor] $gained($net_name)] {
    $iterm disconnect
    $iterm connect $branch
  }
  puts $branches "eco_branch_$count $net_name [[$anchor getInst] getName] [[$anchor getMTerm] getName]"
  puts [format "ECO branch of %s from %s/%s, %.1f um" $net_name [[$anchor getInst] getName] [[$anchor getMTerm] getName] [expr {$best / 1000.0}]]
  incr count
}
close $branches

# ROUTING

# The changed nets keep to the layers below the held ones.
set_routing_layers -signal $::env(ECO_ROUTE_LAYERS)
global_route -verbose
detailed_route -output_drc $::env(RESULTS_DIR)/5_eco_route_drc.rpt -verbose 0
write_def $::env(RESULTS_DIR)/5_eco_scratch.def
