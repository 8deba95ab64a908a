Ustaritz-TCC interface
======================

This page specifies what you see at the ports and registers of Ustaritz-TCC. It is complete enough to build a checker or a reference model from. Wherever two requests can meet on one entry, word, address or resource, the outcome is given, or the order is stated to be free.

Clocks and timing base
----------------------

``clk`` runs at 1.125 GHz (888.8 ps). ``aclk`` is ``clk`` divided by two (1777.6 ps), and every rising edge of ``aclk`` falls on a rising edge of ``clk``. All capture, tracking, ledger, event and trigger logic is clocked by ``clk``. Only the AXI4-Lite channel state is clocked by ``aclk``.

A *cycle* below is one ``clk`` cycle, and the cycle that follows clk edge *k* is called cycle *k*. Every cycle count that appears in an event record counts ``clk`` edges from the release of the clk-domain reset inside the partitions, so the top and every slice share one time base. If edge *r* is the first rising edge of ``clk`` that samples ``rst_n`` high, the partitions are released at edge r + 5, and cycle r + 5 + t has the time t. A slice registers the lanes of a half-flit sampled at edge *e* at edge e + 6, so the message events of that half-flit carry the source time e + 1 - r. The count is 32 bits and wraps.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Main clock
   * - ``rst_n``
     - in
     - 1
     - async
     - clk-domain reset, active low
   * - ``cap_dn_data``
     - in
     - 1024
     - clk
     - Downstream (host to device) half-flit, byte *i* on bits [8i+7:8i]
   * - ``cap_dn_valid``
     - in
     - 1
     - clk
     - A half-flit is present this cycle
   * - ``cap_dn_start``
     - in
     - 1
     - clk
     - The half-flit is the first half of a 256-byte flit
   * - ``cap_dn_crc_err``
     - in
     - 1
     - clk
     - The PCS found a CRC error in this half-flit
   * - ``cap_dn_seq``
     - in
     - 5
     - clk
     - PCS half-flit count, incremented by one for every half-flit it delivers
   * - ``cap_up_*``
     - in
     -
     - clk
     - Upstream (device to host) capture, the same five ports
   * - ``evt_data``
     - out
     - 128
     - clk
     - Event record
   * - ``evt_valid``
     - out
     - 1
     - clk
     - ``evt_data`` holds a record
   * - ``evt_ready``
     - in
     - 1
     - clk
     - The trace memory controller takes the record
   * - ``trig_vec``
     - out
     - 14
     - clk
     - One bit per event class
   * - ``aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by two
   * - ``aresetn``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12
     - aclk
     - Byte address
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_rready``
     - 
     - 1
     - aclk
     - AXI4-Lite handshakes
   * - ``s_axi_wdata``, ``s_axi_rdata``
     - in, out
     - 32
     - aclk
     - Write and read data
   * - ``s_axi_wstrb``
     - in
     - 4
     - aclk
     - Byte strobes
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
     - aclk
     - ``2'b00`` OKAY or ``2'b10`` SLVERR
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - clk, aclk
     - Scan chains, 15 on ``clk`` and chain 15 on ``aclk``

Every top-level input is registered next to its pins and every output leaves a register. ``scan_en`` must be low for functional operation.

Capture format
--------------

The PCS delivers each direction's 256-byte flits, FEC-corrected, as two half-flits of 128 bytes. ``cap_*_start`` is high on the first half. ``cap_*_crc_err`` applies to the one half-flit that it accompanies. The two halves of one flit arrive in order, with any number of idle cycles (``valid`` low) between them and between flits.

The checker decodes the following fields. Bytes are numbered within the flit. Fields of more than one byte are little-endian.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Half
     - Field
   * - 0 to 1
     - first
     - Flit header. Bits [9:0] are the flit sequence number and bits [15:14] the flit type. The other bits are not used.
   * - 2 to 15
     - first
     - Slot 0 (14 bytes)
   * - 16 to 127
     - first
     - Slots 1 to 7 (16 bytes each, slot *k* at byte 16k)
   * - 128 to 239
     - second
     - Slots 8 to 14 (slot *k* at byte 16k)
   * - 240 to 241
     - second
     - Credit-return field
   * - 242 to 255
     - second
     - CRC and FEC, not used

