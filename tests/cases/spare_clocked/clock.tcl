source flow/open.tcl

# A spare flop hung on a clock leaf, as a metal-only change would hang it, is no longer a
# spare, and the floorplan check must see that its clock pin is no longer tied.
read_db $::env(FLOW_DIR)/results/3_3_chains.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set leaf [[$inst findITerm CLK] getNet]
    break
  }
}
set clock [[$block findInst spare_spine_1_sdff] findITerm CLK]
$clock disconnect
$clock connect $leaf
write_db $::env(FLOW_DIR)/spare_clocked.odb
