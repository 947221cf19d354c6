# The groups keep off the macros' pin-edge rows, the core edge, the core clock trunk in the
# east channel of store row B, the packet stages' strips, the packet trunk along the spine's
# middle and the two clock controllers. The logic cells and their ties are don't-touch; the
# flop, the clock gate and their ties are not, since a don't-touch flop stops the tree builder.

set spare_rows {
  {sg13g2_sdfrbpq_1 sdff} {sg13g2_buf_4 buf4} {sg13g2_mux2_1 mux2} {sg13g2_xor2_1 xor2} {sg13g2_tiehi tiehi}
}
set spare_second_row {
  {sg13g2_nand2_1 nand2_0} {sg13g2_nand2_1 nand2_1} {sg13g2_nor2_1 nor2_0} {sg13g2_nor2_1 nor2_1}
  {sg13g2_inv_1 inv_0} {sg13g2_inv_1 inv_1} {sg13g2_a21oi_1 aoi21} {sg13g2_o21ai_1 oai21}
  {sg13g2_tielo tielo_0} {sg13g2_tielo tielo_1} {sg13g2_tielo tielo_2} {sg13g2_tielo tielo_3}
}

proc spare_boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# standard-cell regions from the rows, in database units
proc spare_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
  }
  set regions {}
  set gap [expr {25 * $dbu}]
  dict for {span rows} $spans {
    lassign $span x0 x1
    set rows [lsort -integer -index 0 $rows]
    lassign [lindex $rows 0] y0 y1
    foreach row [lrange $rows 1 end] {
      lassign $row r0 r1
      if {$r0 - $y1 <= $gap} {
        set y1 [expr {max($y1, $r1)}]
      } else {
        lappend regions [list $x0 $y0 $x1 $y1]
        lassign $row y0 y1
      }
    }
    lappend regions [list $x0 $y0 $x1 $y1]
  }
  return $regions
}

proc spare_region_name {box core spine_bottom spine_top counts} {
  upvar $counts count
  lassign $box x0 y0 x1 y1
  set cy [expr {($y0 + $y1) / 2}]
  set cx [expr {($x0 + $x1) / 2}]
  set side [expr {$cy > ($spine_bottom + $spine_top) / 2 ? "a" : "b"}]
  if {$x1 - $x0 > 0.9 * [$core dx]} {
    if {$y0 >= $spine_top} {
      return north
    } elseif {$y1 <= $spine_bottom} {
      return south
    }
    return spine
  }
  set east [expr {$cx > ([$core xMin] + [$core xMax]) / 2}]
  if {$x1 - $x0 < 150 * [[ord::get_db_block] getDbUnitsPerMicron]} {
    return "channel[expr {$east ? "e" : "w"}]$side"
  }
  return "east$side"
}

# the fewest groups whose pitch stays within the limit and whose reach covers the region
# A region of one row of groups has no pitch upright.
proc spare_grid {width height} {
  global spare_pitch spare_reach
  set best {}
  for {set ny 1} {$ny <= 20} {incr ny} {
    for {set nx 1} {$nx <= 40} {incr nx} {
      if {$width / $nx > $spare_pitch || ($ny > 1 && $height / $ny > $spare_pitch)
          || hypot($width / (2.0 * $nx), $height / (2.0 * $ny)) > $spare_reach} {
        continue
      }
      if {$best eq "" || $nx * $ny < [lindex $best 0] * [lindex $best 1]} {
        set best [list $nx $ny]
      }
      break
    }
  }
  if {$best eq ""} {
    error [format "no grid of spare groups covers a region of %.0f x %.0f um" $width $height]
  }
  return $best
}

