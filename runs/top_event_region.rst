Top: event sources at the merge
===============================

The top of the mended RTL (die 449.280 x 280.800 um) was placed on the views of the placed partitions of this round (``make top-place``, 4 threads). Its placement missed setup by far more than any earlier top:

::

    WC setup: WNS -245.8 ps, TNS -10742.5 ps
    BC hold: WNS -24.7 ps, TNS -5251.2 ps
    u_ingest_queue.event_flit_seq[1]$_DFF_P_/D  -245.78 (VIOLATED)

Cause
-----

The merge takes one record a cycle from six sources: the four slice queues, the ingest queue and the ledger. Each source holds its head until the merge takes it, and the take runs from the merge's select register through the source's head logic and back to the source's head registers in one cycle. The slice queues sit in the north channel, and they pulled the merge's registers there (centroid x = 317.5, y = 251.6 um). The ingest queue's entries and the ledger's event flags were placed in the south band next to their inputs from ingest (ingest queue inputs at y = 35.5 um, ledger flags at y = 38.1 um). Both loops therefore crossed the die twice. The worst path ran from the merge's grant register at (395.8, 235.4) um down to the ingest queue's head multiplexer at (304.8, 33.8) um and back up to its head register, with 241 ps of slew at the register's input. Of the failing endpoints, 96 were the ledger's flags and drop flags behind its ``event_valid``, and 22 the ingest queue's head registers.

Trials
------

A hook before global placement (``flow/tcc_top/event_region.tcl``) puts the merge and the event registers of the ingest queue and the ledger, all but the first register stage of each, in a region in the north-east corner (the north channel east of slice 2 and the east column above the buffer macros). The region guides global placement alone, and the hook after it releases the region, because the legalizer keeps every other cell out of a region and the slice configuration registers must stand in the north channel inside it. Each trial ran global placement again from the same floorplan (variant ``evtrial``, 4 threads). Slack is at SS with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Region members
     - Global placement, WNS and TNS
     - Detailed placement, WNS and TNS
     - Worst paths
   * - none
     - none
     - -482.3 ps, -23.5 ns
     - -245.8 ps, -10.7 ns
     - ledger flags and ingest queue head, from the merge's grant
   * - 1
     - 868 registers, region kept through legalization
     - -657.2 ps, -10.7 ns
     - stopped (DPL-0034, 212 cells, the slice 3 configuration registers among them)
     - ingest queue head, whose gates stayed outside
   * - 2
     - 868 registers and their fan-in gates (6,994)
     - -126.8 ps, -0.48 ns
     - -258.5 ps, -1.83 ns
     - ledger ``delta`` into ``balance``
   * - 3
     - 868 registers and 4,272 gates that feed them alone
     - -171.8 ps, -9.0 ns
     - -291.3 ps, -16.9 ns
     - two unnamed ingest queue head registers into the queue
   * - 4
     - as 3, with those two registers
     - -302.5 ps, -21.8 ns
     - not run
     - slice queues into ``u_merge.record``, ledger flags
   * - 5
     - as 2, less the fan-in of the ledger's own registers
     - -236.2 ps, -13.3 ns
     - not run
     - ledger flags and drop flags behind ``event_valid``
   * - 6
     - the whole ledger but its input registers, and the fan-in
     - -483.1 ps, -53.1 ns
     - not run
     - ledger ``return_field`` into ``delta`` and ``gain``

Trial 2 is the hook as committed. It cut the total negative slack from -10.7 to -1.8 ns, but its worst path is 12.7 ps worse than without the region. The ledger computes its next balance and its underflow and overflow flags from one set of compares, so those compares feed both the balance registers, which stay next to ingest's credit outputs, and the event flags, which go north with the merge. With the compares in the region the balance update crosses the die (trial 2), without them the ledger's head logic is left between the two (trial 5), and with the whole ledger in the region its inputs from ingest cross instead (trial 6). The ledger's loop needs a register between its compares and its flags, which changes when a ledger event reaches the merge and ``trig_vec``. That change has not been made. The ingest queue's loop no longer leads the list with the region in place.

