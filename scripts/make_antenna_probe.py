#!/usr/bin/env python3
"""Writes a small GDS with known antenna ratios, the bad input of make antenna-check-fail.

Three sg13g2_inv_1 cells, read at run time from the kit's cell GDS, each with a plate of Metal1 joined to its
input A: the first with about 248 times the input's gate area (0.2418 um2 in the cell LEF), the second with
about 210, the third with none. The check must fail on the first and let the second stand.
Usage: make_antenna_probe.py OUT.gds
"""
import os
import sys

import klayout.db as kdb

PLATES_UM2 = [248 * 0.2418, 210 * 0.2418, 0.0]
PITCH_UM = 100.0


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_antenna_probe.py OUT.gds")
    cells = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                         "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    if not os.path.isfile(cells):
        sys.exit(f"FAIL missing cell library {cells}")
    layout = kdb.Layout()
    layout.read(cells)
    inverter = layout.cell("sg13g2_inv_1")
    if inverter is None:
        sys.exit("FAIL no sg13g2_inv_1 in the cell library")
    top = layout.create_cell("fdps")
    metal1 = layout.layer(8, 0)
    dbu = layout.dbu
    for index, plate in enumerate(PLATES_UM2):
        x = index * PITCH_UM
        top.insert(kdb.DCellInstArray(inverter.cell_index(), kdb.DTrans(x, 0.0)))
        if plate == 0.0:
            continue
        # A strip from the pin A (0.31..0.625, 1.52..1.85) to the left, then a plate 5 um tall
        top.shapes(metal1).insert(kdb.DBox(x - 1.0, 1.52, x + 0.5, 1.85))
        length = (plate - 1.5 * 0.33) / 5.0
        top.shapes(metal1).insert(kdb.DBox(x - 1.0 - length, 1.52, x - 1.0, 6.52))
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.cell_index() != inverter.cell_index():
            if cell.parent_cells() == 0:
                layout.delete_cell(cell.cell_index())
    layout.write(sys.argv[1])
    print(f"wrote {sys.argv[1]}: plates of {', '.join(f'{p:.1f}' for p in PLATES_UM2)} um2 at sg13g2_inv_1/A")


if __name__ == "__main__":
    main()
