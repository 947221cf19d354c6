source flow/settings.tcl
source flow/open.tcl
package require json

set results $::env(FLOW_DIR)/results
set reports $::env(FLOW_DIR)/reports
set plan [json::json2dict [read [open $::env(PLAN)]]]
read_libraries
read_db $::env(START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
read_flow_constraints
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

proc db_name {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  return $net
}

proc find_instance {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}

# a register of the start, by its output net or else by its instance
proc start_flop {register} {
  set net [find_net [dict get $register q]]
  if {$net ne "NULL" && [driver_of $net] ne "" && [is_flop [[driver_of $net] getInst]]} {
    return [[driver_of $net] getInst]
  }
  set inst [find_instance [dict get $register start_instance]]
  if {$inst eq "NULL"} {
    error "register [dict get $register q] of the start is not in the database"
  }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_flop {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# every net that the change touches loses its wires and is routed again
# The nets are kept as objects, since some are renamed on the way.
set touched {}
proc touch {net} {
  dict set ::touched $net 1
}

# timing of the start
# The slack at each changed register's data pin, on the start's extracted parasitics.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(START_SPEF)_$corner.spef
}
puts "start: worst setup slack [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
foreach register [dict get $plan registers] {
  if {[dict get $register status] ne "changed"} {
    continue
  }
  set flop [start_flop $register]
  set pin [get_pins [$flop getName]/D]
  puts [format "start: %s at %s, setup slack %.3f ns" [dict get $register q] [$flop getName] \
    [get_property $pin slack_max]]
}

remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
global_route -start_incremental

# netlist
# A net of the start is found by name, else as the output of its driving cell. Nets that the
# ECO netlist adds take their name in that netlist where the start has no net of that name
# (the new registers' outputs among them), else one of their own.
set new_nets {}
set new_net_names {}
set net_index 0
proc new_net {name} {
  global new_nets net_index
  if {[dict exists $new_nets $name]} {
    return [dict get $new_nets $name]
  }
  if {[regexp {^_\d+_$} $name] || [$::block findNet [db_name $name]] ne "NULL"} {
    set net [odb::dbNet_create $::block "eco_realign_net_$net_index"]
    incr net_index
  } else {
    set net [odb::dbNet_create $::block [db_name $name]]
  }
  dict set new_nets $name $net
  dict set ::new_net_names [$net getName] 1
  return $net
}

set tie_index 0
set ties {}
proc reference_net {reference} {
  if {[dict exists $reference new]} {
    return [new_net [dict get $reference new]]
  }
  if {[dict exists $reference const]} {
    set master [expr {[dict get $reference const] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin [expr {[dict get $reference const] ? "L_HI" : "L_LO"}]
    set tie [odb::dbInst_create $::block [$::db findMaster $master] "eco_realign_tie_$::tie_index"]
    set net [odb::dbNet_create $::block "eco_realign_tie_net_$::tie_index"]
    [$tie findITerm $pin] connect $net
    lappend ::ties $tie
    incr ::tie_index
    return $net
  }
  set net [find_net [dict get $reference old]]
  if {$net eq "NULL" && [dict get $reference driver] ne "null"} {
    lassign [dict get $reference driver] driver pin
    set inst [find_instance $driver]
    if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
      set net [[$inst findITerm $pin] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "net [dict get $reference old] of the start is not in the database"
  }
  return $net
}

proc connect {inst pin reference} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  set net [reference_net $reference]
  $iterm connect $net
  touch $net
}

set new_flops {}
set old_data {}
foreach cell [dict get $plan cells] {
  set inst [odb::dbInst_create $block [$db findMaster [dict get $cell master]] [dict get $cell name]]
  dict for {pin reference} [dict get $cell pins] {
    connect $inst $pin $reference
  }
}
set flop_index 0
foreach register [dict get $plan registers] {
  set q [dict get $register q]
  if {[dict get $register status] eq "new"} {
    if {[dict get $register master] ne "sg13g2_dfrbpq_1"} {
      error "new register $q is a [dict get $register master]"
    }
    set flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] "eco_realign_flop_$flop_index"]
    incr flop_index
    connect $flop Q [dict create new $q]
    lappend new_flops $flop
  } else {
    set flop [start_flop $register]
    lappend old_data [[$flop findITerm D] getNet]
  }
  dict for {pin reference} [dict get $register pins] {
    connect $flop $pin $reference
  }
}

# dead cells
# The old data cones of the changed registers go as far as nothing else reads them.
set removed 0
set names {}
foreach net $old_data {
  lappend names [$net getName]
}
while {[llength $names]} {
  set next {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getBTerms] ne ""} {
      continue
    }
    set driver [driver_of $net]
    if {[llength [$net getITerms]] > ($driver ne "" ? 1 : 0)} {
      continue
    }
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {[is_flop $inst] || [[$inst getMaster] isBlock] || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [[$iterm getNet] getName]
          touch [$iterm getNet]
        }
      }
      puts "removed [plain_name $inst] [[$inst getMaster] getName]"
      odb::dbInst_destroy $inst
      incr removed
    }
    dict unset touched $net
    odb::dbNet_destroy $net
  }
  set names $next
}
# register names
# Registers that synthesis left without a name were matched on their values, and take the
# names that the ECO netlist gives them, so that equivalence pairs them. Cells and nets of the
# start that hold one of those names already give it up first.
set renamed {}
set index 0
foreach rename [dict get $plan renames] {
  set flop [find_instance [dict get $rename start_instance]]
  if {$flop eq "NULL" || ![is_flop $flop]} {
    error "register [dict get $rename start_instance] of the start is not in the database"
  }
  set net [[$flop findITerm Q] getNet]
  $flop rename "eco_realign_rename_$index"
  $net rename "eco_realign_rename_net_$index"
  lappend renamed [list $flop $net [dict get $rename instance] [dict get $rename q]]
  incr index
}
foreach entry $renamed {
  lassign $entry flop net instance q
  set other [$block findInst $instance]
  if {$other ne "NULL"} {
    $other rename "${instance}start"
  }
  set other [$block findNet $q]
  if {$other ne "NULL"} {
    $other rename "${q}start"
  }
}
foreach entry $renamed {
  lassign $entry flop net instance q
  $flop rename $instance
  $net rename $q
  puts "renamed: register $instance, output $q"
}

