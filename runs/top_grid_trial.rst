Top: trial of a third M8 pair and 4 um M9 straps
================================================

The sixth routed top (runs/top_sixth_route.rst) dropped 2.52% on VSS at ingest's middle, 0.02 points over the limit. Its drop script, rerun with M8's resistance scaled to a third pair every 5.4 um, read 2.03%, and with M9's scaled to 4 um straps 2.43%. This trial built both into the grid: M8 pairs every 1.8 um instead of 2.7, and M9 straps 4 um wide with 1.4 um between them, offset to 2.5 um so that the first stays on the die. It ran the top's stages from the floorplan in the flow variant ``try7`` with a scratch copy of the grid script (``PDN_TCL``), on 6 threads, from the same synthesis and views as the sixth run and with the flow of 94fa62d otherwise. It made no GDS. It is not a flow step, and the flow keeps the sixth run's grid.

Results
-------

- The grid builder placed the grid without errors.
- Global routing had no overflow. M6 offered 4.7% less resource (625,955 against 657,128) and carried less (8.25% against 10.53%); M4 carried more (19.00% against 18.02%).
- Repair after global routing ended at setup +0.1 ps and hold +10.0 ps, its margin, with 442 hold buffers. The sixth run ended at -25.9 ps at one endpoint.
- The detailed route did not converge. It ended after 65 passes and 1 h 35 min with 322 violations: 138 shorts, 92 spacing and 92 end-of-line markers. All of them lie on M5 in the strip under ingest (y below 10 um, x from 59 to 284 um), at ingest's south edge (y = 2.0 um). The sixth run reached 0 after 28 passes.
- That strip holds the three cell rows under ingest. The capture ports' wires cross it into ingest's south pins, and the top's M5 straps run up to ingest's edge. With three M8 pairs every 5.4 um, more of the stacks from those M5 straps up to M8 land in it. The markers were not read one by one.

``signoff run signoff/tcc_top.toml -D variant=try7 --only ir -j 8`` on this trial's database (no sign-off, nothing recorded) read:

.. code-block:: text

   VDD  Worstcase IR drop: 8.40e-03 V  Percentage drop : 1.20 %
   VSS  Worstcase IR drop: 1.20e-02 V  Percentage drop : 1.71 %

VSS reads 12.0 mV at ingest's instance point (17.7 mV in the sixth run) and 6.2 to 7.4 mV at the slices. The run also failed the stale pending row, as a run with the drop under its limit does.

Conclusion
----------

The denser grid meets the drop limit with room (1.71% against 2.5%), but it does not route: a denser M8 needs its stacks kept out of the strip under ingest. Two ways were not tried: leave M8 out of that strip, or keep the top's M5 straps short of ingest's south edge there. The three rows under ingest are then fed from M2 alone, which the third run showed to drop 8.65%. Both are left for a later run.
