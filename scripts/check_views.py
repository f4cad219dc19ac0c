#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    print("FAIL klayout: the klayout module is missing (run with $PYTHON_EXE)")
    sys.exit(1)

DESIGN = "olingo_cse"
VIEW_SUFFIXES = [".gds", ".lef", ".v", ".sdc", "_slow.spef", "_fast.spef", "_slow.lib", "_fast.lib"]
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]
SUPPLY_LAYER = "TopMetal1"
PIN_SIDES = [
    ("west", ["rx_*", "jd_in_*"]),
    ("east", ["jd_out_*"]),
    ("north", ["s_axi_*", "irq", "subframe_strobe", "clk", "aclk", "rst_n", "aresetn"]),
    ("south", ["bist_*", "scan_*", "test_mode"]),
]
INTERFACES = [
    ("rx", ["rx_*"]),
    ("jd_in", ["jd_in_*"]),
    ("jd_out", ["jd_out_*"]),
    ("s_axi", ["s_axi_*"]),
    ("bist", ["bist_*"]),
    ("irq/subframe_strobe", ["irq", "subframe_strobe"]),
    ("scan/test", ["scan_*", "test_mode"]),
]
CLOCKS = ["clk", "aclk"]

# The reset budgets are max delays that ignore clock latency. The Liberty view's check values already have the
# latency taken off, so the two would differ by the whole clock latency, and the resets are not compared.
RESETS = ["rst_n", "aresetn"]

# A port slack of the Liberty view may differ from the netlist's by 2% of the clk period (0.163 ns), within which
# sign-off's record check takes two slacks for the same figure. write_timing_model approximates the port stage only.
# The input driver's delay is inside the check values and the parent adds it again, the clock-to-output tables are
# the port buffer's own at one input slew, and the latest clock-to-output serves hold as well. Each error is a
# fraction of one port-buffer delay (sg13g2_buf_1 into the 10 fF port load, about 0.19 ns at the slow corner).
TOLERANCE_OF_PERIOD = 0.02

# Bit-cell kit cells that the kit's SRAM layout holds empty, as does every other SRAM layout of the kit. Only the
# SRAM's CDL gives their content, so the chip must merge them from the SRAM's bit-cell kit. Any other empty or
# missing cell is a miss.
SRAM_GDS = "ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
EMPTY_KIT_CELLS = [
    "RM_IHPSG13_1P_BITKIT_16x2_CORNER",
    "RM_IHPSG13_1P_BITKIT_16x2_EDGE_TB",
    "RM_IHPSG13_1P_BITKIT_16x2_LE_con_corner",
    "RM_IHPSG13_1P_BITKIT_16x2_LE_con_edge_lr",
    "RM_IHPSG13_1P_BITKIT_16x2_LE_con_tap_lr",
    "RM_IHPSG13_1P_BITKIT_16x2_POWER_ramtap",
    "RM_IHPSG13_1P_BITKIT_16x2_TAP",
    "RM_IHPSG13_1P_BITKIT_16x2_TAP_LR",
]
SESSION_TIMEOUT = 900

results = []


