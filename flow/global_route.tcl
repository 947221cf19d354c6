source flow/settings.tcl
source flow/open.tcl

open_stage 4_2_repair
set ::clock_tree_built 1
read_flow_constraints
set reports $::env(FLOW_DIR)/reports

# layers
# Metal2 and Metal3 are kept free for pin access and short nets, which more than halves the
# detailed router's time on this kit at this size.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$signal_layer_max 0.15

# diodes at the SRAM inputs
# The router's antenna checker counts a driver or diode on a net whatever layer joins it, and
# the SRAM views state only part of the metal inside the macro, so a net into an SRAM can break
# the kit's rule in the layout while the checker passes it: the driver may join only through a
# higher metal than the wire that charges the SRAM's gate. Each SRAM input on a net of the
# function therefore gets a diode in the row beside its pin, before routing, where an estimate
# of its ratio exceeds four fifths of the kit's limit of 200. The estimate is the pin's own
# cumulative ratio inside the macro (ANTENNAMAXAREACAR of its view, 4 to 82) plus the metal of
# twice the net's half-perimeter in wire 0.2 um wide over the pin's gate area. Tied inputs have
# their tie within one cluster of the pin and get none.
set sram_antenna_limit 200.0
set sram_antenna_share 0.8
set sram_route_factor 2.0
set sram_wire_width 0.2
set sram_diode_gap 2.0
proc sram_pin_antennas {} {
  set values {}
  foreach lef $::env(ADDITIONAL_LEFS) {
    set file [open $lef]
    set macro ""
    set pin ""
    foreach line [split [read $file] \n] {
      if {[regexp {^MACRO (\S+)} $line -> macro]} {
        continue
      }
      if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
        continue
      }
      if {[regexp {ANTENNAGATEAREA ([0-9.]+)} $line -> area]} {
        dict set values $macro/$pin gate $area
      }
      if {[regexp {ANTENNAMAXAREACAR ([0-9.]+)} $line -> ratio]} {
        dict set values $macro/$pin car $ratio
      }
    }
    close $file
  }
  return $values
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set antennas [sram_pin_antennas]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set spared 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
      continue
    }
    set key [[$macro getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $antennas $key gate] || ![dict exists $antennas $key car]} {
      error "$key: the SRAM view states no gate area or cumulative ratio"
    }
    set tied 0
    set x_low 1e12
    set y_low 1e12
    set x_high -1e12
    set y_high -1e12
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
      lassign [$other getAvgXY] found x y
      if {!$found} {
        lassign [[$other getInst] getLocation] x y
      }
      set x_low [expr {min($x_low, $x)}]
      set x_high [expr {max($x_high, $x)}]
      set y_low [expr {min($y_low, $y)}]
      set y_high [expr {max($y_high, $y)}]
    }
    if {$tied} {
      continue
    }
    set half_perimeter [expr {($x_high - $x_low + $y_high - $y_low) / double($dbu)}]
    set estimate [expr {[dict get $antennas $key car] + $sram_route_factor * $half_perimeter * $sram_wire_width
      / [dict get $antennas $key gate]}]
    if {$estimate <= $sram_antenna_share * $sram_antenna_limit} {
      incr spared
      continue
    }
    # the row beside the pin, on the side of the macro edge that the pin lies on
    lassign [$iterm getAvgXY] found pin_x pin_y
    set gap [expr {round($sram_diode_gap * $dbu)}]
    set y [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? [$box yMin] - $gap - [$diode_master getHeight]
      : [$box yMax] + $gap}]
    set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
    $diode setLocation $pin_x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
puts "SRAM input diodes: $diodes placed, $spared functional inputs with an estimate within [expr {$sram_antenna_share * $sram_antenna_limit}]"
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose

proc show_slack {label} {
  puts "$label:"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
}

# timing on routed wires
estimate_parasitics -global_routing
show_slack "global route"

# Repair runs only where the routed wires leave a miss, and the design is then routed again in
# full. A second round takes up the paths that legalization stretched, because a repair buffer
# that lands on a macro keep-out can move a long way. An incremental route of the repaired nets
# overloaded Metal4 on the placement without routability inflation (56 nets rerouted, Metal4
# demand from 66,694 to 264,499 and 196,569 overflow), where a full route of the same placement
# had none.
for {set round 0} {$round < 2} {incr round} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 80
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -max_utilization 80
  detailed_placement
  global_route -congestion_report_file $reports/congestion_repair_$round.rpt
  estimate_parasitics -global_routing
  show_slack "repaired on global route, round $round"
}

# antennas
# Diodes go on the nets that the routed guides would break, with a margin on the ratio
# because detailed routing lengthens some nets.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

save_stage 5_1_grt
