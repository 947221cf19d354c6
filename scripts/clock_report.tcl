set mode $::env(MODE)
set failures {}

# targets
set insertion_limit {core_clk 3.0 pkt_clk 2.7}
set skew_limit {core 0.7 packet 0.5}
set sram_tolerance 0.005
set fanout_limit 8
set spare_reach 200

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {Metal4 Metal5}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "parasitics from [file tail $::env(SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}
sta::worst_slack_cmd max

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Late arrival of each clock's rising edge at a pin, in ns, with the 5% derate.
proc late_arrivals {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set found {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock corner edge
    if {$edge eq "rise"} {
      dict set found $clock [expr {$time * 1e9}]
    }
  }
  return $found
}

# tree of a sink
# The clock pin is traced back through buffers, delay cells and clock gates. The tree is
# named after the first other cell that drives it.
set roots [dict create u_core_occ/u_out_mux/u_cell core u_pkt_occ/u_out_mux/u_cell packet \
  u_reg_clock_mux/u_cell register]

proc tree_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "port [$net getName]"
    }
    set inst [$driver getInst]
    set name [plain_name $inst]
    if {[dict exists $::roots $name]} {
      return [dict get $::roots $name]
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "other $name"
    }
  }
  return "none"
}

# sinks
# Spare flops have their clock pins tied low, so they are left out.
set groups {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [plain_name $inst]]} {
    continue
  } elseif {[$master isBlock]} {
    set pins {A_CLK B_CLK}
    lappend srams $inst
  } elseif {[string match sg13g2_*df* [$master getName]]} {
    set pins {CLK}
  } else {
    continue
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      lappend failures "[plain_name $inst]/$pin has no clock"
      continue
    }
    set tree [tree_of $iterm]
    if {[regexp {^(u_core_occ|u_pkt_occ)/} [plain_name $inst] -> controller]} {
      set tree "$controller flops"
    }
    dict for {clock time} [late_arrivals $iterm] {
      dict lappend groups [list $tree $clock] [list $time [plain_name $inst]/$pin]
    }
  }
}

set output stdout
if {[info exists ::env(REPORT)]} {
  set output [open $::env(REPORT) w]
}
puts $output "Clock insertion and skew, $mode mode, slow corner, late arrivals with the 5% derate, $parasitics"
puts $output ""
puts $output [format "%-20s %-9s %6s %9s %9s %9s %9s %9s %9s" tree clock sinks earliest mean latest skew \
  insertion_limit skew_limit]
foreach key [lsort [dict keys $groups]] {
  lassign $key tree clock
  set entries [lsort -real -index 0 [dict get $groups $key]]
  set times {}
  foreach entry $entries {
    lappend times [lindex $entry 0]
  }
  set earliest [lindex $times 0]
  set latest [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$latest - $earliest}]
  set insertion_target "-"
  set skew_target "-"
  if {[dict exists $insertion_limit $clock] && $tree in {core packet}} {
    set insertion_target [dict get $insertion_limit $clock]
    if {$latest > $insertion_target} {
      lappend failures [format "%s tree: %s insertion %.3f ns at %s is over %.1f ns" $tree $clock $latest \
        [lindex $entries end 1] $insertion_target]
    }
  }
  if {[dict exists $skew_limit $tree]} {
    set skew_target [dict get $skew_limit $tree]
    if {$skew > $skew_target} {
      lappend failures [format "%s tree: %s skew %.3f ns between %s and %s is over %.1f ns" $tree $clock $skew \
        [lindex $entries 0 1] [lindex $entries end 1] $skew_target]
    }
  }
  if {[string match "other *" $tree] || [string match "port *" $tree]} {
    lappend failures "[llength $entries] sinks on $clock are reached through [lindex $tree 1], outside the trees"
  }
  puts $output [format "%-20s %-9s %6d %9.3f %9.3f %9.3f %9.3f %9s %9s" $tree $clock [llength $times] \
    $earliest $mean $latest $skew $insertion_target $skew_target]
}

