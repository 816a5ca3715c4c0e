Closure layouts: new grids, hold margin and clock fixes
=======================================================

These runs carry the flow of commit ``b85d19f`` and its slew-ECO change: the bank's M5 straps at 2.7 um, the top's M7 and M8 at 10.8 um with M6 and M7 kept off the partition pin rows, registers moved off far leaves, the partition clock trunk buffered, a hold margin of 5 ps with scan chains in leaf order, and the slew ECO at the top.
They ran from scripts with the stage commands of ``flow/physical.mk`` in separate folders, since the first ``make`` on the existing build folder would have rebuilt each level from its floorplan (the settings files had changed).
Threads were pinned: the bank on 6, then 9, the sequencer on 4 and the top on 6, then 8, with other jobs sharing the machine.

Bank
----

Built from its new floorplan (M5 at 2.7 um) to GDS and signed off.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree
     - 1,391 hold buffers (4,501 in the first pass), chains 12.6 mm of flop-to-flop wire (16.1 mm), no outlying register
   * - global route
     - no overflow, setup +5.0 ps at SS after repair, 217 hold buffers more
   * - detailed route, 6 threads, 1 h 19 min
     - violations after each iteration: 12,994, 2,083, 1,586, 127, 10, 3, 2, 2, 0
   * - slew ECO (first)
     - 316 cells added, 167 of them hold buffers, 2 clock drivers one size up, 564 nets routed again to 0 markers in 65 min (2,534, 315, 274, 3, 0)
   * - setup ECO
     - no cell moved to SLVT; 15.1% SLVT
   * - final database
     - setup +13.2 ps at SS, hold +3.4 ps at FF (flow extraction)