class Unreadable(Exception):
    pass


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def first(items):
    return f", first {items[0]}" if items else ""


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# LEF
def read_lef(path):
    """The macro's outline, pins and obstructions, with every coordinate in database units."""
    lef = {"units": None, "macro": None, "size": None, "origin": (0, 0), "foreign": None, "pins": {}, "obs": {}}
    context = []
    pin = None
    layer = None
    number = 0

    def size(value):
        if lef["units"] is None:
            raise Unreadable(f"{path.name} line {number}: coordinates before UNITS")
        return round(float(value) * lef["units"])

    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#")[0].strip()
        words = line.rstrip(";").split()
        if not words:
            continue
        where = context[-1] if context else "top"
        if where == "top" and words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            pass
        elif where == "top" and line == "UNITS":
            context.append("units")
        elif where == "units" and len(words) == 3 and words[:2] == ["DATABASE", "MICRONS"]:
            lef["units"] = int(words[2])
        elif where == "units" and line == "END UNITS":
            context.pop()
        elif where == "top" and len(words) == 2 and words[0] == "MACRO":
            if lef["macro"] is not None:
                raise Unreadable(f"{path.name} line {number}: a second macro {words[1]}")
            lef["macro"] = words[1]
            context.append("macro")
        elif where == "top" and line == "END LIBRARY":
            pass
        elif where == "macro" and words[0] == "FOREIGN" and len(words) in (2, 4):
            lef["foreign"] = (words[1], size(words[2]) if len(words) == 4 else 0,
                              size(words[3]) if len(words) == 4 else 0)
        elif where == "macro" and words[0] in ("CLASS", "SYMMETRY", "SITE"):
            pass
        elif where == "macro" and len(words) == 4 and words[0] == "SIZE" and words[2] == "BY":
            lef["size"] = (size(words[1]), size(words[3]))
        elif where == "macro" and len(words) == 3 and words[0] == "ORIGIN":
            lef["origin"] = (size(words[1]), size(words[2]))
        elif where == "macro" and len(words) == 2 and words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            lef["pins"][words[1]] = pin
            context.append("pin")
        elif where == "pin" and len(words) == 2 and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif where == "pin" and len(words) == 2 and words[0] == "USE":
            pin["use"] = words[1]
        elif where == "pin" and len(words) == 2 and words[0] == "SHAPE":
            pass
        elif where == "pin" and line == "PORT":
            context.append("port")
        elif where in ("port", "obs") and len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif where in ("port", "obs") and words[0] == "RECT" and len(words) == 5:
            if layer is None:
                raise Unreadable(f"{path.name} line {number}: RECT before LAYER")
            x1, y1, x2, y2 = (size(value) for value in words[1:])
            box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if where == "port":
                pin["rects"].append((layer, box))
            else:
                lef["obs"].setdefault(layer, []).append(box)
        elif where in ("port", "obs") and line == "END":
            context.pop()
            layer = None
        elif where == "pin" and len(words) == 2 and words[0] == "END" and words[1] in lef["pins"]:
            context.pop()
        elif where == "macro" and line == "OBS":
            context.append("obs")
        elif where == "macro" and len(words) == 2 and words[0] == "END" and words[1] == lef["macro"]:
            context.pop()
        else:
            raise Unreadable(f"{path.name} line {number} unparsed: {line}")
    if context or lef["macro"] is None or lef["size"] is None:
        raise Unreadable(f"{path.name}: no complete MACRO with a SIZE")
    return lef


def read_spacing(path, units):
    """The smallest same-layer spacing of each metal in the technology LEF, in database units."""
    values = {}
    layer = None
    table = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#")[0].strip()
        if match := re.fullmatch(r"LAYER (\S+)", line):
            layer = match[1]
        elif line == f"END {layer}":
            layer = None
        elif layer in METALS and (table is not None or line.startswith("SPACINGTABLE")):
            table = (table or []) + line.rstrip(";").split()
            if not line.endswith(";"):
                continue
            if table[:2] != ["SPACINGTABLE", "PARALLELRUNLENGTH"] or "WIDTH" not in table:
                raise Unreadable(f"{path.name} line {number}: {layer} spacing table unparsed")
            lengths = table.index("WIDTH") - 2
            rows = [index for index, word in enumerate(table) if word == "WIDTH"]
            for row in rows:
                values.setdefault(layer, []).extend(table[row + 2:row + 2 + lengths])
            table = None
        elif layer in METALS and line.startswith("SPACING "):
            values.setdefault(layer, []).append(line.split()[1])
    missing = [name for name in METALS if name not in values]
    if missing:
        raise Unreadable(f"{path.name} gives no spacing for {missing}")
    return {name: min(round(float(value) * units) for value in found) for name, found in values.items()}


