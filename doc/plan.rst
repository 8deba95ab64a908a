Ustaritz-TCC design plan
========================

Ustaritz-TCC watches both directions of one CXL 3 x16 link as the capture PCS delivers them. It checks that every tag is allocated once and released once, and that no credit channel goes below zero or above its grant. The block runs at 1.125 GHz in ASAP7. It is built from one ingest partition, four copies of one tracker slice partition and a top level. What you see at the ports and registers is specified in the Ustaritz-TCC interface specification, which holds wherever the two differ.

Figures marked as estimates rest on the cell estimates below, on typical-only SRAM views or on an assumed power per cell. The first synthesis counts and the workload run's power replace them.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level (sign-off name)
     - Module
     - Instances
     - Macros
     - Cells (estimate)
   * - ``tcc_top``
     - ``tcc_top``
     - 1
     - 2 x ``fakeram_256x128`` (event buffer)
     - 11,000 of its own
   * - ``tcc_ingest``
     - ``tcc_ingest``
     - ``u_ingest``
     - none
     - 19,000
   * - ``tcc_slice``
     - ``tcc_slice``
     - ``u_slice0`` to ``u_slice3``
     - 6 x ``fakeregfile_128x64`` (tag banks, ``BANKS`` = 6)
     - 23,000 each

The estimates add up to about 122,000 cells. The placed design holds 231,193 cells and 26 macros: four slices of 46,293 placed cells, ingest's 24,092 and the top's own 21,929, from the placements named under Partition areas. The slice is hardened once and placed four times, so it takes no parameter override. Its number arrives on ``slice_id[1:0]``, which the top ties to the copy's index.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Work
   * - ingest
     - Capture registers
     - Register both directions' half-flits at the south edge
   * - ingest
     - Flit acceptance
     - Keep the expected sequence number and the missing list of each direction, and use the first good copy of each number
   * - ingest
     - Slot decode and header mark
     - Find every header in the slots and mark those that carry a tag
   * - ingest
     - Compaction
     - Pack the first four tag-bearing headers of each direction into lanes, in two stages
   * - ingest
     - Credit counts
     - Count the headers per channel and pass on the credit-return field
   * - top
     - Spine register
     - Register the 320-bit broadcast once between ingest and the slices
   * - slice
     - Intake queue and scheduler
     - Hold 32 messages and pick the oldest message of each bank
   * - slice
     - Bank pipelines
     - Read, compare, update and write one entry per bank per cycle, with forwarding
   * - slice
     - Sweep
     - Visit every word once after each tick, mark leaked entries and free those with parity errors
   * - slice
     - Event select
     - Send one event a cycle to the top, under credit
   * - top
     - Timeout tick
     - Send the sweep tick and the 8-bit coarse time to the slices
   * - top
     - Slice configuration registers
     - Register the tick, the coarse time, the timeouts and the clear again beside each slice's north edge
   * - top
     - Credit ledger
     - Keep 12 balances per direction and flag underflow and overflow
   * - top
     - North channel registers
     - Register every slice output once on its way to the east column
   * - top
     - Event merge and buffer
     - Time-stamp events as 128-bit records into the 512-record buffer, with a four-record prefetch queue
   * - top
     - Trigger vector
     - Combine the detections of each class and register ``trig_vec``
   * - top
     - AXI4-Lite slave and registers
     - Channel state in ``aclk``, registers and counters in ``clk``

Pipeline
--------

The broadcast leaves the ingest output register, passes the spine register in the top, and is registered by the input register of every slice in the next cycle. Every slice therefore holds a half-flit's lanes two cycles after the ingest output register, in the same cycle. The bench measures this as ``FIGURE broadcast_skew_cycles``, which must be 0.

Inside a slice each bank takes one update per cycle through four stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Q
     - Intake queue and bank scheduler (the oldest message of each bank, from anywhere in the queue)
   * - R
     - Read address into the bank, which registers it
   * - U
     - Read data, forward, compare, next state, event, parity, write data and mask, write port driven
   * - W
     - Merged 64-bit word, forwarded when the next update or sweep reads the same word

U to W is a one-cycle loop through the macro's clock-to-output, the forward mux, the entry select, the state logic and the parity. Its margin at the SS corner is derived as follows (estimate, because the macro view is typical only):

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 888.8
   * - Setup uncertainty
     - -27.0
   * - Macro clock to ``rdata_out``, 218 ps with the 10% late derate
     - -239.8
   * - Macro setup of ``wdata_in``, 50 ps with the 10% derate
     - -55.0
   * - Left for the U logic and its wires, with cells at the 5% late derate
     - 567.0

The bank model in the testbench returns unknown data on a read of an address written at the same edge, so a missing forward fails the bench.

Timeout sweep
~~~~~~~~~~~~~

A sweep visit takes the bank's issue slot in a cycle without an update, reads its word in R and writes the whole word back in U. In U the bank checks all four entries of the word at once. Each entry with a parity error is written back as free, and each pending entry whose age is past its timeout is written back in its leaked state. The write data of an entry depends only on that entry's own checks, so the visit adds no depth to the U loop. The event of the entry in the lowest space goes to the bank's two-entry event queue when it has room, and the bank counts the other events of the visit as dropped. A visit can therefore drop up to four events, and an update at most one.

The cycle after U steps the word pointer and holds off the next visit, so a bank visits at most once every three cycles and visits each word once in a pass. An idle bank visits every third cycle. A busy bank takes the next cycle by force after three cycles without a visit, so a pass of 128 words ends within 512 cycles however slowly the merge takes events. The bank defers a forced visit of cycle *t*, and issues instead, when at least eight of the messages that took slots for it before cycle t - 2 have not issued by the end of cycle t - 2, for at most 128 cycles in a pass, so a pass ends within 640 cycles. A burst at one bank then drains at one message a cycle instead of three in four. With 0.5 messages a cycle of uniform traffic at bank 0 or 1, this halves the time for which the burst fills the queue.

Drop count
~~~~~~~~~~

Each bank registers the number of events that it dropped in the cycle beside its detections. The slice adds the banks' counts to the drops still waiting, sends up to 15 on ``evt_slice_drop`` and keeps the rest for the next cycle. ``evt_slice_trig`` bit 7 is raised from the banks' counts in the cycle of the drop, so the trigger never waits for the count.

