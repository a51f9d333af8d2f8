"""GDS copy of the top in which the SRAM cell is empty, as if the merge had not found its layout."""

import sys

import klayout.db as db

good, bad, sram = sys.argv[1:4]
layout = db.Layout()
layout.read(good)
cell = layout.cell(sram)
if cell is None:
    sys.exit(f"handoff_gds_sram_empty: no cell {sram} in {good}")
cell.prune_subcells()
cell.clear_shapes()
layout.write(bad)
print(f"handoff_gds_sram_empty: {sram} is empty in {bad}")
