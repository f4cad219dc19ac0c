# Runs in OpenROAD's Python, for its odb module:
#   openroad -python -no_init -exit scripts/power_breakdown.py --signoff build/signoff/olingo_cse --out DIR
#
# Breaks the workload's power down from what the sign-off command's power check wrote: its per-instance table
# (power/instances.tsv), the activity it annotated (activity/activity.tcl), the layout it read (layout/final.odb)
# and the typical parasitics (parasitics/typ_*.spef). It judges nothing and recomputes no power: every figure is a
# sum of the per-instance table, split as follows.
#
# - Groups: an instance on the clock network (found by tracing the clock pins through buffers, the clock muxes and
#   the clock gates) is clock network; registers and latches are sequential; the SRAMs are macros; the rest is
#   combinational.
# - Clock network: the switching power of each clock net is split between its wire and its sink pins in the
#   ratio of the SPEF's wire capacitance to the Liberty's pin capacitances. Internal and leakage power stay with
#   the buffer or gate, and the sinks' share goes to the register clock pins, the gates' clock pins or the
#   buffers' inputs (counted with the tree buffers).
# - Units: an instance belongs to the unit whose name leads its hierarchical name. Top-level repair and port
#   buffers form a row of their own.
# - Registers behind a gate: each register's clock pin is traced back to the first clock gate or to the port. The
#   enabled share of a gate is the share of the workload's time that its GATE pin was high (activity duty).
import argparse
import collections
import glob
import math
import os
import re
import sys

import odb

REGISTER = re.compile(r"^sg13g2_(s?dfr\w*|dfrbp\w*|sdfrbp\w*|dll\w*|dlh\w*|dfs\w*)$")
GATE = re.compile(r"^sg13g2_s?lgcp\w*$")
MACRO = re.compile(r"^RM_IHPSG13")
PASS_CELL = re.compile(r"^sg13g2_(buf|inv|mux2|dlygate)\w*$")
OUTPUT_PINS = {"X", "Y", "GCLK", "Q"}


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="a sign-off output folder of one configuration")
    parser.add_argument("--liberty", help="typical cell Liberty; default: the one that power.tcl read")
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", default="")
    return parser.parse_args()


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}")
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


def read_instances(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            name, cell = fields[0], fields[1]
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed power {fields[2:]}")
            table[name] = (cell, *values)
    if not table:
        fail(f"{path} is empty")
    return table


def read_activity(path):
    duty = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("foreach "):        # the annotation loop that follows the table
                break
            match = pattern.match(line.strip())
            if not match:
                fail(f"{path}:{number}: unparsed line")
            duty[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return duty


def read_liberty_caps(path):
    """Input capacitance of every pin of every cell, in pF."""
    caps = {}
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"\s*capacitance\s*:\s*([\d.eE+-]+)", line)
            if match and cell and pin and (cell, pin) not in caps:
                caps[(cell, pin)] = float(match.group(1))
    if not caps:
        fail(f"no pin capacitances in {path}")
    return caps


def read_spef_caps(path, wanted):
    """Total wire capacitance in pF of the named nets (the D_NET figure, which holds no pin capacitance)."""
    names = {}
    caps = {}
    divider = "/"
    unit = None
    with open(path) as handle:
        in_map = False
        for line in handle:
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
            elif line.startswith("*C_UNIT"):
                fields = line.split()
                unit = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET") and " " in line.strip():
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "").replace(divider, "/")
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, total = line.split()
                name = names.get(key, key)
                if name in wanted:
                    caps[name] = float(total) * unit
    if unit is None:
        fail(f"no C_UNIT in {path}")
    return caps


