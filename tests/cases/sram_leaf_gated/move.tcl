# The leaf buffer that clocks u_gen_cfg/u_mem/B_CLK takes its input from the interrupt enable
# gate's output, so the macro and its capture flops sit behind a functional gate, the case of
# review finding G1, which the fast clocking check must refuse.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set macro [$block findInst {u_gen_cfg\/u_mem}]
set leaf [[$macro findITerm B_CLK] getNet]
set buffer ""
foreach iterm [$leaf getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
  error "u_gen_cfg/u_mem/B_CLK is not driven by a leaf buffer"
}
set gate [$block findInst {u_regfile\/u_int_enable_gate\/u_cell}]
set input [$buffer findITerm A]
$input disconnect
$input connect [[$gate findITerm GCLK] getNet]
puts "[$buffer getName] now takes [[[$gate findITerm GCLK] getNet] getName]"
write_db $::env(OUTPUT)
