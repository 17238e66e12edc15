h9: hand-off views of run p9
============================

``make handoff-readback HANDOFF_THREADS=4`` built every hand-off view from run p9's final
database (commit 268a0f4; the hand-off scripts are those of 37b37f1) and
read each back once in the tool that uses it: OpenROAD for the LEF, the GDS and both netlists,
OpenSTA for the Liberty models in a small top that instantiates the block and times its
ports. The views took 22 minutes of sessions, one at a time, beside the whole sign-off. The
read-back passed all 65 checks::

    PASS liberty_slow: model slack within 50.0 ps of the block's without derates, worst 41.0 ps at scan_out[11]
    PASS liberty_fast: model slack within 50.0 ps of the block's without derates, worst 18.7 ps at scan_out[11]
    Read-back: 65 checks passed, 0 failed
    PASS handoff-readback

p9's final database carries the misclocked lane 0 register (runs/p9), so these views are not
a release: they show that the views build and read back on the full-size routed block.

The rest of this record is ``figures.rst`` as written by ``make handoff-readback``
(scripts/handoff_readback_figures.tcl), with its title lowered one level.

Hand-off figures
----------------

From ``/work/main/build/flow/results/asap7/sidelink_detector/base/6_final.odb``, read back from ``/work/main/build/handoff/sidelink_detector``.

Views
~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - Size (MB)
     - Build (s)
     - Peak memory (GB)
   * - ``sidelink_detector.gds``
     - 148.41
     - 0
     - 0.0
   * - ``sidelink_detector.lef``
     - 0.12
     - 23
     - 0.8
   * - ``sidelink_detector_slow.lib``
     - 0.60
     - 148
     - 1.7
   * - ``sidelink_detector_fast.lib``
     - 0.60
     - 136
     - 1.7
   * - ``sidelink_detector.v``
     - 18.16
     - 24
     - 0.9
   * - ``sidelink_detector_power.v``
     - 29.38
     - 27
     - 1.0
   * - ``sidelink_detector_slow.spef``
     - 172.38
     - 95
     - 1.1
   * - ``sidelink_detector_fast.spef``
     - 172.38
     - 95
     - 1.1
   * - ``sidelink_detector_func.sdc``
     - 0.35
     - 224
     - 2.8
   * - ``sidelink_detector_shift.sdc``
     - 0.33
     - 214
     - 2.3

Read-back
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Passed
     - Failed
     - Run (s)
     - Peak memory (GB)
   * - lef
     - 10
     - 0
     - 1
     - 0.2
   * - gds
     - 7
     - 0
     - 13
     - 0.4
   * - netlist
     - 7
     - 0
     - 9
     - 0.5
   * - netlist_power
     - 7
     - 0
     - 27
     - 1.0
   * - block_slow
     - 8
     - 0
     - 139
     - 1.8
   * - block_fast
     - 8
     - 0
     - 139
     - 1.8
   * - liberty_slow
     - 9
     - 0
     - 1
     - 0.0
   * - liberty_fast
     - 9
     - 0
     - 1
     - 0.0

Pins
~~~~

