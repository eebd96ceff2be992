# Arrival of a rising clock edge at a pin, {early late} in ps, at one corner.
proc clock_arrival {clock corner pin} {
  with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Walks a domain's clock network from its port. Each sink (register or
# macro clock pin) is listed with the gate output above it: a unit clock
# gate, or else the controller's multiplexer.
proc clock_sinks {port} {
  set block [ord::get_db_block]
  set sinks {}
  set gates {}
  set queue [list [list [[$block findBTerm $port] getNet] ""]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net above
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set name "[plain_name $inst]/$pin"
      if {[$master isBlock] || ([is_register $master] && $pin eq "CLK")} {
        lappend sinks [list $name $above]
      } elseif {[string match BUF* [$master getName]] || [string match CKINV* [$master getName]]} {
        lappend queue [list [[$inst findITerm Y] getNet] $above]
      } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
        set output "[plain_name $inst]/GCLK"
        if {![regexp {^u_clkctl_} [plain_name $inst]]} {
          lappend gates [list $name $output]
          set above $output
        }
        if {[[$inst findITerm GCLK] getNet] ne "NULL"} {
          lappend queue [list [[$inst findITerm GCLK] getNet] $above]
        }
      } elseif {[string match AO22* [$master getName]] && $pin in {A1 B1}} {
        set output "[plain_name $inst]/Y"
        lappend queue [list [[$inst findITerm Y] getNet] $output]
      }
    }
  }
  return [list $sinks $gates]
}

proc spread {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Insertion by segment against the budget, per domain and corner: port
# buffer and controller, trunk to the unit gates, the gates themselves,
# and the leaves below each gate or below the controller.
proc write_tree_report {file} {
  set stream [open $file w]
  puts $stream [format "%-8s %-6s %10s %10s %10s %10s %10s %10s %10s %8s %6s" \
    domain corner controller trunk gate leaves ungated insertion earliest skew sinks]
  puts $stream [format "%-8s %-6s %10s %10s %10s %10s %10s %10s" budget slow 100 120 35 70 190 350]
  foreach {domain port} {smp clk_smp fab clk_fab} {
    lassign [clock_sinks $port] sinks gates
    foreach corner $::env(CORNERS) {
      set controller [lindex [clock_arrival $port $corner u_clkctl_$domain.u_mux.u_mux/Y] 1]
      set trunk {0}
      set gate {0}
      foreach item $gates {
        lassign $item input output
        set at_input [lindex [clock_arrival $port $corner $input] 1]
        set at_output [lindex [clock_arrival $port $corner $output] 1]
        lappend trunk [expr {$at_input - $controller}]
        lappend gate [expr {$at_output - $at_input}]
        set gate_arrival($output) $at_output
      }
      set leaves {0}
      set ungated {0}
      set late {}
      set early {}
      set macro_late {}
      foreach item $sinks {
        lassign $item pin above
        set arrival [clock_arrival $port $corner $pin]
        if {$arrival eq ""} {
          continue
        }
        lappend early [lindex $arrival 0]
        lappend late [lindex $arrival 1]
        if {[regexp {u_macro/} $pin]} {
          lappend macro_late [lindex $arrival 1]
        }
        if {[info exists gate_arrival($above)]} {
          lappend leaves [expr {[lindex $arrival 1] - $gate_arrival($above)}]
        } else {
          lappend ungated [expr {[lindex $arrival 1] - $controller}]
        }
      }
      lassign [spread $late] latest_min latest_max
      puts $stream [format "%-8s %-6s %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f %8.1f %6d" \
        $port $corner $controller [lindex [spread $trunk] 1] [lindex [spread $gate] 1] \
        [lindex [spread $leaves] 1] [lindex [spread $ungated] 1] $latest_max [lindex [spread $early] 0] \
        [expr {$latest_max - $latest_min}] [llength $late]]
      if {[llength $macro_late] > 0} {
        lassign [spread $macro_late] macro_min macro_max
        puts $stream [format "%-8s %-6s macro clock pins %d, late arrival %.1f to %.1f, all sinks %.1f to %.1f" \
          $port $corner [llength $macro_late] $macro_min $macro_max $latest_min $latest_max]
      }
    }
  }
  puts $stream "Times in ps, late arrivals of the rising edge from the port. Trunk runs from the controller to a unit gate's input,"
  puts $stream "gate through it, leaves from a gate to its registers and macros, and ungated from the controller to registers"
  puts $stream "that no unit gate clocks (budget: trunk and leaves). Each is the worst over its kind. Skew is the spread of late"
  puts $stream "arrivals over every register and macro clock pin of the domain."
  close $stream
  puts [exec cat $file]
}
