Hold buffers
============

The final databases of the first full pass held 4,888 hold buffers in each bank, 2,230 in the sequencer and 8,715 at the top, all ``BUFx2_ASAP7_75t_R`` named ``hold<N>``.
``scripts/hold_census.py`` followed each one forward to the register, macro or port pins it serves and grouped them by the startpoint of the worst min path there, from one OpenROAD session on each level's ``final.odb`` and ``final.spef`` at the slow and fast corners, in both modes.
It also estimates how many a path needs at another margin, as the slack without its chain over the delay of one buffer.

Where they sat and why
----------------------

.. list-table::
   :header-rows: 1

   * - level
     - group
     - buffers
     - cause
   * - bank
     - scan shift, flop to SI
     - 2,998
     - the 15 ps repair margin: most links meet hold at FF without their buffer, by less than 15 ps
   * - bank
     - register to SRAM input
     - 1,278
     - the SRAM models' 50 ps hold, with the SRAM clock pin 30 to 38 ps after the launching flops
   * - bank
     - input port to register
     - 537
     - minimum input delay 0 against the reference register's early arrival
   * - sequencer
     - scan shift
     - 1,870
     - the margin; about one buffer is needed at 0 ps
   * - sequencer
     - input ports (``in_data`` mostly)
     - 346
     - minimum input delay 0, while the top delivers ``in_data`` at least 20.3 ps after the reference
   * - top
     - scan shift
     - 4,316
     - the margin
   * - top
     - ``quad_data`` and ``fill_data`` into port registers
     - 3,132
     - minimum input delay 0, and 31 ps of 5% derates on 300 ps of insertion with no common clock path
   * - top
     - ahead of partition input pins
     - 743
     - repaired against the bank's views from before its slew ECO; with the current views every such pin has at least +62.5 ps at FF

Typical lines from the sampled reports (func, FF):

.. code-block:: text

   u_input.entry[233]_reg -> u_input.entry[144]_reg/SI
     launch 148.95, capture 171.28, CRPR -14.00, uncertainty 10.00, library hold 5.52,
     hold6305 14.35 ps, slack 19.56; without the buffer +5.2 ps
   fill_data_in[127]_reg -> u_even_ram.u_ram/wd_in[127]: launch 146.20 capture 184.53 CRPR -14.72
     library hold 50.00, 4 buffers 62.3 ps, slack 17.69, without -44.6
   req_data[54] -> in_request[54]_reg/D: launch 145.09 capture 174.74 CRPR 0.00 hold 5.01,
     5 buffers 65.4 ps, without -29.8

The bank's ``fill_data`` and ``req_data`` reach the worst copy at or before the bank's reference time (-11.4 ps at ``u_bank0``, -4.1 ps at ``u_bank3``, measured on the top's database), so their minimum input delay of 0 stays.
Flat timing read hold inside the banks at +11.1 ps against +10.8 ps for the bank alone (``runs/flat_timing.rst``), so the 15 ps margin on top of the 10 ps uncertainty and the derates bought nothing there.

Fix
---

The hold margin of the placement-time repairs went from 15 ps to 5 ps at all three levels, the slew ECO repairs to 8 ps again on the extracted wiring, and the bank and sequencer chains are put in order by clock leaf after the tree, as the top's already were.
Tried on the bank's clock-tree stage from one placement (the census' scratch runs):

.. list-table::
   :header-rows: 1

   * - settings
     - hold buffers at the tree
     - setup at SS
     - hold at FF after legalization
   * - 15 ps (first pass)
     - 4,501
     - +8.5 ps
     - +13.4 ps
   * - 5 ps
     - 2,280
     - +8.5 ps
     - +3.1 ps
   * - 5 ps and scan order by leaf
     - 1,391
     - +7.7 ps
     - +4.2 ps
   * - as above and SRAM clock pins one tree level up
     - 1,008
     - +10.1 ps
     - +3.6 ps