# LIBERTY
def read_liberty(path):
    """The cell's pins and buses: {bit: direction}, {bus: (from, to)}, and the pg_pin names."""
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S).replace("\\\n", " ")
    groups = []
    pins = {}
    buses = {}
    types = {}
    supplies = []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        if group := re.fullmatch(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line):
            groups.append([group[1], group[2], {}])
            if group[1] == "pg_pin":
                supplies.append(group[2])
        elif line == "}":
            if not groups:
                raise Unreadable(f"{path.name} line {number}: unbalanced brace")
            kind, name, attributes = groups.pop()
            parents = [(each[0], each[1]) for each in groups]
            in_cell = ("cell", DESIGN) in parents
            if kind == "type":
                types[name] = attributes
            elif kind == "pin" and in_cell:
                direction = attributes.get("direction")
                if direction is None and groups[-1][0] == "bus":
                    direction = groups[-1][2].get("direction")
                pins[name] = direction
            elif kind == "bus" and in_cell:
                bus_type = types.get(attributes.get("bus_type"))
                if bus_type is None:
                    raise Unreadable(f"{path.name}: bus {name} has no type")
                buses[name] = (int(bus_type["bit_from"]), int(bus_type["bit_to"]))
        elif simple := re.fullmatch(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;?', line):
            if groups:
                groups[-1][2][simple[1]] = simple[2]
        elif re.fullmatch(r'\w+\s*\(.*\)\s*;?', line):
            pass
        else:
            raise Unreadable(f"{path.name} line {number} unparsed: {line}")
    if groups:
        raise Unreadable(f"{path.name}: {len(groups)} groups left open")
    return pins, buses, supplies


# NETLIST
def read_netlist(path):
    """The top module's ports ({bit: direction}, {bus: (msb, lsb)}, declared order) and its instances per master."""
    ports = {}
    buses = {}
    order = []
    masters = {}
    modules = []
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
    with open(path) as stream:
        for line in stream:
            if module := re.match(r"\s*module\s+(\S+)\s*\(", line):
                modules.append(module[1])
            elif port := re.fullmatch(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;\s*", line):
                direction, msb, lsb, name = port.groups()
                order.append((direction, name, msb, lsb))
                if msb is None:
                    ports[name] = direction
                else:
                    buses[name] = (int(msb), int(lsb))
                    low, high = sorted((int(msb), int(lsb)))
                    for index in range(low, high + 1):
                        ports[f"{name}[{index}]"] = direction
            elif instance := re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line):
                if instance[1] not in keywords:
                    masters[instance[1]] = masters.get(instance[1], 0) + 1
    if modules != [DESIGN]:
        raise Unreadable(f"{path.name} holds the modules {modules}, not {DESIGN} alone")
    return ports, buses, order, masters


# LAYOUT
def read_layer_map(path):
    """{layer name: {purpose: (gds layer, datatype)}} from the kit's stream map."""
    layers = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 4 or line.startswith("#") or not words[2].isdigit():
            continue
        name, purposes, number, datatype = words
        key = (int(number), int(datatype))
        if name == "NAME":
            layers.setdefault(purposes.split("/")[0], {})["label"] = key
        elif name == "DIEAREA":
            layers.setdefault("DIEAREA", {})["boundary"] = key
        elif purposes.startswith("NET") or purposes == "VIA":
            layers.setdefault(name, {})["drawing"] = key
        elif purposes == "PIN,LEFPIN":
            layers.setdefault(name, {})["pin"] = key
        elif purposes == "FILL":
            layers.setdefault(name, {})["fill"] = key
    return layers


class Layout:
    def __init__(self, path, layer_map):
        self.layout = db.Layout()
        self.layout.read(str(path))
        self.top = self.layout.cell(DESIGN)
        self.map = layer_map
        if self.top is None:
            raise Unreadable(f"{path.name} has no cell {DESIGN}")

    def index(self, name, purpose):
        key = self.map.get(name, {}).get(purpose)
        if key is None:
            raise Unreadable(f"the layer map has no {purpose} purpose for {name}")
        return self.layout.find_layer(*key)

    def top_region(self, name, purpose, box=None):
        """Shapes of the top cell alone, the whole layer or those touching box."""
        index = self.index(name, purpose)
        if index is None:
            return db.Region()
        if box is None:
            return db.Region(self.top.shapes(index))
        shapes = self.top.begin_shapes_rec_touching(index, box)
        shapes.max_depth = 0
        return db.Region(shapes)

    def labels(self, name):
        index = self.index(name, "label")
        found = []
        if index is not None:
            for shape in self.top.shapes(index).each():
                if shape.is_text():
                    found.append((shape.text.string, shape.text.trans.disp))
        return found

    def metal_cover(self, name):
        """A superset of the layer's metal: the top cell's shapes, and each child's extent on the layer."""
        region = db.Region()
        indices = [self.index(name, purpose) for purpose in ("drawing", "pin", "fill")]
        for index in indices:
            if index is not None:
                region.insert(self.top.shapes(index))
        for instance in self.top.each_inst():
            cell = instance.cell
            for index in indices:
                if index is None:
                    continue
                extent = cell.bbox_per_layer(index)
                if extent.empty():
                    continue
                for trans in instance.cell_inst.each_cplx_trans():
                    region.insert(db.Polygon(extent).transformed(trans))
        return region

    def metal_exact(self, name, box):
        region = db.Region()
        for purpose in ("drawing", "pin", "fill"):
            index = self.index(name, purpose)
            if index is not None:
                region.insert(self.top.begin_shapes_rec_touching(index, box))
        return region


def lef_boxes(rects, layer=None):
    region = db.Region()
    for name, (x1, y1, x2, y2) in rects:
        if layer is None or name == layer:
            region.insert(db.Box(x1, y1, x2, y2))
    return region


def check_abstract(lef, layout, outline, spacing):
    # Outline
    dbu = layout.layout.dbu
    boundary = layout.top_region("DIEAREA", "boundary")
    boxes = [polygon.bbox() for polygon in boundary.each()]
    extent = layout.top.bbox()
    foreign = lef["foreign"]
    check("abstract outline", len(boxes) == 1 and boxes[0] == outline and boundary.is_box()
          and foreign == (DESIGN, 0, 0) and outline.contains(extent.p1) and outline.contains(extent.p2),
          f"LEF SIZE and ORIGIN give {outline.to_dtype(dbu)}, FOREIGN {foreign}, GDS boundary "
          f"{[str(box.to_dtype(dbu)) for box in boxes]}, GDS extent {extent.to_dtype(dbu)} um")

    # Signal pins on their labelled shapes
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    labelled = {}
    for layer in METALS:
        pin_shapes = layout.top_region(layer, "pin")
        for text, point in layout.labels(layer):
            spot = db.Region(db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))
            labelled.setdefault(text, {}).setdefault(layer, db.Region()).insert(pin_shapes.interacting(spot))
    wrong = []
    shape_count = 0
    for name, pin in sorted(signals.items()):
        if not pin["rects"]:
            wrong.append(f"{name} has no shape")
        for layer, (x1, y1, x2, y2) in pin["rects"]:
            shape_count += 1
            rect = db.Region(db.Box(x1, y1, x2, y2))
            metal = layout.top_region(layer, "drawing", db.Box(x1, y1, x2, y2))
            label = labelled.get(name, {}).get(layer, db.Region())
            if not (rect - metal).is_empty():
                wrong.append(f"{name} on {layer} off the drawn metal")
            elif not (rect - label).is_empty():
                wrong.append(f"{name} on {layer} off a pin shape labelled {name}")
    unknown = sorted(set(labelled) - set(lef["pins"]))
    check("abstract signal pins on the layout", not wrong and not unknown,
          f"{len(signals)} pins, {shape_count} shapes, {len(wrong)} off their labelled GDS pin shape{first(wrong)}, "
          f"{len(unknown)} GDS labels with no LEF pin{first(unknown)}")

    # Supply pins over the straps
    straps = layout.top_region(SUPPLY_LAYER, "pin")
    strap_metal = layout.top_region(SUPPLY_LAYER, "drawing")
    wrong = []
    uses = sorted(pin["use"] for pin in supplies.values())
    for name, pin in sorted(supplies.items()):
        region = lef_boxes(pin["rects"])
        layers = sorted({layer for layer, _ in pin["rects"]})
        if layers != [SUPPLY_LAYER]:
            wrong.append(f"{name} on {layers}")
        elif not (region - straps).is_empty() or not (region - strap_metal).is_empty():
            wrong.append(f"{name} off the GDS {SUPPLY_LAYER} straps")
        elif labelled.get(name, {}).get(SUPPLY_LAYER, db.Region()).is_empty():
            wrong.append(f"no {SUPPLY_LAYER} strap labelled {name}")
        elif not (labelled[name][SUPPLY_LAYER] - region).is_empty():
            wrong.append(f"a strap labelled {name} is not a {name} pin")
    all_supply = lef_boxes([rect for pin in supplies.values() for rect in pin["rects"]])
    uncovered = straps - all_supply
    counts = ", ".join(f"{name} {len(pin['rects'])} rects" for name, pin in sorted(supplies.items()))
    check("abstract supply pins", not wrong and uses == ["GROUND", "POWER"] and uncovered.is_empty(),
          f"{counts} on {SUPPLY_LAYER}, uses {uses}, {uncovered.count()} GDS strap pin shapes not in the LEF, "
          f"{len(wrong)} wrong{first(wrong)}")

    # Obstructions over the outline
    pin_rects = [rect for pin in lef["pins"].values() for rect in pin["rects"]]
    clearances = {}
    obstructions = {}
    figures = []
    wrong = []
    for layer in METALS:
        clearance = db.Region()
        for name, (x1, y1, x2, y2) in pin_rects:
            if name == layer:
                clearance.insert(db.Box(x1, y1, x2, y2).enlarged(spacing[layer], spacing[layer]))
        obs = lef_boxes([(layer, box) for box in lef["obs"].get(layer, [])])
        clearances[layer] = clearance
        obstructions[layer] = obs
        uncovered = db.Region(outline) - obs - clearance
        figures.append(f"{layer} {uncovered.area() * dbu ** 2:.3f}")
        if not uncovered.is_empty():
            wrong.append(f"{layer} open at {uncovered.bbox().to_dtype(dbu)}")
        close = obs & clearance
        if not close.is_empty():
            wrong.append(f"{layer} OBS within {spacing[layer] * dbu:g} um of a pin at {close.bbox().to_dtype(dbu)}")
        outside = obs - db.Region(outline)
        if not outside.is_empty():
            wrong.append(f"{layer} OBS off the outline at {outside.bbox().to_dtype(dbu)}")
    check("abstract cover", not wrong,
          f"outline not under OBS or pin clearance (um2): {', '.join(figures)}{first(wrong)}")

    # Signal pins open from the outline
    closed = []
    for name, pin in sorted(signals.items()):
        for layer, (x1, y1, x2, y2) in pin["rects"]:
            box = db.Box(x1, y1, x2, y2)
            on_edge = outline.contains(box.p1) and outline.contains(box.p2) and (
                x1 == outline.left or x2 == outline.right or y1 == outline.bottom or y2 == outline.top)
            if not on_edge:
                closed.append(f"{name} on {layer} off the outline edge")
            elif layer not in METALS:
                closed.append(f"{name} on {layer}, not a routing metal of the abstract")
            else:
                gap = spacing[layer]
                if not obstructions[layer].overlapping(db.Region(box.enlarged(gap, gap))).is_empty():
                    closed.append(f"{name} on {layer} with OBS within {gap * dbu:g} um")
    check("abstract pin access", not closed,
          f"{len(signals) - len({each.split()[0] for each in closed})} of {len(signals)} signal pins reach the "
          f"outline edge clear of OBS{first(closed)}")

    # Layout metal under the abstract
    # Metal in a pin's clearance is the pin's own wire as long as it touches the pin, and the parent cannot
    # reach it without breaking spacing to the pin.
    figures = []
    missing = []
    for layer in METALS:
        pins = lef_boxes(pin_rects, layer)
        cover = pins + obstructions[layer]
        left = layout.metal_cover(layer) - cover
        if not left.is_empty():
            left = layout.metal_exact(layer, left.bbox()) - cover
        left = left.merged()
        left -= left.interacting(pins) & clearances[layer]
        area = left.area() * dbu ** 2
        figures.append(f"{layer} {area:.3f}")
        if not left.is_empty():
            missing.append(f"{layer} at {left.bbox().to_dtype(dbu)}")
    check("abstract obstructions", not missing,
          f"layout metal outside the LEF pins, their own wire and OBS (um2): {', '.join(figures)}{first(missing)}")

    # Chip layers
    shapes = []
    for info in layout.layout.layer_infos():
        for name in CHIP_LAYERS:
            if info.layer == layout.map.get(name, {}).get("drawing", (None,))[0]:
                count = db.Region(layout.top.begin_shapes_rec(layout.layout.layer(info))).count()
                if count:
                    shapes.append(f"{count} on GDS {info.layer}/{info.datatype} ({name})")
    lef_layers = sorted({layer for pin in lef["pins"].values() for layer, _ in pin["rects"]} | set(lef["obs"]))
    used = [layer for layer in lef_layers if layer in CHIP_LAYERS]
    check("nothing on TopVia2 or TopMetal2", not shapes and not used,
          f"GDS shapes {shapes or 'none'}, LEF layers {lef_layers}")


