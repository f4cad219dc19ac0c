import json
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_wires  # noqa: E402

OUT = os.environ["ECO_OUT"]
FINAL = os.environ["ECO_FINAL"]

tech = Tech()
design = Design(tech)
design.readDb(f"{OUT}/connect.odb")
block = design.getBlock()
btech = block.getDataBase().getTech()
with open(f"{OUT}/plan.json") as handle:
    plan = json.load(handle)
with open(f"{OUT}/branches.json") as handle:
    routed = json.load(handle)


def fail(message):
    print(f"ECO SPLICE FAIL: {message}")
    sys.exit(1)


# SPLICE
# Each touched net keeps its wiring path for path, and its new branch is appended. New nets take their route.
existing = eco_wires.read_nets(f"{OUT}/connect.def", set(routed["branches"]))
added = {}
for net_name, paths in sorted(routed["branches"].items()):
    net = block.findNet(net_name)
    if net is None:
        fail(f"no net {net_name}")
    keep = existing.get(net_name, {}).get("paths", []) if net_name in plan["anchors"] else []
    if net_name in plan["anchors"] and not keep:
        fail(f"{net_name} lost its wiring")
    if net_name not in plan["anchors"] and net.getWire() is not None:
        fail(f"new net {net_name} already has wiring")
    for path in paths:
        for item in path["items"]:
            if item[0] == "via" and not item[1].startswith(("Via1", "Via2")):
                fail(f"{net_name}: branch uses {item[1]}")
        if path["layer"] not in ("Metal1", "Metal2", "Metal3"):
            fail(f"{net_name}: branch on {path['layer']}")
    for element in eco_wires.elements(btech, {"paths": paths}):
        key = element["layer"] if element["kind"] == "segment" else element.get("name", element["layer"] + " patch")
        if element["kind"] == "segment":
            (x1, y1, _), (x2, y2, _) = element["ends"]
            added[key] = added.get(key, 0) + abs(x1 - x2) + abs(y1 - y2)
        else:
            added[key] = added.get(key, 0) + 1
    paths = [{"layer": p["layer"], "items": [tuple(i) for i in p["items"]]} for p in paths]
    eco_wires.encode(odb, block, net, keep + paths)

print("Wire added")
for key, value in sorted(added.items()):
    if key.startswith("Metal") and "patch" not in key:
        print(f"  {key:10s} {value / 1000:9.1f} um")
    else:
        print(f"  {key:10s} {value:9d}")

# The flow's finish stage writes the final database, DEF, netlist and parasitics from eco.odb.
odb.write_db(block.getDataBase(), f"{FINAL}/eco.odb")
with open(f"{FINAL}/eco_wire.json", "w") as handle:
    json.dump(added, handle, indent=1)
print("ECO SPLICE DONE")
