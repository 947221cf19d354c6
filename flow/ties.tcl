# An SRAM's constant pins are shared along its pin edge in pin order, and their tie goes in
# the first free row facing that edge.

proc tie_location_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# A load with the fewest neighbours starts a cluster, which takes its nearest free neighbours
# while the cluster's box stays within the limit.
proc tie_clusters {points limit size} {
  set cell [expr {max(1, int($limit))}]
  array set grid {}
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x y
    lappend grid([expr {$x / $cell}],[expr {$y / $cell}]) $i
  }
  set order {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x y
    set near {}
    set gx [expr {$x / $cell}]
    set gy [expr {$y / $cell}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$gx + $dx}],[expr {$gy + $dy}]
        if {![info exists grid($key)]} {
          continue
        }
        foreach j $grid($key) {
          lassign [lindex $points $j] qx qy
          if {abs($qx - $x) <= $limit && abs($qy - $y) <= $limit} {
            lappend near $j
          }
        }
      }
    }
    set neighbours($i) $near
    lappend order [list [llength $near] $y $x $i]
  }
  set order [lsort -integer -index 2 $order]
  set order [lsort -integer -index 1 $order]
  set order [lsort -integer -index 0 $order]
  set used {}
  set clusters {}
  foreach entry $order {
    set i [lindex $entry 3]
    if {[dict exists $used $i]} {
      continue
    }
    lassign [lindex $points $i] x y
    set candidates {}
    foreach j $neighbours($i) {
      if {![dict exists $used $j]} {
        lassign [lindex $points $j] qx qy
        lappend candidates [list [expr {hypot($qx - $x, $qy - $y)}] $j]
      }
    }
    set members {}
    set x0 $x
    set x1 $x
    set y0 $y
    set y1 $y
    foreach candidate [lsort -real -index 0 $candidates] {
      set j [lindex $candidate 1]
      lassign [lindex $points $j] qx qy
      set nx0 [expr {min($x0, $qx)}]
      set nx1 [expr {max($x1, $qx)}]
      set ny0 [expr {min($y0, $qy)}]
      set ny1 [expr {max($y1, $qy)}]
      if {$nx1 - $nx0 <= $limit && $ny1 - $ny0 <= $limit} {
        lappend members $j
        lassign [list $nx0 $nx1 $ny0 $ny1] x0 x1 y0 y1
        if {[llength $members] == $size} {
          break
        }
      }
    }
    foreach j $members {
      dict set used $j 1
    }
    lappend clusters $members
  }
  return $clusters
}

proc share_ties {} {
  global tie_fanout tie_cluster macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [expr {round(3.78 * $dbu)}]
  set site_width [expr {round(0.48 * $dbu)}]
  set halo [expr {round($macro_halo * $dbu)}]
  set limit [expr {round($tie_cluster * $dbu)}]

  # the tied loads, by value and kind
  # A tie that drives a port (scan_out before the chains are stitched) stays as it is.
  set before 0
  set tied {}
  set shared {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tielo sg13g2_tiehi} || [string match spare_* [$inst getName]]} {
      continue
    }
    set ports 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr ports [llength [[$iterm getNet] getBTerms]]
      }
    }
    if {$ports} {
      continue
    }
    lappend shared $inst
    incr before
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] isBlock]} {
          set kind "[$load_inst getName]"
        } else {
          set kind cells
        }
        dict update tied $master kinds {
          dict lappend kinds $kind $load
        }
      }
    }
  }
  # take out the ties and their nets
  foreach inst $shared {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        foreach load [$net getITerms] {
          $load disconnect
        }
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }

  set index 0
  set loads_total 0
  dict for {master kinds} $tied {
    set lib_master [[ord::get_db] findMaster $master]
    set width [$lib_master getWidth]
    set pin [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]
    dict for {kind loads} $kinds {
      set points {}
      foreach load $loads {
        lappend points [tie_location_of $load]
      }
      if {$kind eq "cells"} {
        set clusters [tie_clusters $points $limit $tie_fanout]
      } else {
        # an SRAM's pins in order along its pin edge, in runs of the fanout limit
        set order {}
        for {set i 0} {$i < [llength $points]} {incr i} {
          lappend order [list [lindex $points $i 0] $i]
        }
        set order [lsort -integer -index 0 $order]
        set clusters {}
        for {set i 0} {$i < [llength $order]} {incr i $tie_fanout} {
          set members {}
          foreach entry [lrange $order $i [expr {$i + $tie_fanout - 1}]] {
            lappend members [lindex $entry 1]
          }
          lappend clusters $members
        }
        set box [[$block findInst $kind] getBBox]
      }
      foreach members $clusters {
        set sum_x 0
        set sum_y 0
        foreach i $members {
          lassign [lindex $points $i] x y
          incr sum_x $x
          incr sum_y $y
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        if {$kind ne "cells"} {
          # first free row facing the pin edge
          if {$y > ([$box yMin] + [$box yMax]) / 2} {
            set y [expr {[$core yMin] + int(ceil(double([$box yMax] + $halo - [$core yMin]) / $row_height)) * $row_height}]
          } else {
            set y [expr {[$core yMin] + int(floor(double([$box yMin] - $halo - [$core yMin]) / $row_height) - 1) * $row_height}]
          }
        } else {
          set y [expr {[$core yMin] + int(floor(double($y - [$core yMin]) / $row_height)) * $row_height}]
        }
        set x [expr {[$core xMin] + int(round(double($x - $width / 2 - [$core xMin]) / $site_width)) * $site_width}]
        set name "tie_shared_[incr index]"
        set tie [odb::dbInst_create $block $lib_master $name]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_net"]
        [$tie findITerm $pin] connect $net
        foreach i $members {
          [lindex [dict get $kinds $kind] $i] connect $net
        }
        incr loads_total [llength $members]
      }
    }
  }
  puts [format "ties: %d ties on %d loads after %d, at most %d loads within %.0f um each" \
    $index $loads_total $before $tie_fanout $tie_cluster]
}
