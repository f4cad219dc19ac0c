#!/usr/bin/env python3
# openroad -python -no_init -exit scripts/diode_records.py FINAL.odb OUT.txt
import sys
from collections import Counter

import odb

DIODE = "sg13g2_antennanp"


def fail(message):
    print(f"diode_records: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: diode_records.py FINAL.odb OUT.txt")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def is_diode(iterm):
    return iterm.getInst().getMaster().getName() == DIODE


def side(box):
    gaps = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
            "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(gaps, key=gaps.get)


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def distance(first, second):
    dx = max(first.xMin() - second.xMax(), second.xMin() - first.xMax(), 0)
    dy = max(first.yMin() - second.yMax(), second.yMin() - first.yMax(), 0)
    return max(dx, dy) / dbu


lines = []

# INPUT DIODES BY EDGE
edges = Counter()
protected = Counter()
unused = []
unprotected = []
spread = []
for term in block.getBTerms():
    if term.getIoType() != "INPUT" or term.getSigType() in ("POWER", "GROUND") or term.getNet() is None:
        continue
    edge = side(term.getBBox())
    edges[edge] += 1
    iterms = term.getNet().getITerms()
    gates = [iterm for iterm in iterms if iterm.isInputSignal() and not is_diode(iterm)]
    diodes = [iterm for iterm in iterms if is_diode(iterm)]
    if not gates:
        unused.append(term.getName())
    elif not diodes:
        unprotected.append(term.getName())
    else:
        protected[edge] += 1
        spread.append((min(distance(iterm.getInst().getBBox(), term.getBBox()) for iterm in diodes), term.getName()))
lines.append(f"{'edge':<8} {'inputs':>6} {'with diode':>10}")
for edge in ("west", "north", "east", "south"):
    lines.append(f"{edge:<8} {edges[edge]:>6} {protected[edge]:>10}")
lines.append(f"{'total':<8} {sum(edges.values()):>6} {sum(protected.values()):>10}")
if spread:
    spread.sort()
    middle = spread[len(spread) // 2][0]
    lines.append(f"diode to pin: median {middle:.1f} um, farthest {spread[-1][0]:.1f} um ({spread[-1][1]})")
lines.append(f"inputs that drive nothing ({len(unused)}): {' '.join(sorted(unused))}")
listed = " ".join(sorted(unprotected)[:10]) + (" ..." if len(unprotected) > 10 else "")
lines.append(f"gated inputs without a diode ({len(unprotected)}): {listed or 'none'}")

# DIODES ON SRAM NETS
# A repair diode on a net into an SRAM must stay outside the SRAM's halo, which the rows already leave free.
srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if not srams:
    fail("no SRAM instance in the database")
sram_diodes = 0
sram_nets = 0
nearest = None
for inst in srams:
    box = rect(inst.getBBox())
    halo = inst.getTransformedHalo()
    keep_out = odb.Rect(box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                        box.xMax() + halo.xMax(), box.yMax() + halo.yMax())
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or not iterm.isInputSignal() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        diodes = [each for each in net.getITerms() if is_diode(each)]
        if diodes:
            sram_nets += 1
        for diode in diodes:
            sram_diodes += 1
            diode_box = rect(diode.getInst().getBBox())
            if (diode_box.xMin() < keep_out.xMax() and keep_out.xMin() < diode_box.xMax()
                    and diode_box.yMin() < keep_out.yMax() and keep_out.yMin() < diode_box.yMax()):
                fail(f"diode {diode.getInst().getName()} lies inside the halo of {inst.getName()}")
            gap = distance(diode_box, box)
            nearest = gap if nearest is None else min(nearest, gap)
lines.append(f"SRAM input nets with a diode: {sram_nets}, diodes {sram_diodes}"
             + (f", nearest {nearest:.1f} um from an SRAM" if nearest is not None else ""))

# ALL DIODES
names = Counter()
for inst in block.getInsts():
    if inst.getMaster().getName() == DIODE:
        name = inst.getName()
        names["input" if name.startswith("input_diode_") else "ECO" if name.startswith("ANTENNA_ECO_")
              else "router repair"] += 1
lines.append("diodes in the block: " + ", ".join(f"{kind} {count}" for kind, count in sorted(names.items())))

with open(sys.argv[2], "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
