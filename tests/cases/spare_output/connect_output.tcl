# A spare NAND2 whose output is on a net must be refused by the buffer breakdown.
read_db $::env(FLOW_DIR)/results/6_final.odb
set block [ord::get_db_block]

set names {}
foreach inst [$block getInsts] {
  if {[string match spare_*_nand2_0 [$inst getName]]} {
    lappend names [$inst getName]
  }
}
if {![llength $names]} {
  error "the layout has no spare NAND2"
}
set spare [$block findInst [lindex [lsort $names] 0]]

# The spare logic is don't-touch, which refuses a new connection, so that is cleared first.
$spare setDoNotTouch 0
[$spare findITerm Y] connect [odb::dbNet_create $block spare_output_probe]

write_db $::env(FLOW_DIR)/spare_output.odb
