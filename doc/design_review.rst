Design review
=============

The plan had two reviews, each worked only from the requirements and the plan.
Each row gives the failing case that the review found, its severity, what changed, and the bench run or flow run that covers it.
Bench runs are named by their plusargs (``test=directed`` and so on).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - A footprint crosses a line edge in one of four positions per axis, so a 16:1 quad gives about 100 line pieces, 20 to 30 cycles at one request per bank per cycle.
     - serious
     - Groups fold a pixel's pieces per line and row pair. The level is chosen so that probes are at most one texel apart, and the 2x2-block layout puts the four tiles around a corner in four banks.
     - ``test=workload``: ``aniso16_cycles``
   * - DR-02
     - At 45 degrees two probes of a group fall in one line and share a bank, so every group takes two cycles.
     - serious
     - Groups are the longest run of next probes that needs at most one request per bank. The rate at 45 and 90 degrees is derived in the specification and recorded without a bound.
     - ``test=workload``: ``aniso16d_cycles``, ``aniso16v_cycles``
   * - DR-03
     - The first probe of a line takes the FIFO bypass and never becomes an entry, so a follower has no line to join.
     - serious
     - The fold window covers the tag pipeline and the bypass as well as the FIFO.
     - ``test=directed``: back-to-back requests to one line, on a hit and on a miss
   * - DR-04
     - Returns carry no pixel, so returns from one bank for two quads cannot be attributed.
     - serious
     - Returns carry per-pixel sums. The issue-order FIFO holds the bank mask and last mark of every group, and a quad-tag FIFO returns the tag.
     - ``test=directed``, ``test=random``
   * - DR-05
     - Pulled returns through registered boundaries give one return every four cycles, and a stall reaches the top two cycles late.
     - serious
     - Banks push returns under credits into receive buffers. Bank inputs are queues with credits.
     - ``test=stall``, queue assertions, ``hit_latency_cycles``
   * - DR-06
     - The L2 attribute has no path to a miss raised many quads later.
     - moderate
     - The attribute travels in every request and stays with the miss.
     - ``test=directed``: ``l2req_data`` attributes
   * - DR-07
     - A re-synchronized AHB-Lite reset loses the first transfer after release.
     - serious
     - ``ahb_hresetn`` is used directly as a synchronous reset.
     - ``test=reset_ahb``
   * - DR-08
     - A fabric reset during a commit tears a descriptor and lets a stale acknowledge complete the next commit.
     - serious
     - The copy is done within four cycles, only while the synchronized request is high. A new command waits for the acknowledge to fall, and the acknowledge synchronizer is not reset by ``ahb_hresetn``.
     - ``test=reset_ahb``: reset in every cycle of the handshake
   * - DR-09
     - After ``rst_n`` alone, an old fill id lands in a reused miss slot.
     - serious
     - For the L2's maximum response time after the reset, no miss is sent and every fill is discarded.
     - ``test=reset_main``
   * - DR-10
     - A registered ready input loses or duplicates results, and a registered ``scan_en`` breaks shift entry.
     - serious
     - Skid buffers with each ready input one gate from the load enable. ``scan_en`` is a buffered tree.
     - ``test=ready_toggle``, scan shift simulation
   * - DR-11
     - A queue-full stall through registered ports drops probes.
     - serious
     - Credits at the sequencer for every crossbar queue and the issue-order FIFO.
     - ``test=stall``, credit assertions
   * - DR-12
     - The sequencer's pins do not fit its edge.
     - serious
     - The top selects the descriptor. The sequencer's pins use M3 and M5 on its south edge, and its width is set from its pin count.
     - placed sequencer pin report, floorplan check in CI
   * - DR-13
     - The latency budget left out pieces and registers.
     - serious
     - The corner-safe bank mapping limits a 1:1 quad to four groups, and the stage table counts every register.
     - ``test=workload``: ``hit_latency_cycles``
   * - DR-14
     - A top tree balanced to partition clock pins puts partition registers one insertion delay late, so top-to-partition paths fail hold at FF.
     - serious
     - The top's tree is balanced to each partition's mean register arrival from its timing view.
     - flat timing at both corners, hold buffers per level
   * - DR-15
     - Point bump sources read more IR drop than the top's share.
     - moderate
     - Sources on the straps under each pad, and a split of 2.4% top and 0.6% per partition.
     - ``ir`` at each level and the sum of the levels

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A lookup right behind a miss in the same set reads the old tags and hits the way that the miss has just taken as its victim, so it returns the new line's texels.
     - serious
     - A lookup compares its set and hit way with allocations whose tag write it could not see, and misses on a match.
     - ``test=directed``: evict-then-hit sequence
   * - R2-2
     - With row-major tiles no fixed hash of the line address puts every tile corner in four banks, for textures of different widths at one base.
     - serious
     - Tiles are stored in 2x2 blocks and every level starts on a multiple of four lines, so line bits 1:0 are the low bits of the tile's column and row and select the bank.
     - ``test=directed``: corner quads at widths 64 and 128, model self-test over all widths
   * - R2-3
     - Four output slots of one line address each cannot carry the pieces of a 16:1 quad in 16 cycles.
     - serious
     - Groups are formed and folded inside the sequencer, so each output slot is one folded bank request with a lane per probe.
     - ``test=workload``: ``aniso16_cycles``, sequencer pin report
   * - R2-4
     - Texels fetched before an invalidate can be used after it, through a pending line or a late fill.
     - serious
     - An invalidate stops quad acceptance, waits until every accepted quad has completed, and only then clears the valid bits.
     - ``test=invalidate``
   * - R2-5
     - A line request merged from four pixels has one sum and one pixel number.
     - serious
     - Requests carry a lane per probe with its pixel, and the bank returns a sum for each pixel.
     - ``test=workload``: ``one11_cycles``
   * - R2-6
     - A fully masked quad emits no probe, never completes, and shifts every later quad tag.
     - serious
     - A quad with mask 0 gives one group with no requests and its last mark. The accumulator retires it and returns zeros with its tag.
     - ``test=directed``: mask 0000 between full quads

