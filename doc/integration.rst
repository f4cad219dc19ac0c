Olingo-CSE integration notes
============================

Olingo-CSE is one flat hard macro of 2085.12 x 1402.38 um in IHP SG13G2, with six RM_IHPSG13_1P_512x64_c2_bm_bist
SRAMs, closed at 122.88 MHz at the slow corner. These notes give what the modem's top level must provide to the
block and what it gets back. The ports, the registers and the timing at the ports are in the interface document
(Olingo-CSE interface). Measured figures are from run R12, the release run, whose layout is identical to R10's and
R11's (run records R11 and R12), and from the views that ``make views`` wrote from it.

Clocks
------

* ``clk`` runs at 122.88 MHz (8.138 ns) and ``aclk`` at 61.44 MHz (16.276 ns). The chip's clock unit divides
  ``aclk`` from ``clk``, and the rising edges of ``aclk`` must come with every second rising edge of ``clk``.
* ``aclk`` must arrive at its pin between 0 and 1.0 ns after ``clk`` arrives at its pin. We sign the block off for
  exactly that window, in setup and in hold. The constraints take it as 1.0 ns more setup uncertainty from ``aclk``
  to ``clk`` and 1.0 ns more hold uncertainty from ``clk`` to ``aclk``. These are internal paths, so the Liberty
  views carry no trace of the window. Outside it the transfers between the two clocks are not covered.
* In test mode the block does not use ``aclk``. Scan shift runs on ``clk`` alone, at up to 50 MHz.

The port budgets of the interface count from the mean clock arrival at the block's port registers, so they start
after the block's own insertion delay. The chip adds that delay when it budgets its side of a port path. The Liberty
views carry it as clock tree path arcs of both clock ports.

The table gives the insertion delay of each clock from its pin, in mode ``func`` with the specification's
``sg13g2_buf_4`` driving each clock pin and the 5% derates (``make records-clock`` on R12's final database, with the
Liberty that sign-off reads). Each range runs from the earliest early arrival to the latest late one. Port registers
are the flops at the far end of every timed path from or to that port group.

============================================ ================== ==================
insertion delay (ns)                         slow               fast
============================================ ================== ==================
``clk`` at its registers (5,465)             2.129 to 3.114     0.884 to 1.255
``clk`` at the SRAM clock pins (6)           1.926 to 2.586     0.809 to 1.082
``clk`` at the ``rx_*`` registers            2.237 to 2.665     0.933 to 1.093
``clk`` at the ``jd_in_*`` registers         2.251 to 2.808     0.936 to 1.137
``clk`` at the ``jd_out_*`` registers        2.246 to 2.810     0.934 to 1.137
``clk`` at the ``irq``, strobe registers     2.438 to 2.724     0.999 to 1.116
``clk`` at the ``bist_dout`` registers       2.350 to 2.984     0.975 to 1.249
``aclk`` at its registers (115)              2.352 to 2.636     1.007 to 1.136
``aclk`` at the ``s_axi_*`` registers        2.352 to 2.636     1.007 to 1.135
``aclk`` less ``clk`` at crossing registers  -0.117 to +0.131   -0.001 to +0.096
============================================ ================== ==================

The ``clk`` pin carries 342 fF (its pin net and seven loads, four of them antenna diodes), so the modelled
``sg13g2_buf_4`` puts the first tree buffer 0.31 to 0.47 ns (slow) and 0.08 to 0.20 ns (fast) behind the clock edge,
against 0.05 and 0.02 ns on the lightly loaded ``aclk`` pin. The window above is counted from those edges. A chip
that drives ``clk`` harder moves ``clk`` earlier against ``aclk``. With ideal drivers on both pins, as the Liberty
views assume, the ``clk`` to ``aclk`` hold at the fast corner keeps 0.007 ns (R11 layout, from
``u_core_reset_sync/stage_q[1]`` to ``u_axi_slave/core_ready_q``), and -0.034 ns with the kit's newer cell library
(see Known limitations). A chip with a clock driver stronger than ``sg13g2_buf_4`` should therefore deliver ``aclk``
at most 0.95 ns after ``clk``.

Resets
------

Both resets are active low and may come from any source. The block samples each on its own clocks, for assertion
and for release, so their edges need no relation to the clocks. Each must stay low for the minimum time below while
both clocks run.

============ ============================ ==========================================================================
reset        minimum low time             what it does alone
============ ============================ ==========================================================================
``rst_n``    4 ``aclk`` periods, 65.1 ns  Resets the engine, the register bank and the BIST register. The AXI slave
                                          holds its ready outputs low until the core has left reset, at most 5
                                          ``aclk`` periods after ``rst_n`` rises. The pass-through keeps running.
