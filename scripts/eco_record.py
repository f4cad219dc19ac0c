import json
import os
import sys

import odb

FLOW = os.environ.get("ECO_FLOW", "build/eco/flow")

database = odb.dbDatabase.create()
odb.read_db(database, f"{FLOW}/6_final.odb")
block = database.getChip().getBlock()
with open(f"{FLOW}/scratch/plan.json") as handle:
    plan = json.load(handle)
with open(f"{FLOW}/eco_wire.json") as handle:
    added = json.load(handle)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2000, (box.yMin() + box.yMax()) / 2000)


# SPARES
# Distance from each used spare to the loads of its output, centre to centre, Manhattan.
print("| gate | spare | cell | group | place (um) | loads | distance to loads (um) |")
print("|---|---|---|---|---|---|---|")
for name, gate in plan["gates"].items():
    inst = block.findInst(gate["spare"])
    if inst is None:
        sys.exit(f"no instance {gate['spare']}")
    x, y = centre(inst)
    net = inst.findITerm(gate["output"][0]).getNet()
    loads = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()]
    distances = [abs(x - centre(load)[0]) + abs(y - centre(load)[1]) for load in loads]
    print(f"| {name} | {gate['spare']} | {gate['master']} | {gate['spare'].split('_')[1]} | ({x:.1f}, {y:.1f}) | "
          f"{', '.join(load.getName() for load in loads)} | {', '.join(f'{d:.0f}' for d in distances)} |")

# TAPS
print()
print("| signal | tap net | loads after the ECO (limit 8) | distance to the new pins' centre (um) |")
print("|---|---|---|---|")
for signal, tap in plan["taps"].items():
    net = block.findNet(tap["net"])
    loads = len([iterm for iterm in net.getITerms() if iterm.isInputSignal()])
    print(f"| {signal} | {tap['net']} | {loads} | {tap['distance_um']} |")

# NETS TOUCHED
print()
removed = {}
for name, trim in plan["trims"].items():
    for key, value in trim["removed"].items():
        removed[key] = removed.get(key, 0) + value
print(f"nets touched: {len(plan['touched'])} existing ({len(plan['anchors'])} joined by a new branch, "
      f"{sum(1 for t in plan['trims'].values() if t['removed'])} trimmed), {len(plan['created'])} new")
print("| layer | added | removed |")
print("|---|---|---|")
for key in sorted(set(added) | set(removed)):
    if key.startswith("Metal") and "patch" not in key:
        print(f"| {key} | {added.get(key, 0) / 1000:.1f} um | {removed.get(key, 0) / 1000:.1f} um |")
    else:
        print(f"| {key} | {added.get(key, 0)} | {removed.get(key, 0)} |")
