# Sign-off of release 1.2's ECO layout with the kit's current cell library (libs.ref) at every corner. The layout,
# modes and entries are the ECO configuration's; the own checks and the faults run once, with that configuration.
include = ["signoff/olingo_cse.limits.toml", "signoff/olingo_cse.common.toml", "signoff/olingo_cse-eco.common.toml"]
name = "olingo_cse-eco-kitlib"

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
