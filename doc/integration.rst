Integration notes
=================

Shikoku-TPS is placed once per shader cluster, 48 times on the chip, as a hard macro of 461.7 x 245.7 um with its own power grid on M8 and M9.
It holds one sequencer partition (``u_seq``) and four copies of one bank partition (``u_bank0`` to ``u_bank3``), each hardened once, with a single set of constraints for all four bank copies.
These notes give what the shader cluster, the L2 and the chip's clock, reset, scan and supply networks must provide, and what we measured at those boundaries.

The design is not signed off. Every figure below names the run that made it.
Every layout figure here is of the RTL before commit ``baf2f3a``, which holds 6 quad credits and a 255-cycle window after reset. The current RTL has been laid out at every level; its sign-off figures, flat timing and flat IR drop stand in ``runs/credit_rebuild.rst``, and the tables here have not been written again from them. On the current RTL flat timing met in all four sessions, with every boundary at +7.5 ps of hold or more (``u_bank2`` to the top at FF) and the top's own logic at +0.1 ps of hold at FF; its top is not signed off (one clock pin and one data pin over their slew limits).
Sign-off figures come from the ``signoff run --record`` runs of ``runs/closure_layouts.rst``: the top on the layout of the flow of commit ``80dfa7d`` with its slew ECO, touch-up ECO and flavour round (SIGNOFF OPEN on the IR item alone, a ``tool:`` row), and the bank and the sequencer on their closure layouts (SIGNOFF PASS).
Figures marked *flat run* come from ``make flat-timing`` on the final data of those three layouts, with four sessions (func and shift at SS and FF) on 7 threads (``runs/flat_timing.rst``).

Neighbours
----------

- The shader cluster drives ``quad_*`` and takes ``res_*``. It must hold ``quad_valid`` and ``quad_data`` until ``quad_ready``, and may lower ``res_ready`` at any time.
- The L2 takes ``l2req_*`` and drives ``fill_*``. It must answer every request with exactly two fills with the request's bank and slot, beat 0 before beat 1, within 256 ``clk`` cycles of accepting the request. Fills of different lines may interleave.
- The fabric drives the AHB-Lite slave on ``hclk``. Software writes descriptors, then ``COMMIT``, and waits until ``STATUS`` reads 0 before relying on them. Before reusing texture memory it writes ``INVALIDATE`` and waits the same way.
- Each texture level must start on a multiple of four lines (256 bytes), and tiles must be stored in 2x2 blocks as the specification describes.

Clocks
------

Both clocks enter as plain pins and are asynchronous to each other.
The constraints drive each clock pin from a ``BUFx4_ASAP7_75t_R`` and count insertion from the pin.
Uncertainty is 30 ps for setup and 10 ps for hold in every mode.
The insertion delay below is the mean clock arrival at the top's own registers, from the top's sign-off run of this landing.

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - insertion at SS
     - at TT
     - at FF
   * - ``clk``
     - 1.000 ns
     - 10.0 ns
     - 475.5 ps
     - 367.7 ps
     - 309.0 ps
   * - ``hclk``
     - 2.000 ns
     - 10.0 ns
     - 235.5 ps
     - 181.0 ps
     - 151.9 ps

The top's tree feeds each partition's clock pin from a branch of its own, delayed so that every partition's mean register arrival lies near the top's (``runs/top_clock_tree.rst``).
In the flat run, the mean register arrival of each instance, and its offset from the top's own registers (at most 50 ps, ``clock_balance`` in ``scripts/target_figures.py``, which gives the offsets; the banks' arrivals are the top's mean plus the offset), is:

.. list-table::
   :header-rows: 1

   * - instance
     - ``clk`` at SS
     - at FF
     - offset at SS
     - at FF
   * - top's own registers
     - 475.5 ps
     - 309.0 ps
     -
     -
   * - ``u_bank0``
     - 516.4 ps
     - 356.6 ps
     - +40.9 ps
     - +47.6 ps
   * - ``u_bank1``
     - 474.5 ps
     - 322.5 ps
     - -1.0 ps
     - +13.5 ps
   * - ``u_bank2``
     - 482.5 ps
     - 324.7 ps
     - +7.0 ps
     - +15.7 ps
   * - ``u_bank3``
     - 521.7 ps
     - 358.0 ps
     - +46.2 ps
     - +49.0 ps
   * - ``u_seq``
     - 469.1 ps
     - 311.2 ps
     - -6.4 ps
     - +2.2 ps

Over all levels, register clock pins see ``clk`` between 416.3 and 538.2 ps at SS (121.9 ps of skew, mean 488.8 ps) and between 277.8 and 370.8 ps at FF (93.0 ps, mean 328.5 ps) in the flat run.
The SRAM clock pins arrive 18.7 ps after their bank's registers at SS and 14.2 ps at FF, by design.
Clock-pin slew at TT is 54.5 ps in the bank, 17.9 ps in the sequencer and 42.9 ps at the top, against 60 ps.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - assertion
     - release
     - minimum length
   * - ``rst_n``
     - ``clk``
     - asynchronous
     - through a two-flop synchronizer at the top
     - 8 ``clk`` cycles
   * - ``ahb_hresetn``
     - ``hclk``
     - synchronous
     - synchronous to ``hclk``, as AHB-Lite defines it
     - 4 ``hclk`` cycles

