Olingo-CSE specification
========================

Olingo-CSE finds a TD-SCDMA cell in the downlink sample stream of the handset modem. It correlates every chip
position against the 32 SYNC_DL codes, accumulates a timing score per chip position over subframes, captures TS0 and
DwPTS once timing is found, picks the scrambling code from the TS0 midamble and marks the multiframe from the DwPTS
phase. It also carries the joint detector's soft-symbol bus from its west edge to its east edge.

The block is one flat hard macro in IHP SG13G2 with six 512x64 single-port SRAMs (RM_IHPSG13_1P_512x64_c2_bm_bist),
closed at 122.88 MHz at the slow corner (1.08 V, 125 C). Everything seen at the ports and registers is specified in
the interface document (Olingo-CSE interface). This document gives the function bit by bit, the pipeline, the
floorplan and the clocking.

This document describes releases 3.0 and 3.1. Release 3.0 is a new base-layer revision of release 2.0 that puts an
antenna diode on every input pin that reaches a gate, at release 2.0's function, clocks, targets and footprint.
Release 3.1 revises only the hand-off views of release 3.0's layout, so everything in this document holds for both. Release 2.0 revised every
layer to lower the power, and its function is release 1.2's. The subframe strobe is two cycles wide, where releases
1.0 and 1.1 give one (section Subframe strobe and ID).

Data flow
---------

.. code-block:: text

   rx_* -> sample input -> window (64 chips x 2 phases) -> LANES lanes -> segment file -> combiner -> score (S0..S3)
                                      |                                      |                        |
                                      +-> capture (C0, C1) -> midamble -----> phase <-----------------+
   jd_in_* -> two register stages -> jd_out_*

=============== ===================== ============================================================== =========
unit            module                function                                                       cells
=============== ===================== ============================================================== =========
sample input    ``cse_sample_in``     pairs samples into chips, one chip of staging, overrun         261
window          ``cse_window``        64 chips x 2 phases x 16 bits (2,048 flops), clock-gated       2,080
code ROM        ``cse_syncdl_rom``    32 x 64-bit SYNC_DL codes, a registered 16-chip slice per lane 644
lanes           ``cse_lane`` x LANES  one 16-chip complex segment sum per cycle, two stages          4 x 2,891
segment file    ``cse_segment_file``  16 x (13-bit I, 13-bit Q), LANES write, 5 read ports           2,130
sweep control   ``cse_sweep_ctrl``    issues the 64 (code, phase) pairs of a chip position           290
combiner        ``cse_combiner``      segment magnitudes, pair sum, best pair of the position        1,763
score           ``cse_score``         read-modify-write of 6,400 scores in S0..S3, peak tracker      1,561
capture         ``cse_capture``       1,024 chips of TS0 and DwPTS into C0 or C1                     703
midamble        ``cse_midamble``      cyclic correlation with four basic midambles                   4,793
phase           ``cse_phase``         DwPTS quadrant against the main tap, S1 and S2 match           2,192
registers       ``cse_regs``          configuration, status, results, midamble storage, interrupt    3,434
AXI slave       ``cse_axi_slave``     AXI4-Lite handshakes in the aclk domain                        479
pass-through    ``cse_passthrough``   two register stages for 131 bits, no reset                     263
BIST readback   ``cse_bist_mux``      shared BIST bus to the six SRAMs, registered readback          915
=============== ===================== ============================================================== =========

The wrappers ``cse_sram_512x64``, ``cse_clock_gate`` (sg13g2_slgcp_1), ``cse_clock_mux`` (sg13g2_mux2_2) and
``cse_reset_sync`` hold every macro, clock gate, clock mux and synchronizer. The cell counts are those of the first
synthesis at four lanes (run record R01), each with its module's own buffers: 33,152 cells in all, of which 31,238
are logic cells, 1,879 buffers and 29 ties, plus the six macros.

Numbers and codes
-----------------

