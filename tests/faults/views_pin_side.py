#!/usr/bin/env python3
# deliberate test bug: the abstract's irq pin is moved from the north edge to the south edge
import re
from pathlib import Path

lef = Path("build/views/olingo_cse.lef")
text = lef.read_text()

# The pin's antenna lines stand between USE and PORT.
pin = re.compile(r"(  PIN irq\n    DIRECTION OUTPUT ;\n    USE SIGNAL ;\n(?: +ANTENNA[^\n]*\n)*    PORT\n      LAYER Metal2 ;\n"
                 r"        RECT  )1703\.9 1401\.66 1704\.1 1402\.38( ;)")
text, count = pin.subn(r"\g<1>1703.9 0 1704.1 0.72\g<2>", text)
assert count == 1
lef.write_text(text)
