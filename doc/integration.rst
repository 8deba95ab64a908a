Ustaritz-TCC integration notes
==============================

Ustaritz-TCC checks tag and credit conservation on one CXL 3 x16 link of the analyzer. You place it as one hard block in ASAP7, clocked at 1.125 GHz. It contains one ingest partition, four copies of the tracker slice partition, the top's own logic and 26 SRAM macros (24 tag banks at ``BANKS`` = 6 and two event buffer macros). What the ports and registers do is specified in the Ustaritz-TCC interface specification, and the floorplan, clocks and budgets are derived in the Ustaritz-TCC design plan. These notes give what you need to place, connect and time the block. A run is named here as in the table of the run records, titled Runs, where each run has its own record.

The block is not signed off. The last section says which checks still fail and which figures are estimates.

Outline and edges
-----------------

The die is 425.520 x 265.950 um, a 1.6000:1 rectangle with its long edges north and south (top floorplan of a92a7b3). Ingest lies along the south edge from x = 54.0 to 290.04 um under the spine, the four slices stand side by side above it with narrow channels between them, and the east column (from x = 370.296 um) holds the credit ledger, the event buffer and the trigger and AXI4-Lite registers. The design plan, section Regions, gives every region.

The south-west corner is reserved for the capture PHY's PLL and supply clamp. Their keep-out is 45 x 45 um, and the block keeps a further 5 um from it, so the square from (0, 0) to (50, 50) um contains nothing of the block on any layer: no cell, macro, pin, routing or supply strap. The block's own supply plan also puts no bump whose pad reaches that square. ``make check-floorplan`` tests the keep-out and its blockages on every layer, and it passed on the sixth routed top.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Layers
   * - South
     - Capture inputs ``cap_dn_*`` (x = 54.0 to 153.1 um) and ``cap_up_*`` (190.8 to 289.9 um), ``clk`` and ``rst_n``
     - 2,064 and 2
     - M5 and M7, clock and reset on M7
   * - East
     - Event stream (``evt_data``, ``evt_valid``, ``evt_ready``) and ``trig_vec``, just north of the buffer macros
     - 144
     - M4 and M6, alternating
   * - North
     - AXI4-Lite with ``aclk`` and ``aresetn``, over the east column
     - 108
     - M5 and M7, alternating
   * - North
     - ``scan_in``, ``scan_out`` and ``scan_en``
     - 33
     - M5
   * - West
     - none
     - 0
     -

Pitches and spans are given in the design plan, section Pin assignment. ``clk`` sits about 2 um east of ingest's east edge and ``rst_n`` 1 um further east, because the clock cannot reach the spine over ingest. In the present flow each capture port runs to an ingest pin about 2 um inside the edge through a port buffer in the rows between the edge and ingest. The sixth routed top, the last one routed clean, has no port buffers.

Clocks and modes
----------------

``clk`` runs at 888.8 ps and clocks everything but the AXI4-Lite channel state, which runs on ``aclk`` at 1777.6 ps. Your clock generator must make ``aclk`` by dividing ``clk`` by two, with every rising edge of ``aclk`` on a rising edge of ``clk``. The block's constraints create both clocks at their pins with no offset and no clock groups, and sign-off treats them as related, so a transfer between the two domains is timed as one ``clk`` period in either direction. Time them together in your own constraints too (``aclk`` as a generated clock of ``clk``, with no false path or clock group between them). Skew that your network adds between the two pins comes out of that one period.

The port budgets count from the mean clock arrival at the block's port registers, not from the clock pins. Balance your tree to that point. In the clock report of the sixth routed top, the mean arrival at the top's own ``clk`` registers is 495.5 ps after the pin at SS.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clock on ``clk``
     - Clock on ``aclk``
   * - ``func``
     - 0
     - ``clk``, 888.8 ps
     - ``aclk``, 1777.6 ps
   * - ``shift``
     - 1
     - ``scan_clk``, 10 ns
     - ``scan_aclk``, 10 ns, the same waveform

In shift mode the tester drives both clock pins with one 100 MHz waveform, so the divider must be bypassed. ``scan_en`` selects the mode by case analysis and drives the test enable of every clock gate, so no path from it is timed. Hold it low for functional operation. Every clock carries 27 ps of setup and 8 ps of hold uncertainty. Setup and hold are checked at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C), with 5% OCV on cells and nets and 10% on the macros.

