# Shikoku-TPS

Shikoku-TPS is the anisotropic probe sequencer and the texel cache banks of a GPU texture unit, in ASAP7 at 1.0 GHz.
It takes one 2x2 quad per cycle, steps up to 16 bilinear probes per pixel along the major axis of the footprint, fetches the texels from four two-way cache banks that miss to L2, and returns one filtered RGBA16 colour per pixel in the order the quads arrived.
The top level holds one sequencer partition (`tps_seq`), four copies of one bank partition (`tps_bank`, 5 SRAM macros each) and its own port, crossbar, accumulator, L2 and AHB-Lite logic.

![routed top level](runs/tps_top_route.png)

The routed top: the four bank partitions and the sequencer (blue), the top's own cells in the south and north strips (grey) and its M9 power straps (orange).

Every level is routed to GDS and has a whole `signoff run --record` on record. The sequencer says SIGNOFF PASS. The bank says SIGNOFF OPEN with its IR drop alone open, after a slew ECO on its routed database. The top's run says SIGNOFF FAIL (21 passed; failed ir, lvs and clocks, which were listed in `signoff/pending` only after the run had started; open routing, drc, slack, electrical and levels), so the design is **not signed off**. Every miss of the three levels now has its row in `signoff/pending`.
RTL freeze is declared at commit `e3ed7e3`, with the die at 461.7 x 245.7 um (113,440 um2, 1.88 to 1), in `doc/specification.rst`.
Bank figures come from the `signoff run --record` run on the layout of the slew ECO of commit `ca1c2ad` (`runs/slew_eco.rst`). Sequencer figures come from the `signoff run --record` run on its layout after the setup ECO of commit `726af0e` (`runs/setup_eco.rst`). Top figures come from the `signoff run --record` run on the layout of the flow of commit `ca1c2ad`, with the configuration of commit `cce4e5a` (`runs/top_route.rst`, `runs/top_signoff.rst`). Its clock tree and routing used the bank's views from before the bank's slew ECO. Bench and mutant figures come from runs of the frozen RTL with the cases of commit `5568c92`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| main clock, setup at SS 0.63 V 100 C | 1.0 GHz | signed off: bank +14.2 ps (after the slew ECO), sequencer +7.1 ps (after the setup ECO); top met (its sign-off slack check fails on hold only), +5.4 ps on the flow's extraction after 161 cells moved to SLVT | `signoff run`, `runs/slew_eco.rst`, `runs/setup_eco.rst`, `runs/top_route.rst` |
| hold at FF | met | bank +10.8 ps, sequencer +7.4 ps; top -5.5 ps on 10 of 18,082 endpoints (a bank's `ret_data` into the accumulator) | `signoff run` |
| clock-pin slew at TT | at most 60 ps | bank 54.5 ps, sequencer 17.9 ps; top 103.3 ps on 6 of 8,590 pins (one leaf 114 um wide) | `signoff run` |
| data slew at SS | at most 320 ps | bank 270 ps, sequencer met; top 409 ps on 64 pins | `signoff run` |
| router and DRC violations | none | bank 0, sequencer 0; top 5 router markers (3 shorts) at the sequencer's south pin row under the M7 straps | `signoff run`, `runs/top_route.rst` |
| coverage | 90% of lines and branches | 100% of 1,011 lines and 407 branches | `signoff run` (top; in CI) |
| `aniso16_cycles` x `probes_per_cycle` | at most 64 | 32 x 2 = 64 | bench `test=workload` |
| `hit_latency_cycles` | at most 28 | 28 | bench `test=workload` |
| 16:1 at 45 degrees and along v | recorded | 42.05 and 48.00 cycles | bench `test=workload` |
| 1:1 stream | recorded | 2.16 cycles a quad | bench `test=workload` |
| `PROBES` | 2 to 4, nearest 120,000 placed cells | 2 | `runs/synth_probes.rst` |
| placed cells | about 120,000 | 260,416 (bank 45,778 x 4, sequencer 32,890, top 44,414), taps and fill aside | `make target-figures` |
| synthesized cells | bank 66,000, sequencer 60,000, top 36,000 (1.5 x planned) | 39,662, 28,560, 31,310 | `make synth` |
| utilization at start of placement | bank 54%, sequencer 58% | 54.8%, 57.8% | floorplan check |
| channels between partitions | at most 12 um | 12 um | floorplan check |
| outline | about 2:1, long side south | 461.7 x 245.7 um (1.88:1), fixed at RTL freeze | top placement |
| SLVT cells | at most 35% per level | 19.3%, 15.4%, 15.6% (synthesis); routed: sequencer 12.0%, top 12.8% | `make synth`, `flow/eco.tcl` |
| static IR drop | 3% per rail (2.4% top, 0.6% partitions) | bank 1.79% (over its 0.6%), sequencer 0.20%; top 13.96% on VDD and 17.24% on VSS at the node where each partition's current is drawn, its own cells 1.56% and 2.77% | `signoff run` |
| power at the workload | recorded | bank 40.2 mW (29.3 mW SRAM), sequencer 11.1 mW, top 184.7 mW in all | `signoff run` |
| global-route overflow | none | bank 0, sequencer 0, top 0 | global route |
| bench | every run passes | top 15 of 15, gatesim 22 of 22 on the flat routed netlist; partitions 14 of 14 and gatesim 22 of 22 each | `signoff run` |
| mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 20 of 20; bank 30 of 30 and 20 of 20; sequencer 29 of 30 and 20 of 20, its survivor proved to change no output | `signoff run`, `make front-equiv`, `runs/partition_mutants.rst` |
| scan shift and reset simulations | pass | 23 chains, 31,697 flops, 144,006 `scan_out` bits; 24 control outputs known after reset (final netlists of every level) | `make scan-sim reset-sim` |
| flat timing | met | setup met at SS (+5.4 ps); hold at FF -15.1 ps on 37 endpoints (bank 1 return data into the accumulator), +11.1 ps inside the banks and +12.7 ps inside the sequencer; clk skew over all levels 101.6 ps and insertion 456.7 ps at SS; hold buffers: bank 4,888, sequencer 2,230, top 8,715 | `make flat-timing` |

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
| `make final-tps_bank` (and the other levels) | clock tree, repair at both corners, routing, slew ECO, fill, setup ECO, final database, timing views and GDS |
| `make signoff` | every level to GDS and its `signoff run`, then flat timing, the scan and reset simulations and the target figures |
| `make model` | the Murphi protocol models (outside CI) |

## Open items

`signoff/pending` lists every sign-off miss with its figure and cause. Open, by class:

- Routing and decks (3 rows: top routing, drc, lvs): the top's router left 5 markers, 3 of them shorts, all at the sequencer's south pin row, where pins stand 70 nm apart and two of the top's M7 strap pairs pass over them (`runs/top_route.rst`). The fix is a top grid whose M7 straps leave the partitions' pin rows free, which needs a new top route (about 3.5 hours). The top's DRC deck ran on 235 of the die's 1,175 windows, as the tool draws them.
- Timing (3 rows: top slack, clocks, electrical): hold at FF -5.5 ps on 10 top endpoints; one top clock leaf 114 um wide (103 ps of slew at TT); 64 top pins over the SS slew limit. The slew ECO that mended the bank, with its hold repair on extracted wiring, is not enabled at the top yet.
- Power (2 rows): the bank's IR drop is 1.79% against its 0.6% share, since it is fed only at its M5 pins. The top reads 13.96% and 17.24% at the single node where each partition's whole current is drawn; its own cells read 1.56% on VDD and 2.77% on VSS, which is over the 2.4% too.
- Levels (1 row): the top stays open while the bank is open.
- Own figures (3 rows): flat timing (hold -15.1 ps at FF on 37 endpoints, and 1,145 drivers without parasitics, the clock load cells among them), the IR drop of the levels added (15.62% and 19.03%, from the top figure above), and the cell count (260,416 against about 120,000). Flat timing, the scan and reset simulations and the target figures ran on the final data of all levels (`runs/flat_timing.rst`).
- Bench: sequencer mutant 25 survives the sign-off draw and is proved by `make front-equiv` to change no output; the sign-off command still counts it. The `lock` segment that catches bank mutant 19 covers one line of bank 0 and its mirror only.
- The top's clock tree and routing were built on the bank's views from before its slew ECO; the bank's abstract is unchanged, and the top's sign-off reads the bank's new layout. The top's flow stages after detailed routing were run from a script with the commands of `flow/physical.mk` rather than by `make`, because `make` began to rebuild the top once the bank's views were rewritten.
- The final databases hold 8,715 hold buffers at the top, 4,888 in each bank and 2,230 in the sequencer.
- The cell count is about 2.2 times the planned 120,000.
