R09: repair without single-strength buffers (failed, reverted)
===============================================================

R09 ran ``make finish`` at be07e52 from placement on. Besides the two fixes for R08's misses (the BIST enables of C0
and C1 through the east strip, clock buffers for distant registers grouped within 100 um), it took
``sg13g2_buf_1`` out of every repair, to mend a 300.8 fF capacitance miss on one buffer of the reset tree.

What happened
-------------

The placement changed everywhere, and the score unit's peak tracker came out worse. The route stage's gate (then at
-0.25 ns) stopped it at -0.256 ns, on lane paths. With the gate at -0.35 ns the stage routed clean, but the extracted
slack before the ECO was far below the global-route estimate:

::

  Mode func, extracted slack before the ECO
    slow setup WNS -1.322 TNS -10.47, hold WNS -0.097 TNS -0.10 ns
  u_score/end_q$_DFFE_PN0P_/D                              -1.32 (VIOLATED)
  u_score/peak_index_q[5]$_DFFE_PN0P_/D                    -1.01 (VIOLATED)
  u_capture/u_sram0/u_macro/A_BIST_MEN                     -0.68 (VIOLATED)

The ECO could only resize: every attempt to buffer failed (``RSZ-0075 makeBufferedNet failed``), because the
global router of the ECO session holds no routes for nets that are already routed. The nets that it rerouted were
routed again from guides made without the existing wires, and one of them (``u_score/_2079_``, 90 um between its
pins) came back with 2.5 ns of delay. The finish stage then read -4.040 ns at the slow corner.

Decision
--------

The ``sg13g2_buf_1`` exclusion is reverted, so that placement is R08's again, and the other two fixes stay. The ECO
after routing is kept for hold and sizing, where R08 showed it works, and is not relied on for setup. R09's layout
was not judged by sign-off.
