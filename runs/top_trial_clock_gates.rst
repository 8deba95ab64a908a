Top: trial runs on the clock gates
==================================

Four trial runs of the top from synthesis to global routing, made while the slice was being routed, to settle the top's clock tree before its run on the final views. They ran in a separate build on 4 threads with ``make tcc_top-grt``, on the slice's views written from its database after the clock tree (``4_cts``), with the flow of commits bdf4163 to a02c406 and the RTL of 1ce5850. None of them was routed in detail; the top's real run takes the slice's final views.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Ingest views from
     - Registers behind the tree (SS, ps)
     - Setup after repair at global route
     - Hold at global route
   * - A
     - the flow of bdf4163
     - its database after the tree
     - 440 to 681
     - stopped in global routing
     - not reached
   * - B
     - M7 partition straps (a57e8db), leaf clusters of 16 sinks within 40 um
     - its routed database before the hold ECO
     - 460 to 635
     - -132.0 ps, TNS -1.59 ns
     - +7.1 ps
   * - C
     - B, and repair clones no gates (``SKIP_GATE_CLONING``)
     - same
     - not read
     - -116.2 ps, TNS -1.06 ns
     - not read
   * - D
     - C, and useful skew at the clock gates after the tree
     - same
     - not read
     - -57.8 ps, TNS -0.22 ns
     - +9.9 ps

The register figures are the slow corner's late arrivals at the clock pins of the top's own registers that no clock gate drives, read with placement parasitics and clock wires estimated on M5. B changed the views and the grid as well as the clusters, so its gain is not the clusters' alone. The tree builder prints that ``-obstruction_aware`` is obsolete in this version (CTS-0128), so that flag did nothing.

Registers and clock gates
-------------------------

In A the latest registers sat in the east column, behind leaf buffers far from their branch (``u_buffer.read_ptr``, ``u_buffer.queued`` at about 670 ps), and the earliest behind the ledger's head-event gate, whose gated net spans about 100 um of the north channel (``u_ledger.event_time`` at 447 ps, leaf slew 148 ps). The clock gates hang on a macro tree of their own (``CTS-0011 Clock net "clk" for macros has 49 sinks``), at 306 to 545 ps on their clock pins, and the tree builder itself makes copies of some of them (``clonenet_1_u_ledger.held_gclk`` appears in its first listing, and no earlier database holds a clone).

In B to D the worst path at global route ends on the enable of such a copy, ``clone_1_u_ledger.u_held_gate.u_icg/ENA``. In D the top's clock hook puts buffers ahead of a gate's clock pin while the slow corner's setup TNS falls and the fast corner's hold stays within the margin, before the SRAMs join the tree:

.. code-block:: text

   ECO: u_merge.u_gate.u_icg clock delayed by 4 buffers, enable slack -44.7 ps, setup TNS -4957.5 to -4936.2 ps
   ECO: u_ingest_queue.g_entry[2].u_gate.u_icg clock delayed by 1 buffers, enable slack 1.4 ps, setup TNS -4936.2 to -4908.2 ps
   ECO: 28 buffers of useful skew ahead of clock gates

and repair at global route ended at:

.. code-block:: text

   final |       9 |     135 |       68 |      0 |    17 |    +0.0% |  -57.789 |     -220.0 |      -68.2 |      2 | clone_1_u_ledger.u_held_gate.u_icg/ENA

Global routing
--------------

D routed globally with no overflow. The M7 straps over the partitions took M7 to 0.93% use:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              991723        193734           19.54%             0 /  0 /  0
   M3             1169551        181461           15.52%             0 /  0 /  0
   M4              935125        169237           18.10%             0 /  0 /  0
   M5              862058         52462            6.09%             0 /  0 /  0
   M6              687453         77816           11.32%             0 /  0 /  0
   M7              714568          6633            0.93%             0 /  0 /  0

Every branch was balanced to slice 0's at 563 ps with 47 delay buffers, as in the first routed top.
