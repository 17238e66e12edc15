Sidelink detector interface
===========================

The block has four functional interfaces: the RE input stream on the west edge, the PSSCH
soft-bit pass-through from west to east, the result stream on the north edge, and the
register ring on the south edge. This document states what is seen at each of them, fully
enough to verify the block from its ports. The algorithms that turn REs into decisions and
SCI payloads are defined in the sidelink detector specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz. Every port but the ring ports is timed against it.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released through a two-flop synchronizer.
   * - ``ring_clk``
     - in
     - Ring clock, 250 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asserted asynchronously, released through a two-flop synchronizer.

Hold each reset low for at least one cycle of its clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - ``s_axis_re_tdata``
     - 64
     - in
     - ``clk``
     - Two REs: ``[15:0]`` I and ``[31:16]`` Q of the even RE, ``[47:32]`` I and ``[63:48]`` Q of the odd RE, two's complement.
   * - ``s_axis_re_tuser``
     - 3
     - in
     - ``clk``
     - ``[0]`` antenna, ``[2:1]`` symbol: 0 and 1 are the two PSCCH symbols, 2 is the PSFCH symbol, 3 is discarded.
   * - ``s_axis_re_tvalid``
     - 1
     - in
     - ``clk``
     - AXI4-Stream valid.
   * - ``s_axis_re_tlast``
     - 1
     - in
     - ``clk``
     - Marks the last word of a slot.
   * - ``s_axis_re_tready``
     - 1
     - out
     - ``clk``
     - AXI4-Stream ready.
   * - ``pst_in_data``
     - 272
     - in
     - ``clk``
     - PSSCH soft bits from the demapper.
   * - ``pst_out_data``
     - 272
     - out
     - ``clk``
     - ``pst_in_data`` delayed by exactly two ``clk`` cycles.
   * - ``m_axis_sl_tdata``
     - 64
     - out
     - ``clk``
     - Record beat.
   * - ``m_axis_sl_tuser``
     - 1
     - out
     - ``clk``
     - Start of record: high on the first beat of every record.
   * - ``m_axis_sl_tvalid``
     - 1
     - out
     - ``clk``
     - AXI4-Stream valid.
   * - ``m_axis_sl_tlast``
     - 1
     - out
     - ``clk``
     - High on the last beat of every record.
   * - ``m_axis_sl_tready``
     - 1
     - in
     - ``clk``
     - AXI4-Stream ready from the MAC.
   * - ``ring_in_data``
     - 16
     - in
     - ``ring_clk``
     - Ring word from the previous node.
   * - ``ring_in_strobe``
     - 1
     - in
     - ``ring_clk``
     - High while ``ring_in_data`` carries a frame word.
   * - ``ring_out_data``
     - 16
     - out
     - ``ring_clk``
     - Ring word to the next node.
   * - ``ring_out_strobe``
     - 1
     - out
     - ``ring_clk``
     - High while ``ring_out_data`` carries a frame word.
   * - ``ring_node_id``
     - 4
     - in
     - ``ring_clk``
     - Strap: the node number that this block answers to. Held constant.
   * - ``scan_in``
     - 16
     - in
     - ``clk``, bit 15 ``ring_clk``
     - Scan chain inputs. Chains 0 to 14 are in the core domain, chain 15 in the ring domain.
   * - ``scan_out``
     - 16
     - out
     - ``clk``, bit 15 ``ring_clk``
     - Scan chain outputs. Tied low in the RTL. The chains are stitched after placement.
   * - ``scan_en``
     - 1
     - in
     - static
     - Scan shift enable, also the test enable of every clock gate. Held low in functional mode.
   * - ``test_mode``
     - 1
     - in
     - static
     - Bypasses the reset synchronizers so that scan controls the resets. Held low in functional mode.

RE input stream
---------------

A slot is the sequence of words from the word after the previous ``s_axis_re_tlast`` (or
from the first word after a reset has been flushed, see below) up to and including the next
word with ``s_axis_re_tlast`` high. The symbol and antenna in ``s_axis_re_tuser`` select one
of four store regions of 256 words. Within a region, words are stored in the order in which
they arrive:

.. list-table::
   :header-rows: 1

   * - Symbol
     - Antenna
     - Region
     - Expected words
   * - 0 (first PSCCH symbol)
     - ignored
     - 0
     - 45 per configured subchannel, subchannel 0 first
   * - 1 (second PSCCH symbol)
     - ignored
     - 1
     - 45 per configured subchannel
   * - 2 (PSFCH symbol)
     - 0
     - 2
     - 6 per configured PRB, PRB 0 first, 12 REs of a PRB in subcarrier order
   * - 2 (PSFCH symbol)
     - 1
     - 3
     - 6 per configured PRB, only with two antennas configured

