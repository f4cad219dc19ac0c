R11: clean rebuild to SIGNOFF PASS
===================================

R11 rebuilt the layout from a fresh clone of commit 7324bca into an empty build folder (a new folder, not the cache
that R10 came from) and signed it off:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record NUM_CORES=8

The command gave ``SIGNOFF PASS olingo_cse: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults,
record``, with the outline goal in the limits (``die_area_um2``: 2.9241e+06, at most 2.925e+06), and the five own
checks passed on the same layout. The lock check had nothing to compare in the clone's folder, which is how CI sees
it too. The run had no ``[[fault]]`` yet.

Before the run
--------------

We looked for inputs that a rebuild from the commit alone could read differently from R10:

* Floorplan, placement and synthesis took ``NUM_CORES`` (4 by default) while R10 had been run with 8, and their
  stage keys left the thread count out. Every layout stage now runs on ``FLOW_THREADS = 8``, which is keyed.
* The constraints source the sign-off command's clock helper, which no key held. Its content is now keyed.
* The synthesis key held the RTL files' absolute paths, so a checkout elsewhere never reused the cache. It now names
  them relative to the checkout.
* ``make -n signoff`` ran the own checks, since a recipe line naming ``$(MAKE)`` runs even under ``-n``. The own
  checks are now called through ``OWN_MAKE``, and a dry run prints the recipe only.

Against R10
-----------

R11 came out identical to R10. The routed database of the route stage is byte for byte R10's, and so are the final
DEF, the final netlist and both corner SPEF files (apart from the SPEF date line). The later databases and the GDS
differ only in stamps. ``signoff run --record`` wrote the same 21 figures, so ``runs/signoff.csv`` did not change.

