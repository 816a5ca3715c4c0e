Four-batch probe ring
=====================

At ``PROBES`` = 3 a 16:1 quad along u took 28 cycles where the Throughput section of the specification gives ``ceil(64 / 3)`` = 22.
The cause was the probe ring in ``rtl/tps_seq_group.sv``, and it also cost cycles away from the u axis at every ``PROBES`` value.

Cause
-----

The ring held three batches of ``PROBES`` lanes, and its ``room`` output counted the batch in the stepper's register (``held <= 2``).
After the two-probe group at the end of pixel 1 of such a quad, ``offset`` is 2, so every later window reads the last lane of the head batch and the first two of the next.
With two batches in the ring and one in the stepper's register ``room`` was 0, the stepper skipped a cycle, and one cycle in three the batch after the head had not arrived, so no group was formed.
The ring also ran empty for a cycle at each quad boundary.
At ``PROBES`` = 2 and 4 the groups of a quad along u stay on batch boundaries, which is why 32 and 16 cycles held there.

Fix
---

The ring holds four batches, its pointers wrap on two bits, and ``room`` is 1 while at most three batches are held, counting the stepper's register as before (commit ``c3418e2``).
``room`` still depends on registers and ``in_valid`` alone, so the stepper's path is unchanged. The sequencer gains one batch of probe registers (42,313 cells after synthesis against 42,008).

Bench
-----

``test=aniso_rate`` (commit ``235bb80``) sends a 16:1 quad along u once to load its lines and then 30 copies back to back with ``res_ready`` held 1, and fails when copies 10 to 29 return slower than ``ceil(64 / PROBES)`` cycles each.
``make bench-probes`` runs it at ``PROBES`` = 3 and 4. On the three-batch ring:

.. code-block:: text

   aniso_rate: 16:1 quads along u 28.00 cycles a quad over copies 10 to 29 (longest gap 28), 22 groups at PROBES 3
   ERROR [aniso_rate stream] cycle 1218: 16:1 quads along u return every 28.00 cycles, more than the 22 groups of 64 probes at PROBES 3
   PROBES 3 test=aniso_rate: FAIL

On the four-batch ring it reads 22.00 at 3 and 16.00 at 4, and 32.00 at 2 in a run of its own. ``reset_window`` and ``quad_rate`` pass at 3 and 4.

``test=workload`` measured each ``PROBES`` value on a copy of the RTL with its cases written by ``model/gen_cases.py`` at that value (``TPS_PROBES``); the design's own bench at 2 is ``signoff run signoff/tps_top.toml --only design,bench``.
Cycles a quad, with the reference model's issue groups a quad in the last column:

.. list-table::
   :header-rows: 1

   * - ``PROBES``
     - case
     - three batches
     - four batches
     - groups
   * - 2
     - 16:1 at 45 degrees
     - 42.05
     - 36.94
     - 36.94
   * - 2
     - 16:1 along u, along v, 1:1 stream
     - 32.00, 48.00, 2.00
     - 32.00, 48.00, 2.00
     - 32.00, 48.00, 2.00
   * - 3
     - 16:1 along u, at 45 degrees, along v
     - 28.00, 35.22, 33.94
     - 22.00, 34.52, 33.57
     - 22.00, 34.53, 33.59
   * - 3
     - 1:1 stream
     - 2.46
     - 2.00
     - 2.00
   * - 4
     - 16:1 along u, at 45 degrees, along v
     - 16.00, 26.29, 33.57
     - 16.00, 25.60, 33.57
     - 16.00, 25.61, 33.59
   * - 4
     - 1:1 stream
     - 1.46
     - 1.46
     - 1.47

The all-hit latency stays 28 cycles at 2, 3 and 4, and one-group and mask-0 quads are still taken one a cycle.
The difference of 0.01 to 0.02 between the bench and the model is rounding of the measured span.
On the four-batch ring the top's ``signoff run --only lock,design,bench,coverage,mutants`` passed: bench 16 of 16, coverage, mutants 30 of 30 and 20 of 20.

