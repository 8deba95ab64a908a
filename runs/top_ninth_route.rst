Top: ninth routed run, a buffer on every port
=============================================

This run built the top from synthesis with the flow of c8c4eb9 on the views of the third routed slice and ingest's ECO database, on 8 threads, in a build folder of its own (``make tcc_top-final`` with the partitions' stamps held). Against the sixth routed top (runs/top_sixth_route.rst) it has a buffer on every port, with the capture buffers fenced into rows under ingest (runs/top_port_buffers_trial.rst), 4 um M9 straps, and partition views that take their setup times at a 100 ps input slew and hold every data input to 100 ps (runs/flat_view_slew.rst).

The session that started its detailed route ended in the route's fourth pass. The route was started again from the global route's database and took 1 h 9 min, from 9,379 markers after the first pass to 0. From the fifth to the nineteenth pass about 260 markers stayed on M5 along the north and south die edges, where port wires meet the VSS rails of the top row of rows, and the router cleared them in its last passes. From synthesis to GDS the top took about 1 h 45 min of run time.

Layout
------

The tree hook gave 31 buffers of useful skew ahead of clock gates and none ahead of input port registers. Repair after the tree ended at setup -25.2 ps and hold -70.6 ps with 480 hold buffers. Global routing had no overflow (M2 22.6%, M3 16.7%, M4 18.2%, M5 6.2%, M6 10.1%, M7 0.8%), and its repair ended at setup +0.013 ps and hold +10.0 ps with 397 hold buffers.

Sign-off
--------

``signoff run signoff/tcc_top.toml -j 4`` on the final database, from a checkout of c8c4eb9. SIGNOFF FAIL. DRC passes. The items that fail or stay open (shortened; the shift mode repeats the func mode):

.. code-block:: text

   fail setup/func/SS: -0.02995 ns (at least 0), _36474_/QN to u_ingest_queue.event_flit_seq[3]$_DFF_P_/D; 9 of 13413 endpoints miss, by 0.155 ns in all
   fail hold/func/SS: -0.016616 ns (at least 0), north_drop[10]$_SDFF_PN0_/QN to u_merge.record[37]$_DFF_P_/SI; 5 of 13411 endpoints miss, by 0.03978 ns in all
   fail hold/func/TT: -0.016514 ns (at least 0), same path; 15 of 13411 endpoints miss, by 0.09268 ns in all
   fail hold/func/FF: -0.017201 ns (at least 0), u_ledger.event_time[9]$_DFF_P_/QN to u_merge.record[73]$_DFF_P_/D; 112 of 13411 endpoints miss, by 0.6176 ns in all
   fail slew/func/SS: 20 pins over; worst u_slice0/cfg_timeout[9] 0.2373 ns (at most 0.1), u_slice3/cfg_time[4] 0.2129 ns (at most 0.1)
   fail slew/func/TT: 15 pins over; worst u_slice0/cfg_timeout[9] 0.2312 ns (at most 0.1)
   fail slew/func/FF: 13 pins over; worst u_slice0/cfg_timeout[9] 0.2285 ns (at most 0.1)
   fail pending/port_buffers: nothing fails under the pending row tcc_top:electrical:port_buffers: remove the row
   fail port_skew/func/SS/clk: 0.054647 ns (at most 0.04444), u_trigger.trig_vec[9]$_SDFF_PN0_/CLK at 0.5845, mean 0.5298; 63 of 148 port registers over
   fail port_skew/func/TT/clk: 0.054948 ns (at most 0.04444), same register; 11 of 148 port registers over
   fail port_skew/func/FF/clk: 0.055857 ns (at most 0.04444), same register; 11 of 148 port registers over
   fail slew/func/TT (clocks): 198.6 ps (at most 60), u_ledger.event_time[11]$_DFF_P_/CLK; 56 of 5261 pins over
   fail drop/VDD: 5.1983 % (at most 2.5), 36.4 mV at input555 (110.079, 0.27)
   PASS  drc          3 of 3 items passed, 12342 s
   fail tcc_ingest, tcc_slice (levels): no run of its own has judged this GDS
   SIGNOFF FAIL tcc_top (not signed off): 24 passed; failed: clocks, electrical, levels, record; open: ir, slack

Every port now has its buffer, and port_buffers passes (1,576 ports without one in the sixth run). LVS, routing, equivalence, crossings, grid, macros, power, coverage, gate simulation and the bench pass.

The data slew misses moved. The views now hold each partition input to 100 ps, and the top drives the slices' configuration inputs (``cfg_timeout``, ``cfg_time``) from the register block in the east column at up to 237 ps. The sixth run had 11 pins over the 320 ps cell limit instead. Why repair after global routing left these nets over the views' limit was not read.

Port skew now fails at the trigger vector's output registers, which sit 55 ps after the mean of the 148 port registers (44.4 ps allowed); the sixth run passed it. The clock slew is 198.6 ps at 56 pins (202.3 ps at 82 in the sixth), again on the ledger's registers. The levels items fail because this run's build folder held no sign-off run of the partitions' GDS, and the record items because the run was not recorded.

Setup is about where it was (-29.9 ps against -27.3 ps, into the same ingest queue registers). Hold at FF is worse (-17.2 ps at 112 endpoints against -6.4 ps at 9), while repair after global routing read it as met with 10 ps to spare. The misses run from the ledger and the drop counters into the merge's record registers. Why the flow's repair and sign-off differ by 27 ps there was not read.

The drop analysis (signoff's ``ir`` step, logs of this run) read the capture rows as the worst spot:

.. code-block:: text

   VDD: Worstcase IR drop: 3.64e-02 V   (input555 VDD on M1 at 110.079, 0.270 um)
   VSS: Worstcase IR drop: 2.20e-03 V

That is 5.2% on VDD against 2.5%, at 624 nodes on the rails of the capture buffer rows under ingest, from x = 90 to 260 um. Those rows lie in the 2 um strip between the die's south edge and ingest. The drop grows along the rows toward the middle of the strip, as if the rows took their supply along the M1 and M2 rails from outside it. How the grid's straps reach the strip was not read. VSS fell from 2.52% in the sixth run to 0.31% with the 4 um M9 straps. The rows need a connection to the grid of their own, which no run has tried yet.
