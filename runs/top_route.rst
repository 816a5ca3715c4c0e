Top detailed route, second attempt
==================================

The top's detailed route ran again from the global-routed database of the flow of commit ``ae2a440`` (``runs/top_clock_tree.rst``), on 14 threads, with ``-droute_end_iter 64`` as that flow had it.
It did not finish: the router left 5 to 17 violations from its eighth iteration on, and 5 shorts on M6 from its twenty-second to its thirty-first. The run was stopped in its thirty-second iteration, after 5 hours 6 minutes, with no database written, since the router writes its result only when it ends.
The top therefore still has no routed database, GDS or sign-off run.

Iterations
----------

Violations after each iteration, and its elapsed time, from ``build/tps_top/5_2_route.log``.
Iterations 12 to 14 and 29 were skipped by the router.

.. list-table::
   :header-rows: 1

   * - iteration
     - kind
     - violations
     - elapsed
   * - 0
     - optimization
     - 20,668
     - 31 min 56 s
   * - 1
     - optimization
     - 3,117
     - 46 min 36 s
   * - 2
     - optimization
     - 2,346
     - 32 min 18 s
   * - 3
     - optimization
     - 265
     - 16 min 42 s
   * - 4
     - optimization
     - 80
     - 7 min 38 s
   * - 5
     - guide tiles
     - 28
     - 31 min 7 s
   * - 6
     - guide tiles
     - 17
     - 8 min 22 s
   * - 7
     - guide tiles
     - 17
     - 5 min 57 s
   * - 8
     - stubborn tiles
     - 5
     - 9 min 29 s
   * - 9, 10
     - guide tiles
     - 5, 5
     - 5 min 23 s, 6 min 1 s
   * - 11
     - stubborn tiles
     - 5
     - 1 min 17 s
   * - 15, 16
     - guide, stubborn tiles
     - 5, 5
     - 10 min 30 s, 1 min 22 s
   * - 17
     - optimization
     - 17
     - 25 s
   * - 18 to 21
     - guide tiles
     - 14, 11, 10, 10
     - 8 min 40 s, 8 min 50 s, 8 min 34 s, 8 min 38 s
   * - 22 to 24
     - stubborn, guide, guide tiles
     - 5, 5, 5
     - 2 min 14 s, 9 min 26 s, 7 min 30 s
   * - 25
     - optimization
     - 6
     - 18 s
   * - 26 to 28
     - guide, guide, stubborn tiles
     - 5, 5, 5
     - 7 min 37 s, 10 min 13 s, 2 min 4 s
   * - 30, 31
     - guide tiles
     - 5, 5
     - 6 min 40 s, 5 min 42 s

In the guide-tile iterations from 5 on, the router's CPU time was close to its elapsed time: one worker at a time ran, for 5 to 30 minutes an iteration.
The markers left from iteration 8 on lie on M6 and M7 only, and the last five are shorts on M6:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5.
   Viol/Layer          M6     M7
   Metal Spacing        0      2
   Short                2      1

M6 and M7 are the only routing layers of the top above the partitions, whose abstracts block M1 to M5, and they also carry the top's power straps (M6 at a 10.8 um pitch, M7 at 21.6 um).
Where the markers lie was not written: the router writes its DRC report only at its end.
The top's own pins on M6 and M7 (west, south and north edges) lie at least 2.1 um from the nearest strap on their layer in the global-routed database, so a pin on a strap is not the cause.

Change for the next run
-----------------------

- The router now writes a DRC report after every iteration (``-drc_report_iter_step 1``), so the markers' places are known whenever a run stops.
- The top's router stops after its tenth iteration (``droute_end_iter`` in ``flow/settings/tps_top.tcl``) and writes its database with what is left. In this run that point was reached after about 3 hours 25 minutes, pin access included, with 5 markers.

Not run in this pass: the top's fill, extraction, GDS, sign-off, flat timing and the target figures across the levels.

