# Sidelink detector

The sidelink detector is the PSFCH feedback correlator and PSCCH polar list decoder of a V2X
modem's sidelink receiver. It stores one slot of equalized REs in four SRAM banks, correlates
the PSFCH resource elements of both antennas against the 12 cyclic shifts of the base
sequence, decides ACK, NACK or DTX for up to 32 monitored feedback resources, finds the PSCCH
subchannels that carry energy and decodes each of them with a CRC-aided successive-cancellation
list decoder (L = 4, N = 512). Decisions and SCI payloads leave on an AXI4-Stream to the
sidelink MAC. A 272-bit PSSCH soft-bit bus crosses the block through two flop stages. The block
is hardened flat in ASAP7 at 1.0 GHz with ten SRAM macros. Release 1.2 is
signed off by run p15, with the RTL, constraints and flow of commit 1ab709e (later commits
change only records and documents).

![Routed layout of run p15 (release 1.2): the four store banks on the west, the ping-pong pair and the decoder's 2 x 2 LLR macros on the east, pass-through stages at both edges](doc/layout_routed.jpg)

Routed layout of run p15 (release 1.2), from the flow's final routing view
(reports/.../final_routing.webp.png, scaled to 900 pixels at JPEG quality 75 with ImageMagick's
convert). doc/layout_placed.jpg shows the placement of run p5.

## Release 1.2

Release 1.2 is the RTL of release 1.1 with three changes, laid out anew by the flow and signed
off by run p15 (runs/p15_release.rst):

- NACK-only feedback resources (groupcast option 1, `RESOURCE[r]` bit 12, specification,
  Feedback decisions).
- First-stage SCI is decoded as TS 38.212 codes it (Multiplexing and channel coding, section
  8.3): the CRC covers the 24 leading ones of section 7.3.2, and the input bit interleaving of
  section 5.3.1.1 is undone (specification, Polar code).
- A commit that is open when `rst_n` falls is applied after the reset (interface, Core reset).

Run p14 laid the design out from an empty build folder and failed sign-off on one flop's clock
slew (64.5 ps at TT, limit 60), 101 um from its leaf buffer (runs/p14_release.rst). The flow's
new clock sink stage moved that sink to a leaf buffer 4.5 um away, and run p15 continued p14's
build from detailed routing with `make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12` (exit 0,
46 minutes):

    SIGNOFF PASS sidelink_detector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A sign-off with `--release` on the same database, `signoff run signoff/sidelink_detector.toml
-j 12 --release` (20 minutes), then passed, with all 18 recorded figures within 2% of
runs/signoff.csv:

    SIGNOFF PASS sidelink_detector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed on the same database, and the hand-off views were built from it
and read back (run h15, runs/h15_handoff_views.rst).

Run p16 then rebuilt release 1.2 from a clean clone and an empty build folder in one command,
`make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12` (192 minutes, SIGNOFF PASS, 28 passed),
and the same build passed `make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=12` at commit
bac265b (25 minutes, 29 passed, record 18 of 18). Its record and every sign-off figure but the
simulation time equal p15's (runs/p16_release.rst), and so do the figures of its hand-off
views and their read-back (run h16, 65 of 65 checks).

The NACK-only change was first made as a functional ECO on release 1.1's final database (runs
e1 and e2). Release 1.2 does not use it. Its scripts and patches stay in `eco/`, outside the
build and CI, and run at commit 7b4e051 (eco/README.md).

## Release 1.1

Release 1.1 is commit c432a9f, built and signed off by run p13 (runs/p13_release.rst) with
`make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=12` from a clean checkout in 141 minutes
(`SIGNOFF PASS sidelink_detector: 29 passed`). Its hand-off views were read back by run h13.
Release 1.0 (commit c906a12, run p10) was handed off without sign-off, with 27 pins over the
slew limit at SS.

## Targets and results