Samples are 8-bit two's complement, I and Q, two per chip. Sample phase 0 is the first sample of a chip and phase 1
the second. A chip therefore carries four bytes, written ``(i0, q0, i1, q1)``.

A binary code bit ``b`` maps to ``v = 1 - 2b``. A complex code of length L has chip ``n`` (``n = 0 .. L-1``)
equal to ``j^((n + 1) mod 4) * v(n)``, which is the mapping of TS 25.223, section 8.1, with the standard's index
starting at one. Multiplying a sample ``x = xi + j xq`` by the conjugate rotation ``(-j)^r`` is fixed wiring:

===== ===================
r     ``(-j)^r * x``
===== ===================
0     ``( xi,  xq)``
1     ``( xq, -xi)``
2     ``(-xi, -xq)``
3     ``(-xq,  xi)``
===== ===================

The 32 SYNC_DL codes belong to TS 25.223, Annex AA (Table AA.1). That table could not be obtained for this
project, so the ROM holds a substitute: 32 sequences of a Gold family of length 63 (the preferred pair of degree 6),
each extended by one bit to 64. They come from ``model/syncdl_codes.py``, which also writes the ROM's table
``rtl/cse_syncdl_codes.svh``. Code ``c`` bit ``n`` is bit ``n`` of the table's entry ``c``. Replacing the table by
the standard's changes only that file and the model's copy.

Sweep
-----

The window holds the newest 64 chips. Window chip ``n`` (``n = 0`` oldest, ``n = 63`` newest) has the samples
``w0(n)`` and ``w1(n)``. The window shifts one chip when a complete chip waits in staging and the previous sweep's
last pair has been captured by lane stage 1. Each shift makes a new chip position ``p``, the chip index of the newest
chip. The core reset clears the window to zero, and START leaves it as it is, so the first 63 positions after a reset
still see zero chips.

A chip position has 64 pairs ``t = 0 .. 63``, with code ``c = t >> 1`` and phase ``ph = t & 1``. Each pair has four
segments ``k = 0 .. 3`` of 16 chips:

.. code-block:: text

   seg(t, k) = sum over n = 16k .. 16k+15 of  v_c(n) * (-j)^((n + 1) mod 4) * w_ph(n)

Every term lies in [-128, 128], so a segment sum lies in [-2048, 2048] and fits 13 bits signed, I and Q.

The 256 segment jobs of a position are ordered pair by pair, job ``J = 4t + k``. Lane ``l`` takes job
``LANES * s + l`` in sweep cycle ``s``, so a sweep lasts ``ceil(256 / LANES)`` cycles: 64 with four lanes and 86 with
three. With four lanes, lane ``l`` always computes segment ``l`` and reads only its own quarter of the window through a
2:1 phase mux. With three lanes each lane reads the whole window through a 4:1 segment mux, and pairs complete on
irregular cycles. Five lanes would complete more than one pair in some cycles, which the combiner's four read ports
cannot take, so five lanes are not supported.

**Lane pipeline.** Stage 1 selects the phase (and with three lanes the segment), applies the code signs and the
rotation, and forms four partial sums of four terms (11 bits signed) for I and Q. Stage 2 adds the partials into the
13-bit sums and writes them into the segment file. The ROM is the code table alone and gives each lane its 16 code
bits in the issue cycle.

**Select and code registers.** Each lane registers the select of its job (the phase, and with three lanes the
segment) in its own ``select_q`` and the job's 16 code bits in its own ``code_q``, on its gated stage-1 clock, at
the edge that issues the job. The paths through the phase mux and the code signs into stage 1 then start and end on
the lane's own clock branch. In release 1.0 the select was registered in the sweep control, where synthesis merged
the four lanes' copies into one flop that drove the muxes of all four strips and set the block's worst path. The
code bits were registered in the ROM, on a gated clock of its own across all four strips, which set the worst paths
once the select had moved.

