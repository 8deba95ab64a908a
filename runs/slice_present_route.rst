Slice: detailed route of the present RTL
========================================

The slice with the packed overflow and its one-hot ranks (fa4faaf RTL, flow of 2b4ea6d) was routed in detail from the global route recorded in runs/port_fault_rebuild.rst (setup -2.3 ps and hold -25.1 ps after repair, no overflow). An earlier attempt on this machine had been stopped by the kernel for lack of memory in its third pass, while other routes ran beside it. This run had only the top's global route and detailed route (4 threads) beside it, and the top's router was paused for 70 minutes while both routers together left less than 8 GB free.

Route
-----

``make tcc_slice-final`` on 11 threads took 4 h 05 min for the detailed route (peak 25.9 GB) and ended with no violations:

::

    pass  0  37,255      pass  5    361      pass 10     18
    pass  1  11,786      pass  6    218      pass 11      9
    pass  2  10,537      pass  7    168      pass 12      9
    pass  3   1,463      pass  8    112      pass 13      0
    pass  4     646      pass  9     91

The third routed slice, on the RTL before the port faults were mended, had reached zero after 12 passes in 3 h 20 min.

Sign-off
--------

``signoff run signoff/tcc_slice.toml --only ...`` on the base database, all groups but the function lanes and the gate-level simulation:

::

    FAIL  electrical   slew/func/SS: 22 pins over; worst u_intake/place17880/A 0.3321 ns (at most 0.32)
    OPEN  slack        setup/func/SS: -0.023997 ns, u_intake/stage_slot[25] to u_intake/g_slot[1].msg[39]; 123 of 17609 endpoints miss
                       hold/func/FF: -0.019951 ns, lane_data[1] to lane_body[12]; 211 of 17609 endpoints miss
    OPEN  clocks       slew/func/TT: 83.178 ps (at most 60), u_intake/g_slot[5].msg[31]; 24 of 8308 pins over
    PASS  placement, size, grid, structure, macros, crossings, equiv, parasitics, corners, lvs, exceptions,
          constrained, sdc, drc, routing, rtl

The electrical group also failed on the pending row for the scan input buffer, which no longer fails: the stitch's port buffer (85af17e) is in, and the row is removed. Setup misses on the intake's slot writes, where global routing had read -2.3 ps after repair, and hold misses on the lane input registers, as in the third routed slice.

Hold ECO trial
--------------

The ingest hold ECO (``flow/scripts/eco_hold.tcl``) was run on the routed slice (``make tcc_slice-eco ECO_SCRIPT_tcc_slice=flow/scripts/eco_hold.tcl``). Its hold repair found 245 endpoints under its 3 ps margin and added no buffer at the lane inputs (RSZ-0064). Its Vt step swapped the lane input buffers to RVT, and by its own estimate with the new nets unrouted the slice went from setup -24.00 ps and hold -19.58 ps (TNS -1.567 ns) to -20.36 ps and -17.44 ps (TNS -1.253 ns):

::

    ECO: input170 to BUFx2_ASAP7_75t_R, hold -19.25 to -16.72 ps, setup 50.71 ps
    ECO: 283 new or resized cells

The slice's own ECO script (``flow/tcc_slice/eco.tcl``, ``make tcc_slice-eco``) repairs hold the same way and then puts BUFx2 cells ahead of each data pin still under the margin, one at a time, while the pin keeps 10 ps of setup at SS. Of the 238 pins under the margin after repair, it delayed 11 lane input registers by one buffer each, which took each of them about 12 ps closer by its estimate. No pin took a second buffer and no other pin took a first one. The script prints only the buffers that it keeps, so its log does not say whether the setup floor or a hold that did not improve stopped each of them, and that was not traced. The route of the 782 touched nets ended with no violations, and sign-off's timing on the ECO database read:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup at SS
     - Hold at FF
     - Hold at TT
     - Hold at SS
   * - base
     - -24.0 ps (123 endpoints, 0.58 ns)
     - -20.0 ps (211, 1.65 ns)
     - -18.5 ps (47)
     - -15.0 ps (19)
   * - eco
     - -24.1 ps (119, 0.64 ns)
     - -18.0 ps (210, 1.47 ns)
     - -11.1 ps (35)
     - -1.7 ps (2)