Resets
------

Both resets are asynchronous at the pins, each passes a two-flop synchronizer in its own domain, and each resets only that domain. You can assert either one alone at any time, and the specification sets no order between them. ``clk`` must run while ``rst_n`` is low, because a reset is taken when ``rst_n`` is low at one rising edge of ``clk`` or more.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - While asserted
     - After release
   * - ``rst_n``
     - Every ``clk`` register: configuration, grants, counters, ``STICKY``, ledger balances, event buffer, sequence tracking
     - From ``clk`` edge f + 4, where f is the first edge that samples ``rst_n`` low, ``evt_valid`` and ``trig_vec`` are low, no half-flit sampled from edge f + 3 on is used, and a read other than of ``ID`` taken from then on is answered with SLVERR. Records and pulses before that edge are those of the traffic before the reset.
     - Clear walk, then ready. Until then valid half-flits are discarded and counted in ``DISCARD_DN`` and ``DISCARD_UP``, no event or trigger is raised, and the slave still answers SLVERR.
   * - ``aresetn``
     - AXI4-Lite channel state only
     - Every ``s_axi_*valid`` and ``s_axi_*ready`` output low from the cycle in which the pin falls, and no transfer taken. A pulse low at one rising edge of ``aclk`` is a full reset of the slave. Everything on ``clk`` goes on.
     - Transfers from the cycle after the release reaches the slave: from edge r + 3, where r is the first ``aclk`` edge that samples ``aresetn`` high. A write whose address and data were both taken at ``aclk`` edge A is lost if ``aresetn`` is low at ``aclk`` edge A + 2 or A + 4, and otherwise takes effect in cycle A + 5.

Inside, the synchronized ``rst_n`` is held low for at least three cycles, so that a pulse at a single edge resets the whole block, and a register passes it to every partition. Each slice then writes every word of its banks to zero, one word a cycle, in 128 cycles (the clear walk), and the checker is ready when all four walks have ended. Software can poll for this, because a read of any register other than ``ID`` returns SLVERR until then. The banks and buffer macros are not on the scan chains, so assert ``rst_n`` after every scan session.

The wire from ``rst_n`` to its synchronizer is bounded to 444.4 ps and the one from ``aresetn`` to 888.8 ps, with no hold check. ``aresetn`` clears both flops of its synchronizer at once. The synchronizer's output and the raw ``aresetn`` gate ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` after their registers, so these five outputs have a path from the ``aresetn`` pin, bounded to one ``aclk`` period (10 ns in shift mode). No ASAP7 scan flop has an asynchronous clear, so these two flops are the only ones off the scan chains, and the tester sets them from the ``aresetn`` pin.

Port budgets
------------

The table gives the external delays of both modes, as set in the top's functional and shift constraints. Every minimum delay is 0, so the outside paths must hold against the mean arrival at the port registers. What is left inside the block is derived in the design plan, section Top-level port budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock (func)
     - Input delay, func / shift (ps)
     - Output delay, func / shift (ps)
   * - ``cap_*``
     - south
     - ``clk``
     - 400 / 400
     -
   * - ``evt_ready``
     - east
     - ``clk``
     - 445 / 445
     -
   * - ``evt_data``, ``evt_valid``
     - east
     - ``clk``
     -
     - 445 / 445
   * - ``trig_vec``
     - east
     - ``clk``
     -
     - 310 / 310
   * - ``s_axi_*``
     - north
     - ``aclk``
     - 977.7 / 5,500 (55% of the period)
     - 977.7 / 5,500
   * - ``scan_in``, ``scan_out`` [14:0]
     - north
     - ``clk``
     - 977.7, cut in func
     - 977.7, cut in func
   * - ``scan_in``, ``scan_out`` [15]
     - north
     - ``aclk``
     - 977.7, cut in func
     - 977.7, cut in func

Every input is driven by a ``BUFx4_ASAP7_75t_R`` (pin Y) and every output drives 10 fF, in both modes and in the top's sign-off configuration. If your drivers are weaker or your loads larger, the block's closure does not cover them. The Liberty views are written without the input drivers, because the model writer would otherwise add the clock port's driver to every arc and hide hold.