Trials on the packed-overflow slice
-----------------------------------

The ledger now registers its detections before its flags (58eb43f), and the slice with the packed overflow gives a die of 456.192 x 285.120 um (slices at x = 0, 102.24, 196.56 and 298.8 um, buffer macros at y = 100.416 to 184.416 um). The first placement on it, with the two-box region of this hook, missed setup far worse than before:

::

    WC setup: WNS -1571.5 ps, TNS -179 ns
    u_ingest_queue.entry_flags[2][7] -> u_ingest_queue.entry_flags[2][5], 20 levels

The region's cells were spread between x = 294 and 400 um and y = 150 and 272 um, over and around slice 3, not in the two boxes. Global placement handles a region as the bounding box of its boxes, and the two boxes (the north channel east of slice 2 and the east column above the buffers) span slice 3. The hook was changed to one box, and four trials then ran from one floorplan (``make top-floorplan`` on the placed views of this round, variants of 4 threads each, slack at SS with placement parasitics and ideal clocks):

.. list-table::
   :header-rows: 1

   * - Trial
     - Region
     - Detailed placement, WNS and TNS
     - Hold at FF
     - Worst paths
   * - east
     - east column above the buffers, x = 391.1 to 456.2 um, y = 186.4 um to the top (6,428 um2), merge, ingest queue and ledger heads
     - stopped in global placement (GPL-0307, divergence)
     - not reached
     - none
   * - column
     - east column from the slices' base, y = 56.1 um to the top (14,918 um2, buffers inside), same members
     - -272.5 ps, -25.4 ns
     - -25.1 ps
     - ``u_ingest_queue.entry_flags[0][5]`` and the queue's other entry flags
   * - ledger
     - as column, without the ingest queue (526 registers, 3,722 gates)
     - -342.0 ps, -25.1 ns
     - -26.3 ps
     - the buffer's RAM enable and read pointer, the tick counter
   * - none
     - none
     - -172.4 ps, -7.26 ns
     - -24.8 ps
     - ``u_ledger.flags[41]`` to ``flags[23]``, through the flag search and the select of the flag register's load

For both one-box regions global placement reported 11,605 um2 of fixed instances in the region, while only 764 tap cells (22 um2) stand in the smaller box. In the smaller box that left a negative density target (-0.15) and the placement diverged. The cause was not found.

Without a region the flags stand beside the balances in the south (x = 354 to 372 um, y = 10 to 32 um), and the ledger's head registers at the merge in the north (y = 234 to 277 um). The worst path runs from the flags' search up to the gate that decides the move from the merge's take, at (365.6, 270.3) um, and back down to the flags' load at y = 14 um, through BUFx6f stages of 86 to 116 ps. So the ledger's take loop still crosses the die, now between its flags and its head, and the register on the detections did not pull the flags north. The ingest queue's entries stand at (400, 229) um beside the merge, and its loop is no longer on the list. Any region put either the ingest queue or the buffer's read side further from its partners than placement left them, so the region hook was taken out, and the top is placed without it (``make top-place``). The ledger's flags belong beside its head at the merge, with only the registered detections crossing the die.

Clock tree without the region
-----------------------------

The clock tree step of the top placed without a region (``make tcc_top-final``, 4 threads) stopped with RSZ-0060 after its hold repair had put in 7,578 buffers and left hold at -122.3 ps. The step was run again in variant ``ctsdbg`` with both repairs replaced by reports. After the tree, setup stood at -568.2 ps and hold at -219.9 ps. The tree hook's useful-skew step found 12 clock gates missing setup at their enables, the worst being the gate of the ledger's held balances and its clone (-631.8 and -507.5 ps), then the ingest queue's entry gates and the merge's gate, and it delayed each by up to four buffers:

::

    ECO: 12 clock gates miss setup at their enables
    ECO: clone_1_u_ledger.u_held_gate.u_icg clock delayed by 4 buffers, ENA slack -568.1 ps
    ECO: u_merge.u_gate.u_icg clock delayed by 4 buffers, ENA slack -97.4 ps
    ECO: 43 buffers of useful skew ahead of clock gates

