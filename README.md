# Olingo-CSE, release 1.2

Olingo-CSE is the TD-SCDMA downlink pilot and cell-search engine of the handset modem. It correlates every chip
position of the 1.28 Mcps sample stream against the 32 SYNC_DL codes with four segment correlator lanes,
accumulates a timing score per chip position over subframes in four SRAMs, captures TS0 and DwPTS into two ping-pong
SRAMs once timing is found, picks the scrambling code from the TS0 midamble, and marks the multiframe from the DwPTS
phase. Firmware reaches it over AXI4-Lite. The joint detector's 128-bit soft-symbol bus crosses it from west to east
in exactly two register stages.

It is one flat hard macro in IHP SG13G2, 2085.12 x 1402.38 um, with six RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs and
about 33,000 synthesized cells (44,621 placed with scan, spare cells, clock tree and repair), closed at 122.88 MHz
(8.138 ns) at the slow corner.

![Routed layout of release 1.1, runs R17 to R19; release 1.2 adds only the wires of the picture below](runs/r19-routed.png)

**Release 1.2** is run R22, a fresh clone of commit 57284d0 built into an empty build folder with `make
signoff SIGNOFF_ARGS=--release NUM_CORES=8` in 90 minutes. It is a metal-only ECO on release 1.1's
layout, and it gave SIGNOFF PASS with all four configurations: release 1.1 with the flow platform's cell library
(31 checks passed, 17 of 17 faults caught) and with the kit's (30), and release 1.2's ECO with each (32 checks with
the platform's library, 3 of 3 faults caught, and 31 with the kit's, the frozen check among them). Every own check passed on both layouts, and `make
check-views` and `make eco-check-views` passed on both sets of views. R22's release 1.1 layout is R19's byte for
byte, which the ECO's start check holds against a committed checksum of R19's final DEF (run record R22). Against
release 1.1:

- `subframe_strobe` is high for two consecutive `clk` cycles for each detection in tracking, so a register on
  `aclk` samples every pulse exactly once. ID reads 0x4F4C0101, whose byte 0 is the metal revision (0 in 1.0 and
  1.1, 1 in 1.2).
- The change is a metal-only ECO with 17 of the spare cells that release 1.1 placed: a spare `sg13g2_dfrbp_1` as
  the strobe's hold register, four gates for the OR into the strobe flop and the hold register's reset (the core
  reset held low in test mode), and twelve gates of the east strip's groups for the ID. No cell is added, removed,
  moved or resized, fill included, and only Metal1 to Metal3, Via1 and Via2 change, so Metal4, Metal5, TopMetal1
  and their vias keep their masks. The LEF is release 1.1's, byte for byte.
- `rtl/` and `tb/` are release 1.1's. Every RTL, model and test change is a patch in `eco/`, which `make eco-src`
  applies to a copy in `build/eco/src`. The patched RTL is synthesized for equivalence only.
- The ECO is the scripted stage `make eco-layout` on release 1.1's final database (`scripts/eco_connect.py`,
  `flow/eco_timing.tcl`, `scripts/eco_route.py`, `scripts/eco_splice.py`), and writes its own final database, GDS
  and views under `build/eco`.

Commit 57284d0 rebuilds release 1.2 and, on the way, release 1.1. Commit 45339ef also rebuilds release 1.1,
and commit 4e9549f release 1.0.

![The ECO's nets in the east of the core, run R22: the spare groups 13 and 18 to 21, the strobe flop and the read
data register](runs/r22-eco.png)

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

