Clean build: make signoff from an empty folder
==============================================

``make signoff`` ran on a fresh clone of the repository whose ``build`` folder was an empty folder of its own (``/var/cache/tps-clean``), with nothing copied in. It is the first build of all three levels by make alone.

Start and restart
-----------------

- 18:53 UTC, commit ``cb78b4a``: ``make -k -j 2 signoff CPUS=0-9 THREADS=8``. The two partitions' makes ran side by side: synthesis, floorplan, placement, clock tree and global route of each, and the touch-up stage, which passes a partition's database on unchanged. Both makes copied the kit's Liberty and wrote the pin orders at the same time, a race.
- 19:20, stopped during the partitions' detailed routes and started again on commit ``97467a8``: ``make -k -j 2 signoff CPUS=0-14``. That commit builds the kit's Liberty and the pin orders once before the levels' makes start, fixes each level's thread count (8 for each partition, 14 for the top, ``THREADS_<level>`` in the ``Makefile``) and changes the top's touch-up stage (``runs/estimate_correlation.rst``). The stages already made kept their outputs, since their inputs' content was the same on both commits: the touch-up stage of each partition ran again and wrote the same bytes (its database equal to the global route's by sha256), so the detailed routes' stamps did not change.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - level
     - synthesis to GDS
     - sign-off (``signoff run -j 8``)
     - verdict
   * - ``tps_seq``
     - 18:54 to 20:29
     - to 20:47
     - **SIGNOFF PASS**, 27 passed: setup +5.8 ps at SS, hold +6.8 ps at FF, clock-pin slew 17.5 ps, port-register skew 9.2 ps
   * - ``tps_bank``
     - 18:55 to 21:17
     - to 21:32
     - **SIGNOFF PASS**, 28 passed: setup +13.2 ps, hold +3.5 ps, clock-pin slew 52.0 ps, port-register skew 16.2 ps, IR drop 0.83% (VDD) and 0.82% (VSS)

Each partition's final DEF, netlist, Liberty views and abstract are byte for byte those of its layout of record (sha256 of ``final.def``, ``final.v``, ``<level>_slow.lib``, ``<level>_fast.lib`` and ``<level>.lef`` in both folders), and the sign-off figures are the same. The databases and GDS files differ in bytes only. The sequencer's stages from its floorplan to its clock tree wrote databases whose bytes differ from those of the folder of record (built before stamps existed), but its final layout is the same.

Top
---

The top's make started at 21:33 on 14 threads. Its synthesized netlist is that of record (sha256), but from placement on it is a new layout: 36,541 instances after placement against 36,582 in the top of record, which an earlier flow built. Stage times: synthesis 2 minutes, floorplan to placement 10 minutes, clock tree 13 minutes, global route 7 minutes, touch-up edits 5 minutes and repair 22 minutes.

On the touch-up stage's final estimate (``build/tps_top/5_1_touch.log``): setup +5.5 ps at SS on ``clk`` (-31.7 ps on ``hclk``, which the second trial's estimate read at -24.3 ps and its extraction passed), hold +8.1 ps at FF, 1,070 hold endpoints repaired with 1,663 buffers in func and 2,041 cells added in all, partition balance within +31.9 ps at FF (``u_bank3``), and port-register skew 44.9, 37.2 and 33.0 ps at SS, TT and FF on ``clk``. The worst two port registers, ``l2req_valid_q_reg`` and ``u_l2req_port.skid_valid_reg``, arrive late behind a clock path that is SLVT throughout, so the stage had no cell to move to SLVT for them. In the third trial the routed skew read 7.2 ps more than this estimate (41.3 against 34.1 ps at SS), which would take these two to about 52 ps against the limit of 50.

The run was stopped at 22:31, as the top's detailed route started, so that the trial's sign-off had the machine. The detailed route and everything after it run when ``make signoff`` is started again in the same folder; make then takes every stage whose inputs' content is unchanged as made.

Touch-up changes after the stop
-------------------------------

Two changes to the touch-up stage were tried on the clean build's own touch-up input: its repair session ran again on a copy of ``build/tps_top/5_1_touch_edits.odb`` (``build/topW``, 14 threads, one session each).

- The partitions' clock-to-output arcs derated to 0.90 early in hold repair (in place of the SDC's 0.95), for the gap that the third trial's flat timing showed on bank 1's return path (``runs/flat_timing.rst``): the first hold repair in func found 1,208 endpoints and added 1,728 buffers, against 1,070 and 1,663 without it. The change is in the stage of this commit; no route of it has run.
- The slowest buffer above a late port register whose clock path is SLVT throughout upsized inside the first legalization: ``wire7248`` went from BUFx6f (47.5 ps of output slew at SS) to BUFx12f, and the two L2 request registers moved on the estimate from 44.9 to 42.5 ps after the mean at SS, from 37.2 to 38.5 ps at TT and from 33.0 to 36.1 ps at FF, as the larger input slowed the stage above it. The change was taken out again. Their leaves and every free leaf within 35 um (``clknet_leaf_21``, ``22`` and ``23_clk_regs``) arrive 52 to 62 ps after the mean at SS on this estimate (an ad hoc session on ``build/tps_top/5_1_touch.odb``), so the delay sits above them in the branch, not in a leaf.

The top's touch-up stage was then made again on commit ``226f885`` by make alone (``make build/tps_top/5_1_touch.odb THREADS=14 CPUS=0-14``, 23:55 to 00:34; the partitions' touch-up stages passed their databases on with the same bytes, and nothing else of theirs ran). On its final estimate: 2,116 cells added in repair, port-register skew 44.9, 37.2 and 33.0 ps at SS, TT and FF as before. A new start of ``make signoff`` in this folder begins at the top's detailed route.

Wall time
---------

From the empty folder to the start of the top's detailed route took 3 h 38 min (18:53 to 22:31, with the restart at 19:20). From the second trial's stage times (detailed route about 2 hours on 14 threads, fill to GDS 16 minutes, the top's sign-off about 75 minutes on 14 jobs, then flat timing, IR, simulations, views and target figures) the whole run is about 8 hours on 15 cores. It is not a measured figure, and it is longer than the six hours in which a working session lands its work, so the run is resumed from its stamps.