Not taken: SRAM clock pins one level up (the FIFO's ``ren_in`` write has 42.3 ps of setup at SS and needs a routed check), and a minimum on the top's own input ports, which needs the neighbouring blocks' clock-to-output. A 20 ps minimum on the sequencer's data inputs (168 to 48 buffers at its tree) is ruled out, since the sign-off holds a partition's minimum input delay at 0 or below.

Counts in the new layouts
-------------------------

Counts from the logs of the layouts built with the new settings (``runs/closure_layouts.rst``):

.. list-table::
   :header-rows: 1

   * - level
     - clock tree
     - global route
     - slew ECO
     - in all
     - first pass
   * - bank
     - 1,391
     - 217
     - 171
     - 1,779
     - 4,888
   * - sequencer
     - 153
     - 7
     - 62 (see below)
     - 160 in the signed-off layout
     - 2,230
   * - top (run on the earlier partition views, stopped in detailed route)
     - 2,181
     - 31
     - not reached
     - 2,212 so far
     - 8,715

The sequencer's first sign-off on its new layout read -0.66 ps of hold at FF on two input paths (``in_data[249]`` to ``quad_derivs[57]_reg/D``), since the sequencer had no hold repair on extracted wiring.
The top delivers those inputs at least 20.3 ps after the reference register, but a partition's minimum input delay must stay at 0 or below (the sign-off's ``sdc`` check: "min at most 0"), so the sequencer now runs the slew ECO with its 8 ps hold repair on the extracted wiring, as the bank does.

Top: why global route adds hold buffers
---------------------------------------

The new top (``build/topC``, flow of commit ``f393fa3``) met hold at FF with +3.5 ps after its tree (2,153 buffers, placement estimate), and read -37.6 ps at FF (-25.7 ps at SS, TNS -7.4 ns) once global route gave the nets routes, so its global-route stage added 1,442 more.
``scripts/clock_estimate_probe.tcl`` timed the tree database both ways in one session (log ``build/holddiag/diag.log``):

.. list-table::
   :header-rows: 1

   * - FF, path ``u_seq/grp_req[177]`` to ``g_request[1].u_request.req_data[88]_reg/D``
     - placement estimate
     - global-route estimate
   * - launch clock at ``u_seq/clk`` (branch of delay stages)
     - 207.4 ps
     - 203.4 ps
   * - capture clock at the register (top tree, gated)
     - 339.8 ps
     - 393.0 ps
   * - of which ``clkbuf_2_3_0_g_request[1]`` (wire ``clknet_0_...data_clk`` and cell)
     - 18.3 ps
     - 42.6 ps
   * - of which the ICG output
     - 17.9 ps
     - 32.7 ps
   * - hold slack
     - +20.1 ps
     - -37.6 ps
   * - clock arrival at the launch register of the worst skew pair (``report_clock_skew``, clk)
     - 359.0 ps
     - 395.5 ps

The partition branches are chains of buffers with short wires and hardly move; the top's own tree ends in gated sub-trees whose wires cross the south strip, and those move by up to 53 ps.
The tree is built and timed with clock wires at M5's resistance (``set_wire_rc -clock -layer M5`` in ``flow/cts.tcl``), while the router puts them on M2 to M4.
``scripts/net_layers.py --clock-nets`` on the routed top (``5_2_route.odb``): 1,735 clock nets with 38,736 um of wire, of which M2 16,546 um, M3 12,147 um, M4 8,548 um and M5 to M7 1,494 um.
M2 and M3 have 2.4 and 1.9 times M5's resistance per micron (the platform's ``setRC.tcl``), and the nets of the gated sub-trees detour in the busy strip: ``clknet_0_g_request[1].u_request.data_clk`` has a 42.7 um pin box and 105.4 um of wire (61.8 um of it on M3).
So the tree is balanced against wiring about half as resistive as what it gets, the capture side of the partition-to-top paths arrives later than estimated, and hold repair at global route makes up the difference with buffers.