**Segment file.** The file has 16 entries of 13-bit I and Q, in four slots of four segments. Entry ``4 (t mod 4) + k``
holds segment ``k`` of pair ``t``. It is written by the lanes' stage 2 and read by the combiner in the cycle after the
pair's last segment was written, with no bypass. A slot is not written again before the pair four places later, so
the fifth read port (the phase unit) can read the four segments of one pair over four cycles. The file is built from
standard-cell flops and placed as one fenced cluster between the lanes and the combiner.

**Combiner pipeline.** C1 reads the file and forms ``a = |I|`` and ``b = |Q|`` per segment. C2 forms the segment
magnitude and the pair value:

.. code-block:: text

   mag(t, k) = max(a, b) + (min(a, b) >> 1)             (at most 3,072)
   V(t)      = mag(t, 0) + mag(t, 1) + mag(t, 2) + mag(t, 3)     (at most 12,288)

C3 keeps the best pair of the position. A later pair replaces the best only if its value is strictly larger, so on a
tie the lowest ``t`` wins. The position's result is ``(p, V_best >> 4, c_best, ph_best)``; the value is at most 768.

Every stage carries a valid bit with its pair. Each stage's clock gate is enabled while that stage or any stage
upstream holds a valid pair, so the last pairs of a sweep always drain to C3, six edges after the last issue.

Search and scores
-----------------

The search starts at START (see the interface). The first chip that enters the window after START has index 0, and
the index counts window shifts modulo 6,400. One subframe is 6,400 chips. ``N`` is the accumulation count (1 to 85),
read at START.

Chip position ``p`` lives in SRAM ``p mod 4`` (S0 to S3), word ``p >> 4``, score slot ``(p >> 2) & 3`` (bits
``16 slot + 15 .. 16 slot``), written through the bit mask. In accumulated subframe ``n`` (``n = 0 .. N-1``) each
position makes one read-modify-write:

.. code-block:: text

   n = 0:   score(p) = value(p)
   n > 0:   score(p) = min(score(p) + value(p), 65535)

Because ``85 * 768 = 65,280``, 85 subframes cannot saturate, and the count is limited to 85. The first subframe
writes instead of adding, so no clear pass is needed. Only a search writes S0 to S3.

During subframe ``N-1`` the peak tracker keeps the largest new score, its position, and that position's code and
phase of this subframe. It replaces the peak only on a strictly larger score, and positions come in increasing order,
so on a tie the lowest chip index wins. The peak starts at score 0, position 0, code 0, phase 0.

After position 6,399 of subframe ``N-1`` the engine decides. If the peak score is at least THRESHOLD, timing is found
(event DETECTED) and the engine tracks. Otherwise the search restarts at ``n = 0`` with the next chip, which has
index 0 again (event RESTARTED).

Capture
-------

A score's position ``p`` is the newest chip of the window, which is the last chip of the SYNC_DL. TS0 (864 chips)
and the DwPTS guard (32 chips) precede the 64 SYNC_DL chips, so TS0 starts at ``cs = (p - 959) mod 6400``. In
tracking, capture ``m`` (``m = 0, 1, 2, ...``) takes the 1,024 chips with indices ``cs, cs + 1, ... cs + 1023``
(modulo 6,400) into SRAM C0 for even ``m`` and C1 for odd ``m``. Chip ``cs + i`` goes to word ``i >> 1``, in bits
31..0 for even ``i`` and 63..32 for odd ``i``, as ``{q1, i1, q0, i0}`` with ``i0`` in the lowest byte.

Capture 0 starts with the first chip of index ``cs`` that enters the window after the subframe in which timing was
found. A chip is written when the next chip enters the window, by which time the decision on the previous subframe
is certain to have been made. For 1,023 of the 6,400 positions the capture window crosses chip index 0. The SRAM
choice, the midamble start and the DwPTS sum follow the window's start, never the index's wrap.

When the last chip of capture ``m`` has been written, the SRAM's valid flag is set (event CAPTURE_DONE). If the
midambles-loaded bit is set at that moment, the midamble unit starts on that SRAM.