def pin_side(rects, outline):
    box = lef_boxes(rects).bbox()
    sides = []
    if box.left == outline.left:
        sides.append("west")
    if box.right == outline.right:
        sides.append("east")
    if box.bottom == outline.bottom:
        sides.append("south")
    if box.top == outline.top:
        sides.append("north")
    return sides[0] if len(sides) == 1 else "+".join(sides) or "no edge"


def check_sides(lef, outline):
    counts = {}
    wrong = []
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        expected = [side for side, patterns in PIN_SIDES if matches(name, patterns)]
        side = pin_side(pin["rects"], outline) if pin["rects"] else "no shape"
        counts[side] = counts.get(side, 0) + 1
        if len(expected) != 1:
            wrong.append(f"{name} matches {len(expected)} rules")
        elif side != expected[0]:
            wrong.append(f"{name} on {side}, specification {expected[0]}")
    check("pin sides", not wrong,
          f"{', '.join(f'{side} {count}' for side, count in sorted(counts.items()))}, {len(wrong)} wrong{first(wrong)}")


def check_names(lef, liberty, netlist):
    netlist_ports, netlist_buses = netlist[0], netlist[1]
    lef_ports = {name: pin["direction"].lower() for name, pin in lef["pins"].items()
                 if pin["use"] not in ("POWER", "GROUND") and pin["direction"]}
    undirected = [f"{name} has no direction in the LEF" for name, pin in lef["pins"].items() if not pin["direction"]]
    lef_supplies = sorted(name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    views = [("LEF", lef_ports), ("netlist", netlist_ports)]
    views += [(f"{corner} Liberty", pins) for corner, (pins, _, _) in liberty.items()]
    differences = list(undirected)
    for label, ports in views[1:]:
        for name in sorted(set(lef_ports) | set(ports) - set(lef_supplies)):
            if lef_ports.get(name) != ports.get(name):
                differences.append(f"{name} {lef_ports.get(name)} in the LEF, {ports.get(name)} in the {label}")
    for corner, (pins, buses, supplies) in liberty.items():
        if buses != netlist_buses:
            changed = sorted(set(buses.items()) ^ set(netlist_buses.items()))
            differences.append(f"{corner} Liberty bus ranges differ from the netlist's: {changed[:2]}")
    check("port names", not differences,
          f"{len(lef_ports)} signal bits and {len(netlist_buses)} buses in the LEF, netlist and both Liberty views, "
          f"{len(differences)} differences{first(differences)}")

    # The supplies are LEF pins of their own use, and no other view may make them a signal port.
    signal_supplies = [f"{name} in the {label}" for label, ports in views for name in lef_supplies if name in ports]
    pg_pins = {corner: supplies for corner, (_, _, supplies) in liberty.items()}
    check("supply ports", len(lef_supplies) == 2 and not signal_supplies,
          f"LEF supplies {lef_supplies}, Liberty pg_pins {pg_pins}, "
          f"{len(signal_supplies)} declared as signal ports{first(signal_supplies)}")


def check_cells(layout, masters):
    cells = [cell for cell in layout.layout.each_cell() if cell.cell_index() != layout.top.cell_index()]
    empty = sorted(cell.name for cell in cells if cell.is_empty() and not cell.is_ghost_cell())
    ghosts = sorted(cell.name for cell in cells if cell.is_ghost_cell())
    placed = {}
    for instance in layout.top.each_inst():
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.cell_inst.size()
    wrong = []
    for master, count in sorted(masters.items()):
        cell = layout.layout.cell(master)
        if cell is None or cell.is_ghost_cell():
            wrong.append(f"{master} has no layout")
        elif cell.bbox().empty():
            wrong.append(f"{master} has an empty layout")
        elif placed.get(master, 0) != count:
            wrong.append(f"{master} placed {placed.get(master, 0)} times for {count} instances")
    unlisted = [name for name in empty if name not in EMPTY_KIT_CELLS]
    kit = db.Layout()
    kit.read(str(Path(os.environ["PDK_ROOT"]) / SRAM_GDS))
    kit_full = [name for name in empty if name in EMPTY_KIT_CELLS
                and (kit.cell(name) is None or not kit.cell(name).is_empty())]
    check("GDS cells", not wrong and not ghosts and not unlisted and not kit_full,
          f"{len(masters)} netlist masters, {sum(masters.values())} instances, {len(wrong)} without a layout or "
          f"count{first(wrong)}, {len(ghosts)} referenced but missing{first(ghosts)}, {len(empty)} empty: "
          f"{', '.join(empty) or 'none'} (expected empty from $PDK_ROOT/{SRAM_GDS}; {len(unlisted)} not on the "
          f"list{first(unlisted)}, {len(kit_full)} that the kit holds drawn{first(kit_full)})")


# OPENROAD SESSIONS
def session(mode, corner, views, work, libraries):
    environment = dict(os.environ, VIEWS_DIR=str(views), CHECK_WORK=str(work), CHECK_MODE=mode,
                       CHECK_CORNER=corner, CHECK_LIBS=libraries)
    log = work / f"{mode}_{corner}.log"
    command = ["openroad", "-no_init", "-exit", "-threads", "2", "scripts/check_views_timing.tcl"]
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=SESSION_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"the {mode} session at the {corner} corner ran over {SESSION_TIMEOUT} s")
    log.write_text(run.stdout + run.stderr)
    lines = (run.stdout + run.stderr).splitlines()
    if run.returncode != 0 or any(line.startswith(("[ERROR", "Error")) for line in lines):
        errors = [line for line in lines if "ERROR" in line or line.startswith("Error")]
        raise Unreadable(f"the {mode} session at the {corner} corner failed (exit {run.returncode}): "
                         f"{errors[-1] if errors else lines[-1] if lines else 'no output'}, see {log}")
    phases = {}
    phase = "setup"
    for line in lines:
        if line.startswith("CHECK phase "):
            phase = line.split()[2]
        elif line.startswith("[WARNING"):
            phases.setdefault(phase, []).append(line)
    return [line[6:] for line in lines if line.startswith("CHECK ")], phases


