# Olingo-CSE

Olingo-CSE is the TD-SCDMA downlink pilot and cell-search engine of the handset modem. It correlates every chip
position of the 1.28 Mcps sample stream against the 32 SYNC_DL codes with four segment correlator lanes,
accumulates a timing score per chip position over subframes in four SRAMs, captures TS0 and DwPTS into two ping-pong
SRAMs once timing is found, picks the scrambling code from the TS0 midamble, and marks the multiframe from the DwPTS
phase. Firmware reaches it over AXI4-Lite. The joint detector's 128-bit soft-symbol bus crosses it from west to east
in exactly two register stages.

It is one flat hard macro in IHP SG13G2 with six RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs and about 33,000 cells
(44,639 placed after scan, clock tree and repair), 2085 x 1402 um, closed at 122.88 MHz (8.138 ns) at the slow corner.

![Routed layout, run R10](runs/r10-routed.png)

**Status: signed off.** Run R10 (the flow of commit 66f98c3) gave SIGNOFF PASS from `make signoff`, and the project's own checks passed on the same layout. `signoff/pending` is empty. The stages came from the build cache, keyed by content to that commit; a rebuild from an empty build folder has not been run. The RTL is frozen (see below).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 4 not applicable | R10, 66f98c3 |
| function, bit-exact against the model | all bench runs pass | 11 of 11 runs pass, on RTL and on the synthesized and final netlists | R10, 66f98c3 |
| sweep length (four lanes) | at most 86 cycles | 64 cycles | R10, 66f98c3 |
| sweep cycles x lanes | at most 258 | 256 | R10, 66f98c3 |
| pass-through latency | exactly two cycles | 2 cycles | R10, 66f98c3 |
| planned size | about 30,000 cells | 31,238 logic cells (33,146 synthesized, 44,639 placed with scan, tree and repair) | R01, R10 |
| starting utilization | 53% | 53.0% after the scan swap; 58.4% final with macros | R04, R10 |
| setup, slow corner, OCV, modes func and shift | met | +0.121 ns worst (func, slow) | R10, 66f98c3 |
| hold, every corner, modes func and shift | met | +0.066 ns worst (func and shift, fast) | R10, 66f98c3 |
| clock uncertainty 250 / 400 / 50 ps | in the SDC | passes the sdc check | R10, 66f98c3 |
| port budgets (3.3, 3.7 and 8.1 ns) | in the SDC | passes the sdc check | R10, 66f98c3 |
| scan chains balanced | within 10% | 8 chains of 697 or 698 flops, shifted through on the final netlist | R10, 66f98c3 |
| longest segment-file port net | 400 um routed | 319.5 um | R10, 66f98c3 |
| static IR drop | 3% per rail | 0.108% | R10, 66f98c3 |
| DRC and LVS (kit decks) | clean | both clean (862 DRC rules; SRAM inner cells black-boxed by the kit) | R10, 66f98c3 |
| routing, antennas | clean | 0 router markers, antenna check passes | R10, 66f98c3 |
| TopMetal2 | none (chip's layer) | no shape | R10, 66f98c3 |
| line and branch coverage | 90% | passes | R10, 66f98c3 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 in control | R10, 66f98c3 |
| power on the workload | 20 to 40 mW planned | 39.2 mW (SRAM accesses not modelled) | R10, 66f98c3 |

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

The RTL is frozen as it stands at this landing. It has not changed since 3c2c369. From here on an RTL change needs a reason from a report, a review or a
failing test, written in its commit.

## Open items

- The SYNC_DL table is a documented substitute (a Gold family) from `model/syncdl_codes.py`, because TS 25.223,
  Annex AA (Table AA.1) could not be obtained. It stays open until the standard's table replaces it.
- Five mutants survive, each equivalent at the ports: a START-with-STOP term in the score unit that the register bank
  makes redundant (START is dropped when STOP is set in the same write); an extra read of the idle capture SRAM that
  changes no contents and reaches no output outside BIST; the phase unit's re-arm, which the capture position always
  renews before the pair is seen; the register bank's acknowledge reset, which differs only for one `clk` cycle after
  the core reset while no request can be up; and the midamble unit's busy term, since captures come over 400,000
  cycles apart against its 4,105.
- The ECO after routing can only resize and add hold buffers on a routed database: buffering fails there
  (RSZ-0075), and rerouted nets are guided without the existing wires (R09). Setup is therefore closed before
  detailed routing and only trimmed after it.
- The SRAM's Liberty has no access energy, so the measured power leaves out the SRAM accesses (0.025 mW for all six).
- `make signoff` ran on the build cache, whose stages are keyed by content to the commit; it has not yet been run from
  an empty build folder.
- The bench takes about 41 s, over design.json's 40 s, which slows gatesim and mutants.
