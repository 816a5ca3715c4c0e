Layout of the four-batch probe ring from an empty folder
========================================================

Every level was built by make from an empty build folder on commit ``3b35e05`` (the RTL of ``c3418e2`` and the flow of ``3d543ec``; the commits between change the bench, documents and records), 29 December.

Partitions
----------

The two partitions' makes ran side by side, each on 8 threads, after one make had copied the kit's Liberty and checked the pin orders:

.. list-table::
   :header-rows: 1

   * - level
     - command
     - synthesis to GDS and views
     - sign-off
   * - ``tps_seq``
     - ``make final-tps_seq THREADS=8 CPUS=7-14``
     - 16:11 to 17:09
     - ``make signoff-tps_seq CPUS=7-14`` (``signoff run -j 8``), 17:11 to 17:20
   * - ``tps_bank``
     - ``make final-tps_bank THREADS=8 CPUS=0-6``
     - 16:11 to 17:28
     - ``make signoff-tps_bank CPUS=8-14`` (``signoff run -j 8``), 17:33 to 17:45

Both sign-offs compared their figures with ``runs/signoff.csv`` (``record`` 20 of 20 each), so each partition's layout gives the figures of its layout of record: the sequencer's of commit ``dfbf30c`` and the bank's of the credit build.

.. code-block:: text

   SIGNOFF PASS tps_seq: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   slack setup/func/SS 0.012919 ns (at least 0), in_valid to u_quad_queue.coords[5][103]_reg/D
   slack hold/func/FF 0.004899 ns (at least 0), in_data[226] to quad_derivs[34]_reg/D
   clocks slew/func/TT 18.019 ps (at most 60), u_quad_queue.wrap_v[4][9]_reg/CLK; 0 of 7110 pins over
   clocks port_skew/func/SS/clk 0.0091094 ns (at most 0.05); 0 of 3218 port registers over
   ir drop/VDD 0.21657 % (at most 1.5); ir drop/VSS 0.22929 %
   mutants all 96.667 % (at least 85), 29 of 30 caught; mutants control 100 %, 20 of 20 caught
   power total 17.23 mW on the run test=workload, mode func, corner TT

   SIGNOFF PASS tps_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   slack setup/func/SS 0.013187 ns (at least 0), u_blend.d2_weight[1][18]_reg/QN to u_blend.d3_row_sum[1][111]_reg/D
   slack hold/func/FF 0.003516 ns (at least 0), fill_data_in[39]_reg/QN to u_even_ram.u_ram/wd_in[39]
   clocks slew/func/TT 51.988 ps (at most 60), u_tag.line_valid[116]_reg/CLK; 0 of 4690 pins over
   clocks port_skew/func/SS/clk 0.016234 ns (at most 0.05); 0 of 539 port registers over
   ir drop/VDD 0.82929 % (at most 1.5); ir drop/VSS 0.824 %
   mutants all 100 %, 30 of 30 caught; mutants control 100 %, 20 of 20 caught
   power total 40.21 mW on the run test=workload, mode func, corner TT

The sequencer's survivor is number 29, the constant bit in ``rtl/tps_seq_front.sv`` that ``make front-equiv`` proves to change no output.
The sequencer synthesizes to 48,083 cells and its floorplan gives a die of 73.98 x 152.82 um; the bank synthesizes to 39,662 cells on a die of 81.54 x 171.18 um.

Top to its touch-up stage
-------------------------

``make build/tps_top/5_1_touch.odb THREADS=14 CPUS=0-14``, 17:33 to 18:29, beside the bank's sign-off for its first 12 minutes:

- Synthesis, floorplan and placement to 17:49: +0.6 ps of setup at slow on the placement estimate.
- Clock tree to 17:52: 164 buffers without loads removed after the scan order, 2,235 hold buffers.
- Global route to 17:59: no overflow, 12.08% of the routing resources used.
- Touch-up to 18:29 (``build/tps_top/5_1_touch.log``): 145 partition output nets split halfway, 37 guide boxes of 36 channel nets moved up, 2,258 cells added in repair, and on its final estimate:

.. code-block:: text

   setup  slow  func   clk +5.2 ps   hclk +5.0 ps
   hold   fast  func   clk +7.4 ps   hclk +8.2 ps
   hold   fast  shift  clk +8.1 ps   hclk +13.2 ps
   port-register skew clk slow 34.5 ps, typical 28.4 ps, fast 26.5 ps, 0 of 1235 over 50 ps
   partition balance at fast against the top's mean of 337.3 ps: u_bank0 +7.1, u_bank1 +0.2, u_bank2 -2.1, u_bank3 +19.5, u_seq -7.6