``aresetn``  4 ``aclk`` periods, 65.1 ns  Resets the AXI slave. BVALID and RVALID fall within 3 ``aclk`` edges after
                                          ``aresetn`` falls, not at once. The AXI master is in reset then as well,
                                          so this is harmless on the modem's interconnect. The engine keeps running.
============ ============================ ==========================================================================

In test mode both resets act directly on the flops and are timed as inputs on ``clk``.

Pass-through
------------

The joint detector's 131-bit bus (``jd_in_data[127:0]``, ``jd_in_valid`` and ``jd_in_side[1:0]``) enters on the
west edge and leaves as ``jd_out_*`` on the east edge exactly two ``clk`` cycles later, in every cycle. Its flops
have no reset, so neither reset interrupts the stream. After power-up the outputs are unknown until two cycles of
input have passed. Each bit sits at the same height on both edges, along the pass-through corridor. The budget at
each side is 3.7 ns, in and out.

Pins
----

Every signal pin is one rectangle on the die edge. The north and south pins are on Metal2 over the east strip, and
the west and east pins on Metal3. Positions are pin centres in um from the block's lower left corner. A span runs
from bit 0 to the highest bit, so every bus counts upwards along its edge. The sample pins start 21 um above the
pass-through pins on the west edge.

.. include:: integration_tables.rst
   :start-after: .. pins by edge
   :end-before: .. supply straps

The pin and strap tables are generated by ``scripts/integration_tables.py`` from the LEF view and the final
database, which must agree pin for pin:

.. code-block:: text

   openroad -python -no_init -exit scripts/integration_tables.py build/views/olingo_cse.lef \
     --odb build/flow/6_final.odb --run R12 -o doc/integration_tables.rst

Supplies
--------

The block's supply pins are its TopMetal1 straps, vertical over the whole core, with VDD and VSS alternating. There
is no ring, and the block has nothing on TopMetal2. The chip's TopMetal2 grid lands its TopVia2 on the strap centre
lines below, inside the span that all straps of a net share. The kit's rules allow two cuts across a 4.0 um strap
(TopVia2 0.9 um wide, 1.06 um apart, 0.5 um inside TopMetal1, rules TV2.a to TV2.c).

.. include:: integration_tables.rst
   :start-after: .. supply straps
   :end-before: .. end of generated tables

The block's share of the chip's IR drop budget is the specification's 3% of the supply per rail. Sign-off's ir check
measured 0.108% (1.29 mV) on VDD and 0.086% (1.03 mV) on VSS in R12. That check feeds a net over its block pins on
their highest layer, so it takes every TopMetal1 strap as an ideal supply over its whole length (27 VDD and 28 VSS
straps). The drop along the straps between the chip's via rows and in the chip's own grid is not in the figure, and
the chip's analysis must add it. The current behind the figure is the workload's power at the typical corner
(1.2 V, 25 C), so the figure is an estimate.

The power on the workload is 39.2 mW in R12, 12.6 mW of it in the clock network, at the typical corner only and
without the SRAM accesses (see Known limitations). It is an estimate.

Routing over the block
----------------------

* The chip routes nothing over the block below TopMetal2. The block routes its signals on Metal1 to Metal5 and
  uses Metal1, Metal5 and TopMetal1 for its supplies.
* The abstract does not enforce this. Its obstructions on each layer from Metal1 to TopMetal1 cover exactly the
  block's own metal (``make check-views`` finds none outside them), so they leave gaps where the block has no metal,
  11% of Metal2 and 31% of Metal5 in the abstract of the same layout. The chip must place a routing blockage on
  Metal1 to TopMetal1 over the whole outline.
* TopMetal2 belongs to the chip. Its lines over the block must keep the kit's rule TM2.bR, which asks for at least
  5.0 um between two TopMetal2 lines where one is wider than 5.0 um and they run side by side for more than 50 um
  (not checked within inductor regions). TM2.bR is a recommended rule, which the kit's deck checks by default but
  not in its precheck mode.

Test
----

BIST
~~~~

The chip's memory-test controller owns the six SRAMs while ``bist_en`` is high (interface, section BIST). Entering
BIST forces the engine idle and sets STATUS.BIST_ACTIVE. Leaving it sets event BIST_EXIT, and because the SRAM
contents are then undefined, firmware must start a new search. A BIST sequence runs like this:

