#!/usr/bin/env python3
# deliberate test bug: the setup arcs of the rx_i pins in the slow Liberty view are scaled by 1.5
import re
from pathlib import Path

lib = Path("build/views/olingo_cse_slow.lib")
text = lib.read_text()
for bit in range(8):
    start = text.index(f'pin("rx_i[{bit}]")')
    setup = text.index("timing_type : setup_rising;", start)
    end = text.index("\n      }", setup)
    arc = re.sub(r'values\("([-0-9.]+)"\)', lambda value: f'values("{float(value[1]) * 1.5:.5f}")', text[setup:end])
    text = text[:setup] + arc + text[end:]
lib.write_text(text)