In any run of k cycles a bank drops at most k + 3⌈k/3⌉ events, four in each visit and one in each other cycle, because it visits at most once every three cycles and takes no update in a visit cycle. The drops waiting after a cycle are the largest excess of the banks' drops over 15 a cycle, taken over the runs of cycles that end there. With six banks that excess is 6 × 4 - 15 = 9 for a single cycle and nothing for any longer run, and with seven banks it is 13. The waiting drops are therefore always sent in the next cycle, so a drop reaches ``EVENT_DROPS`` at most one cycle later than the registers of its path alone would take it, and the waiting count is 4 bits wide. With eight banks, 17 drops wait after a cycle in which every bank visits. The banks can drop 48 events in the next three cycles against 45 sent, so the waiting count grows by 3 with each further visit. A pass has 128 visits, so at most 17 + 3 × 127 = 398 drops wait, and they are sent within 27 cycles. Outside a pass the banks bring at most 8 drops a cycle against the 15 sent. The waiting count is then 9 bits wide.

The top adds the four slices' counts (60 at most), the drops of the ingest queue and the merge (9) and those of the ledger (48) into one step of at most 117 a cycle, which fits the 7-bit step of ``EVENT_DROPS``.

Trigger latency
~~~~~~~~~~~~~~~

The limit is 17 cycles from the edge that samples ``cap_*_data`` to the edge after which ``trig_vec`` shows the event. The design spends 16, which leaves 1 spare. The slice intake takes two cycles ahead of the Q stage. In the rank stage the matching lanes of the slice input register are ranked in capture order and written into the overflow, packed behind the messages already in it. The overflow's registers are the only registers between the two stages, so a group that meets an empty overflow is accepted in the next cycle, and the latency without contention does not change. In the accept stage the oldest eight messages of the overflow are compared with the free slots, the slots of the accepted messages are read from the free list, and the accepted messages of each bank are linked in capture order. In Q the accepted messages are written and linked behind their banks' tails, so a bank takes a message two cycles after its accept stage at the earliest. A bank's issue returns its slot to the free list at the end of the same cycle, and the accept stage can fill the slot in the next one. The rank stage decides from the overflow's count at the start of its cycle, a register value, whether the group fits, and drops the whole group when it does not. The drop count is registered with the group and passes four more registers to the slice event register (``evt_slice_trig`` bit 6), level with the bank detections, so class 6 also reaches ``trig_vec`` in 16 cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Cycles
     - Running total
   * - Input register
     - ingest
     - 1
     - 1
   * - Flit acceptance and slot decode
     - ingest
     - 1
     - 2
   * - Header mark
     - ingest
     - 1
     - 3
   * - Compaction, first stage
     - ingest
     - 1
     - 4
   * - Compaction, second stage and output register
     - ingest
     - 1
     - 5
   * - Spine register
     - top
     - 1
     - 6
   * - Slice input register, lane decode
     - slice
     - 1
     - 7
   * - Intake rank (lane ranks and overflow write)
     - slice
     - 1
     - 8
   * - Intake accept, bank order and slot read
     - slice
     - 1
     - 9
   * - Q
     - slice
     - 1
     - 10
   * - R
     - slice
     - 1
     - 11
   * - U
     - slice
     - 1
     - 12
   * - Slice event register (``evt_slice_trig``)
     - slice
     - 1
     - 13
   * - North channel register
     - top
     - 1
     - 14
   * - Trigger combine
     - top
     - 1
     - 15
   * - Trigger output register
     - top
     - 1
     - 16

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Port
     - Mode
     - Period
     - Use
   * - ``clk``
     - ``clk``
     - func
     - 888.8 ps
     - Everything but the AXI4-Lite channel state
   * - ``aclk``
     - ``aclk``
     - func
     - 1777.6 ps
     - AXI4-Lite channel state
   * - ``scan_clk``
     - ``clk``
     - shift
     - 10 ns
     - Chains 0 to 14
   * - ``scan_aclk``
     - ``aclk``
     - shift
     - 10 ns, same waveform
     - Chain 15

The clock generator outside the block divides ``clk`` by two to make ``aclk``, so every rising edge of ``aclk`` falls on a rising edge of ``clk``. The SDC times the two clocks together, with no clock groups. A transfer between an ``aclk`` register and a ``clk`` register is then timed as one ``clk`` period in either direction.

The mode is set by case analysis on ``scan_en``: 0 for ``func`` and 1 for ``shift``. Every clock gate is an ICG behind ``tcc_clock_gate`` with its test enable on ``scan_en``, so shift reaches every flop with a scan input. Every flop resets synchronously, because no ASAP7 scan flop has an asynchronous clear, except the two flops of the ``aresetn`` synchronizer (``tcc_reset_sync_async``). Both are cleared straight from the pin, so that the AXI4-Lite outputs stay low from the fall of a pulse of any width until the slave has taken the reset, and they are the only flops off the scan chains.

Setup uncertainty is 27 ps and hold uncertainty 8 ps on every clock. OCV derates are 5% early and late on cells and nets, and 10% on the macro instances, whose views are typical only.

.. list-table::
   :header-rows: 1

   * - Corner
     - Library
     - Checks
   * - SS
     - 0.63 V, 100 C
     - Setup and hold
   * - FF
     - 0.77 V, 0 C
     - Hold
   * - TT
     - 0.70 V, 25 C (the only SRAM view)
     - Power, IR drop and clock slew

Resets and the clear walk
-------------------------

