#!/usr/bin/env python3
# deliberate test bug: the abstract's rx_i[0] pin is moved 2 um north, off its labelled pin shape in the layout
from pathlib import Path

lef = Path("build/views/olingo_cse.lef")
text = lef.read_text()
pin = text.index("  PIN rx_i[0]\n")
rect = text.index("RECT  0 726.5 0.72 726.7 ;", pin)
lef.write_text(text[:rect] + "RECT  0 728.5 0.72 728.7 ;" + text[rect + len("RECT  0 726.5 0.72 726.7 ;"):])
