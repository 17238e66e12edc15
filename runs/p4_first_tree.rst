p4: placement with the lane fix, and the first clock tree
=========================================================

The design at commit 44d6313 (the p3 decoder, the lanes' registered unload selects, the ring
node's frame boundary, and the macro clock hooks) was rebuilt from synthesis at eight threads.
Placement gave 90,671 standard cells (12,617 flops) and 52% utilization. Every failing endpoint
is in the list decoder, and the lanes now meet::

    decoder/llr                         112    -65.6
    decoder/path_manager                 14    -34.2
    decoder/write_data[*]               103    -73.2

.. list-table::
   :header-rows: 1

   * - Endpoints
     - p3 count
     - p3 worst (ps)
     - p4 count
     - p4 worst (ps)
   * - ``decoder/write_data[*]``
     - 88
     - -65
     - 103
     - -73
   * - ``decoder/llr/*``
     - 117
     - -63
     - 112
     - -66
   * - ``decoder/path_manager/*``
     - 18
     - -37
     - 14
     - -34
   * - all
     - 223
     - -65
     - 229
     - -73

Threshold voltages at placement: 18,013 SLVT (19.9%), 24,755 LVT and 47,903 RVT (52.8%).

Clock tree
----------

The tree was then built with the macros' clock pins set aside and hung on the nearest leaf of
their branch afterwards. At the slow corner the registers' latencies were close together
(``clk`` 347 to 424 ps, mean 382 ps, ``ring_clk`` 232 to 260 ps), but the macros were clocked 40
to 75 ps after the mean (420 to 457 ps), because each pin sits at the far edge of its macro.

Timing repair after the tree fixed setup down to -56 ps (``decoder/write_data``) and then spent
over 25 minutes on hold: 7,500 buffers inserted while the hold TNS moved only from -11.8 to
-11.6 ns, stuck at ``ingress/store_wr_data[49]/SI`` (-40.9 ps). The run was stopped. The
database saved after the tree showed why:

- 695 hold misses were on scan inputs. The chains were stitched by location alone, so a chain
  stepped from a lane flop (gated clock, 186 ps at the fast corner) to an ingress flop (free
  clock, 255 ps). At the slow corner the two branches agree within 20 ps, at the fast corner
  they were 70 ps apart. The gated branches pass through the wrapper's RVT clock gate where the
  free branch has LVT balancing buffers, and the two flavors scale differently between corners.
- About 400 misses were on macro inputs, clocked late as above.
- The flow mode timed ``scan_en`` and ``test_mode`` at 1 GHz. ``scan_en`` reached the ring
  registers through the 1 ns crossing bound (-232 ps) and ``test_mode`` reached the clock
  gates' enables (-229 ps). Both ports are static in every mode (held by case analysis in
  the functional and shift modes), so these are paths that no mode has.
- The pass-through's west flops were clocked 40 ps after the mean at the fast corner, and the
  0 ps minimum input delay from the mean arrival gave -65 ps of hold at those ports. Repair
  buffers these inputs.

Fixes for the next run: the chains are stitched by clock branch and then by location, the
clock gates get the LVT cell before the tree, the macros hang one level above the nearest leaf,
and the flow mode holds ``test_mode`` at 0 and leaves ``scan_en``'s setup untimed.
The saved tree database also gives the repair a restart point.

Not run: routing, and hold or setup after the tree with the fixes above.
