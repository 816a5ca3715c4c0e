Integration notes
=================

Shikoku-TPS is placed once per shader cluster, 48 times on the chip, as a hard macro of 461.7 x 245.7 um with its own power grid on M8 and M9.
It holds one sequencer partition (``u_seq``) and four copies of one bank partition (``u_bank0`` to ``u_bank3``), each hardened once, with a single set of constraints for all four bank copies.
These notes give what the shader cluster, the L2 and the chip's clock, reset, scan and supply networks must provide, and what we measured at those boundaries.

The design is not signed off. Every figure below names the run that made it.
Sign-off figures come from the ``signoff run --record`` runs of ``runs/closure_layouts.rst``: the top on the layout of the flow of commit ``f393fa3`` without its slew ECO (SIGNOFF OPEN), and the bank and the sequencer on their closure layouts (SIGNOFF PASS).
Figures marked *flat run* come from ``make flat-timing`` on the final data of those three layouts, with four sessions (func and shift at SS and FF) on 5 threads.
All of these will be refreshed after the next layout.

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
The insertion delay below is the mean clock arrival at the top's own registers, from the top's sign-off run of this landing (without its slew ECO).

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
     - 475.0 ps
     - 367.3 ps
     - 308.6 ps
   * - ``hclk``
     - 2.000 ns
     - 10.0 ns
     - 235.7 ps
     - 181.2 ps
     - 152.1 ps

The top's tree feeds each partition's clock pin from a branch of its own, delayed so that every partition's mean register arrival lies near the top's (``runs/top_clock_tree.rst``).
In the flat run, the mean register arrival of each instance, and its offset from the top's own registers (at most 50 ps, ``clock_balance`` in ``scripts/target_figures.py``), is:

.. list-table::
   :header-rows: 1

   * - instance
     - ``clk`` at SS
     - at FF
     - offset at SS
     - at FF
   * - top's own registers
     - 475.0 ps
     - 308.6 ps
     -
     -
   * - ``u_bank0``
     - 516.2 ps
     - 356.4 ps
     - +41.2 ps
     - +47.8 ps
   * - ``u_bank1``
     - 474.2 ps
     - 322.3 ps
     - -0.8 ps
     - +13.7 ps
   * - ``u_bank2``
     - 482.3 ps
     - 324.6 ps
     - +7.3 ps
     - +16.0 ps
   * - ``u_bank3``
     - 521.7 ps
     - 358.1 ps
     - +46.7 ps
     - +49.4 ps
   * - ``u_seq``
     - 469.3 ps
     - 311.4 ps
     - -5.7 ps
     - +2.7 ps

Over all levels, register clock pins see ``clk`` between 410.2 and 538.2 ps at SS (128.1 ps of skew, mean 488.6 ps) and between 275.0 and 370.8 ps at FF (95.8 ps, mean 328.4 ps) in the flat run.
The SRAM clock pins arrive 18.7 ps after their bank's registers at SS and 14.2 ps at FF, by design.
Clock-pin slew at TT is 54.5 ps in the bank and 17.9 ps in the sequencer, against 60 ps. The top reads 66.6 ps on 3 of its 8,590 clock pins without its slew ECO, which splits that leaf, and is open (see below).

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
- The constraints bound ``rst_n`` to one ``clk`` period from the pin and give it no hold check, since it reaches only the synchronizer's asynchronous clear.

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

