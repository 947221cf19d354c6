source flow/settings.tcl
source flow/open.tcl
source flow/sram_diodes.tcl

set mode $::env(MODE)
set reports $::env(FLOW_DIR)/reports
set stage [expr {$mode eq "shift" ? "5_3_eco" : "5_2_route"}]

# Extraction rewrites the wires that it reads, so it runs on the saved database in a session of
# its own, and this session reads the result.
proc read_extraction {stage} {
  set results $::env(FLOW_DIR)/results
  set script [join [list \
    "source flow/settings.tcl" \
    "source flow/open.tcl" \
    "open_stage $stage" \
    "define_process_corner -ext_model_index 0 nominal" \
    "foreach {corner scale} {slow 1.12 fast 0.88} {" \
    "  extract_parasitics -ext_model_file \$::env(PLATFORM_DIR)/rcx_patterns.rules" \
    "  adjust_rc -cc_factor \$scale -gndc_factor \$scale" \
    "  write_spef $results/${stage}_\$corner.spef" \
    "}"] "\n"]
  exec openroad -no_init -exit -threads $::env(THREADS) << $script >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $results/${stage}_$corner.spef
  }
}

# Slew and capacitance are counted from the timer's report.
proc violations {check} {
  utl::redirectStringBegin
  report_check_types $check -violators -digits 3
  set text [utl::redirectStringEnd]
  set count [regexp -all {VIOLATED} $text]
  if {$count} {
    puts $text
  }
  return $count
}

# Antenna diodes are no loads to sign-off's fanout check, but the timer counts them, so fanout is
# counted here without them, and they are taken off their nets while electrical repair runs.
proc fanout_violations {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads 0
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
      } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$driven && $loads > 8} {
      puts "fanout violation: [$net getName] has $loads loads"
      incr count
    }
  }
  return $count
}

proc show_timing {label} {
  puts "$label:"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  set setup [sta::endpoint_violation_count max]
  set hold [sta::endpoint_violation_count min]
  puts "setup violations $setup"
  puts "hold violations $hold"
  set electrical 0
  foreach check {slew capacitance} {
    set count [violations -max_$check]
    puts "$check violations $count"
    incr electrical $count
  }
  set count [fanout_violations]
  puts "fanout violations $count"
  incr electrical $count
  return [list $setup $hold $electrical]
}

# With the diodes off their nets, electrical repair does not see their capacitance, so a net that
# carries several, such as a byte mask into an SRAM with a diode beside every second pin, can
# still break the slew limit once they are back (four SRAM mask pins at 0.647 ns against 0.595
# ns in the build of commit ead86cf). The driver of each pin that breaks it with the diodes in
# place is then sized up one step, which leaves the net's loads as they are.
proc repair_design_without_diodes {} {
  global slew_margin cap_margin
  set diodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      set iterm [$inst findITerm A]
      if {[$iterm getNet] ne "NULL"} {
        lappend diodes $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  foreach {iterm net} $diodes {
    $iterm connect $net
  }
  size_up_slew_drivers
}

proc size_up_slew_drivers {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators -digits 3
  set text [utl::redirectStringEnd]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "slew miss at $name: not a cell pin, left to repair"
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] $name
    }
  }
  dict for {cell name} $drivers {
    set master [get_property [get_cells $cell] ref_name]
    if {![regexp {^(.*_)([0-9]+)$} $master -> stem drive]} {
      puts "slew miss at $name: driver $cell ($master) has no drive strength in its name"
      continue
    }
    set bigger ""
    foreach size {2 4 8 16} {
      if {$size > $drive && [[ord::get_db] findMaster $stem$size] ne "NULL"} {
        set bigger $stem$size
        break
      }
    }
    if {$bigger eq ""} {
      puts "slew miss at $name: driver $cell ($master) has no larger size"
      continue
    }
    replace_cell $cell $bigger
    puts "slew miss at $name: driver $cell $master -> $bigger"
  }
}

