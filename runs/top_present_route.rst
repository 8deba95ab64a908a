Top: detailed route and ECO of the present RTL
==============================================

The top of the present RTL (e739b7f), with its register tree built without obstruction awareness (3c8929e, runs/top_register_tree.rst), was routed in detail from its saved global route and closed by the ECO stage on the views of the routed partitions: the slice's base database (fa4faaf RTL) and ingest's ECO database.

Detailed route
--------------

``make tcc_top-final`` ran the detailed route on 8 threads with nothing else large beside it (``ROUTE_CORES_tcc_top``). It took 1 h 22 min (peak 23.3 GB) and ended with no violations. The earlier attempt on 4 threads, beside the slice's routers, had needed 1 h 34 min for its first pass alone and was stopped by the kernel in its second.

::

    pass  0  14,942    pass  5    237    pass 15    220
    pass  1   2,831    pass 10    230    pass 20     24
    pass  2   2,018    pass 14    230    pass 25      9
    pass  3     354                      last         0

First ECO pass
--------------

``make tcc_top-eco`` (``flow/scripts/eco_timing.tcl``, 4 threads) read the routed top at setup -88.71 ps and hold -45.70 ps (TNS -1.37 ns) on the views of the routed partitions. It balanced the partition clock branches, sized three clock drivers and put two buffers at far clock sinks, added 37 buffers of useful skew at clock gates, and then repaired slew (56 buffers), setup (48 cells to a faster Vt) and hold (1,276 buffers). Its estimate with the new nets unrouted was setup +5.18 ps and hold +5.01 ps. The route of the 17,640 touched nets took 53 minutes and six passes (15,336 violations after the first) and ended clean.

Sign-off's timing and LVS of that database (``signoff run signoff/tcc_top.toml`` with variant eco, stopped later in its DRC) read:

::

    fail setup/func/SS: -0.002572 ns, u_ledger.spare_valid to clone_1_u_ledger.u_held_gate.u_icg/ENA; 1 of 14397 endpoints miss
    fail hold/func/TT: -0.000115 ns, g_queue[1].u_queue.g_entry[0].stored[19] to u_merge.record[50]; 1 endpoint
    fail hold/func/FF: -0.017505 ns, u_ingest_queue.g_entry[1].stored_time[6] to u_ingest_queue.event_time[6]; 71 of 14396 endpoints miss
    fail hold/shift/FF: -0.017867 ns, scan_in[13] to g_queue[3].u_queue.g_entry[1].stored[17]/SI; 72 endpoints
    fail slew/func/SS: 1 pins over; worst u_slice3/lane_data[243] 0.1005 ns (at most 0.1)
    fail shorts: 1 shorts: net11883 to the inside of u_slice3

A session on the same database with its extracted parasitics read the same hold, -17.51 ps at that endpoint, so the gap to the estimate lies in the wires of the rerouted nets, not in the timer. The worst hold path runs into ``u_ingest_queue.event_time``, whose head gate the useful-skew step had delayed by seven buffers for setup.

The short lies on ``net11883``, a repeater net of the base route, which runs on M3 at x = 388.521 um from y = 54.7 to 155.8 um. The top was placed and routed on the abstracts of the placed partitions, whose obstructions start at the core edge, 1.08 um inside each slice. The routed slice's abstract obstructs from 0.529 um in, because the routed slice has metal there, so the base route's wire lies in u_slice3's metal. The ECO reads the routed views for timing only, and its database keeps the placed abstracts, so it did not see the overlap either.

Second ECO pass
---------------

``make tcc_top-eco2`` (``flow/eco2.mk``) runs the same script on the routed ECO database, without balancing the branches again.

Its first version (2897aaf) also put a routing blockage on M1 to M6 over every strip that a routed view obstructs and the placed view leaves open (30 strips, 0.551 um wide along the slices and 0.011 um along ingest), and took up the wires of the 48 top nets that ran there. It then delayed one clock gate by a buffer, which met setup at ``clone_1_u_ledger.u_held_gate``, repaired slew (2 buffers) and setup (8 cells to a faster Vt) and added 320 hold buffers, for an estimate of setup +5.69 ps and hold +5.03 ps with 6,557 nets to route again. Its route went from 8,612 violations to 28 in four passes and then stayed at 28 for eight more, all against the new blockages:

::

    violation type: Short          22   e.g. net10687 on M2 to M4 at (191.44, 63.52) um, beside u_slice1
    violation type: Metal Spacing   6   e.g. net11881 on M4 at (388.54, 143.28) um, beside u_slice3