Every data and valid input is registered next to its pin, and every output leaves a register. Ready inputs reach their skid buffer's load enable through one gate.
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
     - +541.8 / +98.8
     - +555.4 / +93.3
     - +431.8 / +169.7
     - +399.0 / +189.1
   * - ``fill_data``
     - in
     - 256
     - +388.7 / +6.5
     - +338.7 / +68.8
     - +107.6 / +167.2
     - +93.1 / +158.4
   * - ``fill_slot``
     - in
     - 5
     - +530.4 / +70.0
     - +540.7 / +81.3
     - +369.9 / +154.4
     - +363.2 / +142.2
   * - ``fill_valid``
     - in
     - 1
     - +727.6 / +13.5
     - +645.0 / +64.7
     - +435.0 / +151.3
     - +511.6 / +142.4
   * - ``inv``
     - in
     - 1
     - +682.8 / +30.7
     - +656.8 / +50.2
     - +378.8 / +195.2
     - +378.6 / +186.1
   * - ``miss_credit``
     - in
     - 1
     - +262.7 / +268.1
     - +317.6 / +199.7
     - +680.9 / +60.8
     - +577.9 / +82.2
   * - ``miss_data``
     - out
     - 44
     - +280.4 / +207.1
     - +468.7 / +114.7
     - +716.8 / +21.2
     - +690.8 / +34.2
   * - ``miss_valid``
     - out
     - 1
     - +85.1 / +309.8
     - +313.4 / +191.3
     - +523.4 / +37.8
     - +410.1 / +110.7
   * - ``req_credit``
     - out
     - 1
     - +431.7 / +166.5
     - +687.4 / +55.8
     - +516.7 / +113.5
     - +314.3 / +250.0
   * - ``req_data``
     - in
     - 89
     - +442.9 / +13.3
     - +337.1 / +72.0
     - +402.6 / +54.5
     - +329.2 / +13.3
   * - ``req_valid``
     - in
     - 1
     - +648.4 / +44.3
     - +665.1 / +58.7
     - +545.3 / +105.3
     - +687.3 / +40.1
   * - ``ret_credit``
     - in
     - 1
     - +555.3 / +119.7
     - +701.0 / +41.2
     - +596.9 / +94.4
     - +558.0 / +84.6
   * - ``ret_data``
     - out
     - 134
     - +259.5 / +89.3
     - +517.1 / -1.9
     - +542.7 / +1.6
     - +505.8 / +44.9
   * - ``ret_valid``
     - out
     - 1
     - +90.6 / +248.1
     - +263.6 / +155.0
     - +368.7 / +137.6
     - +340.6 / +142.6
   * - ``rst_n``
     - in
     - 1
     - +417.2 / +157.3
     - +417.6 / +162.6
     - +356.1 / +215.2
     - +336.4 / +220.9
   * - ``scan_in``
     - in
     - 4
     - +347.8 / +41.4
     - +281.7 / +121.8
     - +160.0 / +197.8
     - +160.4 / +156.1
   * - ``scan_out``
     - out
     - 4
     - +75.2 / +284.9
     - +203.0 / +228.9
     - +317.9 / +153.4
     - +263.0 / +188.5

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
     - +387.1 / +52.2
     - +379.0 / +57.2
     - +258.7 / +129.7
     - +252.3 / +136.1
   * - ``fill_data``
     - in
     - 256
     - +200.3 / -37.4
     - +179.7 / +20.7
     - -70.5 / +141.1
     - -86.8 / +126.4
   * - ``fill_slot``
     - in
     - 5
     - +383.9 / +36.2
     - +369.7 / +54.1
     - +203.5 / +115.0
     - +215.5 / +104.2
   * - ``fill_valid``
     - in
     - 1
     - +518.2 / -20.9
     - +447.8 / +25.3
     - +233.6 / +112.4
     - +312.2 / +92.8
   * - ``inv``
     - in
     - 1
     - +484.7 / -9.6
     - +458.8 / +11.6
     - +218.9 / +145.8
     - +233.8 / +133.7
   * - ``miss_credit``
     - in
     - 1
     - +89.3 / +192.4
     - +124.8 / +173.4
     - +446.6 / +36.1
     - +344.1 / +57.5
   * - ``miss_data``
     - out
     - 44
     - +154.6 / +155.0
     - +271.8 / +51.3
     - +538.2 / -5.4
     - +519.9 / +8.5
   * - ``miss_valid``
     - out
     - 1
     - -1.5 / +228.6
     - +220.0 / +112.8
     - +350.8 / -3.9
     - +264.6 / +61.6
   * - ``req_credit``
     - out
     - 1
     - +370.0 / +78.4
     - +554.9 / -5.8
     - +447.0 / +25.6
     - +258.1 / +160.4
   * - ``req_data``
     - in
     - 89
     - +289.6 / -13.4
     - +217.3 / +45.4
     - +272.7 / +24.4
     - +164.3 / -13.9
   * - ``req_valid``
     - in
     - 1
     - +442.9 / +6.7
     - +442.5 / +30.2
     - +357.8 / +62.3
     - +461.5 / +14.1
   * - ``ret_credit``
     - in
     - 1
     - +326.5 / +85.7
     - +472.6 / +15.6
     - +371.2 / +66.1
     - +370.2 / +44.0
   * - ``ret_data``
     - out
     - 134
     - +148.4 / +65.3
     - +418.5 / -31.3
     - +444.1 / -34.1
     - +374.8 / +17.8
   * - ``ret_valid``
     - out
     - 1
     - +0.6 / +171.0
     - +163.3 / +81.1
     - +254.8 / +72.5
     - +229.3 / +78.6
   * - ``rst_n``
     - in
     - 1
     - +280.3 / +105.3
     - +264.6 / +116.8
     - +221.3 / +159.1
     - +219.4 / +161.9
   * - ``scan_in``
     - in
     - 4
     - +183.4 / +10.3
     - +112.4 / +91.2
     - +22.9 / +163.6
     - -4.9 / +122.6
   * - ``scan_out``
     - out
     - 4
     - -46.9 / +253.1
     - +64.8 / +187.6
     - +194.6 / +128.5
     - +137.7 / +165.9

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
     - +347.4 / +61.5
     - +173.0 / +46.7
   * - ``grp_last``
     - out
     - 1
     - +533.7 / +51.8
     - +413.1 / -16.6
   * - ``grp_nlog``
     - out
     - 3
     - +487.1 / +53.7
     - +407.9 / -17.4
   * - ``grp_req``
     - out
     - 356
     - +388.6 / +4.4
     - +386.9 / -59.0
   * - ``grp_req_valid``
     - out
     - 4
     - +359.1 / +48.4
     - +225.2 / -14.0
   * - ``grp_valid``
     - out
     - 1
     - +244.5 / +66.6
     - +111.8 / +5.1
   * - ``in_credit``
     - out
     - 1
     - +457.3 / +91.9
     - +312.0 / +35.3
   * - ``in_data``
     - in
     - 324
     - +437.5 / +20.9
     - +254.9 / -1.1
   * - ``in_valid``
     - in
     - 1
     - +444.6 / +63.5
     - +422.1 / +44.0
   * - ``order_credit``
     - in
     - 1
     - +696.8 / +51.9
     - +448.2 / +38.1
   * - ``rst_n``
     - in
     - 1
     - +531.6 / +110.9
     - +344.0 / +82.9
   * - ``scan_in``
     - in
     - 4
     - +317.4 / +89.7
     - +170.8 / +61.0
   * - ``scan_out``
     - out
     - 4
     - +268.1 / +206.4
     - +88.5 / +180.1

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
     - +5547.8 / +41.4
     - +1783.4 / +10.3
   * - ``u_bank0``
     - ``scan_out``
     - out
     - 4
     - +5275.2 / +284.9
     - +1553.1 / +253.1
   * - ``u_bank1``
     - ``scan_in``
     - in
     - 4
     - +5481.7 / +121.8
     - +1712.4 / +91.2
   * - ``u_bank1``
     - ``scan_out``
     - out
     - 4
     - +5403.0 / +228.9
     - +1664.8 / +187.6
   * - ``u_bank2``
     - ``scan_in``
     - in
     - 4
     - +5360.0 / +197.8
     - +1622.9 / +163.6
   * - ``u_bank2``
     - ``scan_out``
     - out
     - 4
     - +5517.9 / +153.4
     - +1794.6 / +128.5
   * - ``u_bank3``
     - ``scan_in``
     - in
     - 4
     - +5360.4 / +156.1
     - +1595.1 / +122.6
   * - ``u_bank3``
     - ``scan_out``
     - out
     - 4
     - +5463.0 / +188.5
     - +1737.7 / +165.9
   * - ``u_seq``
     - ``scan_in``
     - in
     - 4
     - +5517.4 / +89.7
     - +1770.8 / +61.0
   * - ``u_seq``
     - ``scan_out``
     - out
     - 4
     - +5468.1 / +206.4
     - +1688.5 / +180.1

