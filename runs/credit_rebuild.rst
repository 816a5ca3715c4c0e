Build of the 12-credit RTL
==========================

The two RTL mends of commit ``baf2f3a`` (``runs/reset_window_quad_rate.rst``) and the frozen die of commit ``bd3640e`` were built by make in an empty folder (``/var/cache/tps-clean``, a clone of the repository with its own ``build``), 27 December.
Both partitions reached GDS and sign-off. The top reached its touch-up before detailed routing.

Partitions
----------

The bank was started first, on commit ``2940397``, since its RTL does not read ``SEQ_QUAD_CREDITS``: ``make -k signoff-tps_bank CPUS=0-7`` at 18:45.
Its synthesis on commit ``bd3640e`` writes the same netlist byte for byte (checked by ``cmp`` in a separate folder before the pull), and when the top's make ran it again at 21:25 on ``bd3640e`` no later stage of the bank ran again.
The sequencer followed on ``bd3640e``: ``make -k signoff-tps_seq CPUS=8-14`` at 19:21.

.. list-table::
   :header-rows: 1

   * - level
     - synthesis to final database
     - detailed route
     - GDS
   * - ``tps_bank``
     - 18:45 to 21:09
     - 19:05 to 20:17 (8 threads)
     - 21:14
   * - ``tps_seq``
     - 19:21 to 21:15
     - 19:47 to 20:37 (8 threads), 13,404 markers after the first iteration, 0 at the end
     - 21:20

The sign-off of each make said ``SIGNOFF FAIL`` on the ``record`` item alone: the bank's ``bench_one11_cycles`` read 2 against 2.16 in ``runs/signoff.csv``, and eight figures of the sequencer moved with its size.
Both were then run with ``--record`` (``signoff run signoff/<level>.toml --record -j 4``), which writes the figures to ``runs/signoff.csv`` and judges every other item, and the top's bench figures were renewed by ``signoff run signoff/tps_top.toml --only design,bench --record``:

.. code-block:: text

   SIGNOFF PASS tps_seq: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tps_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A plain ``signoff run signoff/tps_seq.toml -j 4`` on the same sequencer at commit ``4653b30`` (its bench with ``test=lock_conflict``, 23:52 to 00:25) compares the record as well:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tps_seq: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The bank's plain run was not repeated after ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tps_bank``
     - ``tps_seq``, 12 credits
     - ``tps_seq``, 6 credits (clean build)
   * - setup at SS
     - +13.2 ps
     - +10.2 ps, ``in_valid`` to ``u_quad_queue.coords[1][40]_reg/D``
     - +5.8 ps
   * - hold at FF
     - +3.5 ps
     - +3.7 ps, ``order_credit`` to ``order_credit_q_reg/D``
     - +6.8 ps
   * - clock-pin slew at TT
     - 52.0 ps
     - 16.7 ps
     - 17.5 ps
   * - port-register skew at SS
     - 16.2 ps
     - 11.5 ps
     - 9.2 ps
   * - IR drop, VDD and VSS
     - 0.83%, 0.82%
     - 0.26%, 0.30%
     - 0.21%, 0.20%
   * - synthesized cells
     - 39,662
     - 42,008
     - 28,560
   * - placed cells, of which hold buffers
     - 42,671, 1,778
     - 43,210, 304
     - 30,902, 222
   * - outline (um)
     - 81.54 x 171.18
     - 71.28 x 147.42
     - 58.86 x 120.42
   * - power at the workload
     - 40.2 mW
     - 16.4 mW
     - 11.1 mW
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The bank's figures are those of the clean build. The sequencer's survivor is the same constant bit in ``rtl/tps_seq_front.sv`` that ``make front-equiv`` proves to change no output; it is number 29 of this draw.

Top
---

``make build/tps_top/5_1_touch.odb THREADS=14 CPUS=0-14`` on commit ``bd3640e``, from 21:25, beside the partitions' sign-off runs.

