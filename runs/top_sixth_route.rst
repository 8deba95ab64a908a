Top: sixth routed run, a denser grid and the scan ports' hold
==============================================================

This run reran the top from its floorplan with the flow of 94fa62d, on the views of the second routed slice and ingest's ECO database (rewritten once because the views then followed file dates; the slow views came out with the same content, so synthesis did not rerun), on 8 threads, through ``make tcc_top-final`` with the partitions' stamps held (``make -o``), since the slice's flow has changed since its routed database was made. Against the fifth run (runs/top_fifth_route.rst) it changes four things:

- The tree hook of 41d5af2 spreads the registers that it moves out of the channels, and checks after the tree that every register and clock gate has a clock net.
- The grid has a second M8 pair midway between the pairs over the partitions' M6 straps (one pair every 2.7 um), and its M9 straps are 3 um wide (1.2 um before). The feed points follow the plan's new bump rows: VSS bumps in the rows of the VDD bumps, offset by half a pitch along them.
- Timing repair after the tree reads flow/tcc_top/flow.sdc, which times hold on the scan ports; the functional constraints cut those paths, so the flow had left the shift-mode hold from ``scan_in[14]`` (-141.3 ps in the fifth run) unrepaired.
- Data slews are repaired to 80% of the Liberty limit (``SLEW_MARGIN = 20``).

Layout
------

The hook's check passed (``Clock pins: every register and clock gate has a clock net``), and no movable cell stood in a channel after the tree. Timing repair after the tree ended at setup +0.3 ps and hold -102.7 ps with 418 hold buffers, as estimated on placement parasitics. Global routing had no overflow (M2 20.15%, M3 15.56%, M4 18.02%, M5 5.92%, M6 10.53%, M7 0.79%); repair there took setup from -147.2 to +0.1 ps and hold from -132.3 ps (1,426 endpoints) to -25.9 ps at one endpoint, ``u_ledger.held_balance[1][51]`` (RSZ-0064). The detailed route reached 0 violations in 59 minutes (12,380 after the first pass). Placement repaired 292 slew violations with 275 buffers.

Sign-off
--------

``signoff run signoff/tcc_top.toml --record -j 8`` on the final database, both modes, every corner. SIGNOFF FAIL; runs/signoff.csv holds its figures. DRC (233 of 1,161 windows, as the command draws them), LVS and routing pass with the wider M9 straps and the second M8 pair. The failing and open items (shortened; the shift mode's slew items repeat the func mode's):

.. code-block:: text

   fail setup/func/SS: -0.027337 ns (at least 0), _36475_/QN to u_ingest_queue.event_flit_seq[5]$_DFF_P_/D; 8 of 13414 endpoints miss, by 0.08928 ns in all
   fail hold/func/SS: -0.003172 ns (at least 0), u_tick.cycle_received[30]$_SDFF_PN1_/QN to u_ledger.held_time[30]$_DFF_P_/D; 1 of 13412 endpoints miss
   fail hold/func/TT: -0.006512 ns (at least 0), same path; 1 of 13412 endpoints miss
   fail hold/func/FF: -0.006354 ns (at least 0), u_trigger.trig_vec[7]$_SDFF_PN0_/QN to u_trigger.trig_vec[4]$_SDFF_PN0_/SI; 9 of 13412 endpoints miss, by 0.02855 ns in all
   fail hold/shift/SS, TT, FF: the same paths and figures as in func mode
   fail pending/pulse_width/*/*: nothing fails under the pending row tcc_top:slack:pulse_width/*/*: remove the row
   fail pending/port_skew/func/*/clk: nothing fails under the pending row tcc_top:clocks:port_skew/func/*/clk: remove the row
   fail slew/func/SS: 11 pins over; worst place5397/Y 0.3687 ns (at most 0.32), clkbuf_leaf_24_clk_regs/A 0.3505 ns (at most 0.32)
   fail slew/func/TT: 3 pins over; worst clkbuf_leaf_24_clk_regs/A 0.3464 ns (at most 0.32)
   fail port_buffers: 1576 ports meet logic with no buffer or pad between
   fail slew/func/TT (clocks): 202.29 ps (at most 60), u_ledger.event_balance[5]$_DFF_P_/CLK; 82 of 5261 pins over
   fail drop/VSS: 2.5247 % (at most 2.5), 17.7 mV at u_ingest (172.017, 17.205)
   fail tcc_slice: build/signoff/tcc_slice/report.json says OPEN
   PASS  drc          3 of 3 items passed, 3987 s
   SIGNOFF FAIL tcc_top (not signed off): 24 passed; failed: slack, clocks; open: ir, electrical, levels

