source flow/settings.tcl
source flow/open.tcl

open_stage 3_2_placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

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

# clock domains
# Each flop's clock pin is traced back through buffers, inverters and clock gates until it
# meets the output of a controller or of the reg clock mux.
set roots [dict create \
  [find_inst u_core_occ/u_out_mux/u_cell] core \
  [find_inst u_pkt_occ/u_out_mux/u_cell] packet \
  [find_inst u_reg_clock_mux/u_cell] register]

proc domain_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    if {[dict exists $::roots $inst]} {
      return [dict get $::roots $inst]
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "none"
    }
  }
  return "none"
}

# placement order
# Flops are sorted along a Hilbert curve over the core, so that each stretch of a chain keeps
# to one neighbourhood in both directions and crosses a macro row only a few times.
set grid 128
proc hilbert_index {x y} {
  set n $::grid
  set index 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set cell_x [expr {double([$core dx]) / $grid}]
set cell_y [expr {double([$core dy]) / $grid}]
set ordered {}
set strays {}
foreach inst [$block getInsts] {
  # spare flops stay out of the chains
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set domain [domain_of $inst]
  if {$domain eq "none"} {
    lappend strays [plain_name $inst]
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {min($grid - 1, int(($x - [$core xMin]) / $cell_x))}]
  set row [expr {min($grid - 1, int(($y - [$core yMin]) / $cell_y))}]
  lappend ordered [list [hilbert_index $column $row] $x $domain $inst]
}
if {[llength $strays]} {
  error "scan flops with no clock domain: [lrange $strays 0 4]"
}
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]

# chains
# Chains 0 to 5 share the core flops in equal runs, chain 6 takes the packet flops and
# chain 7 the register port flops.
set members [dict create core {} packet {} register {}]
foreach entry $ordered {
  dict lappend members [lindex $entry 2] [lindex $entry 3]
}
set chains {}
set core_flops [dict get $members core]
set count [llength $core_flops]
for {set chain 0} {$chain < 6} {incr chain} {
  set first [expr {$chain * $count / 6}]
  set last [expr {($chain + 1) * $count / 6 - 1}]
  lappend chains [lrange $core_flops $first $last]
}
lappend chains [dict get $members packet]
lappend chains [dict get $members register]

# chain ends
# The last flop of a chain drives scan_out, so it must have a reset, or scan_out is unknown
# after reset in every mode. A synchronizer's first stage may only feed its second, so no
# chain ends on one either. Where the last flop breaks a rule, the last flop that keeps both is
# moved behind it.
proc fit_to_end {flop} {
  if {[regexp {_sync/stage1_q} [plain_name $flop]]} {
    return 0
  }
  set reset [[$flop findITerm RESET_B] getNet]
  if {$reset eq "NULL"} {
    return 0
  }
  set driver [driver_of $reset]
  return [expr {$driver ne "" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

set moved 0
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex $chains $chain]
  set index [expr {[llength $flops] - 1}]
  while {$index >= 0 && ![fit_to_end [lindex $flops $index]]} {
    incr index -1
  }
  if {$index < 0} {
    error "chain $chain holds no flop with a reset that is not a synchronizer first stage"
  }
  if {$index < [llength $flops] - 1} {
    set flop [lindex $flops $index]
    set flops [linsert [lreplace $flops $index $index] end $flop]
    lset chains $chain $flops
    incr moved
  }
}

# stitching
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
proc place_near {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {flop} {
  set iterm [$flop findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(FLOW_DIR)/reports/chains.rpt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex $chains $chain]

  # scan input through a port buffer
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  lassign [pin_centre $in_port] x y
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  place_near $buffer $x [expr {$y + $dbu}]
  [$buffer findITerm A] connect [$in_port getNet]
  set net [odb::dbNet_create $block "scan_in_$chain"]
  [$buffer findITerm X] connect $net

  foreach flop $flops {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [output_net $flop]
  }

  # The RTL ties scan_out low. The tie is removed and the last flop drives the pin through a
  # port buffer.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [plain_name $inst], not by a tie cell"
    }
    odb::dbInst_destroy $inst
  }
  lassign [pin_centre $out_port] x y
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  place_near $buffer $x [expr {$y + $dbu}]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net

  set domain [domain_of [lindex $flops 0]]
  puts $report "chain $chain $domain [llength $flops] [plain_name [lindex $flops 0]] [plain_name [lindex $flops end]]"
  puts "chain $chain: $domain, [llength $flops] flops"
}
close $report
puts "chains: $moved chain ends moved to a flop with a reset"

# scan enable
# scan_en reaches every scan enable pin through a tree of buffers, eight loads each, built
# from the same curve order so that each group is local.
proc build_level {loads master level} {
  set block [ord::get_db_block]
  set drivers {}
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign [[$load getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set index [llength $drivers]
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$index"]
    place_near $buffer [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
    [$buffer findITerm X] connect $net
    foreach load $group {
      $load disconnect
      $load connect $net
    }
    lappend drivers [$buffer findITerm A]
  }
  return $drivers
}

set loads {}
foreach entry $ordered {
  lappend loads [[lindex $entry 3] findITerm SCE]
}
set level 0
set loads [build_level $loads $port_buffer $level]
set upper [[ord::get_db] findMaster sg13g2_buf_4]
while {[llength $loads] > 1} {
  incr level
  set loads [build_level $loads $upper $level]
}
[lindex $loads 0] connect [[$block findBTerm scan_en] getNet]
puts "scan enable tree: [expr {$level + 1}] levels"

# legalize and repair
read_flow_constraints
set_routing_layers -signal $signal_layer_min-$signal_layer_max
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

save_stage 3_3_chains