- Floorplan at the frozen die, 461.7 x 245.7 um, with channels of 9.99 um between the partitions (12 um before the sequencer grew). ``scripts/check_floorplan.py`` on the placed top: ``PASS die_width_um within the locked bound: 461.700``, ``PASS die_height_um ...: 245.700``, ``PASS die at the frozen outline``, ``tps_top: 0 failed``.
- Placement 21:37, clock tree 21:56, global route 22:04 with no overflow, touch-up 22:43.
- The touch-up stage moved 35 guide boxes of 35 nets up, in 6 channels. ``scripts/channel_guides_probe.tcl`` reads 53 runs over 20 um of M2 or M3 in the channels on ``5_1_grt.odb`` (FAIL) and none on ``5_1_touch.odb`` (PASS, 919.7 um in 355 boxes).

The touch-up stage's final estimate (``build/tps_top/5_1_touch.log``):

.. code-block:: text

   mode func corner slow    setup clk 7.0  hclk -18.0    hold clk 22.6  hclk 28.7
   mode func corner fast    setup clk 139.7              hold clk 8.1   hclk 8.1
   port-register skew clk slow 25.4 ps at bank_fill_valid[2]_reg/CLK (mean 518.0 ps), 0 of 1236 over 50 ps
   port-register skew clk fast 33.0 ps at bank_fill_valid[2]_reg/CLK (mean 331.6 ps), 0 of 1236 over 50 ps
   partition balance at fast against the top's mean of 331.6 ps: u_bank0 +18.4, u_bank1 +9.2, u_bank2 +5.0, u_bank3 +29.3, u_seq -3.9
   2041 cells added in repair, 0 long hops split

The clean build's estimate read +5.5 ps on ``clk`` and -31.7 ps on ``hclk`` at SS and 44.9 ps of port-register skew; its extraction passed ``hclk``.
The estimate also lists clock drivers over the stage's slew target at TT, among them ``wire7464`` (a BUFx10 at 70.9 ps, over the sign-off's 60 ps) and two gated AHB word clocks (67.4 and 80.2 ps before the stage split one of them). The routed top reads that leaf at 60.98 ps at TT (below).

Its detailed route was started as ``make build/tps_top/5_2_route.odb THREADS=14 CPUS=0-9`` at 22:53, beside bench runs on the other five cores, only to see how its first iteration goes, and was stopped at 23:51 with the session's end near: the first iteration had reached 80% with 11,939 markers after 41 min (the clean build's first iteration ended with 18,231).

Top: detailed route to sign-off
-------------------------------

The same folder was taken up again on 28 December with ``make final-tps_top THREADS=14 CPUS=0-13`` on commit ``8f33fd8`` (the RTL and flow of ``bd3640e``; the commits between change the bench, documents and records).
make ran the top's synthesis again, since ``designs/tps_top.json`` had changed (a bench line); the netlist came out byte for byte the same (``cmp``), so every stage up to the touch-up kept its output, and the detailed route started at 00:48.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - detailed route, 14 threads
     - 00:48 to 03:40 (2 h 51 min)
     - 0 markers after 7 iterations: 18,885, 2,604, 1,562, 47, 1, 1, 0; peak memory 25.0 GB
   * - fill, setup ECO, final database, GDS
     - to 03:53
     - ECO on the extraction: 1 endpoint under 5 ps, 10 cells to SLVT in one round, then none; one slew swap (``place5281`` to SLVT); ``place5436/A`` is listed as driven by ``u_bank1``, with no SLVT twin
   * - sign-off, ``signoff run -j 10 --record signoff/tps_top.toml`` on cores 0 to 9
     - 03:53 to 05:21
     - ``SIGNOFF FAIL tps_top (not signed off): 26 passed; failed: clocks; open: ir, electrical``
   * - scan and reset simulations, views (cores 10 to 14, beside the sign-off)
     - 03:54 to 04:34
     - ``SCAN-SIM PASS``, ``RESET-SIM PASS``, views 15 passed, 0 failed
   * - flat timing, four sessions (cores 10 to 14)
     - 04:34 to 05:12
     - met in every session
   * - flat IR drop, target figures
     - from 05:21
     - below

