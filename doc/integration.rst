Integration notes
=================

The sidelink detector is one flat block of 233.280 x 145.800 um with its own power grid up to
M9. Signals use M2 to M7, and M8 and M9 carry only the supplies. The modem has one instance of
it. The ports, registers and reset rules are defined in the interface document, and the
floorplan, clocking and budgets in the specification. This page adds what you need to place,
connect, time and test the block in the chip.

Figures marked p6 come from the final database of run p6 (the runs index), which is not signed
off. Its setup slack, slew, port-register skew and IR drop miss their limits, as the README
lists. The hand-off read-back writes every such table again from the database that it reads,
so that they can be replaced from the release run (see Read-back).

Hand-off views
--------------

``make handoff`` builds the views from the flow's final database into ``build/handoff``.
``HANDOFF_SOURCE`` names another folder that holds ``6_final.odb`` and ``6_final.gds``, and
``HANDOFF_OUT`` another output folder.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Use
   * - ``sidelink_detector.gds``
     - layout, as streamed by the flow's final stage, which must be newer than the database
     - chip assembly, DRC and LVS
   * - ``sidelink_detector.lef``
     - abstract: signal pins, obstructions on M1 to M7, supply pins on M8 and M9
     - chip floorplan, grid and routing
   * - ``sidelink_detector_slow.lib``, ``sidelink_detector_fast.lib``
     - timing models of the functional mode at SS (0.63 V, 100 C) and FF
     - chip timing with the block as a cell
   * - ``sidelink_detector.v``
     - netlist without supply pins and without cells that have no function
     - chip netlist, simulation, equivalence
   * - ``sidelink_detector_power.v``
     - netlist with supply pins and every cell (fill, taps, decoupling)
     - LVS, power analysis
   * - ``sidelink_detector_slow.spef``, ``sidelink_detector_fast.spef``
     - extracted parasitics of the routed block
     - flat chip timing
   * - ``sidelink_detector_func.sdc``, ``sidelink_detector_shift.sdc``
     - the block's constraints of each mode, written out on the final netlist
     - flat chip timing

Each timing model is written in an OpenROAD session that loads its own corner only. With both
corners loaded, the fast model came out with the slow corner's delays, which hides hold misses
at FF. The kit's extraction rules hold a single RC model, so both SPEF files carry the same
values. The SRAM macros' timing views have no supply pins, so a tool that links
``sidelink_detector_power.v`` on them loses the macros' VDD and VSS connections. Link it on the
abstracts, as the read-back does. Every session that reads the routed database can be given a
command prefix in ``HANDOFF_LOCK``, for example ``flock`` on a lock file, so that a shared
machine runs them one at a time.

Use the models as follows:

- They carry no OCV derate. The block's own constraints derate cells and nets by 5% and the
  SRAM macros by 10%, so apply the chip's derate to the model's arcs.
- Time them with propagated clocks. With an ideal clock, OpenSTA takes the model's clock tree
  delay out of its setup, hold and output arcs, which moves every port's slack by 230 to
  436 ps at SS (p6).
- Use their clock-to-output arcs for setup only. OpenSTA keeps only the latest output path in
  them, so a neighbour's hold check on a block output is optimistic by the spread between the
  earliest and the latest path (see Port budgets). Check hold at the neighbours with the
  netlist, the SPEF and the SDC.
- They cover the functional mode only. ``scan_en`` and ``test_mode`` are held constant in
  every mode and have no arc, and the resets have only the 1 ns bound of their release, as a
  setup arc. Time scan shift with the netlist, the SPEF and ``sidelink_detector_shift.sdc``.
- The clock and data pins have no driving cell in the model, so its arcs start from an ideal
  edge at the pin. Your driver's delay into the pin's capacitance comes on top. The input
  setup arcs are single values, so they also miss the slower first stage behind a real
  driver, and read up to 30.5 ps optimistic at SS (p6) behind a ``BUFx2_ASAP7_75t_R``.

Read-back
~~~~~~~~~

``make handoff-readback`` builds the views if needed, reads each one back in the tool that uses
it, and ends with one PASS or FAIL line per check and a verdict. ``HANDOFF_READBACK_VIEWS``
points it at another folder of views. A check that cannot run fails.

