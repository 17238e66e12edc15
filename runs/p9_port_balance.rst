p9: port registers balanced on global routes, test_mode buffered
================================================================

The whole design was rebuilt from an empty build folder at commit 268a0f4, at ten threads to
global route and twelve from detailed routing on. The commit adds to p8's flow the clock-tree
step that balances the port registers and the macros' clock pins on global routes, and the
input buffer on ``test_mode``; the SDC is the committed one, without p8's hold exception on
``scan_en``. Synthesis and placement gave the same figures as p8 (same netlist, same placed
slack and cell count), so the differences below come from the tree step on.

Placement
---------

Synthesis took 5 minutes, the floorplan 3 and placement 49 (ten threads)::

    floorplan__design__instance__count: 92709
    globalplace__timing__setup__ws: 12.1564
    detailedplace__timing__setup__ws: 18.4521
    detailedplace__timing__setup__tns: 0
    detailedplace__design__instance__count: 95310
    detailedplace__design__instance__utilization: 0.509639

Clock tree
----------

The tree step took 16 minutes, of which 8.4 went to balancing. The offsets are measured as
sign-off measures them: each clock pin's latency midway between its early and late arrival,
against the mean of its clock's registers, at both corners of the flow. With placement
parasitics the port registers read -19.8 to +31.7 ps at the slow corner; on global routes of
the same tree (109 s) they read -13.1 to +40.1 ps, and the macros' clock pins up to +50.0 ps.
Four rounds then moved 13 groups, built one trunk buffer on the south strip and took back the
moves that did not help::

    Clock tree: 764 port registers, 16 macro clock pins
    Clock tree: port registers (global routes) from -13.1 to +40.1 ps of the mean at the slow corner, 0 over 50 ps
    Clock tree: macro clock pins (global routes) from -4.3 to +50.0 ps of the mean at the slow corner, 0 over 50 ps
    ...
    Clock tree: port registers (global routes) from -27.1 to +16.4 ps of the mean at the slow corner, 0 over 50 ps
    Clock tree: port registers (global routes) from -22.4 to +11.0 ps of the mean at the fast corner, 0 over 50 ps
    Clock tree: macro clock pins (global routes) from -17.2 to +9.2 ps of the mean at the slow corner, 0 over 50 ps
    Clock tree: macro clock pins (global routes) from -13.5 to +1.7 ps of the mean at the fast corner, 0 over 50 ps

``test_mode`` got its buffer at the south edge::

    Clock tree: test_mode buffered by input_test_mode14258 at (82.48, 2.08), driving 4 pins

Repair found no setup miss with placement parasitics and reached the 10 ps hold margin with
2,843 hold buffers for 1,558 endpoints (p8: 3,432 for 1,570)::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 1558 endpoints with hold violations.
        final |       0 |    2843 |            0 |    +1.2% |  10.005 |   0.000 | decoder/path_llrs[3].macro/macro/wdata_in[7]

Global route
------------

Global routing needed 6 extra iterations and ended with no overflow (M2 at 50.6%, M3 41.1%).
The setup repair on global-route parasitics started at -75.3 ps on 429 endpoints, the worst
again at the path macros' ``wmask_in`` of ``decoder/path_llrs[3]``, and ended at +0.02 ps after
resizing 86 cells; the hold repair inserted 367 buffers. The stage took 39 minutes::

    globalroute__timing__setup__ws: 0.0157652
    globalroute__timing__setup__tns: 0
    globalroute__timing__hold__ws: 10.0021
    globalroute__timing__drv__max_slew: 0
    globalroute__timing__drv__max_cap: 0
    globalroute__design__instance__count: 100230
    globalroute__design__instance__utilization: 0.532447

The design carries 3,210 hold buffers in all (p8: 3,762 at the same stage; p7: 11,393).

Detailed route
--------------

Detailed routing at twelve threads took 1 hour 48 minutes (peak 37.0 GB) and ended with no
violation after seven passes (40,030, 6,342, 5,118, 264, 14, 3, 0) and no antenna violation;
769,881 um of wire. p7, on a database with 11,389 hold buffers, stood at 5,810 in its third
pass when it was stopped.

Timing ECO on the routed design
-------------------------------

The ECO stage extracted the routed design in a session of its own and timed it at both corners
with the committed SDC (5% derate, 30 ps setup uncertainty)::

    Timing before the ECO (ps)
    corner    setup WNS    setup TNS   hold WNS     hold TNS
    slow          -25.9       -564.4       22.5          0.0
    fast          215.3          0.0        3.6          0.0
    Before the ECO: 63 slew and 0 capacitance misses

p6 had read -74.7 ps and 192 slew misses at this point. The round's repair buffered the 15 nets
with slew misses on the wire estimate scaled 2.35 times (25 buffers, 2 cells resized), resized
24 cells for setup (ending its pass at +0.5 ps on the estimate) and added one hold buffer.
The changed nets were routed in detail (four passes, 1,354 to 0 violations), extracted again and
timed::

    Timing after round 1 (ps)
    slow            1.6          0.0       23.8          0.0
    fast          215.1          0.0        5.7          0.0
    After round 1: 0 slew and 0 capacitance misses
    Route ECO: kept round 1
    Route ECO: done in 3893 s