These are the figures of the scratch run of ``runs/probe_ring.rst`` on the same flow, step for step: the same 164 buffers removed, 2,235 hold buffers, 2,258 cells added in the touch-up's repair.

Top: detailed route to GDS
--------------------------

``make final-tps_top THREADS=14 CPUS=0-14`` in the same folder, 18:43 to 20:31, ran from the touch-up database with nothing before it made again:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - detailed route, 14 threads
     - 18:45 to 20:24 (1 h 39 min)
     - 0 markers after 9 iterations: 19,305, 2,674, 1,929, 69, 7, 4, 3, 3, 0; peak memory 25.3 GB
   * - slew stage, second touch-up round, fill
     - to 20:25
     - the top's slew ECO and second touch-up round are not enabled in its settings and pass the database on
   * - setup ECO (``flow/eco.tcl``), on the flow's extraction
     - to 20:29
     - -21.7 ps on ``clk`` at slow before; 22 endpoints under 5 ps and 80 cells to SLVT in round 1, 3 endpoints and 13 cells in round 2, none in round 3; 95 cells moved to another flavour in all
   * - final database, netlist, SPEF, GDS
     - to 20:31
     - 40,996 cells, 13.6% SLVT, 67% utilization

On the flow's extraction after the ECO: setup +7.8 ps on ``clk`` (``u_accumulator.lane_sum[1][63]_reg/D``) and +59.8 ps on ``hclk`` at slow; hold in func +3.2 ps on ``clk`` (``u_accumulator.g_pixel[1].g_channel[3].sum[15]_reg/SI``) and +6.6 ps on ``hclk`` at fast; hold in shift +7.1 and +12.5 ps at fast.

The layout picture ``runs/tps_top_layout.png`` was drawn by ``make layout-picture`` from ``build/tps_top/final.gds`` at 20:40 (1600 x 858 pixels, 5 partitions, 20 macros, 91.6% drawn).

Checks on the final databases
-----------------------------

Beside the top's sign-off, on cores of their own:

- ``make scan-sim reset-sim CPUS=12-14`` (20:37 to 20:43), on the final netlists of all three levels:

  .. code-block:: text

     SCAN-SIM PASS: 23 chains, 34507 flops, 142858 scan_out bits compared over 7723 cycles with one capture
     RESET-SIM PASS: 24 control outputs known in 300 samples over 300 clk cycles after reset

- ``make views CPUS=12-14 THREADS=3`` (20:49 to 21:12): 15 passed, 0 failed. The top's lines:

  .. code-block:: text

     PASS tps_top gds: top cell tps_top, 461.700 x 245.700 um, 265 cells
     PASS tps_top lef: 461.700 x 245.700 um, 993 signal pins as in the Liberty, VDD (power) on M9:12, VSS (ground) on M9:12
     PASS tps_top sdc: func: clocks clk 1000 ps hclk 2000 ps, propagated, check_setup clean, worst slack at ss setup 7.8 ps hold 20.7 ps; shift: ... setup 661.3 ps hold 9.7 ps

  As in the credit build, ``make views`` ran the top's final stage again (20:57 to 21:01) although its stamp was unchanged (the reason was not found). Its DEF kept its content: the GDS, whose stamp hashes the DEF, was not written again.

Top sign-off
------------

``taskset -c 0-11 signoff run -j 12 signoff/tps_top.toml``, 20:37 to 21:20, beside the checks above:

.. code-block:: text

   SIGNOFF OPEN tps_top (not signed off): 28 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults
   slack setup/func/SS 0.00785 ns (at least 0), u_accumulator.head_mask[3]_reg/QN to u_accumulator.lane_sum[1][63]_reg/D
   slack hold/func/FF 0.003165 ns (at least 0), u_result_port.skid_data[113]_reg/QN to u_accumulator.g_pixel[1].g_channel[3].sum[15]_reg/SI
   clocks slew/func/TT 44.373 ps (at most 60), descriptors[583]_reg/CLK; 0 of 8639 pins over
   clocks port_skew/func/SS/clk 0.038488 ns (at most 0.05); 0 of 1234 port registers over
   clocks port_skew/func/SS/hclk 0.041896 ns (at most 0.1); 0 of 1043 port registers over
   electrical slew/func/SS 1 pins over; worst g_request[0].u_request.u_gate.u_icg/SE 0.3669 ns (at most 0.32)
   electrical slew/func/TT 1 pins over; worst g_request[0].u_request.u_gate.u_icg/SE 0.3681 ns (at most 0.32)
   electrical slew/func/FF 1 pins over; worst g_request[0].u_request.u_gate.u_icg/SE 0.3754 ns (at most 0.32)
   ir drop/VDD 2.0173 % (at most 1.5), 14.1 mV at u_bank3 (409.218, 137.718)
   ir drop/VSS 1.6273 % (at most 1.5), 11.4 mV at u_bank0 (52.194, 137.714)
   mutants all 100 %, 30 of 30 caught; mutants control 100 %, 20 of 20 caught
   power total 191.4 mW on the run test=workload, mode func, corner TT
   PASS  lvs          7 of 7 items passed, 1437 s
   PASS  drc          3 of 3 items passed, 2549 s
   PASS  record       25 of 25 items passed, 0 s

