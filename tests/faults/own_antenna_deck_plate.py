# deliberate test bug: a transistor gate with no diode, its poly tied by a contact to a Metal1 plate of 50 x 50 um,
# is drawn 200 um west of the outline in the final GDS: 2,500 um2 of metal on a gate of 0.13 um2 breaks Ant.b.
# The GDS is then cut down to the plate and the block's south-west corner (150 x 200 um of it), still named as
# the block, so that the check's ten-minute deck runs in seconds on the planted file; the clean copy is judged
# whole. Runs with $PYTHON_EXE, for its klayout module.
import sys

import klayout.db as db

GDS = "build/flow/6_final.gds"
ACTIV, GATPOLY, CONT, METAL1 = (1, 0), (5, 0), (6, 0), (8, 0)

layout = db.Layout()
layout.read(GDS)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{GDS} has {len(tops)} top cells")
top = tops[0]


def draw(layer, left, bottom, right, top_edge):
    top.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top_edge))


x, y = -200.0, 100.0
draw(ACTIV, x, y, x + 1.0, y + 1.0)
draw(GATPOLY, x + 0.435, y - 0.5, x + 0.565, y + 2.0)
draw(GATPOLY, x + 0.3, y + 1.5, x + 0.7, y + 1.9)
draw(CONT, x + 0.42, y + 1.62, x + 0.58, y + 1.78)
draw(METAL1, x + 0.3, y + 1.55, x + 50.3, y + 51.55)
name = top.name
window = db.DBox(-250.0, 0.0, 150.0, 200.0).to_itype(layout.dbu)
clipped = layout.cell(layout.clip(top.cell_index(), window))
layout.delete_cell(top.cell_index())
clipped.name = name
options = db.SaveLayoutOptions()
options.select_cell(clipped.cell_index())
layout.write(GDS, options)
print(f"{name}: gate 0.13 x 1 um at ({x}, {y}) tied to a Metal1 plate of 50 x 50 um, no diode; "
      f"GDS cut to x -250 to 150, y 0 to 200 um")