Inside the block every partition port carries 666.6 ps of external delay in ``func`` and 7.5 ns in ``shift``, from one budget that gives each partition a quarter of the period (the design plan, section Partition port budgets). These budgets do not change when you place the block.

Event stream and trigger vector
-------------------------------

A record leaves on ``evt_data`` at a ``clk`` edge at which ``evt_valid`` and ``evt_ready`` are both high. ``evt_valid`` stays high and ``evt_data`` stable until then. Both outputs leave registers, and ``evt_ready`` is registered beside its pin, so no path runs through the block from ``evt_ready`` to ``evt_valid``. Records leave in the order in which they were written. With the stream stalled, 517 records are held before the first drop (the interface specification, section Event buffer and stream), and a drop is counted in ``EVENT_DROPS`` and raises ``trig_vec[13]``. The record format is given in the interface specification, section Event record.

``trig_vec`` has one bit per event class and leaves the trigger output register. Bit *c* is high for one cycle for every cycle in which a class-*c* event was detected and ``TRIG_MASK[c]`` is set. ``TRIG_MASK`` resets to 0, so the vector stays low until software enables its bits. A full event buffer does not delay it. The output delay is 310 ps, because the trigger sequencer sits beside the east edge, and 551.8 ps of the period is left inside. A half-flit sampled at ``clk`` edge 0 shows its event on ``trig_vec`` from edge 15 on, which is 16 cycles from the capture pins against a limit of 17 (bench ``test=latency``, a128325).

Supply and IR drop
------------------

The block is fed from bumps above it, on M9. Its analysis assumes VDD bumps on a 50 um grid from (25, 25) um and VSS bumps on a 50 um grid from (50, 25) um, in common rows 50 um apart, so the rails alternate every 25 um along each row. The pads are 16 x 16 um, and no pad reaches the keep-out and its margin. On this die that gives 39 bumps of each rail. Each bump feeds the M9 straps of its rail under its pad at three points, and these are the feed points of the top's drop analysis (``make ir-sources`` writes them into the sign-off configuration). If your package places the bumps differently, the top's drop must be analysed again with your feed points. The design plan, section Power grid, derives the bump plan.

The top's grid, built by ``flow/tcc_top/pdn.tcl``, has the following straps:

* M9 straps 3 um wide, one of each rail every 10.8 um, 2.4 um apart.
* M8 strap pairs, 0.48 um wide and 64 nm apart, every 2.7 um. Every second pair lies over a pair of a partition's M6 straps, VDD over VDD.
* M7 straps 0.544 um wide every 2.7 um per rail over every partition, joining the M6 straps below to M8. Their crossings with M6 are the feed points of each partition's own analysis.
* M5 straps for the top's own cells, with M1 and M2 rails.

Signals are routed on M1 to M6 in the partitions and up to M7 at the top. M8 and M9 carry only power.

The static drop may reach 3% of the 0.70 V supply (21 mV) on each rail, from the bump to the cell. Because the drops of the two levels add, the limit is shared as 2.5% (17.5 mV) at the top and 0.5% (3.5 mV) inside each partition. The sign-off analysis takes 1.5 mW for each ``fakeregfile_128x64`` bank and 2.5 mW for each ``fakeram_256x128`` buffer macro, with logic power from the testbench's activity. The drop analysis of the fifth routed top counted 58.6 mW for each slice and 22.9 mW for ingest, well above the plan's estimate of 22.4 and 7.2 mW (the design plan, section Power grid).

Scan chains
-----------

The block has 16 chains, one ``scan_in`` and one ``scan_out`` pin each, on the north edge above the level that each chain serves. Each level's flow settings give its chain count per clock (``SCAN_CHAINS``), and ``flow/scripts/scan_stitch.tcl`` divides a clock's scan flops evenly among its chains. Each chain is ordered in columns and ends at the flop nearest its ``scan_out`` pin. The plan's chain numbering is in the design plan, section Scan chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock (func / shift)
     - Flops per chain, derived
   * - 0 to 3
     - ``u_ingest``
     - ``clk`` / ``scan_clk``
     - 1,465
   * - 4 + 2n and 5 + 2n
     - ``u_slice``\ *n*
     - ``clk`` / ``scan_clk``
     - 2,780
   * - 12 to 14
     - top
     - ``clk`` / ``scan_clk``
     - 1,711, 1,711 and 1,709
   * - 15
     - top
     - ``aclk`` / ``scan_aclk``
     - 130

