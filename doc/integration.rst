Integration notes
=================

Shikoku-TPS is placed once per shader cluster, 48 times on the chip, as a hard macro of 461.7 x 245.7 um with its own power grid on M8 and M9.
It holds one sequencer partition (``u_seq``) and four copies of one bank partition (``u_bank0`` to ``u_bank3``), each hardened once, with a single set of constraints for all four bank copies.
These notes give what the shader cluster, the L2 and the chip's clock, reset, scan and supply networks must provide, and what we measured at those boundaries.

The design is not signed off. Every figure below names the run that made it.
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
     - +535.7 / +104.0
     - +552.9 / +96.0
     - +423.9 / +177.0
     - +388.4 / +198.8
   * - ``fill_data``
     - in
     - 256
     - +422.0 / +19.9
     - +310.7 / +79.8
     - +105.1 / +193.0
     - +90.6 / +182.2
   * - ``fill_slot``
     - in
     - 5
     - +518.8 / +69.4
     - +539.7 / +87.3
     - +374.4 / +154.2
     - +368.1 / +150.3
   * - ``fill_valid``
     - in
     - 1
     - +704.0 / +26.4
     - +651.6 / +61.2
     - +438.1 / +152.4
     - +519.6 / +140.6
   * - ``inv``
     - in
     - 1
     - +682.3 / +29.9
     - +655.6 / +50.1
     - +371.2 / +199.3
     - +372.7 / +189.2
   * - ``miss_credit``
     - in
     - 1
     - +267.9 / +264.5
     - +343.0 / +189.1
     - +680.8 / +61.1
     - +596.8 / +72.5
   * - ``miss_data``
     - out
     - 44
     - +234.8 / +217.5
     - +462.7 / +111.3
     - +717.2 / +20.9
     - +689.9 / +34.6
   * - ``miss_valid``
     - out
     - 1
     - +95.8 / +305.1
     - +348.1 / +176.8
     - +524.6 / +36.9
     - +413.3 / +110.5
   * - ``req_credit``
     - out
     - 1
     - +421.2 / +171.8
     - +675.1 / +62.2
     - +517.5 / +114.3
     - +323.5 / +245.2
   * - ``req_data``
     - in
     - 89
     - +438.1 / +9.7
     - +430.3 / +65.7
     - +435.1 / +54.0
     - +350.8 / +14.3
   * - ``req_valid``
     - in
     - 1
     - +648.9 / +47.8
     - +671.2 / +54.9
     - +671.1 / +58.6
     - +686.6 / +40.6
   * - ``ret_credit``
     - in
     - 1
     - +579.5 / +108.7
     - +712.1 / +36.2
     - +600.3 / +93.1
     - +562.2 / +83.1
   * - ``ret_data``
     - out
     - 134
     - +234.5 / +88.2
     - +508.0 / -0.4
     - +542.4 / +1.2
     - +505.2 / +44.7
   * - ``ret_valid``
     - out
     - 1
     - +89.4 / +244.3
     - +247.9 / +159.2
     - +369.1 / +138.1
     - +340.0 / +142.6
   * - ``rst_n``
     - in
     - 1
     - +418.7 / +155.4
     - +417.8 / +161.9
     - +356.6 / +214.2
     - +336.6 / +220.3
   * - ``scan_in``
     - in
     - 4
     - +349.6 / +42.0
     - +280.7 / +124.7
     - +155.3 / +198.5
     - +173.0 / +157.6
   * - ``scan_out``
     - out
     - 4
     - +73.9 / +283.3
     - +193.7 / +228.7
     - +315.8 / +152.7
     - +261.3 / +187.6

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
     - +383.5 / +56.0
     - +377.6 / +59.0
     - +251.7 / +136.0
     - +242.9 / +144.4
   * - ``fill_data``
     - in
     - 256
     - +236.3 / -23.4
     - +175.9 / +31.6
     - -71.0 / +153.7
     - -66.7 / +140.6
   * - ``fill_slot``
     - in
     - 5
     - +376.0 / +36.2
     - +370.5 / +58.0
     - +207.0 / +115.1
     - +219.4 / +109.3
   * - ``fill_valid``
     - in
     - 1
     - +494.9 / -8.1
     - +456.3 / +21.2
     - +236.2 / +113.6
     - +319.9 / +91.2
   * - ``inv``
     - in
     - 1
     - +484.4 / -10.5
     - +458.0 / +11.3
     - +214.3 / +148.6
     - +229.9 / +135.8
   * - ``miss_credit``
     - in
     - 1
     - +94.4 / +189.2
     - +151.4 / +162.3
     - +446.6 / +36.4
     - +362.2 / +49.2
   * - ``miss_data``
     - out
     - 44
     - +110.5 / +156.4
     - +263.6 / +50.8
     - +539.0 / -5.7
     - +519.0 / +8.9
   * - ``miss_valid``
     - out
     - 1
     - +0.7 / +227.7
     - +225.4 / +111.9
     - +351.3 / -4.3
     - +267.3 / +61.4
   * - ``req_credit``
     - out
     - 1
     - +355.7 / +85.3
     - +543.2 / +0.3
     - +444.5 / +28.1
     - +266.5 / +155.9
   * - ``req_data``
     - in
     - 89
     - +285.1 / -16.8
     - +298.1 / +39.4
     - +293.9 / +25.7
     - +206.8 / -13.2
   * - ``req_valid``
     - in
     - 1
     - +445.2 / +8.9
     - +450.1 / +25.8
     - +452.0 / +27.8
     - +461.0 / +14.5
   * - ``ret_credit``
     - in
     - 1
     - +351.2 / +74.2
     - +483.8 / +10.6
     - +374.3 / +64.9
     - +373.9 / +42.6
   * - ``ret_data``
     - out
     - 134
     - +122.7 / +61.1
     - +426.6 / -30.3
     - +440.8 / -33.7
     - +359.2 / +17.7
   * - ``ret_valid``
     - out
     - 1
     - -0.2 / +167.2
     - +153.3 / +82.7
     - +256.2 / +72.7
     - +228.5 / +78.4
   * - ``rst_n``
     - in
     - 1
     - +282.0 / +103.4
     - +265.5 / +115.6
     - +221.3 / +158.4
     - +219.3 / +161.4
   * - ``scan_in``
     - in
     - 4
     - +185.2 / +10.9
     - +112.7 / +93.7
     - +25.1 / +164.2
     - +7.3 / +123.9
   * - ``scan_out``
     - out
     - 4
     - -55.1 / +252.4
     - +57.5 / +187.3
     - +192.9 / +128.0
     - +136.6 / +165.1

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
     - +431.3 / +61.2
     - +246.7 / +45.4
   * - ``grp_last``
     - out
     - 1
     - +531.3 / +52.8
     - +412.3 / -16.3
   * - ``grp_nlog``
     - out
     - 3
     - +480.7 / +52.4
     - +404.3 / -17.4
   * - ``grp_req``
     - out
     - 356
     - +333.5 / +9.4
     - +319.4 / -52.1
   * - ``grp_req_valid``
     - out
     - 4
     - +341.8 / +51.4
     - +183.5 / -4.9
   * - ``grp_valid``
     - out
     - 1
     - +241.1 / +67.8
     - +107.6 / +6.5
   * - ``in_credit``
     - out
     - 1
     - +476.5 / +85.7
     - +332.8 / +28.0
   * - ``in_data``
     - in
     - 324
     - +460.3 / +38.2
     - +278.2 / +14.2
   * - ``in_valid``
     - in
     - 1
     - +423.9 / +75.6
     - +401.5 / +56.1
   * - ``order_credit``
     - in
     - 1
     - +706.0 / +47.4
     - +455.8 / +34.1
   * - ``rst_n``
     - in
     - 1
     - +531.6 / +110.7
     - +344.8 / +82.1
   * - ``scan_in``
     - in
     - 4
     - +318.9 / +89.9
     - +171.5 / +61.7
   * - ``scan_out``
     - out
     - 4
     - +266.7 / +206.1
     - +87.3 / +179.7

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
     - +5549.6 / +42.0
     - +1785.3 / +10.9
   * - ``u_bank0``
     - ``scan_out``
     - out
     - 4
     - +5273.9 / +283.3
     - +1544.9 / +252.4
   * - ``u_bank1``
     - ``scan_in``
     - in
     - 4
     - +5480.7 / +124.7
     - +1712.7 / +93.7
   * - ``u_bank1``
     - ``scan_out``
     - out
     - 4
     - +5393.7 / +228.7
     - +1657.5 / +187.3
   * - ``u_bank2``
     - ``scan_in``
     - in
     - 4
     - +5355.3 / +198.5
     - +1625.1 / +164.2
   * - ``u_bank2``
     - ``scan_out``
     - out
     - 4
     - +5515.8 / +152.7
     - +1792.9 / +128.0
   * - ``u_bank3``
     - ``scan_in``
     - in
     - 4
     - +5373.0 / +157.6
     - +1607.3 / +123.9
   * - ``u_bank3``
     - ``scan_out``
     - out
     - 4
     - +5461.3 / +187.6
     - +1736.6 / +165.1
   * - ``u_seq``
     - ``scan_in``
     - in
     - 4
     - +5518.9 / +89.9
     - +1771.5 / +61.7
   * - ``u_seq``
     - ``scan_out``
     - out
     - 4
     - +5466.7 / +206.1
     - +1687.3 / +179.7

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
They come from ``make flat-timing`` on the final data of the three signed-off levels of this landing, the bank and the sequencer at SIGNOFF PASS and the top at SIGNOFF OPEN on its IR item alone (a ``tool:`` row). Its four sessions (func and shift at SS and FF) ran on 7 threads.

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
     - +5.2 / 0.0 / 0
     - +168.9 / 0.0 / 0
     - +620.2 / 0.0 / 0
     - +813.6 / 0.0 / 0
   * - endpoints in the top's own logic
     - +5.2 / 0.0 / 0
     - +168.9 / 0.0 / 0
     - +620.2 / 0.0 / 0
     - +813.6 / 0.0 / 0
   * - endpoints in ``u_bank0``
     - +13.2 / 0.0 / 0
     - +428.0 / 0.0 / 0
     - +5549.6 / 0.0 / 0
     - +5724.9 / 0.0 / 0
   * - endpoints in ``u_bank1``
     - +13.2 / 0.0 / 0
     - +428.0 / 0.0 / 0
     - +5480.7 / 0.0 / 0
     - +5664.8 / 0.0 / 0
   * - endpoints in ``u_bank2``
     - +13.2 / 0.0 / 0
     - +384.3 / 0.0 / 0
     - +5355.3 / 0.0 / 0
     - +5584.3 / 0.0 / 0
   * - endpoints in ``u_bank3``
     - +13.2 / 0.0 / 0
     - +407.3 / 0.0 / 0
     - +5373.0 / 0.0 / 0
     - +5607.3 / 0.0 / 0
   * - endpoints in ``u_seq``
     - +5.8 / 0.0 / 0
     - +398.8 / 0.0 / 0
     - +5518.9 / 0.0 / 0
     - +5672.1 / 0.0 / 0
   * - ``tps_top`` to ``u_bank0``
     - +267.9 / 0.0 / 0
     - +524.9 / 0.0 / 0
     - +5549.6 / 0.0 / 0
     - +5724.9 / 0.0 / 0
   * - ``tps_top`` to ``u_bank1``
     - +280.7 / 0.0 / 0
     - +464.8 / 0.0 / 0
     - +5480.7 / 0.0 / 0
     - +5664.8 / 0.0 / 0
   * - ``tps_top`` to ``u_bank2``
     - +105.1 / 0.0 / 0
     - +384.3 / 0.0 / 0
     - +5355.3 / 0.0 / 0
     - +5584.3 / 0.0 / 0
   * - ``tps_top`` to ``u_bank3``
     - +90.6 / 0.0 / 0
     - +407.3 / 0.0 / 0
     - +5373.0 / 0.0 / 0
     - +5607.3 / 0.0 / 0
   * - ``tps_top`` to ``u_seq``
     - +318.9 / 0.0 / 0
     - +472.1 / 0.0 / 0
     - +5518.9 / 0.0 / 0
     - +5672.1 / 0.0 / 0
   * - ``u_bank0`` to ``tps_top``
     - +73.9 / 0.0 / 0
     - +352.9 / 0.0 / 0
     - +5273.9 / 0.0 / 0
     - +5552.9 / 0.0 / 0
   * - ``u_bank1`` to ``tps_top``
     - +193.7 / 0.0 / 0
     - +426.8 / 0.0 / 0
     - +5393.7 / 0.0 / 0
     - +5626.8 / 0.0 / 0
   * - ``u_bank2`` to ``tps_top``
     - +315.8 / 0.0 / 0
     - +523.0 / 0.0 / 0
     - +5515.8 / 0.0 / 0
     - +5723.0 / 0.0 / 0
   * - ``u_bank3`` to ``tps_top``
     - +261.3 / 0.0 / 0
     - +478.1 / 0.0 / 0
     - +5461.3 / 0.0 / 0
     - +5678.1 / 0.0 / 0
   * - ``u_seq`` to ``tps_top``
     - +241.1 / 0.0 / 0
     - +487.4 / 0.0 / 0
     - +5466.7 / 0.0 / 0
     - +5687.4 / 0.0 / 0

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
     - +5.3 / 0.0 / 0
     - -2.8 / -50.4 / 46
     - +5.3 / 0.0 / 0
     - -2.8 / -50.4 / 46
   * - endpoints in the top's own logic
     - +5.3 / 0.0 / 0
     - -2.8 / -50.4 / 46
     - +5.3 / 0.0 / 0
     - -2.8 / -50.4 / 46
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
     - +94.3 / 0.0 / 0
     - +9.7 / 0.0 / 0
     - +94.3 / 0.0 / 0
     - +9.7 / 0.0 / 0
   * - ``tps_top`` to ``u_bank1``
     - +122.5 / 0.0 / 0
     - +36.2 / 0.0 / 0
     - +122.5 / 0.0 / 0
     - +36.2 / 0.0 / 0
   * - ``tps_top`` to ``u_bank2``
     - +151.4 / 0.0 / 0
     - +54.0 / 0.0 / 0
     - +151.4 / 0.0 / 0
     - +54.0 / 0.0 / 0
   * - ``tps_top`` to ``u_bank3``
     - +117.0 / 0.0 / 0
     - +14.3 / 0.0 / 0
     - +117.0 / 0.0 / 0
     - +14.3 / 0.0 / 0
   * - ``tps_top`` to ``u_seq``
     - +106.8 / 0.0 / 0
     - +38.2 / 0.0 / 0
     - +106.8 / 0.0 / 0
     - +38.2 / 0.0 / 0
   * - ``u_bank0`` to ``tps_top``
     - +141.6 / 0.0 / 0
     - +88.2 / 0.0 / 0
     - +141.6 / 0.0 / 0
     - +88.2 / 0.0 / 0
   * - ``u_bank1`` to ``tps_top``
     - +5.3 / 0.0 / 0
     - -0.4 / -0.6 / 2
     - +5.3 / 0.0 / 0
     - -0.4 / -0.6 / 2
   * - ``u_bank2`` to ``tps_top``
     - +16.8 / 0.0 / 0
     - +1.2 / 0.0 / 0
     - +16.8 / 0.0 / 0
     - +1.2 / 0.0 / 0
   * - ``u_bank3`` to ``tps_top``
     - +57.5 / 0.0 / 0
     - +34.6 / 0.0 / 0
     - +57.5 / 0.0 / 0
     - +34.6 / 0.0 / 0
   * - ``u_seq`` to ``tps_top``
     - +36.1 / 0.0 / 0
     - +9.4 / 0.0 / 0
     - +36.1 / 0.0 / 0
     - +9.4 / 0.0 / 0

