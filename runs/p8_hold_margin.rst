p8: hold margin 10 ps and scan chains by clock branch
=====================================================

The whole design was rebuilt from synthesis at commit e4fa2dc, which adds to p7 the 10 ps hold
margin, the hold exception on ``scan_en`` in the flow mode and the scan order by clock branch.
It ran at five threads beside p7's detailed routing, in a work folder of its own, and stops at
global route; its database is the start of the next detailed routing. Synthesis gave the same
netlist as p7 (the files compare equal).

Placement
---------

Global placement took 33 minutes (1.54% of tiles overflowed at the end). The scan chains are
stitched before global placement, so the new order moves the scan flops as well::

    globalplace__timing__setup__ws: 12.1564
    detailedplace__timing__setup__ws: 18.4521
    detailedplace__timing__setup__tns: 0
    detailedplace__design__instance__count: 95310

Probes on one netlist have differed by about 10 ps of worst slack between two placements
(l1), so the gain over p7's -10.6 ps is not all the scan order's.

Clock tree
----------

The tree and its repair took 16.5 minutes (p7: 29). Repair met setup (+1.7 ps) and reached
the 10 ps hold margin with 3,432 hold buffers for 1,570 endpoints, against 11,389 for 9,173 in
p7::

    [INFO RSZ-0046] Found 1570 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3432 hold buffers.
    Clock tree: port registers from -30.8 to +63.9 ps of the mean at the slow corner

The tree step's port measure is the late arrival at the slow corner, as in p7; the port
registers were not balanced further in this run.

Global route
------------

Global routing needed 6 extra iterations (230 seconds), with no overflow and M2 at 50.7%.
Pin access took 15 minutes at five threads. The setup repair with global-route parasitics
started at -76.8 ps on 586 endpoints (the worst at the path macros' ``wmask_in`` of
``decoder/path_llrs[3]``) and ended at +0.2 ps after resizing 87 cells; the hold repair
inserted 330 buffers for 328 endpoints. The stage took 39 minutes. Its own report::

    globalroute__timing__setup__ws: 0.164757
    globalroute__timing__setup__tns: 0
    globalroute__timing__hold__ws: 10.002
    globalroute__timing__drv__max_slew: 0
    globalroute__timing__drv__max_cap: 0
    globalroute__design__instance__count: 100796

The design now carries 3,762 hold buffers in all, against 11,393 in p7 at global route, and
8,392 fewer instances. Detailed routing of this database has not run.

The hold exception on ``scan_en`` failed CI's flow-mode check: with both of its checks false,
the 45 scan-enable pins were unconstrained endpoints::

    FAIL unconstrained endpoints: configuration/alive_count[0]$_SDFFE_PN0N_/SE, ...

It was taken out again (commit 560953e). The SDC enters every stage's hash, so the flow will
rebuild p8 from synthesis. The exception acts only in the flow mode and only on those 45 pins
(a few hold buffers), so p8's global-route database stays fit to start detailed routing, with
that difference named in its record; the release run rebuilds everything from the committed
files.
