# deliberate test bug: the layout of sg13g2_buf_4 is emptied in the view GDS, while its instances stay.
# Runs with $PYTHON_EXE, for its klayout module.
import klayout.db as db

GDS = "build/views/olingo_cse.gds"

layout = db.Layout()
layout.read(GDS)
cell = layout.cell("sg13g2_buf_4")
cell.clear_shapes()
cell.clear_insts()
layout.write(GDS)
