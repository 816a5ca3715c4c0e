First full pass: clock trees, routing and sign-off of the partitions
====================================================================

The partitions went from their placed databases through the clock tree, timing repair at SS and FF, global and detailed routing, fill, extraction, their timing views and GDS (``make final-tps_bank``, ``make final-tps_seq``), and then through a whole ``signoff run``.
The top was rebuilt from its floorplan on the partitions' routed abstracts and views, and reached its clock tree and global routing in this pass. It has no routed database, GDS or sign-off run yet.
All figures come from the runs of commit ``bd711bf`` (flow) with the RTL of ``cee98a1``.

Clock trees
-----------

The first tree of the bank put its six SRAM clock pins on leaves behind clock gates, since the nearest leaf was taken whatever its root. The script now follows each leaf up through its buffers and takes only leaves of the SRAM's own root::

    u_even_ram.u_ram/clk on clknet_leaf_53_clk_regs, 12.8 um from its driver
    u_tag.g_way\[0\].u_tag_ram.u_ram/clk on clknet_leaf_260_clk_regs, 8.2 um from its driver

Clock gates sit at the head of their branches, so their clock pins see the clock early (the bank's ICGs at 117 ps against 273 ps at the registers), and the bank started at -113.8 ps on gating checks. Repair at the tree closed them (+11.0 ps, worst at ``u_input.g_entry[3].u_clock_gate.u_icg/ENA``).

Hold repair with ``scan_en`` free and a 15 ps margin added many buffers, most of them on scan paths (the worst endpoints were ``SI`` pins):

.. list-table::
   :header-rows: 1

   * - level
     - hold buffers at the tree
     - at global route
     - setup after GRT repair (SS)
     - hold after GRT repair (FF)
   * - bank
     - 4,501
     - 365
     - -0.9 ps
     - +6.0 ps
   * - sequencer
     - 2,152
     - 78
     - -13.1 ps
     - +14.5 ps
   * - top
     - 10,497
     - running
     - -336.9 ps at the tree
     - +8.3 ps at the tree

Routing
-------

Detailed routing ended with no violation at both partitions (``[INFO DRT-0199] Number of violations = 0.``), after 13,321 (bank) and 10,033 (sequencer) in the first iteration, in about 35 minutes each on 6 and 7 threads.
The first attempt lost both routed results at fill (``[ERROR DPL-0050] No fillers found for SLVTN.``), because only R fillers were listed. Rows of each threshold flavour now get their own fillers, and the routed database is written before fill.

Sign-off of the partitions
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - bank
     - sequencer
   * - setup slack, SS
     - +14.1 ps
     - -3.1 ps (one endpoint)
   * - hold slack, FF
     - +2.7 ps
     - +7.4 ps (flow's report)
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - placed cells
     - 45,601
     - see the second run
   * - utilization (sign-off's definition)
     - 67.1%
     -
   * - power at the workload
     - 40.2 mW (29.3 mW in the SRAMs)
     -
   * - IR drop
     - 1.79% (limit 0.6%)
     -
   * - clock latency, skew, slew at TT
     - 241 ps, 41 ps, 67.5 ps (limit 60)
     -

The first whole runs failed on three causes that the flow had not met before:

- Most checks failed only because their ``signoff/pending`` rows had nothing left to cover (``nothing fails under the pending row``). Those rows were removed.
- The sequencer's own bench did not build (``Cannot find file containing module: 'fakeregfile_32x46'``), since the top's bench that tests it holds the banks and their SRAMs. Its configuration now names the three SRAM models.
- The sequencer's netlist has 9 unread inputs: descriptor bits 63:56, which are reserved, and bit 46, bit 0 of ``max_aniso``, which the power-of-two ratio never reads. They are listed under ``[[allow]]`` with that reason.

The misses that stand, each in ``signoff/pending``:

- ``gatesim``: ``tps_seq_group.sv:511: Assertion failed`` in every run from a random and an all-ones start, on the synthesized and the final netlist. The sequencer's credit assertions fire before the reset has reached its counters.
- ``ir`` (bank): 1.67% on VDD and 1.79% on VSS against 0.6%, peak at the FIFO macro.
- ``clocks`` (bank): 14 of 4,690 clock pins see 67.5 ps of slew at TT against 60 ps.
- ``electrical`` (bank): 28 pins over the 320 ps slew limit at SS, worst ``fill_data_in[107]_reg/D`` at 442 ps, on the long input wires from the south fill pins.
- ``slack`` (sequencer): setup -3.1 ps at SS on ``pos_pv[22]_reg/D``.

Not run in this pass: the top's routing, GDS and sign-off, flat timing, the scan shift and reset simulations on the final netlists (both pass on netlists written from the placed databases), and the target figures that need the top.

Second sign-off runs of the partitions
--------------------------------------

The bench now turns the design's assertions off until both power-on resets are released (``$assertoff`` and ``$asserton`` in ``tb/tps_tb.sv``), since a gate-level run starts every register random or at all ones.
On the same layouts, with the gatesim rows removed from ``signoff/pending``, whole ``signoff run --record`` runs gave:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 2274 s
   SIGNOFF OPEN tps_bank (not signed off): 24 passed; open: ir, clocks, electrical; ...
   SIGNOFF OPEN tps_seq (not signed off): 25 passed; open: slack; ...

Every other figure is unchanged from the first runs.
