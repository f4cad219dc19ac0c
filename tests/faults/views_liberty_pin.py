#!/usr/bin/env python3
# deliberate test bug: the slow Liberty view names the irq pin irq_n
from pathlib import Path

lib = Path("build/views/olingo_cse_slow.lib")
text = lib.read_text()
assert text.count('pin("irq")') == 1
lib.write_text(text.replace('pin("irq")', 'pin("irq_n")'))
