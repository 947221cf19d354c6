source flow/settings.tcl
source flow/open.tcl

set mode $::env(MODE)
set stage $::env(STAGE)
set reports $::env(FLOW_DIR)/reports/$stage
file mkdir $reports
set failures {}

open_stage $stage
set block [ord::get_db_block]

# constraints
# Every warning while the mode is read counts as a failure, because the timer only warns
# when a name in the SDC matches nothing. From the tree on, clocks are propagated and the
# port budgets count from the mean arrival at the registers.
set ::clock_tree_built [expr {$stage ni {3_3_chains}}]
utl::teeStringBegin
read_sdc constraints/$mode.sdc
set log [utl::teeStringEnd]
foreach line [split $log "\n"] {
  if {[string match {*WARNING STA-*} $line]} {
    lappend failures "sdc: $line"
  }
}
read_wire_rc
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
if {$stage eq "6_final"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_DIR)/results/6_final_$corner.spef
  }
  set parasitics "extracted parasitics, 12% more capacitance at slow and 12% less at fast"
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
  set parasitics "parasitics from global routing"
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}

# unconstrained paths
# Scan pins that no chain drives yet are counted apart.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks
set log [utl::redirectStringEnd]
set open_scan_pins {}
foreach inst [$block getInsts] {
  foreach pin {SCD SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      dict set open_scan_pins "[string map {\\ {}} [$inst getName]]/$pin" 1
    }
  }
}
set kind ""
set unstitched 0
set spare_clocks 0
foreach line [split $log "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> kind]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[string match {*unconstrained endpoint*} $kind] && [dict exists $open_scan_pins $name]} {
    incr unstitched
    continue
  }
  # spare flops keep their clock pins tied low until a change uses them
  if {[string match {*unclocked register*} $kind] && [regexp {^spare_[a-z]+_[0-9]+_sdff/CLK$} $name]} {
    incr spare_clocks
    continue
  }
  lappend failures "check_setup: $kind $name"
}

if {$mode eq "func"} {
  # size
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set buffers 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match sg13g2_fill_* [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_buf_* [$master getName]]} {
      incr buffers
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set size [open $reports/size.rpt w]
  puts $size [format "core %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
  puts $size [format "cells %d, of which buffers %d" $cells $buffers]
  puts $size [format "cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
  puts $size [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $size

  # placement and macros
  if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
  }
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
      && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    if {!$inside || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend failures "macro: [$inst getName] outside the core or not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend failures "macro: [$inst getName] has orientation [$inst getOrient]"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macro: [$inst getName] overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }

  # supplies
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} connected] || !$connected} {
      lappend failures "grid: $net is not connected"
    }
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend failures "grid: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
}

# timing at the slow corner
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap input_pin fanout} \
  -digits 3 > $reports/${mode}_slow_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap input_pin fanout} \
  -digits 3 > $reports/${mode}_fast_hold.rpt

# slack by path group
# The endpoint report gives one line per endpoint under a header for each path group, which
# is the capture clock or the asynchronous and path delay groups.
proc group_slacks {args} {
  utl::redirectStringBegin
  report_checks {*}$args -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 3
  set text [utl::redirectStringEnd]
  set slacks {}
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {group (.+)$} $line -> group]} {
      dict set slacks $group {}
    } elseif {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      dict lappend slacks $group $slack
    }
  }
  return $slacks
}

proc shown {slack} {
  if {$slack == inf} {
    return "-"
  }
  return [format %.3f $slack]
}

set setup [group_slacks -path_delay max -corner slow]
set hold [group_slacks -path_delay min -corner fast]
set hold_slow [group_slacks -path_delay min -corner slow]
set summary [open $reports/${mode}_summary.rpt w]
puts $summary "$mode mode, $stage, $parasitics; setup at slow, hold at fast and slow (ns)"
puts $summary [format "%-14s %10s %10s %10s %10s %10s" group setup_wns setup_tns violations hold_fast hold_slow]
foreach group [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
  set wns inf
  set tns 0.0
  set violations 0
  foreach slack [expr {[dict exists $setup $group] ? [dict get $setup $group] : {}}] {
    set wns [expr {min($wns, $slack)}]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr violations
    }
  }
  set hold_wns {}
  foreach slacks [list $hold $hold_slow] {
    set worst inf
    foreach slack [expr {[dict exists $slacks $group] ? [dict get $slacks $group] : {}}] {
      set worst [expr {min($worst, $slack)}]
    }
    lappend hold_wns [shown $worst]
  }
  puts $summary [format "%-14s %10s %10.3f %10d %10s %10s" $group [shown $wns] $tns $violations {*}$hold_wns]
}
close $summary
report_wns -digits 3
report_tns -digits 3

puts "$mode: $unstitched scan pins have no chain yet, $spare_clocks spare flops have their clock tied low"
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "$mode: [llength $failures] check(s) failed"
}
set done [open $reports/${mode}.done w]
close $done
