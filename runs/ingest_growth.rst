Ingest sized for repair growth
==============================

The ingest strip keeps its width of 236 um, between the keep-out margin and the east column, and its height is sized for 52%. Its first placement had landed at 54% because the outline counted only the synthesized cells. The outline now adds the cell area that repair adds up to detailed placement, and the taps are estimated from the platform's checkerboard.

The first attempt took a growth of 5.2%, measured on that first placement. The RTL had changed since (the timing fixes that were landing), and this netlist grew by only 2.2%, so the strip came out too tall:

.. code-block:: text

   Cells 3806.1 um2 (4004.0 after repair), macros 0.0 um2, taps 24.9 um2, target 52%
   Outline: die 236.040 x 35.520 um, core 233.874 x 33.210 um
   WC setup: WNS -75.3 ps, TNS -75.3 ps
   Design area 3914 um^2 50% utilization.

The floorplan check reads this as 50.39%, outside 52 +- 0.5. The growth was set to the measured 2.2% and the level was run again from the same netlist:

.. code-block:: text

   Cells 3806.1 um2 (3889.8 after repair), macros 0.0 um2, taps 24.3 um2, target 52%
   Outline: die 236.040 x 34.560 um, core 233.874 x 32.400 um
   WC setup: WNS -48.5 ps, TNS -49.3 ps
   BC hold: WNS -10.7 ps, TNS -36.3 ps
   Cells: 24092 standard cells (5860 flops), 789 taps, 0 macros
   Design area 3913 um^2 52% utilization.
   [INFO GPL-0042] Number of overflowed tiles: 69 (0.28%)

.. image:: tcc_ingest_place.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure
     - Growth 5.2%
     - Growth 2.2%
   * - Die (um)
     - 236.040 x 35.520
     - 236.040 x 34.560
   * - Utilization
     - 50.39%
     - 51.63%
   * - WNS / TNS at SS
     - -75.3 ps / -0.08 ns
     - -48.5 ps / -0.05 ns
   * - Hold WNS at FF
     - -10.7 ps
     - -10.7 ps
   * - Standard cells
     - 24,092
     - 24,092
   * - Routing overflow (tiles)
     - 0.27%
     - 0.28%

The core height is rounded up to whole rows (0.27 um, about 0.4 points of utilization here), so the strip tends to land below its target. The two negative endpoints are output ports: ``scan_out[3]`` (-48.5 ps, one level from ``u_up/decoded_type[2]``), which the flow times because it leaves ``scan_en`` free, and ``crd_dn_ret[3]`` (-0.8 ps). Register to register paths keep 100 ps. The report step of the second run first stopped on that port endpoint, because ``report_place.tcl`` looked for a cell behind every path point. It now skips ports, and the report was run again on the same database. Nothing was routed, so no DRC count exists.