- Setup is met at every endpoint in both modes and at both corners. The least is +5.2 ps in the top's own logic at SS in func, the figure of its own sign-off run.
- Hold misses at FF by -2.8 ps on 46 endpoints of the top's own logic, in func and in shift (TNS -50.4 ps). ``paths_hold.txt`` lists the ten worst ``clk`` paths at FF, and all ten end at result outputs (``res_data``, -1.6 to -2.8 ps): the result registers are clocked at 265.7 ps and the output's reference register in bank 1 at 307.6 ps, and the path to the port takes 49.1 ps. The other failing endpoints were not traced. The top's own sign-off, with the partitions as timing views, reads hold at FF of +0.2 ps.
- Across ``u_bank1`` to ``tps_top`` hold misses by -0.4 ps (bank 1's return data into the accumulator's receive buffer, launched at 295.5 ps and captured at 348.6 ps).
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
   * - top, one detailed route
     - the top of record was routed in full three times (2 h 19 min on 14 threads, 2 h 54 min on 10, 2 h 29 min on 14)
     - the slew ECO's and the touch-up ECO's incremental routes stopped on DRT-1231 at pins they had not touched, so each routed every net again. The touch-up repairs now run on the global route, before the one detailed route (``flow/touch_eco.tcl``, ``STAGE=estimate``). Its second trial missed hold by 21.9 ps at FF on one input path whose wire the estimate read 40 ps slower than the extraction, and the capacitance limit at one pin; hold is now repaired with data wires derated to 0.4 early and 30% of the capacitance limit kept free (``runs/estimate_correlation.rst``). The third trial routed once in 2 h 32 min on 14 threads and passed slack (setup +8.9 ps, hold +1.2 ps at FF), clocks, electrical and routing in a partial sign-off (``runs/closure_layouts.rst``)
   * - top IR drop (``tps_top:ir``)
     - 2.01% on VDD and 1.64% on VSS against 1.5% at the one node where the sign-off draws each partition's current; the only item open in the top's sign-off
     - a ``tool:`` row. The flat figure stands in: 0.909% and 0.950% for the top's part, 1.715% and 1.789% in all
   * - flat timing (``flat_timing``)
     - hold at FF -2.8 ps on 46 endpoints in func and in shift (TNS -50.4 ps), -0.4 ps across ``u_bank1`` to ``tps_top``
     - the worst ten are the result outputs ``res_data``, whose registers are clocked 41.9 ps before the output's reference register in bank 1, with 49.1 ps from clock to port. The top's own sign-off passes hold (+0.2 ps). The touch-up before routing aims the port registers at 30 ps of the mean instead of 40. On the third one-route trial only bank 1's return data into the accumulator misses, by up to 2.3 ps at FF, where the top's own timing with the bank's view reads +16.4 ps at SS: the view's arc reaches the top 16.5 ps (5%) later than the flat timing of that copy (``runs/flat_timing.rst``). The touch-up stage now repairs hold with the partitions' arcs derated to 0.90 early; no route of that change has run
   * - shift SDC view of the top
     - AHB inputs into ``D`` pins of gated descriptor registers read -30.8 ps of hold at SS in plain ``sta``
     - in shift every scan register captures its ``SI``, so these checks carry no data, but the SDC does not say so; the sign-off's shift hold item passes (+20.6 ps at SS)
   * - hold buffers at the top
     - 4,156 in the second one-route trial (3,970 on the top of record), of which 348 at global route and 1,655 before detailed routing
     - with the clock nets above the leaves on M4 to M7, global route adds 348 instead of 1,442; the leaf nets stay on M2 and M3 whatever the clock layer range, and most buffers before detailed routing serve leaves that the skew delay stages make later (``runs/hold_buffers.rst``)
   * - sequencer mutant 25
     - survives the sign-off draw
     - proved by ``make front-equiv`` to change no output, but the sign-off command still counts it
   * - process
     - the layouts were built from scripts with the commands of ``flow/physical.mk``
     - ``make signoff`` from an empty folder built and signed off both partitions (SIGNOFF PASS, byte for byte the layouts of record) and the top to the start of its detailed route in 3 h 38 min, then was stopped (``runs/clean_build.rst``). The whole run is about 8 hours on 15 cores by the stage times, longer than the six hours in which a session lands, so it resumes from its stamps; the estimate is not a measured run
