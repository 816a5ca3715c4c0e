# Shikoku-TPS

Shikoku-TPS is the anisotropic probe sequencer and the texel cache banks of a GPU texture unit, in ASAP7 at 1.0 GHz.
It takes one 2x2 quad per cycle, steps up to 16 bilinear probes per pixel along the major axis of the footprint, fetches the texels from four two-way cache banks that miss to L2, and returns one filtered RGBA16 colour per pixel in the order the quads arrived.
The top level holds one sequencer partition (`tps_seq`), four copies of one bank partition (`tps_bank`, 5 SRAM macros each) and its own port, crossbar, accumulator, L2 and AHB-Lite logic.

![layout of the routed top](runs/tps_top_layout.png)

The top of this landing, with its slew ECO, touch-up ECO and flavour round, drawn from its GDS (`make layout-picture`): the four banks and the sequencer (white outlines) with their SRAMs (dark boxes), the standard cells by their active area, and the wiring on M2 to M9. The dense band in the south strip is the top's own logic and its buses into the partitions.

The design is **not signed off**. `tps_bank` and `tps_seq` are at SIGNOFF PASS, and both pass `signoff run --release`; the top says SIGNOFF OPEN with only its IR item open, under a `tool:` row (its release run fails on that row alone), and flat timing across the levels misses hold at FF by 2.8 ps.

- `tps_bank`: SIGNOFF PASS, 27 passed, after its slew ECO with the rule that upsizes clock drivers below BUFx12 and splits larger ones: setup +13.2 ps at SS, hold +3.5 ps at FF, clock-pin slew 52.0 ps at TT, IR drop 0.83% (`runs/closure_layouts.rst`). `signoff run --release` on the same layout: SIGNOFF PASS, 28 passed.
- `tps_seq`: SIGNOFF PASS, 26 passed, after its slew ECO with an 8 ps hold repair on extracted wiring: setup +5.8 ps, hold +6.8 ps. `signoff run --release` also passes (27 passed).
- `tps_top`: SIGNOFF OPEN, 28 passed, on the top routed three times (detailed route, slew ECO, touch-up ECO, each a whole route) with the flavour round of its setup ECO (flow of commit `80dfa7d`): routing, DRC, LVS, slack, clocks, electrical, power, levels and the bench pass; open is only the sign-off's one-node IR figure (2.01% and 1.64%), a `tool:` row, for which the flat figure stands in and passes (1.715% and 1.789% in all, 0.909% and 0.950% for the top's part). Setup +5.2 ps at SS, hold +0.2 ps at FF, port-register skew 37.3 ps at SS, clock-pin slew 42.9 ps at TT (`runs/closure_layouts.rst`).
- Flat timing of the three levels (`make flat-timing`): setup met in every session; hold at FF misses by 2.8 ps on 46 of the top's endpoints, the worst ten at the `res_data` outputs, whose result registers are clocked 41.9 ps before the partition register that the output budget refers to, and by 0.4 ps across bank 1 into the top (`runs/flat_timing.rst`).
- The flow of this commit repairs the top once before its one detailed route (`flow/touch_eco.tcl`, `STAGE=estimate`): clock nets above the leaves on M4 to M7, partition branch delay stages taken out where the global route shows them late, buffers moved back onto their way, port registers aimed at the mean at SS and FF, and hold repaired in both modes with more margin on port paths, with the early delay of data wires derated to 0.4, since the global route's estimate read the wire of the one path that missed hold in the second trial 40 ps slower than its extraction (`runs/estimate_correlation.rst`), and with 30% of the capacitance limit kept free. Its third trial (`build/topV`, 0 router markers in one route of 2 h 32 min on 14 threads) passes slack, clocks, electrical and routing in a partial sign-off: setup +8.9 ps at SS, hold +1.2 ps at FF, port-register skew 41.3 ps at SS, clock-pin slew 44.9 ps, worst pin 11.1 fF (`runs/closure_layouts.rst`). Its flat timing misses hold by 2.3 ps at FF from bank 1 into the top's accumulator, where the top's own sign-off, timing the bank by its view, reads the worst of these paths (`u_bank1/ret_data[99]` into the accumulator) at +16.4 ps at SS and the flat run at -0.1 ps (`runs/flat_timing.rst`). The layout of record above is that of commit `80dfa7d`'s flow.
- `make signoff` from an empty folder (`runs/clean_build.rst`): both partitions came out byte for byte as their layouts of record and say **SIGNOFF PASS** (sequencer 27 passed, bank 28 passed), 2 h 39 min after the start for the bank. The top was built to the start of its detailed route (3 h 38 min from the start) and the run was stopped there; it resumes from its stamps.