Flit types: ``0`` idle, ``1`` CXL.io, ``2`` CXL.cachemem, ``3`` reserved. Idle and reserved flits carry no sequence number and are ignored. A CXL.io flit takes part in sequence tracking but its slots are not decoded. The replay command in the flit header is not needed, because acceptance (below) works from the sequence number alone.

A slot starts with a 4-bit slot format in its bits [3:0]. Bit 3 set marks a data slot, which carries no header. Otherwise bit *i* (i = 0, 1, 2) marks a message header in slot bits [8+32i+31 : 8+32i]. A header holds the message type in bits [3:0] and the tag in bits [23:8]. Its other bits are not used.

Message types
~~~~~~~~~~~~~

The type selects the tag space, the action on the tag, and the credit channel, which is the type number. Types 12 to 15 are not messages and are ignored.

A transaction expects one or two responses. Part A is the response header (GO, NDR, D2H Rsp, BIRsp) and part B the data (H2D Data, DRS, D2H Data). A tag is free again once every part that its allocation expects has been released.

.. list-table:: Downstream (host to device)
   :header-rows: 1

   * - Type
     - Message
     - Space
     - Action
   * - 0
     - H2D Req SnpData
     - H2D UQID
     - allocate, expects A and B
   * - 1
     - H2D Req SnpInv
     - H2D UQID
     - allocate, expects A
   * - 2
     - H2D Rsp GO
     - D2H CQID
     - release A
   * - 3
     - H2D Rsp WritePull
     - none
     - none
   * - 4
     - H2D Data
     - D2H CQID
     - release B
   * - 5
     - M2S Req MemRd
     - M2S Tag
     - allocate, expects A and B
   * - 6
     - M2S Req MemRdData
     - M2S Tag
     - allocate, expects B
   * - 7
     - M2S Req MemInv
     - M2S Tag
     - allocate, expects A
   * - 8
     - M2S RwD MemWr
     - M2S Tag
     - allocate, expects A
   * - 9
     - M2S BIRsp
     - BITag
     - release A
   * - 10
     - M2S Req MemSpecRd
     - none
     - none
   * - 11
     - H2D Rsp GO-WritePull
     - D2H CQID
     - release A

.. list-table:: Upstream (device to host)
   :header-rows: 1

   * - Type
     - Message
     - Space
     - Action
   * - 0
     - D2H Req RdShared
     - D2H CQID
     - allocate, expects A and B
   * - 1
     - D2H Req RdOwnNoData
     - D2H CQID
     - allocate, expects A
   * - 2
     - D2H Req DirtyEvict
     - D2H CQID
     - allocate, expects A
   * - 3
     - D2H Req RdCurr
     - D2H CQID
     - allocate, expects B
   * - 4
     - D2H Rsp
     - H2D UQID
     - release A
   * - 5
     - D2H Data
     - H2D UQID
     - release B
   * - 6
     - S2M NDR Cmp
     - M2S Tag
     - release A
   * - 7
     - S2M DRS MemData
     - M2S Tag
     - release B
   * - 8
     - S2M BISnp
     - BITag
     - allocate, expects A
   * - 9
     - S2M NDR BI-ConflictAck
     - none
     - none
   * - 10
     - D2H Req CleanEvictNoData
     - D2H CQID
     - allocate, expects A
   * - 11
     - S2M DRS MemData-NXM
     - M2S Tag
     - release B

Space codes are ``0`` M2S Tag, ``1`` BITag, ``2`` D2H CQID and ``3`` H2D UQID. M2S Tag is 16 bits. The other three spaces are 12 bits, and tag bits [15:12] of their headers are read as zero. The allocating direction is downstream for M2S Tag and H2D UQID, and upstream for BITag and D2H CQID.

Acceptance of flits
-------------------

The analyzer's own receiver can see errors that the link's receiver did not, so the checker never waits for a replay. It uses the first good copy of every sequence number, once. Each direction keeps its own state: the next expected number *E*, a flag that *E* is known, and a list of up to eight missing numbers, each with a mark that its first half was already used.

