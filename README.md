# Sidelink detector

The sidelink detector is the PSFCH feedback correlator and PSCCH polar list decoder of a V2X
modem's sidelink receiver. It stores one slot of equalized REs in four SRAM banks, correlates
the PSFCH resource elements of both antennas against the 12 cyclic shifts of the base
sequence, decides ACK, NACK or DTX for up to 32 monitored feedback resources, finds the PSCCH
subchannels that carry energy and decodes each of them with a CRC-aided successive-cancellation
list decoder (L = 4, N = 512). Decisions and SCI payloads leave on an AXI4-Stream to the
sidelink MAC. A 272-bit PSSCH soft-bit bus crosses the block through two flop stages. The block
is hardened flat in ASAP7 at 1.0 GHz with ten SRAM macros.

![Placed layout: the four store banks on the west, the ping-pong pair and the decoder's 2 x 2 LLR macros on the east, pass-through stages at both edges](doc/layout_placed.jpg)

Placed layout of run p5, before the clock tree.

![Routed layout of run p6: the decoder column in the middle carries the densest wiring](doc/layout_routed.jpg)

Routed layout of run p6, from the flow's final routing view (reports/.../final_routing.webp.png,
scaled to 900 pixels with ImageMagick's convert).

## Targets and results

The block is not signed off. The full-size design, with its RTL and outline frozen, has been
synthesized, placed, given its clock trees and routed with no router violation (run p6). The
whole sign-off has run once on that routed database, before the ECO and Vt-recovery stages
(SIGNOFF FAIL, runs/p6_full_pass.rst). Setup, slew, port-register skew, IR drop and the RTL
comparison are open, and everything else passed. Two later runs from synthesis stop at global
route: p7 (register-keeping synthesis, macro lift, new power grid) met setup there with 6
extra global-route iterations against p6's 24, and the rtl check passes on its synthesized
netlist; p8 adds the 10 ps hold margin and scan chains ordered by clock branch, and carries
3,762 hold buffers against p7's 11,393, with setup met (+0.2 ps) and hold at +10.0 ps at
global route. Neither has been routed to the end. Figures name the run that gave them
(runs/index.rst) or the check.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1.0 GHz, setup met | sign-off: -46.3 ps (52 endpoints, TNS -0.36 ns, in the list decoder) after the ECO and Vt-recovery stages, -74.7 ps (167 endpoints) before them; not met. WNS -9.2 ps after placement, +0.4 ps after the tree, -57.3 ps at global route | p6 |
| Ring clock | 250 MHz | no violating ring path | p6 |
| Hold at SS and FF | met | sign-off: +15.9 ps at FF after the ECO and Vt recovery, +6.4 ps before (+32.2 ps at SS; 11,349 hold buffers) (p6). At global route, with the 10 ps margin: +10.0 ps with 3,762 hold buffers (p8) | p6, p8 |
| Candidate throughput at A = 64 | at most 1,400 cycles | 1,377 cycles | `signoff` bench |
| Slot latency, back-to-back slots | at most 9,000 cycles | 7,462 (A = 64), 8,231 (A = 140) | `signoff` bench |
| Size | about 50,000 placed cells | 93,146 placed, 94,507 synthesized (planned size corrected in the specification); 108,009 at global route with the tree and hold buffers (p6). 92,999 synthesized, 95,310 placed, 100,796 at global route (p8) | p6, p8 |
| Outline | 1.6:1, 53% at start | 233.280 x 145.800 um, frozen; 56.2% on the final database | p6, `make utilization` |
| Macros | ten, R0 or MY | ten, R0 or MY | CI floorplan check |
| Scan | 16 chains | 16 chains by clock branch (15 of 783 or 784 flops on `clk`, 1,076 on `ring_clk`), all shift their full length in simulation of the final netlist | p6, `make scan-shift` |
| Clock skew | port registers within 5% or 30 ps of the mean | sign-off (routed): port registers up to 97.3 ps from the mean at SS, 92.4 at TT and 89.3 at FF against 50 ps; not met. The tree step had read 46.7 ps with placement parasitics | p6 |
| Vt mix after recovery | SLVT at most 28%, RVT at least 35% | 5.8% SLVT, 84.2% RVT of 108,026 cells on the final database (19.2% and 57.7% before recovery) | p6, `make vt-mix` |
| Static IR drop | at most 2% per rail | sign-off with the bump feed points, 96 mW at TT: VDD 2.18% (path macros), VSS 3.68% (east-edge output buffers); not met | p6 |
| Slew and capacitance | Liberty and SDC limits | sign-off: 236 slew misses at SS (worst 401 ps against 320) in the LLR field after the ECO and Vt recovery, 192 before; no capacitance miss; not met | p6 |
| Equivalence | final netlist against synthesis and RTL | against synthesis: pass. Against the RTL: 5,164 of 12,431 next states unproved, because synthesis widened, merged and recoded registers; gate-level benches pass (p6). With synthesis that keeps the RTL's registers, 1 of 12,950 unproved on the synthesized netlist (s2) | p6, s2 |
| DRC, LVS, routing | clean | sign-off: no router, antenna or DRC violation (the deck ran on 72 of the die's 360 windows), every pin on its net; the macros are black boxes | p6 |
| Power | reported | 96.0 mW at TT on the benches' workload, 66.0 mW of it in the macros | p6 |
| Coverage | 90% lines and branches | 99.7% lines, 99.3% branches | `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | `signoff` mutants |

The open items stand in signoff/pending. The surviving control mutant (lane 1's
`energy_valid` stuck at 1 in reset) changes no port in any test that was tried, and is listed
as a weakness of the testbench. CI runs the regression beside the flow, and its global
placement leaves out the timing-driven and routability passes (the checks that it feeds do not
depend on them); `make ci` prints each step's time.

The stages after detailed routing are a scripted timing ECO on the routed database
(`flow/scripts/route_eco.tcl`) and the Vt recovery (`flow/scripts/vt_recovery.tcl`). On p6 the
ECO took setup from -74.7 to -48.4 ps and the slew misses from 192 to 112, and the recovery
then cut SLVT from 19.3% to 5.8% and leakage at SS by a third, both read on the stages' own
extraction. Sign-off's timing checks then read -46.3 ps and 236 slew misses, since the recovery
does not guard slew. The hand-off views (`make handoff`) were
built from p6's final database and read back (`make handoff-readback`: 65 checks passed). The
Liberty models' port slack differs from the block's own timing by up to 44 ps at SS, so that
comparison uses a 50 ps bound; the cause of part of it is not found (doc/integration.rst).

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
| `make scan-shift`, `four-state`, `vt-mix`, `utilization`, `clock-skew`, `power-sources` | the project's own checks on a database (`CHECK_RESULTS`) |
| `make signoff` | the whole flow to GDS, the whole sign-off and the own checks |
| `make handoff` | the hand-off views from the final database in build/handoff: GDS, abstract LEF, Liberty and SPEF at SS and FF, netlists with and without supply pins, SDC |

Make `build/` a link to a folder outside the checkout (for example under /var/cache) to keep
databases between checkouts. Every stage reruns when the content of its inputs changes.
