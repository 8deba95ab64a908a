Top: third routed run, partitions' grid with a halo
===================================================

This run reran the top from its floorplan with one change against the second run (runs/top_second_route.rst): the top's M5 straps keep 1 um from each partition (5554120). It used the same views (the slice's second routed database and ingest after its hold ECO), on 8 threads, through ``make tcc_top-final``. The M7 change of ebe031f came later and is not in it.

Layout
------

Global routing had no overflow (M2 19.71%, M3 15.26%, M4 17.86%, M5 6.36%, M6 11.14%, M7 1.01%). Repair there ended at setup -31.0 ps on ``u_merge.record[43]``, and at hold -258.3 ps (TNS -5.94 ns) on the scan input of ``u_ledger.event_dir``. The tree step's log has the same gated branches as the second run: ``u_ledger.head_gclk`` with 48 sinks at 241 um of wire each on average and no leaf buffer, ``u_ingest_queue.head_gclk`` at 144 um, ``aclk_regs`` at 102 um.

The detailed route reached 0 violations after 26 passes, in 61 minutes and 18.2 GB. The 3 M6 markers of the second run west of slice 1 are gone.

Sign-off
--------

``signoff run signoff/tcc_top.toml -j 4 --record`` ran on the final database: SIGNOFF FAIL, its figures in runs/signoff.csv (setup -92.6 ps, hold -327.3 ps over all corners, 256.1 mW). DRC (233 of 1,161 windows) and mutants pass, apart from pending rows for the old M6 and M7 markers, now removed. The levels check found no run of ingest's own on its GDS, since ingest's rerun ended after this run had started, and the slice's run open. The groups:

- Pass: placement, size, structure, design, crossings, equiv, parasitics, corners, macros, coverage, power, bench, exceptions, constrained, sdc, gate simulation, rtl.
- LVS: no shorts. Its only failure is the pending row for the old short, which is now removed.
- Routing: no markers. Its only failures are the pending rows for the old markers, which are now removed.
- Grid: VSS is in one piece. Its only failure is the old pending row, which is now removed.

The rest:

.. code-block:: text

   fail setup/func/SS: -0.092612 ns (at least 0), u_ledger.event_balance[4]$_DFF_P_/QN to u_merge.record[42]$_DFF_P_/D; 22 of 13413 endpoints miss, by 0.6153 ns in all
   fail hold/func/FF: -0.31866 ns (at least 0), u_regs.credit_pick[2]$_DFF_P_/QN to u_ledger.event_dir$_DFF_P_/SI; 210 of 13411 endpoints miss, by 9.663 ns in all
   fail hold/func/SS: -0.32726 ns (at least 0), u_regs.credit_pick[2]$_DFF_P_/QN to u_ledger.event_dir$_DFF_P_/SI; 27 of 13411 endpoints miss, by 2.112 ns in all
   fail pulse_width/func/SS: -0.13665 ns (at least 0), u_ingest_queue.event_flit_seq[5]$_DFF_P_/CLK; 10 of 5261 endpoints miss, by 0.9112 ns in all
   fail slew/func/SS: 146 pins over; worst u_ingest_queue.event_flit_seq[5]$_DFF_P_/CLK 0.5396 ns (at most 0.32)
   fail port_buffers: 1875 ports meet logic with no buffer or pad between
   fail port_skew/func/SS/clk: 0.07987 ns (at most 0.04444), u_buffer.evt_valid$_SDFF_PN0_/CLK at 0.6168, mean 0.5369; 6 of 148 port registers over
   fail slew/func/TT: 538.42 ps (at most 60), u_ingest_queue.event_flit_seq[5]$_DFF_P_/CLK; 73 of 5261 pins over
   fail drop/VDD: 2.8214 % (at most 2.5), 19.7 mV at u_slice0 (41.283, 152.541)
   fail drop/VSS: 8.65 % (at most 2.5), 60.5 mV at hold9330 (146.205, 1.08)

The timing misses again follow the top's gated branches, now worst on ingest's queue head (540 ps of clock slew, and a clock pulse too narrow at 10 pins). The same tree steps gave a different spread on a placement that differs only through the grid. The VSS drop of 8.65% at a hold buffer in the lowest row is new, and the cause was not read. The second run read 2.97% on VSS, in slice 0.

Flat timing
-----------

``make flat-timing`` (every level's final netlist, each partition copy with its own SPEF, one session for each corner and mode):

.. code-block:: text

   Corner Mode    Setup WNS    Setup TNS Violating   Hold WNS     Hold TNS Violating
   slow   func        -92.6      -1512.3       102     -327.3      -2130.8        29
   slow   shift       405.4          0.0         0      -21.9        -28.5         4
   fast   func        109.0          0.0         0     -318.7    -10115.5       389
   fast   shift       424.1          0.0         0      -55.0      -641.7       107

Its worst slacks equal the sign-off's, which times the partitions by their views.

``make clock-report`` on the same databases, slow corner:

.. code-block:: text

   Level      Clock    Root   Regs     Min    Mean     Max  Target   Skew SRAMs SRAMmin SRAMmax  Ports  Spread  Limit
   tcc_top    clk      25.7   5131   422.5   511.3   943.6       -  521.1     2   598.0   598.1   2070    88.8   44.4  over
   tcc_top    aclk     28.3    130   416.2   436.9   447.6       -   31.3     0       -       -    127    20.7   88.9
   u_ingest   clk     281.6   5860   202.7   223.7   240.9   250.0   38.2     0       -       -   1694    15.7   44.4
   u_slice0   clk     203.4   5560   241.5   281.4   313.5   250.0   72.0     6   303.6   323.0    462    17.8   44.4

   Partition        Pin      Tree      Mean  Top target Top - target
   u_ingest       281.6     223.7     505.4       531.6         5.3
   u_slice0       203.4     281.4     484.8       453.4        83.5
   u_slice3       225.3     281.3     506.6       475.3        61.6

The top's own registers spread from 422.5 to 943.6 ps. The slices' registers sit 62 to 84 ps ahead of the top's target, since the routed slice's mean insertion (281.4 ps) is 31 ps over the 250 ps that the plan gives it.

Timing ECO on this database
---------------------------

``eco_timing.tcl`` (77aa5c6, 8 threads) was run on this database by the commands of ``flow/eco.mk``, outside make, since the grid change of ebe031f would otherwise have rebuilt the top first. With the SPEF of both corners loaded, it read setup -92.6 ps and hold -327.3 ps before repair. After the clock step, 4 gate buffers and repair, its estimate (new nets unrouted) read setup -11.0 ps and hold -133.8 ps (TNS -0.72 ns). The ECO changed 1,518 cells and routed 15,162 nets again. The detailed router stopped twice with DRT-1231, the first time on ``u_tick.tick_count[10]``, and each time the script routed that pin's net again. The third route held 1,317 violations from its tenth pass to its sixty-fourth and last, and the script stopped with its error (``ECO: the router left 1317 violations``). No database was written, and nothing was signed off. Of the 1,317 markers:

- 490 are end-of-line keep-out, 348 spacing and 206 shorts.
- 479 involve VSS or VDD, and 1,062 lie on M2 and M3.
- They gather at x = 240 to 280 um, y = 240 to 280 um, where the ledger's head registers lie under the north edge, and at x = 320 um, y = 20 um.

Where the new buffers stand against the supply straps there was not read. The top's timing needs the tree fixed first (runs/top_second_route.rst): an ECO that moves 1,518 cells and routes 15,162 nets again is no small repair.
