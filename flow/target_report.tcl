source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_report.tcl
load_corners $::env(TARGET_DB)
set block [ord::get_db_block]
set stream [open $::env(TARGET_REPORT) w]

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# OUTLINE
puts $stream "DIE [box_microns [$block getDieArea]]"
puts $stream "CORE [box_microns [$block getCoreArea]]"

# CELLS BY MASTER
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists count($name)]} {
    set count($name) 0
    set kind($name) [expr {[$master isBlock] ? "BLOCK" : [$master getType]}]
    set area($name) [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  incr count($name)
}
foreach name [lsort [array names count]] {
  puts $stream [format "MASTER %s %s %d %.6f" $name $kind($name) $count($name) $area($name)]
}

# PINS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
      set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
      puts $stream [format "PIN %s %s %.3f %.3f" [$bterm getName] [[$box getTechLayer] getName] $x $y]
    }
  }
}

# CLOCKS
# Late arrival of the rising edge at every register and macro clock pin of
# each fast domain, from its port, with propagated clocks.
if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  # Extracted parasitics of each corner where the flow wrote them, else
  # estimates from placement.
  set parasitics extracted
  foreach corner $::env(CORNERS) {
    set spef [expr {[info exists ::env(TARGET_SPEF_DIR)] ? "$::env(TARGET_SPEF_DIR)/$::env(DESIGN_NAME).$corner.spef" : ""}]
    if {$spef eq "" || ![file exists $spef]} {
      set parasitics estimated
    }
  }
  if {$parasitics eq "extracted"} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(TARGET_SPEF_DIR)/$::env(DESIGN_NAME).$corner.spef
    }
  } else {
    estimate_parasitics -placement
  }
  puts $stream "MODE $::env(MODE) $parasitics"

  set macro_names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macro_names [plain_name $inst] 1
    }
  }
  foreach port {clk_smp clk_fab} {
    lassign [clock_sinks $port] sinks gates
    foreach corner $::env(CORNERS) {
      set late {}
      set macros 0
      set missing 0
      foreach item $sinks {
        set pin [lindex $item 0]
        set arrival [clock_arrival $port $corner $pin]
        if {$arrival eq ""} {
          incr missing
          continue
        }
        lappend late [lindex $arrival 1]
        if {[dict exists $macro_names [lindex [split $pin /] 0]]} {
          incr macros
        }
      }
      if {[llength $late] == 0} {
        puts $stream "CLOCK $port $corner 0 0 $missing"
        continue
      }
      puts $stream [format "CLOCK %s %s %d %d %d %.2f %.2f" $port $corner [llength $late] $macros $missing \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
    }
  }

  # Slew at every pin of each clock network, buffers, gates and muxes
  # included, traced from the clock ports through any cell that passes it.
  set seen {}
  set queue {}
  foreach port {clk_smp clk_fab scan_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  set pins {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[plain_name $inst]/[[$iterm getMTerm] getName]"
      if {![$iterm isInputSignal] || [is_register [$inst getMaster]] || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  foreach corner $::env(CORNERS) {
    foreach pin [lsort -unique $pins] {
      with_output_to_variable text {report_slews -scene $corner [get_pins $pin]}
      if {[regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        puts $stream [format "SLEW %s %s %.2f" $corner $pin [expr {max($rise, $fall)}]]
      } else {
        puts $stream "SLEW $corner $pin unread"
      }
    }
  }

  # Insertion by segment against the budget, as at the tree stage.
  if {$::env(MODE) eq "func"} {
    write_tree_report [file rootname $::env(TARGET_REPORT)]_tree.txt
  }
}
close $stream
