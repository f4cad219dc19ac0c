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
===== ========== =========================== ========= ========= ========= ========= ========== ===== =========

R02 to R04 time with ideal clocks and placement parasitics; hold is repaired only after the clock tree. R05 ran
the back-end stages of 08f73a6 on R03's placement and times with propagated clocks and extracted parasitics; its DRC
figure is the router's own count, not the kit's deck. R02's figures other than the overflow were not kept. From R07
on, the figures are the sign-off command's (``--only layout,timing,logic``): setup at the slow corner in mode func,
hold the worst over every mode and corner, DRC the router's markers as sign-off counts them (R10 also passed the
kit's DRC and LVS decks). R09 was not judged by
sign-off, and its figures are the flow's own, with sign-off's corner scaling of the extraction.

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
* ``signoff.csv``: the figures of R10's run, written by ``signoff run --record`` and written again unchanged by R11.
* ``own-checks.rst``: the project's own checks and the bad inputs each was seen to fail on.

RTL freeze
----------

The RTL is frozen with R10's sign-off. It has not changed since 3c2c369. From here on an RTL change needs a reason
from a report, a review or a failing test, written in its commit.