Figures name the run that gave them (runs/index.rst) or the check. p15 is the release run of
release 1.2, and p16, its rebuild from an empty build folder, gave the same figures.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1.0 GHz, setup met | sign-off setup slack (ps) in `func`: SS +4.4, TT +137.3, FF +202.3; in `shift`: SS +94.4, TT +337.4, FF +469.6; TNS 0 at every corner and mode. The flow at SS: -4.4 placed, -2.4 after the tree, +0.39 at global route, -11.6 routed, +4.1 after the ECO's flavour swaps, +4.4 after the Vt recovery | p14 to routing, p15 after |
| Ring clock | 250 MHz | met (sign-off) | p15 |
| Hold at SS and FF | met | sign-off hold slack (ps) in both modes: SS +27.1, TT +13.7, FF +3.3; TNS 0. 3,420 hold buffers (3,002 after the tree, 418 at global route) | p14, p15 |
| Candidate throughput | about 1,400 cycles per candidate over A = 16 to 140 | missed at the largest payloads: worst 1,521 cycles at A = 140, and 1,508 at A = 134, 1,438 at A = 100, 1,364 at A = 64, 1,265 at A = 16 (list decoder unit bench, `+sustained`); 1,377 at A = 64 at the ports (sign-off bench, the locked goal). Listed in signoff/pending | unit bench at 7b919d1, p15 sign-off bench |
| Slot latency, back-to-back slots | at most 9,000 cycles | met: 7,462 (A = 64), 8,231 (A = 140) | p15 sign-off bench |
| Size | about 50,000 placed cells | 97,357 synthesized, 99,357 cells on the final database without taps and fillers, 88,387 logic cells without buffers and ties (planned size corrected in the specification) | p15 |
| Outline | 1.6:1, 53% at start | 233.280 x 145.800 um (34,012.2 um2, 1.600), frozen; 54.7% on the final database | p15, `make utilization` |
| Macros | ten, R0 or MY | ten, R0 or MY | p15 sign-off macros |
| Scan | 16 chains | 16 chains by clock branch, all shift their full length in simulation of the final netlist (13,270 flops) | p15, `make scan-shift` |
| Clock skew | port registers within 5% or 30 ps of the mean | sign-off: port registers on `clk` at most 33.5 ps from the mean at SS, 24.3 at TT, 22.9 at FF (limit 50); on `ring_clk` 26.6, 18.7 and 14.9 ps; clock slew at TT 35.3 ps (limit 60) | p15 |
| Clock branches | every clock pin on its own gate | `make clock-roots`: every clock pin keeps its branch from placement | p15 |
| Vt mix after recovery | SLVT at most 28%, RVT at least 35% | 4.7% SLVT, 86.9% RVT of 99,357 cells; leakage at SS 2,918 to 1,837 uW | p15, `make vt-mix` |
| Static IR drop | at most 2% per rail | sign-off with the bump feed points: VDD 1.08% (7.58 mV), VSS 1.52% (10.7 mV) | p15 |
| Slew and capacitance | Liberty and SDC limits | sign-off: no pin over, worst slew 314.6 ps at SS (limit 320), 288.6 at TT, 298.6 at FF; worst capacitance 19.4 fF (limit 23.0); every port buffered | p15 |
| Equivalence | final netlist against synthesis and RTL | every output, register, clock, reset and macro input proved equal to synthesis; against the RTL 13,242 of 13,286 register next states proved and 44 shown equal in 64 random runs of 20,000 cycles | p15 |
| Gate-level simulation | benches pass on the final netlist | all 12 runs pass on the synthesized and on the final netlist, each from three random starts and from all ones | p15 |
| DRC, LVS, routing | clean | sign-off: drc (258 rules, 0 violations), lvs and routing pass | p15 |
| Power | reported | 94.8 mW at TT on the benches' workload, 66.0 mW of it in the macros (typical-only SRAM views, an estimate) | p15 |
| Coverage | 90% lines and branches | 99.7% lines, 99.3% branches | p15 sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | p15 sign-off mutants |

Slot latency counts from the cycle in which the slot's word with `s_axis_re_tlast` is accepted to the
cycle in which its last record beat is taken, with `m_axis_sl_tready` held high.

Every control mutant of the draw is caught, but one only by timing. With lane 1's
`energy_valid` stuck at 1 in reset, the lane's gated clock takes one extra edge after a core
reset, and the SCI records of the first slot leave 34 cycles late. A core reset clears the
configuration, so the next slot starts only after a commit, and the stale energy that the
mutant passes on never reaches a decision. `core_reset` therefore checks the cycles at which
that slot's records start against figures measured on the frozen RTL (tb/sidelink_detector_tb.sv),
which a change to the RTL's schedule must measure again.

Known weaknesses:

- Hold at FF is +3.3 ps inside the block (p15). Flat timing at a top can read hold inside a block a
  few picoseconds worse than the block's own analysis, so doc/integration.rst states what the
  chip's timing must keep of it.
- `make signoff` takes one of `--release` and `--record`, since the sign-off refuses both in one
  run. Record first, then release.
- Candidate throughput misses "about 1,400 cycles" above A = 100 (1,521 at A = 140), while
  the slot latency holds at every payload (signoff/pending).
- The ring's close one sample after the answer falls covers the skew between the answer's and
  `core_alive`'s synchronizers. Only the ring node unit bench, which delays one crossing by
  2 ns, makes that skew happen; in the top-level bench it changes only the closing time, so a
  mutant of that sample other than stuck at 1 would pass the sign-off bench. The top-level
  sweep runs at the bench's ring period of 4.002 ns and with the block's two lanes only.