Words of symbol 3, words past the 256th of a region, and words of region 3 with one antenna
configured are accepted and dropped, and each one counts in ``SNAP_DROPPED``. A dropped word
with ``s_axis_re_tlast`` high still ends the slot. Regions may be
sent in any order and may be interleaved word by word. The PSCCH symbols of a subchannel
carry its 180 data REs in frequency order, the first symbol's 90 before the second's.
PSCCH REs arrive descrambled. The front end removes the PSCCH scrambling of TS 38.211, which
changes the sign of I where the RE's first scrambling bit is one and the sign of Q where its
second is one.

The PSCCH work of a slot starts as soon as both PSCCH regions hold their expected words, or
at ``s_axis_re_tlast``, whichever comes first. The PSFCH work starts likewise when the
configured antenna regions hold their expected words, or at ``s_axis_re_tlast``. A region that
is short at ``s_axis_re_tlast`` is processed with whatever the store holds in its missing
words.

``s_axis_re_tready`` is high while a slot is received, so the block never back-pressures the
middle of a slot. After ``s_axis_re_tlast`` it stays low until the store is released. The store
is released once all of these hold:

- ``s_axis_re_tlast`` has been accepted,
- the PSCCH energy pass is done, or the slot has no subchannel configured,
- the PSFCH correlation and decisions are done, or the slot has no PSFCH PRB configured,
- the list decoder has started the slot's last candidate, or the slot has no candidate.

The order in which the regions arrive does not matter. When the PSFCH words come last, the
release waits for the lanes even though the decoder may already be working on the last
candidate, so a commit never changes the PSFCH configuration under the lanes and the next slot
never overwrites PSFCH words that are still being read. The PSFCH work of a slot counts as
done once its decisions are held for the result stream. It needs the decision registers, so
the release waits until the MAC has taken the header beat of the earlier PSFCH record. That
record's decision beat then waits in the output register. ``s_axis_re_tready`` is also low while no configuration has been committed since
the core reset, and in the cycle in which a commit is applied.

PSSCH soft-bit pass-through
---------------------------

``pst_out_data`` equals ``pst_in_data`` of two ``clk`` cycles earlier. The two flop stages have
no reset and no enable, so the bus passes through either reset unchanged.

Result stream
-------------

Every record is a sequence of 64-bit beats, with ``m_axis_sl_tuser`` high on the first beat
and ``m_axis_sl_tlast`` high on the last. ``m_axis_sl_tvalid`` never falls inside a record unless
the core is reset. All beats of a record come from one slot.

Every header beat has ``[63:60]`` the record type and ``[59:48]`` the slot number, which counts
slots from 0 after a core reset, modulo 4,096, including slots without any record.

PSFCH decision record
~~~~~~~~~~~~~~~~~~~~~

Sent once for each slot with at least one PSFCH PRB configured, as soon as the decisions are
ready. Two beats:

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - ``[63:60]``
     - type, 1
   * - 0
     - ``[59:48]``
     - slot number
   * - 0
     - ``[16]``
     - two antennas
   * - 0
     - ``[13:8]``
     - number of PRBs
   * - 0
     - ``[5:0]``
     - number of monitored resources
   * - 1
     - ``[2r+1:2r]``
     - decision of resource r: 0 DTX, 1 ACK, 2 NACK, 3 not monitored (r at or above the number of monitored resources)

Other bits are zero. A NACK-only resource (release 1.2, ``RESOURCE[r]`` bit 12) below the
number of monitored resources reports 1 or 2, never 0. The record's format does not change.

SCI record
~~~~~~~~~~

Sent once for each decoded candidate, in decoding order, which is the candidates' queue
order. The header is followed by the payload only when the CRC passes.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - ``[63:60]``
     - type, 2
   * - 0
     - ``[59:48]``
     - slot number
   * - 0
     - ``[46:24]``
     - subchannel energy
   * - 0
     - ``[23:12]``
     - path metric of the reported path
   * - 0
     - ``[11:4]``
     - payload size A
   * - 0
     - ``[3]``
     - CRC passed
   * - 0
     - ``[2:0]``
     - subchannel index
   * - 1 to ceil(A/64)
     - ``[i mod 64]`` of beat ``1 + i/64``
     - payload bit a\ :sub:`i`; bits past A are zero

Other bits are zero.

The reported path is the passing path of least metric, ties to the lower path index. When no
path passes, it is the path of least metric among all, and the record is the header alone.

Order on the port
~~~~~~~~~~~~~~~~~

