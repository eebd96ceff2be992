source [file dirname [info script]]/lib.tcl

# Reads a saved stage with a slow and a fast corner. The macros have one
# typical view, which serves both.
proc load_corners {input} {
  set ::stage_start [clock milliseconds]
  set_thread_count $::env(NUM_CORES)
  define_corners {*}$::env(CORNERS)
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner fast $lib
  }
  read_db $input
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_TRUNK_LAYERS)
}

# The flow's constraints leave scan_en free, so the timer infers a gating
# check where it selects scan_clk at each controller's multiplexer, against
# the 10 ns scan clock. The tester moves scan_en only with the clocks
# stopped, so that check is dropped here, and repair never pads the select.
proc read_flow_constraints {} {
  read_sdc $::env(SDC_FILE)
  set_disable_inferred_clock_gating [get_cells {u_clkctl_smp.u_mux.u_mux u_clkctl_fab.u_mux.u_mux}]
}

# Port budgets follow the mean clock arrival once the tree stands, so the
# constraints are read after the parasitics that the arrival depends on.
# The flow's own constraints drop hold on the crossings for every clock,
# but in shift both trees carry scan_clk, and the synchronizers, which are
# on no chain, then see true hold checks. So shift mode is timed too, at the
# fast corner, and repairs mend its hold.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  set_mode flow
  read_flow_constraints
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)]
  set_mode flow
}

proc report_corners {stage} {
  foreach scene [sta::scenes] {
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts [format "TIMING %s %s WNS %.1f TNS %.1f HOLD %.1f HOLD_TNS %.1f" $stage [$scene name] {*}$figures]
  }
}

# Reads a saved stage with one corner alone, for the views that must not
# mix the corners' delays.
proc load_one_corner {input corner} {
  set ::stage_start [clock milliseconds]
  set_thread_count $::env(NUM_CORES)
  set libs [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(LIB_FILES)}]
  foreach lib [concat $libs $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
  read_db $input
  source $::env(SET_RC_TCL)
}