Third run, bounded at ten iterations
------------------------------------

The detailed route ran again from the same global-routed database with the change above, on 14 threads.
It repeated the second run's counts exactly and ended after its tenth iteration, 3 hours 25 minutes in, with a database and 5 markers:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - violations
     - 20,668
     - 3,117
     - 2,346
     - 265
     - 80
     - 28
     - 17
     - 17
     - 5
     - 5
     - 5
   * - elapsed, min
     - 35
     - 50
     - 27
     - 19
     - 9
     - 31
     - 8
     - 5
     - 9
     - 5
     - 6

.. code-block:: text

   violation type: Short
           srcs: net:seq_in_data\[10\] net:net6929
           bbox = (218.6770, 52.2880) - (218.7420, 52.3200) on Layer M6
   violation type: Short
           srcs: net:net5781 net:VSS
           bbox = (241.0240, 52.3410) - (241.0320, 52.5870) on Layer M7
   violation type: Short
           srcs: net:seq_in_data\[28\] net:VDD
           bbox = (220.0960, 51.8930) - (220.1040, 52.2670) on Layer M7
   violation type: Metal Spacing
           srcs: net:net5779 net:VDD
           bbox = (241.7040, 52.0850) - (241.7280, 52.3950) on Layer M7
   violation type: Metal Spacing
           srcs: net:seq_in_data\[20\] net:VSS
           bbox = (219.4320, 52.0210) - (219.4560, 52.2030) on Layer M7

All five lie on the south edge of the sequencer (y = 52.13 um), where its pins stand 70 nm apart, M3 and M5 in turn.
Two of the top's M7 strap pairs cross that row, at x = 218.9 to 220.1 um and 241.0 to 241.7 um, and the top's M5 straps stop at y = 49.7 um just south of it.
The pins under the M7 pairs can be reached only by M6 and M7 wires that turn at the partition's edge, next to the straps, and those are the markers that the router could not clear from its eighth iteration on.
In the iteration reports from the fourth on (``build/tps_top/5_2_route_drc.rpt-N.rpt``), every marker on M5 to M7 lies at these two places.
A layout in which the M7 straps leave a gap over the partitions' pin rows, or the pins leave the strap positions free, needs a new top route and was not run in this pass.

Fill, ECO, final database and GDS
---------------------------------

From the routed database the top went through the stages of ``flow/physical.mk`` (slew stage, which passes the top through unchanged, fill, setup ECO, final database and GDS), in 17 minutes.
The stage commands were run one by one from a script rather than by ``make``, after a ``make`` run had begun to rebuild the top from its floorplan because the bank's views and LEF had been rewritten (``runs/slew_eco.rst``). The floorplan stages that it wrote were stopped before placement and their dates put back, and the bank's new LEF equals the old one.

.. list-table::
   :header-rows: 1

   * - figure (flow extraction)
     - routed
     - after the setup ECO
   * - setup at SS, clk
     - -30.7 ps
     - +5.4 ps
   * - setup at SS, hclk
     - -7.9 ps
     - +52.6 ps
   * - hold at FF, clk (func / shift)
     - -5.5 / +4.8 ps
     - -5.5 / +4.8 ps
   * - hold at FF, hclk (func / shift)
     - +5.8 / +8.9 ps
     - +5.8 / +8.9 ps
   * - SLVT cells
     -
     - 5,698 of 44,414 (12.8%)

The ECO moved 161 cells to SLVT in three rounds (113, 32 and 16). Setup read 36 ps worse on the routed and extracted top than on the global-route estimate (+5.2 ps).
The final report lists 69 pins over the 320 ps slew limit at SS (worst ``bank_fill_data[161]_reg/SI``, 409 ps), most of them in the accumulator's receive buffers and the request registers, since the slew stage is enabled only at the bank.
The GDS (``build/tps_top/final.gds``, 173 MB) merges the partitions' GDS; the SRAM cells stay empty, as at the bank.