- ``rst_n`` may be asserted at any time. The 8 cycles cover the synchronizer (2), the partition registers (2) and the deepest control pipeline that must be cleared in one go. Each partition takes the synchronized reset from a top register and registers it once more.
- ``ahb_hresetn`` is used directly as a synchronous reset. It is timed like the other AHB-Lite inputs.
- Either reset may be asserted alone, in any order and with any overlap. What each does to traffic is in :doc:`interface`.
- ``rst_n`` reaches the asynchronous clear and preset of the synchronizer. Through the preset it drops ``fill_ready``, and through one more gate each ``quad_ready``, ``res_valid`` and ``l2req_valid``, when it falls, at any point of the ``clk`` cycle, so a neighbour that keeps running sees these four outputs change asynchronously.
- The constraints bound ``rst_n`` to one ``clk`` period from the pin and give it no hold check.

Scan
----

Every flop but the reset synchronizer's is a mux-D scan flop, and every clock gate takes ``scan_en`` as its test enable.
``scan_en`` is a buffered tree, never registered. It must be 1 in shift and 0 in functional mode.
In shift both clocks run at 100 MHz. Chains never mix clocks.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - chains of
     - clock
     - flops per chain
   * - 3:0, 7:4, 11:8, 15:12
     - ``u_bank0``, ``u_bank1``, ``u_bank2``, ``u_bank3``
     - ``clk``
     - 1,172 or 1,173
   * - 19:16
     - ``u_seq``
     - ``clk``
     - 1,087 or 1,088
   * - 21:20
     - top
     - ``clk``
     - 3,772
   * - 22
     - top
     - ``hclk``
     - 1,044

The chain lengths are from each level's scan stitching log (``3_2_scan.log``).
``make scan-sim`` shifted all 23 chains (31,697 flops) through the final netlists of every level and compared 144,006 ``scan_out`` bits (README).
The scan ports get 4.0 ns outside in shift. In func they carry no data and get 20% of their clock's period (200 ps, and 400 ps for chain 22 on ``hclk``), which keeps them timed.

Port timing
-----------

Every data and valid input is registered next to its pin, and every output leaves a register. ``quad_ready``, ``res_valid`` and ``l2req_valid`` are also gated by the synchronized reset, and ``fill_ready`` is the synchronized reset itself. Ready inputs reach their skid buffer's load enable through one gate.
The external delays below are counted from the mean clock arrival at the top's registers, which the constraints take from the register nearest that mean at each corner (``port_data[1]_reg`` at SS, ``u_miss.g_queue[2].u_queue.entry[72]_reg`` at FF, and ``descriptors[880]_reg`` and ``descriptors[366]_reg`` for ``hclk``).
The minimum external delay is 0. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs carry 5 fF.
The slack is the worst of the top's sign-off run in func (setup at SS, hold at FF). For inputs it counts the endpoints whose worst path starts at the port, which includes every port register.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - external delay
     - setup at SS
     - hold at FF
   * - quad in
     - ``quad_valid``, ``quad_data``
     - ``clk``
     - 400 ps
     - +49.5 ps
     - +1.1 ps
   * - quad ready
     - ``quad_ready``
     - ``clk``
     - 400 ps
     - +109.2 ps
     - +132.9 ps
   * - result out
     - ``res_valid``, ``res_data``
     - ``clk``
     - 450 ps
     - +69.1 ps
     - +18.4 ps
   * - result ready
     - ``res_ready``
     - ``clk``
     - 450 ps
     - +57.7 ps
     - +21.7 ps
   * - L2 request out
     - ``l2req_valid``, ``l2req_data``
     - ``clk``
     - 550 ps
     - +9.3 ps
     - +96.9 ps
   * - L2 request ready
     - ``l2req_ready``
     - ``clk``
     - 550 ps
     - +52.3 ps
     - +17.6 ps
   * - fill in
     - ``fill_valid``, ``fill_data``
     - ``clk``
     - 550 ps
     - +21.8 ps
     - +9.1 ps
   * - fill ready
     - ``fill_ready``
     - ``clk``
     - 550 ps
     - +14.4 ps
     - +185.0 ps
   * - AHB-Lite in
     - ``ahb_hsel`` to ``ahb_hready``, ``ahb_hresetn``
     - ``hclk``
     - 1.0 ns
     - +589.9 ps
     - +5.7 ps
   * - AHB-Lite out
     - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - ``hclk``
     - 1.0 ns
     - +52.7 ps
     - +152.2 ps
   * - scan in, func
     - ``scan_in``
     - ``clk``, ``hclk``
     - 200 ps, 400 ps
     - +124.7 ps
     - +19.8 ps
   * - scan out, func
     - ``scan_out``
     - ``clk``, ``hclk``
     - 200 ps, 400 ps
     - +110.0 ps
     - +169.0 ps

Timing views and hold
---------------------

Each level's Liberty view (``make views``) holds one delay table per arc, written from the level's latest arrival at that corner without derates; the SDC of the level reading it applies its own early and late derates once.
A hold check that reads the view therefore takes the latest clock-to-output delay where the level's own earliest is shorter: for the bank, by a median of 19.2 ps and at most 35.4 ps over its 185 outputs at SS, and by a median of 8.4 ps and at most 10.6 ps at FF; for the sequencer by 15.8 (at most 40.8) and 6.7 (at most 9.7) ps (``scripts/view_spread_probe.tcl``, ``runs/flat_timing.rst``).
The early path is the same register and cells, with the cells' smaller pin capacitances on every net and the other edge at the port.
The top's own hold repair takes the partitions' arcs at 0.90 early for this, and flat timing with every copy's netlist and SPEF (``make flat-timing``) is the check of record across the boundaries.
Hold paths out of a Shikoku-TPS view at the chip level need the same allowance, or flat timing with the top's netlist and SPEF; the probe was not run on the top's own view.

