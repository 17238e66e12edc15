e2: ECO 1, NACK-only feedback resources, routed
===============================================

Run e2 applied ECO 1 (specification, ECO 1: NACK-only feedback resources) to release 1.1's
final database again, the one that run p13 built and signed off, with the fixes that run e1
(runs/e1_nack_only_eco.rst) called for. The ECO is now four stages, each with its own database:
``eco1-patch`` (cone copy, placement, clocks and chains, ``5_eco_place.odb``), ``eco1-grt``
(global route, ``5_eco_grt.odb``), ``eco1-drt`` (detailed route and fill, ``5_eco.odb``) and
``eco1-timing`` (the flow's flavour-swap route ECO, ``5_route.odb``), before the flow's final
stage. Every stage ran at the flow's twelve threads.

The change
----------

The cone copy gave the same counts as run e1::

    ECO: 230885 cells in the design, 94515 in the patched netlist
    ECO: 122 registers added, 65 changed, 45 that the flow had removed left out
    ECO: 4564 cone cells, 732 cone inputs
    ECO: 4564 cone cells and 122 registers added, 2073 old cone cells removed
    ECO: 2 fences taken off for global placement and set again
    ECO: 4686 new cells legalized, largest move 2.0 um
    ECO: 122 new flops clocked from their nearest neighbours' leaves
    ECO: chains of 790, 835, 828, 798, 791, 790, 791, 790, 791, 790, 791, 790, 791, 790, 791, 1108 flops after the splices
    ECO: 499 flops moved between core chains, chains of 796, 796, 797, 796, 797, 796, 797, 796, 797, 796, 797, 796, 797, 796, 797, 1108 flops

Placement
---------

Run e1 placed each new cell at the mean place of its neighbours and then spread the cloud to
three times its size, which made the wire 21% longer than release 1.1's. In e2 the global
placer moves only the 4,686 new cells, from those mean places, with every start cell locked
as an obstacle, at the flow's placement density of 0.55. The placer diverged at its first
iteration (GPL-0304) while the two pass-through fences were set, since their groups hold only
locked flops, so the stage takes the fences off for the global placer and sets them again
before legalization. The placer took 14 seconds, and legalization moved no new cell by more
than 2.0 um. The design's HPWL after legalization was 659,504 um, against 748,642 um in e1.

Global routing
--------------

The constraints are now read before global routing, so the router found the 968 clock nets
(e1: 0). Two ways of routing were tried on this placement:

.. list-table::
   :header-rows: 1

   * - Nets routed again
     - Global route
     - Result
   * - the 10,746 nets whose pins changed (5,907) or that reach one of the 4,295 start cells
       beside new cells in their rows (4,839), every other wire kept
     - 8 seconds, 0 overflow, 114,299 um. The router routes only nets without wires and takes
       the tracks of the wires that stay from its capacity (3.10 million of 4.46 million
       resources left)
     - detailed routing stopped in its third iteration, see below
   * - every net but the supplies
     - 133 seconds, 0 overflow, 958,498 um (release 1.1's global route: 933,821 um)
     - routed, see below

The incremental global router (``global_route -start_incremental``) that e1 used reroutes only
the nets that change in its own session. Read from the placed database, it rerouted 0 nets, and
taking a pin off and on again did not mark a net either, so the stage routes the nets without
wires with the ordinary global router.

Detailed routing
----------------

With the 10,746 nets routed again and every other wire kept, detailed routing went from 10,744
violations after iteration 0 (13 minutes) to 935 after iteration 1 (12 minutes), and stopped in
iteration 2 with ``DRT-1231 Pin configuration/core_config_out\[100\]$_SDFFE_PN0P_/D does not
have access point``. That flop is a start cell with no new cell within 1.5 um in its row, and
its D net kept its old wire until the router ripped it up in iteration 2. The script then took
that cell's wires off and ran the router again in the same session, which started from the
first run's partial result and ended iteration 0 with 42,679 violations, so that attempt was
stopped. The script now stops at such a failure instead.

Routing every net again, as the flow does (``ECO_REROUTE = all``, clock nets included), converged
as release 1.1's routing did, in 46 minutes at twelve threads (peak 36.9 GB):

.. list-table::
   :header-rows: 1

   * - Iteration
     - e2 violations
     - p13 violations
   * - 0
     - 41,319
     - 39,932
   * - 1
     - 6,967
     - 6,295
   * - 2
     - 5,415
     - 4,976
   * - 3
     - 229
     - 287
   * - 4
     - 9
     - 27
   * - 5
     - 3
     - 1
   * - 6
     - 3
     - 1
   * - 7
     - 0
     - 0

The wire was 786,507 um (release 1.1: 766,554 um, 2.6% more for 2,613 more cells).

Timing of the route-all result
------------------------------

The flow's route ECO (``eco1-timing``, flavour swaps only) extracted the route-all database and
stopped, because its swaps lost hold at FF::

    corner    setup WNS    setup TNS   hold WNS     hold TNS
    slow          -54.7      -2574.7       22.5          0.0
    fast          196.5          0.0       -1.1         -1.1
    Before the ECO: 154 slew and 0 capacitance misses
    ...
    slow            1.1          0.0       17.6          0.0
    fast          202.3          0.0       -5.9         -5.9
    After the first flavour swaps: 84 slew and 0 capacitance misses
    Route ECO: the flavour swaps lost ground: fast hold WNS -1.1 to -5.9 ps

The paths and pins behind these figures (a session on the extracted database, ``report_checks``
and ``report_check_types -max_slew`` at SS) show two causes:

- Each new flop had joined its nearest flop's clock leaf and scan enable net. One scan enable
  leaf (driven by ``place14046``) so took many new flops, and its 60 or so pins saw 563 ps of
  slew against 320 ps. The stage now puts at most two new flops on any leaf net.
- Routing every net again changed the wires of unchanged logic, which release 1.1 had closed
  with 0.7 ps of slew margin and 4.9 ps of setup margin at SS. The 181 failing setup endpoints
  were unchanged decoder paths (worst ``decoder/write_data[69]``, through a NAND2x1 on a
  rerouted net with 341 ps of slew), and most of the other slew misses were on unchanged nets
  in ``decoder/llr`` (up to 41 ps over).

The route-all database was kept aside, and the ECO went back to routing only the changed and
neighbouring nets, with the detailed router run again in a fresh session after DRT-1231.

Routing the changed nets again
------------------------------

The second attempt routed only the changed and neighbouring nets, with at most two new flops on
any clock or scan enable leaf. The patch stage put the new flops on 127 leaf nets. The global
route of the 10,812 nets took 42 seconds, without overflow (120,924 um). The detailed router
ran each attempt in a fresh session:

.. list-table::
   :header-rows: 1

   * - Iteration
     - attempt 1
     - attempt 2
   * - 0
     - 12,021
     - 12,020
   * - 1
     - 981
     - 960
   * - 2
     - stopped, DRT-1231 on ``configuration/core_config_out\[100\]$_SDFFE_PN0P_/D``
     - 633
   * - 3
     - 
     - 28
   * - 4 to 6
     - 
     - 4, 4, 0

Attempt 2 started from the global route with that flop's signal nets (one more net) also
without wires and ended with 0 violations. The stage took 62 minutes in all, and 10,813 nets
were routed again: 5,997 whose pins changed, 4,815 that reach one of the 4,295 start cells
beside new cells, and the one added after DRT-1231. The fill stage's own line says 10,812,
because it counts the list that the global route wrote, without the net added after DRT-1231.
The fill stage kept 126,166 of release 1.1's fill cells and replaced the 4,401 that new cells
had taken.

Timing of the changed-nets result
---------------------------------

The flow's route ECO (``eco1-timing``) extracted the result and swapped flavours::

    corner    setup WNS    setup TNS   hold WNS     hold TNS
    slow          -18.1       -106.0      -15.6        -35.6
    fast          203.0          0.0      -25.0       -240.6
    Before the ECO: 20 slew and 0 capacitance misses
    ...
    slow            3.0          0.0      -11.3        -21.6
    fast          208.1          0.0      -24.0       -194.2
    After the first flavour swaps: 0 slew and 0 capacitance misses
    Route ECO: misses remain, and no routing round is allowed (ROUTE_ECO_ROUNDS = 0)

Setup and slew are met after 139 flavour swaps. Hold misses by up to 11.3 ps at SS and 24.0 ps
at FF, which flavour swaps cannot mend. A session on the swapped database with its parasitics
(``report_checks -path_delay min``) shows that every failing hold endpoint is the scan input of
a new flop (worst ``decision/g_lane[0].combiner/result_present[4]``, SI, -24.0 ps at FF), fed
straight from the QN of the chained flop ahead of it, with no hold buffer such as release 1.1's
scan paths have. The ECO's database therefore misses hold, and no final
stage, sign-off or own check ran on it in this run. The next fix puts a delay cell ahead of each new flop's scan
input in the patch stage, placed and legalized with the other new cells.

Not run
-------

On no ECO database did the final stage, the ECO's sign-off (timing, extraction, gate-level
simulation, equivalence, crossings, frozen, DRC, LVS, IR drop, goals, record), the frozen table
generation or the own checks run in this run.
