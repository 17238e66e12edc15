Sidelink detector specification
===============================

The sidelink detector takes one slot of equalized resource elements (REs) from the V2X
modem's front end. It resolves the PSFCH feedback (ACK, NACK or DTX) of up to 32 monitored
resources, finds the PSCCH subchannels that carry energy, and decodes each of them with a
CRC-aided successive-cancellation list (SCL) polar decoder. Decisions and SCI payloads leave
on the north stream to the sidelink MAC. A 272-bit PSSCH soft-bit bus crosses the block from
west to east through two flop stages. The block is built in ASAP7 at 1.0 GHz and closed
flat, as one level named ``sidelink_detector``.

Ports, registers, record formats and reset behaviour are in the sidelink detector interface
document. This document defines the arithmetic, the units, the memories, the
clocking and the floorplan. The Python reference model (``model/``) implements the arithmetic
below bit for bit.

Arithmetic
----------

Notation: ``x >>> k`` is an arithmetic right shift (floor division by 2\ :sup:`k`), and
``sat_w(x)`` clips x to the two's complement range of w bits unless stated otherwise.

PSFCH correlation
~~~~~~~~~~~~~~~~~

For antenna a and PRB p, let y(n), n = 0 to 11, be the 12 REs of the PRB in subcarrier order
(``yr``, ``yi`` 16-bit). The base sequence is given by the phase codes of ``BASE_PHASE0`` and
``BASE_PHASE1`` (φ(n) in {-3, -1, 1, 3}). Its conjugate, scaled by the square root of two,
is c(n) = (cr, ci):

.. list-table::
   :header-rows: 1

   * - φ(n)
     - cr
     - ci
   * - 1
     - 1
     - -1
   * - -1
     - 1
     - 1
   * - 3
     - -1
     - -1
   * - -3
     - -1
     - 1

The despread RE is ``zr = yr*cr - yi*ci`` and ``zi = yr*ci + yi*cr`` (18-bit signed, exact).
For cyclic shift m = 0 to 11 the twiddle index is k = (m n) mod 12, with the twiddle
``(Tc[k], Ts[k])`` = round(4096 cos 30k°), round(4096 sin 30k°):

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - Tc
     - 4096
     - 3547
     - 2048
     - 0
     - -2048
     - -3547
     - -4096
     - -3547
     - -2048
     - 0
     - 2048
     - 3547
   * - Ts
     - 0
     - 2048
     - 3547
     - 4096
     - 3547
     - 2048
     - 0
     - -2048
     - -3547
     - -4096
     - -3547
     - -2048

Each term is rounded half up at 12 fractional bits:
``qr = (zr*Tc + zi*Ts + 2048) >>> 12`` and ``qi = (zi*Tc - zr*Ts + 2048) >>> 12``.
The accumulators start at zero for each PRB and antenna and add the terms in the order
n = 0 to 11: ``Ar = sat_22(Ar + qr)``, ``Ai = sat_22(Ai + qi)``. The largest term is 65,536 and
the largest accumulator 786,432 (twelve full-scale REs at shift 0), so the 22-bit saturation
(2,097,151) never acts. It is kept as required. Because no partial sum can reach the limit,
the lanes saturate each shift's final sum, which gives the same result as saturating every
step.

The energy of shift m is ``e = (Ar >>> 6)**2 + (Ai >>> 6)**2`` (unsigned, 32 bits, exact).
With two antennas the combined energy is ``E(p, m) = min(e0 + e1, 2**32 - 1)``, and with one it
is ``e0``. The largest combined energy is 603,979,776, so the clamp never acts either.

Feedback decisions
~~~~~~~~~~~~~~~~~~

Resource r (r below ``NUM_RESOURCES``) names PRB p and NACK shift m\ :sub:`0`. Its energies are
``Enack = E(p, m0)`` and ``Eack = E(p, (m0 + 6) mod 12)``. The decision is DTX when both are
below the DTX threshold, otherwise ACK when ``Eack > Enack``, otherwise NACK. A resource whose
PRB is not configured has both energies zero.

