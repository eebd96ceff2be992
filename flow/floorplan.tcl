source [file dirname [info script]]/lib.tcl
load_design $::env(SYNTH_NETLIST_FILES)

set block [ord::get_db_block]
set row_height 0.27
set site_width 0.054

# AREA

set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set lane_band_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && [nonscan_reason [plain_name $inst]] eq ""} {
    set twin_master [[ord::get_db] findMaster $twin]
    set area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
    set scan_growth [expr {$scan_growth + $area - [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(u_tap|g_hist\[\d+\]\.u_lane)\.} [plain_name $inst]]} {
    set lane_band_area [expr {$lane_band_area + $area}]
  }
}
puts [format "cell area %.1f um2 with %.1f um2 of scan growth, macros %.1f um2" $cell_area $scan_growth $macro_area]

# OUTLINE

# The die and core are the figures derived at the RTL freeze; the cell
# area above only reports the starting utilization they give.
lassign $::env(DIE_AREA) die_left die_bottom die_right die_top
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(MAKE_TRACKS)
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, start utilization %.1f%%" \
  [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $core_width $core_height $start_utilization]

# HISTOGRAM MACROS

# One row from the west edge of the core, in slice order. Each pair of
# slices faces a shared pin channel, the even slice mirrored, and the pairs
# spread over the west three quarters of the core where they fit, else
# they stand back to back.
set hist_master [[ord::get_db] findMaster fakeregfile_64x64]
set hist_width [microns [$hist_master getWidth]]
set hist_height [microns [$hist_master getHeight]]
set halo_x [lindex $::env(MACRO_PLACE_HALO) 0]
set halo_y [lindex $::env(MACRO_PLACE_HALO) 1]
set pin_channel 8.0
set pair_width [expr {2.0 * $hist_width + $pin_channel}]
set pair_pitch [expr {max($pair_width, ceil(0.75 * $core_width / 6.0 / $site_width) * $site_width)}]
set tap_left $core_left
set tap_right [expr {$core_left + 6.0 * $pair_pitch}]

# The lane band below the macro row holds the tap registers and the
# histogram lanes at the placement density.
set lane_band_height [expr {$lane_band_area / (($tap_right - $tap_left) * $::env(PLACE_DENSITY))}]
set macro_row_bottom [expr {$core_bottom + ceil(($lane_band_height + $halo_y) / $row_height) * $row_height}]
puts [format "lane band %.1f um2, %.1f um high" $lane_band_area $lane_band_height]

