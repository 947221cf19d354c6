# floorplan
set core_utilization 0.52
# The outline is release 1.1's, which the later releases keep: its core came from the cell
# area at the utilization and aspect above, and the same die is a target of every release.
set core_width_fixed 2351.04
set core_height_fixed 1568.70
set core_aspect 1.5
set core_margin 10.0
set store_channel 100.0
set store_channel_min 60.0
set store_edge_min 10.0
set macro_halo 10.0
set row_min_width 70.0
set macro_back_gap 20.0
set spine_share 0.5

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# power grid
set rail_layer Metal1
set strap_layer Metal5
set strap_width 1.2
set strap_pitch 37.8
set supply_layer TopMetal1
set supply_width 2.2
set supply_pitch 60.0

# placement
set place_density 0.60
set packet_strip 60.0
set controller_reach 30.0

# tie sharing: loads a tie (the kit's fanout limit) and the side of a cluster's box
set tie_fanout 8
set tie_cluster 50.0

# spare cells: the largest pitch of the groups' grid and the farthest a cell may be from one
set spare_pitch 200.0
set spare_reach 150.0
set signal_layer_min Metal2
set signal_layer_max Metal5

# clock tree
set clock_layer_min Metal4

# timing repair
# The slew margin keeps SRAM inputs under their typical-corner limit, which is 20% below the
# slow one, and both margins cover the growth of long nets from estimate to extraction.
set setup_margin 0.2
set hold_margin 0.1
set slew_margin 40
set cap_margin 35
