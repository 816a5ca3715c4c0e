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
