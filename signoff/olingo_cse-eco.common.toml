# The part that both sign-off configurations of release 1.2 share: the patched sources, the ECO's files and the
# frozen start. Each includes it with the locked limits and release 1.1's shared entries.

# The patched copy of the sources (make eco-src): the patches in eco/ applied to rtl/, tb/, model/ and design.json.
design = "build/eco/src/design.json"

# The ECO's build folder, and release 1.1's, which the ECO starts from
[vars]
flow = "build/eco/flow"
base = "build/flow"

# files.synth is the patched RTL synthesized for equivalence only.
[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# A metal-only change: the same cells in the same places, fill included, the same pins and outline. layers names
# the layers whose wires and vias must not change, so only Metal1 to Metal3, Via1 and Via2 may change, and Metal4,
# Metal5, TopMetal1 and their vias keep their masks.
[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via3", "Via4", "TopVia1", "TopVia2"]
reason = "Release 1.2 is a metal-only ECO with spare cells on release 1.1's taped-out layout: only the Metal1 to Metal3, Via1 and Via2 masks may change."

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