A record in progress is never interrupted. When a PSFCH record and an SCI record are both
ready at a record boundary, the PSFCH record goes first. SCI records leave in decoding order.

A slot's PSFCH record is ready at most B cycles after the later of two events: the slot's word
with ``s_axis_re_tlast`` is accepted, and the MAC takes the header beat of the previous PSFCH
record. No SCI record that starts after that cycle goes ahead of the PSFCH record. With P the
number of PRBs, R the number of antennas (1 or 2) and L the lane count ``NUM_LANES``:

.. list-table::
   :header-rows: 1

   * - ``NUM_LANES``
     - B (cycles)
   * - 2
     - 12 R ceil(P / L) + ((P - 1) mod L) + 44
   * - 3 to 8
     - 16 R ceil(P / L) + 4 ((P - 1) mod L) + 44

With 40 PRBs, two antennas and the block's two lanes, B is 525 cycles. B counts from the slot's
last word, not from the start of the PSFCH work, because words of the slot that arrive after the
PSFCH regions are complete are written into the store ahead of the lanes' reads, which delays
the lanes. The PSCCH energy pass does not delay them, because it yields every bank to the
lanes. The specification explains B and how it is measured (PSFCH record time).

A PSFCH record of slot n+1 may leave before the SCI records of slot n that are still being
decoded. Every beat holds ``m_axis_sl_tdata``, ``m_axis_sl_tuser`` and ``m_axis_sl_tlast``
stable while ``m_axis_sl_tvalid`` is high and ``m_axis_sl_tready`` is low.

Register ring
-------------

Frames
~~~~~~

A frame is two ring words on consecutive ``ring_clk`` cycles with the strobe high: a header
and a data word. Frames may follow each other without a gap. After the strobe has been low,
the next word with the strobe high is a header.

After a ring reset the node has lost the frame boundary, so it neither answers nor forwards
any word until it has sampled ``ring_in_strobe`` low at the last edge of the reset (E2, see
First transfer after a reset) or later. The first word with the strobe high after that is a
header. A frame that was in progress when the reset ended is therefore dropped
whole, and the downstream neighbor never receives the tail of a frame as a new header. A
node upstream that keeps sending frames without a gap must leave one idle cycle after
resetting a neighbor.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - ``[15:14]``
     - kind: 0 write request, 1 read request, 2 response, 3 error response
   * - ``[13:10]``
     - node number
   * - ``[9:0]``
     - register address

Every word leaves on ``ring_out_data`` exactly two ``ring_clk`` cycles after it arrived on
``ring_in_data``, with its strobe. A request whose node number equals ``ring_node_id`` is
answered in place: its kind becomes 2 or 3, its node number and address stay, and its data
word becomes the register's value after the access (for a write, the value as written, with
bits that the register does not have read as zero). An error response carries the register's
unchanged value, which is zero for an address outside the table and for a write-only register.
Every other word, and every frame of kind
2 or 3, passes unchanged. A header whose data word does not follow (the strobe falls) is
forwarded unchanged and has no effect.

An access is answered with an error response, and has no effect, when:

- the address is not in the register table,
- a write goes to a read-only register,
- a write goes to a configuration register, ``COMMIT`` or ``SNAPSHOT`` while a commit is open,
- a write goes to ``SNAPSHOT`` while a snapshot is open,
- a read goes to a ``SNAP_*`` register while the core is in reset, or before the first snapshot after a core or ring reset has completed.

Registers
~~~~~~~~~

