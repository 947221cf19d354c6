# A packet stage flop clocked from the net at the pkt controller's gate input bypasses the
# controller, which the fast clocking check must refuse in func and capture.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set raw_clock [[[$block findInst {u_pkt_occ\/u_fast_gate\/u_cell}] findITerm CLK] getNet]
foreach inst [$block getInsts] {
  if {[string match {u_pkt_pipe\\/*} [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $raw_clock
    puts "[$inst getName] now takes the raw pkt_clk"
    break
  }
}
write_db $::env(OUTPUT)