``rst_n`` passes a two-flop ``tcc_reset_sync`` on ``clk`` beside its pin. The top holds the synchronized reset low for at least three cycles, so that a pulse at a single edge resets the whole block, and one register then carries it to every partition, which registers it again at its ``rst_sync_n`` port. With a shorter reset, ingest took the slices' ready from before the reset for one cycle, and the ledger's count registers, which have no reset, added counts from before it to the reset balances. A slice needs at least two cycles too, because its intake's count of the messages staged in the accept cycle has no reset. After a one-cycle reset in a cycle that accepted a message, the bank's list length kept that message, and the occupancy fell below zero and read 127 once the bank's real messages had issued. The top's own clk logic takes one more stage so that it leaves reset on the same edge as the partitions, and every cycle count in the block starts from that edge. Counted from edge *r*, the first edge at which the synchronizer samples ``rst_n`` high, the distribution register releases at edge r + 4 and the partitions' port registers at r + 5. The clear walk ends at r + 133, where each slice raises ``evt_slice_ready``. The north channel register and the combine give ``cfg_ready`` at r + 135, and ingest's port register applies it to the flit acceptance stage, so the first half-flit that can be used is the one sampled at r + 136. Half-flits sampled before r + 6 meet ingest in reset and are not counted. ``aresetn`` passes its own ``tcc_reset_sync`` on ``aclk`` and resets only the AXI channel state. Both reset inputs are asynchronous. They are bounded by ``set_max_delay`` (half a period of their own clock) and have no hold check.

When the clk reset ends, each slice writes every word of every bank to zero, one word a cycle, in 128 cycles. A slice raises ``evt_slice_ready`` when its walk ends. The top combines the four into ``cfg_ready`` for ingest and for the AXI slave. Until then, capture is discarded and counted, no event or trigger is raised, and the slave answers every access but a read of ``ID`` with SLVERR.

Partition ports
---------------

Every partition port is registered inside its partition. The budgets are in the next section. Ports on one line share a width and a description, and ``*_dn_*`` and ``*_up_*`` are the two directions.

Ingest
~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge and layers
     - Description
   * - ``clk``
     - in
     - 1
     - north, M5
     - Clock from the top's tree
   * - ``rst_sync_n``
     - in
     - 1
     - north, M3 or M5
     - Synchronized clk reset, active low
   * - ``cap_dn_data``, ``cap_up_data``
     - in
     - 1024
     - south, M3 and M5
     - Half-flit
   * - ``cap_dn_valid``, ``cap_dn_start``, ``cap_dn_crc_err`` and the ``cap_up_`` ports
     - in
     - 1
     - south, M3 and M5
     - Capture flags
   * - ``cap_dn_seq``, ``cap_up_seq``
     - in
     - 5
     - south, M3 and M5
     - PCS half-flit count
   * - ``cfg_ready``
     - in
     - 1
     - north, M3 or M5
     - The clear walk has ended in all four slices
   * - ``lane_data``
     - out
     - 320
     - north, M3 and M5
     - Lane *k* at bits [40k+39:40k]. Lanes 0 to 3 downstream, 4 to 7 upstream.
   * - ``crd_dn_valid``, ``crd_up_valid``
     - out
     - 1
     - north
     - The consumption counts are valid
   * - ``crd_dn_used``, ``crd_up_used``
     - out
     - 60
     - north
     - Headers consumed per channel, channel *c* at bits [5c+4:5c]
   * - ``crd_dn_ret_valid``, ``crd_up_ret_valid``
     - out
     - 1
     - north
     - The credit-return field is valid
   * - ``crd_dn_ret``, ``crd_up_ret``
     - out
     - 16
     - north
     - Credit-return field of an accepted second half
   * - ``evt_ing_hdr_overflow``, ``evt_ing_crc_err``, ``evt_ing_cap_loss``, ``evt_ing_flit_lost``, ``evt_ing_discard``
     - out
     - 2
     - north
     - Ingest events, bit 0 downstream and bit 1 upstream
   * - ``evt_ing_cap_loss_count``
     - out
     - 10
     - north
     - Half-flits skipped, bits [4:0] downstream and [9:5] upstream
   * - ``evt_ing_flit_lost_count``
     - out
     - 20
     - north
     - Flits lost, bits [9:0] downstream and [19:10] upstream
   * - ``evt_ing_info``
     - out
     - 28
     - north
     - Per direction (downstream low), ``cap_*_seq`` in bits [13:9] and the flit sequence number [8:0] in bits [8:0]
   * - ``scan_en``
     - in
     - 1
     - north
     - Shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - north
     - Chains 0 to 3 of the top

Slice
~~~~~

Edges below are those of the unmirrored slice (``u_slice0`` and ``u_slice2``). ``u_slice1`` and ``u_slice3`` are mirrored (MY), so their inner edge faces west. The timing in the table counts ``clk`` edges at the slice's port registers. An input is sampled at edge *k*, and cycle *k* follows edge *k*.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge and layers
     - Description
   * - ``clk``
     - in
     - 1
     - south, M5
     - Clock from the top's tree
   * - ``rst_sync_n``
     - in
     - 1
     - south, M5
     - Synchronized clk reset, active low
   * - ``slice_id``
     - in
     - 2
     - north, M5
     - Slice number, tied at the top
   * - ``lane_data``
     - in
     - 320
     - east (inner), M4 and M6
     - Broadcast from the spine register. Lane *n* is at bits [40n+39:40n], with [0] valid, [2:1] space, [5:3] action, [21:6] tag, [25:22] type, [30:26] ``cap_*_seq`` and [39:31] flit sequence [8:0]. Lanes sampled at edge *k* are accepted in cycle k + 1 and issued from cycle k + 3.
   * - ``cfg_tick``
     - in
     - 1
     - north, M5
     - Sweep tick. When no pass is running, the pass starts in cycle k + 1 after the edge *k* that samples it, and a bank without an update takes that cycle for its first visit.
   * - ``cfg_time``
     - in
     - 8
     - north, M5
     - Coarse time, used in U from cycle k + 1 after the edge *k* that samples it
   * - ``cfg_timeout``
     - in
     - 32
     - north, M5
     - Timeout per space, space *s* at bits [8s+7:8s], used in U from cycle k + 1 after the edge *k* that samples it
   * - ``cfg_clear``
     - in
     - 1
     - north, M5
     - One-cycle clear of the high-water mark
   * - ``evt_slice_valid``, ``evt_slice_data``
     - out
     - 1, 76
     - north, M5
     - One event record, under credit, with [3:0] class, [4] direction, [6:5] space, [22:7] tag, [26:23] type, [31:27] ``cap_*_seq``, [40:32] flit sequence [8:0], [43:41] action and [75:44] source time. A bank event leaves after edge c + 4 at the earliest for an issue slot in cycle *c*, and an intake-drop record after edge k + 5 for lanes sampled at edge *k*.
   * - ``evt_slice_credit``
     - in
     - 1
     - north, M5
     - One credit returned. A pulse in cycle *t* lets a record leave after edge t + 4 at the earliest.
   * - ``evt_slice_trig``
     - out
     - 8
     - north, M5
     - Detections of classes 0 to 6 in bits [6:0] and class 13 in bit 7, after edge c + 3 for an issue slot in cycle *c*. Bit 6 shows after edge k + 6 for lanes sampled at edge *k*.
   * - ``evt_slice_lost``
     - out
     - 4
     - north, M5
     - Messages dropped at the intake, after edge k + 6 for lanes sampled at edge *k*
   * - ``evt_slice_drop``
     - out
     - 4
     - north, M5
     - Events dropped, after edge c + 3 for an issue slot in cycle *c*, up to 15 a cycle, with the excess sent in later cycles
   * - ``evt_slice_ready``
     - out
     - 1
     - north, M5
     - The clear walk has ended, high after edge k + 128, where *k* is the first edge that samples ``rst_sync_n`` high
   * - ``evt_slice_hwm``
     - out
     - 7
     - north, M5
     - Intake high-water mark. The count of cycle *j* shows after edge j + 3, so the messages of lanes sampled at edge *k* enter it after edge k + 5. A ``cfg_clear`` sampled at edge *k* restarts the mark after edge k + 1 from the count of cycle k - 2.
   * - ``scan_en``
     - in
     - 1
     - north, M5
     - Shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - north, M5
     - Two chains of the top

