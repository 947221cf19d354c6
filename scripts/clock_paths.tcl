read_db $::env(DATABASE)
set block [ord::get_db_block]
set failures {}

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

# The source of a clock pin: its net is followed back through buffers, delay cells and clock
# gates to the first other driver, which is returned with the gates passed on the way.
proc source_of {iterm} {
  set net [$iterm getNet]
  set gates {}
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return [list "port [$bterm getName]" $gates]
      }
      return [list "undriven [$net getName]" $gates]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      lappend gates [plain_name $inst]
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list "cell [plain_name $inst]" $gates]
    }
  }
  return [list "unconnected" $gates]
}

# controllers
# Each controller's output mux must take its functional input from the fast clock pin through
# the controller's own gate, and its test input from scan_clk.
set controllers {u_core_occ core_clk u_pkt_occ pkt_clk}
foreach {controller port} $controllers {
  set mux [$block findInst "$controller\\/u_out_mux\\/u_cell"]
  if {$mux eq "NULL"} {
    lappend failures "$controller has no output mux"
    continue
  }
  lassign [source_of [$mux findITerm A0]] source gates
  if {$source ne "port $port" || $gates ne [list $controller/u_fast_gate/u_cell]} {
    lappend failures "$controller mux input A0 comes from $source through [llength $gates] gates, not from $port through the controller's gate"
  }
  lassign [source_of [$mux findITerm A1]] source gates
  if {$source ne "port scan_clk"} {
    lappend failures "$controller mux input A1 comes from $source, not from scan_clk"
  }
}

# registers
# A flop or SRAM clock pin belongs to the domain of the controller or mux that drives its tree.
# Only the controllers' own flops may take the fast clock pins directly.
set sources [dict create \
  "cell u_core_occ/u_out_mux/u_cell" "core_clk through u_core_occ" \
  "cell u_pkt_occ/u_out_mux/u_cell" "pkt_clk through u_pkt_occ" \
  "cell u_reg_clock_mux/u_cell" "reg_clk through u_reg_clock_mux"]
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pins {A_CLK B_CLK}
    set kind "SRAM clock pins"
  } elseif {[string match sg13g2_*df* [$master getName]] && ![string match spare_* [$inst getName]]} {
    set pins {CLK}
    set kind "flops"
  } else {
    continue
  }
  set name [plain_name $inst]
  foreach pin $pins {
    lassign [source_of [$inst findITerm $pin]] source gates
    if {[dict exists $sources $source]} {
      set domain [dict get $sources $source]
    } elseif {[regexp {^port (core_clk|pkt_clk)$} $source -> port] && [regexp {^(u_core_occ|u_pkt_occ)/} $name -> owner]
        && [dict get $controllers $owner] eq $port} {
      set domain "$port inside $owner"
    } else {
      lappend failures "$name/$pin is clocked from $source, not through a controller or the reg clock mux"
      continue
    }
    set key "$domain, [expr {[llength $gates] ? "gated" : "ungated"}] $kind"
    dict incr counts $key
  }
}

puts "Clock source of every register pin"
puts ""
foreach key [lsort [dict keys $counts]] {
  puts [format "%6d %s" [dict get $counts $key] $key]
}
puts ""
foreach failure $failures {
  puts "FAIL $failure"
}
puts "clock path check [expr {[llength $failures] ? "failed" : "passed"}]"
if {[llength $failures]} {
  exit 1
}