puts "eco netlist: [llength [dict get $plan cells]] cells and [llength $new_flops] flops added, $tie_index ties, $removed cells removed"
save_stage eco_1_netlist

# placement
# Each new cell starts at the centre of the placed pins that it connects to, new cells that
# meet only new cells follow them, and legalization then moves only the new cells.
proc pin_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE" || [$peer getPlacementStatus] eq "UNPLACED"} {
        continue
      }
      lassign [$peer getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend added $inst
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set centre [pin_centre $inst]
    if {[llength $centre]} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "[$inst getName] connects to nothing placed"
  }
}

# clock leaves
# A new flop takes the leaf of its own clock nearest to where its logic pulls it, traced from
# the clock's root through buffers only, so that no other gate lies between, on which fewer than
# 8 pins hang, and moves beside that leaf's nearest flop, among the flops of its own stage. With
# no leaf left with room, a new leaf buffer beside the flop copies the nearest leaf's driver
# from the same parent net.
set clock_fanout 8
proc clock_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set flops 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
          incr flops
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
      set driver [driver_of $net]
      if {$flops && $driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

proc nearest_pin {net inst} {
  set best {}
  foreach iterm [$net getITerms] {
    set peer [$iterm getInst]
    if {$peer ne $inst && [is_flop $peer]} {
      set reach [distance $inst $peer]
      if {![llength $best] || $reach < [lindex $best 0]} {
        set best [list $reach $peer]
      }
    }
  }
  return $best
}

set leaf_index 0
foreach flop $new_flops {
  set clock [$flop findITerm CLK]
  set root [$clock getNet]
  if {$root eq "NULL"} {
    error "[plain_name [[$flop findITerm Q] getNet]] has no clock"
  }
  set leaves [clock_leaves $root]
  if {![llength $leaves]} {
    error "clock [plain_name $root] of [plain_name [[$flop findITerm Q] getNet]] has no leaf"
  }
  set best {}
  set nearest {}
  foreach leaf $leaves {
    lassign [nearest_pin $leaf $flop] reach peer
    if {![llength $nearest] || $reach < [lindex $nearest 0]} {
      set nearest [list $reach $leaf $peer]
    }
    if {[llength [$leaf getITerms]] - 1 < $clock_fanout && (![llength $best] || $reach < [lindex $best 0])} {
      set best [list $reach $leaf $peer]
    }
  }
  $clock disconnect
  dict unset touched $root
  if {[llength $best]} {
    lassign $best reach leaf peer
  } else {
    lassign $nearest reach leaf peer
    set copied [[driver_of $leaf] getInst]
    set buffer [odb::dbInst_create $block [$copied getMaster] "eco_realign_leaf_$leaf_index"]
    set parent [[$copied findITerm A] getNet]
    [$buffer findITerm A] connect $parent
    set leaf [odb::dbNet_create $block "eco_realign_leaf_${leaf_index}_out"]
    $leaf setSigType CLOCK
    [$buffer findITerm X] connect $leaf
    $buffer setLocation {*}[$peer getLocation]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    touch $parent
    incr leaf_index
  }
  $flop setLocation {*}[$peer getLocation]
  $clock connect $leaf
  touch $leaf
  puts [format "clock: %s on %s beside %s, moved %.1f um" [plain_name [[$flop findITerm Q] getNet]] [plain_name $leaf] \
    [plain_name $peer] [expr {double($reach) / $dbu}]]
}
puts "clock: $leaf_index new leaf buffers"

# the logic follows the flops
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    if {![is_flop $inst] && [lsearch -exact $ties $inst] < 0 && ![string match eco_realign_leaf_* [$inst getName]]} {
      set centre [pin_centre $inst]
      if {[llength $centre]} {
        $inst setLocation {*}$centre
      }
    }
  }
}

