Static IR drop across the levels
================================

The top is fed at its bump points on M9 and carries its supplies down to M6. The partitions carry theirs on M1 to M5 and bring them up as M5 pin straps, 0.12 um wide every 5.4 um per rail (15 straps a bank, 11 in the sequencer). The top's M6 straps, 0.288 um wide every 10.8 um per rail, cross those straps and drop a two-cut M5-M6 via on each crossing (the partition grid of ``flow/pdn.tcl``), which gives 240 hand-over vias per rail on a bank and 121 on the sequencer. The specification allows 3% of 0.7 V per rail over all levels. Of that, 1.5% goes to the top (bumps to the partitions' pins) and 1.5% to each partition.

The top's sign-off ``ir`` check reads 13.96% on VDD and 17.24% on VSS, with the worst node on a partition instance. We checked first whether that node is the design's or the analysis's, and then measured the assembled layout flat.

How the sign-off analysis draws a partition's current
------------------------------------------------------

We copied ``build/tps_top/final.odb`` into ``build/irprobe/`` and made two variants of it with the odb Python API. Only the top's M5-M6 vias over the five partitions were removed, so that everything else stays as routed:

.. list-table::
   :header-rows: 1

   * - database
     - change
     - hand-over vias per rail (bank, sequencer)
   * - base
     - none
     - 240, 121
   * - half
     - vias on every other M6 row removed
     - 120, 66
   * - north
     - all but the northmost four M6 rows removed
     - 60, 44

Each ran through ``signoff run build/irprobe/probe_NAME.toml --only ir -j 3 --out build/irprobe/run_NAME`` from the repository's root. The scratch configuration is ``signoff/tps_top.toml`` with ``[files] odb`` pointing at the variant and lives in the build folder only. The run also builds the activity and the power again, and the generated ``ir/VDD.tcl`` of the base run is the same as that of the top's whole sign-off run, so the three runs differ in the vias alone. The tool's lines:

.. code-block:: text

   run_base   fail drop/VDD: 13.959 % (at most 1.5), 97.7 mV at u_bank1 (147.264, 137.718)
   run_base   fail drop/VSS: 17.24 % (at most 1.5), 121 mV at u_bank3 (404.976, 137.714)
   run_half   fail drop/VDD: 17.936 % (at most 1.5), 126 mV at u_bank1 (147.264, 137.718)
   run_half   fail drop/VSS: 20.438 % (at most 1.5), 143 mV at u_bank3 (404.976, 137.714)
   run_north  fail drop/VDD: 119.69 % (at most 1.5), 838 mV at u_bank1 (147.264, 137.718)
   run_north  fail drop/VSS: 122.67 % (at most 1.5), 859 mV at u_bank3 (404.976, 137.714)

From ``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv`` of the three runs, for u_bank1 and the M5 strap through its node:

.. code-block:: text

   base   u_bank1,VDD,M1,147.2640,137.7180,0.602289
          M5,147.2640,133.1440,M5,147.2640,137.7180,1.884e-03
          M5,147.2640,137.7180,M5,147.2640,143.9440,1.385e-03
   half   u_bank1,VDD,M1,147.2640,137.7180,0.574448
          M5,147.2640,122.3440,M5,147.2640,137.7180,1.390e-03
          M5,147.2640,137.7180,M5,147.2640,143.9440,2.003e-03
   north  u_bank1,VDD,M1,147.2640,137.7180,-0.137862
          M5,147.2640,137.7180,M5,147.2640,187.1440,3.739e-03

.. list-table::
   :header-rows: 1

   * - run
     - u_bank1 node, VDD
     - drop at the node
     - current on M5 at the node's row
     - nearest hand-over vias on the middle strap
     - top's own cells, VDD / VSS
   * - base
     - 147.264, 137.718 um
     - 97.7 mV (13.96%)
     - 57.45 mA on 15 straps
     - y 133.144 and 143.944 um, 1.06 and 0.70 mA
     - 1.56% / 2.77%
   * - half
     - 147.264, 137.718 um
     - 125.6 mV (17.94%)
     - 57.45 mA on 15 straps
     - y 143.944 and 122.344 um, 1.31 and 1.08 mA
     - 1.57% / 2.81%
   * - north
     - 147.264, 137.718 um
     - 837.9 mV (119.69%)
     - 57.44 mA on 15 straps
     - y 187.144 and 197.944 um, 2.28 and 0.70 mA
     - 3.91% / 7.82%

The VSS node of u_bank3 stays at 404.976, 137.714 um in all three runs (120.7, 143.1 and 858.7 mV), and the sequencer's at 229.992, 112.608 um (VDD 4.77%, 7.30%, 20.93%).