# Each signal net with the cell, pin, place and orientation of every pin on it.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getOrient] {*}[$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Removes the filler, notes every cell's master and every net's pins in the caller's masters and
# pins_before for route_changes, and opens an incremental global route.
proc start_change {} {
  upvar masters masters pins_before pins_before
  remove_fillers
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before [net_pins]
  global_route -start_incremental
}

# Cells that repair did not add or resize stay where they are, so only the new and resized
# cells move and the rest of the routing stays valid. An SRAM input that repair has put behind a
# new buffer gets its diode first. The nets whose pins changed or moved lose
# their wires, so that the router routes them again from their new guides. After repair they are
# estimated again where legalization left them. After sizing they keep their extracted values,
# on which the sizes were chosen, because estimate_parasitic_net crashed at that point in a trial.
proc route_changes {masters pins_before label suffix estimate} {
  global mode reports
  sram_input_diodes
  set block [ord::get_db_block]
  set added 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
    } elseif {[$inst getPlacementStatus] eq "PLACED" && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "$added cells added, [llength $locked] locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed 0
  dict for {name terms} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
      continue
    }
    if {$estimate} {
      est::estimate_parasitic_net [get_nets $name]
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "$changed nets changed"
  show_timing "$mode mode, $label"
  global_route -end_incremental -congestion_report_file $reports/congestion_eco_$mode$suffix.rpt

  # routing
  set route_options [list -output_drc $reports/eco_$mode${suffix}_drc.rpt -verbose 1]
  detailed_route {*}$route_options
  set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $fillers
  check_placement -verbose
  global_connect

  # antennas
  for {set round 0} {$round < 2 && [check_antennas -report_file $reports/eco_$mode${suffix}_antennas_$round.rpt]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp
    filler_placement $fillers
    check_placement -verbose
    global_connect
    detailed_route {*}$route_options
  }
  check_antennas -report_file $reports/eco_$mode${suffix}_antennas.rpt
  global_connect
}

# SRAM clock pins against their capture flops
# The tree places every capture flop at or after its macro's clock pins on estimated wires, but
# extraction has put a flop on another leaf up to 0.032 ns ahead of them. A flop on another leaf
# within the margin of the pins, or one on the pins' own leaf ahead of them, gets a buffer of its
# own on its leaf, at the flop, which moves its clock about 0.1 ns later.
set sram_margin 0.02

proc clock_time {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock corner edge
    if {$clock eq "core_clk" && $corner eq "slow" && $edge eq "rise"} {
      return [expr {$time * 1e9}]
    }
  }
  error "core_clk does not reach [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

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
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
              lappend next $output
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $flops]
}

proc early_capture_flops {} {
  global sram_margin
  sta::worst_slack_cmd max
  set early {}
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set pin_time [tcl::mathfunc::max [clock_time [$macro findITerm A_CLK]] [clock_time [$macro findITerm B_CLK]]]
    set own_leaf [[$macro findITerm A_CLK] getNet]
    foreach flop [capture_flops $macro] {
      set clock [$flop findITerm CLK]
      set time [clock_time $clock]
      if {$time < $pin_time + ([$clock getNet] eq $own_leaf ? 0 : $sram_margin)} {
        puts [format "%s: capture flop %s at %+.3f ns from the clock pins" [$macro getName] [$flop getName] \
          [expr {$time - $pin_time}]]
        lappend early $flop
      }
    }
  }
  return $early
}

open_stage $stage
set block [ord::get_db_block]
set ::clock_tree_built 1

# The shift constraints need a session of their own, because an input delay with a reference
# pin cannot be replaced once the tree is built.
if {$mode eq "shift"} {
  read_sdc constraints/shift.sdc
  read_wire_rc
} else {
  read_flow_constraints
}
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# timing as routed
read_extraction $stage
lassign [show_timing "$mode mode, $stage as routed"] setup hold electrical
set early [expr {$mode eq "shift" ? {} : [early_capture_flops]}]
puts "capture flops early against their SRAM: [llength $early]"

