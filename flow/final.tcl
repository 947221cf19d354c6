source flow/settings.tcl
source flow/open.tcl

open_stage 5_3_eco
set results $::env(FLOW_DIR)/results
global_connect

# The database and the DEF are written before extraction, which drops the router's patches.
save_stage 6_final
write_def $results/6_final.def

# netlist
# The hand-off netlist leaves out the filler, which has no function or pins.
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results/6_final.v

# parasitics
# The nominal extraction goes to the hand-off. Sign-off times the slow corner with 12% more
# capacitance and the fast one with 12% less, and the flow's own reports read the same.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $results/6_final_$corner.spef
}

# abstract
write_abstract_lef -bloat_occupied_layers $results/6_final.lef
