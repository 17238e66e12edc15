h13: hand-off views of run p13, release 1.1
===========================================

``make handoff-readback HANDOFF_THREADS=3`` built every hand-off view from run p13's final
database (release 1.1, commit c432a9f), in the same checkout and build folder as the release
run, and read each back once in the tool that uses it: OpenROAD for the LEF, the GDS and both
netlists, OpenSTA for the Liberty models in a small top that instantiates the block and times
its ports. Each Liberty model is written in a session with only its own corner loaded, and
from the constraints without their driving cells. The views and the read-back took 571 s,
one session at a time, beside the release run's sign-off. The read-back passed all 65
checks::

    PASS liberty_slow: model slack within 50.0 ps of the block's without derates, worst 43.2 ps at m_axis_sl_tvalid
    PASS liberty_fast: model slack within 50.0 ps of the block's without derates, worst 19.9 ps at scan_out[11]
    PASS handoff-readback

These are the views of the signed-off database. The rest of this record is ``figures.rst`` as
written by ``make handoff-readback`` (scripts/handoff_readback_figures.tcl), with its title
lowered one level.

Hand-off figures
----------------

From ``/work/p13/build/flow/results/asap7/sidelink_detector/base/6_final.odb``, read back from ``/work/p13/build/handoff/sidelink_detector``.

Views
~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - Size (MB)
     - Build (s)
     - Peak memory (GB)
   * - ``sidelink_detector.gds``
     - 148.38
     - 0
     - 0.0
   * - ``sidelink_detector.lef``
     - 0.12
     - 8
     - 0.8
   * - ``sidelink_detector_slow.lib``
     - 0.60
     - 65
     - 1.7
   * - ``sidelink_detector_fast.lib``
     - 0.60
     - 62
     - 1.7
   * - ``sidelink_detector.v``
     - 18.16
     - 8
     - 0.9
   * - ``sidelink_detector_power.v``
     - 29.38
     - 10
     - 1.0
   * - ``sidelink_detector_slow.spef``
     - 172.04
     - 36
     - 1.1
   * - ``sidelink_detector_fast.spef``
     - 172.04
     - 39
     - 1.1
   * - ``sidelink_detector_func.sdc``
     - 0.34
     - 98
     - 2.7
   * - ``sidelink_detector_shift.sdc``
     - 0.34
     - 98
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
     - 7
     - 0.4
   * - netlist
     - 7
     - 0
     - 4
     - 0.5
   * - netlist_power
     - 7
     - 0
     - 14
     - 1.0
   * - block_slow
     - 8
     - 0
     - 63
     - 1.8
   * - block_fast
     - 8
     - 0
     - 58
     - 1.8
   * - liberty_slow
     - 9
     - 0
     - 0
     - 0.0
   * - liberty_fast
     - 9
     - 0
     - 0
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
     - 227.5
     - 266.5
     - 310.5
     - 268.5
   * - SS
     - ``ring_clk``
     - 1078
     - 126.0
     - 132.9
     - 142.4
     - 132.9
   * - FF
     - ``clk``
     - 11859
     - 159.5
     - 180.9
     - 217.9
     - 180.8
   * - FF
     - ``ring_clk``
     - 1078
     - 83.0
     - 88.5
     - 96.4
     - 88.4

Port slack
~~~~~~~~~~