The slice starts with four credits after reset and sends a record (``evt_slice_valid`` high for one cycle) only while it holds one. The top keeps a four-entry queue per slice, and returns one credit, as a one-cycle pulse on ``evt_slice_credit``, for every record that it takes from that queue. A write into the queue therefore always finds room. A credit comes back six cycles after its record was sent when the merge takes the record at once, so a slice sends at most four records in any six cycles. ``evt_slice_trig``, ``evt_slice_lost`` and ``evt_slice_drop`` are not under credit, because the trigger and the counters must see every detection.

Scan chains
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Level
   * - 0 to 3
     - ``clk``
     - ``u_ingest``
   * - 4 + 2n and 5 + 2n
     - ``clk``
     - slice *n*
   * - 12 to 14
     - ``clk``
     - top
   * - 15
     - ``aclk``
     - top

Timing budgets
--------------

All budgets count from the mean clock arrival at the port registers (``at_mean_arrival`` in the SDC). Minimum delays are 0 at every port.

Top-level port budgets
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - External delay (ps)
     - Left inside after the 27 ps uncertainty (ps)
   * - ``cap_*`` in
     - south
     - ``clk``
     - 400
     - 461.8
   * - ``evt_data``, ``evt_valid`` out
     - east
     - ``clk``
     - 445
     - 416.8
   * - ``evt_ready`` in
     - east
     - ``clk``
     - 445
     - 416.8
   * - ``trig_vec`` out
     - east
     - ``clk``
     - 310
     - 551.8
   * - ``s_axi_*`` in and out
     - north
     - ``aclk``
     - 977.7 (55%)
     - 772.9
   * - ``scan_in``, ``scan_out``
     - north
     - ``scan_clk``, ``scan_aclk``
     - 977.7
     - 8995.3

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

One budget covers every path that crosses a partition boundary. Of the 888.8 ps period, each partition keeps its own segment of 25% (222.2 ps), from its port to its port register or back, and the top gets the middle 50% (444.4 ps). A partition port therefore sees 75% of the period outside:

.. list-table::
   :header-rows: 1

   * - Path
     - Launching level (ps)
     - Top between (ps)
     - Capturing level (ps)
   * - Partition to partition
     - 222.2
     - 444.4
     - 222.2
   * - Top register to partition
     - 666.6 in the top
     - none
     - 222.2
   * - Partition to top register
     - 222.2
     - none
     - 666.6 in the top

Every partition input and output carries an external delay of 666.6 ps in ``func`` and 7.5 ns in ``shift``. Each level subtracts the full uncertainty from its own segment when it closes alone, so the flat path has margin in hand. The capture ports of ingest use the same 666.6 ps, which is stricter than the top's 400 ps plus the 4 um strip below ingest, and so the capture registers must sit at ingest's south edge. The budgets do not change once the top uses them.

Port registers must sit within 44.4 ps (5% of the period) of their level's mean clock arrival at every corner, because the budgets assume that arrival.

Floorplan
---------

ASAP7 figures
~~~~~~~~~~~~~

The floorplan uses these figures from the platform's LEF files:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Site ``asap7sc7p5t``
     - 0.054 x 0.270 um (0.01458 um2)
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6 um (280.9 um2), 210 signal pins on M4 along its west edge, M1 to M4 obstructed
   * - ``fakeram_256x128``
     - 16.72 x 84.0 um (1,404.5 um2), 267 signal pins on M4 along its west edge, M1 to M4 obstructed
   * - Track pitch (direction)
     - M1 0.036 (V), M2 0.036 (H), M3 0.036 (V), M4 0.048 (H), M5 0.048 (V), M6 0.064 (H), M7 0.064 (V), M8 0.080 (H), M9 0.080 (V)
   * - Scan flop ``SDFHx1``
     - 1.35 x 0.27 um (0.3645 um2, 25 sites)

Partition areas
~~~~~~~~~~~~~~~

The outlines are derived by the floorplan scripts from the synthesized netlists, so they follow the RTL. The figures below come from the runs listed in the run table (the slice at commit 6c702b2, ingest at d75478f, and the top with those views).

.. list-table:: Synthesis and placement counts
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Cell area after scan swap
     - Placed cells
     - Macro area
   * - slice (6 banks)
     - 49,663 (6 macros included)
     - 6,716.4 um2
     - 46,293
     - 6 x 280.9 = 1,685.4 um2
   * - ingest
     - 23,063
     - 3,806 um2
     - 24,092
     - 0
   * - top, own
     - 21,201 instances with the partitions
     - 3,036.7 um2
     - 21,929
     - 2 x 1,404.5 = 2,809.0 um2