Layouts on the four-batch ring
------------------------------

First build, commit ``4e51175``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The levels were built by make in the build folder of ``runs/credit_rebuild.rst``, 28 December.

- Bank: its RTL does not change, and ``make final-tps_bank`` ran the clock tree stage again for the change to ``flow/cts.tcl`` and wrote the same clock-tree database, so no later stage ran and its layout is the credit build's. ``signoff run -j 7 --record signoff/tps_bank.toml`` said ``SIGNOFF PASS tps_bank: 27 passed`` and renewed its figures in ``runs/signoff.csv`` (``bench_aniso16d_cycles`` 36.94, ``power_mw`` 40.21).
- Sequencer: synthesis 42,313 cells, die 71.82 x 146.88 um, detailed route 0 markers after 8 iterations (13,629 after the first), 52 minutes on 8 threads. ``signoff run -j 4 --record signoff/tps_seq.toml`` said ``SIGNOFF FAIL tps_seq (not signed off): 25 passed; failed: slack``.

.. code-block:: text

   fail setup/func/SS: -0.128 ns (at least 0), quad_derivs[13]_reg/QN to u_front.len_x2[23]_reg/D; 79 of 14220 endpoints miss, by 2.796 ns in all

- Top: ``make build/tps_top/5_1_touch.odb THREADS=14`` stopped in the clock tree stage on ``EST-0104 inconsistent parasitics state`` (``flow/cts.tcl`` line 562), where the scan reorder removed unloaded buffers through ``remove_buffers`` after the partition branches' latency stages had estimated parasitics.

The sequencer's miss
~~~~~~~~~~~~~~~~~~~~

The failing endpoints lay in four places, three of them in RTL that this change does not touch (OpenROAD's timer on the first build's final database and SPEF, SS): ``u_front.len_x2`` -128.0 ps (the FP16 magnitude, the code compare, the select and the three-term add of ``length()`` in ``rtl/tps_seq_front.sv``), ``pos_pu`` -77.7 ps and ``pos_pv`` -50.2 ps (the lanes' position adders), ``grp_req`` -68.1 ps (the group's request build) and ``u_quad_queue.wrap_v`` -20.5 ps. The placement stage started from -305.8 ps and ended at -127.4 ps.

Synthesis timing at SS with ideal clocks (``make synth-timing-tps_seq``) on the netlists of the two RTLs, both with ``abc_speed``:

.. list-table::
   :header-rows: 1

   * - RTL
     - ABC's own delay
     - worst setup slack
     - cells
     - SLVT
   * - three-batch ring (commit ``8fa5ff4``)
     - 1,152.8 ps
     - met (0 failing endpoints)
     - 42,008
     - 17.4%
   * - four-batch ring
     - 1,716.9 ps
     - -139.9 ps (TNS -15.0 ns)
     - 42,313
     - 9.8%

So the miss was made in synthesis: ABC maps the flattened sequencer as one network, and a change of 15 lines in one module moved its result from meeting the clock to 140 ps short on paths elsewhere.
Trial syntheses of the four-batch RTL (a copy of ``flow/synth.tcl`` outside the tree, each judged by ``flow/synth_timing.tcl``; the three ``abc_speed`` trials wrote byte-identical netlists, and so did the two ``abc_area`` ones):

.. list-table::
   :header-rows: 1

   * - trial
     - worst setup slack
     - cells
     - cell area
   * - ``abc_speed``, ``-D 900``
     - -139.9 ps, the same netlist
     - 42,313
     - 5,322.1 um2
   * - ``abc_speed``, ``-D 950``
     - -139.9 ps, the same netlist
     - 42,313
     - 5,322.1 um2
   * - ``abc_speed``, ``synth`` without ``-flatten`` (the reader had already given one module, so ABC saw the same network)
     - -139.9 ps, the same netlist
     - 42,313
     - 5,322.1 um2
   * - ``abc_area`` (``map`` to ``-D 1000``), with and without ``-flatten``
     - met; worst path +84.8 ps (``in_valid`` into the quad queue)
     - 48,083
     - 5,735.8 um2