What the tables show:

- At SS the top took more than its 600 ps on five groups: ``fill_data`` into ``u_bank2`` (670.5 ps) and ``u_bank3`` (686.8 ps), which run from the fill pins at the west end of the south edge to the two east banks, ``scan_in`` into ``u_bank3`` (604.9 ps), and ``miss_valid`` (601.5 ps) and ``scan_out`` (646.9 ps) out of ``u_bank0``. These paths meet in the flat run only because the bank's side of each is shorter than its 400 ps. Every group of the sequencer leaves part of its outside share at SS.
- At FF the top captures several outputs later than the partition's reference edge: ``ret_data`` of ``u_bank1`` by 31.3 ps, which is the flat hold miss of -1.9 ps across ``u_bank1`` to ``tps_top``, ``ret_data`` of ``u_bank2`` (34.1 ps), ``req_credit`` of ``u_bank1`` (5.8 ps), ``miss_data`` and ``miss_valid`` of ``u_bank2`` (5.4 and 3.9 ps), and the sequencer's ``grp_req`` (59.0 ps), ``grp_nlog`` (17.4 ps), ``grp_last`` (16.6 ps) and ``grp_req_valid`` (14.0 ps).
- At FF some inputs reach their partition before its reference edge: ``fill_data`` (37.4 ps), ``fill_valid`` (20.9 ps), ``req_data`` (13.4 ps) and ``inv`` (9.6 ps) of ``u_bank0``, ``req_data`` of ``u_bank3`` (13.9 ps) and the sequencer's ``in_data`` (1.1 ps). ``u_bank0`` and ``u_bank3`` are the two copies with the latest mean register arrival (see Clocks).
- All of these but ``u_bank1``'s ``ret_data`` still meet, on the partitions' own hold margin.
- In shift every scan port leaves at least 1,553.1 ps of the top's 6.0 ns at SS and 10.3 ps at FF.

