Ingest: hold ECO with room for flat timing
==========================================

Flat timing of the sixth routed top read ingest's hold at -2.8 ps at FF on 260 endpoints, where ingest's own sign-off of its hold ECO database met hold (+0.7 ps). A partition's hold reads 4 to 6 ps worse in flat timing than alone, and the hold ECO (``flow/scripts/eco_hold.tcl``) repairs to 3 ps. Two trials reran that ECO on ingest's routed base database with a larger margin, as flow variants beside the hand-off (``eco2`` and ``eco3``), with the ECO script's margins made settings. Neither became the hand-off, and the ECO script and ingest's settings were put back as they were.

Results
-------

.. list-table::
   :header-rows: 1

   * - Variant
     - Hold margin
     - Setup kept by repair
     - Hold buffers
     - Outcome
   * - ``eco`` (hand-off)
     - 3 ps
     - none given
     - 32
     - SIGNOFF PASS: setup +0.9 ps, hold +0.7 ps (runs/ingest_hold_eco.rst)
   * - ``eco2``
     - 8 ps
     - 5 ps
     - 80, and 56 cells swapped to RVT
     - routed clean; sign-off's timing group failed setup at SS by 0.7 ps on 2 endpoints, hold met
   * - ``eco3``
     - 6 ps
     - 8 ps
     - 37
     - the ECO's detailed route stopped with DRT-1231 and left 209 violations

``signoff run signoff/tcc_ingest.toml -D variant=eco2 -j 3``, stopped once its timing group had reported:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 3956 s
         fail setup/func/SS: -0.000668 ns (at least 0), cap_up_data[331] to u_up/in_data[331]$_DFF_P_/D; 2 of 11722 endpoints miss, by 0.000794 ns in all

The failing path is a capture path with three hold buffers and the input buffer between ``cap_up_data[331]`` and its register. The ECO's own timing had kept 5 ps of setup on it. The new buffers' nets are not extracted in that session, and their routes came out about 6 ps slower.

``eco3``:

.. code-block:: text

   [ERROR DRT-1231] Pin u_dn/marked_payload\[536\]$_DFF_P_/D does not have access point
   Error: eco_hold.tcl, 59 ECO: the router left 209 violations

Next
----

The capture registers of ingest are clocked about 38 ps ahead of the mean register arrival that its budgets count from, which leaves the capture paths little setup once they carry hold buffers. The useful-skew step for input port registers that the slice's tree hook now runs would serve ingest too. The ECO's router needs the step that the pin-access stop calls for: destroy the wires of the nets around a pin without an access point and route again. Neither was done here, so ingest's flat hold at FF stays open.