A half-flit is good when ``crc_err`` is low. A first half that is good and of type CXL.io or CXL.cachemem with number *S* is judged as follows, with *d* = (S - E) mod 1024:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - *E* not known (after reset)
     - Accepted. *E* becomes S + 1.
   * - d < 512
     - Accepted. Numbers E to S - 1 enter the missing list, and *E* becomes S + 1.
   * - d >= 512 and *S* is missing
     - Accepted. If its first half was already used, only its second half is used now.
   * - d >= 512 and *S* is not missing
     - A copy of an accepted flit. Both halves are discarded.

The second half of an accepted flit is used when it is good. A missing number leaves the list when the second half of its flit is used. A first half that is used while its second half is bad puts *S* on the missing list with its first half marked as used, so that a replay uses only the second half. A bad first half discards the flit, and its number turns up later as a gap.

A missing number that no copy fills is reported lost, once, when *E* has moved more than 128 past it, so a replay must arrive within 128 flits to be used. When a new flit moves *E*, expired numbers leave the list before the gap is listed. The oldest numbers of the gap take the free places, and the rest are reported lost at once, as is a used first half whose second half is bad while the list is full. A listed number that is already more than 128 behind the new *E* is reported lost at once too. Nothing can be missing before the first flit accepted after reset, so a flit discarded before it raises only its CRC-error event. All the flits found lost at one half-flit raise one flit-lost event, which carries one of their numbers, and their count is added to the flit-lost counter.

A second half that arrives with no first half before it is discarded. A first half that arrives while the previous flit still lacks its second half ends that flit as if its second half were bad, and it is discarded together with the second half that follows it. The PCS count ``cap_*_seq`` exposes the missing half-flits: each valid half-flit whose count is not the previous one plus one raises a capture-loss event, and adds the number of half-flits skipped, (seq - previous - 1) mod 32, to the capture-loss counter.

Every half-flit with ``crc_err`` high adds one to the CRC-error counter and raises a CRC-error event.

A half-flit is accepted when it is used as described. The half-flit counter of its direction counts it. While the checker is not ready, a valid half-flit that ingest sees out of reset is counted in ``DISCARD_DN`` or ``DISCARD_UP`` alone, and sequence tracking does not run. The first valid half-flit after the checker is ready sets the PCS count without an event. Reset gives the edges at which this starts and ends.

Messages and lanes
------------------

Every header of every accepted half-flit consumes one credit on its type's channel. The tag-bearing headers (action other than none) of one accepted half-flit are taken in slot order and, within a slot, in header order. The first four of each direction become lanes 0 to 3 (downstream) and 4 to 7 (upstream). A half-flit with more than four raises one header-overflow event and adds one to the header-overflow counter. Its further headers are not tracked, but they still consume credit.

Tag tracking
------------

Tag bits [1:0] select the slice. Each slice is built with six banks (``BANKS`` = 6). Bits [4:2] select the bank, folded onto the banks that exist: bank = tag[4:2] when that is below six, else tag[4:2] - 6, so banks 0 and 1 take twice the share of the others. Bits [11:5] select the word, and the space selects the 16-bit entry in the word (entry *e* at word bits [16e+15:16e]). Each entry holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - Parity, which makes the XOR of all 16 bits zero
   * - 14:12
     - State
   * - 11:7
     - Upper tag bits: the fold bit (tag[4:2] >= 6) and tag [15:12]
   * - 6:0
     - Allocation time, the low seven bits of the coarse time when the allocation was applied. A message is applied in the cycle after its issue slot, and an allocation applied from cycle T + 3 on takes the new coarse time, where ``TIME`` shows it from cycle T.

A slice built with seven banks folds in the same way. One built with eight needs no fold bit, and its entries keep tag [15:12] in bits [11:8] and an 8-bit allocation time in bits [7:0].

States: ``0`` free, ``1`` pending A and B, ``2`` pending A, ``3`` pending B, ``4`` leaked with A and B open, ``5`` leaked with A open, ``6`` leaked with B open. State 7 is never written and reads as a parity error.

Each message is applied to its entry as follows. At most one event results.

