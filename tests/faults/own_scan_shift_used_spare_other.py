# deliberate test bug: a second spare flop is wired up in the ECO's final database the way the ECO wires its hold
# register, so it is a working flop outside every scan chain that --used-spare does not name.
import sys

import odb

FINAL = sys.argv[1] if len(sys.argv) > 1 else "build/eco/flow/6_final.odb"
OTHER = "spare_5_9"

database = odb.dbDatabase.create()
odb.read_db(database, FINAL)
block = database.getChip().getBlock()
scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdfrbp")]
if not scan_flops:
    raise SystemExit(f"{FINAL} has no scan flop")

# The spare takes the clock leaf, data and reset nets of the nearest scan flop.
for name in [OTHER]:
    flop = block.findInst(name)
    if flop is None or flop.getMaster().getName() != "sg13g2_dfrbp_1":
        raise SystemExit(f"{FINAL} has no spare flop {name}")
    nets = [flop.findITerm(pin).getNet() for pin in ["CLK", "D", "RESET_B"]]
    if not all(net is not None and net.getName().startswith("spare_") for net in nets):
        raise SystemExit(f"{name} is not a tied spare in {FINAL}")
    x, y = flop.getLocation()
    nearest = min(scan_flops, key=lambda inst: abs(inst.getLocation()[0] - x) + abs(inst.getLocation()[1] - y))
    for pin in ["CLK", "D", "RESET_B"]:
        source = nearest.findITerm(pin).getNet()
        if source is None:
            raise SystemExit(f"{nearest.getName()} has nothing on {pin}")
        target = flop.findITerm(pin)
        before = target.getNet()
        if before is not None:
            before.setDoNotTouch(False)
            target.disconnect()
        target.connect(source)
        print(f"{name}: {pin} moved from {before.getName() if before else 'nothing'} to {source.getName()} "
              f"of {nearest.getName()}")

odb.write_db(database, FINAL)