With setup, hold and the electrical limits met after one round, the stage ran no second round.
It took 65 minutes, most of it in the router's pin access and first passes over the whole design
(peak 37.9 GB).

Power sources
-------------

The grid of g1 has more M9 straps than p6's, so signoff/power_sources.toml was written again by
``make power-sources`` (on this run's tree database, whose grid the later stages keep; the
sign-off target checks the file against the final database).

Vt recovery
-----------

The recovery took 19.7 minutes on its own extraction of the ECO's result, with the 10 ps setup
margin, and kept every setup, hold, slew and capacitance figure (report
``5_5_vt_recovery.rpt``, excerpt)::

    group        flavour     before   share     after   share
    all cells    SLVT         20335   21.4%      4995    5.2%
    all cells    LVT          22981   24.1%      9374    9.8%
    all cells    RVT          51894   54.5%     80841   84.9%
    all cells    total        95210             95210

    corner   figure           before        after
    slow     setup WNS           1.6          2.0
    slow     hold WNS           23.4         23.4
    fast     setup WNS         215.7        204.9
    fast     hold WNS            5.7          6.7
    slow     leakage          2880.2       1866.4

    corner   check            before      after
    slow     slew                  0          0
    slow     capacitance           0          0
    fast     slew                  0          0
    fast     capacitance           0          0

    PASS no setup or hold figure at either corner is worse than before and negative, and no slew or capacitance miss is new or worse

Leakage at SS fell by 35%. The shares meet the targets (SLVT at most 28%, RVT at least 35%).

Final database and sign-off
---------------------------

