# Olingo-CSE

Olingo-CSE is the TD-SCDMA downlink pilot and cell-search engine of the handset modem. It correlates every chip
position of the 1.28 Mcps sample stream against the 32 SYNC_DL codes with four segment correlator lanes,
accumulates a timing score per chip position over subframes in four SRAMs, captures TS0 and DwPTS into two ping-pong
SRAMs once timing is found, picks the scrambling code from the TS0 midamble, and marks the multiframe from the DwPTS
phase. Firmware reaches it over AXI4-Lite. The joint detector's 128-bit soft-symbol bus crosses it from west to east
in exactly two register stages.

It is one flat hard macro in IHP SG13G2 with six RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs and about 33,000 cells
(44,600 after scan, clock tree and repair), 2085 x 1402 um, closed at 122.88 MHz (8.138 ns) at the slow corner.

![Routed layout, run RUN_PICTURE](runs/PICTURE_FILE)

**Status: not signed off.** STATUS_TEXT Open items stand in `signoff/pending`. The RTL is frozen (see below).

## Targets and results

TARGETS_TABLE

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the package `cse_pkg.sv` |
| `tb/` | the self-checking top-level testbench; `tb/cells/` holds behavioural models of the two kit cells that the RTL instantiates, for the project's own Verilator runs |
| `model/` | the bit-exact reference model, the test-case generator and the SYNC_DL table generator |
| `tests/cases/` | test cases written by `model/gen_cases.py` |
| `tests/xcheck/`, `tests/scan/` | benches of the four-state and the scan shift simulations |
| `constraints/` | SDC for modes `func` and `shift`, and the SDC that the timing views are written from |
| `flow/` | the ORFS synthesis configuration and the team's Tcl stages, from floorplan to ECO, GDS and views |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records, sign-off figures and layout pictures |

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout (with its Python module as `$PYTHON_EXE`), Python 3 with
numpy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs the Python packages and Debian's `make`
and `git`; the EDA tools must already be on the machine.

## Running

The test command is `make ci`, which `.ci/run` calls. It runs the model's tests; `signoff run --only
lock,design,bench,coverage,mutants`; the flow through detailed placement with its checks (unconstrained endpoints,
constraints that match nothing, macro legality, supply connections, the floorplan and scan targets); the four-state
simulation and the scan shift simulation on the placed netlist; and `signoff run --early` on the placed database.

`make signoff` builds the layout from synthesis to GDS (stages `synth`, `floorplan`, `pdn`, `place`, `cts`, `route`,
`eco`, `finish`), runs `signoff run signoff/olingo_cse.toml` with every check in both modes, then the project's own
checks on the same layout: the scan shift simulation through every chain of the final netlist, the four-state
simulation of the final netlist, the floorplan check (utilization and chain balance among others), the longest
routed segment-file port net against 400 um, and TopMetal2 use and spacing in the GDS. Any miss fails the target.
It takes about two and a half hours on 8 cores from an empty build folder. `make signoff SIGNOFF_ARGS=--record`
also renews `runs/signoff.csv`.

`make views` writes the hand-off views into `build/views/`: GDS, LEF, the final netlist, the SDC, and SPEF and Liberty
at the slow and fast corners, each timing view from a session with only its own corner loaded (integration notes,
section Views).

A stage reruns when the content of its inputs changes. `build/` may be a link to a folder elsewhere. The SDC sets no
slew limit on clock paths, so the project has no clock-slew script; sign-off holds clock pins to 150 ps.

## RTL freeze

The RTL is frozen at RTL_FREEZE_COMMIT. From here on an RTL change needs a reason from a report, a review or a
failing test, written in its commit.

## Open items

OPEN_ITEMS
