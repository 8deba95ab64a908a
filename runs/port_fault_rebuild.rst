Rebuild with the port faults mended
===================================

Four faults at the ports were mended in the RTL: the gap listing after expiry and the pairing of halves in ingest's acceptance (a2ffa79), the AXI4-Lite slave after a short ``aresetn`` pulse (e8ead02), and the loss of four-cycle bursts at one slice amid traffic (b0cd113). All three levels change, and the build folder was lost with the machine, so every level is laid out again from synthesis. The flow gained three changes for this round: the top keeps its north M5 pins off the tracks of its M5 supply straps (922b3e7), the slice spreads its intake slot clock gates after global placement (1d76018), and the slice outline takes a new figure for the area that repair removes (0143418).

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the mends
     - After
   * - Ingest cells at synthesis
     - 23,164
     - 24,814
   * - Slice cells at synthesis, ``BANKS`` = 6
     - 49,468
     - 55,418
   * - Slice cell area at synthesis, macros included
     - 7,921 um2
     - 9,001 um2 (7,927 um2 of cells)
   * - Slice outline
     - 82.584 x 193.344 um
     - 88.632 x 208.320 um
   * - Die
     - 425.520 x 265.950 um (113,167 um2)
     - 449.280 x 280.800 um (126,158 um2)

The intake's overflow (eight groups of eight lanes, written straight from the input register) and the 8-bit message stamps account for most of the slice's growth, and the slice's growth for most of the die's. The die now exceeds the outline goal of 113,200 um2 set at RTL freeze by 11.4%.

Slice outline
-------------

The first slice placement used the outline's old estimate that repair removes 2.9% of the synthesized cell area. With the overflow in, repair removed only 1.1%, and the slice was placed at 54.75% against 54 +- 0.5; its global placement, judged on the synthesized cells, stood at 55.2% against at most 54.5. The run was stopped in its clock tree, the estimate set to -1.1%, and the slice placed again at 54.01%.

Slice timing
------------

The new intake paths lead the slice's worst setup list at placement:

::

    WC setup: WNS -118.7 ps, TNS -16621.1 ps
    -118.7 ps  depth 21  g_bank[2].u_bank/sweep_claim$_SDFF_PN0_/QN -> u_intake/free_slot[16]$_SDFF_PN1_/D
    -110.4 ps  depth 19  g_bank[2].u_bank/sweep_claim$_SDFF_PN0_/QN -> u_intake/room[1]$_SDFF_PP0_/D

A bank's issue decision now returns the slot to the free list in the same cycle, so that the slot can be taken in the next one, and that path runs from the bank's sweep claim through its issue select into the free list and the room count. The first placement, on the smaller outline, read -56.8 ps on the same path and on ``u_intake/wait_head`` into ``u_intake/rank_index`` (depth 17), from the overflow's head into the rank logic. The old intake was placed at -33.3 ps, with the bank's RAM read into its event register as its worst path.

.. list-table::
   :header-rows: 1

   * - Step
     - Old intake (trial below)
     - New intake
   * - Placement, WNS and TNS
     - -33.3 ps, -0.25 ns
     - -118.7 ps, -16.6 ns
   * - Clock tree, after its useful skew and repair
     - -38.2 ps, -0.49 ns
     - -43.6 ps, -2.05 ns (hold -6.9 ps)
   * - Global route, overflow
     - 0, then GRT-0116 after repair (below)
     - 0, and 0 after repair

Registering the issue decision before the free list, as the old intake did, would cut the worst path, but the slot would then be taken again a cycle later, and the cycle model of the intake lost more messages in bursts at one bank with that lag. It has not been tried on the layout.

Slot clock gates
----------------

The hook spread the 32 slot gates of the new slice on a 5 x 7 grid from x = 37.7 um, y = 56.2 um, around the point where placement had put them, (68.1, 69.4) um, over slot registers spanning x = 3.5 to 71.5 um and y = 52.8 to 137.0 um. The new slice's detailed route (11 threads) had 33,470 markers after its first pass, against 27,876 for the fourth slice on the smaller intake. The route shared the machine with ingest's route and ECO and with bench builds, and it was held stopped for 40 minutes while they ran, so its pass times are not comparable. Whether the spread gates shorten the late passes has not been judged.

