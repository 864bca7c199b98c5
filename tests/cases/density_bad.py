"""Write a GDS that breaks density rules which metal fill cannot repair.

Usage: python3 tests/cases/density_bad.py OUT.gds

The cell is 200 x 200 um with a solid Metal2 plate over all of it and a Metal1 stripe
over a quarter: Metal2 is then over the kit's maximum global density (rule M2.k),
while Metal1 and the other layers are under their minimum densities, which the chip's
fill would repair. scripts/density.sh must fail on it for M2.k alone and list the others
as fill at chip level.
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("density_bad")
metal1 = layout.layer(8, 0)
metal2 = layout.layer(10, 0)
side = 200_000
top.shapes(metal2).insert(db.Box(0, 0, side, side))
top.shapes(metal1).insert(db.Box(0, 0, side, side // 4))
layout.write(sys.argv[1])
print(f"Wrote {sys.argv[1]}: density_bad, 200 x 200 um, solid Metal2")
