# Shikoku-TPS

Shikoku-TPS is the anisotropic probe sequencer and the texel cache banks of a GPU texture unit, in ASAP7 at 1.0 GHz.
It takes one 2x2 quad per cycle, steps up to 16 bilinear probes per pixel along the major axis of the footprint, fetches the texels from four two-way cache banks that miss to L2, and returns one filtered RGBA16 colour per pixel in the order the quads arrived.
The top level holds one sequencer partition (`tps_seq`), four copies of one bank partition (`tps_bank`, 5 SRAM macros each) and its own port, crossbar, accumulator, L2 and AHB-Lite logic.

![layout of the routed top](runs/tps_top_layout.png)

The top of the clean build (`make signoff` from an empty folder, commit `11ead53`, on the RTL before commit `baf2f3a`), drawn from its GDS (`make layout-picture`): the four banks and the sequencer (white outlines) with their SRAMs (dark boxes), the standard cells by their active area, and the wiring on M2 to M9. The dense band in the south strip is the top's own logic and its buses into the partitions; the dark column at the west edge is the channel without rows that holds that layout's two slew misses.

**The design is not signed off.** Commit `baf2f3a` changed the RTL: `fill_ready` is now the synchronized reset, so the window after reset holds all 256 cycles in which the L2 may answer, and the sequencer takes 12 quad credits, the length of the quad loop, so one-group quads are taken one a cycle (`runs/reset_window_quad_rate.rst`). Commit `bd3640e` fixed the die at the frozen 461.7 x 245.7 um in the top's settings. On this RTL and flow both partitions were built by make in an empty folder and signed off (`runs/credit_rebuild.rst`). The top was built only up to its touch-up before detailed routing, since its detailed route (about 2 h 30 min) and sign-off (about 70 min) did not fit in the same working session; it has no routed layout, sign-off or hand-off views on the current RTL.