.. list-table::
   :header-rows: 1

   * - Message
     - Entry
     - Event
     - New entry
   * - allocate
     - free
     - none
     - pending the expected parts, upper bits and time set
   * - allocate
     - not free, same upper bits
     - duplicate
     - unchanged
   * - allocate
     - not free, other upper bits
     - collision
     - unchanged, the older tag stays
   * - release part P
     - free
     - orphan
     - unchanged
   * - release part P
     - not free, other upper bits
     - orphan
     - unchanged
   * - release part P
     - pending, P open
     - none
     - P closed; free when no part is open
   * - release part P
     - pending, P not open
     - orphan
     - unchanged
   * - release part P
     - leaked, P open
     - late release
     - P closed; free when no part is open
   * - release part P
     - leaked, P not open
     - orphan
     - unchanged
   * - any
     - parity wrong or state 7
     - parity
     - the entry is taken as free for this message: an allocation is applied, a release leaves it free

Order of messages
~~~~~~~~~~~~~~~~~

Messages to one entry are applied in capture order, which is the order in which the checker uses the first good copies of their half-flits. Within a half-flit that is lane order. Between the two directions of one cycle, the allocating direction of the tag's space comes first. A bank issues the messages of one accept cycle in this order: those in the allocating direction of their space, in lane order, then the others, in lane order. Messages to different entries take effect independently, even in one word.

Timeout sweep
~~~~~~~~~~~~~

The top sends every slice a tick every ``TICK`` cycles together with an 8-bit coarse time that counts ticks. The tick, the coarse time, the timeouts and the clear of the high-water mark pass one register beside each slice on their way from the register block, so a slice acts on them one cycle later than it would straight from the register block, and all four slices in the same cycle. Each tick starts a pass of every bank over its 128 words. Every bank runs its own passes, and a bank that is in a pass when a tick comes starts one more pass when the running one ends, however many ticks came in between. A pass's first cycle is T + 3, where ``TIME`` shows the new tick count from cycle T. A bank takes its issue slot for a visit in the first cycle without an update that is at least three cycles after its previous visit started, or from the pass's first cycle when no pass was running, and takes it by force after three cycles in a row without a visit while a pass runs. The bank defers a forced visit of cycle *t*, and issues instead, when at least eight of the messages that took slots for it before cycle t - 2 have not issued by the end of cycle t - 2, for at most 128 cycles in a pass (the count restarts when a pass starts). A sweep event's source time is the cycle after that slot. An idle bank therefore visits a word every third cycle and ends a pass 381 cycles after its first visit, and a busy bank ends a pass within 640 cycles. An entry is leaked when it is pending and its age, (time - allocation time) mod 128, is greater than the timeout of its space, where a timeout above 124 ticks is used as 124 (with eight banks: mod 256, and the register's limit of 252). The visit marks it leaked. A visit also finds parity errors, and frees each entry that has one.

A visit marks every leaked entry of its word and frees every entry with a parity error in the same cycle, and it visits each word once, so a pass keeps the bound of 640 cycles however slowly the merge takes events. Each entry that a visit reports is one event: a parity event for an entry with a parity error, else a leaked event. The visit queues the event of the entry in the lowest space when its bank can queue an event, and its other events are dropped and counted in ``EVENT_DROPS``, as is the first when the bank's event queue is full. For example, a visit that finds entries 1 and 3 leaked with room in the queue marks both, queues the event of entry 1 and adds 1 to ``EVENT_DROPS``. Every class that a visit reports raises its trigger bit, whether its event is queued or dropped, and a visit with a dropped event also raises the trigger bit of event-dropped.

A message whose event finds its bank's event queue full is still applied, and the event is dropped and counted in ``EVENT_DROPS``.

With the timeout held to 124 ticks, an age is always read before it wraps. A leaked entry must be visited in the three ticks in which its age is 125 to 127, and two visits of one word are at most TICK + 640 or 1,280 cycles apart, whichever is more, which is less than three ticks for every ``TICK`` of 512 or more.

Capacity and loss
~~~~~~~~~~~~~~~~~

Each slice has a 32-slot intake queue, and each bank takes the oldest message for it from anywhere in the queue, one per cycle. Ahead of the queue, an overflow holds up to 64 messages that have not yet found slots, in capture order. Under uniform tags a slice receives two messages a cycle and sustains three, because banks 0 and 1 each take a quarter of them and a busy bank issues three messages in four cycles while a pass runs, or one every cycle while it defers its forced visits (see Timeout sweep).

