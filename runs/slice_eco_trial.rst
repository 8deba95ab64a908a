Slice: first timing ECO on the routed slice
===========================================

This run took the slice's second routed database (runs/slice_second_route.rst) through ``make tcc_slice-eco`` with the ECO scripts of 6fa81e6, on 6 threads beside the top's route. It was a trial of the ECO as the slice's hand-off, and it made the slice worse: the slice keeps its base database, and ``ECO_LEVELS`` still holds ingest alone.

What the ECO did
----------------

Read with the base database's SPEF, the slice started at setup -47.0 ps and hold -5.4 ps (both corners loaded in one session). In order:

- Clock slew (``eco_clock_slew.tcl``, aim 62 ps at the slow corner): 157 clock pins over the aim (worst 116.1 ps). Three rounds of sizing left 27 (92.8 ps): the RAM clock pins, each 25 fF and 13 to 26 um from the register leaf that the clock hook hangs it on, the flops of those leaves, and clock gates up to 72 um from their leaf. 12 buffers at far sinks then left 3 pins at 62.5 to 63.0 ps, counted with the split nets unextracted.
- Clock gates: 15 buffers of useful skew ahead of gates whose enables missed setup.
- Data slew: 31 buffers on 30 nets.
- Setup and hold repair, ending in estimate (new nets unrouted) at setup -16.6 ps and hold -17.5 ps (TNS -71.4 ps). Hold repair stopped at ``lane_body[12]`` (RSZ-0064) and added 5 hold buffers.

That made 570 new or resized cells. With the signal nets of every cell within 1 um of them, 13,347 nets lost their wires. The incremental global route was still in its rip-up passes after 58 minutes on one thread, and that run was stopped. The rerun let the global route end with overflow after 10 passes (``ECO_GRT_ARGS``, 6fa81e6; GRT-0115). The detailed route then reached 0 violations in 8 passes (36,883 after the first), in 52 minutes and 20.7 GB.

Sign-off
--------

``signoff run signoff/tcc_slice.toml -D variant=eco -j 4`` was stopped after its timing, electrical, clock, bench and coverage groups had reported. DRC, drop, power and gate simulation had not run, and nothing was recorded.

.. code-block:: text

   fail slew/func/SS: 74 pins over; worst u_intake/_46565_/B1 0.6885 ns (at most 0.32)
   fail setup/func/SS: -0.099604 ns (at least 0), u_intake/stage_slot[13]$_DFF_P_/QN to u_intake/g_slot[13].msg[16]$_DFF_P_/D; 243 of 12056 endpoints miss, by 4.127 ns in all
   fail hold/func/FF: -0.07843 ns (at least 0), u_intake/g_slot[3].msg[33]$_DFF_P_/QN to u_intake/g_slot[29].msg[33]$_DFF_P_/SI; 236 of 12056 endpoints miss, by 5.661 ns in all
   fail slew/func/TT: 238.97 ps (at most 60), u_intake/g_slot[5].msg[33]$_DFF_P_/CLK; 65 of 5560 pins over

Against the base database (setup -47.3 ps, hold -5.1 ps at FF, 11 data pins over the slew limit, clock slew 83.1 ps at 57 pins), every figure is worse. All the worst items lie in the intake queue, the most crowded part of the slice, where most of the 13,347 nets were routed again. These paths were not read one by one. Two things stand out:

- The ECO's own timing was far from sign-off's (setup -16.6 against -99.6 ps, hold -17.5 against -78.4 ps). Nets that the ECO split or added had no extracted wires in its session, and about a quarter of the slice was routed again after that timing.
- The worst clock pin (239 ps) is on a slot clock whose buffer the clock step had sized up. The ECO routes a resized buffer's nets again without their non-default rule, and its global route was allowed to end with overflow.

What follows
------------

In the slice, the clock fixes belong in the tree step. There, the RAM clock pins get a buffer of their own when the hook hangs them on the register tree, rather than after routing. The ECO stage stays for small repairs. It needs a much smaller set of nets to route again before it can serve the crowded intake queue.