A trial on the old RTL, before the mends landed, took the spread gates through the tree (-38.2 ps after repair, as in the table) and global routing. The first route had no overflow, but the incremental route after repair stopped with GRT-0116 at 11 gcells, each one track over: 10 at the pin column of the east banks (x = 72.96 to 73.53 um), on nets that repair had made between a bank's outputs and its new buffers, and one in the intake. That trial went on without the incremental repair, and its first detailed route pass was stopped at 80% (23,825 markers) when the new intake landed, so it judged nothing. The slice on the new RTL passed the same incremental route with no overflow.

Top pins
--------

On the new top's floorplan the pin script kept 2,080 north M5 tracks free beside the straps. Read after the grid was built, every one of the 87 north M5 pins stands at least 72 nm from the 416 M5 straps that reach the north edge (``s_axi_awaddr[2]`` is nearest, 72 nm from a VSS strap).

Ingest
------

Ingest was rebuilt on 4 threads. It was placed at 51.83% (target 52). The tree's setup repair reached +1.1 ps, and its hold repair then put 4,946 hold buffers on the capture inputs and left setup at -31.7 ps (TNS -2.26 ns). Repair after global routing brought setup to +0.08 ps and hold to +1.18 ps (RSZ-0064, within its 10 ps margin), with no overflow. The detailed route ended with no markers after six passes (13,058, 2,006, 1,440, 59, 4 and 0), in 2 h 10 min on 4 threads beside the slice's flow and bench builds, where the ingest of the old RTL had taken 44 minutes.

Sign-off's timing of the routed base database (``signoff run signoff/tcc_ingest.toml -D variant=base --only slack,electrical``) passed slew, capacitance and fanout and failed slack:

::

    fail setup/func/SS: -0.021059 ns (at least 0), u_dn/in_data[4]$_DFF_P_/QN to u_dn/u_accept/missing_valid[4]$_SDFF_PP0_/D; 27 of 11852 endpoints miss, by 0.08603 ns in all
    fail output_setup/func/SS: -0.005048 ns (at least 0), u_dn/fields_n[29]$_DFF_P_/QN to crd_dn_ret[15]; 2 of 548 endpoints miss, by 0.008717 ns in all
    fail hold/func/FF: -0.002291 ns (at least 0), cap_dn_data[77] to u_dn/in_data[77]$_DFF_P_/D; 2 of 11852 endpoints miss, by 0.003615 ns in all

The worst setup paths end at the missing list's valid bits, which the gap listing now sets from the places that expiring numbers free, so the mended acceptance stage is deeper in the layout than its synthesis showed.

The ECO stage (``make tcc_ingest-eco``) read the routed database at -21.06 ps of setup and -2.21 ps of hold. Its hold step, its setup step of Vt swaps and its repair left the estimate, with the new nets unrouted, at -5.41 ps of setup and +3.06 ps of hold, with 163 new or resized cells and 6,427 nets to route again. Its route ended with no markers after seven passes (4,852, 427, 186, 4, 2, 2 and 0). Sign-off's timing of the ECO database (``signoff run signoff/tcc_ingest.toml --only slack,electrical``) passed slew, capacitance and fanout and every slack item but one:

::

    fail output_setup/func/SS: -0.006116 ns (at least 0), u_dn/fields_n[29]$_DFF_P_/QN to crd_dn_ret[15]; 2 of 548 endpoints miss, by 0.01085 ns in all
    figures: period_ns=0.8888 setup_slack_ns=-0.006116 hold_slack_ns=0.002195

Register setup and hold now pass (hold +2.2 ps). The full ``signoff run`` of this database, with its drop, DRC, LVS, equivalence and gate-level simulation, has not been made, and the supply feed points (``make ir-sources``) have not been written again for ingest's new outline.

Bursts amid traffic
-------------------

The lost-message figure is now measured on four-cycle bursts of all eight lanes at one slice amid full-rate uniform traffic, in which every half-flit of both directions carries four tag-bearing headers, as well as on bursts from idle. The burst run sends eight such bursts, one bank and spread over the banks, with a sweep pass running and without, and the bank-count test sends eight at each of 6, 7 and 8 banks. The figures of the old intake come from the RTL of b16014a, those of the new from e07c2be, with the benches built by Verilator outside signoff.

