source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_report.tcl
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

# Moves a pin to another net, or off its net where none is given, past the
# holds on its instance and on both nets.
proc move_pin {iterm net} {
  set held {}
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "" && $object ne "NULL"} {
      lappend held $object [$object isDoNotTouch]
      $object setDoNotTouch 0
    }
  }
  $iterm disconnect
  if {$net ne ""} {
    $iterm connect $net
  }
  foreach {object hold} $held {
    $object setDoNotTouch $hold
  }
}

# ROOT WIRE BUFFERS

# A moved controller leaves a long wire from its clock pin to its gate, which
# the tree builder buffers differently on every build, and always behind a
# root buffer of its own. Where CLOCK_ROOT_WIRE_BUFFER names a cell, the wire
# gets a buffer of it at each share of its length from the pin in
# CLOCK_ROOT_WIRE_SHARES, and the pin's net and the wire are held, so that
# neither the builder nor repair buffers them anew. The controller's own
# registers beside the pin then hang on a buffer of their own, and are
# delayed to the rest of the domain once the tree stands. The wire is taken
# to leave the west edge along the pin's row, under the macro row, and to
# turn north in the controller's column, since a straight line from the pin
# crosses the macros.
if {$::env(CLOCK_ROOT_WIRE_BUFFER) ne ""} {
  set master [[ord::get_db] findMaster $::env(CLOCK_ROOT_WIRE_BUFFER)]
  foreach domain $::env(CLOCK_CONTROLLER_CENTRE) {
    set port [$block findBTerm clk_$domain]
    set port_net [$port getNet]
    set port_box [$port getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set gate [$block findInst u_clkctl_$domain.u_gate.u_icg]
    lassign [$gate getLocation] gate_x gate_y
    set dx [expr {$gate_x - $port_x}]
    set dy [expr {$gate_y - $port_y}]
    set registers {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} {
        lappend registers $iterm
      }
    }

    set load [$gate findITerm CLK]
    set count 0
    foreach share [lsort -real -decreasing $::env(CLOCK_ROOT_WIRE_SHARES)] {
      set along [expr {$share * (abs($dx) + abs($dy))}]
      if {$along <= abs($dx)} {
        set x [expr {round($port_x + ($dx < 0 ? -$along : $along))}]
        set y $port_y
      } else {
        set x $gate_x
        set y [expr {round($port_y + ($dy < 0 ? abs($dx) - $along : $along - abs($dx)))}]
      }
      set buffer [odb::dbInst_create $block $master root_wire_buffer_${domain}_$count]
      set net [odb::dbNet_create $block root_wire_net_${domain}_$count]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      move_pin $load $net
      [$buffer findITerm A] connect $port_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
      $net setDoNotTouch 1
      puts [format "root wire of clk_%s buffered at (%.1f, %.1f) um, %.2f of the way from the pin" \
        $domain [microns $x] [microns $y] $share]
      set load [$buffer findITerm A]
      incr count
    }

    if {[llength $registers] > 0} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]] \
        controller_register_buffer_$domain]
      set net [odb::dbNet_create $block controller_register_net_$domain]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $net
      foreach iterm $registers {
        move_pin $iterm $net
      }
      $buffer setLocation $port_x $port_y
      $buffer setPlacementStatus PLACED
    }
    $port_net setDoNotTouch 1
  }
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

# BALANCE ABOVE THE GATES

# The builder balances a gate whose trunk is short with a level of buffers
# of its own below the gate, which lengthens the leaves. Where
# UNIT_GATE_INPUT_BUFFER names a cell, a unit gate that drives clock buffers
# alone takes them onto its clock input instead, each resized to that cell,
# since it now drives a single pin. The move is kept only if the gate's input
# then comes no later than the latest gate input of its domain, so the trunk
# share does not grow. A gate that drives several buffers is copied for each
# further one, every copy beside its buffer with the gate's enable and test
# enable. Such a gate then drives its buffers' loads, so it takes
# UNIT_GATE_LARGE_CELL where that is set.
# Latest late arrival at the slow corner over the gates' clock inputs that
# the port reaches, or nothing.
proc latest_gate_input {port gates} {
  set latest ""
  foreach gate $gates {
    set arrival [clock_arrival $port slow [plain_name $gate]/CLK]
    if {$arrival ne "" && ($latest eq "" || [lindex $arrival 1] > $latest)} {
      set latest [lindex $arrival 1]
    }
  }
  return $latest
}

