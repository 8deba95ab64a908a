Slice intake in three stages
============================

The linked-list intake (commit 9e19c3e) placed at -332.4 ps. Its worst paths ran from the lane input register through the whole intake in one cycle: matching, ranking the matching lanes, accepting them against the free slots, ordering each bank's lanes and linking them behind the bank's tail. Three changes split this work, and each took a spare cycle of the trigger latency or none.

First, the lanes are decoded at the slice input register, and the rank, accept and slot pick got a registered stage ahead of Q (commit 659b18b, latency 15). The placement report then showed the intake stage itself as the limit:

.. code-block:: text

   WC setup: WNS -167.9 ps, TNS -27041.7 ps
   -167.9 ps  depth 20  lane_mine[0]$_DFF_P_/QN -> u_intake/stage_last[4]$_DFF_P_/D
   -155.1 ps  u_intake/held       -151.7 ps  u_intake/pick_slot
   -147.5 ps  lane_mine from port slice_id[1]
    -92.2 ps  scan_out from u_intake/length[29]
    -89.3 ps  u_intake/occupancy from u_intake/head_valid[0]

Second (commit e7bc167, latency 16), a rank stage counts the matching lanes and orders each bank's lanes one cycle earlier, so the accept stage only compares ranks with the free room. Acceptance is a prefix in lane order, so the first, last and next slot of each bank are plain selects. The ranked pool of free slots was replaced by a 32-entry free list, which freed slots enter from the registered issue vector, so a slot is still reused two cycles after its issue. The slice ID is now compared from its register, because the port carries the input budget of 666.6 ps. Occupancy counts from registered issues, and each bank decides a forced sweep cycle one cycle ahead. The scan chain fix of :doc:`scan_chain_ends` removed the ``scan_out`` path. The intake groups then all had positive slack (the worst at +26.1 ps), and the bank's U loop was the limit:

.. code-block:: text

   WC setup: WNS -33.2 ps, TNS -665.4 ps
   -33.2 ps  depth 14  bank wdata_in (U loop, bank 2)
   -26.0 ps  depth 16  bank event queue stored

That run placed at 52%, because repair took 2.9% of the cell area off the scan netlist, where the outline had assumed 2.5% growth. The outline now uses the measured change, and the slice placed at 54%:

.. code-block:: text

   Cells 6716.4 um2 (6521.7 after repair), macros 1685.4 um2, taps 82.5 um2, target 54%
   Outline: die 82.584 x 193.344 um, core 80.406 x 191.160 um
   WC setup: WNS -14.2 ps, TNS -177.8 ps
   BC hold: WNS -9.4 ps, TNS -11.1 ps
   -14.2 ps  depth 17  g_bank[5].u_bank/u_ram/u_ram/rdata_out[15] -> g_bank[5].u_bank/g_event[1].stored[22]$_DFF_P_/D
   -12.6 ps  depth 13  g_bank[1].u_bank/u_ram/u_ram/rdata_out[7] -> g_bank[1].u_bank/u_ram/u_ram/wdata_in[17]
   [INFO GPL-0042] Number of overflowed tiles: 387 (0.79%)

.. image:: tcc_slice_place.png
   :width: 200

.. list-table::
   :header-rows: 1

   * - Figure
     - 9e19c3e
     - 659b18b
     - e7bc167
     - outline for repair
   * - WNS at SS (ps)
     - -332.4
     - -167.9
     - -33.2
     - -14.2
   * - TNS at SS (ns)
     - -120.0
     - -27.04
     - -0.67
     - -0.18
   * - Hold WNS at FF (ps)
     - not recorded
     - -10.6
     - -10.2
     - -9.4
   * - Placed cells
     - about 51,000
     - 44,754
     - 46,220
     - 46,293
   * - Utilization
     - not recorded
     - 53%
     - 52%
     - 54%
   * - Trigger latency (cycles)
     - 14
     - 15
     - 16
     - 16

The worst paths are now in the bank: the U loop from the macro's read data through parity to its write data, and the event queue's data. Both have x1 gates driving 4 to 13 loads, which timing repair after the clock tree can size. The clock tree has not been built, so these figures use ideal clocks and placement parasitics, and the bank views are typical only. Every figure here is an estimate.
