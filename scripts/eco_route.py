import json
import os
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_wires  # noqa: E402

OUT = os.environ["ECO_OUT"]
LEFS = os.environ["ECO_LEFS"].split()
TOP_LAYER = os.environ.get("ECO_TOP_LAYER", "Metal3")
BOTTOM_LAYER = os.environ.get("ECO_BOTTOM_LAYER", "Metal2")
THREADS = int(os.environ.get("ECO_THREADS", "8"))

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
for lef in LEFS:
    tcl(f"read_lef {lef}")
tcl(f"read_def {OUT}/connect.def")
block = design.getBlock()
btech = block.getDataBase().getTech()
with open(f"{OUT}/plan.json") as handle:
    plan = json.load(handle)


def fail(message):
    print(f"ECO ROUTE FAIL: {message}")
    sys.exit(1)


# BRANCH NETS
# New nets are routed whole. A net that gains pins gets a scratch net holding only the new pins and a pin at its
# anchor, the node of its own wiring where the branch joins. Its own wiring stays as held wiring, cut back from
# the anchor on the anchor's layer by one width and one spacing, so that the branch can reach the anchor pin.
started = time.time()
branch_nets = {}
for net_name in plan["created"].values():
    branch_nets[net_name] = net_name
for index, (net_name, anchor) in enumerate(sorted(plan["anchors"].items())):
    net = block.findNet(net_name)
    branch = odb.dbNet_create(block, f"eco_branch_{index}")
    branch.setSigType("SIGNAL")
    for inst_name, pin in plan["touched"][net_name]["gained"]:
        iterm = block.findInst(inst_name).findITerm(pin)
        iterm.disconnect()
        iterm.connect(branch)
    layer = btech.findLayer(anchor["layer"])
    half = layer.getWidth() // 2
    bterm = odb.dbBTerm_create(branch, f"eco_anchor_{index}")
    bterm.setSigType("SIGNAL")
    bterm.setIoType("INPUT")
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer, anchor["x"] - half, anchor["y"] - half, anchor["x"] + half, anchor["y"] + half)
    bpin.setPlacementStatus("FIRM")
    branch_nets[branch.getName()] = net_name

# HELD NETS
# Every other signal net becomes special wiring of its own shapes, which the router neither moves nor rips up.
wiring = eco_wires.read_nets(f"{OUT}/connect.def")
held = 0
shapes = 0
def clear_of_anchor(element, anchor):
    """The element with its part on the anchor's layer at the anchor left out, or None if nothing is left."""
    if anchor is None:
        return element
    node = (anchor["layer"], anchor["x"], anchor["y"])
    layer = btech.findLayer(anchor["layer"])
    clip = layer.getWidth() + layer.getSpacing()
    if element["kind"] == "rect":
        return None if eco_wires.nodes_of(element)[0] == node else element
    if element["kind"] == "via":
        return dict(element, skip=anchor["layer"]) if node in eco_wires.nodes_of(element) else element
    ends = element["ends"]
    if element["layer"] != anchor["layer"] or node not in eco_wires.nodes_of(element):
        return element
    near, far = (ends[0], ends[1]) if (ends[0][0], ends[0][1]) == (anchor["x"], anchor["y"]) else (ends[1], ends[0])
    length = abs(far[0] - near[0]) + abs(far[1] - near[1])
    if length <= clip:
        return None
    step_x = (far[0] > near[0]) - (far[0] < near[0])
    step_y = (far[1] > near[1]) - (far[1] < near[1])
    return dict(element, ends=[(near[0] + step_x * clip, near[1] + step_y * clip, 0), far])


for net in block.getNets():
    name = net.getName()
    if name in branch_nets or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    net.setSpecial()
    if name not in wiring or not wiring[name]["paths"]:
        continue
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    anchor = plan["anchors"].get(name)
    swire = odb.dbSWire_create(net, "ROUTED")
    for element in eco_wires.elements(btech, wiring[name]):
        element = clear_of_anchor(element, anchor)
        if element is None:
            continue
        layer = btech.findLayer(element["layer"])
        if element["kind"] == "via" and "skip" in element:
            via = btech.findVia(element["name"])
            x, y = element["at"]
            for box in via.getBoxes():
                if box.getTechLayer().getType() == "ROUTING" and box.getTechLayer().getName() != element["skip"]:
                    odb.dbSBox_create(swire, box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(),
                                      y + box.yMax(), "STRIPE")
        elif element["kind"] == "via":
            via = btech.findVia(element["name"])
            if via is None:
                via = block.findVia(element["name"])
            odb.dbSBox_create(swire, via, element["at"][0], element["at"][1], "STRIPE")
        elif element["kind"] == "rect":
            x, y = element["at"]
            dx1, dy1, dx2, dy2 = element["box"]
            box = (x + dx1, y + dy1, x + dx2, y + dy2)
            direction = odb.dbSBox.VERTICAL if (box[2] - box[0]) % 2 == 0 and box[3] - box[1] > box[2] - box[0] \
                else odb.dbSBox.HORIZONTAL
            odb.dbSBox_create(swire, layer, *box, "STRIPE", direction)
        else:
            (x1, y1, e1), (x2, y2, e2) = element["ends"]
            width = layer.getWidth()
            e1 = width // 2 if e1 is None else e1
            e2 = width // 2 if e2 is None else e2
            if (x1, y1) > (x2, y2):
                x1, y1, e1, x2, y2, e2 = x2, y2, e2, x1, y1, e1
            if y1 == y2:
                box = (x1 - e1, y1 - width // 2, x2 + e2, y1 + width // 2)
                direction = odb.dbSBox.HORIZONTAL
            else:
                box = (x1 - width // 2, y1 - e1, x1 + width // 2, y2 + e2)
                direction = odb.dbSBox.VERTICAL
            odb.dbSBox_create(swire, layer, *box, "STRIPE", direction)
        shapes += 1
    held += 1
print(f"Held {held} nets as special wiring ({shapes} shapes), {len(branch_nets)} nets to route, "
      f"{time.time() - started:.0f} s")

# ROUTE
tcl(f"set_routing_layers -signal {BOTTOM_LAYER}-{TOP_LAYER}")
tcl(f"set_thread_count {THREADS}")
tcl("global_route -verbose")
tcl(f"detailed_route -output_drc {OUT}/scratch_drc.rpt -verbose 1")
violations = int(tcl("drt::detailed_route_num_drvs"))
print(f"Scratch route violations: {violations}")
odb.write_def(block, f"{OUT}/scratch.def")
routed = eco_wires.read_nets(f"{OUT}/scratch.def", set(branch_nets))
branches = {}
for branch, net_name in branch_nets.items():
    paths = routed.get(branch, {}).get("paths", [])
    if not paths:
        fail(f"{branch} ({net_name}) has no routing")
    branches[net_name] = paths
with open(f"{OUT}/branches.json", "w") as handle:
    json.dump({"violations": violations, "branches": branches}, handle)
if violations:
    fail(f"{violations} violations in the scratch route, see {OUT}/scratch_drc.rpt")
print("ECO ROUTE DONE")