# SRAM clock pins against their capture flops
# Each read data pin reaches its capture flop directly or through buffers and delay cells.
proc capture_flops {macro} {
  set flops {}
  foreach iterm [$macro getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} {
            continue
          }
          set inst [$sink getInst]
          set master [[$inst getMaster] getName]
          if {[string match sg13g2_*df* $master] && [[$sink getMTerm] getName] eq "D"} {
            lappend flops $inst
          } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            lappend next [[$inst findITerm X] getNet]
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $flops]
}

puts $output ""
puts $output "SRAM clock pins against their capture flops (ns; positive means the pin arrives after the earliest flop)"
puts $output [format "%-22s %-9s %7s %9s %9s %9s %9s" pin clock flops pin_time earliest latest after]
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
  set flops [capture_flops $macro]
  if {![llength $flops]} {
    lappend failures "[plain_name $macro] has no capture flops"
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$macro findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    dict for {clock time} [late_arrivals $iterm] {
      set flop_times {}
      foreach flop $flops {
        set flop_arrivals [late_arrivals [$flop findITerm CLK]]
        if {[dict exists $flop_arrivals $clock]} {
          lappend flop_times [dict get $flop_arrivals $clock]
        }
      }
      if {![llength $flop_times]} {
        lappend failures "[plain_name $macro]/$pin: no capture flop sees $clock"
        continue
      }
      set earliest [tcl::mathfunc::min {*}$flop_times]
      set after [expr {$time - $earliest}]
      puts $output [format "%-22s %-9s %7d %9.3f %9.3f %9.3f %+9.3f" [plain_name $macro]/$pin $clock \
        [llength $flop_times] $time $earliest [tcl::mathfunc::max {*}$flop_times] $after]
      if {$after > $sram_tolerance} {
        lappend failures [format "%s/%s: %s arrives %.3f ns after its earliest capture flop" \
          [plain_name $macro] $pin $clock $after]
      }
    }
  }
}

# spare groups against room in the core tree
# A spare gate or buffer hung on a leaf would add a stage below the other sinks, so each group
# needs a net one level above the leaves nearby with a free load under the fanout limit. The
# tree is the same in every mode, so the count runs in func mode only.
proc spare_groups {} {
  set um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_([^_]+)_[0-9]+)_} [plain_name $inst] -> group region]} {
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $group]} {
      lassign [dict get $boxes $group] region x0 y0 x1 y1
      set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set boxes $group [list $region {*}$corners]
  }
  set groups {}
  dict for {group entry} $boxes {
    lassign $entry region x0 y0 x1 y1
    dict set groups $group [list $region [expr {($x0 + $x1) / 2 / $um}] [expr {($y0 + $y1) / 2 / $um}]]
  }
  return $groups
}

# distance from a group centre to the nearest cell of the function
# Spares, the tree's room taps of spare groups, ties, taps, fill, decaps, antenna diodes and macros
# are not counted.
proc function_points {} {
  set um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [plain_name $inst]] || [string match *_room_tap_* [plain_name $inst]]
        || [regexp {fill|decap|tap|tie|antenna} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2 / $um}] \
      [expr {([$box yMin] + [$box yMax]) / 2 / $um}]]
  }
  return $points
}

proc nearest_point {points x y} {
  set nearest 1e9
  foreach point $points {
    lassign $point px py
    set nearest [expr {min($nearest, hypot($px - $x, $py - $y))}]
  }
  return $nearest
}

proc is_clock_sink {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[string match spare_* [plain_name $inst]]} {
    return 0
  }
  if {[$master isBlock]} {
    return [expr {$pin in {A_CLK B_CLK}}]
  }
  return [expr {[string match sg13g2_*df* [$master getName]] && $pin eq "CLK"}]
}

# net driven from a buffer, delay cell or clock gate input, or NULL
proc tree_output {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match spare_* [plain_name $inst]]} {
    return NULL
  }
  if {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) && $pin eq "A"} {
    return [[$inst findITerm X] getNet]
  }
  if {$master eq "sg13g2_slgcp_1" && $pin eq "CLK"} {
    return [[$inst findITerm GCLK] getNet]
  }
  return NULL
}

