import argparse
import re
import statistics
import sys

# Input groups as the port records take them. A group is a list of name patterns, * and ? as wildcards.
GROUPS = [
    ("rx_*", ["rx_*"]),
    ("jd_in_*", ["jd_in_*"]),
    ("s_axi_* inputs", ["s_axi_*"]),
    ("bist_* inputs", ["bist_*"]),
    ("scan_in*", ["scan_in*"]),
    ("scan_en, test_mode", ["scan_en", "test_mode"]),
    ("rst_n, aresetn", ["rst_n", "aresetn"]),
    ("clk", ["clk"]),
    ("aclk", ["aclk"]),
]
FIGURES = ["capacitance", "rise_capacitance", "fall_capacitance"]
LOAD_UNITS = {"pf": 1e3, "ff": 1.0}


def fail(message):
    sys.exit(f"liberty_pins: {message}")


# LIBERTY READER
# Groups become {"kind", "arguments", "attributes", "groups"}; complex attributes keep their argument text.
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    return TOKEN.findall(text)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_group(stream, position):
    kind = stream[position]
    if stream[position + 1] != "(":
        fail(f"group {kind} without arguments")
    position += 2
    arguments = []
    while stream[position] != ")":
        if stream[position] != ",":
            arguments.append(unquote(stream[position]))
        position += 1
    if stream[position + 1] != "{":
        fail(f"group {kind} without a body")
    group = {"kind": kind, "arguments": arguments, "attributes": {}, "groups": []}
    position += 2
    while stream[position] != "}":
        name = stream[position]
        if stream[position + 1] == ":":
            value = []
            position += 2
            while stream[position] not in (";", "}") and not (stream[position + 1] in (":", "(") and value):
                value.append(unquote(stream[position]))
                position += 1
            if stream[position] == ";":
                position += 1
            group["attributes"][name] = " ".join(value)
        elif stream[position + 1] == "(":
            end = stream.index(")", position)
            if stream[end + 1] == "{":
                child, position = parse_group(stream, position)
                group["groups"].append(child)
            else:
                group["attributes"][name] = [unquote(token) for token in stream[position + 2:end] if token != ","]
                position = end + 1
                if stream[position] == ";":
                    position += 1
        else:
            fail(f"cannot read the Liberty text near {' '.join(stream[position:position + 8])}")
    return group, position + 1


