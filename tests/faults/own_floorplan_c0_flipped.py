# deliberate test bug: the capture SRAM C0 is turned to MX in the placed database, so its pins face the
# north edge of the core.
import odb

PLACED = "build/flow/place.odb"

database = odb.dbDatabase.create()
odb.read_db(database, PLACED)
block = database.getChip().getBlock()
sram = block.findInst("u_capture/u_sram0/u_macro")
if sram is None:
    raise SystemExit(f"{PLACED} has no u_capture/u_sram0/u_macro")
# odb refuses to turn a FIRM instance, so it is released for the turn and fixed again.
# The outline is put back where it was, so only the pin edge changes.
status = sram.getPlacementStatus()
before = sram.getBBox()
left, bottom = before.xMin(), before.yMin()
sram.setPlacementStatus("PLACED")
sram.setOrient("MX")
after = sram.getBBox()
x, y = sram.getLocation()
sram.setLocation(x + left - after.xMin(), y + bottom - after.yMin())
sram.setPlacementStatus(status)
odb.write_db(database, PLACED)
print(f"{sram.getName()} turned to {sram.getOrient()}")