Midamble
--------

The TS0 midamble occupies chips 352 to 495 of TS0, and chip ``352 + i`` carries ``m_k((i - 16) mod 128)``: the
first 16 chips repeat the end of the basic midamble. The unit correlates its last 128 chips, capture offsets
``368 + i`` for ``i = 0 .. 127``, with the four 128-chip basic midambles ``k = 0 .. 3`` that firmware loaded for the
detected group. Basic midamble ``k`` has bits ``b_k(n)``, and ``m_k(n)`` is its complex code. For each shift
``tau = 0 .. 15`` and phase ``ph``:

.. code-block:: text

   tap(k, tau, ph) = sum over i = 0 .. 127 of  x_ph(368 + i) * conj(m_k((i - tau) mod 128))
   mag(k, tau, ph) = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)

A tap lies in [-16384, 16384] (16 bits signed) and a magnitude is at most 24,576. The work is 16,384 complex terms.
Shift 0 is the delay of the path at the detected position, because the capture is aligned to it. The unit reads
one SRAM word (two chips, both phases) a cycle and makes 64 passes of 64 reads, one for each midamble and shift.

The chosen midamble is the ``k`` of the largest magnitude over all ``k``, ``tau`` and ``ph``. Candidates are ordered
``k`` first, then ``tau``, then ``ph``, and a later candidate wins only if strictly larger. The unit reports the
index, the shift, phase and magnitude of that largest tap, and the main tap

.. code-block:: text

   h = tap(k_best, 0, ph_det)

at the detected phase ``ph_det`` and shift 0, which is the delay and sample phase of the DwPTS sum below. The
largest tap can belong to a later path (a stronger echo three chips late, say), and a quadrant taken against that
tap would carry the phase between the two paths. The main tap is therefore always the one at shift 0.

Phase and multiframe
--------------------

In every capture ``m``, the sweep of the detected position ``p`` (capture offset 959) gives the coherent DwPTS sum
of the detected pair ``t_det = 2 c_det + ph_det``:

.. code-block:: text

   d = seg(t_det, 0) + seg(t_det, 1) + seg(t_det, 2) + seg(t_det, 3)      (15 bits signed, I and Q)

The phase unit reads the four segments through the file's fifth port. Once the midamble unit has finished on capture
``m`` it forms, exactly,

.. code-block:: text

   re = dI * hI + dQ * hQ
   im = dQ * hI - dI * hQ

and the quadrant from the signs, with zero counted as positive:

========= ========= ========= =======
re        im        quadrant  code
========= ========= ========= =======
>= 0      >= 0      45        0
< 0       >= 0      135       1
< 0       < 0       225       2
>= 0      < 0       315       3
========= ========= ========= =======

The unit keeps the last four quadrants of consecutive captures. A capture after which the midamble unit did not run
clears that history. When four are held, they are compared, oldest first, with S1 = (135, 45, 225, 135) and
S2 = (315, 225, 315, 45). A match raises event MULTIFRAME and shows which sequence matched. The match bits follow
the four quadrants held and are not sticky.

The DwPTS sum is taken in every capture, whether the midamble unit runs on it or not.

Subframe strobe and ID
----------------------

``subframe_strobe`` marks the detected SYNC_DL end in tracking. The detection term below is high in cycle ``t``, the
cycle that follows the edge at which the chip with the detected index ``p`` enters the window, and the strobe flop
takes it at edge ``t + 1``, the edge that ends that cycle. The strobe flop and the hold register ``hold_q`` are
cleared by the core reset alone:

.. code-block:: text

   detected = chip_shift & tracking & (chip_index == p)
   hold_q   <= detected
   strobe_q <= detected | (hold_q & ~test_mode)

