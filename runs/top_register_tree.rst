Top: register tree over the slices
==================================

The top with the ledger's spare entry (e739b7f RTL) reached global routing with no overflow, but repair there left hold at -78.1 ps at FF (runs/top_event_region.rst). The worst path ran from a gated counter of the register block into its read register, and the read register's clock came through three long-wire repeaters that the tree builder's own clock-net repair had put in. These runs find why those repeaters were there and change how the top's tree is built. All ran on the views of the placed partitions with 4 threads.

Cause
-----

Global routing parasitics, read again on the database of that run (``estimate_parasitics -global_routing`` after a new global route), gave the read register's clock path these stages, with the load on each output:

::

    wire12767/Y (BUFx12f_ASAP7_75t_SL)   46.94 fF   28.28 ps at FF
    wire12766/Y (BUFx16f_ASAP7_75t_SL)   13.99 fF  112.95 ps at FF, 130.54 ps at SS
    clkbuf_leaf_23_clk_regs/Y           12.67 fF   75.16 ps at FF

The stage that ends at ``wire12766`` drives a 47 fF net of about 270 um, so almost all of its delay is wire, the same at both corners. The tree's register levels were all placed in the spine between ingest and the slices (every node of levels 0 to 4 at y = 16 to 56 um), although 56 of its 160 leaves serve registers in the north channel and the upper east column. Those 56 leaves came at 727 ps on average at SS, the other 104 at 550 ps. The tree builder works obstruction-aware by default, and it moved each node that fell on a slice down to the spine, so the north registers hung on chains of repeaters from the fourth level.

Changes
-------

Two changes went into the tree hook and the top's settings (3c8929e):

- After the tree, ``repair_clock_nets -max_wire_length 60`` repeats the long clock nets, as the partition branches already are. On its own, this left the north leaves up to 250 ps after the others at SS (leaves at 511 to 817 ps), and hold repair after the tree stopped at -165.0 ps with setup at -26.4 ps (283 hold buffers, RSZ-0064). The worst hold paths read almost the same at SS as at FF, so the skew is in the tree, not in a corner.
- The tree is built with ``-no_obstruction_aware``. Nodes that fall on a slice are then legalized to the nearest free rows after the tree (the hook before the tree allows 150 um), which puts the upper levels in the north channel (y = 269.5 um) and the east column (x = 390.2 um).

The port-register step of the useful-skew script also stopped the first trial (STA-0511), because it took a clock gate's enable for a data pin. It now leaves enables to the gate step.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Register leaves at SS
     - After the tree's repair, setup and hold
     - After global route repair, setup and hold
   * - e739b7f RTL, 58bdf52 flow (obstruction-aware, no 60 um repair)
     - not recorded
     - -7.4 ps, -142.1 ps
     - -26.6 ps, -78.1 ps (TNS -1.12 ns)
   * - 60 um repair, obstruction-aware
     - 511 to 817 ps (median 559)
     - -26.4 ps, -165.0 ps
     - not run
   * - 60 um repair, not obstruction-aware (3c8929e)
     - 434 to 735 ps (median 630)
     - +3.48 ps, +5.52 ps (6,372 hold buffers)
     - +1.0 ps, -41.4 ps (TNS -0.49 ns, 170 more hold buffers)

Global routing of the last run had no overflow (12.76% of the resources used). Its hold repair stopped on ``north_trig[31]`` at -41.4 ps (RSZ-0064). A new global route of the saved database, which is not the flow's own route, read hold at -34.8 ps at FF, with the misses spread over scan inputs and a few data pins of the ingest queue, the ledger and the register block, 13 to 35 ps each. The detailed route of this database (``make tcc_top-final``, 4 threads) ended its first pass at 14,942 violations. It was paused for 56 minutes while the slice's route needed the memory, and in its second pass the kernel stopped it for lack of memory (20.7 GB, with the slice's ECO route beside it), after 2 h 17 min. It has not been run again, so no top of the present RTL is routed, and the ECO stage on the routed views, which repairs hold on the extracted database, has not run.

Not checked
-----------

Leaf arrivals here are the mean clock arrival of each leaf's registers at SS with placement parasitics, on the database that the tree step wrote. The leaves still spread over 300 ps at SS, but no longer by region: the north leaves average 610 ps and the others 597 ps. Twenty leaves in the west of the spine (x = 120 to 153 um, y = 40 to 50 um) come at 434 to 443 ps, and the other 140 at 554 to 735 ps. Which of the 6,372 hold buffers of the tree step serve paths from that group was not traced. Delaying those leaves to the others would take about 180 delay buffers. It has not been tried, and the power of the hold buffers was not read.