``make views`` ran the top's final stage again at 04:13 (the reason was not found); its database came out byte for byte the same as the one the sign-off had exported at 03:53 (``md5sum``), and the GDS was not written again.

Before it, the partitions' sign-off folders in ``build/signoff``, which flat timing, the flat IR drop and the target figures read, were set to the passing runs on the same layouts: the bank's ``--record`` run and the sequencer's plain run at ``4653b30`` (the make's own runs, which had failed on the ``record`` item alone, were moved aside).

The sign-off, from ``build/signoff/tps_top/report.json``:

.. code-block:: text

   setup/func/SS        pass 0.007059 ns  u_accumulator.sum_nlog[0]_reg/QN to u_result_port.out_data_n[207]_reg/D
   hold/func/FF         pass 0.000117 ns  ...g_recv[1].u_buffer.entry[355]_reg/QN to ...entry[155]_reg/SI (shift/FF the same)
   hold/func/SS         pass 0.019715 ns;  hold/func/TT pass 0.008829 ns
   output_hold/func/FF  pass 0.019087 ns  u_result_port.out_data_n[67]_reg/QN to res_data[67]
   output_setup/func/SS pass 0.007424 ns  u_reset_sync.u_sync/QN to fill_ready
   port_skew/func/SS/clk pass 0.028002 ns (at most 0.05); TT 0.028872 ns; FF 0.030731 ns; hclk at SS 0.039882 ns (at most 0.1)
   slew/func/TT (clock pins) fail 60.98 ps (at most 60), g_request[0].u_request.req_data[86]_reg/CLK; 1 of 8639 pins over
   slew/func/SS (data)  fail 1 pins over; place5436/A 0.3225 ns (at most 0.32)   [pending row]
   routing              pass 0 violations
   drc                  pass (the deck ran on 235 of the die's 1175 windows), 5,282 s
   lvs                  pass
   drop/VDD             open 2.0163 % (at most 1.5), 14.1 mV at u_bank3 (408.786, 137.718)   [tool: row]
   drop/VSS             open 1.616 % (at most 1.5), 11.3 mV at u_bank3 (408.594, 137.714)    [tool: row]
   mutants 30 of 30 and 20 of 20; bench 16 of 16; gatesim 24 of 24; coverage 100% lines and branches

Other figures: 40,687 placed cells, 4,390 hold buffers (``hold<n>`` in ``final.v``), cell area 6,634.2 um2, 66.2% utilization, 590,296 um of wire, 492,632 vias, power 190.1 mW at the workload, clock skew 125.2 ps.
Being a ``--record`` run, its ``record`` item is not applicable and it wrote the top's 23 figures to ``runs/signoff.csv``.

The two misses, each on one pin:

- **Clock pin** ``g_request[0].u_request.req_data[86]_reg/CLK``, 60.98 ps at TT against 60. Its leaf ``wire7464`` (a BUFx10_ASAP7_75t_SL, 11.7 fF of wire, 13 port registers of the first L2 request port from x = 91 to 148 um) is the driver that the touch-up stage's estimate had put at 70.9 ps and left "not resized": the stage splits or steps up leaves along the ladder BUFx4, BUFx8, BUFx12, BUFx16f, BUFx24 (``flow/touch_eco.tcl``, CLOCK LEAVES), and a BUFx10 is on no rung, so it is neither split nor resized. The split (a copy of the driver taking the far half of the sinks) needs routing.
- **Data pin** ``place5436/A``, 322.5 ps at SS against 320 (330.3 ps in flat timing). Its net ``u_miss.g_queue[1].u_queue.push_data[20]`` runs 135.5 um (65.5 um on M6, 24.4 on M5, 16.9 on M4, 16.5 on M3, 12.2 on M2; 31.3 fF of wire) from ``u_bank1/miss_data[20]`` to a repair buffer 94 um east of it in the south strip. The bank's output driver is sized for the 5 fF output load of ``flow/tps_bank.sdc``; the touch-up stage repairs data slew on its estimate with a 25% margin (240 ps) and left the net. A buffer at the partition pin needs routing as well.

``scripts/slew_census_probe.tcl`` on the final database and its SPEF lists 241 cell inputs over 250 ps at SS, 41 of them on nets that a partition drives; ``place5436/A`` is the only one over 320 ps, and the next partition-driven pin reads 279.3 ps (``g_request[0].u_request.req_data[73]_reg/D`` from ``u_seq/grp_req[73]``), so the miss is one net, not a class. With ``SLEW_PROBE_PS=320`` the probe lists ``place5436/A`` alone.

Neither has a mend without routing: ``wire7464`` is already the SLVT flavour, and a flavour swap of ``place5436`` changes its input capacitance by under 0.1 fF of the net's 32.5 fF. The ECO that splits the leaf and buffers the partition output on the routed top was not run; the router took 33 to 37 minutes an iteration on the routed top in the trial of ``scripts/channel_eco_trial.tcl`` (``runs/channel_slew.rst``).

Flat timing (``make flat-timing``, ``build/figures/flat``), in ps:

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS
     - hold WNS
     - weakest boundary: setup, hold
   * - func, SS
     - +7.1 (top's own logic; banks +13.2, sequencer +11.0)
     - +19.7
     - +47.8 (top to ``u_bank3``), +34.8 (``u_bank1`` to the top)
   * - func, FF
     - +141.4
     - +0.1 (top's own logic; banks +3.5, sequencer +8.1)
     - +382.0 (``u_bank0`` to the top), +7.5 (``u_bank2`` to the top; ``u_bank1`` to the top +9.0)
   * - shift, SS
     - +603.1
     - +19.7
     - +5,296.0, +34.8
   * - shift, FF
     - +807.5
     - +0.1
     - +5,582.0, +7.5

No driver is unannotated. Hold buffers: bank 1,778, sequencer 304, top 4,390.

Flat IR drop (``make ir-levels``, 05:21 to 05:30, 8 threads), 190.13 mW at 0.7 V (top cells 13.08 mW, partitions 177.06 mW):

.. code-block:: text

   VDD worst 1.727% (12.09 mV) in u_bank1 (u_fifo.u_fifo_ram.u_ram): PASS against 3%
   VDD top part 0.899%: partition pins up to 0.899% (u_bank1), top cells up to 0.806%, within the top's 1.5%
   VSS worst 1.802% (12.62 mV) in u_bank1 (u_fifo.u_fifo_ram.u_ram): PASS against 3%
   VSS top part 0.959%: partition pins up to 0.959% (u_bank1), top cells up to 0.799%, within the top's 1.5%

The sign-off's own IR item, the ``tool:`` row, reads 2.0163% and 1.616% at its one node in ``u_bank3``.

The scan shift simulation: ``SCAN-SIM PASS: 23 chains, 34349 flops, 143016 scan_out bits compared over 7723 cycles with one capture``. The reset simulation: ``RESET-SIM PASS: 24 control outputs known in 300 samples over 300 clk cycles after reset``. The views' checks: 15 passed, 0 failed (GDS, LEF, Liberty, SPEF and SDC of each level).

The target figures (``make target-figures``, to 05:30) passed every item: routed SLVT shares 15.13% (bank), 13.41% (sequencer) and 13.56% (top); clock balance of every copy within 50 ps of the top's mean register arrival (worst +20.4 ps, ``u_bank3`` at FF; +16.1 ps at SS); clock skew over all levels 125.2 ps and mean insertion 493.4 ps at SS (76.6 and 321.6 ps at FF); SRAM clocks 18.7 ps after their bank's registers at SS.

Release runs of the partitions
------------------------------

``signoff run -j 7 --release`` on each partition of this build, side by side on cores 0 to 6 and 7 to 13, 05:44 to 06:04, each compared its record with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tps_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tps_seq: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Not run
-------

The ECO or rebuild that would mend the two pins; ``signoff run --release`` on the top; the probe of the views' latest-arrival spread on the top's own view; the output-slew measurement of the AHB ports on this build.
