source flow/settings.tcl
source flow/open.tcl

open_stage 3_1_global
read_flow_constraints
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# ties shared once the loads have places, and the spare field placed and fixed
source flow/ties.tcl
source flow/spares.tcl
share_ties
place_spares
estimate_parasitics -placement

# port buffers and electrical repair
buffer_ports
repair_design

# legalize
detailed_placement
estimate_parasitics -placement

# setup repair
repair_timing -setup -repair_tns 100 -setup_margin 0.0 -max_utilization 80
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
spare_reach

save_stage 3_2_placed