The slice is twice the estimate of 23,000 cells. Most of the difference is the intake queue, whose 32 linked slots take eight writes and six reads a cycle, with two pipeline stages of eight lanes ahead of them. ``BANKS`` is set to 6, the accepted count that comes nearest the estimate. ``make bank-sizing`` synthesizes the slice at each accepted count, and gave 49,663 cells at 6 banks, 54,383 at 7 and 58,711 at 8 (commit 6c702b2, macros included).

The intake's overflow holds 64 messages in capture order, in eight rows of eight places, because under full-rate traffic a burst at one bank fills every slot with that bank's messages, which leave at one a cycle, while the messages of the other banks wait. Each place holds one message with its bank, direction and stamp (47 bits at 6 banks) under its own clock gate. In the rank stage each lane marks the lanes ahead of it in capture order straight from the registered lane flags, counts them as a one-hot code, and turns the registered one-hot write column by that count. The lanes are steered into their columns through one 8-to-1 multiplexer per column. Each column keeps its own one-hot write row, which steps on by one when the column is written, and the group joins when its one-hot size meets a registered code of the sizes that fit. The accept stage reads every column from its own row through another 8-to-1 multiplexer. The row that each column uses and the column of each pointer are decoded into registers one cycle ahead. The take is the AND of two registered thermometer codes, one for the waiting messages and one for the free slots, so no row or column select lies between the free list and the accept decision. The free list keeps its tail one-hot, and every entry compares its distance from the tail with the rank of each issue, so no adder lies between a bank's sweep claim and the free list. A message can wait about 130 cycles between the input register and its update, behind a full queue and a full overflow at one bank, so its stamp has 8 bits. Synthesis at 6 banks gives 56,579 cells and 9,345.0 um2 with the macros, against 55,418 cells and 9,000.7 um2 with an overflow of seven groups, so the cell area grows by 344 um2 (the intake by 330 um2, to 5,623 um2). The slice outline and the die area must be derived again from this area.

Each partition outline follows from its area at the target utilization, which counts cells, taps and macros over the core as OpenROAD reports it. The cell area is corrected by the change that repair made in the last placement (-2.9% in the slice, +2.2% in ingest) before the division:

* Slice: (6,521.7 + 1,685.4 + taps) / 0.54 gives the core area. The width is then solved so that four slices, the four channels (12 + 4 + 12 + 12 um) and the east column (three buffer macro widths) make a die 1.6 times as wide as the south band, the slice and the north channel are tall. The result is a core of 80.406 x 191.160 um and a die of 82.584 x 193.344 um.
* Ingest: the width is fixed at 236.04 um by the capture pin span between the keep-out margin and the east column. The height for 52% is 34.56 um with the core margin.

The bank stack bounds the slice height from below. Three banks of 33.6 um abutted in a column take 100.8 um, and the 320 lane pins on M4 and M6 need 17.55 um below the stack, so the slice must be at least 122.4 um tall. The outline script stops with an error when the core is lower than that.

The die is a 1.6:1 rectangle, 425.520 x 265.950 um. Its width is the sum of the four slices, the four channels and the east column. Its height is the south band (the spine above ingest, 56.064 um) plus the slices' 193.344 um plus the north channel. Cells, taps and macros fill 70% of the core at placement.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - Keep-out and 5 um margin
     - 0 to 50
     - 0 to 50
     - Nothing on any layer
   * - Ingest
     - 54.0 to 290.04
     - 2.112 to 36.672
     - Capture registers along its south edge, lanes and events out on its north edge
   * - Spine
     - 54.0 to 370.296
     - 36.672 to 56.064
     - Reset stage, broadcast register, routing to channels A and C and to the east column
   * - Slice S0 (R0)
     - 0 to 82.584
     - 56.064 to 249.408
     - ``u_slice0``
   * - Channel A
     - 82.584 to 94.56
     - 56.064 to 249.408
     - Broadcast to S0 and S1
   * - Slice S1 (MY)
     - 94.56 to 177.144
     - 56.064 to 249.408
     - ``u_slice1``
   * - Channel B
     - 177.144 to 181.152
     - 56.064 to 249.408
     - No bus
   * - Slice S2 (R0)
     - 181.152 to 263.736
     - 56.064 to 249.408
     - ``u_slice2``
   * - Channel C
     - 263.736 to 275.712
     - 56.064 to 249.408
     - Broadcast to S2 and S3
   * - Slice S3 (MY)
     - 275.712 to 358.296
     - 56.064 to 249.408
     - ``u_slice3``
   * - Channel D
     - 358.296 to 370.296
     - 56.064 to 249.408
     - Scan chains and the ingest links between the spine and the north channel
   * - North channel
     - 0 to 370.296
     - 249.408 to 265.95
     - North channel registers, slice events and configuration
   * - East column
     - 370.296 to 425.52
     - 0 to 265.95
     - Ledger (south), event merge and buffer macros (middle, west macro MY at x = 370.296, east macro at 408.78), trigger and AXI4-Lite (north)

Channels A and C are 11.976 um wide, B is 4.008 um and D is 12.0 um, within the 12 um limit for plain channels. The north channel is not a plain channel, because it holds the north channel registers, and its height (16.542 um) is set by its track count. The spine is 19.392 um tall for a minimum of 17.554 um.

Grid alignment
~~~~~~~~~~~~~~

Partition pins must sit on the top's tracks. A partition uses the same track offsets as the top, so its origin must move its tracks by whole pitches:

* Every partition origin has y on a 0.192 um step (the common multiple of the M4 and M6 pitches).
* An unmirrored partition has its x origin on a 0.144 um step (M3 and M5). Ingest (54.0) and S0 and S2 (0 and 181.152) meet this.
* A mirrored (MY) slice maps its local x to (right edge - x). Its M5 tracks land on the top's when the right edge is 0.024 um past a multiple of 0.048 um. S1 ends at 177.144 and S3 at 358.296, and both meet this.
* No right edge can put both M3 and M5, or both M5 and M7, on track, so the slices use only M5 on their north and south edges. Their inner edges use M4 and M6, whose y tracks a mirror does not move.

Buses
~~~~~

The buses follow "Multi-Bend Bus-Driven Floorplanning" (Law and Young), sections Problem Formulation and Shape Validation. Each bus passes every block that it serves with at most two bends, and a block side that a bus passes must be longer than the bus is wide.

