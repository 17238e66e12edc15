p5: one node-function unit per bit cycle, and the tree with the p4 fixes
=====================================================================

Run p4 left 229 failing endpoints, all in the list decoder: the fold of the path choice into the
next bit's LLR (-66 ps) and ``position`` to ``write_data`` (-73 ps). Commit ddfab23 keeps the
node-2 pair of each path's bit in a register and lets the metric cycle add both magnitudes
while it compares them, moves the right group's node-8 split to four leaf units per path,
replaces the position-indexed partial-sum select by the group's partial sums, and forms the
write word in one flat AND-OR. The decoder alone, placed at SS, went from -38.1 ps to +2.7 ps
with no failing endpoint, for 7.9% more cells. Cycles per candidate did not change.

The whole design was rebuilt from synthesis at commit fdfa492 with eight threads (``make
global_route``), with the clock tree fixes of p4. Through placement the constraints still
gave ``scan_en`` a second delay on ``ring_clk`` with two exceptions between the clocks, which
matched no path and were taken out of the SDC before the tree was built, so only the flow
mode's ``scan_en`` timing differed from fdfa492. Synthesis gave 94,507 cells, and the outline
step derived a die of 233.28 x 145.80 um::

    Outline: core 33218.9 um2 at 53%, die 233.280 x 145.800 um
    [INFO GPL-0042] Number of overflowed tiles: 1735 (1.66%)
    Design area 17121 um^2 52% utilization.
    detailedplace__timing__setup__ws: -9.15
    detailedplace__timing__setup__tns: -29.0

.. list-table::
   :header-rows: 1

   * - Endpoints after placement
     - p4 count
     - p4 worst (ps)
     - p5 count
     - p5 worst (ps)
   * - ``decoder/write_data[*]``
     - 103
     - -73
     - 0
     - 
   * - ``decoder/llr/*``
     - 112
     - -66
     - 3
     - -9.2
   * - ``decoder/path_manager/*``
     - 14
     - -34
     - 1
     - -5.4
   * - ``decoder/crossbar/*``
     - 0
     - 
     - 1
     - -1.4
   * - all
     - 229
     - -73
     - 5
     - -9.2

The placed design has 93,146 standard cells (12,833 flops): 19,958 SLVT (21.4%), 23,848 LVT and
49,340 RVT (53.0%). The chains were stitched by branch (3,625 flops on ``clk``, 3,634 on
``decoder_clk``, 118 on ``derate_clk``, 2,188 on each lane clock, 1,076 on ``ring_clk``).

Clock tree
----------

With the LVT clock gates, the branches' mean latencies at the slow corner lie within 21 ps of
each other (``clk`` registers 371 ps, decoder 391 ps, lanes 385 and 380 ps; overall mean 381
ps, and 228 ps at the fast corner). The macros hang one level above their nearest leaf and are
clocked at 368 to 422 ps. Repair after the tree met setup (+0.3 ps with placement parasitics)
and inserted 11,643 hold buffers for 9,212 endpoints with hold misses at the 20 ps margin,
leaving -0.8 ps (``RSZ-0064``). Most hold misses came from the port registers of the free
branch, clocked up to 50 ps after the mean at the fast corner, against the ports' 0 ps minimum
delay from the mean, and from paths between the free and gated branches.

Global route
------------

Global routing needed 24 extra iterations and ended with no overflow; M2 is the fullest layer
at 54%::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              744197        404196           54.31%             0 /  0 /  0
    M3             1022330        457160           44.72%             0 /  0 /  0
    Total          4461172       1531645           34.33%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1090784 um

The repair at global route took 78 minutes. Its setup pass ended at -1.2 ps with one failing
endpoint, and its hold pass at +1.1 ps. The stage's own report after the hold buffers were
routed reads worse::

    globalroute__timing__setup__ws: -106.2
    globalroute__timing__setup__tns: -3549.6
    globalroute__timing__hold__ws: 2.1

The worst path (``decoder/crossbar/select[14]`` to ``decoder/write_data[197]``) starts 157 ps
late on the decoder's clock: its branch passes ``clkbuf_4_12__f_decoder_clk``, which drives 18
loads of 133 fF at 100 ps of slew, because the clock pins of two path macros hang on that net.
Every leaf below it is late. The macros' pins load the tree's middle levels, which the tree
builder never sized for, so the next tree gives each macro a leaf buffer of its own next to
its pins, fed from the net above its nearest leaf, or one level higher where that is nearer
the registers' mean. Rebuilding the tree on the p5 placement with that hook (no repair,
placement parasitics, slow corner) gave these clock arrivals against a register mean of
380 ps:

.. list-table::
   :header-rows: 1

   * - Macros
     - Net above the leaf
     - Final
   * - ``path_llrs[0..3]``
     - 418 to 435 ps
     - 382 to 384 ps (one level up)
   * - ping-pong ``rclk``
     - 401 to 418 ps
     - 379 to 381 ps (one level up)
   * - ping-pong ``wclk`` (de-rate-matcher's gated branch)
     - 413 to 421 ps
     - 421 and 429 ps (one level up was 444 and 448 ps, so kept)
   * - store banks
     - 386 to 399 ps
     - 386 to 399 ps

Detailed routing of the p5 database (with the old macro hookup) was started at twelve threads
to see the router's behaviour on this design. It had not finished when this record was written,
and the database will be rebuilt with the new tree.