set hist_macros [macros_of fakeregfile_64x64 {^g_hist\[\d+\]\.}]
if {[llength $hist_macros] != 12} {
  error "expected 12 histogram macros, found [llength $hist_macros]"
}
array set slice_centre {}
foreach inst $hist_macros {
  set slice [slice_of $inst]
  set left [expr {$core_left + ($slice / 2) * $pair_pitch}]
  if {$slice % 2 == 0} {
    set orientation MY
  } else {
    set left [expr {$left + $hist_width + $pin_channel}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $left $macro_row_bottom] -orientation $orientation
  $inst setPlacementStatus FIRM
  set slice_centre($slice) [expr {$left + $hist_width / 2.0}]
}

# ENSEMBLE MACRO

# Flush with the north edge, centred over the tap region. place_macro puts
# the pins on tracks, which can lift the macro past the core, so it then
# goes one M4 track lower.
set ensemble [macros_of fakeram7_64x256 {^u_ens\.}]
if {[llength $ensemble] != 1} {
  error "expected one ensemble macro, found [llength $ensemble]"
}
set ensemble [lindex $ensemble 0]
set ensemble_width [microns [[$ensemble getMaster] getWidth]]
set ensemble_height [microns [[$ensemble getMaster] getHeight]]
set left [expr {round((($tap_left + $tap_right - $ensemble_width) / 2.0) / $site_width) * $site_width}]
set bottom [expr {$core_top - $ensemble_height}]
place_macro -macro_name [$ensemble getName] -location [list $left $bottom] -orientation R0
if {[[$ensemble getBBox] yMax] > [dbu $core_top]} {
  $ensemble setPlacementStatus PLACED
  place_macro -macro_name [$ensemble getName] -location [list $left [expr {$bottom - 0.048}]] -orientation R0
}
$ensemble setPlacementStatus FIRM

# KEEP-OUTS

# A halo round every macro, and the pin channels and the gaps between pairs
# closed to cells, so that the macro row is one band that logic crosses only
# in metal above M4.
foreach inst [concat $hist_macros [list $ensemble]] {
  set box [$inst getBBox]
  set x1 [expr {max([microns [$box xMin]] - $halo_x, $core_left)}]
  set y1 [expr {max([microns [$box yMin]] - $halo_y, $core_bottom)}]
  set x2 [expr {min([microns [$box xMax]] + $halo_x, $core_right)}]
  set y2 [expr {min([microns [$box yMax]] + $halo_y, $core_top)}]
  create_blockage -region [list $x1 $y1 $x2 $y2] -inst [$inst getName]
}
set row_west [expr {$slice_centre(0) - $hist_width / 2.0}]
set row_east [expr {$slice_centre(11) + $hist_width / 2.0}]
create_blockage -region [list $row_west [expr {$macro_row_bottom - $halo_y}] $row_east [expr {$macro_row_bottom + $hist_height + $halo_y}]]

# SOUTH PINS

# Tap slice s has its eight bits under macro s, west to east from bit 0, and
# the layers alternate so that neighbouring pins sit on separate tracks.
set tap_pitch 1.0
set tap_bits [bus_order [ports_matching {^tap_data\[}]]
set south_layers $::env(IO_PLACER_V)
set index 0
foreach slice [lsort -integer [array names slice_centre]] {
  for {set bit 0} {$bit < 8} {incr bit} {
    set layer [lindex $south_layers [expr {$index % 2}]]
    set x [snap_to_track $layer x [expr {$slice_centre($slice) + ($bit - 3.5) * $tap_pitch}]]
    place_pin -pin_name [lindex $tap_bits [expr {8 * $slice + $bit}]] -layer $layer -location [list $x 0] -force_to_die_boundary
    incr index
  }
}
set x [snap_to_track M5 x [expr {$slice_centre(11) + 4.5 * $tap_pitch}]]
place_pin -pin_name tap_valid -layer M5 -location [list $x 0] -force_to_die_boundary

# Inbound then outbound, each data word from bit 0, then valid and ready,
# spread over the east quarter.
set link_pins [concat [bus_order [ports_matching {^in_data\[}]] in_valid in_ready \
                      [bus_order [ports_matching {^out_data\[}]] out_valid out_ready]
set link_left [expr {$tap_right + 2.0}]
set link_pitch [expr {($core_right - 2.0 - $link_left) / ([llength $link_pins] - 1)}]
set index 0
foreach name $link_pins {
  set layer [lindex $south_layers [expr {$index % 2}]]
  set x [snap_to_track $layer x [expr {$link_left + $index * $link_pitch}]]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
  incr index
}

# WEST PINS

# Clocks first, level with the lane band so that both trees start close to
# the tap registers, then resets, test control and the scan ports.
set west_pins [concat clk_smp clk_fab rst_smp_n rst_fab_n scan_clk test_mode scan_en test_domain \
                      [bus_order [ports_matching {^scan_in\[}]] [bus_order [ports_matching {^scan_out\[}]]]
set west_layers $::env(IO_PLACER_H)
set west_bottom [expr {$core_bottom + $lane_band_height / 2.0}]
set west_pitch 1.0
set index 0
foreach name $west_pins {
  set layer [lindex $west_layers [expr {$index % 2}]]
  set y [snap_to_track $layer y [expr {$west_bottom + $index * $west_pitch}]]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
  incr index
}

# TAPS

# Taps every 25 um in each row keep every cell well inside the 30 um rule.
# Row pieces under 14 um beside a macro would get no tap, so they are cut.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) -row_min_width 14

save_stage 1_floorplan
