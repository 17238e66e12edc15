h11: hand-off views of run p11
==============================

``make handoff-readback HANDOFF_THREADS=4`` built every hand-off view from run p11's final
database (flow at commit ac561de) and read each back once in the tool that uses it: OpenROAD
for the LEF, the GDS and both netlists, OpenSTA for the Liberty models in a small top that
instantiates the block and times its ports. Each Liberty model is written in a session with
only its own corner loaded, and from the constraints without their driving cells. The views
and the read-back took about 20 minutes beside the recorded sign-off and a CI run. The
read-back passed all 65 checks::

    PASS liberty_slow: model slack within 50.0 ps of the block's without derates, worst 42.2 ps at m_axis_sl_tvalid
    PASS liberty_fast: model slack within 50.0 ps of the block's without derates, worst 19.4 ps at scan_out[11]
    PASS handoff-readback

p11's final database misses the slew limit on 4 pins at SS (runs/p11), so these views belong
to a database that is not signed off; see the README.

The rest of this record is ``figures.rst`` as written by ``make handoff-readback``
(scripts/handoff_readback_figures.tcl), with its title lowered one level.

Hand-off figures
----------------

From ``/var/cache/sidelink_release/repo/build/flow/results/asap7/sidelink_detector/base/6_final.odb``, read back from ``/var/cache/sidelink_release/repo/build/handoff/sidelink_detector``.

Views
~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - Size (MB)
     - Build (s)
     - Peak memory (GB)
   * - ``sidelink_detector.gds``
     - 148.14
     - 0
     - 0.0
   * - ``sidelink_detector.lef``
     - 0.12
     - 24
     - 0.8
   * - ``sidelink_detector_slow.lib``
     - 0.60
     - 117
     - 1.7
   * - ``sidelink_detector_fast.lib``
     - 0.60
     - 104
     - 1.7
   * - ``sidelink_detector.v``
     - 18.16
     - 14
     - 0.9
   * - ``sidelink_detector_power.v``
     - 29.37
     - 17
     - 1.0
   * - ``sidelink_detector_slow.spef``
     - 171.90
     - 66
     - 1.1
   * - ``sidelink_detector_fast.spef``
     - 171.90
     - 74
     - 1.1
   * - ``sidelink_detector_func.sdc``
     - 0.34
     - 146
     - 2.7
   * - ``sidelink_detector_shift.sdc``
     - 0.34
     - 131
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
     - 8
     - 0.4
   * - netlist
     - 7
     - 0
     - 6
     - 0.5
   * - netlist_power
     - 7
     - 0
     - 20
     - 1.0
   * - block_slow
     - 8
     - 0
     - 84
     - 1.8
   * - block_fast
     - 8
     - 0
     - 90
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
     - 222.4
     - 264.9
     - 310.9
     - 266.4
   * - SS
     - ``ring_clk``
     - 1078
     - 127.2
     - 132.8
     - 139.3
     - 132.8
   * - FF
     - ``clk``
     - 11859
     - 155.3
     - 179.5
     - 219.0
     - 179.1
   * - FF
     - ``ring_clk``
     - 1078
     - 83.1
     - 88.4
     - 93.6
     - 88.3

Port slack
~~~~~~~~~~

