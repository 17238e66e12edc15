Integration notes
=================

The sidelink detector is one flat block with its own power grid up to M9. Signals use M2 to
M7, and M8 and M9 carry only the supplies. This page lists what you need to connect and time
the block at the chip level. The ports, registers and reset rules are in the interface
document, and the floorplan and clocking in the specification.

Clocks and resets
-----------------

Connect ``clk`` to the modem's 1.0 GHz core clock and ``ring_clk`` to the register ring's
250 MHz clock. The two are treated as asynchronous inside the block, and every crossing
between them is bounded by 1.0 ns, so no chip-level constraint between them is needed beyond
declaring them asynchronous. ``rst_n`` and ``ring_rst_n`` may be asserted at any time. Each is
released through a synchronizer inside the block, so you can drive them from any reset
controller without synchronizing them first.

After every core reset, the power-up reset included, the RE input drops everything up to and
including the next word with ``s_axis_re_tlast`` high. The front end must therefore send one
word with ``s_axis_re_tlast`` high after a reset that it did not see, or restart its own slot
with the block.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Delay outside the block
     - Reference
   * - west
     - ``s_axis_re_*``
     - 400 ps in and out
     - ``clk``
   * - west and east
     - ``pst_in_data``, ``pst_out_data``
     - 450 ps in and out
     - ``clk``
   * - north
     - ``m_axis_sl_*``
     - 550 ps in and out
     - ``clk``
   * - south
     - ``ring_*``
     - 1.6 ns in and out
     - ``ring_clk``
   * - south
     - ``scan_*``, ``test_mode``
     - 30% of the shift period
     - ``clk`` (``scan_*[15]``: ``ring_clk``)

Delays count from the mean arrival of the clock at the block's port registers. Every input is
characterized with a ``BUFx2_ASAP7_75t_R`` driver and every output with a 10 fF load.

Register ring
-------------

The block is one node of the daisy-chained register ring. Tie ``ring_node_id`` to the node
number that the ring master uses for it. Every ring word passes the block with a latency of
exactly two ``ring_clk`` cycles, whether it is addressed to the block or not.

Test
----

In scan shift, hold ``scan_en`` and ``test_mode`` high and clock both clock pins at 100 MHz.
Chains 0 to 14 shift on ``clk`` and chain 15 on ``ring_clk``. Every scan flop is an
``SDFHx*`` cell, whose output is inverted, so each chain inverts the data that it shifts. In
functional mode, tie ``scan_en`` and ``test_mode`` low.

Power
-----

For IR analysis the SRAM power at full activity is 4 mW for each ``fakeram_256x64``, 2 mW for
each ``fakeregfile_128x64`` and 1.5 mW for each ``fakeregfile_64x64``, 26 mW in all. The
static drop inside the block must stay within 2% of the supply per rail, and the chip's own
drop adds to it.