From release 1.2, a resource with ``RESOURCE[r]`` bit 12 set is NACK-only, as in groupcast
HARQ feedback option 1, where receivers send only NACK and stay silent on success (3GPP TS
38.213, PSFCH transmission for groupcast). Its decision is NACK when Enack is not below the DTX
threshold and ACK otherwise, whatever Eack is. It is never DTX. The threshold keeps the meaning
of the ordinary rule, so an energy equal to the threshold counts as present for both kinds of
resource. A NACK-only resource on a PRB that is not configured has Enack zero, so it reports
ACK unless the threshold is zero. Such a PRB is never decided, so this value is the one that
the resource's decision register takes when the slot's PSFCH work starts. Resources of both kinds can share a slot and a PRB, and one
resource's ACK shift can be another's NACK shift.

The bit is read when the slot's PSFCH work starts and when the resource's PRB is decided, like
the rest of the resource's configuration, and the decision registers hold the result until the
MAC has taken the record's header beat. The decision beat then waits in the result egress's
output register, so the next slot's PSFCH work can start while the MAC holds it. A commit that is applied while the MAC still holds slot n's record therefore
changes only the decisions of slots whose first word is accepted after the commit.

PSCCH energy and candidate queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The energy of subchannel s is the sum, over its 180 REs, of
``(I >>> 8)**2 + (Q >>> 8)**2`` (at most 180 x 32,768, so 23 bits). Subchannels whose energy
is strictly above the SCI threshold become candidates. They are decoded in order of
decreasing energy, ties to the lower subchannel index.

LLRs and rate recovery
~~~~~~~~~~~~~~~~~~~~~~

A candidate's REs are numbered k = 0 to 179 in the order of the interface document (the
first symbol's 90 REs, then the second's). RE k gives the coded LLRs
``e[2k] = L(I)`` and ``e[2k+1] = L(Q)``, where ``L(x) = sat_6((x + 512) >>> 10)``, the top six
bits of the 16-bit value rounded half up and saturated to -32 to 31. A positive LLR favours
bit 0. E = 360 and N = 512.

With K = A + 24, the candidate is punctured when 16 K is at most 7 E (K at most 157,
A at most 133) and shortened otherwise. Punctured: ``y[n] = e[n - 152]`` for n from 152 to
511 and ``y[n] = 0`` below. Shortened: ``y[n] = e[n]`` for n below 360 and ``y[n] = 31`` above.

Sub-block deinterleaving places ``d[J(n)] = y[n]`` with ``J(n) = 16 P[n >> 4] + (n mod 16)``
and the sub-block pattern P of TS 38.212, section 5.4.1.1:

``P = 0 1 2 4 3 5 6 7 8 16 9 17 10 18 11 19 12 20 13 21 14 22 15 23 24 25 26 28 27 29 30 31``

Polar code
~~~~~~~~~~

The code word is ``d = u G`` with ``G`` the ninth Kronecker power of ``[[1, 0], [1, 1]]``, and
d\ :sub:`i` is the LLR of code bit i. Positions whose ``FROZEN`` bit is set carry zero. The
other K positions carry, in ascending index, the bits c'\ :sub:`0` to c'\ :sub:`K-1` of a
first-stage SCI, which TS 38.212 codes with the DCI steps (Sidelink control information on
PSCCH, section 8.3):

- CRC attachment (section 7.3.2) gives c\ :sub:`0` to c\ :sub:`K-1`, the payload a\ :sub:`0`
  to a\ :sub:`A-1` followed by the 24 parity bits. The parity bits are not scrambled with an
  RNTI (section 8.3.2).
- Interleaving (section 5.3.1.1) with I\ :sub:`IL` = 1 gives c'\ :sub:`k` =
  c\ :sub:`Π(k)`. Π takes, in table order, each entry Π\ :sub:`max`\ (m) of Table 5.3.1.1-1
  (K\ :sub:`IL,max` = 164) that is at least 164 - K, less 164 - K.
