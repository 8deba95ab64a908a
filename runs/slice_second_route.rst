Slice: second route, with the new pins, bank grid and slew margin
=================================================================

This run took the slice from synthesis towards GDS on a new machine with the RTL of 1ce5850 and the flow of bdf4163 and 955b369, on 11 threads beside ingest's 4, through ``make tcc_slice-final``. Against runs/slice_first_signoff.rst it changed three things:

- the M6 lane pins skip two tracks either side of every M6 strap pair (pins from y = 3.08 to 24.46 um, the nearest 0.135 um from a strap on the floorplan, where the first floorplan had one 0.033 um from one),
- M5 straps every 1.08 um per rail over each bank (eight pairs across a bank, where the core pitch gave one or two), and
- repair of data slews to 80% of the 320 ps limit (``SLEW_MARGIN = 20``).

Global routing
--------------

With the layer shares of the first run (M5 held back 10%), the first global route met its capacity after 6 extra passes, but the incremental route after repair stopped:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Its report held 15 gcells one track over, all vertical, at the lane pins in the south-east corner (x = 76 to 81 um, y = 0 to 12 um), with M3 61% and M5 38% used. Repair at global route had inserted 88 slew buffers, 60 setup buffers and 12 hold buffers before that route; where they stood was not read. M5 now keeps all its tracks for the global router (955b369). The rerun routed without extra passes and repair left no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              299204        170161           56.87%             0 /  0 /  0
   M3              454672        266433           58.60%             0 /  0 /  0
   M4              380053        161886           42.60%             0 /  0 /  0
   M5              509795        174700           34.27%             0 /  0 /  0
   M6              332031         48109           14.49%             0 /  0 /  0

Repair at global route ended at setup -39.4 ps (TNS -1.16 ns), worst on the enable of a bank's event clock gate, and left hold -8.3 ps against its 10 ps margin at ``lane_bank[5]``. The worst setup path runs from bank 3's RAM read data to ``g_bank[3].u_bank/g_event[1].u_gate.u_icg/ENA``: the RAM's read clock arrives at 417 ps and the gate's clock at 198 ps, since the tree builder hangs the gates on a macro tree of their own. That led to the ECO's gate step (82994c4), which on this database with estimated wires put 7 buffers ahead of 6 gates and took WNS from -29.2 to -16.2 ps and TNS from -205.7 to -107.5 ps.

Detailed routing
----------------

.. list-table:: Violations after each pass
   :header-rows: 1

   * - Pass
     - This run, 11 threads
     - First run, 8 threads
   * - 1
     - 31,132 (about 19 minutes)
     - 30,246 (23 minutes)
   * - 2
     - 11,077
     - 9,449
   * - 3
     - 10,608
     - 8,947
   * - 4
     - 1,890
     - 986
   * - 5
     - 867
     - 226
   * - 6 to 10
     - 598, 415, 336, 194, 144
     - 56, 20, 15, 14, 14
   * - later
     - 82, 47, 13, 12, 9, 9 and 0 after the fifteenth pass: 4 h 30 min on 11 threads (5.6 cores busy on average), 22 GB at the peak
     - 3, 1, 1 and 0

After the fifth pass the 598 markers lay almost all at x = 30 to 40 um, y = 70 to 90 um, in the intake queue, on M2 to M5 (201 end-of-line keep-out, 188 spacing, 112 shorts), where the first run's last markers also were. The passes there took about 15 to 20 minutes each.

Sign-off
--------

``signoff run signoff/tcc_slice.toml -j 4 --record`` was started on the final database. Its timing, electrical, clock and routing groups reported first, then power, gate simulation, DRC and the drop; bench, mutants, coverage and the record had not reported when this was written, so the run has no verdict here and its rows are not in runs/signoff.csv.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 941 s
           fail slew/func/SS: 11 pins over; worst g_bank[5].u_bank/u_msg[29]$_DFF_P_/D 0.3361 ns (at most 0.32)
   OPEN  slack        31 of 36 items passed, 941 s
           fail setup/func/SS: -0.047279 ns (at least 0), lane_data[170] to lane_bank[14]$_DFF_P_/D; 205 of 12056 endpoints miss, by 2.12 ns in all
           fail hold/func/TT: -0.001001 ns (at least 0), lane_data[120] to lane_mine[3]$_DFF_P_/D; 1 of 12056 endpoints miss
           fail hold/func/FF: -0.005103 ns (at least 0), lane_data[120] to lane_mine[3]$_DFF_P_/D; 20 of 12056 endpoints miss, by 0.04266 ns in all
   OPEN  clocks       8 of 10 items passed, 1237 s
           fail slew/func/TT: 83.148 ps (at most 60), g_bank[1].u_bank/detect[0]$_SDFF_PN0_/CLK; 57 of 5560 pins over
   PASS  routing      6 of 6 items passed, 1585 s

Against the first routed slice, the slew margin took the data slews from 245 pins over the limit (worst 394 ps) to 11 (336 ps), and hold at FF from -10.6 ps at 92 endpoints to -5.1 ps at 20. Setup is worse, -47.3 ps against -33.4 ps, now on the lane inputs into ``lane_bank`` rather than in the intake queue. Placement, grid, LVS, structure, design, crossings, equivalence, macros, parasitics, corners and the constraint checks passed. Later it reported the drop:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 3786 s
           fail drop/VDD: 0.56543 % (at most 0.5), 3.96 mV at hold18325 (81.243, 9.99)
           fail drop/VSS: 0.72329 % (at most 0.5), 5.06 mV at clkload73 (80.568, 9.72)

With eight M5 strap pairs over each bank the worst drop left the banks (1.19% and 1.26% at bank 3's RAM in the first slice) for the south-east corner by the lane pins, where the cells crowd the east edge. Power, gate simulation and DRC passed.
