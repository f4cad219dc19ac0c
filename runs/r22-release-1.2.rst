R20 to R22: release 1.2
=======================

Release 1.2 widens ``subframe_strobe`` to two ``clk`` cycles and sets the metal revision in the ID register, as a
metal-only ECO on release 1.1's taped-out layout. The ECO connects spare cells that release 1.1 placed and routes
only the new branches, on Metal1 to Metal3. R20 and R21 were development runs of the ECO stage on a copy of R19's
build folder. R22 is the release run

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release NUM_CORES=8

from a fresh clone of 57284d0 into an empty build folder, which rebuilds release 1.1 and then the ECO.

How the ECO is built
--------------------

``make eco-layout`` runs these steps on release 1.1's final database.

* ``scripts/eco_start.py`` checks the rebuilt final DEF against the committed checksum of R19's
  (``eco/release-1.1-def.sha256``, the DATE line aside) and stops on any other.
* ``scripts/eco_connect.py`` chooses the spares and the taps by query, connects them, and trims each wire that the
  change cuts back to its branch point. A gate takes the free spare nearest the instance it serves or the centre of
  its inputs' drivers. A tap is the net of the signal's buffer tree with room under the fanout limit of 8, nearest
  the new pins. A spare whose input the Metal2 of its group's tie net covers is passed over and the choice made
  again. A touched net is joined at a Metal2 or Metal3 node of its own wiring, at least 3 um from any pin that leaves
  the net, where trimming back to it stays on Metal1 to Metal3 (a Metal2 node counts 20 um farther than a Metal3
  one).
* ``flow/eco_timing.tcl`` times the connected database before routing: hold from the hold register to the strobe
  flop at fast with both clock arrivals, setup through the new nets at slow, and the hold register's clock slew.
* ``scripts/eco_route.py`` routes the new branches on Metal2 and Metal3 in a scratch session read from the DEF.
  Every other net, the touched ones included, is held as special wiring of its own shapes. Each touched net's branch
  is a scratch net of its new pins and a pin at its anchor node, where the held wiring is cut back by one width and
  one spacing.
* ``scripts/eco_splice.py`` appends the branches to the touched nets' 1.1 wiring, path for path, and
  ``flow/eco_antenna.tcl`` stops the stage on an antenna error. The flow's finish stage, the GDS and the views
  follow.

The spares
----------

R21's and R22's choice (``scripts/eco_record.py``). Distances are between cell centres, Manhattan.

============ ============ ================ ===== ================ ===================================== ==========
gate         spare        cell             group place (um)       drives                                distance
============ ============ ================ ===== ================ ===================================== ==========
hold         spare_20_9   sg13g2_dfrbp_1   20    (1851.6, 1135.9) spare_13_5                            471
strobe_or_n  spare_13_5   sg13g2_nor2_2    13    (1509.6, 1007.4) spare_13_0                            20
strobe_or    spare_13_0   sg13g2_inv_2     13    (1501.0, 1018.7) the strobe flop's D                   180
hold_reset   spare_13_2   sg13g2_nand2_2   13    (1503.4, 1018.7) spare_13_1                            18
hold_reset_n spare_13_1   sg13g2_inv_2     13    (1492.8, 1011.1) spare_20_9's RESET_B                  484
id_z0        spare_21_4   sg13g2_nor2_2    21    (1839.4, 1309.8) spare_21_2                            8
id_z1        spare_21_5   sg13g2_nor2_2    21    (1854.7, 1302.2) spare_21_2                            15
id_z2        spare_20_5   sg13g2_nor2_2    20    (1846.1, 1143.5) spare_20_2                            7
id_z3        spare_20_4   sg13g2_nor2_2    20    (1846.1, 1128.3) spare_20_2                            14
id_z4        spare_19_4   sg13g2_nor2_2    19    (1843.2, 954.5)  spare_19_2                            11
id_y0        spare_21_2   sg13g2_nand2_2   21    (1847.0, 1309.8) spare_19_5                            358
id_y1        spare_20_2   sg13g2_nand2_2   20    (1843.2, 1139.7) spare_19_5                            192
id_x0        spare_19_5   sg13g2_nor2_2    19    (1857.1, 962.0)  spare_19_2                            18
id_hit_n     spare_19_2   sg13g2_nand2_2   19    (1843.2, 965.8)  spare_18_4                            177
id_hit       spare_18_4   sg13g2_nor2_2    18    (1849.9, 795.7)  spare_19_6                            162
id_data_n    spare_19_6   sg13g2_a21oi_2   19    (1846.6, 954.5)  spare_18_1                            165
id_data      spare_18_1   sg13g2_inv_2     18    (1856.2, 799.5)  ``reg_rdata[0]``'s D                  108
============ ============ ================ ===== ================ ===================================== ==========

