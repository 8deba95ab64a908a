Top with the final slice views
==============================

The top was placed again with the views of the slice whose intake runs in three stages (:doc:`slice_intake_stages`, commit 6c702b2) and of ingest with its chains ending at their pins (:doc:`scan_chain_ends`). The outline script derived the regions from those views:

.. code-block:: text

   Views: slice 82.584 x 193.344 um, ingest 236.040 x 34.560 um, buffer 16.720 x 84.000 um
   Die: 425.520 x 265.950 um (985 rows, 1.6000:1)
   Spine 19.392 um tall (minimum 17.554), north channel 16.542 um (minimum 16.311)
   East column 55.224 um wide (minimum 50.160), own cells 3036.7 of 6532.8 um2 at density 0.55

.. image:: tcc_top_place.png
   :width: 600

Results
-------

.. code-block:: text

   WC setup: WNS -17.4 ps, TNS -25.4 ps
   WC hold: WNS -7.0 ps, TNS -215.1 ps
   BC hold: WNS -6.8 ps, TNS -203.5 ps
   Design area 78671 um^2 70% utilization.
   Spine registers: 320 of 320 between ingest and the slices
   [INFO GPL-0042] Number of overflowed tiles: 196681 (56.58%)

Three endpoints fail, all in the merge's record register. The worst comes from the ledger's event flag, through the source select, whose enable drives 29 loads and then 39 through a buffer, into a 5-input select of each record bit:

.. code-block:: text

   u_ledger.event_valid$_SDFFE_PN0P_/QN   131.1
   _23807_/Y (AND2x2, fanout 29)           474.8
   place5053/Y (BUFx5, fanout 39)          583.6
   u_merge.record[40]$_DFF_P_/D            835.9   slack -17.4

The paths into and out of the partitions have 336.7 ps and 483.3 ps of slack, because every partition port is registered on both sides. The same top RTL placed at +5.1 ps with the earlier, smaller slice views. The die grew by 3.5 um in width, so the east column moved and the select's wires grew.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice views of 659b18b
     - Slice views of 6c702b2
   * - Die (um)
     - 422.064 x 263.790
     - 425.520 x 265.950
   * - WNS / TNS at SS
     - +5.1 ps / 0
     - -17.4 ps / -25.4 ps
   * - Hold WNS (SS / FF)
     - -6.8 / -6.7 ps
     - -7.0 / -6.8 ps
   * - Utilization
     - 69%
     - 70%
   * - Own cells, taps left out
     - 21,940
     - 21,929

The merge select is the next RTL change to make, by registering the source choice a cycle ahead. The routability estimate counts every tile over a partition, where the top may use M7 alone, so its overflow share does not predict routing, and global routing of the top has not been run. The partition timing comes from models of placed databases with ideal clocks, and the SRAM views are typical only, so every figure here is an estimate.
