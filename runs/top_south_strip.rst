Depth of the top's south strip
==============================

The first placement of the top (``make place-tps_top``) stood the five partitions on a strip 30 um deep along the south edge, which holds the port registers, the crossbars and the accumulator.
The partitions are abstracts with every layer up to M5 blocked, so all wires that run west to east below them must share the strip's M2, M4 and M6 tracks with the wires that turn up into the partitions' pins.
Global routing after detailed placement could not fit them:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1326938        353803           26.66%             4 /  0 / 2870
   M4             1264544        357824           28.30%             8 /  1 / 2411
   M6             1316002        333422           25.34%             5 /  1 / 3100
   Total          8678051       1639183           18.89%            20 / 17 / 8701
   [WARNING GRT-0115] Global routing finished with congestion.

Of the 6,521 congested regions, 6,281 lay below y = 50 um, that is in the strip and in the lowest 18 um of the partitions, where the buses fan out to the partitions' pins.
The fill bus alone crosses the whole row, since each bank takes half of it at each end of its edge.

We deepened the strip to 50 um (``logic_strip`` in ``flow/settings/tps_top.tcl``). The die grew from 461.7 x 233.3 um to 461.7 x 245.7 um, and the utilization of the top's own logic at the start of placement fell from 14.4% to 12.5%.

.. list-table::
   :header-rows: 1

   * - strip
     - die (um)
     - total overflow
     - worst gcell (H / V)
     - global route time
     - WNS / TNS at SS, placed
   * - 30 um
     - 461.7 x 233.3
     - 8,701
     - 20 / 17
     - 14 min 29 s
     - -226 ps / -10.2 ns
   * - 50 um
     - 461.7 x 245.7
     - 4
     - 1 / 0
     - 8 min 29 s
     - -199 ps / -0.43 ns

Both runs used the same netlists (bank 39,662 cells, sequencer 28,342, top 31,310) and abstracts of the placed partitions.
The timing figures leave out every path into and out of the partitions, which have no timing views yet, and rest on the flow's placement estimate of parasitics.
Detailed routing was not run, so the pin access at the partitions' edges is still unchecked.