.. list-table::
   :header-rows: 1

   * - Burst run, case
     - Old intake
     - New intake
   * - slice 0, bank 1, pass running
     - 17
     - 0
   * - slice 0, spread, no pass
     - 1
     - 0
   * - slice 1, spread, pass running
     - 0
     - 0
   * - slice 1, bank 3, no pass
     - 14
     - 0
   * - slice 2, bank 5, pass running
     - 17
     - 0
   * - slice 2, spread, no pass
     - 0
     - 0
   * - slice 3, spread, pass running
     - 0
     - 0
   * - slice 3, bank 1, no pass
     - 0
     - 0
   * - bank-count test, 8 bursts each at 6, 7 and 8 banks
     - 82, 38 and 29
     - 0, 0 and 0

The first run of the new intake lost 2 messages in its first case and failed on 90 other errors. They came from the run itself: its allocation overload (eight lanes at one bank for sixteen cycles) leaves up to 96 messages in the slice, allocations of free entries raise no events, so the drain that followed ended while the bank still held them, and the releases that came next filled the overflow behind them until a group was dropped, as the specification says it must be. The run now waits 140 cycles for the intake to empty before the releases (e07c2be), and then loses nothing.

With that wait, a bench of e07c2be built by Verilator at -O0 outside signoff passes all 16 runs that the three levels' designs name, with the figures ``halfflit_rate`` 1.0000, ``lost_messages`` 0 (workload and burst), ``trigger_latency_cycles`` 16 and ``broadcast_skew_cycles`` 0. signoff's own function lanes on this RTL, with coverage and mutants, had not finished when this was written.

These 32 bursts do not show that no burst is ever lost. A cycle model of the intake's rule, outside the repository, with 40 seeds of 16 bursts 200 cycles apart, lost no message of a burst spread over the banks at any bank count, and none at one bank at 8 banks, but lost 5 and 4 messages at one bank at 6 banks (with a pass and without) and 2 and 3 at 7 banks. Banks 0 and 1 take twice the share of uniform traffic at 6 and 7 banks, so a backlog there drains at half a message a cycle.

Ingest output ECO
-----------------

The ECO's setup step swaps cells to a faster Vt, and every cell on the path to ``crd_dn_ret[15]`` was already LVT, so the ECO left that output 6.1 ps short. A step now follows it that tries each buffer or inverter driving such an output path alone one drive strength up, and keeps the larger cell only where the output's setup improves, hold keeps its 3 ps margin and no other path falls below the design's worst slack (``flow/scripts/eco_hold.tcl``). On the rebuilt base it sized four port buffers:

::

    ECO: output1164 to BUFx3_ASAP7_75t_L, setup -5.41 to 2.82 ps at crd_dn_ret[15]
    ECO: output1158 to BUFx3_ASAP7_75t_L, setup -4.03 to 4.26 ps at crd_dn_ret[0]
    worst slack max 2.82
    worst slack min 3.06

With 167 new or resized cells, the route ended with no markers after seven passes (4,987, 417, 185, 3, 2, 2 and 0). ``signoff run signoff/tcc_ingest.toml -j 4 --record`` on the new ECO database, from a clean checkout of 4ee2565 with this change, read setup +2.4 ps at SS and hold +2.2 ps at FF in the functional mode, with slew, capacitance and fanout within their limits. Its slack group failed only because the pending row for the output was still listed, and that row is now removed. The supply feed points were written again for ingest's new outline (``make ir-sources`` for ingest alone, 602 points a rail).

Intake overflow after review
----------------------------

A review of the intake's overflow, given only the requirements, the plan and the interface specification, found that an overflow of eight groups, one served a cycle, never drains when every cycle brings the slice a group (design review rows 23 to 29). The slice's detailed route of that RTL was stopped. The overflow is now 64 message places that give up to eight of the oldest messages a cycle to the free slots. The bench's new runs fail on the old overflow and pass on the new one (built at -O0 outside signoff):

.. list-table::
   :header-rows: 1

   * - Run
     - Eight groups
     - 64 messages
   * - ``steady_bursts``
     - fail: trigger latency 18 to 23 cycles, 34 messages lost from the fourth burst
     - pass: latency 16, nothing lost
   * - ``empty_cycles``
     - fail: a group of 5 dropped after the empty cycles
     - pass
   * - ``hwm_wide``
     - fail: mark 63 for 85
     - pass
   * - ``lost_clear``
     - fail: mark 63 for 83 to 92
     - pass
   * - ``bank0_bursts``, 100 bursts
     - pass
     - pass

