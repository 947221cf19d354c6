source flow/settings.tcl
source flow/open.tcl

# worst paths through the cells that the re-alignment ECO brought in, in func mode, on the
# extracted parasitics of the ECO's final layout
open_stage 6_final
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_wire_rc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_DIR)/results/6_final_$corner.spef
}

set cells [get_cells eco_realign_*]
if {![llength $cells]} {
  error "no cell of the ECO in $::env(FLOW_DIR)/results/6_final.odb"
}
puts "cells of the ECO: [llength $cells]"
set pins [get_pins -of_objects $cells -filter "direction == output"]
report_checks -path_delay max -corner slow -through $pins -group_path_count 5 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format end -digits 3
report_checks -path_delay max -corner slow -through $pins -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -through $pins -group_path_count 5 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format end -digits 3
