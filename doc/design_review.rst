Design review
=============

The architecture was reviewed before any design work, against the requirements alone, by
working concrete cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own hazards. Each
row gives the failing case that was shown, its severity, the change that the plan took, and
the test or run that covers it. Testbench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With each rail fed at single points on M9 every 50 um, the SRAM power alone (26 mW) gives about 2.3% of static drop, and about 4.5% over the store field, against a limit of 2%.
     - Rails are fed over 16 um pad footprints on a 50 um bump grid. The M8 and M9 straps are wide and dense, with extra straps over the bank columns. The widths are derived in the specification.
     - ``signoff`` ir on the first routed run, with the SRAM power of the requirements.
   * - R2
     - high
     - Back-to-back slots with five candidates, where the store was released once the last candidate had been de-rate-matched: the next slot queued behind two candidates, and its latency was 7T - 1,080, or 9,430 cycles at the largest payload.
     - The store is released when the list decoder starts the slot's last candidate. The latency becomes 6T - 930, about 8,080 cycles at T = 1,500.
     - ``workload`` and ``largest``: ``FIGURE slot_cycles`` and an assertion of at most 9,000 cycles.
   * - R3
     - high
     - A core reset after word 300 of a slot: word 301 became the first word of a new slot, stale REs were decoded and sent as a new SCI, and a cut record merged with the next one on the north port.
     - After a core reset the ingress drops words through the next ``s_axis_re_tlast``, and the first beat of every record carries a start-of-record flag in ``m_axis_sl_tuser``.
     - ``core_reset``: reset in mid-slot and in mid-record, every later record checked.
   * - R4
     - high
     - A ring reset during an open commit reset the request and the configuration on the same edge, so the core could copy a mix of committed and reset values. A core reset during an open snapshot gave reset values to the ring as valid status.
     - The request flop is reset first, and the configuration it qualifies two ring cycles later. The core's snapshot registers are never reset.
     - ``ring_reset`` (ring reset in an open commit) and ``core_reset`` (core reset in an open snapshot).
   * - R5
     - medium
     - Two clonings in one 64-LLR span: with one parent pointer per path, a path read level 64 from the wrong macro, or level 256 from a dead path's data.
     - A pointer table of 4 paths x 3 stored levels x 2 bits, copied from the parent on cloning and set to the path's own macro when the path writes a level.
     - ``cloning``: model vectors with frequent cloning, compared bit for bit.
   * - R6
     - medium
     - With one shadow configuration while slot n's last candidates are decoded and slot n+1 is received, a commit in between changed K under the decoder and both SCIs failed their CRC.
     - A commit is applied only while the store is empty, before the next slot's first RE. Each candidate carries its payload size, frozen set and record fields in its ping-pong half.
     - ``mixed``: a new payload size and frozen set committed between back-to-back slots.
   * - R7
     - medium
     - A single candidate: the de-rate-matcher went idle and its clock gate closed, and with the ping-pong read clock on that branch the decoder's second read of the channel LLRs failed.
     - The ping-pong macros take ``wclk`` from the de-rate-matcher's gated clock and ``rclk`` from the list decoder's.
     - ``mixed`` (single-candidate slot), on RTL and on both gate-level netlists.
   * - R8
     - medium
     - Floorplan regions of equal width put the lanes at about 73% and the decoder at about 79% local density before scan growth, while the store field held 2%.
     - Regions are sized from each unit's cell area to at most about 55% at the start, and the ring node and registers sit in the store field.
     - First placement's density map and layout picture (runs/).
   * - R9
     - medium
     - The cell estimate left out port buffers, hold buffers on about 770 macro inputs and scan hold buffers, so four lanes would place about 55,000 cells.
     - The estimate includes these allowances, and ``NUM_LANES`` is set after the first synthesis and placement.
     - First synthesis and placement cell counts (runs/).
   * - R10
     - medium
     - The path-management loop's bit cycle (g at node 8, f at nodes 4 and 2, and the metric add) came to about 1.09 ns at the slow corner in LVT.
     - The next bit's LLR is computed for both values of the current bit while the metrics are sorted, and the update cycle only selects.
     - Placed timing at the slow corner of the loop's paths (runs/).
   * - R11
     - medium
     - A random start with a lane's clock-gate enable at 0: the gate stayed closed through the synchronous reset, so the lane kept random state and a random done flag.
     - The domain's reset is ORed into the enable of every clock gate.
     - ``signoff`` gatesim from random starts, and the four-state simulation with no unknown control output after reset.
   * - R12
     - medium
     - ``rst_n`` falling just after an edge left ``s_axis_re_tready`` high for one more edge while the ingress was in reset, and a ring frame sent in the first ring cycle after release was dropped.
     - Handshake outputs are gated by the asynchronously asserted reset, and the interface document states the first cycle in which each port accepts after a reset.
     - ``core_reset`` and ``ring_reset``: reset just after an edge, access in the first accepting cycle.
   * - R13
     - low
     - Four single-port banks cannot serve one write and four reads in a cycle, for example PSCCH reads during the PSFCH write.
     - One access per bank a cycle, the ingress write first, readers wait.
     - ``mixed``: PSCCH processing overlaps the PSFCH write.
   * - R14
     - low
     - With two positions packed in one word, a 16-position fill group does not map to whole words.
     - The fill uses the ping-pong macro's write mask.
     - ``smallest`` (punctured) and ``largest`` (shortened) against the model.
   * - R15
     - low
     - A slot with no candidate, or without PSFCH, never released the store, so ``s_axis_re_tready`` stayed low.
     - The store is also released when the queue is empty after the energy pass and the lanes are done or not configured.
     - ``mixed``: slots with zero candidates and without PSFCH.
   * - R16
     - low
     - After a core reset no slot starts until a commit, and the commit waited for a slot boundary.
     - An idle core with an empty store applies a commit at once.
     - ``core_reset``: reset, commit, then a slot.
   * - R17
     - low
     - Twelve rounded correlation terms cannot reach the 22-bit accumulator limit, so the saturation never acts.
     - Kept as required, with a coverage exclusion that cites the bound of the specification.
     - Coverage exclusion with its reason (signoff configuration).