proc pin_point {iterm} {
  set um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / $um}] [expr {$y / $um}]]
}

proc nets_near {nets points x y reach} {
  set count 0
  foreach net $nets {
    foreach point [dict get $points $net] {
      lassign $point px py
      if {hypot($px - $x, $py - $y) <= $reach} {
        incr count
        break
      }
    }
  }
  return $count
}

if {$mode eq "func"} {
  set spares [spare_groups]

  # core tree nets below the controller's output mux
  set core_mux [sta::sta_to_db_inst [get_cells u_core_occ/u_out_mux/u_cell]]
  set pending [list [[$core_mux findITerm X] getNet]]
  set load_count {}
  set points {}
  set leaf_nets {}
  set below {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $load_count $net]} {
      continue
    }
    set loads 0
    set net_points {}
    dict set below $net {}
    foreach iterm [$net getITerms] {
      lappend net_points [pin_point $iterm]
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      if {[is_clock_sink $iterm]} {
        dict set leaf_nets $net 1
      }
      set lower [tree_output $iterm]
      if {$lower ne "NULL"} {
        dict lappend below $net $lower
        lappend pending $lower
      }
    }
    dict set load_count $net $loads
    dict set points $net $net_points
  }

  # leaf and level-above nets with room
  set leaves_with_room {}
  set above_with_room {}
  set above_total 0
  dict for {net loads} $load_count {
    set above 0
    foreach lower [dict get $below $net] {
      if {[dict exists $leaf_nets $lower]} {
        set above 1
      }
    }
    incr above_total $above
    if {$loads >= $fanout_limit} {
      continue
    }
    if {[dict exists $leaf_nets $net]} {
      lappend leaves_with_room $net
    }
    if {$above} {
      lappend above_with_room $net
    }
  }

  puts $output ""
  puts $output [format "Spare groups against core_clk nets with room, fewer than %d loads, within %.0f um of the group\
 centre" $fanout_limit $spare_reach]
  puts $output "(Euclidean distance from the centre of the group's cells to the nearest driver or load pin of the net;"
  puts $output "the tree is every net below u_core_occ/u_out_mux/u_cell through buffers, delay cells and clock gates,"
  puts $output [format "trunk included: %d nets, %d of %d leaf nets and %d of %d nets one level above with room)" \
    [dict size $load_count] [llength $leaves_with_room] [dict size $leaf_nets] [llength $above_with_room] $above_total]
  puts $output "(nearest_cell_um: distance to the centre of the nearest cell of the function, which leaves out"
  puts $output "spares, the room taps of spare groups, ties, taps, fill, decaps, antenna diodes and macros)"
  puts $output [format "%-24s %-10s %8s %8s %10s %11s %16s" group region x_um y_um leaf_nets above_nets \
    nearest_cell_um]
  set function [function_points]
  foreach group [lsort -dictionary [dict keys $spares]] {
    lassign [dict get $spares $group] region x y
    set leaves [nets_near $leaves_with_room $points $x $y $spare_reach]
    set above [nets_near $above_with_room $points $x $y $spare_reach]
    puts $output [format "%-24s %-10s %8.1f %8.1f %10d %11d %16.1f" $group $region $x $y $leaves $above \
      [nearest_point $function $x $y]]
    if {$above == 0 && $leaves == 0} {
      lappend failures [format "spare group %s: no core_clk leaf or level-above net with room within %.0f um" \
        $group $spare_reach]
    } elseif {$above == 0} {
      lappend failures [format "spare group %s: no core_clk level-above net with room within %.0f um, %d leaf nets" \
        $group $spare_reach $leaves]
    }
  }
  if {![dict size $spares]} {
    lappend failures "no spare groups in the database"
  }
}

puts $output ""
foreach failure $failures {
  puts $output "FAIL $failure"
}
puts $output "clock report [expr {[llength $failures] ? "failed" : "passed"}]"
if {$output ne "stdout"} {
  close $output
  puts [read [open $::env(REPORT)]]
}
if {[llength $failures]} {
  exit 1
}
