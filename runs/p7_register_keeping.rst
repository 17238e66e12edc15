p7: register-keeping synthesis, macro lift and the new grid
===========================================================

The whole design was rebuilt from synthesis at commit 7612eaf: the register-keeping synthesis
of s2, the decoder's one-bit half winners, the macro lift of c1 and the power grid of g1, with
the tree and repair settings of p6 (hold margin 20 ps). Synthesis through global route ran at
eight threads, detailed routing at ten.

Synthesis and the RTL comparison
--------------------------------

Synthesis gave 92,999 cells (p6: 94,507). The rtl check of the signoff command, run with the
synthesized database (``1_synth.odb``, before the scan swap) in place of the final one,
passes::

    PASS  rtl          7 of 7 items passed, 535 s
            note: compared only with scan_en = 0
            note: not a full proof: 44 of 40348 compare points rest on 20000 random cycles
    figures: synth_cells=92999

The 44 points left to random cycles are the squares of lane 0's correlator
(``g_lane[0].lane.square_imag[14]`` and others), multiplier outputs that the proof does not
close. The check still has to run on the final netlist.

Placement
---------

Global placement took 29 minutes at eight threads, with 1.48% of tiles overflowed at the end.
The slow-corner slack with placement parasitics::

    globalplace__timing__setup__ws: -10.4299
    detailedplace__timing__setup__ws: -10.5954
    detailedplace__timing__setup__tns: -13.2727
    detailedplace__design__instance__count: 95547

Clock tree
----------

The tree and its repair took 29 minutes. Repair met setup (+3.2 ps) and inserted 11,389 hold
buffers for 9,173 endpoints at the 20 ps margin, as in p6. The tree step's port measure read
its port registers from -17.3 to +73.9 ps of the mean at the slow corner::

    Clock tree: 733 port registers, 302 more than 25 ps late on 25 leaves
    Clock tree: port registers from -17.3 to +73.9 ps of the mean at the slow corner

That measure takes the late arrival at the slow corner, which reads every register 20 to 30 ps
late from the derate; sign-off takes the latency midway between early and late arrival.

Global route
------------

The macro lift removed most of p6's congestion. Global routing needed 6 extra iterations
(p6: 24) and 214 seconds (p6: 23 minutes), with no overflow::

    M2              743546        385369           51.83%             0 /  0 /  0
    M3             1022029        415386           40.64%             0 /  0 /  0
    M4              788391        259551           32.92%             0 /  0 /  0
    M5              794001        115233           14.51%             0 /  0 /  0
    M6              553894        164734           29.74%             0 /  0 /  0

The setup repair with global-route parasitics started at -54.2 ps on 101 endpoints (p6:
-276.7 ps on 1,168) and ended at +0.7 ps after resizing 68 cells and inserting 2 buffers; the
hold repair found 532 endpoints and inserted 4 buffers. The stage took 32 minutes (p6: 63),
9.6 of them in pin access. Its own report after legalization and the incremental route::

    globalroute__timing__setup__ws: 0.699552
    globalroute__timing__setup__tns: 0
    globalroute__timing__hold__ws: 19.4451
    globalroute__timing__drv__max_slew: 0
    globalroute__timing__drv__max_cap: 0
    globalroute__design__instance__count: 109188

With no overflow and setup met at global route, detailed routing was started at ten threads.
The flow's stage rules were bypassed for it (the router's steps called straight), since the
scan stitch script had changed in the work tree for the next run. The router's passes::

    [INFO DRT-0199]   Number of violations = 39966.    (first pass, 44.5 minutes; p6: 44,623)
    [INFO DRT-0199]   Number of violations = 7201.     (second pass, 50.5 minutes; p6: 8,676)
        Completing 80% with 5810 violations.           (third pass)

The run was stopped in its third pass, after 2 hours 12 minutes: p8 (same netlist, 10 ps hold
margin, 8,392 fewer cells) had reached global route with setup met, so p7's routed database
would not be carried on, and the router's 37 GB kept every other routed-database session off
the machine. p7's figures stop at global route.
