Integration notes
=================

Shikoku-TPS is placed once per shader cluster, 48 times on the chip, as a hard macro of 461.7 x 245.7 um with its own power grid on M8 and M9.
It holds one sequencer partition (``u_seq``) and four copies of one bank partition (``u_bank0`` to ``u_bank3``), each hardened once, with a single set of constraints for all four bank copies.
These notes give what the shader cluster, the L2 and the chip's clock, reset, scan and supply networks must provide, and what we measured at those boundaries.

The design is not signed off. Every figure below names the run that made it.
Sign-off figures come from the ``signoff run --record`` runs that the README names: the top on the layout of the flow of commit ``ca1c2ad`` (``runs/top_signoff.rst``), the bank on its layout after the slew ECO of commit ``ca1c2ad`` (``runs/slew_eco.rst``) and the sequencer on its layout after the setup ECO of commit ``726af0e`` (``runs/setup_eco.rst``).
Flat timing figures come from ``make flat-timing`` on the final data of those layouts (commit ``af1c6f0``, ``runs/flat_timing.rst``).
Figures marked *flat run* come from the functional sessions (SS and FF) of ``make flat-timing`` run again for these notes on the same data, with the port budget table that the script now writes. They match the figures of ``af1c6f0`` and add the budget table. Its shift sessions were not run.
All of these come from the layouts that the README names and will be refreshed after the next layout.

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
The insertion delay below is the mean clock arrival at the top's own registers, from the top's sign-off run.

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
     - 453.8 ps
     - 359.5 ps
     - 309.0 ps
   * - ``hclk``
     - 2.000 ns
     - 10.0 ns
     - 230.7 ps
     - 176.8 ps
     - 148.8 ps

The top's tree feeds each partition's clock pin from a branch of its own, delayed so that every partition's mean register arrival lies near the top's (``runs/top_clock_tree.rst``).
In the flat run, the mean register arrival of each instance is:

.. list-table::
   :header-rows: 1

   * - instance
     - ``clk`` at SS
     - at FF
   * - top's own registers
     - 453.8 ps
     - 309.0 ps
   * - ``u_bank0``
     - 474.2 ps
     - 345.5 ps
   * - ``u_bank1``
     - 449.5 ps
     - 322.6 ps
   * - ``u_bank2``
     - 452.8 ps
     - 325.8 ps
   * - ``u_bank3``
     - 476.8 ps
     - 348.1 ps
   * - ``u_seq``
     - 433.2 ps
     - 296.1 ps

