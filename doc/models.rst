Protocol and pipeline models
============================

Two Murphi models check the rules of the interface specification before the RTL is written. The message model follows the tag protocol of both link directions and the flit stream of one direction through the link receiver and the checker's acceptance. The pipeline model runs one slice cycle by cycle, from the intake queue through the Q, R, U and W stages, the timeout sweep and the bank event queue. You run both with ``make model``, which calls ``make -C model``. It translates each model with rumur, compiles the verifier with ``-O2 -mcx16`` and fails when either model finds an error. Generated code, binaries and logs go to ``build/model``. Each verifier prints the rules of any error trace, and its full log is kept beside it.

Message model
-------------

The model (``model/tcc_messages.m``) has a host, a device, the downstream flit stream and an upstream channel without errors. The host allocates two M2S tags (T0 and T1) that share one entry and differ in their upper bits, and releases one D2H CQID (C). The device allocates C and releases T0 and T1. Allocations expect A, B, or A and B, and every release closes one part. Each agent sends only what the protocol allows. The device can also send a release or an allocation that breaks the protocol, and the checker must then report it.

Downstream flits carry a sequence number and two halves. Each half can be bad at the checker, at the link receiver, at both or at neither. The receiver uses a good first half at once, asks for a replay on any bad half and discards everything until the replay arrives. It then uses only the second half when the first was already used. The checker applies the acceptance rules of the specification (first good copy of each number, missing list, loss on expiry) and the entry table of the tag tracking section. Messages are applied as the checker accepts them, and upstream messages as they leave the device.

The sizes are scaled down as follows.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Design
     - Model
   * - Flit sequence numbers
     - 1024
     - 8
   * - Missing list
     - 8
     - 2
   * - Expiry distance
     - 128
     - 2
   * - Flits held for replay by the transmitter
     - not stated
     - 2
   * - Bad half-flits in one run
     - any
     - 2, of which at most 2 open at once

The model checks the following properties.

* Ownership. The entry always holds the parts that the checker has seen open for the tag that owns it. A tag that lost a collision is outstanding and untracked. When nothing is in flight, the checker agrees with both agents.
* Data. Every half-flit is applied at most once. A half-flit that the receiver has taken and the checker has not is on the missing list, is reported lost, or lies ahead of the expected number and turns up as a gap later. A number expires only after its flit has left the transmitter's replay buffer.
* Order and events. Every message gives exactly the event that the reference expects (none for a well-behaved link, duplicate or orphan for a violation, collision, orphan for an untracked tag, late release for a leaked entry). A message that its tag's state does not expect stops the run.
* Deadlock, through rumur's own detection.

Once a message is lost, the entries of its space can no longer match, so their checks stop, the agents send nothing new, and the path ends when the loss has been accounted for.

Pipeline model
--------------

The model (``model/tcc_pipeline.m``) takes one rule for each clock cycle. Bank 0 holds two words of two entries and runs the full pipeline. The scheduler issues the oldest message of each bank from anywhere in the queue. R presents the address, the macro reads at the edge, and U merges the word, drives the write port and holds the merged word in W. A read of a word written at the same edge returns garbage in every entry, and U takes the word from W whenever W holds the word that it reads. Bank 1 holds no data. Its messages share the queue, so that bank 0 messages can pass them, and leave at issue.

The sweep starts a pass on the tick. A visit is issued in a cycle without a message, or by force after three cycles without a visit, and only when no visit of the bank is in R or U. The visit marks the first pending entry of its word as leaked, only when the bank event queue has room, and raises one event. A word with more to report is visited again. A message event that finds the queue full is dropped and counted. The clear walk writes both words after reset, and the banks start with garbage.

The model checks the following properties.

* Data. Every update and visit in U sees the reference value of what it uses, never garbage. The bank always equals a reference array that is updated in the order in which operations leave U.
* Order. Every message reaches U with no older message of its bank still in the slice, which makes the reference order the capture order.
* Loss. Messages are dropped only when the queue is full, in lane order, and counted. A leak is marked only with room for its event.
* Deadlock. After 16 cycles without input, with the merge taking events, the queue, both pipelines, the event queue and the pass are empty.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (2 threads)
     - Result
   * - Message
     - 2,175,202
     - 18,541,051
     - 167 s
     - pass
   * - Pipeline
     - 285,855
     - 13,954,548
     - 123 s
     - pass

The message model passes only with three accepted behaviours, each behind a constant at the top of the model. With a constant set to false, the model gives the trace below. The pipeline model found no error. With the forward from W removed, it fails within six cycles of the clear walk, after two allocations of entry 0 arrive in one cycle and the second reads garbage.

Counterexamples
---------------

Checker behind the receiver
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ALLOW_PROBE_BEHIND`` set to false gives this trace.

1. Flit 0 opens with a MemInv of T0 in its first half. The checker sees ``crc_err`` on that half and the receiver does not, so the device takes the allocation.
2. The second half is bad at the receiver only, and the receiver asks for a replay.
3. The replayed first half is the checker's first good copy, so it applies the allocation now.

The acceptance rule (first good copy of each number) is met, but the ownership property breaks. Between steps 1 and 3 the device may answer with an NDR, which the checker reports as an orphan release. The allocation that follows in step 3 stays open until the sweep reports it leaked. No flit-lost event explains either event, only the CRC-error event of step 1. The checker cannot know that the receiver used the half, so the model accepts the behaviour, and the specification should state it as a limit.

Replay overtaken by the next flit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ALLOW_REPLAY_REORDER`` set to false gives this trace.

