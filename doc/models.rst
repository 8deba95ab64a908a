Protocol and pipeline models
============================

Two Murphi models check the rules of the interface specification before the RTL is written. The message model follows the tag protocol of both link directions and the flit stream of one direction through the link receiver and the checker's acceptance. The pipeline model runs one slice cycle by cycle, from the intake queue through the Q, R, U and W stages, the timeout sweep and the bank event queue. You run both with ``make model``, which calls ``make -C model``. It translates each model with rumur, compiles the verifier with ``-O2 -mcx16`` and fails when either model finds an error. Generated code, binaries and logs go to ``build/model``. Each verifier prints the rules of any error trace, and its full log is kept beside it. A third model, in Python, measures the capacity of the slice intake (Intake capacity model, below).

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

Intake capacity model
---------------------

The capacity model (``model/intake_capacity.py``) runs the intake of one slice cycle by cycle under the rules of the interface specification, sections Timeout sweep and Capacity and loss. In each accept cycle the group of the cycle joins the overflow, or is dropped whole when the overflow held more than 64 - n messages at the start of the cycle before, counting the group of that cycle and the messages that took slots in it. A cycle with no message for the slice forms no group. The oldest messages in the overflow then take free slots of the 32-slot queue, up to eight a cycle, whichever groups they came in. A slot freed by an issue in cycle *i* can be taken again in cycle i + 1, and a message is issued two cycles after it took its slot at the earliest. Each bank issues its oldest message in every cycle that the sweep does not take. Banks come from tag bits [4:2] with the fold of Tag tracking, so bank 0 takes codes 0 and 6 and bank 1 codes 1 and 7 at 6 banks, and bank 0 takes codes 0 and 7 at 7 banks.

The sweep starts a pass of 128 visits on every tick, or when the running pass ends if a tick came during it. A bank visits in a cycle without a message to issue that is at least three cycles after its previous visit, and by force after three cycles without one. A forced visit of cycle *t* is deferred while at least eight messages that took slots before cycle t - 2 are still in the queue at the end of cycle t - 2, for at most 128 cycles a pass. The model reproduces the examples of Capacity and loss (marks of 29 and 31 with nothing dropped) and an idle pass that ends 381 cycles after its first visit.

The traffic is one of these:

* Uniform. Every lane carries a random 16-bit tag, so the slice receives two messages a cycle on average.
* Sequential. In cycle *c* downstream lane *i* carries tag 4c + i and upstream lane *i* carries tag 4c + i + 8, so the slice receives exactly two messages every cycle, at bank codes two apart.

A burst replaces the traffic for four cycles with all eight lanes at the slice, either at one bank code (``--burst bank --burst-bank CODE``) or with one lane on each of the eight codes (``--burst spread``). Bursts start after 1,000 cycles and are 200 cycles apart unless you give ``--burst-spacing``. The seed draws the tags and the phases of the bursts and of the tick. ``--tick 0`` runs without a pass.

The model prints its progress every 100,000 cycles and ends with a summary line, for example:

.. code-block:: text

   summary banks 6 tick 512 seed 1 uniform burst bank 0: lost 0, bursts 1995, bursts with loss 0, most held 60, longest wait 50

A burst with loss is one after which a message was dropped before the next burst started. The most held is the largest count of ``INTAKE_HWM``, the messages in the overflow and the queue. The longest wait is counted in cycles from the accept cycle to the issue. The model exits with status 1 when it drops a message.

Running the matrix
~~~~~~~~~~~~~~~~~~

You run the matrix of the table below with this command:

.. code-block:: text

   make -C model -j 2 capacity

It runs 99 cases of 400,000 cycles each, one per traffic, bank count, tick and seed, and keeps each log in ``build/model/capacity``. A case fails when it drops a message or ends without its summary line, and the target then fails. The matrix takes about 5 minutes with two jobs (4 min 53 s and 5 min 36 s in two runs on a shared host, about 7 s a case and 10 minutes of processor time). You can set ``CYCLES`` for shorter runs. You run one case alone as follows:

.. code-block:: text

   python3 model/intake_capacity.py --banks 6 --tick 512 --seed 1 --burst bank --burst-bank 0

Results
~~~~~~~

