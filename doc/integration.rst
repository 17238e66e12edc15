Integration notes
=================

The sidelink detector is one flat block of 233.280 x 145.800 um with its own power grid up to
M9. Signals use M2 to M7, and M8 and M9 carry only the supplies. The modem has one instance of
it. The ports, registers and reset rules are defined in the interface document, and the
floorplan, clocking and budgets in the specification. This page adds what you need to place,
connect, time and test the block in the chip.

Figures marked p15 come from the final database of run p15, which is release 1.2 and passes
the sign-off, and those marked h15 from the hand-off views built from that database and read
back (both in the runs index). The read-back writes the tables that change with every layout
(view sizes, pin positions, clock insertion delay and port slack) from the database that it
reads, and the hand-off record of a run holds them in full (see Read-back).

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
  delay out of its setup, hold and output arcs, which moves every port's slack by the
  insertion delay, 243 to 323 ps on ``clk`` at SS (h15).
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
  driver, and read up to 22.1 ps optimistic at SS (h15) behind a ``BUFx2_ASAP7_75t_R``.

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
that change with every layout: view sizes and build times, read-back steps, pin positions,
clock insertion delay and port slack. The worst path of each port group is in
``readback/block_slow.rpt`` and ``readback/block_fast.rpt``, and every pin's place in
``readback/pins.txt``. The hand-off record of each run in the runs index is that
``figures.rst`` as written. For h15 the views and the read-back took 724 s at three threads,
one session at a time, each under 3 GB, and the read-back passed all 65 checks.

Pins
----

All 758 signal pins sit on the die edge. West and east pins are on M4 and north and south pins on
M5, each 0.024 um wide. Bit k of ``pst_in_data`` and ``pst_out_data`` share one M4 track height,
so the chip's bus runs straight through. The pin placer chooses the positions within each
edge's span and the order within some groups, so take each pin's position from the
read-back's ``pins.txt`` or the Pins table of the hand-off record of the run that you
integrate.

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Edge
     - Layer
   * - ``s_axis_re_tdata``, ``s_axis_re_tuser``, ``s_axis_re_tlast``, ``s_axis_re_tvalid``,
       ``s_axis_re_tready``
     - 64, 3, 1, 1, 1
     - west
     - M4
   * - ``pst_in_data``
     - 272
     - west
     - M4
   * - ``pst_out_data``
     - 272
     - east
     - M4
   * - ``m_axis_sl_tdata``, ``m_axis_sl_tlast``, ``m_axis_sl_tready``, ``m_axis_sl_tuser``,
       ``m_axis_sl_tvalid``
     - 64, 1, 1, 1, 1
     - north
     - M5
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_data``, ``ring_in_strobe``, ``ring_out_data``,
       ``ring_out_strobe``, ``ring_node_id``
     - 1, 1, 16, 1, 16, 1, 4
     - south
     - M5
   * - ``clk``, ``rst_n``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 1, 1, 16, 16, 1, 1
     - south
     - M5

The supply pins are VDD and VSS, each with its vertical M9 straps and horizontal M8 straps as
shapes. The straps are 1.9 um wide and run across the core in VDD and VSS pairs, 3.0 um from
centre to centre, with a pair every 6.0 um on each layer (flow/scripts/pdn.tcl). That leaves
1.1 um inside a pair and 1.1 um between pairs.

Clocks and resets
-----------------

Connect ``clk`` to the modem's 1.0 GHz core clock and ``ring_clk`` to the register ring's
250 MHz clock. The two are treated as asynchronous inside the block, and every crossing
between them is bounded by 1.0 ns, so no chip-level constraint between them is needed beyond
declaring them asynchronous. ``rst_n`` and ``ring_rst_n`` may be asserted at any time. Each is
released through a synchronizer inside the block, so you can drive them from any reset
controller without synchronizing them first.