The final stage (fill, final report, GDS) took about 10 minutes. ``make signoff`` then checked
signoff/power_sources.toml against the final database (``PASS: signoff/power_sources.toml
matches the database``) and ran the whole sign-off at ten jobs. Its check lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 70 s
    PASS  size         2 of 2 items passed, 92 s
    PASS  design       14 of 14 items passed, 99 s
    PASS  structure    6 of 6 items passed, 101 s
    PASS  grid         7 of 7 items passed, 113 s
    PASS  bench        16 of 16 items passed, 215 s
    PASS  coverage     6 of 6 items passed, 263 s
    PASS  crossings    6 of 6 items passed, 470 s
    PASS  macros       15 of 15 items passed, 488 s
    PASS  parasitics   3 of 3 items passed, 509 s
    FAIL  electrical   13 of 14 items passed, 509 s
            fail pending/*: nothing fails under the pending row sidelink_detector:electrical: remove the row
    FAIL  slack        42 of 43 items passed, 519 s
            fail pending/*: nothing fails under the pending row sidelink_detector:slack: remove the row
    PASS  corners      11 of 11 items passed, 528 s
    FAIL  equiv        5 of 6 items passed, 601 s
            fail registers: 1 of 12939 registers' next states differ from the synthesised netlist: g_lane[0].lane.square_imag[21]
    PASS  lvs          7 of 7 items passed, 666 s
    PASS  power        4 of 4 items passed, 923 s
    FAIL  ir           2 of 3 items passed, 1383 s
            fail pending/*: nothing fails under the pending row sidelink_detector:ir: remove the row
            note: static, with ideal supplies: VDD at the 360 points of power.sources; VSS at the 288 points of power.sources
    PASS  exceptions   3 of 3 items passed, 1640 s
    PASS  constrained  19 of 19 items passed, 1640 s
    FAIL  clocks       16 of 17 items passed, 1640 s
            fail pending/*: nothing fails under the pending row sidelink_detector:clocks: remove the row
    PASS  sdc          23 of 23 items passed, 1642 s
    FAIL  gatesim      18 of 24 items passed, 1756 s
            fail final/test=backpressure,case=mixed,seed=3: ... PSFCH beat mismatch ...
    PASS  routing      6 of 6 items passed, 1889 s
    PASS  drc          3 of 3 items passed, 1934 s

Slack, electrical, clocks and IR drop failed only on their pending rows, which the sign-off
requires removed once nothing fails under them: every setup, hold, slew, capacitance, port
skew and drop item passed. The rows are removed.

The equivalence failure is real. In the final database the register
``g_lane[0].lane/square_imag[21]`` (a scan-chain end, so one of the 764 port registers) is
clocked by ``clkbuf_port_8``, which hangs under ``clkbuf_trunk_south``, fed from
``clknet_1_0_0_decoder_clk``: the decoder's gated clock, not lane 0's. The tree step had
gathered the south strip's stray groups of three branches under one trunk and taken its feed
from the most common one. The register's combinational cone is the same in the synthesized and
the final netlists, cell for cell through buffers (455 cells, 16 start points), and the two
pin swaps of the global-route repair lie in the decoder and keep each cell's function, so the
clock is the only difference. The rtl check reports the same register against the RTL, and
the 6 gate-level runs that fail all fail on PSFCH beats, which this lane's correlator feeds.

The tree step now keys each strip's strays by edge and by their branch's root (the net above
the buffers, at a clock gate or a port), so a trunk only gathers groups of one branch. The
stage was run again on p9's placement to check the fix (see below); the whole flow from the
tree has not been run again.

The verdict and figures::

    figures: bench_slot_cycles=7462 bench_candidate_cycles=1377 synth_cells=92999 die_area_um2=34012 core_area_um2=33198 cell_area_um2=13224 wire_length_um=7.6913e+05 power_mw=94.094 period_ns=1 setup_slack_ns=0.002034 hold_slack_ns=0.006657 timed_endpoints=54740 exceptions=11 excepted_endpoints=7617 max_delays_ns=1 die_aspect=1.6
    SIGNOFF FAIL sidelink_detector (not signed off): 21 passed; failed: gatesim, equiv, ir, slack, clocks, electrical; open: rtl, record; not applicable: frozen, antenna, rebuilt, levels, faults

The whole run took about five and a half hours from an empty build folder. It was not run with
``--record``.

Sign-off figures by mode and corner (from the sign-off's report; slacks in ps, no TNS since no
endpoint misses)::

    mode   corner   setup    hold   port skew clk / ring_clk   worst slew (limit 320)
    func   SS         2.0    22.7   27.3 / 5.7                 319.5 (decoder/llr/_32491_/A2)
    func   TT       138.4    14.3   23.3 / 4.8                 303.2
    func   FF       205.2     6.7   21.2 / 4.3                 304.9
    shift  SS        95.0    22.7   27.3 / 5.7                 319.5
    shift  TT       383.4    14.3   23.3 / 4.8                 303.2
    shift  FF       524.0     6.7   21.2 / 4.3                 304.9

No pin is over its slew or capacitance limit in either mode at any corner, and every port
meets logic through a buffer (``port_buffers``, which ``test_mode`` had failed before it got
one). The worst setup path at SS runs from ``decoder/path_manager/group_parent[59]`` to
``decoder/llr/bit_pair[49]``, the path class that the LLR field's placement probes named.
Static IR drop with the bump feed points: VDD 1.07% (7.52 mV at ``decoder/path_llrs[3]``),
VSS 1.51% (10.5 mV at ``decoder/path_llrs[2]``), against 2% (p6: 2.18% and 3.68%). Power
94.1 mW at TT on the benches' workload.

Tree step with the fix, on p9's placement
-----------------------------------------

The tree stage with the fixed cts_repair.tcl was run on p9's placed database in a folder of its
own, up to the saved tree (``4_1_tree.odb``); its repair was not run. The balancing built one
trunk on the south strip, for the decoder's groups only, and moved lane 0's group on its own
buffer::

    Clock tree: clkbuf_trunk_south_0 fed from clknet_3_2_0_decoder_clk for 4 port registers, +31.4 to +7.6 ps from the mean
    Clock tree: port registers (global routes) from -24.9 to +11.1 ps of the mean at the slow corner, 0 over 50 ps
    Clock tree: port registers (global routes) from -20.4 to +11.5 ps of the mean at the fast corner, 0 over 50 ps
    Clock tree: macro clock pins (global routes) from -16.4 to +10.0 ps of the mean at the slow corner, 0 over 50 ps

A comparison of each clock pin's branch root (the net above its buffers) between the placed
database and the tree, made outside the repository on netlist dumps of both, found 1 of 12,957
clock pins on another branch in p9's final database (``g_lane[0].lane/square_imag[21]/CLK``,
``lane_clk[0]`` to ``decoder_clk``) and none in the fixed tree. That comparison is not part of
the flow; equivalence in the sign-off remains the check.

Own checks
----------

``make signoff`` ran the project's own scripts after the sign-off, on the final database::

    PASS scan shift: 16 chains shift their full length, 12933 flops
    PASS four-state: control outputs known after both resets, pass-through exact
    PASS vt mix: SLVT 5.2% (at most 28%), RVT 84.9% (at least 35%) of 95210 cells, leakage at SS 2880 to 1866 uW, final, no miss added at SS or FF
    PASS utilization: die 233.280 x 145.800 um at 1.600:1 east-west as specified, utilization 53.3% (53% at the start)
    Clock skew: clk port registers at slow up to -27.3 ps off the mean (decoder/crc_check/crc[39]$_SDFFE_PP1P_/CLK), 0 of 723 over 50.0 ps
    Clock skew: clk port registers at fast up to -19.3 ps off the mean (decoder/crc_check/crc[39]$_SDFFE_PP1P_/CLK), 0 of 723 over 50.0 ps
    PASS clock skew: the clock pins of 10 macros within 5% of the period or 30 ps of their clock's mean at slow and fast, worst 17.2 ps
