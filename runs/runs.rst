Runs
====

Each row is one run that decided something. Slack is at SS with the flow's estimate of parasitics from placement, against the 1.0 ns clock with uncertainty and derates. Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, PROBES 4
     - bank
     - synthesis
     - +150 (ideal clocks)
     -
     - not run
     -
     -
     - 9,759
     - ``synth_probes.rst``
   * - synthesis, PROBES 2
     - bank
     - synthesis
     - +162 (ideal clocks)
     -
     - -16.5 ps at inputs (ideal clocks)
     -
     -
     - 4,923
     - ``synth_probes.rst``
   * - synthesis, PROBES 2
     - sequencer
     - synthesis
     - +82 (ideal clocks)
     -
     - -16.5 ps at inputs
     -
     -
     - 3,581
     - ``synth_probes.rst``
   * - synthesis, PROBES 2
     - top
     - synthesis
     - +186 (ideal clocks)
     -
     - -16.5 ps at inputs
     -
     -
     - 4,697
     - ``synth_probes.rst``
   * - top, 30 um south strip
     - top
     - placement
     -
     -
     - not run
     - 8,701
     -
     -
     - ``top_south_strip.rst``
   * - placement, no timing repair
     - bank
     - detailed placement
     - -19.1
     - -1.01
     - not run
     - 0
     - not run
     - 5,341
     -
   * - placement, no timing repair
     - sequencer
     - detailed placement
     - -86.3
     - -11.4
     - not run
     - 0
     - not run
     - 3,997
     -
   * - placement, no timing repair, 50 um strip
     - top
     - detailed placement
     - -199
     - -0.43
     - not run
     - 4
     - not run
     - 5,622
     - ``top_south_strip.rst``
   * - mutants on the Yosys reading
     - top bench
     - function
     -
     -
     -
     -
     -
     -
     - ``mutants_yosys_reading.rst``
   * - placement with setup repair
     - bank
     - detailed placement
     - +15.7
     - 0
     - -14.1 ps at FF, ideal clocks
     - 0
     - not run
     - 8,500 (with macros)
     - ``placement_timing.rst``
   * - placement with setup repair
     - sequencer
     - detailed placement
     - +7.1
     - 0
     - +0.8 ps at FF
     - 0
     - not run
     - 4,121
     - ``placement_timing.rst``
   * - placement with setup repair
     - top
     - detailed placement
     - -244.7
     - -0.32
     - +0.2 ps at FF
     - 4
     - not run
     - 68,678 (with partitions)
     - ``placement_timing.rst``
   * - second repair after legalization
     - bank
     - detailed placement
     - +22.3
     - 0
     - not run
     - 0
     - not run
     - 8,500 (with macros)
     - ``placement_timing.rst``
   * - second repair after legalization
     - sequencer
     - detailed placement
     - +20.6
     - 0
     - not run
     - 0
     - not run
     - 4,122
     - ``placement_timing.rst``
   * - second repair after legalization
     - top
     - detailed placement
     - -45.1
     - -0.06
     - not run
     - 2
     - not run
     - 68,685 (with partitions)
     - ``placement_timing.rst``
   * - first full pass, routed
     - bank
     - sign-off (extracted)
     - +14.1
     - 0
     - +2.7 ps at FF
     - 0
     - 0
     - 5,852 (8,938 with macros)
     - ``first_full_pass.rst``
   * - first full pass, routed
     - sequencer
     - sign-off (extracted)
     - -3.1
     - -0.003
     - +7.4 ps at FF
     - 0
     - 0
     - 4,345
     - ``first_full_pass.rst``
   * - stock clock tree
     - top
     - clock tree
     - -336.9
     - -3.87
     - +8.3 ps at FF, 10,497 hold buffers
     - global route not converged
     - not run
     - 69,867 (with partitions)
     - ``top_clock_tree.rst``
   * - partition branches
     - top
     - clock tree
     - -289.4
     - -3.63
     - +1.7 ps at FF, 8,524 hold buffers
     - not run
     - not run
     - 69,857 (with partitions)
     - ``top_clock_tree.rst``
   * - branches, scan order by leaf, scan budget
     - top
     - global route
     - -30.5
     - -0.03
     - -12.9 ps at FF, 7,134 + 2,064 hold buffers
     - 0
     - DRT-0073 at two clk pins
     - 69,954 (with partitions)
     - ``top_clock_tree.rst``
   * - partitions on the M3 track grid, placed again
     - top
     - detailed route, first iteration
     - +5.2
     - 0
     - -4.1 ps at FF, 6,923 + 493 hold buffers
     - 0
     - 20,668 router violations after iteration 0
     - 69,883 (with partitions)
     - ``top_clock_tree.rst``
   * - detailed route run again, 64 iterations allowed
     - top
     - detailed route, stopped in iteration 32
     - +5.2 (global route)
     - 0
     - -4.1 ps at FF (global route)
     - 0
     - 5 router violations (shorts on M6) after iteration 31
     - 69,883 (with partitions)
     - ``top_route.rst``
   * - setup ECO, SLVT swap of 30 cells
     - sequencer
     - sign-off (extracted)
     - +7.1
     - 0
     - +7.4 ps at FF
     - 0
     - 0
     - 4,345
     - ``setup_eco.rst``
   * - bank with M5 at 2.7 um, hold margin 5 ps, chains by leaf
     - bank
     - sign-off (extracted)
     - +13.2 (flow extraction)
     - 0
     - +3.4 ps at FF (flow extraction)
     - 0
     - 0 router markers; sign-off failed clocks (75.1 ps at TT) and a stale pending row for ir (0.83%)
     -
     - ``closure_layouts.rst``
   * - bank, slew ECO splitting wide clock leaves
     - bank
     - sign-off (extracted)
     - met
     - 0
     - -7.0 ps at FF on 14 FIFO writes
     - 0
     - 0; sign-off failed slack and clocks (81.3 ps at TT), ir passed
     -
     - ``closure_layouts.rst``
   * - sequencer, hold margin 5 ps, chains by leaf
     - sequencer
     - sign-off (extracted)
     - met
     - 0
     - -0.66 ps at FF on 2 input paths
     - 0
     - 0
     -
     - ``closure_layouts.rst``
   * - sequencer with the slew ECO
     - sequencer
     - slew ECO (second start), final stage not reached at landing
     -
     - 0
     - +6.8 ps at FF (flow extraction), 62 hold buffers
     - 0
     - 0 router markers
     -
     - ``closure_layouts.rst``
   * - top on the earlier partition views, new grid and tree
     - top
     - detailed route, stopped in iteration 1
     - +4.9 (global route)
     - 0
     - 2,212 hold buffers
     - 0
     - 20,335 router violations after iteration 0
     -
     - ``closure_layouts.rst``
   * - flat IR of the new grids, top placed on the new bank
     - all
     - placement (top), routed partitions
     -
     -
     -
     -
     - 4.73% VDD, 4.80% VSS flat (3% limit)
     -
     - ``closure_layouts.rst``
   * - bank slew ECO, upsize below BUFx12 and split above, sign-off
     - bank
     - GDS, SIGNOFF PASS
     - +13.2
     - 0
     - +3.5 ps at FF
     - 0
     - 0 router markers
     - 5,639
     - ``closure_layouts.rst``
   * - sequencer final, views and sign-off after its slew ECO
     - sequencer
     - GDS, SIGNOFF PASS
     - +5.8
     - 0
     - +6.8 ps at FF
     - 0
     - 0 router markers
     - 4,200
     - ``closure_layouts.rst``
   * - top grid variants on the placed top (layer probes)
     - all
     - placement (top), routed partitions
     -
     -
     -
     -
     - 1.72% VDD, 1.78% VSS flat with M6 2.7 / M7 5.4 um over the partitions (4.77% before)
     -
     - ``ir_levels.rst``
   * - top with the new grid on the signed-off partition views
     - top
     - slew ECO, ended on DRT-1231 in its third routing iteration (twice)
     - -26.0 (extracted, before the ECOs)
     -
     - 3,595 hold buffers to global route, -2.8 ps at FF before the ECOs
     - 0
     - 0 router markers after 9 iterations
     -
     - ``closure_layouts.rst``
   * - bank release run
     - bank
     - GDS, SIGNOFF PASS with the release bars (28 passed)
     - +13.2
     - 0
     - +3.5 ps at FF
     - 0
     - 0
     - 5,639
     - ``closure_layouts.rst``
   * - top tree database timed on placement and global-route estimates
     - top
     - clock tree (diagnostic)
     -
     -
     - +3.5 ps at FF on placement, -37.6 ps on global route
     - 0
     -
     -
     - ``hold_buffers.rst``
   * - top slew ECO from the routed database, again
     - top
     - slew ECO, ended on DRT-1231 in its third routing iteration
     -
     -
     -
     -
     - 8,153, 1,045, 935 at 60%
     -
     - ``closure_layouts.rst``
   * - top without its slew ECO: fill, setup ECO, final, GDS, sign-off
     - top
     - GDS, SIGNOFF OPEN (25 passed; open ir, slack, clocks, electrical)
     - +6.7 (sign-off)
     - 0
     - -2.8 ps at FF on 5 endpoints
     - 0
     - 0 (routing, DRC and LVS pass)
     - 6,460
     - ``closure_layouts.rst``
   * - flat IR on the signed-off top
     - all
     - GDS
     -
     -
     -
     -
     - 1.715% VDD, 1.789% VSS flat; 0.894% and 0.950% at the pins
     -
     - ``ir_levels.rst``
   * - top slew ECO with a whole route, setup ECO, final, partial sign-off
     - top
     - GDS; sign-off of slack, clocks and electrical only
     - +6.3 (sign-off)
     - 0
     - +3.9 ps at FF
     - 0
     - 0 router markers after 9 iterations; 7 data pins over 320 ps, 1 clock pin at 78.1 ps
     -
     - ``closure_layouts.rst``
   * - layout checks of the top with its slew ECO (``--only routing,antenna,drc,lvs``)
     - top
     - GDS; partial sign-off
     -
     -
     -
     -
     - routing, DRC and LVS pass
     -
     - ``closure_layouts.rst``
   * - touch-up ECO on the top, dry run (target 40 ps)
     - top
     - estimate before legalization
     - -7.3 (before the setup ECO)
     -
     - 137 hold buffers to 8 ps
     -
     - port skew at SS 65.4 to 42.7 ps; 48 delay buffers
     -
     - ``closure_layouts.rst``
   * - touch-up ECO on the top, incremental route of 424 nets
     - top
     - stopped in iteration 2 on DRT-1231
     -
     -
     -
     -
     - 2,354 and 842 violations after iterations 0 and 1
     -
     - ``closure_layouts.rst``
   * - tree timed at M3's resistance, to global route
     - top
     - global route
     - +5.6
     -
     - 2,552 + 393 hold buffers (3,595 with M5)
     - 0
     -
     -
     - ``hold_buffers.rst``
   * - touch-up ECO on the top with a whole route, fill, setup ECO, final, GDS; partial sign-off
     - top
     - GDS; sign-off of slack, clocks, electrical, routing and LVS only
     - +5.2 (flow)
     -
     - -2.6 ps at FF on 1 endpoint
     - 0
     - 0 router markers in 2 h 29 min on 14 threads; routing and LVS pass; 1 data pin at 327.9 ps; clocks pass
     -
     - ``closure_layouts.rst``
   * - flavour round in the setup ECO on the touched top; partial sign-off
     - top
     - GDS; sign-off of slack and electrical only
     - +5.2 (sign-off)
     -
     - +0.2 ps at FF
     - 0
     - every slack and electrical item passes
     -
     - ``closure_layouts.rst``
   * - full sign-off of the top of record (slew ECO, touch-up ECO, flavour round)
     - top
     - sign-off, 28 passed, open only on the ``ir`` tool row
     - +5.2 (sign-off)
     - 0.0
     - +0.2 ps at FF
     - 0
     - 0 (DRC and LVS pass)
     - 6,513
     - ``closure_layouts.rst``
   * - flat timing, flat IR and target figures on the three levels of record
     - all
     - ``make flat-timing ir-levels target-figures``
     - +5.2 (flat)
     - 0.0
     - -2.8 ps at FF on 46 endpoints, -0.4 ps across bank 1
     -
     -
     -
     - ``flat_timing.rst``, ``ir_levels.rst``
   * - release run of the top of record
     - top
     - ``signoff run --release``: FAIL on the ``ir`` tool row alone, 29 passed
     - +5.2 (sign-off)
     - 0.0
     - +0.2 ps at FF
     - 0
     - 0
     - 6,513
     - ``closure_layouts.rst``
   * - touch-up before detailed routing, one detailed route (``build/topS``); partial sign-off
     - top
     - GDS; sign-off of slack, clocks, electrical and routing only
     - +5.9 (flow, after the setup ECO)
     - 0.0
     - -3.1 ps at FF on 1 endpoint (``quad_data[259]``)
     - 0
     - 0 router markers in 2 h 57 min on 10 threads; 3 data pins at up to 337.5 ps
     -
     - ``closure_layouts.rst``
   * - clock nets above the leaves on M4 to M7, branch rebalance, detours, port skew at SS and FF, hold in both modes (``build/topU``); partial sign-off
     - top
     - GDS; sign-off of slack, clocks, electrical and routing only
     - +7.3 (sign-off)
     - 0.0
     - -21.9 ps at FF on 1 endpoint (``quad_data[259]``)
     - 0
     - 0 router markers in 2 h 1 min on 14 threads; 1 pin at 25.3 fF
     -
     - ``closure_layouts.rst``
   * - estimate against extraction on the second trial (``scripts/estimate_hold_probe.tcl``, ``build/probe_topU``)
     - top
     - probe, no database written
     -
     -
     - estimate reads hold up to 39.7 ps better than the extraction at FF (``desc_index[3]_reg``); 16.1 ps with data wires derated to 0.4
     -
     -
     -
     - ``estimate_correlation.rst``
   * - hold on derated data wires, 30% capacitance margin (``build/topV``, flow of commit ``97467a8``); partial sign-off
     - top
     - GDS; sign-off of slack, clocks, electrical and routing only: all pass
     - +8.9 (sign-off)
     - 0.0
     - +1.2 ps at FF; flat: -2.3 ps at FF on 6 endpoints from bank 1 into the top
     - 0
     - 0 router markers in 2 h 32 min on 14 threads; worst pin 11.1 fF
     -
     - ``closure_layouts.rst``, ``flat_timing.rst``
   * - ``make -j 2 signoff`` from an empty folder (commit ``97467a8``), stopped at the top's detailed route
     - all
     - partitions signed off; top to its touch-up stage
     - bank +13.2, sequencer +5.8 (sign-off); top +5.5 (estimate)
     - 0.0
     - bank +3.5, sequencer +6.8 ps at FF; top +8.1 ps (estimate)
     - 0
     - partitions 0
     -
     - ``clean_build.rst``
   * - ``make -k -j 2 signoff`` resumed in the same folder (commit ``11ead53``, flow of ``226f885``); checks across the levels started by hand after the top's FAIL
     - all
     - GDS and views of every level; bank and sequencer SIGNOFF PASS, top SIGNOFF FAIL (electrical: 2 slew pins in the west channel; ir open, ``tool:`` row)
     - bank +13.2, sequencer +5.8, top +9.5 (sign-off); flat +5.8
     - 0.0
     - bank +3.5, sequencer +6.8, top +5.2 ps at FF (sign-off); flat +3.5 ps, every boundary +11.3 ps or more
     - 0
     - top 0 router markers in 2 h 26 min on 14 threads; DRC and LVS pass; port skew 45.0 ps at SS
     - flat 1.715% / 1.789%, top part 0.899% / 0.950%
     - ``clean_build.rst``, ``flat_timing.rst``
   * - timing views against the partitions' earliest paths (``scripts/view_spread_probe.tcl``, ``build/probe_view2``)
     - bank, sequencer
     - probe, no database written
     -
     -
     - view arcs hold the latest arrival: bank spread 19.2 ps median at SS, 8.4 ps at FF; sequencer 15.8 and 6.7 ps
     -
     -
     -
     - ``flat_timing.rst``
   * - long M3 runs moved to M5 on the routed top and routed again (``scripts/channel_eco_trial.tcl``, clean build's folder), after fill and before it
     - top
     - detailed route stopped in its third iteration
     -
     -
     -
     -
     - 1,248 router markers after the first iteration (both times), 1,009 after the second, 980 of them on clock nets in the south strip
     -
     - ``channel_slew.rst``
   * - channels closed to M2 and M3 in the touch-up stage's global routes (``set_global_routing_region_adjustment`` 1.0; ``/var/cache/tps-b1``, a copy of the clean build's folder, 14 threads)
     - top
     - touch-up before detailed routing; not routed in detail
     - +6.8 (estimate)
     -
     - -6.4 ps at FF on ``clk``, -6.8 on ``hclk`` (estimate; +8.1 before)
     - 0
     - 35 runs over 20 um of M3 left in the channels (48 before); port-register skew 55.4 ps at SS on the estimate (44.9 before)
     -
     - ``channel_slew.rst``
   * - sequencer release run on the clean build (``signoff run --release -j 6``)
     - sequencer
     - SIGNOFF PASS with the release bars (27 passed)
     - +5.8 (sign-off)
     - 0.0
     - +6.8 ps at FF
     -
     - 0
     -
     - ``clean_build.rst``
   * - long channel runs moved up in the guides of the clean build's ``5_1_touch.odb`` (``flow/channel_guides.tcl``, by hand, ``/var/cache/tps-g3``)
     - top
     - guides rewritten; the detailed-route stage's global route kept them
     -
     -
     -
     -
     - ``scripts/channel_guides_probe.tcl``: 48 runs over 20 um of M2 or M3 in the channels before, none after
     -
     - ``channel_slew.rst``
   * - top touch-up stage of commit ``7409af8`` by make in the clean build's folder
     - top
     - touch-up before detailed routing, guides of 48 channel runs moved up
     - +5.8 (estimate)
     -
     - +8.1 ps at FF (estimate)
     - 0
     - port-register skew 44.9 ps at SS (estimate); channel probe PASS
     -
     - ``channel_slew.rst``
   * - bench tests ``reset_window`` and ``quad_rate`` on the RTL of commit ``2940397`` and of ``baf2f3a``, at ``PROBES`` = 2, 3 and 4
     - top bench
     - simulation
     -
     -
     -
     -
     -
     -
     - ``reset_window_quad_rate.rst``
   * - 12-credit RTL, ``make -k signoff-tps_bank`` and ``signoff-tps_seq`` in an empty folder, then ``signoff run --record``
     - bank
     - SIGNOFF PASS (27 passed), figures as in the clean build
     - +13.2 (sign-off)
     - 0.0
     - +3.5 ps at FF
     - 0
     - 0
     - 5,639
     - ``credit_rebuild.rst``
   * - the same build
     - sequencer
     - SIGNOFF PASS (26 passed)
     - +10.2 (sign-off)
     - 0.0
     - +3.7 ps at FF
     - 0
     - 0
     - 6,097
     - ``credit_rebuild.rst``
   * - the same build, top to its touch-up stage at the frozen die
     - top
     - touch-up before detailed routing, 35 channel runs moved up
     - +7.0 (estimate); ``hclk`` -18.0
     -
     - +8.1 ps at FF (estimate)
     - 0
     - port-register skew 25.4 ps at SS (estimate); channel probe PASS
     -
     - ``credit_rebuild.rst``
   * - bench test ``lock_conflict`` against the surviving mutant ``rtl/tps_bank_tag.sv:284`` (``signoff run --only design,bench,mutants``)
     - top bench
     - mutants 30 of 30 and 20 of 20 (29 of 30 before)
     -
     -
     -
     -
     -
     -
     - ``reset_window_quad_rate.rst``
   * - the same build, top detailed route started and stopped (``CPUS=0-9``, 14 threads)
     - top
     - 80% of the first iteration, 11,939 markers after 41 min
     -
     -
     -
     -
     -
     -
     - ``credit_rebuild.rst``
   * - the same build, top from its touch-up stage to GDS and sign-off (``make final-tps_top THREADS=14``, ``signoff run --record``)
     - top
     - SIGNOFF FAIL (26 passed; failed: clocks; open: ir, electrical): one clock pin 60.98 ps at TT, one data pin 322.5 ps at SS
     - +7.1 (sign-off)
     - 0.0
     - +0.1 ps at FF
     - 0
     - 0 router markers after 7 iterations; DRC and LVS pass
     - 6,634
     - ``credit_rebuild.rst``
   * - the same build, flat timing, scan and reset simulations, views
     - all levels
     - flat timing met in 4 sessions; ``SCAN-SIM PASS``, ``RESET-SIM PASS``; views 15 passed
     - +7.1 (flat, SS)
     - 0.0
     - +0.1 ps at FF (flat), boundaries +7.5 ps or more
     -
     -
     -
     - ``credit_rebuild.rst``
   * - the same build, ``signoff run --release`` on both partitions
     - bank, sequencer
     - SIGNOFF PASS (bank 28 passed, sequencer 27 passed), record 20 of 20 each
     - +13.2, +10.2 (sign-off)
     - 0.0
     - +3.5 and +3.7 ps at FF
     - 0
     - 0
     -
     - ``credit_rebuild.rst``
   * - four-batch probe ring (commit ``4e51175``), ``make final-tps_seq`` and ``signoff run --record``
     - sequencer
     - SIGNOFF FAIL (25 passed; failed: slack)
     - -128.0 (sign-off)
     -
     - +5.5 ps at FF
     - 0
     - 0
     - 6,484
     - ``probe_ring.rst``
   * - the same build, ``make build/tps_top/5_1_touch.odb``
     - top
     - stopped in the clock tree stage on ``EST-0104``
     -
     -
     -
     -
     -
     -
     - ``probe_ring.rst``
   * - synthesis trials of the four-batch sequencer: ``abc_speed`` at ``-D`` 900, 950 and 1000, ``abc_area``
     - sequencer
     - synthesis timing, ideal clocks: ``abc_speed`` -139.9 ps in every trial, ``abc_area`` met
     - -139.9; met (synthesis)
     - -15.0; 0.0
     -
     -
     -
     - 5,322; 5,736
     - ``probe_ring.rst``
   * - unloaded scan buffers removed after the estimate (commit ``d55db42``), top clock tree stage on the first build's placement, then global route and touch-up with the first build's views (scratch folder)
     - top
     - touch-up before detailed routing; 108 buffers removed, 136 partition output nets split
     - +8.1 (estimate); ``hclk`` +10.7
     -
     -
     - 0
     - 3 pins over 320 ps of slew on the estimate
     -
     - ``probe_ring.rst``
   * - ``abc_area`` for the sequencer (commit ``dfbf30c``), ``make final-tps_seq`` and ``signoff run --record``
     - sequencer
     - SIGNOFF PASS (26 passed)
     - +12.9 (sign-off)
     - 0.0
     - +4.9 ps at FF
     - 0
     - 0 router markers after 5 iterations
     - 6,563
     - ``probe_ring.rst``
   * - the top from its floorplan with the new sequencer (``make build/tps_top/5_1_touch.odb THREADS=14``)
     - top
     - touch-up before detailed routing; 164 unloaded buffers removed, 145 partition output nets split; the second round left -38.4 ps
     - -38.4 (estimate); ``hclk`` -17.1
     -
     - ``hclk`` -2.0 ps at FF (estimate)
     - 0
     - 5 pins over 320 ps of slew on the estimate
     -
     - ``probe_ring.rst``
   * - setup and hold repaired after the touch-up's second round (commit ``3d543ec``), the top's touch-up stage again (scratch folder, 14 threads)
     - top
     - touch-up before detailed routing
     - +5.2 (estimate); ``hclk`` +5.0
     -
     - +7.4 ps at FF (estimate)
     - 0
     - no pin over 320 ps; port-register skew 34.5 ps at most
     -
     - ``probe_ring.rst``
   * - bench test ``reset_hold`` (commit ``46eb17d``) against the fault that resets ``cmd_ack`` to 1 (``rtl/tps_top_command.sv`` line 40), ``make function`` and ``signoff run --only lock,design,bench`` on a copy with the fault
     - top bench
     - RTL: bench 16 of 16, mutants 30 of 30 and 20 of 20; fault: bench 15 of 16, ``ahb,reset_hold`` fails
     -
     -
     -
     -
     -
     -
     - ``reset_hold.rst``
   * - both partitions from an empty folder on commit ``3b35e05`` (``make final-<level> THREADS=8``), then ``signoff run -j 8``
     - sequencer, bank
     - GDS and views; SIGNOFF PASS, 27 and 28 passed, record 20 of 20 each
     - +12.9 (sequencer), +13.2 (bank), sign-off
     -
     - +4.9 and +3.5 ps at FF, sign-off
     - 0
     - 0 router markers; DRC and LVS pass
     -
     - ``top_four_batch.rst``
   * - the top in the same folder (``make build/tps_top/5_1_touch.odb THREADS=14``)
     - top
     - touch-up before detailed routing; 2,258 cells added in repair
     - +5.2 (estimate); ``hclk`` +5.0
     -
     - +7.4 ps at FF (estimate)
     - 0
     - no pin over 320 ps; port-register skew 34.5 ps at most
     -
     - ``top_four_batch.rst``
   * - the top's detailed route to GDS in the same folder (``make final-tps_top THREADS=14``), then ``signoff run -j 12``
     - top
     - GDS; SIGNOFF OPEN, 28 passed; open: ir, electrical (one scan-enable pin at 366.9 ps of slew at SS)
     - +7.85, sign-off
     -
     - +3.2 ps at FF, sign-off
     -
     - 0 router markers after 9 iterations (1 h 39 min); DRC and LVS pass
     - 6,680
     - ``top_four_batch.rst``
