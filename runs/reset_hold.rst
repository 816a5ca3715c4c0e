AHB-Lite side under a held rst_n
================================

The fault
---------

In ``rtl/tps_top_command.sv``, line 40 clears the ``clk`` side's acknowledge ``cmd_ack`` while the synchronized ``rst_n`` is low.
With that line changed to ``cmd_ack <= 1'b1``, every bench run passes except the one that holds ``test=reset_hold`` (Runs, below).
Under such a fault the acknowledge is 1 for as long as the ``clk`` side is in reset, and it reaches the AHB-Lite side through ``u_ack_sync``.
The fault breaks three statements of the interface document's Resets and AHB-Lite registers sections:

- A ``clk`` reset changes no AHB-Lite register, and ``STATUS`` bit 0 says whether a command is in progress. Under the fault, ``STATUS`` reads 1 while ``rst_n`` is low with no command in progress.
- Writes are held only while a command is in progress. Under the fault, a descriptor write during the reset is held until the reset ends.
- A command under way is carried out after the reset ends. By a reading of the RTL, not by a run: under the fault, the acknowledge closes a ``COMMIT`` written during a long enough reset. The request then falls before the ``clk`` side can take it, so the command is lost.

No earlier test read ``STATUS`` or wrote a descriptor while ``rst_n`` was low.
Their ``rst_n`` pulses are 8 cycles long.

The test
--------

``test=reset_hold`` (``tb/tps_tb.sv``, commit ``46eb17d``) has two rounds, one from the ``stream`` descriptor set to ``stream_alt`` and one back. Quads flow between the rounds. In each round:

1. ``rst_n`` falls at a random point in a ``clk`` cycle and stays low while the AHB-Lite master works; 16 ``clk`` cycles pass first.
2. ``STATUS`` must read 0.
3. The 32 descriptor words of the other set are written. Each must complete with no wait state, within 400 ``hclk`` cycles.
4. ``STATUS`` must read 0 again.
5. ``COMMIT`` is written and must complete. The next 20 ``STATUS`` reads, all with ``rst_n`` still low, must read 1.
6. ``rst_n`` rises. Once ``STATUS`` reads 0, 64 results must come back, and the scoreboard checks them against the new set.

If a transfer is still open after 400 ``hclk`` cycles, the test reports it and releases the reset, so that a fault cannot hang the run.

The test shares the bench run with ``test=ahb`` (``+test=ahb,reset_hold`` in ``designs/tps_top.json``), since the sign-off allows 12 bench runs. With a 13th run, the sign-off's design item failed: ``fail bench/runs: 13 runs (at most 12)``.

Runs
----

- ``make function CPUS=0-14 THREADS=14`` on the tree of commit ``46eb17d``:

  - design: 14 of 14.
  - bench: 16 of 16. The ``ahb,reset_hold`` run passed: ``summary: 521 quads accepted, 489 results, 1521 miss requests, 3042 fill beats, 25292 cycles, 0 notes``.
  - coverage: 3 of 3.
  - mutants: the sign-off's draw, 30 of 30 and 20 of 20 caught.

- ``signoff run signoff/tps_top.toml --only lock,design,bench``, on a copy of that tree outside the checkout with line 40 changed to ``cmd_ack <= 1'b1``. The run reports the lock item as not applicable in the copy.

  .. code-block:: text

     PASS  design       14 of 14 items passed, 5 s
     FAIL  bench        15 of 16 items passed, 33 s
             fail run/test=ahb,reset_hold: BENCH FAIL, after: ERROR [rst_n held 0] cycle 11662: STATUS reads 00000001 with rst_n low and no command in progress

  The run's log also holds ``descriptor writes not done in 400 hclk cycles with rst_n low`` in both rounds.
  Every other bench run passed on the fault.

- ``scripts/bench_probes.py --probes 2 --tests reset_hold`` (Verilator, ``test=reset_hold`` alone):

  - On the RTL: PASS.
  - On the copy with the fault: FAIL, with the same two errors in each round.
  - The first version of the test read ``STATUS`` after the descriptor writes even when they had not completed. That read waited behind the held writes, and on the fault the run ended at the bench's 400,000-cycle watchdog. The read is now made only after the writes complete.

What this does not show
-----------------------

- The test checks ``COMMIT`` under a held reset. It does not check ``INVALIDATE`` under a held reset.
- On the fault, it fails at the ``STATUS`` read and the held writes. The loss of a ``COMMIT`` written during the reset was not reached on the fault, because the writes before it did not complete.
- The RTL is not changed.