- `tps_bank`: **SIGNOFF PASS**, 27 passed, in the run that wrote its figures to `runs/signoff.csv` (`--record`): setup +13.2 ps at SS, hold +3.5 ps at FF, clock-pin slew 52.0 ps at TT, port-register skew 16.2 ps, IR drop 0.83% (VDD) and 0.82% (VSS), mutants 30 of 30 and 20 of 20. Its synthesized netlist is unchanged, and every figure is that of the clean build.
- `tps_seq`: **SIGNOFF PASS**, 27 passed (`signoff run` on the same layout at commit `4653b30`, its record item 20 of 20 against `runs/signoff.csv`): setup +10.2 ps at SS (`in_valid` into the quad queue's coordinates), hold +3.7 ps at FF, clock-pin slew 16.7 ps, port-register skew 11.5 ps, IR drop 0.26% and 0.30%, mutants 29 of 30 (the survivor is the one that `make front-equiv` proves to change no output) and 20 of 20. It grew with the 12-entry quad queue: 42,008 cells in synthesis (28,560 before), 43,210 placed with 304 hold buffers, 71.28 x 147.42 um (58.86 x 120.42 before).
- `tps_top` on the current RTL: floorplan at the frozen die with channels of 9.99 um, placement, clock tree, global route with no overflow and the touch-up stage. On the stage's estimate: setup +7.0 ps at SS on `clk` and -18.0 ps on `hclk` (the clean build's estimate read -31.7 ps there and its extraction passed), hold +8.1 ps at FF, port-register skew 25.4, 30.3 and 33.0 ps at SS, TT and FF (44.9 ps at SS in the clean build), 35 long channel runs moved up in the guides (`scripts/channel_guides_probe.tcl` passes). One clock driver estimates at 70.9 ps of slew at TT, over the 60 ps limit.
- `tps_top` of the clean build (RTL before `baf2f3a`): **SIGNOFF FAIL**, 28 passed; failed: electrical; open: ir. Two data pins in the channel beside the west edge exceeded the 320 ps slew limit at every corner (`wire10897/A` 347.3 ps, `wire3116/A` 329.6 ps at SS), each at the end of a 177 or 187 um run of M3 with no row for a repeater. The IR item is the `tool:` row (the sign-off's one-node figure 2.01% and 1.64%), for which the flat figure stood in and passed. Everything else passed: setup +9.5 ps at SS, hold +5.2 ps at FF, port-register skew 45.0, 37.0 and 32.9 ps at SS, TT and FF on `clk` (at most 50), clock-pin slew 42.1 ps, 0 router markers, DRC and LVS clean. Flat timing of that build met (setup +5.8 ps at SS, hold +3.5 ps at FF, every boundary +11.3 ps of hold or more), flat IR drop was 1.715% and 1.789% in all, and the scan shift and reset simulations passed (`runs/clean_build.rst`, `runs/flat_timing.rst`).
- The partitions' Liberty views hold each arc's latest arrival, so a top that times them by their views reads hold out of them 8 to 10 ps (FF) and about 19 ps (SS) later than flat timing does; the top's hold repair allows for it (`runs/flat_timing.rst`, `doc/integration.rst`).

**Release 1.0** is the clean build of commit `11ead53`, views included (`runs/clean_build.rst`), on the RTL before `baf2f3a`; it does not hold the two mends, and no release has been made of the current RTL.

RTL freeze is declared at commit `e3ed7e3`, with the die at 461.7 x 245.7 um (113,440 um2, 1.88 to 1), in `doc/specification.rst`; the one RTL change since is `baf2f3a`.
The README's figures are those of its own commit's records. Partition figures and the top's estimate come from the build of commit `bd3640e` by make in an empty folder (`runs/credit_rebuild.rst`; the commits after it change documents, records and the bench). The top's sign-off figures, and every figure marked *clean build*, come from `make signoff` on commit `11ead53` (the flow of commit `226f885`, `runs/clean_build.rst`). Where marked *earlier*, a figure comes from the earlier top of record (flow of commit `80dfa7d`, `runs/closure_layouts.rst`) or the first pass (flow of commit `ca1c2ad`, `runs/top_signoff.rst`). The flow's touch-up stage that moves long M2 and M3 runs in the row-less channels up in the guides (`flow/channel_guides.tcl`, commit `7409af8`) ran in this build; its detailed route was started and stopped at 80% of its first iteration (11,939 markers), so none has been completed.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| main clock, setup at SS 0.63 V 100 C | 1.0 GHz | bank +13.2 ps; sequencer +10.2 ps (+5.8 ps with 6 credits); top +9.5 ps in the clean build, +7.0 ps on the current RTL's touch-up estimate (earlier top of record +5.2 ps) | `signoff run`, `runs/credit_rebuild.rst`, `runs/clean_build.rst` |
| hold at FF | met | bank +3.5 ps; sequencer +3.7 ps (+6.8 ps with 6 credits); top +5.2 ps in the clean build, +8.1 ps on the current estimate (earlier: +0.2 ps; first pass -5.5 ps on 10 endpoints) | `signoff run` |
| clock-pin slew at TT | at most 60 ps | bank 52.0 ps; sequencer 16.7 ps; top 42.1 ps in the clean build (first pass 103.3 ps on 6 pins); the current estimate has one clock driver at 70.9 ps | `signoff run`, `flow/touch_eco.tcl` |
| port-register skew | within 5% of the period of the mean at every corner (50 ps on `clk`) | bank 16.2 ps at SS; sequencer 11.5 ps; top 45.0, 37.0 and 32.9 ps at SS, TT and FF on `clk` in the clean build (`l2req_valid_q_reg`, as the touch-up estimate put it), 52.1 ps on `hclk` against 100 ps; 25.4, 30.3 and 33.0 ps on the current estimate | `signoff run`, `flow/touch_eco.tcl` |
| data slew at SS | at most 320 ps | bank and sequencer met; **top missed** in the clean build: 2 pins over at every corner, `wire10897/A` 347.3 ps and `wire3116/A` 329.6 ps at SS, the ends of 177 and 187 um of M3 in the row-less west channel (earlier top of record met; first pass 409 ps on 64 pins) | `signoff run`, `runs/clean_build.rst` |
| router, DRC and LVS | none | bank 0, sequencer 0 (13,404 after its first iteration); top, in the clean build, 0 router markers in one detailed route of 2 h 26 min on 14 threads (18,231, 2,437, 1,425, 33, 7, 7, 0), DRC (258 rules) and LVS pass | `signoff run`, `runs/clean_build.rst` |
| static IR drop | 3% per rail: 1.5% top, 1.5% each partition | bank 0.83% on VDD and 0.82% on VSS; sequencer 0.26% and 0.30%; top, in the clean build: flat 1.715% and 1.789% in all, 0.899% and 0.950% for the top's part (partition pins up to 0.894% and 0.950%, top cells up to 0.899% and 0.910%), standing in for the sign-off's one-node figure of 2.01% and 1.64%, a `tool:` row | `signoff run`, `make ir-levels`, `runs/ir_levels.rst` |
| die | at most 113,440 um2; 461.7 x 245.7 um, fixed at RTL freeze | 461.7 x 245.7 um (113,440 um2), set in `flow/settings/tps_top.tcl` | floorplan check (`scripts/check_floorplan.py`) |
| hold buffers | recorded | bank 1,778 final (4,888 in the first pass); sequencer 304 (222 with 6 credits, 2,230 in the first pass); top 4,460 in the clean build (8,715 in the first pass); traced to clock wires timed at M5's resistance while 97% of them route on M2 to M4, and at the top to leaves made later by skew delay stages and the allowance for the views' latest-arrival arcs | `runs/hold_buffers.rst`, `make flat-timing` |
| coverage | 90% of lines and branches | 100% of 1,009 lines and 407 branches | `signoff run` (top; in CI) |
| `aniso16_cycles` x `probes_per_cycle` | at most 64 | 32 x 2 = 64 | bench `test=workload` |
| `hit_latency_cycles` | at most 28 | 28 | bench `test=workload` |
| 16:1 at 45 degrees and along v | recorded | 42.05 and 48.00 cycles | bench `test=workload` |
| 1:1 stream | recorded | 2.00 cycles a quad (2.16 with 6 credits) | bench `test=workload` |
| quad port rate | one quad a cycle | 1.00 cycles a quad for one-group and for mask-0 quads at `PROBES` = 2, 3 and 4 (1.99 with 6 credits) | bench `test=quad_rate`, `make bench-probes` |
| window after reset | 256 cycles that take and discard fills | `fill_ready` 1 in all 256; a beat 1 at the 256th counted cycle is discarded | bench `test=reset_window`, `make bench-probes` |
| `PROBES` | 2 to 4 | 2, the value nearest the first estimate | `runs/synth_probes.rst` |
| placed cells | recorded (first estimate about 120,000) | bank 42,671 x 4 and sequencer 43,210 on the current RTL; 242,213 in the clean build (sequencer 30,902, top 40,627); 260,416 in the first pass; the specification's Size section gives the split | `make target-figures`, `signoff run` |
| synthesized cells | bank 66,000, sequencer 60,000, top 36,000 (1.5 x planned) | 39,662, 42,008, 31,427 (sequencer 28,560 and top 31,310 with 6 credits) | `make synth` |
| utilization at start of placement | bank 54%, sequencer 58% | 54.8%, 57.9% | floorplan check |
| channels between partitions | at most 12 um | 9.99 um in the frozen die (12 um with 6 credits) | top floorplan |
| SLVT cells | at most 35% per level | 19.3%, 17.4%, 14.7% (synthesis); routed, in the clean build: bank 15.1%, sequencer 13.0%, top 14.3% | `make synth`, `make target-figures` |
| power at the workload | recorded | bank 40.2 mW (29.3 mW SRAM), sequencer 16.4 mW (11.1 mW with 6 credits), top 184.7 mW in all in the clean build (171.7 mW in the partitions) | `signoff run` |
| global-route overflow | none | bank 0, sequencer 0, top 0 on the current RTL | global route |
| bench | every run passes | top 16 of 16; partitions 14 of 14 and gatesim 22 of 22 each; top gatesim 22 of 22 on the clean build's flat routed netlist | `signoff run` |
| mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 20 of 20 with `test=lock_conflict` (29 of 30 on the new RTL without it); bank 30 of 30 and 20 of 20; sequencer 29 of 30 and 20 of 20, its survivor proved to change no output | `signoff run`, `make front-equiv`, `runs/reset_window_quad_rate.rst`, `runs/partition_mutants.rst` |
| scan shift and reset simulations | pass | clean build: 23 chains, 31,697 flops, 144,476 `scan_out` bits compared over 7,673 cycles; 24 control outputs known after reset (final netlists of the clean build) | `make scan-sim reset-sim` |
| flat timing | met | clean build, met in every session: setup +5.8 ps at SS (the sequencer; the top's own logic +9.5 ps), hold +3.5 ps at FF (inside the banks), every boundary +11.3 ps of hold or more; 0 unannotated drivers; clock balance of every copy within 50 ps (worst +21.1 ps, `u_bank3` at FF); skew over all levels 97.2 ps, insertion 465.7 ps at SS (earlier top of record: hold -2.8 ps on 46 endpoints; first pass -15.1 ps on 37) | `make flat-timing target-figures`, `runs/flat_timing.rst` |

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
| `make bench-probes` | the bench's `reset_window` and `quad_rate` tests at `PROBES` = 3 and 4, on a copy of the RTL outside the checkout (Verilator) |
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
| `openroad -exit scripts/channel_guides_probe.tcl` | global-route guides on M2 and M3 inside the top's row-less channels, failing on a run over 20 um (`runs/channel_slew.rst`) |
| `openroad -exit scripts/grid_probe.tcl` | a level's grid drop with part of its power, for designing the grid (`runs/power_grid.rst`) |
| `make model` | the Murphi protocol models (outside CI) |

## Open items

`signoff/pending` lists every sign-off miss with its figure and cause. Open, by class:

- Top data slew (`tps_top:electrical`): two pins over 320 ps in the clean build, at the ends of 177 and 187 um runs of M3 in the channel between the west die edge and `u_bank0` (`scan_in[0]` into `u_bank0`, and the AHB read data out to `ahb_hrdata[17]`). The channel holds no rows, so no repeater can stand between the ends; the global route chose M3, and the touch-up stage's estimate read both under the limit (a placement estimate of the same database reads 229.7 and 276.8 ps where the extraction reads 347.3 and 329.6 ps). Two attempts missed (`runs/channel_slew.rst`): the long runs moved to M5 on the routed top and routed again (`scripts/channel_eco_trial.tcl`) left the router 1,009 markers after two iterations of 33 to 37 minutes, 980 of them on clock nets in the south strip that it had not been asked to touch; and the channels closed to M2 and M3 in the touch-up stage's global route still left 35 runs over 20 um of M3 in them (`scripts/channel_guides_probe.tcl`; 48 before), while the estimate's port-register skew rose from 44.9 to 55.4 ps and its hold at FF fell from +8.1 to -6.4 ps. Neither is in the flow. The third, now in the flow's touch-up stage and not yet routed in detail, moves the guide boxes of long M2 and M3 runs in the channels two layers up before the one detailed route (`flow/channel_guides.tcl`): on the clean build's database the probe goes from 48 runs over 20 um to none, and on the current RTL's from 53 to none (`runs/credit_rebuild.rst`), and the detailed-route stage's own global route keeps them. Rows in the channels from a new floorplan stay the other way.
- Top output slew: the AHB output buffers are BUFx2 cells in the south strip, 106 to 169 um of wire from their west-edge pins, and the flow's extraction reads up to 359.4 ps at `ahb_hrdata[5]` into the SDC's 5 fF (330.1 ps at `ahb_hrdata[8]`, whose wire is already on M5). The sign-off sets no slew limit on ports, but a receiving cell at the chip level would see it (`runs/channel_slew.rst`).
- Top channels: the channels between the partitions and beside the west edge hold no rows, so a repeater that repair places there is moved into a strip, and the channel's wire stays undriven in between (`runs/closure_layouts.rst`). Rows in the channels need the top built again from its floorplan.
- Power: the top's sign-off draws each partition's whole current at one node, also in signoff 1.6d (run again in the clean build: 2.0066% and 1.6399%), so `tps_top:ir` is a `tool:` row and `make ir-levels` stands in and passes (`runs/ir_levels.rst`). Under the release bars that row fails the top's release run.
- Timing views: each arc of a partition's Liberty view is its latest arrival, so hold read through the views is optimistic by the spread between the partition's latest and earliest paths (bank 8.4 ps median and 10.6 ps at most at FF; `runs/flat_timing.rst`). The top's hold repair takes the partitions' arcs at 0.90 early for it, and flat timing is the check across the boundaries; the probe was not run on the top's own view.
- Views: the shift-mode SDC of the top, read in plain `sta`, times AHB inputs into `D` pins of gated descriptor registers at -30.8 ps of hold at SS on the earlier top of record; in shift those pins carry no data, but the SDC does not say so (`runs/closure_layouts.rst`). Not measured on the clean build.
- Hold buffers at the top: 4,460 in the clean build. With the clock nets above the leaves on M4 to M7, global route adds few; the leaf nets stay on M2 and M3 whatever the clock layer range, and most buffers before detailed routing serve the leaves that the skew delay stages make later (`runs/hold_buffers.rst`).
- Clock insertion: the sequencer's branch carries delay stages that only add on-chip variation (specification, Clock trees).
- Hold: SRAM clock pins one tree level up and a measured minimum on the top's own inputs are not taken (`runs/hold_buffers.rst`).
- Bench: the sequencer's one surviving mutant (number 29 of the draw on the current RTL, 25 before) is proved by `make front-equiv` to change no output; the sign-off command still counts it. The `lock` segment that catches bank mutant 19 covers one line of bank 0 and its mirror only.
- Process: a whole `make signoff` from an empty folder is longer than a working session, and the build folder did not outlast the session before this build. The clean build ran over two sessions, resumed from its stamps (about 8 h 40 min by parts on 15 cores). On the current RTL the partitions took 2 h 25 min and 2 h to GDS side by side and the top 1 h 20 min to its touch-up stage (`runs/credit_rebuild.rst`); its detailed route (about 2 h 30 min), fill, ECO, sign-off (about 70 min) and the checks across the levels (about 45 min) remain. The `signoff` target runs the checks across the levels whatever the levels say, and the target figures after flat timing has ended.
- Release 1.0 is declared on the clean build with the top not signed off, on the RTL before `baf2f3a`. `signoff run --release` passed on the clean build's bank (28 passed) and sequencer (27 passed); it was not run on the clean build's top, where the failed electrical item and the open IR row each fail it. The current RTL has no release.
- Top on the current RTL: not routed, so none of its sign-off items, flat timing, flat IR drop, scan and reset simulations, target figures or views has run on it. Its touch-up estimate lists a clock driver (`wire7464`) at 70.9 ps of slew at TT, over the 60 ps limit on clock pins.
- Sequencer size: the 12-entry quad queue takes it from 28,560 to 42,008 cells in synthesis and from 11.1 to 16.4 mW, most of it in 2,600 more flops with their enable muxes and the 12-way read ports. Clock gates per entry, or a shorter entry lifetime with fewer credits, would cut it; neither is built (`runs/reset_window_quad_rate.rst`).
- `PROBES` = 3: a 16:1 quad along u takes 28 cycles, not `ceil(64 / 3)` = 22, before and after the credit change; the value of record is 2 (`runs/reset_window_quad_rate.rst`).
- Reset-window test: it takes the synchronized release at two edges after `rst_n` rises and covers one stale miss on bank 0 at one reset timing. The lock-conflict test depends on the measured queue depths and on the mutant draw's line (`runs/reset_window_quad_rate.rst`).
