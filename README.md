# Shikoku-TPS

Shikoku-TPS is the anisotropic probe sequencer and the texel cache banks of a GPU texture unit, in ASAP7 at 1.0 GHz.
It takes one 2x2 quad per cycle, steps up to 16 bilinear probes per pixel along the major axis of the footprint, fetches the texels from four two-way cache banks that miss to L2, and returns one filtered RGBA16 colour per pixel in the order the quads arrived.
The top level holds one sequencer partition (`tps_seq`), four copies of one bank partition (`tps_bank`, 5 SRAM macros each) and its own port, crossbar, accumulator, L2 and AHB-Lite logic.

![placed bank partition](runs/tps_bank_place.png)

The placed bank partition: the two data macros in the north corners, the tag macros and FIFO above the south pin edge.

This is the trial netlist: the design is placed at every level. It is **not signed off**; clock trees, routing, GDS and the full sign-off runs are still open (see below).
Figures come from the commit that adds the second repair round to `flow/place.tcl` (placement) and the bench and mutant runs of commit `20aade5`, whose RTL is the same; the runs are recorded in `runs/`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| main clock, setup at SS 0.63 V 100 C | 1.0 GHz; WNS no worse than -50 ps at placement | placed: bank +22.3 ps, sequencer +20.6 ps, top -45.1 ps (own paths; partitions have no timing views yet) | `make place-<level>`, `runs/placement_timing.rst` |
| hold at FF | met | no clock tree yet; with ideal clocks the bank's data SRAM inputs miss their 50 ps hold by 14 ps | `runs/placement_timing.rst` |
| `aniso16_cycles` x `probes_per_cycle` | at most 64 | 32 x 2 = 64 | bench `test=workload` |
| `hit_latency_cycles` | at most 28 | 28 | bench `test=workload` |
| 16:1 at 45 degrees and along v | recorded | 42.05 and 48.00 cycles | bench `test=workload` |
| 1:1 stream | recorded | 2.16 cycles a quad | bench `test=workload` |
| `PROBES` | 2 to 4, nearest 120,000 placed cells | 2 | `runs/synth_probes.rst` |
| placed cells | about 120,000 | 235,479 (bank 42,003 x 4, sequencer 31,416, top 36,051) | placement |
| synthesized cells | bank 66,000, sequencer 60,000, top 36,000 (1.5 x planned) | 39,662, 28,560, 31,310 | `make synth` |
| utilization at start of placement | bank 54%, sequencer 58% | 54.8%, 57.8% | floorplan check |
| channels between partitions | at most 12 um | 12 um | floorplan check |
| outline | about 2:1, long side south | 461.7 x 245.7 um (1.88:1) | top placement |
| SLVT cells | at most 35% per level | 19.3%, 15.4%, 15.6% (synthesis) | `make synth` |
| static IR drop | 3% per rail (2.4% top, 0.6% partitions) | not measured | |
| global-route overflow at placement | none | bank 0, sequencer 0, top 2 | congestion estimate |
| bench | every run passes | 11 of 11 | `signoff run --only design,bench` |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | `signoff run --only bench,mutants` |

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
| `make ci` | reference model tests, `signoff run --only lock,design,bench` and mutants, synthesis of every level, `signoff run --early` on every level, the bank through global placement and scan, and the floorplan check |
| `make synth` | synthesis of every level at the SS corner |
| `make place-tps_bank` (and the other levels) | floorplan, power grid, scan, placement |
| `make model` | the Murphi protocol models (outside CI) |

## Open items

The design is placed, not routed. These items are open, and `signoff/pending` lists the sign-off checks that cannot pass yet:

- Clock trees, timing repair at both corners, routing, antenna repair, fill, GDS and the full `signoff run` at every level.
- Partition timing views (LEF and Liberty per corner) for the top, flat timing across both levels, and the hold-buffer count per level.
- The scan shift simulation through every chain, the four-state reset simulation in Icarus, and the scripts for utilization, skew, insertion delay, SLVT share, IR drop of the levels added, and clock-tree slew.
- The top's last setup misses at placement are the wires to its north scan pins and west AHB-Lite pins, and the partitions' paths are not yet timed at the top.
- The placed cell count is about 1.9 times the planned 120,000. The blend lanes and the top's queues are where the cells are.
- Coverage is not yet in CI. It joins at RTL freeze, which has not been declared.
- The IR-drop sources on the top's M8 and M9 straps are not yet given to sign-off.
