"""Writes the bad case of the strict antenna check: one sg13g2_inv_1 whose input pin carries a
Metal1 wire 300 um long and no driver or diode, so that the ratio of Metal1 area to the gate
area of pin A (0.2418 um2 in the kit's view) is about 400, twice the kit's limit of 200.

The cell is read from the kit's GDS at run time and the output goes to the build folder.
Usage: make_gds.py KIT_CELL_GDS OUTPUT_GDS
"""
import sys

import klayout.db as db

METAL1 = (8, 0)
# pin A of sg13g2_inv_1 in the kit's LEF view: RECT 0.31 1.52 0.625 1.85
PIN = (0.31, 1.52, 0.625, 1.85)
WIRE_LENGTH = 300.0


def main(kit_gds, output):
    layout = db.Layout()
    layout.read(kit_gds)
    cell = layout.cell("sg13g2_inv_1")
    if cell is None:
        sys.exit(f"FAIL {kit_gds} has no sg13g2_inv_1")
    top = layout.create_cell("antenna_long_wire")
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(WIRE_LENGTH + 10.0, 0.0)))
    metal1 = layout.layer(*METAL1)
    x0, y0, x1, y1 = PIN
    top.shapes(metal1).insert(db.DBox(10.0, y0, WIRE_LENGTH + 10.0 + x1, y1))
    # write the case's own cell and the inverter below it, not the rest of the library
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(output, options)
    print(f"wrote {output}: sg13g2_inv_1 pin A with {WIRE_LENGTH:.0f} um of Metal1")


if __name__ == "__main__":
    main(*sys.argv[1:])