The bit-by-bit check of the partitions' side against its 400 ps (``ports.tsv``) was not repeated on this run.

So every port group of every copy meets in the flat run but ``u_bank1``'s ``ret_data`` at FF. Where a copy's flat slack is thin, the top has taken more than its share: long fill wires to the east banks for setup, and for hold at FF receive registers clocked late and inputs arriving early at the copies whose clocks arrive latest.

The whole table stands in ``budgets.tsv`` in the flat run's folder (``build/figures/flat/`` by default), with the worst bit of each group, the reference registers and the mean arrivals, and each mode and corner has its own table in its folder.

Flat timing
-----------

``make flat-timing`` times the whole design flat: the final netlists of the top, the bank and the sequencer, each bank copy's and the sequencer's SPEF read into its instance, the top's SDC, propagated clocks and 5% derates (10% on the SRAMs). One ``sta`` session runs for each mode and corner.
The tables give WNS / TNS / failing endpoints (ps) for all endpoints, for the endpoints in each instance, and for the paths that cross each boundary.
They come from ``make flat-timing`` on the final data of the three signed-off levels of this landing, the bank and the sequencer at SIGNOFF PASS and the top, signed off without its slew ECO, at SIGNOFF OPEN. Its four sessions (func and shift at SS and FF) ran on 5 threads.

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
     - +151.0 / 0.0 / 0
     - +589.8 / 0.0 / 0
     - +810.4 / 0.0 / 0
   * - endpoints in the top's own logic
     - +6.7 / 0.0 / 0
     - +151.0 / 0.0 / 0
     - +589.8 / 0.0 / 0
     - +810.4 / 0.0 / 0
   * - endpoints in ``u_bank0``
     - +13.2 / 0.0 / 0
     - +428.0 / 0.0 / 0
     - +5547.8 / 0.0 / 0
     - +5724.3 / 0.0 / 0
   * - endpoints in ``u_bank1``
     - +13.2 / 0.0 / 0
     - +428.0 / 0.0 / 0
     - +5481.7 / 0.0 / 0
     - +5666.4 / 0.0 / 0
   * - endpoints in ``u_bank2``
     - +13.2 / 0.0 / 0
     - +389.6 / 0.0 / 0
     - +5360.0 / 0.0 / 0
     - +5589.6 / 0.0 / 0
   * - endpoints in ``u_bank3``
     - +13.2 / 0.0 / 0
     - +397.3 / 0.0 / 0
     - +5360.4 / 0.0 / 0
     - +5597.3 / 0.0 / 0
   * - endpoints in ``u_seq``
     - +5.8 / 0.0 / 0
     - +398.8 / 0.0 / 0
     - +5517.4 / 0.0 / 0
     - +5671.8 / 0.0 / 0
   * - ``tps_top`` to ``u_bank0``
     - +262.7 / 0.0 / 0
     - +524.3 / 0.0 / 0
     - +5547.8 / 0.0 / 0
     - +5724.3 / 0.0 / 0
   * - ``tps_top`` to ``u_bank1``
     - +281.7 / 0.0 / 0
     - +466.4 / 0.0 / 0
     - +5481.7 / 0.0 / 0
     - +5666.4 / 0.0 / 0
   * - ``tps_top`` to ``u_bank2``
     - +107.6 / 0.0 / 0
     - +389.6 / 0.0 / 0
     - +5360.0 / 0.0 / 0
     - +5589.6 / 0.0 / 0
   * - ``tps_top`` to ``u_bank3``
     - +93.1 / 0.0 / 0
     - +397.3 / 0.0 / 0
     - +5360.4 / 0.0 / 0
     - +5597.3 / 0.0 / 0
   * - ``tps_top`` to ``u_seq``
     - +317.4 / 0.0 / 0
     - +471.8 / 0.0 / 0
     - +5517.4 / 0.0 / 0
     - +5671.8 / 0.0 / 0
   * - ``u_bank0`` to ``tps_top``
     - +75.2 / 0.0 / 0
     - +352.8 / 0.0 / 0
     - +5275.2 / 0.0 / 0
     - +5552.8 / 0.0 / 0
   * - ``u_bank1`` to ``tps_top``
     - +203.0 / 0.0 / 0
     - +431.6 / 0.0 / 0
     - +5403.0 / 0.0 / 0
     - +5631.6 / 0.0 / 0
   * - ``u_bank2`` to ``tps_top``
     - +317.9 / 0.0 / 0
     - +523.7 / 0.0 / 0
     - +5517.9 / 0.0 / 0
     - +5723.7 / 0.0 / 0
   * - ``u_bank3`` to ``tps_top``
     - +263.0 / 0.0 / 0
     - +478.5 / 0.0 / 0
     - +5463.0 / 0.0 / 0
     - +5678.5 / 0.0 / 0
   * - ``u_seq`` to ``tps_top``
     - +244.5 / 0.0 / 0
     - +487.7 / 0.0 / 0
     - +5468.1 / 0.0 / 0
     - +5687.7 / 0.0 / 0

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
     - +0.2 / 0.0 / 0
     - -2.8 / -30.0 / 34
     - +0.2 / 0.0 / 0
     - -2.8 / -30.0 / 34
   * - endpoints in the top's own logic
     - +0.2 / 0.0 / 0
     - -2.8 / -30.0 / 34
     - +0.2 / 0.0 / 0
     - -2.8 / -30.0 / 34
   * - endpoints in ``u_bank0``
     - +23.3 / 0.0 / 0
     - +3.5 / 0.0 / 0
     - +23.3 / 0.0 / 0
     - +3.5 / 0.0 / 0
   * - endpoints in ``u_bank1``
     - +23.3 / 0.0 / 0
     - +3.5 / 0.0 / 0
     - +23.3 / 0.0 / 0
     - +3.5 / 0.0 / 0
   * - endpoints in ``u_bank2``
     - +23.2 / 0.0 / 0
     - +3.5 / 0.0 / 0
     - +23.2 / 0.0 / 0
     - +3.5 / 0.0 / 0
   * - endpoints in ``u_bank3``
     - +23.3 / 0.0 / 0
     - +3.5 / 0.0 / 0
     - +23.3 / 0.0 / 0
     - +3.5 / 0.0 / 0
   * - endpoints in ``u_seq``
     - +27.4 / 0.0 / 0
     - +6.8 / 0.0 / 0
     - +27.4 / 0.0 / 0
     - +6.8 / 0.0 / 0
   * - ``tps_top`` to ``u_bank0``
     - +74.4 / 0.0 / 0
     - +6.5 / 0.0 / 0
     - +74.4 / 0.0 / 0
     - +6.5 / 0.0 / 0
   * - ``tps_top`` to ``u_bank1``
     - +133.2 / 0.0 / 0
     - +41.2 / 0.0 / 0
     - +133.2 / 0.0 / 0
     - +41.2 / 0.0 / 0
   * - ``tps_top`` to ``u_bank2``
     - +151.4 / 0.0 / 0
     - +54.5 / 0.0 / 0
     - +151.4 / 0.0 / 0
     - +54.5 / 0.0 / 0
   * - ``tps_top`` to ``u_bank3``
     - +115.5 / 0.0 / 0
     - +13.3 / 0.0 / 0
     - +115.5 / 0.0 / 0
     - +13.3 / 0.0 / 0
   * - ``tps_top`` to ``u_seq``
     - +73.6 / 0.0 / 0
     - +20.9 / 0.0 / 0
     - +73.6 / 0.0 / 0
     - +20.9 / 0.0 / 0
   * - ``u_bank0`` to ``tps_top``
     - +142.4 / 0.0 / 0
     - +89.3 / 0.0 / 0
     - +142.4 / 0.0 / 0
     - +89.3 / 0.0 / 0
   * - ``u_bank1`` to ``tps_top``
     - +0.2 / 0.0 / 0
     - -1.9 / -6.4 / 5
     - +0.2 / 0.0 / 0
     - -1.9 / -6.4 / 5
   * - ``u_bank2`` to ``tps_top``
     - +17.5 / 0.0 / 0
     - +1.6 / 0.0 / 0
     - +17.5 / 0.0 / 0
     - +1.6 / 0.0 / 0
   * - ``u_bank3`` to ``tps_top``
     - +56.5 / 0.0 / 0
     - +34.2 / 0.0 / 0
     - +56.5 / 0.0 / 0
     - +34.2 / 0.0 / 0
   * - ``u_seq`` to ``tps_top``
     - +36.7 / 0.0 / 0
     - +4.4 / 0.0 / 0
     - +36.7 / 0.0 / 0
     - +4.4 / 0.0 / 0

