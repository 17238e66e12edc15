p16: release 1.2 rebuilt in one command
=======================================

Run p16 rebuilt release 1.2 from a clean clone of commit 5cbb905 (the RTL, constraints and flow
of commit 1ab709e, which run p15 signed off) with an empty build folder, in one command::

    make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12

Every stage ran, and the command exited with 0 after 192 minutes (11,496 s) at twelve flow
threads::

    SIGNOFF PASS sidelink_detector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record it wrote, runs/signoff.csv, is the same as p15's, figure for figure. The same build
folder was then brought to commit bac265b, which changes documents, the PSFCH record time check
and its Makefile target but no stage input, and the release sign-off ran in the same command::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=12

No stage ran again (their input hashes were unchanged), and the command exited with 0 after 25
minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sidelink_detector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Result
   * - Synthesis
     - 3.4
     - 97,357 cells
   * - Floorplan
     - 1.5
     -
   * - Global placement
     - 14.9
     - timing-driven worst slack -4.4 ps
   * - Detailed placement
     - 3.0
     -
   * - Clock tree
     - 10.7
     -
   * - Global route
     - 13.3
     -
   * - Detailed routing
     - 59.4
     - 0 violations, 782,552 um, peak 37.6 GB
   * - Clock sinks
     - 29.5
     - 1 sink moved (101.2 um to 4.5 um from its leaf buffer), as in p15
   * - Routed ECO
     - 3.4
     - setup at SS -11.6 to +4.1 ps by 113 flavour swaps, every wire kept
   * - Final report
     - 6.9
     -

Every figure matches p14 and p15 where they ran the same stage.

Sign-off figures
----------------

The release run's report has the same 95 figures as p15's release run, every one equal but the
RTL simulation time: setup +4.4 ps at SS in ``func`` (+94.4 in ``shift``), +137.3 at TT, +202.3
at FF; hold +27.1, +13.7 and +3.3 ps; clock slew 35.3 ps; static IR drop 1.52% (10.7 mV); power
94.8 mW at TT, 66.0 mW of it in the macros. The own checks passed in both runs: scan shift of
16 chains (13,270 flops), four-state, Vt mix, utilization, clock skew, clock roots, power
sources, and the floorplan and scan check.

What this run shows
-------------------

The flow repeats exactly at a fixed thread count, and release 1.2 is built and signed off from
committed files by ``make signoff``. The clean rebuild that p15 did not run is done.
