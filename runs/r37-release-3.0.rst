R33 to R37: release 3.0, antenna protection at the block's boundary
===================================================================

Release 3.0 is a new base-layer revision of release 2.0 (ID 0x4F4C0300) with release 2.0's function, clocks,
targets, outline and pins. In release 2.0, 363 of the 377 input pins reached a gate inside the block with no diode
on the net, and the abstract gave a chip router no antenna figures, so the router saw no gate behind those pins. A
stricter reading of the kit's antenna deck also put three nets into the score SRAMs over the ratio of 200. Release
3.0 puts a diode on every input that reaches a gate, writes the antenna figures into the abstract, and holds the
nets into the SRAMs to the whole ratio, the metal inside the SRAM included.

What we changed
---------------

* ``flow/input_diodes.tcl``: at the start of the routing stage, after the clock tree and its hold repair, every
  signal input whose net reaches a gate gets one ``sg13g2_antennanp`` named after its port, placed at the pin's
  point in the core and legalized with every other cell locked. The diodes of ``clk`` and ``aclk`` go beside the
  root buffers (``clk_pin_buffer`` and ``aclk_pin_buffer``, which sit at their pins). A repair that buffers a port
  net can leave the diode behind the new cell, so the repairs at global route and in the ECO join a stray diode to
  its port again, and each stage stops on a gated input without a diode.
* ``scripts/sram_antenna_lef.py`` writes the SRAM's LEF into the build folder with each input's gate area scaled
  by (200 - ANTENNAMAXAREACAR) / 200 (0.13031 um2 on ``A_ADDR[5]``, 0.19097 to 0.19633 on ``A_DIN``). The floor
  plan, the GDS, the views and sign-off's ``[[macro]]`` entry read the copy. The router's repair then leaves room
  for the SRAM's own metal, which its checker does not see.
* ``scripts/abstract_antenna.py`` writes the antenna figures into the LEF from the final database, and
  ``make check-views`` holds them (below).
* ``make own-antenna-strict``: the kit's deck with a diode counted only from the layer that joins it, built at run
  time from the installed deck, beside ``make own-antenna-deck``. The own checks now run four at a time.
* ``scripts/diode_records.py``, ``scripts/port_records.tcl`` and ``scripts/liberty_pins.py`` give the records
  below (``make records-diodes records-ports``).

Runs
----

R33 built 41219ff from an empty build folder and stopped at the routing stage's gate. The input diodes went in
(367, legalized up to 133.6 um from their targets), and repair at global route ended at +0.061 ns, but its
legalization moved two new lane buffers out of the lane's fence:

.. code-block:: text

   Slack after repair at global route
     slow setup WNS -0.755 TNS -1.81, hold WNS 0.222 TNS 0.00 ns
   gen_lane[2].u_lane/rebuffer17496  (799.2, 687.96), its gates at y = 869 to 881 um
   gen_lane[2].u_lane/rebuffer17495  (947.04, 687.96)

The ECO and the clock tree already add repair buffers that land inside a fence to its group before they legalize;
the repair at global route did not. It does now (1e7f474), and R34 passed the gate at -0.003 ns with no overflow.
R34's ECO then stopped in its first final round: check_antennas found one net into an SRAM
(``u_score/u_sram0/u_macro/A_BIST_ADDR[7]``), and the diode for it took the name of the func pass's first diode,
since the final rounds run in mode func, so ``dbInst_create`` returned NULL. ECO diodes now carry the round's
output name, and each starts on its gate pin rather than at the cell's origin, which lay 378 um along the SRAM's
edge from that pin (a55d8bc). R35 reran the ECO and the rest on R34's routed database and ran
``make signoff SIGNOFF_ARGS=--record NUM_CORES=8``. It gave SIGNOFF PASS with both configurations (30 checks with the platform's library, 29 with the
kit's) and wrote the record that 815d85e holds. Every own check and ``make check-views`` passed.

R36, the release run of 815d85e from an empty build folder, built R35's final DEF and netlist byte for byte and
passed every check of both configurations but one: sign-off's faults check caught 21 of 22 faults, and the build
script of ``views_pin_side`` stopped on an assertion, since it looked for the ``irq`` pin's text with no antenna
lines between USE and PORT. The script now allows for them (4c1b5b4), and a scratch configuration with that fault
alone caught it on R35's build in 113 s. R37, the release run of 4c1b5b4, built the same final DEF (280b733c...) and
gave SIGNOFF PASS with both configurations in 106 minutes: 31 checks with the platform's library (22 of 22 faults
caught, record 23 of 23) and 30 with the kit's (record 23 of 23). Every own check and ``make check-views`` (35
items) passed.

Input diodes
------------

From ``make records-diodes`` on R35's final database:

.. code-block:: text

   edge     inputs with diode
   west        148        148
   north        75         65
   east          0          0
   south       154        154
   total       377        367
   diode to pin: median 29.5 um, farthest 114.1 um (jd_in_data[9])
   inputs that drive nothing (10): s_axi_araddr[0] s_axi_araddr[1] s_axi_arprot[0] s_axi_arprot[1]
     s_axi_arprot[2] s_axi_awaddr[0] s_axi_awaddr[1] s_axi_awprot[0] s_axi_awprot[1] s_axi_awprot[2]
   gated inputs without a diode (0): none

The farthest diodes belong to ``jd_in`` pins that face the halo of S2, where the nearest rows lie beyond it.
Utilization after the scan swap was 52.82% (floor plan, before any diode).

Nets into the SRAMs
-------------------

With the scaled gate areas the router's checker asks for more diodes on the SRAM inputs. Each was placed by the
router or the ECO and legalized outside the SRAM's halo, since the rows stop at the halo's edge.

