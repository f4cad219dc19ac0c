#!/usr/bin/env python3
import sys

from openroad import Tech

DESIGN = "olingo_cse"


def figures(entries):
    return ",".join(repr(area) for area, _ in entries) or "none"


# ABSTRACT AS A CHIP ROUTER READS IT
tech = Tech()
tech.readLef(sys.argv[1])
tech.readLef(sys.argv[2])
masters = [lib.findMaster(DESIGN) for lib in tech.getDB().getLibs() if lib.findMaster(DESIGN)]
if len(masters) != 1:
    print(f"CHECK error {len(masters)} masters named {DESIGN}")
    sys.exit(1)

count = 0
for mterm in masters[0].getMTerms():
    model = mterm.getDefaultAntennaModel() if mterm.hasDefaultAntennaModel() else None
    gate = figures(model.getGateArea()) if model else "none"
    print(f"CHECK pin {mterm.getName()} {mterm.getSigType()} model {'OXIDE1' if model else 'none'} "
          f"gate {gate} diff {figures(mterm.getDiffArea())}")
    count += 1
print(f"CHECK pins {count}")