The messages for a slice among the lanes that it registers at edge e + 6 form the group of cycle e + 7, its accept cycle. A cycle that brings the slice no message forms no group. Within a group the messages are ranked in capture order: first the lanes of the allocating direction of their space (lanes 0 to 3 for M2S Tag and H2D UQID, lanes 4 to 7 for BITag and D2H CQID) in lane order, then the other lanes in lane order. In accept cycle *a* the group of cycle *a*, of *n* messages, joins the overflow behind the messages already in it, unless the overflow held more than 64 - n messages at the start of cycle a - 1, in which case every message of the group is dropped. The count at the start of cycle a - 1 includes the group of cycle a - 1 and the messages that take slots in cycle a - 1. The oldest messages in the overflow then take free slots in capture order, one each, as long as slots are free and at most eight in the cycle, whichever groups they came in. The rest stay in the overflow for the next cycle. With the overflow empty, a group takes its slots in its own accept cycle, and behind fewer than eight older messages, the first of its messages can take slots in its accept cycle too.

A message holds its slot from the cycle in which it takes it until its bank issues it. A bank issues its oldest message in every cycle but those of its forced sweep visits, and a message that takes a slot in cycle *a* is issued in cycle a + 2 at the earliest. The slot of a message issued in cycle *i* can be taken again in cycle i + 1, so the free slots in cycle *a* are 32, less the messages that took slots before *a*, plus those issued in cycles up to a - 1.

Dropped messages are added to the lost-message counter and raise the intake-drop trigger, which shows on ``trig_vec`` 16 cycles after the capture, as for every slice event. They are also reported in an intake-drop record, whose tag field holds the number of messages that it covers (saturating at 65,535) and whose source time is that of a message event of the first of them (the cycle in which the slice registered their lanes, one before the accept cycle). Its direction, space, type, sequence and action fields are zero. A record is chosen for the slice's output two cycles after the accept cycle of its first drop at the earliest, and shows at the slice's output port two cycles after it is chosen. While it waits to be chosen, the drops of later accept cycles are added to it, up to the accept cycle two before the one in which it is chosen. The drops of the next accept cycle start a new record. With the output free, every accept cycle with drops therefore gives a record of its own. When both are waiting, the slice sends the intake-drop record and its banks' events in turn.

The high-water mark of a slice (``INTAKE_HWM``) is the largest number of messages that it held in its overflow or in its queue. The count of cycle *j* is the messages of the groups that joined the overflow in accept cycles before *j*, less the messages issued up to the end of cycle *j*, so dropped groups are not counted. A slice can hold 96 messages, and the mark has 7 bits. Writing ``CLEAR`` restarts every mark from that count in cycle A + 5, where *A* is the ``aclk`` edge at which the write's address and data have both been taken (one cycle of it in the register stage beside each slice, see Timeout sweep), and the mark then follows the later cycles. A read of ``INTAKE_HWM`` taken at ``aclk`` edge A + 8 returns the old mark, and one taken at A + 10 the restarted one. A mark is therefore not cleared to zero while its slice holds messages. For example, 32 messages for one bank in four cycles with no sweep pass running take their slots in their own accept cycles, are issued one a cycle from two cycles after the first accept cycle, and give a mark of 29. If two more messages for that bank follow in each of the next two cycles, one of the last pair waits a cycle in the overflow, nothing is dropped, and the mark is 31.

A burst of all eight lanes at one slice for four cycles that meets an empty overflow and an empty queue takes its slots in its own accept cycles, at one bank or spread over the banks, with or without a pass. Amid full-rate traffic, a burst at one bank fills the queue with that bank's messages, which leave at one a cycle, and the messages of the other banks then wait in the overflow. The overflow has room for 64 of them and gives up to eight a cycle, so a backlog drains even when every cycle brings the slice a group. The intake capacity model (``make -C model capacity``, see the models page) holds every message of a four-cycle burst at bank 0 or spread over the banks every 200 cycles, amid full-rate uniform random or sequential tags, at 6, 7 and 8 banks, with and without a pass. It held at most 65 messages in those runs. That claim needs the bursts at least 200 cycles apart. Bursts at one bank that come closer, at random gaps of 100 to 300 cycles, can meet a pass whose 128 deferrals are spent, and then lose messages (design review, row 35). Loss amid random traffic is not excluded by any finite intake, and every dropped message is counted and reported as described above.