Against the fourth run's full sign-off (flow of ebe031f): setup -32.8 to -27.3 ps, hold at FF -279.8 to -6.4 ps, and in shift mode -283.6 to -6.4 ps; the scan-port hold miss of the fifth run is gone. Data slew is over at 11 pins at SS (134 in the fourth run, 132 in the fifth), worst at a placement buffer and at two leaf buffers of the register tree. Ports without a buffer fell from 1,875 to 1,576; which of them placement's repair buffered was not read. No clock pin narrows its pulse and port skew passes at every corner, so those two pending rows fail as stale in this run and are removed after it. The clock slew is 202.3 ps at 82 pins (163.7 ps at 63 in the fifth run).

The drop is 1.33% on VDD (2.60% in the fourth and fifth runs) and 2.52% on VSS (8.86% and 6.14%), 17.7 mV at ingest's instance point, 0.2 mV over the limit. At ingest VDD reads 9.3 mV: its nearest VDD bump stands over ingest's middle (x = 175 um), where the drop peaks, and the nearest VSS bumps 25 um to either side (x = 150 and 200 um). The sign-off command's drop script of this run, rerun with M8's resistance scaled to a third pair every 5.4 um, read 2.03% on VSS, and with M9's scaled to 4 um straps 2.43%.

Clock slew
----------

Timing the sign-off command's typical-corner parasitics in a session of its own lists 84 register clock pins over 60 ps on eight nets. Three of them (``net6349``, ``net6351``, ``net6352``, 34 pins, up to 202.3 ps at ``u_ledger.event_balance``) are driven by repeaters named ``wire*`` (BUFx12f and BUFx16f) that the tree step's repair of clock nets (``-repair_clock_nets``) put on three leaves of the ledger's gated tree, ``u_ledger.head_gclk``: they are in the tree database and not in the placed one. The others are leaves of the gated trees of ``u_ingest_queue.head_gclk`` (23 pins) and ``u_ledger.head_gclk`` (5), one leaf of the register tree (18) and one of ``aclk`` (4). The ingest queue's gated registers lie far apart: in the fifth run one leaf of ``head_gclk`` reached registers from x = 264 to 359 um along the north channel. Neither cause was changed in this run.

Flat timing
-----------

``make flat-timing`` on this run's netlist with the partitions' final netlists and every copy's SPEF:

.. code-block:: text

   Corner Mode    Setup WNS    Setup TNS Violating   Hold WNS     Hold TNS Violating
   slow   func        -44.7       -849.5        82       -3.2         -3.2         1
   slow   shift       401.8          0.0         0       -3.1         -3.1         1
   fast   func        220.1          0.0         0       -6.4       -328.3       270
   fast   shift       423.2          0.0         0       -6.4       -913.6       439

The worst setup path now crosses into slice 0: ``u_regs.timeout[5]`` in the east column into ``u_slice0/timeout_q[5]``, -44.7 ps, then ``timeout[29]`` (-17.5 ps) and ``u_slice2/evt_slice_valid`` into ``u_merge.select[5]`` (-7.5 ps). The top's own misses read -27.3 ps (8 endpoints), as in the sign-off, and slice 0 and 1 read -44.7 and -21.3 ps. The worst hold path across a boundary has 33.7 ps to spare at the slow corner.

Clock tree report
-----------------

``make clock-report``, slow corner, flat:

.. code-block:: text

   Level      Clock    Root   Regs     Min    Mean     Max  Target   Skew SRAMs SRAMmin SRAMmax  Ports  Spread  Limit
   top        clk      19.0   5131   412.1   476.5   655.2       -  243.1     2   479.2   484.5   2070   178.7   44.4  over
   top        aclk     23.7    130   404.6   422.2   448.8       -   44.2     0       -       -    127    26.6   88.9

   Partition        Pin      Tree      Mean  Top target Top - target
   u_ingest       275.2     223.7     498.9       525.2       -29.7
   u_slice0       194.9     281.4     476.3       444.9        50.6
   u_slice1       208.2     281.3     489.6       458.2        37.2
   u_slice2       213.4     281.4     494.8       463.4        32.0
   u_slice3       217.9     282.1     499.9       467.9        27.6
   Mean arrival at the top's own registers: 495.5 ps

Other checks
------------

``make check-floorplan CHECK_PLACED='tcc_slice tcc_ingest tcc_top'`` passes its 42 items, among them 16 chains with no flop left out and an SLVT share of 3.65% over the assembled design. ``make scan-sim SCAN_LEVEL=tcc_top`` shifts a pattern through all 16 chains of this run's netlist with the partitions' netlists (SCAN PASS). The layout picture is runs/tcc_top_route.png.