``abc_speed``'s mappers (``&nf``, ``&if``) take no delay target, which is why ``-D`` changed nothing. Commit ``dfbf30c`` chooses ABC's script per level in the ``Makefile`` and gives the sequencer ``abc_area``; the bank's and the top's netlists stay byte for byte the same.

The clock-tree stage
~~~~~~~~~~~~~~~~~~~~

Commit ``d55db42`` collects the nets that the scan reorder leaves without loads by name, and removes their buffers through the resizer after the ``estimate_parasitics -placement`` that precedes repair. On the top's placement (first build's, in a scratch folder, 6 threads) the stage ran to its end in 6 minutes: 108 buffers removed, setup +7.9 ps and hold +13.2 ps at slow on the placement estimate. The bank's clock-tree database came out byte for byte the same, so its layout stays the credit build's.

Second build, commit ``dfbf30c``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make final-tps_seq THREADS=8 CPUS=0-7`` from 15:37 to 17:21, 28 December, in the same build folder:

- Synthesis 48,083 cells (5,735.8 um2, 17.4% SLVT). Floorplan: die 73.98 x 152.82 um (was 71.82 x 146.88), since the larger cell area now sets the core width over the pins.
- Placement: -132.8 ps before repair, +21.6 ps after (``3_place.log``). Clock tree: 0 unloaded buffers after the scan order, +6.1 ps setup and +24.5 ps hold at slow. Global route: no overflow, -49.2 ps before repair and -1.1 ps after.
- Detailed route: 0 markers after 5 iterations (12,858, 1,439, 955, 21, 0), 40 minutes on 8 threads. Slew ECO: 46 cells added, 92 nets routed again. Setup ECO: -10.8 ps before, 7 endpoints under 5 ps, 24 cells moved to SLVT, +12.5 ps after on the flow's extraction. 49,404 cells, 14.3% SLVT.

``signoff run -j 6 --record signoff/tps_seq.toml`` (17:33 to 17:55):

.. code-block:: text

   SIGNOFF PASS tps_seq: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   slack setup/func/SS 0.012919 ns (at least 0), in_valid to u_quad_queue.coords[5][103]_reg/D
   slack hold/func/FF 0.004899 ns (at least 0), in_data[226] to quad_derivs[34]_reg/D
   clocks slew/func/TT 18.019 ps (at most 60), u_quad_queue.wrap_v[4][9]_reg/CLK; 0 of 7110 pins over
   clocks port_skew/func/SS/clk 0.0091094 ns (at most 0.05); 0 of 3218 port registers over
   ir drop/VDD 0.21657 % (at most 1.5); ir drop/VSS 0.22929 %
   mutants all 96.667 % (at least 85), 29 of 30 caught; mutants control 100 %, 20 of 20 caught
   power total 17.23 mW on the run test=workload, mode func, corner TT
   size cells 44343 cells (at most 60000), buffers and ties aside; 40000 planned

The survivor is number 29, the constant bit in ``rtl/tps_seq_front.sv`` that ``make front-equiv`` proves to change no output. ``runs/signoff.csv`` holds this run's figures for the sequencer.

Top
~~~

A trial first ran the top's clock tree, global route and touch-up stages with the first build's partition views, in a scratch folder on 7 threads: global route without overflow, +3.1 ps setup after repair; the touch-up split 136 partition output nets halfway and ended at +8.1 ps setup and +10.7 ps on ``hclk`` at slow, port-register skew 28.4 to 30.1 ps, with three pins over 320 ps of slew on its estimate (``u_bank3/scan_in[1]`` 369.3 ps, ``wire7938/A`` 364.4 ps, ``place5759/A`` 333.7 ps, each at the end of a 110 to 130 um net from a top cell).

