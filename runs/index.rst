Runs
====

Each run below was made from the commit it names, with the flow in ``flow/`` and the
constraints in ``constraints/``, at eight threads or fewer up to p8 and at ten to twelve from
p9 on. Slacks are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, the specification's uncertainty and scan flops in, from the
flow's placement estimate of the parasitics. Cell counts leave out tap cells, and the area
leaves out the macros (4,307 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - s1
     - 8b32588
     - synthesis
     - 95,209
     - 
     - 
     - 
     - 
     - 
     - 15,938
     - `s1 <s1_first_synthesis.rst>`_
   * - p1
     - 8b32588
     - detailed placement
     - 99,341
     - -311
     - -119.3
     - 52 endpoints
     - 1.2% of tiles at global placement
     - 
     - 13,189
     - `p1 <p1_first_placement.rst>`_
   * - p2
     - fe1099c
     - detailed placement
     - 99,476
     - -314.6
     - -136.3
     - -7.9 at FF (ideal clocks)
     - 
     - 
     - 13,045
     - `p2 <p2_clean_placement.rst>`_
   * - p3
     - b15f6ad
     - detailed placement
     - 92,354
     - -65.4
     - -4.95
     - 74 endpoints (ideal clocks)
     - 1.6% of tiles at global placement
     - 
     - 12,615
     - `p3 <p3_decoder_paths.rst>`_
   * - p4
     - 44d6313
     - clock tree (repair stopped)
     - 90,671
     - -73.2
     - -4.45
     - -13.5 (ideal clocks); after the tree, repair stopped at -40.9
     - 1.7% of tiles at global placement
     - 
     - 12,489
     - `p4 <p4_first_tree.rst>`_
   * - p5
     - fdfa492
     - global route
     - 93,146
     - -9.2 (placed), +0.3 (tree), -106.2 (global route)
     - -0.03 (placed), -3.55 (global route)
     - -0.8 after the tree, +2.1 at global route
     - 1.7% of tiles at global placement, none at global route
     - 
     - 12,814
     - `p5 <p5_decoder_unit_per_cycle.rst>`_
   * - p6
     - 0731bf6 (tree step of 1285360)
     - detailed route (clean), final report, whole sign-off (FAIL: setup, slew, port skew, IR, RTL names)
     - 93,146 placed, 108,009 at global route
     - -9.2 (placed), +0.4 (tree), -57.3 (global route), -74.7 (routed, extracted)
     - -0.03 (placed), -0.43 (global route), -2.89 (routed)
     - +20.0 after the tree, +11.4 at global route, no miss routed
     - none at global route; router 44,623 after the first pass, 0 after the eighth
     - 0 (sign-off)
     - 12,814 (placed)
     - `p6 <p6_full_pass.rst>`_
   * - c1
     - 2eb4ae9 with the macro lift
     - detailed placement, global-route probes
     - p6 netlist
     - -16.5 (placed, E1)
     - -0.02 (placed, E1)
     - 
     - 4 extra probe iterations against 14 for p6
     - 
     - 
     - `c1 <c1_macro_lift.rst>`_
   * - s2
     - 516069f with flow/scripts/rtl_registers.tcl
     - synthesis, rtl check
     - 93,018
     - 
     - 
     - 
     - 
     - 
     - 15,931
     - `s2 <s2_rtl_registers.rst>`_
   * - g1
     - 27d9f51 with the new grid
     - power grid on p6's final database
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `g1 <g1_power_grid.rst>`_
   * - p7
     - 7612eaf
     - global route; detailed route stopped in its third pass
     - 92,999 synthesized, 95,547 placed, 109,188 at global route
     - -10.6 (placed), +3.2 (tree), +0.7 (global route)
     - -0.01 (placed), 0 (global route)
     - +20.0 after the tree (11,389 hold buffers), +19.4 at global route
     - 1.48% of tiles at global placement; 6 extra iterations, none at global route
     - router 39,966 after the first pass, 7,201 after the second
     - 
     - `p7 <p7_register_keeping.rst>`_
   * - l1
     - 7612eaf with a longer wire estimate in placement
     - global-route probes on p7's netlist
     - 100,159 placed (g15)
     - -11.6 (placed), -50.4 (probe without repair)
     - -0.59 (probe)
     - 
     - 6 extra probe iterations
     - 
     - 
     - `l1 <l1_llr_wire_estimate.rst>`_
   * - p8
     - e4fa2dc
     - global route
     - 92,999 synthesized, 95,310 placed, 100,796 at global route
     - +18.5 (placed), +1.7 (tree), +0.2 (global route)
     - 0 (placed), 0 (global route)
     - +10.0 after the tree (3,432 hold buffers), +10.0 at global route (330 more)
     - 1.54% of tiles at global placement; 6 extra iterations, none at global route
     - 
     - 
     - `p8 <p8_hold_margin.rst>`_
   * - p9
     - 268a0f4
     - whole flow to GDS from an empty build folder, whole sign-off (SIGNOFF FAIL: equiv, rtl and gatesim from one misclocked register)
     - 92,999 synthesized, 95,310 placed, 100,230 at global route
     - +18.5 (placed), no miss (tree), +0.02 (global route), -25.9 (routed), +1.6 (ECO), +2.0 (Vt recovery); sign-off met
     - 0 (placed), 0 (global route), -0.56 (routed), 0 (ECO and after)
     - +10.0 after the tree (2,843 hold buffers), +10.0 at global route (367 more), +6.7 at FF on the final database; sign-off met
     - 6 extra iterations, none at global route
     - router 0 after seven passes; sign-off drc, lvs and routing pass
     - 13,224 (sign-off)
     - `p9 <p9_port_balance.rst>`_
   * - h9
     - 37b37f1 scripts on p9's final database
     - hand-off views and their read-back
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `h9 <h9_handoff_views.rst>`_
   * - p10
     - 3d26fae to c906a12 (release 1.0), clean checkout, empty build folder
     - release 1.0: whole flow to GDS, whole sign-off with --record, then --release (SIGNOFF FAIL: electrical, 27 slew misses at SS)
     - 92,999 synthesized, 95,310 placed, 100,204 at global route, 95,158 final (sign-off)
     - +18.5 (placed), +0.27 (global route), -35.5 (routed), +2.5 (ECO flavour swaps), +3.8 (Vt recovery); sign-off met
     - 0 (placed), 0 (global route), -0.55 (routed), 0 (ECO and after)
     - +10.0 after the tree (2,860 hold buffers), +10.0 at global route (330 more), +5.4 at FF on the final database; sign-off met
     - 6 extra iterations, none at global route
     - router 0 after nine passes; sign-off drc, lvs and routing pass
     - 13,220 (sign-off)
     - `p10 <p10_release.rst>`_
   * - h10
     - c906a12 on p10's final database
     - hand-off views of release 1.0 and their read-back (65 of 65 checks)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `h10 <h10_handoff_views.rst>`_
   * - p11
     - ac561de (flow), stages up to detailed routing reused from p10; sign-off at 076a5af
     - routed ECO with one routing round routed again in full, Vt recovery, final, whole sign-off with --record (SIGNOFF OPEN: electrical, 4 slew misses at SS on one net); the --release run was stopped with the machine
     - 95,165 final
     - +2.5 (ECO flavour swaps), +3.9 (round 1), +4.5 (Vt recovery); sign-off met
     - 0 (ECO and after)
     - +23.1 at SS, +5.3 at FF after round 1 (1 hold buffer), +6.3 at FF on the final database; sign-off met
     - 
     - router 0 after eight passes; sign-off drc, lvs and routing pass
     - 13,221 (sign-off)
     - `p11 <p11_full_reroute_eco.rst>`_
   * - h11
     - ac561de on p11's final database
     - hand-off views of p11 and their read-back (65 of 65 checks)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `h11 <h11_handoff_views.rst>`_
   * - p12
     - 56d3f5b, empty build folder, new machine
     - whole flow to GDS, whole sign-off with --record, then --release: SIGNOFF PASS
     - 95,310 placed, 100,318 at global route, 95,272 final
     - +18.5 (placed), 0.0 (global route), -36.1 (routed), +4.2 (ECO swaps), +4.9 (Vt recovery); sign-off +4.9
     - 0
     - +3.2 at FF on the final database (3,266 hold buffers); sign-off met
     - none
     - router 0 after eight passes; sign-off drc, lvs and routing pass
     - 13,233 (sign-off)
     - `p12 <p12_slew_margin.rst>`_
   * - p13
     - c432a9f, clean checkout, empty build folder (release 1.1)
     - ``make signoff SIGNOFF_ARGS=--release``: whole flow to GDS, sign-off and own checks in one command, SIGNOFF PASS
     - 95,310 placed, 95,272 final
     - +18.5 (placed), 0.0 (global route), -36.1 (routed), +4.2 (ECO swaps), +4.9 (Vt recovery); sign-off +4.9
     - 0
     - +3.2 at FF on the final database (3,266 hold buffers); sign-off met
     - none
     - router 0; sign-off drc, lvs and routing pass
     - 13,233 (sign-off)
     - `p13 <p13_release.rst>`_
   * - h13
     - c432a9f on p13's final database
     - hand-off views of release 1.1 and their read-back (65 of 65 checks)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `h13 <h13_handoff_views.rst>`_
   * - e1
     - 8db95b0 (ECO stage with ``ECO_REROUTE=all``) on p13's final database
     - ECO 1: cones copied, chains spliced and balanced, global route of every net; detailed routing stopped unfinished
     - 4,686 added, 2,073 removed (97,885)
     - 
     - 
     - 
     - 121 (global route of every net)
     - router 4,982 after seven iterations, unfinished
     - 
     - `e1 <e1_nack_only_eco.rst>`_
   * - e2
     - 0bb84a4 and its successor, on p13's final database
     - ECO 1 in four stages: new cells placed by the global placer, every net routed (0 violations, setup -54.7 ps and 154 slew misses on unchanged logic), then only the 10,813 changed nets routed (0 violations after a fresh-session restart on DRT-1231); after flavour swaps setup and slew met, hold -24.0 ps at FF on new flops' scan inputs
     - 4,686 added, 2,073 removed
     - +3.0 at SS after flavour swaps (route ECO stage, not sign-off)
     - 
     - -11.3 at SS, -24.0 at FF (route ECO stage)
     - 0 (global route of the changed nets)
     - router 0
     - 
     - `e2 <e2_nack_only_eco.rst>`_
   * - p14
     - 6daa8ab (flow), 98e1744 (sign-off), empty build folder (release 1.2)
     - ``make signoff SIGNOFF_ARGS=--record``: whole flow to GDS, sign-off and own checks; SIGNOFF FAIL on one clock pin's slew (64.5 ps at TT, limit 60), every other check passed
     - 97,357 synthesized, 99,357 final
     - -4.4 (placed), -2.4 (tree), +0.39 (global route), -11.6 (routed), +3.9 (ECO swaps); sign-off +4.2
     - 0
     - +4.0 at FF in sign-off (3,420 hold buffers)
     - none
     - router 0; sign-off drc, lvs and routing pass
     - 13,712 (sign-off)
     - `p14 <p14_release.rst>`_
   * - p15
     - 1ab709e, p14's build folder from the clock sink stage on (release 1.2)
     - ``make signoff SIGNOFF_ARGS=--record``: clock sink stage (1 sink moved), routed ECO, Vt recovery, final, sign-off and own checks, SIGNOFF PASS; then ``--release`` SIGNOFF PASS (29 passed, record 18 of 18)
     - 99,357 final
     - +4.1 (ECO swaps), +4.4 (Vt recovery); sign-off +4.4
     - 0
     - +3.3 at FF in sign-off
     - none
     - router 0; sign-off drc, lvs and routing pass
     - 13,712 (sign-off)
     - `p15 <p15_release.rst>`_
   * - h15
     - 1ab709e on p15's final database
     - hand-off views of release 1.2 and their read-back (65 of 65 checks)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `h15 <h15_handoff_views.rst>`_
   * - p16
     - 5cbb905, empty build folder (release 1.2); release sign-off at bac265b
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder (192 min), SIGNOFF PASS, record equal to p15's; then ``make signoff SIGNOFF_ARGS=--release`` on the same build (no stage rerun), SIGNOFF PASS (29 passed, record 18 of 18)
     - 97,357 synthesized, 99,357 final
     - -4.4 (placed), -11.6 (routed), +4.1 (ECO swaps); sign-off +4.4
     - 0
     - +3.3 at FF in sign-off
     - none
     - router 0; sign-off drc, lvs and routing pass
     - 13,712 (sign-off)
     - `p16 <p16_release.rst>`_
   * - b1
     - 84b3385
     - ``make psfch-bound JOBS=3``: PSFCH record time in RTL simulation for ``NUM_LANES`` 2 to 8, every record within the interface's bound
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `b1 <b1_psfch_bound.rst>`_
   * - h16
     - bac265b on p16's final database
     - hand-off views of the rebuilt release 1.2 and their read-back (65 of 65 checks), figures equal to h15's
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `h16 <h16_handoff_views.rst>`_
