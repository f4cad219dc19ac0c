# Olingo-CSE, release 2.0

Olingo-CSE is the TD-SCDMA downlink pilot and cell-search engine of the handset modem. It correlates every chip
position of the 1.28 Mcps sample stream against the 32 SYNC_DL codes with four segment correlator lanes,
accumulates a timing score per chip position over subframes in four SRAMs, captures TS0 and DwPTS into two ping-pong
SRAMs once timing is found, picks the scrambling code from the TS0 midamble, and marks the multiframe from the DwPTS
phase. Firmware reaches it over AXI4-Lite. The joint detector's 128-bit soft-symbol bus crosses it from west to east
in exactly two register stages.

It is one flat hard macro in IHP SG13G2, 2085.12 x 1402.38 um, with six RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs and
about 33,000 synthesized cells (45,375 placed with scan, spare cells, clock tree and repair), closed at 122.88 MHz
(8.138 ns) at the slow corner.

![Routed layout of release 2.0, runs R31 and R32](runs/r32-routed.png)

**Release 2.0** is run R32, a fresh clone of commit b2e4b72 built into an empty build folder with `make signoff
SIGNOFF_ARGS=--release NUM_CORES=8`. It gave SIGNOFF PASS with both configurations: 31 checks passed with the flow
platform's cell library (19 of 19 faults caught, record 23 of 23) and 30 with the kit's (record 23 of 23), in 81
minutes. Every own check, the kit's antenna deck among them, and `make check-views` (31 items) passed on the same
layout. R32's final DEF and netlist are R31's byte for byte (R31 is the development run whose record
`runs/signoff.csv` holds), and its routed database before the ECO is R29's and R30's. Commit b2e4b72 rebuilds
release 2.0. The run record R23 to R32 gives the runs that led there: R26 and R31 passed as development runs; the
release runs R27 (a stale record) and R28 (a layout that placement's memory-address order had changed) failed; and
in R29 and R30 the ECO left the kit's setup short on a lane path. Release 2.0 is a new revision of every layer, base
layers and metals, whose one aim is a lower power on the workload at release 1.2's function and release 1.1's clock,
targets and footprint:

| workload power (mW), typical corner | release 1.1 (R22) | release 2.0 (R32) | goal |
|---|---|---|---|
| flow platform's cell library | 39.0 | 31.5 | at most 33.0 |
| kit's cell library | 39.6 | 32.0 | at most 33.0 |
| clock network, platform's library | 12.4 | 9.7 | |
| sequential, platform's library | 15.5 | 10.3 | |
| combinational, platform's library | 11.1 | 11.4 | |

Both figures are sign-off's power check on the whole `test=workload` run at the typical corner, without the SRAM
accesses, whose Liberty has no access energy, so they are estimates. Against release 1.2:

- 36 new clock gates (`cse_clock_gate`, an `sg13g2_slgcp_1` with `scan_en` as test enable) put 1,085 registers
  that hold their value in most cycles behind a gate: the midamble codes, response and configuration of the register
  bank, and groups of the score, capture, phase, sample input and sweep units. 4,643 of 5,608 registers are now
  gated. The pass-through, the SRAM read registers, the BIST readback and the AXI slave stay on their clocks.
- The tree's leaves are `sg13g2_buf_4`, each gate sits at the centre of its registers, and a chain of buffers at the
  root of the free-running branch puts their mean arrival 0.25 ns after the gated ones', so that the port registers and
  the SRAMs stay near the mean arrival that the port budgets count from.
- The function is release 1.2's, now in `rtl/`: `subframe_strobe` is high for two `clk` cycles per detection. The
  strobe's hold register is an ordinary scan flop cleared by the core reset, and test mode masks it at the strobe
  flop's input. ID reads 0x4F4C0200, byte 1 the base-layer revision and byte 0 the metal revision. Firmware tells the
  strobe width from ID[15:0]: two cycles at 0x0101 or more, one at 0x0100.
- The outline, the pins and the pin order are release 1.1's, and `make check-views` holds the LEF to release 1.1's
  checksum (`flow/release-1.1-lef.sha256`). The Liberty, netlist, SPEF and GDS change. The 22 spare cell groups stay,
  and `flow/release-2.0-def.sha256` holds the checksum of R32's final DEF (its date line aside), the start check of
  a later metal-only fix.
- The ECO stage puts a buffer beside each driver whose net breaks the slew or capacitance limit on the extracted
  wires, and ends with func setup alone, in up to three rounds on their own extractions, after the scan modes' hold
  repair. Each round puts a buffer beside every logic cell that drives 60 fF or more on a path under its margin, and
  reroutes every net of a cell that it resized, moved, added or pin-swapped.
- Placement numbers the segment file's input buffers in the order of their nets' names: it followed database
  handles, that is memory addresses, before, so that two builds of one commit could differ (R28).
- A new own check runs the kit's antenna deck on the final GDS (`make own-antenna-deck`), which sign-off's DRC does
  not run.

The power work, its breakdowns before and after, the clock tree and the runs that failed are in run record R23 to
R32 (`runs/r23-power.rst`), and the tables in `runs/power/`. Commit 7bc9d06
rebuilds release 1.2 (and on the way release 1.1), 45339ef release 1.1, and 4e9549f release 1.0. Each needs the
locked limits, bench and pending list that were in force at its release.

**Release 1.2** is run R22, a fresh clone of commit 57284d0 built into an empty build folder with `make signoff
SIGNOFF_ARGS=--release NUM_CORES=8` in 90 minutes. It was a metal-only ECO on release 1.1's layout, signed off with
all four configurations (release 1.1 and the ECO, each with both cell libraries), which widened `subframe_strobe` to
two cycles and set ID to 0x4F4C0101 with 17 spare cells, on Metal1 to Metal3 alone (run record R22).

**Release 1.1** is run R19, a fresh clone of commit 45339ef built into an empty build folder with `make signoff
SIGNOFF_ARGS=--release NUM_CORES=8` in 57 minutes. It gave SIGNOFF PASS with both configurations: 31 checks passed
with the flow platform's cell library (17 of 17 faults caught, record 23 of 23) and 30 with the kit's. Every own
check and `make check-views` (30 items) passed on the same layout. Commit 45339ef rebuilds release 1.1. R19's
layout is that of R17 and R18, byte for byte, and every figure in the R19 column below is of that layout (run
record R19). Against release 1.0:

- Sign-off runs twice, once with the flow platform's cell library (revision 0.1.3) and once with the kit's
  (revision 0.1.4) at slow, typical and fast. The flow repairs with the kit's revision from synthesis to the views.
- Each lane registers its own phase select and code slice on its stage-1 clock, and the SYNC_DL ROM is the table
  alone. Release 1.0's worst path ran from one merged select register to all four lane strips (+0.121 ns with the
  platform's library, -0.144 ns with the kit's, run record R11).
