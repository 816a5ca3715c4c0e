Protocol models
===============

The ordering rules of the banks were model-checked before the bank RTL was written.
We wrote two small Murphi models and check them with Rumur:

- ``model/murphi/tps_messages.m`` holds the messages between the banks, the miss arbiter and the L2: misses, fills in two beats, miss slots, ``rst_n`` with its discard window, and invalidate.
- ``model/murphi/tps_bank_pipeline.m`` runs one bank cycle by cycle: tag read, decision, fold window, bypass register, tag-ahead FIFO, lock counts, fill-pending bits, victim choice, data read against fill writes, and the return path into the top's receive buffers, issue-order FIFO and accumulator over two banks.

``make -C model/murphi`` (also run by ``make model``) generates each verifier, compiles it with ``cc -O2 -mcx16`` and runs it with two threads. Output goes to ``build/murphi``.
The target fails on an assertion, a failed invariant, a deadlock or a failed liveness property.
It runs outside CI because the two models take about four minutes together.

Every model is at the smallest size at which requests collide.
Data is modelled as the line address that it was fetched for, so a wrong line shows up as a wrong value.
Idle fields are undefined so that they do not multiply the states, and line addresses are a scalarset so that Rumur folds their permutations.

Results
-------

Both runs below are from ``make -C model/murphi`` with Rumur 2025.02.02 and two threads.

.. list-table::
   :header-rows: 1

   * - model
     - state size
     - states
     - rules fired
     - checker time
     - result
   * - ``tps_messages``
     - 166 bits
     - 1,898,956
     - 8,459,146
     - 106 s
     - no error
   * - ``tps_bank_pipeline``
     - 135 bits
     - 756,644
     - 3,463,914
     - 107 s
     - no error

The whole target took 3 min 55 s of wall time, including generation and compilation.
Checker time includes the liveness pass, which takes about two thirds of it.

Messages model
--------------

Each of two banks has one set of two ways, three line addresses, two miss slots and a queue of two requests between lookup and data read.
The top has a miss queue of one entry per bank under miss credits, a round-robin arbiter and the ``l2req`` register.
The L2 keeps every miss that it accepted and answers them in any order, beat 0 before beat 1 within a line.
Each step is one message or one action, with no cycle timing.

The L2's maximum response time is modelled by ordering, not by a counter.
A reset marks every miss that the L2 holds, and the discard window can end only when no marked miss is left.
That is exactly what ``L2_MAX_RESPONSE`` promises for a window that long.

Checks:

- A fill must find its slot busy, expect that beat, and belong to a line that is waiting with the fill's address. Any other fill is an error.
- A fill from before the reset must never reach a bank.
- The head request reads its line only once it is valid, and the line must hold its address in tag and both beats.
- A victim is never waiting for its fill and no queued request needs it. One line is never held in two ways.
- Lock counts equal the queued requests on each way, and a waiting line has exactly one busy slot.
- Liveness: from every state the banks can become idle (no request, no busy slot, no queued miss), which assumes that fills arrive.

One reset is allowed per run.
The state right after a reset at power-up is the power-up state itself, so every state is also reached with no reset left.
In those states the liveness check cannot pass through a reset.
A second reset adds nothing, because it only marks misses that are already marked.

Bank pipeline model
-------------------

The bank has one set of two ways and three line addresses, two miss slots, an input queue of two, a tag-ahead FIFO of two entries and a fold window of two entries.
The top has a receive buffer of one entry per bank and an issue-order FIFO of four groups.
The second bank is a queue of one request that returns in order after any delay.
The sequencer sends at most one group per cycle, to bank 0, bank 1, both, or neither, when it holds the credits for it.
A fill beat may arrive in any cycle for a busy slot.

.. list-table:: Bank stages in the model
   :header-rows: 1

   * - stage
     - what happens in the cycle
   * - tag read
     - the oldest input request reads both tag macros and compares them (not in the cycle after an allocation, which writes the tag macro)
   * - decision
     - fold into a window entry, else hit on a way that is valid or waiting for its fill, else allocate an unlocked way and a free slot, else stall
   * - bypass register
     - holds the decided entry, then the entry is read directly when the FIFO is empty, or written into the FIFO
   * - data read
     - the FIFO head, or the bypass register when the FIFO is empty, is read once its line is valid, unless a fill beat is written in that cycle or no return credit is left

The lock count of a way rises at the decision and falls at the data read.
The LRU bit points away from the way that the last decision used.

Checks:

- Ownership: a victim is never locked, waiting for its fill, or named by a pending entry. A read finds its own address in the tag of its way.
- Data: both beats of the line read carry the request's address. No second miss is sent for a line that is valid or waiting, and no line is held in two ways.
- Order: one bank-0 request at a time may be marked. The accumulator checks that the return at the head of the receive buffer is marked exactly when its group's request is, so a return that arrives at another position is caught.
- Consistency: lock counts equal the pending entries per way, a waiting line has exactly one busy slot, and a fold and a tag hit never name different ways.
- Liveness: from every state all groups can retire, assuming that fills arrive. Rumur's stuttering deadlock check is on in both models.