1. Raise ``bist_en`` at least two cycles before the first access.
2. Present one access per cycle, reads and writes alike, with ``bist_sel`` choosing the SRAM (0 to 3 the score SRAMs
   S0 to S3, 4 and 5 the capture SRAMs C0 and C1). Address, data, mask and enables are shared by all six SRAMs.
3. Keep ``bist_en`` high for at least two cycles after the last access.

========================================== ==================================================
step                                       when, in ``clk`` cycles
========================================== ==================================================
``bist_en`` high before the first access   at least 2
access presented in cycle n                performed at the edge that ends cycle n
read data on ``bist_dout``                 throughout cycle n + 3, undefined in other cycles
``bist_en`` high after the last access     at least 2
========================================== ==================================================

The BIST ports have 3.7 ns budgets in and out on ``clk``.

Scan
~~~~

``test_mode`` = 1 and ``scan_en`` = 1 select shift, which runs on ``clk`` at up to 50 MHz. In shift every port has
40% of the period as its budget. In functional mode both pins must be 0, and ``scan_out`` carries no defined data.
The eight chains shift from ``scan_in[i]`` to ``scan_out[i]`` on the rising edge of ``clk``, and hold 5,580 flops,
the pass-through's included. Their lengths in R12:

===== ================== ================== ======
chain in                 out                flops
===== ================== ================== ======
0     ``scan_in[0]``     ``scan_out[0]``    697
1     ``scan_in[1]``     ``scan_out[1]``    698
2     ``scan_in[2]``     ``scan_out[2]``    697
3     ``scan_in[3]``     ``scan_out[3]``    698
4     ``scan_in[4]``     ``scan_out[4]``    697
5     ``scan_in[5]``     ``scan_out[5]``    698
6     ``scan_in[6]``     ``scan_out[6]``    697
7     ``scan_in[7]``     ``scan_out[7]``    698
===== ================== ================== ======

The chains are stitched at placement, so a new layout can change their lengths.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the final layout. Each timing view comes from an
OpenROAD session with only its own corner loaded (``flow/views_corner.tcl``, run once per corner), so the fast view
keeps the fast clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - file
     - corner
     - written by
   * - ``olingo_cse.gds``
     - none
     - the finish stage, streamed by KLayout from the final DEF with the kit's cell and SRAM layouts, and copied
       by ``make views``
   * - ``olingo_cse.lef``
     - none
     - ``flow/views.tcl`` (``write_abstract_lef``)
   * - ``olingo_cse.v``
     - none
     - ``flow/views.tcl`` (``write_verilog``, fill cells left out, antenna diodes kept since the SPEF names them)
   * - ``olingo_cse.sdc``
     - both, loaded together
     - ``flow/views.tcl`` (``write_sdc``), the functional constraints read with both SPEF views and every value
       resolved
   * - ``olingo_cse_slow.spef``
     - slow, 1.08 V, 125 C, capacitance 12% above nominal
     - ``flow/views_corner.tcl`` with ``VIEWS_CORNER=slow`` (``extract_parasitics``, ``write_spef``)
   * - ``olingo_cse_fast.spef``
     - fast, 1.32 V, -40 C (SRAM -55 C), capacitance 12% below nominal
     - ``flow/views_corner.tcl`` with ``VIEWS_CORNER=fast``
   * - ``olingo_cse_slow.lib``
     - slow, as the slow SPEF
     - ``flow/views_corner.tcl`` with ``VIEWS_CORNER=slow`` (``write_timing_model``)
   * - ``olingo_cse_fast.lib``
     - fast, as the fast SPEF
     - ``flow/views_corner.tcl`` with ``VIEWS_CORNER=fast``

The GDS holds the layout of every standard cell and SRAM that the block instantiates (51 cell types, 44,645
instances, checked by ``make check-views``). Eight cells inside the SRAM layout are empty, because the kit's SRAM
layout ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds`` holds them empty
too: ``RM_IHPSG13_1P_BITKIT_16x2_`` followed by ``CORNER``, ``EDGE_TB``, ``LE_con_corner``, ``LE_con_edge_lr``,
``LE_con_tap_lr``, ``POWER_ramtap``, ``TAP`` and ``TAP_LR``. They are the SRAM's bit-cell kit, which no file of the
kit in this flow draws, so the chip must merge them from the SRAM's bit-cell kit at tape-out, as for any other use
of this SRAM. Sign-off's LVS takes the SRAM as a black box for the same reason.

The platform's extraction rules are nominal only. The corner views scale capacitance by 1.12 and 0.88, as sign-off
does, and keep the nominal resistance, so their parasitics are estimates.