- Polar encoding (Channel coding, section 7.3.3) uses n\ :sub:`max` = 9 and no parity-check
  bits (n\ :sub:`PC` = 0), and Rate matching (section 7.3.4) uses I\ :sub:`BIL` = 0, which
  LLRs and rate recovery above undoes.

A chip programs the frozen set of its own construction (for example the reliability sequence
of TS 38.212, section 5.3.1.2, with the puncturing and shortening pre-freezing of that
section). The model and testbench use a polarization-weight order, which is a test
configuration only.

The CRC is CRC-24C, generator ``0x1B2B117`` (D\ :sup:`24` + D\ :sup:`23` + D\ :sup:`21` +
D\ :sup:`20` + D\ :sup:`17` + D\ :sup:`15` + D\ :sup:`13` + D\ :sup:`12` + D\ :sup:`8` +
D\ :sup:`4` + D\ :sup:`2` + D + 1). As CRC calculation (section 5.1) is run in section 7.3.2,
the parity bits are the remainder of 24 ones followed by the payload, from a register preset
to zero, and the ones are then removed. In a register in which each bit enters the feedback,
the 24 ones leave ``0x32E241``. The parity bits are therefore that register after a\ :sub:`A-1`
when it is preset to ``0x32E241`` and the payload is shifted in from a\ :sub:`0`, most
significant bit first. A path passes when this register reads zero after c\ :sub:`0` to
c\ :sub:`K-1`, its decoded information bits taken back through Π.

SCL decoding
~~~~~~~~~~~~

Internal LLRs are 8 bits, saturated symmetrically to -127 to 127. Channel LLRs enter as
``d[i]``. For a node of size 2S with LLRs λ, the left child's LLRs are
``f(λ[i], λ[i+S])`` and the right child's are ``g(λ[i], λ[i+S], β[i])``, i below S, where β is the
left child's partial sum:

- ``f(a, b) = s min(|a|, |b|)``, with s = -1 when exactly one of a and b is negative, else 1,
- ``g(a, b, v) = sat(b + a)`` for v = 0 and ``sat(b - a)`` for v = 1.

The node's partial sum is ``β[i] = βl[i] xor βr[i]`` and ``β[i+S] = βr[i]``.

A path holds its decisions and a 12-bit path metric, which saturates at 4,095. Decoding
starts with path 0 alone, metric 0. For each position i from 0 to 511, with λ the LLR of
u\ :sub:`i` in a path and the hard decision h = 1 when λ is negative, else 0:

- Frozen position: every path takes u\ :sub:`i` = 0 and adds the magnitude of λ to its metric
  when h = 1.
- Information position: each active path l offers two candidates c = 2l + b, for b = 0 and 1,
  with metric ``min(PM_l + (b != h ? |λ| : 0), 4095)``. With four candidates or fewer, all
  survive. Otherwise the four of least metric survive, ties to the lower candidate index.
  Then, for l in ascending order, a path with one surviving candidate continues with it, and a
  path with two continues with b = 0. A path with none is freed. Each surviving b = 1
  candidate of a path that continues with b = 0 is then placed, in ascending l, in the
  lowest-numbered free path, which copies the parent's decisions and takes the candidate's
  metric.

After position 511, each active path's K information bits are checked with the CRC, and the
payload of a path is its c\ :sub:`0` to c\ :sub:`A-1`. The reported path is the passing path of least metric, ties to the lower path index, and when none
passes, the path of least metric among all, ties to the lower index.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Macros
   * - RE ingress
     - ``re_ingress``
     - AXI4-Stream slave, region decode, store address, slot and flush state
     -
   * - Symbol store
     - ``symbol_store``
     - four banks, one access per bank a cycle, fixed priority
     - 4 x ``fakeram_256x64``
   * - Correlator lanes
     - ``correlator_lane`` x ``NUM_LANES``
     - despreading, 12 shift accumulators, energies
     -
   * - Decision and candidate unit
     - ``decision_unit``
     - antenna combining, decisions, subchannel energy, candidate queue
     -
   * - De-rate-matcher
     - ``derate_matcher``
     - LLRs, deinterleaving, fill, ping-pong halves
     - 2 x ``fakeregfile_128x64``
   * - List decoder
     - ``list_decoder``
     - SCL decoder, L = 4, N = 512, CRC-24C
     - 4 x ``fakeregfile_64x64``
   * - Result egress
     - ``result_egress``
     - north AXI4-Stream master, record formatting
     -
   * - Ring node and registers
     - ``ring_node``, ``register_file``
     - ring framing, registers, commit and snapshot crossings
     -
   * - Pass-through
     - ``pst_pipeline``
     - two unreset flop stages, 272 bits
     -

