source flow/settings.tcl

set out $::env(HANDOFF_DIR)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlists
# The filler has no function and no pins beyond the rails, so both netlists leave it out as
# the flow's own netlist does. The antenna diodes stay, since LVS at the top sees them.
set filler {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $filler $out/khamsin_vtx.v
write_verilog -remove_cells $filler -include_pwr_gnd $out/khamsin_vtx_power.v

# abstract
# Every layer that the block uses is blocked over its whole outline. The specification leaves
# the chip only TopMetal2 above the block, and a detailed abstract would let the top route
# through the gaps between the Metal5 and TopMetal1 straps.
write_abstract_lef -bloat_occupied_layers $out/khamsin_vtx.lef

# layout facts for the abstract check
set facts [open $out/layout_facts.txt w]
set die [$block getDieArea]
puts $facts "die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$x0 <= [$die xMin]} {
        set edge west
      } elseif {$x1 >= [$die xMax]} {
        set edge east
      } elseif {$y0 <= [$die yMin]} {
        set edge south
      } elseif {$y1 >= [$die yMax]} {
        set edge north
      } else {
        set edge inside
      }
      puts $facts "pin [$bterm getName] [[$box getTechLayer] getName] $edge"
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer} {
        continue
      }
      puts $facts [format "stripe %s %s %.3f %.3f %.3f %.3f" [$net getName] $supply_layer \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
close $facts

# typical parasitics
# Extracted last, because extraction drops the router's patches from the database in memory.
# The slow and fast SPEFs of the flow are scaled by 1.12 and 0.88, the typical one is not.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/khamsin_vtx_typ.spef