.. list-table::
   :header-rows: 1

   * - Step
     - Tool
     - Checks
   * - ``lef``
     - OpenROAD
     - The abstract reads as a ``BLOCK`` macro. Every signal pin is on its edge (west:
       ``s_axis_re_*`` and ``pst_in_data``, east: ``pst_out_data``, north: ``m_axis_sl_*``,
       south: the rest) and on that edge's layer (M4 on west and east, M5 on north and south).
       Each pass-through bit leaves at the height at which it enters. VDD and VSS have shapes on
       M8 and M9. Obstructions cover the outline on M1 to M7, and M8 and M9 have none.
   * - ``gds``
     - KLayout
     - One top cell, the abstract's outline, a label for every abstract pin, as many placed
       cells of each master as the netlist with supply pins has instances, and no empty cell
       but the SRAM macros.
   * - ``netlist``, ``netlist_power``
     - OpenROAD
     - The netlist links on the kit's and the macros' abstracts with every instance, its ports
       are the abstract's pins, and it holds the ten macros. The plain netlist has no cell
       without a function, and in the other every supply pin is on VDD or VSS.
   * - ``block_slow``, ``block_fast``
     - OpenROAD, final database
     - The SPEF annotates every driver that has a load. The functional SDC reads, gives both
       clocks and constrains every port that has a budget. The step measures the clocks'
       insertion delay and port reference, and reports the worst path of each port group.
   * - ``liberty_slow``, ``liberty_fast``
     - OpenSTA
     - The model reads and links in a small top, which drives its inputs with the block's
       driving cell. Every port with an arc is timed through it, with the budgets counted from
       the block's port reference, and its slack is within 50 ps of the block's on the final
       database without derates (the outputs' hold slack is left out). A model of the other
       corner is off by 200 ps or more.

Each check was seen to fail once on a damaged copy of its view, read with
``HANDOFF_READBACK_VIEWS``:

.. list-table::
   :header-rows: 1

   * - Step
     - Damaged copy
   * - ``lef``
     - class ``CORE``, ``s_axis_re_tvalid`` moved 0.5 um off the edge, ``m_axis_sl_tlast`` on
       M6, ``pst_out_data[5]`` one track up, VDD without its M8 straps, the M7 obstruction
       moved to M8; an abstract cut short; no abstract
   * - ``gds``
     - a second top cell, label ``rst_n`` renamed, one filler cell fewer, an empty cell
       placed, and beside it an abstract 1 um narrower; a GDS cut short; no GDS; no abstract
   * - ``netlist``, ``netlist_power``
     - no ``test_mode`` port, one path macro fewer and one filler more; an unknown cell; one
       instance written twice; one open VDD pin
   * - ``block_slow``
     - a SPEF without one net, and an SDC without ``ring_clk`` that ends in a broken command
   * - ``liberty_slow``, ``liberty_fast``
     - the slow model under the fast model's name; one input without arcs; another library
       name; a pin name that is no Verilog name; block figures without one port, without the
       clock lines, or without the driving cell

The read-back writes ``readback/figures.rst`` beside the views, with the tables of this page
that come from a run: views, pins, clock insertion delay and port slack. The worst path of each
port group is in ``readback/block_slow.rpt`` and ``readback/block_fast.rpt``, and every pin's
place in ``readback/pins.txt``. After the release run, run both targets on its database and
replace the p6 tables below with those of ``figures.rst``.

The views of p6, built with four threads, one session at a time, took these sessions:

.. list-table::
   :header-rows: 1

   * - View
     - Size (MB)
     - Session (s)
     - Peak memory (GB)
   * - ``sidelink_detector.gds``
     - 165.5
     - copied
     - none
   * - ``sidelink_detector.lef``
     - 0.12
     - 20
     - 0.9
   * - ``sidelink_detector_slow.lib``
     - 0.60
     - 136
     - 1.8
   * - ``sidelink_detector_fast.lib``
     - 0.60
     - 143
     - 1.8
   * - ``sidelink_detector.v``
     - 19.6
     - 26
     - 1.0
   * - ``sidelink_detector_power.v``
     - 31.3
     - 26
     - 1.1
   * - ``sidelink_detector_slow.spef``
     - 198.5
     - 106
     - 1.2
   * - ``sidelink_detector_fast.spef``
     - 198.5
     - 126
     - 1.2
   * - ``sidelink_detector_func.sdc``
     - 0.36
     - 320
     - 3.0
   * - ``sidelink_detector_shift.sdc``
     - 0.36
     - 182
     - 2.5

The read-back of p6 passed all 65 checks in about four minutes of sessions, most of it in the
two block steps (106 s and 105 s, 2.0 GB each).

Pins
----

All 758 signal pins sit on the die edge. West and east pins are on M4 and north and south pins on
M5, each 0.024 um wide. Bit k of ``pst_in_data`` and ``pst_out_data`` share one M4 track height,
so the chip's bus runs straight through. The positions below run along the edge, from the south
end of the west and east edges and from the west end of the north and south edges. An order of
"rising" means that the position rises with the bit number, and "mixed" that the pin placer
chose the order within the group's span. ``pins.txt`` of the read-back lists every pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Edge
     - Layer
     - Position (um, p6)
     - Order
   * - ``s_axis_re_tdata``
     - 64
     - west
     - M4
     - 120.972 to 138.444
     - mixed
   * - ``s_axis_re_tuser``
     - 3
     - west
     - M4
     - 89.580 to 94.188
     - falling
   * - ``s_axis_re_tlast``, ``s_axis_re_tvalid``, ``s_axis_re_tready``
     - 1 each
     - west
     - M4
     - 94.764, 95.148, 95.436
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
   * - ``m_axis_sl_tdata``
     - 64
     - north
     - M5
     - 163.308 to 169.740
     - mixed
   * - ``m_axis_sl_tlast``, ``m_axis_sl_tready``, ``m_axis_sl_tuser``, ``m_axis_sl_tvalid``
     - 1 each
     - north
     - M5
     - 169.356, 169.452, 169.548, 169.644
     - single
   * - ``ring_clk``, ``ring_rst_n``, ``ring_out_strobe``
     - 1 each
     - south
     - M5
     - 77.868, 77.964, 78.060
     - single
   * - ``ring_out_data``
     - 16
     - south
     - M5
     - 78.156 to 79.596
     - mixed
   * - ``ring_node_id``
     - 4
     - south
     - M5
     - 79.692 to 79.980
     - falling
   * - ``ring_in_strobe``
     - 1
     - south
     - M5
     - 80.076
     - single
   * - ``ring_in_data``
     - 16
     - south
     - M5
     - 80.172 to 81.612
     - mixed
   * - ``scan_in``, ``scan_out``
     - 16 each
     - south
     - M5
     - 81.708 to 221.484
     - mixed
   * - ``scan_en``
     - 1
     - south
     - M5
     - 82.956
     - single
   * - ``clk``, ``rst_n``
     - 1 each
     - south
     - M5
     - 116.652, 117.612
     - single
   * - ``test_mode``
     - 1
     - south
     - M5
     - 221.580
     - single

The supply pins are VDD and VSS, each with its vertical M9 straps and horizontal M8 straps as
shapes. In p6 the straps are 1.6 um wide and run across the core in VSS and VDD pairs, 2.4 um
from centre to centre, with a pair every 10.8 um on each layer. That leaves 0.8 um inside a
pair and 7.6 um between pairs.

Clocks and resets
-----------------

Connect ``clk`` to the modem's 1.0 GHz core clock and ``ring_clk`` to the register ring's
250 MHz clock. The two are treated as asynchronous inside the block, and every crossing
between them is bounded by 1.0 ns, so no chip-level constraint between them is needed beyond
declaring them asynchronous. ``rst_n`` and ``ring_rst_n`` may be asserted at any time. Each is
released through a synchronizer inside the block, so you can drive them from any reset
controller without synchronizing them first.

The clock pins sit on the south edge, ``clk`` at its middle (x = 116.652 um) and ``ring_clk``
under the store field (x = 77.868 um). They load your tree with 16.6 fF (``clk``) and
13.8 fF (``ring_clk``) at SS. The block's insertion delay from an ideal edge at the pin, over
every register:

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
     - 11,755
     - 234.6
     - 290.7
     - 386.8
     - 293.6
   * - SS
     - ``ring_clk``
     - 1,078
     - 129.6
     - 145.9
     - 163.5
     - 145.9
   * - FF
     - ``clk``
     - 11,755
     - 159.7
     - 196.0
     - 285.1
     - 193.8
   * - FF
     - ``ring_clk``
     - 1,078
     - 93.3
     - 100.9
     - 115.0
     - 101.0

These are p6 figures from the read-back, each register's latency taken midway between its early
and late arrival. The ten SRAM macros' clock pins are left out. The block's constraints drive
every input, the clock pins included, with a ``BUFx2_ASAP7_75t_R``, and with that driver the
mean at SS reads 359.4 ps on ``clk`` and 208.1 ps on ``ring_clk``, as in sign-off's clock
check. A driver that weak spends about 65 ps on the pin's load, so drive the clock pins
strongly. The timing models carry the insertion delay as their ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs (230 to 396 ps on a rising ``clk`` at SS).

The port reference is the register that the constraints time the ports from, the one nearest
the mean at both corners: ``decoder/llr/path[3].node_difference_select[4]$_DFF_P_`` on ``clk``
and ``ring/registers/frozen_word[18][4]$_SDFFCE_PN0P_`` on ``ring_clk`` in p6. Balance your
tree so that the neighbours' registers on each port see their clock edge when the block's port
reference does, which means that each clock must reach the block's pin about one port
reference latency before it reaches those registers.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Delay outside the block
     - Inside the block
     - Reference
   * - west
     - ``s_axis_re_*``
     - 400 ps in and out
     - 570 ps
     - ``clk``
   * - west and east
     - ``pst_in_data``, ``pst_out_data``
     - 450 ps in and out
     - 520 ps
     - ``clk``
   * - north
     - ``m_axis_sl_*``
     - 550 ps in and out
     - 420 ps
     - ``clk``
   * - south
     - ``ring_*``
     - 1.6 ns in and out
     - 2.28 ns
     - ``ring_clk``
   * - south
     - ``scan_*``, ``test_mode``
     - 30% of the period in and out
     - 70% of the period, less the uncertainty
     - ``clk`` (``scan_*[15]``: ``ring_clk``)

Each budget counts from the port reference's clock edge. An input may change no sooner than
that edge (a minimum delay of 0) and must be valid no later than the budget after it. The
block makes each output valid no later than the cycle less the budget and the setup
uncertainty (30 ps on ``clk``, 120 ps on ``ring_clk``) after that edge, and changes it no
sooner than the edge. The budgets assume of each neighbour that:

- its registers on the port are clocked at the block's port reference edge, as above,
- its launch, logic and wire up to the block's pin fit in the budget, with the front end's
  output stage on the west, the demapper and the LDPC decoder on the two pass-through edges,
  the MAC across the die on the north and the ring neighbours on the south,
- its registers need no more hold time than the block's outputs give them after the edge,
  which the hold slack below shows,
- it drives each input like a ``BUFx2_ASAP7_75t_R`` and loads each output with 10 fF.

The block's port registers are not all at the reference. In p6 they lie up to 97.3 ps from the
mean at SS (sign-off's clock check, 50 ps allowed), so the slack below, not the budget alone,
says how much of each budget holds.

When you time the block through its model against the clock at its pin, add the port
reference latency to every input delay and take it from every output delay, as the read-back
does in its top. Its worst slack of each port group, beside the block's own from
the final database with the hand-off SPEF and SDC:

.. list-table::
   :header-rows: 1

   * - Group
     - Direction
     - Ports
     - SS setup, block (ps)
     - SS setup, model (ps)
     - FF hold, block (ps)
     - FF hold, model (ps)
   * - west
     - in
     - 69
     - 164.8
     - 238.2
     - 34.1
     - 60.3
   * - west
     - out
     - 1
     - 109.3
     - 110.3
     - 129.6
     - 218.6
   * - pass-through
     - in
     - 272
     - 129.7
     - 193.5
     - 36.4
     - 61.8
   * - pass-through
     - out
     - 272
     - 58.3
     - 39.8
     - 69.8
     - 91.4
   * - north
     - in
     - 1
     - -0.1
     - 58.9
     - 29.9
     - 54.9
   * - north
     - out
     - 67
     - 111.1
     - 87.4
     - 43.9
     - 65.1
   * - ring
     - in
     - 21
     - 1,695.6
     - 1,749.4
     - 18.8
     - 32.2
   * - ring
     - out
     - 17
     - 1,895.3
     - 1,874.3
     - 102.8
     - 128.0
   * - scan (``clk``)
     - in
     - 15
     - 325.6
     - 384.4
     - 27.2
     - 52.6
   * - scan (``clk``)
     - out
     - 15
     - 351.2
     - 324.9
     - 66.3
     - 92.1
   * - scan (``ring_clk``)
     - in
     - 1
     - 2,490.2
     - 2,518.2
     - 29.5
     - 43.6
   * - scan (``ring_clk``)
     - out
     - 1
     - 2,330.7
     - 2,347.3
     - 147.2
     - 165.1

The block figures carry the constraints' 5% derate, and the model has none. Against the block
without derates (in ``figures.rst``, with SS hold and FF setup as well), the model reads input
setup up to 30.5 ps better at SS (9.8 ps at FF), because its setup arcs assume an ideal edge at
the pin and miss the slower first stage behind a real driver. It reads output setup up to
43.6 ps worse at SS (19.8 ps at FF), so its clock-to-output arcs err on the safe side for setup,
and output hold up to 155.1 ps better at SS (81.7 ps at FF), because it keeps the latest output
path only. The north input ``m_axis_sl_tready`` has no setup margin left at SS (-0.1 ps) with
the derate, and every other port meets its budget in p6.

The resets are left out of the comparison, because the block bounds them from the pin with the
clock latency ignored, which a setup arc cannot state.

PSSCH pass-through
------------------

``pst_out_data`` equals ``pst_in_data`` of exactly two ``clk`` cycles earlier. The two flop
stages have no reset and no enable, so the bus passes through either reset unchanged and needs
no bring-up. The first stage is fenced within 10 um of the west edge and the second within
10 um of the east edge, and the wire of about 230 um between them takes a whole cycle. A
word that the demapper launches at edge n is taken by the first stage at edge n + 1 and by the
second at edge n + 2, and the LDPC decoder takes it at edge n + 3. Each side gets the 450 ps
budget above.

Reset order and first transfers
-------------------------------

The two resets are independent, and neither needs the other to be released first. To bring
the block up:

#. Release ``ring_rst_n`` and ``rst_n``, in either order.
#. Send one word with ``s_axis_re_tlast`` high. After every core reset, the power-up reset
   included, the RE input takes and drops everything up to and including the next such word,
   so a partly received slot is never processed. It takes these words before a commit too.
#. Write the configuration registers over the ring, then ``COMMIT``. The commit is applied as
   soon as the core is idle, so it does not wait for a slot.
#. Send slots. Between slots ``s_axis_re_tready`` is low until a commit has been applied since
   the core reset, and in the cycle in which a commit is applied.

If the front end did not see a core reset of the block, it must send the word with
``s_axis_re_tlast`` high itself or restart its slot with the block. A ring reset alone leaves
the core's configuration and work as they are, and a core reset alone leaves the ring and its
registers as they are.

Let E1 be the first rising edge of the reset's clock after the reset pin rises, and E2 and E3
the two edges after it. With ``test_mode`` high the synchronizers are bypassed, and each port
accepts two edges earlier:

.. list-table::
   :header-rows: 1

   * - Reset
     - Port
     - First accepting edge
     - With ``test_mode`` high
   * - ``rst_n``
     - ``s_axis_re_tready``
     - rises after E2, a word is taken (and dropped in the flush) at E3
     - rises with ``rst_n``, a word is taken at E1
   * - ``rst_n``
     - ``m_axis_sl_tvalid``
     - low until a record is ready, which needs a commit and a slot
     - the same
   * - ``ring_rst_n``
     - ``ring_in_data``
     - a header at E3, with ``ring_in_strobe`` low at E2
     - a header at E1, with the strobe low at the edge before
   * - either
     - ``pst_in_data``
     - every edge, in and out of reset
     - the same

``s_axis_re_tready``, ``m_axis_sl_tvalid`` and ``ring_out_strobe`` fall in the cycle in which
their domain's reset pin falls, without a clock edge.

Register ring
-------------

The block is one node of the daisy-chained register ring. Tie ``ring_node_id`` to the node
number that the ring master uses for it. Every ring word leaves on ``ring_out_data`` exactly
two ``ring_clk`` cycles after it arrived on ``ring_in_data``, with its strobe, whether it is
addressed to the block or not.

A frame is two words on consecutive ``ring_clk`` cycles with the strobe high, a header and a
data word. The header holds the kind in bits 15 and 14 (0 write, 1 read, 2 response, 3 error
response), the node number in bits 13 to 10 and the register address in bits 9 to 0. Frames
may follow each other without a gap, and after the strobe has been low the next word with the
strobe high is a header. After a ring reset the node takes and forwards nothing until it has
sampled the strobe low, so a frame cut by the reset is dropped whole. A node upstream that
sends frames without a gap must therefore leave one idle cycle after it resets this block.
The register map and the access rules are in the interface document.

Test
----

In scan shift, hold ``scan_en`` and ``test_mode`` high and clock both clock pins at 100 MHz.
``test_mode`` also bypasses the two reset synchronizers, so hold ``rst_n`` and ``ring_rst_n``
high while you shift, as the shift simulation of the final netlist does. Chains 0 to 14 shift
on ``clk`` and chain 15 on ``ring_clk``, so no chain crosses a clock domain. Each chain runs
from ``scan_in[n]`` to ``scan_out[n]``, with these lengths in p6 (``make scan-shift``, 12,829
scan flops):

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Output
   * - 0, 2, 4, 6, 8, 10, 12
     - ``clk``
     - 783
     - inverted
   * - 1, 3, 5, 7, 9, 11, 13, 14
     - ``clk``
     - 784
     - not inverted
   * - 15
     - ``ring_clk``
     - 1,076
     - not inverted

Every scan flop is an ``SDFHx*`` cell, whose output is inverted, so a chain of odd length
shifts out the complement of what it took in. The lengths and polarities change with every
layout, so take them from the release run. Shift for the longest chain, 1,076 cycles of
``ring_clk``, with every shorter chain padded at its input. The two reset synchronizers' flops
are the only unscanned flops. In functional mode, tie ``scan_en`` and ``test_mode`` low.

Power
-----

VDD and VSS enter only through the M9 straps, which the M8 straps, the M7 to M5 straps and the
M1 and M2 followpin rails below them distribute. p6 has M8 and M9 straps of 1.6 um at a 10.8 um
pitch per rail. The grid script now committed widens them to 1.9 um at a 6.0 um pitch, which
has not been through a run. Take the strap positions from the release run's abstract.

The block's drop analysis feeds each rail at bumps on its own 50 um grid, with a 16 um pad over
the M9 mesh. Each pad takes every M9 strap of its rail that it covers, at points 2 um apart
along the strap (``signoff/power_sources.toml``, generated from the final database by
``make power-sources``). In p6 that gives these bump centres:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Centres x (um)
     - Centres y (um)
   * - VDD
     - 15
     - 12.5, 62.5, 112.5, 162.5, 212.5
     - 12.5, 62.5, 112.5
   * - VSS
     - 12
     - 37.5, 87.5, 137.5, 187.5
     - 37.5, 87.5, 137.5

Place the chip's bumps over the block at these points, or tell the block team where they go, so
that the analysis can be run again. The block's static drop is measured from the feed points to
every cell, so the chip's own drop from its supply to the feed points adds to it. The
specification gives the block 2% per rail, which leaves the rest of the chip's drop budget to
the chip.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop in the block
     - Share
     - Where
   * - VDD
     - 2.18% (p6 sign-off)
     - 2%
     - the two east path macros
   * - VSS
     - 3.68% (p6 sign-off)
     - 2%
     - the east edge's output buffers near y = 65 um, 45 um from the nearest VSS bump column

Both figures are at 96 mW at TT on the testbench's workload, 66 mW of it in the macros. That
is more than the SRAM power that the requirements give for the analysis (4 mW for each
``fakeram_256x64``, 2 mW for each ``fakeregfile_128x64`` and 1.5 mW for each
``fakeregfile_64x64``, 26 mW in all). The p6 block takes more than its share. The committed
grid read 1.12% and 1.52% on p6's database with the same power and feed points, but has not
been through a run.

Routing over the block
----------------------

The abstract obstructs M1 to M7 over the whole outline, so the chip routes nothing there. M8
and M9 hold the block's supply straps and are open between them in the abstract, so that your
grid tool can join the straps. Continue the chip's M8 and M9 mesh on the block's strap
positions. The requirements give M8 and M9 to power, and the drop analysis assumes bumps
over the block at the feed points above, so route chip signals round the block. A wire that
must cross it can use the 7.6 um gaps between strap pairs (p6), clear of the 16 um pad
footprints.

Estimates
---------

The kit ships a typical timing view of each SRAM macro only, and no layout. These figures rest
on that view and are estimates:

- every timing figure on a path that starts or ends at a macro, at every corner, although the
  constraints derate the macros by 10% to cover it,
- the block's power, 66.0 mW of the 96.0 mW at TT being in the macros, and with it the static
  drop above,
- the macros' clock pin latencies in the clock checks.

No port path starts or ends at a macro (the read-back counts them), so the timing models'
arcs and the port slack above do not rest on the macro views. The ten macros are empty cells
in the GDS, so merge the SRAM vendor's layout before DRC and LVS at the chip level. The block's
own DRC and LVS treat them as black boxes.
