# Sidelink detector

The sidelink detector is the PSFCH feedback correlator and PSCCH polar list decoder of a V2X
modem's sidelink receiver. It stores one slot of equalized REs in four SRAM banks, correlates
the PSFCH resource elements of both antennas against the 12 cyclic shifts of the base
sequence, decides ACK, NACK or DTX for up to 32 monitored feedback resources, finds the PSCCH
subchannels that carry energy and decodes each of them with a CRC-aided successive-cancellation
list decoder (L = 4, N = 512). Decisions and SCI payloads leave on an AXI4-Stream to the
sidelink MAC. A 272-bit PSSCH soft-bit bus crosses the block through two flop stages. The block
is hardened flat in ASAP7 at 1.0 GHz with ten SRAM macros.

![Routed layout of run p9: the four store banks on the west, the ping-pong pair and the decoder's 2 x 2 LLR macros on the east, pass-through stages at both edges](doc/layout_routed.jpg)

Routed layout of run p9, from the flow's final routing view (reports/.../final_routing.webp.png,
scaled to 900 pixels with ImageMagick's convert). doc/layout_placed.jpg shows the placement of
run p5.

## Targets and results

The block is not signed off, and release 1.0 has not been made. Run p9 rebuilt the full-size
design from an empty build folder (commit 268a0f4 for every flow input) to GDS, and the whole
sign-off ran on its final database (runs/p9_port_balance.rst). Setup, hold, slew and
capacitance, port-register skew and IR drop pass in sign-off. Three items fail from one cause:
the clock-tree step's port balancing hung one lane 0 register (`g_lane[0].lane.square_imag[21]`)
under a trunk buffer fed from the decoder's gated clock, so equivalence with synthesis and with
the RTL finds its next state changed, and 6 of 24 gate-level runs fail on PSFCH beats. The
sign-off verdict of p9: `SIGNOFF FAIL sidelink_detector (not signed off): 21 passed; failed:
gatesim, equiv, ir, slack, clocks, electrical; open: rtl, record`. ir, slack, clocks and
electrical failed only because their pending rows were still listed with nothing failing under
them; those rows are removed.

The tree step now gathers only groups of one clock branch under a trunk, and stops if any
register's or macro's clock pin changes branch; `make clock-roots` checks the same on a
database against its placement, and failed on p9's tree on exactly that register. Run p10
(runs/p10_release.rst), the release candidate, rebuilds the design with these from a clean
checkout of commit 3d26fae into an empty build folder, with `--release --record`. It has
passed the tree step with every one of 12,963 clock pins on its own branch, global routing
(+0.27 ps, no overflow) and detailed routing (no violation). Its routed timing ECO (-35.5 ps
and 92 slew misses before the ECO) stopped twice on pins without access points and was then
ended by an out-of-memory kill in its third routing attempt (runs/p10_release.rst). Its
sign-off, the record (runs/signoff.csv) and the hand-off views of the release are still to
come. The table below gives p9's figures. Figures name the run that gave them
(runs/index.rst) or the check.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1.0 GHz, setup met | sign-off: met in `func` and `shift` at SS, TT and FF. The flow's own figures at SS: +18.5 ps placed, +0.02 ps at global route, -25.9 ps routed (63 slew misses), +1.6 ps after one ECO round, +2.0 ps after the Vt recovery | p9 |
| Ring clock | 250 MHz | met (sign-off) | p9 |
| Hold at SS and FF | met | sign-off: met. Flow: +23.4 ps at SS and +6.7 ps at FF on the final database; 3,210 hold buffers (2,843 after the tree, 367 at global route; p7: 11,393) | p9 |
| Candidate throughput at A = 64 | at most 1,400 cycles | 1,377 cycles | `signoff` bench |
| Slot latency, back-to-back slots | at most 9,000 cycles | 7,462 (A = 64), 8,231 (A = 140) | `signoff` bench |
| Size | about 50,000 placed cells | 92,999 synthesized, 95,310 placed, 100,230 at global route (planned size corrected in the specification) | p9 |
| Outline | 1.6:1, 53% at start | 233.280 x 145.800 um (34,012.2 um2, 1.600), frozen; 53.3% on the final database | p9, `make utilization` |
| Macros | ten, R0 or MY | ten, R0 or MY | sign-off macros |
| Scan | 16 chains | 16 chains by clock branch, all shift their full length in simulation of the final netlist (12,933 flops) | p9, `make scan-shift` |
| Clock skew | port registers within 5% or 30 ps of the mean | sign-off: port registers on `clk` at most 27.3 ps from the mean at SS, 23.3 at TT, 21.2 at FF (limit 50; p6: 97.3); on `ring_clk` 5.7 ps | p9 |
| Vt mix after recovery | SLVT at most 28%, RVT at least 35% | 5.2% SLVT, 9.8% LVT, 84.9% RVT of 95,210 cells (21.4% and 54.5% before); leakage at SS 2,880 to 1,866 uW | p9 |
| Static IR drop | at most 2% per rail | sign-off with the bump feed points (360 on VDD, 288 on VSS): VDD 1.07%, VSS 1.51% | p9 |
| Slew and capacitance | Liberty and SDC limits | sign-off: no pin over a limit in either mode at any corner (worst slew 319.5 ps against 320 at SS); every port buffered | p9 |
| Equivalence | final netlist against synthesis and RTL | 1 register differs from synthesis and from the RTL (`g_lane[0].lane.square_imag[21]`, clocked by the wrong gate); not met | p9 |
| Gate-level simulation | benches pass on the final netlist | 18 of 24 runs pass, 6 fail on PSFCH beats; not met | p9 |
| DRC, LVS, routing | clean | sign-off: drc, lvs and routing pass | p9 |
| Power | reported | 94.1 mW at TT on the benches' workload (sign-off power) | p9 |
| Coverage | 90% lines and branches | 99.7% lines, 99.3% branches | `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | `signoff` mutants |

The open items stand in signoff/pending. The surviving control mutant (lane 1's
`energy_valid` stuck at 1 in reset) changes no port in any test that was tried, and is listed
as a weakness of the testbench. CI runs the regression beside the flow, and its global
placement leaves out the timing-driven and routability passes (the checks that it feeds do not
depend on them); `make ci` prints each step's time.

The stages after detailed routing are a scripted timing ECO on the routed database
(`flow/scripts/route_eco.tcl`) and the Vt recovery (`flow/scripts/vt_recovery.tcl`), which
guards setup, hold, slew and capacitance at both corners. The hand-off views (`make handoff`)
were built from p9's final database and read back (`make handoff-readback`: 65 checks passed);
the Liberty models' port slack lies within 41.0 ps of the block's own timing at SS and
18.7 ps at FF, against the 50 ps bound of that comparison (doc/integration.rst).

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
| `make signoff` | the whole flow to GDS, the whole sign-off and the own checks; `SIGNOFF_ARGS` passes options such as `--record` and `--release` to the sign-off |
| `make handoff` | the hand-off views from the final database in build/handoff: GDS, abstract LEF, Liberty and SPEF at SS and FF, netlists with and without supply pins, SDC |

Make `build/` a link to a folder outside the checkout (for example under /var/cache) to keep
databases between checkouts. Every stage reruns when the content of its inputs changes.
