#!/usr/bin/env python3
"""Writes the SRAM's LEF with each input's gate area scaled by (200 - ANTENNAMAXAREACAR) / 200.

The router's antenna checker reads a macro pin's gate area but not the metal inside the macro, which the LEF gives
as ANTENNAMAXAREACAR. With the gate area scaled, a net that the router holds under 200 stays under 200 with the
macro's own metal added, as the stricter antenna deck counts it.
"""
import argparse
import re
import sys
from pathlib import Path

RATIO_LIMIT = 200.0

parser = argparse.ArgumentParser()
parser.add_argument("lef", type=Path)
parser.add_argument("output", type=Path)
args = parser.parse_args()

lines = args.lef.read_text().splitlines(keepends=True)

# PINS
pins = []
pin = None
for index, line in enumerate(lines):
    words = line.split()
    if len(words) == 2 and words[0] == "PIN":
        pin = {"name": words[1], "gates": [], "ratios": {}}
    elif pin and words == ["END", pin["name"]]:
        pins.append(pin)
        pin = None
    elif pin and words[:1] == ["ANTENNAGATEAREA"]:
        pin["gates"].append(index)
    elif pin and words[:1] == ["ANTENNAMAXAREACAR"]:
        if len(words) != 5 or words[2] != "LAYER":
            sys.exit(f"sram_antenna_lef: line {index + 1} unparsed: {line.strip()}")
        pin["ratios"][words[3]] = float(words[1])
if pin is not None:
    sys.exit(f"sram_antenna_lef: pin {pin['name']} has no END")

# SCALING
scaled = 0
for pin in pins:
    for index in pin["gates"]:
        match = re.fullmatch(r"(\s*ANTENNAGATEAREA )(\S+)( LAYER (\S+) ;\s*)", lines[index])
        if not match:
            sys.exit(f"sram_antenna_lef: line {index + 1} unparsed: {lines[index].strip()}")
        ratio = pin["ratios"].get(match[4], max(pin["ratios"].values(), default=0.0))
        if ratio >= RATIO_LIMIT:
            sys.exit(f"sram_antenna_lef: {pin['name']} has an inner ratio of {ratio} on its own")
        area = float(match[2]) * (RATIO_LIMIT - ratio) / RATIO_LIMIT
        lines[index] = f"{match[1]}{area:.5f}{match[3]}"
        scaled += 1
if not scaled:
    sys.exit(f"sram_antenna_lef: {args.lef} has no gate area to scale")

# OUTPUT
# Written only when the content changes, so that nothing that reads the copy sees a new date alone.
text = "".join(lines)
if not args.output.is_file() or args.output.read_text() != text:
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
print(f"sram_antenna_lef: {scaled} gate areas scaled into {args.output}")