The pin is high for two consecutive cycles, after edges ``t + 1`` and ``t + 2``. Release 1.2 gives the same pulse.
Releases 1.0 and 1.1 have no hold register (``strobe_q <= detected``), and their pin is high for one cycle, after
edge ``t + 1``. ``aclk`` is ``clk`` divided by two, with its rising edges on every second ``clk`` edge, so exactly
one of the edges ``t + 2`` and ``t + 3`` is an ``aclk`` edge. A register on ``aclk`` therefore samples a two-cycle
pulse exactly once in either alignment, while it misses a one-cycle pulse whenever ``t + 2`` is not an ``aclk`` edge.

The table gives the pulse when something else acts at edge ``t + 2``, between the two strobe cycles, and what
happens in test mode. STOP and START count from the edge at which their CONTROL write is performed, and a reset from
the edge at which its ``clk`` copy asserts. In releases 1.0 and 1.1 the pulse ends at that edge in every case.

=============================== ================================================================ ==================
case                            releases 2.0 and 3.0                                             releases 1.0, 1.1
=============================== ================================================================ ==================
normal detection                Two cycles.                                                      One cycle.
STOP at edge ``t + 2``          Two cycles, the second from ``hold_q``, which took the detection One cycle.
                                at edge ``t + 1``. Tracking ends, so no later strobe comes.
START at edge ``t + 2``         Two cycles, as for STOP. The new search gives no strobe until it One cycle.
                                detects.
new detection at edge ``t + 2`` Cannot occur, because ``chip_shift`` is never high in two        Cannot occur.
                                consecutive cycles and detections are one subframe (6,400 chips)
                                apart. It would hold the pin high for one cycle more.
core reset at edge ``t + 2``    One cycle. Both registers are cleared just after the edge, and a One cycle.
                                register on ``aclk`` sees the pulse in one alignment only.
AXI reset at edge ``t + 2``     Two cycles. The AXI reset clears only the AXI slave and the      One cycle.
                                register bank's acknowledge.
test mode, ``shift``            Both flops shift their chains, ``hold_q`` like any other scan    The strobe flop
                                flop.                                                            shifts its chain.
test mode, ``capture``          The strobe flop takes the detection alone, because ``test_mode`` The strobe flop
                                masks the ``hold_q`` term. ``hold_q`` takes the detection.       takes the
                                                                                                 detection.
=============================== ================================================================ ==================

Release 1.2 behaves as releases 2.0 and 3.0 in every functional case, and its strobe flop also takes the detection
alone in test mode. The core reset acts on a ``clk`` edge because its synchronizers assert it on one (section Clocks
and resets).

Byte 1 of the ID register is the base-layer revision and byte 0 the metal revision. Firmware tells the strobe width
from ID[15:0], by the rule in the interface document (Olingo-CSE interface, sections Register map and Operation).

Timing in the subframe
----------------------

============================== ===========================================================================
step                           when, in chips
============================== ===========================================================================
window shift                   once per chip (96 clk cycles at the real rate)
sweep                          64 clk cycles with four lanes, plus six to drain
score read-modify-write        once per position, within the next chip
capture m                      chips ``cs`` to ``cs + 1023``, written one chip late
midamble unit                  MIDAMBLE_DONE exactly 4,105 clk cycles (43 chips) after CAPTURE_DONE
quadrant                       PHASE_DONE exactly 19 cycles after MIDAMBLE_DONE, about 108 chips after the
                               SYNC_DL
============================== ===========================================================================

At the real rate a chip lasts 96 cycles and a sweep takes 64 plus 6, so the engine is idle a quarter of the time.
With three lanes the sweep takes 86 cycles plus the drain and still fits.

Clocks and resets
-----------------

``clk`` runs at 122.88 MHz (8.138 ns), 96 times the chip rate. ``aclk`` runs at 61.44 MHz (16.276 ns); the chip's
clock unit divides it from ``clk`` outside the block, with its rising edges aligned to every second ``clk`` edge. The
two clocks are synchronous. Every transfer between them is register to register and timed as a single-cycle path at
``clk``, with no synchronizer. Because the divider is outside the block, ``aclk`` may arrive at its pin up to 1.0 ns
after ``clk``. The constraints take that window as 1.0 ns more setup uncertainty from ``aclk`` to ``clk`` and 1.0 ns
more hold uncertainty from ``clk`` to ``aclk``. A source latency would also be charged to every AXI port path.

