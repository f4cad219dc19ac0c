#!/usr/bin/env python3
import sys
from pathlib import Path

import odb
import utl

DIODE = "sg13g2_antennanp"

# A protected input carries 1.0 um2 of diffusion, not the diode's 2.0154. Under the technology LEF's rule a chip
# router then allows a cumulative ratio of 3,200 + (1.0 - 0.16) x 20,000 = 20,000, which is the kit deck's limit
# for a net with a diode; the diode's own figure would let the router go past the deck.
PROTECTED_DIFF_AREA = 1.0

# The Python binding cannot hand back a patch's rectangle (dbWireDecoder.getRect takes output references), so the
# corners are read from the wire's raw stream: the RECT opcode holds the first delta and three operands follow.
RAW_OPCODE_MASK = 0x1F
RAW_RECT = 14
RAW_OPERAND = 11


class Unusable(Exception):
    pass


def first(items):
    return f" (first {items[0]})" if items else ""


def largest(entries):
    """A cell may give the same gate under several layers, so a pin's figure is the largest entry."""
    return max(area for area, _ in entries) if entries else None


# WIRE AREAS
# The figures are gross sums of the net's shapes in um2: path segments with their end extensions, every via's
# rectangles, patches, and the block pin's own shape. Overlaps count twice, so a figure can only overstate the
# metal that collects charge inside the block.
def raw_patches(wire):
    patches = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & RAW_OPCODE_MASK != RAW_RECT:
            continue
        if any(wire.getOpcode(index + step) & RAW_OPCODE_MASK != RAW_OPERAND for step in (1, 2, 3)):
            raise Unusable(f"net {wire.getNet().getName()}: a patch at {index} is not followed by three operands")
        x1, y1, x2, y2 = (wire.getData(index + step) for step in range(4))
        patches.append(abs(x2 - x1) * abs(y2 - y1))
    return patches


def wire_areas(net, bterm):
    areas = {}

    def add(layer, area):
        areas[layer.getName()] = areas.get(layer.getName(), 0) + area

    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            add(box.getTechLayer(), box.getDX() * box.getDY())
    wire = net.getWire()
    if wire is None:
        return areas

    # Segments and vias
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() if item.getType() == item.TECH_VIA else item.getVia()
                for box in via.getBoxes():
                    add(box.getTechLayer(), box.getDX() * box.getDY())
            elif item.isSegment():
                add(item.getTechLayer(), item.getDX() * item.getDY())
            else:
                raise Unusable(f"net {net.getName()}: wire shape of type {item.getType()}")

    # Patches
    layers = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.RECT:
            layers.append(decoder.getLayer())
        elif opcode == odb.dbWireDecoder.VWIRE:
            raise Unusable(f"net {net.getName()} has a virtual wire")
    patches = raw_patches(wire)
    if len(patches) != len(layers):
        raise Unusable(f"net {net.getName()}: {len(layers)} patches decoded, {len(patches)} in the raw stream")
    for layer, area in zip(layers, patches):
        add(layer, area)
    return areas


# FIGURES
def pin_figures(bterm, tech, units):
    net = bterm.getNet()
    gates = []
    diodes = 0
    drivers = []
    for iterm in net.getITerms() if net else []:
        master = iterm.getInst().getMaster()
        mterm = iterm.getMTerm()
        if master.getName() == DIODE:
            diodes += 1
        elif mterm.getIoType() == "INPUT":
            model = mterm.getDefaultAntennaModel() if mterm.hasDefaultAntennaModel() else None
            gate = largest(model.getGateArea()) if model else None
            if gate is None:
                raise Unusable(f"{master.getName()}/{mterm.getName()} on {net.getName()} has no gate area")
            gates.append(gate)
        elif mterm.getIoType() == "OUTPUT":
            drivers.append(mterm)

    figures = {"metal": {}, "cut": {}, "diff": None, "gate": None}
    for name, area in (wire_areas(net, bterm) if net else {}).items():
        kind = "cut" if tech.findLayer(name).getType() == "CUT" else "metal"
        figures[kind][name] = area / units ** 2
    if bterm.getIoType() == "INPUT":
        figures["gate"] = sum(gates) if gates else None
        figures["diff"] = PROTECTED_DIFF_AREA if diodes else None
    elif bterm.getIoType() == "OUTPUT" and len(drivers) == 1:
        figures["diff"] = largest(drivers[0].getDiffArea())
    return figures, len(gates), diodes, len(drivers)


