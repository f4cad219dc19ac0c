# Sign-off of Olingo-CSE with the kit's current cell library (libs.ref) at every corner, in place of the flow
# platform's copy that the default corners read. The layout, modes and entries are the base configuration's;
# the project's own checks and the faults run once, with the base configuration.
include = ["signoff/olingo_cse.limits.toml", "signoff/olingo_cse.common.toml"]
name = "olingo_cse-kitlib"
design = "design.json"

# The flow's build folder, which -D flow=FOLDER points at another build
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
