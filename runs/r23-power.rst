R23 to R32: release 2.0, workload power
=======================================

Release 2.0 is a new all-layer revision of the block with release 1.2's function, whose one aim is a lower power on
the workload: at most 33.0 mW with both cell libraries, against 39.0 and 39.6 mW in release 1.1. The figures here
are sign-off's power check (the whole ``test=workload`` run on the final netlist, mode func, typical corner, no
window), split by ``scripts/power_breakdown.py`` from the check's per-instance table (``make records-power``). The
tables of each run are in ``runs/power/``. Every power figure rests on the typical corner alone and leaves out the
SRAM accesses, whose Liberty has no access energy, so each is an estimate.

Where the power went
--------------------

We measured release 1.1's final layout as R22 rebuilt it, with both libraries (``runs/power/r22-*.txt``).

.. code-block:: text

   group              cells   internal  switching   leakage     total      (platform library, mW)
   clock network       1320      7.086      5.303     0.001    12.390
   sequential          5606     14.650      0.845     0.004    15.499
   combinational     129094      3.733      7.368     0.006    11.107
   macro                  6      0.023      0.000     0.002     0.025

   tree buffers 8.169, clock gates 0.121, clock wire 2.798, register clock pins 1.302 mW
   registers 5606, behind a clock gate 3558; free-running 2048 at 10.743 mW of sequential power

* 2,048 registers ran on the free-running clock, and their outputs changed in under 1% of the workload's cycles,
  except the pass-through's (half of all cycles). Such a register costs about 5 uW of internal power at its clock
  pin alone. The register bank's 590 (2.9 mW, 512 of them the midamble codes), the score unit's 422 (2.2 mW), the
  capture unit's 225 (1.0 mW), the phase unit's 213 (0.9 mW) and the sample input's 83 (0.4 mW) held their value
  in nearly every cycle.
* The free-running branch's 282 leaf buffers and 140 branch buffers, all ``sg13g2_buf_8``, took 7.3 of the clock
  network's 12.4 mW.
* The gated registers (3,558, behind 30 gates) took 4.8 mW. The lanes' gates are open in 68.7% of the cycles, the
  window's and the midamble unit's in 1% or less.

What we changed
---------------

* Clock gates (``cse_clock_gate``, an ``sg13g2_slgcp_1`` with ``scan_en`` as test enable) on every register group
  of the units above that holds its value in most cycles: the 16 midamble words, the response and the
  configuration registers of the register bank, five groups of the score unit, four of the capture unit, one of the
  sweep control, five of the phase unit and three of the sample input, 36 new gates and 1,085 registers. Every
  register keeps its own load enable inside the gate. The SRAM read registers (384), the pass-through (262), the
  BIST readback and the AXI slave stay as they were. The accumulation count, which resets to 4, stays on the
  free-running clock: behind a closed gate an asynchronous reset asserted from power-up gives no edge in
  simulation.
* Each gate is moved to the centre of its registers after global placement, and the tree's leaves are
  ``sg13g2_buf_4``, which drive 8 clock pins within 60 um (about 45 fF).
* A chain of ``sg13g2_buf_8`` at the root of the free-running branch (below).
* A buffer beside each capture SRAM's BIST enable gate (below).

Mutants and coverage on the gated RTL
-------------------------------------

