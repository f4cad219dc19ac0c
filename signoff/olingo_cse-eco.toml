# Sign-off of release 1.2, the metal-only ECO on release 1.1's final layout, with the flow platform's cell library.
# The variant olingo_cse-eco-kitlib signs off the same ECO layout with the kit's current cell library.
include = ["signoff/olingo_cse.limits.toml", "signoff/olingo_cse.common.toml", "signoff/olingo_cse-eco.common.toml"]
name = "olingo_cse-eco"

# FAULTS
# The start check stops the ECO on any DEF other than release 1.1's (R19).
[[fault]]
name = "eco_start_changed_def"
build = "python3 tests/faults/eco_start_changed_def.py"
command = "python3 scripts/eco_start.py build/flow/6_final.def eco/release-1.1-def.sha256"
says = "ECO START FAIL"
needs = ["build/flow/6_final.def"]
release = true

# The scan check accepts the used spare flop by name only: another spare flop wired up fails it. The ECO's query
# chose spare_20_9 (build/eco/flow/scratch/plan.json), and this name must follow it.
[[fault]]
name = "eco_scan_shift_used_spare_other"
build = "openroad -python -no_init -exit tests/faults/own_scan_shift_used_spare_other.py"
command = "python3 scripts/scan_shift.py build/eco/flow/6_final.odb --report build/flow/scan_chains.txt --work build/checks/eco/scan_shift --used-spare 'spare_20_9=strobe hold register of release 1.2'"
says = "1 flops are not scan flops, first spare_5_9"
needs = ["build/eco/flow/6_final.odb", "build/flow/scan_chains.txt"]
release = true

# The own mutants on the changed lines fail when one of them cannot be caught.
[[fault]]
name = "eco_mutants_no_change"
patch = "tests/faults/eco_mutants_no_change.patch"
command = "make eco-mutants"
says = "ECO MUTANTS FAIL"
