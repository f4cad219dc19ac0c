# Olingo-CSE, release 3.1

Olingo-CSE is the TD-SCDMA downlink pilot and cell-search engine of the handset modem. It correlates every chip
position of the 1.28 Mcps sample stream against the 32 SYNC_DL codes with four segment correlator lanes,
accumulates a timing score per chip position over subframes in four SRAMs, captures TS0 and DwPTS into two ping-pong
SRAMs once timing is found, picks the scrambling code from the TS0 midamble, and marks the multiframe from the DwPTS
phase. Firmware reaches it over AXI4-Lite. The joint detector's 128-bit soft-symbol bus crosses it from west to east
in exactly two register stages.

It is one flat hard macro in IHP SG13G2, 2085.12 x 1402.38 um, with six RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs and
about 33,000 synthesized cells (45,114 placed with scan, spare cells, clock tree, diodes and
repair), closed at 122.88 MHz (8.138 ns) at the slow corner.

![Routed layout of releases 3.0 and 3.1, run R37](runs/r37-routed.png)

![Chip-level trial of release 3.1, runs R38 and R39](runs/r39-chip-trial.png)

**Release 3.1** is run R39, a fresh clone of commit e8fca85 built into an empty build folder with `make signoff
SIGNOFF_ARGS=--release NUM_CORES=8`, which gave SIGNOFF PASS with both configurations, 31 checks with the flow
platform's cell library (26 of 26 faults caught, record 23 of 23) and 30 with the kit's (record 23 of 23), in 125
minutes. Every own check, `make check-views` (44 items) and `make chip-trial` (19 items) passed on the same layout.
Release 3.1 is a revision of the hand-off views alone: its final DEF is release 3.0's (`flow/release-3.0-def.sha256`),
its LEF is release 3.0's (`flow/release-3.0-lef.sha256`), and the function, targets and ID (0x4F4C0300) are
unchanged. The Liberty views now have a bare boundary, with no driving cell and no load on any port, an input
transition range for their check values, `max_transition` on every data input and an output hold margin in the
hand-off file `olingo_cse_handoff.tcl`. `make check-views` holds each input pin's capacitance to its own net and
compares the views with the netlist signed. `make chip-trial` places and routes the abstract in a chip of its own
from the hand-off files and the kit, and times it at both corners. It is a test of the views, not a second design.
What the chip must know is in the integration notes (Olingo-CSE integration notes, sections Liberty views and
Chip-level trial), and releases 1.0 to 3.0 are in the release notes (Olingo-CSE release notes). Commit 4c1b5b4
rebuilds release 3.0, b2e4b72 release 2.0, 7bc9d06 release 1.2 (and release 1.1 on the way), 45339ef release 1.1
and 4e9549f release 1.0, each with the locked set that was in force at its release.

## Targets and results

Power and IR drop rest on the typical corner alone, so their figures are estimates.