1. Flit 1 carries a MemInv of T0 in its second half, which is bad at the checker and at the receiver. Its first half was used, so the checker lists number 1 with its first half used.
2. Flit 2 carries a MemInv of T1 (same index, other upper bits). The checker accepts it as new, and T1 takes the free entry.
3. The replay brings flit 1, and the checker applies the second half. T0 meets T1 and is reported as a collision.

On the link T0 was allocated first, but the checker keeps T1, so the rule that the older tag stays holds only in capture order. The later releases of T0 then give orphan events. The model accepts this because capture order is defined as the order in which the checker uses first good copies.

Loss before the first accepted flit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ALLOW_LOSS_BEFORE_FIRST`` set to false gives this trace.

1. The first flit after reset has a first half that is bad at the checker only. The checker discards it and still knows no expected number.
2. Flit 1 is accepted and sets the expected number to 2.

Flit 0 never enters the missing list and is never reported lost, although the specification says that a discarded flit turns up later as a gap. Only its CRC-error event reports it. The model accepts this because nothing can be missing before the first accepted flit.

Testbench cases
~~~~~~~~~~~~~~~

Each counterexample becomes a case of the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - Checker behind the receiver
     - A flit whose first half holds M2S MemInv tag 0x0040 with ``crc_err`` set, a good second half, then the same flit again without errors, then S2M NDR 0x0040 upstream.
     - One CRC-error event. The allocation is taken from the second copy, and the NDR releases it with no event. Run it again with the NDR sent between the two copies, and expect one orphan release, then a leaked tag after the timeout, and no flit-lost event.
   * - Replay overtaken by the next flit
     - Flit n with M2S MemInv 0x0040 in its second half and ``crc_err`` on that half, flit n+1 with M2S MemInv 0x1040, then flit n again without errors.
     - A collision event for tag 0x0040. Tag 0x1040 stays tracked, and the S2M NDR of 0x0040 then gives an orphan release.
   * - Loss before the first accepted flit
     - After the clear walk, a first flit with ``crc_err`` on its first half, then good flits with the next numbers.
     - One CRC-error event and no flit-lost event. ``FLIT_LOST_DN`` stays at 0.

Decisions
---------

The models needed these decisions. Each is a rule of the interface specification, and the last column names the model that checks it.

.. list-table::
   :header-rows: 1

   * - Question
     - Rule
     - Checked by
   * - Which comes first when a new flit moves the expected number, expiry or the listing of the gap
     - Expiry first. Listing first can find the list full of numbers that are about to expire, and a gap listed then is reported lost at once although its replay is still on the way.
     - Message model
   * - A used first half whose second half is bad, with a full missing list
     - The flit is reported lost at once, as for a gap that does not fit.
     - Message model
   * - How far the link may replay
     - A replay must start before the checker has moved more than the expiry distance (128 flits) past the bad flit. The model asserts that no number expires while its flit can still be replayed, which holds for a replay window up to the expiry distance.
     - Message model
   * - When the sweep issues a visit
     - Only when no visit of the bank is in R or U, so that the visit before it has stepped the word pointer. An idle bank visits a word every three cycles, and a busy one every four.
     - Pipeline model
   * - Which cycle decides that the bank event queue has room
     - The count at the start of the cycle. An event leaving in the same cycle does not make room.
     - Pipeline model
   * - Which operations write the bank
     - Every message writes its entry, changed or not, and every visit writes its whole word. W holds the word of the previous cycle's write and nothing after a cycle without one.
     - Pipeline model, for messages
   * - When a slot freed by an issue can take a new message
     - A slot freed by an issue in cycle *i* can be taken again in cycle i + 1.
     - Neither
   * - An event that finds the bank event queue full
     - A message is applied, and its event is dropped and counted in ``EVENT_DROPS``. A visit marks every leaked entry, visits each word once, and drops and counts its other events.
     - Pipeline model, for messages

What the models leave out
-------------------------

The message model leaves out the credit ledger, the PCS half-flit count, idle and CXL.io flits, the BITag and H2D UQID spaces, errors on the upstream direction, parity and the timing of the sweep, which may mark any outstanding entry leaked at any time. Every flit carries at most one message, and T1 is allocated by MemInv only. Two directions never deliver in the same cycle, so the rule that the allocating direction comes first is not exercised. Every interleaving of the two directions is explored instead. A liveness property (every transaction can complete) was written, but rumur proved it at about 900 states a second, which would take well over the limit of five minutes, so the model relies on deadlock detection alone. Halves always arrive in pairs, so a first half that arrives while the previous flit lacks its second half is not exercised. A gap number that is already past the expiry distance when it is listed stays listed until the expected number moves again, where the design reports it lost at once.

The pipeline model holds data in one bank only and uses an intake queue of 3 instead of 4, two lanes, a bank event queue of one and a slice input register of zero depth. Messages reach entries 0 and 1 of word 0, and entry 1 is only allocated. Word 1 is reached by the sweep alone. Every pending entry counts as older than the timeout, so allocation time stamps are left out, and ticks come only between passes. Parity errors, a reset in mid-traffic, ``cfg_clear`` and the records of intake drops are left out.

The pipeline model takes every message into the queue in its accept cycle, so it leaves out the intake's overflow: a group held across cycles in the rank registers, the capture-order ranking of a partly taken group, the drop of a whole group when eight groups wait, and the deferral of forced visits while a bank has a backlog.

The pipeline model still checks two older rules of the slice. A lane can take a slot that an issue frees in the same cycle, where the design frees it for cycle i + 1. A visit marks at most one entry, only with room for its event, writes only when it marks, and visits its word again while it has more to report, so its pass keeps its bound only while the merge takes events. The model therefore checks neither the slot reuse of the design nor the events that a visit drops.
