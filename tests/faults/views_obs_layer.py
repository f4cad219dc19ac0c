#!/usr/bin/env python3
# deliberate test bug: the abstract's obstructions lose every Metal3 rectangle
import re
from pathlib import Path

lef = Path("build/views/olingo_cse.lef")
text = lef.read_text()
obs = text.index("\n  OBS\n")
text, count = re.subn(r"\n    LAYER Metal3 ;(\n     RECT [^\n]*)+", "", text[obs:])
assert count == 1
lef.write_text(lef.read_text()[:obs] + text)
