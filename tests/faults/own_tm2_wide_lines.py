# deliberate test bug: two TopMetal2 lines 10 um wide and 100 um long are drawn 4 um apart in the final GDS,
# against the 5 um of TM2.bR. Runs with $PYTHON_EXE, for its klayout module.
import sys

import klayout.db as db

GDS = "build/flow/6_final.gds"
TOPMETAL2 = (134, 0)

layout = db.Layout()
layout.read(GDS)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{GDS} has {len(tops)} top cells")
top = tops[0]

layer = layout.layer(*TOPMETAL2)
for bottom in (200.0, 214.0):
    top.shapes(layer).insert(db.DBox(300.0, bottom, 400.0, bottom + 10.0))
layout.write(GDS)
print(f"{top.name}: two TopMetal2 lines 100 x 10 um, 4 um apart, at (300, 200)")
