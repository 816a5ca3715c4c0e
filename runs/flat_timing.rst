Flat timing and target figures
==============================

``make flat-timing target-figures`` ran after the whole sign-off runs of all three levels: one ``sta`` session per mode and corner, with the final netlists of the top, the bank and the sequencer, each bank copy's and the sequencer's SPEF by ``read_spef -path``, and the top's SDC. The four sessions took 30 minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS
     - hold WNS
     - hold endpoints failing
   * - func, SS
     - +5.4 ps
     - +0.8 ps
     - 0
   * - func, FF
     - +148.6 ps
     - -15.1 ps
     - 37
   * - shift, SS
     - +593.3 ps
     - +0.8 ps
     - 0
   * - shift, FF
     - +806.7 ps
     - -15.1 ps
     - 37

.. code-block:: text

   MISS  hold func/FF WNS: -15.1 ps (at least 0)
   MISS  hold func/FF across u_bank1 to tps_top: -15.1 ps (at least 0)
   MISS  unannotated drivers func/SS: 1145 drivers (at most 0)
   Hold buffers (instances named hold[0-9]*): tps_bank 4888, tps_seq 2230, tps_top 8715

Inside the partitions, hold at FF is +11.1 ps (banks) and +12.7 ps (sequencer), so the bank's 8 ps ECO margin held in flat timing.
Every hold miss lies on the return data of bank 1 into the accumulator's receive buffer: the bank's output registers are clocked at 301 ps, the receiving top registers at 381 ps, and a flop, an inverter and an output buffer give 73 ps.
Sign-off, which times the partitions by their views, reads the same paths at -5.5 ps.
The 1,145 unannotated drivers are the clock-tree load cells (``clkload*``), which drive no wire, and the unread input ``ahb_htrans[0]``; the check counts them as misses.

Target figures (``build/figures/target_figures.txt``):

.. code-block:: text

   PASS  utilization_tps_bank: 60.89 % (limit 72 %)
   PASS  utilization_tps_seq: 64.51 % (limit 72 %)
   PASS  slvt_share_tps_bank: 14.12 % (limit 35 %); 6462 of 45778 standard cells
   PASS  slvt_share_tps_seq: 12.01 % (limit 35 %); 3951 of 32890 standard cells
   PASS  slvt_share_tps_top: 12.83 % (limit 35 %); 5698 of 44414 standard cells
   MISS  ir_drop_levels_VDD: 15.624 % (limit 3 %); tps_top 13.959% plus tps_bank 1.665%
   MISS  ir_drop_levels_VSS: 19.032 % (limit 3 %); tps_top 17.240% plus tps_bank 1.792%
   INFO  clock_skew_clk_SS: 101.6 ps; register clock pins over all levels in func: 30655 pins, arrival 423.6 to 525.2 ps
   INFO  clock_insertion_clk_SS: 456.7 ps; mean register arrival over all levels, latest 525.2 ps
   PASS  clock_balance_clk_u_bank0_SS: 20.4 ps (limit 50 ps); mean register arrival in u_bank0 less that in tps_top
   PASS  clock_balance_clk_u_seq_SS: -20.6 ps (limit 50 ps); mean register arrival in u_seq less that in tps_top
   INFO  clock_slew_clk_func_SS: 195 ps; worst of 41486 clock-tree pins at clkbranch_u_bank37291/A; the SDC sets no clock-path max_transition for clk, so the slew is not judged

The IR figure of the levels adds the top's sign-off drop, which is taken at the one node where each partition's current is drawn (``runs/top_signoff.rst``), to the bank's own. The clock slew is not judged by the script, since the SDC sets no clock-path limit; sign-off judges the clock pins at TT (the top's 103.3 ps).

Unannotated drivers by class
----------------------------

``scripts/flat_timing.tcl`` now reads the names of the drivers that ``report_parasitic_annotation`` finds without parasitics and writes each with its class to ``MODE_CORNER/unannotated.txt``. A driver whose net has no load has no wire to annotate, and is listed as a clock load cell (its name holds ``clkload``) or as driving no load; these count as ``unloaded`` and are shown, not judged. Every other unannotated driver stays a miss. The script now also exits with 1 on any miss and 2 on an error.

Run on the sign-off folders of the signed-off bank and sequencer and the first-pass top (``make flat-timing FIGURES_DIR=build/figures_class``, slack not meaningful on that mix), every session read 0 unannotated drivers and 1,145 unloaded ones: 1,144 clock load cells and ``ahb_htrans[0]``.

