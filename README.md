# Olingo-CSE, release 3.0

Olingo-CSE is the TD-SCDMA downlink pilot and cell-search engine of the handset modem. It correlates every chip
position of the 1.28 Mcps sample stream against the 32 SYNC_DL codes with four segment correlator lanes,
accumulates a timing score per chip position over subframes in four SRAMs, captures TS0 and DwPTS into two ping-pong
SRAMs once timing is found, picks the scrambling code from the TS0 midamble, and marks the multiframe from the DwPTS
phase. Firmware reaches it over AXI4-Lite. The joint detector's 128-bit soft-symbol bus crosses it from west to east
in exactly two register stages.

It is one flat hard macro in IHP SG13G2, 2085.12 x 1402.38 um, with six RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs and
about 33,000 synthesized cells (45,114 placed with scan, spare cells, clock tree, diodes and
repair), closed at 122.88 MHz (8.138 ns) at the slow corner.

![Routed layout of release 3.0, run R37](runs/r37-routed.png)

**Release 3.0** is run R37, a fresh clone of commit 4c1b5b4 built into an empty build folder with `make signoff
SIGNOFF_ARGS=--release NUM_CORES=8`, which gave SIGNOFF PASS with both configurations, 31 checks with the flow
platform's cell library (22 of 22 faults caught, record 23 of 23) and 30 with the kit's (record 23 of 23), in 106
minutes. Every own check, both antenna decks among them, and `make check-views` (35 items) passed on the same
layout, whose final DEF is R35's (`flow/release-3.0-def.sha256`). It is a new base-layer revision of release 2.0 (ID
0x4F4C0300) with release 2.0's function, clocks, targets, outline and pins.
One `sg13g2_antennanp` sits on the net of every signal input pin that reaches a gate, and the abstract LEF carries
antenna figures, written by `scripts/abstract_antenna.py` and held by `make check-views`. The nets into the SRAMs
are held to the whole antenna ratio through a run-time copy of the SRAM's LEF, and a stricter copy of the kit's
antenna deck joins the own checks. What the chip must know is in the integration notes (Olingo-CSE integration
notes, section Antenna protection), and releases 1.0 to 2.0 are in the release notes (Olingo-CSE release notes).
Commit b2e4b72 rebuilds release 2.0, 7bc9d06 release 1.2 (and release 1.1 on the way), 45339ef release 1.1 and
4e9549f release 1.0, each with the locked set that was in force at its release.

## Targets and results

Power and IR drop rest on the typical corner alone, so their figures are estimates.