Size
~~~~

The plan sized the block at about 49,000 synthesized cells with four lanes. The first
synthesis of the whole RTL came to about 102,700 cells at four lanes, and the flow's
synthesis (run s1 in runs/) to 95,209 cells at two lanes:

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Synthesized cells (s1)
   * - list decoder
     - 16,000
     - 39,641
   * - correlator lanes (2)
     - 9,000
     - 27,291
   * - decision and candidate unit
     - 5,000
     - 9,683
   * - ring node and registers
     - 4,000
     - 6,908
   * - core configuration and status
     - (not planned)
     - 5,915
   * - de-rate-matcher
     - 2,500
     - 1,819
   * - symbol store
     - 500
     - 1,427
   * - pass-through
     - 600
     - 1,088
   * - result egress
     - 1,000
     - 761
   * - RE ingress
     - 1,500
     - 634

The list decoder copies about 1,200 bits of per-path state on cloning, and each such bit costs
a flop and a 4:1 select. A lane's despreading, twiddle products, class sums and two squarers
come to about 13,500 cells. The shadow configuration (935 flops) was not in the plan. No
setting of ``NUM_LANES`` from 2 to 8 comes within 10% of 50,000 cells, so ``NUM_LANES`` is 2,
the nearest, and the planned size of the block is corrected to about 95,000 synthesized cells.
Two lanes still correlate the 80 PRB-antennas of a slot in about 480 cycles.

Store layout
~~~~~~~~~~~~

Store word address w (10 bits) is the region in ``w[9:8]`` and the arrival offset within the
region in ``w[7:0]``. The bank is ``w[1:0]`` and the row within the bank is ``w[9:2]``, so
consecutive words of a region fall in consecutive banks. PSFCH PRB p of antenna a occupies
words ``{2 + a, 6p}`` to ``{2 + a, 6p + 5}``. Subchannel s occupies words ``{0, 45s}`` to
``{0, 45s + 44}`` and ``{1, 45s}`` to ``{1, 45s + 44}``.

Ping-pong halves
~~~~~~~~~~~~~~~~

Each ``fakeregfile_128x64`` holds one candidate for the list decoder:

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - 0 to 63
     - word w: ``[6j+5:6j]`` = d[4w + j] and ``[6j+29:6j+24]`` = d[256 + 4w + j], j = 0 to 3; ``[63:48]`` zero
   * - 64 to 71
     - frozen set: bit b of word 64 + q is the frozen flag of u\ :sub:`64q+b`
   * - 72
     - descriptor (``descriptor_t`` in ``sidelink_pkg``): payload size, subchannel, slot number, energy, last candidate of the slot

The de-rate-matcher fills the free half with the macro's write mask, because one RE's two
LLRs land in 12 bits of a word. The list decoder reads a full half while the other is filled.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Use
     - Master
     - Count
     - Size (um)
     - Clock
   * - symbol store
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - ``clk``
   * - ping-pong halves
     - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - write: de-rate-matcher's gated clock, read: list decoder's gated clock
   * - decoder LLRs
     - ``fakeregfile_64x64``
     - 4
     - 8.36 x 28.0
     - list decoder's gated clock

Every macro has all its signal pins on its west face, on M4. The macros are placed R0 or MY
only, so that the pins stay on horizontal M4 tracks. The kit ships only a typical timing view
of each, so each carries a 10% derate, and every timing and power figure that rests on a
macro is an estimate. The project's simulation models (``rtl/macros/``) have the LEF's ports,
because the kit's regfile models do not.