Over all levels, register clock pins see ``clk`` between 423.6 and 525.2 ps at SS (101.6 ps of skew) and between 285.6 and 363.0 ps at FF (77.4 ps) in the flat run.
The SRAM clock pins arrive 18.5 ps after their bank's registers at SS and 14.1 ps at FF, by design.
Clock-pin slew at TT is 54.5 ps in the bank and 17.9 ps in the sequencer, against 60 ps. The top reads 103.3 ps on 6 of its 8,590 clock pins, which is open (see below).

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
     - +494.1 / +118.7
     - +506.0 / +115.8
     - +344.5 / +211.9
     - +309.2 / +232.0
   * - ``fill_data``
     - in
     - 256
     - +374.7 / +57.5
     - +297.2 / +108.5
     - +36.6 / +218.0
     - +21.0 / +217.2
   * - ``fill_slot``
     - in
     - 5
     - +340.9 / +104.0
     - +358.1 / +103.2
     - +317.9 / +173.5
     - +280.0 / +164.4
   * - ``fill_valid``
     - in
     - 1
     - +573.0 / +73.7
     - +630.1 / +61.4
     - +419.9 / +161.6
     - +440.5 / +182.3
   * - ``inv``
     - in
     - 1
     - +540.0 / +102.8
     - +526.7 / +114.8
     - +293.8 / +260.3
     - +286.8 / +260.9
   * - ``miss_credit``
     - in
     - 1
     - +354.6 / +243.4
     - +234.4 / +282.0
     - +622.8 / +84.4
     - +621.1 / +71.0
   * - ``miss_data``
     - out
     - 44
     - +269.8 / +182.0
     - +423.6 / +127.5
     - +698.2 / +24.3
     - +677.7 / +38.8
   * - ``miss_valid``
     - out
     - 1
     - +124.1 / +292.5
     - +237.7 / +204.3
     - +506.4 / +39.2
     - +396.1 / +86.7
   * - ``req_credit``
     - out
     - 1
     - +540.7 / +135.6
     - +686.1 / +52.6
     - +618.5 / +91.8
     - +365.8 / +230.8
   * - ``req_data``
     - in
     - 89
     - +490.8 / +69.6
     - +369.8 / +81.8
     - +370.5 / +56.7
     - +301.8 / +44.1
   * - ``req_valid``
     - in
     - 1
     - +505.7 / +97.1
     - +586.3 / +84.0
     - +456.1 / +126.3
     - +590.0 / +77.9
   * - ``ret_credit``
     - in
     - 1
     - +492.4 / +148.3
     - +645.3 / +62.4
     - +494.7 / +129.3
     - +493.9 / +116.5
   * - ``ret_data``
     - out
     - 134
     - +305.1 / +108.9
     - +468.4 / -15.1
     - +537.2 / +14.7
     - +548.3 / +46.4
   * - ``ret_valid``
     - out
     - 1
     - +115.7 / +268.6
     - +309.2 / +171.1
     - +377.7 / +129.8
     - +351.9 / +125.8
   * - ``rst_n``
     - in
     - 1
     - +517.5 / +107.5
     - +547.7 / +83.1
     - +254.8 / +249.8
     - +229.8 / +261.1
   * - ``scan_in``
     - in
     - 4
     - +342.2 / +75.7
     - +225.2 / +94.4
     - +159.7 / +177.4
     - +93.4 / +171.7
   * - ``scan_out``
     - out
     - 4
     - +113.9 / +291.4
     - +214.6 / +218.4
     - +322.6 / +147.4
     - +285.9 / +170.4

Outside share left by the top for each bank copy, setup at SS / hold at FF (ps, flat run):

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
     - +363.3 / +64.0
     - +359.9 / +68.2
     - +207.8 / +154.1
     - +193.3 / +165.6
   * - ``fill_data``
     - in
     - 256
     - +217.3 / -1.4
     - +173.5 / +57.4
     - -110.8 / +154.6
     - -131.2 / +143.6
   * - ``fill_slot``
     - in
     - 5
     - +239.3 / +63.6
     - +249.9 / +66.3
     - +171.8 / +134.4
     - +157.2 / +121.9
   * - ``fill_valid``
     - in
     - 1
     - +348.3 / +48.7
     - +428.6 / +27.5
     - +213.4 / +128.7
     - +238.8 / +136.9
   * - ``inv``
     - in
     - 1
     - +370.7 / +49.4
     - +356.9 / +62.6
     - +152.6 / +171.8
     - +156.8 / +166.6
   * - ``miss_credit``
     - in
     - 1
     - +200.6 / +160.0
     - +71.4 / +213.2
     - +410.5 / +52.2
     - +405.8 / +39.9
   * - ``miss_data``
     - out
     - 44
     - +172.7 / +125.3
     - +244.3 / +75.4
     - +526.9 / -4.4
     - +521.1 / +12.1
   * - ``miss_valid``
     - out
     - 1
     - -59.6 / +257.6
     - +157.9 / +119.0
     - +341.3 / -5.3
     - +258.4 / +31.1
   * - ``req_credit``
     - out
     - 1
     - +492.7 / +43.0
     - +572.8 / -16.4
     - +496.9 / +26.5
     - +309.0 / +139.1
   * - ``req_data``
     - in
     - 89
     - +334.8 / +16.2
     - +271.7 / +49.2
     - +249.2 / +21.8
     - +179.7 / +6.1
   * - ``req_valid``
     - in
     - 1
     - +323.0 / +54.1
     - +413.0 / +38.7
     - +311.3 / +70.2
     - +408.1 / +36.8
   * - ``ret_credit``
     - in
     - 1
     - +294.9 / +104.9
     - +442.4 / +28.3
     - +300.1 / +92.2
     - +324.0 / +70.2
   * - ``ret_data``
     - out
     - 134
     - +170.5 / +79.4
     - +429.8 / -62.6
     - +444.5 / -28.2
     - +400.8 / +14.9
   * - ``ret_valid``
     - out
     - 1
     - +36.9 / +186.3
     - +216.5 / +91.6
     - +275.7 / +60.0
     - +246.8 / +58.2
   * - ``rst_n``
     - in
     - 1
     - +392.7 / +51.4
     - +411.5 / +38.5
     - +97.6 / +202.8
     - +92.3 / +206.3
   * - ``scan_in``
     - in
     - 4
     - +160.2 / +47.8
     - +77.8 / +60.0
     - +51.0 / +134.9
     - -44.4 / +133.7
   * - ``scan_out``
     - out
     - 4
     - -20.9 / +226.5
     - +63.5 / +180.4
     - +192.8 / +124.7
     - +160.7 / +150.3

