p13: release 1.1
================

Run p13 built and signed off release 1.1 in one command, from a clean checkout of commit
c432a9f with an empty build folder::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=12

The flow ran at its default of twelve threads. The command exited with 0 after 141
minutes, and its sign-off ended with::

    SIGNOFF PASS sidelink_detector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The commit differs from p12's (56d3f5b) in the stage hashes, which take paths relative to the
checkout, in the default thread count, which is now 12, and in the testbench. None of these
changes an input of the layout, and p13 repeated every figure of p12.

Flow (from the stage logs)
--------------------------

- Synthesis 2.8 min, floorplan 1.6 min, global placement 12.3 min, tree 8.0 min, global
  route 12.9 min, detailed routing 59.3 min at twelve threads (peak 37.7 GB), 0 violations,
  wire 766,554 um. Detailed routing took 13 minutes longer than p12's on the same machine kind
  (p12: 46 minutes).
- 2,900 hold buffers after the tree and 366 at global route (3,266 in all). Global route's
  repair found 42 slew misses against the 20% margin and inserted 54 buffers in 33 nets.
- Routed ECO: 0 slew and 0 capacitance misses before it. Setup at SS went from -36.1 ps to
  +4.2 ps by 155 and then 24 flavour swaps (31 failing endpoints, then 2), with every wire kept
  and no routing round, in 135 s.
- Vt recovery (8.7 min): slow setup 4.2 to 4.9 ps, slow hold 15.0 to 26.2 ps, fast hold 1.4 to
  3.2 ps, leakage at SS 2,895.8 to 1,846.1 uW, no slew or capacitance miss at either corner.

Every count, slack and leakage figure here equals p12's.

Vt mix
------

``make vt-mix`` (one of the own checks of ``make signoff``) counted the final database against
the routed ECO's, before the Vt recovery::

    flavour      before    share      after    share    taps and fill
    SLVT          20417    21.4%       4542     4.8%            26343
    LVT           22936    24.1%       8848     9.3%            44806
    RVT           51919    54.5%      81882    85.9%            64454
    total         95272               95272                    135603

    corner   figure                     before      after
    SS       leakage (uW)               2895.8     1846.1
    SS       setup WNS (ps)                4.2        4.9
    SS       hold WNS (ps)                15.0       26.2
    SS       setup misses                    0          0
    SS       hold misses                     0          0
    SS       slew misses                     0          0
    SS       capacitance misses              0          0
    FF       setup WNS (ps)              217.5      202.2
    FF       hold WNS (ps)                 1.4        3.2
    FF       setup misses                    0          0
    FF       hold misses                     0          0
    FF       slew misses                     0          0
    FF       capacitance misses              0          0
    PASS vt mix: SLVT 4.8% (at most 28%), RVT 85.9% (at least 35%) of 95272 cells, leakage at SS 2896 to 1846 uW, final, no miss added at SS or FF

The recovery took SLVT from 20,417 cells to 4,542 and LVT from 22,936 to 8,848, so RVT rose by
29,963, and it cut the leakage at SS by 36%. It added no miss at either corner. The cells are
counted with the tie cells and without taps, fillers and decaps, which are listed apart.

Sign-off
--------

Every check that applies passed, among them the record check (18 of 18 figures within 2% of
runs/signoff.csv), gate-level simulation (all 12 runs on the synthesized and the final netlist,
each from three random starts and from all ones), mutants (30 of 30, and 20 of 20 in control
logic), coverage (99.7% of lines, 99.3% of branches), equivalence with synthesis and with the
RTL, DRC (258 rules, 0 violations), LVS and routing. The sign-off took 13 minutes at twelve
cores. Its figures (ps unless named):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup WNS func / shift
     - +4.9 / +124.1
     - +136.4 / +400.4
     - +202.6 / +529.1
   * - setup TNS, func and shift
     - 0
     - 0
     - 0
   * - hold WNS, func and shift
     - +26.2
     - +13.7
     - +3.2
   * - hold TNS, func and shift
     - 0
     - 0
     - 0
   * - port-register skew, clk (723 registers)
     - 40.9
     - 29.5
     - 21.8
   * - port-register skew, ring_clk (41 registers)
     - 5.3
     - 4.3
     - 3.9
   * - slew misses (worst pin), func and shift
     - 0 (319.3)
     - 0 (282.4)
     - 0 (282.6)
   * - capacitance misses (worst, fF)
     - 0 (12.6)
     - 0 (13.2)
     - 0 (14.0)

Static IR drop: VDD 1.08% (7.53 mV), VSS 1.51% (10.6 mV), at most 2% per rail. Power at TT
94.21 mW, 66.0 mW of it in the macros. Clock slew at TT 26.0 ps. Cell area 13,233.4 um2,
95,272 cells (84,735 logic cells without buffers and ties), utilization 53.3%, die 233.280 x
145.800 um (34,012.2 um2). Worst setup path at SS: ``decoder/llr/group_sum[21]`` to
``decoder/llr/bit_pair[58]``. Worst hold at FF: ``decoder/llr/held_32[52]`` to the scan input of
``decoder/llr/held_32[50]``.

The sign-off's timing check gives each exception's endpoints, which the integration notes
list. In ``func`` and ``shift`` alike the clock crossings cover 83 endpoints from ``clk`` to
``ring_clk`` and 937 from ``ring_clk`` to ``clk``. The reset bound covers 6 endpoints in
``func`` and 1,761 in ``shift``, and the false path from the resets to the outputs 0 and 3.
Counted for each exception and mode, with each bound and its hold false path apart, that is
the recorded 7,617.

Own checks
----------

``make signoff`` ran the own checks after the sign-off, on the same final database, and all
passed::

    PASS: signoff/power_sources.toml matches the database
    PASS scan shift: 16 chains shift their full length, 12933 flops
    PASS four-state: control outputs known after both resets, pass-through exact
    PASS vt mix: SLVT 4.8% (at most 28%), RVT 85.9% (at least 35%) of 95272 cells, leakage at SS 2896 to 1846 uW, final, no miss added at SS or FF
    PASS utilization: die 233.280 x 145.800 um at 1.600:1 east-west as specified, utilization 53.3% (53% at the start)
    PASS clock skew: the clock pins of 10 macros within 5% of the period or 30 ps of their clock's mean at slow and fast, worst 25.6 ps
    PASS: every clock pin of 6_final.odb keeps its branch from placement

The command took 2 h 21 min in all, with a peak of 37.7 GB in detailed routing. The hand-off
views were built from this database in the same build folder, as run h13.

Second checkout
---------------

A second clone of c432a9f at another path, with a copy of p13's stage stamps in its build
folder, took every stage as built. ``make final`` there printed nothing, changed no stamp and
exited with 0, and its final stage's hash file equalled p13's. Before commit 6896290 the hashes
held the checkout's absolute path, so such a clone ran the flow again from synthesis.

Weaknesses and what was not run
-------------------------------

The figures of the new ``core_reset`` check are the frozen RTL's, measured in simulation, so
that check follows no figure of the specification. The hold margin at FF is 3.2 ps, thin against
the few picoseconds that flat timing at a top can lose (integration notes, Hold margin). The
SRAM macros have typical timing views only, so every figure on a path at a macro, the power and
the drop are estimates. Nothing was left out of the sign-off.
