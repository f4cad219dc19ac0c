The project's own checks
========================

Each check covers a target that the sign-off command does not measure, and each was run once on a bad input to see
it fail. The bad inputs were made in scratch folders and are not kept.

======================== ================================================ ==============================================
check                    what it holds                                    seen to fail on
======================== ================================================ ==============================================
``check_floorplan.py``   utilization after the scan swap, halos, pin      C0 flipped to MX; one scan input cut (chain 2
                         sides, macro orientations, fences, dout          broken after 533 flops, spread 24%); a dout
                         registers at their pins, file port pin boxes,    register moved 100 um and a combiner read flop
                         chains and balance, routing layers, Metal5       moved 500 um; CORE_UTILIZATION 60; a missing
                         straps only over SRAMs, nothing on TopMetal2     database
``xcheck.py``            four-state Icarus run of a netlist: no control   an ``irq`` flop without reset holding its own
                         output unknown after both resets                 value; a missing netlist
``scan_shift.py``        every chain shifts a pseudo-random pattern in    SCD tied to 0, a skipped flop, an XOR or an
                         mode shift with the length the flow reports      inverter in a chain, a chain fed from another,
                                                                          a corrupt report, a missing file
``file_port_nets.tcl``   longest routed net on a segment-file port        a combiner 600 um from the file; a port net
                         against 400 um                                   without its wire; an unrouted database
``tm2_check.py``         TopMetal2 use and the kit's TM2.bR spacing       two wide lines 4 um apart; a wide and a narrow
                                                                          line 4 um apart; a violation spread across
                                                                          the hierarchy; an unreadable GDS
``make sim-lanes3``      the workload at three lanes passes and reports   a log reporting four lanes
                         three lanes
======================== ================================================ ==============================================

The floorplan check runs in CI on every landing, and so do the four-state and the scan shift simulations, on the
placed netlist. ``make signoff`` runs all five on the final layout (targets ``own-floorplan``, ``own-scan-shift``,
``own-xcheck``, ``own-file-ports`` and ``own-tm2``) and fails on any miss. On R08's final layout they all passed:
8 chains of 697 or 698 flops shifted (spread 0.1% of the mean), no control output was unknown after reset, the
longest segment-file port net was 315.8 um routed, and the GDS had no TopMetal2 shape. R07's layout gave 313.7 um
and no TopMetal2 shape. On R10, the layout signed off, all five passed again (319.5 um, spread 0.1%).

The SDC sets no slew limit on clock paths, so no clock-slew script is needed. Sign-off's own check holds clock pins
to 150 ps at the typical corner.