| target | specification | R12, release 1.0 | R19, release 1.1 | R22, release 1.2 (ECO) |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS with `--release`, both configurations | SIGNOFF PASS, 31 checks passed, 15 of 15 faults caught (platform library only) | SIGNOFF PASS with both configurations: platform 31 checks, 17 of 17 faults caught; kit's 30 checks | SIGNOFF PASS with all four configurations: release 1.1 as in R19, and the ECO with 32 checks, 3 of 3 faults caught (platform), and 31 (kit) |
| function, bit-exact against the model | all bench runs pass | 11 of 11 runs pass, on RTL and on the synthesized and final netlists | 11 of 11 runs pass, on RTL and on the synthesized and final netlists | 12 of 12 runs of the patched bench pass, on the patched RTL and on its synthesized and the ECO's final netlists |
| sweep length (four lanes) | at most 86 cycles | 64 cycles | 64 cycles | 64 cycles |
| sweep cycles x lanes | at most 258 | 256 | 256 | 256 |
| pass-through latency | exactly two cycles | 2 cycles | 2 cycles | 2 cycles |
| outline | die area at most 2,925,000 um2 | 2085.12 x 1402.38 um, 2,924,131 um2 | 2085.12 x 1402.38 um, 2,924,131 um2 | unchanged |
| planned size | about 30,000 cells | 31,238 logic cells (33,146 synthesized, 44,639 placed with scan, tree and repair) | 31,058 logic cells (32,980 synthesized, 44,621 placed with scan, spare cells, tree and repair) | 32,979 synthesized from the patched RTL; 44,621 placed, none added |
| spare cells | 22 groups of ten | none | 220, 0.49% of the placed cells | 220, 17 of them used by the ECO |
| starting utilization | 53% | 52.87% after the scan swap; 58.4% final with macros | 52.79% after the scan swap; 58.4% final with macros | unchanged |
| setup, slow corner, OCV, modes func, shift and capture, both libraries | met | +0.121 ns worst (func, slow, platform library); -0.144 ns with the kit's library, not signed off (run record R11); capture not timed | +0.300 ns worst (func, slow, platform library); +0.037 ns (func, slow, kit's library) | +0.300 ns (platform library), +0.037 ns (kit), as release 1.1 |
| hold, every corner, modes func, shift and capture, both libraries | met | +0.066 ns worst (func and shift, fast, platform library); capture not timed | +0.069 ns worst (func, shift and capture, fast, platform library); +0.050 ns (func, fast, kit's library) | +0.069 ns (platform library), +0.051 ns (kit) |
| crossing hold, `aclk` 0 to 1.0 ns after `clk`, ideal clock drivers | met | +0.007 ns (platform library), -0.034 ns (kit), `clk` to `aclk`, fast (R11 layout) | +0.091 ns (platform library), +0.056 ns (kit), `clk` to `aclk`, fast, `aclk` at 1.0 ns | not recorded again (the ECO changes one `aclk` to `clk` path, `reg_rdata[0]`, with +0.348 ns of hold at fast) |
| clock uncertainty 250 / 400 / 50 ps | in the SDC | passes the sdc check | passes the sdc check in func, shift and capture | passes the sdc check in func, shift and capture |
| port budgets (3.3, 3.7 and 8.1 ns) | in the SDC | passes the sdc check | passes the sdc check in func, shift and capture | passes the sdc check in func, shift and capture |
| scan chains balanced | within 10% | 8 chains of 697 or 698 flops, shifted through on the final netlist | 8 chains of 698 flops, shifted through on the final netlist | the same 8 chains of 698 flops, shifted through on the ECO's final netlist; the hold register is accepted by name |
| longest segment-file port net | 400 um routed | 319.5 um | 283.3 um | 283.3 um |
| static IR drop | 3% per rail | 0.108% (estimate: typical-corner power) | 0.096% (estimate: typical-corner power) | 0.096% (estimate: typical-corner power) |
| DRC and LVS (kit decks) | clean | both clean (862 DRC rules; SRAM inner cells black-boxed by the kit) | both clean (862 DRC rules; SRAM inner cells black-boxed by the kit) | both clean |
| routing, antennas | clean | 0 router markers, antenna check passes | 0 router markers, antenna check passes | 0 router markers, antenna check passes |
| TopMetal2 | none (chip's layer) | no shape | no shape | no shape |
| abstract obstructions | Metal1 to TopMetal1 over the outline, open only at pins | the block's own metal only | Metal1 to TopMetal1, nothing open outside pin clearances, 623 of 623 pins reachable | the LEF is release 1.1's, byte for byte |
| line and branch coverage | 90% each | lines 99.77% (856 of 858), branches 99.18% (363 of 366) | lines 99.77% (855 of 857), branches 99.18% (363 of 366) | lines 99.77% (860 of 862), branches 99.46% (366 of 368) |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 17 of 20 in control (85%) | 28 of 30 (93.3%), 17 of 20 in control (85%) | 28 of 30 (93.3%), 17 of 20 in control (85%); own mutants on the changed lines 12 of 12 |
| power on the workload | 20 to 40 mW planned | 39.2 mW (estimate: typical corner, SRAM accesses not modelled) | 39.0 mW, 39.6 mW with the kit's library (estimate: typical corner, SRAM accesses not modelled) | 39.0 mW, 39.6 mW with the kit's library (estimate, as release 1.1) |
| views against the layout | within 0.163 ns a port | worst 0.110 ns (hold, `s_axi_bvalid`, slow) | worst 0.114 ns (hold, `s_axi_bvalid`, slow) | worst 0.114 ns (hold, `s_axi_bvalid`, slow) |
| metal-only change | only Metal1 to Metal3, Via1 and Via2 | -- | -- | frozen check 12 of 12: cells added, removed, moved and resized 0; 44 nets rerouted (27 touched, 17 new); Metal4 and up unchanged |

## What is closed and what is open

Closed in release 1.0 (R12), and checked again for release 1.1 by R19 (SIGNOFF PASS with both configurations): the function against the model,
throughput, the outline, timing in func and shift on the flow platform's cell library, the layout and its decks, the
power grid, scan, the views and the integration notes (Olingo-CSE integration notes). Release 1.1 adds timing in
mode capture and on the kit's cell library at every corner, the crossing hold over the whole `aclk` window with
ideal clock drivers, and the full abstract (`make check-views` on R19's views).

Closed in release 1.2 (R22): the two-cycle strobe and the ID's metal revision as a metal-only ECO, signed off with
both cell libraries in func, shift and capture, with the frozen check holding every cell, the pins, the pin order,
the outline and every layer from Metal4 up, and the own checks and view checks on the ECO's layout and views.

Open, each written down with its reason:

- The bench's twelve runs of release 1.2 sum to about 48 to 55 s in sign-off (release 1.1's eleven: 42 to 49 s),
  over design.json's 40 s, which sign-off uses only to warn that gatesim and mutants run longer. The new run
  `strobe` needs three subframes, one for each of STOP, START and the core reset, since each ends tracking.
- The hold register sits in group 20, 471 um from its OR gate in group 13. The spare flops of groups 13 and 19 were
  passed over because the Metal2 that their tie nets keep for the group's other spares covers an input, and group
  20's flop is the nearest of the rest. Its clock branch runs 322 um from the strobe flop's leaf net (0.111 ns of
  slew at the pin against 0.15, hold from it to the strobe flop +0.42 ns at fast).
- `test_mode` is read through an inverter of the reset bypass (`u_core_reset_sync/_0_`), since its own buffered net
  already has nine loads. The hold register's reset is therefore the core reset ANDed with that inverted copy (a
  spare `nand2` and an inverter) rather than a `nor2` of the inverted core reset and `test_mode`. Both give the core
  reset held low in test mode, and equivalence and the test-mode bench case hold it.
- The ID's read-access term is taken from the register bank's existing gate for `reg_req` and not `reg_ack`. A
  first try read `reg_req` and `reg_ack` directly, and the 555 um branch on `reg_ack` cost an AXI read path 0.74 ns
  (-0.07 ns with the kit's library, run record R22).
- No antenna error arose on the new branches, so the Metal3 jumper that would mend one is not scripted: the ECO
  stage stops on an antenna error instead.
- The key `layers` of sign-off's `[frozen]` table names the layers that must not change, so the ECO's
  configurations list Metal4, Metal5, TopMetal1, TopMetal2 and their vias there, and Metal1 to Metal3 with Via1 and
  Via2 are the layers left free. Listing Metal1 to Metal3 there, as the plan's wording reads, fails the check on
  the ECO's own wires (run record R22).
- The ECO's faults run with its platform-library configuration only, as release 1.1's do.

- The SYNC_DL table is a documented substitute (a Gold family) from `model/syncdl_codes.py`, because TS 25.223,
  Annex AA (Table AA.1) could not be obtained. The block searches for the substitute codes until the standard's
  table replaces it, which changes only the ROM table and the model's copy and needs a new layout.
- The SRAM's Liberty has no access energy, so the power figure leaves out the SRAM accesses (0.025 mW for all six).
- The kit's fast SRAM view is at -55 C against the cells' -40 C.
- Five mutants survive in R12 and R19, each equivalent at the ports: a START-with-STOP term in the score unit that
  the register bank makes redundant (START is dropped when STOP is set in the same write); an extra read of the idle
  capture SRAM that changes no contents and reaches no output outside BIST; the phase unit's re-arm, which the
  capture position always renews before the pair is seen; the register bank's acknowledge reset, which differs only
  for one `clk` cycle after the core reset while no request can be up; and the midamble unit's busy term, since
  captures come over 400,000 cycles apart against its 4,105.
- The ECO after routing can only resize and add hold buffers on a routed database: buffering fails there
  (RSZ-0075), and rerouted nets are guided without the existing wires (R09). Setup is therefore closed before
  detailed routing and only trimmed after it.
- With the kit's cell library the worst func setup keeps +0.037 ns at slow (lane 1's select paths), where the flow
  platform's library gives +0.300 ns. Both pass, but a layout change near the lanes has little room there.
- No chip-level route with the full abstract placed was tried; the abstract is held by `make check-views` alone.
- The faults run with the base configuration only. The variant differs in its Liberty files alone, so its checks
  are those of the base.
- The crossing-hold, shared-clock and clock-power figures are records made by project scripts, not checks. Sign-off
  judges the same transfers with the specification's drivers.
- Stage keys hold the tool versions but not the content of the kit's and the flow platform's files.

## Release

`make signoff` rebuilds everything from the commit: synthesis to GDS (stages `synth`, `floorplan`, `pdn`, `place`,
`cts`, `route`, `eco`, `finish`), the hand-off views with their check, the sign-off command with both
configurations side by side, then the project's own checks. From an empty build folder R12 took 50 minutes with
`NUM_CORES=8` (54 minutes in R11, without the views and faults), and a fresh clone with the default `NUM_CORES` of 4
took 90 minutes. The layout stages always run on 8 threads, and `NUM_CORES` sets only the jobs of the sign-off
command, so the 50 minutes need `NUM_CORES=8`. Release 1.1 runs its two sign-off configurations side by side, each
with `NUM_CORES` jobs. R19 took 57 minutes with `NUM_CORES=8`. Release 1.2's `make signoff` builds the ECO (`make
eco-src eco-synth eco-layout eco-views`) while release 1.1 is judged, then judges it with its own two
configurations, `signoff/olingo_cse-eco.toml` and `signoff/olingo_cse-eco-kitlib.toml`; R22 took 90
minutes with `NUM_CORES=8`. `make eco-views` writes release 1.2's views into `build/eco/views/`, with the same
files as release 1.1's, and stops unless its LEF equals release 1.1's byte for byte. `make views` alone writes the views
into `build/views/` and checks them:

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
| `tests/faults/` | the bad inputs that each own check is seen to fail on, planted by sign-off's release run |
| `constraints/` | SDC for mode `func`, for modes `shift` and `capture` (`test.sdc`, scan enable from `TEST_SCAN_EN`), and the SDC that the timing views are written from |
| `flow/` | the ORFS synthesis configuration and the team's Tcl stages, from floorplan to ECO, GDS, views and run records |
| `scripts/` | the project's own checks, the record scripts, the abstract's obstructions, the integration tables and the layout pictures |
| `eco/` | release 1.2's patches to the RTL, testbench, model and design.json, and the checksum of release 1.1's final DEF |
| `signoff/` | sign-off configurations (base on the flow platform's cell library, `-kitlib` on the kit's, shared entries in `olingo_cse.common.toml`; release 1.2's `-eco` and `-eco-kitlib` with `olingo_cse-eco.common.toml`), locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes (with tables generated by `scripts/integration_tables.py`) |
| `runs/` | run table, run records, sign-off figures and layout pictures |

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout (with its Python module as `$PYTHON_EXE`), Python 3 with
numpy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs the Python packages and Debian's `make`,
`git` and `patch`; the EDA tools must already be on the machine.

## Running

The test command is `make ci`, which `.ci/run` calls. It runs the model's tests; `signoff run --only
lock,design,bench,coverage,mutants`; the flow through detailed placement with its checks (unconstrained endpoints,
constraints that match nothing, macro legality, supply connections, the floorplan and scan targets); the four-state
simulation and the scan shift simulation on the placed netlist; `signoff run --early` on the placed database
with both configurations; and release 1.2's patched bench (`make eco-src`, then `signoff run --only design,bench`
with `signoff/olingo_cse-eco.toml`).

`make signoff` runs every check in modes func, shift and capture with both cell libraries on release 1.1's final
layout and on release 1.2's ECO, then the project's own checks on each layout and its views: the scan shift simulation through every chain of the final netlist, the
four-state simulation of the final netlist, the floorplan check (utilization and chain balance among others), the longest routed segment-file port net against
400 um, TopMetal2 use and spacing in the GDS, and `make check-views` (`make eco-check-views` for release 1.2). On the
ECO's layout the scan check accepts its hold register by name, the floorplan check is release 1.1's (the placement
does not change), and `make eco-mutants` plants twelve mutants on the patched lines, each of which a bench run must
catch. Any miss fails the target.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; `SIGNOFF_ARGS=--release` adds the faults that need the layout.
`make -n signoff` prints the recipe and builds nothing.

`make records-timing`, `records-clock`, `records-route` and `records-place` write the run records' figures and the
placement picture from a finished build, and build nothing. The timing records cover every mode at both corners on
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

The RTL was frozen with R10's sign-off. It has changed twice since 3c2c369, both for release 1.1: in 8177326 each
lane registers its own phase select (release 1.0's worst path, run record R11), and in 923a8be each lane registers
its code slice and the ROM loses its register (the ROM's code registers as the worst paths at global route of run
R14). Each commit gives its reason. An RTL change needs a reason from a report, a review or a failing test, written
in its commit.
