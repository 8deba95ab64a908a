Ustaritz-TCC design review
==========================

The plan was reviewed before any design work by reviewers who had no part in it, working concrete cases through it. Rows 1 to 11 are the faults of that review. A second review of the plan found the faults in rows 12 to 17. The slice's intake queue was rebuilt after both, and rows 18 to 22 come from a review of the rebuilt queue by a reviewer who had no part in it and was given only the requirements, the design plan and the interface specification. Rows 23 to 29 come from the same kind of review of the intake's overflow, the change that row 18 brought, and rows 30 to 35 from a review of the packed overflow that rows 23 and 24 brought. Each row gives the failing case and the fix as it now stands in the interface specification and the design plan, or says that the fault is open and why. The table eases no requirement.

The last column names the testbench run, the model run (``make model``) or the check that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 36 16

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - After a CRC error the link's receiver drops the good flits that follow and takes them again from the replay. Ingest used every half-flit without ``crc_err``, so a replay of about 100 half-flits gave false duplicates, false orphans and doubled credit counts. A dropout of exactly 32 half-flits also passed the 5-bit capture count unseen.
     - high
     - Ingest follows each direction's flit sequence number and uses the first good copy of every number once, so a replayed copy is discarded. Gaps in the capture count are reported as capture loss, and a flit that never arrives is reported lost from its sequence number, which also exposes a dropout of 32.
     - ``replay``, message model
   * - 2
     - Lane 0 (M2S Tag 0x0040) and lane 1 (H2D UQID 0x040) reach one word of one bank in slice 0 (entries 0 and 3). Forwarding matched only the entry, but a read at the edge of a write returns unknown for the whole word, so lane 1 read X and wrote X into entry 3. A sweep right after an update to its word failed the same way.
     - high
     - U drives the write port. W holds the whole merged 64-bit word and forwards it on a word match, to updates and sweeps alike.
     - ``hazards``, pipeline model
   * - 3
     - The banks hold random data after power-up and after scan shift. The first sweep raised false parity, leaked and duplicate events, and a four-state simulation showed X on ``trig_vec``.
     - high
     - The clk reset ends with a 128-cycle clear walk of every word. Until the walk ends, capture is discarded and counted, no event or trigger is raised, and clk-domain registers answer SLVERR.
     - ``resets``, ``short_reset``, four-state reset simulation
   * - 4
     - ``aresetn`` alone reset the configuration in use. A grant of 64 fell to 0 and the next return flagged overflow on up to 24 channels. A timeout of 0 marked every outstanding tag leaked. ``s_axi_rvalid`` and ``s_axi_bvalid`` stayed high for up to three ``aclk`` edges into the reset.
     - high
     - Configuration, counters and sticky status live in ``clk`` and are reset by ``rst_n`` alone. ``aresetn`` resets only the AXI channel state, and the slave's valid and ready outputs are low from the cycle in which ``aresetn`` falls.
     - ``resets``
   * - 5
     - The tick and the timeout had no legal range. A tick of 150 cycles forced 128 sweep cycles in every 150 and left 1.2 updates per slice per cycle against 2 offered. With the 9-bit stamp of the plan, a timeout of 512 ticks or more never fired.
     - medium
     - ``TICK`` is held to at least 512 cycles and each ``TIMEOUT`` byte to 1 to 252 ticks, in hardware, as the interface specification states.
     - ``sweep``
   * - 6
     - An in-order intake queue that stopped at the first busy bank sustained 3.24 updates per cycle at 8 banks (2.77 at 6), below BANKS/2. A one-slice burst left 19 of 32 messages queued on average and 27 at worst.
     - medium
     - Each bank takes the oldest message for it from anywhere in the queue, which keeps capture order within a bank.
     - ``burst``, pipeline model
   * - 7
     - The two single-port buffer macros collide whenever the backlog is even. At 0.70 events per cycle with ``evt_ready`` high 80% of the time, 13,560 of 280,000 records were dropped.
     - medium
     - A four-record prefetch queue stands between the buffer and the output register.
     - ``events``
   * - 8
     - Counters in the ``aclk`` domain sampled every second ``clk`` edge. Half of the one-cycle strobes were missed, eight drops in one cycle counted as one, and a clear lasting two ``clk`` cycles lost events.
     - medium
     - Counters and sticky status count in ``clk``, and a clear reaches them as a one-cycle ``clk`` pulse.
     - ``events``
   * - 9
     - Slices placed at y = 51 put their M4 tracks half a pitch off the top's, and no right edge of a mirrored slice puts both M3 and M5 on track.
     - medium
     - Partition origins lie on a 0.192 um step in y, and the right edges of mirrored slices on the mirrored M5 grid. Slice pins on the north and south edges use M5 alone.
     - floorplan check in CI (pins on track per layer)
   * - 10
     - Both buffer macros faced west side by side, so the 267 pins of the east macro faced the obstructed back of the west one.
     - medium
     - The west macro is mirrored, so the two pin edges face each other across the merge logic.
     - floorplan check in CI (macro orientation)
   * - 11
     - A split of 2% of the IR drop for the top and 1% for a partition left the top too little. The banks alone give about 1.17 W/mm2 in a slice, which with one feed point per bump at a 50 um pitch already takes about 2.0% at the top.
     - medium
     - The split is 2.5% for the top and 0.5% for a partition. Bumps are at most 50 um apart per rail and each is fed as points across its pad, stated as an assumption about the package.
     - ``signoff`` ir check at every level
   * - 12
     - A half-flit with a CRC error that only the analyzer's receiver saw is never replayed, because the link's receiver took it. Ingest waited for a replay that never came and stopped tracking the direction.
     - high
     - Ingest never waits. It takes the first good copy of each sequence number, keeps missing numbers on a list, and reports a missing number lost once the expected number has moved more than 128 past it. After reset the first good number is adopted as the start.
     - ``replay``, ``resets``, message model
   * - 13
     - A release whose upper tag bits differed from those held in the entry matched no rule of the update, so its outcome was undefined.
     - high
     - Every release compares the upper bits. A mismatch is an orphan and leaves the entry unchanged. An allocation that meets another outstanding tag on the same entry is reported as a collision, and the older tag stays.
     - ``hazards``, message model
   * - 14
     - Transactions that expect two responses (GO and data, NDR and DRS) need free, pending A and B, pending A, pending B and a leaked form of each pending state. A 2-bit state field cannot hold them.
     - high
     - The entry has 3 state bits and a 7-bit allocation time at the six banks that are built (8 bits at eight banks). Timeouts are held to 124 ticks (252 at eight banks), so an age is read before the time wraps.
     - ``hazards``, ``sweep``, message model
   * - 15
     - After a flit whose first half was used and whose second half was rejected, the replay applied the first half a second time.
     - high
     - ``crc_err`` applies per half-flit. The flit's number goes on the missing list with its first half marked as used, and the replay uses only the second half.
     - ``replay``, message model
   * - 16
     - A sweep visit that found several leaked entries in one word raised them in one cycle, and all but one were lost.
     - medium
     - The first fix, one event a visit with the word visited again, broke the pass bound (row 22). A visit now marks every entry that it reports, queues the event of one of them and counts the others in ``EVENT_DROPS``, so none is lost without a count.
     - ``sweep``
   * - 17
     - With 6 or 7 banks the index covers fewer tag bits, so a 16-bit entry with 4 upper bits could not tell two tags on one entry apart.
     - high
     - At 6 or 7 banks the entry holds 5 upper tag bits and a 7-bit allocation time, and the timeouts are held to 124 ticks.
     - bank-count test of the slice at ``BANKS`` = 6, 7 and 8 (``make test-banks``)
   * - 18
     - Slice 0 is empty and a sweep pass runs in bank 0. All eight lanes carry allocations for bank 0 of slice 0 for four cycles, and lanes 0 and 4 then carry one message each for banks 2 and 3, then for banks 4 and 5. Bank 0 still holds 29 messages, and 2 or 3 of the last four are dropped, depending on the phase of the bank's sweep visits. With three messages for bank 0 in the cycle before the burst, lanes 6 and 7 of its last cycle are dropped. The burst alone, from an empty queue with nothing after it, is held.
     - high
     - Messages that find no slot wait in an overflow ahead of the queue, a slot can be taken again in the cycle after its message issues, and a bank with eight or more messages waiting in slots defers its forced visits for up to 128 cycles of a pass (interface specification, Timeout sweep and Capacity and loss). The review's cases lose nothing. The overflow first held eight groups, one served a cycle, and rows 23 and 24 show where that lost messages amid traffic.
     - ``intake_burst``, ``burst`` and the bank-count test
   * - 19
     - Slice 0 is empty and no sweep pass runs. After the four-cycle burst at bank 0, lanes 0 and 4 carry one message each in the next two cycles. The specification said only that a freed slot takes a new message two cycles later at the earliest, and left undefined when a bank takes a new message, when the queue is full and what ``INTAKE_HWM`` counts, so the drops, the intake-drop records and the mark could not be predicted. The design drops lane 4 in both cycles, because a bank takes a message two cycles after its accept cycle, not one.
     - medium
     - The interface specification states the accept cycle, the earliest issue two cycles after it, the free slots of each accept cycle, and the high-water mark as the largest count held after a cycle's issues, which a clear restarts from the present count. The design plan gives the same timing for the Q stage.
     - ``intake_reuse``
   * - 20
     - In the same case the intake-drop record could carry either the lane cycle or the drop cycle as its source time, two cycles apart. The drop had no path in the trigger latency table, so its ``trig_vec`` bit could come 13 or 16 cycles after the capture, and a drop in the cycle in which a waiting record is sent could be added to it or start a new one.
     - medium
     - The record carries the lane cycle of its first drop, as a message event does. Class 6 reaches ``trig_vec`` in 16 cycles, through four registers from the accept stage. A record is sent two cycles after its first drop at the earliest, and the drops of the accept cycle before the sending cycle start a new record, so with the slice's output free every cycle with drops gives one record.
     - ``intake_drop``
   * - 21
     - ``rst_n`` is held low for ten cycles while slice 0 holds a burst, and a good half-flit follows at every edge from the first edge *r* that samples ``rst_n`` high. No figure tied *r* to the partitions' release, to the time base or to ready, so ``DISCARD_DN``, the first accepted half-flit and every record time could not be predicted.
     - medium
     - The interface specification gives the release at edge r + 5, the start of the time base there, the source time e + 1 - r of a message event, the half-flits at r to r + 5 as ignored and uncounted, those at r + 6 to r + 135 as discarded and counted, and the one at r + 136 as the first that can be used. The design plan gives the release timeline through the ingest stage that applies ``cfg_ready``.
     - ``reset_release``
   * - 22
     - A visit raises one event, so a word with more entries to report is visited again. With both entries of all 128 words of an idle bank due, the last report came 765 cycles after the first, against the 512 cycles that the specification gives for any pass. With 3,072 entries due together at a timeout of 124 ticks and a tick of 512 cycles, the merge's one record a cycle stretched the pass past the wrap of the 7-bit time, and 1,579 of the entries were never reported leaked.
     - medium
     - A visit marks every leaked entry of its word and frees every entry with a parity error in one cycle, and visits each word once. It queues the event of the entry in the lowest space when its bank has room and counts the others in ``EVENT_DROPS``. Each slice passes on up to 15 drops a cycle and holds the rest.
     - ``sweep_bound``, ``sweep``
   * - 23
     - The overflow of row 18 gave up one group an accept cycle, so it could shrink only in a cycle that brought the slice no message. With sequential tags (tag 4c + lane in cycle c), every slice receives exactly two messages every cycle. A burst of 32 messages at bank 2 left one group in the overflow for good, with 27 slots free. Each later burst added one more group. After three bursts 200 cycles apart every message of that slice waited 3 cycles for a slot, so its event reached ``trig_vec`` after 19 cycles, and after seven every burst lost messages (34 in 24 bursts at 6, 7 and 8 banks, 132 at bank 0 with a pass at 6 banks).
     - high
     - The overflow holds messages in capture order, not groups, and gives up to eight of the oldest a cycle to the free slots, whichever groups they came in, so a backlog drains while every cycle brings a group.
     - ``steady_bursts``, the intake capacity model
   * - 24
     - A four-cycle burst at bank 0 amid full-rate uniform random tags at 6 banks with ``TICK`` 512 fills all 32 slots with that bank's messages, which leave at one a cycle. Every later group finds 0 to 2 free slots, so the overflow grows by a group a cycle and held eight groups with only 19 messages in them, and the next group was dropped (seed 1, cycle 9247). Over 5,985 bursts the review's model lost 8.0 messages per 100 bursts at 6 banks and 8.7 at 7, and 2 in 4,995 bursts at 8 banks, several times the figure that the specification gave. That model decides deferral from the count of cycle t - 3. With the specification's t - 2, the intake capacity model loses 6.8 and 5.3 per 100 bursts on the old rule.
     - high
     - The overflow holds 64 messages. A group joins unless more than 64 - n messages were held at the start of the cycle before its accept cycle, a register value that stays off the accept path.
     - ``bank0_bursts``, the intake capacity model
   * - 25
     - The specification did not say whether a cycle with no message for the slice forms a group. If it does, the overflow never shrinks at full rate, and 1,922 of 1,995 bursts lost messages in the model.
     - medium
     - A cycle that brings the slice no message forms no group.
     - ``empty_cycles``
   * - 26
     - ``INTAKE_HWM`` was defined twice, once as the messages held after a cycle's issues (30 in the specification's own example) and once from the groups that joined before the cycle (29, as the example and the port timing give).
     - low
     - The count of cycle *j* is the messages of groups whose accept cycle is before *j*, less those issued up to the end of *j*.
     - ``intake_reuse``
   * - 27
     - The mark saturated at 63, but with the overflow counted a slice holds up to 96 messages. Twelve cycles of all eight lanes at one bank give a count of 85 with nothing dropped, and the mark read 63.
     - low
     - The mark has 7 bits (``evt_slice_hwm`` and ``INTAKE_HWM`` bits [8n+6:8n]).
     - ``hwm_wide``
   * - 28
     - The specification said that lost messages reach ``LOST_MESSAGES`` up to four cycles after they happen. By its own port timing the earliest is seven cycles after the accept cycle, so drops just before a ``CLEAR`` are counted after it.
     - low
     - Messages dropped in accept cycle *a* are added in cycle a + 7.
     - ``lost_clear``
   * - 29
     - The design plan deferred a forced visit while the intake held eight messages for the bank anywhere, and the specification only while eight that had taken slots two cycles before were still waiting. With 3 messages in slots and 10 in the overflow for bank 0, the two disagree on the cycle of every later visit in the pass.
     - low
     - The design plan follows the specification.
     - ``sweep_bound``
   * - 30
     - All eight lanes carry messages for bank 0 at ``TICK`` 512. With the bank deferring its forced visits, its passes took 637 to 640 cycles, so every tick came while a pass ran. The specification said that the next pass starts when the running one ends, but not whether a tick that finds another one waiting adds a pass, so the waiting passes could be read as growing without bound, nor whether passes are kept for each bank.
     - medium
     - Every bank runs its own passes, and a bank in a pass keeps one waiting pass, however many ticks come before the running pass ends. Passes then run back to back, and two visits of one word stay within 1,280 cycles.
     - ``sweep_bound``, the intake capacity model
   * - 31
     - The high-water mark was defined as the messages of the groups accepted before a cycle less those issued, which counts a dropped group too.
     - low
     - The count takes the groups that joined the overflow, so dropped groups are not counted.
     - ``lost_clear``, ``hwm_wide``
   * - 32
     - No document gave when a read of ``INTAKE_HWM`` shows the mark restarted by ``CLEAR``. A read taken at ``aclk`` edge A + 6 returned the old mark, and the restarted mark reached the register block after A + 9.
     - low
     - A read taken at A + 8 returns the old mark and one taken at A + 10 the restarted one. The figure is counted from the registers between the register block's clear and the mark it reads, three more than a counter's clear passes.
     - ``intake_reuse``
   * - 33
     - The specification sent an intake-drop record two cycles after the accept cycle of its first drop, and the design plan's port table showed it at the slice's port two cycles later.
     - low
     - The record is chosen for the output two cycles after that accept cycle and shows at the port two cycles after it is chosen.
     - ``intake_drop``
   * - 34
     - The design plan still deferred a forced visit while eight messages that took slots two cycles earlier were waiting, which differs from the specification's rule after row 29.
     - low
     - The design plan states the specification's rule.
     - ``sweep_bound``
   * - 35
     - Bursts of all eight lanes at bank 1 amid full-rate uniform traffic at 6 banks, at random gaps of 100 to 300 cycles, lost 8 messages in 40,000 bursts in the review's model (seed 16), after a pass had spent its 128 deferrals. The specification's claim rests on bursts 200 cycles apart, which the model held without loss, and it did not say so.
     - low
     - The specification states that the claim needs bursts at least 200 cycles apart and that closer bursts can lose messages. The loss is listed as a weakness. The capacity model has no case with random gaps.
     - none