The first sign-off run of this layout (``signoff run signoff/tps_bank.toml -j 6 --record``) said SIGNOFF FAIL, 25 passed, with two failures:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1221 s
           fail pending/*: nothing fails under the pending row tps_bank:ir: remove the row
   FAIL  clocks       8 of 10 items passed, 1474 s
           fail slew/func/TT: 75.124 ps (at most 60), u_return.entry[199]_reg/CLK; 4 of 4690 pins over

The drop itself met its new limit: 5.8 mV (0.83%) on VDD and 5.77 mV (0.82%) on VSS, at the FIFO macro as the grid estimate said (``runs/power_grid.rst``), against 12.5 mV before. The pending row was removed.
The clock pins belong to a gated leaf of 11 registers over 28 x 26 um. The slew ECO had moved its driver from BUFx12 to BUFx16f, and the slew rose from 67.5 ps to 75.1 ps, since the larger input load slowed the stage above.
The ECO then split every wide leaf: a copy of the driver, fed from the same net, took the half of the sinks on the far side of the leaf's longer axis. The bank went through the slew ECO again from its routed database, on 9 threads:

- 322 cells added, 171 of them hold buffers, both leaves split, 573 nets routed again to 0 markers in 47 minutes (2,488, 322, 275, 6, 3, 3, 0).
- The split cleared the gated leaf. The other leaf, ``clkbuf_leaf_247_clk_regs``, had cleared as a BUFx12 in the first ECO. Split, its copy took five registers and the FIFO macro's two clock pins 13 um to the south, and read 81.3 ps.

The second sign-off run (``signoff run signoff/tps_bank.toml -j 9 --record``) said SIGNOFF FAIL, 25 passed, failed slack and clocks. The drop passed (``ir`` 2 of 2), and so did routing, DRC, LVS, gatesim and mutants:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 175 s
           fail hold/func/FF: -0.006981 ns (at least 0), retire_request[46]_reg/QN to u_fifo.u_fifo_ram.u_ram/wdata_in[15]; 14 of 9829 endpoints miss, by 0.04566 ns in all
   FAIL  clocks       8 of 10 items passed, 577 s
           fail slew/func/TT: 81.255 ps (at most 60), fill_pending[113]_reg/CLK; 5 of 4690 pins over

Both come from the split of ``clkbuf_leaf_247_clk_regs``: the FIFO macro's clock pins moved to the copy, whose slow edge reaches them later, and the ECO's hold repair had timed them on the parasitics from before the split, so 14 writes into the FIFO lost up to 7 ps of hold.

The ECO now upsizes a driver below BUFx12 and splits only from BUFx12 up, which gives each of the two leaves the fix that cleared it in one of the two runs.

The third run of the slew ECO, with that rule (flow of commit ``3d04009``), went from the same routed database on 8 threads:

.. code-block:: text

   Slew ECO: clkbuf_leaf_247_clk_regs drives 70.1 ps, BUFx8_ASAP7_75t_SL -> BUFx12_ASAP7_75t_SL
   Slew ECO: clkbuf_4_6__f_u_return.g_entry\[0\].entry_clock drives 67.5 ps on 11 sinks, 6 moved to clkbuf_4_6__f_u_return.g_entry\[0\].entry_clock_split
   Slew ECO: 320 cells added, 2 clock drivers resized, 570 nets routed again

The router reached 0 markers in five iterations (2,557, 315, 274, 4, 0), and no leaf was left over 55 ps at TT. The sign-off run (``signoff run signoff/tps_bank.toml -j 8 --record``) said **SIGNOFF PASS**, 27 passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 153 s
   PASS  clocks       10 of 10 items passed, 612 s
   PASS  ir           2 of 2 items passed, 963 s
   SIGNOFF PASS tps_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - third run
   * - setup at SS
     - +13.2 ps
     - +13.2 ps
   * - hold at FF
     - -7.0 ps (14 FIFO writes)
     - +3.5 ps (``fill_data_in[39]_reg`` into the even data macro)
   * - clock-pin slew at TT
     - 81.3 ps on 5 pins
     - 52.0 ps, none over 60
   * - port skew at SS
     - not read
     - 16.2 ps against 50 ps
   * - IR drop
     - 0.83% / 0.82%
     - 0.83% / 0.82%


The bank's release run (``signoff run signoff/tps_bank.toml --release -j 1``, on one core beside the top's routing, on the same database and GDS) said **SIGNOFF PASS**, 28 passed, the figures the same as above:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tps_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Sequencer
---------

Built again from its placement of record with the new tree and hold settings.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree
     - 153 hold buffers (2,152 in the first pass), chains 8.1 mm of flop-to-flop wire (10.6 mm), no outlying register
   * - global route
     - no overflow, setup -13.6 ps at SS after repair, 7 hold buffers more
   * - detailed route, 4 threads
     - 9,051, 1,387, 881, 36, 1, 1, 0
   * - setup ECO
     - 20 cells moved to SLVT (13.0% SLVT)

Its sign-off run (``signoff run signoff/tps_seq.toml -j 6 --record``) said SIGNOFF FAIL, 25 passed, failed slack:

.. code-block:: text

   FAIL  slack        28 of 30 items passed, 215 s
           fail hold/func/FF: -0.000657 ns (at least 0), in_data[249] to quad_derivs[57]_reg/D; 2 of 8698 endpoints miss, by 0.000928 ns in all

With the margin at 5 ps, nothing repaired hold on the extracted wiring, since the sequencer had no slew ECO.
A second run that gave the sequencer's data inputs a 20 ps minimum, the least that the routed top delivers, was stopped: the sign-off's ``sdc`` check holds a partition's minimum input delay at 0 or below (``fail input_delay/func: bank_credit[0], ... [0.02, 0.6] ns as written at SS (min at most 0, max at least 0.6)``, from ``signoff run --early`` on the same SDC).
The sequencer then ran the slew ECO with its 8 ps hold repair: 65 cells added, 62 of them hold buffers, 129 nets routed again to 0 markers (278, 56, 52, 1, 1, 0). The session then stopped at its ``write_db`` with ``invalid command name "write_dbct"``, since ``flow/slew_eco.tcl`` had been edited while it ran and OpenROAD reads its script as it goes, so the database was lost. Started again at 13:47 on 9 threads, it repeated the same counts to 0 markers, wrote its database and read +6.8 ps of hold at FF on the flow's extraction after the ECO. Its final database, views and GDS were then written again from that database (the stop had ended the first attempt), one session a corner for the views.

The sign-off run (``signoff run signoff/tps_seq.toml -j 6 --record``) said **SIGNOFF PASS**, 26 passed, with setup +5.8 ps at SS and hold +6.8 ps at FF:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 350 s
   SIGNOFF PASS tps_seq: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Top
---

A validation run of the top on the partitions' views from before this pass (copied aside, so that it did not mix with the new bank) went from floorplan to global route:

- The grid kept its M6 and M7 straps 1.5 um off the five pin rows (u_bank0: 13.92 to 96.34 um by 50.63 to 53.93 um, and the same for the others), and both rails' shapes were connected.
- The tree moved 18 registers off leaves whose drivers stood 41 to 45 um away, and the partition trunk took 27 buffers on 14 long nets. The partitions' mean register arrival came within -6.4 to +13.7 ps of the top's 473.6 ps at SS on placement estimates (-128 to +29 ps before the delay stages).
- Hold repair at the tree inserted 2,181 buffers (6,923 in the first pass) and 31 at global route (493).
- Global route had no overflow, and setup was +4.9 ps at SS after repair.

Detailed routing on 8 threads ended its first iteration with 20,335 violations after 75 minutes (20,668 in the first pass on 14 threads) and stood at 12,437 midway through the second after 48 minutes more. It was stopped at 11:38 to free memory and cores for the partitions' runs, so whether the router clears the pin rows is not known yet. Nothing of it was signed off.

The top was then placed again on the new bank's views (``build/topB``) for the flat IR figure below.

The top was built again (``build/topC``) with the grid over the partitions of ``runs/ir_levels.rst`` (M6 at 2.7 um and M7 at 5.4 um over the partitions, M8 2.0 um at 5.4 um), from its floorplan to GDS, on the partitions' signed-off views. Floorplan and placement ran on 6 threads, the tree and global route on 6, and everything from detailed route on 14:

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - M6 and M7 global-route resources 1.81 and 2.59 million (2.01 and 2.77 million on the old grid), placement's routing check overflow 33 (29 on the old grid)
   * - clock tree
     - 20 outlying registers moved, 2,153 hold buffers
   * - global route
     - no overflow; setup +5.6 ps at SS after repair; 1,442 hold buffers more (31 in the trial above)
   * - detailed route
     - 0 markers after 9 iterations (19,789, 2,864, 2,201, 231, 16, 4, 3, 3, 0) in 2 h 19 min
   * - extracted, before the slew ECO
     - setup -26.0 ps at SS, hold -2.8 ps at FF (``clk``)
   * - slew ECO
     - one gated leaf split and one leaf upsized, 198 slew buffers, 238 hold buffers, 936 nets routed again

The slew ECO's routing of the 936 nets left 8,153 violations after its first iteration and 1,045 after its second, and ended at 60% of its third, after 80 minutes, on an error, not on a stop as the record of that landing said:

.. code-block:: text

   [ERROR DRT-1231] Pin u_command.g_shadow\[6\].value_n\[9\]_reg/SE does not have access point
       Completing 60% with 935 violations.
   Error: slew_eco.tcl, 228 DRT-1231

Run again from the same database on 14 threads (20:19), it repeated the same counts and ended on the same error at 21:58.
The register's placement and neighbours are the same before and after the ECO's legalization, and its ``SE`` net (``net7183``, 48 pins) is not among the nets the ECO routes again (``build/topE``, a copy of the ECO's repair that writes the database before routing).
The router's pin access had passed at the start of the run, so the pin lost its access point only once a worker ripped up that untouched net. The iterations of this incremental route each took as long as those of the whole route (27 to 28 minutes).
The top's slew ECO now clears every signal net's wiring after the ECO and routes the whole design again on its global routes (``slew_eco_full_route`` in ``flow/settings/tps_top.tcl``, ``flow/slew_eco.tcl``), as the detailed-route stage does, and fails when router markers remain.

The slew ECO with the whole route (``build/topC``, 10 threads, from 22:18) routed the top again to 0 markers in 2 h 54 min (20,545, 3,192, 2,283, 215, 27, 10, 8, 8, 0). On the flow's extraction after it:

.. list-table::
   :header-rows: 1

   * - figure
     - routed, before the ECO
     - after the slew ECO and its whole route
     - after the setup ECO (31 cells to SLVT)
   * - setup at SS (func)
     - -26.0 ps
     - -4.7 ps
     - +6.3 ps
   * - hold at FF (func, ``clk`` / ``hclk``)
     - -2.8 / +3.0 ps
     - +5.3 / +5.8 ps
     - +5.3 / +3.9 ps
   * - hold at FF (shift, ``clk`` / ``hclk``)
     - -9.4 / -4.8 ps
     -
     - +0.8 / -4.4 ps
   * - data pins over 320 ps at SS
     - 67 (sign-off)
     - 7, worst ``wire7626/A`` at 401.5 ps
     - 7
   * - clock leaves over the 55 ps target at TT
     - 2 (66.6 and 56.7 ps)
     - 1, ``clkbuf_leaf_17_clk_regs`` at 78.1 ps after its move to BUFx12
     -

Hold in func is met, but the seven pins over the slew limit are inputs of buffers that the ECO's ``repair_design`` inserted on long wires (``wire*``), and the upsized leaf reads worse than before its move. The ECO judged both on its estimate of the changed nets' wiring before the route. Why the routed nets read slower was not traced.

Its final database and GDS were written, and a partial sign-off ran on them (``signoff run signoff/tps_top.toml --only slack,clocks,electrical --out build/signoff_topC_partial -j 14``, 9 minutes, no verdict of record):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 161 s
           fail slew/func/SS: 7 pins over; worst wire7626/A 0.4015 ns (at most 0.32), wire7648/A 0.3962 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 161 s
           fail pending/*: nothing fails under the pending row tps_top:slack: remove the row
   OPEN  clocks       13 of 16 items passed, 566 s
           fail port_skew/func/SS/clk: 0.065356 ns (at most 0.05), bank_fill_data[207]_reg/CLK at 0.4092, mean 0.4745; 165 of 1186 port registers over
           fail slew/func/TT: 78.132 ps (at most 60), seq_in_data_n[275]_reg/CLK; 1 of 8590 pins over
   figures: period_ns=1 setup_slack_ns=0.00634 hold_slack_ns=0.003904

Every timing item passes with the slew ECO (setup +6.3 ps at SS, hold +3.9 ps at FF), so the ``tps_top:slack`` row goes once this layout is signed off in full. The capacitance miss is gone. Open on this layout: 7 data pins over 320 ps at SS at the ECO's own buffers, the clock leaf ``clkbuf_leaf_17_clk_regs`` at 78.1 ps at TT after its upsizing, and the port-register skew (65.4 ps). DRC, LVS, routing and the rest of the sign-off were not run on it.


Layout checks of the top with its slew ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/tps_top.toml --only routing,antenna,drc,lvs --out build/signoff_topC_layout -j 5`` on the same final database and GDS (no verdict of record):

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  routing      6 of 6 items passed, 679 s
   PASS  lvs          7 of 7 items passed, 1220 s
   PASS  drc          3 of 3 items passed, 5544 s
   SIGNOFF PARTIAL tps_top (not signed off): 3 passed

So the slew ECO's whole route is clean at routing, DRC (235 of 1,175 windows, the sign-off's own sampling) and LVS.

Touch-up ECO on the top
~~~~~~~~~~~~~~~~~~~~~~~

The three items left open on the slew ECO's layout were traced on its final database with the flow's extraction (``build/topC/final.spef``) and the sign-off's own timing tables (``build/signoff_topC_partial/timing/func/SS``):

- Data slew: each of the seven pins is the input of a repeater (``wire76xx``, BUFx16f) driven by a BUFx2 that the slew ECO's ``repair_design`` put next to a bank's ``fill_data`` pin. ``wire11528`` (BUFx2, LVT) stands at (116.4, 47.0) um beside ``u_bank1/fill_data[90]`` and drives 124 um of routed wire to ``wire7626`` at (240.5, 48.3) um: 37.4 fF of wire, 401.5 ps at SS. The ECO sized these buffers on estimated wiring of nets that did not exist yet.
- Clock-pin slew: ``clkbuf_leaf_17_clk_regs`` (BUFx12 after the ECO's upsizing) drives 12 registers over 51 x 17 um, and ``seq_in_data_n[275]_reg`` stands 36 um from it (78.1 ps at TT). The ECO's rule splits a leaf only from BUFx12 up, so this leaf was upsized to BUFx12 and reads worse.
- Port-register skew: the sign-off measures each port register's clock arrival against the mean of all 7,546 register clock pins of ``clk`` (474.5 ps at SS). The port registers are the south strip's ``port_data`` (result) and ``bank_fill_data`` (fill) registers on leaves of the free register tree, at 409 to 468 ps, while most of the top's registers sit below clock gates: the accumulator's 3,938 at a mean of 480 ps, the command registers' 1,027 at 494 ps and the L2 request registers at 496 to 526 ps. The tree builder balances gated against free branches coarsely. 164 port registers on 27 leaves are more than 50 ps early (``port_data`` 137, ``bank_fill_data`` 25, ``u_tags.write_ptr`` 2), and one is 50.4 ps late (``g_request[1].u_request.req_data[76]_reg``, whose clock gate takes 49.5 ps at SS as an RVT cell).

``flow/touch_eco.tcl`` is a stage of its own after the slew ECO (``5_4_touch.odb``), timed on the slew ECO's extraction (``5_3_slew.spef``): ``repair_design`` on extracted nets, the clock-leaf rule of the slew ECO again, a delay buffer (BUFx4, SLVT) ahead of each leaf whose port registers arrive more than a target earlier than the mean (up to three, re-timed after each), the first non-SLVT clock cell above a late port register moved to its SLVT twin (same footprint), then hold repair to 8 ps. Its port-register set, found by tracing through combinational cells from the data inputs and back from the outputs, has 1,187 registers and reproduces the sign-off's figure (65.4 ps at ``bank_fill_data[207]_reg`` against a mean of 474.5 ps). A dry run (``TOUCH_DRY=1``, estimated, before legalization) on ``build/topC/5_3_slew.odb``:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - target 35 ps
     - target 40 ps (kept)
   * - delay buffers (leaves delayed)
     -
     - 74
     - 48 (38 leaves, 10 of them twice)
   * - port-register skew at SS / TT / FF
     - 65.4 / 45.1 / 38.2 ps
     - 39.7 / 31.6 / 31.4 ps
     - 42.7 / 32.2 / 31.9 ps
   * - hold buffers inserted
     -
     - 276
     - 137
   * - setup at SS, before the setup ECO
     - +6.3 ps (after it)
     - -6.7 ps
     - -7.3 ps (``seq_in_data_n[272]_reg``)

``repair_design`` found 70 slew violations on the extracted nets, resized 2 cells and inserted 48 buffers; the ICG of ``g_request[1]`` moved to SLVT and ``clkbuf_leaf_17_clk_regs`` was split. The setup misses are left to the setup ECO that follows fill.

The stage first routed its 424 changed nets incrementally (``build/topT``, 9 threads, from 02:24): 2,354 violations after iteration 0 (50 minutes) and 842 after iteration 1 (37 minutes), then it stopped in iteration 2 on the same router error as the slew ECO, at another pin that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_tags.entry\[123\]_reg/SI does not have access point
   Touch-up ECO: route attempt 1 stopped: DRT-1231

All 135,452 signal pins of the input database have a preferred access point (an odb probe on ``5_3_slew.odb``), and the router's pin access ran in full at the start (5,252 pins, 591 unique patterns, as in the whole route). The retry in that version of the stage could not clear the pin's net, since the Tcl error names only the message number, so the run was stopped. The top now clears every signal net's wiring in this stage as well (``touch_eco_full_route``), and the stage fails when markers remain.

The stage ran again with the whole route (``build/topT``, 14 threads, from 04:12): its repairs as in the dry run (48 delay buffers on 38 leaves, the ``g_request[1]`` clock gate to SLVT, ``clkbuf_leaf_17_clk_regs`` split, 48 slew buffers, 137 hold buffers; 234 cells added), then all 40,792 signal nets routed again on their global routes, to 0 markers in 2 h 29 min (15,960, 2,534, 1,974, 208, 23, 9, 7, 7, 0; peak memory 27.1 GB). Fill, the setup ECO (26 cells to SLVT, 14.1% SLVT), final and GDS followed in 8 minutes. On the flow's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - slew ECO's layout (``topC``)
     - after the touch-up ECO and its route (``topT``)
   * - setup at SS (func), after the setup ECO
     - +6.3 ps
     - +5.2 ps
   * - hold at FF, func ``clk`` / ``hclk``
     - +5.3 / +3.9 ps
     - -2.6 / +6.0 ps (``u_tags.read_ptr[0]_reg/SI``; next +0.2 and +1.3 ps)
   * - hold at FF, shift ``clk`` / ``hclk``
     - +0.8 / -4.4 ps
     - -0.3 / -4.8 ps
   * - data pins over 320 ps at SS
     - 7, worst 401.5 ps
     - 1, ``wire7631/A`` at 327.9 ps
   * - clock leaves over 55 ps at TT
     - 1 (78.1 ps)
     - 0
   * - port-register skew at SS / TT / FF (limit 50 ps)
     - 65.4 / 45.1 / 38.2 ps
     - 37.3 / 31.7 / 31.4 ps

The clock items are repaired. Routing every net again moved hold on short paths by more than the stage's 8 ps margin, since the margin was judged on the previous route's wiring, and one repeater input stays just over the slew limit.

A partial sign-off of the touched top (``signoff run signoff/tps_top.toml --only slack,clocks,electrical,routing,lvs --out build/signoff_topT_partial -j 14``, no verdict of record):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 150 s
           fail slew/func/SS: 1 pins over; worst wire7631/A 0.3279 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed, 152 s
           fail hold/func/FF: -0.002571 ns (at least 0), u_tags.entry[114]_reg/QN to u_tags.read_ptr[0]_reg/SI; 1 of 18082 endpoints miss
   FAIL  clocks       16 of 17 items passed, 626 s
           fail pending/*: nothing fails under the pending row tps_top:clocks: remove the row
   PASS  routing      6 of 6 items passed, 653 s
   PASS  lvs          7 of 7 items passed, 1049 s

Every clock item passes (port-register skew and clock-pin slew included), so the ``tps_top:clocks`` row goes. The hold miss is a scan path whose capture leaf ``clkbuf_leaf_59_clk_regs`` got a delay buffer; the data path is the launching register (LVT) and one RVT hold buffer.

Flavour round in the setup ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco.tcl`` now also moves, after its setup rounds and without touching a wire, the register that launches a hold miss at FF to its RVT flavour when setup from it at SS keeps 20 ps, and the driver of a data pin over the slew limit at SS to its SLVT flavour. Its first version took the capture register for the launch (the path's pins run from the end) and replaced the cells in the finding session, which then crashed (signal 11) after the constraints were read again; it now finds the launch by its clock pin and leaves every move to the apply session. On the touched top it found 26 setup moves, ``u_tags.entry[114]_reg`` SDFHx1 LVT to RVT (setup from it 385.7 ps) and ``wire11956`` BUFx2 LVT to SLVT; the hold misses it reports in shift at ``hclk`` (``u_ahb.phase_addr[6..9]_reg/D``, -2.8 to -4.8 ps on the flow's extraction, launched by ``ahb_haddr``) start at ports; the sign-off's hold item in shift counts only the ``u_tags`` path above as a miss, so they pass there.

With the flavour round (28 cells moved: 26 to SLVT for setup, the hold and the slew move above), fill, final and GDS were written again (``build/topT``, copied to ``build/tps_top``), and ``signoff run signoff/tps_top.toml --only slack,electrical --out build/signoff_topT2_partial -j 14`` said:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 142 s
           fail pending/*: nothing fails under the pending row tps_top:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 142 s
           fail pending/*: nothing fails under the pending row tps_top:slack: remove the row
   figures: period_ns=1 setup_slack_ns=0.005202 hold_slack_ns=0.0002

Every slack and electrical item passes: setup +5.2 ps at SS, hold +0.2 ps at FF, no pin over a slew or capacitance limit. The rows ``tps_top:slack``, ``tps_top:electrical`` and ``tps_top:clocks`` are removed. Not run on this layout: DRC (its route differs from the slew ECO's, which passed), IR drop and power, the full sign-off with its verdict of record, flat timing, the flat IR figure, the target figures and the scan and reset simulations. Routing and LVS passed on it before the flavour round, which changes no wire.


Sign-off of the new top without its slew ECO
--------------------------------------------

While the slew ECO with a whole route runs (``build/topC``, 10 threads), the routed database of 0 markers went through the rest of the flow without it (``build/topN``: ``5_3_slew.odb`` a link to ``topC/5_2_route.odb``; then fill, setup ECO and final of the flow of commit ``f393fa3``; GDS merged with the partitions' signed-off GDS) and was copied to ``build/tps_top`` for its sign-off.
The setup ECO moved 49 cells to SLVT (14.3% SLVT) and took setup at SS from -26.0 to +6.7 ps on the flow's extraction. Hold at FF stayed at -2.8 ps in func and -9.4 ps in shift there.

``signoff run signoff/tps_top.toml -j 5 --record`` (on 5 cores beside the routing, 1 h 45 min, the DRC windows most of it) said SIGNOFF OPEN, 25 passed:

.. code-block:: text

   OPEN  electrical   5 of 13 items passed, 938 s
   OPEN  slack        34 of 36 items passed, 941 s
   PASS  routing      6 of 6 items passed, 1247 s
   PASS  lvs          7 of 7 items passed, 1651 s
   OPEN  clocks       13 of 16 items passed, 1652 s
   OPEN  ir           0 of 2 items passed, 1947 s
   PASS  drc          3 of 3 items passed, 6307 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF OPEN tps_top (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

   fail slew/func/SS: 67 pins over; worst place4890/A 0.3776 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst _33952_/Y 24.54 fF (at most 23.04)
   fail hold/func/FF: -0.002786 ns (at least 0), bank_fill_data[173]_reg/QN to g_request[0].u_request.req_data[84]_reg/SI; 5 of 18082 endpoints miss
   fail port_skew/func/SS/clk: 0.064862 ns (at most 0.05), bank_fill_data[207]_reg/CLK at 0.4102, mean 0.475; 162 of 1186 port registers over
   fail slew/func/TT: 66.626 ps (at most 60), descriptors[870]_reg/CLK; 3 of 8590 pins over
   fail drop/VDD: 2.0066 % (at most 1.5), 14 mV at u_bank3 (406.518, 137.718)
   fail drop/VSS: 1.6399 % (at most 1.5), 11.5 mV at u_bank3 (406.326, 137.714)

Routing, DRC, LVS and levels pass for the first time at the top: keeping M6 and M7 off the partitions' pin rows removed the 5 markers and 3 shorts of the first pass.
Setup is +6.7 ps at SS and power 184.2 mW.
What stays open: the hold, data-slew and clock-slew items that the slew ECO repairs; the port skew of the top's port registers at SS (64.9 ps against 50 ps, new in this layout, not touched by the ECO, cause not yet traced); and the one-node IR figure, which falls from 13.86% and 17.19% on the first-pass grid to 2.01% and 1.64% on the new grid.
``make ir-levels`` on this top with its own sign-off power (184.24 mW): 1.715% VDD and 1.789% VSS in all, 0.894% and 0.950% at the partition pins, both within their limits (``runs/ir_levels.rst``).

Flat IR drop of the new grids
-----------------------------

``make ir-levels`` on the new bank (its final database and sign-off power), the sequencer of record and the top placed on the new bank's views, with the new top grid:

.. code-block:: text

   VDD worst 4.730% (33.11 mV) at 148.624 86.736 um in u_bank1 (tps_bank), cell u_bank1/u_fifo.u_fifo_ram.u_ram: FAIL against 3%
   VDD top part 3.279%: partition pins up to 3.279% (u_bank1), top cells up to 0.586%, over the top's 1.5%
   VSS worst 4.804% (33.63 mV) at 148.624 85.968 um in u_bank1 (tps_bank), cell u_bank1/u_fifo.u_fifo_ram.u_ram: FAIL against 3%
   VSS top part 3.230%: partition pins up to 3.230% (u_bank1), top cells up to 0.372%, over the top's 1.5%

The old grids read 10.86% and 13.59% in the same analysis (``runs/ir_levels.rst``). The top's own cells now read at most 0.59%, and each bank drops 1.4% to 1.6% beyond its worst pin.
The rest is at the partition pins, where the banks' current crosses from their M5 straps into the top's M6 through two-cut vias every 10.8 um.
A variant grid with M6 at 5.4 um, built on the same placement by the grid commands alone, doubled those vias (930 a bank and rail) and read:

.. code-block:: text

   VDD worst 3.400% (23.80 mV) at 148.624 86.736 um in u_bank1 (tps_bank), cell u_bank1/u_fifo.u_fifo_ram.u_ram: FAIL against 3%
   VDD top part 2.374%: partition pins up to 2.374% (u_bank1), top cells up to 0.572%, over the top's 1.5%
   VSS worst 3.553% (24.87 mV) at 148.624 85.968 um in u_bank1 (tps_bank), cell u_bank1/u_fifo.u_fifo_ram.u_ram: FAIL against 3%
   VSS top part 2.560%: partition pins up to 2.560% (u_bank1), top cells up to 0.366%, over the top's 1.5%

A second variant with M6 straps twice as wide got vias of another name from the grid builder, which ``scripts/ir_levels.py`` does not recognise (it stopped with "no via5_6 via on VDD over u_bank0"), so it gave no figure.
Neither grid meets the top's 1.5% at the pins. The worst pins are those over each bank's FIFO macro, so the next grid needs more hand-over vias there rather than everywhere.

Full sign-off of the touched top
--------------------------------

``signoff run signoff/tps_top.toml -j 7 --record`` on the top of the flavour round (``build/tps_top``, copied from ``build/topT``; flow of commit ``80dfa7d``), from 07:45 to 08:58 on 7 cores:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 397 s
   PASS  slack        36 of 36 items passed, 405 s
   PASS  clocks       16 of 16 items passed, 814 s
   PASS  gatesim      22 of 22 items passed, 874 s
   PASS  power        4 of 4 items passed, 941 s
   PASS  routing      6 of 6 items passed, 1031 s
   OPEN  ir           0 of 2 items passed, 1307 s
           fail drop/VDD: 2.0066 % (at most 1.5), 14 mV at u_bank3 (406.518, 137.718) [open: tool: ...]
           fail drop/VSS: 1.6399 % (at most 1.5), 11.5 mV at u_bank3 (406.326, 137.714) [open: tool: ...]
   PASS  lvs          7 of 7 items passed, 1405 s
   PASS  mutants      2 of 2 items passed, 1606 s
   PASS  drc          3 of 3 items passed, 4357 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN tps_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every item passes except the sign-off's one-node IR figure, which stays under its ``tool:`` row (the same 2.01% and 1.64% as on the slew ECO's layout, since the analysis draws each partition's current at one node whatever the top's cells do).
Figures of record: setup +5.2 ps at SS (func), hold +0.2 ps at FF (func and shift), hold +20.6 ps at SS and +12.7 ps at TT, port skew 62.8 ps on ``hclk`` (limit 100 ps at its 2 ns period), clock-pin slew 42.9 ps, power 184.4 mW at the workload (171.7 mW of it in the partitions and SRAMs), 39,952 placed cells, 582,564 um of wire, 0 router markers, 0 DRC violations.
``make scan-sim reset-sim`` on the final netlists of this top and the signed-off partitions: ``SCAN-SIM PASS: 23 chains, 31697 flops, 144476 scan_out bits compared over 7673 cycles with one capture`` and ``RESET-SIM PASS: 24 control outputs known in 300 samples over 300 clk cycles after reset``.

Touch-up before detailed routing (one route at the top)
-------------------------------------------------------

A clean ``make signoff`` routed the top in full three times (detailed route, slew ECO, touch-up ECO; 2 h 19 min, 2 h 54 min on 10 threads, 2 h 29 min on 14), which does not fit a working session with the partitions and the sign-off runs. The touch-up repairs now also run on the global route (``flow/touch_eco.tcl``, ``STAGE=estimate`` and ``STAGE=estimate_repair``, ``5_1_touch.odb`` between ``5_1_grt.odb`` and ``5_2_route.odb``), and the top's slew ECO and post-route touch-up ECO are off, so that the top is routed in detail once; the setup ECO with its flavour round still follows fill.
The targets are tighter on the estimate: port-register skew 30 ps at SS, clock leaves 45 ps at TT (split whatever their size), data slew with a 25% margin, hold to 8 ps and setup to 5 ps.

Three faults were met on the way, each fixed in the stage:

- An incremental global route after the edits ended with GRT-0116 (congestion), although the full route has no overflow (11.2% usage); the first session now routes every net again globally after the edits.
- ``repair_design`` after the edits stopped on EST-0104 (inconsistent parasitics state): the estimator keeps the edited nets marked invalid after a new ``estimate_parasitics``. The stage now runs in two sessions; the second reads the edited database and repairs.
- A leaf split in the second session, before ``global_route -start_incremental``, crashed ``detailed_placement`` in the router's callback (``grt::GlobalRouter::addDirtyNet``, signal 11), since the router did not know the new net. The split now comes after the incremental route starts.

A first version of the second session routed every net again globally after its repairs, and the repairs then read worse on that route (setup -15.7 ps at SS, hold -11.5 ps at FF); it now ends with an incremental global route, as the global-route stage does.

On the top's global route of commit ``f393fa3``'s flow (``build/tps_top/5_1_grt.odb``, copied to ``build/topS``), estimated from the global routes:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after the edits
     - after the repairs
   * - port-register skew on ``clk`` at SS / TT / FF (limit 50 ps)
     - 68.1 / 47.3 / 42.8 ps
     - 33.8 / 38.0 / 40.1 ps
     - 35.2 / 39.3 / 41.4 ps
   * - clock leaves over 45 ps at TT
     - 5 (worst ``clkbuf_leaf_17_clk_regs``, 66.2 ps)
     - 1 (47.1 ps, split in the second session)
     - 0
   * - setup at SS, ``clk`` / ``hclk``
     - +3.2 / +10.0 ps (end of global route)
     -
     - +6.6 / -20.9 ps
   * - hold at FF, func ``clk`` / ``hclk``; shift ``hclk``
     -
     -
     - +5.3 / +8.1 ps; -6.8 ps
   * - data pins over 320 ps at SS
     -
     - 
     - 3: ``ahb_hresp`` and its buffer, which the detailed-route stage moves beside the port, and ``wire7763/A`` at 380.1 ps
   * - cells added
     -
     - 138 delay buffers (BUFx4, SLVT), 5 leaves split, 3 clock gates to SLVT
     - 270 slew buffers, 925 hold buffers, 28 cells resized

The same figure on extraction of the top routed without ECOs read 65.4 ps at SS, so the estimate of port-register skew is within 3 ps there.
The detailed route of ``5_1_touch.odb`` (``build/topS``, 10 threads, 09:16 to 12:16) reached 0 markers in 10 iterations (20,192, 3,575, 2,412, 238, 22, 10, 9, 5, 5, 0; 2 h 57 min, peak 23.8 GB). The slew ECO and the post-route touch-up ECO passed the database on; fill, the setup ECO (24 cells to SLVT for setup, two slew drivers to SLVT), final and GDS took 16 minutes. On the flow's extraction before the setup ECO, setup was -6.2 ps at SS (``clk``; ``hclk`` +48.3 ps) and +5.9 ps after it; hold at FF -3.2 ps in func on ``desc_index[3]_reg/D`` and -4.4 ps in shift on ``u_ahb.phase_addr[7]_reg/D``, all launched at ports, so the flavour round had no register to move. The top has 4,520 hold buffers (2,153 at the tree, 1,442 at global route, 925 before detailed routing), against 3,970 on the top of record.

A partial sign-off (``signoff run`` with a copy of ``signoff/tps_top.toml`` that points ``odb`` and ``gds`` at ``build/topS``, ``--only slack,clocks,electrical,routing -j 14 --out build/signoff_topS_partial``, no verdict of record):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 142 s
           fail slew/func/SS: 3 pins over; worst wire7638/A 0.3373 ns (at most 0.32), wire7763/A 0.3369 ns (at most 0.32)
           fail slew/func/TT: 2 pins over; worst wire7763/A 0.3356 ns (at most 0.32), wire7638/A 0.3264 ns (at most 0.32)
           fail slew/func/FF: 2 pins over; worst wire7763/A 0.3375 ns (at most 0.32), wire7638/A 0.3232 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 143 s
           fail hold/func/FF: -0.003131 ns (at least 0), quad_data[259] to desc_index[3]_reg/D; 1 of 18082 endpoints miss, by 0.003131 ns in all
           fail hold/shift/FF: -0.003131 ns (at least 0), quad_data[259] to desc_index[3]_reg/D; 1 of 18082 endpoints miss, by 0.003131 ns in all
   PASS  routing      6 of 6 items passed, 466 s
   PASS  clocks       16 of 16 items passed, 541 s
   figures: wire_length_um=5.829e+05 period_ns=1 setup_slack_ns=0.005902 hold_slack_ns=-0.003131

Every clock item passes: port-register skew on ``clk`` 42.5, 33.6 and 34.0 ps at SS, TT and FF (35.2, 39.3 and 41.4 ps on the estimate before routing, so the estimate undercounted by 7 ps at SS), clock-pin slew 35.8 ps at TT. Setup is +5.9 ps at SS.
With one detailed route the top comes within 3.1 ps of hold on one input path and 17.5 ps of the slew limit on three repeater inputs; setup passes. The three slew pins are inputs of long-wire repeaters whose drivers the setup ECO already moved to SLVT, and they are over the limit at every corner. ``wire7763/A`` already read 380.1 ps on the estimate after the stage's ``repair_design``, which left it; ``wire7638/A`` was within the 25% margin on the estimate. Both nets are ``fill_data`` bits of ``u_bank1`` that run on to the east banks: the driver (``wire7764``, ``place4706``) stands at x = 104 um beside the bank's pin, and the next repeater (``wire7763``, ``wire7638``) at x = 233 to 239 um in the south strip, below the banks and not over a partition, with 188 and 195 um of routed wire on the net (an odb query on ``build/topS/final.odb``). Why ``repair_design`` did not split that hop on the estimate was not traced. What the next run of this stage needs: that cause found, a larger slew margin or a wire-length limit on repeater nets, and hold on input-port paths repaired with margin on the extraction, which a stage after routing without a whole route would do. The trial is not the top of record.


Clock layers, branch rebalance and detours (second one-route trial)
---------------------------------------------------------------------

The first one-route trial left the top's clock wires mostly on M2 and M3 (an odb query on ``build/topS/5_2_route.odb``: 16.9 mm on M2, 12.0 mm on M3, 8.4 mm on M4 and 1.4 mm on M5 to M7), while the tree is built and balanced on wires estimated at M5's resistance. The branches to ``u_bank0`` and ``u_bank3`` are the longest, and their registers arrived 40.9 and 46.2 ps after the top's at SS on the top of record, against +7.3 and +11.8 ps when the clock stage balanced them. That drift moved the flat mean register arrival away from the top's own, which is what the ``res_data`` outputs miss hold against in flat timing, and it cost hold buffers.
Three repairs of the first trial's misses had no cause traced yet; the estimate gave them:

- ``wire3119``, a repeater from placement, sat at (8.1, 241.7) um in the north strip on an ``ahb_hrdata`` path that runs from the south strip to the west edge, 384 um out of its way, and the path read -108 ps of setup on the estimate once ``repair_design`` had buffered the two long wires to and from it. Legalization after the repairs moved one cell up to 137 um each time.
- The input-port hold misses come from port registers up to 47.7 ps after the port reference at FF, where the skew repair looked at SS alone, and from shift, which the hold repair never timed (the AHB inputs into ``u_ahb.phase_addr`` read -6.8 ps at FF in shift before and after it).
- ``repair_design`` places repeaters on its own wire model; the hop that it left at 380 ps ran 188 um on M2 to M4 in the global route.

The flow of commit ``cce946c`` routes the top's clock nets on M4 to M7 (``clock_min_routing_layer``), and the touch-up before detailed routing now:

- takes a partition branch delay stage out where that brings the partition nearer the top's mean at both SS and FF;
- moves a buffer more than 50 um out of its way halfway between its driver and its loads, and a constant output's buffer with its tie cell beside its port;
- measures port registers at SS and FF (target 30 ps), and moves a late port register's first clock cell to SLVT also after each of its own global routes;
- repairs hold in func and in shift, with 8 ps more on port paths than the 8 ps elsewhere (``port_hold_margin``, which only the repair sets);
- splits a data pin still over the slew limit at SS and 40 um or more from its driver, and runs its repairs a second time after legalization.

The trial (``build/topU``) starts from the top's clock-tree database of record (``build/tps_top/4_cts.odb``).

.. list-table::
   :header-rows: 1

   * - figure
     - top of record / first trial
     - this trial
   * - global-route stage: hold endpoints mended, buffers added
     - 944, 1,442
     - 291, 348
   * - partition balance at SS / FF on the global route, before the touch-up (ps)
     - (not measured at this stage)
     - bank0 +28.9 / +39.8, bank1 -4.1 / +16.1, bank2 +2.9 / +12.7, bank3 +42.0 / +43.4, seq -15.0 / +1.3
   * - after the touch-up, on its final estimate
     -
     - bank0 -15.2 / +13.3, bank1 -6.8 / +16.0, bank2 -1.5 / +11.5, bank3 +5.7 / +22.6, seq -19.6 / -1.5 (stages taken out of the bank0 and bank3 branches, 35.0 ps at SS and 20.1 ps at FF each)
   * - port-register skew at SS / TT / FF on the final estimate (limit 50 ps)
     - 35.2 / 39.3 / 41.4 ps
     - 34.2 / 27.9 / 24.7 ps
   * - hold buffers before detailed routing
     - 925
     - 1,655 (892 endpoints at up to -33.6 ps at FF after the skew edits)
   * - cells added in the touch-up
     - 138 delay buffers, 1,196 in repair
     - 164 delay buffers, 2 branch stages out, 6 buffers moved off detours, 2,008 in repair

The channels between the partitions and beside the west edge hold no rows (each is 12 um wide with 2 um halos, and ``tapcell`` drops row pieces under 14 um), so a repeater that ``repair_design`` places along a net in a channel is moved out by legalization. The stage's legalization report names the cells that moved furthest: ``wire10743`` 139.9 um from (96.1, 189.5) um, in the channel between ``u_bank0`` and ``u_bank1``, ``wire10738`` 129.6 um from the west channel and ``wire10576`` 125.9 um (a repeat of the repair session on ``build/topU/5_1_touch_edits.odb`` into ``build/topU_diag``). Such a repeater ends in the strip at the channel's end and leaves the channel's wire undriven in between: ``wire10743/A`` read 442.7 ps of slew at SS on the final estimate. Rows in the channels, or repeaters kept out of them, need the top built again from its floorplan.

The detailed route of ``5_1_touch.odb`` (14 threads, 15:31 to 17:33) reached 0 markers in 7 iterations (18,157, 2,319, 1,428, 28, 5, 5, 0; 2 h 1 min, peak 24.7 GB), against 10 iterations and 2 h 57 min on 10 threads for the first trial. Fill, the setup ECO (65 cells to SLVT for setup, one slew driver to SLVT), final and GDS took 16 minutes. On the flow's extraction setup went from -6.7 to +7.3 ps at SS; the flavour round found one hold miss at FF, launched at a port, with no register to move.

A partial sign-off (a copy of ``signoff/tps_top.toml`` pointing ``odb`` and ``gds`` at ``build/topU``, ``--only slack,clocks,electrical,routing -j 14 --out build/signoff_topU_partial``, no verdict of record):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 134 s
           fail capacitance/func/SS: 1 pins over; worst _33952_/Y 25.3 fF (at most 23.04)
           (the same pin at TT and FF and in shift)
   FAIL  slack        32 of 36 items passed, 134 s
           fail hold/func/TT: -0.011024 ns (at least 0), quad_data[259] to desc_index[3]_reg/D; 1 of 18082 endpoints miss
           fail hold/func/FF: -0.02186 ns (at least 0), quad_data[259] to desc_index[3]_reg/D; 1 of 18082 endpoints miss
           (the same in shift)
   PASS  routing      6 of 6 items passed, 454 s
   PASS  clocks       16 of 16 items passed, 511 s
   figures: wire_length_um=5.8155e+05 period_ns=1 setup_slack_ns=0.007341 hold_slack_ns=-0.02186

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - first trial (``build/topS``)
     - this trial (``build/topU``)
   * - setup at SS
     - +5.9 ps
     - +7.3 ps
   * - hold at FF
     - -3.1 ps on 1 endpoint (``desc_index[3]_reg/D``)
     - -21.9 ps on 1 endpoint (the same)
   * - port-register skew on ``clk`` at SS / TT / FF (limit 50 ps)
     - 42.5 / 33.6 / 34.0 ps
     - 42.1 / 32.8 / 28.4 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 35.8 ps
     - 44.6 ps
   * - data pins over 320 ps at SS
     - 3, up to 337.5 ps
     - 0
   * - pins over 23.04 fF
     - 0
     - 1 (``_33952_/Y``, AOI21x1, 25.3 fF)
   * - hold buffers in the final netlist
     - 4,520
     - 4,156
   * - detailed route
     - 10 iterations, 2 h 57 min on 10 threads
     - 7 iterations, 2 h 1 min on 14 threads

Every clock and routing item passes and the slew misses are gone. Two misses remain, each at one pin:

- ``quad_data[259]`` into ``desc_index[3]_reg/D`` misses hold at FF by 21.9 ps. On the final estimate the path met hold with 12.0 ps beyond the 8 ps port margin: the global route ran ``input6306`` to the register with 22.0 fF of wire (46.7 ps), and the detailed route with 8.3 fF (12.3 ps). The register's leaf had two skew delay stages from the second pass (``skewdelay_p2_*_clkbuf_leaf_70_clk_regs``) and is clocked at 335.3 ps at FF, while the SDC's port reference, the register nearest the mean over all corners (``u_command.g_shadow[2].value_n[6]_reg`` in the sign-off), is clocked at 282.9 ps, 20 ps before the mean of 302.5 ps. The skew repair aims port registers at the mean, not at the reference that the input delay counts from.
- ``_33952_/Y`` drives 25.3 fF after routing against 23.04 fF; the repair's 10% capacitance margin on the estimate did not cover it.

Neither can be mended by a change of flavour, which is all that the stages after routing do at the top without routing every net again. The trial is not the top of record.

Hand-off views of the top
-------------------------

The top's views were written from its final database of record (commit ``80dfa7d``'s flow) with the commands of ``flow/views.mk`` run one by one (``build/views``): LEF, Liberty at SS, TT and FF (one session a corner, from the SDC without a driving cell on the clocks), the SDC of each mode, GDS, netlist and SPEF. ``make views`` itself was stopped, since make set out to rebuild the bank's power grid stage, whose script changed (the top's grid, commit ``f393fa3``) after the bank was built; the partitions' views are those of the previous landing, written the same way. ``scripts/check_views.py`` on all three levels: 15 passed, 0 failed.

.. code-block:: text

   PASS tps_top gds: top cell tps_top, 461.700 x 245.700 um, 262 cells
   PASS tps_top lef: 461.700 x 245.700 um, 993 signal pins as in the Liberty, VDD (power) on M9:12, VSS (ground) on M9:12, obstructions on ... M1:1 ... M9:1 ...
   PASS tps_top liberty: ...; 744 clock-to-output arcs slower at ss than at ff; hclk to ahb_hreadyout cell_rise at the smallest load: ss 625.6 ps, tt 454.1 ps, ff 360.2 ps; ...
   PASS tps_top spef: ss 462 unannotated and 0 partial drivers, none with a load (453 clock-tree load cells); ...
   PASS tps_top sdc: func: clocks clk 1000 ps hclk 2000 ps, propagated, check_setup clean, worst slack at ss setup 5.2 ps hold 20.6 ps; shift: clocks clk 10000 ps hclk 10000 ps, propagated, check_setup clean, worst slack at ss setup 620.2 ps hold -30.8 ps

The shift SDC, read in plain ``sta`` with the views at SS, times paths from the AHB inputs to the ``D`` pins of ``descriptors`` registers at -30.8 ps of hold (``ahb_hwdata[0]`` to ``descriptors[960]_reg``; eight such endpoints below -12 ps): the inputs' delay refers to ``u_ahb.ack_sync_reg/CLK`` at 162.9 ps, and the descriptor registers sit below clock gates at 253 ps. In shift every scan register captures its ``SI``, so these ``D`` checks carry no data, but the SDC does not say so; the sign-off's shift hold item passes on this layout (+20.6 ps at SS). The check reports the figure and does not judge it.

Release run of the top
----------------------

``signoff run signoff/tps_top.toml --release -j 5 --out build/signoff_release_tps_top`` on the top of record (10:05 to 12:14, on 5 cores beside the trial's routing):

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2149 s
           fail drop/VDD: 2.0066 % (at most 1.5), 14 mV at u_bank3 (406.518, 137.718) [open: tool: ...]
           fail drop/VSS: 1.6399 % (at most 1.5), 11.5 mV at u_bank3 (406.326, 137.714) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 3909 s
   PASS  drc          3 of 3 items passed, 7672 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL tps_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Under the release bars the open ``tool:`` row fails the run; every other item passes, and the record item finds the figures of ``runs/signoff.csv`` again.
