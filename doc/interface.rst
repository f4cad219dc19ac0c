Olingo-CSE interface
====================

This document gives everything that is seen at the ports and registers of ``olingo_cse``: the ports and their
timing, the register map, the search as firmware runs it, resets, BIST and scan, and the outcome wherever two requests
meet on one address or resource. A cycle is a ``clk`` cycle unless it says ``aclk``. It describes release 3.0.
Earlier releases differ from it at the ports and registers only in the width of ``subframe_strobe`` and in the ID
value.

Ports
-----

======================================== ===== ====== ==========================================================
port                                     dir   edge   function
======================================== ===== ====== ==========================================================
``clk``                                  in    north  core clock, 122.88 MHz
``aclk``                                 in    north  AXI clock, 61.44 MHz, ``clk`` divided by two outside
``rst_n``                                in    north  core reset, active low
``aresetn``                              in    north  AXI reset, active low
``rx_i[7:0]``, ``rx_q[7:0]``             in    west   one sample, 8-bit two's complement
``rx_valid``                             in    west   one sample per cycle in which it is high
``jd_in_data[127:0]``                    in    west   joint-detector soft symbols
``jd_in_valid``, ``jd_in_side[1:0]``     in    west   their valid and sideband bits
``jd_out_data[127:0]``                   out   east   ``jd_in_data`` two cycles later
``jd_out_valid``, ``jd_out_side[1:0]``   out   east   ``jd_in_valid`` and ``jd_in_side`` two cycles later
``s_axi_*``                              both  north  AXI4-Lite slave, 12-bit address, 32-bit data, on ``aclk``
``irq``                                  out   north  interrupt, active high, level
``subframe_strobe``                      out   north  pulse at the detected SYNC_DL end, in tracking, two cycles
                                                       wide (one in releases 1.0 and 1.1)
``bist_en``                              in    south  BIST mode
``bist_sel[2:0]``                        in    south  SRAM select
``bist_men``, ``bist_wen``, ``bist_ren`` in    south  memory, write and read enable of the selected SRAM
``bist_addr[8:0]``                       in    south  word address
``bist_din[63:0]``, ``bist_bm[63:0]``    in    south  write data and bit mask
``bist_dout[63:0]``                      out   south  read data, three cycles after the read
``scan_en``, ``test_mode``               in    south  scan shift enable, test mode
``scan_in[7:0]``, ``scan_out[7:0]``      both  south  eight scan chains
======================================== ===== ====== ==========================================================

Port timing, counted from the mean clock arrival at the port registers:

=============================================== ============= ===================
ports                                           clock         input / output
=============================================== ============= ===================
``rx_*``                                        ``clk``       3.3 ns in
``jd_in_*``, ``jd_out_*``                       ``clk``       3.7 ns in, 3.7 out
``bist_*``                                      ``clk``       3.7 ns in and out
``s_axi_*``                                     ``aclk``      8.1 ns in and out
``irq``, ``subframe_strobe``                    ``clk``       3.3 ns out
``scan_*``, and every port in test mode         ``clk``       40% of the period
=============================================== ============= ===================

The block is signed off with an ``sg13g2_buf_4`` driving every port and 10 fF on every port. The Liberty views
leave both out, and the chip times its own drivers and loads with them (Olingo-CSE integration notes, section
Liberty views).

Sample stream
-------------

The receive filter presents one sample in each cycle in which ``rx_valid`` is high, at the real rate one every 48
cycles. Samples alternate between phase 0 and phase 1 of a chip, starting with phase 0 after a core reset. Samples
presented while ``rst_n`` is low or less than 4 ``aclk`` periods after it rises may be lost, so the receive filter
must start its stream with a phase 0 sample no earlier than that. START does not change the pairing. A complete chip
waits in a one-chip staging register until the window takes it. With the window free, a chip whose second sample is
presented in cycle ``n`` enters the window at the edge that ends cycle ``n + 2``. The window takes at most one chip
every ``ceil(256 / LANES) + 1`` cycles (65 with four lanes, 87 with three), and the staging register holds one more.
A chip that completes while another still waits is dropped whole, so the phases never slip. While the engine sweeps,
a drop sets event OVERRUN and, while SEARCHING is set, the INVALID bit of TIMING. Samples are accepted in every
state, including idle, where the window takes each chip at once.

Pass-through
------------

