#!/usr/bin/env python3
# deliberate test bug: one byte more at the end of the abstract, which every other check reads as before
from pathlib import Path

lef = Path("build/views/olingo_cse.lef")
lef.write_bytes(lef.read_bytes() + b"\n")
