source [file dirname [info script]]/corners.tcl
load_corners $::env(ROUTED_ODB)

# NAMES

# A Verilog netlist can't hold a net and a cell of one name, and a SPEF
# then annotates the wrong one, so such nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "nets renamed apart from cells: $renamed"

# FINAL DATABASE

# The database and the DEF are written before any extraction, which drops
# the router's patches.
save_stage 6_final
write_def $::env(RESULTS_DIR)/6_final.def

# Taps, fill and decaps have no logic, so the netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/6_final.v
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/6_final.lef

# CHECKS

check_placement
drt::check_drc -output_file $::env(RESULTS_DIR)/6_final_drc.rpt
report_design_area

# Share of SLVT cells among all cells, taps and fill left out.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [lsearch -exact $physical $name] >= 0} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
puts [format "SLVT %d of %d cells, %.1f %%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