``jd_out_data``, ``jd_out_valid`` and ``jd_out_side`` equal ``jd_in_data``, ``jd_in_valid`` and ``jd_in_side`` of
exactly two cycles earlier, in every cycle. The stages have no reset, so neither reset interrupts the stream. After
power-up the outputs are unknown until two cycles of input have passed.

Register map
------------

The AXI4-Lite slave decodes ``s_axi_awaddr[11:2]`` and ``s_axi_araddr[11:2]``. ``wstrb`` selects bytes in every
writable register. ``awprot`` and ``arprot`` are ignored. Fields not listed read 0. Fields without a stated reset
value reset to 0.

======= =============== ===== =============================================================================
offset  name            type  fields
======= =============== ===== =============================================================================
0x000   ID              RO    [31:0] 0x4F4C0100 in releases 1.0 and 1.1, 0x4F4C0101 in release 1.2,
                              0x4F4C0200 in release 2.0 and 0x4F4C0300 in release 3.0, [15:8] base-layer
                              revision, [7:0] metal revision
0x004   CAPABILITY      RO    [3:0] LANES, [15:8] sweep cycles ``ceil(256 / LANES)``, [23:16] codes (32)
0x008   CONTROL         WO    [0] START, [1] STOP; reads 0
0x00C   ACCUM           RW    [6:0] accumulation count ``N``, 1 to 85, reset 4
0x010   THRESHOLD       RW    [15:0] detection threshold on the peak score, reset 0
0x014   STATUS          RO    [0] SEARCHING, [1] TRACKING, [2] LOADED, [3] MIDAMBLE_BUSY, [4] BIST_ACTIVE,
                              [5] INVALID
0x018   EVENTS          W1C   [0] DETECTED, [1] RESTARTED, [2] CAPTURE_DONE, [3] MIDAMBLE_DONE,
                              [4] PHASE_DONE, [5] MULTIFRAME, [6] OVERRUN, [7] BIST_EXIT
0x01C   IRQ_ENABLE      RW    [7:0] one enable per event, reset 0
0x020   TIMING          RO    [12:0] detected position ``p``, [20:16] code, [24] phase, [31] INVALID
0x024   PEAK_SCORE      RO    [15:0] peak score of the last decision
0x028   MIDAMBLE        RO    [1:0] chosen midamble ``k``, [11:8] shift of the largest tap, [12] its phase,
                              [30:16] its magnitude
0x02C   MAIN_TAP        RO    [15:0] ``hI``, [31:16] ``hQ``, two's complement
0x030   DWPTS           RO    [15:0] ``dI``, [31:16] ``dQ``, two's complement, of the newest capture, written at
                              the sweep of the detected position (capture offset 959)
0x034   PHASE           RO    [1:0] newest quadrant, [3:2], [5:4], [7:6] the three before it, [10:8] quadrants
                              held (0 to 4), [16] S1 matched, [17] S2 matched; slots not held read 0
0x038   PERFORMANCE     RO    [15:0] length of the last sweep in cycles, first issue to last issue
0x03C   SUBFRAMES       RO    [6:0] subframes accumulated in the running search: 0 at START and at a restart, N
                              at a detection, unchanged in tracking, by STOP and in BIST; [31:16] captures
                              completed since START, modulo 65,536
0x040   MID_CONTROL     RW    [0] LOADED, reset 0
0x100   MID_CODE        RW    16 words: basic midamble ``k`` bit ``n`` is bit ``n mod 32`` of the word at
        .. 0x13C              ``0x100 + 16 k + 4 (n >> 5)``, reset 0
======= =============== ===== =============================================================================

Quadrant codes are 0 = 45, 1 = 135, 2 = 225 and 3 = 315 degrees. All results are defined in the specification
(Olingo-CSE specification, sections Search and scores, Midamble, Phase and multiframe).

Responses:

* OKAY for every access not listed below. A write with ``wstrb`` = 0 is OKAY and changes nothing, at any offset.
  Address bits 1 and 0 are ignored. MID_CODE can be read while the midamble unit runs.
* SLVERR, with read data 0, for a read of an unmapped offset.
* SLVERR, and no change, for a write to an unmapped offset or to an RO register; for a write of ACCUM whose byte 0 is
  enabled and holds a count (bits 6 to 0) of 0 or over 85; and for a write to MID_CODE while MIDAMBLE_BUSY is set.
