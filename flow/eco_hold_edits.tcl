source [file dirname [info script]]/corners.tcl
load_one_corner $::env(ECO_ROUTED_ODB) fast
set block [ord::get_db_block]

# FAST-CORNER TIMING OF THE CHANGED LAYOUT

# The first pass of the change, routed, extracted and read back as the
# hand-off views are, with the constraints of functional mode, which time
# the scan hops too.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_HOLD_EDITS).spef
read_spef $::env(ECO_HOLD_EDITS).spef

# SPARE BUFFERS

# Free BUF spares by cluster, from the base's spare list, less those that
# the other edit lists take.
set taken {}
foreach path $::env(ECO_EDITS) {
  set file [open $path]
  while {[gets $file line] >= 0} {
    set words [split $line " "]
    if {[lindex $words 0] eq "connect"} {
      lappend taken [lindex $words 1]
    }
  }
  close $file
}
set free {}
set file [open $::env(ECO_SPARES)]
gets $file header
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] cluster domain smp_flops fab_flops x y cells
  foreach cell [split $cells ,] {
    if {[string match *_buf_* $cell] && $cell ni $taken} {
      lappend free [list $cell [dbu $x] [dbu $y]]
    }
  }
}
close $file

# HOLD ON SCAN HOPS

# A scan hop (an SI pin) whose hold slack at the fast corner is under
# ECO_HOLD_MARGIN_PS takes the nearest free spare buffer ahead of its pin.
# Shift runs at the scan clock's 10 ns, so the buffer costs no setup that
# matters. An endpoint under the margin that is not an SI pin fails the
# step, since a buffer there would need its setup judged first.
# The kit's Liberty sets the time unit to 1 ps.
set margin $::env(ECO_HOLD_MARGIN_PS)
set edits [open $::env(ECO_HOLD_EDITS) w]
set count 0
set failed 0
foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
  set pin [$path_end pin]
  set name [get_full_name $pin]
  set slack [expr {[$path_end slack] * 1e12}]
  lassign [split $name /] cell_name pin_name
  set inst [$block findInst $cell_name]
  if {$pin_name ne "SI" || $inst eq "NULL"} {
    puts [format "ECO hold %s: %.1f ps, not a scan hop" $name $slack]
    incr failed
    continue
  }
  lassign [[$inst findITerm SI] getAvgXY] ok x y
  set best ""
  foreach spare $free {
    set reach [expr {abs([lindex $spare 1] - $x) + abs([lindex $spare 2] - $y)}]
    if {$best eq "" || $reach < $best_reach} {
      set best $spare
      set best_reach $reach
    }
  }
  if {$best eq ""} {
    puts "ECO hold $name: no free spare buffer"
    incr failed
    continue
  }
  set free [lsearch -all -inline -not -exact $free $best]
  set spare [lindex $best 0]
  set net [[$inst findITerm SI] getNet]
  puts $edits "net r15_hold_$count"
  puts $edits "connect $spare A [$net getName]"
  puts $edits "connect $spare Y r15_hold_$count"
  puts $edits "connect $cell_name SI r15_hold_$count"
  puts [format "ECO hold %s: %.1f ps, spare %s %.1f um away takes the hop from %s" \
    $name $slack $spare [microns $best_reach] [$net getName]]
  incr count
}
close $edits
puts "ECO hold: $count scan hops under $::env(ECO_HOLD_MARGIN_PS) ps take a spare buffer"
if {$failed > 0} {
  error "$failed endpoints under the hold margin cannot take a spare buffer"
}