proc place_spares {} {
  global spare_pitch spare_rows spare_second_row macro_halo packet_strip controller_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [expr {round(3.78 * $dbu)}]
  set site [expr {round(0.48 * $dbu)}]
  set halo [expr {round($macro_halo * $dbu)}]
  set um [expr {double($dbu)}]

  set spine_bottom [[[find_inst u_es_lo_b/u_mem] getBBox] yMax]
  set spine_top [[[find_inst u_es_lo_a/u_mem] getBBox] yMin]
  set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

  # places kept free
  set keep {}
  set edge [expr {round(15 * $dbu)}]
  set pin_band [expr {round(25 * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    lappend keep [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    # the pins lie on the lower edge for R0 and on the upper edge for MX
    if {[$inst getOrient] eq "MX"} {
      lappend keep [list $x0 [$box yMax] $x1 [expr {[$box yMax] + $halo + $pin_band}]]
    } else {
      lappend keep [list $x0 [expr {[$box yMin] - $halo - $pin_band}] $x1 [$box yMin]]
    }
  }
  lappend keep [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $edge}]]
  lappend keep [list [$core xMin] [expr {[$core yMax] - $edge}] [$core xMax] [$core yMax]]
  lappend keep [list [$core xMin] [$core yMin] [expr {[$core xMin] + 2 * $edge}] [$core yMax]]
  lappend keep [list [expr {[$core xMax] - $edge}] [$core yMin] [$core xMax] [$core yMax]]
  set trunk_x [expr {([[[find_inst u_gen_state/u_mem] getBBox] xMax] \
    + [[[find_inst u_es_hi_b/u_mem] getBBox] xMin]) / 2}]
  set trunk_half [expr {round(7 * $dbu)}]
  lappend keep [list [expr {$trunk_x - $trunk_half}] [$core yMin] [expr {$trunk_x + $trunk_half}] $spine_middle]
  set strip [expr {round(($packet_strip / 2 + 10) * $dbu)}]
  foreach share {1 2} {
    set x [expr {[$core xMin] + $share * [$core dx] / 3}]
    lappend keep [list [expr {$x - $strip}] $spine_bottom [expr {$x + $strip}] $spine_top]
  }
  set band [expr {round(12 * $dbu)}]
  lappend keep [list [$core xMin] [expr {$spine_middle - $band}] [$core xMax] [expr {$spine_middle + $band}]]
  set reach [expr {round(($controller_reach + 10) * $dbu)}]
  foreach {port west} {core_clk 0 pkt_clk 1} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$west} {
      lappend keep [list [$core xMin] [expr {$py - $reach}] [expr {[$core xMin] + 2 * $reach}] [expr {$py + $reach}]]
    } else {
      lappend keep [list [expr {$px - $reach}] [$core yMin] [expr {$px + $reach}] [expr {[$core yMin] + 2 * $reach}]]
    }
  }

  # group outline: two rows
  set widths {}
  foreach cells [list $spare_rows $spare_second_row] {
    set width 0
    foreach cell $cells {
      incr width [[[ord::get_db] findMaster [lindex $cell 0]] getWidth]
    }
    lappend widths $width
  }
  set gate_width [[[ord::get_db] findMaster sg13g2_slgcp_1] getWidth]
  set group_width [expr {max([lindex $widths 0], [lindex $widths 1] + $gate_width)}]
  set group_height [expr {2 * $row_height}]

  # rows by their lower edge
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  proc row_holds {rows y x0 x1} {
    if {![dict exists $rows $y]} {
      return ""
    }
    foreach piece [dict get $rows $y] {
      lassign $piece r0 r1 orient
      if {$x0 >= $r0 && $x1 <= $r1} {
        return [list $r0 $orient]
      }
    }
    return ""
  }

  set pitch [expr {round($spare_pitch * $dbu)}]
  set groups {}
  array set count {}
  set region_list {}
  foreach box [spare_regions] {
    lassign $box x0 y0 x1 y1
    set name [spare_region_name $box $core $spine_bottom $spine_top count]
    lassign [spare_grid [expr {($x1 - $x0) / $um}] [expr {($y1 - $y0) / $um}]] nx ny
    lappend region_list [list $x0 $y0 [format "%s: %.0f x %.0f um, %d x %d groups" $name \
      [expr {($x1 - $x0) / $um}] [expr {($y1 - $y0) / $um}] $nx $ny]]
    for {set j 0} {$j < $ny} {incr j} {
      for {set i 0} {$i < $nx} {incr i} {
        set cx [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $nx}]
        set cy [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $ny}]
        lappend groups [list $name $cx $cy]
      }
    }
  }
  foreach line [lsort -integer -index 0 [lsort -integer -index 1 $region_list]] {
    puts "spare region [lindex $line 2]"
  }

  # places: the nearest free two-row spot to each grid point
  set offsets {}
  for {set step -166} {$step <= 166} {incr step} {
    set dx [expr {0.48 * $step}]
    foreach dy {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 14 -14} {
      lappend offsets [list [expr {abs($dx) / 10 + abs($dy) / 1.5}] $dx $dy]
    }
  }
  set offsets [lsort -real -index 0 $offsets]
  set placed {}
  set index_of {}
  set total_area 0.0
  set group_count 0
  set missing {}
  set untouched {}
  foreach group [lsort -real -index 1 [lsort -real -index 2 $groups]] {
    lassign $group region cx cy
    set spot ""
    foreach offset $offsets {
      lassign $offset cost dx dy
      set gx [expr {round($cx - $group_width / 2 + $dx * $dbu)}]
      set gx [expr {[$core xMin] + ($gx - [$core xMin]) / $site * $site}]
      set gy [expr {round($cy - $group_height / 2) + $dy * $row_height}]
      set gy [expr {[$core yMin] + ($gy - [$core yMin]) / $row_height * $row_height}]
      set box [list $gx $gy [expr {$gx + $group_width}] [expr {$gy + $group_height}]]
      set free 1
      foreach other [concat $keep $placed] {
        if {[spare_boxes_overlap $box $other]} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set lower [row_holds $rows $gy $gx [expr {$gx + $group_width}]]
      set upper [row_holds $rows [expr {$gy + $row_height}] $gx [expr {$gx + $group_width}]]
      if {$lower eq "" || $upper eq ""} {
        continue
      }
      set spot [list $gx $gy $lower $upper]
      break
    }
    if {$spot eq ""} {
      lappend missing [format "%s at %.0f %.0f um" $region [expr {$cx / $um}] [expr {$cy / $um}]]
      continue
    }
    lassign $spot gx gy lower upper
    lappend placed [list $gx $gy [expr {$gx + $group_width}] [expr {$gy + $group_height}]]
    dict incr index_of $region
    set prefix [format "spare_%s_%d" $region [dict get $index_of $region]]
    set with_gate [expr {$group_count % 2 == 0}]
    incr group_count
    set cells {}
    foreach {row_y row cells_of_row} [list $gy $lower $spare_rows [expr {$gy + $row_height}] $upper $spare_second_row] {
      lassign $row row_x orient
      set x [expr {$row_x + ($gx - $row_x + $site - 1) / $site * $site}]
      if {$row_y != $gy && $with_gate} {
        set cells_of_row [concat [list {sg13g2_slgcp_1 icg}] $cells_of_row]
      }
      foreach cell $cells_of_row {
        lassign $cell master_name function
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$function]
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        set total_area [expr {$total_area + [$master getWidth] * [$master getHeight] / ($um * $um)}]
        dict set cells $function $inst
        incr x [$master getWidth]
      }
    }
    # ties: RESET_B high; the flop's and the gate's other inputs on tielo_3; the logic on
    # tielo_0 to tielo_2, eight loads at most each
    set high [odb::dbNet_create $block ${prefix}_tiehi_net]
    [[dict get $cells tiehi] findITerm L_HI] connect $high
    [[dict get $cells sdff] findITerm RESET_B] connect $high
    set low_nets {}
    foreach k {0 1 2 3} {
      set net [odb::dbNet_create $block ${prefix}_tielo_${k}_net]
      [[dict get $cells tielo_$k] findITerm L_LO] connect $net
      lappend low_nets $net
    }
    set sequential_low [lindex $low_nets 3]
    foreach pin {D SCD SCE CLK} {
      [[dict get $cells sdff] findITerm $pin] connect $sequential_low
    }
    if {[dict exists $cells icg]} {
      foreach pin {GATE SCE CLK} {
        [[dict get $cells icg] findITerm $pin] connect $sequential_low
      }
    }
    set slot 0
    foreach function {nand2_0 nand2_1 nor2_0 nor2_1 inv_0 inv_1 aoi21 oai21 xor2 mux2 buf4} {
      set inst [dict get $cells $function]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [lindex $low_nets [expr {$slot / 8}]]
          incr slot
        }
      }
      lappend untouched $inst
    }
    if {$slot > 24} {
      error "spare group $prefix has $slot tied-low logic inputs, more than three ties take"
    }
    foreach k {0 1 2} {
      lappend untouched [dict get $cells tielo_$k] [lindex $low_nets $k]
    }
  }

  # supplies first, since global_connect skips don't-touch cells
  global_connect
  foreach object $untouched {
    $object setDoNotTouch 1
  }
  if {[llength $missing]} {
    error "spare groups without a free place: [join $missing {; }]"
  }
  puts [format "spares: %d groups, %d with a clock gate, %.0f um2" $group_count \
    [expr {($group_count + 1) / 2}] $total_area]
}

# reach of the field: the farthest standard cell from its nearest group
proc spare_reach {} {
  set block [ord::get_db_block]
  set um [expr {double([$block getDbUnitsPerMicron])}]
  set centres {}
  foreach inst [$block getInsts] {
    if {[string match spare_*_sdff [$inst getName]]} {
      set box [$inst getBBox]
      lappend centres [list [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
    }
  }
  set worst 0.0
  set worst_cell ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $um}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $um}]
    set nearest 1e9
    foreach centre $centres {
      lassign $centre gx gy
      set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
    }
  }
  puts [format "spare reach: every standard cell within %.1f um of a group (farthest %s)" $worst $worst_cell]
}
