# Sidelink detector

The sidelink detector is the PSFCH feedback correlator and PSCCH polar list decoder of a V2X
modem's sidelink receiver. It stores one slot of equalized REs in four SRAM banks, correlates
the PSFCH resource elements of both antennas against the 12 cyclic shifts of the base
sequence, decides ACK, NACK or DTX for up to 32 monitored feedback resources, finds the PSCCH
subchannels that carry energy and decodes each of them with a CRC-aided successive-cancellation
list decoder (L = 4, N = 512). Decisions and SCI payloads leave on an AXI4-Stream to the
sidelink MAC. A 272-bit PSSCH soft-bit bus crosses the block through two flop stages. The block
is hardened flat in ASAP7 at 1.0 GHz with ten SRAM macros.

![Routed layout of run p12: the four store banks on the west, the ping-pong pair and the decoder's 2 x 2 LLR macros on the east, pass-through stages at both edges](doc/layout_routed.jpg)

Routed layout of run p10 (release 1.0), from the flow's final routing view
(reports/.../final_routing.webp.png, scaled to 900 pixels with ImageMagick's convert).
doc/layout_placed.jpg shows the placement of run p5.

## Release 1.0

Run p12 (commit 56d3f5b, runs/p12_slew_margin.rst) rebuilt the whole design from an empty
build folder with `make final FLOW_THREADS=12` and is **signed off**: `signoff run
signoff/sidelink_detector.toml -j 14 --release` gave `SIGNOFF PASS sidelink_detector: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults`, after a `--record` run wrote
runs/signoff.csv. Its figures: setup +4.9 ps at SS (func), hold +3.2 ps at FF, no slew or
capacitance miss, port-register skew 40.9/29.5/21.8 ps at SS/TT/FF, IR drop 1.08% on VDD and
1.51% on VSS, 94.2 mW at TT, cell area 13,233 um2. The change against release 1.0 is a slew
margin of 20% in the repair before routing (flow/config.mk), after which the routed ECO had no
slew miss to buffer. The own checks passed on p12's final database. Hand-off views were not
rebuilt from p12 (h11 belongs to p11). signoff/pending is empty.

Release 1.0 is commit c906a12: the RTL frozen at ddfab23, and the flow, constraints and
sign-off configuration of c906a12, with the database of run p10 (runs/p10_release.rst). p10
started from a clean checkout into an empty build folder and was continued in the same clone
at later commits, none of which changes an input of the stages up to detailed routing (the
flow keys stages by content); the stages from the routed ECO on ran at c906a12. Later commits
change only the run records, signoff/pending, the README and the integration notes.

Release 1.0 (p10) was not signed off. Its sign-off failed on one check, electrical: 27 pins are over the
320 ps slew limit at SS and 11 at TT and FF, in both modes, the worst
`decoder/llr/_31049_/A2` at 353.1 ps, on long nets in the LLR field. Every other check passes,
among them setup and hold at SS, TT and FF in both modes, port-register skew, IR drop, DRC,
LVS, equivalence with synthesis and with the RTL, and all 24 gate-level runs. The routed
timing ECO's buffering rounds, which would repair those nets, stopped three times in detailed
routing on pins without an access point (DRT-1231); the flow's ECO now swaps threshold-voltage
flavours only, which keeps every wire, met setup (-35.5 ps to +2.5 ps at SS) and took the
slew misses from 92 to 27. The item stood in signoff/pending until p12.

| Run on p10's database | Verdict |
|---|---|
| `make signoff FLOW_THREADS=12 SIGNOFF_CORES=10 SIGNOFF_ARGS="--release --record"` | the flow and the own checks passed; its sign-off stopped at once with `SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own`, so the two runs below were made separately |
| `signoff run signoff/sidelink_detector.toml -j 9 --record` (writes runs/signoff.csv) | `SIGNOFF FAIL sidelink_detector (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record` |
| `signoff run signoff/sidelink_detector.toml -j 14 --release` | `SIGNOFF FAIL sidelink_detector (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults` (the record check passes: 18 of 18 figures within 2% of runs/signoff.csv) |
| own checks (`scan-shift`, `four-state`, `vt-mix`, `utilization`, `clock-skew`, `clock-roots`, `power-sources`) | all pass |
| `make handoff-readback` on p10's final database (runs/h10_handoff_views.rst) | 65 of 65 checks pass |

## Targets and results

Figures name the run that gave them (runs/index.rst) or the check.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1.0 GHz, setup met | sign-off setup slack (ps) in `func`: SS +3.8, TT +137.9, FF +205.2; in `shift`: SS +75.2, TT +381.5, FF +515.3; TNS 0. The flow at SS: +18.5 placed, +0.27 at global route, -35.5 routed (TNS -0.55 ns), +2.5 after the ECO's flavour swaps, +3.8 after the Vt recovery | p10 |
| Ring clock | 250 MHz | met (sign-off) | p10 |
| Hold at SS and FF | met | sign-off hold slack (ps) in both modes: SS +22.5, TT +11.8, FF +5.4; TNS 0. 3,190 hold buffers (2,860 after the tree, 330 at global route; p7: 11,393) | p10 |
| Candidate throughput at A = 64 | at most 1,400 cycles | 1,377 cycles | p10 sign-off bench |
| Slot latency, back-to-back slots | at most 9,000 cycles | 7,462 (A = 64), 8,231 (A = 140) | p10 sign-off bench |
| Size | about 50,000 placed cells | 92,999 synthesized, 95,310 placed, 100,204 instances at global route, 95,158 cells on the final database without taps and fillers (planned size corrected in the specification) | p10 |
| Outline | 1.6:1, 53% at start | 233.280 x 145.800 um (34,012.2 um2, 1.600), frozen; 53.2% on the final database | p10, `make utilization` |
| Macros | ten, R0 or MY | ten, R0 or MY | p10 sign-off macros |
| Scan | 16 chains | 16 chains by clock branch, all shift their full length in simulation of the final netlist (12,933 flops) | p10, `make scan-shift` |
| Clock skew | port registers within 5% or 30 ps of the mean | sign-off: port registers on `clk` at most 44.8 ps from the mean at SS, 33.0 at TT, 25.0 at FF (limit 50; p9: 27.3 at SS); on `ring_clk` 5.5, 4.7 and 4.2 ps; macro clock pins within 27.3 ps (`make clock-skew`) | p10 |
| Clock branches | every clock pin on its own gate | `make clock-roots`: all 12,963 clock pins keep their branch from placement | p10 |
| Vt mix after recovery | SLVT at most 28%, RVT at least 35% | 5.0% SLVT, 10.0% LVT, 85.0% RVT of 95,158 cells (21.5% and 54.4% before); leakage at SS 2,900 to 1,870 uW | p10, `make vt-mix` |
| Static IR drop | at most 2% per rail | sign-off with the bump feed points: VDD 1.07% (7.52 mV), VSS 1.51% (10.6 mV) | p10 |
| Slew and capacitance | Liberty and SDC limits | sign-off: **not met**. 27 pins over the 320 ps slew limit at SS and 11 at TT and FF in both modes, worst `decoder/llr/_31049_/A2` at 353.1 ps (SS), 342.8 (TT), 344.3 (FF); no capacitance miss; every port buffered | p10 |
| Equivalence | final netlist against synthesis and RTL | every output, register, clock, reset and macro input proved equal to synthesis; against the RTL 12,905 of 12,949 register next states proved and 44 shown equal in 64 random runs of 20,000 cycles | p10 |
| Gate-level simulation | benches pass on the final netlist | 24 of 24 runs pass | p10 |
| DRC, LVS, routing | clean | sign-off: drc (258 rules, 0 violations), lvs and routing pass | p10 |
| Power | reported | 94.2 mW at TT on the benches' workload, 66.0 mW of it in the macros (typical-only SRAM views, an estimate) | p10 |
| Coverage | 90% lines and branches | 99.7% lines, 99.3% branches | p10 sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | p10 sign-off mutants |

The surviving control mutant (lane 1's
`energy_valid` stuck at 1 in reset) changes no port in any test that was tried, and is listed
as a weakness of the testbench. CI runs the regression beside the flow, and its global
placement leaves out the timing-driven and routability passes (the checks that it feeds do not
depend on them); `make ci` prints each step's time.

The stages after detailed routing are a scripted timing ECO on the routed database
(`flow/scripts/route_eco.tcl`) and the Vt recovery (`flow/scripts/vt_recovery.tcl`), which
guards setup, hold, slew and capacitance at both corners. The ECO first swaps
threshold-voltage flavours on the failing paths and on the drivers of nets with slew misses,
which keeps every wire, and stops if any routed net loses its wires; its buffering and routing
rounds run only where `ROUTE_ECO_ROUNDS` allows them, and the flow sets none
(flow/flow.mk). The hand-off views (`make handoff`) were built from p10's final database and
read back (`make handoff-readback`: 65 checks passed, runs/h10_handoff_views.rst); the Liberty
models' port slack lies within 39.8 ps of the block's own timing at SS and 18.3 ps at FF,
against the 50 ps bound of that comparison (doc/integration.rst).

## RTL freeze

The RTL is frozen at commit ddfab23, and the outline with it at 233.280 x 145.800 um (1.6:1),
which the floorplan step derived from that netlist in runs p5 and p6. The floorplan step now
places the frozen outline and stops with an error if a later netlist needs more than 2% more
area. Coverage runs in CI from the freeze on.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | arithmetic, units, memories, clocks, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, record formats, reset behaviour |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [runs/](runs/) | run table and records |

## Tools

The build needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog 13 or later (the scan and four-state simulations) and Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing, then `make ci` |
| `make ci` | model vectors check, testbench, mutants and coverage through `signoff`, the flow through global placement, `signoff --early` and the floorplan and scan check |
| `make cases` | regenerates the test vectors from the reference model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | the flow through detailed placement (build/flow); `cts`, `global_route`, `detail_route`, `route_eco`, `vt_recovery` and `final` go further |
| `make scan-shift`, `four-state`, `vt-mix`, `utilization`, `clock-skew`, `clock-roots`, `power-sources` | the project's own checks on a database (`CHECK_RESULTS`); `clock-roots` fails when any register's or macro's clock pin has left the clock branch (port, gate or inverter output) that it had after placement |
| `make signoff` | the whole flow to GDS, the whole sign-off and the own checks; `SIGNOFF_ARGS` passes an option such as `--record` or `--release` to the sign-off (one of them: the sign-off refuses both in one run, and a release run compares with the record, so record first) |
| `make handoff` | the hand-off views from the final database in build/handoff: GDS, abstract LEF, Liberty and SPEF at SS and FF, netlists with and without supply pins, SDC |
| `make handoff-readback` | builds the views if needed and reads each back once (OpenROAD for LEF, GDS and netlists, OpenSTA for the Liberty models in a small top); `HANDOFF_SOURCE` names another results folder, `HANDOFF_THREADS` the threads; writes `readback/figures.rst` |

Make `build/` a link to a folder outside the checkout (for example under /var/cache) to keep
databases between checkouts. Every stage reruns when the content of its inputs changes.
