source flow/settings.tcl
source flow/open.tcl

set failures {}

proc give_up {message} {
  puts "FAIL $message"
  puts "gate enable check failed"
  exit 1
}

# inputs
foreach variable {DATABASE MODE SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    give_up "$variable is not set"
  }
}
set database $::env(DATABASE)
set mode $::env(MODE)
set stage [file rootname [file tail $database]]
if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} {
  set stage $::env(STAGE)
}
set sdc constraints/$mode.sdc
foreach file [list $database $sdc constraints/common.sdc] {
  if {![file readable $file]} {
    give_up "$file cannot be read"
  }
}
if {[catch {read_libraries} message]} {
  give_up "liberty: $message"
}
if {[catch {read_db $database} message]} {
  give_up "$database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$database holds no block"
}

# The placed database has ideal clocks, where a gate sees the same edge as its flops. The
# margin there stands in for the earlier edge that the gate takes once the tree is built.
if {$stage eq "3_3_chains"} {
  set enable_margin 0.3
} else {
  set enable_margin 0.0
}

# constraints
# A warning while the mode is read counts as a failure, because the timer only warns when a
# name in the SDC matches nothing.
set ::clock_tree_built [expr {[string compare $stage 4_1_cts] >= 0}]
utl::teeStringBegin
set read_error [catch {read_sdc $sdc} message]
set log [utl::teeStringEnd]
if {$read_error} {
  give_up "$sdc: $message"
}
foreach line [split $log "\n"] {
  if {[string match {*WARNING STA-*} $line]} {
    lappend failures "$sdc: $line"
  }
}

# parasitics
read_wire_rc
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
if {$stage eq "6_final"} {
  foreach corner {slow fast} {
    set spef [file dirname $database]/6_final_$corner.spef
    if {![file readable $spef]} {
      give_up "$spef cannot be read"
    }
    read_spef -corner $corner $spef
  }
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}

# gates
set functional {}
set controller {}
foreach inst [$block getInsts] {
  # spare gates have their clock and enable tied low
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match spare_* [$inst getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(u_core_occ|u_pkt_occ)/} $name]} {
    lappend controller $name
  } else {
    lappend functional $name
  }
}
if {![llength $functional]} {
  give_up "$database holds no functional clock gate"
}

# latch setup at each gate
# The enable at GATE is checked against the rising edge at CLK by the cell's own setup arc, so
# the checks end at GATE and fall in the path group of the gate's clock.
proc owner {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return $name
  }
  return [string range $name 0 $slash-1]
}

set names [lmap gate [concat $functional $controller] {string cat $gate /GATE}]
if {[catch {find_timing_paths -path_delay max -corner slow -to [get_pins $names] -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint} ends]} {
  give_up "timing paths to the gates: $ends"
}
set found {}
foreach end $ends {
  set gate [owner [get_full_name [get_property $end endpoint]]]
  set slack [get_property $end slack]
  if {[dict exists $found $gate] && [lindex [dict get $found $gate] 0] <= $slack} {
    continue
  }
  set start [owner [get_full_name [get_property $end startpoint]]]
  set cells {}
  foreach point [get_property $end points] {
    set cell [owner [get_full_name [get_property $point pin]]]
    if {$cell ni [list $start $gate]} {
      dict set cells $cell 1
    }
  }
  set cells [dict size $cells]
  dict set found $gate [list $slack [get_full_name [get_property $end endpoint_clock]] $cells $start]
}

proc table {output gates} {
  puts $output [format "%-66s %-9s %9s %6s  %s" gate clock slack cells startpoint]
  foreach entry $gates {
    lassign $entry gate slack clock cells start
    puts $output [format "%-66s %-9s %9.3f %6d  %s" $gate $clock $slack $cells $start]
  }
}

set timed {}
foreach gate $functional {
  if {![dict exists $found $gate]} {
    lappend failures "$gate/GATE has no timed enable path in $mode"
    continue
  }
  lassign [dict get $found $gate] slack clock cells start
  lappend timed [list $gate $slack $clock $cells $start]
}
set timed [lsort -real -index 1 $timed]
foreach entry $timed {
  lassign $entry gate slack
  if {$slack < $enable_margin} {
    lappend failures [format "%s/GATE has %.3f ns of enable slack in %s at %s, under %.3f ns" \
      $gate $slack $mode $stage $enable_margin]
  }
}

# report
set output stdout
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  file mkdir [file dirname $::env(REPORT)]
  set output [open $::env(REPORT) w]
}
puts $output "Clock gate enables, $mode mode, $stage, slow corner with the 5% derate and setup uncertainty, $parasitics"
puts $output ""
puts $output "functional gates: [llength $functional], timed [llength $timed]"
if {[llength $timed]} {
  puts $output [format "worst enable slack: %.3f ns at %s (limit %.3f ns)" [lindex $timed 0 1] [lindex $timed 0 0] \
    $enable_margin]
}
puts $output "cells: cells on the enable path between the startpoint and GATE"
puts $output ""
puts $output "Worst ten functional gate enables"
table $output [lrange $timed 0 9]
puts $output ""
puts $output "Controller gates, not judged here"
set listed {}
set untimed {}
foreach gate $controller {
  if {[dict exists $found $gate]} {
    lassign [dict get $found $gate] slack clock cells start
    lappend listed [list $gate $slack $clock $cells $start]
  } else {
    lappend untimed $gate
  }
}
if {[llength $listed]} {
  table $output $listed
}
foreach gate $untimed {
  puts $output "$gate: no timed enable path in $mode"
}
if {[llength $timed]} {
  puts $output ""
  puts $output "Worst functional gate enable path"
  utl::redirectStringBegin
  report_checks -path_delay max -corner slow -to [get_pins [lindex $timed 0 0]/GATE] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
  foreach line [split [utl::redirectStringEnd] "\n"] {
    if {![string match {\[WARNING *} $line]} {
      puts $output $line
    }
  }
}
foreach failure $failures {
  puts $output "FAIL $failure"
}
puts $output "gate enable check [expr {[llength $failures] ? "failed" : "passed"}]"
if {$output ne "stdout"} {
  close $output
  set report [open $::env(REPORT)]
  puts [read $report]
  close $report
}
if {[llength $failures]} {
  exit 1
}