Sign-off's coverage and mutants ran on the gated RTL before any layout. Coverage passed (3 of 3). The mutants
check passed with 28 of 30 and 17 of 20 in control caught by the design's bench alone. Of the mutants on the new
enables and their registers, 110 (a word select stuck at 0) was caught by run ``registers``, 98 and 100 (the byte
enables inside a gated word) by ``registers``, 16 (a gate's test enable stuck at 0) was proved equivalent, and two
survived the design's bench:

* 25, the term ``stage_q[4] & end_q`` stuck at 0 in the score unit's count gate. Every case of the design's bench
  runs at ACCUM 1, where that term never opens the gate alone.
* 96, ``bist_active`` inverted in the phase unit's history gate. Entering BIST then no longer clears the quadrant
  history, and the design's bench never reads PHASE after BIST without a START first.

Both are real faults, so the design keeps its gates and an extra bench, ``tests/olingo_cse_bist_clear_tb.sv``,
catches them: a tracking run on a case to the first quadrant, STOP (PHASE kept), BIST (PHASE cleared), on
``wrap_959`` and on a new case ``accum_3`` at ACCUM 3. Sign-off counts extra benches for mutants outside a release
only, so at a release both stay survivors within the bars.

R23: the first gated layout
---------------------------

R23 ran the flow of 1b9c847 into the development build folder. Sign-off's power check alone gave 31.335 mW with
the platform's library and 31.822 mW with the kit's (``runs/power/r23-*.txt``). The tree was not usable:

.. code-block:: text

   Arrivals after repair
     slow clk  registers  5471  mean 3.025  min 2.461  max 3.391 ns
     slow clk  port registers  364  from -0.565 to -0.013 ns of the mean
   Slack after repair
     slow setup WNS -0.327 TNS -0.33, hold WNS 0.056 TNS 0.00 ns

The port budgets count from the mean arrival of all registers, and sign-off holds port registers within 0.3 ns of
it and SRAMs within 0.5 ns. With 4,643 of 5,471 registers now behind gates, the gated branches set the mean, and the
free-running branch, which holds nearly every port register and the SRAM read registers, came 0.1 ns earlier on
average and up to 0.57 ns at single registers. The SRAMs, clocked up to 0.5 ns ahead of their read registers, came
0.6 ns ahead of the mean, and the BIST enable into C0 missed setup by 0.33 ns. Trials of the tree alone on R23's
placement ruled out the two changes that came with the gates:

===================================================== ================ ==================
tree trial on R23's placement                         port registers   setup after repair
===================================================== ================ ==================
R23 (gates at their registers' centre, buf_4 leaves)  -0.565..-0.013   -0.327
buf_8 leaves                                          -0.480..+0.041   -0.237
gates where the placer left them                      -0.565..-0.014   -0.330
gate clusters of 100 um instead of 1,729 um           -0.661..+0.089   -0.443
free-running branch 0.25 ns after the gated one       -0.239..+0.206   -0.049
===================================================== ================ ==================

The chain (``flow/cts.tcl``, section Free-running registers) adds ``sg13g2_buf_8`` at the root of the free-running
branch until its mean arrival is 0.25 ns after that of the gated registers, at the slow corner; it took four. The
remaining miss was the BIST enable of C0, whose ``sg13g2_nor4_2`` in the readback unit drove 450 um of wire to the
channel buffer with 1.3 ns of slew, as in release 1.1, where the path had the SRAM's clock at the mean. A
``sg13g2_buf_4`` beside the gate now drives that wire (``flow/bist_fanout.tcl``).

R24 and R25
-----------

R24 ran the flow of e47cd69 into the development build folder, and sign-off (started with ``--record``) failed two
checks before it was stopped:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
           fail slew/func/slow_1p08V_125C: 4 pins over; worst u_score/wire9609/A 2.888 ns (at most 2.507)
   FAIL  slack        62 of 63 items passed        (kit's library: -0.0228 ns, u_regs/reg_ack to
                                                    u_axi_slave/s_axi_rdata[15], clk to aclk, func, slow)

* Two nets of the score unit's position registers run 290 um between driver and load, from above the score bank to
  the channel below it, and the detailed router took about 860 um round the bank. The ECO's ``repair_design``
  sizes nets from its own session's global route and did not see the detour. The func pass of the ECO now reads the
  slew violators from the extracted wires and puts an ``sg13g2_buf_8`` beside each driver, which drives the whole
  wire (two in R26).
* The AXI read path from ``reg_ack`` carries seven hold buffers, 4.8 ns of delay, for the crossing's 1.05 ns of hold
  uncertainty, and the shift pass of the ECO added one more after the func pass had closed setup. A last pass,
  ``final``, now repairs func setup alone with the hold buffers held as they are: two cells upsized and two pin
  swaps took the path from -0.023 to +0.052 ns at the flow's own extraction.

A release run of d9202bf (R25), the same layout as R24, was started beside R24's sign-off and stopped with it, by a
command that matched both runs' sign-off processes. It had failed the same two checks.

R26 ran the ECO stage of 9ff19d1 on a copy of R24's build folder (the stages before it are R24's, byte for byte,
since their keys did not change), and ``make signoff SIGNOFF_ARGS=--record`` judged it: SIGNOFF PASS with both
configurations (30 and 29 checks), and every own check and ``make check-views`` passed. Its figures are in
``runs/signoff.csv``.

R27 was the release run

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release NUM_CORES=8

from a fresh clone of 9ff19d1 into an empty build folder, started beside R26's sign-off. Its final DEF and netlist
are R26's byte for byte, and every check passed but one with both configurations (faults 18 of 18, DRC, LVS,
gatesim, mutants 28 of 30 and 17 of 20 by the design's bench alone):

.. code-block:: text

   FAIL  record       19 of 23 items passed
           fail power_mw: 31.476, recorded as 39.021 (within 0.78)

9ff19d1 still held release 1.1's record, since R26's was committed after it. It was stopped during the own checks.
R28 is the same command from a fresh clone of 3bb059a, which holds R26's record. Its placement already differed from
R27's: ``flow/place.tcl`` sorted the segment file's input nets with ``lsort`` on their database handles, whose text
is a memory address, and R28 numbered two of the six file input buffers the other way round. Every later stage
diverged from there, and R28's final DEF differs from R26's. Its sign-off failed one check:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_score/index_q[5]$_DFFE_PN0P_/Q 300.6 fF (at most 300)

The placement stage now sorts those nets by name, and the ECO stage's slew buffers also take the drivers that break
the capacitance limit on the extracted wires. Of these, only the placement stage up to its file input buffers and
the ECO stage's passes on R28's routed database were run. The placement stage ran to its end and passed the own
floorplan check (61 of 61), with the six buffers now numbered in name order. The ECO stage buffered the 300.6 fF
driver in its func pass, its later extraction showed no slew or capacitance miss, and its last pass left func setup
at +0.047 ns with the kit's library by its own timing. Sign-off did not judge that database, and a whole build and
its release run are the next step. R28 was stopped after that failure, before its decks had run.

R29 to R32
----------

R29 was ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` on 736b7b2 (placement in name order, the ECO's
capacitance buffers) in the development build folder, from placement on. Sign-off passed with the platform's
library (30 checks) and failed one check with the kit's:

.. code-block:: text

   FAIL  slack        62 of 63 items passed
           fail setup/func/slow_1p08V_125C: -0.092728 ns (at least 0), gen_lane[1].u_lane/select_q$_DFF_P_/Q to
           gen_lane[1].u_lane/extend_i[34]$_DFF_P_/D; 1 of 12914 endpoints miss, by 0.09273 ns in all

The ECO's last pass had left that slack at +0.062 ns at global route, but its incremental route moved wires that it
had not touched. The path's last gate, an ``sg13g2_xor2_1`` (the library has no stronger size), then drove 82.6 fF
with 1.08 ns of slew and 0.92 ns of delay. Every own check passed on R29's layout, the new kit antenna deck among
them (31 rules, no item), and so did ``make check-views`` (31 items). The ECO's logs showed two more faults of the
stage:

* ``repair_timing`` swaps the inputs of commutative gates, which changes no master and no place, and the ECO rerouted
  only the nets of new, resized or moved cells. R29's func pass swapped pins on 10 cells and its last pass on 4.
  Whether any of them kept a wire on the wrong pin was not traced; R29's routing and LVS checks passed. Each cell's
  nets now count as well, and a cell whose nets changed has every net rerouted (852 nets in R30's func pass, against
  170 in R29's).
* The last pass ran once. It now runs in up to three rounds, each on its own extraction, and a round whose slack is
  met copies its input.

R30 was the same command on 2441513, which holds both changes. Its three last rounds each found the same lane path
and each could only swap pins, whose gain the reroute took back: -0.011, -0.017 and -0.011 ns at the rounds'
extractions. Sign-off read -0.0265 ns with the kit's library on that path. R30 was stopped during sign-off; every
other check that had ended passed with both libraries, routing and LVS among them (DRC and mutants had not ended).

R31 ran 7f51667 in a second work tree whose build folder was a copy of R30's, so that every stage up to routing was
R30's, byte for byte, by its keys. Each last round now puts an ``sg13g2_buf_8`` beside every logic cell that drives
60 fF or more on a path under the margin, and the buffer drives the wire. The first round buffered the two
``sg13g2_xor2_1`` of the worst lane paths (lanes 1 and 2), and its extraction gave +0.067 ns with the kit's library;
the two later rounds needed no ECO. ``make signoff SIGNOFF_ARGS=--record`` gave SIGNOFF PASS with both configurations (30 and 29 checks):
setup +0.201 and +0.067 ns, hold +0.068 and +0.050 ns, 31.472 and 31.960 mW (platform's and kit's library). Every own
check and ``make check-views`` (31 items) passed. Its record is the committed ``runs/signoff.csv`` (b2e4b72).

R32 was the release run

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release NUM_CORES=8

from a fresh clone of b2e4b72 into an empty build folder, started as R31's own checks ended. Its routed database
equals R29's and R30's byte for byte, and its final DEF (date line aside) and netlist equal R31's. Sign-off gave
SIGNOFF PASS with both configurations: 31 checks with the platform's library (faults 19 of 19, the new antenna deck
fault among them; record 23 of 23) and 30 with the kit's (record 23 of 23), with the figures of R31. At a release
the mutants count the design's bench alone: 28 of 30 and 17 of 20 in control, survivors 25 and 30 (all) and 90,
96 and 105 (control), the five that the README's open items explain. Every own check (the floorplan's 61 items, scan shift through 8 chains of 698 or 699 flops, the four-state netlist, the file port nets at 293.3 um, TopMetal2, the kit's antenna deck with no item) and ``make check-views`` (31 items) passed, and the whole run took 81 minutes. ``flow/release-2.0-def.sha256`` now holds this DEF's checksum.

Power after
-----------

R26, ``runs/power/r26-*.txt``. The kit's library gives 31.963 mW (clock network 9.827, sequential 10.364,
combinational 11.747).

.. code-block:: text

   group              cells   internal  switching   leakage     total      (platform library, mW)
   clock network       1660      5.533      4.174     0.001     9.708
   sequential          5608      9.530      0.802     0.004    10.336
   combinational     128121      3.881      7.519     0.006    11.407
   macro                  6      0.023      0.000     0.002     0.025
   all                                                         31.476

   tree buffers 6.262, clock gates 0.218, clock wire 2.492, register clock pins 0.736 mW
   registers 5608, behind a clock gate 4643; free-running 965 at 5.548 mW of sequential power

============================== =========== =========== =========== ===========
mW, platform library           R22         R26         change      kit's, R26
============================== =========== =========== =========== ===========
workload                       39.021      31.476      -7.545      31.963
clock network                  12.390      9.708       -2.682      9.827
sequential                     15.499      10.336      -5.163      10.364
combinational                  11.107      11.407      +0.300      11.747
register bank (u_regs)         2.891       0.111       -2.780
score unit                     2.193       1.431       -0.762
capture unit                   1.069       0.713       -0.356
phase unit                     0.956       0.094       -0.862
sample input                   0.376       0.137       -0.239
sweep control                  0.314       0.212       -0.102
============================== =========== =========== =========== ===========

Each gate's enabled share of the workload's cycles is in the tables' last section: the new ones are open in 0% (the
register bank's, the score unit's count and decision) to 1.0% of the cycles (the sample input's and the sweep
control's position gate). The gates of the 16 midamble words read 0.0%, since the workload writes the codes in a
handful of cycles.

Clock tree before and after
---------------------------

From ``make records-clock`` (slow corner, platform library, mode func) and the power tables:

=========================================== ================= =================
clk tree                                    R22 (release 1.1) R26 (release 2.0)
=========================================== ================= =================
tree buffers                                1,290             1,594
clock gates                                 30                66
clock wire                                  180.7 mm          218.9 mm
cells from the pin, free-running registers  18 to 22          24 to 29
cells from the pin, gated registers         16 to 19          18 to 26
insertion delay at the registers            2.113 to 2.987 ns 2.629 to 3.728 ns
skew at the registers (midway)              0.874 (0.621) ns  1.098 (0.782) ns
=========================================== ================= =================

The plan hoped for fewer levels and less insertion and skew below gates placed among their registers. The tree got
deeper instead: each of the 36 new gates has a subtree of its own, the builder's balancing put a chain of delay
buffers in front of the free-running branch, and the flow's own chain adds four more. The power came down anyway,
because 85% of the registers and their subtrees now idle in the workload, but the tree itself was not improved, and
more levels cost the free-running branch power that a shallower tree would save.

R31's tree, which the release run rebuilt, is R26's in its cells (1,594 buffers, 66 gates, 24 to 29 and 18 to 26
cells from the pin), with 219.0 mm of clock wire, 2.620 to 3.710 ns of insertion at the registers and 1.090 ns of
skew (0.775 midway), from ``make records-clock`` on R31's final database.

Timing on both libraries
------------------------

Sign-off of R31, worst slack over every path group (``runs/signoff.csv``), with R26's figures beside them:

========================================== ==================== ====================
R31 (R26)                                  platform's library   kit's library
========================================== ==================== ====================
setup, func, slow                          +0.201 (+0.132) ns   +0.067 (+0.052) ns
recovery, shift and capture, slow          +4.815 ns            +4.715 ns
setup, shift and capture, slow             +6.835 ns            +6.740 ns
hold, func, shift and capture, fast        +0.068 (+0.058) ns   +0.050 (+0.051) ns
clock skew at the registers, midway        0.775 (0.782) ns     0.775 (0.782) ns
port skew (shift, slow)                    0.506 (0.510) ns     0.506 (0.509) ns
clock slew, typical                        111 (111) ps         112 (112) ps
========================================== ==================== ====================

R26's record gave +4.902 and +4.802 ns for shift and capture at slow; which check that was is not kept. In R31 the worst
func setup path on both libraries is the AXI read from ``reg_ack`` into ``s_axi_rdata[15]`` (``clk`` to ``aclk``),
whose seven hold buffers carry the crossing's hold uncertainty. In R26 it was the BIST enable from ``bist_men`` into
S0. Release 1.1 had +0.300 and +0.037 ns (R19), with the kit's worst on the lanes' select paths. The kit's margin
stays small, so a later change on the AXI read or near the BIST enables has little room.

What failed or went unchecked
-----------------------------

* R23's tree, R24's slew and kit setup misses, the R25 release run stopped by mistake, R27's stale record, R28's
  other layout, and R29's and R30's kit setup misses, above.
* Downsizing cells with slack was not tried: the goal was met without it, and the kit's setup margin is small.
* Data held still at the lane and combiner inputs was not tried. The lanes' combinational power (6.2 mW for four)
  comes from sweeps that the lanes' gates already bound to 68.7% of the cycles.
* The SRAM read registers stay on the free-running clock (design review DR30), 1.9 mW of sequential power.
* The offset of the free-running chain, 0.25 ns, comes from tree trials on R23's placement, not from a derivation.
* The release run R32 passed; see above for what it built on.
* R31's stages up to routing are R30's, which R29's placement fed, so R31 is a whole build of 7f51667 only by the
  stage keys. The release run is the whole build from an empty folder.
* The weak-driver rule of the ECO's last rounds (60 fF on a path under the margin) rests on the one lane path of
  R29 to R31; it was not tried on other layouts. Its first round's global-route estimate read -0.106 ns after the
  two buffers went in, before repair, while the extraction after routing read +0.067 ns.
* Rerouting every net of a cell whose nets changed reroutes more than needed: 852 nets in R30's func pass. Only the
  nets whose pins changed need it; the broader rule was kept because its sign-off passed routing and LVS.
* A stricter copy of the kit's antenna deck, which counts a diode only from the layer that joins it to the gate
  (from the sign-off command's closing notes), flagged two nets into ``u_score/u_sram0`` in R29's layout: Metal4
  cumulative ratios of 233.0 and 202.4 against 200, at gates inside the SRAM about 30 um from its pin edge, below
  the pins ``A_CLK``, ``A_MEN``, ``A_ADDR[1:0]`` and ``A_BIST_EN`` and below ``A_DIN[56]`` and ``A_BIST_DIN[56]``.
  On R31's layout the same copy gave 229.2 and 202.4 on those two and 200.4 on a third, into ``u_score/u_sram2``
  about 745 um from the west edge. Those notes let a ratio up to 220 stand at a chip's top. The kit's own deck
  passes both layouts, and nothing was mended.
* The block's LEF carries no antenna figures, and its input pins have no diode inside the block. Release 3.0
  mends both and the three SRAM nets (run record R33 to R37).