The strobe flop's D is ``detected OR hold_q``, and the hold register's reset is the core reset held low in test
mode. ``reg_rdata[0]``'s D is its old input ORed with ``access AND NOT reg_write AND reg_addr[11:2] == 0``, where
``access`` (``reg_req`` and not ``reg_ack``) is read from the register bank's own gate. Passed over: spare_13_9 and
spare_18_6 (an input under their tie net's Metal2), then spare_19_9.

The taps, with each net's loads after the ECO against the fanout limit of 8:

=========== ================================ ===== ======================================
signal      tap net                          loads distance to the new pins' centre (um)
=========== ================================ ===== ======================================
det         ``u_capture/net9700``            2     93
clk         ``clknet_leaf_162_clk_regs``     8     322
rst         ``net10652``                     6     109
test_mode_n ``u_core_reset_sync/_0_``        2     512
data_before ``u_regs/_0361_``                1     166
access      ``u_regs/net10079``              3     58
write       ``u_regs/net11272``              3     184
a2 to a11   ``reg_addr[11:2]`` (a3 on        3 to  25 to 428
            ``net11282``)                    6
=========== ================================ ===== ======================================

Nets and wire
-------------

27 existing nets are touched: 17 are joined by a new branch, 12 lose a pin and are trimmed back to their branch
point (the strobe flop's and ``reg_rdata[0]``'s old D nets and ten spare tie nets). 17 nets are new.

========== ============ ===========
layer      added        removed
========== ============ ===========
Metal2     3,974.8 um   36.7 um
Metal3     2,688.2 um   87.5 um
Via1       52           35
Via2       324          30
patches    15           0
========== ============ ===========

Sign-off's frozen check against release 1.1's final database passed 12 of 12 items in R21 and R22: cells added,
removed, moved and resized 0, 44 nets rerouted (the 27 touched and the 17 new), and no change to the wires and
vias of Metal4, Metal5, TopMetal1 and TopMetal2.

Timing of the changed paths
---------------------------

Worst slack in ns ending at each pin, setup at slow and hold at fast, R19 against R21, with the kit's library (the
platform library's in brackets). The strobe's pin keeps its flop; its budget path only sees the later clock.

===================================== ===================== =====================
path end                              R19                   R21
===================================== ===================== =====================
strobe flop D, setup                  +4.253 (+4.342)       +3.816 (+3.911)
strobe flop D, hold                   +0.442 (+0.468)       +0.424 (+0.429)
hold register D, setup / hold         --                    +4.229 / +0.396
``subframe_strobe`` budget, setup     +3.540 (+3.545)       +3.460 (+3.465)
``reg_rdata[0]`` D, setup             +1.786 (+1.941)       +0.789 (+0.960)
``reg_rdata[0]`` D, hold              +0.247 (+0.251)       +0.348 (+0.366)
worst func setup / hold, whole block  +0.037 / +0.050       +0.037 / +0.051
===================================== ===================== =====================

Before routing, ``flow/eco_timing.tcl`` gave +0.455 ns of hold from the hold register to the strobe flop and 0.111
ns of slew at the hold register's clock pin.

What failed on the way
----------------------

**R20** (the first whole ECO). The first scratch routes kept 8 violations: spare_13_9's D lay under the Metal2 that
its tie net keeps for spare_13_8, so no via could reach it, and allowing Metal1 did not help (11). Spares whose
inputs are covered are now passed over. Two shorts then sat at the moved flops' D pins, where the anchor had been
chosen next to the pin leaving the net; anchors now keep 3 um from such pins. The ECO's timing then read -0.07 ns
at ``s_axi_rdata[16]`` with the kit's library (R19: +0.67 ns):

.. code-block:: text

   3    0.12    0.64    0.80   11.37 v u_regs/reg_ack$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)

