Top placement with square slices
================================

The first placement of ``tcc_top`` used the views of a six-bank slice that was 106.2 x 158.4 um, roughly square. Four of them side by side set the die width, and the 1.6:1 rule then set a height that the slices and the north channel did not need. The outline script reported the result:

.. code-block:: text

   Die: 514.944 x 321.840 um (1192 rows, 1.6000:1)
   Spine 20.160 um tall (minimum 17.554), north channel 107.376 um (minimum 16.311)
   East column 50.184 um wide (minimum 50.160), own cells 2902.3 of 7338.2 um2 at density 0.55

Placement through detailed placement gave these figures at SS with placement parasitics and ideal clocks:

.. code-block:: text

   WC setup: WNS -253.9 ps, TNS -98144.8 ps
   WC hold: WNS -6.6 ps, TNS -132.1 ps
   BC hold: WNS -6.5 ps, TNS -155.3 ps
   Design area 81928 um^2 49% utilization.
   [INFO GPL-0042] Number of overflowed tiles: 203489 (39.96%)

Diagnosis
---------

The north channel was 107.4 um tall where its nets need 16.3 um, so about a third of the die held nothing but the top's own cells spread thin. The east column was already at its minimum of three buffer macro widths, so the die could not be made narrower without making the slices narrower. The channel waste comes from the slice shape alone: a square slice makes the row of four wide, and the 1.6:1 rule turns that width into height.

Fix
---

The slice outline is now derived from the top's regions. ``flow/tcc_slice/outline.tcl`` solves 4 w + channels + east column = 1.6 (south band + h + north channel) for the slice die width w and height h at the slice's core area, so the row of slices, the ingest strip and spine below it, the north channel above it and the east column meet the 1.6:1 outline with their minimum sizes. The result is recorded in :doc:`slice_tall_outline`.

.. list-table::
   :header-rows: 1

   * - Figure
     - Square slices
     - Tall slices
   * - Slice die (um)
     - 106.2 x 158.4
     - see :doc:`slice_tall_outline`
   * - Top die (um)
     - 514.9 x 321.8
     - see :doc:`top_tall_slices`
   * - North channel (um)
     - 107.4 (16.3 needed)
     - see :doc:`top_tall_slices`

Nothing was routed, so no DRC count exists. The timing above rests on the partitions' timing models from placed databases and on the typical-only SRAM views, so it is an estimate.
