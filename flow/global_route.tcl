source flow/settings.tcl
source flow/open.tcl
source flow/sram_diodes.tcl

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

# diodes at the SRAM inputs
# They are placed after repair, which counts a diode as a load and would otherwise put buffers
# between a diode and its pin, and the design is then routed again in full.
sram_input_diodes
detailed_placement
global_connect
global_route -congestion_report_file $reports/congestion_diodes.rpt
estimate_parasitics -global_routing
show_slack "SRAM input diodes placed and routed"

# antennas
# Diodes go on the nets that the routed guides would break, with a margin on the ratio
# because detailed routing lengthens some nets.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

save_stage 5_1_grt