Partition budgets
-----------------

Every partition port is registered on both sides of the boundary, so a crossing is flop to flop through wire, with at most a mux at the top.
The partitions' constraints (``flow/tps_bank.sdc``, ``flow/tps_seq.sdc``) give every port but ``clk`` and ``scan_en`` one budget, the same for all port groups and for all four bank copies:

.. list-table::
   :header-rows: 1

   * - mode
     - period
     - outside (top's flop and wire)
     - inside (partition's flop and wire)
     - minimum external delay
   * - func
     - 1.0 ns
     - 600 ps (60%)
     - 400 ps (40%)
     - 0
   * - shift
     - 10.0 ns
     - 6.0 ns
     - 4.0 ns
     - 0

The clock reference is the mean clock arrival at the partition's own registers, SRAMs aside. ``at_mean_arrival`` (``/opt/signoff/sdc.tcl``) stands it in by the register nearest that mean at each corner.
In each partition's own sign-off run the reference was:

.. list-table::
   :header-rows: 1

   * - level
     - mean register arrival, SS / TT / FF
     - reference register at SS
     - at FF
   * - ``tps_bank``
     - 241.1 / 185.7 / 156.8 ps
     - ``fill_slot_in[3]_reg``
     - ``u_blend.d3_row_sum[0][56]_reg``
   * - ``tps_seq``
     - 171.7 / 132.5 / 111.8 ps
     - ``grp_req[275]_reg``
     - ``u_group.ring[1][53]_reg``

In the chip each copy's reference is its own registers' mean arrival from the top's ``clk`` pin (see Clocks).
The flat run gives, for each port group of each instance, the worst flat slack of the paths through the group, and the part of the 600 ps outside budget that the top left unused:

- Setup at an input: the top has used the time from the copy's mean register arrival to the data's arrival at the first pins inside.
- Setup at an output: the top has used the time from the data's required time at the first pins outside to the copy's next mean register arrival, less the 30 ps setup uncertainty that the partition already counts.
- Hold: the partitions assume that their inputs change no earlier than the reference edge and that their outputs are captured no later than it (minimum external delay 0). The figure is the margin against that assumption. A negative one on an output means that the top captures later than the reference edge, and on an input that the top's data arrives before it.

The net that crosses the boundary is counted with its driver, so an input's wire goes to the top and an output's wire to the partition.
An output's figures therefore put on the partition's side the top's wire from the pin to its first load, which the partition's own sign-off saw as 5 fF.
The flat slack is the outside share left plus the inside share left, so where the outside share is negative the path meets only on the partition's own margin.
A group is one port of the partition, a bus or a single bit. ``clk`` and ``scan_en`` have no budget and are left out, since ``scan_en`` is constant in each mode.

Flat slack through each port group of the bank in func, setup at SS / hold at FF (ps, flat run):
The table is generated by ``scripts/integration_tables.py --table bank-slack`` from the flat run's folder (``build/figures/flat``).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - ``u_bank0``
     - ``u_bank1``
     - ``u_bank2``
     - ``u_bank3``
   * - ``fill_beat``
     - in
     - 1
     - +523.9 / +124.5
     - +571.5 / +93.1
     - +408.3 / +197.2
     - +393.2 / +202.9
   * - ``fill_data``
     - in
     - 256
     - +379.6 / +61.1
     - +275.4 / +102.9
     - +93.3 / +215.9
     - +22.1 / +234.7
   * - ``fill_slot``
     - in
     - 5
     - +483.0 / +119.1
     - +531.3 / +90.1
     - +347.9 / +200.8
     - +317.6 / +187.7
   * - ``fill_valid``
     - in
     - 1
     - +638.0 / +70.0
     - +672.4 / +51.4
     - +358.8 / +195.7
     - +470.2 / +179.4
   * - ``inv``
     - in
     - 1
     - +624.3 / +75.9
     - +649.7 / +58.9
     - +369.7 / +202.3
     - +353.4 / +209.2
   * - ``miss_credit``
     - in
     - 1
     - +241.8 / +297.9
     - +314.1 / +235.9
     - +617.6 / +98.2
     - +521.8 / +112.6
   * - ``miss_data``
     - out
     - 44
     - +281.5 / +196.8
     - +446.1 / +109.2
     - +708.3 / +30.3
     - +724.1 / +18.8
   * - ``miss_valid``
     - out
     - 1
     - +98.9 / +274.2
     - +281.3 / +193.1
     - +520.6 / +21.1
     - +455.1 / +40.9
   * - ``req_credit``
     - out
     - 1
     - +522.8 / +134.9
     - +669.4 / +69.2
     - +545.3 / +99.2
     - +371.7 / +215.0
   * - ``req_data``
     - in
     - 89
     - +408.9 / +38.6
     - +464.6 / +51.2
     - +415.1 / +51.0
     - +315.6 / +43.5
   * - ``req_valid``
     - in
     - 1
     - +578.0 / +95.2
     - +623.2 / +69.7
     - +573.0 / +112.0
     - +632.6 / +74.8
   * - ``ret_credit``
     - in
     - 1
     - +561.8 / +124.5
     - +682.1 / +47.2
     - +634.5 / +78.2
     - +525.0 / +120.4
   * - ``ret_data``
     - out
     - 134
     - +320.1 / +99.5
     - +522.3 / +12.8
     - +564.2 / +11.3
     - +551.0 / +25.3
   * - ``ret_valid``
     - out
     - 1
     - +166.1 / +239.7
     - +274.6 / +175.1
     - +388.7 / +114.6
     - +355.2 / +62.6
   * - ``rst_n``
     - in
     - 1
     - +426.8 / +165.8
     - +469.5 / +137.9
     - +406.7 / +196.0
     - +367.4 / +217.3
   * - ``scan_in``
     - in
     - 4
     - +227.7 / +54.1
     - +300.8 / +113.7
     - +102.7 / +187.5
     - +105.9 / +186.9
   * - ``scan_out``
     - out
     - 4
     - +102.3 / +262.1
     - +148.1 / +239.8
     - +317.3 / +147.7
     - +288.9 / +163.2

Outside share left by the top for each bank copy, setup at SS / hold at FF (ps, flat run):
The table is generated by ``scripts/integration_tables.py --table bank-outside`` from the flat run's folder (``build/figures/flat``).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - ``u_bank0``
     - ``u_bank1``
     - ``u_bank2``
     - ``u_bank3``
   * - ``fill_beat``
     - in
     - 1
     - +357.8 / +78.8
     - +389.0 / +57.5
     - +232.7 / +151.9
     - +230.9 / +151.3
   * - ``fill_data``
     - in
     - 256
     - +203.5 / +25.0
     - +197.0 / +54.6
     - -55.2 / +170.7
     - -110.5 / +166.7
   * - ``fill_slot``
     - in
     - 5
     - +326.5 / +76.9
     - +358.5 / +57.1
     - +190.3 / +157.8
     - +176.4 / +144.0
   * - ``fill_valid``
     - in
     - 1
     - +427.4 / +35.2
     - +473.5 / +12.3
     - +196.8 / +153.7
     - +272.3 / +128.2
   * - ``inv``
     - in
     - 1
     - +430.5 / +31.6
     - +452.2 / +19.0
     - +205.0 / +155.3
     - +201.2 / +156.3
   * - ``miss_credit``
     - in
     - 1
     - +72.1 / +221.4
     - +126.5 / +179.5
     - +385.7 / +71.8
     - +290.4 / +86.4
   * - ``miss_data``
     - out
     - 44
     - +178.5 / +142.1
     - +243.8 / +51.3
     - +527.2 / +2.2
     - +545.9 / -9.9
   * - ``miss_valid``
     - out
     - 1
     - +10.5 / +189.6
     - +189.6 / +111.8
     - +340.6 / -18.9
     - +300.8 / -8.7
   * - ``req_credit``
     - out
     - 1
     - +467.3 / +40.7
     - +540.3 / +5.4
     - +473.0 / +10.7
     - +311.5 / +123.0
   * - ``req_data``
     - in
     - 89
     - +239.8 / +12.2
     - +302.2 / +22.9
     - +281.0 / +21.4
     - +161.1 / +14.3
   * - ``req_valid``
     - in
     - 1
     - +372.5 / +57.2
     - +418.0 / +34.2
     - +338.8 / +84.1
     - +410.0 / +46.4
   * - ``ret_credit``
     - in
     - 1
     - +343.2 / +86.7
     - +456.7 / +20.2
     - +411.4 / +49.6
     - +294.8 / +93.8
   * - ``ret_data``
     - out
     - 134
     - +218.0 / +64.5
     - +419.9 / -34.7
     - +458.3 / -21.3
     - +402.0 / -3.1
   * - ``ret_valid``
     - out
     - 1
     - +62.8 / +166.2
     - +172.7 / +102.5
     - +275.1 / +47.5
     - +238.4 / -3.3
   * - ``rst_n``
     - in
     - 1
     - +280.6 / +112.4
     - +311.2 / +92.2
     - +254.2 / +143.3
     - +233.7 / +159.0
   * - ``scan_in``
     - in
     - 4
     - +55.9 / +19.9
     - +136.8 / +82.4
     - -40.3 / +146.0
     - -69.3 / +151.0
   * - ``scan_out``
     - out
     - 4
     - -29.9 / +222.9
     - -3.2 / +196.7
     - +196.2 / +123.2
     - +161.1 / +143.0

The sequencer in func, setup at SS / hold at FF (ps, flat run):
The table is generated by ``scripts/integration_tables.py --table sequencer`` from the flat run's folder (``build/figures/flat``).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - flat slack
     - outside share left
   * - ``bank_credit``
     - in
     - 4
     - +636.1 / +57.2
     - +391.7 / +35.5
   * - ``grp_last``
     - out
     - 1
     - +514.5 / +76.6
     - +397.0 / +8.1
   * - ``grp_nlog``
     - out
     - 3
     - +470.6 / +49.6
     - +388.9 / -30.5
   * - ``grp_req``
     - out
     - 356
     - +362.5 / +15.0
     - +352.9 / -37.7
   * - ``grp_req_valid``
     - out
     - 4
     - +320.5 / +47.1
     - +188.4 / -30.3
   * - ``grp_valid``
     - out
     - 1
     - +218.6 / +112.1
     - +78.1 / +46.2
   * - ``in_credit``
     - out
     - 1
     - +491.2 / +89.8
     - +346.6 / +32.8
   * - ``in_data``
     - in
     - 324
     - +407.2 / +41.7
     - +192.3 / +17.3
   * - ``in_valid``
     - in
     - 1
     - +412.9 / +76.6
     - +391.4 / +56.6
   * - ``order_credit``
     - in
     - 1
     - +726.1 / +34.7
     - +473.0 / +22.5
   * - ``rst_n``
     - in
     - 1
     - +582.2 / +82.4
     - +392.2 / +56.4
   * - ``scan_in``
     - in
     - 4
     - +363.8 / +63.7
     - +195.3 / +39.0
   * - ``scan_out``
     - out
     - 4
     - +243.9 / +229.0
     - +60.4 / +194.1

The scan ports in shift, with a 6.0 ns outside and 4.0 ns inside budget, setup at SS / hold at FF (ps, flat run):
The table is generated by ``scripts/integration_tables.py --table scan-shift`` from the flat run's folder (``build/figures/flat``).

.. list-table::
   :header-rows: 1

   * - instance
     - port
     - dir
     - bits
     - flat slack
     - outside share left
   * - ``u_bank0``
     - ``scan_in``
     - in
     - 4
     - +5427.7 / +54.1
     - +1655.9 / +19.9
   * - ``u_bank0``
     - ``scan_out``
     - out
     - 4
     - +5302.3 / +262.1
     - +1570.1 / +222.9
   * - ``u_bank1``
     - ``scan_in``
     - in
     - 4
     - +5500.8 / +113.7
     - +1736.8 / +82.4
   * - ``u_bank1``
     - ``scan_out``
     - out
     - 4
     - +5348.1 / +239.8
     - +1596.8 / +196.7
   * - ``u_bank2``
     - ``scan_in``
     - in
     - 4
     - +5302.7 / +187.5
     - +1559.7 / +146.0
   * - ``u_bank2``
     - ``scan_out``
     - out
     - 4
     - +5517.3 / +147.7
     - +1796.2 / +123.2
   * - ``u_bank3``
     - ``scan_in``
     - in
     - 4
     - +5305.9 / +186.9
     - +1530.7 / +151.0
   * - ``u_bank3``
     - ``scan_out``
     - out
     - 4
     - +5488.9 / +163.2
     - +1761.1 / +143.0
   * - ``u_seq``
     - ``scan_in``
     - in
     - 4
     - +5563.8 / +63.7
     - +1795.3 / +39.0
   * - ``u_seq``
     - ``scan_out``
     - out
     - 4
     - +5443.9 / +229.0
     - +1660.4 / +194.1

What the tables show:

- At SS the top took more than its 600 ps on four groups: ``fill_data`` into ``u_bank2`` (671.0 ps) and ``u_bank3`` (666.7 ps), which run from the fill pins at the west end of the south edge to the two east banks, and ``ret_valid`` (600.2 ps) and ``scan_out`` (655.1 ps) out of ``u_bank0``. These paths meet in the flat run only because the bank's side of each is shorter than its 400 ps. Every group of the sequencer leaves part of its outside share at SS.
- At FF the top captures several outputs later than the partition's reference edge: ``ret_data`` of ``u_bank1`` by 30.3 ps, which is the flat hold miss of -0.4 ps across ``u_bank1`` to ``tps_top``, ``ret_data`` of ``u_bank2`` (33.7 ps), ``miss_data`` and ``miss_valid`` of ``u_bank2`` (5.7 and 4.3 ps), and the sequencer's ``grp_req`` (52.1 ps), ``grp_nlog`` (17.4 ps), ``grp_last`` (16.3 ps) and ``grp_req_valid`` (4.9 ps).
- At FF some inputs reach their partition before its reference edge: ``fill_data`` (23.4 ps), ``req_data`` (16.8 ps), ``inv`` (10.5 ps) and ``fill_valid`` (8.1 ps) of ``u_bank0``, and ``req_data`` of ``u_bank3`` (13.2 ps). ``u_bank0`` and ``u_bank3`` are the two copies with the latest mean register arrival (see Clocks).
- All of these but ``u_bank1``'s ``ret_data`` still meet, on the partitions' own hold margin.
- In shift every scan port leaves at least 1,544.9 ps of the top's 6.0 ns at SS and 10.9 ps at FF.

The bit-by-bit check of the partitions' side against its 400 ps (``ports.tsv``) was not repeated on this run.

So every port group of every copy meets in the flat run but ``u_bank1``'s ``ret_data`` at FF. Where a copy's flat slack is thin, the top has taken more than its share: long fill wires to the east banks for setup, and for hold at FF receive registers clocked late and inputs arriving early at the copies whose clocks arrive latest.

The whole table stands in ``budgets.tsv`` in the flat run's folder (``build/figures/flat/`` by default), with the worst bit of each group, the reference registers and the mean arrivals, and each mode and corner has its own table in its folder.

Flat timing
-----------

``make flat-timing`` times the whole design flat: the final netlists of the top, the bank and the sequencer, each bank copy's and the sequencer's SPEF read into its instance, the top's SDC, propagated clocks and 5% derates (10% on the SRAMs). One ``sta`` session runs for each mode and corner.
The tables give WNS / TNS / failing endpoints (ps) for all endpoints, for the endpoints in each instance, and for the paths that cross each boundary.
They come from ``make flat-timing`` in the clean build (``make signoff`` from an empty folder on commit ``11ead53``, ``runs/clean_build.rst``): the bank and the sequencer at SIGNOFF PASS, and the top at SIGNOFF FAIL on two data pins over the slew limit, with its IR item open under a ``tool:`` row. Its four sessions (func and shift at SS and FF) ran from 05:11 to 05:53 UTC on 27 December 2026, 4 threads each, two at a time.

Setup:
The table is generated by ``scripts/integration_tables.py --table setup`` from the flat run's folder (``build/figures/flat``).

.. list-table::
   :header-rows: 1

   * - paths
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - all endpoints
     - +5.8 / 0.0 / 0
     - +163.9 / 0.0 / 0
     - +619.5 / 0.0 / 0
     - +809.9 / 0.0 / 0
   * - endpoints in the top's own logic
     - +9.5 / 0.0 / 0
     - +163.9 / 0.0 / 0
     - +619.5 / 0.0 / 0
     - +809.9 / 0.0 / 0
   * - endpoints in ``u_bank0``
     - +13.2 / 0.0 / 0
     - +424.3 / 0.0 / 0
     - +5427.7 / 0.0 / 0
     - +5624.3 / 0.0 / 0
   * - endpoints in ``u_bank1``
     - +13.2 / 0.0 / 0
     - +428.0 / 0.0 / 0
     - +5500.8 / 0.0 / 0
     - +5694.6 / 0.0 / 0
   * - endpoints in ``u_bank2``
     - +13.2 / 0.0 / 0
     - +361.5 / 0.0 / 0
     - +5302.7 / 0.0 / 0
     - +5561.5 / 0.0 / 0
   * - endpoints in ``u_bank3``
     - +13.2 / 0.0 / 0
     - +362.5 / 0.0 / 0
     - +5305.9 / 0.0 / 0
     - +5562.5 / 0.0 / 0
   * - endpoints in ``u_seq``
     - +5.8 / 0.0 / 0
     - +398.8 / 0.0 / 0
     - +5563.8 / 0.0 / 0
     - +5696.7 / 0.0 / 0
   * - ``tps_top`` to ``u_bank0``
     - +227.7 / 0.0 / 0
     - +424.3 / 0.0 / 0
     - +5427.7 / 0.0 / 0
     - +5624.3 / 0.0 / 0
   * - ``tps_top`` to ``u_bank1``
     - +275.4 / 0.0 / 0
     - +494.6 / 0.0 / 0
     - +5500.8 / 0.0 / 0
     - +5694.6 / 0.0 / 0
   * - ``tps_top`` to ``u_bank2``
     - +93.3 / 0.0 / 0
     - +361.5 / 0.0 / 0
     - +5302.7 / 0.0 / 0
     - +5561.5 / 0.0 / 0
   * - ``tps_top`` to ``u_bank3``
     - +22.1 / 0.0 / 0
     - +362.5 / 0.0 / 0
     - +5305.9 / 0.0 / 0
     - +5562.5 / 0.0 / 0
   * - ``tps_top`` to ``u_seq``
     - +363.8 / 0.0 / 0
     - +496.7 / 0.0 / 0
     - +5563.8 / 0.0 / 0
     - +5696.7 / 0.0 / 0
   * - ``u_bank0`` to ``tps_top``
     - +98.9 / 0.0 / 0
     - +383.5 / 0.0 / 0
     - +5302.3 / 0.0 / 0
     - +5583.5 / 0.0 / 0
   * - ``u_bank1`` to ``tps_top``
     - +148.1 / 0.0 / 0
     - +378.7 / 0.0 / 0
     - +5348.1 / 0.0 / 0
     - +5578.7 / 0.0 / 0
   * - ``u_bank2`` to ``tps_top``
     - +317.3 / 0.0 / 0
     - +525.4 / 0.0 / 0
     - +5517.3 / 0.0 / 0
     - +5725.4 / 0.0 / 0
   * - ``u_bank3`` to ``tps_top``
     - +288.9 / 0.0 / 0
     - +500.4 / 0.0 / 0
     - +5488.9 / 0.0 / 0
     - +5700.4 / 0.0 / 0
   * - ``u_seq`` to ``tps_top``
     - +218.6 / 0.0 / 0
     - +478.5 / 0.0 / 0
     - +5443.9 / 0.0 / 0
     - +5678.5 / 0.0 / 0

Hold:
The table is generated by ``scripts/integration_tables.py --table hold`` from the flat run's folder (``build/figures/flat``).

.. list-table::
   :header-rows: 1

   * - paths
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - all endpoints
     - +18.9 / 0.0 / 0
     - +3.5 / 0.0 / 0
     - +18.9 / 0.0 / 0
     - +3.5 / 0.0 / 0
   * - endpoints in the top's own logic
     - +18.9 / 0.0 / 0
     - +5.2 / 0.0 / 0
     - +18.9 / 0.0 / 0
     - +5.2 / 0.0 / 0
   * - endpoints in ``u_bank0``
     - +23.9 / 0.0 / 0
     - +3.5 / 0.0 / 0
     - +23.9 / 0.0 / 0
     - +3.5 / 0.0 / 0
   * - endpoints in ``u_bank1``
     - +23.3 / 0.0 / 0
     - +3.5 / 0.0 / 0
     - +23.3 / 0.0 / 0
     - +3.5 / 0.0 / 0
   * - endpoints in ``u_bank2``
     - +23.3 / 0.0 / 0
     - +3.5 / 0.0 / 0
     - +23.3 / 0.0 / 0
     - +3.5 / 0.0 / 0
   * - endpoints in ``u_bank3``
     - +23.9 / 0.0 / 0
     - +3.5 / 0.0 / 0
     - +23.9 / 0.0 / 0
     - +3.5 / 0.0 / 0
   * - endpoints in ``u_seq``
     - +27.4 / 0.0 / 0
     - +6.8 / 0.0 / 0
     - +27.4 / 0.0 / 0
     - +6.8 / 0.0 / 0
   * - ``tps_top`` to ``u_bank0``
     - +139.2 / 0.0 / 0
     - +38.6 / 0.0 / 0
     - +139.2 / 0.0 / 0
     - +38.6 / 0.0 / 0
   * - ``tps_top`` to ``u_bank1``
     - +155.4 / 0.0 / 0
     - +47.2 / 0.0 / 0
     - +155.4 / 0.0 / 0
     - +47.2 / 0.0 / 0
   * - ``tps_top`` to ``u_bank2``
     - +161.4 / 0.0 / 0
     - +51.0 / 0.0 / 0
     - +161.4 / 0.0 / 0
     - +51.0 / 0.0 / 0
   * - ``tps_top`` to ``u_bank3``
     - +152.0 / 0.0 / 0
     - +43.5 / 0.0 / 0
     - +152.0 / 0.0 / 0
     - +43.5 / 0.0 / 0
   * - ``tps_top`` to ``u_seq``
     - +105.1 / 0.0 / 0
     - +34.7 / 0.0 / 0
     - +105.1 / 0.0 / 0
     - +34.7 / 0.0 / 0
   * - ``u_bank0`` to ``tps_top``
     - +157.2 / 0.0 / 0
     - +99.5 / 0.0 / 0
     - +157.2 / 0.0 / 0
     - +99.5 / 0.0 / 0
   * - ``u_bank1`` to ``tps_top``
     - +38.5 / 0.0 / 0
     - +12.8 / 0.0 / 0
     - +38.5 / 0.0 / 0
     - +12.8 / 0.0 / 0
   * - ``u_bank2`` to ``tps_top``
     - +39.5 / 0.0 / 0
     - +11.3 / 0.0 / 0
     - +39.5 / 0.0 / 0
     - +11.3 / 0.0 / 0
   * - ``u_bank3`` to ``tps_top``
     - +35.2 / 0.0 / 0
     - +18.8 / 0.0 / 0
     - +35.2 / 0.0 / 0
     - +18.8 / 0.0 / 0
   * - ``u_seq`` to ``tps_top``
     - +47.6 / 0.0 / 0
     - +15.0 / 0.0 / 0
     - +47.6 / 0.0 / 0
     - +15.0 / 0.0 / 0

- Setup is met at every endpoint in both modes and at both corners. The least is +5.8 ps in the sequencer at SS in func; the top's own logic reads +9.5 ps, the figure of its own sign-off run.
- Hold is met at every endpoint in both modes and at both corners. The least is +3.5 ps inside the banks at FF, as in the bank's own sign-off; the top's own logic reads +5.2 ps and the sequencer +6.8 ps.
- Across the boundaries the least hold margin at FF is +11.3 ps, from ``u_bank2`` into the top (``u_bank1`` into the top +12.8 ps, which missed by 2.3 ps on the third one-route trial before hold repair took the partitions' arcs at 0.90 early; see Timing views and hold).
- Every driver with a load has parasitics. The 1,146 drivers without a load, and so without a wire, are listed by class in each session's ``unannotated.txt`` and are not counted as misses.

Pins
----

All four wide interfaces are on the south edge, west to east: fill, quad, result and L2 request, each with its handshake ahead of its payload and its payload least significant bit first (856 pins).
AHB-Lite, ``hclk`` and ``ahb_hresetn`` are on the west edge (88 pins). The scan inputs, ``clk``, ``rst_n``, ``scan_en`` and the scan outputs are on the north edge, in that order from the west (49 pins).
The pin order files in ``flow/pins/`` are generated from :doc:`interface` by ``scripts/pin_order.py``.

Inside, every partition has its pins on its own south edge, on M3 and M5. The bank's 548 pins are identical in all four copies, with the fill and return pins under the data macro that holds their rows.
The sequencer's pins stand 70 nm apart. The top's M6 and M7 power straps keep 1.5 um clear of every partition pin row, so that its router reaches them without markers.

Supply
------

The top carries VDD and VSS on M5 to M9. M9 straps (1.6 um) run at a 40 um pitch, one of each rail under each of its pads, M8 straps (2.0 um) at 5.4 um, and M5 to M7 at 10.8 um over the strips. Over the partitions M6 runs at 2.7 um and M7 at 5.4 um, and M6 connects down to the partitions' M5 straps, which are their supply pins, through a two-cut via at every crossing (1,860 per rail on a bank).
M6 and M7 keep 1.5 um clear of every partition pin row.
The chip's bump pads are assumed 16 um wide at a 40 um pitch per rail in both directions.
The top's IR analysis feeds each rail at five points, 4 um apart, on the strap under each pad: 300 points on VDD (60 pads) and 360 on VSS (72 pads), listed in ``signoff/tps_top.power.toml`` (generated by ``scripts/power_sources.py``).

The static drop limit of 3% of 0.7 V per rail (21 mV) is shared as 1.5% from the bumps to the partition pins and 1.5% inside each partition (``signoff/*.limits.toml``).

.. list-table::
   :header-rows: 1

   * - level
     - power at the workload
     - IR drop, VDD
     - IR drop, VSS
     - share
     - run
   * - ``tps_bank``
     - 40.2 mW, 29.3 mW of it in the five SRAMs
     - 0.83%
     - 0.82%
     - 1.5%
     - bank sign-off (PASS)
   * - ``tps_seq``
     - 11.1 mW
     - 0.21%
     - 0.20%
     - 1.5%
     - sequencer sign-off (PASS)
   * - top, bumps to partition pins, flat
     - 184.4 mW in all
     - 0.909% (partition pins up to 0.894%, own cells up to 0.909%)
     - 0.950% (partition pins up to 0.950%, own cells up to 0.832%)
     - 1.5%
     - ``make ir-levels`` on the signed-off levels
   * - all levels, flat
     -
     - 1.715%
     - 1.789%
     - 3%
     - ``make ir-levels`` on the signed-off levels

Power is from each level's sign-off run on the bench's workload test at TT, with ``clk`` at 1.0 ns and ``hclk`` at 2.0 ns.
The sign-off's own top analysis draws each partition's whole current at one node, which reads 2.01% on VDD and 1.64% on VSS on this grid (13.86% and 17.19% on the first-pass grid), so the top and the sum are measured flat on the assembled layout, with every partition cell drawing its own current (``runs/ir_levels.rst``). The flat figures above are for the top of this landing (slew ECO, touch-up ECO, flavour round), with the bank and the sequencer as signed off.
The worst place on both rails is each bank's FIFO macro (10 mA on 6.1 um).

SRAMs
-----

Each bank holds two ``fakeram7_64x28`` (tags), one ``fakeregfile_32x46`` (tag-ahead FIFO) and two ``fakeram_256x128`` (line data).
The kit gives these macros a typical Liberty view only, which is read at every corner with twice the usual derate (10% early and late).
Every figure through a macro is therefore an estimate:

- timing into and out of the macros at SS and FF. In the bank's sign-off run the worst setup at a macro input is +42.3 ps at SS (``u_fifo.u_fifo_ram.u_ram/ren_in``) and the worst hold +11.6 ps at FF (``u_even_ram.u_ram/wd_in[125]``),
- the SRAM clock arrival, 18.7 ps after the bank's registers at SS in the flat run,
- the SRAM power. Of the bank's 29.3 mW in its macros, 16.8 mW comes from the typical Liberty and 12.5 mW is the specification's assumed 4 mW for each 256x128 macro and 1.5 mW for each smaller one,
- the bank's IR drop and the top's, which rest on that power.

Open items
----------

Each row stands in ``signoff/pending`` or in the README's open items, with its figure.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause and next step
   * - top data slew (``tps_top:electrical``)
     - two pins over the 320 ps limit at every corner in the clean build: ``wire10897/A`` 347.3 ps and ``wire3116/A`` 329.6 ps at SS
     - each ends a run of M3 (177 and 187 um) in the channel between the west die edge and ``u_bank0``, which holds no rows for a repeater: ``scan_in[0]`` to ``u_bank0`` and the AHB read data to ``ahb_hrdata[17]``. The global route put them on M3 and the touch-up stage's estimate read them under the limit (``runs/clean_build.rst``). Next: route the channel nets on M5 or M7 before the one detailed route, or give the channels rows
   * - top IR drop (``tps_top:ir``)
     - 2.01% on VDD and 1.64% on VSS against 1.5% at the one node where the sign-off draws each partition's current, in the clean build as on the top of record
     - a ``tool:`` row. The flat figure stands in and passes: 0.899% and 0.950% for the top's part, 1.715% and 1.789% in all (clean build)
   * - shift SDC view of the top
     - AHB inputs into ``D`` pins of gated descriptor registers read -30.8 ps of hold at SS in plain ``sta``
     - in shift every scan register captures its ``SI``, so these checks carry no data, but the SDC does not say so; the sign-off's shift hold item passes (+20.6 ps at SS)
   * - hold buffers at the top
     - 4,460 in the clean build's top (bank 1,778, sequencer 222)
     - with the clock nets above the leaves on M4 to M7, global route adds few; most buffers before detailed routing serve leaves that the skew delay stages make later, and hold repair takes the partitions' arcs at 0.90 early for the views' single latest-arrival tables (``runs/hold_buffers.rst``, ``runs/flat_timing.rst``)
   * - sequencer mutant 25
     - survives the sign-off draw
     - proved by ``make front-equiv`` to change no output, but the sign-off command still counts it
   * - process
     - ``make signoff`` from an empty folder ran over two sessions, resumed from its stamps (3 h 38 min to the top's detailed route, then 5 h 21 min from the restart to the last check)
     - a whole run is about 8 h 40 min on 15 cores by these two parts, longer than a six-hour working session; the ``signoff`` target of the commit that ran stopped before the checks across the levels once the top said FAIL, and they were started by hand with the same command (``runs/clean_build.rst``)
