#!/usr/bin/env python3
# With --odb it runs in OpenROAD's Python, for its odb module:
#   openroad -python -no_init -exit scripts/integration_tables.py VIEWS/olingo_cse.lef --odb FINAL.odb -o OUT.rst
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

EDGES = ["north", "south", "east", "west"]
SUPPLY_USES = {"POWER", "GROUND"}
PIN_NAME = re.compile(r"([A-Za-z_]\w*)(?:\[(\d+)\])?")


def fail(message):
    print(f"integration_tables: {message}", file=sys.stderr)
    sys.exit(1)


def um(value):
    value = round(value, 3)
    text = f"{value:.2f}"
    return text if abs(float(text) - value) < 1e-9 else f"{value:.3f}"


def span_text(values):
    values = sorted(set(round(value, 3) for value in values))
    if not values:
        return ""
    if len(values) == 1:
        return um(values[0])
    return f"{um(values[0])} to {um(values[-1])}"


# LEF
def read_lef(path):
    if not path.is_file():
        fail(f"{path} is missing")
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        where = f"{path.name} line {number}"
        if not words:
            continue
        if pin is None:
            if words[0] == "MACRO":
                if macro is not None:
                    fail(f"{where}: a second macro ({words[1]}); the abstract must hold one")
                macro = words[1]
            elif words[0] == "SIZE" and macro is not None:
                if not re.fullmatch(r"SIZE (\S+) BY (\S+) ;", " ".join(words)):
                    fail(f"{where}: unparsed SIZE: {line.strip()}")
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                if len(words) != 2 or macro is None:
                    fail(f"{where}: unparsed pin: {line.strip()}")
                if words[1] in pins:
                    fail(f"{where}: pin {words[1]} appears twice")
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                layer = None
            continue
        if words == ["END", pin["name"]]:
            pins[pin["name"]] = pin
            pin = None
        elif re.fullmatch(r"DIRECTION \w+ ;", " ".join(words)):
            pin["direction"] = words[1]
        elif re.fullmatch(r"USE \w+ ;", " ".join(words)):
            pin["use"] = words[1]
        elif re.fullmatch(r"SHAPE \w+ ;", " ".join(words)) or words in (["PORT"], ["END"]):
            pass
        elif re.fullmatch(r"ANTENNA(MODEL OXIDE1|[A-Z]+AREA [\d.]+( LAYER \S+)?) ;", " ".join(words)):
            pass
        elif re.fullmatch(r"LAYER \S+ ;", " ".join(words)):
            layer = words[1]
        elif words[0] == "RECT" and layer is not None and len(words) == 6 and words[5] == ";":
            try:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
            except ValueError:
                fail(f"{where}: unparsed RECT in pin {pin['name']}: {line.strip()}")
            pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        else:
            fail(f"{where}: unparsed line in pin {pin['name']}: {line.strip()}")
    if pin is not None:
        fail(f"{path.name}: pin {pin['name']} has no END")
    if macro is None or size is None:
        fail(f"{path.name} has no macro with a SIZE")
    if not pins:
        fail(f"{path.name} has no pins")
    for pin in pins.values():
        if pin["use"] is None or pin["direction"] is None or not pin["shapes"]:
            fail(f"pin {pin['name']} lacks a USE, a DIRECTION or a shape")
    return macro, size, pins


