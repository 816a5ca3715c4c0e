Reset window and quad rate
==========================

Two faults of the RTL of commit ``2940397`` were mended in commit ``baf2f3a``, each with a bench test that fails on the old RTL.

Window after reset
------------------

``window_count`` was loaded while the synchronized reset was low and counted from the first edge after the release, but ``fill_ready`` came from a register that the same reset cleared and that rose only at that first edge.
The window's first cycle therefore could not take a fill, so it held 255 cycles in which the L2 could answer, against the 256 that ``L2_MAX_RESPONSE`` allows.
A beat 1 at the 256th counted cycle reached bank 0 as a live beat, freed its slot and marked the line given to that slot in the window valid with the old line's rows.
``fill_ready`` is now the synchronized reset itself, since the fill port has no back-pressure.
It still falls with ``rst_n`` through the synchronizer's preset.
The window is the only count after reset in the RTL. The other counters loaded in reset hold credits, whose partner is empty or in reset for as long, so none starts before its handshake.

``test=reset_window`` has a miss of bank 0 accepted at the last edge before ``rst_n`` falls, ``rst_n`` low for 8 cycles, quads that miss in every bank offered from the release on, and the L2 model answering the old miss with beat 1 at its 256th counted cycle.
It checks ``fill_ready`` in every cycle of the window, that no miss request leaves in the window, that no (bank, slot) is requested again before its beat 1, and every result.
On the old RTL (Verilator, ``PROBES`` = 2):

.. code-block:: text

   reset_window: miss of bank 0 slot 0 for line 000100000 taken at cycle 274, rst_n falls 0.3 ns later
   ERROR [reset_window] cycle 541: fill_ready is 0 in 1 cycles of the window after rst_n, first in its cycle 1
   reset_window: stale beat 0 taken 4 cycles after rst_n rose, beat 1 at counted cycle 256
   ERROR [reset_window drain] cycle 558: miss slot 0 of bank 0 reused while its fill is outstanding
   ERROR [reset_window drain] cycle 621: quad 1 of case reset_window (tag 01, accepted at cycle 286) returned a wrong result
   BENCH FAIL

Quad credits
------------

A quad's sequencer credit comes back when its last group leaves the sequencer.
We measured that loop at 12 cycles at ``PROBES`` = 2, 3 and 4: a quad accepted at edge 0 has its ``in_credit`` seen at edge 11, and the credit is used again at edge 12.
With 6 credits the port took six quads in every twelve cycles.
``SEQ_QUAD_CREDITS`` is now 12, the smallest count that gives one quad a cycle: with 11 a one-group stream ran at 11/12 of a quad a cycle.
The quad queue of the sequencer and the top's tag queue grow with it.

``test=quad_rate`` commits the descriptors, loads the one line that its quads use, and holds ``res_ready`` at 1.
It then offers 200 identical one-group quads back to back (every pixel on one texel, mask 0011 at ``PROBES`` = 2, 0111 at 3 and 1111 at 4), then 200 mask-0 quads, and requires one acceptance a cycle after the first 24 of each stream.
Results go through the bench's scoreboard.

.. list-table::
   :header-rows: 1

   * - stream, cycles a quad
     - old RTL, ``PROBES`` = 2 / 3 / 4
     - new RTL, ``PROBES`` = 2 / 3 / 4
   * - one-group 1:1 quads
     - 1.99 / 1.99 / 1.99
     - 1.00 / 1.00 / 1.00
   * - mask-0 quads
     - 1.99 / 1.99 / 1.99
     - 1.00 / 1.00 / 1.00

The old figure reads 1.99 and not 2.00 because the measured span does not end on a whole period of six quads and a gap.
Quads that need two groups (mask 1111 at ``PROBES`` = 2) run at 0.509 quads a cycle on the new RTL, the sequencer's own rate for two groups a quad.
The bench's ``test=workload`` figures at ``PROBES`` = 2, 3 and 4 on the new RTL are ``hit_latency_cycles`` 28, 28, 28 and ``aniso16_cycles`` 32, 28, 16 as before, and ``one11_cycles`` went from 2.16, 2.48 and 2.12 to 2.00, 2.46 and 1.46.

Runs
----