def read_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 3:
            raise Unreadable(f"{path.name} unparsed: {line}")
        slacks[words[0]] = tuple(word if word in ("INF", "constant") else float(word) for word in words[1:])
    return slacks


def compare_timing(corner, netlist, liberty, period):
    tolerance = TOLERANCE_OF_PERIOD * period
    resets = [f"{name} setup {liberty[name][0]} view, {netlist[name][0]} netlist" for name in RESETS
              if name in liberty and name in netlist]
    for name in CLOCKS + RESETS:
        netlist.pop(name, None)
        liberty.pop(name, None)
    if set(netlist) != set(liberty):
        check(f"timing {corner} ports", False, f"ports differ: {sorted(set(netlist) ^ set(liberty))[:4]}")
        return
    # A constant port is constant in both models, or constant in one and without a path in the other.
    constant = sorted(name for name in netlist if "constant" in netlist[name] + liberty[name]
                      and set(netlist[name] + liberty[name]) <= {"constant", "INF"})
    for label, patterns in INTERFACES:
        ports = [name for name in netlist if matches(name, patterns) and name not in constant]
        figures = []
        wrong = []
        for index, kind in enumerate(("setup", "hold")):
            differences = []
            for name in ports:
                view, layout = liberty[name][index], netlist[name][index]
                if view == "INF" and layout == "INF":
                    continue
                if {view, layout} & {"INF", "constant"}:
                    wrong.append(f"{name} {kind} timed in one model only ({view} view, {layout} netlist)")
                    continue
                differences.append((view - layout, name, view, layout))
            if not differences:
                wrong.append(f"no {kind} path")
                continue
            low, high = min(differences), max(differences)
            worst = max(differences, key=lambda each: abs(each[0]))
            figures.append(f"{kind} {len(differences)} ports, view - netlist {low[0]:+.3f} to {high[0]:+.3f} ns "
                           f"(worst {worst[1]}, {worst[2]:.3f} against {worst[3]:.3f})")
            wrong += [f"{name} {kind} {difference:+.3f} ns" for difference, name, _, _ in differences
                      if abs(difference) > tolerance]
        check(f"timing {corner} {label}", not wrong,
              f"{'; '.join(figures)}; tolerance {tolerance:.3f} ns, {len(wrong)} beyond{first(wrong)}")
    untimed = sorted(name for name in netlist if netlist[name] == ("INF", "INF") and liberty[name] == ("INF", "INF"))
    print(f"note timing {corner}: not compared: clocks {CLOCKS}, resets ({'; '.join(resets)}), "
          f"constants {constant}, {len(untimed)} ports without a path in either model{first(untimed)}")