Each bank holds up to two events for the slice's output. Whether it has room is decided by the count at the start of the cycle, so an event that meets a full queue is dropped even when an event leaves in the same cycle.

What the checker cannot see
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checker sees the link through its own receiver, so it can differ from the link's receiver in three ways. These are limits of a passive probe, not faults.

- A half-flit that is bad only at the probe, while the link's receiver used it, is applied later from the replay. A response that the device sent in between is reported as an orphan release, and the allocation from the replay is later reported leaked. Only the CRC-error event explains both.
- A replayed second half applies its messages after those of the flit that overtook it. If both allocate one entry, the later copy is kept and the replayed one is reported as a collision.
- A flit lost before the first flit accepted after reset is not reported as lost.

Events
------

.. list-table:: Event classes, which are also the ``trig_vec`` bits
   :header-rows: 1

   * - Class
     - Name
     - Source
   * - 0
     - duplicate allocation
     - slice
   * - 1
     - orphan release
     - slice
   * - 2
     - index collision
     - slice
   * - 3
     - parity error
     - slice
   * - 4
     - leaked tag
     - slice (sweep)
   * - 5
     - late release of a leaked tag
     - slice
   * - 6
     - intake drop
     - slice
   * - 7
     - header overflow
     - ingest
   * - 8
     - credit underflow
     - ledger
   * - 9
     - credit overflow
     - ledger
   * - 10
     - CRC error
     - ingest
   * - 11
     - capture loss
     - ingest
   * - 12
     - flit lost
     - ingest
   * - 13
     - event dropped
     - any

Event record
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:96
     - Merge time: the cycle in which the merge took the event
   * - 95:64
     - Source time: for a message's event, the cycle in which the slice registered its lanes; for a sweep event, the cycle after its visit's issue slot; for ingest and ledger events, the cycle in which the top received them
   * - 63:60
     - Class
   * - 59:57
     - Source: 0 to 3 slice, 4 ingest, 5 ledger
   * - 56
     - Direction: 0 downstream, 1 upstream
   * - 55:54
     - Space
   * - 53:38
     - Tag. Ledger events carry the channel's credit balance here. Both ledger events of one channel in one cycle carry the balance at the start of that cycle.
   * - 37:34
     - Message type. Ledger events carry the channel.
   * - 33:29
     - ``cap_*_seq`` of the half-flit
   * - 28:20
     - Flit sequence number, bits [8:0]
   * - 19:17
     - Action: 1 allocate A, 2 allocate B, 3 allocate A and B, 4 release A, 5 release B
   * - 16:0
     - Zero

A sweep event carries direction, type, sequences and action as zero, and the tag rebuilt from the entry. Other fields are zero: space, tag, type and action of ingest events, and space, sequences and action of ledger events, whose direction field holds their channel's direction. Ingest events carry the direction and the half-flit's sequences. Events of one direction raised by one half-flit share these fields, and when one of them is a flit-lost event, the flit sequence is the lost number that it carries. Event-dropped (class 13) writes no record. It raises its trigger bit and counts in ``EVENT_DROPS``.

Events from one bank, from ingest and from the ledger keep their order. Ingest events of one cycle leave downstream first, then in class order. Ledger events of one cycle leave downstream first, then by channel, with an underflow ahead of an overflow. The order between banks, slices and sources is free, so compare records as a set ordered by source.

The ledger holds the events of one cycle and passes them on one a cycle, to a head that the merge reads and one spare place behind it. Events raised while events of an earlier cycle are still held, short of those two places, are dropped and counted in ``EVENT_DROPS``, so one ledger event a cycle is sustained without loss while no other source has events waiting at the merge.

Event buffer and stream
~~~~~~~~~~~~~~~~~~~~~~~

Records are written into a 512-record buffer and leave on ``evt_data`` in the order written. ``evt_valid`` stays high and ``evt_data`` stable until ``evt_ready`` is sampled high. The merge writes at most one record a cycle. An event that finds the buffer full is dropped and counted in ``EVENT_DROPS``. With the stream stalled, 517 records are held (512 in the buffer, four in the prefetch queue and one on the output) before the first drop. At 0.85 events a cycle with ``evt_ready`` high 90% of the time, nothing is dropped.

