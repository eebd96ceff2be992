source [file dirname [info script]]/corners.tcl
load_one_corner $::env(RESULTS_DIR)/6_final.odb $::env(VIEW_CORNER)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(VIEW_SPEF)

set table [open $::env(PORT_TIMING) w]
puts $table "kind,port,clock,edge,value_ps,object"

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

proc port_pin {name} {
  return [sta::get_port_pin_error port [get_ports $name]]
}

# Clock name and source edge of a path, from its tag.
proc path_clock {path} {
  if {[regexp {^\S+ \S+ \S+ (\S+) ([\^v])} [$path tag] -> clock mark]} {
    return [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
  }
  return {}
}

# INPUTS
# For every register that a port reaches, setup is the data delay from the
# port plus the register's setup time less its clock delay, and hold is the
# clock delay less the data delay plus the hold time. The worst register of
# each clock counts. Ports keep zero slew, since the constraints name no
# driving cell.
foreach port [lsort [lmap object [all_inputs] {get_full_name $object}]] {
  if {[sta::is_clock_src [port_pin $port]]} {
    continue
  }
  set found 0
  foreach side {max min} {
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    foreach edge {rise fall} {
      array unset worst
      set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        if {[$end target_clk] eq "NULL"} {
          continue
        }
        set clock [get_name [$end target_clk]]
        set path [$end path]
        set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
        if {$side eq "max"} {
          set value [expr {$data + [$end margin] - [$end target_clk_delay]}]
        } else {
          set value [expr {[$end target_clk_delay] - $data + [$end margin]}]
        }
        if {![info exists worst($clock)] || $value > [lindex $worst($clock) 0]} {
          set worst($clock) [list $value [get_full_name [$end pin]]]
        }
      }
      foreach clock [lsort [array names worst]] {
        lassign $worst($clock) value endpoint
        puts $table "$kind,$port,$clock,$edge,[ps $value],$endpoint"
        set found 1
      }
    }
  }
  if {!$found} {
    puts $table "none,$port,,,,"
  }
}

# OUTPUTS AND CLOCK TREE
# The view writes delays without the on-chip variation derate, which the
# chip's own timing applies to the model's arcs, so both are measured with
# the derate removed.
unset_timing_derate

# Outputs are timed with nothing outside, where the view's tables start
# at the pin's own capacitance, so both are read at the same load.
set_load 0 [all_outputs]
foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
  set vertex [lindex [[port_pin $port] vertices] 0]
  set found 0
  foreach side {max min} {
    set kind [expr {$side eq "max" ? "late" : "early"}]
    foreach edge {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
      if {$path eq "NULL" || [path_clock $path] eq ""} {
        continue
      }
      lassign [path_clock $path] clock clock_edge
      set arrival [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]
      puts $table "$kind,$port,$clock,$edge,[ps $arrival],$clock_edge"
      set found 1
    }
  }
  if {!$found} {
    puts $table "none,$port,,,,"
  }
}

# Earliest and latest arrival of each clock at the clock pins of registers
# and macros, from the clock's own edge.
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  foreach side {max min} {
    foreach edge {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
      if {$path eq "NULL" || [path_clock $path] eq ""} {
        continue
      }
      lassign [path_clock $path] clock clock_edge
      if {$clock_edge ne $edge} {
        continue
      }
      set arrival [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
      set key $side,$clock,$edge
      if {![info exists latency($key)]
          || ($side eq "max" && $arrival > [lindex $latency($key) 0])
          || ($side eq "min" && $arrival < [lindex $latency($key) 0])} {
        set latency($key) [list $arrival [get_full_name $pin]]
      }
    }
  }
}
foreach key [lsort [array names latency]] {
  lassign [split $key ,] side clock edge
  lassign $latency($key) arrival pin
  puts $table "tree_$side,$clock,$clock,$edge,[ps $arrival],$pin"
}

close $table
puts [format "STAGE port timing %s %.1f s" $::env(VIEW_CORNER) [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