Review of the revised plan
--------------------------

The revised plan (groups folded in the sequencer, 2x2-block tiles, per-pixel returns) was reviewed again from the requirements and the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - Truncating each texel weight after the probe weight darkens a white texture to 81% at 16:1.
     - serious
     - Probe counts are powers of two and bilinear weights add up to exactly 256. Sums stay exact up to one shift by log2 N at the accumulator.
     - model self-test on a constant texture, all bench runs
   * - R3-2
     - The crossbar credit loop is five cycles against four credits, so a 16:1 quad takes 19 to 20 cycles.
     - serious
     - The crossbar queues are gone. The sequencer holds eight credits for each bank's input queue, whose loop is six cycles.
     - ``test=workload``: ``aniso16_cycles``
   * - R3-3
     - A pending request no longer fits the 32x46 FIFO macro.
     - serious
     - The macro holds the line index, row pair, lane valid bits and 35 bits of the lanes; 11 bits per entry stay in flops (352 per bank at ``PROBES`` = 2).
     - bank synthesis report
   * - R3-4
     - The top's queues alone exceed its cell budget.
     - serious
     - No crossbar queues, six-entry receive buffers of one sum per lane, and a tag queue sized from the credits. The top has 31,427 cells against 36,000 allowed in synthesis, still above the 24,000 planned.
     - ``runs/synth_probes.rst``
   * - R3-5
     - Weight folding in every bank lane multiplies the blend hardware by four.
     - moderate
     - Not changed: the lanes carry 24 bits where per-texel weights would need about 70, and at ``PROBES`` = 2 the bank is 39,662 cells against 66,000 allowed.
     - bank synthesis report
   * - R3-6
     - Four quad credits cap 1:1 traffic at half the port rate.
     - moderate
     - Twelve credits, one for each cycle of the quad loop, which ends when the quad's last group leaves the sequencer. A stream of one-group quads is taken at one quad a cycle.
     - ``test=quad_rate``; ``test=workload``: ``one11_cycles``
   * - R3-7
     - A fabric reset during an invalidate lets the invalidate's late acknowledge complete the next COMMIT.
     - moderate
     - The ``clk`` side takes the command only on a rising request and abandons it when the request falls.
     - ``test=reset_ahb``
   * - R3-8
     - After a long reset the L2 cannot deliver its backlog inside the discard window.
     - moderate
     - The L2's response bound counts only cycles with ``fill_ready`` high.
     - ``test=reset_main``
   * - R3-9
     - The plan gives no floorplan, grid or pin budget.
     - moderate
     - Floorplan, power and budget sections in the specification, with outlines from placement.
     - placement at every level, floorplan check in CI
   * - R3-10
     - Ready and valid outputs stay high for up to two edges after reset asserts.
     - minor
     - Port handshakes are gated by the synchronized reset, which asserts asynchronously. The interface states the first-edge rule.
     - ``test=reset_main``
   * - R3-11
     - ``len`` needs 25 bits, and the widths were not stated.
     - minor
     - Widths stated in the specification.
     - sequencer golden comparison, model self-tests