The intake capacity model (``make -C model capacity``) gives the same picture over 99 longer cases (models page). Synthesis at 6 banks gives 57,235 cells (55,418 before), and the slice outline grows from 88.632 x 208.320 um to 90.504 x 212.928 um. The first placement (11 threads) reads:

::

    WC setup: WNS -115.5 ps, TNS -270760.5 ps
    Cells: 55092 standard cells (8310 flops), 2543 taps, 6 macros
    Design area 10088 um^2 54% utilization.
    -115.5 ps  depth 18  lane_late[7]$_DFF_P_/QN -> u_intake/g_row[0].g_place[0].msg[42]$_DFF_P_/D

Of 3,361 failing endpoints, 2,816 are message bits of the overflow places. The path runs from the lane flags of the slice input register through each lane's rank in capture order, its column from the write pointer and the column's 8-to-1 multiplexer, whose output drives eight rows. The worst path of the eight-group overflow was as deep (-118.7 ps) but failed at far fewer endpoints (TNS -16.6 ns).

The write path was then rebuilt (fa4faaf). Each lane marks the lanes ahead of it in capture order straight from the registered flags and counts them as a one-hot code, which turns the registered one-hot write column. Each column steps its own one-hot write row, the join is one AND-OR of two codes, and the free list's issue ranks are flat one-hot counts. A side-by-side run of the old and new intake files with random traffic, sweep claims and resets matched on every port for 400,000 cycles at 6, 7 and 8 banks, and the bench and the bank-count test pass again. The slice's second placement (11 threads):

::

    WC setup: WNS -23.1 ps, TNS -279.2 ps
    Cells: 53497 standard cells (8308 flops), 2536 taps, 6 macros
    -23.1 ps  depth 16  g_bank[0].u_bank/sweep_claim$_SDFF_PN0_/QN -> u_intake/free_slot[140]$_SDFFE_PN0P_/D

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS
     - TNS
     - Failing endpoints
     - Cells at synthesis
   * - Eight-group overflow (b0cd113)
     - -118.7 ps
     - -16.6 ns
     - not recorded
     - 55,418
   * - Packed overflow, first (42f3f63)
     - -115.5 ps
     - -270.8 ns
     - 3,361
     - 57,235
   * - Packed overflow, one-hot ranks (fa4faaf)
     - -23.1 ps
     - -0.28 ns
     - 53
     - 56,579

The overflow places now pass by 10.9 ps. Of the 53 failing endpoints, 36 lie on the path from a bank's sweep claim into the free list and 17 in the bank's write and event registers. The clock tree's repair (11 threads) then left setup at -35.5 ps (TNS -1.12 ns) and hold at -18.0 ps with 183 hold buffers (RSZ-0064), against -43.6 ps (TNS -2.05 ns) and -6.9 ps for the eight-group overflow. Global routing had no overflow (M3 at 60% of its resources). Its repair ended at setup -2.3 ps and hold -25.1 ps (TNS -3.0 ns, RSZ-0064), worst at the input port register ``lane_body[256]``, and the flow read clock slack -2.0 ps at the end of the stage. The detailed route was not started in this round.

On the next machine every level was built again from synthesis with the same commits and thread counts. The slice's clock tree and global route gave the same figures (-35.52 ps and -18.01 ps after the tree, hold -25.1 ps at ``lane_body[256]`` after global routing), and ingest's ECO gave the same estimate (+2.82 ps setup, +3.06 ps hold). The slice's detailed route on 11 threads reached 37,255 markers after pass 0 and 11,786 after pass 1. The kernel then stopped it for lack of memory, 1 h 33 min into the route (router at 26.2 GB), while ingest's ECO route (11 GB), top placements and bench builds ran beside it. It was not started again in that round, because it would not have ended before the round's landing.

A signoff run of the rebuilt ingest ECO database with every layout, logic, decks and timing group (``--only`` without the function lanes) passed placement, size, structure, grid, design, equivalence, crossings, parasitics, electrical, slack (30 of 30), corners, LVS, routing, RTL match, DRC, exceptions, clocks, constrained and sdc.

Not run
-------

- Static timing of the new RTL outside the flow, and every sign-off of the new layouts, except where a section above gives one.
- The slice's route on the packed overflow (stopped once for memory), the top's route and the top's ECO stage.
