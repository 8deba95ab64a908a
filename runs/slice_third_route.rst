Slice: third routed slice
=========================

The third routed slice is the first with the slice's present flow: a leaf buffer for each RAM and useful skew at the bank event gates in the tree hook (40fff80, 660bd8a), core M5 straps every 2.7 um of each supply (b9cc052), useful skew at input port registers, and global routing that holds back more of M2 to M4 (ec6abb9). It ran ``make tcc_slice-final`` from synthesis in a build folder of its own on 11 threads, from 01:13 to 05:01 (3 h 48 min), beside other runs on the remaining cores, and is now the slice's database in the build.

Why the detailed route took so long
-----------------------------------

The second routed slice (runs/slice_second_route.rst) spent 4 h 27 min in detailed routing on 11 threads. Its first pass left 31,132 markers, and from the fifth pass on the router worked on a few tiles at a time, on one or two threads (a pass of 12 to 15 minutes used 20 to 45 minutes of processor time). The markers of its fifth and tenth passes lay almost all at x = 30 to 40 um, y = 70 to 90 um, on M2 to M5 (512 of 598 after the fifth pass).

That spot holds the intake queue's slot read multiplexers. Its 10 x 24 um window held 781 cells, 712 of them in ``u_intake``: 366 OAI22x1 and 104 OR4x1, whose 1,464 inputs come from the 32 slots' message registers and the buffers that repair put on them, 20.5 um away on average. Cell density there was only 32% to 57% of each 5 um bin, against 60% to 70% over the banks' logic, and pin density was average, so the spot is crowded by wires, not by cells. The placer could not spread it further: the slice's free area holds its cells at 62% (the placer's 839 um2 of fillers were all it had to give), and its routability mode stopped at a weighted congestion of 1.04 after inflating 0.2% of the cell area. Global routing found room with M2 and M3 57% and 59% used and M6 14%, so it had put the short legs on the lowest layers, where the detailed router then had no room.

Holding back M2 0.45, M3 0.40, M4 0.25, M5 0 and M6 0 (from 0.35, 0.30, 0.20, 0 and 0.10) moves the longer legs up. On the second slice's tree database the global route then carried 147,016 gcell tracks of demand on M2 (170,161 before), 228,668 on M3 (266,433) and 76,090 on M6 (48,109), with no overflow after three extra passes. Holding back 5% more of each of M2 to M4, or 0.60, 0.55 and 0.40 over the multiplexers alone, overflowed. The padding of the multiplexer cells, and lane pins on the slice's south edge, were not tried.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second routed slice
     - Third routed slice
   * - Global route, M2 / M3 / M6 demand
     - 170,161 / 266,433 / 48,109
     - 150,220 / 231,192 / 85,602 (58.6% / 63.6% / 22.6%)
   * - Detailed route, markers after passes 0, 1, 2, 3
     - 31,132, 11,077, 10,608, 1,890
     - 36,464, 12,540, 12,114, 1,696
   * - Detailed route, markers after passes 4 to 9
     - 867, 598, 415, 336, 194, 144
     - 454, 215, 121, 80, 53, 38
   * - Passes to 0 markers
     - 16
     - 12
   * - Detailed route time, 11 threads
     - 4 h 27 min
     - 3 h 20 min
   * - Slice from synthesis to GDS
     - not recorded end to end
     - 3 h 48 min

The passes after the third took 7 to 14 minutes each, against 12 to 25, and the last markers stood at x = 20 to 39 um, y = 71 to 90 um, the same multiplexers.

Timing through the flow
-----------------------

The tree hook added 6 RAM clock buffers, 55 buffers of useful skew ahead of bank event gates and 2 ahead of input port registers. Repair after the tree ended at setup -42.8 ps (TNS -1.47 ns) and hold -16.6 ps. Repair after global routing ended at setup -5.9 ps on one endpoint (a bank event gate's enable) and hold -33.2 ps at ``lane_body[12]`` (RSZ-0064, unable to repair within the margin). Sign-off's figures follow.

Sign-off
--------

``signoff run signoff/tcc_slice.toml --only slack,electrical,clocks,ir -j 4`` on the third routed slice (the full ``--record`` run was still going when this record was written):

.. code-block:: text

   fail setup/func/SS: -0.075218 ns (at least 0), u_intake/head[178]$_SDFFE_PN0P_/QN to g_bank[5].u_bank/u_msg[29]$_DFF_P_/D; 185 of 12056 endpoints miss, by 1.46 ns in all
   fail hold/func/FF: -0.022068 ns (at least 0), lane_data[1] to lane_body[12]$_DFF_P_/D; 48 of 12056 endpoints miss, by 0.2519 ns in all
   fail slew/func/SS: 9 pins over; worst g_bank[3].u_bank/u_msg[22]$_DFF_P_/D 0.3304 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
   fail slew/func/TT: 90.1 ps (at most 60), u_intake/g_slot[13].msg[23]$_DFF_P_/CLK; 45 of 5560 pins over
   VDD  Percentage drop  : 0.40 %
   VSS  Percentage drop  : 0.36 %

.. list-table::
   :header-rows: 1

   * - Figure
     - Second routed slice
     - Third routed slice
   * - Setup at SS
     - -47.3 ps, 205 endpoints, lane_data[170] to lane_bank[14]
     - -75.2 ps, 185 endpoints, intake head to a bank's message register
   * - Hold at FF
     - -5.1 ps, 20 endpoints
     - -22.1 ps, 48 endpoints, lane_data[1] to lane_body[12]
   * - Data slew over 320 ps
     - 11 pins, 0.336 ns
     - 9 pins, 0.330 ns
   * - Clock slew at TT
     - 83.1 ps, 57 pins
     - 90.1 ps, 45 pins, intake slot clocks
   * - Static drop, VDD / VSS
     - 0.532% / 0.675%
     - 0.40% / 0.36% (passes)
   * - Ports without a buffer
     - 0
     - 1 (scan_in[0])

The drop now passes, with the core M5 straps every 2.7 um. The port paths into the lane registers are off the list of worst setup paths, but the useful skew that took them there costs hold: the registers that the hook clocks later need delay on their input paths, and repair after global routing could not add it without breaking setup (RSZ-0064). The worst setup path now runs through the slot read multiplexers, whose wires now climb to M4 to M6 more often. Neither path was read one by one beyond the sign-off lines above.