- Setup is met at every endpoint in both modes and at both corners. The least is +5.8 ps in ``u_seq`` at SS in func, the figure of its own sign-off run.
- Hold misses at FF by -2.8 ps on 34 endpoints of the top's own logic, in func and in shift (TNS -30.0 ps). The worst is the scan path from ``bank_fill_data[173]_reg`` to ``g_request[0].u_request.req_data[84]_reg/SI``, which the top's sign-off run also reads at -2.8 ps. The launching register is clocked at 271.6 ps and the capturing one at 346.0 ps.
- Across ``u_bank1`` to ``tps_top`` hold misses by -1.9 ps on 5 endpoints (TNS -6.4 ps). These are bank 1's return data into the accumulator's receive buffer, launched at 295.4 ps and captured at 350.0 ps. The search takes one path per endpoint, so the other 29 failing endpoints have their worst path inside the top.
- ``paths_hold.txt`` lists the ten worst ``clk`` paths at FF: the scan path above, six result outputs (``res_data``, down to -2.3 ps) and three of bank 1's return bits. The other failing endpoints were not traced.
- Every driver with a load has parasitics. The 1,150 drivers without a load, and so without a wire, are listed by class in each session's ``unannotated.txt`` and are not counted as misses.
- Hold at the endpoints in the partitions reads +3.5 ps in the banks and +6.8 ps in the sequencer at FF, the same as in their own sign-off runs.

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
     - 184.2 mW in all
     - 0.894% (own cells up to 0.816%)
     - 0.950% (own cells up to 0.862%)
     - 1.5%
     - ``make ir-levels`` on the signed-off levels
   * - all levels, flat
     -
     - 1.715%
     - 1.789%
     - 3%
     - ``make ir-levels`` on the signed-off levels