- One `sg13g2_buf_16` beside each clock pin roots its tree, so the pin carries only that buffer, its antenna
  diode and a short wire. The pins have not moved.
- Scan capture (`test_mode` = 1, `scan_en` = 0) is a timing mode of sign-off at both corners.
- 220 spare cells in 22 groups of ten, inputs tied low, for metal-only fixes (about 0.5% of the placed cells).
- The abstract obstructs Metal1 to TopMetal1 over the whole outline, so the chip needs no blockage of its own.
- A net into the segment file whose loads spread over more than 250 um gets a buffer for the loads outside the file.

**Release 1.0** is run R12, a fresh clone of commit 4e9549f built into an empty build folder with `make signoff
SIGNOFF_ARGS=--release NUM_CORES=8`. It gave SIGNOFF PASS with the release bars (31 checks passed, 15 of 15 faults
caught), every own check passed on the same layout, and the hand-off views passed `make check-views`. Commit 4e9549f
rebuilds release 1.0. R12's layout is that of R10 and R11, with the same final DEF, netlist and SPEF byte for byte
(run records R11, R12).

## Targets and results

Release 1.0's column (R12) is in the README of 4e9549f and in the run records.

| target | specification | R19, release 1.1 | R22, release 1.2 (ECO) | R32, release 2.0 |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS with `--release`, both configurations | SIGNOFF PASS with both configurations: platform 31 checks, 17 of 17 faults caught; kit's 30 checks | SIGNOFF PASS with all four configurations: release 1.1 as in R19, and the ECO with 32 checks, 3 of 3 faults caught (platform), and 31 (kit) | SIGNOFF PASS with `--release`, both configurations (R32): platform 31 checks, 19 of 19 faults caught, record 23 of 23; kit's 30 checks, record 23 of 23 |
| function, bit-exact against the model | all bench runs pass | 11 of 11 runs pass, on RTL and on the synthesized and final netlists | 12 of 12 runs of the patched bench pass, on the patched RTL and on its synthesized and the ECO's final netlists | 12 of 12 runs pass, on RTL and on the synthesized and final netlists; the extra bench's 2 runs pass on RTL |
| sweep length (four lanes) | at most 86 cycles | 64 cycles | 64 cycles | 64 cycles |
| sweep cycles x lanes | at most 258 | 256 | 256 | 256 |
| pass-through latency | exactly two cycles | 2 cycles | 2 cycles | 2 cycles |
| outline | die area at most 2,925,000 um2 | 2085.12 x 1402.38 um, 2,924,131 um2 | unchanged | 2085.12 x 1402.38 um, 2,924,131 um2 (release 1.1's) |
| planned size | about 30,000 cells | 31,058 logic cells (32,980 synthesized, 44,621 placed with scan, spare cells, tree and repair) | 32,979 synthesized from the patched RTL; 44,621 placed, none added | 30,984 logic cells (32,896 synthesized, 45,419 placed with scan, spare cells, tree and repair) |
| spare cells | 22 groups of ten | 220, 0.49% of the placed cells | 220, 17 of them used by the ECO | 220, 0.48% of the placed cells |
| starting utilization | 53% | 52.79% after the scan swap; 58.4% final with macros | unchanged | 52.90% after the scan swap; 59.0% final with macros |
| setup, slow corner, OCV, modes func, shift and capture, both libraries | met | +0.300 ns worst (func, slow, platform library); +0.037 ns (func, slow, kit's library) | +0.300 ns (platform library), +0.037 ns (kit), as release 1.1 | +0.201 ns worst (func, slow, platform library); +0.067 ns (func, slow, kit's library) |
| hold, every corner, modes func, shift and capture, both libraries | met | +0.069 ns worst (func, shift and capture, fast, platform library); +0.050 ns (func, fast, kit's library) | +0.069 ns (platform library), +0.051 ns (kit) | +0.068 ns worst (func, shift and capture, fast, platform library); +0.050 ns (kit's library) |
| crossing hold, `aclk` 0 to 1.0 ns after `clk`, ideal clock drivers | met | +0.091 ns (platform library), +0.056 ns (kit), `clk` to `aclk`, fast, `aclk` at 1.0 ns | not recorded again (the ECO changes one `aclk` to `clk` path, `reg_rdata[0]`, with +0.348 ns of hold at fast) | +0.105 ns (platform library), +0.060 ns (kit), `clk` to `aclk`, fast, `aclk` at 1.0 ns (R31's records) |
| clock uncertainty 250 / 400 / 50 ps | in the SDC | passes the sdc check in func, shift and capture | passes the sdc check in func, shift and capture | passes the sdc check in func, shift and capture |
| port budgets (3.3, 3.7 and 8.1 ns) | in the SDC | passes the sdc check in func, shift and capture | passes the sdc check in func, shift and capture | passes the sdc check in func, shift and capture; port registers and SRAMs within the clocks check's reach of the mean |
| scan chains balanced | within 10% | 8 chains of 698 flops, shifted through on the final netlist | the same 8 chains of 698 flops, shifted through on the ECO's final netlist; the hold register is accepted by name | 8 chains of 698 or 699 flops (the hold register included), shifted through on the final netlist |
| longest segment-file port net | 400 um routed | 283.3 um | 283.3 um | 293.3 um |
| static IR drop | 3% per rail | 0.096% (estimate: typical-corner power) | 0.096% (estimate: typical-corner power) | 0.101% (estimate: typical-corner power) |
| DRC and LVS (kit decks) | clean | both clean (862 DRC rules; SRAM inner cells black-boxed by the kit) | both clean | both clean |
| routing, antennas | clean | 0 router markers, antenna check passes | 0 router markers, antenna check passes | 0 router markers, antenna check passes; the kit's antenna deck finds nothing (own check) |
| TopMetal2 | none (chip's layer) | no shape | no shape | no shape |
| abstract obstructions | Metal1 to TopMetal1 over the outline, open only at pins | Metal1 to TopMetal1, nothing open outside pin clearances, 623 of 623 pins reachable | the LEF is release 1.1's, byte for byte | the LEF is release 1.1's, byte for byte (`make check-views`) |
| line and branch coverage | 90% each | lines 99.77% (855 of 857), branches 99.18% (363 of 366) | lines 99.77% (860 of 862), branches 99.46% (366 of 368) | lines 99.8%, branches 95.4% by the design's bench alone (100% and 95.9% with the extra bench) |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 17 of 20 in control (85%) | 28 of 30 (93.3%), 17 of 20 in control (85%); own mutants on the changed lines 12 of 12 | 28 of 30 (93.3%), 17 of 20 in control (85%) by the design's bench, which binds at a release; 29 of 30 and 18 of 20 with the extra bench |
| power on the workload | 20 to 40 mW planned | 39.0 mW, 39.6 mW with the kit's library (estimate: typical corner, SRAM accesses not modelled) | 39.0 mW, 39.6 mW with the kit's library (estimate, as release 1.1) | 31.5 mW, 32.0 mW with the kit's library (estimate: typical corner, SRAM accesses not modelled) |
| workload power goal of release 2.0 | at most 33.0 mW with both libraries | -- | -- | met: 31.472 mW (platform library), 31.960 mW (kit's), run R32 |
| views against the layout | within 0.163 ns a port | worst 0.114 ns (hold, `s_axi_bvalid`, slow) | worst 0.114 ns (hold, `s_axi_bvalid`, slow) | worst 0.128 ns (hold, `scan_out[7]`, slow) |
| metal-only change | only Metal1 to Metal3, Via1 and Via2 | -- | frozen check 12 of 12: cells added, removed, moved and resized 0; 44 nets rerouted (27 touched, 17 new); Metal4 and up unchanged | -- (new base layers) |

## What is closed and what is open

Closed in release 1.0 (R12), and checked again for release 1.1 by R19 (SIGNOFF PASS with both configurations): the
function against the model, throughput, the outline, timing in func and shift on the flow platform's cell library,
the layout and its decks, the power grid, scan, the views and the integration notes (Olingo-CSE integration notes).
Release 1.1 added timing in mode capture and on the kit's cell library at every corner, the crossing hold over the
whole `aclk` window with ideal clock drivers, and the full abstract. Release 1.2 (R22) added the two-cycle strobe as
a metal-only ECO. Release 2.0 brings that function into the RTL and met the power goal of at most 33.0 mW with
both cell libraries, with every target of release 1.1 checked again on the new layout in its release run R32.

Open, each written down with its reason:

- The ECO's last func setup rounds put a buffer beside each logic cell that drives 60 fF or more on a path under
  the margin. The threshold comes from the one lane path that failed the kit's setup in R29 and R30 (an
  `sg13g2_xor2_1` on 82.6 fF), not from a derivation, and the rule was tried on no other layout. The ECO also reroutes
  every net of a cell whose nets changed, 852 nets in R30's func pass where only the changed pins' nets need it.
- The block's LEF, release 1.1's, carries no antenna figures, and 361 of its 375 input pins drive one gate each with
  no diode inside the block (R29). The integration notes ask the chip to put a diode beside each input pin that it
  reaches above Metal3 or over a long run. The kit's antenna deck finds nothing in the block's GDS.
- A stricter copy of the kit's antenna deck, which counts a diode only from the layer that joins it (from the sign-off
  command's closing notes), flags three nets into two score SRAMs in R31's layout, with cumulative ratios of 229.2,
  202.4 and 200.4 against 200 at gates inside the SRAM. The kit's own deck passes them; nothing was mended (run
  record R23 to R32).
- The SRAM read registers (384 flops, 1.9 mW of sequential power in R23) stay on the free-running clock. A gate on
  them would add enables whose stuck-on mutants the bench cannot catch, since the SRAM model holds its output
  between reads, and that sign-off's proof cannot settle, since it cuts out the macro. The goal is met without them.
- Two mutants of the new enables are caught only by the extra bench (`tests/olingo_cse_bist_clear_tb.sv`), which
  sign-off counts outside a release only: the score unit's count gate at ACCUM above 1 (mutant 25), and BIST entry
  clearing the phase history (mutant 96). Both are real faults that the locked bench does not reach. At a release
  they count as survivors, and the bars still hold (28 of 30, 17 of 20 in control).
- The tree builder balances each gate's clock pin with its subtree's delay, yet left the free-running registers
  ahead of the gated ones. The chain at the free-running root is sized by the flow on each layout to an offset of
  0.25 ns, a figure found in tree trials on R23's placement (run record R23 to R32), not derived.
- Moving the gates to the centre of their registers made no measurable difference to the tree's arrivals in a trial
  against the placer's own positions; it is kept because each gated branch is then short.
- The window-start gate of the capture unit opens on a change of `tracking`. Its stuck-on mutant is equivalent only
  through the score unit, so sign-off's proof may leave it undecided if it is ever drawn.
- The bench's twelve runs sum to about 48 to 55 s in sign-off, over design.json's 40 s, which sign-off uses only to
  warn that gatesim and mutants run longer.
- The SYNC_DL table is a documented substitute (a Gold family) from `model/syncdl_codes.py`, because TS 25.223,
  Annex AA (Table AA.1) could not be obtained. The block searches for the substitute codes until the standard's
  table replaces it, which changes only the ROM table and the model's copy and needs a new layout.
- The SRAM's Liberty has no access energy, so the power figures leave out the SRAM accesses (0.025 mW for all six).
- The kit's fast SRAM view is at -55 C against the cells' -40 C.
- Three mutants survive the design's bench in the gated RTL's draw, each equivalent at the ports: an extra read of
  the idle capture SRAM that changes no contents and reaches no output outside BIST (30); the phase unit's re-arm,
  which the capture position always renews before the pair is seen (90); and the register bank's acknowledge reset,
  which differs only for one `clk` cycle after the core reset while no request can be up (105).
- The ECO after routing can only resize and add buffers beside drivers on a routed database: buffering along a net
  fails there (RSZ-0075), and rerouted nets are guided without the existing wires (R09). Setup is therefore closed
  before detailed routing and only trimmed after it.
- No chip-level route with the full abstract placed was tried; the abstract is held by `make check-views` alone.
- The faults run with the base configuration only. The variant differs in its Liberty files alone, so its checks
  are those of the base.
- The crossing-hold, shared-clock and clock-power figures are records made by project scripts, not checks. Sign-off
  judges the same transfers with the specification's drivers.
- Stage keys hold the tool versions but not the content of the kit's and the flow platform's files.
- The locked set of each earlier release (limits, bench and pending list) is not in this repository. A rebuild of
  release 1.2, 1.1 or 1.0 from its commit needs the set that was in force at its release.

## Release

`make signoff` rebuilds everything from the commit: synthesis to GDS (stages `synth`, `floorplan`, `pdn`, `place`,
`cts`, `route`, `eco`, `finish`), the hand-off views with their check, the sign-off command with both
configurations side by side, then the project's own checks. The layout stages always run on 8 threads, and
`NUM_CORES` sets only the jobs of the sign-off command, each configuration with `NUM_CORES` jobs. From an empty build
folder with `NUM_CORES=8`, R19 (release 1.1) took 57 minutes and R32 (release 2.0) 81. `make views` alone
writes the views into `build/views/` and checks them:

| view | contents |
|---|---|
| `olingo_cse.gds` | the layout with the kit's cell and SRAM layouts (the SRAM bit-cell kit cells are empty, as in the kit) |
| `olingo_cse.lef` | the abstract, supplies on TopMetal1, signal pins on the edges, Metal1 to TopMetal1 obstructed over the whole outline but at the pins |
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
| `tests/olingo_cse_bist_clear_tb.sv` | the extra bench: PHASE after STOP and BIST, on `wrap_959` and at ACCUM 3 (`accum_3`) |
| `tests/faults/` | the bad inputs that each own check is seen to fail on, planted by sign-off's release run |
| `constraints/` | SDC for mode `func`, for modes `shift` and `capture` (`test.sdc`, scan enable from `TEST_SCAN_EN`), and the SDC that the timing views are written from |
| `flow/` | the ORFS synthesis configuration and the team's Tcl stages, from floorplan to ECO, GDS, views and run records, and the checksums of release 1.1's LEF and release 2.0's final DEF |
| `scripts/` | the project's own checks, the record scripts, the abstract's obstructions, the integration tables and the layout pictures |
| `signoff/` | sign-off configurations (base on the flow platform's cell library, `-kitlib` on the kit's, shared entries and the extra bench in `olingo_cse.common.toml`), locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes (with tables generated by `scripts/integration_tables.py`) |
| `runs/` | run table, run records, sign-off figures and layout pictures |

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout (with its Python module as `$PYTHON_EXE`), Python 3 with
numpy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs the Python packages and Debian's `make`
and `git`; the EDA tools must already be on the machine.

## Running

The test command is `make ci`, which `.ci/run` calls. It runs the model's tests; `signoff run --only
lock,design,bench,coverage,mutants` (the extra bench included); the flow through detailed placement with its checks
(unconstrained endpoints, constraints that match nothing, macro legality, supply connections, the floorplan and scan
targets); the four-state simulation and the scan shift simulation on the placed netlist; and `signoff run --early`
on the placed database with both configurations.

`make signoff` runs every check in modes func, shift and capture with both cell libraries on the final layout, then
the project's own checks on the layout and its views: the scan shift simulation through every chain of the final
netlist, the four-state simulation of the final netlist, the floorplan check (utilization and chain balance among
others), the longest routed segment-file port net against 400 um, TopMetal2 use and spacing in the GDS, the kit's
antenna deck on the GDS (about ten minutes; sign-off's DRC does not run it), and `make check-views`, which also holds
the LEF to release 1.1's checksum. Any miss fails the target.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; `SIGNOFF_ARGS=--release` adds the faults that need the layout.
`make -n signoff` prints the recipe and builds nothing.

`make records-timing`, `records-clock`, `records-route`, `records-place` and `records-power` write the run records'
figures, the placement picture and the power breakdown (from a sign-off folder, `SIGNOFF_OUT`) from a finished build,
and build nothing. The timing records cover every mode at both corners on
both cell libraries, with the clock depth shared by each worst path's launch and capture. The clock records give the
tree, the clock power and the crossing hold at both ends of the `aclk` window with ideal clock drivers, on both
libraries.

Every layout stage runs on 8 threads (`FLOW_THREADS`), the count that `runs/signoff.csv` was made with. A stage
reruns when the content of its inputs changes, its script, the constraints and the sign-off clock helper they
source, the tool versions and the stage before. `build/` may be a link to a folder elsewhere. The SDC sets no slew limit on clock paths, so the project has no clock-slew script;
sign-off holds clock pins to 150 ps.

The bench's eleven runs took 31.7 s one after another on this machine. Sign-off sums their own times while they run
side by side with other checks, which read 37.8 s in R11, 42.4 s in R10 and 49.3 s in R17's base run (38.2 s in its
kit run beside it); design.json keeps 40 s, which sign-off uses only to warn that gatesim and mutants run longer.

## RTL freeze

The RTL was frozen with R10's sign-off. Release 1.1 changed it twice, each time with the report that gave the reason
in its commit: 8177326 (each lane registers its phase select) and 923a8be (each lane registers its code slice, and
the ROM is the table alone). Release 2.0 changed it twice: 77cdea1 brings release 1.2's two-cycle strobe and ID into
the RTL with the hold register as a scan flop (design review R29), and 1b9c847 adds the clock gates that the power
breakdown of R22 called for (run record R23 to R32). An RTL change needs a reason from a report, a review or a
failing test, written in its commit.
