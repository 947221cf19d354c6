source flow/settings.tcl
source flow/open.tcl

open_stage 3_3_chains
read_flow_constraints

# clock wiring
# Clock nets are routed on Metal4 and Metal5, whose resistance is a quarter to a third of that
# of Metal2 and Metal3, and are estimated on them.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc edge_of {name side} {
  set box [[find_inst $name] getBBox]
  return [expr {[$box $side] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [microns $x] [microns $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm X] connect $net
  $net setSigType CLOCK
  return $net
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Buffers are set at the start of a path of corner points, along it at a fixed step, and at
# its end. The net behind the last buffer is returned.
proc build_trunk {name net points master step} {
  set positions {}
  set travelled 0.0
  set next $step
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    if {$x1 eq ""} {
      break
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next < $travelled + $length - $step / 2} {
      set share [expr {($next - $travelled) / $length}]
      lappend positions [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]
      set next [expr {$next + $step}]
    }
    set travelled [expr {$travelled + $length}]
  }
  lappend positions {*}[lrange $points end-1 end]
  set positions [linsert $positions 0 {*}[lrange $points 0 1]]
  set index 0
  foreach {x y} $positions {
    set net [add_buffer ${name}_$index $master $x $y $net]
    incr index
  }
  puts [format "%s: %d buffers over %.0f um" $name $index $travelled]
  return $net
}

proc location_of {inst} {
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# anchors
set spine_bottom [edge_of u_es_lo_b/u_mem yMax]
set spine_top [edge_of u_es_lo_a/u_mem yMin]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set spine_centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set trunk_x [expr {([edge_of u_gen_state/u_mem xMax] + [edge_of u_es_hi_b/u_mem xMin]) / 2}]
set core_mux [find_inst u_core_occ/u_out_mux/u_cell]
set packet_mux [find_inst u_pkt_occ/u_out_mux/u_cell]
set register_mux [find_inst u_reg_clock_mux/u_cell]

# clock ports
# Each clock pin drives a buffer at the pin, so that no port drives the tree or the controller
# flops directly.
foreach port {core_clk pkt_clk reg_clk scan_clk} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x [expr {min(max($x, [$core xMin] / double($dbu) + 5), [$core xMax] / double($dbu) - 5)}]
  set y [expr {min(max($y, [$core yMin] / double($dbu) + 2), [$core yMax] / double($dbu) - 5)}]
  set loads [loads_of [$bterm getNet]]
  set net [add_buffer ${port}_port sg13g2_buf_8 $x $y [$bterm getNet]]
  move_loads $loads $net
}

# SRAM clock pins
# The SRAM clock pins come off the core clock while the tree is built, so that the builder
# gives them no macro tree of their own. They are hung on the leaf nets of their capture flops
# afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    foreach pin {A_CLK B_CLK} {
      [$inst findITerm $pin] disconnect
    }
  }
}

# core trunk
# From the controller at the south edge the trunk runs north through the east channel of
# store row B to the mouth of the channel in the spine, where the core tree branches.
set trunk_step 450.0
set net [[$core_mux findITerm X] getNet]
set loads [loads_of $net]
lassign [location_of $core_mux] x y
set core_root [build_trunk core_trunk $net [list $x $y $trunk_x $y $trunk_x $spine_middle] \
  sg13g2_buf_16 $trunk_step]
set core_top [[$core_mux findITerm X] getNet]

# parts of the core
# Two macro rows lie between the spine and each outer band. The spine part holds the spine
# with the store-row channels, which open onto it; the north and south parts hold the bands
# beyond the store rows, which the east channels reach.
set store_a_top [edge_of u_es_lo_a/u_mem yMax]
set store_b_bottom [edge_of u_es_lo_b/u_mem yMin]

proc part_at {y} {
  global store_a_top store_b_bottom
  return [expr {$y > $store_a_top ? "north" : ($y < $store_b_bottom ? "south" : "spine")}]
}

proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [location_of [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# clock gates by part
# A gate whose registers lie in more than one part gets a clone in each further part, on the
# same enable, test enable and clock, which takes that part's registers. Without the clones the
# builder clustered a gate's registers across a macro row: 53 clock nets crossed a row, against
# 8 in release 1.0, through the same channels as the signal nets, and global routing lengthened
# 381 nets by 316 mm in all, which read -7.6 ns of setup there. The gate keeps the part with
# most registers, and each gate and clone moves to the centre of its registers.
set gate_clones 0
set core_loads {}
foreach load $loads {
  lappend core_loads $load
  set gate [$load getInst]
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set by_part {}
  foreach sink [loads_of $gated_net] {
    lassign [location_of [$sink getInst]] x y
    dict lappend by_part [part_at $y] $sink
  }
  set kept ""
  dict for {part sinks} $by_part {
    if {$kept eq "" || [llength $sinks] > [llength [dict get $by_part $kept]]} {
      set kept $part
    }
  }
  dict for {part sinks} $by_part {
    lassign [centre_of $sinks] x y
    if {$part eq $kept} {
      $gate setLocation [microns $x] [microns $y]
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$part"]
    $clone setLocation [microns $x] [microns $y]
    $clone setPlacementStatus PLACED
    foreach pin {GATE SCE CLK} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_$part"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    move_loads $sinks $net
    lappend core_loads [$clone findITerm CLK]
    incr gate_clones
    puts [format "%s: clone in the %s part, %d of %d registers" [$gate getName] $part [llength $sinks] \
      [expr {[llength [loads_of $gated_net]] + [llength $sinks]}]]
  }
}
set loads $core_loads
puts "clock gates by part: $gate_clones clones"

# clock gates by span
# A gate whose registers spread wider than the span below along either axis gets a clone for
# each further stretch of that width, in the same way. Its branch is built inside the span, so
# it has no more levels than a compact one. On the build of this step's first run the 64
# registers of u_add_queue/g_bank[10] spread over 586 um and got a branch of four levels
# under a gate already moved to its tap root, and their latest sink set the insertion delay
# 0.29 ns above that of the build before.
set gate_span 300.0
set span_clones 0
set core_loads {}
foreach load $loads {
  lappend core_loads $load
  set gate [$load getInst]
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set placed {}
  foreach sink [loads_of $gated_net] {
    lappend placed [list {*}[location_of [$sink getInst]] $sink]
  }
  set xs [lmap entry $placed {lindex $entry 0}]
  set ys [lmap entry $placed {lindex $entry 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $gate_span} {
    continue
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set groups {}
  set group {}
  set start ""
  foreach entry [lsort -real -index $axis $placed] {
    set position [lindex $entry $axis]
    if {$start ne "" && $position - $start > $gate_span} {
      lappend groups $group
      set group {}
      set start ""
    }
    if {$start eq ""} {
      set start $position
    }
    lappend group [lindex $entry 2]
  }
  lappend groups $group
  set kept 0
  for {set index 1} {$index < [llength $groups]} {incr index} {
    if {[llength [lindex $groups $index]] > [llength [lindex $groups $kept]]} {
      set kept $index
    }
  }
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set sinks [lindex $groups $index]
    lassign [centre_of $sinks] x y
    if {$index == $kept} {
      $gate setLocation [microns $x] [microns $y]
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_span_$index"]
    $clone setLocation [microns $x] [microns $y]
    $clone setPlacementStatus PLACED
    foreach pin {GATE SCE CLK} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_span_$index"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    move_loads $sinks $net
    lappend core_loads [$clone findITerm CLK]
    incr span_clones
    puts [format "%s: clone over %.0f um, %d of %d registers" [$gate getName] [expr {max($width, $height)}] \
      [llength $sinks] [llength $placed]]
  }
}
set loads $core_loads
puts "clock gates by span: $span_clones clones"

# core taps
# A tree that splits the whole core geometrically sends its branches back and forth across
# the macro rows. The core tree therefore starts from three taps, each at the centre of the
# sinks of one part. The branches to the taps leave the trunk where it enters the spine, and
# an outer tap keeps clear of the keep-out of the macro row beside it.
set north_floor [expr {[edge_of u_ctx_a/u_mem yMax] + 2 * $macro_halo}]
set south_ceiling [expr {[edge_of u_ctx_b/u_mem yMin] - 2 * $macro_halo}]
set parts {spine {} north {} south {}}
foreach load $loads {
  lassign [location_of [$load getInst]] x y
  dict lappend parts [part_at $y] $load
}
set core_taps {}
foreach part {spine north south} {
  set members [dict get $parts $part]
  lassign [centre_of $members] tap_x tap_y
  switch $part {
    spine {
      set tap_y $spine_middle
    }
    north {
      set tap_y [expr {max($tap_y, $north_floor)}]
    }
    south {
      set tap_y [expr {min($tap_y, $south_ceiling)}]
    }
  }
  set tap [build_trunk core_$part $core_root [list $trunk_x $spine_middle $trunk_x $tap_y $tap_x $tap_y] \
    sg13g2_buf_16 $trunk_step]
  move_loads $members $tap
  lappend core_taps $tap
  puts [format "core %s tap at %.0f %.0f um, %d sinks" $part $tap_x $tap_y [llength $members]]
}

# packet trunk
# The packet tree runs along the spine from the controller at the west edge to the middle of
# the two packet stages, and splits there into one branch for each stage, so both branches
# have the same length.
set net [[$packet_mux findITerm X] getNet]
set loads [loads_of $net]
lassign [location_of $packet_mux] x y
set split [build_trunk packet_trunk $net [list $x $y $x $spine_middle $spine_centre $spine_middle] \
  sg13g2_buf_8 $trunk_step]
set west_x [expr {[$core xMin] / double($dbu) + ([$core dx] / double($dbu)) / 3}]
set east_x [expr {[$core xMin] / double($dbu) + 2 * ([$core dx] / double($dbu)) / 3}]
set packet_west [add_buffer packet_west sg13g2_buf_8 $west_x $spine_middle $split]
set packet_east [add_buffer packet_east sg13g2_buf_8 $east_x $spine_middle $split]
foreach load $loads {
  lassign [location_of [$load getInst]] x y
  move_loads [list $load] [expr {$x < $spine_centre ? $packet_west : $packet_east}]
}

# gated branches
set gated {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"
      && ![string match u_core_occ* [$inst getName]] && ![string match u_pkt_occ* [$inst getName]]
      && ![string match spare_* [$inst getName]]} {
    lappend gated $inst
  }
}

# tree
# The builder works below the trunks only, on the nets listed, whose names go in as one plain
# string because some carry escaped brackets. Leaves take six sinks, two below the Liberty
# fanout limit, which leaves room for the two clock pins of an SRAM. The tree is built without
# non-default rules because timing repair on such trees has stopped with ODB-0445.
set fanout_limit 8
set cluster_size 6
set cluster_diameter 100
set tree_step 300
set core_skew_goal 0.35
set packet_skew_goal 0.25
set delay_step 0.16
set tree_roots [list {*}$core_taps $packet_west $packet_east [[$register_mux findITerm X] getNet]]
foreach gate $gated {
  lappend tree_roots [[$gate findITerm GCLK] getNet]
}
set names {}
foreach net $tree_roots {
  lappend names [$net getName]
}
clock_tree_synthesis -clk_nets [join $names] \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $tree_step \
  -apply_ndr none \
  -no_insertion_delay

# leaf buffers
# The builder takes sg13g2_buf_16 for almost every stage. A leaf drives six flops within 100 um
# and later two SRAM clock pins at most, which sg13g2_buf_8 drives at half the area; on the
# tree of release 1.2 this moved the latest core sink by 5 ps on placement estimates.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set leaves 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_buf_16" || ![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set only_flops 1
  foreach sink [loads_of $net] {
    if {![string match sg13g2_*df* [[[$sink getInst] getMaster] getName]]} {
      set only_flops 0
      break
    }
  }
  if {$only_flops} {
    $inst swapMaster $leaf_master
    incr leaves
  }
}
puts "leaf buffers sized to sg13g2_buf_8: $leaves"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Late arrival of a clock's rising edge at a pin at the slow corner, in ns, with the derate.
proc arrival {iterm clock} {
  sta::worst_slack_cmd max
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key found corner edge
    if {$found eq $clock && $corner eq "slow" && $edge eq "rise"} {
      return [expr {$time * 1e9}]
    }
  }
  error "$clock does not reach [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc distance {inst x y} {
  lassign [location_of $inst] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# The nets of a tree below its root, down to the clock gates, and the sink pins on them. The
# builder's dummy loads, buffers with no output net, count as sinks; the room taps of spare
# groups, which have no output net either, are neither nets nor sinks.
proc tree_nets {root} {
  set nets [list $root]
  set sinks {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach load [loads_of [lindex $nets $index]] {
      set inst [$load getInst]
      if {[string match *_room_tap_0 [$inst getName]]} {
        continue
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]
          && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend sinks $load
      }
    }
  }
  return [list $nets $sinks]
}

proc is_flop_clock {iterm} {
  return [expr {[string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# capture flops
# The flops whose D pins the read data pins drive, directly or through a repair buffer.
proc capture_flops {macro} {
  set flops {}
  foreach iterm [$macro getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach sink [loads_of $net] {
          set inst [$sink getInst]
          set master [[$inst getMaster] getName]
          if {[string match sg13g2_*df* $master] && [[$sink getMTerm] getName] eq "D"} {
            lappend flops $inst
          } elseif {[string match sg13g2_buf_* $master]} {
            lappend next [[$inst findITerm X] getNet]
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $flops]
}

# root fanout
# On the small trees of the gates, the packet stages and the register port the builder hangs
# all leaves on one root buffer, 16 of them. Such a buffer gets twins beside it on the same
# input, each taking eight of the loads from west to east.
foreach net $tree_roots {
  foreach parent [lindex [tree_nets $net] 0] {
    set loads [loads_of $parent]
    if {[llength $loads] <= $fanout_limit} {
      continue
    }
    set driver [[driver_of $parent] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      error "[$parent getName] drives [llength $loads] loads from [$driver getName]"
    }
    set sorted {}
    foreach load $loads {
      lappend sorted [list [lindex [location_of [$load getInst]] 0] $load]
    }
    set sorted [lsort -real -index 0 $sorted]
    lassign [location_of $driver] x y
    set input [[$driver findITerm A] getNet]
    for {set first $fanout_limit} {$first < [llength $sorted]} {incr first $fanout_limit} {
      set twin [add_buffer "[$driver getName]_twin_$first" [[$driver getMaster] getName] $x $y $input]
      foreach entry [lrange $sorted $first [expr {$first + $fanout_limit - 1}]] {
        move_loads [list [lindex $entry 1]] $twin
      }
    }
  }
}

# tap balance
# The outer taps hang later on the trunk than the spine tap, by 0.3 to 0.7 ns at their roots,
# and the early leaves of the spine were then each delayed up to the latest sink, over 3,000
# delay buffers that switch on every edge. The parts are balanced at the taps instead. Each
# tap whose latest ungated flop arrives earlier than that of the latest part gets buffers ahead
# of its first trunk buffer, a round at a time, until it lies within the tolerance. The count
# is rounded down with the delay that one such buffer measured ahead of the spine tap (0.104 ns),
# so a tap stays up to one buffer short of the latest part rather than passing it. Counted with
# 0.09 ns, the spine took three buffers and passed the south tap by 0.015 ns; the gates and SRAM
# buffers hung on its branches later slowed them further, and its leaves alone set the insertion
# delay on the routed layout (all 237 sinks over 2.93 ns, 3.004 ns at the latest).
set tap_tolerance 0.06
set tap_buffer_delay 0.105
for {set round 0} {$round < 4} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set tap_means {}
  foreach part {spine north south} tap $core_taps {
    set times {}
    foreach sink [lindex [tree_nets $tap] 1] {
      if {[is_flop_clock $sink]} {
        lappend times [arrival $sink core_clk]
      }
    }
    dict set tap_means $part [tcl::mathfunc::max {*}$times]
  }
  set latest [tcl::mathfunc::max {*}[dict values $tap_means]]
  set added 0
  dict for {part time} $tap_means {
    puts [format "tap balance round %d: %s at %.3f ns, latest part %.3f ns" $round $part $time $latest]
    set count [expr {int(($latest - $time) / $tap_buffer_delay)}]
    if {$latest - $time <= $tap_tolerance || $count < 1} {
      continue
    }
    set first [find_inst core_${part}_0]
    set input [$first findITerm A]
    lassign [location_of $first] x y
    for {set index 0} {$index < $count} {incr index} {
      set parent [$input getNet]
      $input disconnect
      $input connect [add_buffer core_${part}_balance_${round}_$index sg13g2_buf_8 $x $y $parent]
    }
    incr added $count
  }
  if {!$added} {
    break
  }
}

# clock gates
# A gated branch adds the gate and its own tree, about 0.6 to 0.9 ns, so its sinks would
# arrive late. Each gate's clock pin moves up its own branch of the core tree, from the leaf
# that the builder gave it towards the tap and on up the tap's own trunk, to the net whose
# arrival plus the branch's delay best meets the mean arrival of the ungated flops below that
# tap. A late branch counts twice against an early one, because the early leaves are delayed
# afterwards while the latest sink sets the insertion delay. Staying on its own branch keeps
# the gate near the driver it hangs on. A net of the builder without room gets a twin of its
# driver beside it on the same input. A trunk net takes no gate itself: the gate hangs on a
# twin of the trunk buffer that drives the net, on that buffer's input, so the trunk carries
# one more buffer input and no gate wires. A gate on the tap root itself arrives about 0.1 ns
# later than one on such a twin, through the root's wires and loads, and a gated branch of
# 64 registers on an outer tap still arrives up to 0.47 ns after its goal from there; from the
# trunk above the tap it meets the goal. Later passes correct for the load that the earlier
# ones added. A search of the whole tree instead picked nets up to 1.4 mm away on another tap.
set gate_tolerance 0.08
set gate_passes 3

proc is_trunk {net} {
  set driver [[driver_of $net] getInst]
  return [string match core_* [$driver getName]]
}

# ancestors of each gate's first leaf, up to and with the tap's root net, and on up the tap's
# own trunk and balance buffers to the shared root of the taps, which is left out
proc is_shared_root {net} {
  return [string match core_trunk_* [[[driver_of $net] getInst] getName]]
}
set gate_branches {}
set gate_taps {}
foreach gate $gated {
  set net [[$gate findITerm CLK] getNet]
  set path [list $net]
  while {![is_trunk $net]} {
    set driver [[driver_of $net] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    lappend path $net
  }
  dict set gate_taps $gate $net
  while {[is_trunk $net] && ![is_shared_root $net]} {
    set net [[[[driver_of $net] getInst] findITerm A] getNet]
    if {![is_trunk $net] || [is_shared_root $net]} {
      break
    }
    lappend path $net
  }
  dict set gate_branches $gate $path
}

# goals
# Each gate aims at the mean arrival of the ungated flops below its own tap. The outer taps
# hang 0.3 to 0.7 ns later on the trunk than the spine tap, so a goal over the whole core
# sent their gates to the tap roots and left them up to 0.8 ns late there.
set goals {}
dict for {gate tap} $gate_taps {
  if {[dict exists $goals $tap]} {
    continue
  }
  set ungated {}
  foreach sink [lindex [tree_nets $tap] 1] {
    if {[is_flop_clock $sink]} {
      lappend ungated [arrival $sink core_clk]
    }
  }
  dict set goals $tap [mean $ungated]
  puts [format "goal below %s: %.3f ns over %d flops" [$tap getName] [dict get $goals $tap] [llength $ungated]]
}

# A net with room for one more load: the net itself, a twin of its driver with room, or a new
# twin beside the driver. The twin's input takes room the same way, so no net ends with more
# than the limit: taken from a full input, the twins of a tap root's first buffer gave the tap
# root nine loads, over the Liberty fanout limit.
proc room_on {net limit} {
  global twins
  if {[llength [loads_of $net]] < $limit} {
    return $net
  }
  return [new_twin $net $limit]
}

# A twin of a net's driver with room, beside the driver on the same input, taken from those
# made before or new.
proc new_twin {net limit} {
  global twins
  if {[dict exists $twins $net]} {
    foreach twin [dict get $twins $net] {
      if {[llength [loads_of $twin]] < $limit} {
        return $twin
      }
    }
  }
  set driver [[driver_of $net] getInst]
  lassign [location_of $driver] x y
  set count [expr {[dict exists $twins $net] ? [llength [dict get $twins $net]] : 0}]
  set name "[string map {/ _} [string map {\\ {}} [$driver getName]]]_gate_twin_$count"
  set twin [add_buffer $name [[$driver getMaster] getName] $x $y [room_on [[$driver findITerm A] getNet] $limit]]
  dict lappend twins $net $twin
  return $twin
}

# A trunk net's twin takes its input from the trunk net above directly, which has one or two
# loads, so that the twin does not start a twin of every trunk buffer above it.
proc trunk_twin {net limit} {
  global twins
  if {[dict exists $twins $net]} {
    foreach twin [dict get $twins $net] {
      if {[llength [loads_of $twin]] < $limit} {
        return $twin
      }
    }
  }
  set driver [[driver_of $net] getInst]
  set input [[$driver findITerm A] getNet]
  if {[llength [loads_of $input]] >= $limit} {
    return [new_twin $net $limit]
  }
  lassign [location_of $driver] x y
  set count [expr {[dict exists $twins $net] ? [llength [dict get $twins $net]] : 0}]
  set twin [add_buffer "[$driver getName]_gate_twin_$count" [[$driver getMaster] getName] $x $y $input]
  dict lappend twins $net $twin
  return $twin
}

set twins {}
for {set pass 0} {$pass < $gate_passes} {incr pass} {
  set moved 0
  foreach gate $gated {
    set clock_pin [$gate findITerm CLK]
    lassign [tree_nets [[$gate findITerm GCLK] getNet]] branch_nets branch_sinks
    set branch_times {}
    foreach sink $branch_sinks {
      lappend branch_times [arrival $sink core_clk]
    }
    set goal [dict get $goals [dict get $gate_taps $gate]]
    set error [expr {[mean $branch_times] - $goal}]
    if {abs($error) < $gate_tolerance} {
      continue
    }
    set wanted [expr {[arrival $clock_pin core_clk] - $error}]
    set chosen ""
    foreach net [dict get $gate_branches $gate] {
      set time [arrival [driver_of $net] core_clk]
      set miss [expr {$time > $wanted ? 2 * ($time - $wanted) : $wanted - $time}]
      if {$chosen eq "" || $miss < $best_miss} {
        set chosen $net
        set best_miss $miss
      }
    }
    set current [$clock_pin getNet]
    if {$current eq $chosen || ([dict exists $twins $chosen] && [lsearch -exact [dict get $twins $chosen] $current] >= 0)} {
      continue
    }
    $clock_pin disconnect
    set target [expr {[is_trunk $chosen] ? [trunk_twin $chosen $fanout_limit] : [room_on $chosen $fanout_limit]}]
    $clock_pin connect $target
    incr moved
    puts [format "%s: %+.3f ns from the goal, clock pin from %s to %s" [$gate getName] $error \
      [$current getName] [$target getName]]
  }
  estimate_parasitics -placement
  puts "clock gates, pass $pass: $moved moved"
}

# Leaves that lost their last load to a moved gate are removed, up the tree as far as a buffer
# drives nothing, and so are twins that a later pass left without a gate.
set removed 1
set dropped 0
while {$removed} {
  set removed 0
  foreach net [lindex [tree_nets $core_top] 0] {
    set driver [[driver_of $net] getInst]
    if {[llength [loads_of $net]] == 0 && [string match sg13g2_buf_* [[$driver getMaster] getName]]
        && (![string match core_* [$driver getName]] || [string match *_gate_twin_* [$driver getName]])} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      incr dropped
    }
  }
}
puts "clock gates: $dropped idle tree buffers removed"
estimate_parasitics -placement

# The sinks of a tree below its root, through its clock gates.
proc all_sinks {root} {
  set sinks {}
  set roots [list $root]
  while {[llength $roots]} {
    lassign [tree_nets [lindex $roots 0]] nets found
    set roots [lrange $roots 1 end]
    foreach sink $found {
      set inst [$sink getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend roots [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks $sink
      }
    }
  }
  return $sinks
}

# early branches
# A net whose earliest sink arrives more than the goal ahead of the latest sink of its tree gets
# one more buffer ahead of its driver in each round, as long as the last sink below it stays a
# buffer's delay short of the latest arrival. The nets are taken from the root down, and a net
# that is delayed is not descended, so one buffer serves a whole early branch rather than one
# for each of its leaves. This narrows the skew from below and leaves the insertion delay as it
# is. Trunk nets and the outputs of clock gates are not delayed; the branches below them are.
proc trim_leaves {root clock goal step} {
  set ceiling ""
  for {set round 0} {$round < 5} {incr round} {
    set first {}
    set below {}
    foreach sink [all_sinks $root] {
      set time [arrival $sink $clock]
      set net [$sink getNet]
      while {1} {
        if {![dict exists $first $net] || $time < [dict get $first $net]} {
          dict set first $net $time
        }
        if {![dict exists $below $net] || $time > [dict get $below $net]} {
          dict set below $net $time
        }
        if {$net eq $root} {
          break
        }
        set driver [[driver_of $net] getInst]
        set net [[$driver findITerm [expr {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]] getNet]
      }
    }
    if {$ceiling eq ""} {
      set ceiling [dict get $below $root]
    }
    set added 0
    set pending [list $root]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {![dict exists $first $net]} {
        continue
      }
      set driver [[driver_of $net] getInst]
      if {$net ne $root && ![is_trunk $net] && [string match sg13g2_buf_* [[$driver getMaster] getName]]
          && $ceiling - [dict get $first $net] > $goal && [dict get $below $net] + $step <= $ceiling} {
        delay_leaf $net "[$net getName]_delay_$round"
        incr added
        continue
      }
      foreach load [loads_of $net] {
        set inst [$load getInst]
        set output [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    puts [format "%s round %d: latest %.3f ns, %d branches delayed" [$root getName] $round \
      [dict get $below $root] $added]
    if {!$added} {
      break
    }
    estimate_parasitics -placement
  }
  return $ceiling
}

proc delay_leaf {net name} {
  set driver [[driver_of $net] getInst]
  set input [$driver findITerm A]
  set parent [$input getNet]
  lassign [location_of $driver] x y
  $input disconnect
  $input connect [add_buffer $name sg13g2_buf_2 $x $y $parent]
}

# room for spare clock cells
# A spare clock gate or buffer that a later change brings in hangs on a net one level above the
# leaves, so that it arrives level with them. Where no such net within 200 um of a spare group
# has room under the fanout limit, the nearest full one is split: a twin of its driver takes the
# half of its loads nearest the group, and the early leaves are trimmed below with the rest.
# The twin stands beside the driver, on the driver's input, or on a twin of the input's driver
# where that input is full. Where no net one level above the leaves comes within 200 um at all,
# because the leaves near the group are driven from further away, the nearest leaf net is split
# in the same way, with its twin at the centre of the half of the loads that it takes, so that
# the net above gains a load near the group and keeps room. Where no leaf net comes within 200 um
# either, since no logic lies near the group, the nearest net one level above the leaves with
# room for two more loads gets a tap: a leaf buffer with no output net, 160 um from the group on
# the way to that net, which a later change wires to the spare flip-flop or clock gate. Another
# group counts a tap only within those 160 um, which leaves 40 um for later legalization. The tap
# is neither a net nor a sink of the tree, so the trim and the arrivals leave it out.
proc core_nets {root} {
  set all {}
  set roots [list $root]
  while {[llength $roots]} {
    lassign [tree_nets [lindex $roots 0]] nets sinks
    set roots [lrange $roots 1 end]
    lappend all {*}$nets
    foreach sink $sinks {
      if {[[[$sink getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend roots [[[$sink getInst] findITerm GCLK] getNet]
      }
    }
  }
  return $all
}

proc pin_distance {iterm x y} {
  lassign [location_of [$iterm getInst]] pin_x pin_y
  return [expr {hypot($pin_x - $x, $pin_y - $y)}]
}

set spare_reach 200.0
set spare_tap_reach 160.0
set tapped 0
set leaf_nets {}
set nets [core_nets $core_top]
foreach net $nets {
  foreach load [loads_of $net] {
    if {[is_flop_clock $load]} {
      dict set leaf_nets [$net getName] 1
      break
    }
  }
}
set above {}
foreach net $nets {
  foreach load [loads_of $net] {
    set inst [$load getInst]
    set output [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [dict exists $leaf_nets [[$output getNet] getName]]} {
      lappend above $net
      break
    }
  }
}
set spare_groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[a-z]+_[0-9]+)_} [$inst getName] -> group]} {
    dict lappend spare_groups $group $inst
  }
}
set split 0
dict for {group members} $spare_groups {
  set x_low 1e9
  set y_low 1e9
  set x_high -1e9
  set y_high -1e9
  foreach inst $members {
    lassign [location_of $inst] x y
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set x [expr {($x_low + $x_high) / 2}]
  set y [expr {($y_low + $y_high) / 2}]
  set full {}
  set room 0
  foreach net $above {
    set nearest 1e9
    foreach iterm [$net getITerms] {
      set reach [pin_distance $iterm $x $y]
      if {[string match *_room_tap_0 [[$iterm getInst] getName]] && $reach > $spare_tap_reach} {
        continue
      }
      set nearest [expr {min($nearest, $reach)}]
    }
    if {$nearest > $spare_reach} {
      continue
    }
    if {[llength [loads_of $net]] < $fanout_limit} {
      set room 1
      break
    }
    lappend full [list $nearest $net]
  }
  if {$room} {
    continue
  }
  set done 0
  set reasons {}
  foreach entry [lsort -real -index 0 $full] {
    set net [lindex $entry 1]
    set driver [[driver_of $net] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      lappend reasons "[$net getName] driven by [[$driver getMaster] getName]"
      continue
    }
    if {[is_trunk $net]} {
      lappend reasons "[$net getName] on a trunk"
      continue
    }
    set input [[$driver findITerm A] getNet]
    if {[llength [loads_of $input]] >= $fanout_limit} {
      set upper [[driver_of $input] getInst]
      if {![string match sg13g2_buf_* [[$upper getMaster] getName]]} {
        lappend reasons "[$net getName] fed from a full net driven by [[$upper getMaster] getName]"
        continue
      }
      set input [room_on $input $fanout_limit]
    }
    set loads {}
    foreach load [loads_of $net] {
      lappend loads [list [pin_distance $load $x $y] $load]
    }
    set moved {}
    foreach pair [lrange [lsort -real -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]] {
      lappend moved [lindex $pair 1]
    }
    lassign [location_of $driver] driver_x driver_y
    set twin [add_buffer "[string range $group 6 end]_room_twin_0" [[$driver getMaster] getName] \
      $driver_x $driver_y $input]
    move_loads $moved $twin
    lappend above $twin
    puts [format "%s: %s split, %d loads to %s" $group [$net getName] [llength $moved] [$twin getName]]
    incr split
    set done 1
    break
  }
  if {!$done && ![llength $full]} {
    set near {}
    foreach net $nets {
      set driver [[driver_of $net] getInst]
      if {![dict exists $leaf_nets [$net getName]] || [is_trunk $net] || [llength [loads_of $net]] < 2
          || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        continue
      }
      set nearest 1e9
      foreach load [loads_of $net] {
        set nearest [expr {min($nearest, [pin_distance $load $x $y])}]
      }
      if {$nearest <= $spare_reach} {
        lappend near [list $nearest $net]
      }
    }
    foreach entry [lsort -real -index 0 $near] {
      set net [lindex $entry 1]
      set driver [[driver_of $net] getInst]
      set input [[$driver findITerm A] getNet]
      if {[llength [loads_of $input]] >= $fanout_limit - 1} {
        if {![string match sg13g2_buf_* [[[[driver_of $input] getInst] getMaster] getName]]} {
          lappend reasons "leaf [$net getName] fed from a full net"
          continue
        }
        set input [new_twin $input $fanout_limit]
      }
      set loads {}
      foreach load [loads_of $net] {
        lappend loads [list [pin_distance $load $x $y] $load]
      }
      set moved {}
      foreach pair [lrange [lsort -real -index 0 $loads] 0 [expr {([llength $loads] + 1) / 2 - 1}]] {
        lappend moved [lindex $pair 1]
      }
      lassign [centre_of $moved] twin_x twin_y
      set twin [add_buffer "[string range $group 6 end]_room_twin_0" sg13g2_buf_8 $twin_x $twin_y $input]
      move_loads $moved $twin
      lappend above $input
      puts [format "%s: leaf %s split, %d loads to %s at %.0f %.0f um, fed from %s" $group [$net getName] \
        [llength $moved] [$twin getName] $twin_x $twin_y [$input getName]]
      incr split
      set done 1
      break
    }
  }
  if {!$done && ![llength $full] && ![llength $near]} {
    set candidates {}
    foreach net $above {
      set driver [[driver_of $net] getInst]
      if {[is_trunk $net] || [llength [loads_of $net]] > $fanout_limit - 2
          || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        continue
      }
      set nearest ""
      foreach iterm [$net getITerms] {
        set reach [pin_distance $iterm $x $y]
        if {$nearest eq "" || $reach < [lindex $nearest 0]} {
          set nearest [list $reach {*}[location_of [$iterm getInst]]]
        }
      }
      lappend candidates [list {*}$nearest $net]
    }
    if {[llength $candidates]} {
      lassign [lindex [lsort -real -index 0 $candidates] 0] reach pin_x pin_y net
      set share [expr {($reach - $spare_tap_reach) / $reach}]
      set tap_x [expr {$pin_x + ($x - $pin_x) * $share}]
      set tap_y [expr {$pin_y + ($y - $pin_y) * $share}]
      set name "[string range $group 6 end]_room_tap_0"
      set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
      $tap setLocation [microns $tap_x] [microns $tap_y]
      $tap setPlacementStatus PLACED
      [$tap findITerm A] connect $net
      puts [format "%s: no clock net within %.0f um, tap %s at %.0f %.0f um on %s, whose nearest pin is %.0f um away" \
        $group $spare_reach $name $tap_x $tap_y [$net getName] $reach]
      incr tapped
      set done 1
    }
  }
  if {!$done} {
    puts "$group: no net near the leaves within $spare_reach um can be split\
      ([llength $full] full nets one level above: [join $reasons {; }])"
  }
}
puts "room for spare clock cells: $split nets split, $tapped taps"
estimate_parasitics -placement

set core_ceiling [trim_leaves $core_top core_clk $core_skew_goal $delay_step]
trim_leaves [[$packet_mux findITerm X] getNet] pkt_clk $packet_skew_goal $delay_step

# scan clock
# In shift each tree carries scan_clk from its mux. The pkt branch runs from the pin along the
# south band and up the free strip at the west core edge to the pkt controller.
set scan_net [[[$block findInst scan_clk_port] findITerm X] getNet]
set strip_x [expr {[$core xMin] / double($dbu) + 20}]
lassign [location_of [$block findInst scan_clk_port]] x y
lassign [location_of $packet_mux] packet_x packet_y
set packet_input [$packet_mux findITerm A1]
$packet_input disconnect
$packet_input connect [build_trunk scan_west $scan_net \
  [list $x $y $strip_x $y $strip_x $packet_y $packet_x $packet_y] sg13g2_buf_8 $trunk_step]
estimate_parasitics -placement

# legalize
detailed_placement
estimate_parasitics -placement

# SRAM clock pins
# Both clock pins of a macro hang on a buffer of their own, which is fed from the branch of the
# capture leaf that is earliest once its distance from the clock pins is counted. The buffer's
# input net is the lowest net of that branch whose arrival, with the buffer's delay, leaves the
# pins the margin ahead of the earliest capture flop. The clock pins then need not wait for a
# capture leaf: hung on such a leaf, with its driver moved to the pins, a macro clocked 0.13 to
# 0.18 ns after the mean of its part, and its capture flops, delayed to follow it, set the
# insertion delay of the whole core tree at 3.03 ns. The buffer stands beside the driver of its
# input net, so the wire to the pins loads the buffer alone: placed at the pins, its wire on a
# net high in the tree delayed every sink below that net by 0.04 ns.
set sram_distance_weight 0.2e-3
set sram_margin 0.04
set sram_buffer_delay 0.2
set sram_buffers 0
foreach macro $srams {
  set flops [capture_flops $macro]
  if {![llength $flops]} {
    error "[$macro getName] has no capture flops"
  }
  lassign [[$macro findITerm A_CLK] getAvgXY] found pin_x pin_y
  set pin_x [expr {double($pin_x) / $dbu}]
  set pin_y [expr {double($pin_y) / $dbu}]
  set chosen ""
  set first ""
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    set time [arrival [$flop findITerm CLK] core_clk]
    if {$first eq "" || $time < $first} {
      set first $time
    }
    set reach [distance [[driver_of $net] getInst] $pin_x $pin_y]
    set score [expr {$time + $sram_distance_weight * $reach}]
    if {$chosen eq "" || $score < $best_score} {
      set chosen $net
      set best_score $score
    }
  }
  set wanted [expr {$first - $sram_margin - $sram_buffer_delay}]
  set net $chosen
  while {1} {
    set driver [[driver_of $net] getInst]
    if {[arrival [driver_of $net] core_clk] <= $wanted || [is_trunk $net]
        || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set input [room_on $net $fanout_limit]
  lassign [location_of [[driver_of $input] getInst]] x y
  set pins [add_buffer sram_clock_$sram_buffers sg13g2_buf_8 $x $y $input]
  incr sram_buffers
  foreach pin {A_CLK B_CLK} {
    [$macro findITerm $pin] connect $pins
  }
  puts [format "%s: clock pins on %s from %s, earliest capture flop at %.3f ns" [$macro getName] \
    [$pins getName] [$net getName] $first]
}
estimate_parasitics -placement

# scan clock balance
# In shift the port budgets count from the mean scan_clk arrival over all registers, and the
# paths between domains run on scan_clk at both ends, so the three trees must reach their
# registers together. Each branch is delayed ahead of its mux until its mean arrival lies within
# the tolerance of the latest tree's. The delay is made of buffers like those of the trees,
# since delay cells speed up less at the fast corner and once left the reg tree 0.3 ns ahead of
# the core tree there. Each round adds the buffers that the gap calls for and legalizes them
# before measuring again, because a chain of small buffers takes a good part of its delay from
# the wires that legalization gives it.
proc tree_times {mux clock} {
  set times {}
  foreach sink [all_sinks [[$mux findITerm X] getNet]] {
    if {[is_flop_clock $sink] || [[[$sink getInst] getMaster] isBlock]} {
      lappend times [arrival $sink $clock]
    }
  }
  return $times
}

set scan_tolerance 0.05
set buffer_delay 0.12
for {set round 0} {$round < 6} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set all_times {}
  set scan_means {}
  foreach mux [list $core_mux $packet_mux $register_mux] {
    set times [tree_times $mux scan_clk]
    lappend all_times {*}$times
    dict set scan_means $mux [mean $times]
  }
  set target [tcl::mathfunc::max {*}[dict values $scan_means]]
  set added 0
  dict for {mux time} $scan_means {
    puts [format "scan balance round %d: %s at %.3f ns, latest tree %.3f ns, mean of all %.3f ns" $round \
      [$mux getName] $time $target [mean $all_times]]
    set count [expr {int(($target - $time) / $buffer_delay)}]
    if {$target - $time <= $scan_tolerance || $count < 1} {
      continue
    }
    set input [$mux findITerm A1]
    lassign [location_of $mux] x y
    for {set index 0} {$index < $count} {incr index} {
      set parent [$input getNet]
      $input disconnect
      set name "[string map {/ _} [string map {\\ {}} [$mux getName]]]_scan_delay_${round}_$index"
      $input connect [add_buffer $name sg13g2_buf_2 $x $y $parent]
    }
    incr added $count
  }
  if {!$added} {
    break
  }
}

# SRAM clock pins against their capture flops
# Every capture flop must clock at least the margin after its macro's clock pins (a flop on the
# pins' own net, which the clock buffer of the pins no longer has, no earlier than the pins).
# The margin covers the gap between these estimates and extraction, which moved the pins against
# their earliest flop by up to 0.026 ns on the routed layout. A capture leaf that still arrives
# earlier gets one more buffer ahead of its driver in each round, as long as no sink below that
# driver passes the latest arrival of the tree. A flop on a leaf that may not be delayed moves to
# the nearest leaf with room that arrives late enough, or else gets a buffer of its own. This
# runs after the scan balance and legalizes before each measurement, because legalization alone
# once moved a pin 0.027 ns against its flops.
set leaf_reach 80.0

# The latest sink below a net, through every buffer and gate under it. A capture flop may hang
# on a net that feeds further buffers, and a delay ahead of its driver delays them all.
proc latest_below {net} {
  set latest 0.0
  foreach sink [all_sinks $net] {
    set latest [expr {max($latest, [arrival $sink core_clk])}]
  }
  return $latest
}
set capture_delays 0
set leaves {}
foreach sink [all_sinks $core_top] {
  if {[is_flop_clock $sink]} {
    dict set leaves [$sink getNet] 1
  }
}
set leaves [dict keys $leaves]
for {set round 0} {$round < 4} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set leaf_times {}
  foreach net $leaves {
    set times {}
    foreach load [loads_of $net] {
      if {[is_flop_clock $load]} {
        lappend times [arrival $load core_clk]
      }
    }
    if {[llength $times]} {
      dict set leaf_times $net [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
  set delayed 0
  set moved 0
  set done {}
  foreach macro $srams {
    set clock_pin [$macro findITerm A_CLK]
    set own_leaf [$clock_pin getNet]
    set pin_time [arrival $clock_pin core_clk]
    foreach flop [capture_flops $macro] {
      set clock [$flop findITerm CLK]
      set net [$clock getNet]
      set needed [expr {$net eq $own_leaf ? $pin_time : $pin_time + $sram_margin}]
      if {[arrival $clock core_clk] >= $needed} {
        continue
      }
      if {![dict exists $leaf_times $net]} {
        continue
      }
      lassign [dict get $leaf_times $net] first last
      if {$net ne $own_leaf && [latest_below $net] + $delay_step <= $core_ceiling} {
        if {![dict exists $done $net]} {
          delay_leaf $net "[$net getName]_align_$round"
          dict set done $net 1
          incr delayed
        }
        continue
      }
      lassign [location_of $flop] x y
      set target ""
      foreach other [dict keys $leaf_times] {
        lassign [dict get $leaf_times $other] other_first other_last
        if {$other eq $net || [llength [loads_of $other]] >= $fanout_limit
            || $other_first < $pin_time + $sram_margin || $other_last > $core_ceiling} {
          continue
        }
        set reach [distance [[driver_of $other] getInst] $x $y]
        if {$reach <= $leaf_reach && ($target eq "" || $reach < $target_reach)} {
          set target $other
          set target_reach $reach
        }
      }
      if {$target ne ""} {
        move_loads [list $clock] $target
        incr moved
      } else {
        move_loads [list $clock] [add_buffer capture_delay_$capture_delays sg13g2_buf_2 $x $y $net]
        incr capture_delays
        incr moved
      }
    }
  }
  puts "capture flops after their macros, round $round: $delayed leaves delayed, $moved flops moved"
  if {!$delayed && !$moved} {
    break
  }
}

foreach macro $srams {
  set pin_time [arrival [$macro findITerm A_CLK] core_clk]
  set first ""
  foreach flop [capture_flops $macro] {
    set time [arrival [$flop findITerm CLK] core_clk]
    if {$first eq "" || $time < $first} {
      set first $time
    }
  }
  puts [format "%s: clock pins at %.3f ns, earliest capture flop %+.3f ns after them" [$macro getName] \
    $pin_time [expr {$first - $pin_time}]]
}

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# summary
foreach {mux clock} [list $core_mux core_clk $packet_mux pkt_clk $register_mux reg_clk] {
  set times {}
  foreach sink [all_sinks [[$mux findITerm X] getNet]] {
    lappend times [arrival $sink $clock]
  }
  puts [format "%s: %d sinks, %.3f to %.3f ns, mean %.3f ns" $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
}

save_stage 4_1_cts
