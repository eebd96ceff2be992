proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc load_design {input} {
  set ::stage_start [clock milliseconds]
  set_thread_count $::env(NUM_CORES)
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
    read_verilog $input
    link_design $::env(DESIGN_NAME)
  }
  if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
    read_sdc $::env(SDC_FILE)
  }
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  puts [format "STAGE %s %.1f s" $name $seconds]
}

# MACROS AND PINS BY QUERY

# Verilog escapes in instance names are dropped before matching.
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc macros_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq $master_name && [regexp $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

proc slice_of {inst} {
  regexp {^g_hist\[(\d+)\]\.} [plain_name $inst] -> slice
  return $slice
}

proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

proc bus_order {names} {
  return [lsort -command compare_bus_bits $names]
}

proc compare_bus_bits {a b} {
  set index_a -1
  set index_b -1
  regexp {\[(\d+)\]$} $a -> index_a
  regexp {\[(\d+)\]$} $b -> index_b
  return [expr {$index_a - $index_b}]
}

proc snap_to_track {layer_name axis microns} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$axis eq "x"} {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set step [lindex [$grid getGridPatternX 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set step [lindex [$grid getGridPatternY 0] 2]
  }
  set steps [expr {round(([dbu $microns] - $origin) / double($step))}]
  return [microns [expr {$origin + $steps * $step}]]
}

# REGISTERS

# Flops kept off the scan chains, by hierarchy name. A synchronizer wrapper
# instance is named u_sync*, and its stages must keep their capture timing.
set nonscan_rules {
  {^u_clkctl_(smp|fab)\.} "clock controller counter or scan_en synchronizer"
  {^u_rst[^.]*\.} "reset synchronizer"
  {(^|\.)u_sync[^.]*\.} "synchronizer stage"
  {^spare_\d+_flop$} "spare flop, off the chains until a change in metal uses it"
}

proc nonscan_reason {name} {
  foreach {pattern reason} $::nonscan_rules {
    if {[regexp $pattern $name]} {
      return $reason
    }
  }
  return ""
}

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc is_register {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follows a register's clock pin back through buffers and clock gates to
# the clock controller that roots its tree.
proc clock_domain {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set owner [plain_name [$driver getInst]]
    if {[regexp {^u_clkctl_(smp|fab)\.} $owner -> domain]} {
      return $domain
    }
    set driver_inst [$driver getInst]
    set iterm [$driver_inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver_inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# BUFFER TREES

proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_location [lrange $sorted $half end] $limit]]
}

# Drives the loads of net from buffers placed at the middle of each group of
# at most fanout loads nearby, level by level, until the driver sees no more
# than fanout loads.
proc build_buffer_tree {net_name buffer_master fanout} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set master [[ord::get_db] findMaster $buffer_master]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set location [$iterm getAvgXY]
      lappend loads [list $iterm [lindex $location 1] [lindex $location 2]]
    }
  }
  set level 0
  set count 0
  while {[llength $loads] > $fanout} {
    set next {}
    foreach group [split_by_location $loads $fanout] {
      set xs [lmap item $group {lindex $item 1}]
      set ys [lmap item $group {lindex $item 2}]
      set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
      set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
      set name ${net_name}_tree_${level}_$count
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm Y] connect $branch
      [$buffer findITerm A] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr count
    }
    set loads $next
    incr level
  }
  puts "buffer tree on $net_name: $count buffers in $level levels"
}
