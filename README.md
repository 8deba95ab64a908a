# Ustaritz-TCC

Ustaritz-TCC is the CXL 3 tag and credit conservation checker of an x16 protocol analyzer ASIC. It watches both directions of one link as the capture PCS delivers them, checks that every tag in four tag spaces (M2S Tag, BITag, D2H CQID, H2D UQID) is allocated once and released once, and that no credit channel goes below zero or above its grant. It reports what it finds as time-stamped records on an event stream and as a trigger vector. It is built in ASAP7 at 1.125 GHz from one ingest partition, four copies of one tracker slice partition and a top level with the credit ledger, event merge and buffer, trigger vector and AXI4-Lite registers.

![Top of the present RTL, routed, before its ECO](runs/tcc_top_route.png)

The design is not signed off, and no level of its present RTL has been signed off. Four faults at the ports were mended in the RTL: ingest's listing of a gap where expiring numbers free places, its pairing of halves after a lost second half, the AXI4-Lite slave after an `aresetn` pulse shorter than its synchronizer, and the loss of four-cycle bursts of all eight lanes at one slice amid traffic. For the last, each slice now holds up to 64 messages in capture order in an overflow ahead of its 32-slot intake queue, which gives up to eight of them a cycle to the free slots, reuses a slot in the cycle after its message issues, and lets a bank with a backlog defer its forced sweep visits. An overflow of eight groups, one served a cycle, came first, and a review showed that it never drains when every cycle brings the slice a group (design review rows 23 to 29). Ingest is routed and through its ECO, and sign-off's timing of it passes. The slice is routed with no violations and passes DRC, LVS, routing, equivalence and its static drop, and it misses setup by 24.0 ps at SS in the intake's slot writes and hold by 20.0 ps at FF on its lane input registers (runs/slice_present_route.rst). The top is routed with no violations and taken through two ECO passes on the views of the routed partitions, after which sign-off reads setup at -2.6 ps and hold at -0.04 ps at FF, one endpoint each (runs/top_present_route.rst). Figures in the table from earlier runs belong to the RTL before the mends, each with the run that made it. Every timing figure rests on typical-only SRAM views, so all are estimates.

