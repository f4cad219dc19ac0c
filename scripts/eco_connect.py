import json
import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_wires  # noqa: E402

START_ODB = os.environ["ECO_START_ODB"]
START_DEF = os.environ["ECO_START_DEF"]
OUT = os.environ["ECO_OUT"]
FANOUT_LIMIT = 8
CLOCK_SLEW_LIMIT = 0.15
ANCHOR_CLEARANCE = 3000
ANCHOR_METAL2 = 20000

tech = Tech()
design = Design(tech)
design.readDb(START_ODB)
block = design.getBlock()
tcl = design.evalTclString


def fail(message):
    print(f"ECO CONNECT FAIL: {message}")
    sys.exit(1)


def find_inst(name):
    inst = block.findInst(name)
    if inst is None:
        fail(f"no instance {name}")
    return inst


def location(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def pin_boxes(inst, pin):
    return [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
            for layer, rect in inst.findITerm(pin).getGeometries()]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def sinks(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] + \
        [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# THE CHANGE
# Strobe: a hold register under the strobe flop's leaf clock, cleared by the core reset held low in test mode, and
# the strobe flop's input becomes the detection OR the hold register. ID: byte 0 reads 1, from a decode of
# reg_addr[11:2] == 0 and the read access, ORed into the read data register's bit 0.
STROBE_FLOP = "u_capture/subframe_strobe$_DFF_PN0_"
RDATA_FLOP = "u_regs/reg_rdata\\[0\\]$_DFFE_PP_"
EAST_GROUPS = range(14, 22)

strobe = find_inst(STROBE_FLOP)
rdata = find_inst(RDATA_FLOP)
detection = strobe.findITerm("D").getNet()
data_before = rdata.findITerm("D").getNet()

# The register file's access term (reg_req and not reg_ack) is one gate in the netlist. It is read there, so that
# the ECO adds no load to the request and acknowledge flops, whose crossing paths are the tight ones.
access = None
for iterm in block.findNet("reg_ack").getITerms():
    inst = iterm.getInst()
    if inst.getMaster().getName().startswith("sg13g2_nor2b_") and iterm.getMTerm().getName() == "A" \
            and inst.findITerm("B_N").getNet().getName() == "reg_req":
        access = inst.findITerm("Y").getNet()
if access is None:
    print("ECO CONNECT FAIL: no gate computes reg_req and not reg_ack")
    sys.exit(1)

# Signals that the change reads: ("net", net) taps that net itself, ("tree", net) any net of the buffer tree
# that the net belongs to, and ("inverted", net) any net behind an inverter on that tree. test_mode is read
# inverted because its own buffered net already has nine loads, and its only other copies are the inverters of
# the reset bypass.
signals = {
    "det": ("net", detection),
    "clk": ("net", strobe.findITerm("CLK").getNet()),
    "rst": ("tree", strobe.findITerm("RESET_B").getNet()),
    "test_mode_n": ("inverted", block.findBTerm("test_mode").getNet()),
    "data_before": ("net", data_before),
    "access": ("tree", access),
    "write": ("tree", block.findNet("reg_write")),
}
for bit in range(2, 12):
    signals[f"a{bit}"] = ("tree", block.findNet(f"reg_addr\\[{bit}\\]"))
for name, (kind, net) in signals.items():
    if net is None:
        fail(f"signal {name} has no net")

# Gates in order from inputs to outputs: (name, master, {pin: signal}, output signal, near). A gate is placed
# on the free spare nearest the instance named by near, or else nearest the centre of its inputs' drivers, so
# that taps stay short and the spares drive the long wires.
gates = [
    ("hold", "sg13g2_dfrbp_1", {"D": "det", "CLK": "clk", "RESET_B": "hold_reset_n"}, ("Q", "hold_q"), STROBE_FLOP),
    ("strobe_or_n", "sg13g2_nor2_2", {"A": "det", "B": "hold_q"}, ("Y", "strobe_or_n"), STROBE_FLOP),
    ("strobe_or", "sg13g2_inv_2", {"A": "strobe_or_n"}, ("Y", "strobe_next"), STROBE_FLOP),
    ("hold_reset", "sg13g2_nand2_2", {"A": "rst", "B": "test_mode_n"}, ("Y", "hold_reset"), STROBE_FLOP),
    ("hold_reset_n", "sg13g2_inv_2", {"A": "hold_reset"}, ("Y", "hold_reset_n"), STROBE_FLOP),
    ("id_z0", "sg13g2_nor2_2", {"A": "a2", "B": "a3"}, ("Y", "id_z0"), None),
    ("id_z1", "sg13g2_nor2_2", {"A": "a4", "B": "a5"}, ("Y", "id_z1"), None),
    ("id_z2", "sg13g2_nor2_2", {"A": "a6", "B": "a7"}, ("Y", "id_z2"), None),
    ("id_z3", "sg13g2_nor2_2", {"A": "a8", "B": "a9"}, ("Y", "id_z3"), None),
    ("id_z4", "sg13g2_nor2_2", {"A": "a10", "B": "a11"}, ("Y", "id_z4"), None),
    ("id_y0", "sg13g2_nand2_2", {"A": "id_z0", "B": "id_z1"}, ("Y", "id_y0"), None),
    ("id_y1", "sg13g2_nand2_2", {"A": "id_z2", "B": "id_z3"}, ("Y", "id_y1"), None),
    ("id_x0", "sg13g2_nor2_2", {"A": "id_y0", "B": "id_y1"}, ("Y", "id_x0"), None),
    ("id_hit_n", "sg13g2_nand2_2", {"A": "id_x0", "B": "id_z4"}, ("Y", "id_hit_n"), None),
    ("id_hit", "sg13g2_nor2_2", {"A": "id_hit_n", "B": "write"}, ("Y", "id_hit"), None),
    ("id_data_n", "sg13g2_a21oi_2", {"A1": "access", "A2": "id_hit", "B1": "data_before"}, ("Y", "id_data_n"),
     RDATA_FLOP),
    ("id_data", "sg13g2_inv_2", {"A": "id_data_n"}, ("Y", "id_data"), RDATA_FLOP),
]
# The two flops whose D moves to the new logic
moves = [(STROBE_FLOP, "D", "strobe_next"), (RDATA_FLOP, "D", "id_data")]

# SPARES
spares = {}
for inst in block.getInsts():
    name = inst.getName()
    if not name.startswith("spare_") or "_tie_" in name:
        continue
    group = int(name.split("_")[1])
    inputs_tied = all(iterm.getNet() is not None and iterm.getNet().getName().startswith(f"spare_{group}_low_")
                      for iterm in inst.getITerms() if iterm.isInputSignal())
    outputs_free = all(iterm.getNet() is None for iterm in inst.getITerms() if iterm.isOutputSignal())
    if not (inputs_tied and outputs_free):
        fail(f"spare {name} is not free in the start database")
    spares[name] = {"inst": inst, "group": group, "master": inst.getMaster().getName()}

# A spare's input can be covered by the Metal2 wiring that its tie net keeps for the group's other spares, which
# leaves the router no access to it. Such spares are passed over, and the choice is made again.
def wire_boxes(element, width_of):
    if element["kind"] == "segment":
        (x1, y1, e1), (x2, y2, e2) = element["ends"]
        half = width_of(element["layer"]) // 2
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        return [(element["layer"], (min(x1, x2) - max(e1, e2), min(y1, y2) - max(e1, e2),
                                    max(x1, x2) + max(e1, e2), max(y1, y2) + max(e1, e2)) if x1 != x2 and y1 != y2 else
                 ((min(x1, x2) - (e1 if x1 < x2 else e2), y1 - half, max(x1, x2) + (e2 if x1 < x2 else e1), y1 + half)
                  if y1 == y2 else (x1 - half, min(y1, y2) - (e1 if y1 < y2 else e2), x1 + half,
                                    max(y1, y2) + (e2 if y1 < y2 else e1))))]
    if element["kind"] == "via":
        via = block.getDataBase().getTech().findVia(element["name"])
        x, y = element["at"]
        return [(box.getTechLayer().getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                for box in via.getBoxes() if box.getTechLayer().getType() == "ROUTING"]
    x, y = element["at"]
    dx1, dy1, dx2, dy2 = element["box"]
    return [(element["layer"], (x + dx1, y + dy1, x + dx2, y + dy2))]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def blocked_spares(chosen):
    tech_db = block.getDataBase().getTech()
    groups = {spares[name]["group"] for name in chosen}
    ties = {f"spare_{group}_low_{k}" for group in groups for k in range(4)}
    wiring = eco_wires.read_nets(START_DEF, ties)
    blocked = set()
    for tie, parsed in wiring.items():
        lost = [(name, iterm.getMTerm().getName()) for name in chosen
                for iterm in block.findInst(name).getITerms() if iterm.getNet() is not None
                and iterm.getNet().getName() == tie]
        items = eco_wires.split_segments(eco_wires.elements(tech_db, parsed))
        lost_boxes = [box for name, pin in lost for box in pin_boxes(block.findInst(name), pin)]
        keep_boxes = []
        for iterm in block.findNet(tie).getITerms():
            if (iterm.getInst().getName(), iterm.getMTerm().getName()) not in lost:
                keep_boxes += pin_boxes(iterm.getInst(), iterm.getMTerm().getName())
        kept, _, _ = eco_wires.prune(items, eco_wires.pin_nodes(items, lost_boxes),
                                     eco_wires.pin_nodes(items, keep_boxes))
        shapes = [box for element in kept for box in wire_boxes(element, lambda l: tech_db.findLayer(l).getWidth())]
        for name, pin in lost:
            for layer, pin_box in pin_boxes(block.findInst(name), pin):
                if any(shape_layer == "Metal2" and overlaps(pin_box, box) for shape_layer, box in shapes):
                    blocked.add(name)
    return blocked


excluded = set()
while True:
    used = {}
    for name, master, pins, output, near in gates:
        points = [find_inst(near).getLocation()] if near else []
        for signal in pins.values() if not near else ():
            if signal in signals:
                points.append(driver(signals[signal][1]).getInst().getLocation()
                              if driver(signals[signal][1]) is not None else location(signals[signal][1].getITerms()[0]))
            else:
                source = [g for g in gates if g[3][1] == signal][0][0]
                if source in used:
                    points.append(block.findInst(used[source]).getLocation())
        target = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
        allowed = [s for s in spares.values() if s["master"] == master and s["inst"].getName() not in used.values()
                   and s["inst"].getName() not in excluded]
        if name.startswith("id_"):
            allowed = [s for s in allowed if s["group"] in EAST_GROUPS]
        if not allowed:
            fail(f"no free {master} for {name}")
        choice = min(allowed, key=lambda s: (distance(s["inst"].getLocation(), target), s["inst"].getName()))
        used[name] = choice["inst"].getName()
    blocked = blocked_spares(set(used.values()))
    if not blocked:
        break
    print(f"Passed over, inputs covered by their tie wiring: {' '.join(sorted(blocked))}")
    excluded |= blocked

# TAPS
# A tree signal takes the net of its buffer tree with the fewest loads beside the new pins' centre, so that no
# net goes over the fanout limit. The tree is followed through buffers only, since each of its nets then carries
# the same value.
def buffer_tree(net):
    root = net
    while True:
        source = driver(root)
        if source is None or not source.getInst().getMaster().getName().startswith("sg13g2_buf_"):
            break
        root = source.getInst().findITerm("A").getNet()
    nets = []
    pending = [root]
    while pending:
        current = pending.pop()
        nets.append(current)
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith("sg13g2_buf_") \
                    and not inst.getName().startswith("spare_"):
                pending.append(inst.findITerm("X").getNet())
    return nets


new_pins = {}
for name, master, pins, output, near in gates:
    inst = block.findInst(used[name])
    for pin, signal in pins.items():
        new_pins.setdefault(signal, []).append(inst.findITerm(pin))

taps = {}
for signal, (kind, net) in signals.items():
    if signal not in new_pins:
        continue
    count = len(new_pins[signal])
    centre = (sum(location(i)[0] for i in new_pins[signal]) // count,
              sum(location(i)[1] for i in new_pins[signal]) // count)
    if kind == "net":
        candidates = [net]
    elif kind == "tree":
        candidates = buffer_tree(net)
    else:
        candidates = []
        for tree_net in buffer_tree(net):
            for iterm in tree_net.getITerms():
                if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("sg13g2_inv_"):
                    candidates += buffer_tree(iterm.getInst().findITerm("Y").getNet())
    moved_off = {n for n in candidates for f, p, s in moves if find_inst(f).findITerm(p).getNet() == n}
    fitting = []
    for candidate in candidates:
        load = len(sinks(candidate)) - (1 if candidate in moved_off else 0) + count
        if load <= FANOUT_LIMIT and candidate.getWire() is not None:
            nearest = min(distance(location(i), centre) for i in candidate.getITerms())
            fitting.append((nearest, candidate.getName(), candidate, load))
    if not fitting:
        fail(f"no net of {signal} has room for {count} more loads under the fanout limit of {FANOUT_LIMIT}")
    nearest, _, chosen, load = min(fitting)
    taps[signal] = {"net": chosen.getName(), "loads": load, "tree_nets": len(candidates),
                    "distance_um": round(nearest / 1000, 1)}

# NETLIST EDIT
# Spares lose their ties, the moved flop inputs leave their nets, and the new nets are created.
touched = {}


def touch(net, lost=None, gained=None):
    record = touched.setdefault(net.getName(), {"lost": [], "gained": []})
    if lost is not None:
        record["lost"].append(lost)
    if gained is not None:
        record["gained"].append(gained)


for name in used.values():
    inst = block.findInst(name)
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            net = iterm.getNet()
            net.setDoNotTouch(False)
            touch(net, lost=(name, iterm.getMTerm().getName()))
            iterm.disconnect()

for flop, pin, signal in moves:
    iterm = find_inst(flop).findITerm(pin)
    touch(iterm.getNet(), lost=(flop, pin))
    iterm.disconnect()

created = {}
for name, master, pins, (pin, signal), near in gates:
    net = odb.dbNet_create(block, f"eco_{signal}")
    if net is None:
        fail(f"net eco_{signal} exists")
    net.setSigType("SIGNAL")
    created[signal] = net
    block.findInst(used[name]).findITerm(pin).connect(net)

for name, master, pins, output, near in gates:
    inst = block.findInst(used[name])
    for pin, signal in pins.items():
        net = created.get(signal) or block.findNet(taps[signal]["net"])
        inst.findITerm(pin).connect(net)
        if signal not in created:
            touch(net, gained=(used[name], pin))
for flop, pin, signal in moves:
    find_inst(flop).findITerm(pin).connect(created[signal])

for name, record in touched.items():
    net = block.findNet(name)
    if len(sinks(net)) > FANOUT_LIMIT:
        fail(f"{name} has {len(sinks(net))} loads")

# TRIMMING AND ANCHORS
# A net that lost a pin keeps its wiring up to the branch point, where a net that also gains pins is joined by
# its new branch. A net that only gains pins is joined at its Metal2 or Metal3 node nearest to the new pins.
wired = eco_wires.read_nets(START_DEF, set(touched))
btech = block.getDataBase().getTech()
anchors = {}
trims = {}
for name, record in sorted(touched.items()):
    net = block.findNet(name)
    if name not in wired or not wired[name]["paths"]:
        fail(f"touched net {name} has no wiring in the start DEF")
    items = eco_wires.split_segments(eco_wires.elements(btech, wired[name]))
    lost_boxes = [box for inst_name, pin in record["lost"] for box in pin_boxes(block.findInst(inst_name), pin)]
    keep_boxes = []
    for iterm in net.getITerms():
        if (iterm.getInst().getName(), iterm.getMTerm().getName()) not in record["gained"]:
            keep_boxes += pin_boxes(iterm.getInst(), iterm.getMTerm().getName())
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                keep_boxes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    start_nodes = eco_wires.pin_nodes(items, lost_boxes)
    keep_nodes = eco_wires.pin_nodes(items, keep_boxes)
    if record["lost"] and not start_nodes:
        fail(f"{name}: no wiring lands on its lost pins")
    anchor = None
    if record["gained"]:
        centre = [sum(location(block.findInst(i).findITerm(p))[k] for i, p in record["gained"]) // len(record["gained"])
                  for k in (0, 1)]
        first_kept, first_removed, _ = eco_wires.prune(items, start_nodes, keep_nodes)
        # The branch joins clear of the pins that the net loses, since the moved pin's new net lands there.
        candidates = {node for element in first_kept + first_removed for node in eco_wires.nodes_of(element)
                      if element["kind"] != "rect" and node[0] in ("Metal2", "Metal3")
                      and all(min(abs(node[1] - (box[0] + box[2]) // 2), abs(node[2] - (box[1] + box[3]) // 2))
                              > ANCHOR_CLEARANCE or max(abs(node[1] - (box[0] + box[2]) // 2),
                                                        abs(node[2] - (box[1] + box[3]) // 2)) > ANCHOR_CLEARANCE
                              for layer, box in lost_boxes)}
        if not candidates:
            fail(f"{name}: no Metal2 or Metal3 node to join")
        # The nearest node whose pruning stays on Metal1 to Metal3. A Metal2 node lies among the cells' pins, where
        # the branch has little room, so it counts ANCHOR_METAL2 farther than a Metal3 node.
        anchor = None
        for node in sorted(candidates, key=lambda n: (abs(n[1] - centre[0]) + abs(n[2] - centre[1])
                                                      + (ANCHOR_METAL2 if n[0] == "Metal2" else 0), n)):
            _, trial, _ = eco_wires.prune(items, start_nodes, keep_nodes | {node})
            if all(element["layer"] in ("Metal1", "Metal2", "Metal3") and
                   (element["kind"] != "via" or element["name"].startswith(("Via1", "Via2"))) for element in trial):
                anchor = node
                break
        if anchor is None:
            fail(f"{name}: every join point would trim wiring above Metal3")
        keep_nodes = keep_nodes | {anchor}
        anchors[name] = {"layer": anchor[0], "x": anchor[1], "y": anchor[2]}
    kept, removed, stops = eco_wires.prune(items, start_nodes, keep_nodes)
    left_on_pins = eco_wires.pin_nodes(kept, lost_boxes)
    if left_on_pins:
        fail(f"{name}: wiring is left on a pin that leaves the net, at {sorted(left_on_pins)[0]}")
    lengths = {}
    for element in removed:
        if element["kind"] == "segment":
            (x1, y1, _), (x2, y2, _) = element["ends"]
            lengths[element["layer"]] = lengths.get(element["layer"], 0) + abs(x1 - x2) + abs(y1 - y2)
        elif element["kind"] == "via":
            lengths[element["name"]] = lengths.get(element["name"], 0) + 1
    bad = [key for key in lengths if not key.startswith(("Metal1", "Metal2", "Metal3", "Via1", "Via2"))]
    if bad:
        fail(f"{name}: trimming would remove {bad}, outside Metal1 to Metal3")
    trims[name] = {"removed": lengths, "stops": sorted(stops)}
    if removed:
        eco_wires.encode(odb, block, net, eco_wires.to_paths(kept))

# REPORT
plan = {"spares": used, "taps": taps, "anchors": anchors, "trims": trims,
        "touched": touched, "created": {s: n.getName() for s, n in created.items()},
        "gates": {name: {"master": master, "spare": used[name], "pins": pins, "output": output}
                  for name, master, pins, output, near in gates},
        "moves": moves}
os.makedirs(OUT, exist_ok=True)
print("Spares")
for name, master, pins, output, near in gates:
    inst = block.findInst(used[name])
    x, y = inst.getLocation()
    print(f"  {name:12s} {used[name]:12s} {master:15s} ({x / 1000:.1f}, {y / 1000:.1f})")
print("Taps")
for signal, tap in taps.items():
    print(f"  {signal:12s} {tap['net']:40s} loads {tap['loads']} of {FANOUT_LIMIT}, {tap['distance_um']} um")
print("Trimmed")
for name, trim in trims.items():
    if trim["removed"]:
        print(f"  {name}: {trim['removed']}")

odb.write_db(block.getDataBase(), f"{OUT}/connect.odb")
odb.write_def(block, f"{OUT}/connect.def")
with open(f"{OUT}/plan.json", "w") as handle:
    json.dump(plan, handle, indent=1, default=str)
print("ECO CONNECT DONE")