Second review
-------------

A second reading of the plan against the requirements found the cases below. Each held for the
plan as written, and the design and its tests take them as shown.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A slot sends its PSCCH words first and its PSFCH words last with one candidate above threshold. The decoder starts that last candidate before the last PSFCH word arrives, and a release on that event alone would let a commit change the PSFCH configuration under the lanes and the next slot overwrite unread PSFCH words.
     - The store is released only once ``s_axis_re_tlast`` is accepted, the energy pass and the PSFCH decisions are done (or not configured) and the last candidate has started (or there is none).
     - ``registers`` (two pairs of such slots with a commit opened in the first), and a check in every run that the slot's PSFCH record is out when ``s_axis_re_tready`` rises.
   * - S2
     - high
     - ``ring_rst_n`` rises while the upstream neighbor sends frames without a gap. The node took the next data word as a header, and its downstream neighbor received the tail of a frame as a new one.
     - After a reset the node takes and forwards nothing until it has sampled the strobe low, so a frame cut by the reset is dropped whole.
     - ``ring_reset`` (reset released inside a gapless burst, at both word alignments) and the ring node unit bench.
   * - S3
     - medium
     - Ring writes and a second ``COMMIT`` arrive while a commit is open, and the plan did not say whether they are dropped, applied or buffered.
     - They get an error response and change nothing, and ``STATUS[0]`` shows the open commit.
     - ``registers`` (configuration, ``FROZEN``, ``COMMIT`` and ``SNAPSHOT`` writes in an open commit; later slots use the first commit).
   * - S4
     - medium
     - Back-to-back slots: the PSFCH record of slot n+1 leaves before the last SCI record of slot n, so a MAC that groups records by order assigns that SCI to the wrong slot.
     - Every record header carries the slot number, and the interface document states that records of adjacent slots may interleave.
     - ``workload`` (fails unless a record overtakes an earlier slot's), and the slot number checked on every record.
