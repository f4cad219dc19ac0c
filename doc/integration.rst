Olingo-CSE integration notes
============================

These notes list what the modem's top level must give the block and what it gets back. The ports, registers and
timing at the ports are in the interface document (Olingo-CSE interface).

Clocks
------

* ``clk`` at 122.88 MHz and ``aclk`` at 61.44 MHz, with ``aclk`` divided from ``clk`` by the chip's clock unit.
  The rising edges of ``aclk`` must come with every second rising edge of ``clk``.
* ``aclk`` must arrive at its pin between 0 and 1.0 ns after ``clk`` arrives at its pin. The block is signed off for
  exactly that window, in setup and in hold. The constraints take it as 1.0 ns more setup uncertainty from ``aclk``
  to ``clk`` and 1.0 ns more hold uncertainty from ``clk`` to ``aclk``, which are internal paths, so the Liberty
  views carry no trace of it. Outside the window the ``clk`` to ``aclk`` transfers are not covered.
* In test mode the block does not use ``aclk``. Scan shift runs on ``clk`` alone, at up to 50 MHz.

Resets
------

* ``rst_n`` and ``aresetn`` may come from any source. Each must stay low for at least 4 ``aclk`` periods (65.1 ns)
  while both clocks run. The block samples both on its own clocks, so their edges need no relation to the clocks.
* ``rst_n`` alone leaves the pass-through and the AXI slave running. ``aresetn`` alone leaves the engine running.
  BVALID and RVALID fall within 3 ``aclk`` edges after ``aresetn`` falls, not at once. The AXI master is in reset
  then as well, so this is harmless on the modem's interconnect.

Pass-through
------------

The joint detector's 131-bit bus enters on the west edge and leaves on the east edge exactly two ``clk`` cycles
later, in every cycle, through flops that neither reset clears. The pins sit at one height on both edges, along the
pass-through corridor. The budget at each side is 3.7 ns.

Test
----

* ``test_mode`` = 1 and ``scan_en`` = 1 select shift. The eight chains are ``scan_in[i]`` to ``scan_out[i]``,
  balanced within 10%. In functional mode both pins must be 0.
* The BIST bus serves the chip's memory-test controller (interface, section BIST). ``bist_en`` must be high two cycles
  before the first access. Read data comes three cycles after the read. After BIST, firmware must start a new search.

Power
-----

The block's supplies are the TopMetal1 straps, vertical over the whole core. The chip grid joins them from
TopMetal2, which the block leaves free. The static IR drop inside the block is held to the specification's 3% per
rail, which is the block's share of the chip's budget.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the final layout:

=========================== =========================================================================================
file                        contents
=========================== =========================================================================================
``olingo_cse.gds``          the layout, streamed from the final database with the kit's cell and SRAM layouts
``olingo_cse.lef``          the abstract, with the supply pins on TopMetal1 and the signal pins on the edges
``olingo_cse.v``            the final netlist without fill cells (antenna diodes included, since the SPEF names them)
``olingo_cse_slow.lib``     timing at the slow corner (1.08 V, 125 C), with capacitance 12% above nominal
``olingo_cse_fast.lib``     timing at the fast corner (1.32 V, -40 C), with capacitance 12% below nominal
``olingo_cse_*.spef``       the extracted wires at each corner
``olingo_cse.sdc``          the functional constraints as timed on the final layout, every value resolved
=========================== =========================================================================================

Each Liberty view is written in a session with only its own corner loaded, so the fast view keeps the fast
clock-to-output. The views are written with no driving cell on the clock ports, since the parent times its own tree
up to them. Data inputs keep the specification's ``sg13g2_buf_4`` driver. The views hold no derate or uncertainty,
so the parent applies its own.