Worst slack of each port group. The model is timed in a top with the budgets counted from the block's port reference. The block figures come from the final database with the hand-off SPEF and SDC, with the constraints' derates and without them. Macros that end or start a port path: 0 at SS, 0 at FF. Against the block without derates, the model's slack is optimistic by up to 22.6 ps at SS, 9.1 ps at FF for input setup and by up to 145.8 ps at SS, 93.7 ps at FF for output hold, and pessimistic by up to 43.2 ps at SS, 19.9 ps at FF for output setup.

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
     - 73.3
     - 14.3
     - 57.6
     - 137.2
     - 98.1
     - 133.5
   * - SS
     - north
     - ``clk``
     - output
     - 67
     - 39.3
     - 64.8
     - 81.7
     - 244.2
     - 195.1
     - 205.8
   * - SS
     - pass-through
     - ``clk``
     - input
     - 272
     - 298.3
     - 246.6
     - 283.7
     - 120.9
     - 83.5
     - 117.7
   * - SS
     - pass-through
     - ``clk``
     - output
     - 272
     - 200.5
     - 222.4
     - 236.6
     - 175.2
     - 132.1
     - 139.5
   * - SS
     - reset
     - ``clk``
     - input
     - 1
     - 1166.3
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
     - 4005.6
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
     - 1735.0
     - 1689.0
     - 1727.6
     - 77.2
     - 59.5
     - 77.4
   * - SS
     - ring
     - ``ring_clk``
     - output
     - 17
     - 1930.2
     - 1951.8
     - 1967.4
     - 178.7
     - 133.9
     - 141.4
   * - SS
     - scan
     - ``clk``
     - input
     - 15
     - 419.0
     - 369.1
     - 406.1
     - 85.5
     - 48.0
     - 79.1
   * - SS
     - scan
     - ``clk``
     - output
     - 15
     - 320.8
     - 346.4
     - 361.8
     - 155.1
     - 115.1
     - 121.6
   * - SS
     - scan
     - ``ring_clk``
     - input
     - 1
     - 2540.6
     - 2507.1
     - 2526.8
     - 88.0
     - 72.3
     - 92.0
   * - SS
     - scan
     - ``ring_clk``
     - output
     - 1
     - 2429.0
     - 2453.5
     - 2464.3
     - 224.2
     - 181.3
     - 191.2
   * - SS
     - west
     - ``clk``
     - input
     - 69
     - 306.6
     - 256.6
     - 294.4
     - 108.2
     - 69.2
     - 101.9
   * - SS
     - west
     - ``clk``
     - output
     - 1
     - 127.7
     - 126.9
     - 148.0
     - 408.0
     - 248.7
     - 262.2
   * - FF
     - north
     - ``clk``
     - input
     - 1
     - 234.5
     - 204.1
     - 231.2
     - 72.0
     - 42.7
     - 65.3
   * - FF
     - north
     - ``clk``
     - output
     - 67
     - 220.5
     - 230.6
     - 239.7
     - 123.7
     - 100.0
     - 105.7
   * - FF
     - pass-through
     - ``clk``
     - input
     - 272
     - 412.9
     - 382.2
     - 405.0
     - 44.7
     - 20.1
     - 41.6
   * - FF
     - pass-through
     - ``clk``
     - output
     - 272
     - 386.1
     - 399.9
     - 405.6
     - 78.0
     - 57.1
     - 60.6
   * - FF
     - reset
     - ``clk``
     - input
     - 1
     - 1111.2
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
     - 3963.4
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
     - 2007.8
     - 1981.9
     - 2003.8
     - 31.4
     - 19.6
     - 30.6
   * - FF
     - ring
     - ``ring_clk``
     - output
     - 17
     - 2115.7
     - 2123.6
     - 2131.1
     - 82.9
     - 61.0
     - 64.6
   * - FF
     - scan
     - ``clk``
     - input
     - 15
     - 534.2
     - 503.7
     - 527.2
     - 33.3
     - 6.7
     - 28.9
   * - FF
     - scan
     - ``clk``
     - output
     - 15
     - 492.9
     - 502.3
     - 510.3
     - 68.8
     - 49.0
     - 52.0
   * - FF
     - scan
     - ``ring_clk``
     - input
     - 1
     - 2612.9
     - 2595.7
     - 2607.7
     - 34.5
     - 23.2
     - 35.2
   * - FF
     - scan
     - ``ring_clk``
     - output
     - 1
     - 2552.7
     - 2562.4
     - 2568.0
     - 115.9
     - 94.2
     - 99.6
   * - FF
     - west
     - ``clk``
     - input
     - 69
     - 439.9
     - 409.9
     - 433.0
     - 46.5
     - 20.0
     - 42.1
   * - FF
     - west
     - ``clk``
     - output
     - 1
     - 319.6
     - 317.9
     - 329.9
     - 224.4
     - 123.7
     - 130.7
