p12: slew margin before routing, release sign-off PASS
=====================================================

Run p12 rebuilt the whole design from an empty build folder (``make final FLOW_THREADS=12``,
commit 56d3f5b) on a new machine, with one change against p11: the slew repair before routing
aims at 80% of each limit (``SLEW_MARGIN = 20`` in flow/config.mk), because routed wires had
gone over the placement and global-route estimate (p10: 9 slew misses after global route, 92
on extracted parasitics; p11: one net 0.8 ps over after its routing round).

Flow (from the stage logs)
--------------------------

- Synthesis 2.5 min, floorplan 2 min, placement 16 min, tree 7 min, global route 9 min,
  detailed routing 46 min at twelve threads (peak 37.0 GB), 0 violations after eight passes,
  wire 766,554 um.
- Placed cells 95,310; 2,900 hold buffers after the tree, 366 at global route (3,266 in all;
  p10: 2,860 and 330). Global route's repair found 42 slew misses against the margin and
  inserted 54 buffers in 33 nets.
- Routed ECO: 0 slew and 0 capacitance misses before it; setup at SS from -36.1 ps to +4.2 ps
  by 179 flavour swaps, every wire kept, no routing round (146 s).
- Vt recovery (9 min): slow setup 4.2 to 4.9 ps, slow hold 15.0 to 26.2 ps, fast hold 1.4 to
  3.2 ps, leakage at SS 2,896 to 1,846 uW, no slew or capacitance miss at either corner; SLVT
  4.6%, LVT 8.2%, RVT 87.3% of logic cells.

Own checks (``make scan-shift four-state vt-mix utilization clock-skew clock-roots`` and
``make power-sources``) all passed: 16 chains, 12,933 flops; SLVT 4.8%, RVT 85.9% of 95,272
cells; utilization 53.3%, die 233.280 x 145.800 um (1.600:1); macro clock pins within 25.6 ps;
every clock pin on its placement branch; signoff/power_sources.toml unchanged.

Sign-off
--------

``signoff run --record`` (-j 7) wrote runs/signoff.csv and failed only on the stale pending row
for electrical ("nothing fails under the pending row"); the row was removed. ``signoff run
--release`` (-j 14) then gave::

    SIGNOFF PASS sidelink_detector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of the recorded run (ps unless named):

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
   * - setup TNS
     - 0
     - 0
     - 0
   * - hold WNS func and shift
     - +26.2
     - +13.7
     - +3.2
   * - port-register skew, clk (723 registers)
     - 40.9
     - 29.5
     - 21.8
   * - port-register skew, ring_clk (41 registers)
     - 5.3
     - 4.3
     - 3.9
   * - slew misses (worst pin)
     - 0 (319.3)
     - 0 (282.4)
     - 0 (282.6)

Static IR drop: VDD 1.08%, VSS 1.51% (at most 2%). Power at TT 94.21 mW. Cell area
13,233.4 um2, die 34,012.2 um2. Clock slew at TT 26.0 ps. Worst setup path at SS:
decoder/llr/group_sum[21] to decoder/llr/bit_pair[58]; worst hold at FF:
decoder/llr/held_32[52] to held_32[50] (scan input).

What was not run
----------------

The hand-off views were not built from p12's database in this run (h11 belongs to p11). The
release's hold margin at FF is 3.2 ps, thin against the 4 to 6 ps worse hold that flat timing
at a top can show.
