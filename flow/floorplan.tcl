source flow/settings.tcl
source flow/open.tcl

open_stage 2_1_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area
# Tie cells count once for each pin that they drive, because the fanout repair below gives
# every tied pin its own cell.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_tie* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        set cell_area [expr {$cell_area + $area * $loads}]
      }
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The core follows from the cell area at the target utilization and aspect ratio. A store
# row is three wide macros and two channels, and only when the channels would fall below
# their minimum does the core get wider than the aspect ratio.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_area * $core_aspect)}]
set store_master [[find_inst u_es_lo_a/u_mem] getMaster]
set store_width [expr {[$store_master getWidth] / double($dbu)}]
set row_width_min [expr {3 * $store_width + 2 * $store_channel_min + 2 * $store_edge_min}]
if {$core_width < $row_width_min} {
  puts "floorplan: core widened from [format %.1f $core_width] to [format %.1f $row_width_min] um for the store row"
  set core_width $row_width_min
}
set site_width 0.48
set row_height 3.78
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
puts [format "floorplan: the cell area gives a core of %.2f x %.2f um; the fixed outline is %.2f x %.2f um" \
  $core_width $core_height $core_width_fixed $core_height_fixed]
set core_width $core_width_fixed
set core_height $core_height_fixed
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks
# Metal1 to Metal5 share one grid, the site width across and a ninth of the row height
# upright, so that the tracks meet the cell pins in every row. TopMetal2 gets no tracks,
# since it belongs to the chip.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# tie cells
# Every tied pin gets a tie of its own here, so that global placement sets each load where its
# logic wants it; the detailed placement stage shares them out (flow/ties.tcl).
repair_tie_fanout -separation 25 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 25 [get_lib_pins */sg13g2_tiehi/L_HI]

save_stage 2_2_floorplan
