Runs
====

Every flow run that decided something is listed here, in the order in which it was made. Slack is taken at SS and hold at FF, with placement parasitics and ideal clocks up to placement, propagated clocks from the clock tree on, global-route parasitics at global route and extracted ones in the final rows. Utilization is standard cells, taps and macros over the core as OpenROAD reports it (the top counts its partitions as macros). Overflow is the share of global-routing tiles that the placer's routability estimate found overflowed at its last pass, and from global routing on the global router's count of overflowing gcell edges. Every figure rests on typical-only SRAM views and, at the top, on timing models of placed partitions, so all of them are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Util.
     - Cells
     - RTL
   * - Slice, 8 banks
     - placement
     - -734.0
     - -1,465
     - not recorded
     - not recorded
     - not routed
     - not recorded
     - 56%
     - 51,262
     - before 5849c5f
   * - Ingest
     - placement
     - -229.1
     - -74.3
     - -11.0
     - 0.87%
     - not routed
     - 4,017
     - 54%
     - 26,528
     - before 5849c5f
   * - Slice, 6 banks, square
     - placement
     - -295.5
     - -418.9
     - -7.8
     - not recorded
     - not routed
     - 8,904
     - 54.84%
     - 58,205
     - before 5849c5f
   * - Top, square slices (:doc:`top_first_placement`)
     - placement
     - -253.9
     - -98.1
     - -6.6
     - 39.96%
     - not routed
     - 81,928 (die 514.9 x 321.8 um)
     - 49%
     - 35,268
     - before 5849c5f
   * - CI, slice through global placement
     - global placement
     - not reported
     - not reported
     - not reported
     - not reported
     - not routed
     - not reported
     - 55.15%
     - not reported
     - bf1fb9c
   * - Slice, 6 banks, tall (:doc:`slice_tall_outline`)
     - placement
     - -368.7
     - -185.6
     - -9.2
     - 1.49%
     - not routed
     - 8,749
     - 53.66%
     - 51,436
     - bf1fb9c with uncommitted timing fixes
   * - Ingest, growth 5.2% (:doc:`ingest_growth`)
     - placement
     - -75.3
     - -0.08
     - -10.7
     - 0.27%
     - not routed
     - 3,914
     - 50.39%
     - 24,092
     - c063be8 with uncommitted ingest fixes (landed in 24c1d5d)
   * - Ingest, growth 2.2% (:doc:`ingest_growth`)
     - placement
     - -48.5
     - -0.05
     - -10.7
     - 0.28%
     - not routed
     - 3,913
     - 51.63%
     - 24,092
     - 24c1d5d
   * - Top, tall slices (:doc:`top_tall_slices`)
     - placement
     - -17.5
     - -0.03
     - -6.8
     - 56.91%
     - not routed
     - 82,588 (die 434.6 x 271.6 um)
     - 70%
     - 32,151
     - 24c1d5d with uncommitted top changes
   * - Slice, intake stage (:doc:`slice_intake_stages`)
     - placement
     - -167.9
     - -27.04
     - -10.6
     - 0.71%
     - not routed
     - 7,944
     - 53%
     - 44,754
     - 659b18b
   * - Ingest, chains end at their pins (:doc:`scan_chain_ends`)
     - placement
     - -3.6
     - -0.004
     - -10.6
     - 0.28%
     - not routed
     - 3,913
     - 52%
     - 24,092
     - d75478f
   * - Top, intake-stage slice views
     - placement
     - +5.1
     - 0.0
     - -6.8
     - 56.41%
     - not routed
     - 77,322 (die 422.064 x 263.790 um)
     - 69%
     - 21,940 own
     - a497743, slice views of 659b18b
   * - Slice, rank stage and free list (:doc:`slice_intake_stages`)
     - placement
     - -33.2
     - -0.67
     - -10.2
     - not recorded
     - not routed
     - 8,291
     - 52%
     - 46,220
     - e7bc167
   * - Slice, outline for repair (:doc:`slice_intake_stages`)
     - placement
     - -14.2
     - -0.18
     - -9.4
     - 0.79%
     - not routed
     - 8,295
     - 54%
     - 46,293
     - 6c702b2
   * - Top, final slice views (:doc:`top_six_bank_views`)
     - placement
     - -17.4
     - -0.03
     - -7.0
     - 56.58%
     - not routed
     - 78,671 (die 425.520 x 265.950 um)
     - 70%
     - 21,929 own
     - a92a7b3 top RTL, slice views of 6c702b2
   * - Slice at 6, 7 and 8 banks (:doc:`bank_sizing`)
     - synthesis
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - not placed
     - not placed
     - 49,663 / 54,383 / 58,711
     - 6c702b2
   * - Ingest, gated capture (:doc:`first_clock_trees`)
     - clock tree
     - -87.5
     - -4.75
     - -3.2
     - not routed
     - not routed
     - not recorded
     - not recorded
     - 30,021
     - d75478f
   * - Ingest, free capture (:doc:`first_clock_trees`)
     - clock tree
     - -15.7
     - -0.55
     - -0.5
     - not routed
     - not routed
     - not recorded
     - 58.5%
     - 30,006
     - ba57445
   * - Ingest, free capture
     - global route
     - 0.0
     - 0.0
     - -0.6
     - 0
     - not routed
     - not recorded
     - not recorded
     - 29,876
     - ba57445
   * - Ingest, free capture (:doc:`ingest_first_signoff`)
     - final, extracted
     - +0.5 (sign-off)
     - 0.0
     - -2.1 (sign-off, FF)
     - 0
     - 0 (router), sign-off drc passed
     - 4,401.5 cells in 7,577.5 core
     - 58.4%
     - 29,876
     - ba57445
   * - Slice, SRAMs on a gate leaf (:doc:`first_clock_trees`)
     - clock tree
     - -35.6
     - -1.48
     - -113.3
     - not routed
     - not routed
     - not recorded
     - not recorded
     - not recorded
     - 6c702b2
   * - Slice, SRAMs on register leaves (:doc:`first_clock_trees`)
     - clock tree
     - -33.4
     - -1.13
     - -3.2
     - not routed
     - not routed
     - not recorded
     - 56.7%
     - not recorded
     - 6c702b2
   * - Slice, 25% held back on each layer (:doc:`first_clock_trees`)
     - global route, failed
     - not repaired
     - not repaired
     - not repaired
     - 18 gcell edges
     - not routed
     - not recorded
     - not recorded
     - not recorded
     - 6c702b2
   * - Slice, 15% held back
     - global route
     - -7.0
     - -1.0
     - -6.4 (with the 10 ps margin)
     - 0
     - detailed route running
     - not recorded
     - not recorded
     - not recorded
     - 6c702b2
   * - Top, channels open (:doc:`top_first_clock_tree`)
     - global route, trial, stopped
     - -64
     - -0.67
     - -199
     - 7,885 gcell edges after 10 passes
     - not routed
     - not recorded
     - not recorded
     - not recorded
     - a92a7b3 top RTL, slice views of 4_cts
   * - Top, soft channel blockages (:doc:`top_first_clock_tree`)
     - clock tree, failed (RSZ-0060)
     - -495.8 before repair
     - not recorded
     - -619.0 before repair
     - 778 gcell edges after 20 passes, stopped (trial without hold repair); placer 56.20%
     - not routed
     - not recorded
     - not recorded
     - not recorded
     - 2b5a4a4 top RTL with uncommitted test edits, slice views of 4_cts
   * - Top, partition clock branches (:doc:`top_clock_branches`)
     - clock tree, trial
     - -10.0
     - -0.016
     - -1.3
     - not run
     - not routed
     - not recorded
     - not recorded
     - not recorded
     - 2b5a4a4 top RTL, placement of the previous row, slice views of 4_cts
   * - Top, spine blockages (:doc:`top_spine_mouth`)
     - global route, trial
     - -12.5 after the tree
     - not recorded
     - +9.8 after the tree (3,971 hold buffers)
     - 0 gcell edges after 21 of 30 passes
     - not routed
     - not recorded
     - not recorded
     - not recorded
     - 2b5a4a4 top RTL, slice views of 4_cts
   * - Top, clock pins east of ingest, trunk spacing only (:doc:`top_trial_route`)
     - detailed route, trial, stopped in its second pass
     - +0.3 at global route
     - 0.000
     - -22.1 at global route
     - 0 gcell edges after 22 of 30 passes
     - 12,079 after the first pass
     - not recorded
     - not recorded
     - not recorded
     - 2f1c2b5 top RTL, slice views of 4_cts, ingest views before its ECO
   * - Slice, per-layer routing shares, first sign-off (:doc:`slice_first_signoff`)
     - final, extracted
     - -33.4 (sign-off)
     - -0.73
     - -10.6 (sign-off, FF)
     - 0
     - 0 (router), sign-off drc passed
     - 7,021.1 cells in 15,370 core
     - not recorded
     - 49,657 synthesized
     - 1ce5850
   * - Top, first routed run on final views (:doc:`top_first_routed`)
     - final, extracted; GDS by the GDS step alone
     - -79.3 (sign-off)
     - -0.89
     - -30.1 (sign-off, FF)
     - 0
     - 14 (router); sign-off routing 14 markers
     - not recorded
     - not recorded
     - not recorded
     - 1ce5850
   * - Top, trial D: M7 partition straps, leaf clusters, clock-gate delay (:doc:`top_trial_clock_gates`)
     - global route
     - -57.8
     - -0.22
     - +9.9 (inside its 10 ps margin)
     - 0
     - not routed
     - not recorded
     - not recorded
     - not recorded
     - 1ce5850 RTL, a02c406 flow, slice views of 4_cts, ingest views before its ECO
   * - Slice, new lane pins, bank grid, slew margin (:doc:`slice_second_route`)
     - detailed route; final report and GDS
     - -39.4 (global route)
     - -1.16 (global route)
     - -8.3 (global route, inside its 10 ps margin)
     - 0
     - 0 (router)
     - not recorded
     - not recorded
     - not recorded
     - 1ce5850 RTL, 955b369 flow
   * - Top, second routed run, slice's second route as views (:doc:`top_second_route`)
     - final, extracted
     - -28.7 (sign-off)
     - -0.10
     - -213.3 (sign-off, FF)
     - 0
     - 3 (router); sign-off routing 3 markers, drc 2 M6.S.1
     - 4,343.9 cells (sign-off)
     - not recorded
     - 21,666 synthesized
     - 1ce5850 RTL, db54529 flow
   * - Slice, first timing ECO on the routed slice (:doc:`slice_eco_trial`)
     - ECO, extracted; not adopted
     - -99.6 (sign-off)
     - -4.13
     - -78.4 (sign-off, FF)
     - ended with overflow after 10 passes (allowed)
     - 0 (router)
     - not recorded
     - not recorded
     - 570 new or resized
     - 1ce5850 RTL, 6fa81e6 flow
   * - Top, third routed run, 1 um grid halo at the partitions (:doc:`top_third_route`)
     - final, extracted
     - -92.6 (sign-off)
     - -0.62
     - -318.7 (sign-off, FF; -327.3 at SS)
     - 0
     - 0 (router); sign-off routing and drc passed
     - 4,360.5 cells (sign-off)
     - not recorded
     - not recorded
     - 1ce5850 RTL, 5554120 flow
   * - Top, fourth routed run, M7 straps 0.544 um every 2.7 um (:doc:`top_fourth_route`)
     - final, extracted
     - -32.8 (sign-off)
     - -0.12
     - -279.8 (sign-off, FF; -283.6 at SS)
     - 0
     - 0 (router, 23 passes)
     - not recorded
     - not recorded
     - not recorded
     - 1ce5850 RTL, ebe031f flow
   * - Top, channels closed for the tree, trial from the fourth run's placement (:doc:`top_fourth_route`)
     - global route, trial
     - +0.5 (after repair; -84.7 before it)
     - 0.0
     - +10.0 (after repair, 529 hold buffers)
     - 0
     - not routed
     - not recorded
     - not recorded
     - not recorded
     - 1ce5850 RTL, 41b9a14 flow
   * - Top, fifth routed run, tree out of the channels (:doc:`top_fifth_route`); two registers left without a clock, not a hand-off
     - final, extracted
     - -25.6 (sign-off, timing only)
     - -0.07
     - -10.7 (sign-off, FF, func; -141.3 at SS in shift mode)
     - 0
     - 0 (router)
     - not recorded
     - not recorded
     - not recorded
     - 1ce5850 RTL, 41b9a14 flow
   * - Top, sixth routed run, denser top grid, scan ports' hold timed (:doc:`top_sixth_route`)
     - global route
     - +0.1 (after repair)
     - 0.0
     - -25.9 (after repair, one endpoint)
     - 0
     - not routed
     - not recorded
     - not recorded
     - not recorded
     - 1ce5850 RTL, 94fa62d flow
   * - Top, sixth routed run (:doc:`top_sixth_route`); full sign-off, SIGNOFF FAIL
     - final, extracted
     - -27.3 (sign-off)
     - -0.09
     - -6.4 (sign-off, FF, both modes)
     - 0
     - 0 (router and sign-off DRC)
     - 79,442
     - 70%
     - not recorded
     - 1ce5850 RTL, 94fa62d flow
   * - Top, trial of a third M8 pair and 4 um M9 straps (:doc:`top_grid_trial`), flow variant try7
     - detailed route
     - +0.1 (global route, after repair)
     - 0.0
     - +10.0 (global route, after repair, 442 hold buffers)
     - 0
     - 322 (router, all on M5 under ingest)
     - not recorded
     - not recorded
     - not recorded
     - 1ce5850 RTL, 94fa62d flow with a scratch grid script
   * - Slice, third routed run: port register skew, M2 to M4 held back, core M5 straps (:doc:`slice_third_route`)
     - detailed route; final report and GDS; sign-off of timing, slew, clocks and drop
     - -75.2 (sign-off, extracted)
     - -1.46 (sign-off, extracted)
     - -22.1 (sign-off, FF)
     - 0
     - 0 (router, 12 passes, 3 h 20 min on 11 threads)
     - not recorded
     - not recorded
     - 116,630 instances with fillers
     - 1ce5850 RTL, ec6abb9 flow
   * - Ingest, hold ECO with an 8 ps margin (:doc:`ingest_hold_margin`), flow variant eco2
     - ECO on the routed database; sign-off of timing
     - -0.7 (sign-off)
     - -0.0008 (sign-off)
     - met (sign-off)
     - not recorded
     - 0 (router)
     - not recorded
     - not recorded
     - 80 hold buffers added
     - 1ce5850 RTL, 4f2e173 flow with the ECO margins as settings
   * - Top, trial of port buffers under ingest (:doc:`top_port_buffers_trial`), second slice's views
     - detailed route, stopped
     - -24.7 (global route, after repair)
     - not recorded
     - within its 10 ps margin (global route)
     - 0
     - 56 (router, after 30 passes)
     - not recorded
     - not recorded
     - 2,145 input and 194 output port buffers
     - 1ce5850 RTL, 154150b flow
   * - Top, ninth routed run: a buffer on every port, 4 um M9 straps, views held to 100 ps (:doc:`top_ninth_route`), third slice's views
     - final, extracted; full sign-off, SIGNOFF FAIL
     - -29.9 (sign-off)
     - -0.155 (sign-off)
     - -17.2 (sign-off, FF, both modes)
     - 0
     - 0 (router, 1 h 9 min on 8 threads after a restart from global route)
     - not recorded
     - not recorded
     - not recorded
     - 1ce5850 RTL, c8c4eb9 flow
   * - Slice, fourth run, first attempt: input port registers pulled beside their pins (:doc:`slice_fourth_route`)
     - global route, failed
     - -74.2 (after the tree's repair)
     - -2.57 (after the tree's repair)
     - -26.1 (after the tree's repair)
     - 182 gcell edges, all at the lane pins
     - not routed
     - not recorded
     - not recorded
     - not recorded
     - c161be0 RTL, 85af17e flow with a scratch placement hook
   * - Slice, fourth run: sweep fix, useful skew at gates with late data, port reference on the estimated tree (:doc:`slice_fourth_route`)
     - detailed route, running at the time of writing
     - -9.5 (global route, after repair, 2 endpoints)
     - -0.014 (global route, after repair)
     - -14.1 (global route, after repair, RSZ-0064)
     - 0
     - 8 after the fourteenth pass (router, still running)
     - not recorded
     - not recorded
     - 51,351 instances at global route
     - c161be0 RTL, 85af17e flow
   * - Ingest, rebuilt from synthesis after the build folder was lost, with its hold ECO
     - ECO on the routed database; full sign-off running at the time of writing
     - -4.3 (sign-off, 21 endpoints on capture inputs)
     - -0.036 (sign-off)
     - met (sign-off)
     - 0
     - 0 (router)
     - not recorded
     - not recorded
     - not recorded
     - c161be0 RTL, e5d9501 flow
   * - Slice, fourth run rebuilt from synthesis after the build folder was lost (:doc:`slice_fourth_route`)
     - detailed route, running at the time of writing
     - -31.4 (after the tree's repair)
     - -0.55 (after the tree's repair)
     - -14.1 (global route, after repair, RSZ-0064)
     - 0
     - 27,876, 10,828, 10,708, 1,619, 801, 448, 292, 248, 187, 106 after passes 0 to 9, the fourth run's figures exactly; 6 after pass 16 (router, 11 threads), when the session ended; run again from the same global route, 6 after each of passes 15 to 18, still running
     - not recorded
     - not recorded
     - not recorded
     - c161be0 RTL, e5d9501 flow
   * - Top, tenth run, first attempt: the whole clk tree as one branch (:doc:`top_tenth_route`), views of the placed partitions
     - clock tree; stopped in global routing
     - -9.7 (after the tree's repair)
     - not recorded
     - +7.2 (after the tree's repair, 3,929 hold buffers)
     - not recorded
     - not routed
     - not recorded
     - not recorded
     - not recorded
     - 6aa482a RTL, e5d9501 flow before its subtree branches
   * - Top, tenth routed run: configuration stage, capture rail ties, subtree branches (:doc:`top_tenth_route`), views of the placed partitions
     - final, extracted; sign-off of timing, slew, placement, grid, routing
     - -59.4 (sign-off, placed views)
     - -0.754 (sign-off, placed views)
     - -45.8 (sign-off, FF, both modes)
     - 0
     - 0 (router, 1 h 17 min on 8 threads)
     - not recorded
     - not recorded
     - not recorded
     - 6aa482a RTL, e5d9501 flow
   * - Top, eleventh run: clock gates balanced before the branches (:doc:`top_tenth_route`), views of the placed partitions
     - final, extracted; sign-off of timing and slew
     - -31.1 (sign-off, placed views; +0.9 at global route)
     - -0.273 (sign-off, placed views)
     - -11.7 (sign-off, FF, both modes)
     - 0
     - 0 (router, 1 h 10 min on 8 threads, 13,359 after the first pass)
     - not recorded
     - not recorded
     - not recorded
     - 6aa482a RTL, f5d698a flow
   * - Ingest, rebuilt, ECO with a setup step of Vt swaps (:doc:`ingest_hold_eco`)
     - ECO on the routed database, signed off in part
     - +0.45 (sign-off)
     - 0 (sign-off)
     - +2.6 (sign-off, FF)
     - 0
     - 0 (router, 5 passes)
     - not recorded
     - not recorded
     - not recorded
     - 6aa482a RTL, 0a56c03 flow with the setup step
   * - Top, ECO trial on the eleventh run (:doc:`top_tenth_route`), views of the placed partitions
     - ECO; its detailed route broke on DRT-0206 at north-edge AXI4-Lite port nets in three attempts
     - +7.09 (estimate, new nets unrouted; -31.13 before)
     - 0 (same estimate)
     - +4.11 (same estimate; -11.72 before)
     - not recorded
     - 8,746, 610, 307 after passes 0 to 2, 18 at the end of pass 3 (router, 4 and 8 threads); 38 left in the third attempt
     - not recorded
     - not recorded
     - 318 new or resized cells
     - 6aa482a RTL, 0a56c03 flow
   * - Slice, trial of the spread slot gates on the old intake (:doc:`port_fault_rebuild`)
     - clock tree; global route stopped by GRT-0116 after repair; first detailed route pass stopped at 80%
     - -38.2 (after the tree's repair)
     - -0.49 (after the tree's repair)
     - -0.3 (after the tree's repair)
     - 0, then 11 gcells one track over after repair
     - 23,825 at 80% of pass 0 (router, 8 threads), stopped
     - not recorded
     - not recorded
     - not recorded
     - c161be0 RTL, 1d76018 flow
   * - Slice, new intake, first placement on the old outline figure (:doc:`port_fault_rebuild`)
     - detailed placement; stopped in the clock tree
     - -56.8
     - -6.69
     - 0.0 (ideal clocks)
     - not recorded
     - not routed
     - 9,615
     - 54.75%
     - 53,093
     - b0cd113 RTL, 1d76018 flow
   * - Slice, new intake, rebuilt (:doc:`port_fault_rebuild`)
     - placement; clock tree; global route; detailed route restarted once and stopped in its first pass, because a review of the intake's overflow found it losing messages (design review rows 23 and 24)
     - -118.7 (placement), -43.6 (after the tree's repair), -5.5 (after global route repair)
     - -16.6, -2.05, -1.08
     - -6.9 (after the tree), -10.6 (after global route repair, RSZ-0064)
     - 0, and 0 after repair
     - 33,470 after pass 0 (router, 11 threads); the restart was stopped at 60% of pass 0 (13,585)
     - 9,620
     - 54.01%
     - 53,137
     - b0cd113 RTL, 0143418 flow
   * - Ingest, mended acceptance, rebuilt (:doc:`port_fault_rebuild`)
     - placement; clock tree; global route; detailed route; final; ECO; sign-off of timing and slew
     - -31.7 (after the tree's hold repair), +0.08 (after global route repair), -21.1 (sign-off of the routed base, 27 endpoints), -5.41 (ECO estimate, new nets unrouted), -6.1 (sign-off of the ECO database, output crd_dn_ret[15]; registers pass)
     - -2.26, 0, not recorded, not recorded
     - +1.18 (after global route repair, RSZ-0064), -2.3 (sign-off of the routed base, FF, 2 endpoints), +3.06 (ECO estimate), +2.2 (sign-off of the ECO database)
     - 0
     - 13,058, 2,006, 1,440, 59, 4, 0 after passes 0 to 5 (router, 4 threads, 2 h 10 min); ECO route 4,852 down to 0 in seven passes
     - not recorded
     - 51.83%
     - not recorded
     - a2ffa79 RTL, 1d76018 flow
   * - Top, floorplan of the new outline (:doc:`port_fault_rebuild`)
     - floorplan and grid
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 126,158 die
     - not recorded
     - not recorded
     - b0cd113 RTL, 922b3e7 pins
   * - Top, placement of the mended RTL on the placed views (:doc:`top_event_region`)
     - placement
     - -245.8
     - -10.74
     - -24.7 (ideal clocks)
     - not recorded
     - not routed
     - not recorded
     - not recorded
     - 36,585
     - b0cd113 RTL, e8ead02 AXI reset, 922b3e7 pins
   * - Top, event region trials (:doc:`top_event_region`)
     - global placement; detailed placement in two
     - -126.8 to -657.2 (global placement), -258.5 and -291.3 (detailed placement)
     - -0.48 to -53.1, -1.83 and -16.9
     - not recorded
     - not recorded
     - not routed
     - not recorded
     - not recorded
     - not recorded
     - b0cd113 RTL, event_region.tcl of this change
   * - Ingest, ECO with the output buffer step (:doc:`port_fault_rebuild`)
     - ECO; final; sign-off
     - +2.82 (ECO estimate, new nets unrouted), +2.4 (sign-off)
     - 0
     - +3.06 (ECO estimate), +2.2 (sign-off, FF)
     - 0
     - 4,987, 417, 185, 3, 2, 2, 0 after passes 0 to 6 (router, 4 threads)
     - not recorded
     - not recorded
     - 167 new or resized cells
     - a2ffa79 RTL, 9f10af9 flow
   * - Slice, packed intake overflow, first placement (:doc:`port_fault_rebuild`)
     - placement
     - -115.5
     - -270.76
     - 0.0 (ideal clocks)
     - not recorded
     - not routed
     - 10,088
     - 54%
     - 55,092
     - 42f3f63 RTL, 0143418 flow
   * - Slice, packed intake overflow with one-hot ranks (:doc:`port_fault_rebuild`)
     - placement; clock tree; global route
     - -23.1 (placement), -35.5 (after the tree's repair), -2.3 (after global route repair)
     - -0.28, -1.12, -1.08
     - 0.0 (ideal clocks), -18.0 (after the tree's repair), -25.1 (after global route repair, RSZ-0064)
     - 0
     - not routed
     - 9,943
     - 54%
     - 53,497
     - fa4faaf RTL, 0143418 flow
   * - Top, placement with the ledger's registered detections, two-box region, packed-overflow slice's placed views (:doc:`top_event_region`)
     - placement
     - -1,571.5
     - -179
     - not recorded
     - not recorded
     - not routed
     - not recorded
     - not recorded
     - not recorded
     - 58eb43f
   * - Top, one-box region trials on the same floorplan (:doc:`top_event_region`), variants of 4 threads
     - placement; global placement stopped in one
     - -272.5 and -342.0
     - -25.4 and -25.1
     - -25.1 and -26.3 (ideal clocks)
     - not recorded
     - not routed
     - not recorded
     - not recorded
     - not recorded
     - 58eb43f RTL, trial hooks outside the tree
   * - Top, placement without the event region (:doc:`top_event_region`)
     - placement
     - -172.4
     - -7.26
     - -24.8 (ideal clocks)
     - not recorded
     - not routed
     - 92,383
     - 71%
     - 36,554
     - 58eb43f RTL, flow of this change
   * - Top without the event region, clock tree (:doc:`top_event_region`)
     - clock tree, failed (RSZ-0060); again with repair replaced by reports
     - -568.2 (after the tree, before repair), -159.3 (after setup repair)
     - -36.3 (after the tree)
     - -219.9 (after the tree), -122.3 after 7,578 hold buffers
     - not recorded
     - not routed
     - not recorded
     - not recorded
     - not recorded
     - 58eb43f RTL, 58bdf52 flow
   * - Top, trial of a region for the ledger's flags, head and held registers alone (:doc:`top_event_region`)
     - placement
     - -195.8
     - -22.9
     - -25.5 (ideal clocks)
     - not recorded
     - not routed
     - not recorded
     - not recorded
     - not recorded
     - 58eb43f RTL, trial hooks outside the tree
   * - Top, spare entry behind the ledger's head (:doc:`top_event_region`), 4 threads
     - placement; clock tree; global route
     - -108.5 (placement), -7.4 (after the tree's repair), -26.6 (after global route repair)
     - -1.14, -0.03, -0.085
     - -25.3 (ideal clocks), -142.1 (after the tree's repair), -78.1 (after global route repair, RSZ-0064)
     - 0
     - not routed
     - not recorded
     - not recorded
     - not recorded
     - e739b7f RTL, 58bdf52 flow
   * - Top, clock tree with 60 um clock-net repeaters, obstruction-aware (:doc:`top_register_tree`), 4 threads
     - clock tree
     - -26.4 (after the tree's repair)
     - not recorded
     - -165.0 (after the tree's repair, RSZ-0064)
     - not routed
     - not routed
     - not recorded
     - not recorded
     - not recorded
     - e739b7f RTL, flow of 3c8929e without ``-no_obstruction_aware``
   * - Top, clock tree not obstruction-aware (:doc:`top_register_tree`), 4 threads
     - clock tree; global route
     - +3.48 (after the tree's repair), +1.0 (after global route repair)
     - 0, 0
     - +5.52 (after the tree's repair, 6,372 hold buffers), -41.4 (after global route repair, TNS -0.49 ns, RSZ-0064)
     - 0
     - not routed
     - not recorded
     - not recorded
     - not recorded
     - e739b7f RTL, 3c8929e flow
   * - Top, detailed route of the database above (:doc:`top_register_tree`), 4 threads
     - detailed route, stopped by the kernel for memory in pass 1
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 14,942 after pass 0
     - not recorded
     - not recorded
     - not recorded
     - e739b7f RTL, 3c8929e flow
   * - Slice, detailed route of the present RTL (:doc:`slice_present_route`), 11 threads
     - detailed route; final report; sign-off groups but the function lanes, drop and power
     - -24.0 (extracted)
     - -0.58
     - -20.0 (extracted, 211 endpoints)
     - 0
     - 0 after 14 passes (37,255 after pass 0); sign-off DRC passes
     - not recorded
     - not recorded
     - not recorded
     - fa4faaf RTL, 2b4ea6d flow
   * - Slice, hold ECO on the routed slice (:doc:`slice_present_route`), 11 threads
     - ECO route; final report; sign-off slack, electrical and clocks
     - -24.1 (extracted)
     - -0.64
     - -18.0 (extracted, 210 endpoints)
     - 0
     - 0 after the ECO route
     - not recorded
     - not recorded
     - not recorded
     - fa4faaf RTL, flow of this change
   * - Top, detailed route of the present RTL (:doc:`top_present_route`), 8 threads
     - detailed route; final report
     - -88.7 (extracted, on the views of the routed partitions, read by the ECO)
     - not recorded
     - -45.7 (extracted, same session)
     - 0
     - 0 after 27 passes (14,942 after pass 0)
     - not recorded
     - not recorded
     - not recorded
     - e739b7f RTL, 3c8929e flow
   * - Top, first ECO pass on the views of the routed partitions (:doc:`top_present_route`), 4 threads
     - ECO route; final report and GDS; sign-off
     - -2.6 (extracted, 1 endpoint)
     - -0.003
     - -17.5 (extracted, 71 endpoints)
     - 0
     - 0 after the ECO route; sign-off LVS finds one short into u_slice3
     - not recorded
     - not recorded
     - not recorded
     - e739b7f RTL, 3c8929e flow
   * - Top, second ECO pass with blockages over the partition edge strips (:doc:`top_present_route`), 4 threads
     - ECO route, stopped
     - +5.69 (estimate, new nets unrouted)
     - 0
     - +5.03 (estimate)
     - not recorded
     - 28 after 12 passes, against the new blockages
     - not recorded
     - not recorded
     - not recorded
     - e739b7f RTL, 2897aaf flow
   * - Top, second ECO pass on the routed first pass (:doc:`top_present_route`), 8 threads
     - ECO route; final report and GDS; sign-off groups but DRC, drop, power and the function lanes
     - -2.6 (extracted, 1 endpoint)
     - -0.003
     - -0.04 (extracted, 1 endpoint)
     - 0
     - 0 after the ECO route (7,430 after its first pass); sign-off LVS finds the same short into u_slice3
     - not recorded
     - not recorded
     - not recorded
     - e739b7f RTL, fda602d flow
