# Shikoku-TPS

Shikoku-TPS is the anisotropic probe sequencer and the texel cache banks of a GPU texture unit, in ASAP7 at 1.0 GHz.
It takes one 2x2 quad per cycle, steps up to 16 bilinear probes per pixel along the major axis of the footprint, fetches the texels from four two-way cache banks that miss to L2, and returns one filtered RGBA16 colour per pixel in the order the quads arrived.
The top level holds one sequencer partition (`tps_seq`), four copies of one bank partition (`tps_bank`, 5 SRAM macros each) and its own port, crossbar, accumulator, L2 and AHB-Lite logic.

![layout of the routed top](runs/tps_top_layout.png)

The top on the current RTL, drawn from its GDS (`make layout-picture`; build of commit `3b35e05`, `runs/top_four_batch.rst`): the four banks and the sequencer (white outlines) with their SRAMs (dark boxes), the standard cells by their active area, and the wiring on M2 to M9. The dense band in the south strip is the top's own logic and its buses into the partitions.

**The design is not signed off.** Commit `c3418e2` gives the sequencer a probe ring of four batches, so that a 16:1 quad along u takes `ceil(64 / PROBES)` cycles at every allowed `PROBES` (22 at 3). Every level of this RTL was built by make from an empty folder at commit `3b35e05` (`runs/top_four_batch.rst`). Both partitions say **SIGNOFF PASS** in `signoff run`, each with its record item 20 of 20 against `runs/signoff.csv`: the bank 28 passed, with the figures of the credit build's bank; the sequencer, synthesized with ABC's `abc_area` script since commit `dfbf30c` (with `abc_speed` it missed setup by 128 ps), 27 passed: setup +12.9 ps at SS, hold +4.9 ps at FF, clock-pin slew 18.0 ps at TT, port-register skew 9.1 ps, IR drop 0.217% and 0.229%, mutants 29 of 30 (the survivor that `make front-equiv` proves to change no output) and 20 of 20, 17.23 mW, 48,083 synthesized cells, 73.98 x 152.82 um. The top is routed with no router marker (one detailed route of 1 h 39 min on 14 threads) and its `signoff run` says **SIGNOFF OPEN** (not signed off): 28 passed; open: ir, electrical. Setup +7.85 ps at SS, hold +3.2 ps at FF, clock-pin slew 44.4 ps at TT with no pin over, port-register skew 38.5 ps on `clk` and 41.9 ps on `hclk`, DRC and LVS pass, bench 16 of 16, mutants 30 of 30 and 20 of 20, record 25 of 25. Open: one pin over the slew limit in both modes at every corner, `g_request[0].u_request.u_gate.u_icg/SE` at 366.9 ps at SS against 320, a clock gate's scan-enable input 79 um west of the other loads of its branch, which needs an ECO on the routed top; and the IR item's `tool:` row (one node a partition: 2.0173% and 1.6273%). Across the levels: flat timing meets in all four sessions (setup +7.8 ps at SS, hold +3.2 ps at FF, every boundary +12.0 ps of hold or more), the flat IR drop is 1.721% on VDD and 1.805% on VSS (0.899% and 0.961% for the top's part), the scan shift and reset simulations on the final netlists pass, and `make views` passes (15 passed). Everything below that names the credit build describes the layouts of the three-batch ring.

The credit build: Both partitions say SIGNOFF PASS. The top is routed with no router marker and passes DRC, LVS, setup and hold at every corner, and flat timing, but its sign-off says FAIL on two pins, each a little over its limit: one clock pin at 60.98 ps of slew at TT against 60, and one data pin at 322.5 ps at SS against 320; its IR item stays a `tool:` row. Both pins need the top routed again (Open items).

- `tps_bank`: **SIGNOFF PASS**, 28 passed in `signoff run --release`, its record item 20 of 20 against `runs/signoff.csv`: setup +13.2 ps at SS, hold +3.5 ps at FF, clock-pin slew 52.0 ps at TT, port-register skew 16.2 ps, IR drop 0.83% (VDD) and 0.82% (VSS), mutants 30 of 30 and 20 of 20.
- `tps_seq`: **SIGNOFF PASS**, 27 passed in `signoff run --release`, its record item 20 of 20: setup +10.2 ps at SS, hold +3.7 ps at FF, clock-pin slew 16.7 ps, port-register skew 11.5 ps, IR drop 0.26% and 0.30%, mutants 29 of 30 (the survivor is the one that `make front-equiv` proves to change no output) and 20 of 20; 43,210 placed cells, 71.28 x 147.42 um.
- `tps_top`: **SIGNOFF FAIL** (not signed off), 26 passed; failed: clocks; open: ir, electrical (the `--record` run, `signoff run -j 10 --record`). Setup +7.1 ps at SS, hold +0.1 ps at FF, port-register skew 28.0, 28.9 and 30.7 ps at SS, TT and FF on `clk` (at most 50) and 39.9 ps on `hclk` (at most 100), 0 router markers after 7 iterations of one detailed route (2 h 51 min on 14 threads), DRC (on the 235 of the die's 1,175 windows that the sign-off drew) and LVS pass, mutants 30 of 30 and 20 of 20, bench 16 of 16, gatesim 24 of 24. Misses: `g_request[0].u_request.req_data[86]_reg/CLK` at 60.98 ps of slew at TT (its leaf driver, a BUFx10, is on no rung of the touch-up stage's ladder, so the stage neither split nor resized it), and `place5436/A` at 322.5 ps at SS (a 135.5 um net from `u_bank1/miss_data[20]`, whose driver inside the bank is sized for a 5 fF load). The IR item is the `tool:` row (the sign-off's one-node figure 2.02% and 1.62%), for which the flat figure stands in.
- Across the levels: flat timing met in all four sessions (setup +7.1 ps at SS, hold +0.1 ps at FF, every boundary +7.5 ps of hold or more), the flat IR drop is 1.727% on VDD and 1.802% on VSS in all (0.899% and 0.959% for the top's part, against 3% and 1.5%), and the scan shift and reset simulations and the view checks passed (`runs/credit_rebuild.rst`).
- The partitions' Liberty views hold each arc's latest arrival, so a top that times them by their views reads hold out of them 8 to 10 ps (FF) and about 19 ps (SS) later than flat timing does; the top's hold repair allows for it (`runs/flat_timing.rst`, `doc/integration.rst`).

**Release 1.0** is the clean build of commit `11ead53`, views included (`runs/clean_build.rst`), on the RTL before `baf2f3a`; it does not hold the RTL mends of `baf2f3a`. The current RTL has no release, since its top is not signed off: `signoff run --release` passes on this build's bank (28 passed) and sequencer (27 passed) and was not run on its top, where the failed clock item, the electrical row and the IR `tool:` row would each fail it. Its best routed databases and views are those of the build named below.

RTL freeze is declared at commit `e3ed7e3`, with the die at 461.7 x 245.7 um (113,440 um2, 1.88 to 1), in `doc/specification.rst`; the RTL changes since are `baf2f3a` and `c3418e2`.
The status paragraph's figures, and the table's rows that name `runs/top_four_batch.rst`, come from the build by make in an empty folder on commit `3b35e05` (`runs/top_four_batch.rst`); the table's other layout rows are the credit build's. The other figures come from one build by make in an empty folder, on the RTL and flow of commit `bd3640e` (`runs/credit_rebuild.rst`): the partitions were built and signed off on `bd3640e` (the sequencer's plain sign-off ran at `4653b30`), and the top was routed and signed off at `8f33fd8`, whose RTL and flow are those of `bd3640e`. Figures marked *clean build* come from `make signoff` on commit `11ead53` (the RTL before `baf2f3a`, `runs/clean_build.rst`).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| main clock, setup at SS 0.63 V 100 C | 1.0 GHz | bank +13.2 ps; sequencer +12.9 ps; top +7.85 ps (`u_accumulator.head_mask[3]_reg` to `u_accumulator.lane_sum[1][63]_reg`) | `signoff run`, `runs/top_four_batch.rst` |
| hold at FF | met | bank +3.5 ps; sequencer +4.9 ps; top +3.2 ps (a scan path into the accumulator) | `signoff run`, `runs/top_four_batch.rst` |
| clock-pin slew at TT | at most 60 ps | bank 52.0 ps; sequencer 18.0 ps; top 44.4 ps, 0 of 8,639 pins over | `signoff run`, `runs/top_four_batch.rst` |
| port-register skew | within 5% of the period of the mean at every corner (50 ps on `clk`) | bank 16.2 ps at SS; sequencer 9.1 ps; top 38.5, 32.2 and 29.3 ps at SS, TT and FF on `clk`, 41.9 ps on `hclk` against 100 ps | `signoff run`, `runs/top_four_batch.rst` |
| data slew at SS | at most 320 ps | bank and sequencer met; **top missed**: 1 pin over in both modes at every corner, `g_request[0].u_request.u_gate.u_icg/SE` 366.9 ps at SS (368.1 at TT, 375.4 at FF), a clock gate's scan-enable input 79 um from the rest of its branch | `signoff run`, `signoff/pending` |
| router, DRC and LVS | none | bank 0, sequencer 0; top 0 router markers in one detailed route of 1 h 39 min on 14 threads (19,305, 2,674, 1,929, 69, 7, 4, 3, 3, 0); DRC and LVS pass at every level | `signoff run`, `runs/top_four_batch.rst` |
| static IR drop | 3% per rail: 1.5% top, 1.5% each partition | bank 0.83% on VDD and 0.82% on VSS; sequencer 0.217% and 0.229%; top, flat with every partition cell drawing its own current: 1.721% and 1.805% in all, 0.899% and 0.961% for the top's part (partition pins up to 0.899% and 0.961%, top cells up to 0.842% and 0.858%), standing in for the sign-off's one-node figure of 2.0173% and 1.6273%, a `tool:` row | `signoff run`, `make ir-levels`, `runs/top_four_batch.rst` |
| die | at most 113,440 um2; 461.7 x 245.7 um, fixed at RTL freeze | 461.7 x 245.7 um (113,440 um2), set in `flow/settings/tps_top.tcl` | floorplan check (`scripts/check_floorplan.py`) |
| hold buffers | recorded | bank 1,778; sequencer 316; top 4,548; traced to clock wires timed at M5's resistance while 97% of them route on M2 to M4, and at the top to leaves made later by skew delay stages and the allowance for the views' latest-arrival arcs | `runs/hold_buffers.rst`, final databases of `runs/top_four_batch.rst` |
| coverage | 90% of lines and branches | 100% of 1,009 lines and 407 branches | `signoff run` (top; in CI) |
| `aniso16_cycles` x `probes_per_cycle` | at most 64 | 32 x 2 = 64 | bench `test=workload` |
| `hit_latency_cycles` | at most 28 | 28 | bench `test=workload` |
| 16:1 at 45 degrees and along v | recorded | 36.94 and 48.00 cycles | bench `test=workload` |
| 1:1 stream | recorded | 2.00 cycles a quad | bench `test=workload` |
| quad port rate | one quad a cycle | 1.00 cycles a quad for one-group and for mask-0 quads at `PROBES` = 2, 3 and 4 | bench `test=quad_rate`, `make bench-probes` |
| window after reset | 256 cycles that take and discard fills | `fill_ready` 1 in all 256; a beat 1 at the 256th counted cycle is discarded | bench `test=reset_window`, `make bench-probes` |
| `PROBES` | 2 to 4 | 2, the value nearest the first estimate | `runs/synth_probes.rst` |
| placed cells | recorded (first estimate about 120,000) | 261,084: bank 42,671 x 4, sequencer 49,404, top 40,996; the specification's Size section gives the split | `make target-figures`, `runs/top_four_batch.rst` |
| synthesized cells | bank 66,000, sequencer 60,000, top 36,000 (1.5 x planned) | 39,662, 48,083, 31,427 | `make synth` |
| utilization at start of placement | bank 54%, sequencer 58% | 54.8%, 57.9% | floorplan check |
| channels between partitions | at most 12 um | 9.54 um in the frozen die with the sequencer of the four-batch probe ring | top floorplan (`runs/probe_ring.rst`) |
| SLVT cells | at most 35% per level | 19.3%, 17.4%, 14.7% (synthesis); routed: bank 15.1%, sequencer 13.4%, top 13.6% | `make synth`, `make target-figures` |
| power at the workload | recorded | bank 40.2 mW, sequencer 17.2 mW, top 191.4 mW in all | `signoff run`, `runs/top_four_batch.rst` |
| global-route overflow | none | bank 0, sequencer 0, top 0 | global route |
| bench | every run passes | top 16 of 16; partitions 14 of 14 and gatesim 22 of 22 each; top gatesim 24 of 24 on the flat routed netlist | `signoff run` |
| mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 20 of 20, with `test=lock_conflict`; bank 30 of 30 and 20 of 20; sequencer 29 of 30 and 20 of 20, its survivor proved to change no output; outside the draw, `cmd_ack` reset to 1 (`rtl/tps_top_command.sv` line 40) fails `test=reset_hold`, which passes on the RTL (commit `46eb17d`) | `signoff run`, `make front-equiv`, `make function`, `runs/reset_window_quad_rate.rst`, `runs/partition_mutants.rst`, `runs/reset_hold.rst` |
| scan shift and reset simulations | pass | 23 chains, 34,507 flops, 142,858 `scan_out` bits compared over 7,723 cycles with one capture; 24 control outputs known after reset (final netlists) | `make scan-sim reset-sim`, `runs/top_four_batch.rst` |
| flat timing | met | met in every session: setup +7.8 ps at SS (the top's own logic; banks +13.2, sequencer +21.9), hold +3.2 ps at FF (the top's own logic; banks +3.5, sequencer +8.0), every boundary +12.0 ps of hold or more (`u_bank2` to the top at FF); 0 unannotated drivers; clock balance of every copy within 50 ps (worst -23.3 ps, `u_bank0` at SS); skew over all levels 114 ps, insertion 493.1 ps at SS | `make flat-timing target-figures`, `runs/top_four_batch.rst` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, package `tps_pkg` |
| `tb/` | self-checking top-level testbench `tps_tb` and the SRAM simulation models |
| `model/` | Python reference model (bit-exact on `res_data`), case generator and its tests; `model/murphi/` protocol models |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `flow/`, `scripts/` | synthesis, constraints, floorplan, power grid, scan and placement (Yosys, OpenROAD Tcl, Python on OpenDB) |
| `designs/`, `signoff/` | sign-off design files and configurations, with the specification's locked limits |
| `runs/` | run table, run records and layout pictures |

## Tools

The flow needs Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with pytest, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off. `make model` also needs Rumur (Debian package `rumur`).

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs, then `make ci` |
| `make ci` | reference model tests, `signoff run --only lock,design,bench` and mutants, the proof of `make front-equiv`, synthesis of every level, `signoff run --early` on every level, the bank through global placement and scan, the floorplan check, and `make bench-probes` |
| `make front-equiv` | Yosys proof that the sequencer's surviving mutant of the sign-off draw (a constant bit in `rtl/tps_seq_front.sv`) changes no output, and its self-test |
| `make bench-probes` | the bench's `reset_window`, `quad_rate` and `aniso_rate` tests at `PROBES` = 3 and 4, on a copy of the RTL outside the checkout (Verilator) |
| `make synth` | synthesis of every level at the SS corner |
| `make place-tps_bank` (and the other levels) | floorplan, power grid, scan, placement |
| `make final-tps_bank` (and the other levels) | clock tree, repair at both corners, global route, touch-up before detailed routing (top), detailed route, slew ECO (partitions), fill, setup ECO, final database, timing views and GDS |
| `make -j 2 signoff CPUS=0-14` | every level to GDS and its `signoff run` (the partitions side by side on 8 threads each, the top on 14: `THREADS_<level>`), then flat timing, the scan and reset simulations, the target figures, the flat IR drop and the hand-off views; a stage runs again only when its inputs' content changes, so a stopped run goes on where it stopped |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode for every level, from the final databases, with their checks (`make views-selftest`) |
| `make ir-levels` | static IR drop of the assembled layout, flat, with every partition cell drawing its own current (`make ir-levels-selftest`) |
| `make layout-picture` | the top's layout drawn from its GDS (`make layout-picture-selftest`) |
| `make pin-order-selftest` | the pin tables of `doc/interface.rst` against their generator (in CI) |
| `python3 scripts/hold_census.py` | hold buffers of a level's final database by endpoint group, with the need at other margins |
| `openroad -exit scripts/estimate_hold_probe.tcl` | hold at FF of every endpoint of the top on its global-route estimate or on a SPEF, set against each other by `scripts/hold_estimate_compare.py`; `scripts/rc_correlation.py` compares wire R and C by layer (`runs/estimate_correlation.rst`) |
| `openroad -exit scripts/view_spread_probe.tcl` | a partition's latest against earliest arrival at each output, next to its timing view, at one corner (`runs/flat_timing.rst`) |
| `openroad -no_init -exit scripts/slew_census_probe.tcl` | cell inputs of the routed top over a slew threshold at SS (`SLEW_PROBE_PS`, 250 ps unless set), marking those driven by a partition (`runs/credit_rebuild.rst`) |
| `openroad -exit scripts/channel_guides_probe.tcl` | global-route guides on M2 and M3 inside the top's row-less channels, failing on a run over 20 um (`runs/channel_slew.rst`) |
| `openroad -exit scripts/grid_probe.tcl` | a level's grid drop with part of its power, for designing the grid (`runs/power_grid.rst`) |
| `make model` | the Murphi protocol models (outside CI) |

## Open items

`signoff/pending` lists every sign-off miss that has a row, with its figure and cause. Open, by class:

- Current RTL (four-batch probe ring, `runs/top_four_batch.rst`): the top is routed and its sign-off says SIGNOFF OPEN. Its one slew miss, `g_request[0].u_request.u_gate.u_icg/SE` (366.9 ps at SS, 368.1 ps at TT, 375.4 ps at FF, against 320), is the only load near x = 93.6 um of the scan-enable branch `net7274`, whose driver and 49 other loads sit 79 um east of it in the south strip; the mend is a buffer beside the clock gate, placed and routed by an ECO on the routed top, which has not run (`signoff/pending`). The tables of `doc/integration.rst` still give the clean build's layout figures and are not yet taken from this build.
- `runs/signoff.csv`: the bank's and the sequencer's rows are this RTL's (written by the sequencer's build at `dfbf30c` and the bank's at `4e51175`, and matched by the build at `3b35e05`); the top's bench rows are this RTL's and its layout rows are the credit build's, which the top of `3b35e05` matched within the sign-off's tolerances (record 25 of 25).
- The credit build's two pin misses, a clock pin at 60.98 ps of slew at TT and a data pin (`place5436/A`, driven from `u_bank1/miss_data[20]`) at 322.5 ps at SS, are not in the top of `3b35e05`: its clock pins read 44.4 ps at most at TT, and its one slew miss is the scan-enable pin of the first item. Two earlier attempts on the clean build's west-channel pins are kept outside the flow: `scripts/channel_eco_trial.tcl` (added at commit `dd4ee43`), which runs on the clean build's routed top (commit `11ead53`), and the channels closed to M2 and M3 in the touch-up stage's global route, which runs in the flow of commit `dd4ee43` and was taken out at `1401218` (`runs/channel_slew.rst`).
- Top hold: +3.2 ps at FF in the sign-off of `3b35e05`, on a scan path into the accumulator (+0.1 ps in the credit build); it meets, with little margin.
- Top output slew: the AHB output buffers are BUFx2 cells in the south strip, 106 to 169 um of wire from their west-edge pins; the clean build's extraction read up to 359.4 ps at `ahb_hrdata[5]` into the SDC's 5 fF. The sign-off sets no slew limit on ports, but a receiving cell at the chip level would see it (`runs/channel_slew.rst`). Not measured on this build.
- Top channels: the channels between the partitions and beside the west edge hold no rows, so a repeater that repair places there is moved into a strip (`runs/closure_layouts.rst`). Rows in the channels need the top built again from its floorplan.
- Power: the top's sign-off draws each partition's whole current at one node, also in signoff 1.6d (2.0163% and 1.616% on this build), so `tps_top:ir` is a `tool:` row and `make ir-levels` stands in and passes (`runs/ir_levels.rst`). Under the release bars that row fails the top's release run.
- Timing views: each arc of a partition's Liberty view is its latest arrival, so hold read through the views is optimistic by the spread between the partition's latest and earliest paths (bank 8.4 ps median and 10.6 ps at most at FF; `runs/flat_timing.rst`). The top's hold repair takes the partitions' arcs at 0.90 early for it, and flat timing is the check across the boundaries; the probe was not run on the top's own view.
- Views: the shift-mode SDC of the top, read in plain `sta`, times AHB inputs into `D` pins of gated descriptor registers at -30.8 ps of hold at SS on an earlier top; in shift those pins carry no data, but the SDC does not say so (`runs/closure_layouts.rst`). Not measured on this build.
- Hold buffers at the top: 4,390. With the clock nets above the leaves on M4 to M7, global route adds few; the leaf nets stay on M2 and M3 whatever the clock layer range, and most buffers before detailed routing serve the leaves that the skew delay stages make later (`runs/hold_buffers.rst`).
- Clock insertion: the sequencer's branch carries delay stages that only add on-chip variation (specification, Clock trees).
- Hold: SRAM clock pins one tree level up and a measured minimum on the top's own inputs are not taken (`runs/hold_buffers.rst`).
- Bench: the sequencer's one surviving mutant (number 29 of the draw) is proved by `make front-equiv` to change no output; the sign-off command still counts it. The `lock` segment that catches bank mutant 19 covers one line of bank 0 and its mirror only. `test=reset_hold` checks the AHB-Lite side under a held `rst_n` with a `COMMIT` only, not with an `INVALIDATE`; on the `cmd_ack` fault it fails at the `STATUS` read and the held descriptor writes, and the loss of a `COMMIT` written under the reset is not reached (`runs/reset_hold.rst`).
- Process: a whole `make signoff` from an empty folder is longer than a working session. This build ran over two sessions, resumed from its stamps: the partitions took 2 h 25 min and 2 h to GDS side by side, the top 1 h 20 min to its touch-up stage, 3 h 5 min from there to GDS and 1 h 28 min for its sign-off; the checks across the levels ran beside the sign-off. `make views` ran the top's final stage a second time for a reason not found, with the same database as the result (`runs/credit_rebuild.rst`).
- Integration notes: the tables of `doc/integration.rst` give the clean build's layout figures (the RTL before `baf2f3a`); this build's flat timing, IR drop and sign-off figures stand in `runs/credit_rebuild.rst` and above.
- Release 1.0 is of the RTL before `baf2f3a`. The current RTL has no release: `signoff run --release` passes on this build's bank (28 passed) and sequencer (27 passed), and was not run on its top.
- Sequencer size: the 12-entry quad queue takes it from 28,560 to 42,008 cells in synthesis and from 11.1 to 16.4 mW, most of it in 2,600 more flops with their enable muxes and the 12-way read ports. Clock gates per entry, or a shorter entry lifetime with fewer credits, would cut it; neither is built (`runs/reset_window_quad_rate.rst`). With the four-batch ring and `abc_area` it synthesizes to 48,083 cells (44,343 without buffers and ties, against the sign-off's bar of 60,000) and places at 49,404 (`runs/probe_ring.rst`).
- Reset-window test: it takes the synchronized release at two edges after `rst_n` rises and covers one stale miss on bank 0 at one reset timing. The lock-conflict test depends on the measured queue depths and on the mutant draw's line (`runs/reset_window_quad_rate.rst`).
