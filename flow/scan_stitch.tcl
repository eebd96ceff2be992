set block [ord::get_db_block]

# SCAN FLOPS BY DOMAIN

array set flops {smp {} fab {}}
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain $inst]
  if {$domain eq ""} {
    lappend unclocked [plain_name $inst]
    continue
  }
  set location [[$inst findITerm SI] getAvgXY]
  lappend flops($domain) [list $inst [microns [lindex $location 1]] [microns [lindex $location 2]]]
}
if {[llength $unclocked] > 0} {
  error "no clock controller found behind [llength $unclocked] scan flops, such as [lindex $unclocked 0]"
}

# ORDER BY LOCATION

# Flops are taken in strips across the core, west to east and back, and the
# strips cut into chains of equal length, so each chain covers one patch.
# A strip is a little higher than the mean distance between flops.
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set chains {}
foreach {domain count first_port} {smp 14 0 fab 2 14} {
  set total [llength $flops($domain)]
  set strip_height [expr {max(0.54, sqrt(2.0 * $core_area / $total))}]
  set keyed {}
  foreach item $flops($domain) {
    set strip [expr {int(([lindex $item 2] - $core_bottom) / $strip_height)}]
    set x [lindex $item 1]
    lappend keyed [list [expr {$strip * 1e6 + ($strip % 2 ? -$x : $x)}] [lindex $item 0]]
  }
  set ordered [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    lappend chains [expr {$first_port + $chain}] $domain [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
  }
}

# STITCH

# SI of each flop takes the QN net of the one before, so the data inverts at
# every stage. The constant that held scan_out low until now is removed.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [net_driver $net]
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_unloaded $input
  }
}

set report [open $::env(RESULTS_DIR)/4_place_chains.txt w]
foreach {port domain members} $chains {
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $previous
  }
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set old [$scan_out getNet]
  $scan_out connect $previous
  if {$old ne "NULL"} {
    remove_unloaded $old
  }
  puts $report "$port\t$domain\t[llength $members]\t[plain_name [lindex $members 0]]\t[plain_name [lindex $members end]]"
}
close $report
puts "stitched [expr {[llength $chains] / 3}] chains: [llength $flops(smp)] flops on clk_smp, [llength $flops(fab)] on clk_fab"

# SCAN ENABLE

build_buffer_tree scan_en BUFx4_ASAP7_75t_R 24