def antenna_lines(figures, tech):
    def order(name):
        return tech.findLayer(name).getNumber()

    lines = [f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {name} ;\n"
             for name, area in sorted(figures["metal"].items(), key=lambda each: order(each[0]))]
    lines += [f"    ANTENNAPARTIALCUTAREA {area:.4f} LAYER {name} ;\n"
              for name, area in sorted(figures["cut"].items(), key=lambda each: order(each[0]))]
    if figures["diff"] is not None:
        lines.append(f"    ANTENNADIFFAREA {figures['diff']:.4f} ;\n")
    lines.append("    ANTENNAMODEL OXIDE1 ;\n")
    if figures["gate"] is not None:
        lines.append(f"      ANTENNAGATEAREA {figures['gate']:.4f} ;\n")
    return lines


# LEF
# Lines already there from an earlier run are dropped, so that the abstract without its ANTENNA lines stays the
# one write_abstract_lef and abstract_obs.py wrote.
def edit_lef(path, figures):
    lines = path.read_text().splitlines(keepends=True)
    lines = [line for line in lines if not (line.split() and line.split()[0].startswith("ANTENNA"))]
    edited = []
    placed = []
    pin = None
    for line in lines:
        words = line.split()
        edited.append(line)
        if len(words) == 2 and words[0] == "PIN":
            pin = words[1]
        elif pin is not None and words == ["END", pin]:
            pin = None
        elif pin in figures and words[:1] == ["USE"]:
            edited += figures[pin]
            placed.append(pin)
    unplaced = sorted(set(figures) - set(placed))
    twice = sorted({pin for pin in placed if placed.count(pin) > 1})
    if unplaced or twice:
        raise Unusable(f"{path.name}: {len(unplaced)} signal ports without a PIN and USE line {unplaced[:3]}, "
                       f"{len(twice)} pins met twice {twice[:3]}")
    path.write_text("".join(edited))


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python -no_init -exit scripts/abstract_antenna.py FINAL.odb ABSTRACT.lef")
        return 2
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    tech = database.getTech()
    units = block.getDbUnitsPerMicron()
    lef = Path(sys.argv[2])

    figures = {}
    counts = {"gate": 0, "protected": 0, "unprotected": [], "unused": 0, "output": 0, "no driver figure": []}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pin, gates, diodes, drivers = pin_figures(bterm, tech, units)
        figures[name] = antenna_lines(pin, tech)
        if bterm.getIoType() == "INPUT" and gates:
            counts["gate"] += 1
            if diodes:
                counts["protected"] += 1
            else:
                counts["unprotected"].append(name)
        elif bterm.getIoType() == "INPUT":
            counts["unused"] += 1
        elif bterm.getIoType() == "OUTPUT" and pin["diff"] is not None:
            counts["output"] += 1
        else:
            counts["no driver figure"].append(f"{name} ({bterm.getIoType()}, {drivers} drivers)")
    edit_lef(lef, figures)

    unprotected = counts["unprotected"]
    missing = counts["no driver figure"]
    utl.report(f"Abstract antenna: {len(figures)} signal pins; {counts['gate']} inputs reach a gate, "
               f"{counts['protected']} with a diode, {len(unprotected)} without{first(unprotected)}; "
               f"{counts['unused']} inputs drive nothing; {counts['output']} outputs with their driver's diffusion, "
               f"{len(missing)} other pins without{first(missing)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unusable as error:
        utl.report(f"Error: abstract_antenna.py: {error}")
        sys.exit(1)
