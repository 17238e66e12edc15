e1: ECO 1, NACK-only feedback resources
=======================================

Run e1 applied ECO 1 (specification, ECO 1: NACK-only feedback resources) to release 1.1's
final database, the one that run p13 built and signed off. The patched RTL was synthesized with
the flow's own settings (``make eco1-synth``, 3.1 minutes), and ``eco/nack_only_eco.tcl`` made
the change on the routed database.

The change
----------

The stage's own lines::

    ECO: 230885 cells in the design, 94515 in the patched netlist
    ECO: 122 registers added, 65 changed, 45 that the flow had removed left out
    ECO: 4564 cone cells, 732 cone inputs
    ECO: 4564 cone cells and 122 registers added, 2073 old cone cells removed
    ECO: 4686 new cells legalized, largest move 18.0 um
    ECO: 122 new flops clocked from their nearest neighbours' leaves
    ECO: chains of 790, 790, 791, 790, 791, 790, 791, 790, 791, 790, 791, 790, 791, 790, 791, 1076 flops before the splices
    ECO: chains of 790, 816, 842, 803, 791, 790, 791, 790, 791, 790, 791, 790, 791, 790, 791, 1108 flops after the splices
    ECO: 475 flops moved between core chains, chains of 796, 796, 797, 796, 797, 796, 797, 796, 797, 796, 797, 796, 797, 796, 797, 1108 flops

The 45 registers that the flow had left out are bits of release 1.1's netlist that its flow
removed (constant or unread lane and decoder bits). They are in both netlists and in neither
cone, so the stage leaves them out. The first attempt took them for added registers, and its
count of 167 added registers against the specification's 122 showed it.

Every new core flop is on the free branch of ``clk``, so the splices went into chains 1 to 3,
which hold that branch's flops. Moving 475 flops across the boundaries between neighbouring
stripes brought the core chains back to 796 and 797 flops.

Routing attempts
----------------

The cone copy and the placement worked at the first try. Routing the change took four
attempts.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Placement of the new cells
     - Routing
     - Result
   * - a
     - mean place of the neighbours, the flow's padding
     - incremental global route of the 9,760 changed and neighbouring nets, the flow's layer
       adjustment (0.25)
     - stopped after 20 minutes of maze routing on one thread
   * - b
     - as a
     - global route of the whole design over the old wires
     - stopped at iteration 21 of 30 with about 2,300 grid cells overflowing, 1,700 of them
       between x = 90 and 110 um and y = 60 and 90 um, where the new decision logic sat
   * - c
     - as a, with two more sites of padding
     - incremental, first with the flow's adjustment, then with 0.1 and every net that lost its
       wires marked for the router
     - stopped after 12 and after 10 minutes of maze routing
   * - d
     - c's padding, the cloud spread to twice and then to three times its size about its middle
     - incremental, and beside it every net routed again
     - incremental stopped after 12 minutes (twice) and 20 minutes (three times); routing every
       net left 240 overflowing cells after 20 iterations at twice the size (stopped), and at
       three times, see below

Attempts a to c stopped in the global router's maze routing, on one thread. Attempt d's
global route of every net at three times the size took 28 minutes (30 iterations, then 30 more
with the clock nets' spacing rules dropped) and left 121 overflowing grid cells, which the
detailed router may take::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              742847        387094           52.11%             1 /  0 /  2
    M4              788391        321868           40.83%             1 /  0 /  9
    M6              553894        188377           34.01%             1 /  0 / 108
    Total          4457509       1592678           35.73%             5 /  0 / 121
    [INFO GRT-0018] Total wirelength: 1120550 um

Attempt b showed the cause of a and c. The old wires take their tracks from the global router's
capacity (a test session on release 1.1's final database read 2.96 million of the 4.46 million
derated resources as free after ``global_route -start_incremental``), and the 4,564 new cells
had been packed into about 30 x 30 um. Spreading them (240 overflowing cells after 20 iterations at
twice the size, 29 at three times) took the overflow down, but the incremental router still
did not end in the time available, so the target of at most 12,000 rerouted nets
stays open (signoff/pending).

Detailed routing
----------------

Attempt d's detailed routing of every net ran at twelve threads (peak 40.5 GB) and did not
converge as release 1.1's did:

.. list-table::
   :header-rows: 1

   * - Iteration
     - e1 violations
     - p13 violations
   * - 0
     - 54,113 (18.5 minutes)
     - 39,932
   * - 1
     - 18,235
     - 6,295
   * - 2
     - 17,910
     - 4,976
   * - 3
     - 7,484
     - 287
   * - 4
     - 5,973
     - 27
   * - 5
     - 5,236
     - 1
   * - 6
     - 4,982
     - 1 (0 after the next)

Each iteration took 5 to 18 minutes, and from iteration 3 on the count fell by only about 5 to
20% an iteration. The run was stopped in iteration 7, at the end of the time set for this work,
so e1 left no routed ECO database.

Two faults of attempt d show in its logs. The global router found no clock nets
(``GRT-0019 Found 0 clock nets``), because the constraints were not read before it, so the
clock tree's nets lost their wires and were routed again as signals, from M2 up and without
the tree's spacing rule. And the spread placement made the wire 21% longer than release 1.1's
(930,858 um after iteration 2, against 766,554 um), with most violations on M2 to M4
(end-of-line keep-out, shorts and spacing).

Not run
-------

No timing, extraction, final stage, sign-off or own check ran on an ECO database in this run,
because detailed routing did not end. The ECO's bench, coverage and mutants did run on the
patched RTL, with its configuration (``signoff run signoff/sidelink_detector_eco1.toml
--only lock,design,bench,mutants,coverage``)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 103 s
    PASS  coverage     6 of 6 items passed, 105 s
    PASS  mutants      2 of 2 items passed, 231 s

Next
----

- Keep the wires of the clock nets whose pins did not change, and read the constraints before
  global routing, so that the router knows the clock nets and their layers.
- Place the new logic by density rather than by a fixed spread, so that it neither packs the
  rows beside the decision unit nor stretches every new net, and try the incremental routing
  of the changed nets again on that placement.
