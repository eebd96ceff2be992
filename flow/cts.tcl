source [file dirname [info script]]/corners.tcl
load_corners $::env(RESULTS_DIR)/4_place.odb
read_flow_constraints
estimate_parasitics -placement
set block [ord::get_db_block]

# CONTROLLER AND GATES

# The controllers' gates and multiplexers and the unit clock gates are the
# RTL's own cells, so the tree builder neither copies nor resizes them.
set_dont_touch [get_cells {*u_icg *u_mux.u_mux *u_mux.u_select_inv}]

# PORT BUFFERS

# Every input that switches reaches the logic through a buffer of its own
# beside the pin. Inputs that nothing reads, or whose net already ends at a
# lone buffer, are left as they are, and outputs leave straight from their
# registers.
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk_smp clk_fab scan_clk}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
    -buffer_name port_buffer_$count -net_name port_buffer_net_$count
  incr count
}
# Repair would take a buffer on a path with slack to spare out again.
if {$count > 0} {
  set_dont_touch [get_cells port_buffer_*]
}
puts "input buffers added: $count"
detailed_placement

# UNIT CLOCK GATES

# The placer leaves each unit gate near its enable logic, often far from the
# registers it clocks, and the gated branch then carries the reach of the
# die. Each gate moves to the middle of its registers, so the ungated trunk
# covers the distance and the branch below the gate stays local.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [regexp {^u_clkctl_} [plain_name $inst]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set location [$iterm getAvgXY]
      lappend xs [lindex $location 1]
      lappend ys [lindex $location 2]
    }
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
}
detailed_placement

# UNIT GATE COPIES

# A unit's registers can spread over half the die, so a single gate in their
# middle leaves a deep tree below it. Where UNIT_GATE_SINKS is set, each unit
# gate is copied until no copy clocks more registers than that, every copy
# taking one compact group of them, so the trunk covers the distance and each
# branch below a gate stays local. Copies share the gate's enable and test
# enable, so each register sees the same gated clock. UNIT_GATE_CELL, where
# set, is the cell of every unit gate and copy.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

if {$::env(UNIT_GATE_SINKS) ne ""} {
  set unit_gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![regexp {^u_clkctl_} [plain_name $inst]]} {
      lappend unit_gates $inst
    }
  }
  set copies 0
  foreach gate $unit_gates {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
      }
    }
    set parts [split_sinks $sinks $::env(UNIT_GATE_SINKS)]
    foreach part $parts {
      set xs {}
      set ys {}
      foreach sink $part {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      if {$part eq [lindex $parts 0]} {
        $gate setLocation $x $y
        continue
      }
      set copy [odb::dbInst_create $block [$gate getMaster] unit_gate_copy_$copies]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block unit_gate_copy_net_$copies]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  if {$copies > 0} {
    set_dont_touch [get_cells unit_gate_copy_*]
  }
  if {$::env(UNIT_GATE_CELL) ne ""} {
    set master [[ord::get_db] findMaster $::env(UNIT_GATE_CELL)]
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]] && ![regexp {^u_clkctl_} [plain_name $inst]]} {
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch $held
      }
    }
  }
  puts "unit gate copies: $copies, at most $::env(UNIT_GATE_SINKS) registers a gate"
  detailed_placement
}

# CONTROLLER PLACE

