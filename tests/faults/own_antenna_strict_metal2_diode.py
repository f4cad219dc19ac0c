# deliberate test bug: a transistor gate whose poly is tied by a contact to a Metal1 plate of 8 x 5 um, drawn
# about 190 um west of the outline in the final GDS, reaches a diode of 1 um2 only through a Metal2 strip. The kit's
# antenna deck lets the diode protect the plate too and judges the net by Ant.e (20,000), which 40 um2 of Metal1 on
# a gate of 0.13 um2 passes; the strict deck counts the plate with no diode and breaks Ant.b (200) from Metal1 up.
# The GDS is then cut down to the plate and the block's south-west corner, as for the kit deck's fault, so that the
# deck runs in seconds. Runs with $PYTHON_EXE, for its klayout module.
import sys

import klayout.db as db

GDS = "build/flow/6_final.gds"
ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1 = (1, 0), (5, 0), (6, 0), (8, 0), (10, 0), (19, 0)

layout = db.Layout()
layout.read(GDS)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{GDS} has {len(tops)} top cells")
top = tops[0]


def draw(layer, left, bottom, right, top_edge):
    top.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top_edge))


# GATE AND PLATE
x, y = -200.0, 40.0
draw(ACTIV, x, y, x + 1.0, y + 1.0)
draw(GATPOLY, x + 0.435, y - 0.5, x + 0.565, y + 2.0)
draw(GATPOLY, x + 0.3, y + 1.5, x + 0.7, y + 1.9)
draw(CONT, x + 0.42, y + 1.62, x + 0.58, y + 1.78)
draw(METAL1, x + 0.3, y + 1.55, x + 8.3, y + 6.55)

# METAL2 STRIP TO THE DIODE
draw(VIA1, x + 7.0, y + 5.0, x + 7.19, y + 5.19)
draw(METAL2, x + 6.9, y + 4.9, x + 12.3, y + 5.29)
draw(VIA1, x + 12.0, y + 5.0, x + 12.19, y + 5.19)
draw(METAL1, x + 11.9, y + 3.3, x + 12.3, y + 5.29)
draw(CONT, x + 12.02, y + 3.42, x + 12.18, y + 3.58)
draw(ACTIV, x + 11.6, y + 3.0, x + 12.6, y + 4.0)

# CUT
name = top.name
window = db.DBox(-250.0, 0.0, 150.0, 200.0).to_itype(layout.dbu)
clipped = layout.cell(layout.clip(top.cell_index(), window))
layout.delete_cell(top.cell_index())
clipped.name = name
options = db.SaveLayoutOptions()
options.select_cell(clipped.cell_index())
layout.write(GDS, options)
print(f"{name}: gate 0.13 x 1 um at ({x}, {y}) tied to a Metal1 plate of 8 x 5 um, joined to a diode of 1 um2 "
      f"only by Metal2; GDS cut to x -250 to 150, y 0 to 200 um")
