R08: rail vias, corner extraction and the ECO stage
===================================================

R08 ran ``make finish`` at 4ce2bf6 from the power grid on, with every fix that R07's sign-off called for, and then
``signoff run --only layout,timing,logic`` on its final database (6.1 minutes).

What changed, and what it gained
--------------------------------

===================================== ==================== ====================
sign-off item                         R07                  R08
===================================== ==================== ====================
IR drop, worst rail                   3.98% (VSS)          0.115%
hold, func, fast                      -0.078 ns            +0.072 ns
hold, shift, slow                     -0.283 ns            +0.183 ns
removal, shift                        -0.055 ns            met
setup, func, slow                     -0.302 ns            -1.383 ns
clock-pin slew at typical             312 ps, 2 pins       200 ps, 5 pins
slew and capacitance misses           5 pins               3 pins
power on the workload                 38.95 mW             39.19 mW
===================================== ==================== ====================

* The 152 copied via stacks took the IR drop from 3.98% to 0.115%.
* The ECO stage (``flow/eco.tcl``) extracted the routed wires with sign-off's corner scaling, repaired in mode func
  (3 repair buffers, 17 cells sized up, 123 hold buffers), rerouted 287 nets and routed clean, then repaired hold in
  mode shift (6 hold buffers, 12 nets rerouted). Every hold, removal and recovery item passed afterwards.
* The flow's own extraction had shown the same setup miss before the ECO (-1.487 ns at slow), and the ECO could not
  mend it: the resizer's rebuffering failed on that net (RSZ-0075, makeBufferedNet failed).

The remaining misses
--------------------

::

  slack      setup/func/slow_1p08V_125C: -1.3829 ns, bist_men to u_capture/u_sram1/u_macro/A_BIST_MEN
  electrical slew/func/slow_1p08V_125C: wire15965/A 3.832 ns (at most 2.507), u_bist_mux/_1583_/Y 3.823 ns
  electrical capacitance/func/slow_1p08V_125C: fanout10460/X 300.8 fF (at most 300)
  clocks     slew/func/typ_1p20V_25C: 199.71 ps (at most 150), gen_lane[3].u_lane/extend_q[3]/CLK; 5 of 5580 pins

* C1's BIST enable leaves a NOR gate of the readback unit in the score channel at x = 1254 um, straight below S3,
  and its one repeater stood at the same x above S3. The wire between runs round S3 (0.17 pF, 3.8 ns of slew). The
  enables of C0 and C1 now pass a buffer at the channel's mouth and one at the foot of the logic band, as the BIST
  write inputs do.
* The clock buffer for distant registers was placed at the centroid of registers 800 um apart. Distant registers are
  now grouped within 100 um, a buffer for each group.
* The 300.8 fF miss is a single-strength buffer of placement's reset fanout tree. Taking ``sg13g2_buf_1`` out of
  every repair was tried in R09 and reverted, so this miss stays open.
