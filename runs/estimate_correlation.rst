Estimate against extraction at the top
=======================================

The second one-route trial of the top (``build/topU``, flow of commit ``cce946c``) missed hold at FF by 21.9 ps on one input path, ``quad_data[259]`` into ``desc_index[3]_reg/D``, after its repair before detailed routing had left that path over its margin on the global route's estimate. This record sets the estimate that the repair timed against the extraction of the same route, net by net and endpoint by endpoint.

Runs
----

- ``scripts/estimate_hold_probe.tcl`` on ``build/topU/5_1_touch.odb`` (the touch-up stage's output, routed globally again as the stage does; ``ESTIMATE_SPEF`` and ``DATA_NET_DERATES="0.6 0.4 0.3"``) and on ``build/topU/final.odb`` with ``final.spef``, three corners loaded, one thread each (``build/probe_topU``).
- ``scripts/hold_estimate_compare.py`` on the two endpoint reports (``build/probe_topU/compare.txt``).
- ``scripts/rc_correlation.py`` on ``build/topU/final.odb``, its extraction and the estimate's SPEF (``build/probe_topU/rc.txt``).

The probe reads the SDC before any parasitics, so both runs take the same port reference register (``u_command.g_shadow[13].value_n[0]_reg``), chosen on wireless clock nets. Port-path slacks therefore compare between the two runs but are not sign-off's: sign-off chooses the register on the extracted tree, and on that layout its FF session took one whose early arrival was 12.5 ps earlier, which is why sign-off read -21.9 ps where the probe reads -9.3 ps.

The failing path
----------------

The input buffer ``input6306`` (BUFx2, RVT) sits at the port at (284.5, 2.4) um and drives ``desc_index[3]_reg`` at (170.5, 2.4) um over 113.8 um of M2 along the die's south edge; the global route's guide and the detailed route take the same track. Timed at FF:

.. list-table::
   :header-rows: 1

   * - figure
     - global-route estimate
     - extraction
   * - wire capacitance
     - 21.5 fF
     - 7.7 fF
   * - wire resistance
     - 5.49 kOhm
     - 3.52 kOhm
   * - ``input6306`` delay, then wire delay to ``D``
     - 26.2 ps, 46.7 ps
     - 17.7 ps, 12.3 ps

A wire along the die edge has neighbours on one side only, so it reads far less coupling than the per-layer values of the estimate assume. The estimate read this path about 40 ps slower than the route gave it; the repair's margin on port paths was 16 ps (8 ps hold margin and 8 ps port margin).

Wires by layer
--------------

Signal nets over 20 um whose routed length lies at least 80% on one layer (``rc.txt``), medians:

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - extracted fF/um
     - extracted Ohm/um
     - estimate / extraction, C
     - estimate / extraction, R
   * - M2
     - 360
     - 0.168
     - 33.6
     - 1.12
     - 1.42
   * - M3
     - 526
     - 0.135
     - 35.9
     - 1.20
     - 1.14
   * - M4
     - 390
     - 0.196
     - 24.6
     - 1.00
     - 1.13
   * - M5
     - 81
     - 0.152
     - 22.8
     - 1.13
     - 1.06
   * - M6
     - 200
     - 0.213
     - 14.7
     - 0.89
     - 1.43
   * - M7
     - 23
     - 0.127
     - 13.9
     - 1.18
     - 1.03

On every layer but M6 the estimate reads more capacitance than the extraction, and on every layer more resistance, so hold repaired on the estimate is optimistic on long wires. On M6 it reads less capacitance: the one pin that missed the capacitance limit after the route (``_33952_/Y``, AOI21x1) drives 81 um of M6 and 23 um of M5, 19.2 fF with its pins on the estimate and 25.3 fF extracted, against 23.04 fF; the repair's 10% margin on the estimate left it alone.

Hold, endpoint by endpoint
--------------------------

The 9,216 endpoints within 30 ps of their hold limit at FF on the extraction (``compare.txt``), estimate minus extraction:

.. list-table::
   :header-rows: 1

   * - early derate of data wires
     - p50
     - p99
     - p99.9
     - max
     - estimate under 8 ps
     - estimate under 16 ps
     - most optimistic endpoint
   * - 0.95 (the SDC's)
     - +0.5
     - +10.5
     - +15.4
     - +39.7
     - 74
     - 4,478
     - ``desc_index[3]_reg/D``
   * - 0.6
     - +0.4
     - +9.8
     - +14.3
     - +22.1
     - 91
     - 4,637
     - ``desc_index[3]_reg/D``
   * - 0.4
     - +0.3
     - +9.5
     - +14.0
     - +16.1
     - 106
     - 4,761
     - ``res_data[250]``
   * - 0.3
     - +0.3
     - +9.3
     - +13.9
     - +15.9
     - 123
     - 4,838
     - ``res_data[250]``

Derating the early delay of data wires alone, with the clock wires left at the SDC's derate so that the skew which hold is timed against stays as estimated, takes the edge path's gap from 39.7 to 16.1 ps at 0.4, within the 16 ps that port paths get, for 283 endpoints more under 16 ps. Below 0.4 the largest gap no longer falls: the rest (``res_data`` outputs, the accumulator's scan inputs) come from the clock side and from gate loads, not from the length of data wires.

A second probe scaled every layer's estimate instead (capacitance by 0.5, resistance by 0.7, ad hoc session on the same database): the edge path then read -9.9 ps against -9.3 extracted, but the clock wires scaled as well, the clock arrivals moved, and the gap over the same endpoints widened to +18.5 ps at p99 and +30.6 ps at p99.9. That way was not taken.

Also measured on ``build/topU/final.odb`` at FF alone (ad hoc session): the 847 registers within 3 ps of the mean clock arrival have their early arrival 18.2 to 19.7 ps before the midway arrival that chooses the port reference, so the choice of reference among them moves port-path hold by at most 1.5 ps once the tree is extracted.

Change
------

The touch-up stage before detailed routing (``flow/touch_eco.tcl``, commit ``97467a8``) repairs hold with the early delay of data wires derated to 0.4 (``touch_grt_hold_net_derate``) and keeps 30% of the capacitance limit free in its slew repair (``touch_grt_cap_margin``, from 10%). The trial of that flow is recorded in ``closure_layouts.rst``.