The sequencer in func, setup at SS / hold at FF (ps, flat run):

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
     - +461.3 / +96.9
     - +280.0 / +64.9
   * - ``grp_last``
     - out
     - 1
     - +545.6 / +34.4
     - +424.0 / -34.0
   * - ``grp_nlog``
     - out
     - 3
     - +470.8 / +36.2
     - +398.9 / -35.2
   * - ``grp_req``
     - out
     - 356
     - +368.8 / +4.5
     - +357.6 / -82.8
   * - ``grp_req_valid``
     - out
     - 4
     - +354.7 / +50.8
     - +195.1 / +5.0
   * - ``grp_valid``
     - out
     - 1
     - +182.9 / +69.1
     - +5.6 / +29.3
   * - ``in_credit``
     - out
     - 1
     - +526.0 / +54.6
     - +378.7 / -1.1
   * - ``in_data``
     - in
     - 324
     - +369.6 / +58.9
     - +230.0 / +31.7
   * - ``in_valid``
     - in
     - 1
     - +385.9 / +89.4
     - +367.9 / +72.5
   * - ``order_credit``
     - in
     - 1
     - +633.7 / +87.0
     - +405.7 / +63.7
   * - ``rst_n``
     - in
     - 1
     - +389.5 / +191.8
     - +193.3 / +160.5
   * - ``scan_in``
     - in
     - 4
     - +357.4 / +104.4
     - +209.4 / +66.9
   * - ``scan_out``
     - out
     - 4
     - +263.3 / +184.7
     - +103.0 / +148.8

The scan ports in shift are not in the tables, since the shift sessions were not run for these notes. The script gives them when it runs both modes, as ``make flat-timing`` does by default.

What the tables show:

- At SS the top took more than its 600 ps on five groups: ``fill_data`` into ``u_bank2`` (710.8 ps) and ``u_bank3`` (731.2 ps), which run from the fill pins at the west end of the south edge to the two east banks, ``scan_in`` into ``u_bank3`` (644.4 ps), and ``miss_valid`` (659.6 ps) and ``scan_out`` (620.9 ps) out of ``u_bank0``. These paths meet in the flat run only because the bank's side of each is shorter than its 400 ps.
- At FF the top captures several outputs later than the partition's reference edge: ``ret_data`` of ``u_bank1`` by 62.6 ps, which is the flat hold miss of -15.1 ps, ``ret_data`` of ``u_bank2`` (28.2 ps), ``req_credit`` of ``u_bank1`` (16.4 ps), ``miss_data`` and ``miss_valid`` of ``u_bank2`` (4.4 and 5.3 ps), and the sequencer's ``grp_req`` (82.8 ps), ``grp_nlog`` (35.2 ps), ``grp_last`` (34.0 ps) and ``in_credit`` (1.1 ps). ``fill_data`` reaches ``u_bank0`` 1.4 ps before its reference edge. All but ``u_bank1``'s ``ret_data`` still meet, on the partitions' own hold margin.
- Taken bit by bit from the same run (``ports.tsv``), the partitions' side keeps within its 40% on every input of every copy at SS (least 0.0 ps, ``fill_data[98]`` of ``u_bank3``) and on every port at FF (least +16.9 ps, ``in_valid`` of the sequencer, and +17.7 ps in the banks).
- On outputs at SS, where the top's wire from the pin counts on the partition's side, two bits exceed the 40%: ``ret_data[22]`` of ``u_bank1`` by 17.5 ps and the sequencer's ``grp_req[305]`` by 122.6 ps. Their own sign-off runs gave these outputs 5 fF. Reading outputs at their driver would move the top's wire to the outside share and needs another run.