========================================== ================= =================
                                           release 2.0 (R32) release 3.0 (R35)
========================================== ================= =================
SRAM input nets with a diode               5                 21
diodes on them                             10                31
nearest diode to an SRAM                   20.3 um           20.3 um
repair diodes in the block (router, ECO)   39, 6             64, 4
SRAM read slack, slow, platform / kit      +0.892 / +0.872   +0.896 / +0.878
SRAM input slack, slow, platform / kit     +2.197 / +2.122   +1.480 / +1.404
========================================== ================= =================

The SRAM slacks are the flow's extraction in ``make records-timing`` (mode func, one session a corner and
library).

Antenna decks
-------------

============================== ============================================== ==================================
deck on the final GDS          release 2.0 (R32)                              release 3.0 (R35, R36, R37)
============================== ============================================== ==================================
kit's antenna deck             no item                                        no item (788, 653, 814 s)
stricter deck                  24 items on three nets into u_score's SRAMs    no item (687, 570, 683 s)
                               (229.2 and 202.4 into u_sram0, 200.4 into
                               u_sram2), 8 min 12 s with 4 threads
============================== ============================================== ==================================

The stricter deck was seen to fail on release 2.0's GDS and on its planted fault
(``own_antenna_strict_metal2_diode``: a gate whose 40 um2 Metal1 plate reaches a diode only through Metal2, which
the kit's deck passes).

Abstract figures
----------------

The LEF carries 5,024 antenna lines on its 623 signal pins. Two pins of R35's LEF:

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

``make check-views`` in R35 (35 items, 59 s):

.. code-block:: text

   PASS abstract antenna figures: 623 signal pins: 367 inputs reach a gate and need a gate area, 367 of them
        protected and 246 outputs need a diffusion area, all need ANTENNAMODEL OXIDE1; 0 wrong
   PASS abstract inputs protected: 367 of 367 inputs that reach a gate carry an sg13g2_antennanp (10 more drive
        nothing), 0 unprotected inputs
   PASS abstract antenna figures against the layout: 4401 figures of 623 pins recounted from 6_final.def and the
        kit cell LEF, worst difference 0.00000 um2, tolerance 0.1% or 0.0005 um2, 0 beyond
   PASS abstract antenna figures read by OpenROAD: 625 pins read back from the LEF in a fresh session, 367 with a
        gate area and 613 with a diffusion area, 0 warnings, 0 differ from the LEF text
   PASS LEF kept: without its 5024 ANTENNA lines equals release-1.1-lef.sha256

The two faults ``views_antenna_removed`` (one pin's antenna lines taken out) and ``views_antenna_changed`` (one gate
area doubled) were each seen to fail the check on a scratch copy of release 2.0's views.

Port timing
-----------

``make records-ports`` on R32 (before) and R35 (after), mode func, the flow's extraction, one session a corner and
library. Slew is the worst transition at the first gate of a port's net, net capacitance the port net's pins and
wire inside the block, and hold the worst hold slack from the group's ports, which all end at registers or SRAM
pins. Both libraries moved alike; the kit's library is shown.

=================== ===================== ====================== ===================== =====================
input group         slew, slow (ns)       net cap, slow (fF)     setup, slow (ns)      hold, fast (ns)
=================== ===================== ====================== ===================== =====================
``rx_*``            0.053 to 0.057        7.79 to 11.06          +2.477 to +2.872      +0.155 to +0.075
``jd_in_*``         0.088 to 0.103        32.17 to 42.07         +1.553 to +1.702      +0.133 to +0.071
``s_axi_*``         0.052 to 0.059        7.06 to 12.76          +4.695 to +4.691      +0.193 to +0.208
``bist_*``          0.066 to 0.083        17.68 to 28.96         +0.179 to +0.209      +0.147 to +0.096
``scan_in*``        0.052 to 0.054        6.98 to 8.66           +1.970 to +2.031      +0.145 to +0.110
``rst_n, aresetn``  0.048 to 0.052        4.27 to 6.99           +6.862 to +6.895      no hold check
``clk``, ``aclk``   0.069 to 0.074        19.69 to 22.69         clock                 clock
=================== ===================== ====================== ===================== =====================

Each port net gained the diode (about 1.1 fF) and the wire to it, up to 114 um, so the worst net of each group
rose by 1.7 to 11.3 fF and its slew by up to 17 ps. Input hold at the fast corner fell by up to 80 ps, with at least 71 ps left; the port
budgets still pass sign-off's sdc check (R37). The full tables are in the records folder of each build.

What failed or went unchecked
-----------------------------

* R33 stopped at the routing gate and R34 in the ECO, both on faults of the flow, and the release run R36 on a
  fault's build script that the new antenna lines broke (above). The other views faults were not read for the same
  kind of text match, beyond their passing in R36.
* The stricter deck fails at 200, as the kit's deck does. Sign-off's closing notes let a ratio up to 220 stand for
  this copy; we do not use that allowance.
* The partial metal and cut areas are checked against a recount from the final DEF, which the database wrote, so
  the check proves the writer's arithmetic and not the layout. OpenROAD reads back only the gate and diffusion
  areas, since odb gives no getter for the partial areas.
* The diode's distance from its pin is not bounded. The median is 29.5 um, and the ``jd_in`` pins that face S2's
  halo get theirs beyond it.
* The Liberty views seem to give an input pin's capacitance with the functional constraints' 10 fF port load
  added, as in release 2.0: R32's worst ``jd_in`` pin read 42.2 fF in the slow view against 32.2 fF of net
  capacitance in the port records. Not traced further and not changed in this release.