# The placer leaves a controller's gate and multiplexer beside its clock pin
# in the die's corner, so the trunk spans the die. Where a build names the
# domain in CLOCK_CONTROLLER_CENTRE, both move the share
# CLOCK_CONTROLLER_SHARE of the way to the middle of the domain's clock
# pins, one unit gate down, and the wire from the pin becomes the root's,
# ahead of the controller.
foreach domain $::env(CLOCK_CONTROLLER_CENTRE) {
  set mux [$block findInst u_clkctl_$domain.u_mux.u_mux]
  set xs {}
  set ys {}
  set nets [list [[$mux findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[[$iterm getInst] findITerm GCLK] getNet]
      } elseif {[$master isBlock] || [is_register $master]} {
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set share $::env(CLOCK_CONTROLLER_SHARE)
  lassign [$mux getLocation] mux_x mux_y
  set x [expr {round($mux_x + $share * ([tcl::mathop::+ {*}$xs] / double([llength $xs]) - $mux_x))}]
  set y [expr {round($mux_y + $share * ([tcl::mathop::+ {*}$ys] / double([llength $ys]) - $mux_y))}]
  foreach name [list u_clkctl_$domain.u_gate.u_icg u_clkctl_$domain.u_mux.u_mux u_clkctl_$domain.u_mux.u_select_inv] {
    [$block findInst $name] setLocation $x $y
  }
  puts [format "controller of clk_%s moved to (%.1f, %.1f) um, %.2f of the way to the middle of %d clock pins" \
    $domain [microns $x] [microns $y] $share [llength $xs]]
  detailed_placement
}

# MACRO CLOCK PINS

# The tree builder gives macros a tree of their own, clocked well ahead of
# the registers beside them. Their clock pins leave the nets for the build
# and hang on their own gate's register tree after it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# TREE

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none {*}$::env(CTS_TOOL_ARGS)

# Follows a clock net down through the tree's buffers and returns the nets
# that drive register clock pins, each with its driver's location.
proc leaf_nets {net} {
  set leaves {}
  set reaches_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register [$inst getMaster]]} {
      set reaches_register 1
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set leaves [concat $leaves [leaf_nets [[$inst findITerm Y] getNet]]]
    }
  }
  if {$reaches_register} {
    set driver [net_driver $net]
    lappend leaves [list $net {*}[lrange [$driver getAvgXY] 1 2]]
  }
  return $leaves
}

# Each macro gets a leaf buffer of its own beside its clock pins, driven
# from the net above the nearest register leaf, so it sits at the same depth
# of the tree as the registers around it. A regfile's two clock pins load
# it with about 50 fF, so the buffer is a strong one.
set hung 0
foreach {iterm root} $macro_clocks {
  set inst [$iterm getInst]
  if {[info exists macro_leaf($inst)]} {
    $iterm connect $macro_leaf($inst)
    continue
  }
  lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
  set best ""
  foreach leaf [leaf_nets $root] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set name macro_clock_leaf_$hung
  set net [odb::dbNet_create $block macro_clock_net_$hung]
  $net setSigType CLOCK
  if {$best eq ""} {
    set parent $root
  } else {
    set parent [[[[net_driver $best] getInst] findITerm A] getNet]
  }
  set master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set halo [dbu [lindex $::env(MACRO_PLACE_HALO) 0]]
  set macro_box [$inst getBBox]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {$pin_x - $halo - [$master getWidth]}]
  } else {
    set x [expr {$pin_x + $halo}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set macro_leaf($inst) $net
  incr hung
}
detailed_placement
puts "macro leaf buffers on the register tree: $hung"

# TRUNK RULE

# Nets of the tree that reach no register or macro are the trunks, routed on
# M6 and M7 at double spacing, which halves their coupling. The kit's width
# table on M6 and M7 allows 32 nm and then 160 nm, so a double width of
# 64 nm is not legal there and the wires keep the least width.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([is_register [[$iterm getInst] getMaster]] || [[[$iterm getInst] getMaster] isBlock])} {
      set trunk 0
      break
    }
  }
  if {$trunk && [llength [$net getITerms]] > 1} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "trunk nets with the double rule: $trunks"

estimate_parasitics -placement
source [file dirname [info script]]/clock_report.tcl
write_tree_report $::env(RESULTS_DIR)/5_cts_tree.txt

# REPAIR

# Port delays now count from the registers' mean arrival.
read_constraints_after_tree
estimate_parasitics -placement
report_corners tree
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
report_corners setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_corners hold
detailed_placement
check_placement
estimate_parasitics -placement
report_corners 5_cts
write_tree_report $::env(RESULTS_DIR)/5_cts_tree_repaired.txt

save_stage 5_cts