The ID's read term had tapped ``reg_ack`` with a 555 um branch. It now reads the bank's own ``access`` gate, and each
gate sits at the centre of its inputs' drivers, so the spares drive the long wires. Sign-off of that layout failed
two checks:

.. code-block:: text

   fail layer/Metal1: 25 changes: eco_hold_q (Via1_YY new at 1858.08 1134.84), ...
   fail shorts: 7 shorts: reg_addr[11] to reg_addr[6] on Metal2 at 1812.960 1329.510 um, ...
   fail rules/Min_Area/Metal3: 1 ...: spare_18_low_0 at 1842.432 784.560 um

``[frozen]`` ``layers`` names the layers that must not change, and had listed Metal1 to Metal3; it now lists
Metal4, Metal5, TopMetal1, TopMetal2 and their vias. The scratch session had left out every touched net's own
wiring, so one address bit's branch crossed another's old wire; touched nets are now held like the rest, cut back
only at their anchor. A trimmed tie net kept a patch with no wire; trimming now drops such patches.

**R21.** One more scratch route left a short at ``u_regs/_0361_``'s Metal2 anchor among the cell pins; anchors now
prefer Metal3. The next layout passed sign-off in every check but gatesim, which failed 20 of 24 runs: the bench's
register on ``aclk`` took the pin on the ``clk`` edge, where a gate netlist without delays can already show the new
value. It now takes the value from the middle of the cycle. Both ECO configurations then passed with
``--record`` (R21), and ``runs/signoff.csv`` holds their figures.

Release run R22
---------------

R22 ended with exit status 0 after 90 minutes. Its release 1.1 layout is R19's, with the same final DEF byte for
byte, and the ECO's start check passed on it. Its ECO layout is R21's, with the same final DEF byte for byte; the
GDS differ only in the header's date. The scratch route had 0 violations and the spliced database 0 antenna
violations.

.. code-block:: text

   ECO START PASS: build/flow/6_final.def is release 1.1's final DEF (620dd9f4540646ad)
   SIGNOFF PASS olingo_cse: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS olingo_cse-kitlib: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS olingo_cse-eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS olingo_cse-eco-kitlib: 31 passed; not applicable: rebuilt, levels, faults

The platform-library configurations caught every fault: 17 of 17 for release 1.1, and 3 of 3 for the ECO (a changed
final DEF stops the start check, a second wired spare flop fails the scan check, a mutant that changes nothing fails
the own mutants). The record check passed 23 of 23 in each configuration against ``runs/signoff.csv``. On release
1.1's layout the own checks (floor plan 61 items, scan shift through 8 chains of 698, four-state, file port nets,
TopMetal2) and ``make check-views`` (30 items) passed. On the ECO's they passed again with the hold register
accepted by name, ``make eco-mutants`` caught 12 of 12, ``make eco-check-views`` passed 30 items, and the LEF
equals release 1.1's.

Not checked
-----------

* The Metal3 jumper for an antenna error on a new branch is not scripted, since none arose; the stage stops instead.
* The spare ``sg13g2_buf_4`` as a local clock buffer was not needed: the strobe flop's leaf net had 7 loads.
* The bench's twelve runs sum to about 48 to 55 s in sign-off, over design.json's 40 s (a warning only).