Changes since the review
------------------------

Two changes of the slice came after both rounds. The intake queue keeps its 32 slots as linked lists, one for each bank, with a free list, and it takes two pipeline stages ahead of Q (rank, then accept). The trigger latency rose from 14 to 16 cycles of the 17 allowed. The rebuilt queue has had the review of rows 18 to 22, and the latency has not been reviewed again. Both are covered by the testbench runs named above, with the latency measured by ``latency``, and by the bank-count test. The same review found two wrong figures in the design plan, the placed cell and macro counts of the block and the sustained update rate at seven banks, which are corrected there.

The top's ``clk`` and ``rst_n`` pins moved from between the capture groups to the south edge 2 um east of ingest, after a trial global route showed that the clock could not cross ingest. The top's via stacks to the partitions' M6 straps close M7 over every partition, so the clock's root net went round ingest through the strip below it, and hold from ``aclk`` to ``clk`` registers failed by up to 186 ps at FF. This change has not been reviewed again either. The top's global route and flat timing are the runs that show its effect.

The sweep fix of row 22 came after the review of the rebuilt queue and has not been reviewed again. The fix of row 18, the intake's overflow with its deferral of forced visits, had the review of rows 23 to 29. The packed overflow that rows 23 and 24 brought had the review of rows 30 to 35. The review's own model lost no message in the cases of the requirements at 6 to 8 banks, held at most 93 messages, and found a stamp wait of at most 127 cycles, within its 8 bits. The review did not check where the 8-bit stamp is widened to the 32-bit source time.