proc lift_buffers {gate buffers trunk_net input_master large_master} {
  set block [ord::get_db_block]
  set master [$gate getMaster]
  set moves {}
  set copies {}
  set nets {}
  set gate_net [[$gate findITerm GCLK] getNet]
  foreach buffer [lrange $buffers 1 end] {
    set branch_net [[$buffer findITerm Y] getNet]
    lappend moves [list [$buffer findITerm Y] $branch_net] [list [$buffer findITerm A] $gate_net]
    move_pin [$buffer findITerm Y] ""
    set copy [odb::dbInst_create $block $master unit_gate_branch_[incr ::branch_count]]
    foreach pin {ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    [$copy findITerm GCLK] connect $branch_net
    set net [odb::dbNet_create $block unit_gate_branch_net_$::branch_count]
    $net setSigType CLOCK
    move_pin [$buffer findITerm A] $trunk_net
    [$buffer findITerm Y] connect $net
    [$copy findITerm CLK] connect $net
    $copy setLocation {*}[$buffer getLocation]
    $copy setPlacementStatus PLACED
    $copy setDoNotTouch 1
    lappend copies $copy
    lappend nets $net
  }
  set buffer [lindex $buffers 0]
  set branch_net [[$buffer findITerm Y] getNet]
  lappend moves [list [$buffer findITerm Y] $branch_net] [list [$gate findITerm GCLK] $gate_net] \
    [list [$buffer findITerm A] $gate_net] [list [$gate findITerm CLK] $trunk_net]
  move_pin [$buffer findITerm Y] ""
  move_pin [$gate findITerm GCLK] $branch_net
  move_pin [$buffer findITerm A] $trunk_net
  move_pin [$gate findITerm CLK] $gate_net
  [$buffer findITerm Y] connect $gate_net
  set place [$buffer getLocation]
  $buffer setLocation {*}[$gate getLocation]
  set buffer_masters [lmap inst $buffers {$inst getMaster}]
  foreach inst $buffers {
    $inst swapMaster $input_master
  }
  if {$large_master ne ""} {
    foreach inst [concat $gate $copies] {
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $large_master
      $inst setDoNotTouch $held
    }
  }
  return [list $moves $copies $nets $master $buffer $place $buffers $buffer_masters]
}

proc restore_buffers {gate lift} {
  lassign $lift moves copies nets master buffer place buffers buffer_masters
  $buffer setLocation {*}$place
  foreach inst $buffers inst_master $buffer_masters {
    $inst swapMaster $inst_master
  }
  foreach inst $copies {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  incr ::branch_count -[llength $copies]
  foreach move [lreverse $moves] {
    move_pin {*}$move
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  set held [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  $gate swapMaster $master
  $gate setDoNotTouch $held
}

if {$::env(UNIT_GATE_INPUT_BUFFER) ne ""} {
  set input_master [[ord::get_db] findMaster $::env(UNIT_GATE_INPUT_BUFFER)]
  set large_master ""
  if {$::env(UNIT_GATE_LARGE_CELL) ne ""} {
    set large_master [[ord::get_db] findMaster $::env(UNIT_GATE_LARGE_CELL)]
  }
  estimate_parasitics -placement
  set unit_gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![regexp {^u_clkctl_} [plain_name $inst]]} {
      lappend unit_gates $inst
    }
  }
  set moved 0
  set branches 0
  set branch_count 0
  foreach port {clk_smp clk_fab} {
    set latest [latest_gate_input $port $unit_gates]
    foreach gate $unit_gates {
      if {[latest_gate_input $port [list $gate]] eq ""} {
        continue
      }
      set buffers {}
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set buffer [$iterm getInst]
        if {![string match BUF* [[$buffer getMaster] getName]] || [string match macro_clock_leaf_* [$buffer getName]]} {
          set buffers {}
          break
        }
        lappend buffers $buffer
      }
      if {[llength $buffers] == 0} {
        continue
      }
      set lift [lift_buffers $gate $buffers [[$gate findITerm CLK] getNet] $input_master $large_master]
      estimate_parasitics -placement
      if {[latest_gate_input $port [concat $gate [lindex $lift 1]]] > $latest} {
        restore_buffers $gate $lift
        continue
      }
      incr moved
      incr branches [llength [lindex $lift 1]]
    }
  }
  estimate_parasitics -placement
  puts "unit gates with their balancing buffers above them: $moved, with $branches more copies"
  detailed_placement
}

# LARGE UNIT GATES

# Where UNIT_GATE_LARGE_CELL is set, a unit gate that drives more than
# UNIT_GATE_LARGE_LOAD fF once the tree stands takes that cell, the most
# loaded first, and keeps it only if no gate input of the domain then comes
# later than the latest did before. The tree is not built with this cell,
# because its clock pin loads the trunk nearly three times as much, and the
# builder then makes a trunk some 30 ps longer.
if {$::env(UNIT_GATE_LARGE_CELL) ne ""} {
  estimate_parasitics -placement
  set master [[ord::get_db] findMaster $::env(UNIT_GATE_LARGE_CELL)]
  set unit_gates {}
  set loaded {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [regexp {^u_clkctl_} [plain_name $inst]]} {
      continue
    }
    lappend unit_gates $inst
    set load [[sta::find_net [[[$inst findITerm GCLK] getNet] getName]] capacitance [sta::cmd_scene] max]
    if {$load > $::env(UNIT_GATE_LARGE_LOAD) * 1e-15} {
      lappend loaded [list $inst $load]
    }
  }
  set ports {clk_smp clk_fab}
  set latest [lmap port $ports {latest_gate_input $port $unit_gates}]
  set count 0
  foreach item [lsort -real -decreasing -index 1 $loaded] {
    set inst [lindex $item 0]
    set old_master [$inst getMaster]
    if {$old_master eq $master} {
      continue
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    set later 0
    foreach port $ports before $latest {
      set after [latest_gate_input $port $unit_gates]
      if {$before ne "" && $after > $before} {
        set later 1
      }
    }
    if {$later} {
      $inst swapMaster $old_master
    } else {
      incr count
    }
    $inst setDoNotTouch $held
  }
  puts "unit gates resized to $::env(UNIT_GATE_LARGE_CELL): $count, each over $::env(UNIT_GATE_LARGE_LOAD) fF"
  detailed_placement
}

# EARLY BRANCHES

# The builder leaves a held pin net alone, and it times what branches off
# ahead of the controller's multiplexer without the held wire, such as the
# controller's own registers behind their buffer, or registers clocked by
# the controller's gate alone. Those registers would see the clock up to
# 250 ps ahead of the rest of the domain. Delay buffers go in at the head of
# each such branch, one at a time, until the earliest late arrival of its
# registers at the slow corner is nearest the earliest of the other
# registers. The branch then starts where the rest of the domain does, and
# not later, because its registers count against the ungated share.
proc branch_sinks {iterm} {
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return [list "[plain_name $inst]/[[$iterm getMTerm] getName]"]
  }
  set sinks {}
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal]} {
      set sinks [concat $sinks [branch_sinks $load]]
    }
  }
  return $sinks
}