Worst slack of each port group. The model is timed in a top with the budgets counted from the block's port reference. The block figures come from the final database with the hand-off SPEF and SDC, with the constraints' derates and without them. Macros that end or start a port path: 0 at SS, 0 at FF. Against the block without derates, the model's slack is optimistic by up to 22.1 ps at SS, 8.8 ps at FF for input setup and by up to 168.9 ps at SS, 104.4 ps at FF for output hold, and pessimistic by up to 42.2 ps at SS, 19.4 ps at FF for output setup.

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
     - 74.9
     - 16.0
     - 59.9
     - 129.3
     - 92.2
     - 127.6
   * - SS
     - north
     - ``clk``
     - output
     - 67
     - 47.9
     - 71.2
     - 87.8
     - 242.9
     - 195.0
     - 205.6
   * - SS
     - pass-through
     - ``clk``
     - input
     - 272
     - 288.6
     - 237.8
     - 275.8
     - 122.5
     - 85.3
     - 118.9
   * - SS
     - pass-through
     - ``clk``
     - output
     - 272
     - 222.7
     - 244.5
     - 257.6
     - 180.3
     - 136.9
     - 144.5
   * - SS
     - reset
     - ``clk``
     - input
     - 1
     - 1167.1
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
     - 4005.9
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
     - 1741.2
     - 1695.5
     - 1733.8
     - 74.4
     - 56.4
     - 74.5
   * - SS
     - ring
     - ``ring_clk``
     - output
     - 17
     - 1924.8
     - 1946.2
     - 1962.1
     - 179.0
     - 134.2
     - 141.7
   * - SS
     - scan
     - ``clk``
     - input
     - 15
     - 440.2
     - 392.6
     - 428.6
     - 80.2
     - 50.6
     - 82.5
   * - SS
     - scan
     - ``clk``
     - output
     - 15
     - 325.3
     - 351.9
     - 367.1
     - 159.7
     - 116.7
     - 123.3
   * - SS
     - scan
     - ``ring_clk``
     - input
     - 1
     - 2539.3
     - 2505.4
     - 2525.1
     - 89.4
     - 73.8
     - 93.5
   * - SS
     - scan
     - ``ring_clk``
     - output
     - 1
     - 2419.2
     - 2443.4
     - 2454.6
     - 232.3
     - 189.1
     - 199.5
   * - SS
     - west
     - ``clk``
     - input
     - 69
     - 308.3
     - 259.7
     - 296.5
     - 119.4
     - 81.1
     - 114.1
   * - SS
     - west
     - ``clk``
     - output
     - 1
     - 110.4
     - 108.2
     - 130.2
     - 427.6
     - 245.3
     - 258.7
   * - FF
     - north
     - ``clk``
     - input
     - 1
     - 238.5
     - 208.1
     - 235.1
     - 65.8
     - 37.7
     - 60.3
   * - FF
     - north
     - ``clk``
     - output
     - 67
     - 226.5
     - 236.3
     - 245.0
     - 125.0
     - 100.5
     - 106.2
   * - FF
     - pass-through
     - ``clk``
     - input
     - 272
     - 412.0
     - 381.7
     - 404.9
     - 46.6
     - 22.6
     - 43.8
   * - FF
     - pass-through
     - ``clk``
     - output
     - 272
     - 388.6
     - 401.9
     - 407.5
     - 81.0
     - 59.5
     - 63.1
   * - FF
     - reset
     - ``clk``
     - input
     - 1
     - 1111.3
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
     - 3963.9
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
     - 2012.0
     - 1986.3
     - 2008.0
     - 30.7
     - 18.9
     - 29.8
   * - FF
     - ring
     - ``ring_clk``
     - output
     - 17
     - 2111.7
     - 2119.5
     - 2127.1
     - 82.8
     - 60.9
     - 64.5
   * - FF
     - scan
     - ``clk``
     - input
     - 15
     - 552.4
     - 523.1
     - 546.0
     - 37.8
     - 14.5
     - 34.9
   * - FF
     - scan
     - ``clk``
     - output
     - 15
     - 501.9
     - 511.9
     - 519.4
     - 72.8
     - 51.8
     - 55.0
   * - FF
     - scan
     - ``ring_clk``
     - input
     - 1
     - 2611.9
     - 2594.7
     - 2606.6
     - 35.9
     - 24.5
     - 36.5
   * - FF
     - scan
     - ``ring_clk``
     - output
     - 1
     - 2545.2
     - 2554.5
     - 2560.5
     - 123.2
     - 101.2
     - 107.0
   * - FF
     - west
     - ``clk``
     - input
     - 69
     - 447.0
     - 418.2
     - 440.7
     - 50.8
     - 24.8
     - 47.0
   * - FF
     - west
     - ``clk``
     - output
     - 1
     - 313.2
     - 310.9
     - 323.2
     - 231.9
     - 120.7
     - 127.5

