proc give_up {message} {
  puts "FAIL $message"
  puts "clock classes failed"
  exit 1
}

foreach variable {DATABASE OUTPUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    give_up "$variable is not set"
  }
}
if {![file readable $::env(DATABASE)]} {
  give_up "$::env(DATABASE) cannot be read"
}

# buffer causes
# The breakdown prints its table by cause and stage, and leaves its block and cause_of behind,
# which name the cause of each buffer, delay cell, tie and diode below.
if {[catch {source scripts/buffer_breakdown.tcl} message]} {
  give_up "buffer breakdown: $message"
}
set design $block

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc in_controller {name} {
  return [regexp {^(u_core_occ|u_pkt_occ|u_reg_clock_mux)/} $name]
}

# clock network
# Each clock net is followed back from its sinks through buffers, delay cells, clock gates and
# the controllers' clock muxes. The walk marks every cell that it passes and returns the
# nearest functional gate above the net.
set on_clock {}
set gate_above {}
set clock_nets {}
proc upstream {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {[dict exists $::gate_above $key]} {
    return [dict get $::gate_above $key]
  }
  dict set ::gate_above $key ""
  dict set ::clock_nets $key $net
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set name [plain_name $inst]
  set master [[$inst getMaster] getName]
  set gate ""
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    set gate [upstream [[$inst findITerm A] getNet]]
    dict set ::on_clock $name $gate
  } elseif {$master eq "sg13g2_slgcp_1"} {
    upstream [[$inst findITerm CLK] getNet]
    if {![in_controller $name]} {
      set gate $name
    }
    dict set ::on_clock $name $gate
  } elseif {[string match sg13g2_mux2_* $master] && [in_controller $name]} {
    foreach pin {A0 A1} {
      upstream [[$inst findITerm $pin] getNet]
    }
    dict set ::on_clock $name ""
  }
  dict set ::gate_above $key $gate
  return $gate
}

set flops 0
set sinks 0
foreach inst [$design getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[$master isBlock]} {
    set pins {A_CLK B_CLK}
  } elseif {[string match sg13g2_*df* [$master getName]]} {
    set pins {CLK}
    incr flops
  } else {
    continue
  }
  foreach pin $pins {
    upstream [[$inst findITerm $pin] getNet]
    incr sinks
  }
}

# Cells that hang on a clock net without driving a sink (the tree's dummy loads and the leaf
# buffers that drive only those) are found forward from the nets that the walk passed.
set queue [dict values $clock_nets]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set gate [dict get $gate_above [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || [dict exists $on_clock $name]} {
      continue
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]
        && ![string match sg13g2_dlygate* $master]} {
      continue
    }
    dict set on_clock $name $gate
    foreach output [$inst getITerms] {
      set next [$output getNet]
      if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $gate_above [$next getName]]} {
        dict set gate_above [$next getName] $gate
        lappend queue $next
      }
    }
  }
}

if {!$flops || ![dict size $on_clock]} {
  give_up "$::env(DATABASE) has no clocked flip-flop or no clock network"
}

# classes
set output [open $::env(OUTPUT) w]
puts $output "instance\tmaster\tclass\tcause\tgate"
set totals {}
foreach inst [$design getInsts] {
  set name [plain_name $inst]
  set master [[$inst getMaster] getName]
  set cause [expr {[counted $master] ? [cause_of [$inst getName] $master] : "-"}]
  set gate ""
  if {[string match spare_* $name]} {
    set class spare
  } elseif {[in_controller $name]} {
    set class controller
  } elseif {[[$inst getMaster] isBlock]} {
    set class sram
  } elseif {$master eq "sg13g2_slgcp_1"} {
    set class "functional gate"
    set gate $name
  } elseif {[dict exists $on_clock $name]} {
    set gate [dict get $on_clock $name]
    if {$cause eq "clock delay" || [string match sg13g2_dlygate* $master]} {
      set class "clock delay"
    } else {
      set class "clock buffer"
    }
  } elseif {[string match sg13g2_*df* $master]} {
    set gate [upstream [[$inst findITerm CLK] getNet]]
    set class [expr {$gate eq "" ? "ungated flop" : "gated flop"}]
  } else {
    set class other
  }
  dict incr totals $class
  puts $output [join [list $name $master $class $cause [expr {$gate eq "" ? "-" : $gate}]] \t]
}
close $output

puts ""
puts "Instances by clock class, [file tail $::env(DATABASE)], $sinks clock sinks"
dict for {class count} $totals {
  puts [format "  %-16s %7d" $class $count]
}
