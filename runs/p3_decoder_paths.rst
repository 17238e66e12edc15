p3: placement after the list decoder's path changes
===================================================

p1 and p2 failed by about 310 ps, almost all in the list decoder: a select register fanning out
through a buffer tree to the node-function units of all four paths, two node-function units in
series on the node-32 to node-16 cascade, and the path manager's choice feeding two folded node
levels in one cycle. Commit b15f6ad gave the node-8 split of each group of 16 its own cycle with
registered operands, registered one-hot copies of the fold, unit-input and write-data selects
per path, and flat AND-OR selects in place of mux trees. The group split costs 32 cycles a
candidate (1,369 between candidate starts at A = 64, against the limit of 1,400).

The whole design was then rebuilt from synthesis at six threads (``make place``). Synthesis gave
92,239 cells (15,711 um2), and global placement took 24 minutes::

    Outline: core 32590.3 um2 at 53%, die 231.120 x 144.450 um
    [INFO GPL-0042] Number of overflowed tiles: 1612 (1.57%)
    Design area 16922 um^2 52% utilization.
    worst slack max -65.39
    tns max -4951.41
    setup violation count 223

.. list-table::
   :header-rows: 1

   * - Endpoints
     - p2 count
     - p2 worst (ps)
     - p3 count
     - p3 worst (ps)
   * - ``decoder/write_data[*]``
     - 240
     - -315
     - 88
     - -65
   * - ``decoder/llr/*``
     - about 550
     - -250
     - 117
     - -63
   * - ``decoder/path_manager/*``
     - 23
     - -329
     - 18
     - -37
   * - lanes
     - 43
     - -64
     - 0
     - 
   * - all
     - 849
     - -315
     - 223
     - -65

The worst path now runs from the decoder's ``position`` register to ``write_data`` (-65 ps),
and the next group is the fold into the next bit's LLR (``llr``, -63 ps). The placed design has
92,354 standard cells (12,609 flops) with the ten macros. The clock tree, timing repair after
it, routing and hold were not run.

What remains to try: register the node-2 pair per path and compute the bit's LLR from it in the
cycle that uses it, so that one node-function unit works per bit cycle, and split the
``write_data`` input select from ``position``.