def write_parent(order, path):
    lines = [f"module {DESIGN}_parent ({', '.join(name for _, name, _, _ in order)});"]
    for direction, name, msb, lsb in order:
        lines.append(f"  {direction} {f'[{msb}:{lsb}] ' if msb is not None else ''}{name};")
    lines.append(f"  {DESIGN} u_cse ({', '.join(f'.{name}({name})' for _, name, _, _ in order)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def check_sessions(views, work, order):
    write_parent(order, work / "parent.v")
    libraries = {corner: os.environ[f"KIT_{corner.upper()}_LIBS"] for corner in ("slow", "fast")}

    # View constraints on the view netlist
    lines, warnings = session("sdc", "slow", views, work, libraries["slow"])
    found = [line for line in lines if line.startswith("sdc ")]
    unmatched = warnings.get("setup", []) + warnings.get("sdc", [])
    check("view SDC on the view netlist", bool(found) and not unmatched,
          f"{found[0] if found else 'not read'}, {len(unmatched)} warnings{first(unmatched)}")

    for corner in ("slow", "fast"):
        lines, warnings = session("netlist", corner, views, work, libraries[corner])
        spef = [line for line in lines if line.startswith("spef ")]
        loaded = [line.split()[1] for line in lines if line.startswith("unannotated ")]
        counts = re.match(r"spef (\d+) nets, (\d+) loaded unannotated, (\d+) partial", spef[0]) if spef else None
        unmatched = warnings.get("spef", [])
        check(f"{corner} SPEF on the view netlist",
              counts is not None and counts[2] == "0" and counts[3] == "0" and not unmatched,
              f"{spef[0][5:] if spef else 'not read'}, {len(unmatched)} warnings{first(unmatched + loaded)}")
        parent = warnings.get("setup", []) + warnings.get("constraints", [])
        lines, view_warnings = session("liberty", corner, views, work, libraries[corner])
        parent += [line for phase in view_warnings.values() for line in phase]
        periods = [float(line.split()[2]) for line in lines if line.startswith("period clk ")]
        if parent or not periods:
            check(f"timing {corner} sessions", False,
                  f"{len(parent)} warnings{first(parent)}, clk period {periods or 'not read'}")
            continue
        compare_timing(corner, read_slacks(work / f"slack_netlist_{corner}.txt"),
                       read_slacks(work / f"slack_liberty_{corner}.txt"), periods[0])


def check_views(files, views, work):
    lef = read_lef(files[".lef"])
    liberty = {corner: read_liberty(files[f"_{corner}.lib"]) for corner in ("slow", "fast")}
    netlist = read_netlist(files[".v"])
    layout = Layout(files[".gds"], read_layer_map(Path(os.environ["PLATFORM_DIR"]) / "sg13g2.map"))
    if lef["units"] != round(1 / layout.layout.dbu):
        raise Unreadable(f"the LEF has {lef['units']} units per um, the GDS {round(1 / layout.layout.dbu)}")
    width, height = lef["size"]
    x, y = lef["origin"]
    outline = db.Box(-x, -y, width - x, height - y)

    check_abstract(lef, layout, outline, read_spacing(Path(os.environ["TECH_LEF"]), lef["units"]))
    check_sides(lef, outline)
    check_names(lef, liberty, netlist)
    check_cells(layout, netlist[3])
    check_sessions(views, work, netlist[2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="?", default="build/views")
    parser.add_argument("--work", default="build/checks/views")
    parser.add_argument("--lef-sha256", help="checksum file of the LEF that this release must keep")
    args = parser.parse_args()
    start = time.time()
    views = Path(args.views)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Inputs
    files = {suffix: views / f"{DESIGN}{suffix}" for suffix in VIEW_SUFFIXES}
    missing = [str(path) for path in files.values() if not path.is_file() or path.stat().st_size == 0]
    check("view files", not missing, f"{len(files) - len(missing)} of {len(files)} in {views}{first(missing)}")
    names = ["PLATFORM_DIR", "PDK_ROOT", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "KIT_SLOW_LIBS", "KIT_FAST_LIBS"]
    unset = [name for name in names if not os.environ.get(name)]
    check("flow settings", not unset, f"missing {unset} (run through make check-views)" if unset else "all set")
    if not missing and not unset:
        try:
            check_views(files, views, work)
        except (Unreadable, OSError, RuntimeError, ValueError, KeyError, IndexError) as error:
            check("views readable", False, str(error))

    # Drop-in: the chip keeps the abstract of the release that it was laid out with.
    if args.lef_sha256:
        kept = Path(args.lef_sha256)
        expected = kept.read_text().split()[0] if kept.is_file() else ""
        actual = hashlib.sha256(files[".lef"].read_bytes()).hexdigest() if files[".lef"].is_file() else ""
        check("LEF kept", bool(expected) and actual == expected,
              f"equals {kept.name}" if actual == expected and expected else
              f"LEF {actual[:16] or 'missing'} differs from {kept.name} ({expected[:16] or 'unreadable'})")

    failed = results.count(False)
    print(f"check-views: {len(results)} items, {failed} failed, {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