The markers lie on wires that run in the 0.529 um between a slice's edge and its routed obstruction, or that reach slice pins there, and the router did not move them. Why it left them was not traced. The run was stopped, the blockage step was taken out, and the pass was started again with hold, setup and slew repair alone, so the short on ``net11883`` stays. That run was stopped by the kernel for lack of memory in its third routing pass, beside a sign-off run of the first pass. On its own and on the route's 8 threads (commit fda602d) it made the same repair, and its route of 6,557 nets took 19 minutes (7,430 violations after the first pass, 0 after the seventh, peak 23.1 GB).

Sign-off's timing of the second pass (``signoff run --only ...``, variant eco2):

::

    fail setup/func/SS: -0.002625 ns, u_ingest_queue.read_ptr[0] to u_ingest_queue.event_time[22]; 1 of 14397 endpoints miss
    fail hold/func/FF: -3.8e-05 ns, g_queue[2].u_queue.g_entry[3].stored[75] to u_merge.record[95]; 1 of 14396 endpoints miss
    fail hold/shift/FF: -3.8e-05 ns, the same path; 1 of 14412 endpoints miss

.. list-table::
   :header-rows: 1

   * - Database
     - Setup at SS
     - Hold at FF, func
     - Hold at FF, shift
     - Data slew
   * - routed, before the ECO (ECO session)
     - -88.71 ps
     - -45.70 ps
     - not read
     - not read
   * - first ECO pass
     - -2.6 ps (1 endpoint)
     - -17.5 ps (71)
     - -17.9 ps (72)
     - 1 pin at 100.5 ps
   * - second ECO pass
     - -2.6 ps (1)
     - -0.04 ps (1)
     - -0.04 ps (1)
     - within limits


Flat timing
-----------

``make handoff-views`` and ``make flat-timing`` on the first ECO pass, the slice's base database and ingest's ECO database, with every copy's SPEF:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup WNS (ps)
     - Setup endpoints
     - Hold WNS (ps)
     - Hold endpoints
   * - slow, func
     - -19.9
     - 121 (30 in each slice, 1 at the top)
     - -5.9
     - 15 in ingest
   * - slow, shift
     - +381.1
     - 0
     - -22.0
     - 160 in ingest
   * - fast, func
     - +231.0
     - 0
     - -20.4
     - 77 at the top, 139 in ingest, 17 in slices 0 and 1
   * - fast, shift
     - +411.9
     - 0
     - -31.2
     - 8 at the top, 620 in ingest, 17 in slices 0 and 1

On the second ECO pass, with the same partitions:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup WNS (ps)
     - Setup endpoints
     - Hold WNS (ps)
     - Hold endpoints
   * - slow, func
     - -19.9
     - 121 (30 in each slice, 1 at the top)
     - -7.4
     - 22 in ingest
   * - slow, shift
     - +381.1
     - 0
     - -25.5
     - 310 in ingest
   * - fast, func
     - +231.3
     - 0
     - -18.4
     - 6 at the top, 176 in ingest, 7 in slices 0 and 1
   * - fast, shift
     - +411.9
     - 0
     - -25.2
     - 7 at the top, 770 in ingest, 7 in slices 0 and 1

The setup misses are the slice's own. Across the partition boundaries, setup has at least 31.2 ps at SS, and the broadcast into the slices misses hold by at most 5.0 ps at FF on the second pass (``spine_lanes[11]`` to ``u_slice1/lane_body[0]``), against the 20.0 ps that the slice alone reads against its budgets. The capture inputs miss hold by up to 10.7 ps at FF at ingest's input registers (``cap_dn_data[669]`` to ``u_ingest/u_dn/in_data[669]``), and ingest's own registers miss by up to 17.6 ps at FF and 25.5 ps at SS in shift mode, where ingest alone passes. Six or seven top endpoints miss hold by up to 25.2 ps at FF in flat timing, where sign-off on the partitions' views reads the top at -0.04 ps. The causes were not traced.

Clocks and LVS of the second pass
---------------------------------

Routing, equivalence, placement, grid, crossings, corners, exceptions and the constraint checks pass. The clock group fails on port skew at the event stream's outputs, whose registers sit up to 54.9 ps before the mean of the 148 port registers at SS (128 over 44.4 ps), and on clock slew at one pin, ``u_buffer.write_ptr[9]`` at 60.2 ps at TT, which the ECO's clock step had left at 68.3 ps at SS, 7.9 um from a leaf already at the largest buffer. LVS still finds the short on ``net11883``.

Not run
-------

Neither pass went through sign-off's DRC, drop, power, function lanes or gate-level simulation. The first pass's sign-off run was stopped in its DRC to give the second pass's route the memory.