The node does not move with the grid. It sits at the average of the partition's supply pin shapes, as read from the partition's LEF, and the analysis joins it to the centre of each M5 pin strap. The whole partition current (57.44 mA for 40.21 mW at 0.7 V) therefore enters the straps on one row at the partition's mid-height, whatever the top does above it. It then runs along 0.12 um of M5 to the nearest remaining hand-over via, so the reported drop follows only the distance from that row to the vias (about 33 mV of M5 alone on the middle strap in the base run). In the layout, the cells draw that current all over the partition through all 240 vias. This is the analysis's model of a hardened block and not a fault of the grid, so the top's ``ir`` row is a ``tool:`` row and the flat figure below stands in for it.

Flat analysis of the assembled layout
-------------------------------------

``scripts/ir_levels.py`` (``make ir-levels``, ``flow/ir_levels.mk``) builds one flat database from the top's ``final.odb`` and each partition's ``final.odb``. Every partition cell with power, and every SRAM macro, is copied into the top at its instance's offset (all five partitions are placed R0), together with the partition's VDD and VSS special wires and vias, and its supply pins are connected to VDD and VSS. The partition instances are then removed. A probe cell with no power sits on every hand-over via, so the voltage file also gives the drop at the partitions' pins (the M5 side of the top's vias). The database is written and read back, and ``analyze_power_grid`` runs on each rail.

Inputs:

- Power is that of each level's own sign-off run, from the ``watts`` list of its ``ir/RAIL.tcl``. It is the ``tps_tb`` bench with ``+test=workload`` at a 1 ns clock, with activity of ``dut.u_bank0`` for all four banks and of ``dut.u_seq`` for the sequencer. A bank's list holds 27.71 mW of cell and macro power from ``power/instances.tsv`` and the specification's 4 mW per 256x128 macro and 1.5 mW per smaller macro (40.21 mW). The flat total is 184.74 mW: 12.80 mW of top cells and 171.95 mW of partitions.
- Sources are the 300 VDD and 360 VSS bump points of ``signoff/tps_top.power.toml``, as the 1.6 um squares on M9 listed in the top's ``ir/RAIL.tcl``.
- Resistances are the table of the top's ``ir/RAIL.tcl``. On M1 to M7 and their vias it matches the database's extraction values to three digits. M8 and M9 hold 0.336 and 0.356 ohm per square in the database, while the sign-off table gives 0.401 (and 6.3 ohm for V8 and V9), so the table is used.

As a check of these inputs, a copy of the script that leaves the partitions as blocks carrying their whole power (``build/irprobe/calib``) gives 17.24% on VSS at u_bank3 (404.976, 137.714 um), exactly the sign-off figure.

``make ir-levels`` (``IR_LEVELS_DIR=build/irprobe/ir_levels/flat``) exits with 1 on this layout, and its summary reads:

.. code-block:: text

   VDD worst 10.860% (76.02 mV) at 148.624 86.736 um in u_bank1 (tps_bank), cell u_bank1/u_fifo.u_fifo_ram.u_ram: FAIL against 3%
   VDD top part 7.800%: partition pins up to 7.800% (u_bank1), top cells up to 1.720%, over the top's 1.5%
   VSS worst 13.585% (95.10 mV) at 406.528 85.968 um in u_bank3 (tps_bank), cell u_bank3/u_fifo.u_fifo_ram.u_ram: FAIL against 3%
   VSS top part 10.195%: partition pins up to 10.195% (u_bank3), top cells up to 3.889%, over the top's 1.5%

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
   * - worst, flat
     - 10.86% at the FIFO macro of u_bank1
     - 13.59% at the FIFO macro of u_bank3
   * - partition pins, worst
     - 7.80% (u_bank1, 147.264, 79.144 um)
     - 10.20% (u_bank3, 404.976, 78.760 um)
   * - partition pins, mean of 1,081 and 1,113 vias
     - 1.84%
     - 3.79%
   * - beyond the worst pin, in the bank with the worst drop
     - 3.06%
     - 3.39%
   * - bank standard cells, worst
     - 6.63%
     - 9.00%
   * - sequencer, worst
     - 2.15%
     - 4.06%
   * - top's own cells, worst
     - 1.72%
     - 3.89%
   * - top sign-off (partition node)
     - 13.96%
     - 17.24%
   * - bank sign-off (FIFO macro)
     - 1.66%
     - 1.79%
   * - sequencer sign-off
     - 0.19%
     - 0.20%