Trigger vector
~~~~~~~~~~~~~~

``trig_vec[c]`` is high for one cycle for every cycle in which at least one class-*c* event was detected anywhere, and ``TRIG_MASK[c]`` is set. It is raised from the detection, ahead of the merge and the buffer, so a full buffer does not delay it. A slice event passes 16 registers from the capture pins to ``trig_vec``, the capture input register included, so its latency is 16 cycles (the limit is 17). This holds for intake drops too. A half-flit sampled at clk edge 0 shows its event on ``trig_vec`` from edge 15 on.

Credit ledger
-------------

The ledger keeps one balance for each of the 12 channels (the message types) of each direction. Credits for a direction's channels are returned in the other direction's flits. The credit-return field of an accepted second half of a CXL.cachemem flit holds two returns: bits [3:0] channel and [7:4] count, and bits [11:8] channel and [15:12] count. A channel number of 12 to 15 returns nothing. Two returns to one channel add.

In each cycle a channel first takes its consumption *u* and then its return *r*. If *u* is greater than the balance *b*, a credit-underflow event is raised and the balance becomes 0, else it becomes b - u. If that plus *r* is greater than the grant, a credit-overflow event is raised and the balance becomes the grant, else it becomes the sum. Writing a grant register sets the grant and the balance to the value written, and a consumption or return in the same cycle is then not applied. At reset each balance equals the grant's reset value.

Registers
---------

The registers sit on the AXI4-Lite slave at byte addresses in a 4 KB space. All are 32 bits wide. Unlisted bits read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5443_4301
     - Block identity, answered even while the checker is not ready
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - Bit 0 ``CLEAR``: writing 1 clears every counter, ``STICKY`` and the high-water marks. Reads as zero.
   * - 0x008
     - ``STICKY``
     - RW1C
     - 0
     - Bits [13:0]: a class has been detected. Write 1 to clear a bit.
   * - 0x00C
     - ``TICK``
     - RW
     - 1024
     - Bits [15:0]: sweep tick period in cycles. A value below 512 is stored as 512.
   * - 0x010
     - ``TIMEOUT``
     - RW
     - 0xC8C8_C8C8
     - Timeout in ticks, one byte per space (bits [8s+7:8s] for space *s*). A byte of 0 is stored as 1, one above 252 as 252. The six-bank slices use at most 124.
   * - 0x014
     - ``TRIG_MASK``
     - RW
     - 0
     - Bits [13:0] enable the ``trig_vec`` bits.
   * - 0x018
     - ``TIME``
     - RO
     - 0
     - Bits [7:0]: the coarse time sent to the slices.
   * - 0x040, 0x044
     - ``HALF_ACCEPT_DN``, ``_UP``
     - RO
     - 0
     - Half-flits accepted
   * - 0x048, 0x04C
     - ``CRC_ERR_DN``, ``_UP``
     - RO
     - 0
     - Half-flits with ``crc_err``
   * - 0x050, 0x054
     - ``CAP_LOSS_DN``, ``_UP``
     - RO
     - 0
     - Half-flits missed by the capture count
   * - 0x058, 0x05C
     - ``FLIT_LOST_DN``, ``_UP``
     - RO
     - 0
     - Flits never accepted
   * - 0x060, 0x064
     - ``HDR_OVERFLOW_DN``, ``_UP``
     - RO
     - 0
     - Half-flits with more than four tag-bearing headers
   * - 0x068, 0x06C
     - ``DISCARD_DN``, ``_UP``
     - RO
     - 0
     - Half-flits discarded while not ready
   * - 0x070
     - ``LOST_MESSAGES``
     - RO
     - 0
     - Messages dropped at a slice intake
   * - 0x074
     - ``EVENT_DROPS``
     - RO
     - 0
     - Events dropped anywhere
   * - 0x078
     - ``RECORDS``
     - RO
     - 0
     - Records written to the buffer
   * - 0x07C
     - ``INTAKE_HWM``
     - RO
     - 0
     - Intake high-water mark, bits [8n+6:8n] for slice *n*
   * - 0x100 + 4c
     - ``GRANT_DN[c]``
     - RW
     - 32
     - Bits [7:0]: credit grant of downstream channel *c* (0 to 11)
   * - 0x140 + 4c
     - ``GRANT_UP[c]``
     - RW
     - 32
     - Upstream channel *c*
   * - 0x180 + 4c
     - ``CREDIT_DN[c]``
     - RO
     - 32
     - Current balance of downstream channel *c*
   * - 0x1C0 + 4c
     - ``CREDIT_UP[c]``
     - RO
     - 32
     - Upstream channel *c*

