Top clock tree, scan order and routing
======================================

The first tree of the top (flow of commit ``a5db7d5``) reached setup of -336.9 ps at SS and needed 10,497 hold buffers, and its global route had not converged after 26 extra iterations of a second round when it was stopped.
This record covers the three causes found in that run and the runs that followed, all on the same placed database of the top and the routed partitions' views.

Causes
------

The tree builder put the five partition clock pins on a macro tree of its own and gave the top's registers and its clock gates separate chains of delay buffers from the root, to meet the partitions' insertion delay.
Two registers of the top then shared only the first 75 ps of their clock paths (``wire7228``), and the 5% derates on the rest left most short paths short of hold.
``report_clock_latency`` read the top's registers from 311.6 ps to 622.6 ps at SS.

The scan chains had been stitched by location before the tree, in strips sorted by height only. At the top, where a chain runs along the whole south strip, consecutive flops lay up to half the die apart, and the three top chains held 229.6 mm of flop-to-flop distance. Most of the global-route demand in the strip came from them.

The worst setup paths were the scan ports in ``func``: ``scan_in[12]`` to ``u_bank3/scan_in[0]`` arrived 296 ps after its last buffer, over about 400 um of wire from the north edge, against an outside budget of 60% of the period that the scan ports had been given in ``func``:

.. code-block:: text

   Startpoint: scan_in[12] (input port clocked by clk)
   Endpoint: u_bank3 (rising edge-triggered flip-flop clocked by clk)
        1   65.3   35.2   52.2 1292.2 ^ place5825/Y (BUFx16f_ASAP7_75t_L)
                  894.2  296.3 1588.6 ^ u_bank3/scan_in[0] (tps_bank)
                               -344.3   slack (VIOLATED)

The partitions' timing views carry no slew limit on their input pins, so the 894 ps at that pin went unrepaired.

Fixes
-----

- The partitions' clock pins are taken off the net before the tree, which is then built for the top's own sinks. Each partition pin gets a buffer beside it, fed from the net ahead of the tree's first branching buffer, and delay stages go into a common chain ahead of that buffer and into each early branch until every partition's mean register arrival (pin latency plus the midpoint of its view's clock tree paths) lies near the top's mean (``flow/cts.tcl``).
- After the tree, each top chain is put in order again leaf by leaf, nearest first, with synchronizer pairs kept together and the last flop kept last.
- The flow sets a 320 ps slew limit on the whole top, so that repair sees the partitions' input pins.
- In ``func`` the scan ports carry no data, since ``scan_en`` holds every flop on D. Their budget is now 20% of their clock's period, which keeps them timed and leaves the wires from the north edge to the farthest partition inside the period.

Results
-------

.. code-block:: text

   Top registers' mean clock arrival 441.9 ps at the slow corner
     u_bank0 registers' mean arrival 434.2 ps (-7.7)
     u_bank1 registers' mean arrival 448.2 ps (+6.3)
     u_bank2 registers' mean arrival 454.1 ps (+12.3)
     u_bank3 registers' mean arrival 439.8 ps (-2.1)
     u_seq registers' mean arrival 438.1 ps (-3.8)
   Scan order by leaf: 34715 um of flop-to-flop distance, was 229590 um

.. list-table::
   :header-rows: 1

   * - run
     - top registers' latency, SS
     - hold buffers at the tree
     - setup at the tree, SS
     - global route
   * - stock tree (``a5db7d5``)
     - 311.6 to 622.6 ps
     - 10,497
     - -336.9 ps
     - not converged after 26 extra iterations of a second round
   * - partition branches
     - mean 441.9 ps
     - 8,524
     - -289.4 ps
     - not run
   * - branches, scan order, slew limit, scan budget
     - mean 441.9 ps
     - 7,134
     - +3.7 ps (hclk -26.7 ps)
     - no overflow, 667 mm of wire

After global routing the setup slack stood at -30.5 ps at SS and hold at -12.9 ps at FF, with no overflow.
Detailed routing then stopped at pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_bank0/clk (tps_bank).
   [ERROR DRT-0073] No access point for u_bank1/clk (tps_bank).

The partitions' pins lie on their own M3 tracks (0.036 um pitch). The macro placement snapped the partitions to the site grid (0.054 um) only, so ``u_bank0`` and ``u_bank1`` stood half a track off the top's M3 grid, while ``u_bank2``, ``u_bank3`` and ``u_seq`` stood on it.
Taking the clock rule off the nets at the partition pins did not help, and neither did a plain signal type on them.
The partitions now go on a 0.108 um grid, a multiple of both pitches (``scripts/place_macros.py``), which moved ``u_bank0`` and ``u_bank1`` 54 nm east and left every channel at 11.988 um. The top was placed again from its floorplan.

On the new placement the flow reached:

.. list-table::
   :header-rows: 1

   * - stage
     - setup, SS
     - hold, FF
     - hold buffers
     - overflow
   * - clock tree
     - +3.6 ps (hclk -26.9 ps)
     - -0.4 ps
     - 6,923
     -
   * - global route, after repair
     - +5.2 ps (hclk +10.6 ps)
     - -4.1 ps
     - 493 more
     - 0

The balance at the tree came out within -7.7 and +12.3 ps of the top's mean, as before, with two stages in the common chain.
Pin access then passed at every partition pin, and the first iteration of detailed routing ended with 20,668 violations after 32 minutes on 14 threads:

.. code-block:: text

   [INFO DRT-0078]   Complete 5198 pins.
   [INFO DRT-0199]   Number of violations = 20668.

The second iteration had reached 60% with 11,353 violations after about 31 minutes when this pass ended, so the top has no final database, GDS or sign-off run yet.

The scan shift and reset simulations ran on the top's netlist written from the global-routed database, with the partitions' final netlists, which checks the chains as reordered, the hold buffers on them and the partition clock branches:

.. code-block:: text

   SCAN-SIM PASS: 23 chains, 31697 flops, 144006 scan_out bits compared over 7673 cycles with one capture
   RESET-SIM PASS: 24 control outputs known in 300 samples over 300 clk cycles after reset

Not run in this pass: the top's detailed route to completion, its fill, extraction, GDS and sign-off, flat timing and the target figures across the levels.
The hold buffers stay many (7,416 at the top) because a flop's clock-to-output at FF, about 30 ps, is short of the 10 ps hold uncertainty, the 15 ps repair margin and the hold time even between two flops on one leaf.
