# SPARE CELLS

# Clusters of spare gates on a grid over every standard-cell region, for
# later changes in metal alone. Each cluster is two rows of cells, fixed in
# place. Gate inputs are tied and outputs left open. The flop is the chains'
# scan flop, with D and SI tied low, SE on scan_en and its clock on the root
# of the domain whose registers are nearest, so the tree balances it. It
# stays off the chains until a change uses it.
set block [ord::get_db_block]
set pitch $::env(SPARE_PITCH)
set suffix _ASAP7_75t_$::env(SPARE_VT)
set row_height 0.27
set site_width 0.054

set first_row {SDFHx1 flop NAND2x1 nand_0 NAND2x1 nand_1 INVx1 inv_0 INVx1 inv_1 TIELOx1 tie_lo}
set second_row {NOR2x1 nor_0 NOR2x1 nor_1 AOI21x1 aoi21 OAI21x1 oai21 XOR2x1 xor BUFx2 buf_0 BUFx2 buf_1 TIEHIx1 tie_hi}

proc row_width {cells suffix} {
  set width 0
  foreach {cell name} $cells {
    set width [expr {$width + [[[ord::get_db] findMaster $cell$suffix] getWidth]}]
  }
  return $width
}
set footprint_width [expr {max([row_width $first_row $suffix], [row_width $second_row $suffix])}]

# KEEP-OUTS

# Macros with their halos, placement blockages (the macro row and the pin
# channels) and every fixed cell already placed (taps and end caps).
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo_x [dbu [lindex $::env(MACRO_PLACE_HALO) 0]]
set halo_y [dbu [lindex $::env(MACRO_PLACE_HALO) 1]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                           [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps_keepout {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
      return 1
    }
  }
  return 0
}

# Row pieces by their bottom edge, with orientation and extent. Rows are cut
# round the macros, so one bottom edge can hold several pieces.
array set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows([$box yMin]) [list [$row getOrient] [$box xMin] [$box xMax]]
}
set row_bottoms [lsort -integer [array names rows]]

proc row_piece {bottom left right} {
  if {![info exists ::rows($bottom)]} {
    return ""
  }
  foreach piece $::rows($bottom) {
    lassign $piece orient row_left row_right
    if {$left >= $row_left && $right <= $row_right} {
      return $piece
    }
  }
  return ""
}

