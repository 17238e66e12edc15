p11: routed ECO routed again in full
====================================

Release 1.0 (run p10) failed sign-off on 27 slew misses at SS, all on four long nets in the
LLR field, which need buffers. The routed ECO's buffering rounds had stopped three times in
detailed routing with DRT-1231 on pins of nets that the ECO had not changed, and the first stop
fell on the same pin (``decoder/write_data[254]$_DFF_P_/SE``) in the first pass of two attempts
with different changes. The fault therefore lies with routing again on top of the old wires,
not with the change. Commit ac561de makes one routing round the default and removes every
wire before it (``ROUTE_ECO_REROUTE = all``), so that the router routes the whole design again
from its global routes, which the database keeps as guides. In ``changed`` mode a DRT-1231 stop
now falls back to the same full routing. The flavour swaps then run again on the new wires.

p11 ran ``make final FLOW_THREADS=12`` at commit ac561de in p10's clone and build folder. Only
the routed ECO's inputs changed, so the stages up to detailed routing were not run again (the
flow keys them by content) and their databases are p10's.

Routed ECO
----------

The first phase is p10's: the flavour swaps on the routed wires, with the same figures::

    Timing before the ECO (ps)
    slow          -35.5       -551.8       24.9          0.0
    fast          218.5          0.0        3.9          0.0
    Before the ECO: 92 slew and 0 capacitance misses
    After the first flavour swaps: 27 slew and 0 capacitance misses
    slow            2.5          0.0       22.5          0.0
    fast          218.5          0.0        3.9          0.0

The round repaired the four nets with misses on the wire estimate scaled 2.19 times (6
buffers), found no setup miss and added one hold buffer for the 5 ps margin. Detailed
placement moved only the 7 new cells (at most 2.7 um). All 95,465 nets then lost their wires,
and detailed routing at twelve threads took 1 hour 58 minutes (peak 39.9 GB) and ended clean
after eight passes (39,208, 6,466, 5,015, 234, 13, 1, 1, 0 violations; p10's detailed route:
39,018 after the first pass). No DRT-1231 stop came. Wire length is 768,147 um (p10:
768,306 um).

Routing again moved the slack by less than the flow's first route did, but it put 28 other
nets over the slew limit. The round's flavour swaps took their drivers to SLVT where they were
not already, which left one net::

    Timing after round 1 (ps)
    corner    setup WNS    setup TNS   hold WNS     hold TNS
    slow            3.9          0.0       23.1          0.0
    fast          218.0          0.0        5.3          0.0
    After round 1: 28 slew and 0 capacitance misses
    Route ECO: round 1, 3 drivers of nets with misses swapped to SLVT
    After the round 1 flavour swaps: 4 slew and 0 capacitance misses
    Route ECO: done in 7894 s

The net is ``decoder/llr/net10536``: a BUFx6f in SLVT drives 74 sinks (64 OA211x2 C pins)
over 32.5 fF of wire in a 43.6 x 13.5 um box. Its four farthest pins read 320.5 to 320.8 ps
against 320 ps at SS, with 113 ps at the driver's output, so the wire sets the slew. A probe on
the ECO's database took the driver's input stage (an INVx4 in RVT) to SLVT: the driver's input
slew fell from 44 to 36 ps and the far pins did not move (320.81 ps). Only a buffer or a
stronger driver, and so another routing round, can close it.

Vt recovery and final
---------------------

The Vt recovery took 22 minutes and kept every guard::

    corner   figure           before        after
    slow     setup WNS           3.9          4.5
    slow     hold WNS           23.1         23.0
    fast     setup WNS         222.8        206.2
    fast     hold WNS            5.3          6.3
    slow     leakage          2900.4       1852.0
    slow     slew                  4          4

SLVT went from 21.5% to 4.8% and RVT from 54.4% to 85.6% of 95,165 cells.

Sign-off
--------

The own checks passed on the final database: scan-shift (16 chains, 12,933 flops),
four-state, vt-mix (SLVT 4.8%, RVT 85.6% of 95,165 cells, leakage at SS 2,900 to 1,852 uW),
utilization (53.2%, die 233.280 x 145.800 um), clock-skew (macro clock pins within 27.4 ps)
and clock-roots (every clock pin on its placement branch). ``make power-sources`` found
signoff/power_sources.toml unchanged.

``signoff run signoff/sidelink_detector.toml -j 9 --record`` (in a checkout of 076a5af beside
the lock, on p11's build folder; 35 minutes) wrote runs/signoff.csv::

    OPEN  electrical   11 of 13 items passed, 614 s
            fail slew/func/SS: 4 pins over; worst decoder/llr/_25082_/C 0.3206 ns (at most 0.32), decoder/llr/_25066_/C 0.3206 ns (at most 0.32)
            fail slew/shift/SS: 4 pins over; worst decoder/llr/_25082_/C 0.3206 ns (at most 0.32), decoder/llr/_25066_/C 0.3206 ns (at most 0.32)
    SIGNOFF OPEN sidelink_detector (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slew at TT and FF is met in both modes (p10: 11 misses at each). Against p10's record the
figures moved as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - p10
     - p11
   * - setup slack, worst (ps)
     - +3.8
     - +4.5
   * - hold slack, worst (ps)
     - +5.4
     - +6.3
   * - slew misses at SS, TT, FF
     - 27, 11, 11
     - 4, 0, 0
   * - wire length (um)
     - 768,307
     - 768,148
   * - cell area (um2)
     - 13,220.1
     - 13,220.9
   * - power at TT (mW)
     - 94.15
     - 94.14

The ``--release`` run of p11 was started after the recorded one and stopped with the machine
before it ended; its verdict was never written, and p11 has no release verdict. The machine
that replaced it started with an empty build folder, so p11's databases are gone and its
figures stand only in this record and in runs/signoff.csv.

What was not run
----------------

A second routing round, which would buffer the last net, was not run: routed again in full it
takes two hours, and it can put other nets over the limit as the first round did. The next
attempt should run the second round in ``changed`` mode on this round's fresh wires, where
DRT-1231 falls back to routing in full.
