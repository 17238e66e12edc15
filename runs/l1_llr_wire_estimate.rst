l1: longer wire estimate for the LLR field
==========================================

Probes on p7's netlist (register-keeping synthesis, commit 7612eaf) and on c1's placement of
p6's netlist, to find why the list decoder's LLR field loses its setup slack between placement
and global route, and whether placement can keep it.

Every probe ran a global route on the detailed-placed database with ideal clocks, clock nets
left out and no repair, then timed the slow corner with global-route parasitics. The figures
compare the probes with one another, not with the flow's global-route stage, which builds the
tree and repairs first.

Cause
-----

The LLR field holds about 28,700 cells and does not fit in the decoder column, so global
placement splits it: one piece west of the ping-pong and path-macro wall (x 80 to 150 um), one
in the column (x 170 to 210 um), one along the bus band under the macros and a strip east of
the path macros. Local density is an even 45 to 55% everywhere, so there is no hot spot for
padding or a lower density to relieve. The failing paths cross between the pieces, for
example ``bit_pair[0]`` at (107, 50) through an INVx1 to (183, 46), a 74 um net.

Long nets of the decoder route 1.45 times their bounding box (1.47 in ``decoder/llr``) against
1.35 elsewhere. On the worst paths the global-route wire capacitance is 1.13 times the
placement estimate on average, and up to twice on single nets
(``decoder/llr/leaf_lower[16]``: 7.5 to 14.6 fF). Share of routing capacity used, from the
route guides of p7's placement:

.. list-table::
   :header-rows: 1

   * - Area
     - M2
     - M3
     - M4
     - M5
     - M6
   * - Decoder column
     - 58%
     - 63%
     - 38%
     - 37%
     - 18%
   * - Bus band under the macros
     - 66%
     - 50%
     - 41%
     - 20%
     - 34%
   * - Macro wall
     - under 10%
     - under 10%
     - under 10%
     - under 10%
     - 33%

Probes
------

The variant g15 multiplies the platform's signal wire resistance and capacitance by 1.5 (the
measured detour) during global placement and the resizer only, through pre-global-placement
and pre-resize hooks; every later estimate keeps the platform's values. r15 does the same in
the resizer only, on the base global placement.

.. list-table::
   :header-rows: 1

   * - Probe
     - Placed WNS / TNS (ps)
     - Instances
     - Global-route WNS / TNS (ps)
     - Failing endpoints (LLR field)
     - Extra global-route iterations
     - Wire length (um)
   * - c1 E1 (p6 netlist)
     - -16.5 / -16.5
     - 97,432
     - -68.1 / -3,610
     - 194 (143)
     - 9
     - 874,186
   * - p7 placement
     - -10.6 / -13.3
     - 95,547
     - -43.7 / -511.6
     - 43 (21)
     - 6
     - 883,844
   * - g15
     - -11.6 / -24.7
     - 100,159
     - -50.4 / -587.4
     - 21 (0)
     - 6
     - 890,947
   * - r15
     - -4.0 / -4.0
     - 95,586
     - -34.8 / -561.7
     - 46 (23)
     - 9
     - 887,369

With the longer estimate the timing-driven global placement inserted 3,709 buffers and resized
772 cells (base: 2,608 and 641), and the worst paths' wire capacitance came within 1.04 of
its estimate. g15 clears every LLR-field endpoint at global route and halves the failing
endpoints, but it does not improve the worst slack or the TNS, and it costs about 4,600 cells
(1.3 points of utilization). What remains in g15 is the path manager's loop,
``path_manager/candidate`` to ``crossbar/select`` (13 endpoints) and
``path_manager/group_parent`` (8), about 25 logic levels on short wires (at most 11.6 fF),
which already misses by 4 to 12 ps at placement.

Base and r15 share one global placement and still differ by 9 ps of worst slack, so worst-slack
differences under about 10 ps between these probes are noise; the endpoint counts are the
firm result. The factor 1.5 was not tuned. Padding or a lower density for the LLR field alone
was not tried, since the placer takes only global padding and there is no hot spot. Moving the
write-data registers to the path macros' pins was not tried either: one ``write_data``
endpoint fails in p7, on its input side, which such a move would lengthen.

Decision
--------

Not adopted for p7. The flow's own global-route stage on p7 (the tree built, then repair with
global-route parasitics) started its setup repair at -54.2 ps on 101 endpoints, against
-276.7 ps on 1,168 endpoints for p6, and ended it at +0.7 ps; see ``p7`` for the stage's
figures after legalization. The c1 macro lift removed most of the loss, and the longer
estimate would add cells without moving the worst slack. The path manager's loop is the next
setup item.