So the bank's single set of constraints holds inside each of its four copies on every input and, at FF, on every port. Where a copy's flat slack is thin, the top has taken more than its share: long fill wires to the east banks for setup, and receive registers clocked late for hold.

The whole table stands in ``budgets.tsv`` in the flat run's folder (``build/figures/flat/`` by default), with the worst bit of each group, the reference registers and the mean arrivals, and each mode and corner has its own table in its folder.

Flat timing
-----------

``make flat-timing`` times the whole design flat: the final netlists of the top, the bank and the sequencer, each bank copy's and the sequencer's SPEF read into its instance, the top's SDC, propagated clocks and 5% derates (10% on the SRAMs). One ``sta`` session runs for each mode and corner.
The tables give WNS / TNS / failing endpoints (ps) for all endpoints, for the endpoints in each instance, and for the paths that cross each boundary.
They come from ``make flat-timing`` on the final data of commit ``af1c6f0`` (four sessions on 8 threads, ``runs/flat_timing.rst``). The flat run for these notes gave the same func figures.

Setup:

.. list-table::
   :header-rows: 1

   * - paths
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - all endpoints
     - +5.4 / 0.0 / 0
     - +148.6 / 0.0 / 0
     - +593.3 / 0.0 / 0
     - +806.7 / 0.0 / 0
   * - endpoints in the top's own logic
     - +5.4 / 0.0 / 0
     - +148.6 / 0.0 / 0
     - +593.3 / 0.0 / 0
     - +806.7 / 0.0 / 0
   * - endpoints in ``u_bank0``
     - +14.2 / 0.0 / 0
     - +426.2 / 0.0 / 0
     - +5542.2 / 0.0 / 0
     - +5733.2 / 0.0 / 0
   * - endpoints in ``u_bank1``
     - +14.2 / 0.0 / 0
     - +416.3 / 0.0 / 0
     - +5425.2 / 0.0 / 0
     - +5616.3 / 0.0 / 0
   * - endpoints in ``u_bank2``
     - +14.2 / 0.0 / 0
     - +399.0 / 0.0 / 0
     - +5359.7 / 0.0 / 0
     - +5599.0 / 0.0 / 0
   * - endpoints in ``u_bank3``
     - +14.2 / 0.0 / 0
     - +354.3 / 0.0 / 0
     - +5293.4 / 0.0 / 0
     - +5554.3 / 0.0 / 0
   * - endpoints in ``u_seq``
     - +7.1 / 0.0 / 0
     - +394.3 / 0.0 / 0
     - +5557.4 / 0.0 / 0
     - +5710.4 / 0.0 / 0
   * - ``tps_top`` to ``u_bank0``
     - +340.9 / 0.0 / 0
     - +533.2 / 0.0 / 0
     - +5542.2 / 0.0 / 0
     - +5733.2 / 0.0 / 0
   * - ``tps_top`` to ``u_bank1``
     - +225.2 / 0.0 / 0
     - +416.3 / 0.0 / 0
     - +5425.2 / 0.0 / 0
     - +5616.3 / 0.0 / 0
   * - ``tps_top`` to ``u_bank2``
     - +36.6 / 0.0 / 0
     - +399.0 / 0.0 / 0
     - +5359.7 / 0.0 / 0
     - +5599.0 / 0.0 / 0
   * - ``tps_top`` to ``u_bank3``
     - +21.0 / 0.0 / 0
     - +354.3 / 0.0 / 0
     - +5293.4 / 0.0 / 0
     - +5554.3 / 0.0 / 0
   * - ``tps_top`` to ``u_seq``
     - +357.4 / 0.0 / 0
     - +510.4 / 0.0 / 0
     - +5557.4 / 0.0 / 0
     - +5710.4 / 0.0 / 0
   * - ``u_bank0`` to ``tps_top``
     - +113.9 / 0.0 / 0
     - +386.5 / 0.0 / 0
     - +5313.9 / 0.0 / 0
     - +5586.5 / 0.0 / 0
   * - ``u_bank1`` to ``tps_top``
     - +214.6 / 0.0 / 0
     - +448.6 / 0.0 / 0
     - +5414.6 / 0.0 / 0
     - +5648.6 / 0.0 / 0
   * - ``u_bank2`` to ``tps_top``
     - +322.6 / 0.0 / 0
     - +526.4 / 0.0 / 0
     - +5522.6 / 0.0 / 0
     - +5726.4 / 0.0 / 0
   * - ``u_bank3`` to ``tps_top``
     - +285.9 / 0.0 / 0
     - +493.9 / 0.0 / 0
     - +5485.9 / 0.0 / 0
     - +5693.9 / 0.0 / 0
   * - ``u_seq`` to ``tps_top``
     - +182.9 / 0.0 / 0
     - +491.7 / 0.0 / 0
     - +5463.3 / 0.0 / 0
     - +5691.7 / 0.0 / 0

