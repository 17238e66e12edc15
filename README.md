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

Placed layout of run p3 (no clock tree yet).

## Targets and results

The block is not signed off. The design has been synthesized and placed at full size. The
clock tree, routing and sign-off have not been run. Figures name the run that gave them
(runs/index.rst) or the `signoff` check.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1.0 GHz, setup met | WNS -65.4 ps, TNS -4.95 ns after placement, all in the list decoder (not met) | p3 |
| Ring clock | 250 MHz | no violating ring path | p3 |
| Candidate throughput at A = 64 | at most 1,400 cycles | 1,377 cycles | `signoff` bench |
| Slot latency, back-to-back slots | at most 9,000 cycles | 7,462 (A = 64), 8,231 (A = 140) | `signoff` bench |
| Size | about 50,000 placed cells | 92,354 placed, 92,239 synthesized (planned size corrected in the specification) | p3 |
| Outline | 1.6:1, 53% at start | 231.120 x 144.450 um, 52% after placement | p3 |
| Macros | ten, R0 or MY | ten, R0 or MY | CI floorplan check |
| Scan | 16 chains | 16 chains (15 of 763 to 764 flops on `clk`, 1,075 on `ring_clk`) | CI floorplan check |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | `signoff` mutants |
| Hold at SS and FF | met | not run (no clock tree) | |
| Vt mix after recovery | SLVT at most 28%, RVT at least 35% | not run (recovery follows closure) | |
| Static IR drop | at most 2% per rail | not run | |
| Coverage | 90% lines and branches | not run (joins at RTL freeze) | |

The open items stand in signoff/pending. The surviving control mutant (lane 1's
`energy_valid` stuck at 1 in reset) changes no port in any test that was tried, and is listed
as a weakness of the testbench. CI takes about 50 minutes on this machine, most of it in
timing-driven global placement, against an aim of 20.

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
Icarus Verilog and Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing, then `make ci` |
| `make ci` | model vectors check, testbench and mutants through `signoff`, the flow through global placement, `signoff --early` and the floorplan and scan check |
| `make cases` | regenerates the test vectors from the reference model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | the flow through detailed placement (build/flow) |
| `make signoff` | the whole flow to GDS and the whole sign-off |

Make `build/` a link to a folder outside the checkout (for example under /var/cache) to keep
databases between checkouts. Every stage reruns when the content of its inputs changes.