# buffered copies
# A new input on a signal of the start that buffers carry takes the copy of that signal nearest
# to it that has room under the fanout limit of 8, so that no tree root gains a far load.
set max_fanout 8
proc tree_nets {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set nets {}
  set level [list $net]
  while {[llength $level]} {
    set next {}
    foreach net $level {
      lappend nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set level $next
  }
  return $nets
}

proc net_reach {net inst} {
  set best 1e18
  foreach iterm [$net getITerms] {
    set peer [$iterm getInst]
    if {$peer ne $inst && [$peer getPlacementStatus] ni {NONE UNPLACED}} {
      set best [expr {min($best, [distance $inst $peer])}]
    }
  }
  return $best
}

set rehooked 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [[$iterm getMTerm] getName] eq "CLK" || [dict exists $new_net_names [$net getName]]} {
      continue
    }
    set best $net
    set best_reach [net_reach $net $inst]
    foreach copy [tree_nets $net] {
      set reach [net_reach $copy $inst]
      if {$reach < $best_reach && [llength [$copy getITerms]] <= $max_fanout} {
        set best $copy
        set best_reach $reach
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 || [dict exists $touched $net]} {
        touch $net
      }
      $iterm connect $best
      touch $best
      incr rehooked
    }
  }
}
puts "placement: $rehooked inputs moved to a nearer buffered copy"

# scan chains
# Each chain is traced from its scan input through every flop's scan data pin, across any hold
# buffers. A new flop goes between the two neighbouring flops of chains 0 to 5 (core_clk) that
# lie nearest to it, never next to a synchronizer's first stage, so both chain ends stay. Its
# scan enable comes from the nearest leaf of the scan enable tree with room under the limit.
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
          lappend sinks $iterm
        } elseif {[is_buffer $inst] && ![string match scan_* [plain_name $inst]]} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return $sinks
}

