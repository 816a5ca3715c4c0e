Setup repair at placement
=========================

Before this run the detailed-placement stage (``flow/place.tcl``) ran ``repair_design`` only.
Placed setup at SS, with the placement estimate of parasitics, scan flops, clock gates, derates and uncertainty in, was -19.1 ps in the bank, -86.3 ps in the sequencer and -199 ps at the top.
The target for this stage is -50 ps or better at every level.

Causes
------

Worst paths by endpoint group (``report_checks -path_delay max``, ideal clocks):

* Bank, -19.1 ps, 99 endpoints. ``retire_request[0]_reg`` to ``u_tag.window_line[*][*]`` and ``u_tag.lru[*]``.
  An enable that reaches 85 flops runs through three levels of placement buffers (``place1833``, 34 loads, 118 ps), which take 290 ps of the path.
  The cause is high fanout. The logic is 12 levels deep.
* Sequencer, -86.3 ps, about 600 endpoints. ``group_idx[1]_reg`` to ``grp_req[*]`` (43 endpoints) is 25 cells deep, with a ripple chain of ``MAJx2`` carries (an address sum on the way from ``group_idx`` to ``grp_req``; not traced further into ``rtl/tps_seq_group.sv``).
  Two buffers that fan ``group_idx[1]`` out to 50 loads take the first 250 ps.
  ``pos_pu``/``pos_pv`` start at flops with 28-load trees of four buffers (310 ps before the first gate).
  ``in_valid`` reaches 479 flops of ``u_quad_queue`` from the port (-45.5 ps).
  The main cause is high fanout on top of deep logic.
* Top, -199 ps, 9 endpoints. ``port_data[197]_reg`` to ``scan_out[20]``: 440 ps of wire at a slew of 1,330 ps.
  ``scan_stitch.py`` ends every chain at the south, where a partition's ports are.
  The top's scan ports are on the north edge (``doc/interface.rst``), so each top chain began and ended about 200 um from its pins.
  A port has no slew limit, so ``repair_design`` left the wire to the pin unrepaired.
  ``u_ahb.phase_addr[*]`` to ``ahb_hrdata[*]`` (-43.5 ps) combines a 35-load buffer tree with a long wire to the west edge.

Fixes
-----

* ``flow/place.tcl``, detail stage:

  * ``buffer_ports`` now runs before ``repair_design``, so each wire to a pin ends at a cell with a slew limit.
  * ``repair_timing -setup -setup_margin 20 -max_utilization 100*utilization_placed_max`` now runs after ``repair_design``.
    It runs in func mode: ``scan_en`` is held at 0 again, as it is after ``repair_design``.
    The default move sequence is kept: unbuffer, VT swap, size up, pin swap, buffer, clone, split. SLVT stays barred, as before.
  * The global stage is unchanged.
* ``scripts/scan_stitch.py``: a chain now ends at the edge that holds its scan ports.
  The partitions' ports are on the south edge, so their chains are unchanged (same chain lengths in ``3_2_scan.log``).

Each level ran once with ``make place-<level>`` (``taskset -c 8-14``, 4 threads). The bank and the sequencer ran together, then the top.
The sequencer's netlist had been synthesized again at 03:59, after its last placement.
So its run started from a new floorplan. It measured -103.7 ps after ``repair_design``, in the first row of ``repair_timing``.
Its "before" column below comes from the 03:29 placement.

.. code-block:: text

   tps_seq  [INFO RSZ-0094] Found 1219 endpoints with setup violations.
            0* | ... | -103.718 | ... | 1219 | pos_pv\[23\]_reg/D
            final | 0 | 682 | 42 | 12 | 52 | +0.2% | 9.095 | ... | 0.0 | 4 | pos_pv\[23\]_reg/D
            [INFO RSZ-0051] Resized 682 instances: 120 up, 0 up match, 0 down, 562 VT
   tps_bank [INFO RSZ-0027] Inserted 355 BUFx2_ASAP7_75t_R input buffers.
            final | 1 | 15 | 0 | 0 | 0 | +0.0% | 20.467 | ... | 0 | head_lanes\[31\]_reg/D
   tps_top  0* | ... | -106.321 | ... | 42 | scan_out[20]
            final | 1 | 71 | 1 | 0 | 0 | +0.0% | 3.743 | ... | 1 | scan_out[20]
            after detailed_placement: worst slack max -244.7, tns max -320.2