- The decoder's table of entries used for a given A is checked at every A from 16 to 140, but
  a fault in the compare of an entry whose table value is 128 or more shows only at A below 16,
  which the interface does not allow.
- The test cases program a frozen set of their own construction, not the reliability sequence
  of TS 38.212, section 5.3.1.2. Any set of K unfrozen positions is accepted.
- The PSFCH record bound of the interface (Order on the port) rests on `make psfch-bound`
  (run b1), a search with chosen and random stimulus, not a proof. From three lanes on its
  coefficients are fitted to that search, and at eight lanes, two antennas and 40 PRBs it holds
  by 8 cycles. No candidate is decoded in those runs, so the de-rate-matcher never reads the
  store during them.
- A commit open at a short core reset can be applied up to three times after it (interface,
  Core reset). That figure is derived in the specification (Clocks, resets and crossings); the
  testbench's commit sweep checks that the commit is applied and closes, but does not count the
  applications.
- The kit gives the SRAM macros a typical timing view only, so every path at a macro and the
  power and drop figures are estimates (doc/integration.rst, Estimates).

CI runs the regression beside the flow, and its global placement leaves out the timing-driven
and routability passes (the checks that it feeds do not depend on them). `make ci` prints each
step's time. A clean clone with an empty HOME passed `.ci/run` in 494 s at commit 27279b2 on an
idle machine, in 738 s at c432a9f beside the release run's detailed routing, and in 732 s at
98e1744 beside run p14's detailed routing, in 586 s at 8a14749 on an idle machine, and in 518 s at 15ed674 on an idle machine.

The stages after detailed routing are the clock sink stage (`flow/scripts/clock_sinks.tcl`),
which moves a clock sink more than 50 um from its leaf buffer to a nearer leaf of the same tree
and routes the two nets again, a scripted timing ECO on the routed database
(`flow/scripts/route_eco.tcl`) and the Vt recovery (`flow/scripts/vt_recovery.tcl`), which
guards setup, hold, slew and capacitance at both corners. The ECO first swaps
threshold-voltage flavours on the failing paths and on the drivers of nets with slew misses,
which keeps every wire. A routing round, which buffers what the swaps left and routes the
design again, runs only while misses remain, up to `ROUTE_ECO_ROUNDS` rounds (flow/flow.mk
sets one). In p13 and p15 the swaps met every target, so no round ran.

## RTL freeze

The RTL is frozen at commit ddfab23, and the outline with it at 233.280 x 145.800 um (1.6:1),
which the floorplan step derived from that netlist in runs p5 and p6. The floorplan step now
places the frozen outline and stops with an error if a later netlist needs more than 3% more
area (release 1.2 needs 2.6% more). Coverage runs in CI from the freeze on.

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
| `make place` | the flow through detailed placement (build/flow); `cts`, `global_route`, `detail_route`, `clock_sinks`, `route_eco`, `vt_recovery` and `final` go further |
| `make scan-shift`, `four-state`, `vt-mix`, `utilization`, `clock-skew`, `clock-roots`, `power-sources` | the project's own checks on a database (`CHECK_RESULTS`); `clock-roots` fails when any register's or macro's clock pin has left the clock branch (port, gate or inverter output) that it had after placement |
| `make signoff` | the whole flow to GDS, the whole sign-off and the own checks; `SIGNOFF_ARGS` passes an option such as `--record` or `--release` to the sign-off (one of them: the sign-off refuses both in one run, and a release run compares with the record, so record first) |
| `make floorplan-scan` | the floorplan and scan check on the final database |
| `make psfch-bound` | the PSFCH record time against the interface's bound for `NUM_LANES` 2 to 8 in RTL simulation (`JOBS`, default 8; 11 minutes at `JOBS=3`); `PSFCH_BOUND_ARGS=+tighten=N` takes N cycles off the bound |
| `make handoff` | the hand-off views from the final database in build/handoff: GDS, abstract LEF, Liberty and SPEF at SS and FF, netlists with and without supply pins, SDC |
| `make handoff-readback` | builds the views if needed and reads each back once (OpenROAD for LEF, GDS and netlists, OpenSTA for the Liberty models in a small top); `HANDOFF_SOURCE` names another results folder, `HANDOFF_THREADS` the threads; writes `readback/figures.rst` |

Make `build/` a link to a folder outside the checkout (for example under /var/cache) to keep
databases between checkouts. Every stage reruns when the content of its inputs changes, and
paths enter a stage's hash relative to the checkout, so a checkout at another path takes the
stages of a kept build folder as built (runs/p13_release.rst shows one). The flow runs at
twelve threads unless `FLOW_THREADS` says otherwise, because placement and routing give the
same database again only at the same count.
