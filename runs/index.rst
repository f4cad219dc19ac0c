Olingo-CSE runs
===============

One row for each run that decided something. Setup slack is at the slow corner and hold at the fast corner, both
with the 5% derates and the specification's uncertainties. Area is the standard-cell area without the SRAMs.

===== ========== =========================== ========= ========= ========= ========= ========== ===== =========
run   commit     stage reached               WNS (ns)  TNS (ns)  hold (ns) overflow  DRC        cells area (mm2)
===== ========== =========================== ========= ========= ========= ========= ========== ===== =========
R01   3c2c369    synthesis, LANES 4 and 3    --        --        --        --        --         33152 0.540
R02   3c2c369    detailed placement          --        --        --        728       --         --    --
R03   3c2c369    detailed placement          +0.11     0.00      -0.81     0         --         39090 0.661
R04   d12971e    detailed placement          +0.51     0.00      -0.82     0         --         --    0.713
R05   08f73a6    GDS, extracted timing       -1.002    -8.65     -0.239    0         0          42457 0.738
R06   08f73a6    global route (gate stop)    -0.340    -0.56     -0.226    0         --         --    --
R07   50a9d64    GDS, sign-off without decks -0.302    -0.30     -0.283    0         0          44524 0.760
R08   4ce2bf6    GDS after ECO, same checks  -1.383    -1.50     +0.072    0         0          44618 0.762
R09   be07e52    GDS after ECO, flow's own   -4.040    -11.80    +0.051    0         0          --    --
R10   66f98c3    whole sign-off: PASS        +0.121    0.00      +0.066    0         0          44639 0.763
R11   7324bca    clean rebuild: PASS         +0.121    0.00      +0.066    0         0          44639 0.763
R12   4e9549f    release run: PASS           +0.121    0.00      +0.066    0         0          44639 0.763
R13   0cfb6c3*   clock tree (check stop)     --        --        --        --        --         --    --
R14   0cfb6c3*   global route (gate stop)    -0.762    -4.85     +0.042    0         --         --    --
R15   e0d2687    GDS, sign-off: FAIL         -0.005    -0.01     +0.063    0         0          44848 0.766
R16   81eb89a    GDS, sign-off: FAIL         +0.300    0.00      +0.061    0         0          44634 0.762
R17   01be219    GDS, sign-off: PASS         +0.300    0.00      +0.069    0         0          44621 0.762
R18   5c84dec    release run: faults FAIL    +0.300    0.00      +0.069    0         0          44621 0.762
R19   45339ef    release run: PASS           +0.300    0.00      +0.069    0         0          44621 0.762
R20   9b1fa34*   ECO, sign-off: FAIL         +0.300    0.00      +0.069    0         7 shorts   44621 0.762
R21   535daab    ECO, sign-off: PASS         +0.300    0.00      +0.069    0         0          44621 0.762
R22   57284d0    release run: PASS           +0.300    0.00      +0.069    0         0          44621 0.762
R23   1b9c847    GDS, power check only       -0.486    -0.49     +0.050    0         --         --    --
R24   e47cd69    GDS, sign-off: FAIL         +0.102    0.00      +0.058    0         --         --    --
R25   d9202bf    release run: stopped        --        --        --        --        --         --    --
R26   9ff19d1*   GDS, sign-off: PASS         +0.132    0.00      +0.058    0         0          45375 0.781
R27   9ff19d1    release run: record FAIL    +0.132    0.00      +0.058    0         0          45375 0.781
R28   3bb059a    release run: FAIL (cap)     +0.154    0.00      +0.063    0         --         --    --
R29   736b7b2    GDS, sign-off: FAIL (kit)   +0.135    0.00      +0.068    0         0          45414 0.781
R30   2441513    GDS, sign-off: stopped      --        --        --        0         --         --    --
R31   7f51667    GDS, sign-off: PASS         +0.201    0.00      +0.068    0         0          45419 0.782
R32   b2e4b72    release run: PASS           +0.201    0.00      +0.068    0         0          45419 0.782
R33   41219ff    global route (gate stop)    -0.755    -1.81     +0.003    0         --         --    --
R34   1e7f474    ECO (stopped, diode name)   -0.003    -0.00     +0.004    0         --         --    --
R35   a55d8bc    GDS, sign-off: PASS         +0.292    0.00      +0.079    0         0          45114 0.775
R36   815d85e    release run: faults FAIL    +0.292    0.00      +0.079    0         0          45114 0.775
R37   4c1b5b4    release run: PASS           +0.292    0.00      +0.079    0         0          45114 0.775
R38   7ab774b    views, trial on R37's build +0.292    0.00      +0.079    0         0          45114 0.775
R39   e8fca85    release run: PASS           +0.292    0.00      +0.079    0         0          45114 0.775
R40   3b6d75c    synthesis, size check: PASS --        --        --        --        --         32566 --
===== ========== =========================== ========= ========= ========= ========= ========== ===== =========