As a bad input, the top's SS SPEF was copied without the ``*D_NET`` of net ``_00000_`` (``build/ftbad``), and the func SS session read:

.. code-block:: text

   MISS  unannotated drivers func/SS: 1 drivers (at most 0)
   INFO  unloaded drivers func/SS: 1145 drivers with no load and so no wire, by class in func/SS/unannotated.txt

with ``unannotated	u_accumulator.u_order.read_ptr\[0\]_reg/QN`` in its class list, and the script exited with 1.

Signed-off levels of this landing
---------------------------------

``make flat-timing CPUS=0-3,14 THREADS=5`` on the sign-off folders of the signed-off bank and sequencer and of the top signed off without its slew ECO (``runs/closure_layouts.rst``), four sessions in 28 minutes beside the top's routing:

.. code-block:: text

   mode/corner   setup WNS   setup TNS  failing   hold WNS    hold TNS  failing
   func/SS             5.8         0.0        0        0.2         0.0        0
   func/FF           151.0         0.0        0       -2.8       -30.0       34
   shift/SS          589.8         0.0        0        0.2         0.0        0
   shift/FF          810.4         0.0        0       -2.8       -30.0       34

   MISS  hold func/FF WNS: -2.8 ps (at least 0)
   MISS  hold func/FF across u_bank1 to tps_top: -1.9 ps (at least 0)
   PASS  unannotated drivers func/SS: 0 drivers (at most 0)
   INFO  unloaded drivers func/SS: 1150 drivers with no load and so no wire, by class in func/SS/unannotated.txt

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - this landing
   * - setup at SS, worst
     - +5.4 ps
     - +5.8 ps (u_seq), top +6.7 ps, banks +13.2 ps
   * - hold at FF, worst
     - -15.1 ps on 37 endpoints
     - -2.8 ps on 34 endpoints, TNS -30.0 ps
   * - hold at FF inside the banks and the sequencer
     - +11.1 and +12.7 ps
     - +3.5 and +6.8 ps
   * - hold at FF from bank 1 into the top
     - -15.1 ps
     - -1.9 ps
   * - unannotated drivers
     - 1,145 (counted)
     - 0; 1,150 unloaded, listed by class
   * - hold buffers (final databases)
     - bank 4,888, sequencer 2,230, top 8,715
     - bank 1,778, sequencer 222, top 3,595

The worst hold path runs from ``bank_fill_data[173]_reg`` through three hold buffers into the scan input of ``g_request[0].u_request.req_data[84]_reg``: the launch register's clock arrives at 271.6 ps and the capture register's at 346.0 ps at FF.
The ``bank_fill_data`` registers are also the early end of the port-register skew that sign-off fails at SS (``bank_fill_data[207]_reg`` at 410 ps against a mean of 475 ps), so both misses point at where those registers sit in the top's tree. Both are on the top's own endpoints, which the slew ECO's 8 ps hold repair on extracted wiring covers; that ECO had not landed.

``make target-figures`` on the same sessions and ``make ir-levels`` of the same layouts (``IR_LEVELS_DIR=build/ir_levels_topN``) passed every judged figure. Clock balance of each copy against the top's own registers (mean register arrival, limit 50 ps):

.. list-table::
   :header-rows: 1

   * - instance
     - SS
     - FF
   * - ``u_bank0``
     - +41.2 ps
     - +47.8 ps
   * - ``u_bank1``
     - -0.8 ps
     - +13.7 ps
   * - ``u_bank2``
     - +7.3 ps
     - +16.0 ps
   * - ``u_bank3``
     - +46.7 ps
     - +49.4 ps
   * - ``u_seq``
     - -5.7 ps
     - +2.7 ps

Clock skew over all levels is 128.1 ps at SS (410.2 to 538.2 ps) and insertion 488.6 ps. The sign-off sum of IR drops, shown without a limit, is 2.836% on VDD and 2.464% on VSS (the top's one-node figure plus the bank's).
The bank copies at the ends (``u_bank0`` and ``u_bank3``) sit within 3 ps of the balance limit at FF.

Top of the touch-up ECO and flavour round
-----------------------------------------

``make flat-timing CPUS=0-6 THREADS=7`` on the sign-off folders of the signed-off bank and sequencer and of the top's full sign-off of commit ``80dfa7d``'s flow (slew ECO, touch-up ECO, flavour round; ``runs/closure_layouts.rst``), four sessions in 30 minutes beside the top's next routing:

