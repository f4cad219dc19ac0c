R07: first layout judged by the sign-off command
================================================

R07 ran ``make finish`` at 50a9d64 on the R04 placement and then ``signoff run --only layout,timing,logic`` on its
final database. It is the first layout to pass the route gate and the first judged by sign-off.

Cause and fix
-------------

R06 stopped at the route gate on the BIST inputs of C0 and C1. Placement's repair trees branched to the north
SRAMs south of the upper score row, so the router carried those nets round S3 (one net, 0.39 pF, 1.06 ns), and hold
repair then put two delay cells on the shared trunk at the port for the sake of the nearby score SRAMs (1.35 ns).
Each BIST write input is now rebuilt before the clock tree (``flow/bist_fanout.tcl``) as two branches behind its port
buffer: one along the score channel to S0 to S3, one up the east strip and across the logic band to a buffer at each
capture SRAM's pin. Hold delay then lands on the score branch alone.

Two more changes went into the same run. A root clock net with 16 sinks (twice Liberty's fanout limit) gets one more
level of buffers, and each SRAM clock tap is accepted only once the clock pin itself lands 0.1 to 0.5 ns ahead of the
read registers (in R06, S1's clock pin came 0.08 ns after the earliest of them).

======================================= ============ ============
slow setup WNS (flow's own figures)     R06          R07
======================================= ============ ============
after the clock tree and repair         -0.037       +0.135
at global route, before repair          -1.458       -0.227
after repair and antennas               -0.340       -0.081
extracted (nominal RC)                  not reached  -0.095
======================================= ============ ============

Detailed routing converged to 0 violations in five iterations, and one antenna round (11 nets) routed clean again.
The stage took 22.6 minutes at 8 threads.

Sign-off
--------

``signoff run --only layout,timing,logic`` took 7.6 minutes. Placement, macros, grid, routing (0 router markers),
antenna, power, parasitics, corners, sdc, constrained, exceptions, structure, equiv, rtl and crossings passed;
every failure that they showed was only a pending row that nothing fails under any more. The misses:

::

  slack    setup/func/slow_1p08V_125C: -0.30222 ns, bist_sel[0] to u_capture/u_sram1/u_macro/A_BIST_MEN
  slack    hold/func/fast_1p32V_m40C: -0.077598 ns, u_regs/reg_rdata[10] to u_axi_slave/s_axi_rdata[10]; 10 endpoints
  slack    hold/shift/slow_1p08V_125C: -0.28254 ns, aresetn to u_axi_reset_sync/stage_q[0]/D; 15 endpoints
  slack    removal/shift/fast_1p32V_m40C: -0.055257 ns, rst_n to u_axi_slave/core_ready_q/RESET_B
  electrical slew/func/slow: 4 pins over; worst u_score/u_sram3/u_macro/A_ADDR[4] 0.6662 ns (at most 0.5952)
  electrical capacitance/func/slow: fanout10460/X 330.8 fF (at most 300)
  clocks   slew/func/typ_1p20V_25C: 312.13 ps (at most 150), u_bist_mux/select_q[1]/CLK; 2 of 5580 pins
  ir       drop/VSS: 3.9841 % (at most 3), at u_score/score_dout[1] (32.103, 230.277)
  ir       drop/VDD: 3.7722 % (at most 3), at clkbuf_leaf_288_clk_regs (44.597, 233.907)

Power on the workload was 38.95 mW (clock 12.36 mW). The project's own checks on the same database: the longest
segment-file port net is 313.7 um routed (limit 400 um), and the GDS has no TopMetal2 shape.

Diagnosis and what follows
--------------------------

* The IR drop sits at the west end of the first six rows above S0 and S1. pdngen leaves out the core grid's via
  stacks within 40 um of the pin edge of the flipped score SRAMs, with or without halos (both tried), so those rails
  reach TopMetal1 only in the east strip, 1.7 mm away. The power grid stage now copies a complete stack of the same
  net to every strap crossing that lacks one (152 stacks).
* The BIST enable of C1 came through a chain of single-strength placement buffers. The memory enables are rebuilt
  like the write inputs, with one buffer at each SRAM pin.
* The SRAM pin slews and the one capacitance miss follow sign-off's 12% more capacitance at the slow corner. Repair
  after the tree keeps 20% margin on slew and capacitance.
* A level-6 trunk net of the register tree drove a BIST-readback register 400 um away across S3. Registers more than
  150 um from their clock driver now get a buffer of their own.
* The hold misses were below the flow's view: the func ones by the nominal extraction, the shift ones because the
  flow never loads mode shift. Timing and design-rule misses are now repaired after routing on the extracted wires,
  in mode func and then in mode shift (``flow/eco.tcl``).

DRC and LVS were not run on R07. The deck-level DRC of the earlier R05 GDS passed (25 minutes).