Positions run along the edge, from the south end of the west and east edges and from the west end of the north and south edges. The order is that of rising bit number.

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Edge
     - Layer
     - Position (um)
     - Order
   * - ``clk``
     - 1
     - south
     - M5
     - 116.652
     - single
   * - ``m_axis_sl_tdata``
     - 64
     - north
     - M5
     - 163.308 to 169.740
     - mixed
   * - ``m_axis_sl_tlast``
     - 1
     - north
     - M5
     - 169.356
     - single
   * - ``m_axis_sl_tready``
     - 1
     - north
     - M5
     - 169.452
     - single
   * - ``m_axis_sl_tuser``
     - 1
     - north
     - M5
     - 169.548
     - single
   * - ``m_axis_sl_tvalid``
     - 1
     - north
     - M5
     - 169.644
     - single
   * - ``pst_in_data``
     - 272
     - west
     - M4
     - 23.148 to 62.172
     - rising
   * - ``pst_out_data``
     - 272
     - east
     - M4
     - 23.148 to 62.172
     - rising
   * - ``ring_clk``
     - 1
     - south
     - M5
     - 69.324
     - single
   * - ``ring_in_data``
     - 16
     - south
     - M5
     - 77.964 to 81.612
     - mixed
   * - ``ring_in_strobe``
     - 1
     - south
     - M5
     - 80.172
     - single
   * - ``ring_node_id``
     - 4
     - south
     - M5
     - 79.788 to 80.076
     - falling
   * - ``ring_out_data``
     - 16
     - south
     - M5
     - 78.156 to 79.692
     - mixed
   * - ``ring_out_strobe``
     - 1
     - south
     - M5
     - 78.060
     - single
   * - ``ring_rst_n``
     - 1
     - south
     - M5
     - 79.116
     - single
   * - ``rst_n``
     - 1
     - south
     - M5
     - 117.612
     - single
   * - ``s_axis_re_tdata``
     - 64
     - west
     - M4
     - 80.268 to 138.444
     - mixed
   * - ``s_axis_re_tlast``
     - 1
     - west
     - M4
     - 113.100
     - single
   * - ``s_axis_re_tready``
     - 1
     - west
     - M4
     - 113.868
     - single
   * - ``s_axis_re_tuser``
     - 3
     - west
     - M4
     - 95.532 to 108.588
     - mixed
   * - ``s_axis_re_tvalid``
     - 1
     - west
     - M4
     - 113.484
     - single
   * - ``scan_en``
     - 1
     - south
     - M5
     - 82.764
     - single
   * - ``scan_in``
     - 16
     - south
     - M5
     - 81.804 to 221.580
     - mixed
   * - ``scan_out``
     - 16
     - south
     - M5
     - 81.708 to 216.396
     - mixed
   * - ``test_mode``
     - 1
     - south
     - M5
     - 82.476
     - single

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

Latency from an ideal edge at the pin to each register, midway between early and late arrival, with the constraints' derates.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Port reference (ps)
   * - SS
     - ``clk``
     - 11859
     - 251.9
     - 278.9
     - 332.3
     - 277.8
   * - SS
     - ``ring_clk``
     - 1078
     - 128.1
     - 134.4
     - 141.5
     - 134.6
   * - FF
     - ``clk``
     - 11859
     - 164.0
     - 185.0
     - 228.0
     - 185.3
   * - FF
     - ``ring_clk``
     - 1078
     - 84.2
     - 89.8
     - 95.4
     - 90.0

Port slack
~~~~~~~~~~

Worst slack of each port group. The model is timed in a top with the budgets counted from the block's port reference. The block figures come from the final database with the hand-off SPEF and SDC, with the constraints' derates and without them. Macros that end or start a port path: 0 at SS, 0 at FF. Against the block without derates, the model's slack is optimistic by up to 20.3 ps at SS, 8.3 ps at FF for input setup and by up to 144.6 ps at SS, 90.4 ps at FF for output hold, and pessimistic by up to 41.0 ps at SS, 18.7 ps at FF for output setup.