A global route with the clock nets' layers set to M4 to M7 (``CLOCK_LAYERS=M4-M7``, ``build/holddiag/diag2.log``) left them mostly on M2 and M3 (36,139 and 18,902 um of guides) and hold at -36.6 ps, so that setting does not steer them.
Not yet tried, and each needs the top built again from its tree: timing the tree at the resistance of the layers the clock gets (M3's), or routing the clock nets on M4 and above before the signal nets.
The count stays open at 1,442 on this layout.

Trial: the tree timed at M3's resistance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock and global-route stages ran again from the same placement (``build/topC/3_place.odb``, into ``build/topH``, 5 threads), with ``flow/cts.tcl`` changed in a copy to ``set_wire_rc -clock -layer M3`` (weighted by the routed clock wire's layers, M2 to M5 come to 0.036 ohm/um, M3's own value) and everything else as in the flow:

.. list-table::
   :header-rows: 1

   * - figure
     - M5 (flow)
     - M3 (trial)
   * - hold buffers at the tree
     - 2,153
     - 2,552
   * - hold at FF at the start of global-route repair
     - -37.6 ps, TNS -7.43 ns, 944 endpoints
     - -51.6 ps, TNS -9.96 ns, 1,234 endpoints
   * - hold buffers at global route
     - 1,442
     - 393
   * - hold buffers in all
     - 3,595
     - 2,945 (-18%)
   * - setup at SS after global-route repair
     - +5.6 ps
     - +5.6 ps

The count falls by 650, but the gap between the tree's estimate and the routed clock is not closed: hold at the start of global-route repair is worse, and the worst endpoint is the same register (``g_request[1].u_request.req_data[88]_reg/D``). The detours of the gated sub-trees in the south strip (wire up to 2.5 times the pin box) are not in any per-micron figure. The setting is not taken into the flow, since the layouts of record were built without it; routing the gated sub-trees' nets first, or shortening them by placing their registers nearer their gates, is the next candidate.

Clock nets above the leaves on M4 to M7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global-route stage ran again from the top's clock-tree database of record (``build/tps_top/4_cts.odb``, into ``build/topU``, 8 threads) with ``set_routing_layers -clock M4-M7`` (``clock_min_routing_layer`` in the top's settings, commit ``cce946c``).
The guides of the routed database show where the range takes effect (odb query of ``getGuides`` on each clock net, length by layer, pin-access boxes included):

.. list-table::
   :header-rows: 1

   * - clock nets
     - M2 to M7 (flow of record)
     - M4 to M7
   * - 646 nets above the leaves (trunk, partition branches, clock-gate inputs): M2 / M3 / M4 / M5 to M7
     - 7,391 / 4,573 / 2,732 / 795 um
     - 1,288 / 1,298 / 9,447 / 5,564 um
   * - 1,090 leaf nets (reaching registers or partitions): M2 / M3 / M4 / M5 to M7
     - 22,391 / 12,614 / 5,847 / 404 um
     - 23,503 / 11,944 / 4,922 / 830 um

The router applies the clock layer range to the nets above the leaves and leaves the leaf nets on the signal layers, which is why the earlier diagnostic above, which summed all clock nets, saw no change.
With the trunk and branches on M4 and M5, the stage's hold repair at FF:

.. list-table::
   :header-rows: 1

   * - figure
     - M2 to M7
     - M4 to M7
   * - hold at FF at the start of the repair
     - -37.6 ps, TNS -7.43 ns, 944 endpoints
     - -36.6 ps, TNS -1.38 ns, 291 endpoints
   * - hold buffers at global route
     - 1,442
     - 348
   * - setup at SS after the repair
     - +3.2 ps
     - +5.7 ps

The worst endpoint is the same register (``g_request[1].u_request.req_data[88]_reg/D``), under a gated sub-tree whose leaf nets still detour on M2 and M3 in the south strip. The setting is in the flow from commit ``cce946c``; the routed top with it has 4,156 hold buffers in all, against 3,970 on the top of record and 4,520 on the first one-route trial, with 1,655 added before detailed routing (``runs/closure_layouts.rst``).
