Scan chains ending at their pins
================================

After the ingest strip was sized for repair growth (:doc:`ingest_growth`), its worst setup path was no longer in the logic but on a scan output:

.. code-block:: text

   -48.5 ps  depth  1  u_up/decoded_type[2]$_DFF_P_/QN -> scan_out[3]
   -0.8 ps   depth  3  u_dn/fields_n[17]$_DFF_P_/QN -> crd_dn_ret[3]
   35.6 ps   depth  1  u_up/u_compact/out_fields_n[3][11]$_DFF_P_/QN -> scan_out[1]

The last flop of a chain drives ``scan_out`` in func mode as well, and the functional SDC gives every partition output the budget of a quarter period. The stitch ordered each chain in columns, so its last flop could lie anywhere along the strip, up to 200 um from the pin. The slice showed the same fault (``scan_out`` at -92.2 ps from ``u_intake/length[29]``).

The stitch now ends each chain at the flop nearest its ``scan_out`` pin, unless that flop is the first stage of a synchronizer. The long wire moves into the middle of the chain, where only the 10 ns shift clock times it.

.. code-block:: text

   WC setup: WNS -3.6 ps, TNS -3.6 ps
   BC hold: WNS -10.6 ps, TNS -36.3 ps
   -3.6 ps  depth  3  u_dn/fields_n[17]$_DFF_P_/QN -> crd_dn_ret[3]
    5.7 ps  depth  1  u_up/u_accept/free_rank[0][11]$_SDFF_PP0_/QN -> scan_out[1]
    9.1 ps  depth  1  u_up/decoded_credit[7]$_DFF_P_/QN -> scan_out[3]

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS / TNS at SS
     - -48.5 ps / -49.3 ps
     - -3.6 ps / -3.6 ps
   * - Worst scan output
     - -48.5 ps
     - +5.7 ps
   * - Hold WNS at FF
     - -10.7 ps
     - -10.6 ps
   * - Utilization
     - 52%
     - 52%

Both runs use the same netlist (commit 24c1d5d's ingest RTL) with ideal clocks and placement parasitics. The remaining worst path, ``crd_dn_ret[3]``, is a port path of three cells. The clock tree has not been built, so the port budgets, which count from the mean clock arrival, are not yet judged with real latency.