.. list-table::
   :header-rows: 1

   * - Bus
     - Nets
     - Route
     - Bends
   * - Capture
     - 2,064
     - Die south edge straight north into ingest
     - 0
   * - Broadcast
     - 320
     - Ingest north edge into the spine register, west and east along the spine, north in channels A and C, then across into the facing lane pins of both slices
     - 2
   * - Slice events and configuration
     - 446
     - Slice north edges up into the north channel and east into the east column
     - 1
   * - Credit counts and ingest events
     - 224
     - Ingest north edge at its east end, east along the spine into the ledger
     - 1
   * - Event stream and trigger
     - 144
     - East column to the die east edge
     - 0

M7 over a partition runs north and south only, so every east-west leg uses the spine, a channel or the north channel.

Pin assignment
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers and pitch
     - Span
   * - Die south, capture
     - 2,064
     - 1,032 on M5 at 0.192 um (4 tracks) and 1,032 on M7 at 0.192 um (3 tracks)
     - Downstream 54.0 to 153.1, upstream 190.8 to 289.9
   * - Die south, ``clk`` and ``rst_n``
     - 2
     - M7
     - 2 um east of ingest's east edge
   * - Die east, event stream and ``trig_vec``
     - 144
     - 72 on M4 and 72 on M6 at 0.192 um
     - 13.8 um beside the output registers
   * - Die north, AXI4-Lite
     - 108
     - 54 on M5 and 54 on M7 at 0.192 um
     - 10.4 um over the east column
   * - Die north, scan
     - 33
     - M5 at 0.192 um
     - Above the level that each chain serves
   * - Ingest south
     - 2,064
     - M5 under the die's M5 pins, and M3 on the track nearest each die M7 pin
     - As the die's capture pins
   * - Ingest north
     - 556
     - 278 on M3 and 278 on M5 at 0.192 um
     - 53.4 um, lanes near x = 143 and credit and event pins at the east end
   * - Slice inner edge
     - 320
     - 160 on M4 at 0.096 um (2 tracks) and 160 on M6 at 0.128 um (2 tracks)
     - 15.4 um and 20.5 um from the south end
   * - Slice north
     - 150
     - M5 at 0.192 um
     - 28.8 um
   * - Slice south
     - 2
     - M5
     - ``clk`` and ``rst_sync_n`` near the middle

Spread evenly over the 235.9 um span, the capture pins would take one of every 4.76 M5 tracks and one of every 3.57 M7 tracks. At a pitch of 0.192 um on both layers each group of 1,032 pins takes 516 x 0.192 = 99.1 um, and the two groups leave 37.7 um between them for ``clk`` and ``rst_n``. Ingest's M5 pins lie straight under the die's M5 pins. No M3 track lines up with an M7 track, so each M7 pin drops to its M3 pin with a jog of less than one M3 pitch in the 4 um strip below ingest.

The slice's M4 lane pins end below the bank stack, because the banks obstruct M4. The M6 lane pins may run beside the first bank, because the banks leave M5 and M6 free. The slice's M6 straps run out to its edges as its supply pins, so the M6 lane pins keep two tracks (0.128 um) clear of every strap pair. In the first routed top, lane wires that met M6 pins beside those strap ends left 14 shorts and spacing markers west of slice 1.

Track counts
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Width (um)
     - Tracks across the bus
     - Nets
     - Use
   * - Channel A or C, north legs
     - 11.976
     - M3 332, M5 249, M7 187 (768)
     - 320
     - 42%
   * - Channel A or C, legs into the pins
     - 15.4 (M4) and 20.5 (M6) of pin span
     - every second M4 and M6 track
     - 320
     - 50%
   * - Spine, east-west legs
     - 21.39
     - M4 445, M6 334 (779)
     - 320
     - 41%
   * - North channel, at the east column
     - 16.698
     - M4 347, M6 260 (607)
     - 446
     - 73%

The north channel carries 102 nets for each slice (its 101 event outputs and the credit) and the 42 configuration nets that all four share. At 11 um it would offer only 401 tracks for the 450 nets, so it is 16.7 um tall.

Inside the partitions
~~~~~~~~~~~~~~~~~~~~~

In a slice the six banks stand in two columns of three along the west and east edges of the core, flush with its north edge, from y = 91.44 um to 192.24 um. The west column is mirrored (MY) and the east column is not, so every bank's pins face the logic between the columns. Each bank's pipeline sits beside its bank. The intake queue and scheduler sit at the south end near the lane pins.

In the east column the two buffer macros stand side by side in the middle of its height. The west macro is mirrored (MY), so the pin edges face each other across the merge logic, which is about 22 um wide. The ledger sits south of them next to the credit pins from ingest, and the trigger and AXI4-Lite registers sit north of them. The ledger's compares feed both its balances and its event flags, so the detections and the balances that they report are registered beside the balances first and load the flags a cycle later. The trigger bits come from that register, so a ledger detection reaches ``trig_vec`` as before, and its record reaches the merge one cycle later. The flags stay beside the balances, and the ledger's head stands at the merge across the die. A flag moves out whenever the spare place behind the head is empty, into the head if the merge takes or has no head that cycle and into the spare otherwise, so the merge's take reaches only the head and the spare, never the flags.

Clock tree
----------

The clock enters on the south edge 2 um east of ingest and runs north into the spine, where the tree starts. The first plan put ``clk`` and ``rst_n`` between the capture groups and ran the clock north on M7 over ingest. That route does not exist, because the top's via stacks to the partitions' M6 straps close M7 over every partition, and in a trial global route the clock's root net went round ingest through the strip below it and left the ``clk`` registers up to 190 ps behind ``aclk``. Each partition builds its own tree from its clock pin to a mean insertion delay of 250 ps at the SS corner, with every register within 100 ps of that mean. The top's tree drives each partition's clock pin and its own registers, and it balances its own registers against each partition's clock pin plus 250 ps. The SRAM clock pins (``rclk`` and ``wclk`` of the banks, ``clk`` of the buffer macros) join the register tree of their level, not a separate macro tree. The flow takes them off the clock net before the tree is built and connects each one to the nearest leaf buffer of the register tree afterwards. In the slice, whose bank RAMs stood 13 to 26 um from that leaf and loaded it with 25 fF a pin, each RAM gets a buffer of the leaf's type beside its clock pins instead, driven from the net that drives the nearest leaf, and the bank and slot clock gates then get the useful-skew step described below for the top (flow of 40fff80, tried at the tree step only).

