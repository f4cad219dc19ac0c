# Olingo-CSE, release 1.0

Olingo-CSE is the TD-SCDMA downlink pilot and cell-search engine of the handset modem. It correlates every chip
position of the 1.28 Mcps sample stream against the 32 SYNC_DL codes with four segment correlator lanes,
accumulates a timing score per chip position over subframes in four SRAMs, captures TS0 and DwPTS into two ping-pong
SRAMs once timing is found, picks the scrambling code from the TS0 midamble, and marks the multiframe from the DwPTS
phase. Firmware reaches it over AXI4-Lite. The joint detector's 128-bit soft-symbol bus crosses it from west to east
in exactly two register stages.

It is one flat hard macro in IHP SG13G2, 2085.12 x 1402.38 um, with six RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs and
about 33,000 synthesized cells (44,639 placed with scan, clock tree and repair), closed at 122.88 MHz (8.138 ns) at
the slow corner.

![Routed layout, run R12](runs/r12-routed.png)

**Release 1.0 is signed off.** Run R12, a fresh clone of commit 4e9549f built into an empty build folder with
`make signoff SIGNOFF_ARGS=--release`, gave SIGNOFF PASS with the release bars (31 checks passed, 15 of 15 faults caught), every own check
passed on the same layout, and the hand-off views passed `make check-views`. `signoff/pending` is empty. Every figure
below is R12's and comes from that commit. R12's layout is that of R10 and R11, with the same final DEF, netlist and SPEF byte for byte (run records R11, R12).

## Targets and results