Drawing the current where the cells draw it lowers the worst figure from 13.96% to 10.86% (VDD), but the assembled layout is still far over 3% on both rails, and the top part alone is over its 1.5% on both. The worst place is the FIFO macro (``fakeregfile_32x46``, 7.01 mW, 10.0 mA), which is 6.1 um wide, so exactly one bank M5 strap of each rail crosses it. A VDD run of a copy of the script with current output (``build/irprobe/levels_em``) shows the two hand-over vias on that strap over the macro carrying 3.40 and 4.91 mA. The two-cut via has 5.9 ohm (11.8 ohm per V5 cut), so the second one alone drops 29 mV (4.1%). The bank's own run treats its M5 pins as ideal along their whole length, so it sees 1.66% there, and the levels do not add up as budgeted. The grid over the FIFO macros (more M5 straps or wider ones in the bank, or denser hand-over vias from the top) is the next work, and the VSS mean of 3.79% at the pins shows that the top's VSS path needs more than that.

Self-test
---------

``make ir-levels-selftest`` (``IR_LEVELS_DIR=build/irprobe/ir_levels``) removes the top's M5-M6 vias over u_bank1 except its northmost row (15 of 240 per rail kept, at y 219.544 um on VDD) and analyzes VDD. The run must end on the failed limit (exit 1), not on an error (exit 2):

.. code-block:: text

   VDD worst 129.308% (905.16 mV) at 148.624 86.736 um in u_bank1 (tps_bank), cell u_bank1/u_fifo.u_fifo_ram.u_ram: FAIL against 3%
   VDD   u_bank1  pins 15.137% to 26.435% over 15 vias, cells up to 129.308%, 102.873% beyond its worst pin

The drop rose from 10.86% to 129.31%, and ``make ir-levels-selftest`` passed. Since the base layout is already over the limit, the self-test shows the figure reacting to a cut grid, and not a pass turning into a fail.

Sign-off 1.6d
-------------

The top's ``ir`` check ran again with signoff 1.6d on the same first-pass layout (``signoff run signoff/tps_top.toml --only ir -j 1 --out build/so_ir_top``). It still joins each partition's whole current at one node:

.. code-block:: text

   fail drop/VDD: 13.858 % (at most 1.5), 97 mV at u_bank1 (147.264, 137.718)
   fail drop/VSS: 17.192 % (at most 1.5), 120 mV at u_bank3 (404.976, 137.714)

The ``tps_top:ir`` row stays a ``tool:`` row.

Grid over the partitions
------------------------

``scripts/ir_levels.py --layer-probes X0 Y0 X1 Y1`` also puts a probe on the upper layer of every grid via inside a box, which follows the drop from the bumps down to the pins. Over bank 1 (95 to 200 um by 30 to 245 um), with the sequencer's signed-off database, the bank's database before its last slew ECO (the same grid; ``build/irdiag/bank.odb``), their sign-off power, and the top placed on the bank's views (``build/topB/3_place.odb``) with the grid of the last landing (M6 to M8 at 10.8 um):

.. code-block:: text

   VDD top part 3.318%: partition pins up to 3.318% (u_bank1), top cells up to 0.586%, over the top's 1.5%
   VDD   M6 in the box: 552 vias, worst 3.080% at 149.964 89.944 um, median 0.313%
   VDD   M7 in the box: 200 vias, worst 1.824% at 144.232 68.344 um, median 0.241%
   VDD   M8 in the box: 190 vias, worst 1.544% at 144.232 70.960 um, median 0.209%
   VDD   M9 in the box: 38 vias, worst 0.750% at 166.160 70.960 um, median 0.084%

The largest step is from M7 to M6 at the FIFO macro (x 145.6 to 151.7 um), midway between the M7 straps at 144.2 and 155.0 um: the macro's 10 mA runs along 0.288 um of M6 for up to 5.4 um. The next is along M8 (1.6 um wide, 0.25 ohm/um) to the M9 pad columns at 126.2 and 166.2 um.

The grid commands alone were run again on the same placement (``pdngen -ripup`` and the grid of ``flow/pdn.tcl`` with other values, in ``build/topir/grid``), each variant analyzed on VDD first:

.. list-table::
   :header-rows: 1

   * - variant
     - flat worst VDD / VSS
     - at the pins VDD / VSS
     - M6 / M7 / M8 / M9 worst, VDD
   * - M6 to M8 at 10.8 um (last landing)
     - 4.77% / 4.79%
     - 3.32% / 3.21%
     - 3.08 / 1.82 / 1.54 / 0.75%
   * - M8 2.0 um at 5.4 um, over the partitions M6 at 5.4 and M7 at 5.4 um
     - 2.23% / not run
     - 1.25% / not run
     - 1.11 / 0.79 / 0.69 / 0.31%
   * - M8 2.0 um at 5.4 um, over the partitions M6 at 2.7 and M7 at 5.4 um
     - 1.72% / 1.78%
     - 0.90% / 0.94%
     - 0.84 / 0.69 / 0.68 / 0.31%

