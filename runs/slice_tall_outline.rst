Slice with a tall outline
=========================

The slice outline is derived from the regions of the top. The row of four slices, the channels between them (12, 4, 12 and 12 um) and the east column (three buffer macro widths, 50.16 um) must equal 1.6 times the height of the south band, the slice and the north channel. The south band is the taller of the keep-out margin and the ingest strip with the spine, and the north channel is sized from the slice's event and configuration nets. At the slice's core area for 54% this gives a die 2.38 times as tall as it is wide. The outline script printed:

.. code-block:: text

   Cells 6860.6 um2 (7032.1 after repair), macros 1685.4 um2, taps 84.9 um2, target 54%
   Top regions: south band 53.35 um, north channel 16.31 um, channels 40.0 um, east column 50.16 um
   Banks: 6, column 100.80 um; lane pins: 320 over 17.55 um; aspect 2.38
   Outline: die 85.032 x 199.104 um, core 82.836 x 196.830 um

The core now also allows for the cells that repair adds. On the square six-bank run the placed cells came to 2.5% over the synthesized area, and the earlier outline had ignored this, so that run landed at 54.84%. The tap estimate now follows the platform's checkerboard (one tap every 50 um of a row), where it had assumed one every 25 um.

The banks stand in two columns of three against the west (MY) and east (R0) edges, flush with the north edge of the core. The lane pins sit on the east edge at the south end, and the intake logic fills the south half below the banks.

.. image:: tcc_slice_place.png
   :width: 200

Results
-------

The report after detailed placement, at SS with placement parasitics and ideal clocks:

.. code-block:: text

   WC setup: WNS -368.7 ps, TNS -185617.2 ps
   BC hold: WNS -9.2 ps, TNS -9.2 ps
   Cells: 51436 standard cells (4920 flops), 2365 taps, 6 macros
   Design area 8749 um^2 54% utilization.
   [INFO GPL-0042] Number of overflowed tiles: 774 (1.49%)

The floorplan check passed all 14 items on this database, with ``PASS tcc_slice utilization 53.66% of the core in cells, taps and macros (target 54.0% +- 0.5)``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Square outline
     - Tall outline
   * - Die (um)
     - 134.664 x 124.800
     - 85.032 x 199.104
   * - Utilization
     - 54.84%
     - 53.66%
   * - WNS / TNS at SS
     - -295.5 ps / -418.9 ns
     - -368.7 ps / -185.6 ns
   * - Hold WNS at FF
     - -7.8 ps
     - -9.2 ps
   * - Standard cells
     - 58,205
     - 51,436
   * - Routing overflow (tiles)
     - not recorded
     - 1.49%

The two runs do not use the same RTL. The tall run used the slice RTL with the timing fixes then in progress (not yet committed), so the change in slack belongs to the RTL and not to the outline. The worst paths still start at ``slice_id_q`` and end in the intake queue registers (``u_intake/head``), 29 levels deep.

Open
----

Cells after detailed placement came to 2.0% over the synthesized area on this RTL, and the taps to 69 um2 against 85 um2 estimated, so utilization landed 0.34 points under the target. A growth of 1.7% would centre it. The growth depends on how far timing is missed, because the RTL that CI synthesized at the last commit grew 5.8% by global placement and reached 55.15%. Nothing was routed, so no DRC count exists. The bank views are typical only, so the slack is an estimate.
