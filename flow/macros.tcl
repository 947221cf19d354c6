source flow/settings.tcl
source flow/open.tcl

open_stage 2_2_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set wide [[find_inst u_es_lo_a/u_mem] getMaster]
set wide_width [expr {[$wide getWidth] / double($dbu)}]
set macro_height [expr {[$wide getHeight] / double($dbu)}]

# store rows
# The channels take their full width when the core allows it and narrow first when it
# does not. The row is centred.
set channel [expr {min($store_channel, ($core_width - 3 * $wide_width - 2 * $store_edge_min) / 2)}]
set edge [expr {($core_width - 3 * $wide_width - 2 * $channel) / 2}]
set store_x {}
foreach column {0 1 2} {
  lappend store_x [expr {$core_left + $edge + $column * ($wide_width + $channel)}]
}

# bands
# From south to north: port B logic, the ctx_b and stat_b row, the south store row, the
# spine, the north store row, the ctx_a and stat_a row, and port A logic. Each pair of
# macro rows stands back to back.
set free_height [expr {$core_height - 4 * $macro_height - 2 * $macro_back_gap}]
set spine_height [expr {$spine_share * $free_height}]
set band_height [expr {($free_height - $spine_height) / 2}]
set ctx_b_y [expr {$core_bottom + $band_height}]
set store_b_y [expr {$ctx_b_y + $macro_height + $macro_back_gap}]
set store_a_y [expr {$store_b_y + $macro_height + $spine_height}]
set ctx_a_y [expr {$store_a_y + $macro_height + $macro_back_gap}]
puts [format "macros: channel %.1f um, edge %.1f um, spine %.1f um, bands %.1f um" \
  $channel $edge $spine_height $band_height]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc place_sram {name x y orientation} {
  set x [snap $x 0.48]
  set y [snap $y 3.78]
  set inst [find_inst $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# The macro pins lie on the lower long edge. R0 faces them south and MX faces them north,
# and neither turns the Metal4 supply bars.
# The status memory of each pair stands east of the store row's west channel, so the channel
# runs on through the pair row to the band. With the status memory 20 um from the context
# memory, nets between the south band and the spine near that channel had only the 20 um slot
# between them: global routing took such a net of 480 um round the row in 2,040 um.
set pair_x [expr {[lindex $store_x 0] + $wide_width + $channel}]
place_sram u_ctx_b/u_mem [lindex $store_x 0] $ctx_b_y R0
place_sram u_stat_b/u_mem $pair_x $ctx_b_y R0
place_sram u_es_lo_b/u_mem [lindex $store_x 0] $store_b_y MX
place_sram u_gen_state/u_mem [lindex $store_x 1] $store_b_y MX
place_sram u_es_hi_b/u_mem [lindex $store_x 2] $store_b_y MX
place_sram u_es_lo_a/u_mem [lindex $store_x 0] $store_a_y R0
place_sram u_gen_cfg/u_mem [lindex $store_x 1] $store_a_y R0
place_sram u_es_hi_a/u_mem [lindex $store_x 2] $store_a_y R0
place_sram u_ctx_a/u_mem [lindex $store_x 0] $ctx_a_y MX
place_sram u_stat_a/u_mem $pair_x $ctx_a_y MX

# keep-outs
# Row pieces shorter than the minimum are dropped, so that no rail lies where the supply
# straps cannot reach it.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

save_stage 2_3_macros