The second row's figures come from a copy of the script in which the sequencer drew no current (its sign-off folder had been emptied by a new run), which changes nothing over bank 1. The first and third rows are from the committed script with all inputs. M8 is at its widest strap (2.0 um; 4.0 um stopped pdngen with PDN-0107). Core M7 at 5.4 um everywhere gave the same figures as the third row, since over the partitions the partition grid's straps replace the core's, so M7 stays at 10.8 um over the strips.

The third row is the grid of ``flow/pdn.tcl`` now. It meets the top's 1.5% at the pins with about 0.55% to spare, and 3% flat. The denser straps cut the top's global-routing resources on M6 from 2.01 to 1.81 million and on M7 from 2.77 to 2.59 million (``3_place.log`` of ``build/topB`` and ``build/topC``), all over the partitions.

Routed top
----------

The top was then routed with this grid (``build/topC``, router at 0 markers). ``scripts/ir_levels.py`` on its routed database before the slew ECO (``5_2_route.odb``), with the signed-off bank and sequencer and their sign-off power, and the top's own power from its first-pass sign-off run (its cells matched by name; cells added since draw nothing), with ``--layer-probes 95 30 200 245``:

.. code-block:: text

   VDD worst 1.718% (12.03 mV) at 148.624 86.736 um in u_bank1 (tps_bank), cell u_bank1/u_fifo.u_fifo_ram.u_ram: PASS against 3%
   VDD top part 0.898%: partition pins up to 0.898% (u_bank1), top cells up to 0.780%, within the top's 1.5%
   VSS worst 1.782% (12.47 mV) at 148.624 85.968 um in u_bank1 (tps_bank), cell u_bank1/u_fifo.u_fifo_ram.u_ram: PASS against 3%
   VSS top part 0.942%: partition pins up to 0.942% (u_bank1), top cells up to 0.680%, within the top's 1.5%

Both rails meet 3% flat and the top's 1.5% at the pins, as on the placed top.

Signed-off top
--------------

``make ir-levels`` (``IR_SIGNOFF_tps_top`` pointed at a copy of the ``ir`` folder of the top's sign-off run, 1 thread) on the top signed off without its slew ECO (``runs/closure_layouts.rst``), with its own sign-off power (184.24 mW):

.. code-block:: text

   VDD worst 1.715% (12.01 mV) at 148.624 86.736 um in u_bank1 (tps_bank), cell u_bank1/u_fifo.u_fifo_ram.u_ram: PASS against 3%
   VDD top part 0.894%: partition pins up to 0.894% (u_bank1), top cells up to 0.816%, within the top's 1.5%
   VSS worst 1.789% (12.52 mV) at 148.624 85.968 um in u_bank1 (tps_bank), cell u_bank1/u_fifo.u_fifo_ram.u_ram: PASS against 3%
   VSS top part 0.950%: partition pins up to 0.950% (u_bank1), top cells up to 0.862%, within the top's 1.5%

The same sign-off run's one-node figure on this grid is 2.01% VDD and 1.64% VSS at u_bank3 (13.86% and 17.19% on the first-pass grid): the node and its current stay where they were, and the drop to it follows the grid.

Top of the touch-up ECO and flavour round
-----------------------------------------

``make ir-levels IR_LEVELS_DIR=build/ir_levels_topT`` (7 threads) on the top of commit ``80dfa7d``'s flow (slew ECO, touch-up ECO, flavour round; 3,970 hold buffers, 39,952 placed cells), with its own full sign-off's power (184.44 mW: top cells 12.78 mW, partitions 171.65 mW) and the signed-off partitions:

.. code-block:: text

   VDD worst 1.715% (12.01 mV) at 148.624 86.736 um in u_bank1 (tps_bank), cell u_bank1/u_fifo.u_fifo_ram.u_ram: PASS against 3%
   VDD top part 0.909%: partition pins up to 0.894% (u_bank1), top cells up to 0.909%, within the top's 1.5%
   VSS worst 1.789% (12.52 mV) at 148.624 85.968 um in u_bank1 (tps_bank), cell u_bank1/u_fifo.u_fifo_ram.u_ram: PASS against 3%
   VSS top part 0.950%: partition pins up to 0.950% (u_bank1), top cells up to 0.832%, within the top's 1.5%

The worst drop and the partition pins are as on the top without its ECOs; the top's own cells read 0.909% on VDD (0.816% before) with the ECOs' cells and current. ``make target-figures`` judges both figures against their limits and passes them.

Not done
--------

- ``scripts/target_figures.py`` still adds the levels' sign-off drops, which carry the top's one-node figure.
- Current density was not judged. The VSS source points were not checked against the pad plan.
- All runs shared cores with other jobs, so the run times in the logs say nothing about the tools.