| target | goal or limit | release 3.0, run R37 |
|---|---|---|
| sign-off verdict | SIGNOFF PASS with `--release`, both configurations | SIGNOFF PASS with both configurations (R37): platform 31 checks, 22 of 22 faults caught, record 23 of 23; kit's 30 checks, record 23 of 23 |
| function, bit-exact against the model | all bench runs pass | 12 of 12 runs pass, on RTL and on the synthesized and final netlists; the extra bench's 2 runs pass on RTL |
| sweep length (four lanes) | at most 86 cycles | 64 cycles |
| sweep cycles x lanes | at most 258 | 256 |
| pass-through latency | exactly two cycles | 2 cycles |
| outline | die area at most 2,925,000 um2 | 2085.12 x 1402.38 um, 2,924,131 um2 (release 1.1's) |
| planned size | about 30,000 cells | 30,646 logic cells (32,566 synthesized, 45,114 placed with scan, spare cells, tree, diodes and repair) |
| spare cells | 22 groups of ten | 220, 0.49% of the placed cells |
| starting utilization | 53% | 52.82% after the scan swap, before any diode; 58.8% final with macros |
| setup, slow corner, OCV, modes func, shift and capture, both libraries | met | +0.292 ns worst (func, slow, platform library); +0.091 ns (func, slow, kit's library) |
| hold, every corner, modes func, shift and capture, both libraries | met | +0.079 ns worst (func, shift and capture, fast, platform library); +0.051 ns (kit's library) |
| crossing hold, `aclk` 0 to 1.0 ns after `clk`, ideal clock drivers | met | +0.111 ns (platform library), +0.066 ns (kit), `clk` to `aclk`, fast, `aclk` at 1.0 ns (R35's records) |
| clock uncertainty 250 / 400 / 50 ps | in the SDC | passes the sdc check in func, shift and capture |
| port budgets (3.3, 3.7 and 8.1 ns) | in the SDC | passes the sdc check in func, shift and capture; port registers and SRAMs within the clocks check's reach of the mean |
| scan chains balanced | within 10% | 8 chains of 698 or 699 flops, shifted through on the final netlist |
| longest segment-file port net | 400 um routed | 291.3 um |
| static IR drop | 3% per rail | 0.096% (estimate: typical-corner power) |
| DRC and LVS (kit decks) | clean | both clean |
| routing, antennas | clean | 0 router markers, antenna check passes; the kit's antenna deck and the stricter deck find nothing (own checks) |
| input diodes | one on every input pin that reaches a gate | 367 of 367 inputs that reach a gate; 10 unused inputs have none |
| abstract antenna figures | equal to a recount from the final DEF and the kit's cell LEF | 4,401 figures on 623 pins, worst difference 0.00000 um2; OpenROAD reads them back |
| TopMetal2 | none (the chip's layer) | no shape |
| abstract obstructions | Metal1 to TopMetal1 over the outline, open only at pins | the LEF without its 5,024 antenna lines is release 1.1's, byte for byte (`make check-views`) |
| line and branch coverage | 90% each | lines 99.8%, branches 95.4% by the design's bench alone (100% and 95.9% with the extra bench) |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 17 of 20 in control (85%) by the design's bench, which binds at a release; 29 of 30 and 18 of 20 with the extra bench |
| power on the workload | 20 to 40 mW planned | 30.9 mW, 31.4 mW with the kit's library (estimate: typical corner, SRAM accesses not modelled) |
| workload power goal of release 2.0 | at most 33.0 mW with both libraries | met: 30.926 mW (platform library), 31.409 mW (kit's) |
| views against the layout | within 0.163 ns a port | worst 0.130 ns (hold, `scan_out[7]`, slow) |
| metal-only change | only Metal1 to Metal3, Via1 and Via2 | not a target (new base layers) |

## What is open

- The ECO's last func setup rounds put a buffer beside each logic cell that drives 60 fF or more on a path under
  the margin. The threshold comes from the one lane path that failed the kit's setup in R29 and R30 (an
  `sg13g2_xor2_1` on 82.6 fF), not from a derivation, and the rule was tried on no other layout. The ECO also reroutes
  every net of a cell whose nets changed, 852 nets in R30's func pass where only the changed pins' nets need it.
- The SRAM read registers (384 flops, 1.9 mW of sequential power in R23) stay on the free-running clock. A gate on
  them would add enables whose stuck-on mutants the bench cannot catch, since the SRAM model holds its output
  between reads, and that sign-off's proof cannot settle, since it cuts out the macro. The goal is met without them.
- Two mutants of the clock gates' enables are caught only by the extra bench (`tests/olingo_cse_bist_clear_tb.sv`),
  which sign-off counts outside a release only: the score unit's count gate at ACCUM above 1 (mutant 25), and BIST
  entry clearing the phase history (mutant 96). Both are real faults that the locked bench does not reach. At a
  release they count as survivors, and the bars still hold (28 of 30, 17 of 20 in control).
- Three mutants survive the design's bench in the gated RTL's draw, each equivalent at the ports: an extra read of
  the idle capture SRAM that changes no contents and reaches no output outside BIST (30), the phase unit's re-arm,
  which the capture position always renews before the pair is seen (90), and the register bank's acknowledge reset,
  which differs only for one `clk` cycle after the core reset while no request can be up (105).
- The window-start gate of the capture unit opens on a change of `tracking`. Its stuck-on mutant is equivalent only
  through the score unit, so sign-off's proof may leave it undecided if it is ever drawn.
- The tree builder balances each gate's clock pin with its subtree's delay, yet left the free-running registers
  ahead of the gated ones. The chain at the free-running root is sized by the flow on each layout to an offset of
  0.25 ns, a figure found in tree trials on R23's placement (run record R23 to R32), not derived.
- The bench's twelve runs sum to about 48 to 55 s in sign-off, over design.json's 40 s, which sign-off uses only to
  warn that gatesim and mutants run longer.
- The SYNC_DL table is a documented substitute (a Gold family) from `model/syncdl_codes.py`, because TS 25.223,
  Annex AA (Table AA.1) could not be obtained. The block searches for the substitute codes until the standard's
  table replaces it, which changes only the ROM table and the model's copy and needs a new layout.
- The SRAM's Liberty has no access energy, so the power figures leave out the SRAM accesses (0.025 mW for all six).
- The kit's fast SRAM view is at -55 C against the cells' -40 C.
- The ECO after routing can only resize and add buffers beside drivers on a routed database. Buffering along a net
  fails there (RSZ-0075), and rerouted nets are guided without the existing wires (R09). Setup is therefore closed
  before detailed routing and only trimmed after it.
- No chip-level route with the full abstract placed was tried. The abstract and its antenna figures are held by
  `make check-views` alone. The partial metal and cut areas are checked against a recount from the final DEF, which
  the same database wrote, so the check proves the writer's arithmetic rather than the layout, and OpenROAD reads
  back only the gate and diffusion areas.
- An input diode sits at most 114 um from its pin (median 29.5 um in R35). The `jd_in` pins that face S2's halo
  get theirs beyond it. No bound is set on that distance.
- The Liberty views appear to give each input pin's capacitance with the constraints' 10 fF port load added (R32's
  worst `jd_in` pin read 42.2 fF against 32.2 fF of net capacitance in the port records), as in release 2.0. This
  was not traced further.
- The crossing-hold, shared-clock, clock-power and port figures are records made by project scripts, not checks.
  The faults run with the base configuration only, whose checks the variant shares but for its Liberty files.
- Stage keys hold the tool versions but not the content of the kit's and the flow platform's files.
- The locked set of each earlier release (limits, bench and pending list) is not in this repository. A rebuild of
  release 2.0, 1.2, 1.1 or 1.0 from its commit needs the set that was in force at its release.

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout (with its Python module as `$PYTHON_EXE`), Python 3 with
numpy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs the Python packages and Debian's `make`
and `git`. The EDA tools must already be on the machine.

## Running

The test command is `make ci`, which `.ci/run` calls. It runs the model's tests, writes the run-time copy of the
SRAM's LEF (`make sram-lef`), runs `signoff run --only lock,design,bench,coverage,mutants` (the extra bench
included), the flow through detailed placement with its checks (unconstrained endpoints, constraints that match
nothing, macro legality, supply connections, the floorplan and scan targets), the four-state simulation and the scan
shift simulation, and `signoff run --early` on the placed database with both configurations.

`make signoff` rebuilds everything from the commit: synthesis to GDS (stages `synth`, `floorplan`, `pdn`, `place`,
`cts`, `route`, `eco`, `finish`), the hand-off views with their check, the sign-off command with both configurations
side by side, then the project's own checks on the layout and its views. These are the scan shift simulation through
every chain of the final netlist, the four-state simulation of the final netlist, the floorplan check, the longest
routed segment-file port net against 400 um, TopMetal2 use and spacing in the GDS, the kit's antenna deck on the GDS
(`make own-antenna-deck`, which sign-off's DRC does not run), the stricter deck (`make own-antenna-strict`) and
`make check-views`. Any miss fails the target. `make check-views` also holds the LEF with its `ANTENNA` lines
removed to release 1.1's checksum, recounts every antenna figure from the final DEF and the kit's cell LEF, and has
OpenROAD read the LEF in a fresh session. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_ARGS=--release` adds the faults that need the layout. `make -n signoff` prints the recipe and builds
nothing. From an empty build folder with `NUM_CORES=8`, R37 (release 3.0) took 106 minutes. `make views` alone writes
the views into `build/views/` and checks them (integration notes, section Views).

`make records-timing`, `records-clock`, `records-route`, `records-place`, `records-power`, `records-diodes` and
`records-ports` write the run records' figures, the placement picture, the power breakdown (from a sign-off folder,
`SIGNOFF_OUT`), the diodes by edge and on the SRAM nets, and the port timing from a finished build, and build
nothing. Give `VIEWS` with `BUILD` when they read another build, since make drops the views stamp of a build whose
views folder holds another GDS. The timing records cover every mode at both corners on both cell libraries, with the clock depth
shared by each worst path's launch and capture. The clock records give the tree, the clock power and the crossing
hold at both ends of the `aclk` window with ideal clock drivers, on both libraries.

The layout stages always run on 8 threads (`FLOW_THREADS`), the count that `runs/signoff.csv` was made with, and
`NUM_CORES` sets only the jobs of each sign-off configuration. A stage reruns when the content of its inputs changes:
its script, the constraints and the sign-off clock helper they source, the tool versions and the stage before. Every
stage from the floorplan on and sign-off read the SRAM's LEF copy in the build folder, and synthesis keeps the kit's.
`build/` may be a link to a folder elsewhere. The SDC sets no slew limit on clock paths, so the project has no
clock-slew script. Sign-off holds clock pins to 150 ps.

The specification, interface, design review, integration notes and release notes are in `doc/`, and the run table,
run records, sign-off figures and layout pictures in `runs/`. The RTL was frozen with R10's sign-off, and each later
RTL change is listed with its release in the release notes. For release 3.0, 0892e5d sets the ID in the RTL. An
RTL change needs a reason from a report, a review or a failing test, written in its commit.
