Slew ECO on the routed bank
===========================

The bank's sign-off run on the layout of ``bd711bf`` failed two checks on slew that the flow had not seen before extraction:

- ``electrical``: 28 fill data inputs over the 320 ps limit at SS, worst ``fill_data_in[107]_reg/D`` at 442 ps. Each fill pin has its input buffer (BUFx2) beside the pin at the south edge, and the register sits up to 150 um north of it, so one BUFx2 drives 35 to 38 fF of wire.
- ``clocks``: 14 clock pins over 60 ps at TT, worst 67.5 ps. Leaf ``clknet_leaf_247_clk_regs`` carries 12 flops and both clock pins of the FIFO macro (25 fF each) on one BUFx8, and one leaf of the return buffer's gated clock (11 sinks over 30 um) read 60.6 ps on a BUFx12.

The bank's flow extraction matched sign-off on both (442 ps and 67.5 ps), and it read hold at FF at -1.2 ps where sign-off read +2.7 ps.

Fix
---

A stage between detailed routing and fill (``flow/slew_eco.tcl``, ``5_3_slew.odb``) works on the routed database with the parasitics of its own extraction, which runs in a session of its own, since extraction changes the wiring that the router then reads. A first attempt that extracted and routed in one session made the router report over a million markers and stop on a broken net.

- Clock drivers whose registers or macros see more than 55 ps at TT move one size up their family (BUFx8 to BUFx12, BUFx12 to BUFx16f).
- ``repair_design -slew_margin 20 -cap_margin 10`` buffers the long nets.
- ``repair_timing -hold`` with an 8 ps margin at FF and ``scan_en`` free, since flat timing at the top reads hold inside a partition a few ps worse than the partition alone.
- New and resized cells are legalized with every other cell locked, and only the nets whose pins changed lose their wiring before incremental global and detailed routing.

Levels without ``slew_eco`` in their settings pass the database through unchanged.

Result
------

On the bank's routed database (run of ``flow/slew_eco.tcl`` on 7 threads, 45 minutes): 155 buffers in 84 nets, 4 input buffers resized, 22 hold buffers, 2 clock drivers resized, 283 nets routed again. The router went from 1,750 markers after its first iteration to 294, 269, 2 and 0.

.. list-table::
   :header-rows: 1

   * - figure (flow extraction)
     - before
     - after
   * - setup at SS, func
     - +14.1 ps
     - +14.2 ps
   * - hold at FF, func
     - -1.2 ps
     - +9.4 ps
   * - hold at TT, func
     - +9.3 ps
     - +20.6 ps
   * - max-slew violators at SS
     - 28 (worst 442 ps)
     - none
   * - clock drivers over 55 ps at TT
     - 2 (67.5 and 60.6 ps)
     - none

.. code-block:: text

   Slew ECO: clkbuf_leaf_247_clk_regs drives 67.5 ps, BUFx8_ASAP7_75t_SL -> BUFx12_ASAP7_75t_SL
   Slew ECO: clkbuf_4_6__f_u_return.g_entry\[0\].entry_clock drives 60.6 ps, BUFx12_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL
   [INFO RSZ-0038] Inserted 155 buffers in 84 nets.
   [INFO RSZ-0032] Inserted 22 hold buffers.
   Slew ECO: 177 cells added, 2 clock drivers resized, 283 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

The bank's final database, views, LEF and GDS were written again from this stage (the setup ECO after it found no endpoint under 5 ps), and its whole sign-off run repeated with ``--record``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 181 s
   PASS  slack        36 of 36 items passed, 183 s
   OPEN  ir           0 of 2 items passed, 1122 s
   PASS  clocks       10 of 10 items passed, 812 s
   SIGNOFF OPEN tps_bank (not signed off): 26 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   clocks slew/func/TT: 54.48 ps (at most 60), u_tag.line_valid[116]_reg/CLK; 0 of 4690 pins over
   electrical slew/func/SS: 0 pins over; worst fill_data_in[88]_reg/D 0.2704 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - layout of ``bd711bf``
     - after the slew ECO
   * - setup at SS
     - +14.1 ps
     - +14.2 ps
   * - hold at FF
     - +2.7 ps
     - +10.8 ps
   * - worst data slew at SS
     - 442 ps (28 pins over 320 ps)
     - 270 ps
   * - worst clock-pin slew at TT
     - 67.5 ps (14 pins over 60 ps)
     - 54.5 ps
   * - IR drop, VDD and VSS
     - 1.67% and 1.79%
     - 1.67% and 1.79%
   * - power at the workload
     - 40.2 mW
     - 40.2 mW

The abstract LEF written from the new database equals the old one, so the top, whose clock tree and routing used the bank's views from before the ECO, places the same block, and its sign-off reads the bank's new layout flat.
