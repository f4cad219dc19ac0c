Olingo-CSE integration notes
============================

Olingo-CSE is one flat hard macro of 2085.12 x 1402.38 um in IHP SG13G2, with six RM_IHPSG13_1P_512x64_c2_bm_bist
SRAMs, closed at 122.88 MHz at the slow corner. These notes give what the modem's top level must provide to the
block and what it gets back. The ports, the registers and the timing at the ports are in the interface document
(Olingo-CSE interface). They describe release 3.0, whose hand-off views are those of its release run, R37. Every
figure measured on a layout names its run. Runs R35 to R37 are release 3.0's, and the release runs R36 and R37
rebuilt R35's final DEF and netlist from an empty build folder. Runs R31 and R32 are release 2.0's.

Every stage of the flow, from synthesis to the views, repairs and times with the kit's cell library in
``$PDK_ROOT``, revision 0.1.4, and the timing views are written with it. Sign-off times the layout twice, once with
the flow platform's copy of the library (revision 0.1.3) and once with the kit's revision at the slow, typical and
fast corners, in modes ``func``, ``shift`` and ``capture``.

Release 3.0
-----------

Release 3.0 is a new base-layer revision of release 2.0, made so that a chip wire of any length on an input pin
ends on diffusion inside the block. The function, the clocks, the timing targets, the outline and the pins are
release 2.0's. For the chip it changes the following:

* ID reads 0x4F4C0300. Byte 1 is the base-layer revision (3) and byte 0 the metal revision (0). Firmware must tell
  the strobe width from ID[15:0]. The strobe is two cycles wide at 0x0101 or more (releases 1.2, 2.0 and 3.0) and
  one cycle wide at 0x0100 (releases 1.0 and 1.1). This rule replaces the one published with release 1.2, which
  looked at byte 0 alone and would take releases 2.0 and 3.0 for one-cycle releases.
* Every input pin that reaches a gate has an antenna diode inside the block, and the LEF abstract carries antenna
  figures on its signal pins (section Antenna protection).
* The input capacitance in the Liberty views rises by the diode's on every protected input.
* The GDS, Liberty, netlist and SPEF views come from release 3.0's own layout and replace release 2.0's, so the chip
  must time the block with release 3.0's views.

Release 2.0
-----------

Release 2.0 is a new revision of every layer, base layers and metals, made to lower the block's power. The clocks,
the timing targets and the footprint are release 1.1's, and the function is release 1.2's. For a chip that used
release 1.1 or 1.2 it changed the following, and release 3.0 keeps each change:

* ``subframe_strobe`` is high for two consecutive ``clk`` cycles per detection, as in release 1.2, where releases 1.0
  and 1.1 give one. A register on ``aclk`` in the chip samples every strobe exactly once, in either alignment of the
  pulse to ``aclk``. A one-cycle strobe is missed whenever the ``clk`` edge that ends it is not an ``aclk`` edge. The
  pin is still a flop output with the 3.3 ns output budget on ``clk``, and the chip times the path from it to that
  register as a transfer from ``clk`` to ``aclk``.
* ID read 0x4F4C0200, and the strobe-width rule of section Release 3.0 was first published with it.
* Added clock gates lower the power (section Power).
* The GDS, Liberty, netlist and SPEF views came from release 2.0's own layout and replaced release 1.1's.
* The scan chains are stitched again, and the strobe's hold register is a scan flop in one of them (section Scan).

The outline, the pins and the pin order are release 1.1's in releases 2.0 and 3.0. The LEF abstract of release 2.0
equals release 1.1's, and that of release 3.0 equals it apart from its antenna lines, which ``make check-views``
checks. The pin and supply tables below hold for releases 1.1 to 3.0. The 22 spare cell groups stay, for metal-only
fixes. What STOP, START and either reset do between the strobe's two cycles is in the specification (Olingo-CSE
specification, section Subframe strobe and ID).

Clocks
------

* ``clk`` runs at 122.88 MHz (8.138 ns) and ``aclk`` at 61.44 MHz (16.276 ns). The chip's clock unit divides
  ``aclk`` from ``clk``, and the rising edges of ``aclk`` must come with every second rising edge of ``clk``.
