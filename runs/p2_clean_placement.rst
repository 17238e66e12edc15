p2: placement from a clean build folder
=======================================

This run rebuilt the design from an empty build folder with ``make flow-check`` at six threads,
to time each stage and to hold the placed design to the floorplan and scan targets. The RTL was
that of p1. The flow equalled commit fe1099c except that scan flops were still on the don't-use
list, which that commit lifted so that repair can size them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 6:14
   * - floorplan (3 minutes of it the floorplan's sizing pass)
     - 7:40
   * - global placement (18:14 of it timing-driven)
     - 20:17
   * - resizing and detailed placement
     - 10:53
   * - from an empty folder to the floorplan check
     - 49:34

Results::

    die 232.848 x 145.530 um, utilization 52.9%
    99,476 standard cells, 4,987 taps, 10 macros, 12,529 scan flops in 16 chains
    WNS -314.6 ps, TNS -136.3 ns, 849 failing endpoints (all on clk)
    hold at FF with ideal clocks -7.9 ps
    ports: m_axis_sl_tvalid +120 ps, s_axis_re_tready +137 ps, pst_out +314 ps
    crossings +758 ps

The failing endpoints fall in the same groups as in p1: the decoder's node cascade and write
data from its step register, the path manager's choice into the next bit's LLR (two folded
node levels after the choice in one cycle, the case of review finding R10), and two lane
paths (-64 ps from ``unload_position`` to ``pair_real``, -34 ps from ``term_select``). The
decoder paths need RTL changes. The lane paths are within reach of sizing after the tree.
``signoff --early`` on this database passed sdc, constrained, exceptions and taps.
