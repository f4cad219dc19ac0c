#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/scan/olingo_cse_scan_tb.sv"
CLOCK_GATES = ROOT / "tests/scan/sg13g2_clock_gates.v"
CHAINS = 8
WINDOW = 256  # bits compared after the first arrival


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout, what):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{what} ran past {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[-20:]))
        fail(f"{what} stopped with code {result.returncode}, see {log}")
    return result.stdout


parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="?", default="build/flow/place.odb",
                    help="stitched Verilog netlist, or an OpenROAD database to write one from")
parser.add_argument("--report", help="the flow's chain report (default: scan_chains.txt beside the netlist)")
parser.add_argument("--work", default="build/checks/scan_shift")
parser.add_argument("--timeout", type=int, default=1200)
parser.add_argument("--used-spare", action="append", default=[], metavar="NAME=REASON",
                    help="a spare flop that an ECO has made a functional register outside the chains")
args = parser.parse_args()

used_spares = {}
for entry in args.used_spare:
    name, _, reason = entry.partition("=")
    if not name.strip() or not reason.strip():
        fail(f"--used-spare {entry} lacks a name or a reason")
    if name.strip() in used_spares:
        fail(f"--used-spare names {name.strip()} twice")
    used_spares[name.strip()] = reason.strip()

# INPUTS
pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
liberty = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
sram = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
sram_models = [sram / "RM_IHPSG13_1P_512x64_c2_bm_bist.v", sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
source = Path(args.netlist)
for path in [source, BENCH, CLOCK_GATES, liberty, *sram_models]:
    if not path.is_file():
        fail(f"{path} is missing")
for tool in ["verilator", "yosys"] + (["openroad"] if source.suffix == ".odb" else []):
    if shutil.which(tool) is None:
        fail(f"{tool} is not installed")
work = Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)

# NETLIST
if source.suffix == ".odb":
    netlist = work / "stitched.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {source.resolve()}\nwrite_verilog {netlist}\n")
    run(["openroad", "-exit", "-no_init", "-threads", "4", str(script)], work / "write_netlist.log", 600,
        "openroad")
else:
    netlist = source
print(f"netlist {source}")

# CELL MODELS
# Icarus with the kit's models loses bits wherever a chain passes to a flop later on the clock tree,
# and Verilator shifts nothing through their UDPs, so Verilator runs on cells built from their
# Liberty functions, with the two clock gates modelled by hand.
cells = work / "cells.v"
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
    work / "cells.log", 300, "yosys")
modules = re.findall(r"^module (\w+)\((.*?)\);(.*?)^endmodule", cells.read_text(), re.M | re.S)
scan_cells = {name for name, ports, body in modules if re.search(r"\binput SCD;", body)}
flop_cells = {name for name, ports, body in modules if re.search(r"always @\(posedge CLK", body)}
if not scan_cells:
    fail(f"no scan flop found among the cells of {liberty}")

# SCAN FLOP COUNT
instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", netlist.read_text(), re.M)
scan_flops = [name for master, name in instances if master in scan_cells]
plain_flops = [name for master, name in instances if master in flop_cells - scan_cells]
print(f"scan flops in the netlist: {len(scan_flops)}")
if not scan_flops:
    fail("the netlist has no scan flop")

# Spare flops stay out of the chains, with every input on a spare tie net
connections = dict(re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\((.*?)\);", netlist.read_text(), re.M | re.S))
spare_flops = []
for name in plain_flops:
    pins = re.findall(r"\.(\w+)\(([^)]*)\)", connections.get(name, ""))
    inputs = [net.strip() for pin, net in pins if pin in ("D", "CLK", "RESET_B", "SET_B")]
    if re.fullmatch(r"spare_\d+_\d+", name) and inputs and all(re.fullmatch(r"spare_\d+_low_\d+", net)
                                                                    for net in inputs):
        spare_flops.append(name)
plain_flops = [name for name in plain_flops if name not in spare_flops]
print(f"spare flops with tied inputs, outside the chains: {len(spare_flops)}")

# USED SPARE FLOPS
# A spare flop that an ECO has made a functional register is accepted by name only, and only once it is wired.
masters = {name.removeprefix("\\"): master for master, name in instances}
for name in used_spares:
    if name not in masters:
        fail(f"used spare {name} is not in the netlist")
    if not re.fullmatch(r"spare_\d+_\d+", name):
        fail(f"used spare {name} is not a spare cell")
    if masters[name] not in flop_cells - scan_cells:
        fail(f"used spare {name} is a {masters[name]}, not a non-scan flop")
plain_flops = [name for name in plain_flops if name not in used_spares]
if plain_flops:
    fail(f"{len(plain_flops)} flops are not scan flops, first {plain_flops[0]}")
for name, reason in used_spares.items():
    if name in spare_flops:
        fail(f"used spare {name} still has every input on a spare tie net")
    pins = re.findall(r"\.(\w+)\(([^)]*)\)", connections[name])
    print(f"used spare {name} ({masters[name]}), a functional register outside the chains: {reason}")
    print("  " + ", ".join(f"{pin} {net.strip()}" for pin, net in pins if pin in ("D", "CLK", "RESET_B", "SET_B")))

# FLOW REPORT
report = Path(args.report) if args.report else source.parent / "scan_chains.txt"
reported = {}
if report.is_file():
    chain = None
    for line in report.read_text().splitlines():
        if match := re.fullmatch(r"chain (\d+) length (\d+)", line):
            chain = int(match[1])
            reported[chain] = [int(match[2]), 0]
        elif chain is not None and re.fullmatch(r"  \S+", line):
            reported[chain][1] += 1
        else:
            fail(f"unparsed line in {report}: {line}")
    for chain, (length, names) in reported.items():
        if length != names:
            fail(f"{report} gives chain {chain} length {length} but lists {names} flops")
    print(f"flow report {report}")
elif args.report:
    fail(f"{report} is missing")
else:
    print(f"no flow report at {report}, so the lengths are compared with the flop count only")

# BUILD
cycles = len(scan_flops) + WINDOW
build = work / "obj"
run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
     "--top-module", "olingo_cse_scan_tb", "-j", "4", "-Mdir", str(build),
     str(BENCH), str(netlist), str(cells), str(CLOCK_GATES), *map(str, sram_models)],
    work / "build.log", args.timeout, "verilator")