* SLVERR for an access that a core reset cut (see Resets).

EVENTS bits are set by the engine and cleared by writing 1. A set and a clear in the same cycle leave the bit set.
``irq`` is high while any EVENTS bit with its IRQ_ENABLE bit is set. It is a flop output and follows EVENTS by one
cycle.

Operation
---------

Firmware runs a search like this:

1. Write ACCUM and THRESHOLD, clear EVENTS and enable the wanted interrupts.
2. Write CONTROL.START. STATUS.SEARCHING rises. The first chip that enters the window after START has index 0.
3. After ``N`` subframes the engine decides. Below THRESHOLD it restarts (RESTARTED) and searches again. At or
   above it, timing is found (DETECTED): TIMING and PEAK_SCORE hold the result, SEARCHING falls, TRACKING rises, and
   MID_CONTROL.LOADED is cleared.
4. Firmware writes the four basic midambles of the detected group (the group is the code in TIMING) into MID_CODE,
   then sets MID_CONTROL.LOADED.
5. In every subframe the capture runs (CAPTURE_DONE). If LOADED was set when the capture ended, the midamble unit
   runs (MIDAMBLE_BUSY, then MIDAMBLE_DONE with MIDAMBLE and MAIN_TAP), followed by the quadrant (PHASE_DONE with
   PHASE). Four consecutive quadrants that match S1 or S2 raise MULTIFRAME.
6. CONTROL.STOP ends tracking or a search. START during a search or tracking starts a new search at once.

ACCUM is read at START. THRESHOLD is read at each decision. A START and a STOP in one write act as STOP, and START
is ignored while BIST is active. TIMING.INVALID is cleared at START. PEAK_SCORE is written at every decision and TIMING
only at a detection. MIDAMBLE and MAIN_TAP change only when a run of the midamble unit completes. STOP, like START,
ends a capture or a midamble run and clears both SRAMs' valid flags. The quadrant history survives STOP, and START
and BIST entry clear it.

``subframe_strobe`` rises in tracking whenever the chip with the detected index enters the window. The first strobe
comes at the first entry of chip ``p`` after the decision, so for ``p`` = 0 it can come one subframe after DETECTED.
It is high for two consecutive cycles in releases 1.2, 2.0 and 3.0 and for one cycle in releases 1.0 and 1.1.
Because ``aclk`` is ``clk`` divided by two and synchronous to it, a register on ``aclk`` samples every two-cycle
pulse exactly once, whichever ``clk`` edge its own edge falls on. A one-cycle pulse is missed in one of the two
alignments.

Firmware tells the strobe width from ID[15:0], the base-layer and metal revisions read together:

* 0x0101 or more (releases 1.2, 2.0 and 3.0): two cycles.
* 0x0100 (releases 1.0 and 1.1): one cycle.

This rule replaces the one published with release 1.2, which looked at byte 0 alone. Byte 0 of releases 2.0 and 3.0
is 0, so that rule would take either for a one-cycle release.

When requests meet
------------------

=============================================== ================================================================
case                                            outcome
=============================================== ================================================================
AXI read and write pending together             The slave performs one access at a time. When a whole write (its
                                                address and data) and a read address are both held, the write
                                                goes first. The read starts when the slave is free and no whole
                                                write is held, so writes that keep coming delay it. A read can
                                                pass a write whose data has not arrived.
AXI write and read of one register together     Ordered as above, so the read returns the written value.
MID_CODE written while the midamble unit runs   SLVERR and no change. The unit's result is unchanged.
MID_CONTROL.LOADED set during a capture         The unit runs when that capture ends.
MID_CONTROL.LOADED set after a capture ended    The unit waits for the next capture.
LOADED and a detection in one cycle             The detection wins: LOADED is cleared.
EVENTS bit set and cleared in one cycle         Set wins.
capture and the midamble unit at the swap       The unit reads the SRAM whose capture has just ended. The next
                                                capture writes the other SRAM and starts over 5,000 chips later,
                                                long after the unit has ended.
BIST against functional use                     BIST wins. Entering BIST ends any search or tracking (the engine
                                                goes idle) and stops every functional SRAM access.
START while a capture or the midamble unit runs Both are stopped. The SRAMs' valid flags are cleared.
STOP, START or BIST entry before a decision     The decision is dropped: no DETECTED or RESTARTED follows, and
                                                PEAK_SCORE and TIMING are not written.