Counters are 32 bits and wrap. An event in the same cycle as a clear is counted after the clear. Messages dropped in accept cycle *a* are added to ``LOST_MESSAGES`` in cycle a + 7, and event drops reach ``EVENT_DROPS`` up to five cycles after they happen (31 with eight banks), so a drop just before a clear can be counted after it. A read returns the counter's value in the ``clk`` cycle in which the read is taken.

Access rules
~~~~~~~~~~~~

The slave takes one write (address and data, in either order) and one read at a time, and answers each with OKAY or SLVERR. SLVERR is returned, with no side effect, for an unmapped address (which includes any address with bits [1:0] not zero), a write with ``s_axi_wstrb`` other than ``4'b1111``, a write to a read-only register, and any access but a read of ``ID`` while the checker is not ready. A read and a write that reach one register in the same cycle are taken in a free order. A register write takes effect in ``clk`` cycle A + 5, where A is the ``aclk`` edge at which its address and data have both been taken: a grant write replaces the consumption and returns of its channel that the half-flits sampled at ``clk`` edge A carry, a new ``TICK`` is compared and a new ``TRIG_MASK`` used from cycle A + 6 (a count already past the new ``TICK`` ends the tick at once), and a new ``TIMEOUT`` is used from the first visit after it has passed the register stage beside each slice. A read of the register taken at ``aclk`` edge A + 4 returns the old value, and one taken at A + 6 the new.

Reset
-----

``rst_n`` and ``aresetn`` are asynchronous at the ports. Each is synchronized in its own domain, and each resets only its own domain.

``rst_n`` resets every clk register: configuration and grants to their reset values, counters, ``STICKY``, high-water marks, the ledger balances, the event buffer and sequence tracking. When it is released, each slice writes every word of every bank to zero, one word a cycle, in 128 cycles (the clear walk), because the banks hold random data after power-up and after scan shift. The checker is ready once the walk ends. Until then valid half-flits are discarded and counted, no event or trigger is raised, ``evt_valid`` is low, and the slave answers every access but a read of ``ID`` with SLVERR.

``rst_n`` is taken when it is low at one rising edge of ``clk`` or more. A pulse that short is a full reset, and the clear walk and the time from release to ready are the same as after a long one. Counted from edge *r*, the first edge that samples ``rst_n`` high, the release goes as follows, for each direction of capture:

.. list-table::
   :header-rows: 1

   * - Half-flit sampled at edge
     - Outcome
   * - r to r + 5
     - Ingest is still in reset. The half-flit is ignored and counted nowhere.
   * - r + 6 to r + 135
     - Discarded and counted in ``DISCARD_DN`` or ``DISCARD_UP``
   * - r + 136 and later
     - Used as described under Acceptance of flits

The partitions leave reset at edge r + 5, which starts the time base.

``aresetn`` resets only the AXI4-Lite channel state, and is taken when it is low at one rising edge of ``aclk`` or more. From the cycle in which it falls, and until the cycle after its release reaches the slave, every ``s_axi_*valid`` and ``s_axi_*ready`` output is low and no transfer is taken. If edge *r* is the first rising edge of ``aclk`` that samples ``aresetn`` high, the release reaches the slave at edge r + 1, and the first transfer can be taken at edge r + 3. Configuration, counters, tracking and the ledger go on unchanged. A write whose address and data were both taken at ``aclk`` edge A is lost if ``aresetn`` is low at ``aclk`` edge A + 2 or A + 4, and otherwise takes effect in cycle A + 5.

Scan
----

``scan_en`` high selects shift mode, in which every flop of both domains shifts but the two of the ``aresetn`` synchronizer, which have an asynchronous clear and no scan input. Hold ``aresetn`` high while you shift. Chains 0 to 14 are on ``clk`` and chain 15 on ``aclk``. The banks and buffer macros are not on the chains, and the clear walk after the next ``rst_n`` makes their contents known again.