.. code-block:: text

   mode/corner   setup WNS   setup TNS  failing   hold WNS    hold TNS  failing
   func/SS             5.2         0.0        0        5.3         0.0        0
   func/FF           168.9         0.0        0       -2.8       -50.4       46
   shift/SS          620.2         0.0        0        5.3         0.0        0
   shift/FF          813.6         0.0        0       -2.8       -50.4       46

   MISS  hold func/FF WNS: -2.8 ps (at least 0)
   MISS  hold func/FF across u_bank1 to tps_top: -0.4 ps (at least 0)
   MISS  hold shift/FF WNS: -2.8 ps (at least 0)
   MISS  hold shift/FF across u_bank1 to tps_top: -0.4 ps (at least 0)
   PASS  unannotated drivers shift/FF: 0 drivers (at most 0)
   Hold buffers (instances named hold[0-9]*): tps_bank 1778, tps_seq 222, tps_top 3970

The flat hold misses moved: the record without ECOs had its worst on the scan path into ``g_request[0]``, and the worst 10 paths of ``clk`` at FF now all end at ``res_data`` output ports (the session writes ten paths a clock, so the other 36 failing endpoints are not named there):

.. code-block:: text

   265.7  clock network delay (propagated)   u_result_port.out_data_n[102]_reg/CLK (SDFHx1, LVT)
   294.2  u_result_port.out_data_n[102]_reg/QN
   314.8  output6495 (BUFx2) to res_data[102]
   307.6  clock network delay (propagated)   u_bank1/u_miss.slot_index[13][6]_reg/CLK (the output's reference)
   317.6  with 10 ps of uncertainty, output external delay 0
    -2.8  slack (VIOLATED)

The result registers are clocked 41.9 ps before the register that the output budget refers to, and the path from their clock to the port takes 49.1 ps. The sign-off of the top alone, with the partitions as timing views, passes hold at these outputs, and its port-register skew at FF is 31.4 ps; the flat session times the reference register inside bank 1 and clocks the top's early registers with the flat clock network, so its margin at the outputs is 3 ps thinner.
Across bank 1 into the top, ``u_bank1/ret_data[112]_reg`` (295.5 ps) into ``u_accumulator.g_recv[1].u_buffer.entry[506]_reg`` (348.6 ps) misses by 0.4 ps (-1.9 ps without the ECOs).

``make target-figures`` on these sessions with ``IR_LEVELS_DIR=build/ir_levels_topT`` passed all 20 judged figures. Clock balance of each copy against the top's own registers (mean register arrival, limit 50 ps), SS / FF: ``u_bank0`` +40.9 / +47.6 ps, ``u_bank1`` -1.0 / +13.5 ps, ``u_bank2`` +7.0 / +15.7 ps, ``u_bank3`` +46.2 / +49.0 ps, ``u_seq`` -6.4 / +2.2 ps. Clock skew over all levels is 121.9 ps at SS (416.3 to 538.2 ps) and the insertion 488.8 ps; at FF 93.0 ps and 328.5 ps.

One-route trial of the top
--------------------------

``make flat-timing CPUS=0-13 THREADS=14 FIGURES_DIR=build/figures_topS SIGNOFF_DIR_tps_top=build/signoff_topS_partial`` on the one-route trial (``build/topS``, with the parasitics of its partial sign-off) and the signed-off partitions, four sessions in 28 minutes:

.. code-block:: text

   mode/corner   setup WNS   setup TNS  failing   hold WNS    hold TNS  failing
   func/SS             5.8         0.0        0        1.4         0.0        0
   func/FF           179.9         0.0        0       -2.4       -22.2       21
   shift/SS          603.0         0.0        0        1.4         0.0        0
   shift/FF          807.8         0.0        0       -2.4       -22.2       21

   MISS  hold func/FF WNS: -2.4 ps (at least 0)
   MISS  hold shift/FF WNS: -2.4 ps (at least 0)

No boundary misses (bank 1 into the top was -0.4 ps on the top of record). The ten worst ``clk`` hold paths at FF again end at ``res_data`` outputs (-1.1 to -2.4 ps): on this layout the result registers are the early end of the port-register skew at SS (``u_result_port.out_data_n[80]_reg``, 42.5 ps before the mean against the stage's 30 ps target on the estimate), so the stage's target did not reach them after routing. Setup is met everywhere. This is not a run of record.

Second one-route trial of the top
---------------------------------

``make flat-timing CPUS=0-13 THREADS=14 FIGURES_DIR=build/figures_topU SIGNOFF_DIR_tps_top=build/signoff_topU_partial`` on the second one-route trial (``build/topU``, flow of commit ``cce946c``, with the parasitics of its partial sign-off) and the signed-off partitions, four sessions in 22 minutes:

.. code-block:: text

   mode/corner   setup WNS   setup TNS  failing   hold WNS    hold TNS  failing
   func/SS             5.8         0.0        0        0.1         0.0        0
   func/FF           166.5         0.0        0      -14.7       -14.7        1
   shift/SS          598.3         0.0        0        0.1         0.0        0
   shift/FF          802.1         0.0        0      -14.7       -14.7        1

   MISS  hold func/FF WNS: -14.7 ps (at least 0)
   MISS  hold shift/FF WNS: -14.7 ps (at least 0)

The one failing endpoint is the input path that the trial's own sign-off fails (``quad_data[259]`` into ``desc_index[3]_reg/D``, clocked at 335.3 ps at FF against the flat reference at 290.1 ps). The ``res_data`` outputs no longer miss: with bank 0's and bank 3's branch stages taken out, the flat mean register arrival is nearer the top's own. Every boundary passes in both directions; the closest is ``u_bank1`` into the top at +0.5 ps of hold at FF (-0.4 ps on the top of record). Setup is met everywhere (worst +5.8 ps in the sequencer at SS, +7.3 ps at the top). Hold buffers: bank 1,778, sequencer 222, top 4,156.
The bank's budget table still shows outside shares below zero at FF on ``ret_data`` in three copies (-42.1 ps in ``u_bank1``), ``miss_data`` and ``miss_valid``, whose flat hold passes; the figure is the bank's own outside share that the context leaves, not a miss.

Third one-route trial of the top
--------------------------------

``make flat-timing CPUS=0-14 THREADS=8 FIGURES_DIR=build/figures_topV SIGNOFF_DIR_tps_top=build/signoff_topV_partial`` on the third one-route trial (``build/topV``, flow of commit ``97467a8``, with the parasitics of its partial sign-off) and the signed-off partitions, four sessions in 22 minutes:

.. code-block:: text

   mode/corner   setup WNS   setup TNS  failing   hold WNS    hold TNS  failing
   func/SS             5.8         0.0        0       -0.1        -0.1        1
   func/FF           174.1         0.0        0       -2.3        -5.4        6
   shift/SS          595.5         0.0        0       -0.1        -0.1        1
   shift/FF          801.7         0.0        0       -2.3        -5.4        6

   MISS  hold func/FF across u_bank1 to tps_top: -2.3 ps (at least 0)
   MISS  hold func/SS across u_bank1 to tps_top: -0.1 ps (at least 0)

The input path that failed in the second trial passes. All six failing endpoints are bank 1's return data into the top's accumulator, the worst ``u_bank1/ret_data[99]_reg`` (clocked at 289.1 ps at FF) into ``u_accumulator.g_recv[1].u_buffer.entry[97]_reg`` (343.8 ps), -2.3 ps, then ``ret_data[128]``, ``[132]``, ``[100]``, ``[113]`` and ``[131]`` up to -0.1 ps. The trial's own sign-off, which times the bank by its Liberty view, reads the same path at +16.4 ps at SS, its worst hold at that corner, where the flat run reads -0.1 ps: the view's clock-to-output arc stands for bank 1's copy less well than for the others (the other boundaries pass at FF by +5.1 ps from the sequencer, +7.1 ps from bank 3 and +11.5 ps from bank 2). Inside every level hold and setup are met (the bank +3.5 ps at FF, the sequencer +6.8 ps). Setup is met everywhere. At SS the two timings of ``ret_data[99]`` part at the bank: the sign-off takes bank 1's clock pin at 230.9 ps and the view's arc to ``ret_data[99]`` at 330.7 ps, so the data reaches the accumulator at 564.0 ps; the flat run clocks the register inside the bank at 430.5 ps and the data arrives at 547.5 ps, 16.5 ps (5% of the arc) earlier, against the same capture clock (544.3 ps). Why the view's arc is slower than the bank's own tree in this copy's context (clock-pin slew, the view's characterization) was not traced. The touch-up stage now repairs hold with the partitions' arcs derated to 0.90 early for it (``runs/clean_build.rst``). This is not a run of record.

Clean build
-----------

``make flat-timing`` inside the clean build's tail (``make -k -j 2 ir-levels flat-timing ...``, ``runs/clean_build.rst``) on its three levels, the bank and sequencer at SIGNOFF PASS and the top at SIGNOFF FAIL on two slew pins, four sessions of 4 threads from 05:11 to 05:53:

.. code-block:: text

   mode/corner   setup WNS   setup TNS  failing   hold WNS    hold TNS  failing
   func/SS             5.8         0.0        0       18.9         0.0        0
   func/FF           163.9         0.0        0        3.5         0.0        0
   shift/SS          619.5         0.0        0       18.9         0.0        0
   shift/FF          809.9         0.0        0        3.5         0.0        0

No endpoint misses, inside any level or across any boundary. At FF: top +5.2 ps, every bank +3.5 ps, sequencer +6.8 ps; from the partitions into the top ``u_bank2`` +11.3, ``u_bank1`` +12.8, ``u_seq`` +15.0, ``u_bank3`` +18.8 and ``u_bank0`` +99.5 ps; from the top into them +34.7 ps or more. Bank 1's return path, which missed by 2.3 ps on the third trial, now has 12.8 ps: the touch-up stage repaired hold with the partitions' arcs at 0.90 early (next section). 1,146 drivers without a load, 0 unannotated. This is the flat timing of record.

Why the partitions' views read hold later than flat timing
----------------------------------------------------------

``scripts/view_spread_probe.tcl`` (one OpenROAD session a level and corner, one thread each, 2 minutes) on the bank and sequencer of record (``build/tps_bank``, ``build/tps_seq``, the same bytes as the clean build's) reads each partition as the view stage does (final database, its SPEF, the SDC with ``::timing_view``, source latency 0) and writes the view twice, with the SDC's derates and with ``unset_timing_derate``. Then, without derates, it times every output port for its latest and its earliest data arrival:

.. code-block:: text

   view spread tps_bank slow: 185 output ports, median 19.2 ps, p90 23.9 ps, max 35.4 ps at ret_data[58] (latest 427.9, earliest 392.5 ps)
   view spread tps_bank fast: 185 output ports, median 8.4 ps, p90 9.8 ps, max 10.6 ps at ret_data[30] (latest 278.0, earliest 267.4 ps)
   view spread tps_seq slow: 370 output ports, median 15.8 ps, p90 22.2 ps, max 40.8 ps at grp_req[305] (latest 475.2, earliest 434.4 ps)
   view spread tps_seq fast: 370 output ports, median 6.7 ps, p90 7.0 ps, max 9.7 ps at grp_req[218] (latest 240.2, earliest 230.5 ps)

- The views written with and without the derates are the same table for table, and the same as the views of record (``diff`` with the library names left out: no line). So ``write_timing_model`` writes no derate; the top applies its own 0.95 and 1.05 to the block's arcs, once.
- Each arc has one table, and its values are the latest arrival: for ``ret_data[99]`` at SS the table gives about 350 ps at 5 fF, and the session reads 350.3 ps late and 330.6 ps early. At the top the sign-off read the arc at 330.7 ps, which is 0.95 of the late value (348 ps in bank 1's context).
- The early path is the same register and the same cells. It is 12.2 ps shorter in the clock tree (222.3 against 210.1 ps to ``ret_data[99]_reg/CLK``) and 7.5 ps shorter from the clock pin to the port. Every net on it carries less load in the min analysis (11.3 against 11.8 fF at the clock port, 4.4 against 5.0 fF after ``clkbuf_0_clk``), since the min analysis takes the cells' smaller pin capacitances, and the early edge at the port is the other one (falling rather than rising).
- So a top that times a partition by its view reads every hold path out of it about 19 ps (SS) or 8 to 10 ps (FF) later than the flat timing does, before the 0.95 early derate. This is the 16.5 ps that the third one-route trial showed on ``ret_data[99]`` at SS (``ret_data[99]``: 19.5 ps at SS and 10.0 ps at FF in the bank alone). The touch-up stage's 0.90 early derate on the partitions' arcs in hold repair (``flow/touch_eco.tcl``) takes 5% of the arc more than the derate of the SDC: 17 ps of a 350 ps arc at SS and 11 ps of a 215 ps arc at FF, against spreads of 19.5 and 10.0 ps on ``ret_data[99]``.
- The top's own views, which the integration reads, are written by the same stage and so have the same property. The probe was not run on the top.
