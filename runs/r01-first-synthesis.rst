R01 First synthesis and the lane count
======================================

We synthesized the complete RTL with the flow's settings (ABC area script, hierarchical, ABC buffers removed) at
``LANES`` = 4 and again at ``LANES`` = 3, with the package edited in a scratch copy. Counts are leaf cells of the
flattened netlist, with buffers (including delay cells) and tie cells counted apart from logic.

=========== ======= ======== ======= ===== ====== ======
LANES       logic   buffers  ties    flops macros total
=========== ======= ======== ======= ===== ====== ======
4           31,238  1,879    29      5,580 6      33,152
3           40,606  3,113    28      5,483 6      43,753
=========== ======= ======== ======= ===== ====== ======

Four lanes come nearest the planned 30,000 cells, and three lanes cost 9,400 more logic cells, mostly the 4:1
segment muxes on all 256 input bits of every lane and the wider file write decode. This is finding DR16 of the design
review, now measured. ``LANES`` stays at 4. Five lanes are not supported.

The per-unit counts at four lanes, from the synthesis report of the same run, replace the estimates of the
specification's unit table. Each count includes the module's own buffers and ties, so they add up to the total.

================== ====== ================== ======
unit               cells  unit               cells
================== ====== ================== ======
window             2,080  score              1,561
code ROM           644    capture            703
lane (each)        2,891  midamble           4,793
segment file       2,130  phase              2,192
combiner           1,763  registers          3,434
sample input       261    AXI slave          479
sweep control      290    pass-through       263
BIST readback      915    clock gates        31
================== ====== ================== ======

Nothing here was timed; placed timing is in the next records.