Decisions
---------

The specification states outcomes. We settled the following points to build the models, and the RTL needs the same answers.

Misses, fills and reset:

- The discard window applies to every fill accepted at the top while it lasts, whatever its slot, and ``fill_ready`` stays 1 during it. Misses that arise in the window wait in the bank.
- The window is counted from the release of the synchronized reset. The L2 may be held by ``fill_ready`` = 0 during the reset, but only in cycles before the window starts, so its answers still arrive inside the window.
- A miss presented on ``l2req`` when the reset arrives is withdrawn without a transfer. The model treats it as never sent. The L2 interface must accept this withdrawal.
- A miss waits in the tag stage until the bank has a free miss slot and a miss credit.
- A miss slot is freed when beat 1 is written, not when the data is read.
- The victim is the least recently used unlocked way. An invalid way is not preferred.
- Invalidate is taken only when no request is queued, no line waits for its fill and no miss slot is busy.

Bank pipeline:

- The tag compare uses the tags read in the read cycle. The decision takes the next cycle, and the tag write of an allocation takes the cycle after that from lookups.
- An allocation forwards its line into the compare of the lookups that read the old tag: the lookup moving into the decision stage and the lookup reading in the allocation cycle. The compare of the allocated way becomes a compare with the new line. This is what makes a lookup behind an allocation hit the new line and miss the evicted one.
- The fold window holds the youngest entries of the bypass register and the FIFO. An entry leaves it when its data is read. The window is compared at the decision, with the entries present in that cycle, so a lookup held in the read stage never acts on an old window compare.
- A decision stalls when both ways are locked, when no miss slot is free, or when the bypass register cannot move because the FIFO is full.
- A lock increment and decrement on one way in the same cycle cancel.
- A line is valid only after beat 1 is written, so a read never sees half a line.
- The accumulator takes the oldest group when every bank in its mask has a return at the head of its receive buffer, and retires them together. A group without requests retires at once.

Findings
--------

- **A window of pending entries does not cover the tag pipeline (serious).** If window entries leave when their data is read, the window can lose an allocation that a lookup's tag read missed. The entry is read while the lookup still waits behind a decision that is stalled on two locked ways, and the lookup then misses on a valid line and fetches it a second time (trace 1). This happens at every window depth. We fixed it in the model with the tag forwarding described above. A window that keeps the recent decisions until their line is replaced would also cover it, because at most two decisions fall between a lookup's tag read and its own decision, but the model does not check that form. The ordering rule for a request behind an allocation must hold for every lookup whose tag read came before the allocation's tag write, however long it waits.
- **With forwarding, the window is not needed for correctness.** Removing the window, or cutting it to one entry, gives exactly the same 756,644 states and no error, because a fold and a forwarded tag hit always pick the same way. The window of eight entries can stay as a shortcut, but no rule depends on its depth.
- **Without forwarding, a lookup right behind an allocation hits the evicted line (serious).** It joins the new line and reads its data (trace 2).
- **Fill priority only affects timing.** Letting reads proceed in fill cycles gives no error, because a line becomes valid only after both beats.
- **The discard window needs both of its halves.** If it ends before the L2's bound, an old fill reaches a free or reused slot (traces 6 and 7). If misses are sent inside it, the window eats their own beat 0 (trace 8).

Counterexamples
---------------

Each trace below was found by the checker, either on an early version of the pipeline model or on a copy of a model with one rule changed, as noted.
They are the bench tests for these rules.
Lines A, B and C share one set of one bank. A request is sent in the cycle given and reads the tags in the next cycle. The model takes the highest free slot, and the bench may use any slot.

**Trace 1: lookup outlives the window entry of an allocation.** Found with the window and without forwarding, where a lookup simply ignored a way reallocated after its tag read. The expected outcome is that the second request for C hits way 1.

.. list-table::
   :header-rows: 1

   * - cycle
     - stimulus and state
   * - 1
     - request B. It misses in cycle 4 and takes way 0.
   * - 5 to 7
     - request C, request A and a second request for C follow. B's fill beats arrive in cycles 5 and 8.
   * - 8
     - C misses and takes way 1. The second C reads the tags in this cycle, before C's tag is written.
   * - 9 to 11
     - A misses with both ways locked and stalls. The second C waits behind it. C's beats arrive in cycles 9 and 10. B is read in cycle 11.
   * - 12
     - A takes way 0. C is read and leaves the window.
   * - 13
     - the second C finds no window entry for C and no tag match, and misses on a valid line.

Bench: the trace 1 runs of the ``traces`` segment of the ``directed`` case, listed in ``tests/cases/README.rst``.