The first plan gave 150 ps of insertion delay. The built trees of the partitions measured 200 to 350 ps, because the tree builder gives the clock gates a branch of their own and every gated register sits two levels below its gate. The figure above follows the built trees, and the port budgets do not change with it, because they count from the mean arrival.

Clock nets are routed on M4 to M6 in the partitions and on M4 to M7 at the top, with double spacing on every clock net (the tree builder's default rule, applied to the whole tree). The tree is built from LVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12f``), and its wires are estimated with the resistance and capacitance of M5.

At the top, the tree builder would put the partitions' clock pins on a macro tree of their own and read their insertion delay from the views. In the first trial it ran that macro tree 440 ps long and then delayed the top's registers to 912 ps to match it. The flow therefore takes the partitions' clock pins off the clock net before the tree is built, as it does for the SRAMs. Once the register trees stand, each partition gets a branch of its own from a buffer above ingest at the clock port, with a BUFx12f beside its pin and repeaters every 60 um. The branches are then balanced at the slow corner: the mean arrival at the registers below each subtree where the top's ``clk`` and ``aclk`` trees first fan out, and each partition's pin arrival plus the mean insertion delay of its slow view, are brought to the latest of them with BUFx2 delay buffers, within 8 ps. The tree builder hangs the clock gates on a subtree of their own, and a gate and the tree below it put its registers about 100 ps after the free registers, so the gated and the free registers are balanced as separate branches. In the trial with the views of the first partition databases the target was 475 ps, the top's ``clk`` registers, and 38 delay buffers were added (18 of them on ``aclk``). Hold repair then needed 48 buffers. The top is laid out on views of the placed partitions, whose insertion delays differ from the routed ones, so its ECO stage balances the branches again on the views of the routed partitions.

The tree builder hangs the top's clock gates on a macro tree of their own, at 306 to 545 ps on their clock pins in a trial top, so a path into a gate's enable has that much less of the cycle than one into its registers, and it copies some gates itself. After the branches are balanced, the flow delays each gate whose enable misses setup with BUFx2 buffers ahead of its clock pin, one at a time, as long as setup TNS at the slow corner falls and hold at the fast corner keeps its margin (the step that the slice's ECO also runs). Repair clones no gates. Leaf clusters hold at most 16 sinks within 40 um.

A slice blocks M1 to M6 and M7 runs north and south, so no top wire crosses a slice from east to west. While the tree is built and legalised, the channels between the slices are hard placement blockages: registers and clock gates that placement left in them move out to the channel's nearer end first, and the lanes' repeaters there stay. Without that, the tree builder legalised its whole trunk into channel C, and the routed wires from there to the registers east of slice 3 went round the slice's end, with up to 135 ps of wire delay and 400 ps of slew on single nets; the ledger's head registers were clocked 330 ps late and hold missed by 327 ps (third routed top). From the same placement, global routing with the channels closed ended at setup +0.5 ps and hold +10.0 ps after repair, against -56.9 and -278.9 ps.

``aclk`` enters on the north edge with the AXI4-Lite pins. Its tree serves only the east column, and its insertion delay must match the ``clk`` arrival at the east column registers, because transfers between the two clocks have one ``clk`` period. The scan clocks use the same trees.

Clock pin slew must stay at or below 60 ps at the typical corner. Flat timing across both levels, with extracted parasitics at both corners, is the measure of the tree.

Power grid
----------

Each partition carries its own grid up to M6: M1 and M2 rails, M5 straps every 5.4 um per rail (every 2.7 um in the slice, whose drop lay mostly in the M2 rails between straps), and M6 straps every 5.4 um per rail, which are also its supply pins. Over each bank the M5 straps come every 1.08 um per rail, a fifth of the core pitch, and land on its M4 supply pins. With the core pitch alone, one or two straps of each rail crossed a bank 8.36 um wide and carried its whole current, and the first routed slice dropped 1.26% at a bank against 0.5%. The top builds its grid on M8 and M9 and keeps it out of the keep-out zone. Its M8 straps are 0.48 um wide and come in pairs, one of each rail 64 nm apart, every 2.7 um: every second pair lies over an M6 pair of a partition, VDD over VDD and VSS over VSS, and the others midway between them. Up to the fifth routed top there was one pair every 5.4 um. The two are joined through M7 straps 0.544 um wide that cross every partition every 2.7 um per rail, with V6 below and V7 above (0.288 um every 5.4 um up to the third routed top, which dropped 2.82% on VDD inside slice 0). The top's M5 straps keep 1 um from each slice and from ingest's east, west and north edges; under ingest they run up to its edge, so that they reach every rail of the three rows below it. M6 and M8 both run east to west, so a direct stack between them needed an M7 plate as long as the two straps' overlap, against M7's largest width of 0.64 um across its direction (M7.W.2). The M8 straps stay under 0.5 um, because wider M8 needs 0.5 um of spacing beside a long parallel run, and because the stacks from the top's M5 straps up to M8 land on M6 and M7, whose width table ends at 0.544 um (with 1.6 um M8 straps the grid builder left the strip between the keep-out and slice 0 unconnected, PDN-0179). The M9 straps are 3 um wide and repeat every 10.8 um per rail (1.2 um up to the fifth routed top); from 1 um wide, M9 needs 1 um of spacing beside a long parallel run, and they keep 2.4 um.

The block is fed from bumps above it. The plan assumes that the package places the VDD bumps and the VSS bumps each on a grid of 50 um, in common rows 50 um apart from y = 25 um, alternating along each row every 25 um (VDD from x = 25 um, VSS from x = 50 um), with none whose pad reaches the keep-out and its margin. Up to the fifth routed top the analysis offset the VSS rows by half a pitch in y as well; the nearest VSS row then lay at y = 50 um, north of ingest's outline (2.1 to 36.7 um), and the drop on VSS peaked inside ingest at 6.14% (runs/top_fifth_route.rst). Each bump is fed as points across its 16 x 16 um pad, and the IR analysis uses those feed points, never every strap. Inside a partition the feed points lie on the M6 straps that the top joins from above, every 2.7 um along each of them, where the top's M7 straps cross them.

The static IR drop must stay within 3% of the 0.70 V supply (21 mV) on each rail, divided as 2.5% (17.5 mV) for the top and 0.5% (3.5 mV) inside a partition, because the drops of the two levels add. Macro power is 1.5 mW for each bank and 2.5 mW for each buffer macro. Logic power is assumed to be 0.3 uW per cell at 1.125 GHz (estimate).

.. list-table:: Power, estimate from the placed cell counts
   :header-rows: 1

   * - Level
     - Logic (mW)
     - Macros (mW)
     - Total (mW)
     - Density (W/mm2)
   * - slice, each
     - 13.4
     - 9.0
     - 22.4
     - 1.43
   * - ingest
     - 7.2
     - 0
     - 7.2
     - 0.89
   * - top, own
     - 6.6
     - 5.0
     - 11.6
     -
   * - block
     - 67.4
     - 41.0
     - 108.4
     - 0.97 (average)

The estimate below keeps a density of 1.86 W/mm2, the figure of the first plan, which lies above the slice's 1.43 W/mm2, so it is conservative.

The drop is estimated over the densest region, a slice, with the layer resistances of the sign-off kit (M5 0.463, M6 0.380, M7 to M9 0.401 ohm per square, V6 and V7 8.2 ohm per cut). The estimate below was made for the first grid, whose M9 straps gave 0.401 x 10.8 / 1.2 = 3.6 ohm per square and M8 straps 0.401 x 5.4 / 0.48 = 4.5, so the mesh was taken at the higher figure of 4.5 ohm per square. The present grid gives 0.401 x 10.8 / 3.0 = 1.4 on M9 and 0.401 x 2.7 / 0.48 = 2.3 on M8. A bump serves 50 x 50 um, or 6.7 mA per rail at 2.66 A/mm2 (1.86 W/mm2 at 0.70 V).

.. list-table:: Static IR drop per rail, estimate
   :header-rows: 1

   * - Part
     - Model
     - Drop (mV)
     - Budget (mV)
   * - Top, M8 and M9 mesh
     - Radial sheet from a 16 x 16 um feed area out to 28.2 um (the circle of one bump's area)
     - 3.3
     -
   * - Top, V7 and V6 stacks to the slice's M6
     - 252 stacks per rail for 27 mA, 4 cuts per via
     - 0.5
     -
   * - Top, total
     -
     - 3.8
     - 17.5
   * - Slice, M6 to the cell rails
     - One stack of single cuts (about 75 ohm) per 9.3 um2 of logic
     - 0.9
     -
   * - Slice, M6 to the bank pins
     - 32 connections per rail per bank for 2.1 mA, then the M5 straps and V4
     - 0.7
     -
   * - Slice, total
     - The two paths do not add
     - 0.9
     - 3.5

The mesh figure uses V = (R j / 2)(Rc\ :sup:`2` ln(Rc / r0) - (Rc\ :sup:`2` - r0\ :sup:`2`) / 2) with R = 4.5 ohm per square, j = 2.66 uA/um2, Rc = 28.2 um and r0 = 9.0 um. With a single feed point per bump the log term grows, which is why every bump is fed across its pad.

The sign-off command's drop analysis of the fifth routed top counted 58.6 mW for each slice and 22.9 mW for ingest, from the bench's activity, against the 22.4 and 7.2 mW above: 3.7 W/mm2 in a slice, twice the density of the estimate. That run dropped 2.60% on VDD and 6.14% on VSS against the estimate's 0.54%. The same analysis of that database with the bumps of the present plan read 3.64% on VSS (all other inputs as signed off), and with M8's and M9's resistance scaled to the present grid's strap widths and counts (not the new grid itself), 2.30% on VSS and 1.60% on VDD. The sixth routed top, built with the present grid, read 1.33% on VDD and 2.52% on VSS at ingest's middle, where the nearest VSS bumps stand 25 um to either side (runs/top_sixth_route.rst).

Inside a partition the M5 straps carry the current between the fed M6 straps, so the spacing of the fed straps sets most of the drop. On ingest's routed database the sign-off command read 1.11% (VDD) with only every second M6 strap fed, worst along the north edge beyond the last fed strap, and 0.48% (VDD) and 0.46% (VSS) with every strap fed.

Threshold voltage mix
---------------------

Synthesis maps to RVT cells. Timing repair may use LVT and SLVT cells, but SLVT cells must stay at or below 25% of the cells of every level, counted on the final netlist.

Bank count
----------

``BANKS`` in ``tcc_slice`` sets the banks per slice (default 8, accepted 6 to 8). Tag capacity, the sustained update rate and the slice area scale with it. The entry keeps 16 bits, so fewer banks trade time bits for upper tag bits.

.. list-table::
   :header-rows: 1

   * - ``BANKS``
     - Entries per space, all slices
     - Sustained updates per slice per cycle
     - Upper tag bits in the entry
     - Allocation time bits
     - Timeout range (ticks)
     - Macros in the block
   * - 8
     - 4,096
     - 4
     - 4 (tag [15:12])
     - 8
     - 1 to 252
     - 34
   * - 7
     - 3,584
     - 3
     - 5 (fold bit and tag [15:12])
     - 7
     - 1 to 124
     - 30
   * - 6
     - 3,072
     - 3
     - 5 (fold bit and tag [15:12])
     - 7
     - 1 to 124
     - 26

With fewer than 8 banks, a tag whose bank bits [4:2] are ``BANKS`` or more goes to bank [4:2] - ``BANKS``, and the fold bit becomes the fifth upper bit, so two tags that share an entry remain distinct. Bank 0 then takes a quarter of uniform tags at 7 banks, as banks 0 and 1 do at 6. A busy bank issues three messages in four cycles while a pass runs, so both counts sustain 3 updates a cycle. At 6 or 7 banks a timeout register byte above 124 is used as 124, so an age is still read before the 7-bit time wraps. The design is built with 6 banks, and the floorplan figures above are for 6. The power figures count the macros that the floorplan holds.

RTL freeze
----------

The RTL of commit 7e07cd6 is frozen. From there on, a change to ``rtl/`` needs a reason from a report, a review or a failing test, and the commit message gives it.