Every register is 16 bits wide and lives in the ring domain. Unlisted bits read as zero and
ignore writes. The configuration registers reset to zero on ``ring_rst_n``. ``SNAP_*`` registers
reset to zero on ``ring_rst_n`` and keep their content through a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x5D10
   * - 0x001
     - ``PSFCH_CFG``
     - RW
     - ``[5:0]`` number of PRBs, 0 to 40 (0: the slot has no PSFCH), ``[8]`` two antennas
   * - 0x002
     - ``PSCCH_CFG``
     - RW
     - ``[2:0]`` number of subchannels, 0 to 5
   * - 0x003
     - ``PAYLOAD``
     - RW
     - ``[7:0]`` SCI payload size A, 16 to 140
   * - 0x004
     - ``BASE_PHASE0``
     - RW
     - ``[2n+1:2n]`` phase code of base-sequence element n, n = 0 to 7
   * - 0x005
     - ``BASE_PHASE1``
     - RW
     - ``[2n-15:2n-16]`` phase code of element n, n = 8 to 11
   * - 0x006
     - ``DTX_THRESHOLD_LO``
     - RW
     - bits 15 to 0 of the DTX threshold
   * - 0x007
     - ``DTX_THRESHOLD_HI``
     - RW
     - bits 31 to 16 of the DTX threshold
   * - 0x008
     - ``SCI_THRESHOLD_LO``
     - RW
     - bits 15 to 0 of the subchannel energy threshold
   * - 0x009
     - ``SCI_THRESHOLD_HI``
     - RW
     - ``[6:0]`` bits 22 to 16 of the subchannel energy threshold
   * - 0x00A
     - ``NUM_RESOURCES``
     - RW
     - ``[5:0]`` monitored feedback resources, 0 to 32
   * - 0x010 + r
     - ``RESOURCE[r]``
     - RW
     - ``[5:0]`` PRB, ``[11:8]`` NACK cyclic shift m\ :sub:`0`, 0 to 11, ``[12]`` NACK-only (release 1.2), r = 0 to 31
   * - 0x040 + j
     - ``FROZEN[j]``
     - RW
     - bit b: u\ :sub:`16j+b` is frozen, j = 0 to 31
   * - 0x080
     - ``COMMIT``
     - WO
     - any write opens a commit
   * - 0x081
     - ``SNAPSHOT``
     - WO
     - any write opens a snapshot
   * - 0x082
     - ``STATUS``
     - RO
     - ``[0]`` commit open, ``[1]`` snapshot open, ``[2]`` core out of reset, ``[3]`` a snapshot has completed since the last core or ring reset
   * - 0x090
     - ``SNAP_SLOTS``
     - RO
     - slots received, modulo 2\ :sup:`16`
   * - 0x091
     - ``SNAP_CANDIDATES``
     - RO
     - candidates decoded
   * - 0x092
     - ``SNAP_CRC_PASSES``
     - RO
     - candidates whose CRC passed
   * - 0x093
     - ``SNAP_CRC_FAILURES``
     - RO
     - candidates whose CRC failed
   * - 0x094
     - ``SNAP_DROPPED``
     - RO
     - RE words dropped

Write-only registers read as zero. The phase code c of a base-sequence element stands for
phase φ = 2c - 3, so codes 0 to 3 are φ = -3, -1, 1, 3. The status counters count from zero
after a core reset and wrap. ``SNAP_DROPPED`` counts a word in the cycle after it is accepted,
``SNAP_SLOTS`` counts a slot two cycles after its word with ``s_axis_re_tlast`` is accepted, and
``SNAP_CANDIDATES`` and the CRC counters count a candidate when the last beat of its SCI record
is first offered.

The configuration must be consistent before a commit: the number of unfrozen positions in
``FROZEN`` must equal K = A + 24, and values must be within the ranges above. A resource may
name a PRB that is not configured. Its energies are then zero (see Feedback decisions in the
specification). The block does not check them, and its output for an inconsistent
configuration is unspecified.

Commit
~~~~~~

The core works from a shadow copy of the configuration registers. A write to ``COMMIT``
opens a commit. The request crosses to the core, which copies every configuration register
at once as soon as it is idle with an empty store: no slot is being received, and the previous
slot has released the store. A commit that is opened while a slot is received or processed is
applied after the store is released and before the next slot's first word is accepted. The
core then answers, and the commit closes once the answer has crossed back (``STATUS[0]`` falls).
Work of earlier slots still in the list decoder keeps the payload size and frozen set with
which it was de-rate-matched, so a commit never changes a slot in progress.

Snapshot
~~~~~~~~

A write to ``SNAPSHOT`` opens a snapshot. The core copies its status counters into its
snapshot registers in one cycle, and the ring copies those into the ``SNAP_*`` registers once
the answer has crossed back. ``STATUS[1]`` falls two or three ring cycles after that copy, and
``SNAP_*`` and ``STATUS[3]`` hold the new snapshot from the copy on. A snapshot opened while the core
is in reset completes after the core leaves reset.

With the core idle (for a snapshot, out of reset), a commit or snapshot closes within 11
``ring_clk`` cycles of its data word, so a ``STATUS`` read whose data word arrives 11 cycles
after it or later finds the bit low.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Ring write to a configuration register while a commit is open
     - Error response, no effect. Reads are answered normally.
   * - Commit opened while a slot is being received
     - Applied after the store is released, before the next slot's first word.
   * - Commit and the first word of a slot in the same cycle
     - The commit wins: ``s_axis_re_tready`` is low in the cycle in which it is applied.
   * - Snapshot and a counter increment in the same cycle
     - The snapshot holds the counter before the increment.
   * - Store bank wanted by the ingress and a reader in the same cycle
     - The ingress writes. Readers take turns in the fixed order lanes, energy pass, de-rate-matcher, and a reader that loses waits. No result depends on the order.
   * - PSFCH and SCI records ready at one record boundary
     - PSFCH first.
   * - Commit that changes ``RESOURCE[r]`` bit 12 while the MAC holds slot n's PSFCH record (release 1.2)
     - Slot n's record keeps the decisions that were made with the old bit. The new bit applies from the first slot whose first word is accepted after the commit is applied.
   * - Resource r is NACK-only and resource s ordinary on one PRB, with r's ACK shift equal to s's NACK shift (release 1.2)
     - Each is decided by its own rule from the same energies.

