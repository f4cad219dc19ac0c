R12: release 1.0
================

R12 is the release run. A fresh clone of commit 4e9549f was built into an empty build folder with

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release NUM_CORES=8

which made the layout, wrote the hand-off views and checked them (``make views``), ran the sign-off command with the
release bars, then the own checks and ``make check-views`` again. It ended with exit status 0:

.. code-block:: text

   PASS  faults       15 of 15 items passed, 157 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS olingo_cse: 31 passed; not applicable: frozen, rebuilt, levels

Against R11, the lock check had the locked limits to compare this time (2 of 2 items passed), the faults check
planted all fifteen faults (every own check failed on its bad input, each with the message listed in
``own-checks.rst``), and the record check found every figure of ``runs/signoff.csv`` within its 2%, so the file was
not renewed. The own checks passed: floorplan 61 of 61 items (52.87% at the floorplan), 8 chains of 697 or 698
flops shifted on the final netlist, no control output unknown after reset, the longest segment-file port net
319.5 um, no TopMetal2 shape, and ``check-views`` 28 of 28 items.

The layout is R10's and R11's. The route stage's database is byte for byte the same, and so are the final DEF,
netlist, SPEF files (date line aside) and the layout picture. ``make records-timing`` and ``make records-clock`` on
R12's database gave exactly R11's figures, so the timing, clock-tree and global-route tables of the R11 record are
those of the release.

================================= ============= =============
figure (sign-off's)               R11           R12
================================= ============= =============
setup, func, slow (ns)            +0.121        +0.121
hold, fast (ns)                   +0.066        +0.066
IR drop (% of supply)             0.108         0.108
power on the workload (mW)        39.2          39.2
checks passed                     28            31
faults caught                     none listed   15 of 15
bench, sum of run times (s)       37.8          37.5
================================= ============= =============

Wall time
---------

============================ =========
stage                        wall time
============================ =========
synth                        0:22
floorplan                    0:03
pdn                          0:03
place                        2:56
cts                          2:29
route                        11:41
eco                          10:21
finish                       0:43
views and check-views        2:00
signoff run                  18:01
own checks, check-views      1:39
total                        50:18
============================ =========

Views
-----

``make check-views`` on R12's views (``build/views``): outline 2085.12 x 1402.38 um in both views, 623 signal pins
on their labelled GDS shapes, 27 VDD and 28 VSS straps as TopMetal1 pins, no metal outside the pins and
obstructions on any layer, nothing on TopMetal2, every pin on its side, the same 623 bits and 22 buses in LEF,
netlist and both Liberty views, the view SDC read with no warning, both SPEF files annotating all 45,324 loaded nets,
and the Liberty views within 0.110 ns of the netlist and SPEF at every compared port (tolerance 0.163 ns). The GDS
holds a layout for all 51 cell types; the eight SRAM bit-cell kit cells are empty, as in the kit's SRAM layout.

Not checked
-----------

* Capture mode (``test_mode`` = 1, ``scan_en`` = 0) is not a timing mode of the configuration.
* With the kit's newer cell library the worst func setup is -0.144 ns (R11 record); sign-off reads the flow
  platform's copy.