Throughput
~~~~~~~~~~

The list decoder was planned at about 1,350 cycles for a candidate at A = 64 (K = 88): 512 cycles
for node sizes 512 to 64 at four outputs a cycle, about 100 for node sizes 32 and 16 in
registers, 424 frozen bits at one cycle and 88 information bits at three, and about 50 of
start-up. A slot that arrives alone needs about 300 cycles of energy measurement, 150 for
the first de-rate-matching and five candidates, about 7,200 cycles in all. Back-to-back slots
are the worst case. The next slot streams in (930 cycles) while the last candidate of the
current one is decoded, and its own five candidates end 6T after that candidate started, so
its latency is 6T - 930: 7,170 cycles at T = 1,350 and 8,196 at T = 1,521 (A = 140), within
the MAC's 9,000. Slot latency counts from the cycle in which the slot's word with
``s_axis_re_tlast`` is accepted to the cycle in which its last record beat is taken, with
``m_axis_sl_tready`` held high. The testbench measures 7,462 cycles at A = 64, with the last slot sending its PSFCH words first, and 8,231 at A = 140. The supported payload range is A = 16 to 140, which includes shortened
candidates (K/E above 7/16 from A = 134).

PSFCH record time
~~~~~~~~~~~~~~~~~

The decision unit hands PRB p to lane p mod L in order, one PRB a cycle, and a lane takes its
next PRB only once it has fetched every word of its last one. The PSFCH work therefore runs
in ceil(P / L) rounds, and the record waits for the lane of the last PRB, which starts
(P - 1) mod L cycles into its round. A lane consumes two words in every four-cycle slot, so a
PRB-antenna takes 12 cycles. The rest of the bound B of the interface (Order on the port),
44 cycles, covers the latency from the slot's last word to the first fetch and from the last
energy to the record with 5 cycles to spare. With one PRB the record is ready 51 cycles after
the slot's last word with one antenna and 63 with two, at every lane count (run b1).

The store's four banks give one word each a cycle, and a lane reads the words of a PRB from
consecutive banks. Two lanes whose places in the round and whose four-cycle counts line up
want the same bank in the same cycle, and the store grants the lower lane. A lane that
reaches its consume slot with fewer than two words skips the whole slot, and the dispatcher,
which works in order, waits for it. With five lanes or more, lanes j and j + 4 of a round
always want the same bank in the same cycle. With fewer lanes a conflict needs lanes at
different phases. A lane's clock gate freezes its count at 2 when the lane goes idle, and a
lane that has not worked since the core reset holds it at 0, so a core reset followed by a slot
with fewer PRBs than lanes leaves the lanes at different phases. With two lanes no such loss
was seen in the simulation below. From three lanes on, B therefore allows one lost consume slot
for every PRB-antenna (16 R cycles a round) and for every place down the round (4 cycles each).
These two coefficients are fitted to simulation and rounded to the consume slot, not derived.
The least margin is 8 cycles, at eight lanes, two antennas and 40 PRBs (run b1), and the
margin shrinks as P grows there, so B is not shown beyond 40 PRBs.

``make psfch-bound`` measures B. It builds the block with every lane count from 2 to 8 and
plays every P from 1 to 40 with one and two antennas and with 0 and 5 subchannels: PSFCH words
last, short regions, PSFCH words first followed by other words, words aimed at the bank that a
lane wants next, random interleavings, the MAC holding the previous record's header, and slots
after a core reset with some lanes primed, from the lanes' natural phases and from every phase
pattern that a core reset and a short slot can leave. It fails if any record comes later than
B, and ``PSFCH_BOUND_ARGS=+tighten=N`` takes N cycles off B.

List decoder
~~~~~~~~~~~~

The decoder issues one step a cycle from a schedule that the frozen set fixes, so the read
latency of the macros is hidden: a step's address goes out two cycles before the step is
computed from the registered read data. Node sizes 512 to 64 give four outputs a cycle. The
node-64 words are read in bit-reversed order, so that nodes 32 and 16 follow on the fly. For
nodes 32, 16 and 8 the decoder keeps both g values (b + a and b - a) instead of the LLRs, so
that every later g is a select.