R02 to R04 time with ideal clocks and placement parasitics; hold is repaired only after the clock tree. R05 ran
the back-end stages of 08f73a6 on R03's placement and times with propagated clocks and extracted parasitics; its DRC
figure is the router's own count, not the kit's deck. R02's figures other than the overflow were not kept. From R07
on, the figures are the sign-off command's (``--only layout,timing,logic``): setup at the slow corner in mode func,
hold the worst over every mode and corner, DRC the router's markers as sign-off counts them (R10 also passed the
kit's DRC and LVS decks). R09 was not judged by
sign-off, and its figures are the flow's own, with sign-off's corner scaling of the extraction. From R15 on, sign-off
runs with both cell libraries, and the table gives the flow platform's; the kit's are in the R19 record. R13 and R14
ran the working tree of release 1.1's flow before the commit marked with a star, whose run record names the changes;
R14's figures are the flow's own at global route. R20 to R22 are release 1.2's metal-only ECO, whose rows give the
ECO's layout, judged by its own configurations. R20 ran the ECO stage of the working tree before the commit marked
with a star, and R21 that commit's ECO stage with 535daab's sign-off configurations, both on a copy of R19's build
folder. The cell count and area are release 1.1's, since the ECO adds no cell.
R23 to R28 are release 2.0. R23's figures are the flow's own at its final extraction with the kit's library, since
sign-off ran only its power check there. R24's sign-off was stopped after its timing and electrical checks, and R25,
a release run of the same layout, was stopped with it. R26 ran the ECO stage of the working tree before 9ff19d1 on a
copy of R24's build folder, whose earlier stages are R24's. R27 built R26's layout and failed only ``record``
(release 1.1's record in its commit). R28 built a different layout from the same inputs, since the placement stage
ordered six buffers by memory address; it failed ``electrical`` (300.6 fF against 300) and was stopped before its
decks ran. Its setup is the platform library's (+0.020 ns with the kit's).
R29 to R32 are release 2.0's closing runs. R29 built 736b7b2 from placement on and failed only the kit's library's
setup (-0.093 ns, a lane path after the ECO's last reroute). R30 ran 2441513's ECO stage on R29's routing and was
stopped during sign-off with the kit's setup at -0.027 ns on the same path; its platform figures were not kept. R31
ran 7f51667 in a second work tree on a copy of R30's build folder up to routing, and passed both configurations
(kit's library: setup +0.067 ns, hold +0.050 ns). R32, the release run of b2e4b72 from an empty build folder, built R31's final DEF and netlist and passed both configurations with every fault caught.
R33 to R37 are release 3.0. R33 built 41219ff from an empty build folder and stopped at the routing gate, and R34
reran its routing stage with 1e7f474 and stopped in the ECO's first final round; the figures of both are the flow's
own at global route. R35 reran the ECO and the rest with a55d8bc on R34's routing, in the same build folder, and
passed both configurations (kit's library: setup +0.091 ns, hold +0.051 ns). R36, the release run of 815d85e, built
R35's final DEF and netlist and failed only the faults check: the build script of ``views_pin_side`` looked for the
``irq`` pin's text without the new antenna lines and stopped. R37, the release run of 4c1b5b4 from an empty build
folder, built the same layout and passed both configurations with every fault caught.
R38 and R39 are release 3.1, whose layout is release 3.0's. R38 ran on a copy of R37's build folder: ``signoff run
--record`` with both configurations at acdc750 (PASS, figures equal to R35's), then the new views, their check and
the chip-level trial at 7ab774b. R39, the release run of e8fca85 from an empty build folder, built the same
layout again and passed both configurations with every fault caught, every own check, ``make check-views`` and
``make chip-trial``.
R40 synthesized 3b6d75c into an empty build folder and ran sign-off's size check alone (``--only size``) with both
configurations: 30,646 logic cells (buffers and ties aside) against the bar of 45,000, 1.5 times the planned 30,000
cells, PASS with both. Its cell column, like R01's, is the synthesized netlist's, and its counts equal R39's.

Records:

* ``r01-first-synthesis.rst``: cell counts at four and three lanes, and the choice of four.
* ``r03-placed.rst``: the first placement within 5% of the period, after fencing the lanes (R02 without).
* ``r04-lane-strips.rst``: lane strips beside the segment file, every file port net under 400 um at placement.
* ``r05-first-route.rst``: the first clock tree, route and GDS, and the BIST paths that fail setup.
* ``r06-r04-global-route.rst``: the back end on the R04 placement, stopped at the route gate by BIST paths.
* ``r07-first-signoff.rst``: the BIST fan-out rebuilt, the first layout judged by sign-off, and what it found.
* ``r08-eco.rst``: rail via stacks, corner extraction and the ECO stage after routing.
* ``r09-no-single-buffers.rst``: repair without single-strength buffers, a failed run, reverted.
* ``r10-full-signoff.rst``: the first whole sign-off run, SIGNOFF PASS, and RTL freeze.
* ``r11-clean-rebuild.rst``: ``make signoff`` from a fresh clone and an empty build folder, SIGNOFF PASS in 54
  minutes and identical to R10, with the timing, clock-tree and global-route records of the signed-off layout.
* ``r11-placed.png``: R11's placement with its fences.
* ``r12-release.rst``: release 1.0, ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone, SIGNOFF PASS with all
  fifteen faults caught, the views checked.
* ``r12-routed.png``: the routed layout of R10 to R12, which are one layout.
* ``r19-release.rst``: release 1.1, the development runs R13 to R17 and the release runs R18 and R19, with the
  figures against release 1.0.
* ``r19-routed.png``: the routed layout of R17 to R19, which are one layout.
* ``r22-release-1.2.rst``: release 1.2, the metal-only ECO: how it is built, the spares, taps, nets and wire, the
  timing of the changed paths, the development runs R20 and R21 and the release run R22.
* ``r22-eco.png``: the ECO's nets in the east of the core (R21 and R22, one layout).
* ``r23-power.rst``: release 2.0, the workload power: the breakdown before and after, the clock gates, the tree
  trials, the ECO's slew and setup passes, the closing runs R29 to R31 and the release run R32.
* ``power/``: the power breakdowns of R22 (release 1.1's layout), R23, R26, R31 and R35, with both cell libraries,
  written by ``scripts/power_breakdown.py``.
* ``r26-routed.png``: the routed layout of release 2.0 in R26 (and R27, the same layout).
* ``r32-routed.png``: the routed layout of release 2.0 in R31 and R32 (one layout).
* ``r37-release-3.0.rst``: release 3.0, the antenna protection: input diodes, the nets into the SRAMs, both antenna
  decks, the abstract's figures, the port timing before and after, the runs R33 to R35 and the release runs R36
  and R37.
* ``r37-routed.png``: the routed layout of releases 3.0 and 3.1 in R35 to R39 (one layout).
* ``r39-release-3.1.rst``: release 3.1, the hand-off views: bare boundary, transition range, input capacitance,
  signed port comparison and output hold margin, the runs R38 and R39.
* ``r39-chip-trial.rst`` and ``r39-chip-trial.png``: the chip-level trial of R38 and R39.
* ``signoff.csv``: the figures of the two configurations from R35's runs, written by ``signoff run --record`` and
  written again unchanged by R38's.
* ``own-checks.rst``: the project's own checks and the bad inputs each was seen to fail on.

RTL freeze
----------

The RTL was frozen with R10's sign-off at 3c2c369. Release 1.1 changed it twice, each time with the report that gave
the reason in its commit: 8177326 (each lane registers its phase select) and 923a8be (each lane registers its code
slice, and the ROM is the table alone). From here on an RTL change needs a reason from a report, a review or a
failing test, written in its commit.