# SIGNAL PINS
def edge_of(name, shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    touches = [edge for edge, hit in [("west", x0 == 0.0), ("east", x1 == width),
                                      ("south", y0 == 0.0), ("north", y1 == height)] if hit]
    if len(touches) != 1:
        fail(f"pin {name} at ({um(x0)}, {um(y0)}) lies on {len(touches)} edges, not one")
    edge = touches[0]
    if edge in ("north", "south"):
        return edge, (x0 + x1) / 2, x1 - x0, y1 - y0
    return edge, (y0 + y1) / 2, y1 - y0, x1 - x0


def signal_rows(pins, size):
    placed = []
    for pin in pins.values():
        if pin["use"] in SUPPLY_USES:
            continue
        match = PIN_NAME.fullmatch(pin["name"])
        if match is None:
            fail(f"pin name {pin['name']} is neither a scalar nor a bus bit")
        if len(pin["shapes"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes; the tables take one")
        edge, position, width, depth = edge_of(pin["name"], pin["shapes"][0], size)
        bit = None if match[2] is None else int(match[2])
        placed.append({"base": match[1], "bit": bit, "edge": edge, "position": position,
                       "width": width, "depth": depth, "layer": pin["shapes"][0][0]})

    kinds = defaultdict(set)
    for pin in placed:
        kinds[pin["base"]].add(pin["bit"] is None)
    for base, kind in kinds.items():
        if len(kind) > 1:
            fail(f"{base} is both a scalar pin and a bus")

    rows = {edge: [] for edge in EDGES}
    for edge in EDGES:
        on_edge = sorted((pin for pin in placed if pin["edge"] == edge), key=lambda pin: pin["position"])
        gaps = {}
        for index, pin in enumerate(on_edge):
            neighbours = []
            if index > 0:
                neighbours.append(pin["position"] - on_edge[index - 1]["position"])
            if index + 1 < len(on_edge):
                neighbours.append(on_edge[index + 1]["position"] - pin["position"])
            gaps[id(pin)] = neighbours
            pin["order"] = index

        groups = defaultdict(list)
        for pin in on_edge:
            groups[pin["base"]].append(pin)
        for base, members in groups.items():
            orders = sorted(pin["order"] for pin in members)
            contiguous = orders[-1] - orders[0] + 1 == len(orders)
            if members[0]["bit"] is None:
                label, first, last = base, members[0], members[0]
                pitches = gaps[id(members[0])]
            else:
                members.sort(key=lambda pin: pin["bit"])
                first, last = members[0], members[-1]
                label = f"{base}[{last['bit']}:{first['bit']}]"
                if last["bit"] - first["bit"] + 1 != len(members):
                    label += f" ({len(members)} bits)"
                positions = sorted(pin["position"] for pin in members)
                pitches = [b - a for a, b in zip(positions, positions[1:])]
            rows[edge].append({
                "label": label,
                "bits": len(members),
                "layer": ", ".join(sorted({pin["layer"] for pin in members})),
                "width": span_text(pin["width"] for pin in members),
                "depth": span_text(pin["depth"] for pin in members),
                "pitch": span_text(pitches),
                "from": um(first["position"]),
                "to": um(last["position"]),
                "start": orders[0],
                "contiguous": contiguous,
            })
        rows[edge].sort(key=lambda row: row["start"])
    return rows, len(placed)


# SUPPLY STRAPS
def strap_rows(pins):
    supplies = [pin for pin in pins.values() if pin["use"] in SUPPLY_USES]
    if not {pin["use"] for pin in supplies} >= SUPPLY_USES:
        fail("the abstract has no power or no ground pin")
    rows = []
    notes = []
    centres = []
    for pin in sorted(supplies, key=lambda pin: pin["use"] != "POWER"):
        layers = {shape[0] for shape in pin["shapes"]}
        if len(layers) != 1:
            fail(f"supply pin {pin['name']} has shapes on {len(layers)} layers ({', '.join(sorted(layers))})")
        vertical = [x1 - x0 < y1 - y0 for _, x0, y0, x1, y1 in pin["shapes"]]
        if len(set(vertical)) != 1:
            fail(f"supply pin {pin['name']} mixes vertical and horizontal shapes")
        if vertical[0]:
            straps = sorted(((x0 + x1) / 2, x1 - x0, y0, y1) for _, x0, y0, x1, y1 in pin["shapes"])
        else:
            straps = sorted(((y0 + y1) / 2, y1 - y0, x0, x1) for _, x0, y0, x1, y1 in pin["shapes"])
        axis, along = ("x", "y") if vertical[0] else ("y", "x")
        centres += [(centre, pin["name"]) for centre, *_ in straps]

        steps = [round(b[0] - a[0], 3) for a, b in zip(straps, straps[1:])]
        if len(straps) == 1:
            pitch, lines = "", f"{axis} = {um(straps[0][0])}"
        elif len(set(steps)) == 1:
            pitch = um(steps[0])
            lines = f"{axis} = {um(straps[0][0])} + {pitch} k, k = 0 to {len(straps) - 1}"
        else:
            pitch = span_text(steps)
            lines = f"{axis} = " + ", ".join(um(strap[0]) for strap in straps)
        start = max(strap[2] for strap in straps)
        end = min(strap[3] for strap in straps)
        if start >= end:
            fail(f"the {pin['name']} straps share no common span along {along}")
        rows.append({
            "net": pin["name"], "layer": layers.pop(), "direction": "vertical" if vertical[0] else "horizontal",
            "width": span_text(strap[1] for strap in straps), "pitch": pitch, "count": str(len(straps)),
            "lines": lines, "span": f"{along} = {um(start)} to {um(end)}",
        })
        longer = defaultdict(list)
        for centre, _, low, high in straps:
            if (round(low, 3), round(high, 3)) != (round(start, 3), round(end, 3)):
                longer[(low, high)].append(centre)
        for (low, high), group in sorted(longer.items()):
            notes.append(f"{len(group)} {pin['name']} straps ({axis} = {um(min(group))} to {um(max(group))}) "
                         f"run from {along} = {um(low)} to {um(high)} um.")

    centres.sort()
    nets = [name for _, name in centres]
    if all(a != b for a, b in zip(nets, nets[1:])):
        spacing = span_text(b[0] - a[0] for a, b in zip(centres, centres[1:]))
        notes.append(f"The nets alternate, {spacing} um apart centre to centre.")
    return rows, notes


# DATABASE CROSS-CHECK
def check_database(path, size, pins):
    try:
        import odb
    except ImportError:
        fail("--odb needs OpenROAD's odb module: run the script with openroad -python")
    if not path.is_file():
        fail(f"{path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    if database.getChip() is None or database.getChip().getBlock() is None:
        fail(f"{path} holds no design")
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    if (round(die.dx() / scale, 3), round(die.dy() / scale, 3)) != (round(size[0], 3), round(size[1], 3)):
        fail(f"the database's die is {um(die.dx() / scale)} x {um(die.dy() / scale)} um, "
             f"the abstract's {um(size[0])} x {um(size[1])} um")

    names = set()
    for term in block.getBTerms():
        name = term.getName()
        names.add(name)
        if name not in pins:
            fail(f"port {name} of the database is not a pin of the abstract")
        shapes = sorted((box.getTechLayer().getName(), round(box.xMin() / scale, 3), round(box.yMin() / scale, 3),
                         round(box.xMax() / scale, 3), round(box.yMax() / scale, 3))
                        for bpin in term.getBPins() for box in bpin.getBoxes())
        lef_shapes = sorted((layer, *(round(value, 3) for value in box)) for layer, *box in pins[name]["shapes"])
        if shapes != lef_shapes:
            only_database = sorted(set(shapes) - set(lef_shapes))
            only_abstract = sorted(set(lef_shapes) - set(shapes))
            fail(f"pin {name} differs: {len(shapes)} shapes in the database, {len(lef_shapes)} in the abstract, "
                 f"database only {only_database[:1]}, abstract only {only_abstract[:1]}")
    extra = sorted(set(pins) - names)
    if extra:
        fail(f"{len(extra)} pins of the abstract are not ports of the database, first {extra[0]}")


# OUTPUT
def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}".rstrip())
    return lines + [""]


parser = argparse.ArgumentParser(description="RST tables of the block's pins and supply straps")
parser.add_argument("lef", nargs="?", default="build/views/olingo_cse.lef")
parser.add_argument("--odb", help="final database whose ports must match the abstract")
parser.add_argument("--run", help="run name for the header comment, such as R10")
parser.add_argument("-o", "--output", help="file to write (default: standard output)")
args = parser.parse_args()

lef = Path(args.lef)
macro, size, pins = read_lef(lef)
if args.odb:
    check_database(Path(args.odb), size, pins)
rows, signal_count = signal_rows(pins, size)
straps, strap_notes = strap_rows(pins)

sources = lef.name + (f" and {Path(args.odb).name}" if args.odb else "") + (f" of run {args.run}" if args.run else "")
out = [f".. generated by scripts/integration_tables.py from {sources}", ""]

out += [".. pins by edge", ""]
header = ["pins", "count", "layer", "width (um)", "depth (um)", "pitch (um)", "from (um)", "to (um)"]
for edge in EDGES:
    if not rows[edge]:
        continue
    line, axis = {"north": (f"y = {um(size[1])}", "x"), "south": ("y = 0", "x"),
                  "east": (f"x = {um(size[0])}", "y"), "west": ("x = 0", "y")}[edge]
    title = f"{edge.capitalize()} edge, {line} um, positions in {axis}"
    out += list_table(title, header, [[f"``{row['label']}``", row["bits"], row["layer"], row["width"], row["depth"],
                                       row["pitch"], row["from"], row["to"]] for row in rows[edge]])
    split = [row["label"] for row in rows[edge] if not row["contiguous"]]
    if split:
        out += [f"On the {edge} edge, the pins of {', '.join(f'``{name}``' for name in split)} are interleaved "
                "with other pins.", ""]
out += [f"{signal_count} signal pins of {macro}, {um(size[0])} x {um(size[1])} um.", ""]

out += [".. supply straps", ""]
out += list_table("Supply straps", ["net", "layer", "direction", "width (um)", "pitch (um)", "count",
                                    "centre lines (um)", "common span (um)"],
                  [[f"``{row['net']}``", row["layer"], row["direction"], row["width"], row["pitch"], row["count"],
                    row["lines"], row["span"]] for row in straps])
for note in strap_notes:
    out += [note, ""]
out += [".. end of generated tables"]

text = "\n".join(str(line) for line in out) + "\n"
if args.output:
    Path(args.output).write_text(text)
else:
    sys.stdout.write(text)