The figures come from the working tree of this change, with Python 3.11.7. Each row covers the three pass settings, and the last two columns give their figures in the order no pass, ``TICK`` 1024 and ``TICK`` 512. Uniform rows run seeds 1, 2 and 3, and sequential rows run seed 1.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Banks
     - Bursts per setting
     - Lost messages
     - Most held
     - Longest wait (cycles)
   * - Uniform, bursts at bank 0
     - 6
     - 5,985
     - 0
     - 47, 62, 63
     - 37, 47, 50
   * - Uniform, bursts at bank 0
     - 7
     - 5,985
     - 0
     - 50, 56, 65
     - 37, 48, 51
   * - Uniform, bursts at bank 0
     - 8
     - 5,985
     - 0
     - 41, 43, 44
     - 33, 36, 36
   * - Uniform, spread bursts
     - 6
     - 5,985
     - 0
     - 20, 28, 28
     - 13, 17, 17
   * - Uniform, spread bursts
     - 7
     - 5,985
     - 0
     - 19, 24, 27
     - 13, 17, 17
   * - Uniform, spread bursts
     - 8
     - 5,985
     - 0
     - 12, 20, 20
     - 8, 11, 10
   * - Sequential, bursts at bank 0
     - 6
     - 1,995
     - 0
     - 32, 34, 34
     - 31, 41, 42
   * - Sequential, bursts at bank 0
     - 7
     - 1,995
     - 0
     - 31, 36, 36
     - 30, 41, 42
   * - Sequential, bursts at bank 0
     - 8
     - 1,995
     - 0
     - 30, 30, 30
     - 30, 30, 30
   * - Sequential, bursts at bank 2
     - 6, 7 and 8
     - 1,995
     - 0
     - 30, 30, 30
     - 30, 30, 30
   * - Uniform alone
     - 6
     - 0
     - 0
     - 15, 18, 18
     - 12, 16, 17
   * - Uniform alone
     - 7
     - 0
     - 0
     - 14, 15, 17
     - 11, 15, 15
   * - Uniform alone
     - 8
     - 0
     - 0
     - 10, 12, 13
     - 8, 10, 11

No case drops a message, and the most held stays below the 96 that a slice can hold. Seeds 12 and 13 with bursts at bank 0 and ``TICK`` 512 lose nothing at 6, 7 or 8 banks either, nor does seed 13 at 8 banks over 1,000,000 cycles (4,995 bursts).

With ``--old-rule`` the model runs the previous overflow instead, which held eight groups, gave slots to the head group alone, one group a cycle, and dropped a group when eight were held at the end of the cycle before. The same bursts at bank 0 amid uniform traffic then lose messages at 6 and 7 banks, and the sequential cases lose at every bank count because the backlog never drains.

.. list-table::
   :header-rows: 1

   * - Old rule, traffic
     - Banks
     - Pass
     - Lost messages
     - Bursts with loss
     - Lost per 100 bursts
   * - Uniform, bursts at bank 0
     - 6
     - none
     - 6
     - 4
     - 0.1
   * - Uniform, bursts at bank 0
     - 6
     - ``TICK`` 1024
     - 215
     - 51
     - 3.6
   * - Uniform, bursts at bank 0
     - 6
     - ``TICK`` 512
     - 404
     - 80
     - 6.8
   * - Uniform, bursts at bank 0
     - 7
     - none
     - 26
     - 6
     - 0.4
   * - Uniform, bursts at bank 0
     - 7
     - ``TICK`` 1024
     - 192
     - 50
     - 3.2
   * - Uniform, bursts at bank 0
     - 7
     - ``TICK`` 512
     - 318
     - 81
     - 5.3
   * - Uniform, bursts at bank 0
     - 8
     - any
     - 0
     - 0
     - 0
   * - Sequential, bursts at bank 2
     - 6, 7 and 8
     - any
     - 3,976
     - 1,988
     - 199
   * - Sequential, bursts at bank 0
     - 6
     - any
     - 7,966 to 8,334
     - 1,992
     - 399 to 418
   * - Sequential, bursts at bank 0
     - 7
     - any
     - 7,966 to 12,206
     - 1,992 to 1,993
     - 399 to 612
   * - Sequential, bursts at bank 0
     - 8
     - any
     - 3,976
     - 1,988
     - 199

The Ustaritz-TCC design review (row 24) gives 8.0 and 8.7 lost messages per 100 bursts at 6 and 7 banks with ``TICK`` 512. The model gives those figures exactly when the backlog that defers a forced visit of cycle *t* is taken at the end of cycle t - 3, one cycle earlier than the rule states (481 messages in 101 bursts at 6 banks, 518 in 111 at 7, and 243 and 210 with ``TICK`` 1024). At 8 banks, seed 13 over 1,000,000 cycles with ``TICK`` 512 loses 2 messages in one burst of 4,995 under either reading, as row 24 gives.

What the capacity model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model holds one slice, because only the messages of a slice's own lanes reach its intake. It leaves out spaces and directions and ranks every group in lane order, which changes which banks get slots first in a group that does not fit, but not how many slots are taken. It holds no bank contents and no events, so the event queues, the merge, the intake-drop records and ``EVENT_DROPS`` are left out, as are reset, the clear walk and ``CLEAR``. The tick passes no register stage, so a pass starts in the tick's own cycle, and ticks arrive at a fixed phase drawn from the seed. The rule leaves open whether a group of cycle a - 1 that was itself dropped counts at the start of that cycle, and the model does not count it. No case of the matrix drops a group, so its figures do not depend on that choice.
