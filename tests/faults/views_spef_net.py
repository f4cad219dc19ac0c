#!/usr/bin/env python3
# deliberate test bug: the slow SPEF loses the parasitics of net accum_count[0]
import re
from pathlib import Path

spef = Path("build/views/olingo_cse_slow.spef")
text = spef.read_text()
index = re.search(r"^(\*\d+) accum_count\\\[0\\\]$", text, re.M)[1]
text, count = re.subn(rf"^\*D_NET {re.escape(index)} .*?^\*END\n", "", text, flags=re.S | re.M)
assert count == 1
spef.write_text(text)