Results
-------

The figures are at SS, after detailed placement, from ``estimate_parasitics -placement`` and ideal clocks.
The area is ``report_design_area``: standard cells, plus the macros and partitions.

.. list-table::
   :header-rows: 1

   * - level
     - WNS before (ps)
     - TNS before (ps)
     - WNS after (ps)
     - TNS after (ps)
     - area before / after (um2)
     - utilization before / after
   * - tps_bank
     - -19.1
     - -1,014
     - +15.7
     - 0
     - 8,428 / 8,500
     - 63% / 63%
   * - tps_seq
     - -86.3
     - -11,365
     - +7.1
     - 0
     - 3,997 / 4,121
     - 60% / 61%
   * - tps_top
     - -199.0
     - -431.5
     - -244.7
     - -320.2
     - 68,542 / 68,678
     - 62% / 62%

The bank and the sequencer meet the target. The top does not.
At the top, ``repair_timing`` reached +3.7 ps, and legalization then lost it.

* ``ahb_hrdata[14..16]`` (-245 ps). The buffer for port ``ahb_hrdata[14]``, at y = 193 um on the west edge, was moved 143 um south, to (3.6, 49.7).
  The 12 um between the west edge and ``u_bank0`` holds no rows (``min_row_width`` is 14 um).
  The buffer now drives 30 fF of wire back to the pin.
* ``scan_out[20]`` and ``scan_out[21]`` (-53 ps). The chains now end at the north edge of the top's clk flops, which is the top of the south strip.
  Repeaters placed over ``u_bank3``, on the way to the north pins, were pushed back into the strip, so ``wire4974`` drives 45 fF (142 ps of wire).

Checked outside the flow, not in the build: on a copy of the top's ``3_place.odb``, a second round took the top from -244.7 ps to -45.1 ps (TNS -74.6 ps).
That round was ``repair_design``, then ``repair_timing`` with the same options, then ``detailed_placement``, all on the legal positions.
The remaining misses were ``scan_out[20]`` (-45.1), ``ahb_hrdata[16]`` (-14.8) and one scan input (-7.0).
Two slew misses were left at ``scan_out[20]`` and ``scan_out[22]``.
That round went into ``flow/place.tcl`` as a second repair after the first legalization, and every level was placed again (``make place-tps_top``, which rebuilds the partitions first):

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ps)
     - TNS (ps)
     - area (um2)
     - global-route overflow
   * - tps_bank
     - +22.3
     - 0
     - 8,500
     - 0
   * - tps_seq
     - +20.6
     - 0
     - 4,122
     - 0
   * - tps_top
     - -45.1
     - -62.7
     - 68,685
     - 2

Every level is now within the -50 ps of this stage. The top's last misses are the long wires to its north scan pins and west AHB-Lite pins. Moving those pins next to rows, or giving the west channel rows, is the cleaner fix once the pin plan is revisited.

Hold at FF
----------

The flow loads only SS Liberty. A separate session loaded the kit's FF views (typical SRAM views) and checked the placed databases with ideal clocks:

* tps_bank: -14.1 ps in func and in shift, TNS -1,644 ps. Every miss is at ``wd_in`` of the data SRAMs, whose hold is 50 ps.
* tps_seq: +0.8 ps.
* tps_top: +0.2 ps in func. Shift was not measured.

There is no clock tree yet, so these numbers show only the SRAM hold need.

Not checked
-----------

* Paths into and out of the partitions at the top (no timing views yet).
* Shift-mode setup.
* Timing after the clock tree and after routing.
* Routing beyond the flow's global-route estimate. That estimate still shows a total overflow of 4 at the top, as before, in 4 congested regions. The partitions show none.
* Whether the 20 ps margin is enough for the clock tree.
* Any RTL change: no level missed because of RTL depth once the high fanout was repaired.

Pictures: ``runs/tps_bank_place.png``, ``runs/tps_seq_place.png``, ``runs/tps_top_place.png``.