The shift mode gives the same slew miss on the same pin. Both open items have rows in ``signoff/pending``:

- The slew miss is the scan-enable input of the clock gate of request port 0. In the final database (an ad hoc OpenROAD session reading ``build/tps_top/final.odb``) the pin is on ``net7274``, a branch of the scan-enable tree driven by ``load_slew7280`` (BUFx24, SLVT) at x = 172.6 um in the south strip; the branch's other 49 loads (two BUFx24 and accumulator receive-buffer flops) lie at x = 158 to 173 um, and the clock gate at x = 93.6 um, about 79 um west. The touch-up stage's estimate before detailed routing had listed the same clock gate's ``ENA`` pin at 330.2 ps before its slew repair, and no pin over 320 ps after it. The mend, a buffer beside the clock gate placed and routed on the routed top, has not run.
- The IR item is the ``tool:`` row: signoff 1.6d still draws each partition's current at one node (2.0173% and 1.6273% here, 2.0163% and 1.616% in the credit build).

Flat IR drop
------------

``make ir-levels CPUS=10-14 THREADS=4`` (21:17 to 21:26), from the three final databases and the sign-off folders, 191.36 mW at 0.7 V:

.. code-block:: text

   VDD worst 1.721% (12.05 mV) at 143.548 86.736 um in u_bank1 (tps_bank), cell u_bank1/u_fifo.u_fifo_ram.u_ram: PASS against 3%
   VDD top part 0.899%: partition pins up to 0.899% (u_bank1), top cells up to 0.842%, within the top's 1.5%
   VSS worst 1.805% (12.63 mV) at 143.548 85.968 um in u_bank1 (tps_bank), cell u_bank1/u_fifo.u_fifo_ram.u_ram: PASS against 3%
   VSS top part 0.961%: partition pins up to 0.961% (u_bank1), top cells up to 0.858%, within the top's 1.5%

Flat timing and target figures
------------------------------

``make flat-timing CPUS=12-14 THREADS=3`` (21:06 to 21:35), one session a mode and corner, with the three levels' sign-off netlists and SPEF; every check passed:

.. code-block:: text

   PASS  setup func/SS WNS: 7.8 ps (at least 0)
   PASS  hold func/SS WNS: 20.7 ps (at least 0)
   PASS  setup func/FF WNS: 196.3 ps (at least 0)
   PASS  hold func/FF WNS: 3.2 ps (at least 0)
   PASS  setup shift/SS WNS: 661.3 ps (at least 0)
   PASS  hold shift/SS WNS: 20.7 ps (at least 0)
   PASS  setup shift/FF WNS: 829.9 ps (at least 0)
   PASS  hold shift/FF WNS: 3.2 ps (at least 0)

0 unannotated and 0 partial drivers in every session. At SS the banks read +13.2 ps of setup and the sequencer +21.9 ps; at FF the banks +3.5 ps of hold and the sequencer +8.0 ps. The closest boundary for hold is ``u_bank2`` to the top at FF, +12.05 ps.

``make target-figures`` (21:40): every judged figure passed. Clock balance at SS from -23.3 ps (``u_bank0``) to +5.0 ps (``u_bank3``) and at FF from -4.0 to +14.1 ps, against 50 ps; skew over all levels 114 ps and mean insertion 493.1 ps on ``clk`` at SS; routed SLVT shares 15.13%, 14.27% and 13.65% of the bank's, the sequencer's and the top's cells; 42,671, 49,404 and 40,996 standard cells in the final databases. Hold buffers (cells named ``hold<n>`` in each final DEF): bank 1,778, sequencer 316, top 4,548.