Each ``fakeregfile_64x64`` holds one path's LLRs of node sizes 256, 128 and 64 (words 0 to 55),
its payload bits (56 to 58) and the partial sums of the 64-bit blocks (60 to 62). The node-32
sums and differences rotate through words that are dead during that block. A path-pointer
table gives, for each path and each stored level, partial-sum word and payload word, the macro
that owns it. A cloned path copies its parent's row, and a path owns an entry once it writes
it.

All paths decide the same information bit at the same time, so one pointer into Table
5.3.1.1-1 serves them. At the candidate's descriptor a 164-bit mask keeps the entries m with
Π\ :sub:`max`\ (m) of at least 140 - A. The lowest entry left belongs to the next information
bit and is dropped from the mask when that bit is issued. Two registered look-ups follow it.
The bit's CRC term is D\ :sup:`163 - Π_max(m)` modulo the generator, the same for every K, and
its payload index is j = Π\ :sub:`max`\ (m) - (140 - A). Entries of 140 and above carry parity
bits. Each path keeps a 24-bit syndrome, the sum of the terms of its decided ones, which a clone
copies from its parent. A shared register starts at all ones and is multiplied by D for each
information bit, so after K bits it holds the 24 leading ones' part, D\ :sup:`K` (D\ :sup:`23` +
... + 1) modulo the generator. A path passes when its syndrome equals that register. A payload
bit replaces bit j of its payload word, and the word's other bits are kept. The result clears
the bits from A on, because they still hold an earlier candidate's bits.

The path-management loop takes three cycles per information bit: the metrics of the eight
candidates (12-bit, saturating), the choice of four and the path slots, then the copy of the
per-path state. Each path keeps the node-2 pair of its current bit, and the bit's LLR is the
min-sum f of that pair. The metric cycle adds both magnitudes of the pair while it compares them,
so the LLR is never formed ahead of the adders. An odd bit's LLR is kept in the pair beside 127,
which f passes through unchanged. While the metrics are added and the survivors chosen, the next
bit's pair is computed for both values of the current bit in every path, with one node-function
unit after registers, and the copy cycle only selects. A frozen bit takes one cycle.

The first bit of a group of eight takes its pair from the node of 4 with two min-sum comparisons,
because that node is split from the node of 8 only in the cycle before. An information bit there
waits one cycle for the pair to be registered before its three-cycle loop starts. A frozen one takes its penalty from that pair and
computes the next bit's LLR from it in the same cycle, which is the only place where a node-function
unit follows another. The node-8 split of each group of 16 takes its own cycle after the last
node-16 step. The right group of eight is split in the cycle of the left group's last bit by the
four leaf units of each path, which write no LLR macro, so the units that feed the macros never
wait for a path's choice. A half is released after the last read of its frozen set, so the next
candidate can be de-rate-matched into it while the current one finishes.

.. list-table::
   :header-rows: 1

   * - A
     - Cycles per candidate (list decoder unit bench, +sustained, commit b15f6ad)
   * - 16
     - 1,265
   * - 64
     - 1,364
   * - 100
     - 1,438
   * - 134
     - 1,508
   * - 140
     - 1,521

Floorplan
---------

The outline is a rectangle of 1.6:1 with the long axis east-west. Its area is derived from
the synthesized netlist in the floorplan step (``flow/scripts/outline.tcl``): the standard-cell
area, plus the growth of every flop that the scan swap replaces, plus a buffer at every port,
times a repair growth of 1.04 measured on the first placement, plus the macros, at 53%
utilization. The core sits 1.08 um (four rows) inside the die. For run p5:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - synthesized standard cells
     - 11,797
   * - scan growth (DFFHQN to SDFH)
     - 936
   * - port buffers
     - 55
   * - placed estimate at 1.04 growth
     - 13,299
   * - macros
     - 4,307
   * - core at 53%
     - 33,219