# Lowest left corner of the free footprint of two rows nearest to (x, y),
# searched up to half a pitch from the point, else "". A point under a macro
# so takes the nearest free place beside it.
proc free_footprint {x y width} {
  set row [dbu $::row_height]
  set site [dbu $::site_width]
  set reach [dbu [expr {$::pitch / 2.0}]]
  set near {}
  foreach box $::keepouts {
    lassign $box a1 b1 a2 b2
    if {$a2 > $x - 2 * $reach && $a1 < $x + 2 * $reach && $b2 > $y - 2 * $reach && $b1 < $y + 2 * $reach} {
      lappend near $box
    }
  }
  set best ""
  set best_distance 0
  foreach bottom $::row_bottoms {
    if {abs($bottom - $y) > $reach} {
      continue
    }
    foreach piece $::rows($bottom) {
      lassign $piece orient row_left row_right
      set found 0
      for {set shift 0} {$shift <= $reach && !$found} {incr shift $site} {
        foreach sign {1 -1} {
          set left [expr {$row_left + (($x - $width / 2 + $sign * $shift - $row_left) / $site) * $site}]
          set right [expr {$left + $width}]
          if {$left < $row_left || $right > $row_right
              || [row_piece [expr {$bottom + $row}] $left $right] eq ""} {
            continue
          }
          if {[overlaps_keepout $near $left $bottom $right [expr {$bottom + 2 * $row}]]} {
            continue
          }
          set distance [expr {hypot($left + $width / 2 - $x, $bottom + $row - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best [list $left $bottom]
            set best_distance $distance
          }
          set found 1
          break
        }
      }
    }
  }
  return $best
}

# DOMAINS

# The flops already placed, by the controller behind their clock.
set flop_places {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set domain [clock_domain $inst]
    if {$domain ne ""} {
      lassign [$inst getLocation] fx fy
      lappend flop_places [list $fx $fy $domain]
    }
  }
}
array set root {}
foreach domain {smp fab} {
  set gate [$block findInst u_clkctl_$domain.u_gate.u_icg]
  if {$gate eq "NULL"} {
    error "no clock controller gate u_clkctl_$domain.u_gate.u_icg"
  }
  set root($domain) [[$gate findITerm GCLK] getNet]
}

# A cluster serves clk_fab where a tenth or more of the flops within 10 um
# of it are on clk_fab: those few registers sit beside the links.
proc nearest_domain {x y} {
  set counts [dict create smp 0 fab 0]
  set radius [dbu 10.0]
  foreach place $::flop_places {
    lassign $place fx fy domain
    if {hypot($fx - $x, $fy - $y) <= $radius} {
      dict incr counts $domain
    }
  }
  set fab [dict get $counts fab]
  set domain [expr {$fab > 0 && 10 * $fab >= $fab + [dict get $counts smp] ? "fab" : "smp"}]
  return [list $domain [dict get $counts smp] $fab]
}

# CLUSTERS

set scan_enable [[$block findBTerm scan_en] getNet]
set core [$block getCoreArea]
set columns [expr {int(ceil([microns [$core dx]] / $pitch))}]
set lines [expr {int(ceil([microns [$core dy]] / $pitch))}]
set column_pitch [expr {[$core dx] / double($columns)}]
set line_pitch [expr {[$core dy] / double($lines)}]
set report [open $::env(RESULTS_DIR)/4_place_spares.txt w]
puts $report "cluster\tdomain\tsmp_flops\tfab_flops\tx_um\ty_um\tcells\tnon_scan"
set clusters 0
set spare_area 0.0
array set per_domain {smp 0 fab 0}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $column_pitch)}]
    set y [expr {round([$core yMin] + ($line + 0.5) * $line_pitch)}]
    set place [free_footprint $x $y $footprint_width]
    if {$place eq ""} {
      continue
    }
    lassign $place left bottom
    lappend keepouts [list $left $bottom [expr {$left + $footprint_width}] [expr {$bottom + 2 * [dbu $row_height]}]]
    set name spare_$clusters
    lassign [nearest_domain [expr {$left + $footprint_width / 2}] [expr {$bottom + [dbu $row_height]}]] domain smp_flops fab_flops
    set low [odb::dbNet_create $block ${name}_lo]
    set high [odb::dbNet_create $block ${name}_hi]
    set names {}
    foreach cells [list $first_row $second_row] offset {0 1} {
      set row_bottom [expr {$bottom + $offset * [dbu $row_height]}]
      set cursor $left
      foreach {cell role} $cells {
        set master [[ord::get_db] findMaster $cell$suffix]
        set inst [odb::dbInst_create $block $master ${name}_$role]
        $inst setOrient [lindex [row_piece $row_bottom $left [expr {$left + $footprint_width}]] 0]
        $inst setLocation $cursor $row_bottom
        $inst setPlacementStatus FIRM
        set cursor [expr {$cursor + [$master getWidth]}]
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        lappend names [$inst getName]
        switch -glob $role {
          tie_lo { [$inst findITerm L] connect $low }
          tie_hi { [$inst findITerm H] connect $high }
          flop {
            foreach pin {D SI} {
              [$inst findITerm $pin] connect $low
            }
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm CLK] connect $root($domain)
          }
          default {
            set tie [expr {[string match nand_* $role] ? $high : $low}]
            foreach iterm [$inst getITerms] {
              if {[$iterm isInputSignal]} {
                $iterm connect $tie
              }
            }
          }
        }
        if {$role ne "flop"} {
          $inst setDoNotTouch 1
        }
      }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    puts $report [format "%s\t%s\t%d\t%d\t%.3f\t%.3f\t%s\t%s" $name $domain $smp_flops $fab_flops [microns $left] [microns $bottom] [join $names ,] \
      "${name}_flop: [nonscan_reason ${name}_flop]"]
    incr per_domain($domain)
    incr clusters
  }
}
close $report

set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "SPARES %d clusters (clk_smp %d, clk_fab %d), %d cells, %.1f um2, %.2f%% of the core" \
  $clusters $per_domain(smp) $per_domain(fab) [expr {$clusters * 14}] $spare_area [expr {100.0 * $spare_area / $core_area}]]
