source flow/settings.tcl
source flow/open.tcl

open_stage 4_1_cts

# The SDC is read again with the tree in place, so that clocks are propagated and the port
# budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
read_flow_constraints
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
estimate_parasitics -placement

proc show_slack {label} {
  puts "$label:"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
}

show_slack "after the tree"

# electrical repair
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
show_slack "after electrical repair"

# setup, then hold
# The setup margin covers the loss seen between this estimate and global routing. The hold
# margin covers the gap between estimated and extracted wires at the fast corner.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 80
show_slack "after setup repair"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -max_utilization 80
show_slack "after hold repair"

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
show_slack "legalized"

save_stage 4_2_repair