- ``signoff run signoff/tps_top.toml --only design,bench`` on the new RTL: ``PASS design 14 of 14``, ``PASS bench 16 of 16 items passed, 56 s``. The sign-off allows 12 bench runs, so the two tests share one, ``+test=quad_rate,reset_window``.
- ``make bench-probes`` (``scripts/bench_probes.py``) builds the bench with Verilator on a copy of the RTL with ``PROBES`` edited, outside the checkout, and runs both tests at ``PROBES`` = 3 and 4. On the old RTL it said ``BENCH-PROBES FAIL: PROBES 3 test=reset_window, PROBES 3 test=quad_rate, PROBES 4 test=reset_window, PROBES 4 test=quad_rate``; on the new RTL both pass at both values.
- Synthesis of the sequencer at SS (``make synth-timing-tps_seq``, ideal clocks): 28,560 cells, 4,349 flops and 3,581 um2 before, 42,008 cells, 6,952 flops and 5,305 um2 after. The worst setup slack moved from +57.3 ps (the stepper into ``pos_pu``) to +81.9 ps (``in_valid`` to the write enables of the queue's coordinates). The top went from 31,310 to 31,427 cells.

Surviving mutant
----------------

On the new RTL the sign-off's mutant draw on the top's bench left one survivor (``29 of 30 caught``, CI run of commit ``36e2372``): ``rtl/tps_bank_tag.sv:284: u_bank1.u_tag.unlock stuck at 1``, which the draw applies to the lock count of one line of bank 1, line index 84 (set 42, way 0).
There the count of the line at the head of the tag-ahead FIFO falls every cycle without an unlock and wraps every 64 cycles, so a line with reads waiting can read as free.
The bench had no case where a miss needs a victim while both ways of its set hold waiting reads.

``test=lock_conflict`` (in the last bench run, ``+test=quad_rate,reset_window,lock_conflict``) loads two lines A and B of set 42 in every bank, holds ``res_ready`` low, and sends 18 alternating reads of them and then a quad on a third line C of the same set.
About 20 quads pass the sequencer while results are held and each bank sends 12 reads into the return path, so 3 reads of A and 3 of B wait with their lines locked, and C's lookup finds no victim and waits for the 400 cycles of the hold.
The test checks that no miss for C's descriptor leaves during the hold and checks every result. A second round swaps A and B.
The first version of the test aimed at set 27, where the drawn mutant changes nothing, and the mutant survived it.

On the sign-off's own mutant build with random initial values (``+verilator+rand+reset+1``, seeds 1, 2 and 3; ``+verilator+rand+reset+2``, seeds 4 and 9) the test fails:

.. code-block:: text

   ERROR [lock_conflict round 0 held] cycle 1921: 1 miss requests for line C with both ways of its set locked and res_ready low
   ERROR [lock_conflict round 0 drain] cycle 1945: quad 14 of case lock_conflict (tag 0e, accepted at cycle 1509) returned a wrong result

and ``signoff run signoff/tps_top.toml --only design,bench,mutants`` then reads ``all 100 % (at least 85), 30 of 30 caught`` and ``control 100 % ..., 20 of 20 caught``.
The case depends on the measured depths: with ``RECV_DEPTH``, ``ORDER_DEPTH`` or the skid buffers changed, C may stay upstream of the tag stage (the case then passes without testing anything) or A and B may drain (the early-miss check then fails on a correct design).
The kill also depends on the draw choosing line 84 and on A taking way 0 in the first round.

Open
----

- At ``PROBES`` = 3 a 16:1 quad along u takes 28 cycles in ``test=workload`` (a copy of the RTL with ``PROBES`` edited, its cases written by ``model/gen_cases.py`` with ``TPS_PROBES`` = 3), before and after this change, where ``ceil(64 / 3)`` would be 22. The specification's Throughput section said 22 and now gives the measured figure. The value of record is ``PROBES`` = 2, where it takes 32 as stated. The sequencer was not changed for it.
- ``test=reset_window`` takes the release of the synchronized reset at two edges after ``rst_n`` rises, covers one stale miss on bank 0 at one reset timing, and checks ``fill_ready`` only in its own run.
- ``test=quad_rate`` covers one texel shape along u.