proc earliest_arrival {port pins} {
  set late {}
  foreach pin $pins {
    set arrival [clock_arrival $port slow $pin]
    if {$arrival ne ""} {
      lappend late [lindex $arrival 1]
    }
  }
  if {[llength $late] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$late]
}

if {$::env(CLOCK_ROOT_WIRE_BUFFER) ne ""} {
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
  estimate_parasitics -placement
  set delays 0
  foreach domain $::env(CLOCK_CONTROLLER_CENTRE) {
    set port clk_$domain
    set gate [$block findInst u_clkctl_$domain.u_gate.u_icg]
    set mux [$block findInst u_clkctl_$domain.u_mux.u_mux]
    set heads {}
    set net [[$block findBTerm $port] getNet]
    while {$net ne ""} {
      set next ""
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $mux} {
          continue
        }
        if {[$iterm getInst] eq $gate} {
          set next [[$gate findITerm GCLK] getNet]
        } elseif {[string match root_wire_buffer_* [[$iterm getInst] getName]]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        } else {
          lappend heads $iterm
        }
      }
      set net $next
    }

    set branches {}
    set early {}
    foreach head $heads {
      set pins [branch_sinks $head]
      if {[lsearch -glob $pins [plain_name $mux]/*] < 0} {
        lappend branches $head $pins
        set early [concat $early $pins]
      }
    }
    set others {}
    foreach sink [lindex [clock_sinks $port] 0] {
      if {[lindex $sink 0] ni $early} {
        lappend others [lindex $sink 0]
      }
    }
    set target [earliest_arrival $port $others]

    foreach {head pins} $branches {
      set earliest [earliest_arrival $port $pins]
      set step 0.0
      while {$earliest ne "" && $target - $earliest > $step / 2} {
        set delay [odb::dbInst_create $block $master early_branch_delay_$delays]
        set net [odb::dbNet_create $block early_branch_delay_net_$delays]
        $net setSigType CLOCK
        move_pin [$delay findITerm A] [$head getNet]
        [$delay findITerm Y] connect $net
        move_pin $head $net
        $delay setLocation {*}[[$head getInst] getLocation]
        $delay setPlacementStatus PLACED
        $delay setDoNotTouch 1
        estimate_parasitics -placement
        set later [earliest_arrival $port $pins]
        set step [expr {$later - $earliest}]
        set earliest $later
        incr delays
        if {$step <= 0} {
          break
        }
      }
      puts [format "branch of %s at %s: %d registers from %.1f ps, the others from %.1f ps" $port \
        [plain_name [$head getInst]] [llength $pins] $earliest $target]
    }
  }
  puts "delay buffers on early branches: $delays"
  detailed_placement
}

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
