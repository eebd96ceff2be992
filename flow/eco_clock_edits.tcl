source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_report.tcl
load_corners $::env(ECO_START_ODB)
set block [ord::get_db_block]

# BASE TIMING

# Late arrivals at the slow corner on the base's extracted parasitics, with
# the constraints of functional mode, as the tree report reads them.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$::env(DESIGN_NAME).$corner.spef
}

# LEAVES OVER THE GATE SHARE

# A unit gate whose own delay is over the plan's gate share hands each leaf
# buffer farther than ECO_LEAF_REACH_UM from it to another copy of the same
# gate: one whose gated clock comes within ECO_ARRIVAL_WINDOW_PS of its own,
# so the leaf's registers keep their clock, and of those the one whose net
# has a pin nearest the leaf. Copies share the enable and test enable, so
# the registers see the same gated clock (test enables are compared ahead
# of their repair buffers). The gate's net is routed again. A copy's net is
# routed again only where one of its pins is less than half as far from the
# leaf as its output; otherwise it keeps its wiring, so its own registers
# keep their clock, and gains a branch from its output.
proc pin_xy {iterm} {
  return [lrange [$iterm getAvgXY] 1 2]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The net ahead of any buffers that repair put on it.
proc unbuffered {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set clock $::env(ECO_CLOCK)
set limit $::env(ECO_GATE_SHARE_PS)
set reach [dbu $::env(ECO_LEAF_REACH_UM)]
set window $::env(ECO_ARRIVAL_WINDOW_PS)
set edits [open $::env(ECO_CLOCK_EDITS) w]
lassign [clock_sinks $clock] sinks gates
set moved 0
foreach item $gates {
  lassign $item input output
  set gate_out [lindex [clock_arrival $clock slow $output] 1]
  set share [expr {$gate_out - [lindex [clock_arrival $clock slow $input] 1]}]
  if {$share <= $limit} {
    continue
  }
  set gate [$block findInst [lindex [split $input /] 0]]
  set gate_net [[$gate findITerm GCLK] getNet]
  set gate_xy [pin_xy [$gate findITerm GCLK]]
  puts [format "ECO clock %s: %.1f ps over %.1f fF" [$gate getName] $share \
    [expr {[[sta::find_net [$gate_net getName]] capacitance [sta::cmd_scene] max] * 1e15}]]

  set copies {}
  foreach iterm [[[$gate findITerm ENA] getNet] getITerms] {
    set copy [$iterm getInst]
    if {$copy eq $gate || [[$iterm getMTerm] getName] ne "ENA" || ![string match ICG* [[$copy getMaster] getName]]} {
      continue
    }
    if {[unbuffered [[$copy findITerm SE] getNet]] ne [unbuffered [[$gate findITerm SE] getNet]]} {
      continue
    }
    set copy_out [lindex [clock_arrival $clock slow "[$copy getName]/GCLK"] 1]
    if {$copy_out ne "" && abs($copy_out - $gate_out) <= $window} {
      lappend copies $copy
    }
  }

  set rerouted {}
  set leaves 0
  set gate_moved 0
  foreach leaf_pin [$gate_net getITerms] {
    if {[$leaf_pin isInputSignal]} {
      incr leaves
    }
    if {![$leaf_pin isInputSignal] || [distance [pin_xy $leaf_pin] $gate_xy] <= $reach} {
      continue
    }
    set leaf_xy [pin_xy $leaf_pin]
    set best ""
    foreach copy $copies {
      foreach pin [[[$copy findITerm GCLK] getNet] getITerms] {
        set near [distance [pin_xy $pin] $leaf_xy]
        if {$best eq "" || $near < $best_near} {
          set best $copy
          set best_near $near
        }
      }
    }
    set leaf [$leaf_pin getInst]
    if {$best eq ""} {
      puts [format "ECO clock   %s, %.1f um away, stays: no copy within %.0f ps" [$leaf getName] \
        [microns [distance $leaf_xy $gate_xy]] $window]
      continue
    }
    set copy_net [[$best findITerm GCLK] getNet]
    puts $edits "connect [$leaf getName] [[$leaf_pin getMTerm] getName] [$copy_net getName]"
    if {2 * $best_near < [distance [pin_xy [$best findITerm GCLK]] $leaf_xy]} {
      lappend rerouted [$copy_net getName]
    }
    puts [format "ECO clock   %s, %.1f um away, moves to %s (%.1f ps later), whose net passes %.1f um from it" \
      [$leaf getName] [microns [distance $leaf_xy $gate_xy]] [$best getName] \
      [expr {[lindex [clock_arrival $clock slow "[$best getName]/GCLK"] 1] - $gate_out}] [microns $best_near]]
    incr moved
    incr gate_moved
  }
  foreach name [lsort -unique $rerouted] {
    puts $edits "reroute $name"
  }
  if {$gate_moved == $leaves} {
    puts $edits "disconnect [$gate getName] GCLK"
    puts "ECO clock   [$gate getName] keeps no leaf, and its output is left open"
  } elseif {$gate_moved > 0} {
    puts $edits "reroute [$gate_net getName]"
  }
}
close $edits
puts "ECO clock leaves moved: $moved"
