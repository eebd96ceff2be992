source [file dirname [info script]]/lib.tcl
load_design $::env(RESULTS_DIR)/1_floorplan.odb

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP TO SCAN FLOPS

# Each flop becomes the scan flop of the same drive and threshold under its
# own name. The database swaps only cells with the same pins, so the flop is
# made anew and its nets moved over. SE joins scan_en now, and SI is wired
# when the chains are stitched after the first placement.
set swapped 0
set report [open $::env(RESULTS_DIR)/2_scan_nonscan.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_register $master]} {
    continue
  }
  set name [plain_name $inst]
  set reason [nonscan_reason $name]
  if {$reason ne ""} {
    puts $report "$name\t[$master getName]\t$reason"
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    error "$name is a [$master getName], which has no scan flop to take its place"
  }
  set raw_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $raw_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
close $report
puts "swapped $swapped flops to scan flops"

save_stage 2_scan
