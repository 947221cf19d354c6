# A buffer named by no repair step, placed beside a port buffer, must be refused by the
# buffer breakdown, which has no cause for it.
read_db $::env(FLOW_DIR)/results/6_final.odb
set block [ord::get_db_block]
set neighbour [$block findInst scan_in_buffer_0]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] stray_buffer]
$buffer setLocation {*}[$neighbour getLocation]
$buffer setPlacementStatus PLACED
set net [[$neighbour findITerm X] getNet]
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect [odb::dbNet_create $block stray_buffer_out]
write_db $::env(FLOW_DIR)/buffer_stray.odb