RTL freeze: the RTL of commit 7e07cd6 is frozen. After it, an RTL change needs a reason from a report, a review or a failing test, written in its commit message.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, placed setup WNS at SS, slice | 888.8 ps period, WNS within about 44 ps at placement | -23.1 ps (TNS -0.28 ns, 53 endpoints), from a bank's sweep claim into the intake's free list; the first placement of the packed overflow read -115.5 ps (TNS -270.8 ns) on its write path, and the eight-group overflow -118.7 ps (TNS -16.6 ns) | slice placement, fa4faaf RTL (runs/port_fault_rebuild.rst); 42f3f63; b0cd113 RTL and 0143418 flow |
| Clock, placed setup WNS at SS, ingest | as above | -3.6 ps (TNS -0.004 ns) | ingest placement, d75478f |
| Clock, placed setup WNS at SS, top | as above | -108.5 ps (TNS -1.14 ns) on the views of the packed-overflow slice, with the ledger's spare head entry, worst on the ingest queue's head and the buffer's occupancy; -172.4 ps (TNS -7.26 ns) without it, on the ledger's take loop; regions for the event sources placed at -195.8 to -1,571.5 ps; -245.8 ps (TNS -10.7 ns) on the views of the slice with the eight-group overflow; -17.4 ps (TNS -0.03 ns) before the mends | top placement, e739b7f RTL, 58bdf52 flow; placement and trials, 58eb43f RTL (runs/top_event_region.rst); b0cd113 RTL, e0505d7 flow; a92a7b3 |
| Half-flits accepted per direction per cycle | at least 1.0 | 1.0 | bench `test=workload`, a128325 |
| Messages lost, uniform workload and four-cycle bursts of all eight lanes at one slice | 0 | 0 in the workload, the bursts from idle and amid full-rate uniform traffic, `steady_bursts` (16 bursts while every slice gets two messages a cycle), `bank0_bursts` (100 bursts at bank 0 amid uniform random tags, 24 in the registered run) and the bank-count test at 6, 7 and 8 banks; the eight-group overflow lost 34 in `steady_bursts`. The intake capacity model loses none in 99 cases of 400,000 cycles | bench built at -O0 outside signoff and `make test-banks`, 57f1632 (runs/port_fault_rebuild.rst); `make -C model capacity`, 8ea9ef4 |
| Trigger latency | at most 17 cycles | 16 cycles | bench `test=latency`, a128325 |
| Broadcast skew between slices | 0 cycles | 0 cycles | bench `test=latency`, a128325 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | top 29 of 30 and 20 of 20 (coverage 99.3% of lines, 98.0% of branches); slice 29 of 30 and 20 of 20 and ingest 30 of 30 and 19 of 20 at 1ce5850 | `signoff --only lock,design,bench,mutants,coverage` on the top, 9e056c8; on each level, 1ce5850 |
| Die aspect ratio | 1.6:1, long edges north and south | 449.280 x 280.800 um, 1.6000:1 | top floorplan, b0cd113 RTL |
| Slice utilization | 54% | 54% | slice placement, fa4faaf RTL |
| Ingest utilization, placed | 52% | 52% | ingest placement, d75478f |
| SLVT share | at most 25% of cells | slice 0.02%, ingest 0% | placements above |
| Cells per slice | about 23,000, `BANKS` 6 to 8 | 53,497 placed (56,579 at synthesis) at `BANKS` = 6; 53,137 placed with the eight-group overflow, 46,293 before any | slice placement, fa4faaf RTL; b0cd113 RTL; 6c702b2 |
| Ingest, setup and hold at SS and FF, extracted | 0 ps slack or more | setup +2.4 ps at SS, hold +2.2 ps at FF on the ECO database of the mended RTL, with the ECO's output buffer step (without it, -6.1 ps at `crd_dn_ret[15]`) | `signoff run --record`, ingest ECO database, a2ffa79 RTL and 9f10af9 flow (runs/port_fault_rebuild.rst) |
| Ingest, static IR drop | at most 0.5% inside a partition | 0.45% (3.13 mV) on VDD and 0.42% (2.94 mV) on VSS, fed every 2.7 um where the top's M7 straps cross the M6 straps; 0.48% fed every 5.4 um (1ce5850), 1.11% and 1.15% fed every 10.8 um (6b7c62e) | `signoff run --record`, ingest ECO database, c266397 (SIGNOFF PASS) |
| Ingest, DRC and LVS | no class of error beyond a stock block's | pass (LVS traces metal and vias to the cells' pins) | same run |
| Ingest utilization, placed | 52% | 51.68% at detailed placement (58.4% once routed, with the tree, repair and hold buffers) | `make check-floorplan`, 9d98c7c |
| Clock insertion delay, partitions | 250 ps mean at SS (plan, Clock tree) | ingest 223.7 ps mean (202.7 to 240.9), slice 281.4 ps mean (241.5 to 313.5) | `make clock-report`, ingest ECO and second routed slice databases, with the third routed top (runs/top_third_route.rst) |
| Slice, detailed route | no violations | 0 after 14 passes (37,255 after the first), 4 h 05 min on 11 threads; the third routed slice, before the mends, took 12 passes and 3 h 20 min | `make tcc_slice-final`, fa4faaf RTL, 2b4ea6d flow (runs/slice_present_route.rst) |
| Slice, setup and hold at SS and FF, extracted | 0 ps slack or more | setup -24.0 ps (123 endpoints, in the intake's slot writes), hold -20.0 ps at FF (211 endpoints, lane input registers); the third routed slice, before the mends, read -75.2 and -22.1 ps | `signoff run --only ...` on the base database, fa4faaf RTL, 2b4ea6d flow (runs/slice_present_route.rst) |
| Slice, static IR drop | at most 0.5% inside a partition | 0.30% (2.08 mV) on VDD and 0.33% (2.33 mV) on VSS at 59.5 mW, fed where the top's M7 straps cross the slice's M6 straps; fed by the points of the former outline, which left its north and east edges unfed, sign-off had read 2.29% and 2.22%; the third routed slice read 0.40% and 0.36% | `signoff run --only ir` and `--only ir,power`, routed slice of the present RTL, fa4faaf RTL, 2b4ea6d flow, feed points of 6791041 (runs/slice_present_route.rst) |
| Slice, DRC, LVS, routing | no class of error beyond a stock block's | all three pass, with equivalence, placement, grid and structure | same run |
| Slice, slew | 320 ps data, 60 ps clock | 332 ps at 22 data pins (SS) and 337 ps at 21 (FF), in the intake; clock 83.2 ps at 24 intake slot clock pins (TT) | same run |
| Top, clock tree | the top's registers at each partition pin plus its insertion delay (plan, Clock tree) | top registers 412.1 to 655.2 ps at SS (mean 476.5), 28 to 51 ps after each slice's pin plus 250 ps and 30 ps before ingest's; port skew passes at every corner | `make clock-report` and `signoff run --record`, sixth routed top, 94fa62d flow (runs/top_sixth_route.rst) |
| Top, global and detailed route | no overflow, no violations | 0 overflow, 0 violations (59 minutes on 8 threads); sign-off DRC, routing and LVS pass | `make tcc_top-final`, sixth routed top, 94fa62d flow (runs/top_sixth_route.rst) |
| Top, setup and hold, extracted | 0 ps slack or more | setup -27.3 ps at SS (8 endpoints), hold -6.4 ps at FF (9) in both modes, clock slew 202.3 ps at 82 pins, data slew over at 11 pins; the fourth routed top read -32.8 and -279.8 ps | `signoff run --record`, sixth routed top, 94fa62d flow |
| Top, static IR drop | at most 2.5% | VDD 1.33%, VSS 2.52% at ingest's middle, with a second M8 pair every 5.4 um, 3 um M9 straps and the VSS bumps in the VDD rows (fourth routed top: 2.60% and 8.86%) | same run |
| Top, ninth routed run | as the three rows above | 0 overflow, 0 violations (1 h 9 min of detailed route after a restart); setup -29.9 ps at SS (9 endpoints), hold -17.2 ps at FF (112) in both modes; port buffers, DRC, LVS and routing pass; 20 slice input pins over the views' 100 ps slew limit; clock slew 198.6 ps at 56 pins; port skew 54.6 ps at the trigger outputs against 44.4; VDD 5.2% on the capture buffer rows under ingest, VSS 0.31% | `make tcc_top-final` and `signoff run`, ninth routed top, c8c4eb9 flow on the third slice's views (runs/top_ninth_route.rst) |
| Top, tenth routed run, on the views of the placed partitions | as the rows above | 0 overflow, 0 violations (1 h 17 min of detailed route on 8 threads beside the slice's route); setup -59.4 ps at SS (32 endpoints), hold -45.8 ps at FF (90) in both modes, 6 data pins over the slew limit, none of them at a slice input; placement, grid, routing, LVS and equivalence pass; drop, clocks and DRC not judged (the slice had no GDS, and the run was stopped for memory) | `make tcc_top-final` and `signoff run -D variant=base -D views=views_placed --only ...`, tenth routed top, e5d9501 flow (runs/top_tenth_route.rst) |
| Top, eleventh routed run, clock gates balanced, on the views of the placed partitions | as the rows above | 0 overflow, 0 violations (1 h 10 min of detailed route on 8 threads); setup -31.1 ps at SS (23 endpoints), hold -11.7 ps at FF (61) in both modes, 8 data pins over the slew limit at the ingest queue's head registers | `make tcc_top-final` and `signoff run -D variant=base -D views=views_placed --only slack,electrical`, eleventh routed top, f5d698a flow (runs/top_tenth_route.rst) |
| Top, ECO trial on the eleventh routed top, on the views of the placed partitions | as the rows above | estimate with the new nets unrouted: setup +7.09 ps, hold +4.11 ps (from -31.13 and -11.72), no clock pin over 62 ps at SS; 318 cells changed, 7,720 nets routed again; the route broke on DRT-0206 at three north-edge AXI4-Lite port nets in turn, 38 markers left along that edge | `flow/scripts/eco_timing.tcl` outside make, 4 and 8 threads, 0a56c03 and a7c740e flow (runs/top_tenth_route.rst) |
| Flat timing, extracted, both corners and modes | 0 ps slack or more | setup -44.7 ps at SS (u_regs.timeout[5] into slice 0), hold -3.2 ps at SS and -6.4 ps at FF in both modes; the fifth routed top read -25.6 and -10.7 ps | `make flat-timing`, sixth routed top, 94fa62d flow (runs/top_sixth_route.rst) |
| Top of the present RTL, detailed route | no violations | 0 after 27 passes (14,942 after the first), 1 h 22 min on 8 threads, peak 23.3 GB | `make tcc_top-final`, e739b7f RTL, 3c8929e flow (runs/top_present_route.rst) |
| Top of the present RTL after its ECO, setup and hold, extracted, on the views of the routed partitions | 0 ps slack or more | second pass: setup -2.6 ps at SS (1 endpoint, into the ingest queue's head registers), hold -0.04 ps at FF (1 endpoint) in both modes, slew within its limits; the first pass read -2.6 ps, -17.5 ps at FF (71 endpoints) in func mode and -17.9 ps (72) in shift mode, with one slice input 0.5 ps over the views' slew limit, where its own estimate on unrouted wires had read +5.18 and +5.01 ps | `signoff run --only ...` on the second pass (`make tcc_top-eco2`) and `signoff run` (stopped before its DRC, drop and function groups) on the first, e739b7f RTL, 3c8929e flow (runs/top_present_route.rst) |
| Top of the present RTL after its ECO, LVS and clocks | no class of error beyond a stock block's; port skew and clock slew within the specification's limits | LVS: one short on both passes, from a top wire of the base route into the edge of u_slice3, where the routed slice has metal that the placed slice's abstract left open; clocks: port skew 54.9 ps at the event stream's outputs against 44.4, clock slew 60.2 ps at one pin at TT; routing, equivalence, grid, placement, crossings and corners pass | `signoff run --only ...` on the second ECO pass, e739b7f RTL, fda602d flow (runs/top_present_route.rst) |
| Flat timing of the present RTL, extracted, both corners and modes | 0 ps slack or more | setup -19.9 ps at SS, all in the slices' own paths but one endpoint at the top, and at least +31.2 ps across partition boundaries; hold -7.4 ps at SS and -18.4 ps at FF in func mode, -25.5 ps at SS and -25.2 ps at FF in shift mode, most of it inside ingest (up to 17.6 ps at FF) and at 6 to 7 top endpoints, with ingest's capture registers at -10.7 ps from `cap_dn_data[669]` and the broadcast into slice 1 at -5.0 ps | `make flat-timing` on the top's second ECO pass, the slice's base database and ingest's ECO database; the first pass read -20.4 and -31.2 ps at FF (runs/top_present_route.rst) |

The slice holds twice the estimated cells, mostly in its intake queue. `BANKS` is 6, the smallest accepted count.

## What is closed and what is open

Closed: the specification and the review table, the two Murphi models (`make model`, both pass in under two minutes each) and the intake capacity model (`make -C model capacity`, 99 cases in about 5 minutes), the RTL of every level at full size, the testbench, whose 21 runs all pass on the present RTL of every level when built at -O0 outside signoff, the constraints of both modes, and every level through detailed placement with scan flops and clock gates in and placed WNS within 44 ps at SS before the intake's overflow (the slice with the packed overflow is placed at -23.1 ps). The landing of 4ee2565, with the eight-group overflow, passed CI in 4,069 s (68 minutes), and the landing of 2b4ea6d, with the packed overflow, in 5,364 s (89 minutes), against an aim of 20 minutes. That run passed the slice's bench, coverage and mutant lanes on the packed overflow. On 9e056c8, with the ledger's spare entry and the new bench checks, the top's lane (`signoff run --only lock,design,bench,mutants,coverage`) passes here; the slice's and ingest's lanes on it had not finished at landing. The figures above come from the commits named in each row, and the run table in `runs/runs.rst` keeps every run with its record. Ingest is routed and through a full `signoff run` (runs/ingest_first_signoff.rst). Rebuilt from synthesis on a new machine with the same RTL and flow, its ECO database passed every sign-off group but the function lanes, power and drop included (setup +2.4 ps at SS, hold +2.2 ps at FF, runs/port_fault_rebuild.rst). The scan shift simulation passes on every chain of the three levels' routed netlists (`make scan-sim`, the top's given as SCAN_NETLIST_tcc_top, 1ce5850; again on the sixth routed top's netlist, 94fa62d), and the four-state reset simulation finds every control output known after reset. CI (`.ci/run` from a fresh clone with an empty HOME) passed all 9 steps at 958a589 in 101 minutes on 4 cores beside a slice route on 11 threads, against an aim of 20 minutes, mostly in the three function lanes with coverage (85 minutes at 5cb564d). CI had taken its 4-core default, and ran the three levels' function checks one after another. They now run side by side on every core, and the landing of b6fd456 took 1,426 s (24 minutes) end to end, with two steps failing for reasons now fixed or listed (runs/ci_time.rst). The landing of 5fb87e6 then passed CI in 1,648 s (27 minutes). CI failed at 06418a7 on bench run `intake_reuse`, which still expected the high-water mark's clear one cycle earlier than the configuration register stage gives it, and on the top's function lane, whose report was cut from the record. The specification and the run now follow the stage, and the designs list its file; the top's lane (`signoff run --only lock,design,bench,mutants,coverage`) then passes here, and `intake_reuse` passes on its own.

Open, and listed in `signoff/pending`:

- The slice of the present RTL, routed with no violations (runs/slice_present_route.rst), misses setup by 24.0 ps at SS in the intake's slot writes (123 endpoints) and hold by 20.0 ps at FF on its lane input registers (211), breaks the slew limit at 22 data pins in the intake (up to 332 ps at SS) and the clock slew limit at 24 intake slot clock pins (83.2 ps). The scan input buffer that the third routed slice lacked is in. Hold repair adds no buffer ahead of the lane input registers (RSZ-0064), and the slice's hold ECO (`make tcc_slice-eco`) delayed only 11 of them, to -18.0 ps at FF (210 endpoints). The port budgets count from the mean clock arrival, so the derate on both whole trees takes about 20 ps of hold at FF and 36 ps of setup at SS from every input path, and the lane registers' LVT leaves put them after the mean at FF and before it at SS. For 203 of the 245 endpoints under the hold margin, the delay that hold needs costs more setup than they have, so only a change to the slice's clock tree, which reruns it from there, can mend them.
- The top of the present RTL, routed and taken through two ECO passes on the views of the routed partitions (runs/top_present_route.rst), misses setup by 2.6 ps at SS and hold by 0.04 ps at FF, one endpoint each. The first pass repairs on estimated wires for the 17,640 nets that it routes again, and sign-off read its database at -17.5 ps of hold at FF, so the second (`make tcc_top-eco2`) repeats the ECO on the routed and extracted result. LVS finds one short on the first pass, from a wire of the base route into the edge of u_slice3: the top is laid out on the placed partitions' abstracts, whose obstructions start 1.08 um inside each slice, while the routed slice has metal from 0.529 um in. Blocking those strips in the second pass left 28 routing violations, so that pass does not block them, and the short stays. On the second pass the event stream's output registers sit 54.9 ps before the mean of the port registers at SS (port skew limit 44.4 ps), and one clock pin is at 60.2 ps of slew at TT. The drop, DRC and function groups of this top were not run.
- Flat timing of the present RTL's final netlists (second ECO pass of the top, runs/top_present_route.rst) misses setup by 19.9 ps at SS inside the slices, and hold by 18.4 ps at FF in func mode and 25.5 ps at SS and 25.2 ps at FF in shift mode, most of it inside ingest (770 endpoints at FF in shift mode) and at ingest's capture registers, where ingest alone passes, and at six or seven top endpoints that the top alone, on the partitions' views, reads as met. Across the partition boundaries setup keeps at least 31.2 ps, and the broadcast into the slices misses hold by 5.0 ps at FF. The causes were not traced.
- Surviving mutants (one in the slice and one in ingest in the draws of 1ce5850, one at the top in the draw of 9e056c8) change nothing that the ports can show, so no test catches them. The slice's holds bank 5's RAM read enable high. The extra reads fall while the bank writes, and every user of the read data waits for the registered read enable, which is set only after a real read. Ingest's stops a fall of `cfg_ready` from clearing the capture state. `cfg_ready` falls only with the reset, which clears that state on the same edge, and the proof counts it as a free input. The top's sits in the B half of a BITag entry of a slice bank. BITag has only an allocation (type 8, opens A) and a release of A (type 9), so an entry never has B open. Its proof ran out of time. The draw of 58eb43f had left three more at the top, in the ledger's start balance, a bank's backlog input and one place of the intake's free-list write, which the events, sweep and burst runs now catch.

Open, and not yet in `signoff/pending`, since no sign-off run has judged them:

- The packed intake overflow that answers review rows 23 and 24 had a review of its own (design review rows 30 to 35), whose faults in the documents are fixed. Its model lost 8 messages in 40,000 bursts at one bank when the bursts came at random gaps of 100 to 300 cycles, after a pass had spent its 128 deferrals (row 35). The specification's no-loss claim amid traffic now states that it needs bursts at least 200 cycles apart, no test or model of the project has a case with closer bursts, and the requirement is met only in the measured cases. Loss amid random traffic is not excluded by any finite intake, and the specification says so.
- A test of the intake alone with random traffic and random sweep claims, outside the repository, had read an occupancy of 127, above the 96 messages that a slice can hold. A new test of the intake alone and of the slice with its banks, also outside the repository, traced it to a reset held for one cycle, in the cycle after a message was accepted, which the slice never gets, since the top holds its reset for at least three cycles: the intake's count of staged messages has no reset, so the occupancy falls below zero and reads 127 (design plan, Resets and the clear walk). With inputs that the slice can give, 800 seeds of the intake alone (200,000 cycles each, at 6, 7 and 8 banks) and 150 seeds of the slice with resets of three to five cycles (100,000 cycles each) held at most 93 messages, and the intake's count matched the test's own model of the overflow.
- The top's register tree, built without obstruction awareness, still has twenty leaves in the west of the spine 110 to 300 ps ahead of the others at SS, and the tree step adds 6,372 hold buffers (runs/top_register_tree.rst).
- The two flops of the `aresetn` synchronizer clear asynchronously and are the only flops off the scan chains. The floorplan and scan check accepts them as reset synchronizer stages, and fails a copy of the top's floorplan in which one of them is cleared from `scan_en` (case `check_reset_stage` of `make check-targets-negative`, run here with `CHECK_STAGE=2_floorplan`). Sign-off's crossing check has not judged the new reset scheme on a netlist.

## What you need

- `signoff`, the machine's sign-off command, which judges every level (`signoff help`). Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5 and KLayout's Python module (`$PYTHON_EXE`) for the layout pictures.
- rumur (Debian package) for `make model`.

## Using it

| Command | What it does |
|---|---|
| `make test` | What CI runs: the testbench, design and lock checks of every level, the slice through global placement with its constraint and layout checks, `signoff run --early` on every level, and the floorplan and scan check with its negative test |
| `make tcc_slice-place`, `make tcc_ingest-place` | A partition from synthesis through detailed placement |
| `make top-place` | The top level through placement, on the views of the placed partitions (`make top-placed-views` writes them once each partition's clock tree stands) |
| `make check-floorplan` | The floorplan and scan check of the placed levels |
| `make model` | The Murphi models of the messages and of the slice pipeline (about four minutes) |
| `make -C model capacity` | The cycle model of the slice intake's capacity over 99 cases (about five minutes), failing if any loses a message |
| `make test-banks` | The slice's bank-count test at 6, 7 and 8 banks |
| `make bank-sizing` | Synthesis of the slice at 6, 7 and 8 banks, with the cell count of each |
| `make tcc_slice-final`, `make tcc_ingest-final` | A partition through clock tree, routing, the final report and its GDS (`-cts`, `-grt` and `-route` stop earlier) |
| `make tcc_top-final` | The top through clock tree, routing and its final report, on the views of the placed partitions, beside the partitions' own routes; it writes no GDS |
| `make tcc_ingest-eco` | The hold ECO on ingest's routed database, into the variant `eco`, with its final report and GDS |
| `make tcc_top-eco` | The top's ECO on the views of the routed partitions (`make top-views`): the partition clock branches balanced again, then the timing ECO below, into the variant `eco`, with its final report and the assembled GDS |
| `make tcc_top-eco2` | The same ECO a second time, on the routed and extracted ECO database, into the variant `eco2`, with its final report and the assembled GDS. This is the top's hand-off database |
| `make tcc_slice-eco` | The hold ECO on the routed slice: hold repair, then delay buffers ahead of each data pin still short of hold while it keeps 10 ps of setup, into the variant `eco`, with its final report and GDS. It is not the slice's hand-off yet (runs/slice_present_route.rst) |
| `make handoff` | Every level to its hand-off database, then `make handoff-views` |
| `make handoff-views` | The hand-off views from the databases as they stand, into `build/handoff/`: the assembled GDS, every level's netlist, SPEF under each corner's name and SDC by mode, each partition's LEF, Liberty at three corners, pin table and port budgets, and a manifest with the target and commit of each |
| `make check-gds`, `make check-gds-negative` | The keep-out and pin-edge check of the assembled GDS, and the same check failing on a bad copy |
| `make signoff` | Every level to GDS, then `signoff run` on each level and the project's own checks below |
| `make scan-sim`, `make reset-sim` | The scan shift simulation through every chain, and the four-state reset simulation (`-negative` targets show each failing on a broken netlist) |
| `make flat-timing`, `make clock-report` | Flat timing of the assembled design with extracted parasitics at both corners and in both modes, and the clock tree report of every level |
| `CHECK_DB=FILE.odb openroad -exit flow/tcc_top/cts_check_clocks.tcl` | The check, also run by the top's tree hook, that every register and clock gate has a clock net; it failed on the fifth routed top's tree database (two open clock pins) |
| `make check-targets-negative` | The floorplan check failing on bad copies of the databases, one item at a time |
| `make ir-sources` | The supply feed points for each level's drop analysis, written into `signoff/` |
| `make pictures` | The layout pictures of the placed levels, into `runs/` (`PICTURE_STAGE=6_final` for the routed ones) |

Build results go to `build/`, which you can point at another disk by a link. A stage reruns when the content of its inputs changes.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | The plan (`plan.rst`), the interface specification (`interface.rst`), the review table (`design_review.rst`), the models (`models.rst`) and the integration notes (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The self-checking testbench, its reference model and the macro models |
| `model/` | Murphi models |
| `constraints/` | One SDC per level and mode |
| `flow/` | ORFS configuration and Tcl hooks per level |
| `signoff/`, `designs/` | Sign-off configuration, the specification's limits, pending items and design descriptions |
| `scripts/` | CI steps, the floorplan and scan check, the layout picture |
| `runs/` | The run table, run records, pictures and report excerpts |