The sequencer's abstract changed with its outline, so ``make build/tps_top/5_1_touch.odb THREADS=14 CPUS=6-14`` (17:33 to 18:44) started the top again from its floorplan, with the new sequencer views:

- Floorplan: channels 9.54 um between the partitions (9.99 um before). Placement: +0.6 ps on its estimate.
- Clock tree: 164 buffers without loads removed after the scan order, 2,235 hold buffers, +2.3 ps setup (``hclk`` +4.6 ps) at slow and +0.8 ps hold at fast on the placement estimate.
- Global route: no overflow (12.08% of the resources used), +4.6 ps setup and ``hclk`` -1.9 ps at slow after repair.
- Touch-up (``5_1_touch.log``): 145 partition output nets split halfway, 2,249 cells added in repair, 37 guide boxes of 36 channel nets moved up, port-register skew 27.0 to 33.1 ps. After its first repair and legalization the estimate read +0.8 ps setup on ``clk`` and +12.3 ps on ``hclk``; after the second round (slew repair, hold repair, four clock leaves split) and a new global route it ends at **-38.4 ps** setup on ``clk`` and -17.1 ps on ``hclk`` at slow, -2.0 ps of hold on ``hclk`` at fast, and five pins over 320 ps of slew (``place5112/A`` 391.4 ps, ``wire7836/A`` 359.3 ps, ``u_bank1/fill_data[247]`` 357.4 ps, ``wire7899/A`` 336.9 ps, ``wire7844/A`` 332.7 ps).

A probe of ``build/tps_top/5_1_touch.odb`` (a script outside the tree: read the database, global route with the flow's settings, estimate at slow, ``report_checks``) gives the worst path as ``fill_valid`` into ``bank_fill_valid[2]_reg`` at -49.1 ps: the data runs through two hold buffers of the touch-up's hold repair (``hold12894``, a BUFx2 driving 14.7 fF, takes 123.7 ps at 121.2 ps of slew), and the capture register hangs on ``clkbuf_leaf_22_clk_regs_split2_split2``, a leaf that the second round split a second time, behind a BUFx6f at 67.6 ps of slew, so its clock arrives 39.4 ps before the launch reference. Next come ``u_accumulator.lane_sum`` endpoints at -29.5 ps and better, which the first repair had mended. The second round of the touch-up thus repaired hold and split leaves with no setup repair after them.

Commit ``3d543ec`` repairs setup, then hold, and legalizes once more after that round. The stage ran again with it on the same global route (``STAGE=estimate`` and ``STAGE=estimate_repair`` in a scratch folder, 14 threads, 18:54 to 19:34); the state after the second round read the same -38.4 ps, so the run repeats the one above up to the new repair:

.. list-table::
   :header-rows: 1

   * - routed estimate
     - setup SS ``clk`` / ``hclk``
     - hold FF func ``clk`` / ``hclk``
     - hold FF shift ``clk`` / ``hclk``
     - pins over 320 ps at SS
     - port-register skew (SS / TT / FF)
   * - after the second round
     - -38.4 / -17.1 ps
     - +8.1 / -2.0 ps
     - 
     - 5
     - 
   * - after the new repair (``3d543ec``)
     - +5.2 / +5.0 ps
     - +7.4 / +8.2 ps
     - +8.1 / +13.2 ps
     - 0
     - 34.5 / 28.4 / 26.5 ps, 0 of 1,235 over 50 ps

The repair mended 10 setup endpoints (4 buffers removed, 18 cells resized) and 15 hold endpoints (13 buffers); 2,258 cells were added in the stage in all. To bring the build folder to the committed flow, ``make build/tps_top/5_1_touch.odb.stamp THREADS=14`` ran the partitions' touch-up stages again (the bank's and the sequencer's databases came out the same, and nothing after them ran) and wrote the top's stamp; the scratch folder's ``5_1_touch.odb`` and logs were then copied into ``build/tps_top``. The detailed route was not started: with about 2 h 50 min of routing and 1 h 30 min of sign-off ahead, it could not end within the session.

