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

The electrical group also failed on the pending row for the scan input buffer, which no longer fails: the stitch's port buffer (85af17e) is in, and the row is removed. Setup misses on the intake's slot writes, where global routing had read -2.3 ps after repair, and hold misses on the lane input registers that the tree hook clocks late for their setup budget, as in the third routed slice.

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

The slew misses did not change. The hold misses come from the useful-skew step at input port registers (``flow/scripts/eco_gate_skew.tcl``), which accepts a hold of -25 ps at the delayed registers because it counts on the hold repair after it to add delay on the input paths. Repair does not add it there, and the ECO's buffers reached only 11 of the pins, so the step has to keep the fast-corner hold margin itself. That change reruns the slice from its clock tree, and it has not been made. The ECO database is not the slice's hand-off.

Not run
-------

The function lanes and the gate-level simulation of the routed slice were not run here. The drop and power checks of the base database were stopped unfinished at landing, and the ECO database was judged on timing, slew and clocks alone.