Each clock pin drives a single ``sg13g2_buf_16`` placed in the row nearest it (``clk_pin_buffer`` and
``aclk_pin_buffer``, 10.6 and 14.4 um from their pins across the core margin), so the pin carries only that buffer
and a short wire. The ``clk`` buffer reaches the tree's roots through a trunk of ``sg13g2_buf_16`` at most 300 um
apart, down the east strip and then west to the centre of the roots. The insertion delay behind each pin, and
``clk`` against ``aclk``, then depend little on the chip's clock drivers.

Only the AXI slave runs on ``aclk``. Its ports touch only ``aclk`` flops. The register bank, and everything else but
the pass-through, runs on ``clk``. The pass-through also runs on ``clk`` and has no reset.

Each reset is sampled on a clock edge, for assertion and for release, so every flop that it clears changes on a clock
edge. This avoids an asynchronous fall of an AXI ready output, which the master could still sample high, and an
asynchronous clear of the crossing's address and data while the register bank samples them.

============================ ============================================= ======================================
reset copy                   made from                                     clears
============================ ============================================= ======================================
core hold, aclk domain       ``rst_n``, two ``aclk`` stages                 the slave's ready outputs and core-ready flag
core reset, clk domain       core hold, two ``clk`` stages                  the core and the register bank
AXI reset, aclk domain       ``aresetn``, two ``aclk`` stages               the slave's handshakes and responses
AXI reset, clk domain        AXI reset, one ``clk`` stage                   the register bank's acknowledge
============================ ============================================= ======================================

The core reset follows the core hold, so the slave refuses new transfers before the core goes into reset and
accepts them only after the core has left it. A request raised on the edge at which the hold asserts is still
answered by the bank, one ``aclk`` period before the core reset arrives. An accepted transfer that would start while
the ready outputs are held low completes at once with SLVERR. The crossing's address, data and strobe flops have no reset. In test
mode every reset copy is replaced by its pin, so the tester controls the flops directly. The minimum lengths and what
each reset alone does are in the interface document.

Clock gating is on ``clk`` only: the window (one gate per segment group), the lane stages and the combiner stages while
no valid pair is in flight, and the midamble unit while idle. Release 2.0 adds gates to further register groups that
hold their value in most cycles, to lower the power. Every gate is an ``sg13g2_slgcp_1`` inside ``cse_clock_gate``,
and its test enable is ``scan_en``. The SRAM dout registers are never gated off while BIST is active.

Test
----

Scan runs in two modes on ``clk`` alone at 50 MHz, both with ``test_mode`` = 1:

* ``shift`` (``scan_en`` = 1): every scan flop takes its scan input and every clock gate is open.
* ``capture`` (``scan_en`` = 0): the flops take their functional inputs and the clock gates follow their enables,
  for one ``clk`` pulse between shifts.

In test mode the ``aclk`` domain is clocked from ``clk`` through ``cse_clock_mux``, so the chains need no lockup
latch between domains and a capture pulse clocks both domains. The reset synchronizers are bypassed, and the tester
drives ``rst_n`` and ``aresetn`` straight to their flops as inputs timed on ``clk``. In both modes every port has
40% of the 20 ns period in and out. Both modes are signed off at both corners from one constraints file, which
takes the scan enable from ``TEST_SCAN_EN``.

The flops are swapped to scan flops after the floorplan and stitched by location after global placement into eight
chains balanced within 10%. No chain ends on a synchronizer's first stage. The pass-through flops are scanned with
ours.

The strobe's hold register is a scan flop in a chain like any other, cleared by the core reset alone, and scan shift
passes through it. In test mode its term is masked at the strobe flop's input, so in capture the strobe flop takes
the detection alone, as in every earlier release (section Subframe strobe and ID).

