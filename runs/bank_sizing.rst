Slice size against the bank count
=================================

``make bank-sizing`` synthesizes the slice as the flow does (Yosys with the slang front end, RVT and LVT cells, no ABC adder map) at each accepted bank count and prints the cell count of the synthesized netlist, the bank macros included. Commit 6c702b2 gave:

.. code-block:: text

   BANKS=6: 49663 cells
   BANKS=7: 54383 cells
   BANKS=8: 58711 cells

Each bank with its pipeline adds about 2,130 cells and 280.9 um2 of macro, and the rest of the difference comes from the intake's wider bank lists. The estimate of the specification is 23,000 cells a slice, so the count nearest to it is at 6 banks, which the design uses. The intake queue holds 33,486 of the 49,663 cells at 6 banks: its 32 slots are linked into one list for each bank, eight lanes are written into them each cycle, and two pipeline stages of eight lanes stand ahead of them.

At 6 banks the ten most common cell types, by function and drive strengths summed, are:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Share
   * - OAI22
     - 9,578
     - 19.3%
   * - BUF
     - 7,510
     - 15.1%
   * - DFFHQN
     - 5,560
     - 11.2%
   * - INV
     - 2,960
     - 6.0%
   * - NAND2
     - 2,954
     - 5.9%
   * - OR4
     - 2,836
     - 5.7%
   * - AO21
     - 1,980
     - 4.0%
   * - OA21
     - 1,837
     - 3.7%
   * - OA211
     - 1,693
     - 3.4%
   * - AND2
     - 1,424
     - 2.9%

The OAI22 cells are mostly the slot multiplexers of the intake, and many of the buffers are removed again by repair, so the slice places at 46,293 cells (:doc:`slice_intake_stages`). Every flop is swapped for the scan flop SDFHx1 after the floorplan.
