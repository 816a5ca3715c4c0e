Top sign-off run
================

The top was judged flat, with the four bank copies and the sequencer from their final layouts, by ``signoff run signoff/tps_top.toml -j 14 --record`` on the layout of ``runs/top_route.rst``.
The whole run took 55 minutes, most of it in the DRC deck (235 of the die's 1,175 windows, drawn by the tool).

A first start of the run failed ``structure`` (the constant ``ahb_hresp`` and the unread ``ahb_htrans[0]``) and ``crossings`` (entries named ``cmd_req``, ``cmd_ack`` and ``cmd_inv``, where the final netlist has ``cmd_req_reg`` and so on). The run was stopped, the configuration given two ``[[allow]]`` entries with their reasons and globbed crossing names, ``--only structure,crossings`` passed, and the whole run was started again.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 61 s
   PASS  size         2 of 2 items passed, 67 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  structure    7 of 7 items passed, 111 s
   PASS  bench        15 of 15 items passed, 133 s
   PASS  grid         7 of 7 items passed, 136 s
   PASS  macros       11 of 11 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  coverage     3 of 3 items passed, 181 s
   PASS  crossings    6 of 6 items passed, 191 s
   PASS  parasitics   3 of 3 items passed, 251 s
   OPEN  electrical   9 of 13 items passed, 252 s
   OPEN  slack        34 of 36 items passed, 258 s
   PASS  corners      11 of 11 items passed, 262 s
   PASS  gatesim      22 of 22 items passed, 588 s
   PASS  rtl          6 of 6 items passed, 674 s
   PASS  power        4 of 4 items passed, 749 s
   PASS  exceptions   3 of 3 items passed, 1054 s
   PASS  mutants      2 of 2 items passed, 1096 s
   FAIL  clocks       14 of 16 items passed, 1097 s
   PASS  constrained  19 of 19 items passed, 1097 s
   PASS  sdc          23 of 23 items passed, 1101 s
   FAIL  ir           0 of 2 items passed, 1236 s
   OPEN  routing      4 of 8 items passed, 1331 s
   FAIL  lvs          6 of 7 items passed, 1790 s
   OPEN  drc          3 of 5 items passed, 3294 s
   OPEN  levels       1 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tps_top (not signed off): 21 passed; failed: ir, lvs, clocks; open: routing, drc, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The verdict is FAIL because the misses of ``ir``, ``lvs`` and ``clocks`` had no row in ``signoff/pending`` when the run started. They have rows now, so the same figures give OPEN.

Misses
------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - routing, drc, lvs
     - 5 router markers, 3 of them shorts (M7 to VDD and VSS, M6 between two signals); DRC M7.AUX.3 and M7.S.1 at the same places
     - the sequencer's south pin row under two M7 strap pairs (``runs/top_route.rst``)
   * - slack
     - hold at FF -5.5 ps, 10 of 18,082 endpoints, worst ``u_bank1/ret_data[129]`` to ``u_accumulator.g_recv[1].u_buffer.entry[127]_reg/D``
     - no hold repair after routing at the top; timed on the bank's views, which changed with its slew ECO
   * - electrical
     - 64 pins over 320 ps at SS, worst ``bank_fill_data[161]_reg/SI`` 409 ps
     - long nets in the south strip; the slew ECO is enabled only at the bank
   * - clocks
     - 103.3 ps at TT on 6 of 8,590 clock pins (``miss_credit[2]_reg/CLK``)
     - leaf ``clknet_leaf_20_clk_regs`` (BUFx8) spans 114 um, one sink 80 um east of the other 8
   * - ir
     - 13.96% on VDD and 17.24% on VSS against 2.4%
     - the worst node of each rail is the one point where the analysis draws a whole partition's current (u_bank1, u_bank3); the top's own cells read at most 1.56% and 2.77% (``ir/NET.voltage.csv``), so VSS is over the limit without the partitions too
   * - levels
     - the bank's run says OPEN
     - the bank's IR drop (1.79% against 0.6%)

Figures
-------

Setup at SS +5.4 ps, hold at FF -5.5 ps, 184.7 mW at the workload, 584,208 um of signal wire, 38,964 timed endpoints (``runs/signoff.csv``).
The slack check timed the partitions by their Liberty views, not flat; flat timing is ``make flat-timing`` (``runs/flat_timing.rst``).

Not checked
-----------

- The DRC deck ran on 235 of 1,175 windows. 82,754 markers of 19 rules that stock blocks break too were not judged.
- LVS traced the GDS's metal and vias to the cells' pins (the kit has no LVS deck), and did not look inside the partitions.
- Antenna rules: the kit has none.
