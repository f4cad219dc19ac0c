#!/usr/bin/env python3
# deliberate test bug: the abstract's jd_in_data[0] pin loses its antenna lines, and keeps every other line
from pathlib import Path

lef = Path("build/views/olingo_cse.lef")
lines = lef.read_text().splitlines(keepends=True)
start = lines.index("  PIN jd_in_data[0]\n")
end = lines.index("  END jd_in_data[0]\n", start)
pin = [line for line in lines[start:end] if not line.split()[0].startswith("ANTENNA")]
assert len(pin) < end - start
lef.write_text("".join(lines[:start] + pin + lines[end:]))
