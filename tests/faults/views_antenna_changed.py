#!/usr/bin/env python3
# deliberate test bug: the abstract's jd_in_data[0] pin gives twice its gate area
import re
from pathlib import Path

lef = Path("build/views/olingo_cse.lef")
text = lef.read_text()
start = text.index("  PIN jd_in_data[0]\n")
end = text.index("  END jd_in_data[0]\n", start)
pin, count = re.subn(r"ANTENNAGATEAREA (\S+) ;", lambda match: f"ANTENNAGATEAREA {2 * float(match[1]):.4f} ;",
                     text[start:end])
assert count == 1
lef.write_text(text[:start] + pin + text[end:])
