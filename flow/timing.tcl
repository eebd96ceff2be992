source [file dirname [info script]]/lib.tcl
load_design $::env(RESULTS_DIR)/4_place.odb
estimate_parasitics -placement

# Placed timing at the slow corner with ideal clocks, in one mode.
set report $::env(RESULTS_DIR)/timing_$::env(MODE).rpt
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set line [format "MODE %s WNS %.1f TNS %.1f HOLD %.1f" $::env(MODE) $wns $tns $hold]
puts $line

source [file dirname [info script]]/group_timing.tcl
set stream [open $report w]
puts $stream $line
puts $stream [report_groups place]
close $stream
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