Hold:

.. list-table::
   :header-rows: 1

   * - paths
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - all endpoints
     - +0.8 / 0.0 / 0
     - -15.1 / -218.8 / 37
     - +0.8 / 0.0 / 0
     - -15.1 / -218.8 / 37
   * - endpoints in the top's own logic
     - +0.8 / 0.0 / 0
     - -15.1 / -218.8 / 37
     - +0.8 / 0.0 / 0
     - -15.1 / -218.8 / 37
   * - endpoints in ``u_bank0``
     - +34.5 / 0.0 / 0
     - +11.1 / 0.0 / 0
     - +34.5 / 0.0 / 0
     - +11.1 / 0.0 / 0
   * - endpoints in ``u_bank1``
     - +34.6 / 0.0 / 0
     - +11.2 / 0.0 / 0
     - +34.6 / 0.0 / 0
     - +11.2 / 0.0 / 0
   * - endpoints in ``u_bank2``
     - +34.6 / 0.0 / 0
     - +11.2 / 0.0 / 0
     - +34.6 / 0.0 / 0
     - +11.2 / 0.0 / 0
   * - endpoints in ``u_bank3``
     - +34.5 / 0.0 / 0
     - +11.2 / 0.0 / 0
     - +34.5 / 0.0 / 0
     - +11.2 / 0.0 / 0
   * - endpoints in ``u_seq``
     - +38.8 / 0.0 / 0
     - +12.7 / 0.0 / 0
     - +38.8 / 0.0 / 0
     - +12.7 / 0.0 / 0
   * - ``tps_top`` to ``u_bank0``
     - +164.1 / 0.0 / 0
     - +57.5 / 0.0 / 0
     - +164.1 / 0.0 / 0
     - +57.5 / 0.0 / 0
   * - ``tps_top`` to ``u_bank1``
     - +183.9 / 0.0 / 0
     - +61.4 / 0.0 / 0
     - +183.9 / 0.0 / 0
     - +61.4 / 0.0 / 0
   * - ``tps_top`` to ``u_bank2``
     - +197.4 / 0.0 / 0
     - +56.7 / 0.0 / 0
     - +197.4 / 0.0 / 0
     - +56.7 / 0.0 / 0
   * - ``tps_top`` to ``u_bank3``
     - +195.7 / 0.0 / 0
     - +44.1 / 0.0 / 0
     - +195.7 / 0.0 / 0
     - +44.1 / 0.0 / 0
   * - ``tps_top`` to ``u_seq``
     - +128.9 / 0.0 / 0
     - +57.9 / 0.0 / 0
     - +128.9 / 0.0 / 0
     - +57.9 / 0.0 / 0
   * - ``u_bank0`` to ``tps_top``
     - +167.4 / 0.0 / 0
     - +108.9 / 0.0 / 0
     - +167.4 / 0.0 / 0
     - +108.9 / 0.0 / 0
   * - ``u_bank1`` to ``tps_top``
     - +0.8 / 0.0 / 0
     - -15.1 / -213.8 / 36
     - +0.8 / 0.0 / 0
     - -15.1 / -213.8 / 36
   * - ``u_bank2`` to ``tps_top``
     - +33.3 / 0.0 / 0
     - +14.7 / 0.0 / 0
     - +33.3 / 0.0 / 0
     - +14.7 / 0.0 / 0
   * - ``u_bank3`` to ``tps_top``
     - +58.8 / 0.0 / 0
     - +38.8 / 0.0 / 0
     - +58.8 / 0.0 / 0
     - +38.8 / 0.0 / 0
   * - ``u_seq`` to ``tps_top``
     - +60.2 / 0.0 / 0
     - +4.5 / 0.0 / 0
     - +60.2 / 0.0 / 0
     - +4.5 / 0.0 / 0