def main():
    args = parse_args()
    root = args.signoff
    tsv = os.path.join(root, "power", "instances.tsv")
    activity_file = os.path.join(root, "activity", "activity.tcl")
    odb_file = os.path.join(root, "layout", "final.odb")
    spefs = glob.glob(os.path.join(root, "parasitics", "typ*.spef"))
    for path in (tsv, activity_file, odb_file):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    if len(spefs) != 1:
        fail(f"expected one typical SPEF in {root}/parasitics, found {spefs}")
    liberty = args.liberty
    if not liberty:
        script = open(os.path.join(root, "power", "power.tcl")).read()
        match = re.search(r'set ::so::libs \[list "([^"]+)"', script)
        if not match:
            fail("no cell Liberty named in power/power.tcl")
        liberty = match.group(1)

    power = read_instances(tsv)
    activity = read_activity(activity_file)
    pin_caps = read_liberty_caps(liberty)

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_file)
    block = database.getChip().getBlock()

    # CLOCK NETWORK: trace from the clock ports through buffers, muxes and gates to the sinks.
    clock_insts = {}                            # instance -> kind (buffer, gate)
    sinks = collections.defaultdict(list)       # net -> [(instance, pin, kind)]
    clock_nets = {}                             # net name -> net
    queue = []
    depth = {}                                  # net -> clock cells passed from the port
    for port in ("clk", "aclk"):
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            fail(f"no clock port {port}")
        queue.append((bterm.getNet(), 0))
    seen = set()
    while queue:
        net, level = queue.pop(0)
        if clean(net.getName()) in seen:
            continue
        seen.add(clean(net.getName()))
        depth[clean(net.getName())] = level
        clock_nets[clean(net.getName())] = net
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if REGISTER.match(master):
                if pin in ("CLK", "GATE", "GATE_N"):
                    sinks[clean(net.getName())].append((clean(inst.getName()), master, pin, "register"))
                continue
            if MACRO.match(master):
                sinks[clean(net.getName())].append((clean(inst.getName()), master, pin, "macro"))
                continue
            if GATE.match(master):
                sinks[clean(net.getName())].append((clean(inst.getName()), master, pin, "gate"))
                if pin == "CLK":
                    clock_insts[clean(inst.getName())] = "gate"
                    queue.append((inst.findITerm("GCLK").getNet(), level + 1))
                continue
            if master.startswith("sg13g2_antenna"):
                continue
            if PASS_CELL.match(master):
                sinks[clean(net.getName())].append((clean(inst.getName()), master, pin, "buffer"))
                if master.startswith("sg13g2_mux2") and pin == "S":
                    continue
                clock_insts[clean(inst.getName())] = "buffer"
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        queue.append((out.getNet(), level + 1))
                continue
            sinks[clean(net.getName())].append((clean(inst.getName()), master, pin, "logic"))

    # REGISTERS: the gate (or none) above each register.
    driver_cache = {}

    def gate_above(net):
        path = []
        while net is not None:
            name = clean(net.getName())
            if name in driver_cache:
                result = driver_cache[name]
                break
            driver = None
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    driver = iterm
            if driver is None:
                result = None
                break
            inst = driver.getInst()
            master = inst.getMaster().getName()
            if GATE.match(master):
                result = clean(inst.getName())
                break
            if PASS_CELL.match(master):
                path.append(name)
                pin = "A0" if master.startswith("sg13g2_mux2") else "A"
                term = inst.findITerm(pin)
                net = term.getNet() if term else None
                continue
            result = None
            break
        else:
            result = None
        for name in path:
            driver_cache[name] = result
        return result

    def unit_of(name):
        if "/" not in name:
            return None
        head = name.split("/")[0]
        if re.match(r"gen_lane\[\d\]\.u_lane", head):
            return head
        return head

    register_levels = collections.defaultdict(list)
    registers = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not REGISTER.match(master):
            continue
        clock = None
        for pin in ("CLK", "GATE", "GATE_N"):
            term = inst.findITerm(pin)
            if term is not None:
                clock = term.getNet()
                break
        gate = gate_above(clock) if clock is not None else None
        registers.append((clean(inst.getName()), master, gate))
        if clock is not None and clean(clock.getName()) in depth:
            register_levels["gated" if gate else "free-running"].append(depth[clean(clock.getName())])

    # GROUPS
    def group_of(name, cell):
        if name in clock_insts:
            return "clock network"
        if MACRO.match(cell):
            return "macro"
        if REGISTER.match(cell):
            return "sequential"
        return "combinational"

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        group = groups[group_of(name, cell)]
        group[0] += 1
        group[1] += internal
        group[2] += switching
        group[3] += leakage
    missing = [name for name in clock_insts if name not in power]
    if missing:
        fail(f"{len(missing)} clock instances have no power row, first {missing[0]}")

    # CLOCK NETWORK SPLIT
    wire_caps = read_spef_caps(spefs[0], set(clock_nets))
    split = collections.defaultdict(float)
    split_count = collections.Counter()
    clock_wire_um = 0.0
    for name, net in clock_nets.items():
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = clean(iterm.getInst().getName())
        switching = power[driver][2] if driver in power else 0.0
        if driver is None:
            continue
        if name not in wire_caps:
            fail(f"clock net {name} is not in the SPEF")
        loads = []
        for inst, master, pin, kind in sinks.get(name, []):
            cap = pin_caps.get((master, pin))
            if cap is None:
                cap = 0.0 if kind == "macro" else None
            if cap is None:
                fail(f"no Liberty capacitance for {master}/{pin}")
            loads.append((kind, cap))
        total = wire_caps[name] + sum(cap for _, cap in loads)
        if total <= 0:
            continue
        split["clock wire"] += switching * wire_caps[name] / total
        for kind, cap in loads:
            label = {"register": "register clock pins", "gate": "clock gates", "buffer": "tree buffers",
                     "macro": "macro clock pins", "logic": "logic on the clock"}[kind]
            split[label] += switching * cap / total
        wire = net.getWire()
        if wire is not None:
            clock_wire_um += wire.getLength() / block.getDbUnitsPerMicron()
    for name, kind in clock_insts.items():
        cell, internal, switching, leakage, total = power[name]
        label = "tree buffers" if kind == "buffer" else "clock gates"
        split[label] += internal + leakage
        split_count[label] += 1
    sink_count = collections.Counter(kind for net in sinks.values() for _, _, _, kind in net)

    # UNITS
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (cell, internal, switching, leakage, total) in power.items():
        unit = unit_of(name)
        group = group_of(name, cell)
        if group == "clock network":
            unit = "clock network"
        elif unit is None:
            unit = "top-level buffers" if total > 0 or not cell.startswith("sg13g2_fill") else "fill"
        units[unit][group] += total
        units[unit]["total"] += total
        units[unit]["cells"] += 1
    unit_registers = collections.defaultdict(lambda: [0, 0, set()])
    for name, master, gate in registers:
        unit = unit_of(name) or "top level"
        entry = unit_registers[unit]
        entry[0] += 1
        if gate:
            entry[1] += 1
            entry[2].add(gate)
    gate_registers = collections.Counter(gate for _, _, gate in registers if gate)
    gate_power = collections.defaultdict(float)
    for name, master, gate in registers:
        if name in power:
            gate_power[gate or "(free-running)"] += power[name][4]

    def enabled(gate):
        key = None
        for candidate in (gate.replace("/", ".") + ".GATE", gate + ".GATE", gate + "/GATE"):
            if candidate in activity:
                key = candidate
        if key is None:
            fail(f"no activity for {gate}'s GATE pin")
        return activity[key][1]

    # WRITE
    os.makedirs(args.out, exist_ok=True)
    grand = sum(group[1] + group[2] + group[3] for group in groups.values())
    mw = lambda watts: f"{watts * 1e3:.3f}"
    lines = []
    lines.append(f"Workload power breakdown {args.label}".rstrip())
    lines.append("Written by scripts/power_breakdown.py from the power check's per-instance table")
    lines.append(f"Sign-off output: {os.path.basename(os.path.normpath(root))}")
    lines.append(f"Total of the per-instance table: {mw(grand)} mW")
    lines.append("")
    lines.append("BY GROUP (mW)")
    lines.append(f"{'group':<16}{'cells':>8}{'internal':>11}{'switching':>11}{'leakage':>10}{'total':>10}")
    for name in ("clock network", "sequential", "combinational", "macro"):
        count, internal, switching, leakage = groups.get(name, [0, 0.0, 0.0, 0.0])
        lines.append(f"{name:<16}{count:>8}{mw(internal):>11}{mw(switching):>11}{mw(leakage):>10}"
                     f"{mw(internal + switching + leakage):>10}")
    totals = [sum(group[index] for group in groups.values()) for index in range(4)]
    lines.append(f"{'all':<16}{totals[0]:>8}{mw(totals[1]):>11}{mw(totals[2]):>11}{mw(totals[3]):>10}{mw(grand):>10}")
    lines.append("")
    lines.append("CLOCK NETWORK (mW)")
    lines.append(f"{'part':<24}{'power':>10}")
    for name in ("tree buffers", "clock gates", "clock wire", "register clock pins", "macro clock pins",
                 "logic on the clock"):
        lines.append(f"{name:<24}{mw(split.get(name, 0.0)):>10}")
    lines.append(f"{'all':<24}{mw(sum(split.values())):>10}")
    lines.append(f"tree buffers {split_count['tree buffers']}, clock gates {split_count['clock gates']}, "
                 f"register clock pins {sink_count['register']}, clock nets {len(clock_nets)}, "
                 f"clock wire {clock_wire_um:.0f} um")
    for kind in ("free-running", "gated"):
        levels = register_levels.get(kind, [])
        if levels:
            lines.append(f"{kind} registers {len(levels)}: clock cells from the port {min(levels)} to {max(levels)}, "
                         f"mean {sum(levels) / len(levels):.1f} (gate and clock mux included)")
    lines.append("")
    lines.append("BY UNIT (mW)")
    lines.append(f"{'unit':<26}{'cells':>7}{'regs':>6}{'gated':>7}{'seq':>9}{'comb':>9}{'clock':>9}{'macro':>8}"
                 f"{'total':>9}")
    order = sorted(units, key=lambda unit: -units[unit]["total"])
    for unit in order:
        values = units[unit]
        if unit == "fill":
            continue
        regs = unit_registers.get(unit, [0, 0, set()])
        lines.append(f"{unit:<26}{int(values['cells']):>7}{regs[0]:>6}{regs[1]:>7}{mw(values['sequential']):>9}"
                     f"{mw(values['combinational']):>9}{mw(values['clock network']):>9}{mw(values['macro']):>8}"
                     f"{mw(values['total']):>9}")
    all_regs = sum(entry[0] for entry in unit_registers.values())
    all_gated = sum(entry[1] for entry in unit_registers.values())
    lines.append(f"registers {all_regs}, behind a clock gate {all_gated}")
    lines.append("")
    lines.append("CLOCK GATES")
    lines.append(f"{'gate':<48}{'regs':>6}{'enabled':>9}{'reg mW':>9}")
    for gate in sorted(gate_registers):
        lines.append(f"{gate:<48}{gate_registers[gate]:>6}{enabled(gate) * 100:>8.1f}%{mw(gate_power[gate]):>9}")
    lines.append(f"{'(free-running clock)':<48}{all_regs - all_gated:>6}{'100.0%':>9}"
                 f"{mw(gate_power['(free-running)']):>9}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "power_breakdown.txt"), "w") as handle:
        handle.write(text)
    with open(os.path.join(args.out, "registers.tsv"), "w") as handle:
        handle.write("register\tcell\tgate\ttotal_w\n")
        for name, master, gate in sorted(registers):
            handle.write(f"{name}\t{master}\t{gate or ''}\t{power.get(name, (0, 0, 0, 0, 0))[4]}\n")
    print(text)
    print("POWER BREAKDOWN DONE")


main()