STOP, START or a reset during a strobe          A STOP, a START or an AXI reset leaves the pulse its two cycles.
                                                A core reset that asserts between them ends the pulse after one
                                                (specification, section Subframe strobe and ID).
=============================================== ================================================================

Resets
------

Both resets are active low. Each is sampled on a clock edge for assertion and for release (see the specification,
section Clocks and resets).

============ ============================ ==========================================================================
reset        minimum low time             what it does alone
============ ============================ ==========================================================================
``rst_n``    4 ``aclk`` periods, 65.1 ns  Resets the engine, the register bank and the BIST register to their reset
                                          values. The AXI slave holds its ready outputs low from 2 ``aclk`` edges
                                          after ``rst_n`` falls (3 at most) until the core has left reset. A
                                          transfer whose access would start while the ready outputs are held low,
                                          such as one accepted at the edge at which they fall, is answered SLVERR
                                          with read data 0 and changes nothing. Every other transfer completes
                                          normally. The pass-through keeps running.
``aresetn``  4 ``aclk`` periods, 65.1 ns  Resets the AXI slave. BVALID and RVALID fall within 3 ``aclk`` edges
                                          after ``aresetn`` falls. The core keeps running, and a write that was
                                          under way is performed whole or not at all. No register changes.
both                                      Everything but the pass-through is reset.
============ ============================ ==========================================================================

The core's internal reset asserts 2 to 3 ``aclk`` periods after ``rst_n`` falls, once the slave's ready outputs are
low, and is released 1 ``aclk`` period after the slave's copy of it. The slave raises its ready outputs 2 ``aclk``
periods after that, at most 5 ``aclk`` periods after ``rst_n`` rises. After ``aresetn`` rises the slave raises its
ready outputs 2 to 3 ``aclk`` periods later. A transfer presented in the first cycle after either reset ends waits for ready
and then completes normally. In test mode both resets act directly on the flops.

BIST
----

The chip's memory-test controller owns the six SRAMs while ``bist_en`` is high. ``bist_en`` is registered, and the
register drives every macro's ``A_BIST_EN``. While ``bist_en`` is low the BIST inputs are ignored, except in the
first cycle in which it is low, in which ``bist_men`` must be low. Entering BIST sets STATUS.BIST_ACTIVE and forces
the engine idle. Leaving it clears BIST_ACTIVE and sets event BIST_EXIT. The SRAM contents are then undefined, so firmware must
start a new search. A core reset with ``bist_en`` high sets no BIST_EXIT. BIST_ACTIVE returns with the BIST register
after the reset, and the SRAMs keep their contents.

================ ========================
``bist_sel``     SRAM
================ ========================
0 to 3           score S0 to S3
4, 5             capture C0, C1
6, 7             none; reads give 0
================ ========================

``bist_en`` must be high for two cycles before the first BIST access and must stay high for two cycles after the
last one. The address, data, mask and enables are shared by all six SRAMs. Only the selected SRAM sees
``bist_men``. An access presented in cycle ``n`` is performed at the clock edge that ends cycle ``n``. A read's data
is on ``bist_dout`` throughout cycle ``n + 3``: the SRAM's near-pin dout register takes it at the next edge, and the
readback register at the edge after. In other cycles ``bist_dout`` carries no defined data. Reads and writes may be
presented in every cycle. A read with a write in one access returns the word as written.

Scan
----

Scan test runs with ``test_mode`` = 1 on ``clk`` at up to 50 MHz, in two modes:

========= =========== ==========================================================================================
mode      ``scan_en`` what happens at a rising edge of ``clk``
========= =========== ==========================================================================================
shift     1           the eight chains shift from ``scan_in[i]`` to ``scan_out[i]``
capture   0           every flop takes its functional input, the ``aclk`` domain included, and the clock gates
                      follow their enables
========= =========== ==========================================================================================

``aclk`` is not used in test mode. ``rst_n`` and ``aresetn`` bypass their synchronizers and act directly on their
flops, timed as inputs on ``clk`` like every other port. A test applies one capture pulse between a shift in and
a shift out. In functional mode ``test_mode`` and ``scan_en`` must be 0 and ``scan_out`` carries no defined data.
The chain lengths are in the run records of the layout.

The strobe's hold register is a scan flop in one of the chains like any other. In capture the flop behind
``subframe_strobe`` takes the detection alone, as in every earlier release.