def read_library(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    stream = tokens(text)
    if not stream or stream[0] != "library":
        fail(f"{path} is no Liberty library")
    library, _ = parse_group(stream, 0)
    return library


def children(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


# PINS OF THE CELL
# Bit pins take the bus's direction but must give their own capacitance: the views write a zero capacitance on
# each bus, which would pass a bit without one off as unloaded. A bus without bit pins is widened from its type.
def cell_pins(library, cell_name):
    cells = children(library, "cell")
    if cell_name:
        cells = [cell for cell in cells if cell["arguments"] == [cell_name]]
    if len(cells) != 1:
        fail(f"{len(cells)} cells match; name one with --cell")
    cell = cells[0]
    types = {group["arguments"][0]: group["attributes"] for group in children(library, "type")}
    pins = {}
    for pin in children(cell, "pin"):
        pins[pin["arguments"][0]] = pin["attributes"]
    for bus in children(cell, "bus"):
        name = bus["arguments"][0]
        inherited = {key: value for key, value in bus["attributes"].items() if key in FIGURES + ["direction"]}
        bits = children(bus, "pin")
        if bits:
            for bit in bits:
                pins[bit["arguments"][0]] = {"direction": inherited.get("direction"), **bit["attributes"]}
        else:
            bus_type = types.get(bus["attributes"].get("bus_type", ""))
            if bus_type is None:
                fail(f"bus {name} has no bit pins and no known bus type")
            first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
            for index in range(min(first, last), max(first, last) + 1):
                pins[f"{name}[{index}]"] = dict(inherited)
    return cell["arguments"][0], pins


def load_scale(library):
    unit = library["attributes"].get("capacitive_load_unit")
    if not isinstance(unit, list) or len(unit) != 2 or unit[1].lower() not in LOAD_UNITS:
        fail("the library gives no capacitive_load_unit in pF or fF")
    return float(unit[0]) * LOAD_UNITS[unit[1].lower()]


def pattern_regex(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + r"\Z")


def matching(names, patterns):
    found = []
    for pattern in patterns:
        regex = pattern_regex(pattern)
        found += [name for name in names if regex.match(name) and name not in found]
    return found


def figures(attributes, scale, name):
    if "capacitance" not in attributes:
        fail(f"pin {name} has no capacitance")
    return {figure: float(attributes[figure]) * scale if figure in attributes else None for figure in FIGURES}


def number(value, width):
    return f"{value:{width}.2f}" if value is not None else f"{'-':>{width}}"


# TABLES
def pin_table(pins, patterns, scale):
    names = matching(list(pins), patterns)
    for pattern in patterns:
        if not matching(list(pins), [pattern]):
            fail(f"no pin matches {pattern}")
    lines = [f"{'pin':<24} {'direction':<9} {'cap':>7} {'rise':>7} {'fall':>7}"]
    for name in names:
        values = figures(pins[name], scale, name)
        lines.append(f"{name:<24} {pins[name].get('direction', '-'):<9} "
                     + " ".join(number(values[figure], 7) for figure in FIGURES))
    return lines


def group_table(pins, scale):
    inputs = [name for name, attributes in pins.items() if attributes.get("direction") == "input"]
    grouped = {}
    lines = [f"{'':<22} {'':>5} {'':>6} {'cap fF':<23} {'rise cap fF':<23} {'fall cap fF'}",
             f"{'input group':<22} {'pins':>5} {'loaded':>6} "
             + " ".join(f"{'min':>7} {'mean':>7} {'max':>7}" for _ in FIGURES)]
    for label, patterns in GROUPS:
        names = matching(inputs, patterns)
        if not names:
            fail(f"the group {label} matches no input pin")
        for name in names:
            if name in grouped:
                fail(f"the input pin {name} is in the groups {grouped[name]}, {label}")
            grouped[name] = label

        # An input that reaches no gate has no capacitance in the view; it is counted but left out of the figures.
        loaded = [name for name in names if figures(pins[name], scale, name)["capacitance"] > 0]
        if not loaded:
            fail(f"no input pin of the group {label} has capacitance")
        columns = []
        for figure in FIGURES:
            values = [figures(pins[name], scale, name)[figure] for name in loaded]
            given = [value for value in values if value is not None]
            if given and len(given) != len(values):
                fail(f"the group {label} gives {figure} for {len(given)} of its {len(values)} loaded pins")
            if given:
                columns.append(f"{min(given):7.2f} {statistics.mean(given):7.2f} {max(given):7.2f}")
            else:
                columns.append(f"{'-':>7} {'-':>7} {'-':>7}")
        lines.append(f"{label:<22} {len(names):5d} {len(loaded):6d} " + " ".join(columns))
    left_out = [name for name in inputs if name not in grouped]
    if left_out:
        fail(f"the input pins {', '.join(left_out)} are in no group")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Input pin capacitance of the block's Liberty views, in fF.")
    parser.add_argument("liberty", nargs="+", help="Liberty views, one table each")
    parser.add_argument("--pins", nargs="+", metavar="PATTERN",
                        help="pins to list, * and ? as wildcards; without it, min, mean and max of each input group")
    parser.add_argument("--cell", help="cell to read, when a library holds more than one")
    arguments = parser.parse_args()

    tables = []
    for path in arguments.liberty:
        library = read_library(path)
        scale = load_scale(library)
        cell, pins = cell_pins(library, arguments.cell)
        lines = [f"Pin capacitance in fF of {cell} in {path}"]
        if arguments.pins:
            lines += pin_table(pins, arguments.pins, scale)
        else:
            lines += group_table(pins, scale)
        tables.append("\n".join(lines))
    print("\n\n".join(tables))


if __name__ == "__main__":
    main()
