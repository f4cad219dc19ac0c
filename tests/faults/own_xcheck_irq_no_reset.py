# deliberate test bug: the irq flop of the final netlist loses its reset and holds its own value, so irq
# stays unknown after both resets.
import re
import sys
from pathlib import Path

NETLIST = Path("build/flow/6_final.v")

text = NETLIST.read_text()
flop = re.search(r"^ (sg13g2_sdfrbpq_\w+) (\\u_regs/irq\$\S+)\s+\((.*?)\);", text, re.M | re.S)
if flop is None:
    sys.exit(f"{NETLIST} has no irq flop in u_regs")
pins = flop[3]
output = re.search(r"\.Q\(([^()]+?)\s*\)", pins)
if output is None or ".RESET_B(" not in pins or ".D(" not in pins:
    sys.exit(f"{flop[2]} lacks Q, D or RESET_B")

pins = re.sub(r"\.RESET_B\([^()]+\)", ".RESET_B(1'b1)", pins)
pins = re.sub(r"\.D\([^()]+\)", f".D({output[1]} )", pins)
NETLIST.write_text(text[:flop.start(3)] + pins + text[flop.end(3):])
print(f"{flop[2]} ({flop[1]}): RESET_B tied high, D from its own Q {output[1]}")