Every SRAM has a BIST port that the chip's memory-test controller drives over the shared BIST bus (see the interface).
``A_CLK`` and ``A_BIST_CLK`` of each macro are one ungated net, so switching ``A_BIST_EN`` never makes a clock edge
inside the macro. ``A_DLY`` is tied to 1, as the macro's datasheet asks.

Floorplan
---------

The outline is about 3:2 with the long edge east-west, so the pass-through crosses it. The core is sized at the
floorplan so that the scan-swapped netlist plus the macros fill 53% of it. Each macro is 784.5 x 191.3 um, with all
signal pins on one long edge (Metal2) and its supplies on Metal4, so only two fit side by side.

* North row, flush with the core's north and west edges: C0 and C1 in R0, 60 um apart. Their pins, on the macro's
  bottom edge, face south into the logic band.
* South bank, flush with the south and west edges: S0 and S1 in MX (pins up), and above them S2 and S3 in R0 (pins
  down), face to face across a 200 um channel. The channel holds the score read-modify-write logic, the score SRAMs'
  BIST fan-out and the 4:1 readback mux, and opens to the east.
* East strip, about 400 um wide and full height: registers and AXI slave (north), score and peak control (middle),
  BIST readback and scan ports (south).
* Logic band between the rows: four lane strips stacked north to south, each holding its lane and its window quarter,
  with lane 3 (the newest chips) beside the sample pins. Each lane's second stage sits at its strip's east end,
  against the segment file, and the combiner and the phase unit follow the file to the east, so every file port net
  stays under 400 um. The capture logic sits along the north row's pin edge; the midamble unit is placed at the
  east end of the band.
* Pass-through corridor along the south edge of the logic band, over the pinless tops of S2 and S3, with ``jd_in_*``
  and ``jd_out_*`` at its height. The bus never crosses an SRAM.
* Halos: 20 um on every SRAM's pin edge, 40 um on its other sides. The dout registers sit in the rows nearest the pins.
* BIST write inputs: each leaves its port buffer in two branches, one along the score channel to S0 to S3 and one up
  the east strip and across the logic band to a buffer at each capture SRAM's pin, so no BIST net crosses the score
  bank and hold delay for the near score SRAMs stays off the long branch.
* Segment file ports: a net into the file whose loads spread over more than 250 um gets a buffer beside its driver
  for the loads outside the file (the timing code, which also feeds the phase unit and the register bank), so the
  file's own net runs only from the driver to the file.
* Clock root buffers: one beside each clock pin (see Clocks and resets). The pins stay on the north edge.

Pins: ``rx_*`` and ``jd_in_*`` west; ``jd_out_*`` east; AXI, ``irq``, ``subframe_strobe``, clocks and resets north;
BIST and scan south.