set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set flops {}
  set net [find_net scan_in_$chain]
  while {1} {
    set sinks [scan_sinks $net]
    if {![llength $sinks]} {
      break
    }
    if {[llength $sinks] > 1} {
      error "chain $chain forks after [llength $flops] flops"
    }
    set flop [[lindex $sinks 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
  }
  lappend chains $flops
  puts "chain $chain before: [llength $flops] flops"
}

# the scan enable leaves, which drive scan enable pins
set enable_leaves {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver ne "" && [string match scan_enable_buffer_0_* [plain_name [$driver getInst]]]} {
    lappend enable_leaves $net
  }
}

proc first_stage {flop} {
  return [regexp {_sync/stage1_q} "[plain_name $flop] [plain_name [[$flop findITerm Q] getNet]]"]
}

foreach flop $new_flops {
  set best {}
  for {set chain 0} {$chain < 6} {incr chain} {
    set flops [lindex $chains $chain]
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      set before [lindex $flops $index]
      set after [lindex $flops [expr {$index + 1}]]
      if {[first_stage $before]} {
        continue
      }
      set cost [expr {[distance $flop $before] + [distance $flop $after]}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $chain $index]
      }
    }
  }
  lassign $best cost chain index
  set flops [lindex $chains $chain]
  set after [lindex $flops [expr {$index + 1}]]
  set scan_data [$after findITerm SCD]
  set link [$scan_data getNet]
  $scan_data disconnect
  $scan_data connect [[$flop findITerm Q] getNet]
  [$flop findITerm SCD] connect $link
  set enable [[$after findITerm SCE] getNet]
  set enable_reach 1e18
  foreach candidate $enable_leaves {
    set reach [net_reach $candidate $flop]
    if {[llength [$candidate getITerms]] <= $max_fanout && $reach < $enable_reach} {
      set enable $candidate
      set enable_reach $reach
    }
  }
  [$flop findITerm SCE] connect $enable
  foreach net [list $link [[$flop findITerm Q] getNet] $enable] {
    touch $net
  }
  lset chains $chain [linsert $flops [expr {$index + 1}] $flop]
  puts [format "scan: %s into chain %d between %s and %s, %.1f um" [plain_name [[$flop findITerm Q] getNet]] $chain \
    [plain_name [lindex $flops $index]] [plain_name $after] [expr {double($cost) / $dbu}]]
}
for {set chain 0} {$chain < 8} {incr chain} {
  puts "chain $chain after: [llength [lindex $chains $chain]] flops"
}

foreach tie $ties {
  foreach iterm [[[$tie findITerm [expr {[$tie findITerm L_HI] ne "NULL" ? "L_HI" : "L_LO"}]] getNet] getITerms] {
    if {[$iterm getInst] ne $tie} {
      $tie setLocation {*}[[$iterm getInst] getLocation]
      $tie setPlacementStatus PLACED
    }
  }
}

# legalization
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
save_stage eco_2_place

# repair
# Only the nets that the change made or touched are buffered, and only the nets that repair
# changes are estimated. Every other net of the start keeps its extracted parasitics and is
# held, and a cell of the start moves only if repair gives it another size.
est::set_parasitics_src placement
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set held {}
foreach net [$block getNets] {
  if {![dict exists $touched $net] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set skips {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
repair_timing -setup -setup_margin $setup_margin -max_utilization 80 {*}$skips
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.05 -max_buffer_percent 30 -max_utilization 80 {*}$skips
foreach object $held {
  $object setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        touch [$iterm getNet]
      }
    }
  }
}
set locked {}
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    continue
  }
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    incr resized
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        touch [$iterm getNet]
      }
    }
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "repair: $resized cells of the start resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
save_stage eco_3_repair

# routing
# The touched nets lose their wires and take new guides. Every other net keeps its route.
set rerouted 0
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco route: $rerouted nets touched"
global_route -end_incremental -congestion_report_file $reports/congestion_realign.rpt

set route_options [list -output_drc $reports/realign_drc.rpt -verbose 1]
detailed_route {*}$route_options
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
check_placement -verbose
global_connect

# antennas
for {set round 0} {$round < 2 && [check_antennas -report_file $reports/realign_antennas_$round.rpt]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp
  filler_placement $fillers
  check_placement -verbose
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $reports/realign_antennas.rpt
global_connect
save_stage 5_2_route