The slew misses did not change. The ECO database is not the slice's hand-off.

Why the lane inputs keep missing hold
-------------------------------------

A session on the base database with both corners' parasitics (``report_checks`` and the latencies that the port budgets use) read the 245 endpoints under 3 ps of hold: 215 ``lane_body``, 14 ``lane_bank``, 8 ``lane_mine``, 7 ``lane_late`` and one bank register, every one fed from a ``lane_data`` port. Their slow-corner setup ranged from -8.8 to +59.9 ps, with a median of +11.5 ps, so the ECO's first buffer (about 12 ps at FF for 25 to 33 ps at SS) left most of them under its 10 ps setup floor. That is why it kept only 11.

::

    lane_body[12]  hold -19.58 ps  setup 59.89 ps  lane_data[1], one input buffer
    lane_body[24]  hold -13.84 ps  setup 23.57 ps  lane_data[29], input buffer and two hold buffers
    lane_mine[5]   hold -17.33 ps  setup -3.08 ps  lane_data[207], buffer, XOR2 and AND4

The input delays count from the mean clock arrival of all 8,308 registers, which is 204.7 ps at FF and 357.1 ps at SS, midway between early and late. The reference register and the lane register share only the clock port, so the 5% derate acts on both whole trees: at FF the reference arrives early and the lane register late, and at SS the other way round. That takes about 20 ps from hold at FF and 36 ps from setup at SS on every input path. The 320 lane registers are also clocked 3.7 ps after the mean at FF and 10.5 ps before it at SS (lane_body[24]: 16 ps after and 10.6 ps before), because their leaves are lightly loaded LVT buffers, whose delay grows less from FF to SS than that of the RVT clock gates and skew buffers under most of the intake's registers. Delay added on a path costs about 2.0 ps of SS setup for each ps of FF hold in LVT and 2.3 ps in RVT. At 2.0, 203 of the 245 endpoints have too little setup for the hold that they need, so no data-path ECO can mend them.

Swapping the 30 leaf and branch buffers above the lane registers to RVT, which delays them more at SS than at FF, was tried in the same session. It raised setup TNS from -0.55 ns to -10.1 ns on the paths that the lane registers launch and left 303 endpoints under the hold margin, so it is no ECO either. Swapping the 320 lane registers themselves to LVT or SLVT scan flops, which keep the footprint and need no route, gave them setup time at SS but took hold time at FF:

::

    flops   under 3 ps hold   beyond LVT delay   under 5 ps setup   setup TNS
    RVT     245               203                73                 -0.555 ns
    LVT     272               174                22                 -0.352 ns
    SLVT    310               122                 1                 -0.352 ns The lane registers need a clock that is not later than the mean at FF and not earlier than it at SS, set where the tree is built and repaired. The routed slice holds only two buffers of the useful-skew step at input port registers (``eco_port_skew_*``), and the lane registers read above hang straight from their leaves, so that step is not what clocks them late. The derate's share also falls with the tree's insertion delay, whose mean is 357 ps at SS against the 250 ps of the design plan. A change to the tree reruns the slice from its clock tree, and none has been made.

Drop and power
--------------

``signoff run signoff/tcc_slice.toml --only ir,power`` on the base database put the slice's power at 59.5 mW and failed its static drop at 2.29% on VDD and 2.22% on VSS, at bank 3's RAM (84.97, 194.45 um). Its feed points (``signoff/tcc_slice.sources.toml``) still covered the outline of the former slice, x up to 79.4 um and y up to 191 um, so the present 90.3 x 212.4 um slice had no feed along its north and east edges. With points generated again from this database by ``scripts/ir_sources.tcl``, as ``make ir-sources`` runs it (1,248 a rail, commit 6791041), ``--only ir`` read 0.30% (2.08 mV) on VDD and 0.33% (2.33 mV) on VSS and passed.

Not run
-------

The function lanes and the gate-level simulation of the routed slice were not run here, and the ECO database was judged on timing, slew and clocks alone.
