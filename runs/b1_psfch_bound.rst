b1: PSFCH record time for two to eight lanes
============================================

The interface bounded the time from a slot's last word to its PSFCH record by
12 R ceil(P / L) + ((P - 1) mod L) + 44 cycles for ``NUM_LANES`` up to 4, and gave no bound
above four lanes. A random run at eight lanes, 40 PRBs and one antenna had an SCI record start
113 cycles after the slot's last word and go ahead of the PSFCH record, against 111 from the
formula. ``make psfch-bound`` (tb/psfch_bound_tb.sv, scripts/psfch_bound.sh) now measures the
record time for every lane count from 2 to 8, and the interface gives a bound for each
(Order on the port, derived in the specification's PSFCH record time).

Cause
-----

The store grants a bank to the lowest requesting lane. A lane whose words arrive late misses
a whole four-cycle consume slot, and the in-order dispatcher then waits for it. At eight lanes
the lanes need four words a cycle, the store's whole bandwidth, and in a traced slot (two
antennas, 40 PRBs) lanes 0 to 3 were never denied while lanes 4 to 6 were denied 18 times each
and lane 7 58 times. The rounds started 25, 24, 31 and 32 cycles apart instead of 24. With
three and four lanes the same loss needs lanes at different phases, which a core reset
followed by a slot with fewer PRBs than lanes leaves behind (phases 2, 2, 0 at three lanes).

A first version of the check, with the old formula for two and three lanes, failed at three
lanes and two antennas::

    OVER replayed after a core reset with 2 lanes primed: ready 193 cycles after tlast, bound 190, phases 220
    PSFCH bound L 3 R 2: 55994 slots, worst 375 at P 40 (bound 380, offered 376, last_order0_delay0, phases 000), least margin -3 at P 18
    FAIL psfch bound: 1 of 14 runs failed

At four lanes the old formula was 1 cycle short after a core reset, one slot of 2 PRBs and a
slot of 32 PRBs with one antenna (144 against 143). The bound now keeps the old formula for two
lanes and is 16 R ceil(P / L) + 4 ((P - 1) mod L) + 44 from three lanes on. Its coefficients
16 and 4 are fitted to these runs, not derived. With ``+tighten=10``, which takes 10 cycles
off every bound, all 14 runs failed.

Result
------

``make psfch-bound JOBS=3`` at commit 84b3385 passed in 11 min 14 s (31 CPU-minutes) beside
another run's detailed routing. The worst ready time of each lane and antenna count, in cycles
from the later of the slot's last word and the MAC's take of the previous header:

.. list-table::
   :header-rows: 1

   * - L
     - R
     - Slots
     - Worst (P)
     - Bound at that P
     - Least margin (P)
   * - 2
     - 1
     - 50,062
     - 280 (40)
     - 285
     - 5 (1)
   * - 2
     - 2
     - 50,074
     - 520 (40)
     - 525
     - 5 (1)
   * - 3
     - 1
     - 55,982
     - 207 (40)
     - 268
     - 9 (1)
   * - 3
     - 2
     - 55,994
     - 375 (40)
     - 492
     - 13 (1)
   * - 4
     - 1
     - 61,902
     - 168 (40)
     - 216
     - 9 (1)
   * - 4
     - 2
     - 61,914
     - 286 (40)
     - 376
     - 13 (1)
   * - 5
     - 1
     - 67,822
     - 142 (40)
     - 188
     - 9 (1)
   * - 5
     - 2
     - 67,834
     - 254 (39)
     - 312
     - 13 (1)
   * - 6
     - 1
     - 73,742
     - 140 (40)
     - 168
     - 9 (1)
   * - 6
     - 2
     - 73,754
     - 230 (40)
     - 280
     - 13 (1)
   * - 7
     - 1
     - 79,662
     - 134 (40)
     - 156
     - 9 (1)
   * - 7
     - 2
     - 79,674
     - 211 (40)
     - 252
     - 13 (1)
   * - 8
     - 1
     - 85,582
     - 135 (40)
     - 152
     - 9 (1)
   * - 8
     - 2
     - 85,594
     - 224 (40)
     - 232
     - 8 (40)

The header beat was offered one cycle after the record was ready in every slot without an SCI
record in progress.

Not covered
-----------

- The check searches with chosen and random stimulus. It proves nothing, and its worst figures
  move by a cycle or two with the seed.
- No candidate was decoded (the SCI threshold is at its maximum), so the de-rate-matcher, the
  store's lowest-priority reader, never competed for banks.
- One ring clock phase only. The bench reads the decision unit, ingress, ring and lanes by
  their hierarchical names.