- Every hold miss is bank 1's return data into the accumulator's receive buffer, in func and in shift. The top's receiving registers are clocked about 80 ps after bank 1's output registers (``runs/flat_timing.rst``). Sign-off, which times the partitions by their views, reads the same paths at -5.5 ps.
- The 1,145 drivers without parasitics are the clock-tree load cells, which drive no wire, and the unread input ``ahb_htrans[0]``. The script counts them as misses.
- Hold at the endpoints in the partitions reads +11.1 ps in the banks and +12.7 ps in the sequencer at FF, against +10.8 and +7.4 ps in their own sign-off runs.
- The crossing rows hold 36 of the 37 failing hold endpoints (-213.8 of -218.8 ps), although every miss lies on bank 1's return data. The search takes one path per endpoint, and we have not traced which endpoint it left out.

Pins
----

All four wide interfaces are on the south edge, west to east: fill, quad, result and L2 request, each with its handshake ahead of its payload and its payload least significant bit first (856 pins).
AHB-Lite, ``hclk`` and ``ahb_hresetn`` are on the west edge (88 pins). The scan inputs, ``clk``, ``rst_n``, ``scan_en`` and the scan outputs are on the north edge, in that order from the west (49 pins).
The pin order files in ``flow/pins/`` are generated from :doc:`interface` by ``scripts/pin_order.py``.

Inside, every partition has its pins on its own south edge, on M3 and M5. The bank's 548 pins are identical in all four copies, with the fill and return pins under the data macro that holds their rows.
The sequencer's pins stand 70 nm apart, which is where the top's router left its markers (see the open items).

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
     - 184.5 mW in all, 12.8 mW in the top's own cells
     - 0.90% (own cells 0.49%)
     - 0.94% (own cells 0.38%)
     - 1.5%
     - ``make ir-levels`` on the placed top
   * - all levels, flat
     -
     - 1.72%
     - 1.78%
     - 3%
     - ``make ir-levels`` on the placed top

Power is from each level's sign-off run on the bench's workload test at TT, with ``clk`` at 1.0 ns and ``hclk`` at 2.0 ns.
The sign-off's own top analysis draws each partition's whole current at one node, which gives 13.86% and 17.19% whatever the grid, so the top and the sum are measured flat on the assembled layout, with every partition cell drawing its own current (``runs/ir_levels.rst``). The flat figures above are for the top placed with its final grid, on the sequencer's signed-off layout and the bank's layout before its last slew ECO, which has the same grid. On the routed top before its slew ECO the figures are the same (1.72% and 1.78% in all, 0.90% and 0.94% at the pins, ``runs/ir_levels.rst``).
The worst place on both rails is each bank's FIFO macro (10 mA on 6.1 um).

