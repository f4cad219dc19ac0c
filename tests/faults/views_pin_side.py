#!/usr/bin/env python3
# deliberate test bug: the abstract's irq pin is moved from the north edge to the south edge
from pathlib import Path

lef = Path("build/views/olingo_cse.lef")
text = lef.read_text()
old = "  PIN irq\n    DIRECTION OUTPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER Metal2 ;\n        RECT  1703.9 1401.66 1704.1 1402.38 ;"
assert old in text
lef.write_text(text.replace(old, old.replace("1703.9 1401.66 1704.1 1402.38", "1703.9 0 1704.1 0.72")))