* ``aclk`` must arrive at its pin between 0 and 1.0 ns after ``clk`` arrives at its pin. We sign the block off for
  exactly that window, in setup and in hold. The constraints take it as 1.0 ns more setup uncertainty from ``aclk``
  to ``clk`` and 1.0 ns more hold uncertainty from ``clk`` to ``aclk``. These are internal paths, so the Liberty
  views carry no trace of the window. Outside it the transfers between the two clocks are not covered.
* In test mode the block does not use ``aclk``. Shift and capture run on ``clk`` alone, at up to 50 MHz.

Each clock pin drives one ``sg13g2_buf_16`` in the row nearest it, 10.6 um (``clk_pin_buffer``) and 14.4 um
(``aclk_pin_buffer``) away across the core margin. The pin carries only that buffer, its antenna diode and a short
wire, at most 33.6 fF on ``clk`` and 34.5 fF on ``aclk`` (fast corner, kit's library, R35), and the long wire to the
tree roots is repeated behind the buffer. The pins are where they were in release 1.0.

The port budgets of the interface count from the mean clock arrival at the block's port registers, so they start
after the block's own insertion delay. The chip adds that delay when it budgets its side of a port path. The Liberty
views carry it as clock tree path arcs of both clock ports.

The table gives release 3.0's insertion delay of each clock from its pin, in mode ``func`` with the specification's
``sg13g2_buf_4`` driving each clock pin and the 5% derates (``make records-clock`` on R35's final database, the
layout of release run R37, with the kit's cell library). Each range runs from the earliest early arrival to the
latest late one. Port registers are the flops at the far end of every timed path from or to that port group. Release
3.0's tree is about 0.3 to 0.4 ns shallower than release 2.0's (``clk`` at its registers 2.587 to 3.742 ns at slow
in R31), so the chip must take the delays from release 3.0's Liberty views.

============================================ ================== ==================
insertion delay (ns)                         slow               fast
============================================ ================== ==================
``clk`` at its registers (5,471)             2.314 to 3.320     0.992 to 1.441
``clk`` at the SRAM clock pins (6)           2.072 to 2.651     0.895 to 1.193
``clk`` at the ``rx_*`` registers            2.329 to 2.859     1.001 to 1.231
``clk`` at the ``jd_in_*`` registers         2.474 to 3.083     1.060 to 1.336
``clk`` at the ``jd_out_*`` registers        2.391 to 3.083     1.023 to 1.337
``clk`` at the ``irq``, strobe registers     2.458 to 2.823     1.050 to 1.209
``clk`` at the ``bist_*`` input registers    2.072 to 3.189     0.895 to 1.403
``clk`` at the ``bist_dout`` registers       2.665 to 3.193     1.151 to 1.416
``aclk`` at its registers (115)              2.700 to 3.075     1.157 to 1.328
``aclk`` at the ``s_axi_*`` registers        2.700 to 3.075     1.157 to 1.328
``aclk`` less ``clk`` at crossing registers  -0.248 to +0.292   -0.115 to +0.128
============================================ ================== ==================

The crossings meet hold over the whole window with ideal drivers on both clock pins, as the Liberty views assume.
The crossing-hold records of R35 set the window as the source latency of ``aclk``, at 0 and at 1.0 ns, with no
driving cell and no transition at the clock pins. The worst hold slack at the fast corner over both ends of the
window:

=========================== ===================== =====================
crossing hold, fast (ns)    kit's library         platform's library
=========================== ===================== =====================
``clk`` to ``aclk``         +0.066                +0.111
``aclk`` to ``clk``         +0.144                +0.188
=========================== ===================== =====================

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

In test mode (shift and capture) both resets act directly on the flops and are timed as inputs on ``clk``.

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
     --odb build/flow/6_final.odb --run R35 -o doc/integration_tables.rst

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
measured 0.089% (1.06 mV) on VDD and 0.096% (1.16 mV) on VSS on release 3.0 in R35, with the flow platform's library
(1.07 mV and 1.16 mV with the kit's). Release 2.0 measured 0.90 and 1.20 mV in R31. That check feeds a net over its
block pins on their highest layer, so it takes every TopMetal1 strap as an ideal supply over its whole length (27
VDD and 28 VSS straps). The drop along the straps between the chip's via rows and in the chip's own grid is not in
the figure, and the chip's analysis must add it. The current behind the figure is the workload's power at the
typical corner (1.2 V, 25 C), so the figure is an estimate.

Power
-----

The power of release 3.0 on the workload is 30.9 mW in R35, 9.3 mW of it in the clock network (31.4 and 9.5 mW with
the kit's library), at the typical corner only and without the SRAM accesses (see Known limitations). It is an
estimate. Release 2.0 gave 31.5 mW (32.0 mW with the kit's library) measured in the same way, and release 1.1
39.0 mW (39.6 mW), so the chip's supply current on the block stays about a fifth below release 1.1's. Its split is
in the specification (Olingo-CSE specification, section Power).

Release 2.0 adds clock gates to register groups that hold their value in most cycles. Every gate is an
``sg13g2_slgcp_1`` inside the block's clock-gate wrapper, and ``scan_en`` is its test enable, so every gate is open
in scan shift.

Routing over the block
----------------------

The abstract view obstructs Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1 over the whole block outline, so
the chip needs no routing blockage of its own over the block. Each obstruction is open only around the pins of its
layer, by the minimum spacing from the technology LEF (0.21 um on Metal2 and Metal3, 1.64 um on TopMetal1). Every
signal pin is a Metal2 stub on the north or south edge or a Metal3 stub on the west or east edge, and the chip
reaches it on its own layer from outside the outline. The VDD and VSS pins are the vertical TopMetal1 straps across
the core, and the chip connects to them with TopVia2 from TopMetal2 along their length. The via layers are not
obstructed, since no via can be placed inside the outline with the metal on both of its sides covered.
``make check-views`` fails if any part of the outline on these layers is neither obstructed nor within a pin's
clearance, or if a signal pin cannot be reached from the edge clear of the obstructions.

TopMetal2 belongs to the chip. Its lines over the block must keep the kit's rule TM2.bR, which asks for at least
5.0 um between two TopMetal2 lines where one is wider than 5.0 um and they run side by side for more than 50 um
(not checked within inductor regions). TM2.bR is a recommended rule, which the kit's deck checks by default but not
in its precheck mode.

Antenna protection
------------------

For the chip, release 3.0 changes the ID (section Release 3.0), the input capacitance in the Liberty views and the
antenna lines of the LEF. The rest of the abstract is release 1.1's, as listed at the end of this section.

Every signal input pin whose net reaches a gate inside the block has one ``sg13g2_antennanp`` on that net. The flow
places each diode in the rows next to its pin, across the core margin, before global routing. The diodes of ``clk``
and ``aclk`` sit beside the root buffer that each clock pin drives (section Clocks). The ten input pins below drive
nothing inside the block and have no diode:

============================================= ========================================================================
pins                                          why they are unused
============================================= ========================================================================
``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``  The registers are whole 32-bit words, decoded from address bits 11 to 2.
``s_axi_awprot[2:0]``, ``s_axi_arprot[2:0]``  The slave ignores the protection bits.
============================================= ========================================================================

Release 2.0's notes asked the chip for a diode beside each input pin that it reaches above Metal3 or over a long
run. With the diodes inside the block and their figures in the LEF, the chip's router can judge every net into the
block from the abstract alone.

LEF antenna figures
~~~~~~~~~~~~~~~~~~~

``scripts/abstract_antenna.py`` adds the antenna figures to the abstract from the final database, after the
obstructions are written. Areas are in um2. Gate and diffusion areas of the block's cells come from the kit's cell
LEF, and wire and via areas from the final DEF.

=============================== ============================== =====================================================
statement                       pins                           value
=============================== ============================== =====================================================
``ANTENNAPARTIALMETALAREA``     every signal pin               the pin's shape and the block's own wire on its net,
                                                               one line per metal layer
``ANTENNAPARTIALCUTAREA``       every signal pin with vias     the block's own vias on the pin's net, one line per
                                                               cut layer
``ANTENNADIFFAREA``             every input pin with a diode   1.0, below the diode's 2.0154 (see below)
``ANTENNADIFFAREA``             every output pin               the diffusion area of the cell that drives the pin
``ANTENNAMODEL OXIDE1``         every signal pin               the oxide model of the gate area that follows
``ANTENNAGATEAREA``             every input pin with a gate    the sum of the gate areas on the pin's net inside the
                                                               block
=============================== ============================== =====================================================

The metal and cut areas are sums over the net's shapes, in which overlaps count twice, so they can only overstate the
block's own metal. The ten unused inputs carry no gate or diffusion area.

The antenna lines of one input and one output pin in the release run's LEF (the pins' other lines left out):

.. code-block:: text

   PIN rx_i[0]
     DIRECTION INPUT ;
     USE SIGNAL ;
     ANTENNAPARTIALMETALAREA 0.1218 LAYER Metal1 ;
     ANTENNAPARTIALMETALAREA 1.1258 LAYER Metal2 ;
     ANTENNAPARTIALMETALAREA 3.2750 LAYER Metal3 ;
     ANTENNAPARTIALCUTAREA 0.0722 LAYER Via1 ;
     ANTENNAPARTIALCUTAREA 0.0722 LAYER Via2 ;
     ANTENNADIFFAREA 1.0000 ;
     ANTENNAMODEL OXIDE1 ;
       ANTENNAGATEAREA 0.1092 ;
   END rx_i[0]
   PIN jd_out_data[0]
     DIRECTION OUTPUT ;
     USE SIGNAL ;
     ANTENNAPARTIALMETALAREA 0.0609 LAYER Metal1 ;
     ANTENNAPARTIALMETALAREA 0.3789 LAYER Metal2 ;
     ANTENNAPARTIALMETALAREA 3.0740 LAYER Metal3 ;
     ANTENNAPARTIALCUTAREA 0.0361 LAYER Via1 ;
     ANTENNAPARTIALCUTAREA 0.0361 LAYER Via2 ;
     ANTENNADIFFAREA 0.7086 ;
     ANTENNAMODEL OXIDE1 ;
   END jd_out_data[0]

The diffusion area of a protected input is stated as 1.0 um2 rather than the diode's 2.0154 um2 because of how the
two antenna checks treat a diode. The technology LEF gives a net with d um2 of diffusion a limit of
3,200 + (d - 0.16) x 20,000 on its cumulative area ratio, which is 40,308 at the diode's full area, while the kit's
antenna deck flags any net with a diode above 20,000. With the full area, a chip net that its router accepts could
fail the deck at the chip's top. At 1.0 um2 the router's limit is exactly 20,000, the deck's.

``make check-views`` holds the figures. It removes the ``ANTENNA`` lines from the LEF and compares what remains with
release 1.1's checksum, recounts every figure from the final DEF and the kit's cell LEF and compares it with the
LEF, and has OpenROAD read the LEF in a session of its own. In R37 it passed all 35 items.

Liberty views
~~~~~~~~~~~~~

Each diode adds its input capacitance (about 1.1 fF) and the wire that reaches it to its pin's capacitance in the
Liberty views, and the new layout moves the rest of the port net. The unused pins stay at zero. Input capacitance
in the slow Liberty view:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - pin
     - release 2.0, R32 (fF)
     - release 3.0, R37 (fF)
   * - ``rx_i[0]``
     - 13.1
     - 15.9
   * - ``s_axi_wdata[0]``
     - 13.0
     - 16.5
   * - ``bist_din[0]``
     - 14.3
     - 24.8
   * - ``clk``
     - 29.2
     - 31.5
   * - ``s_axi_awprot[0]`` (no diode)
     - 0.0
     - 0.0

What does not change
~~~~~~~~~~~~~~~~~~~~

The abstract is release 1.1's in everything but its antenna lines:

* the signal pins, their order, shapes, layers and positions, and the supply straps (section Pins and section
  Supplies)
* the outline, the layers and the obstructions on Metal1 to TopMetal1 (section Routing over the block)
* every other line of the LEF, so that the LEF with its antenna lines removed has release 1.1's checksum

Inside the block
~~~~~~~~~~~~~~~~

The nets into the SRAMs are held to the whole antenna ratio, the metal inside the SRAM included. The flow and
sign-off read a copy of the SRAM's LEF, written into the build folder at run time, in which each input's gate area
is scaled down by the SRAM's own metal, so that the router's antenna repair leaves room for it. The kit's antenna
deck and a stricter copy of it, which counts a diode only from the layer that joins it, run on the final GDS as the
project's own checks, since sign-off's DRC runs neither. In R37 they found
nothing (the kit's deck in 788 s and the stricter deck in 687 s on 4 threads, R35).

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

Scan test runs on ``clk`` alone, at up to 50 MHz, with ``test_mode`` = 1. ``scan_en`` = 1 selects shift and
``scan_en`` = 0 selects capture. In both modes every port has 40% of the period as its budget, in and out, and the
block times ``rst_n`` and ``aresetn`` as inputs on ``clk``, since the reset synchronizers are bypassed. In functional
mode both pins must be 0, and ``scan_out`` carries no defined data.

The eight chains shift from ``scan_in[i]`` to ``scan_out[i]`` on the rising edge of ``clk``, and hold 5,586 flops,
the pass-through's and the strobe's hold register included. Their lengths in R35:

===== ================== ================== ========
chain in                 out                flops
===== ================== ================== ========
0     ``scan_in[0]``     ``scan_out[0]``    698
1     ``scan_in[1]``     ``scan_out[1]``    698
2     ``scan_in[2]``     ``scan_out[2]``    698
3     ``scan_in[3]``     ``scan_out[3]``    699
4     ``scan_in[4]``     ``scan_out[4]``    698
5     ``scan_in[5]``     ``scan_out[5]``    698
6     ``scan_in[6]``     ``scan_out[6]``    698
7     ``scan_in[7]``     ``scan_out[7]``    699
===== ================== ================== ========

A capture runs like this:

1. Shift the pattern in with ``test_mode`` and ``scan_en`` high.
2. Keep ``test_mode`` high and drive ``scan_en`` low.
3. Give one capture pulse on ``clk``. It clocks every flop, those of the ``aclk`` domain through the test clock
   mux, and the clock gates follow their functional enables.
4. Drive ``scan_en`` high again and shift the result out.

During capture the tester drives ``rst_n`` and ``aresetn`` as pattern inputs, within the 40% budget like every other
input. Sign-off times capture at both corners with both cell libraries. In R35 the worst capture slack is +5.194 ns
in recovery (slow; +7.768 ns in setup) and +0.051 ns in hold (fast), both with the kit's library.

The strobe's hold register is a scan flop like any other, through which scan shift passes. In capture the strobe
flop takes the detection alone, as in every earlier release.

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
     - ``flow/views.tcl`` (``write_abstract_lef``), obstructions rewritten by ``scripts/abstract_obs.py``, antenna
       figures added by ``scripts/abstract_antenna.py``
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

The GDS holds the layout of every standard cell and SRAM that the block instantiates, which ``make check-views``
checks (52 cell types and 45,120 instances in release 3.0's views of R35). Eight cells inside the SRAM layout are
empty, because the kit's SRAM layout
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds`` holds them empty too:
``RM_IHPSG13_1P_BITKIT_16x2_`` followed by ``CORNER``, ``EDGE_TB``, ``LE_con_corner``, ``LE_con_edge_lr``,
``LE_con_tap_lr``, ``POWER_ramtap``, ``TAP`` and ``TAP_LR``. They are the SRAM's bit-cell kit, which no file of the
kit in this flow draws, so the chip must merge them from the SRAM's bit-cell kit at tape-out, as for any other use
of this SRAM. Sign-off's LVS takes the SRAM as a black box for the same reason.

The platform's extraction rules are nominal only. The corner views scale capacitance by 1.12 and 0.88, as sign-off
does, and keep the nominal resistance, so their parasitics are estimates.

The Liberty views are written with no driving cell on the clock ports, since the parent times its own tree up to
them, and data inputs keep the specification's ``sg13g2_buf_4`` driver. They hold no derate or uncertainty, so the
parent applies its own. Their arcs include the block's clock insertion delay. The supplies are pins of the abstract
only: ``write_timing_model`` lists them as inputs, and ``flow/views_corner.tcl`` takes them out again. The timing
views are written with the kit's cell library in ``$PDK_ROOT``, revision 0.1.4, the revision that the flow repairs
against. The SDC view is the functional constraints as the block was timed, with ``sg13g2_buf_4`` on every input
(the clock ports included), the 5% derates and the block's uncertainties.

Timing views against the layout
-------------------------------

``make check-views`` times a parent netlist whose only cell is the block, with the specification's clocks and port
budgets at its ports, once with the Liberty view and once with the block's netlist and SPEF, at each corner in a
session of its own. Both models get the same constraints, with propagated clocks and the budgets counted from the
clock edge at the port, so the absolute slacks are not sign-off figures. The table gives the Liberty view's slack
less the netlist's, over every port of an interface (release 3.0's views of R35). A negative difference means that
the view is pessimistic.

================================ ====================== ====================== ====================== ======================
interface                        setup, slow (ns)       hold, slow (ns)        setup, fast (ns)       hold, fast (ns)
================================ ====================== ====================== ====================== ======================
``rx_*``                         -0.035 to -0.029       +0.029 to +0.035       -0.016 to -0.014       +0.012 to +0.014
``jd_in_*``                      -0.079 to -0.030       +0.030 to +0.069       -0.029 to -0.012       +0.012 to +0.025
``jd_out_*``                     -0.046                 +0.089 to +0.100       -0.019                 +0.048 to +0.054
``s_axi_*``                      -0.047 to -0.028       +0.028 to +0.117       -0.020 to -0.011       +0.012 to +0.058
``bist_*``                       -0.062 to -0.030       +0.033 to +0.093       -0.023 to -0.014       +0.013 to +0.051
``irq``, ``subframe_strobe``     -0.046                 +0.082 to +0.084       -0.019                 +0.043 to +0.044
``scan_*``                       -0.046 to -0.033       +0.029 to +0.130       -0.019 to -0.014       +0.012 to +0.068
================================ ====================== ====================== ====================== ======================

The differences come from what ``write_timing_model`` leaves out at the ports (figures of R12's views). The input
driver's delay is inside the view's checks and the parent adds it again (0.026 ns at slow), clock-to-output has one
table for early and late, and every output comes out as if loaded with about 10 fF more (0.046 ns at slow). Each is
a fraction of one port buffer's delay (``sg13g2_buf_1`` into 10 fF, 0.19 to 0.20 ns at slow). We hold every port to
2% of the ``clk`` period, 0.163 ns, which is below one such delay and equals the margin within which the sign-off
record takes two slacks as one figure. The worst difference is 0.130 ns, so the views may be used for the block's
port timing.

Not compared are the clocks, the constant inputs (``scan_en``, ``test_mode``) and constant outputs, the ten unread
AXI address and protection inputs, and the resets. ``rst_n`` and ``aresetn`` are held inside the block to one
``clk`` period with the clock latency left out, which the Liberty view does not carry (it read 2.36 ns optimistic
at slow in R12's views), so the chip must bound their delay to the block's pins itself.

Known limitations
-----------------

* The SYNC_DL table is a documented substitute, a Gold family from the model's table generator, because TS 25.223,
  Annex AA (Table AA.1) could not be obtained. Until the standard's table replaces it, the block searches for the
  substitute codes. Replacing it changes only the ROM's table and the model's copy, and needs a new layout.
* The SRAM's Liberty has no access energy, so the power figure leaves out the SRAM accesses and counts 0.025 mW for
  all six macros (R12).
* The kit's only fast SRAM view is at 1.32 V and -55 C, against the cells' 1.32 V and -40 C, so the fast views time
  the SRAM paths at -55 C.
