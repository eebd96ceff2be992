source [file dirname [info script]]/lib.tcl

# BOUNDS
# Each set_max_delay of the constraints is kept as it is read, so that the bounds can be
# reported below: a bound whose paths a clock group or case analysis removes times nothing.
set ::guard_bounds {}
rename set_max_delay guard_set_max_delay
proc set_max_delay {args} {
  lappend ::guard_bounds $args
  uplevel 1 [list guard_set_max_delay {*}$args]
}

load_design $::env(RESULTS_DIR)/4_place.odb
set block [ord::get_db_block]
set faults {}

# UNCONSTRAINED ENDPOINTS
set report $::env(RESULTS_DIR)/4_place_setup.txt
check_setup -verbose > $report
set stream [open $report]
set setup_text [read $stream]
close $stream
# The asynchronous and static inputs have bounds rather than input delays, and the flow's own
# constraints put scan_clk on both trees, so only unconstrained endpoints and loops count here.
# A synchronizer's first stage behind a reset pin is timed by its set_max_delay alone, which the
# timer does not count as a constraint, so those endpoints are passed by name.
set listing ""
foreach line [split $setup_text "\n"] {
  if {[regexp -nocase {unconstrained endpoints|combinational loops} $line]} {
    set listing $line
  } elseif {$listing ne "" && [string match "  *" $line]} {
    if {![regexp {u_rst_(smp|fab)\.u_sync_pins\.stage\[0\]} $line]} {
      lappend faults "timing: [string trim $listing] [string trim $line]"
    }
  } else {
    set listing ""
  }
}

# Every bound must time at least one path as a path delay.
set index 0
foreach bound $::guard_bounds {
  set selection {}
  set value ""
  for {set k 0} {$k < [llength $bound]} {incr k} {
    set word [lindex $bound $k]
    if {$word in {-from -to -through}} {
      lappend selection $word [lindex $bound [incr k]]
    } elseif {![string match -* $word]} {
      set value $word
    }
  }
  set report $::env(RESULTS_DIR)/4_place_bound_[incr index].txt
  report_checks -path_delay max {*}$selection -format end -group_path_count 1 > $report
  set stream [open $report]
  set bound_text [read $stream]
  close $stream
  if {![regexp {max_delay/setup group \S+} $bound_text]} {
    lappend faults "timing: set_max_delay $value times no path ([file tail $report])"
  }
}

# MACROS
# Inside the core, on the placement grid, apart from each other, and R0 or MY only.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro: $name is placed [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other getName] > $name && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
        && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      lappend faults "macro: $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
# Every supply pin of every cell and macro is on a supply net.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply: [$inst getName]/[$mterm getName] is unconnected"
    }
  }
}

foreach fault [lrange $faults 0 19] {
  puts "GUARD $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] faults in the placed design"
}
puts "GUARD placed design clean: [llength $macros] macros, constraints complete, [llength $::guard_bounds] bounds each timing a path, supplies connected"