The clock pins sit on the south edge, ``clk`` near its middle (x = 116.652 um in h15) and
``ring_clk`` under the store field (x = 11.820 um in h15). They load your tree with 13.3 fF
(``clk``) and 17.3 fF (``ring_clk``) at SS (h15, the timing models' pin capacitance). The
block's insertion delay from an ideal edge at the pin, over every register:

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
     - 12,162
     - 242.5
     - 267.3
     - 322.9
     - 269.1
   * - SS
     - ``ring_clk``
     - 1,112
     - 134.7
     - 161.3
     - 184.9
     - 161.4
   * - FF
     - ``clk``
     - 12,162
     - 161.5
     - 181.8
     - 231.8
     - 181.6
   * - FF
     - ``ring_clk``
     - 1,112
     - 98.7
     - 113.6
     - 133.9
     - 113.4

These are h15 figures from the read-back, each register's latency taken midway between its early
and late arrival. The ten SRAM macros' clock pins are left out. The block's constraints drive
every input, the clock pins included, with a ``BUFx2_ASAP7_75t_R``, and with that driver the
port registers' mean at SS reads 322.3 ps on ``clk`` and 232.7 ps on ``ring_clk`` in
sign-off's clock check (p15). A driver that weak spends tens of picoseconds on the pin's load,
so drive the clock pins strongly. The timing models carry the insertion delay as their
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (236 to 332 ps on a rising ``clk``
at SS in h15).

The port reference is the register that the constraints time the ports from, the one nearest the
mean at both corners: ``g_lane[0].lane/buffer[2][9]$_DFFE_PP_`` on ``clk`` and
``ring/registers/sci_threshold_low[14]$_SDFFE_PN0P_`` on ``ring_clk`` in h15. These are the
registers that the hand-off SDC names. The sign-off loads one corner at a time and takes the
register nearest that corner's mean, so its reference at SS is another register of about the
same latency (``configuration/core_config_out[685]`` and ``ring/registers/resource_prb[2][3]``
in p15). Balance your tree so that the
neighbours' registers on each port see their clock edge when the block's port reference does,
which means that each clock must reach the block's pin about one port reference latency before
it reaches those registers.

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

The block's port registers are not all at the reference. In p15 they lie up to 33.5 ps from the
mean at SS (sign-off's clock check, 50 ps allowed), so the slack below, not the budget alone,
says how much of each budget holds.

When you time the block through its model against the clock at its pin, add the port
reference latency to every input delay and take it from every output delay, as the read-back
does in its top. Its worst slack of each port group in h15, beside the block's own from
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
     - 279.3
     - 331.9
     - 19.6
     - 46.4
   * - west
     - out
     - 1
     - 163.1
     - 162.6
     - 115.2
     - 186.0
   * - pass-through
     - in
     - 272
     - 168.3
     - 226.6
     - 22.3
     - 47.0
   * - pass-through
     - out
     - 272
     - 267.1
     - 237.2
     - 69.5
     - 92.4
   * - north
     - in
     - 1
     - 16.4
     - 77.1
     - 27.9
     - 54.4
   * - north
     - out
     - 67
     - 130.8
     - 101.2
     - 67.6
     - 91.9
   * - ring
     - in
     - 21
     - 1,760.0
     - 1,810.4
     - 21.6
     - 38.9
   * - ring
     - out
     - 17
     - 1,917.0
     - 1,895.6
     - 80.4
     - 110.0
   * - scan (``clk``)
     - in
     - 15
     - 440.3
     - 487.3
     - 5.7
     - 29.4
   * - scan (``clk``)
     - out
     - 15
     - 405.8
     - 375.4
     - 50.5
     - 73.4
   * - scan (``ring_clk``)
     - in
     - 1
     - 2,459.0
     - 2,493.6
     - 43.9
     - 60.7
   * - scan (``ring_clk``)
     - out
     - 1
     - 2,402.0
     - 2,378.2
     - 116.1
     - 141.3

The block figures carry the constraints' 5% derate, and the model has none (h15). Against the
block without derates (the hand-off record's Port slack table, with SS hold and FF setup as
well), the model reads input setup up to 22.1 ps better at SS (9.3 ps at FF), because its
setup arcs assume an ideal edge at the pin and miss the slower first stage behind a real
driver. It reads output setup up to 43.4 ps worse at SS (19.9 ps at FF), so its clock-to-output
arcs err on the safe side for setup, and output hold up to 167.8 ps better at SS (87.9 ps at
FF), because it keeps the latest output path only. The tightest group for setup is the north
input ``m_axis_sl_tready``, with 16.4 ps of slack at SS with the derate, and for hold the
``clk`` scan inputs, with 5.7 ps at FF. Every port meets its budget in h15.

The resets are left out of the comparison, because the block bounds them from the pin with the
clock latency ignored, which a setup arc cannot state.

Timing exceptions
-----------------

The constraints (``constraints/sidelink_detector.sdc``) hold the exceptions below in the
functional mode (``func``) and in scan shift (``shift``). Every other path of the block is
timed as a single-cycle path of its clock, and the block has no multicycle path. The endpoint
counts are those that the sign-off's timing check gives each exception on p15's final database
at SS. A bound's hold exception covers the same endpoints as the bound.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Endpoints (func / shift)
     - Reason
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``clk`` to ``ring_clk``, with
       ``set_false_path -hold``
     - both
     - 83 / 83
     - The clocks are asynchronous. Each crossing is the first flop of a two-flop
       synchronizer or a register that takes core data only after a synchronized handshake,
       so it needs a bound on the wire and no hold check.
   * - The same from ``ring_clk`` to ``clk``
     - both
     - 969 / 969
     - The same, for the configuration that a commit copies into the core.
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``rst_n`` and ``ring_rst_n``, with
       ``set_false_path -hold``
     - both
     - 6 / 1,795
     - The resets are asserted at any time and released through the reset synchronizers, so
       the path to the synchronizers' clear pins gets a bound and no removal check. In shift
       the bound also covers the bypass into the reset trees, which ``test_mode`` selects.
   * - ``set_false_path`` from ``rst_n`` and ``ring_rst_n`` to every output
     - both
     - 0 / 3
     - The handshake outputs drop as soon as their domain's reset is asserted, without a
       clock, and no neighbour samples that edge against the block's clock.
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - ``func``
     - none
     - Functional mode runs with scan shift and the reset bypass off.
   * - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``
     - ``shift``
     - none
     - Shift runs with every scan flop in shift and the resets under scan control.

In ``func`` the reset bound covers the clear pins of the four synchronizer flops and the two
bypass gates' inputs, where ``test_mode`` at 0 stops the path. In ``shift`` it covers the flops
that the reset trees reach through the bypass, and the three handshake outputs, whose false
path takes precedence. The false path to the outputs covers nothing in ``func``, where the
bypass is off, and is kept for ``shift``.

The sign-off counts 11 exceptions (the seven path exceptions and the four constants) and 7,813
excepted endpoints of 56,088 timed. The 7,813 are the sum of the counts above over both modes,
with each bound and its hold exception counted apart (2,116 in ``func`` and 5,697 in
``shift``). The 1,052 endpoints of the clock crossings equal in number the crossings that the
sign-off's crossing check finds and accepts, 5 synchronizer inputs and 1,047 bits of qualified
data (specification, Clocks, resets and crossings).

Hold margin
-----------

The worst hold slack inside the block is +3.3 ps at FF in both modes (p15), on the path from
``scan_in[4]`` to ``decision/g_lane[0].combiner/first_antenna[160]``. At SS the worst is
+27.1 ps and at TT +13.7 ps. These figures come from the block's own clock tree,
with the clock pins driven by a ``BUFx2_ASAP7_75t_R``, the 5% derate and 8 ps of hold
uncertainty.

Flat timing of the chip may lose at most those 3.3 ps on paths inside the block. It can read
hold inside a block a few picoseconds worse than the block's own analysis, from a slower clock
edge at the pin, a different common-path credit or a harder derate. Drive ``clk`` with a
strong buffer, apply the same derate and uncertainty inside the block, and time hold at FF with
the block's netlist and SPEF. A hold miss inside the block at the chip level needs a hold ECO
of the block, not a change to the chip's tree.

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
from ``scan_in[n]`` to ``scan_out[n]``, with these lengths in p15 (``make scan-shift``, 13,270
scan flops):

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Output
   * - 0, 3, 6, 9, 12
     - ``clk``
     - 810
     - not inverted
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14
     - ``clk``
     - 811
     - inverted
   * - 15
     - ``ring_clk``
     - 1,110
     - not inverted

Every scan flop is an ``SDFHx*`` cell, whose output is inverted, so a chain of odd length
shifts out the complement of what it took in. The lengths and polarities change with every
layout, so take them from the release run. Shift for the longest chain, 1,110 cycles of
``ring_clk``, with every shorter chain padded at its input. The two reset synchronizers' flops
are the only unscanned flops. In functional mode, tie ``scan_en`` and ``test_mode`` low.

Power
-----

VDD and VSS enter only through the M9 straps, which the M8 straps, the M7 to M5 straps and the
M1 and M2 followpin rails below them distribute. The M8 and M9 straps are 1.9 um wide at a
6.0 um pitch per rail (see Pins). Take the strap positions from the abstract of the run that
you integrate.

The block's drop analysis feeds each rail at bumps on its own 50 um grid, with a 16 um pad over
the M9 mesh. Each pad takes every M9 strap of its rail that it covers, at points 2 um apart
along the strap (``signoff/power_sources.toml``, generated from the final database by
``make power-sources``). On the block's outline that gives these bump centres:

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
     - 1.08%, 7.58 mV (p15 sign-off)
     - 2%
     - the east path macro ``decoder/path_llrs[3]`` at (217.6, 85.2) um
   * - VSS
     - 1.52%, 10.7 mV (p15 sign-off)
     - 2%
     - the east path macro ``decoder/path_llrs[2]`` at (217.6, 113.3) um

Both figures are at 94.8 mW at TT on the testbench's workload, 66.0 mW of it in the macros
(p15). That is more than the SRAM power that the requirements give for the analysis (4 mW for
each ``fakeram_256x64``, 2 mW for each ``fakeregfile_128x64`` and 1.5 mW for each
``fakeregfile_64x64``, 26 mW in all), so the drop above errs on the high side where the
macros draw it.

Routing over the block
----------------------

The abstract obstructs M1 to M7 over the whole outline, so the chip routes nothing there. M8
and M9 hold the block's supply straps and are open between them in the abstract, so that your
grid tool can join the straps. Continue the chip's M8 and M9 mesh on the block's strap
positions. The requirements give M8 and M9 to power, and the drop analysis assumes bumps
over the block at the feed points above, so route chip signals round the block. A wire that
must cross it can use the 1.1 um gaps between straps, clear of the 16 um pad footprints.

Estimates
---------

The kit ships a typical timing view of each SRAM macro only, and no layout. These figures rest
on that view and are estimates:

- every timing figure on a path that starts or ends at a macro, at every corner, although the
  constraints derate the macros by 10% to cover it,
- the block's power, 66.0 mW of the 94.8 mW at TT being in the macros (p15), and with it the
  static drop above,
- the macros' clock pin latencies in the clock checks.

No port path starts or ends at a macro (the read-back counts them), so the timing models'
arcs and the port slack above do not rest on the macro views. The ten macros are empty cells
in the GDS, so merge the SRAM vendor's layout before DRC and LVS at the chip level. The block's
own DRC and LVS treat them as black boxes.
