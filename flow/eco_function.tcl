source [file dirname [info script]]/corners.tcl
load_corners $::env(ECO_START_ODB)
read_constraints_after_tree
set block [ord::get_db_block]
file mkdir $::env(RESULTS_DIR)

# The release's own parasitics, one file a corner, time the start. Shift
# mode's scene takes the fast corner's file.
foreach {scene corner} {slow slow fast fast shift_fast fast} {
  read_spef -corner $scene $::env(ECO_START_SPEF_DIR)/$::env(DESIGN_NAME).$corner.spef
}
report_corners eco_start

# Master and place of every cell, to count what the change adds, removes and moves.
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the released layout"
  }
  return $net
}

proc iterm_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "cell $inst_name is not in the released layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "cell $inst_name has no pin $pin"
  }
  return $iterm
}

# A net of the edit list is a new net, a net of the layout, or the net on
# a register's pin, written @CELL/PIN.
proc edit_net {name} {
  global new_nets
  if {[info exists new_nets($name)]} {
    return $new_nets($name)
  }
  if {[string index $name 0] eq "@"} {
    regexp {^@(.+)/([^/]+)$} $name -> inst_name pin
    set net [[iterm_of $inst_name $pin] getNet]
    if {$net eq "NULL"} {
      error "pin $inst_name/$pin has no net"
    }
    return $net
  }
  if {[regexp {^eco_net_} $name]} {
    set new_nets($name) [odb::dbNet_create [ord::get_db_block] $name]
    return $new_nets($name)
  }
  return [find_net $name]
}

# EDITS

# Each line of the list is "cell NAME MASTER", "pin NAME PIN NET" or
# "move REGISTER PIN NET", in that order.
set touched {}
set new_cells {}
set stream [open $::env(ECO_EDITS)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [split $line " "]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master_name
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "no cell $master_name"
      }
      lappend new_cells [odb::dbInst_create $block $master $name]
    }
    pin {
      lassign $fields - name pin net_name
      set net [edit_net $net_name]
      [iterm_of $name $pin] connect $net
      dict set touched [$net getName] 1
    }
    move {
      lassign $fields - name pin net_name
      set iterm [iterm_of $name $pin]
      set old_net [$iterm getNet]
      $iterm disconnect
      set net [edit_net $net_name]
      $iterm connect $net
      dict set touched [$old_net getName] 1
      dict set touched [$net getName] 1
      puts "ECO $name/$pin moves from [$old_net getName] to [$net getName]"
    }
    default {
      error "unknown edit: $line"
    }
  }
}
close $stream

# DEAD LOGIC

# A cell whose outputs drive nothing is removed, until none is left. Only
# logic is swept: registers, macros and clock cells stay.
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set removed {}
set removed_fill {}
set candidates {}
dict for {name -} $touched {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend candidates [$iterm getInst]
    }
  }
}
while {[llength $candidates] > 0} {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[lsearch -exact $removed [$inst getName]] >= 0 || ![drives_nothing $inst]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [regexp {^(ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict set touched [$net getName] 1
    if {[$iterm isInputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend candidates [$driver getInst]
        }
      }
    }
  }
  lappend removed [$inst getName]
  puts "ECO removes [$inst getName] ([$master getName])"
  odb::dbInst_destroy $inst
}

# PLACEMENT

# Each new cell starts at the middle of the cells it connects to. Fill and
# decaps within a few sites of it give way, every other cell is locked while
# the new ones are legalized, and the gaps are filled again afterwards.
set clear_x [dbu 3.0]
set clear_y [dbu 0.6]
foreach inst $new_cells {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach fill [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$fill getMaster] getName]]} {
      continue
    }
    lassign [$fill getLocation] fx fy
    if {abs($fx - $x) <= $clear_x && abs($fy - $y) <= $clear_y} {
      lappend removed_fill [$fill getName]
      odb::dbInst_destroy $fill
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "ECO places %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
write_db $::env(RESULTS_DIR)/5_eco_placed.odb

# REROUTE

# Every net whose pins changed loses its wires, and the router joins it
# again around the rest. A net left with no pins is deleted.
global_route -start_incremental
set rerouted 0
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    puts "ECO deletes net $name"
    odb::dbNet_destroy $net
    continue
  }
  incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/5_eco_function_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# FILL

filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement

# FIGURES

set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    incr added
  } elseif {[lindex $before($name) 1] ne [$inst getLocation]} {
    incr moved
  }
}
puts "ECO [llength $new_cells] logic cells added, [llength $removed] removed, [llength $removed_fill] fill cells removed,\
  $added cells added with fill, $moved moved, $rerouted nets rerouted"
save_stage 5_eco_function

# Timing after the change, on its own extraction, which comes after the
# database is written since it drops the router's patches.
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_corners eco_end