The east strip south of the corridor, about 395 x 585 um beside S1 and S3, is left sparse. In R10 its cells cover 7%
of it (BIST readback mux, BIST and port buffers, hold buffers on the score SRAMs' BIST inputs), against 56% in the
logic band and 47% in the strip north of the corridor. We keep it so because no unit's data flow belongs there. The
band's units read the capture SRAMs on the north row or the segment file, and the long wiring in the band is the
lanes' and the file's, which must stay beside the file to keep its port nets under 400 um. Any of them moved south
would cross the pass-through corridor and add the corridor and the strip's height to its nets. The registers, the
AXI slave and the midamble unit read the capture SRAMs and the AXI pins, both north. The score logic that works on
the score SRAMs already sits in the channel at their pins. The band's density did not limit the layout: R10 routed
with no global-route overflow and met setup by 0.121 ns. Using the area would need a new floorplan and its own run.

Spare cells
~~~~~~~~~~~

Spare cells are added after global placement and scan stitching, for metal-only fixes. There are 22 groups of ten
cells: two ``sg13g2_inv_2``, two ``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, one each of ``sg13g2_a21oi_2``,
``sg13g2_mux2_1`` and ``sg13g2_buf_4``, and one ``sg13g2_dfrbp_1``. A cell is named ``spare_<group>_<index>``.
Each group has three ``sg13g2_tielo`` cells (``spare_<group>_tie_<n>``), each holding at most eight of the group's
inputs, so every input is tied low.

* 14 groups in the logic band, on a 7 x 2 grid over the extent of the fences. A group that falls inside a fence
  joins that fence.
* 8 groups in the east strip, in one column at its middle, spread evenly over the core height.

The gates and tie cells are ``dont_touch``, so no repair takes them. The flops are not, because the clock tree
builder stops on a ``dont_touch`` flop, and they are in no scan chain. The 220 spare cells are about 0.5% of the
placed cells (44,621 placed cells in release 1.1, run R19).

Power grid
----------

Metal1 follow-pin rails, TopMetal1 vertical straps over the whole core (the block's supply pins), and Metal5
horizontal straps over every SRAM to join its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` to TopMetal1. Every rail meets
every TopMetal1 strap of its net through a via stack, the rows next to the score SRAMs' pin edges included, and no
Metal5 is used over the logic. There is no ring and nothing on TopMetal2, which belongs to the chip. Static IR drop
stays within 3% per rail. The power estimated in the plan is 20 to 40 mW.

Power
-----

The block's power on the workload is at most 33.0 mW with either cell library, at the typical corner, for the whole
``test=workload`` run of the bench. Release 3.0 measures 30.9 mW with the flow platform's cell library and 31.4 mW
with the kit's (run R35, the layout of release run R37), against 31.5 and 32.0 mW in release 2.0 and 39.0 and
39.6 mW in release 1.1. The SRAMs' access energy is not in the kit's Liberty and is left out, so both figures are
estimates. With the platform's library it goes to:

================================= ======== ===================================================================
part                              mW       what it is
================================= ======== ===================================================================
clock network                     9.3      1,559 tree buffers (5.9), 220.6 mm of clock wire (2.5), register clock
                                           pins (0.7) and 66 clock gates (0.2)
sequential                        10.3     5,608 registers; the 965 on a free-running clock include the
                                           pass-through's 262, which take 2.4
combinational                     11.2     the lanes (6.2 for four), repair and port buffers (3.1) and the rest
macros                            0.03     the SRAMs' leakage and clock pins
================================= ======== ===================================================================

4,643 registers are behind 66 clock gates, which are open in 0% to 72% of the workload's cycles: the lanes', the
combiner stages' and the sweep control's tag gate about 70%, the segment file's 17%, and the rest 1% or less. The pass-through is never gated, because its
outputs equal its inputs of two cycles earlier in every cycle.

Timing budgets
--------------

At the slow corner with a 5% derate:

=================== ================================================================================================
path                budget
=================== ================================================================================================
SRAM read           clock-to-output up to 6.6 ns, plus 0.33 ns derate, 0.25 ns uncertainty and setup, leaves under
                    0.8 ns for wire and skew. The SRAM clock pin must not arrive after its dout registers' clock.
pass-through        port to stage 1 about 4.0 ns, stage 1 to stage 2 a full cycle over up to 2 mm, stage 2 to port
                    about 3.6 ns
lane                window to stage 1 and stage 1 to the file, one cycle each
BIST                input to SRAM pin 4.2 ns less setup, dout register to readback register one cycle over up to
                    2.4 mm, readback register to port 4.2 ns less clock-to-output
AXI                 8.1 ns of the 16.276 ns period each way, port to ``aclk`` flop only; ``aclk`` to ``clk`` and back
                    register to register in one ``clk`` cycle, with the 0 to 1.0 ns arrival window taken as uncertainty
=================== ================================================================================================

Placed timing with scan flops, clock gates, OCV and uncertainty must be within 5% of the period (0.41 ns) before
routing starts. SRAM input hold is up to 1.4 ns at the slow corner, so hold buffers on SRAM inputs are expected.
