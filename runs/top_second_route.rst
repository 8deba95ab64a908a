Top: second routed run
======================

This run took the top from its views to GDS with the flow of db54529 (M7 partition straps, leaf clusters of 16 sinks within 40 um, no cloned clock gates, the gate step after the tree), on 8 threads, through ``make tcc_top-final``. It used the views of the slice's second routed database (runs/slice_second_route.rst) and of ingest after its hold ECO. The stamps let it resume in detailed routing after a stop. Its database was then replaced by the third run (runs/top_third_route.rst), which changes only the grid.

Clock tree and global routing
-----------------------------

The gate step put 39 buffers ahead of clock gates. Repair after the tree, with placement parasitics and clock wires estimated on M5, ended at setup +2.4 ps and hold +7.6 ps. Global routing had no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              991714        189281           19.09%             0 /  0 /  0
   M3             1169551        179083           15.31%             0 /  0 /  0
   M4              935125        169921           18.17%             0 /  0 /  0
   M5              862058         55422            6.43%             0 /  0 /  0
   M6              687453         82483           12.00%             0 /  0 /  0
   M7              714568          7157            1.00%             0 /  0 /  0

Repair at global route left setup at -5.4 ps, on the enable of the ledger's held-event gate. With global-route parasitics, hold read -277.7 ps at 1,281 endpoints, and 1,460 passes of hold repair took it only to -242.6 ps (TNS -8.24 ns), worst at ``u_ledger.event_balance[3]``. The same database, timed in a session of its own with placement parasitics, read hold -3.7 ps at worst. On that path the capture clock passes ``wire6267``, a buffer on a clock net, with 150 ps of slew at the flop.

Detailed routing
----------------

12,731 violations after the first pass, 256 from the fifth to the twentieth, and 3 from the twenty-third to the fifty-third and last: 60 minutes on 8 threads, 18.3 GB at the peak. The 3 are M6 markers (2 spacing, 1 short) at x = 94.35 to 94.41 um, between lane wires and VDD just west of slice 1. The VDD shapes there are the 54 nm M6 landings of the top's M5-to-M8 via stacks, one under each M8 strap. They stand on the top's M5 strap 0.18 um west of slice 1's edge, where the lane wires leave the slice's M6 pins. A 1 um halo on the partitions' grid takes that strap out (5554120).

Sign-off
--------

``signoff run signoff/tcc_top.toml -j 4 --record`` ran on the final database (SIGNOFF FAIL). Against the first routed top (runs/top_first_routed.rst):

.. code-block:: text

   fail setup/func/SS: -0.028652 ns (at least 0), rst_own_n$_DFF_P_/QN to u_regs.g_direction[1].u_flit_lost.count[26]$_SDFF_PP0_/D; 8 of 13413 endpoints miss, by 0.09902 ns in all
   fail hold/func/FF: -0.21329 ns (at least 0), u_ledger.held_balance[1][59]$_DFF_P_/QN to u_ledger.event_balance[3]$_DFF_P_/D; 239 of 13411 endpoints miss, by 7.796 ns in all
   fail hold/shift/SS: -0.1446 ns (at least 0), scan_in[14] to u_merge.record[58]$_DFF_P_/SI; 40 of 13427 endpoints miss, by 1.611 ns in all
   fail slew/func/SS: 198 pins over; worst u_ledger.u_head_gate.u_icg/CLK 0.4759 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.090464 ns (at most 0.04444), u_buffer.queued[1]$_SDFF_PN0_/CLK at 0.6249, mean 0.5344; 20 of 148 port registers over
   fail slew/func/TT: 250.51 ps (at most 60), u_axi.read_group_onehot[1]$_SDFFCE_PP0P_/CLK; 77 of 5261 pins over
   fail drop/VDD: 2.815 % (at most 2.5), 19.7 mV at u_slice0 (41.283, 152.541)
   fail drop/VSS: 2.9693 % (at most 2.5), 20.8 mV at u_slice0 (41.283, 152.157)
   fail rule/M6.S.1: 2 of 'Min. vertical spacing between M6 : 32nm' at (94.38, 63.74) in tcc_top

- Setup went from -79.3 to -28.7 ps, and port skew from 148 of 148 port registers over to 20.
- VSS is now in one piece: the lowest row no longer lies on the die's edge.
- M7.W.2 is gone: the M7 straps replace pdngen's plates.
- 3 routing markers are left of 14, with the single LVS short among them.
- Hold is far worse (-213.3 ps at FF, 239 endpoints, against -30.1 ps at 134), and so is clock slew.
- The drop can now be measured on both nets, and is over the limit on both. The first top read 1.74% on VDD with the M7 plates. The M7 straps are now wider and twice as dense (ebe031f).
- The levels check failed for ingest as well as for the slice: ingest's ECO had been rerun once its route script changed, and its GDS, equal in content, was written anew.

The clock tree
--------------

The hold misses and the clock slew come from a few gated branches whose registers are spread over the top. This run's tree log was overwritten by the third run, which differs from it only in the grid. The third run's log gives each clock net's sinks and average sink wire length:

.. code-block:: text

   241.16 um   48 sinks  0 leaf buffers  u_ledger.head_gclk
   143.80 um   53 sinks  0 leaf buffers  u_ingest_queue.head_gclk
   101.84 um   68 sinks  0 leaf buffers  aclk_regs
    94.92 um  117 sinks  0 leaf buffers  u_merge.gclk

There, the tree builder's clock-net repair put 23 buffers on 19 such nets. On this run's routed database with its SPEF, 62 clock pins read over 100 ps at the slow corner. The worst is the ledger's head gate (476 ps, 99 um from its leaf buffer), then AXI and ledger registers 93 to 145 um from their last buffer. The estimate after the tree (clock wires at M5's resistance) saw none of this, and repair there balanced hold against it.

The ECO's clock step was tried on this database and its SPEF (77aa5c6, timing only, nothing routed). Sizing and buffers at far sinks with repeaters every 40 um left 16 of 106 clock pins over its aim (worst 70.7 ps, on a leaf that also drives a RAM). After the gate step and repair, the estimate read setup +5.4 ps and hold -4.5 ps, from -28.7 and -213.3 ps. New nets had no extracted wires there, and the slice's ECO showed how far such an estimate can miss (runs/slice_eco_trial.rst).