RTL freeze is declared at commit `e3ed7e3`, with the die at 461.7 x 245.7 um (113,440 um2, 1.88 to 1), in `doc/specification.rst`.
Figures in the table come from: the bank's and the sequencer's `signoff run --record` on their layouts of the flow of commit `3d04009` (`runs/closure_layouts.rst`); the top's `signoff run --record` on its layout of the flow of commit `80dfa7d` (slew ECO, touch-up ECO, flavour round), with the configuration of commit `dc7c9b5` (`runs/closure_layouts.rst`); `make flat-timing`, `make ir-levels`, `make target-figures` and `make scan-sim reset-sim` on those three signed-off layouts (`runs/flat_timing.rst`, `runs/ir_levels.rst`); where marked *no ECO*, the top's earlier record on its layout without the slew ECO (flow of commit `f393fa3`); and, where marked first pass, the top's run on the layout of the flow of commit `ca1c2ad` (`runs/top_signoff.rst`). The one-route trials (`build/topS`, flow of commit `e1f9cf9`, `build/topU`, flow of commit `cce946c`, and `build/topV`, flow of commit `97467a8`) have partial sign-off runs only, which are not of record. The clean build's partition verdicts come from `make signoff` on commit `97467a8` in an empty folder (`runs/clean_build.rst`). The README's figures are those of its own commit's records.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| main clock, setup at SS 0.63 V 100 C | 1.0 GHz | bank +13.2 ps; sequencer +5.8 ps; top +5.2 ps (+6.7 ps no ECO, after 49 cells moved to SLVT from -26.0 ps) | `signoff run`, `runs/closure_layouts.rst` |
| hold at FF | met | bank +3.5 ps; sequencer +6.8 ps; top +0.2 ps (-2.8 ps on 5 of 18,082 endpoints no ECO; -5.5 ps on 10 endpoints in the first pass) | `signoff run` |
| clock-pin slew at TT | at most 60 ps | bank 52.0 ps; sequencer met; top 42.9 ps (66.6 ps on 3 of 8,590 pins no ECO; 103.3 ps on 6 pins in the first pass) | `signoff run` |
| port-register skew | within 5% of the period of the mean at every corner (50 ps on `clk`) | bank 16.2 ps at SS; sequencer 9.2 ps; top 37.3, 31.7 and 31.4 ps at SS, TT and FF on `clk`, 62.8 ps on `hclk` against 100 ps (64.9 ps at SS on 162 of 1,186 port registers no ECO) | `signoff run`, `flow/touch_eco.tcl` |
| data slew at SS | at most 320 ps | bank, sequencer and top met (top no ECO: 377.6 ps, 67 pins over, and one pin at 24.5 fF against 23.04 fF; first pass: 409 ps on 64 pins) | `signoff run` |
| router, DRC and LVS | none | bank 0, sequencer 0; top 0 router markers in each of its three whole routes (the last: 15,960, 2,534, 1,974, 208, 23, 9, 7, 7, 0 in 2 h 29 min on 14 threads), DRC and LVS pass (first pass: 5 markers and 3 shorts at the sequencer's pin row) | `signoff run`, `runs/closure_layouts.rst` |
| static IR drop | 3% per rail: 1.5% top, 1.5% each partition | bank 0.83% on VDD and 0.82% on VSS; sequencer 0.21% and 0.20%; top: flat 1.715% and 1.789% in all, 0.909% and 0.950% for the top's part (partition pins up to 0.894% and 0.950%, top cells up to 0.909% and 0.832%), standing in for the sign-off's one-node figure of 2.01% and 1.64%, a `tool:` row | `signoff run`, `make ir-levels`, `runs/ir_levels.rst` |
| die area | at most 113,440 um2 | 113,440 um2 (461.7 x 245.7 um) | top floorplan |
| hold buffers | recorded | bank 1,391 at the tree, 1,778 final (4,888 in the first pass); sequencer 222 final (2,230); top 3,970 final: 2,153 at the tree, 1,442 at global route, the rest in its ECOs (8,715 in the first pass); traced to clock wires timed at M5's resistance while 97% of them route on M2 to M4 | `runs/hold_buffers.rst`, `make flat-timing` |
| coverage | 90% of lines and branches | 100% of 1,011 lines and 407 branches | `signoff run` (top; in CI) |
| `aniso16_cycles` x `probes_per_cycle` | at most 64 | 32 x 2 = 64 | bench `test=workload` |
| `hit_latency_cycles` | at most 28 | 28 | bench `test=workload` |
| 16:1 at 45 degrees and along v | recorded | 42.05 and 48.00 cycles | bench `test=workload` |
| 1:1 stream | recorded | 2.16 cycles a quad | bench `test=workload` |
| `PROBES` | 2 to 4 | 2, the value nearest the first estimate | `runs/synth_probes.rst` |
| placed cells | recorded (first estimate about 120,000) | 241,538 in the final databases of this landing (bank 42,671 x 4, sequencer 30,902, top 39,952); 260,416 in the first pass; the specification's Size section gives the split | `make target-figures`, `signoff run` |
| synthesized cells | bank 66,000, sequencer 60,000, top 36,000 (1.5 x planned) | 39,662, 28,560, 31,310 | `make synth` |
| utilization at start of placement | bank 54%, sequencer 58% | 54.8%, 57.8% | floorplan check |
| channels between partitions | at most 12 um | 12 um | floorplan check |
| SLVT cells | at most 35% per level | 19.3%, 15.4%, 15.6% (synthesis); routed: bank 15.1%, sequencer 13.0%, top 14.2% | `make synth`, `make target-figures` |
| power at the workload | recorded | bank 40.2 mW (29.3 mW SRAM), sequencer 11.1 mW, top 184.4 mW in all (171.7 mW in the partitions) | `signoff run` |
| global-route overflow | none | bank 0, sequencer 0, top 0 | global route |
| bench | every run passes | top 15 of 15, gatesim 22 of 22 on the flat routed netlist; partitions 14 of 14 and gatesim 22 of 22 each | `signoff run` |
| mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 20 of 20; bank 30 of 30 and 20 of 20; sequencer 29 of 30 and 20 of 20, its survivor proved to change no output | `signoff run`, `make front-equiv`, `runs/partition_mutants.rst` |
| scan shift and reset simulations | pass | 23 chains, 31,697 flops, 144,476 `scan_out` bits compared over 7,673 cycles; 24 control outputs known after reset (final netlists of the three signed-off levels of this landing) | `make scan-sim reset-sim` |
| flat timing | met | setup met in every session (worst +5.2 ps at SS); hold at FF -2.8 ps on 46 of the top's endpoints (TNS -50.4 ps; the worst ten at the `res_data` outputs) and -0.4 ps from bank 1 into the top; 0 unannotated drivers; clock balance of every copy within 50 ps (worst +49.0 ps, u_bank3 at FF); skew over all levels 121.9 ps, insertion 488.8 ps at SS (no ECO: hold -2.8 ps on 34 endpoints; first pass: -15.1 ps on 37) | `make flat-timing target-figures`, `runs/flat_timing.rst` |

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
| `make ci` | reference model tests, `signoff run --only lock,design,bench` and mutants, the proof of `make front-equiv`, synthesis of every level, `signoff run --early` on every level, the bank through global placement and scan, and the floorplan check |
| `make front-equiv` | Yosys proof that sequencer mutant 25 of the sign-off draw changes no output, and its self-test |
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
| `openroad -exit scripts/grid_probe.tcl` | a level's grid drop with part of its power, for designing the grid (`runs/power_grid.rst`) |
| `make model` | the Murphi protocol models (outside CI) |

## Open items

`signoff/pending` lists every sign-off miss with its figure and cause. Open, by class:

- Top, one route: the top of record was routed in full three times, since the slew ECO's and the touch-up ECO's incremental routes each stopped on DRT-1231 (no access point) at a scan pin that the ECO had not touched, and each of those whole routes took 2 h 20 min to 2 h 54 min. The flow of this commit routes the top once. Its third trial (`build/topV`) passes slack, clocks, electrical and routing in a partial sign-off (`runs/closure_layouts.rst`); DRC, LVS and the rest were not run on it, and no sign-off of it is of record. In the clean build's top two L2 request port registers read 44.9 ps late at SS on the touch-up stage's estimate, behind a clock path that is SLVT throughout, which the routed skew would take to about 52 ps against 50 if it moves as in the third trial; upsizing the slowest buffer on that path (`wire7248`, BUFx6f to BUFx12f) gained 2.4 ps at SS and lost 3.1 ps at FF on the estimate and was not kept (`runs/clean_build.rst`). The stage of this commit also repairs hold with the partitions' clock-to-output arcs derated to 0.90 early, for the 16.5 ps by which bank 1's view put its return path later than the flat timing; no route of that change has run.
- Top port-register skew: met on the top of record (37.3 ps at SS against 50 ps) by the touch-up ECO's delay buffers ahead of the early leaves. The cause, the tree builder's coarse balance of gated against free branches, stays; a rebuilt top should balance them in its clock stage.
- Flat timing: hold at FF -2.8 ps on 46 of the top's endpoints (the worst ten at the `res_data` outputs, whose result registers are clocked 41.9 ps before the output's reference register in bank 1) and -0.4 ps from bank 1 into the top, while the top's own sign-off passes hold at +0.2 ps (`runs/flat_timing.rst`). On the third trial only bank 1's return data into the accumulator misses (-2.3 ps at FF on six endpoints), which the top's own timing with the bank's view reads at +16.4 ps at SS: the view's arc reaches the top 16.5 ps later than the flat timing of that copy, which the touch-up stage now covers in hold repair (not yet routed).
- Views: the shift-mode SDC of the top, read in plain `sta`, times AHB inputs into `D` pins of gated descriptor registers at -30.8 ps of hold at SS; in shift those pins carry no data, but the SDC does not say so (`runs/closure_layouts.rst`). The top's views were written with the commands of `flow/views.mk`, not by `make views`, which set out to rebuild the bank's grid stage whose script changed after the bank was built.
- Power: the top's sign-off draws each partition's whole current at one node, also in signoff 1.6d (run again on the top of record), so `tps_top:ir` is a `tool:` row and `make ir-levels` stands in (`runs/ir_levels.rst`). The one node reads 2.01% and 1.64% (13.86% and 17.19% on the first-pass grid); the flat figure on the top of record is 1.715% and 1.789%, 0.909% and 0.950% for the top's part.
- Hold buffers at the top: 4,295 in the third one-route trial and 4,156 in the second (3,970 on the top of record, 4,520 in the first trial). With the clock nets above the leaves on M4 to M7, global route adds 348 instead of 1,442 (TNS at the start of that repair -1.38 ns instead of -7.43 ns); the router keeps the 1,090 leaf nets on M2 and M3 whatever the clock layer range, and the touch-up before detailed routing adds 1,655, most of them behind the leaves that its skew delay stages make later (`runs/hold_buffers.rst`).
- Top channels: the channels between the partitions and beside the west edge hold no rows, so a repeater that repair places in a channel is moved up to 140 um into a strip by legalization, and the channel's wire stays undriven in between (`runs/closure_layouts.rst`). Rows in the channels need the top built again from its floorplan.
- Clock insertion: the sequencer's branch carries delay stages that only add on-chip variation (specification, Clock trees).
- Hold: SRAM clock pins one tree level up and a measured minimum on the top's own inputs are not taken (`runs/hold_buffers.rst`).
- Bench: sequencer mutant 25 survives the sign-off draw and is proved by `make front-equiv` to change no output; the sign-off command still counts it. The `lock` segment that catches bank mutant 19 covers one line of bank 0 and its mirror only.
- Process: the layouts of record were built from scripts with the stage commands of `flow/physical.mk` in separate folders. `make signoff` from an empty folder (`runs/clean_build.rst`) built both partitions byte for byte as their layouts of record and signed them off (SIGNOFF PASS), and built the top to the start of its detailed route in 3 h 38 min; it was stopped there and resumes from its stamps. By the stage times the whole run takes about 8 hours on 15 cores (not a measured figure), longer than the six hours in which a session lands its work.
- Release 1.0 is not declared: it needs one clean `make signoff` with the top signed off. `signoff run --release` passes on the bank (28 passed) and on the sequencer (27 passed); on the top of record it says SIGNOFF FAIL with 29 passed, failed only on the `ir` tool row, which the release bars do not let stand open (`runs/closure_layouts.rst`).