The held gate's enable is the flags' load select, so it carries the ledger's take loop across the die as well. The hold misses that stopped the repair follow from that skew and from the branch balancing. The merge's registers behind its delayed gate are clocked about 260 ps after the mean register arrival that the scan input budgets count from (``scan_in[14]`` into ``u_merge.record[53]``, -219.9 ps). At the fast corner the configuration registers on ``clk`` are clocked 217 ps after the AXI4-Lite write registers on ``aclk`` that feed them (``u_regs.held_strobe[1]``, -188.1 ps), and at the slow corner those write registers stand 93 ps after the mean arrival that their input budgets count from (``s_axi_wstrb[3]`` into ``u_axi.write_strobe[3]``, -85.0 ps). The branch balance, made at the slow corner alone, does not hold at the fast one there.

A last trial put only the ledger's flags, head and held registers and their fan-in (399 registers, 1,118 gates) in the east column region and released it after global placement. It placed at -195.8 ps (TNS -22.9 ns), worst on the ledger's drop flags. The take loop then runs from the merge to the region and back.

The top is therefore not routed on this RTL. The ledger's head must take the merge's grant from a register, or keep a second head entry so that a take does not reach the flags in the same cycle, before the top can close. That changes when a ledger record reaches the merge, and it has not been made.

A spare entry behind the ledger's head
--------------------------------------

The ledger now moves a flag whenever the spare place behind its head is empty, into the head when the merge takes it or it is empty and into the spare otherwise (e739b7f), so the merge's take reaches the head and the spare but never the flags. The top was synthesized and placed again from the same views (``make top-place``, 4 threads):

::

    WC setup: WNS -108.5 ps, TNS -1140.7 ps
    BC hold: WNS -25.3 ps, TNS -6613.6 ps
    u_ingest_queue.event_cap_seq[0]  -108.47 (VIOLATED)
    u_buffer.occupancy[8]            -108.13 (VIOLATED)

The ledger is off the list of worst paths. The clock tree step then completed. After the tree, setup read -514.9 ps and hold -186.9 ps. The useful-skew step again delayed the clones of the ingest queue's entry gates (enables at -578.6 ps) and of the ledger's held gate (-424.5 ps). Repair left setup at -7.4 ps (TNS -0.03 ns) and hold at -142.1 ps after 294 hold buffers (RSZ-0064), worst on scan inputs beside the delayed gates' registers (``u_merge.record[54]`` SI at -186.9 ps before repair, ``north_hwm[0]`` SI at -125.3 ps after).

Global routing had no overflow (M2 at 20% of its resources, M4 at 19%). Its repair ended at setup -26.6 ps (TNS -0.085 ns, 8 endpoints, worst ``u_ingest_queue.event_flit_seq[6]``) and hold -78.1 ps after 38 more hold buffers (RSZ-0064). A timing session on the global-route database (``5_1_grt.odb`` with its SDC, global-route parasitics) read the worst hold at FF inside the register block:

::

    u_regs.g_direction[0].u_half_accept.count[5] (clock at 350.0 ps)
      -> u_regs.counter_pick[5] (clock at 564.1 ps)   -78.11 (VIOLATED, BC)
    u_axi.s_axi_bresp[1] -> u_axi.write_data[8] SI   -12.28 (VIOLATED, WC)

The counter's gated register is clocked 214 ps ahead of the read register that takes it at the fast corner. The counter's clock passes ten delay and skew buffers that the tree hook added, while the read register hangs on a leaf at the end of three long-wire repeaters that the tree's clock-net repair put in (``wire12765`` to ``wire12767``, 116 ps for one of them at FF), so its clock is mostly wire. The hook balances gates and branches at the slow corner alone, where the cells are slow, and the same RC serves both corners, so at the fast corner the cell-heavy branch arrives early. The detailed route was not started, because hold is far from met. Those repeaters come from the register tree's levels standing in the spine, and the tree is now built otherwise (runs/top_register_tree.rst).

Not run
-------

Only the top without a region went through the clock tree. The fixed area that global placement reported for the one-box regions was not traced in the placer.