Power is from each level's sign-off run on the bench's workload test at TT, with ``clk`` at 1.0 ns and ``hclk`` at 2.0 ns.
The sign-off's own top analysis draws each partition's whole current at one node, which reads 2.01% on VDD and 1.64% on VSS on this grid (13.86% and 17.19% on the first-pass grid), so the top and the sum are measured flat on the assembled layout, with every partition cell drawing its own current (``runs/ir_levels.rst``). The flat figures above are for the top signed off without its slew ECO, with the bank and the sequencer as signed off.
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
   * - top slew ECO and touch-up ECO
     - not signed off in full
     - the slew ECO's incremental route ended twice on DRT-1231 at a pin it had not touched, so it routes the whole top again (``slew_eco_full_route``); that layout passes routing, DRC and LVS in a partial sign-off. Its three remaining misses (below) are repaired by a touch-up ECO on its extracted route (``flow/touch_eco.tcl``), whose incremental route stopped on DRT-1231 as well, so it also routes the whole top again (``runs/closure_layouts.rst``)
   * - top hold
     - -2.8 ps at FF on 5 of 18,082 endpoints without the slew ECO (the sign-off of record); +0.2 ps on the top with its ECOs (partial sign-off)
     - met on the top with its ECOs after the flavour round moved one launching register to RVT; its full sign-off has not run
   * - top data slew
     - 67 pins over 320 ps at SS, worst ``place4890/A`` at 377.6 ps, and ``_33952_/Y`` at 24.5 fF against 23.04 fF
     - buffered by the slew ECO; the 7 pins left after it (401.5 ps) are inputs of repeaters driven by BUFx2 cells that it sized on estimated wiring (124 um of routed wire), repaired again on extracted nets by the touch-up ECO
   * - top clock-pin slew and port-register skew
     - 66.6 ps at TT on 3 of 8,590 pins against 60 ps. Port registers 64.9 ps from their mean at SS against 50 ps, 162 of 1,186 (``bank_fill_data[207]_reg`` early)
     - the slew ECO splits that leaf; the leaf it upsized instead (78.1 ps) is split by the touch-up ECO. The port registers sit on free leaves of the top's register tree, while the mean is set by the registers below clock gates (accumulator 480 ps, command 494 ps at SS); the touch-up ECO delays the early leaves (65.4 to 42.7 ps on its estimate)
   * - top IR drop (``tps_top:ir``)
     - 2.01% on VDD and 1.64% on VSS against 1.5% at the one node where the sign-off draws each partition's current
     - a ``tool:`` row. The flat figure stands in: 0.894% and 0.950% at the partition pins, 1.715% and 1.789% in all
   * - flat timing (``flat_timing``)
     - hold at FF -2.8 ps on 34 endpoints in func and in shift (TNS -30.0 ps), -1.9 ps on 5 of them across ``u_bank1`` to ``tps_top``
     - the scan path into ``g_request[0].u_request.req_data[84]_reg`` is captured 74 ps after its launch and bank 1's return data into the accumulator's receive buffer 55 ps after, and the result outputs ``res_data`` miss by up to 2.3 ps. These are among the top's hold items that its slew ECO repairs (``runs/closure_layouts.rst``)
   * - hold buffers at the top
     - 1,442 added at global route
     - the tree is timed with clock wires at M5's resistance and routes 97% of them on M2 to M4, and the gated sub-trees detour in the south strip. Timed at M3's resistance, the tree and global route took 2,945 buffers in all against 3,595, without closing the gap (``runs/hold_buffers.rst``)
   * - sequencer mutant 25
     - survives the sign-off draw
     - proved by ``make front-equiv`` to change no output, but the sign-off command still counts it
   * - process
     - the layouts were built from scripts with the commands of ``flow/physical.mk``
     - one ``make signoff`` from a clean checkout has not run. The top now routes in full three times (detailed route, slew ECO, touch-up ECO: 2 h 19 min on 14 threads, 2 h 54 min on 10, about 2 h 20 min on 14), so a clean run would take longer than 10 hours; the ECOs' repairs have to move ahead of the top's one detailed route first
