Top with tall slices
====================

The top was placed again with the views of the tall slice (:doc:`slice_tall_outline`) and of the re-sized ingest strip (:doc:`ingest_growth`). Its outline script derives every region from those views, and this time the north channel and the east column both came out near their minimum sizes:

.. code-block:: text

   Views: slice 85.032 x 199.104 um, ingest 236.040 x 34.560 um, buffer 16.720 x 84.000 um
   Die: 434.592 x 271.620 um (1006 rows, 1.6000:1)
   Spine 19.392 um tall (minimum 17.554), north channel 16.452 um (minimum 16.311)
   East column 54.504 um wide (minimum 50.160), own cells 3116.9 of 6597.5 um2 at density 0.55

The slices start at y = 56.064 um, where the ingest strip, the spine and the alignment of ingest's M6 straps with the slices' put them. The channels are 11.976, 4.008 and 11.976 um between the slices, and 12 um (channel D) before the east column.

.. image:: tcc_top_place.png
   :width: 600

Results
-------

.. code-block:: text

   WC setup: WNS -17.5 ps, TNS -29.7 ps
   WC hold: WNS -6.8 ps, TNS -139.6 ps
   BC hold: WNS -6.7 ps, TNS -143.1 ps
   Design area 82588 um^2 70% utilization.
   Spine registers: 320 of 320 between ingest and the slices
   [INFO GPL-0042] Number of overflowed tiles: 206420 (56.91%)

The four failing setup endpoints are top registers (``u_regs.trig_mask[0]`` at -17.5 ps, then three in ``u_ledger`` and ``u_regs``). The floorplan check passed all 32 items on the three placed levels. On the top these were pins on their edges and tracks, 4,508 partition pins on the top's tracks, macro orientation, the keep-out and its blockages, the channel widths and 16 scan chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - Square slices
     - Tall slices
   * - Die (um)
     - 514.944 x 321.840
     - 434.592 x 271.620
   * - Die area (um2)
     - 165,730
     - 118,043
   * - North channel (um)
     - 107.376
     - 16.452
   * - East column (um)
     - 50.184
     - 54.504
   * - Utilization
     - 49%
     - 70%
   * - WNS / TNS at SS
     - -253.9 ps / -98.1 ns
     - -17.5 ps / -0.03 ns
   * - Hold WNS (SS / FF)
     - -6.6 / -6.5 ps
     - -6.8 / -6.7 ps
   * - Cells
     - 35,268
     - 32,151

The top RTL changed between the two runs, so the change in slack belongs mostly to the RTL. The routability estimate counts every tile over a partition, where the top may use M7 alone, so its overflow share is high on both runs and does not predict routing. Routing has not been run, so this remains unchecked, and so does the DRC count. The partition timing comes from models of placed databases with ideal clocks, and the SRAM views are typical only, so every figure here is an estimate.
