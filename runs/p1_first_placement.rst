p1: first placement of the whole design
=======================================

The netlist of s1 went through the floorplan (outline from the synthesized area at 53%,
1.6:1), macro placement, scan swap, power grid, timing-driven global placement with scan
stitching, and detailed placement at eight threads or fewer. Global placement took 18 minutes
and ended with 1.2% of its routing tiles overflowed::

    [INFO GPL-0042] Number of overflowed tiles: 1335 (1.23%)
    [INFO GPL-0106] Timing-driven: worst slack -2.666362e-10

After detailed placement::

    Outline: core 34461.8 um2 at 53%, die 237.600 x 148.500 um
    Design area 17496 um^2 51% utilization.
    worst slack max -311.02
    tns max -119330.14
    setup violation count 883

The design placed 99,341 standard cells (12,533 flops) and the ten macros. Almost every
violation is in the list decoder:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst slack (ps)
   * - ``decoder/write_data[*]``
     - 256
     - -311
   * - ``decoder/llr/*``
     - 555
     - -249
   * - ``decoder/path_manager/*``
     - 28
     - -233
   * - lanes, configuration, decision unit
     - 44
     - -18

The worst path starts at the decoder's step register, spends about 360 ps in the buffer tree
that distributes the select to the node-function units of all four paths (fanouts of 13, 54
and 15), then passes two node-function units in series (the node-32 to node-16 cascade) and
the write-data select. The unit's trial timing had used an ideal netlist, so the select's
distribution was not seen before placement.

Fix: register and replicate the decoder's wide-fanout selects near their units, computed a
cycle ahead from the schedule, and split the cascade and the path manager's compare over more
stages within the throughput limit. Clock tree, routing and hold were not run.