Resets
------

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

A core reset discards the slot in progress, every queued candidate and every record not yet
sent, clears the shadow configuration, the status counters and the slot number, and drives
``s_axis_re_tready`` and ``m_axis_sl_tvalid`` low in the cycle in which ``rst_n`` falls (they are
gated by the asynchronously asserted reset). The ring keeps forwarding frames. Reads of
``SNAP_*`` registers are answered with an error until the next snapshot has completed.
The pass-through keeps passing data.

After the reset, the ingress accepts words and drops them up to and including the next word
with ``s_axis_re_tlast`` high, so a partly received slot is never processed. The dropped words
are not counted. This holds for every core reset, the one at power-up too, so after a reset
between slots you must send one word with ``s_axis_re_tlast`` high before the next slot. The next slot is then accepted once a commit has been applied.

A commit that is open when ``rst_n`` falls, or opened later, is applied after the reset, and
``STATUS[0]`` falls only then. The core applies it at once while it is idle, so a commit after a
reset never waits for a slot. The core may apply such a commit up to three times after the
reset, all within 21 ``clk`` cycles of ``rst_n`` rising, each time with the same values and with
``s_axis_re_tready`` low in that cycle. ``STATUS[0]`` falls after the last application.

Because ``rst_n`` is asynchronous to ``ring_clk``, a commit counts as open when ``rst_n`` falls
if a ``STATUS`` read whose header arrives at a ``ring_clk`` edge after ``rst_n`` fell finds ``STATUS[0]`` high. A commit that closes at about the time ``rst_n`` falls
may therefore close without being applied again, and no such read then finds it open.

A snapshot that is open when ``rst_n`` falls completes after the reset if the core had not yet
copied its counters, and then holds the counts since the reset. Otherwise it closes without a
result. The ring may still copy the counters of before the reset and set ``STATUS[3]``, but
``STATUS[3]`` falls once the ring sees the core in reset, and ``SNAP_*`` reads are refused until
a later snapshot completes.

A record cut by the reset is never completed. The next record starts with
``m_axis_sl_tuser`` high, so the receiver can drop the cut one.

Ring reset (``ring_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ring reset drops frames in flight, drives ``ring_out_strobe`` low in the cycle in which
``ring_rst_n`` falls, and returns every register to its reset value. A frame cut after its
header reaches the downstream neighbor as a header without a data word, which has no effect.
After the reset the node waits for a low strobe before it takes or forwards a word (see
Frames). The core keeps its shadow
configuration and finishes its work. A commit that is open when the ring reset arrives is
applied only if the core copies it within the two core cycles that the request takes to cross
back, and the shadow configuration then holds the committed values in full. Otherwise it is
not applied. The configuration registers are reset two ring cycles after the commit request,
so the core never copies a mix of old and reset values.

First transfer after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let E1 be the first rising edge of the reset's clock after the reset pin rises, and E2 and E3
the two edges after it.

.. list-table::
   :header-rows: 1

   * - Reset
     - First transfer
   * - ``rst_n``
     - ``s_axis_re_tready`` rises after E2. A word offered with ``s_axis_re_tvalid`` is accepted (and dropped as part of the flush) at E3.
   * - ``rst_n``
     - ``m_axis_sl_tvalid`` stays low until a record is ready, which needs a commit and a slot.
   * - ``ring_rst_n``
     - A frame whose header is on ``ring_in_data`` at E3, with ``ring_in_strobe`` low at E2, is accepted and answered. Words of a frame that started before E3 are dropped.
   * - ``rst_n`` with ``test_mode`` high
     - ``s_axis_re_tready`` rises with ``rst_n``. A word offered with ``s_axis_re_tvalid`` is accepted (and dropped as part of the flush) at E1.
   * - ``ring_rst_n`` with ``test_mode`` high
     - A frame whose header is on ``ring_in_data`` at E1, with ``ring_in_strobe`` low at the edge before E1, is accepted and answered.

With ``test_mode`` high the reset synchronizers are bypassed, so each domain leaves its reset
as soon as its reset pin rises, two edges earlier than in functional mode.
