# deliberate test bug: release 1.1's final DEF moves one component by one site, as a changed rebuild would.
import re

DEF = "build/flow/6_final.def"

with open(DEF) as handle:
    text = handle.read()
match = re.search(r"(- spare_13_9 sg13g2_dfrbp_1 \+ PLACED \( )(\d+) ", text)
if match is None:
    raise SystemExit(f"{DEF} has no placed spare_13_9")
text = text[:match.start(2)] + str(int(match.group(2)) + 480) + text[match.end(2):]
with open(DEF, "w") as handle:
    handle.write(text)
print("spare_13_9 moved by one site in the final DEF")
