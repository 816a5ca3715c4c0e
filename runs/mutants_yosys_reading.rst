Mutants: the RTL as Yosys reads it
==================================

The first ``signoff run signoff/tps_top.toml --only mutants`` stopped before drawing a mutant:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 268 s
         error run: with no mutant on, run test=workload of tps_tb does not pass on the RTL as Yosys reads it

Every result held one large sum in pixel 0 and zeros in pixels 1 to 3, while the RTL passed every run in Verilator.
Swapping one Yosys-written module at a time into the Verilator build isolated ``tps_seq_front``.
It packed the active pixels with a write to ``active1[2*count1[1:0] +: 2]`` inside a loop. Yosys reads this correctly, but writes it back out as a select at a negative offset, which Verilator reads as zero, so every pixel but the first lost its slot.
The write now picks its slot by comparing ``count1`` with each constant slot number. The synthesized cell count moved from 28,342 to 28,560.

After the fix the same run gave:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed

with 28 of 30 mutants caught over all modules and 16 of 20 in control logic. The survivors were in ``tps_bank_tag.sv`` (lock counts, lines 283 and 284) and ``tps_top_miss.sv`` (round-robin pointer, line 63). A conflict case that locks both ways of every set of every bank while a third line waits, with an exact miss count, and a check of the grant rotation on ``l2req`` now catch all of them: the next run of ``--only bench,mutants`` caught 30 of 30 and 20 of 20.
