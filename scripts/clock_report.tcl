set mode $::env(MODE)
set failures {}

# targets
set insertion_limit {core_clk 3.0 pkt_clk 2.7}
set skew_limit {core 0.7 packet 0.5}
set sram_tolerance 0.005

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
set groups {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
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
