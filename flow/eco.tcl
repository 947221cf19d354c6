source flow/settings.tcl
source flow/open.tcl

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

# The fanout count of the timer crashes, so each electrical check is counted from its report.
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
  foreach check {slew capacitance fanout} {
    set count [violations -max_$check]
    puts "$check violations $count"
    incr electrical $count
  }
  return [list $setup $hold $electrical]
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
set misses [expr {$mode eq "shift" ? $hold : $setup + $hold + $electrical}]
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
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins]
global_route -start_incremental
est::set_parasitics_src placement
if {$mode eq "shift"} {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
    -max_buffer_percent 30 -max_utilization 80
} else {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_utilization 80
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
    -max_buffer_percent 30 -max_utilization 80
}

# legalize
# Cells that repair did not add or resize stay where they are, so only the new and resized
# cells move and the rest of the routing stays valid.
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

# The nets whose pins changed or moved are estimated again where legalization left them, and
# their wires are removed, so that the router routes them again from their new guides.
set pins_after [net_pins]
set changed 0
dict for {name terms} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
    continue
  }
  est::estimate_parasitic_net [get_nets $name]
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "$changed nets changed"
show_timing "$mode mode, legalized, changed nets estimated"
global_route -end_incremental -congestion_report_file $reports/congestion_eco_$mode.rpt

# routing
set route_options [list -output_drc $reports/eco_${mode}_drc.rpt -verbose 1]
detailed_route {*}$route_options
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
check_placement -verbose
global_connect

# antennas
for {set round 0} {$round < 2 && [check_antennas -report_file $reports/eco_${mode}_antennas_$round.rpt]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp
  filler_placement $fillers
  check_placement -verbose
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $reports/eco_${mode}_antennas.rpt
global_connect

save_stage 5_3_eco

# timing after the change
read_extraction 5_3_eco
show_timing "$mode mode, 5_3_eco after repair"
