Top: trial of port buffers under ingest
=======================================

The sixth routed top left 1,576 ports without a buffer, because its flow set ``DONT_BUFFER_PORTS`` so that the capture ports ran straight into ingest's pins 2 um inside the south edge. This trial ran the top from its views to detailed routing in a build folder of its own (4 threads), on the second routed slice's and ingest's databases, with the flow of 154150b: a buffer on every port, the rows under ingest laid again for the capture buffers, 4 um M9 straps, and partition views that hold their inputs to 100 ps. It made no GDS and had no sign-off run. Three attempts led to the present flow.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What changed
     - Outcome
   * - 1
     - every port buffered (2,145 input and 194 output buffers), three more rows under ingest (1.08 to 1.89 um, 19 taps)
     - placement legal; global routing stopped with 125 overflowing gcell edges (GRT-0116), 122 of them on M3 over ingest at x = 212 to 215 um
   * - 2
     - an exclusive region over the rows under ingest for the capture buffers, other cells moved north of ingest before each legalization, the capture cells locked after the tree
     - placement legal, no global overflow; repair after global routing ended at setup -24.7 ps (``u_ingest_queue.event_flit_seq[6]``) and hold within its 10 ps margin; the detailed route stopped at 56 markers after 30 passes, and the run was stopped
   * - 3
     - the topmost new row dropped (rows up to 1.62 um)
     - in the next top run

In the first attempt the overflow came from two nets of ingest's scan input 2, whose pin is on ingest's north edge. Repair put a buffer on it over ingest, and the legalizer moved the buffer to the nearest row, which was now one of the rows under ingest at y = 1.08 um, so its wires had to cross ingest, where the top has no track. The legalizer keeps a region's members in it but does not keep other cells out, so the fence script moves every other cell that stands in the strip or over ingest to just north of ingest before each legalization.

In the second attempt the capture ports took 2,065 cells in the region, and the tree's hold repair added none to the capture nets. The detailed route's last markers were 39 M5 spacing markers at y = 1.913 to 1.957 um between VDD and capture nets, all along the capture span, where the supply's via stacks on the rail at 1.89 um meet the capture wires entering ingest's M5 pins at 2.112 um, and 8 at the north edge (x = 396.9 um) between a VSS M7 strap and the net of ``s_axi_rdata[11]``, whose new output buffer reaches its M7 pin beside the strap end.

.. code-block:: text

   Metal Spacing   srcs: net:VDD net:net124              bbox = (72.7680, 1.9130) - (72.7920, 1.9570) on Layer M5
   Lef58EolKeepOut srcs: net:VSS net:s_axi_rdata[11]     bbox = (396.9560, 265.6920) ... on Layer M7

Detailed route, markers after passes 0 to 3 and at the end: 13,449, 2,434, 1,678, 424, then 56 from pass 28 on.

Open
----

The row fix is in the flow (the rows' tops now stay 0.45 um below ingest). The marker at ``s_axi_rdata[11]`` is not fixed: its pin stands beside the end of a VSS M7 strap, and the pin script does not yet keep M7 pins clear of strap ends. The trial's database has no sign-off run, so the port buffers' effect on the drop, slew and timing at sign-off is not known yet.
