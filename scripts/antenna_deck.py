#!/usr/bin/env python3
"""Runs the kit's antenna deck on the final GDS and fails on any item that it reports.

Sign-off's antenna check is the router's check_antennas on the database's wires, and its DRC runs the kit's
main deck, which holds no antenna rule. This check runs the kit's own antenna deck, unchanged, from its
place in the kit, on the streamed GDS, where an input pin's net has no diffusion at all inside the block.

The kit's deck lets a diode protect every metal layer of its net, even a lower layer that only a higher metal joins
to the diode. --strict runs the stricter copy given in sign-off's notes on closing (section ihp-sg13g2), which
counts a diode only from the layer that joins it. The copy is built from the installed deck on each run.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# Every rule that the kit's antenna deck writes; a report that lacks one did not run to its end.
RULES = (["Ant.a", "Ant.c"] + [f"Ant.{kind}_{metal}" for metal in METALS for kind in "be"]
         + [f"Ant.{kind}_{via}" for via in VIAS for kind in "df"] + ["Ant.g", "Ant.h", "Ant.i"])
# The strict copy's edits, each of which must apply exactly once: any other count means that the kit's deck has
# changed and the copy would no longer be what the notes give.
STRICT_EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]

parser = argparse.ArgumentParser()
parser.add_argument("gds", nargs="?", default="build/flow/6_final.gds")
parser.add_argument("--top", default="olingo_cse")
parser.add_argument("--work", default="build/checks/final/antenna_deck")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3600, help="seconds")
parser.add_argument("--strict", action="store_true", help="count a diode only from the layer that joins it")
args = parser.parse_args()
label = "ANTENNA STRICT" if args.strict else "ANTENNA DECK"
deck_name = "the strict antenna deck" if args.strict else "the kit's antenna deck"


def fail(message):
    print(f"{label} FAIL: {message}")
    sys.exit(1)


pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
deck = Path(pdk) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
if not deck.is_file():
    fail(f"{deck} is missing")
klayout = shutil.which("klayout")
if not klayout:
    fail("klayout is not on the PATH")
gds = Path(args.gds)
if not gds.is_file():
    fail(f"{gds} is missing")

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
report = work / "antenna.lyrdb"
log = work / "antenna.log"
report.unlink(missing_ok=True)

# STRICT COPY
if args.strict:
    text = deck.read_text()
    for old, new in STRICT_EDITS:
        if text.count(old) != 1:
            fail(f"{deck} holds '{old}' {text.count(old)} times, not once: the kit's deck has changed")
        text = text.replace(old, new)
    text, count = re.subn(r"^ *script_dir = .*$", lambda match: f"script_dir = '{deck.parent}'", text,
                          flags=re.MULTILINE)
    if count != 1:
        fail(f"{deck} sets script_dir {count} times, not once: the kit's deck has changed")
    deck = work / "antenna_strict.drc"
    deck.write_text(text)

# DECK RUN
start = time.time()
command = [klayout, "-b", "-r", str(deck), "-rd", f"input={gds.resolve()}", "-rd", f"topcell={args.top}",
           "-rd", f"report={report.resolve()}", "-rd", f"threads={args.threads}"]
print(" ".join(command))
try:
    with log.open("w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"the deck did not end within {args.timeout} s (log {log})")
if result.returncode != 0:
    fail(f"klayout exited with {result.returncode} (log {log})")
if not report.is_file():
    fail(f"the deck wrote no report (log {log})")

try:
    root = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    fail(f"{report} cannot be read: {error}")
top = root.findtext("top-cell")
if top != args.top:
    fail(f"{report} judges cell {top}, not {args.top}")
listed = root.find("categories")
if listed is None:
    fail(f"{report} has no list of rules")
categories = [category.findtext("name") for category in listed.findall("category")]
missing = [rule for rule in RULES if rule not in categories]
if missing:
    fail(f"{report} lacks rules {', '.join(missing)}: the deck did not run to its end (log {log})")

# ITEMS
items = []
for item in root.iter("item"):
    if item.find("category") is None:
        fail(f"{report} holds an item without a rule")
    rule = (item.findtext("category") or "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    shape = next((value for value in values if value.startswith(("polygon", "box", "edge"))), "no shape")
    ratios = [value.split("] float: ") for value in values if value.startswith("[#sum_")]
    worst = max((float(ratio) for _, ratio in ratios), default=None)
    items.append((rule, shape, worst))

print(f"{gds}: cell {args.top}, {len(categories)} rules of {deck_name}, {len(items)} items")
for rule, shape, worst in items[:40]:
    ratio = f", cumulative ratio {worst:.1f}" if worst is not None else ""
    print(f"  {rule}: {shape}{ratio}")
if items:
    fail(f"{len(items)} items of {deck_name} in {time.time() - start:.0f} s (report {report})")
print(f"{label} PASS: no item in {len(RULES)} rules, {time.time() - start:.0f} s")