SRAMs
-----

Each bank holds two ``fakeram7_64x28`` (tags), one ``fakeregfile_32x46`` (tag-ahead FIFO) and two ``fakeram_256x128`` (line data).
The kit gives these macros a typical Liberty view only, which is read at every corner with twice the usual derate (10% early and late).
Every figure through a macro is therefore an estimate:

- timing into and out of the macros at SS and FF. In the bank's sign-off run the worst setup at a macro input is +42.3 ps at SS (``u_fifo.u_fifo_ram.u_ram/ren_in``) and the worst hold +11.6 ps at FF (``u_even_ram.u_ram/wd_in[125]``),
- the SRAM clock arrival, 18.5 ps after the bank's registers at SS in the flat run,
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
   * - top routing, DRC and LVS (``tps_top:routing``, ``drc``, ``lvs``)
     - 5 router markers, 3 of them shorts (LVS: VDD to ``seq_in_data[28]``, VSS to ``net5781``, ``net6929`` to ``seq_in_data[10]``)
     - the sequencer's south pin row under two M7 strap pairs of the top (x 218.9 to 220.1 um and 241.0 to 241.7 um). A top grid that keeps its M7 straps off the partitions' pin rows needs a new top route (``runs/top_route.rst``)
   * - top hold (``tps_top:slack``)
     - -5.5 ps at FF on 10 of 18,082 endpoints, ``u_bank1/ret_data[129]`` into the accumulator's receive buffer
     - the top's hold repair ran on estimated wiring, and was not run again on the routed wiring or on the bank's views after its slew ECO
   * - top data slew (``tps_top:electrical``)
     - 64 pins over 320 ps at SS, worst ``bank_fill_data[161]_reg/SI`` at 409 ps
     - the slew ECO (``flow/slew_eco.tcl``) is not enabled at the top yet
   * - top clock-pin slew (``tps_top:clocks``)
     - 103.3 ps at TT on 6 of 8,590 pins against 60 ps
     - leaf ``clknet_leaf_20_clk_regs`` (BUFx8) spans 114 um, with ``miss_credit[2]_reg`` 80 um east of its other 8 sinks
   * - top IR drop (``tps_top:ir``)
     - 13.96% on VDD and 17.24% on VSS against 1.5%, own cells 1.56% and 2.77%
     - each partition's current drawn at one node, and the south strip's VSS
   * - bank IR drop (``tps_bank:ir``)
     - 1.67% on VDD and 1.79% on VSS against 1.5%
     - the bank is fed only at its M5 pins, and the straps over the macros carry the SRAM power to them
   * - levels (``tps_top:levels``)
     - the bank's run says OPEN
     - the bank's IR drop
   * - flat timing (``flat_timing``)
     - hold at FF -15.1 ps on 37 endpoints in func and in shift (TNS -218.8 ps), and 1,145 drivers without parasitics
     - bank 1's return data into the accumulator's receive buffer (bank registers clocked about 80 ps before the receiving registers). The unannotated drivers are the clock-tree load cells and the unread ``ahb_htrans[0]``
   * - IR drop of the levels (``ir_drop_levels``)
     - 15.62% on VDD and 19.03% on VSS against 3%
     - the top's figure at the partition nodes plus the bank's own
   * - placed cells (``placed_cells``)
     - 260,416 (bank 45,778 x 4, sequencer 32,890, top 44,414) against about 120,000
     - about 2.2 times the plan
   * - sequencer mutant 25
     - survives the sign-off draw
     - proved by ``make front-equiv`` to change no output, but the sign-off command still counts it
   * - top views
     - the top's clock tree and routing used the bank's views from before its slew ECO
     - the bank's abstract is unchanged, and the top's sign-off reads the bank's new layout. The top's stages after detailed routing ran from a script with the commands of ``flow/physical.mk``, not from ``make``
