Olingo-CSE design review
========================

The plan was reviewed against the requirements before design work started, by working concrete cases through it:
ordinary operation, limits and mode changes, the timing budgets, and the kit's views. A second review later added
R17 to R19. Each row gives the failing case, its severity, the fix that the plan took, and the test or run that
covers it. Bench runs are named by their ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Gating the pipeline outside the sweep froze pairs 59 to 63 in the six stages, and a waiting chip shifted the
       window before pair 63 reached stage 1, so codes 30 and 31 were never scored at their own position.
     - serious
     - A valid bit per stage, each gate enabled while any stage upstream holds a pair, and the window shifts only
       after the last pair's stage 1 capture.
     - Bench ``sweep_end`` (waiting chips, ``rx_valid`` jitter, best pair among the last five), model compare; the
       project's own simulation at three lanes.
   * - R2
     - ``rst_n`` alone cleared ``jd_out_valid`` and dropped the neighbour's beats.
     - serious
     - The pass-through flops have no reset.
     - Bench ``passthrough``: every beat out exactly two cycles after it went in, with each reset pulsed alone.
   * - R3
     - After a new detection the midamble unit used the previous group's midambles, or a mix written during a run,
       or an SRAM never written.
     - serious
     - LOADED bit set by firmware and cleared by each detection, start on a completed capture, SLVERR for MID_CODE
       writes while the unit runs.
     - Bench ``midamble``: detection without load, a write during the run, the first capture against the model.
   * - R4
     - ``aclk`` from the outside divider trails ``clk`` by a few hundred ps, so the crossings were signed off for a
       skew the chip cannot give.
     - serious
     - The ``aclk`` arrival window of 0 to 1.0 ns after ``clk`` is stated as a chip requirement in the integration
       notes. The functional SDC takes it as inter-clock uncertainty on the crossings alone (1.0 ns more setup from
       ``aclk`` to ``clk``, 1.0 ns more hold from ``clk`` to ``aclk``). These paths are internal, so the timing views
       carry no trace of it.
     - Sign-off timing in ``func`` at both corners; Olingo-CSE integration notes.
   * - R5
     - An AXI reset alone cleared slave flops that the bank sampled mid-handshake, a core reset after an accepted
       address left no response, and a ready gated by core logic had 38 ps to its port.
     - serious
     - A clocked copy of each reset in the other domain, ready held low by the core hold, a return-to-zero level
       handshake, accepted transfers complete (SLVERR when cut), AXI ports touch only ``aclk`` flops.
     - Bench ``resets``: each reset alone in every cycle of a write and a read, at minimum length, both together
       from a random start, the first access after each reset.
   * - R6
     - ``bist_en`` raised mid-search switched the macro clock, lost score writes and left test patterns in the peak.
     - serious
     - ``bist_en`` registered, one clock net for ``A_CLK`` and ``A_BIST_CLK``, BIST entry forces the engine idle and
       sets a status bit, firmware restarts after exit.
     - Bench ``bist``: entry and exit mid-search, then a clean search.
   * - R7
     - A readback register in the east strip sampled ``A_DOUT`` up to 2.4 mm away with 0.6 ns to spare, and the
       capture SRAMs' dout registers sat behind the idle midamble gate.
     - serious
     - Near-pin dout registers capture every read and are never gated in BIST, the readback muxes their outputs
       into one register, read latency three cycles.
     - Sign-off timing of the BIST paths; bench ``bist`` writes and reads all six SRAMs at that latency.
   * - R8
     - In shift mode the chip's divider gives ``aclk`` 40 ns against ``clk``'s 20 ns, and the ``aclk`` flops shared
       a chain that then lost bits.
     - serious
     - In test mode the ``aclk`` domain runs from ``clk`` through ``cse_clock_mux``.
     - Scan shift simulation through every chain of the final netlist; sign-off in ``shift``.
   * - R9
     - TS0 taken at ``p - 896`` was 63 chips off, and 1,023 of the 6,400 positions wrap chip 0.
     - minor
     - TS0 starts at ``p - 959``; SRAM choice and pairing follow the window's start.
     - Bench ``wrap``: ``p`` = 0, 958, 959, 6335, 6336, 6399.
   * - R10
     - Dropping single samples on overrun slipped the sample phase for the rest of the search.
     - minor
     - Whole chips are dropped, and the result is marked invalid.
     - Bench ``overrun``: phase kept, result flagged.
   * - R11
     - Scores saturate from the 86th subframe, and "earliest" on ties depended on the start point.
     - minor
     - The lowest chip index wins; the count is limited to 85.
     - Bench ``limits`` and the model's own tests: tie cases and the count limit.
   * - R12
     - An outline sized before the scan swap ended near 56% instead of 53%, and 840 SRAM input pins take hold
       cells.
     - minor
     - The core is sized from the scan-swapped netlist at the floorplan.
     - The floorplan script and the floorplan check in CI.
   * - R13
     - A 150 um score channel with 40 um halos left 70 um of rows for about 460 nets.
     - minor
     - 200 um channel, 20 um halos on the pin sides, the 4:1 readback mux in the channel.
     - Congestion map of the first placed run (run records).
   * - R14
     - Mirroring C0 and C1 "so their pins face south" turned every pin against the core's north edge.
     - serious
     - Orientations stated: C0, C1, S2, S3 in R0, S0 and S1 in MX.
     - The floorplan places by query with these orientations; the floorplan check holds them.
   * - R15
     - 40 um halos with dout registers within 50 um of their pins left two rows for 64 flops.
     - minor
     - 20 um halos on pin edges, 40 um elsewhere; dout registers in the rows nearest the pins.
     - Placed run: SRAM read-path slack and congestion at the pin edges (run records).
   * - R16
     - Three lanes as a size fallback add a 4:1 mux on 256 bits per lane, about 54k um2 against 35k saved.
     - minor
     - Four lanes are the design point; three stay supported and simulated; five are not supported.
     - The project's own simulation at three lanes; first-synthesis counts in the run records.
   * - R17
     - With a second path three chips after the detected one and nearly as strong, the largest midamble tap can be
       the second path's, so a quadrant taken against it carries the phase between the paths and S1 never matches.
     - serious
     - The main tap is the chosen midamble's tap at shift 0 and the detected phase, the delay and phase of the
       DwPTS sum; the largest tap only chooses the midamble.
     - Bench run ``midamble`` (case ``multipath``); the model.
   * - R18
     - A core reset cleared an AXI ready output asynchronously a few ns before an ``aclk`` edge; the master, with up
       to 8.1 ns of output delay, still sampled it high and waited for a response that never came.
     - serious
     - Every reset copy is asserted on a clock edge; the core's internal reset follows the ``aclk``-side hold, so
       ready falls on an ``aclk`` edge before the core is reset.
     - Bench ``resets`` (no ready change between ``aclk`` edges, every accepted transfer answered).
   * - R19
     - An AXI reset during a write cleared the crossing's address and data while the bank sampled them, so a wrong
       value or register could be written in the running core.
     - serious
     - The crossing's address, data and strobe flops have no reset, and the request is cleared only by a reset
       asserted on an ``aclk`` edge.
     - Bench ``resets`` (AXI reset alone in every cycle of a write leaves the registers whole or unchanged).