======================================= ============= =============
figure (sign-off's)                     R10           R11
======================================= ============= =============
setup, func, slow (ns)                  +0.121        +0.121
hold, fast, func and shift (ns)         +0.066        +0.066
setup, shift, slow (ns)                 +4.698        +4.698
IR drop (% of supply)                   0.108         0.108
DRC, LVS                                clean         clean
router markers                          0             0
power on the workload (mW)              39.2          39.2
placed cells                            44,639        44,639
die area (um2)                          2,924,131     2,924,131
wire length (m)                         3.52          3.52
lines, branches covered (%)             99.77, 99.18  99.77, 99.18
mutants caught, all and control         28/30, 17/20  28/30, 17/20
bench, sum of run times (s)             42.4          37.8
======================================= ============= =============

The bench time is the sum of the eleven runs' own times while they run side by side with other checks, so it moves
with the load. Run one after another on the same machine, the eleven took 31.7 s.

Wall time
---------

On 8 threads, with the sign-off command at ``-j 8``:

============================ =========
stage                        wall time
============================ =========
synth                        0:23
floorplan                    0:05
pdn                          0:03
place                        2:55
cts                          2:29
route                        11:47
eco                          11:54
finish                       0:46
signoff run                  23:06
own checks                   0:53
total                        54:21
============================ =========

The longest sign-off checks were drc (23 minutes), mutants (17), rtl (12), lvs (11) and gatesim (11), run side
by side.

Timing of the signed-off layout
-------------------------------

From ``make records-timing`` on R11's final database, one mode and corner a session, with the Liberty that sign-off
reads. Slacks in ns.

=============================== =============================================== ========================================== ======
path                            startpoint                                      endpoint                                   slack
=============================== =============================================== ========================================== ======
setup 1, func slow              ``u_sweep_ctrl/job_entry[2]``                   ``gen_lane[1].u_lane/extend_q[9]``         +0.121
setup 2                         ``bist_sel[0]``                                 ``u_capture/u_sram1`` A_BIST_MEN           +0.123
setup 3                         ``u_sweep_ctrl/job_entry[2]``                   ``gen_lane[0].u_lane/extend_q[47]``        +0.131
setup 4 (recovery)              ``u_core_reset_sync/stage_q[1]``                ``u_score/index_q[11]`` RESET_B            +0.179
setup 5                         ``bist_men``                                    ``u_capture/u_sram0`` A_BIST_MEN           +0.183
register to register            ``u_sweep_ctrl/job_entry[2]``                   ``gen_lane[1].u_lane/extend_q[9]``         +0.121
SRAM read                       ``u_capture/u_sram0`` A_DOUT[19]                ``u_capture/capture_dout[19]``             +0.676
SRAM address and write inputs   ``u_score/index_q[2]``                          ``u_score/u_sram2`` A_BM[16]               +1.150
``rx_*`` in                     ``rx_i[7]``                                     ``u_sample_in/sample_i_q[7]``              +2.962
``jd_in_*`` in                  ``jd_in_data[104]``                             ``u_passthrough/west_q[104]``              +2.002
``jd_out_*`` out                ``u_passthrough/east_q[43]``                    ``jd_out_data[43]``                        +1.263
``s_axi_*`` in                  ``s_axi_wvalid``                                ``u_axi_slave/reg_wdata[3]``               +4.903
``s_axi_*`` out                 ``u_axi_slave/s_axi_rvalid``                    ``s_axi_rvalid``                           +7.045
``bist_*`` in                   ``bist_sel[0]``                                 ``u_capture/u_sram1`` A_BIST_MEN           +0.123
``bist_*`` out                  ``u_bist_mux/bist_dout[8]``                     ``bist_dout[8]``                           +1.957
``irq``, ``subframe_strobe``    ``u_capture/subframe_strobe``                   ``subframe_strobe``                        +3.853
``aclk`` to ``clk``             ``u_axi_slave/reg_addr[2]``                     ``u_regs/reg_rdata[31]``                   +0.977
``clk`` to ``aclk``             ``u_regs/reg_ack``                              ``u_axi_slave/s_axi_rdata[17]``            +0.782
hold, func fast                 ``u_score/new_q[14]``                           ``u_score/u_sram3`` A_DIN[62]              +0.066
hold, shift fast                ``u_score/new_q[14]``                           ``u_score/u_sram3`` A_DIN[62]              +0.066
setup, shift slow (recovery)    ``rst_n``                                       ``u_score/index_q[11]`` RESET_B            +4.698
=============================== =============================================== ========================================== ======

The worst path runs from the sweep controller's job register through six buffers to lane 1, then through the
lane's extension adder: 2.775 ns launch clock, 7.222 ns of data, 2.475 ns capture clock with 0.109 ns of
reconvergence credit, 0.355 ns setup.

The back end (clock tree, route, ECO and the views) times with the kit's own cell library, revision 0.1.4, while
sign-off and the flow's synthesis and placement read the flow platform's copy, revision 0.1.3. The newer revision
gives 412 input pins a capacitance range of about 10% around the nominal value, where the older one gives none.
Timed with the kit's revision, R11's worst func setup is -0.144 ns on three lane endpoints of the same job
register (-0.144, -0.094 and -0.026 ns), and hold at the slow corner is +0.155 ns. Sign-off's verdict stands on the
library it reads. We list this in the README as an open item.

Clock tree
----------

From ``make records-clock``, in mode func, with the specification's ``sg13g2_buf_4`` driving each clock pin.
Latency is the arrival at a pin from the clock edge at the port, with the 5% derates: the earliest early arrival
and the latest late one. Skew is the latest late arrival minus the earliest early one over the registers; midway
skew is the spread of the mean of early and late. Port registers are the flops at the far end of every timed path
from or to that port group.

============================================ ================== ==================
figure (ns)                                  slow               fast
============================================ ================== ==================
``clk`` registers (5,465)                    2.129 to 3.114     0.884 to 1.255
``clk`` SRAM clock pins (6)                  1.926 to 2.586     0.809 to 1.082
``clk`` port registers, ``rx_*``             2.237 to 2.665     0.933 to 1.093
``clk`` port registers, ``jd_in_*``          2.251 to 2.808     0.936 to 1.137
``clk`` port registers, ``jd_out_*``         2.246 to 2.810     0.934 to 1.137
``clk`` port registers, ``bist_*`` out       2.350 to 2.984     0.975 to 1.249
``clk`` skew at registers, midway            0.985, 0.725       0.371, 0.264
``aclk`` registers (115)                     2.352 to 2.636     1.007 to 1.136
``aclk`` port registers, ``s_axi_*``         2.352 to 2.636     1.007 to 1.135
``aclk`` skew at registers, midway           0.284, 0.025       0.129, 0.019
``aclk`` less ``clk``, crossing registers    -0.117 to +0.131   -0.001 to +0.096
============================================ ================== ==================

``report_clock_skew`` gives 1.870 ns for ``clk`` at the slow corner because it counts a clock gate's enable check
and the uncertainty. Sign-off's port-register check passed.

Global route
------------

From ``make records-route``: the last congestion table of the route stage. Detailed routing came to 3.518 m before
the ECO (Metal2 19.7%, Metal3 36.7%, Metal4 16.8%, Metal5 26.7%).

======== ========= ======== ====== ========
layer    resource  demand   use    overflow
======== ========= ======== ====== ========
Metal2   170,970   87,399   51.1%  0
Metal3   312,638   179,223  57.3%  0
Metal4   415,285   83,283   20.1%  0
Metal5   528,584   131,786  24.9%  0
total    1,427,477 481,691  33.7%  0
======== ========= ======== ====== ========

Pictures
--------

``r11-placed.png`` shows the placement with its eleven fences (``make records-place``, reduced to 64 colours). The
finish stage's picture of the routed layout is byte for byte R10's (committed as ``r12-routed.png``, R12 being the same layout).
