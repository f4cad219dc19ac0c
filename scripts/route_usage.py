#!/usr/bin/env python3
import re
import sys
from pathlib import Path

TABLE_ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$")
LAYER_LENGTH = re.compile(r"^Total wire length on LAYER (\S+) = (\d+) um\.$")


def fail(message):
    print(f"ROUTE USAGE FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: route_usage.py ROUTE_LOG OUTPUT")
log = Path(sys.argv[1])
if not log.is_file() or log.stat().st_size == 0:
    fail(f"{log} is missing or empty")
lines = log.read_text().splitlines()


def line_at(index):
    if index >= len(lines):
        fail(f"{log} ends inside a congestion table")
    return lines[index]


# GLOBAL ROUTE
# The router prints a congestion table after the first route and after each incremental reroute. The last
# one describes the global route that the detailed router started from.
tables = []
index = 0
while index < len(lines):
    if "[INFO GRT-0096] Final congestion report:" not in lines[index]:
        index += 1
        continue
    if not line_at(index + 1).startswith("Layer ") or set(line_at(index + 2)) != {"-"}:
        fail(f"line {index + 2} of {log}: no table header after the congestion report")
    rows = []
    index += 3
    while set(line_at(index)) != {"-"}:
        match = TABLE_ROW.match(lines[index])
        if not match:
            fail(f"line {index + 1} of {log} is not a layer row: {lines[index]!r}")
        rows.append(match.groups())
        index += 1
    total = TABLE_ROW.match(line_at(index + 1))
    if not rows or not total or total.group(1) != "Total":
        fail(f"line {index + 2} of {log}: the congestion table has no layer or no total")
    tables.append((rows, total.groups(), index + 2))
    index += 2
if not tables:
    fail(f"{log} holds no congestion table of the global router")
rows, total, end = tables[-1]

global_length = None
for line in lines[end:]:
    match = re.search(r"\[INFO GRT-0018\] Total wirelength: (\d+) um", line)
    if match:
        global_length = int(match.group(1))
        break
if global_length is None:
    fail(f"{log} gives no global-route wire length after the last congestion table")

# DETAILED ROUTE
start = max((number for number, line in enumerate(lines) if "[INFO DRT-0198] Complete detail routing." in line),
            default=None)
if start is None:
    fail(f"{log} does not say that detailed routing completed")
routed = {}
routed_total = None
for line in lines[start + 1:]:
    match = LAYER_LENGTH.match(line)
    if match:
        routed[match.group(1)] = int(match.group(2))
    elif line.startswith("Total wire length = "):
        routed_total = int(line.split("=")[1].split()[0])
    elif routed:
        break
if not routed or routed_total is None:
    fail(f"{log} gives no routed wire length per layer")
# Each layer's length is rounded to 1 um in the log.
if abs(sum(routed.values()) - routed_total) > len(routed):
    fail(f"the routed lengths per layer add up to {sum(routed.values())} um, not the total {routed_total} um")

# EXCERPT
output = [
    f"Global route in {log.name}, the last of its {len(tables)} congestion tables (total at line {end})",
    "",
    f"{'layer':<10}{'resource':>10}{'demand':>10}{'usage':>9}   overflow H / V / total",
]
for layer, resource, demand, usage, horizontal, vertical, overflow in rows + [total]:
    output.append(f"{layer:<10}{resource:>10}{demand:>10}{usage:>8}%   {horizontal:>4} / {vertical} / {overflow}")
output += [
    "",
    f"Global-route wire length {global_length} um",
    "",
    f"Detailed route in {log.name}, before the ECO reroutes",
    "",
    f"{'layer':<10}{'routed um':>12}{'share':>8}",
]
for layer, length in routed.items():
    output.append(f"{layer:<10}{length:>12}{100 * length / routed_total:>7.1f}%")
output.append(f"{'Total':<10}{routed_total:>12}")
Path(sys.argv[2]).write_text("\n".join(output) + "\n")
print("\n".join(output))