| target | specification | measured in R12 |
|---|---|---|
| sign-off verdict | SIGNOFF PASS with `--release` | SIGNOFF PASS, 31 checks passed, 15 of 15 faults caught |
| function, bit-exact against the model | all bench runs pass | 11 of 11 runs pass, on RTL and on the synthesized and final netlists |
| sweep length (four lanes) | at most 86 cycles | 64 cycles |
| sweep cycles x lanes | at most 258 | 256 |
| pass-through latency | exactly two cycles | 2 cycles |
| outline | die area at most 2,925,000 um2 | 2085.12 x 1402.38 um, 2,924,131 um2 |
| planned size | about 30,000 cells | 31,238 logic cells (33,146 synthesized, 44,639 placed with scan, tree and repair) |
| starting utilization | 53% | 52.87% after the scan swap; 58.4% final with macros |
| setup, slow corner, OCV, modes func and shift | met | +0.121 ns worst (func, slow) |
| hold, every corner, modes func and shift | met | +0.066 ns worst (func and shift, fast) |
| clock uncertainty 250 / 400 / 50 ps | in the SDC | passes the sdc check |
| port budgets (3.3, 3.7 and 8.1 ns) | in the SDC | passes the sdc check |
| scan chains balanced | within 10% | 8 chains of 697 or 698 flops, shifted through on the final netlist |
| longest segment-file port net | 400 um routed | 319.5 um |
| static IR drop | 3% per rail | 0.108% (estimate: typical-corner power) |
| DRC and LVS (kit decks) | clean | both clean (862 DRC rules; SRAM inner cells black-boxed by the kit) |
| routing, antennas | clean | 0 router markers, antenna check passes |
| TopMetal2 | none (chip's layer) | no shape |
| line and branch coverage | 90% each | lines 99.77% (856 of 858), branches 99.18% (363 of 366) |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 17 of 20 in control (85%) |
| power on the workload | 20 to 40 mW planned | 39.2 mW (estimate: typical corner, SRAM accesses not modelled) |
| views against the layout | within 0.163 ns a port | worst 0.110 ns (hold, `s_axi_bvalid`, slow) |

## What is closed and what is open

Closed: the function against the model, throughput, the outline, timing in both modes at every corner, the layout
and its decks, the power grid, scan, the views and the integration notes (doc/integration.rst).

Open, each written down with its reason:

- The SYNC_DL table is a documented substitute (a Gold family) from `model/syncdl_codes.py`, because TS 25.223,
  Annex AA (Table AA.1) could not be obtained. The block searches for the substitute codes until the standard's
  table replaces it, which changes only the ROM table and the model's copy and needs a new layout.
- Sign-off times with the flow platform's copy of the cell library (revision 0.1.3, no pin capacitance ranges).
  The kit's revision 0.1.4 in `$PDK_ROOT`, which the back end and the views use, gives 412 pins a range of about
  10%, and with it the worst func setup at the slow corner is -0.144 ns on three lane endpoints of one sweep
  register (run record R11). Sign-off's verdict stands on the library it reads.
- The SRAM's Liberty has no access energy, so the power figure leaves out the SRAM accesses (0.025 mW for all six).
- The kit's fast SRAM view is at -55 C against the cells' -40 C.
- Scan capture (`test_mode` = 1, `scan_en` = 0) has no timing mode of its own; only func and shift are timed.
- Five mutants survive, each equivalent at the ports: a START-with-STOP term in the score unit that the register bank
  makes redundant (START is dropped when STOP is set in the same write); an extra read of the idle capture SRAM that
  changes no contents and reaches no output outside BIST; the phase unit's re-arm, which the capture position always
  renews before the pair is seen; the register bank's acknowledge reset, which differs only for one `clk` cycle after
  the core reset while no request can be up; and the midamble unit's busy term, since captures come over 400,000
  cycles apart against its 4,105.
- The ECO after routing can only resize and add hold buffers on a routed database: buffering fails there
  (RSZ-0075), and rerouted nets are guided without the existing wires (R09). Setup is therefore closed before
  detailed routing and only trimmed after it.
- The abstract's obstructions cover the block's own metal only, so the chip must place a routing blockage from
  Metal1 to TopMetal1 over the outline (integration notes, section Routing over the block).

## Release

`make signoff` rebuilds everything from the commit: synthesis to GDS (stages `synth`, `floorplan`, `pdn`, `place`,
`cts`, `route`, `eco`, `finish`), the hand-off views with their check, the sign-off command, then the project's own
checks. From an empty build folder on 8 threads it took 50 minutes in R12 (54 minutes in R11, without the views and
faults). `make views` alone writes the views into `build/views/` and checks them:

| view | contents |
|---|---|
| `olingo_cse.gds` | the layout with the kit's cell and SRAM layouts (the SRAM bit-cell kit cells are empty, as in the kit) |
| `olingo_cse.lef` | the abstract, supplies on TopMetal1, signal pins on the edges |
| `olingo_cse.v` | the final netlist without fill cells |
| `olingo_cse.sdc` | the functional constraints as timed on the final layout |
| `olingo_cse_slow.lib`, `olingo_cse_fast.lib` | timing models, each written in a session with only its corner loaded |
| `olingo_cse_slow.spef`, `olingo_cse_fast.spef` | the extracted wires at each corner |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the package `cse_pkg.sv` |
| `tb/` | the self-checking top-level testbench; `tb/cells/` holds behavioural models of the two kit cells that the RTL instantiates, for the project's own Verilator runs |
| `model/` | the bit-exact reference model, the test-case generator and the SYNC_DL table generator |
| `tests/cases/` | test cases written by `model/gen_cases.py` |
| `tests/xcheck/`, `tests/scan/` | benches of the four-state and the scan shift simulations |
| `tests/faults/` | the bad inputs that each own check is seen to fail on, planted by sign-off's release run |
| `constraints/` | SDC for modes `func` and `shift`, and the SDC that the timing views are written from |
| `flow/` | the ORFS synthesis configuration and the team's Tcl stages, from floorplan to ECO, GDS, views and run records |
| `scripts/` | the project's own checks, the record scripts, the integration tables and the layout pictures |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes (with tables generated by `scripts/integration_tables.py`) |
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

`make signoff` runs every check in both modes on the final layout and its views, then the project's own checks: the
scan shift simulation through every chain of the final netlist, the four-state simulation of the final netlist, the
floorplan check (utilization and chain balance among others), the longest routed segment-file port net against
400 um, TopMetal2 use and spacing in the GDS, and `make check-views`. Any miss fails the target.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; `SIGNOFF_ARGS=--release` adds the faults that need the layout.
`make -n signoff` prints the recipe and builds nothing.

`make records-timing`, `records-clock`, `records-route` and `records-place` write the run records' figures and the
placement picture from a finished build, and build nothing.

Every layout stage runs on 8 threads (`FLOW_THREADS`), the count that `runs/signoff.csv` was made with; `NUM_CORES`
sets only the jobs of the sign-off command. A stage reruns when the content of its inputs changes, its script, the
constraints and the sign-off clock helper they source, the tool versions and the stage before. `build/` may be a
link to a folder elsewhere. The SDC sets no slew limit on clock paths, so the project has no clock-slew script;
sign-off holds clock pins to 150 ps.

The bench's eleven runs took 31.7 s one after another on this machine. Sign-off sums their own times while they run
side by side with other checks, which read 37.8 s in R11 and 42.4 s in R10; design.json keeps 40 s.

## RTL freeze

The RTL is frozen with R10's sign-off and has not changed since 3c2c369. An RTL change needs a reason from a report,
a review or a failing test, written in its commit.