# SHIFT
output = run([str(build / "Volingo_cse_scan_tb"), f"+cycles={cycles}"], work / "shift.log", args.timeout,
             "the simulation")
applied = []
observed = []
done = None
for line in output.splitlines():
    if match := re.fullmatch(r"SCAN (\d+) ([01]{8}) ([01]{8})", line):
        if int(match[1]) != len(applied):
            fail(f"cycle {match[1]} out of order")
        applied.append(match[2])
        observed.append(match[3])
    elif match := re.fullmatch(r"SCAN done (\d+)", line):
        done = int(match[1])
    elif re.match(r"- (Verilator: |S i m u l a t i o n   R e p o r t|\S+:\d+: Verilog \$finish$)", line):
        pass
    elif line.strip():
        fail(f"unexpected simulator output: {line}")
if done != cycles or len(applied) != cycles:
    fail(f"the simulation gave {len(applied)} of {cycles} cycles")
print(f"shifted {cycles} cycles at 20 ns with test_mode = 1 and scan_en = 1")

# CHAIN LENGTHS
# A chain of n flops returns the bit applied in cycle k in cycle k + n. Bits are packed into integers,
# bit k for cycle k, and every delay is tried.
problems = []
lengths = []
full = (1 << cycles) - 1
for chain in range(CHAINS):
    column = CHAINS - 1 - chain
    sent = int("".join(bits[column] for bits in reversed(applied)), 2)
    received = int("".join(bits[column] for bits in reversed(observed)), 2)
    exact = []
    inverted = []
    best = (1.0, 0, 0)
    for delay in range(cycles - WINDOW + 1):
        window = full ^ ((1 << delay) - 1)
        wrong = ((received ^ (sent << delay)) & window).bit_count()
        if wrong == 0:
            exact.append(delay)
        elif wrong == cycles - delay:
            inverted.append(delay)
        best = min(best, (wrong / (cycles - delay), delay, wrong))

    expected = f", flow report {reported[chain][0]}" if chain in reported else ""
    if len(exact) == 1 and exact[0] > 0:
        lengths.append(exact[0])
        print(f"  chain {chain}: length {exact[0]}{expected}")
        if chain in reported and reported[chain][0] != exact[0]:
            problems.append(f"chain {chain} measures {exact[0]} flops, the flow report {reported[chain][0]}")
    elif exact == [0]:
        print(f"  chain {chain}: length 0")
        problems.append(f"chain {chain} has length 0")
    elif len(exact) > 1:
        print(f"  chain {chain}: matches at delays {exact}")
        problems.append(f"chain {chain} gives no single length")
    elif inverted:
        print(f"  chain {chain}: inverted at delay {inverted[0]}")
        problems.append(f"chain {chain} inverts its pattern")
    else:
        _, delay, wrong = best
        print(f"  chain {chain}: no length fits, best delay {delay} with {wrong} of {cycles - delay} bits wrong")
        problems.append(f"chain {chain} loses or flips bits, or is longer than {cycles - WINDOW}")

if reported and sorted(reported) != list(range(CHAINS)):
    problems.append(f"the flow report lists chains {sorted(reported)}, the block has 0 to {CHAINS - 1}")
if len(lengths) == CHAINS:
    print(f"sum of lengths {sum(lengths)}, shortest {min(lengths)}, longest {max(lengths)}, "
          f"spread {100 * (max(lengths) - min(lengths)) / (sum(lengths) / CHAINS):.1f}% of the mean")
    if sum(lengths) != len(scan_flops):
        problems.append(f"the chains hold {sum(lengths)} flops, the netlist has {len(scan_flops)} scan flops")

if problems:
    for problem in problems:
        print(f"  {problem}")
    fail(f"{len(problems)} problems")
print("SCAN PASS")