The Liberty views are written with no driving cell on the clock ports, since the parent times its own tree up to
them, and data inputs keep the specification's ``sg13g2_buf_4`` driver. They hold no derate or uncertainty, so the
parent applies its own. Their arcs include the block's clock insertion delay. The supplies are pins of the abstract
only: ``write_timing_model`` lists them as inputs, and ``flow/views_corner.tcl`` takes them out again. The timing
views come from the kit's own cell library in ``$PDK_ROOT``, revision 0.1.4 (see Known limitations). The SDC view is the functional constraints as the block was timed, with ``sg13g2_buf_4`` on
every input (the clock ports included), the 5% derates and the block's uncertainties.

Timing views against the layout
-------------------------------

``make check-views`` times a parent netlist whose only cell is the block, with the specification's clocks and port
budgets at its ports, once with the Liberty view and once with the block's netlist and SPEF, at each corner in a
session of its own. Both models get the same constraints, with propagated clocks and the budgets counted from the
clock edge at the port, so the absolute slacks are not sign-off figures. The table gives the Liberty view's slack
less the netlist's, over every port of an interface (R12's views). A negative difference means that the view is
pessimistic.

================================ ====================== ====================== ====================== ======================
interface                        setup, slow (ns)       hold, slow (ns)        setup, fast (ns)       hold, fast (ns)
================================ ====================== ====================== ====================== ======================
``rx_*``                         -0.033 to -0.026       +0.027 to +0.032       -0.014 to -0.011       +0.011 to +0.012
``jd_in_*``                      -0.058 to -0.026       +0.027 to +0.051       -0.022 to -0.011       +0.011 to +0.019
``jd_out_*``                     -0.046                 +0.082 to +0.093       -0.019                 +0.044 to +0.051
``s_axi_*``                      -0.047 to -0.026       +0.026 to +0.110       -0.020 to -0.011       +0.011 to +0.055
``bist_*``                       -0.066 to -0.027       +0.026 to +0.086       -0.024 to -0.011       +0.011 to +0.049
``irq``, ``subframe_strobe``     -0.046                 +0.078 to +0.079       -0.019                 +0.042
``scan_*``                       -0.046 to -0.026       +0.026 to +0.091       -0.019 to -0.012       +0.011 to +0.052
================================ ====================== ====================== ====================== ======================

The differences come from what ``write_timing_model`` leaves out at the ports. The input driver's delay is inside
the view's checks and the parent adds it again (0.026 ns at slow), clock-to-output has one table for early and late,
and every output comes out as if loaded with about 10 fF more (0.046 ns at slow). Each is a fraction of one port
buffer's delay (``sg13g2_buf_1`` into 10 fF, 0.19 to 0.20 ns at slow). We hold every port to 2% of the ``clk``
period, 0.163 ns, which is below one such delay and equals the margin within which the sign-off record takes two
slacks as one figure. The worst difference is 0.110 ns, so the views may be used for the block's port timing.

Not compared are the clocks, the constant inputs (``scan_en``, ``test_mode``) and constant outputs, the ten unread
AXI address and protection inputs, and the resets. ``rst_n`` and ``aresetn`` are held inside the block to one
``clk`` period with the clock latency left out, which the Liberty view does not carry (it reads 2.36 ns optimistic
at slow), so the chip must bound their delay to the block's pins itself.

Known limitations
-----------------

* The SYNC_DL table is a documented substitute, a Gold family from the model's table generator, because TS 25.223,
  Annex AA (Table AA.1) could not be obtained. Until the standard's table replaces it, the block searches for the
  substitute codes. Replacing it changes only the ROM's table and the model's copy, and needs a new layout.
* The SRAM's Liberty has no access energy, so the power figure leaves out the SRAM accesses and counts 0.025 mW for
  all six macros (R12).
* The kit's only fast SRAM view is at 1.32 V and -55 C, against the cells' 1.32 V and -40 C, so the fast views time
  the SRAM paths at -55 C.
* The block is signed off in two modes, ``func`` and ``shift``. Scan capture (``test_mode`` = 1, ``scan_en`` = 0)
  has no mode of its own, so capture timing through the test clock mux and the bypassed reset synchronizers has not
  been checked.
* Sign-off reads the flow platform's copy of the cell library, revision 0.1.3, whose pin capacitance ranges are
  empty. The kit's revision 0.1.4 in ``$PDK_ROOT``, which the back end and the timing views use, gives 412 input
  pins a range of about 10%. With it the worst setup in ``func`` at the slow corner is -0.144 ns on three lane
  endpoints (R11 and R12 layout), against sign-off's +0.121 ns. The port paths keep at least 0.053 ns
  (a BIST enable into a capture SRAM).