No run record gives the chain lengths themselves. The figures above are the register counts of the clock reports (ingest 5,860 and each slice 5,560 on the hand-off databases, in the third routed top's report, and the top's 5,131 on ``clk`` and 130 on ``aclk`` in the sixth routed top's), divided as the stitch divides them. The stitch prints each chain's length into the global placement log of its level. ``make scan-sim`` shifts a pattern through all 16 chains of the sixth routed top's netlist with the partitions' netlists, and it passes. The SRAM macros are not on any chain.

Hand-off views
--------------

``make handoff`` builds every level and writes its views into ``build/handoff/LEVEL/`` for ``tcc_top``, ``tcc_ingest`` and ``tcc_slice``. Ingest is taken from its hold ECO database and the slice and the top from their base databases. ``build/handoff/manifest.rst`` lists every file with the make target and commit that built it, its source and its SHA-256.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tcc_top.gds``
     - The assembled block: the top's routed layout with ingest and the four slices (two mirrored) streamed in, one top cell
   * - ``LEVEL.v``
     - Final netlist of each level, with scan
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - Extracted parasitics of each level. The platform has one extraction rule set, so the three files hold the same values.
   * - ``LEVEL.lef``
     - Abstract of a partition
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing models of a partition at SS, TT and FF, each written in an OpenROAD session of its own from the routed database and its SPEF, in ``func`` mode and without input drivers. Setup times are taken at an input slew of 100 ps and every data input carries that as its ``max_transition``.
   * - ``LEVEL.pins.csv``
     - Pin table of a partition: pin, direction, layer, edge and location in the partition's own coordinates, read from its placed pins by ``scripts/pin_table.tcl``
   * - ``LEVEL.func.budgets.txt``, ``LEVEL.shift.budgets.txt``
     - Port budgets of a partition: the input and output delays of every port group, read from its constraints by ``scripts/port_budgets.tcl``
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints by mode, with the port budgets, drivers and loads

``make check-gds`` checks the assembled GDS: one top cell, nothing of the block within the keep-out and its 5 um margin on any layer, and every top-level pin label on its assigned edge.

Open items and estimates
------------------------

Ingest passes its full sign-off on its hold ECO database. The slice, the top and flat timing do not, and the figures of every miss stand in ``signoff/pending`` and in the README, section Targets and results.

.. list-table::
   :header-rows: 1

   * - Level or check
     - Run
     - Fails on
   * - Slice
     - third routed slice
     - Setup at SS, hold, data slew, clock slew, one port without a buffer, two bench runs of the intake and the sweep. Its drop passes.
   * - Top
     - sixth routed top
     - Setup at SS, hold in both modes, data slew, clock slew, unbuffered ports, drop on VSS, and the slice's own run. DRC, LVS and routing pass.
   * - Flat timing
     - sixth routed top
     - Setup at SS in ``func``, hold in both modes

Note also the following:

* Every timing figure rests on typical-only SRAM views, which the constraints derate by 10% at SS and FF, so all of them are estimates. The top's own figures also rest on the partitions' timing models and abstracts. Flat timing with every netlist and SPEF is the only check without them, and it fails.
* The drop and power figures rest on the assumed bump plan and macro power above, and are estimates.
* The top's flow has changed since the sixth routed top was made (a buffer on every port, the capture buffers fenced into rows under ingest, 4 um M9 straps, and partition views that hold their inputs to 100 ps). ``make handoff`` therefore routes the top again, and a top from that flow has not yet been routed clean or signed off.
* Only ``func`` and ``shift`` are constrained. No scan capture mode is timed.
* The clock report of the sixth routed top reads the top's ``clk`` port registers as spread 178.7 ps from their mean, against 44.4 ps, counting the registers at the partition pins as well. The sign-off command's port skew check on the block's own ports passes at every corner.
* Four surviving mutants and the two open faults of the rebuilt intake's review are described in the README, section What is closed and what is open.
