Flat timing: the slice view's setup time at an ideal slew
=========================================================

Flat timing of the sixth routed top (runs/top_sixth_route.rst) missed setup by 44.7 ps at SS on ``u_regs.timeout[5]`` in the east column into ``u_slice0/timeout_q[5]``, while the top's own sign-off, which reads the slice as its timing view, met the same path. This record splits the path at the slice pin and compares the two readings. It was read from the sixth top's sign-off database and its SS parasitics in an OpenROAD session of its own, and from the flat timing report of that run. Nothing was rebuilt for it.

The two readings
----------------

Both sessions see the same launch and the same wire up to the slice pin: the register's clock arrives at 562.4 ps, and the data reaches ``u_slice0/cfg_timeout[5]`` at 1110.8 ps. The top's repair left that net on a BUFx3 over a long wire, and the slew at the pin is 548.9 ps.

.. code-block:: text

   top, slice view      3   48.1  199.8  117.5  932.9 ^ place5590/Y (BUFx3_ASAP7_75t_L)
                                   548.9  177.9 1110.8 ^ u_slice0/cfg_timeout[5] (tcc_slice)
                                         139.0 1178.5   library setup time
                                                 67.7   slack (MET)

   flat                  1    1.5   35.9  290.7 1223.6 ^ u_slice0/hold18670/Y (BUFx2_ASAP7_75t_R)
                                               1303.9   data arrival time
                                                -44.7   slack (VIOLATED)

In the slice, the first cell behind the pin is a hold buffer, which takes 112.8 ps of its 290.7 ps (wire included) at that input slew. The view gives ``cfg_timeout[5]`` one setup time, -139.0 ps, as a scalar rather than a table against slew, and ``write_timing_model`` took it at the ideal slew of a port without a driver. Read at the real slew, the slice's own segment from its pin is 193.1 ps and its register's clock arrives 254.4 ps after the pin, so the setup time that the top should have read is -26.6 ps (193.1 + 34.7 - 254.4, the register's own setup time being 34.7 ps), 112.4 ps less than the view's -139.0 ps allows. That difference is the whole gap between the two readings. The budgets were not at fault, and neither was the top's tree on this path: the launch register is 86 ps later than the top's mean, but both readings include that.

Fix
---

The views now take their setup times at an input slew of 100 ps and hold every data input to that slew with a ``max_transition`` in the Liberty view, which the top's repair keeps (``flow/tcc_top/views.tcl``). Hold times are still taken at an ideal slew, which is the worse case for hold. Written this way from the second routed slice, the view gives ``cfg_timeout[5]`` a setup time of -110.0 ps instead of -139.0 ps, and 371 data inputs carry the limit. Flat timing with views of this kind has not been run yet: it needs a top built on them.

Other partition outputs are modelled against their load by tables, so the paths from a partition into the top were not affected in this way.