**Trace 2: lookup right behind an allocation asks for the evicted line.** Found without forwarding. The expected outcome is that the second B misses.

.. list-table::
   :header-rows: 1

   * - cycle
     - stimulus and state
   * - 1, 3
     - requests B and C. They miss and take ways 0 and 1. Their fills arrive in cycles 5 to 8.
   * - 7, 9
     - requests A and a second B.
   * - 10
     - B was read in cycle 9. A takes way 0 and evicts B. The second B reads the old tag B in the same cycle.
   * - 12
     - the second B hits way 0, which now waits for A, and joins it.
   * - 14
     - the second B reads A's data.

Bench: the trace 2 runs of the ``traces`` segment of the ``directed`` case.

**Trace 3: back-to-back requests for one line with an empty FIFO, on a miss.** Found with neither the window nor forwarding. The second request must join the first. The model sends B in cycles 1 and 2. The first B takes way 0 in cycle 4. The second B read the tags in cycle 3, before that tag write, so it misses again in cycle 5 and takes way 1. The same pair on a hit cannot go wrong in the model, because no tag is written, but the bench keeps it.

Bench: the trace 3 runs of the ``traces`` segment of the ``directed`` case.

**Trace 4: bypass taken while the FIFO holds an older entry.** Found with the bypass allowed whenever the bypass register is full. B misses and waits in the FIFO. A second B joins it and sits in the bypass register. After B's fill, the second B is read first and its return reaches the accumulator ahead of the first.

Bench: the trace 4 runs of the ``traces`` segment of the ``directed`` case.

**Trace 5: victim chosen by LRU alone.** Found with lock counts ignored. B, A and C are sent back to back and all miss. B takes way 0 and A takes way 1. C must stall. It first waits for a miss slot, and when B's slot is freed in cycle 7 it takes the LRU way 0 while B still waits for its read.

Bench: the trace 5 runs of the ``traces`` segment of the ``directed`` case. The bank has 32 miss slots, so there C waits on the lock counts only.

**Trace 6: window ends before the L2's bound.** A miss of bank 1 is accepted by the L2, then ``rst_n`` is asserted, and the window ends with the miss still outstanding. The old beat 0 arrives for a free slot.

**Trace 7: old fill reaches a reused slot.** As trace 6, but after the reset the bank misses again into the same slot before the old beat arrives. The old beat is taken as the new miss's beat 0. With the same line this is silent, and with another line the data is wrong.

**Trace 8: a miss sent during the window.** A miss is accepted by the L2 during the window. Its beat 0 is discarded, the window ends, and beat 1 arrives with no beat 0 before it.

.. list-table:: Runs with one rule changed
   :header-rows: 1

   * - change
     - result
     - states
     - time
   * - window without forwarding (trace 1)
     - second miss
     - 671,303
     - 55 s
   * - no forwarding, second-miss check removed (trace 2)
     - wrong line read
     - 865,739
     - 63 s
   * - neither window nor forwarding (trace 3)
     - second miss
     - 5,110
     - 0 s
   * - bypass with a non-empty FIFO (trace 4)
     - order error
     - 106,597
     - 5 s
   * - victim ignores locks (trace 5)
     - locked victim
     - 60,464
     - 3 s
   * - fold window of one entry
     - no error
     - 756,644
     - 166 s
   * - no fold window
     - no error
     - 756,644
     - 140 s
   * - reads not held in fill cycles
     - no error
     - 756,332
     - 152 s
   * - tags hit only valid lines
     - no error
     - 756,644
     - 162 s
   * - window ends before the L2's bound (traces 6, 7)
     - old fill reaches a bank
     - 198, 361
     - 0 s
   * - misses sent in the window (trace 8)
     - beat out of order
     - 242
     - 0 s

These runs used one thread each. The models in the repository have none of these changes.

Left out
--------

- The pipeline model has one set, so the set compare of forwarding and folding is not exercised. Two sets did not fit in five minutes with the rest.
- The FIFO of two entries is no deeper than the window plus one, so a request never has to hit a waiting line through its tag alone. This is why the run in which tags hit only valid lines passes. The design's FIFO of 32 entries and window of eight do need that hit.
- The issue-order FIFO holds four groups, so bank 0 has at most four requests in flight. Deeper settings ran past five minutes.
- Credits are counted from the state at the start of a cycle. The receive buffer credit is returned in the same cycle, which stands for the design's eight entries. Credit round-trip latency is not modelled.
- Quads and ``last`` are left out. A quad retires with its last group, so quad order follows from group order.
- Row pairs, lanes, weights, blend and sums are left out, as are the L2 attribute and the crossbar queues.
- The pipeline model has no reset, no invalidate, no miss arbiter and no L2 bound. The messages model covers those without cycle timing.
- Both liveness checks assume that the L2 answers every miss. The L2's bound is trusted, not checked.