| target | goal or limit | release 3.1, run R39 |
|---|---|---|
| sign-off verdict | SIGNOFF PASS with `--release`, both configurations | SIGNOFF PASS with both configurations (R39): platform 31 checks, 26 of 26 faults caught, record 23 of 23; kit's 30 checks, record 23 of 23 |
| function, bit-exact against the model | all bench runs pass | 12 of 12 runs pass, on RTL and on the synthesized and final netlists; the extra bench's 2 runs pass on RTL |
| sweep length (four lanes) | at most 86 cycles | 64 cycles |
| sweep cycles x lanes | at most 258 | 256 |
| pass-through latency | exactly two cycles | 2 cycles |
| outline | die area at most 2,925,000 um2 | 2085.12 x 1402.38 um, 2,924,131 um2 (release 1.1's) |
| planned size | about 30,000 cells; sign-off's size check allows 45,000 logic cells (1.5 times 30,000) | 30,646 logic cells, passing the size check with both configurations (R40); 32,566 synthesized, 45,114 placed with scan, spare cells, tree, diodes and repair |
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
| views against the layout | signed: 0.002 ns either way, outputs' hold within the margin | every setup and input hold within 0.0005 ns; output hold optimism 0.090 / 0.051 ns (slow / fast) under the margin of 0.095 / 0.055 ns |
| input pin capacitance in the views | own net within 1% or 0.1 fF | worst 0.05 fF (the views' rounding), both corners |
| chip-level trial | routed clean, timing met, `aclk` window 0 to 1.0 ns | 19 of 19 items: 623 pins routed clean, worst setup +3.737 ns (slow), worst hold +0.070 ns (fast), output hold over the margin, `aclk` 0.187 to 0.502 ns after `clk` |
| metal-only change | only Metal1 to Metal3, Via1 and Via2 | not a target (new base layers) |

## What is open

- The ECO's buffer beside each logic cell that drives 60 fF or more on a path under the margin uses a threshold
  from the one lane path that failed in R29 and R30, not a derivation, and it reroutes every net of a changed cell.
- The SRAM read registers (384 flops, 1.9 mW in R23) stay on the free-running clock, since their enables' mutants
  could not be caught or proven with the SRAM cut out of sign-off's proof.
- Mutants 25 and 96 (clock-gate enables) are caught only by the extra bench (`tests/olingo_cse_bist_clear_tb.sv`),
  which sign-off counts outside a release only. Mutants 30 (a read of the idle capture SRAM), 90 (the phase unit's
  re-arm) and 105 (the acknowledge reset) survive the design's bench and are equivalent at the ports. The bars
  still hold at a release (28 of 30, 17 of 20 in control).
- The window-start gate of the capture unit opens on a change of `tracking`. Its stuck-on mutant is equivalent only
  through the score unit, so sign-off's proof may leave it undecided if it is ever drawn.
- The chain at the free-running clock root is sized to an offset of 0.25 ns found in tree trials on R23's
  placement (run record R23 to R32), not derived.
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
- The abstract's partial metal and cut areas are checked against a recount from the final DEF that the same
  database wrote, so the check proves the writer's arithmetic. An input diode sits up to 114 um from its pin.
- The views leave out the block's 5% derates (`write_timing_model` drops them), which take up to 0.281 ns from the
  port slacks at slow (R38). The integration notes give the figure, and the chip must allow for it.
- The Liberty views' check values hold for input transitions of 0.0186 to 0.3294 ns only, and are up to 0.164 ns
  pessimistic at the far end of that range (R38). The clock pins are timed at an ideal edge.
- The resets' views read 2.77 ns optimistic against the netlist at slow (R38), since their one-period bound leaves
  out the clock latency. The chip bounds their delay itself, as in every release.
- The crossing-hold, shared-clock, clock-power and port figures are records made by project scripts, not checks.
  The faults run with the base configuration only, whose checks the variant shares but for its Liberty files.
- In the chip-level trial, seven chip clock leaves exceed the antenna ratio before repair and take diodes. No net
  into a block pin does. Fourteen block pins have no check there, two constant outputs beyond the twelve named.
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
`cts`, `route`, `eco`, `finish`), the hand-off views, the sign-off command with both configurations side by side,
then the project's own checks: the scan shift and four-state simulations of the final netlist, the floorplan check,
the longest segment-file port net against 400 um, TopMetal2 use and spacing, the kit's antenna deck (which sign-off's
DRC does not run) and a stricter copy, `make check-views` and `make chip-trial`. Any miss fails the target.
`make check-views` holds the LEF to release 3.0's (and, without its `ANTENNA` lines, to release 1.1's), recounts
every antenna figure from the final DEF, and holds the Liberty views to the netlist and to each input's own net.
`make chip-trial` routes and times the abstract in a trial chip (`tests/chip_trial/`). Both judge the views folder
as it is and build nothing. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` adds
the faults that need the layout. From an empty build folder with `NUM_CORES=8`, R39 (release 3.1) took 125
minutes.

`make records-timing`, `records-clock`, `records-route`, `records-place`, `records-power`, `records-diodes` and
`records-ports` write the run records' figures from a finished build and build nothing. Give `VIEWS` with `BUILD`
when they read another build, since make drops the views stamp of a build whose views folder holds another GDS.

The layout stages always run on 8 threads (`FLOW_THREADS`), the count that `runs/signoff.csv` was made with, and
`NUM_CORES` sets only the jobs of each sign-off configuration. A stage reruns when the content of its inputs changes:
its script, the constraints and the sign-off clock helper they source, the tool versions and the stage before.
`build/` may be a link to a folder elsewhere. The SDC sets no slew limit on clock paths, so the project has no
clock-slew script. Sign-off holds clock pins to 150 ps.

The specification, interface, design review, integration notes and release notes are in `doc/`, and the run table,
run records, sign-off figures and layout pictures in `runs/`. The RTL was frozen with R10's sign-off, and each later
RTL change is listed with its release in the release notes. Release 3.1 keeps release 3.0's RTL, whose ID 0892e5d
sets. An RTL change needs a reason from a report, a review or a failing test, written in its commit.
