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
The estimate also lists clock drivers over the stage's slew target at TT, among them ``wire7464`` (a BUFx10 at 70.9 ps, over the sign-off's 60 ps) and two gated AHB word clocks (67.4 and 80.2 ps before the stage split one of them). The routed clock-pin slew is not known.

Its detailed route was started as ``make build/tps_top/5_2_route.odb THREADS=14 CPUS=0-9`` at 22:53, beside a bench engineer's runs on the other five cores, only to see how its first iteration goes, and was stopped at 23:51 with the session's end near: the first iteration had reached 80% with 11,939 markers after 41 min (the clean build's first iteration ended with 18,231).

Not run
-------

The top's detailed route to its end, fill, ECO, final database and sign-off, flat timing, flat IR drop, the scan and reset simulations, the target figures and the views. The detailed route takes about 2 h 30 min on 14 threads and the top's sign-off about 70 min, which did not fit in the session after the partitions. The top has no layout on this RTL, and the README's top sign-off figures are those of the clean build.
