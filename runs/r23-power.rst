R23 to R25: release 2.0, workload power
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

=================================================== ================ ==================
tree trial on R23's placement                       port registers   setup after repair
=================================================== ================ ==================
R23 (gates at their registers' centre, buf_4 leaves) -0.565..-0.013   -0.327
buf_8 leaves                                        -0.480..+0.041   -0.237
gates where the placer left them                    -0.565..-0.014   -0.330
gate clusters of 100 um instead of 1,729 um         -0.661..+0.089   -0.443
free-running branch 0.25 ns after the gated one     -0.239..+0.206   -0.049
=================================================== ================ ==================

The chain (``flow/cts.tcl``, section Free-running registers) adds ``sg13g2_buf_8`` at the root of the free-running
branch until its mean arrival is 0.25 ns after that of the gated registers, at the slow corner; it took four. The
remaining miss was the BIST enable of C0, whose ``sg13g2_nor4_2`` in the readback unit drove 450 um of wire to the
channel buffer with 1.3 ns of slew, as in release 1.1, where the path had the SRAM's clock at the mean. A
``sg13g2_buf_4`` beside the gate now drives that wire (``flow/bist_fanout.tcl``).

R24 and R25
-----------

R24_TEXT