.. list-table::
   :header-rows: 1

   * - Corner
     - Group
     - Clock
     - Direction
     - Ports
     - Model setup
     - Block setup
     - Block setup, no derate
     - Model hold
     - Block hold
     - Block hold, no derate
   * - SS
     - north
     - ``clk``
     - input
     - 1
     - 77.1
     - 20.3
     - 63.6
     - 126.9
     - 90.1
     - 125.5
   * - SS
     - north
     - ``clk``
     - output
     - 67
     - 48.2
     - 70.3
     - 86.9
     - 235.9
     - 187.4
     - 197.6
   * - SS
     - pass-through
     - ``clk``
     - input
     - 272
     - 276.5
     - 226.3
     - 264.8
     - 133.5
     - 97.3
     - 131.7
   * - SS
     - pass-through
     - ``clk``
     - output
     - 272
     - 237.2
     - 258.6
     - 271.0
     - 167.9
     - 123.1
     - 130.1
   * - SS
     - reset
     - ``clk``
     - input
     - 1
     - 1182.1
     - -
     - -
     - Inf
     - -
     - -
   * - SS
     - reset
     - ``ring_clk``
     - input
     - 1
     - 4007.4
     - -
     - -
     - Inf
     - -
     - -
   * - SS
     - ring
     - ``ring_clk``
     - input
     - 21
     - 1747.3
     - 1701.7
     - 1739.8
     - 74.0
     - 55.9
     - 74.0
   * - SS
     - ring
     - ``ring_clk``
     - output
     - 17
     - 1925.4
     - 1946.9
     - 1962.8
     - 178.5
     - 133.7
     - 141.2
   * - SS
     - scan
     - ``clk``
     - input
     - 15
     - 446.5
     - 398.5
     - 435.4
     - 61.4
     - 31.8
     - 62.5
   * - SS
     - scan
     - ``clk``
     - output
     - 15
     - 337.8
     - 362.0
     - 376.7
     - 152.9
     - 110.2
     - 116.4
   * - SS
     - scan
     - ``ring_clk``
     - input
     - 1
     - 2542.0
     - 2508.1
     - 2527.9
     - 86.8
     - 71.0
     - 90.8
   * - SS
     - scan
     - ``ring_clk``
     - output
     - 1
     - 2420.8
     - 2445.1
     - 2456.3
     - 230.7
     - 187.5
     - 197.8
   * - SS
     - west
     - ``clk``
     - input
     - 69
     - 300.2
     - 252.3
     - 289.6
     - 129.4
     - 91.5
     - 125.3
   * - SS
     - west
     - ``clk``
     - output
     - 1
     - 146.1
     - 144.5
     - 164.8
     - 391.5
     - 234.2
     - 246.9
   * - FF
     - north
     - ``clk``
     - input
     - 1
     - 237.7
     - 208.2
     - 235.3
     - 67.7
     - 39.5
     - 62.3
   * - FF
     - north
     - ``clk``
     - output
     - 67
     - 237.4
     - 247.1
     - 255.3
     - 121.7
     - 97.0
     - 102.6
   * - FF
     - pass-through
     - ``clk``
     - input
     - 272
     - 405.4
     - 375.4
     - 398.9
     - 52.0
     - 28.3
     - 49.8
   * - FF
     - pass-through
     - ``clk``
     - output
     - 272
     - 395.3
     - 408.3
     - 413.6
     - 75.7
     - 53.7
     - 57.0
   * - FF
     - reset
     - ``clk``
     - input
     - 1
     - 1119.0
     - -
     - -
     - Inf
     - -
     - -
   * - FF
     - reset
     - ``ring_clk``
     - input
     - 1
     - 3965.2
     - -
     - -
     - Inf
     - -
     - -
   * - FF
     - ring
     - ``ring_clk``
     - input
     - 21
     - 2016.0
     - 1990.4
     - 2012.0
     - 30.5
     - 18.5
     - 29.5
   * - FF
     - ring
     - ``ring_clk``
     - output
     - 17
     - 2112.4
     - 2120.2
     - 2127.8
     - 82.3
     - 60.5
     - 64.1
   * - FF
     - scan
     - ``clk``
     - input
     - 15
     - 549.0
     - 519.9
     - 543.1
     - 34.6
     - 11.9
     - 31.8
   * - FF
     - scan
     - ``clk``
     - output
     - 15
     - 507.4
     - 516.3
     - 523.7
     - 67.7
     - 44.0
     - 46.7
   * - FF
     - scan
     - ``ring_clk``
     - input
     - 1
     - 2613.1
     - 2595.8
     - 2607.8
     - 34.6
     - 23.0
     - 35.0
   * - FF
     - scan
     - ``ring_clk``
     - output
     - 1
     - 2547.0
     - 2556.4
     - 2562.3
     - 121.4
     - 99.5
     - 105.2
   * - FF
     - west
     - ``clk``
     - input
     - 69
     - 443.1
     - 414.5
     - 437.3
     - 56.2
     - 30.4
     - 52.9
   * - FF
     - west
     - ``clk``
     - output
     - 1
     - 334.4
     - 332.5
     - 343.8
     - 211.7
     - 114.8
     - 121.3