# select latches
# Each controller's select latch opens on scan_clk through a NAND, and the select must move only
# once scan_clk has fallen at the mux. The tree gave the NAND an earlier scan_clk branch than the
# mux, and in the build of commit 1c13cd5 the select moved 0.21 ns (core) and 0.37 ns (pkt)
# before the fall at the mux, which cut the last shift pulse and let a runt through at the
# return to shift. The NAND therefore takes the mux's own scan_clk net.
set rewire {}
if {$mode ne "shift"} {
  foreach controller {u_core_occ u_pkt_occ} {
    set mux_input [[find_inst $controller/u_out_mux/u_cell] findITerm A1]
    set gate_input [[find_inst $controller/u_select_latch/u_open] findITerm A]
    if {[$gate_input getNet] ne [$mux_input getNet]} {
      lappend rewire $gate_input [$mux_input getNet]
    }
  }
}
puts "select latch gates on another scan_clk net than their mux: [expr {[llength $rewire] / 2}]"
# setup target
# Detailed routing does not repeat exactly at the pinned thread count: one global route has ended
# at +0.051 and at +0.159 ns of setup as routed (release runs of commits ae1ce8a and e6cb51b), and
# with repair only below the margin the stage kept what routing gave (+0.200 to +0.441 ns after
# it). Setup is therefore repaired up to a target well above the margin that hold repair keeps, so
# that the figure after the stage depends less on the route.
set eco_setup_target 0.40
set worst_setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set short [expr {$mode ne "shift" && $worst_setup < $eco_setup_target}]
puts [format "%s mode: worst setup slack %.3f ns against the target of %.2f ns" $mode $worst_setup $eco_setup_target]
set misses [expr {$mode eq "shift" ? $hold : $setup + $hold + $electrical + [llength $early] + $short + [llength $rewire]}]
if {!$misses} {
  puts "$mode mode: nothing misses, the database is saved unchanged"
  save_stage 5_3_eco
  exit
}

# repair
# The ECO repairs on extracted parasitics and estimates only the nets that it changes, so its
# timing margins are small. Only the source of estimates is set, because estimate_parasitics
# would replace the extracted parasitics of every net. Repair then estimates from placement just
# the nets that it adds or changes. Hold repair keeps the setup margin, since a delay cell on a
# shared path costs setup.
set eco_setup_margin 0.05
set eco_hold_margin 0.05
start_change
est::set_parasitics_src placement
if {$mode eq "shift"} {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
    -max_buffer_percent 30 -max_utilization 80
} else {
  foreach {gate_input net} $rewire {
    $gate_input disconnect
    $gate_input connect $net
  }
  set index 0
  foreach flop $early {
    set clock [$flop findITerm CLK]
    set leaf [$clock getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco_capture_delay_$index]
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $leaf
    set net [odb::dbNet_create $block eco_capture_delay_${index}_out]
    $net setSigType CLOCK
    $clock disconnect
    $clock connect $net
    [$buffer findITerm X] connect $net
    incr index
  }

  # The placement estimate of a net that the ECO buffers falls well short of its routed load (one
  # sg13g2_buf_1 drove 580 um and 0.25 pF once routed), so electrical repair here uses buf_4 and
  # buf_8 only. The delay cells and buf_16 are set aside as well, because without the small
  # buffers repair takes sg13g2_dlygate4sd3_1 as its weakest buffer and buf_16 for long wires.
  set set_aside [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2 */sg13g2_buf_16 */sg13g2_dlygate*}]
  set_dont_use $set_aside
  repair_design_without_diodes
  unset_dont_use $set_aside
  repair_timing -setup -setup_margin $eco_setup_target -repair_tns 100 -max_utilization 80
  # Hold repair keeps the setup target where it can, since delay cells on the SRAM inputs share
  # their paths with the setup-critical logic (a routed path into u_stat_a/A_DIN held three).
  # What is left is repaired down to the setup margin.
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_target \
    -max_buffer_percent 30 -max_utilization 80
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
    -max_buffer_percent 30 -max_utilization 80
}

route_changes $masters $pins_before "legalized, changed nets estimated" "" 1
save_stage 5_3_eco
read_extraction 5_3_eco
show_timing "$mode mode, 5_3_eco after repair"
if {$mode ne "shift"} {
  puts "capture flops early against their SRAM after repair: [llength [early_capture_flops]]"
}
if {$mode eq "shift"} {
  exit
}

