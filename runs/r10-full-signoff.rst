R10: the first whole sign-off run
=================================

R10 is the layout of commit 66f98c3, built by ``make finish`` (placement, clock tree, route, ECO in both modes,
GDS) on R08's placement, and judged by ``make signoff SIGNOFF_ARGS=--record`` with every check of
``signoff/olingo_cse.toml`` and then the project's own checks.

What changed from R08
---------------------

* The BIST enables of C0 and C1 pass a buffer at the score channel's mouth and one at the foot of the logic band, so
  they no longer run round S3.
* Registers that the tree builder hung far from their clock driver get one buffer for each group within 100 um.
* After hold repair at global route, setup is repaired once more. Hold delay had pushed lane paths from -0.29 to
  -0.51 ns. The route gate allows 7% of the period, because the ECO recovers setup by sizing (``sg13g2_buf_1`` stays
  in use, see R09).

=========================================== ============ ============
flow's own figures, slow corner              R08          R10
=========================================== ============ ============
setup after the clock tree and repair        +0.077       -0.021
setup at global route after repair           -0.172       -0.506
setup extracted before the ECO               -1.487       -0.426
setup after the ECO and finish               -1.438       -0.144
hold, fast corner, after the ECO and finish  +0.050       +0.050
=========================================== ============ ============

The ECO in mode func sized up 26 cells, added 2 repair buffers and 108 hold buffers and rerouted 306 nets (3
antenna diodes); in mode shift it added 5 hold buffers and rerouted 10 nets. Route, ECO and finish took 26 minutes at
8 threads.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran the whole configuration with 8 jobs in 24.7 minutes (DRC 23.8 minutes
of it) and ended with ``SIGNOFF PASS olingo_cse: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record``. ``runs/signoff.csv`` holds the 21 figures that it recorded.

=============================== ==============================================================
figure                          R10
=============================== ==============================================================
setup, slow corner              +0.121 ns (func); shift +4.698 ns
hold, worst corner              +0.066 ns (fast, func and shift); typical +0.113, slow +0.175
IR drop                         0.108% (1.29 mV)
power on the workload           39.21 mW, 12.58 mW of it clock
cells placed, cell area         44,639, 0.763 mm2; utilization 58.4% with the macros
wire                            3.52 m, 0 router markers, 0 antenna violations
DRC, LVS                        clean (862 KLayout rules; the kit's SRAM is a black box)
mutants                         28 of 30 (93.3%), 17 of 20 in control (85%)
=============================== ==============================================================

Against R08, the BIST enable miss (-1.383 ns), the clock-pin slew (200 ps on 5 pins) and the slew and
capacitance misses are gone: every electrical item passed.

Own checks
----------

All five passed on the same layout: utilization at the floorplan 52.87% (target 53 +/- 1), 8 chains of 697 or 698
flops (spread 0.1%) shifted through on the final netlist, no control output unknown after reset in the four-state
run of the final netlist, the longest segment-file port net 319.5 um routed (limit 400 um), and no TopMetal2 shape.
