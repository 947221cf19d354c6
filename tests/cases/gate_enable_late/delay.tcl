# Ten delay cells ahead of the interrupt enable gate's GATE pin make its enable arrive late,
# which the gate enable check must refuse at placement.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set gate [$block findInst {u_regfile\/u_int_enable_gate\/u_cell}]
set enable [$gate findITerm GATE]
lassign [$enable getAvgXY] found x y
set net [$enable getNet]
$enable disconnect
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set index 0} {$index < 10} {incr index} {
  set cell [odb::dbInst_create $block $master "late_enable_$index"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "late_enable_${index}_out"]
  [$cell findITerm X] connect $net
}
$enable connect $net
write_db $::env(OUTPUT)