# sizing on extracted wires
# The buffers that the ECO added are sized again against the extraction of their routed nets.
# A buffer on a path within the sizing slack takes the size that gives the best setup slack
# through itself and through the driver of its input, provided hold through it keeps its margin.
# Sizes are tried in place first and applied after, so the routing changes only when one helps.
proc through_slack {pins} {
  set slack 1e30
  foreach pin $pins {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}

set eco_sizing_slack 0.5
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set resized {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $masters $name] || $master ni $sizes} {
    continue
  }
  set output [get_pins $name/X]
  set slack [get_property $output slack_max]
  if {$slack >= $eco_sizing_slack} {
    continue
  }
  set pins [concat [list $output] \
    [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/A]] -filter "direction == output"]]
  set hold_floor [expr {min([get_property $output slack_min], $eco_hold_margin)}]
  set best $master
  set best_slack [through_slack $pins]
  foreach size [lrange $sizes [lsearch $sizes $master]+1 end] {
    replace_cell $name $size
    set trial [through_slack $pins]
    if {[get_property $output slack_min] >= $hold_floor && $trial > $best_slack + 0.005} {
      set best $size
      set best_slack $trial
    }
  }
  replace_cell $name $master
  if {$best ne $master} {
    puts [format "%s %s -> %s, slack %.3f -> %.3f ns" $name $master $best $slack $best_slack]
    dict set resized $name $best
  }
}
puts "[dict size $resized] buffers resized"
if {[dict size $resized]} {
  start_change
  dict for {name size} $resized {
    replace_cell $name $size
  }
  route_changes $masters $pins_before "sized, changed nets as extracted" _sized 0
  save_stage 5_3_eco

  # timing after sizing
  read_extraction 5_3_eco
  show_timing "$mode mode, 5_3_eco after sizing"
}

# electrical repair on extracted wires
# A net that repair split on estimates can still load its driver over the limit once routed (a
# capture flop drove 0.330 pF against 0.300 pF). Slew and capacitance are repaired again on the
# extraction, for at most two rounds.
for {set round 0} {$round < 2} {incr round} {
  set misses [expr {[violations -max_slew] + [violations -max_capacitance]}]
  puts "slew and capacitance misses on extracted wires, round $round: $misses"
  if {!$misses} {
    break
  }
  start_change
  est::set_parasitics_src placement
  set_dont_use $set_aside
  repair_design_without_diodes
  unset_dont_use $set_aside
  route_changes $masters $pins_before "electrical round $round, changed nets as extracted" _electrical_$round 0
  save_stage 5_3_eco
  read_extraction 5_3_eco
  show_timing "$mode mode, 5_3_eco after electrical round $round"
}

# setup on extracted wires
# The nets that the stage changes are repaired on placement estimates, and their routes cost setup
# against them: on the routed database of the release run of commit ae1ce8a, a trial of this stage
# estimated +0.435 ns and routed +0.180 ns. Below the floor, setup is repaired again on the
# extraction, for at most two rounds, by sizing alone, which leaves the wires in place, so that the
# extraction still holds for the nets around the sized cells. Hold is repaired after each round,
# down to the setup margin. The floor lies 20 ps above the +0.40 ns that func and capture keep.
set eco_setup_floor 0.42
for {set round 0} {$round < 2} {incr round} {
  set worst_setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  puts [format "worst setup slack on extracted wires, round %d: %.3f ns against the floor of %.2f ns" \
    $round $worst_setup $eco_setup_floor]
  if {$worst_setup >= $eco_setup_floor} {
    break
  }
  start_change
  est::set_parasitics_src placement
  repair_timing -setup -setup_margin $eco_setup_target -repair_tns 100 -max_utilization 80 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
    -max_buffer_percent 30 -max_utilization 80
  route_changes $masters $pins_before "setup round $round, changed nets as extracted" _setup_$round 0
  save_stage 5_3_eco
  read_extraction 5_3_eco
  show_timing "$mode mode, 5_3_eco after setup round $round"
}
