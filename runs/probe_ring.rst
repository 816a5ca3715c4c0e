Four-batch probe ring
=====================

At ``PROBES`` = 3 a 16:1 quad along u took 28 cycles where the Throughput section of the specification gives ``ceil(64 / 3)`` = 22.
The cause was the probe ring in ``rtl/tps_seq_group.sv``, and it also cost cycles away from the u axis at every ``PROBES`` value.

Cause
-----

The ring held three batches of ``PROBES`` lanes, and its ``room`` output counted the batch in the stepper's register (``held <= 2``).
After the two-probe group at the end of pixel 1 of such a quad, ``offset`` is 2, so every later window reads the last lane of the head batch and the first two of the next.
With two batches in the ring and one in the stepper's register ``room`` was 0, the stepper skipped a cycle, and one cycle in three the batch after the head had not arrived, so no group was formed.
The ring also ran empty for a cycle at each quad boundary.
At ``PROBES`` = 2 and 4 the groups of a quad along u stay on batch boundaries, which is why 32 and 16 cycles held there.

Fix
---

The ring holds four batches, its pointers wrap on two bits, and ``room`` is 1 while at most three batches are held, counting the stepper's register as before (commit ``c3418e2``).
``room`` still depends on registers and ``in_valid`` alone, so the stepper's path is unchanged. The sequencer gains one batch of probe registers (42,313 cells after synthesis against 42,008).

Bench
-----

``test=aniso_rate`` (commit ``235bb80``) sends a 16:1 quad along u once to load its lines and then 30 copies back to back with ``res_ready`` held 1, and fails when copies 10 to 29 return slower than ``ceil(64 / PROBES)`` cycles each.
``make bench-probes`` runs it at ``PROBES`` = 3 and 4. On the three-batch ring:

.. code-block:: text

   aniso_rate: 16:1 quads along u 28.00 cycles a quad over copies 10 to 29 (longest gap 28), 22 groups at PROBES 3
   ERROR [aniso_rate stream] cycle 1218: 16:1 quads along u return every 28.00 cycles, more than the 22 groups of 64 probes at PROBES 3
   PROBES 3 test=aniso_rate: FAIL

On the four-batch ring it reads 22.00 at 3 and 16.00 at 4, and 32.00 at 2 in a run of its own. ``reset_window`` and ``quad_rate`` pass at 3 and 4.

``test=workload`` measured each ``PROBES`` value on a copy of the RTL with its cases written by ``model/gen_cases.py`` at that value (``TPS_PROBES``); the design's own bench at 2 is ``signoff run signoff/tps_top.toml --only design,bench``.
Cycles a quad, with the reference model's issue groups a quad in the last column:

.. list-table::
   :header-rows: 1

   * - ``PROBES``
     - case
     - three batches
     - four batches
     - groups
   * - 2
     - 16:1 at 45 degrees
     - 42.05
     - 36.94
     - 36.94
   * - 2
     - 16:1 along u, along v, 1:1 stream
     - 32.00, 48.00, 2.00
     - 32.00, 48.00, 2.00
     - 32.00, 48.00, 2.00
   * - 3
     - 16:1 along u, at 45 degrees, along v
     - 28.00, 35.22, 33.94
     - 22.00, 34.52, 33.57
     - 22.00, 34.53, 33.59
   * - 3
     - 1:1 stream
     - 2.46
     - 2.00
     - 2.00
   * - 4
     - 16:1 along u, at 45 degrees, along v
     - 16.00, 26.29, 33.57
     - 16.00, 25.60, 33.57
     - 16.00, 25.61, 33.59
   * - 4
     - 1:1 stream
     - 1.46
     - 1.46
     - 1.47

The all-hit latency stays 28 cycles at 2, 3 and 4, and one-group and mask-0 quads are still taken one a cycle.
The difference of 0.01 to 0.02 between the bench and the model is rounding of the measured span.
On the four-batch ring the top's ``signoff run --only lock,design,bench,coverage,mutants`` passed: bench 16 of 16, coverage, mutants 30 of 30 and 20 of 20.

Layouts on the four-batch ring
------------------------------

The levels were built by make in the build folder of ``runs/credit_rebuild.rst`` at commit ``4e51175``, 28 December.

- Bank: its RTL does not change, and ``make final-tps_bank`` ran the clock tree stage again for the change to ``flow/cts.tcl`` and wrote the same clock-tree database, so no later stage ran and its layout is the credit build's. ``signoff run -j 7 --record signoff/tps_bank.toml`` said ``SIGNOFF PASS tps_bank: 27 passed`` and renewed its figures in ``runs/signoff.csv`` (``bench_aniso16d_cycles`` 36.94, ``power_mw`` 40.21).
- Sequencer: synthesis 42,313 cells, die 71.82 x 146.88 um, detailed route 0 markers after 8 iterations (13,629 after the first), 52 minutes on 8 threads, GDS and views at 09:58. ``signoff run -j 4 --record signoff/tps_seq.toml`` said ``SIGNOFF FAIL tps_seq (not signed off): 25 passed; failed: slack``.

.. code-block:: text

   fail setup/func/SS: -0.128 ns (at least 0), quad_derivs[13]_reg/QN to u_front.len_x2[23]_reg/D; 79 of 14220 endpoints miss, by 2.796 ns in all

The failing path is 37 cells deep, inside ``rtl/tps_seq_front.sv`` (the FP16 magnitude, the code compare, the select and the three-term add of ``length()``), whose RTL this change does not touch; the clock tree stage's estimate already read -141.1 ps before repair.
The credit build's sequencer met setup by +10.2 ps with the same front, so the depth comes from synthesis (ABC maps the flattened sequencer as a whole against ``-D 1000``). A comparison of the two netlists' synthesis timing was started and stopped unfinished.

- Top: ``make build/tps_top/5_1_touch.odb THREADS=14`` stopped in the clock tree stage on ``EST-0104 inconsistent parasitics state`` (``flow/cts.tcl`` line 562), after the scan reorder had removed unloaded buffers through ``remove_buffers``. The change of ``4e51175`` that avoids the sequencer's crash thus breaks the top's clock tree stage. The top was not laid out on this RTL, and the touch-up changes of ``fd953e5`` did not run on it.

Not run: the top's layout and sign-off, flat timing, flat IR drop, the scan and reset simulations, the views and the target figures on this RTL.
On the three-batch ring's probe of the credit build's touch-up database, the partition-output rule of ``fd953e5`` split 116 nets and took ``place5436/A`` from 152.6 to 30.2 ps on the placement estimate; that is the only trial of it.