This gives a die of 233.28 x 145.80 um. The outline is fixed at RTL freeze (RTL of commit
ddfab23, run p6, which derived the same die): the floorplan step still derives the die and
reports it, but places the frozen outline, and stops with an error if a later netlist would
need more than 3% more area. Release 1.2's netlist, with the input bit deinterleaving of the
SCI, needs 2.6% more, so its core is about 54.4% full at the frozen outline.

The regions follow the data flow from west to east. The west strip (8 um) holds the first
pass-through stage in its lower half, at the height of its pins, and the RE input registers
above it. The store field holds the four ``fakeram_256x64`` banks in two stacks of two, banks 0
and 1 mirrored so that their pins face east, banks 2 and 3 facing west, with the store
controller and ingress in the 20 um channel between them and the ring node in the band south
of the stacks. The lanes and the decision unit fill the middle. The two ping-pong macros stand
back to back with the decoder's west column, pins facing west to the de-rate-matcher. The
decoder's four ``fakeregfile_64x64`` macros form a 2 x 2 array, paths 0 and 1 mirrored to face
east and paths 2 and 3 facing west, into a central column of about 45 um that holds the
node-function units, crossbar and path management. The ping-pong pair and the array start
above the pass-through bus (y = 64.8 um), and the array is centred on the pair. Over a macro
only M6 runs east-west, and a bus crossing the macros would take about two thirds of it,
leaving too little for the decoder's own wires. The east strip holds the second
pass-through stage at its pins and the result egress under the north pins.

Every macro is placed R0 or MY and snapped to the M4 pitch, so that its pins stay on
horizontal M4 tracks. A soft blockage 3 um deep in front of each pin face keeps the placer out
of the pin channel. The pass-through pins sit on the west and east edges at the same heights,
and both flop stages are fenced within 10 um of their edges, so the bus crosses the block in
one cycle between them. The RE input pins are in the upper half of the west edge, the north
stream on the north edge above the egress, and the ring, test, clock and reset pins on the
south edge, with ``clk`` at its middle.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - followpin rails
     - 0.018
     - row
   * - M5
     - straps, and over every macro to reach its M4 supply pins
     - 0.12
     - 5.4 (2.16 over the banks and the ping-pong pair, 1.08 over the path macros)
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - straps
     - 0.544
     - 10.8
   * - M8, M9
     - mesh, supply only, pins on M9
     - 1.9
     - 6.0

The V6, V7 and V8 connections use cut pitches of 0.078, 0.078 and 0.114 um, because the kit's
deck needs more cut spacing than pdngen's default arrays give. The requirement is 2% per rail
with the SRAM power of the requirements, fed at 16 um pad footprints on a 50 um bump grid
(review finding R1).

Run p6 had M8 and M9 straps of 1.6 um at a 10.8 um pitch, M5 straps from 0.3 um and 2.16 um
over every macro. Sign-off read 2.18% on VDD at the path macros and 3.68% on VSS at the east
strip's output buffers, 45 um from the nearest VSS bump column. Most of the drop was in the
M8 and M9 mesh, since each pad fed only one strap of its rail, and the last M5 straps stopped
3.9 um short of the east edge. The grid above feeds three straps under each pad, ends the M5
straps about 2 um from either core edge and doubles the M5 straps over the path macros, which
draw about three times a bank's power density. An analysis of the p6 database with the new
grid, the same solver, instance power and feed points read 1.12% on VDD and 1.52% on VSS, and
the blocked M5 track share rose from 10.0% to 10.5% (runs/g1). Each rail's bumps lie on their
own 50 um grid, the VSS grid offset by 25 um in both directions from the VDD grid, and the drop
analysis feeds each rail at points 2 um apart on every M9 strap under a pad
(``scripts/power_sources.tcl`` writes them into ``signoff/power_sources.toml``).

Port budgets
~~~~~~~~~~~~

