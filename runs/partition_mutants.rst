Mutant survivors at the partitions
==================================

The partitions' sign-off runs passed their mutant checks, but five mutants of the default draws survived the bench:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - place
     - change
   * - bank
     - 4 (all)
     - ``rtl/tps_bank_miss.sv`` line 40
     - ``u_miss.slot_busy[7]`` stuck at 1 in the choice of ``free_slot``
   * - bank
     - 19 (all)
     - ``rtl/tps_bank_tag.sv`` line 300
     - bit 1 of ``lock_count[line]`` stuck at 0
   * - bank
     - 104 (control)
     - ``rtl/tps_bank_tag.sv`` line 195
     - ``u_tag.s2_set[4]`` stuck at 0 as the index of ``lru``
   * - sequencer
     - 25 (all)
     - ``rtl/tps_seq_front.sv`` line 68
     - bit 8 of a constant inverted in ``major_log3``
   * - sequencer
     - 29 (all)
     - ``rtl/tps_seq_front.sv`` line 68
     - the lower-bits test inverted in ``major_log3``

New case data
-------------

``model/gen_cases.py`` adds three segments, and the cases are generated again (``directed`` now has 308 quads, ``conflict`` 360):

- ``directed``, LRU: one line of set 32 of bank 0, which points that set's LRU bit at way 1, then lines X and Y of set 48 and X again, which must hit. Every line is on descriptor 8, whose lines the bench allows to be fetched once. The generator stops if an earlier quad uses either set.
- ``directed``, level ladder: on a 32768 x 32768 texture, major lengths at each power of two and one step above it, along u and along v, from 1 to 32768 texels.
- ``conflict``, slot burst: 40 single-texel quads, each on a new line of bank 0 in its own set, which fill all 32 of bank 0's miss slots while the fills are outstanding.

Runs
----

``signoff run --only lock,design,bench,mutants`` on each partition, with the new cases:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - caught, all
     - caught, control
     - survivors left
   * - bank
     - 14 of 14
     - 29 of 30
     - 20 of 20
     - 19
   * - sequencer
     - 14 of 14
     - 29 of 30
     - 20 of 20
     - 25

Mutant 4 now fails ``test=stall`` (a miss slot of bank 0 reused while its fill is outstanding), 104 fails ``test=directed`` (a second miss for one line of descriptor 8) and 29 fails ``test=ahb``, which also sends the ``directed`` quads.
``python3 -m pytest -q model tests`` passed 55 tests.
Gate-level runs of the bench on the routed partitions (``signoff run --only gatesim``) passed with the new cases: 22 of 22 at the bank and at the sequencer.
At the top, ``make function`` (lock, design, bench, coverage and mutants) passed with the new cases: bench 15 of 15, 30 of 30 and 20 of 20 mutants caught, 100% of 1,011 lines and 407 branches.

Lock segment and the front proof
--------------------------------

A ``lock`` segment in ``directed`` (after the LRU quads) loads lines X and W into sets 38 and 39 of bank 0, X into way 0 of set 38 and way 1 of set 39. A miss M in another set then holds the bank's FIFO while X is requested five times, then W and a third line Z of the same set, so that X's lock count rises to 5 and Z finds both ways locked. ``directed`` now has 328 quads.
Mutant 19 then fails ``test=directed`` at the bank: quads 230 and 231 return Z's data in place of X's.

Sequencer mutant 25 sets the lower-bits test of ``ceil_log2`` for ``m = 7``, so a major length of exactly 128 texels reads as 8 where it was 7. Both values clamp the level to 0.
``scripts/front_mutant_equiv.py`` (``make front-equiv``, in CI) builds a Yosys miter of ``tps_seq_front`` against a copy with that change, on the ``len_x2`` call, the ``len_y2`` call and both, and proves each equivalent by induction from reset (``sat -tempinduct``). The same script with ``m = 8``, which moves a 1-texel length from level 0 to 1, reports all three copies different, with a counterexample.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - caught, all
     - caught, control
     - survivors left
   * - bank
     - 14 of 14
     - 30 of 30
     - 20 of 20
     - none
   * - sequencer
     - 14 of 14
     - 29 of 30
     - 20 of 20
     - 25 (proved to change no output)
   * - top
     - 15 of 15
     - 30 of 30
     - 20 of 20
     - none

Runs: ``signoff run --only lock,design,bench,mutants`` at each partition and ``--only lock,design,bench,coverage,mutants`` at the top, each in its own output folder, with the cases of this segment. Top coverage stayed at 100% of 1,011 lines and 407 branches.

Open
----

- Mutant 19 sits on one line of bank 0 (set 38, way 0). The segment covers that line and its mirror in set 39 only. A counter fault on another line would need the same pattern in its own set.
- The sign-off command still counts sequencer mutant 25 as a survivor, since its own prover gives up on it. Only the project's proof settles it, and that proof covers ``tps_seq_front`` alone with ``IDX_W`` = 3, the value that ``tps_seq`` uses.
- A conflict batch keeps at most 16 misses of a bank in flight, because the issue-order FIFO holds 16 of its two-group quads. This was read from a scratch copy of the bench with internal probes, which is not part of the repository. The slot burst fills all 32 miss slots.
- The gate-level bench at the partitions has not been run with the lock segment.
