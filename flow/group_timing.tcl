# Worst setup slack of each group of paths that binds at a fast clk_smp, by endpoint or start.
proc report_groups {stage} {
  set lines {}
  set groups {
    divider   {to   {g_interp[*].u_lane.u_divider.*/D}}
    histogram {to   {g_hist[*].u_lane.*/D}}
    ensemble  {to   {u_ens.*/D}}
    fit       {to   {u_fit.*/D}}
    crossings {to   {*u_sync_*.stage[0]*/D}}
    fifo_words {from {u_fifo_in.words*/CLK u_fifo_out.words*/CLK}}
    tap_inputs {from {tap_data[*] tap_valid}}
  }
  foreach {name rule} $groups {
    lassign $rule side patterns
    if {$side eq "from" && [string match tap* [lindex $patterns 0]]} {
      set objects [get_ports $patterns]
    } else {
      set objects [get_pins -quiet $patterns]
    }
    set paths [find_timing_paths -$side $objects -path_delay max -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
    set failing [llength [find_timing_paths -$side $objects -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]]
    lappend lines [format "GROUP %s %-10s WNS %7s failing %d" $stage $name \
      [expr {$slack eq "none" ? $slack : [format %.1f $slack]}] $failing]
  }
  puts [join $lines \n]
  return [join $lines \n]
}