Each budget leaves the rest of the cycle, less the setup uncertainty, inside the block:

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside
     - Inside the block
     - Placed slack (p2)
   * - west, RE input
     - 400 ps
     - 570 ps
     - ``s_axis_re_tready`` +137 ps
   * - pass-through, each side
     - 450 ps
     - 520 ps
     - ``pst_out_data`` +314 ps
   * - north, result stream
     - 550 ps
     - 420 ps
     - ``m_axis_sl_tvalid`` +120 ps
   * - south, register ring
     - 1.6 ns
     - 2.28 ns
     - no violating path

The pass-through's two stages sit at opposite edges, so the crossing of about 230 um between
them takes a whole cycle.

Clocks, resets and crossings
----------------------------

``clk`` (1.0 GHz) and ``ring_clk`` (250 MHz) are asynchronous. Only the ring node and its
register file run on ``ring_clk``. Clock gates (``ICGx1_ASAP7_75t_R`` behind ``clock_gate``)
stop each correlator lane, the list decoder and the de-rate-matcher while they are idle. The
gate's test enable is ``scan_en``, and the domain's reset is ORed into its enable, because
every gated flop resets synchronously and needs its clock during reset.

Each reset is asserted asynchronously and released through a ``reset_sync`` of two flops in
its domain. These are the only flops with an asynchronous clear and the only unscanned flops.
Every other flop uses the synchronized reset synchronously, because the kit's scan flops have
no asynchronous reset. ``test_mode`` bypasses both synchronizers so that scan controls the
resets. ``s_axis_re_tready``, ``m_axis_sl_tvalid`` and ``ring_out_strobe`` are ANDed with their
domain's synchronized reset, which falls as soon as the reset pin does.

The configuration crosses from the ring to the core under a four-phase commit handshake. The
ring's configuration registers are held stable while the request is open (writes are
refused), and the core copies them in one cycle after the request has passed a two-flop
synchronizer. A core reset clears the core's copy and its answer, so the ring keeps a commit
open while it sees the core in reset and raises the request again once the answer is low. It
closes the commit one ring cycle after the answer falls, and only while the core's alive flag
reads high, because the answer and the alive flag cross in separate synchronizers and can
arrive a ring cycle apart.

A commit that meets a short core reset can be applied more than once. The ring raises the
request again whenever it sees the answer low with the core in reset, and an answer from
before the reset, or to the first application after it, can fall while the ring still sees
the core in reset. The first application after the reset comes at the earliest 2 cycles
after the reset is released. Each further one needs the ring to drop the request and raise it
again, at least two ring cycles (8 ns) after the previous raise. The alive flag rises 8 cycles
after the release and the ring sees it within two ring cycles, so the ring raises the request
for the last time at most 15 ns after the release. At most two raises fit between the first
application and that time, so a commit is applied at most three times. The core's request
synchronizer adds up to 3 cycles, so the last application comes within 18 cycles of the
release, which is itself at most 3 cycles after ``rst_n`` rises. Every application copies the
same registers, because they are locked while the commit is open.

The status counters cross the other way under a snapshot handshake of the same kind. Every
crossing is a two-flop synchronizer or data qualified by one, and every crossing path is bounded by ``set_max_delay`` of 1.0 ns with the clock latencies ignored.

Modes and scan
--------------

``func`` is the functional mode. In ``shift`` mode 16 chains shift at 100 MHz on both clock
pins, with ``scan_en`` and ``test_mode`` at 1. Chains 0 to 14 hold the core-domain flops and
chain 15 the ring-domain flops, so no chain crosses a clock domain and no lock-up latch is
needed. Flops are swapped to ``SDFHx*`` cells after the floorplan and stitched by location after
global placement. ``SDFHx*`` has only an inverted output, so the chains invert. The reset
synchronizers' flops are the only unscanned flops, and no chain ends on a synchronizer's first
stage.

Threshold voltage mix
---------------------

Synthesis and closure use LVT cells, with SLVT allowed on critical paths. After closure a
recovery step swaps cells to RVT wherever setup and hold slack allow it at both corners. The
target is at most 28% SLVT and at least 35% RVT, counted over cells. The ring domain, the
register file, the pass-through and scan-only logic are expected to end in RVT.
