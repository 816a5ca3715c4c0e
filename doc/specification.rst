Specification
=============

Shikoku-TPS takes one 2x2 quad of texture coordinates per cycle, samples it with up to 16 bilinear probes per pixel along the major axis of the pixel footprint, and returns one filtered RGBA colour per pixel.
It holds one sequencer partition (``tps_seq``), four bank partitions (``tps_bank``, instances ``u_bank0`` to ``u_bank3``) and the top level's own logic.
Ports, registers and resets are in :doc:`interface`. This document gives the function exactly enough for a bit-exact reference model, and the pipeline that implements it.

All arithmetic below is on integers. ``>>`` is an arithmetic shift (floor) on signed values and a logical shift on unsigned ones. ``asr(x, n)`` is ``floor(x / 2^n)``.

Texture layout
--------------

A texture is a mip chain of RGBA8 texels. Level 0 is ``2^wlog`` by ``2^hlog`` texels, and level L is ``2^(wlog-L)`` by ``2^(hlog-L)``.
Texels are stored in lines of 64 bytes, each a tile of 4 x 4 texels.
Tiles are grouped in blocks of 2 x 2 tiles. Blocks are in row-major order within a level, and the four tiles of a block are in row-major order within it.
Each level starts on a multiple of four lines, so bits 1:0 of a line address are ``{ty[0], tx[0]}``, the low bits of the tile's row and column.
These two bits select the bank. The four tiles around any tile corner therefore sit in four different banks, at every level and for every texture width.

With ``a = wlog - 3`` and ``b = hlog - 3`` (``wlog`` and ``hlog`` below 3 read as 3), level L has ``2^(a-L)`` by ``2^(b-L)`` blocks. The offset of level L in blocks is the sum of the sizes of the levels below it. Every term is a distinct power of two, so the sum is an OR:

.. code-block:: text

   level_offset(L) = OR over j < L of (1 << (a + b - 2j))

Levels smaller than 8 texels on either side are not used.
The line address of the tile (tx, ty) of level L is

.. code-block:: text

   block = ((ty >> 1) << (a - L)) | (tx >> 1)
   line  = (base << 2) + ((level_offset(L) + block) << 2) + 2 * (ty & 1) + (tx & 1)     (mod 2^36)

A texel (x, y) of level L is in the tile (x >> 2, y >> 2), at column ``x & 3`` and row ``y & 3``.

Footprint and anisotropy (per quad)
-----------------------------------

Each FP16 derivative d is turned into a sign and an unsigned magnitude ``|d|`` in 1/256 texel (24 bits).
With exponent e and mantissa m: ``|d| = 0`` for e = 0; ``2^24 - 1`` for e = 31; ``(1024 + m) << (e - 17)`` for e >= 17; otherwise ``(1024 + m) >> (17 - e)``.
The signed value is ``-|d|`` where the sign bit is set.

.. code-block:: text

   len(p, q) = max(p, q) + (min(p, q) >> 2) + (min(p, q) >> 3)          (25 bits)
   lx = len(|dudx|, |dvdx|)           ly = len(|dudy|, |dvdy|)
   if lx >= ly: major = lx, minor = ly, (au, av) = (dudx, dvdx)      (signed)
   else:        major = ly, minor = lx, (au, av) = (dudy, dvdy)
   nlogmax = floor(log2(clamp(max_aniso, 1, 16)))
   nlog = smallest n in 0..nlogmax with (minor << n) >= major, else nlogmax
   N    = 1 << nlog
   L0   = smallest l in 0..15 with (1 << (nlog + l + 8)) >= major, else 15
   lmax = min(max_lod, min(a, b))
   L    = min(L0, lmax)
   su   = asr(au, nlog)               sv = asr(av, nlog)

``len`` approximates the Euclidean length within 7%.
The probe count N is the anisotropy ratio rounded up to a power of two. Each probe weighs exactly 1/N, and because this weight is common to every probe of a quad it is applied once, as a shift of the quad's sums. The weights of a pixel therefore always add up to one, and a constant texture returns a constant.
L is the finest level at which the probe spacing is at most one texel, so that four successive probes of a pixel cover at most two tiles in each direction.

Probes (per pixel)
------------------

Pixel q has N probes, i = 0 to N - 1, spaced along the major axis and centred on the pixel:

.. code-block:: text

   k  = 2i + 1 - N
   pu = (u_q + asr(k * su, 1)) mod 2^24        pv = (v_q + asr(k * sv, 1)) mod 2^24
   cu = ((pu >> L) - 128) mod 2^24             cv = ((pv >> L) - 128) mod 2^24
   x0 = (cu >> 8) & (2^(wlog-L) - 1)           y0 = (cv >> 8) & (2^(hlog-L) - 1)
   x1 = (x0 + 1) & (2^(wlog-L) - 1)            y1 = (y0 + 1) & (2^(hlog-L) - 1)
   fx = cu & 255                               fy = cv & 255

Addressing wraps (repeat) in both directions.
The four texels (x0, y0), (x1, y0), (x0, y1) and (x1, y1) lie in one, two or four tiles. Each tile is a piece of the probe, and the pieces of one probe always sit in different banks.
A piece in tile (tx, ty) is described by a row pair and a lane:

.. code-block:: text

   col = (x0 & 3) if tx == x0 >> 2 else -1
   if ty == y0 >> 2 and (y0 & 3) == 3: rowpair = 2, row = 1
   if ty == y0 >> 2 and (y0 & 3) < 3:  rowpair = y0 & 3, row = 0
   if ty != y0 >> 2:                   rowpair = 0, row = -1

Texel (dx, dy) of the footprint (dx, dy in 0, 1) is in the piece when ``0 <= col + dx <= 3`` and ``0 <= row + dy <= 1``. It is then at column ``col + dx`` and at row ``rowpair + row + dy`` of the tile.

Issue groups
------------

The probes of a quad are taken in order: pixel 0 to 3, skipping pixels whose mask bit is 0, and probe 0 to N - 1 within a pixel.
An issue group is the longest run of up to ``PROBES`` next probes of the quad whose pieces need at most one request per bank, where two pieces share a request when they have the same line and row pair.
Probe j of the group (j = 0 to ``PROBES`` - 1) puts its piece for bank k in lane j of request k. Lanes without a piece are all zeros.
A group never holds probes of two quads. The group that holds the quad's last probe carries ``last``.
A quad whose mask is 0 gives one group with no requests and ``last`` set.

Every request of a quad carries its descriptor's ``attr``, and every group carries the quad's ``nlog``.

Bank
----

Cache
~~~~~

A bank holds 128 lines of 64 bytes in 64 sets of two ways. The set is bits 7:2 of the line address and the tag bits 35:8.
A request hits when its line is present, valid or waiting for its fill.
On a miss the bank chooses a victim way that no request in flight still needs, preferring the least recently used way; with both ways needed it stalls until one is free.
It writes the new tag, marks the line as waiting for its fill, and sends one miss request with a free miss slot and the request's attribute.
Every later request for that line, from any group, joins it and sends no miss.
Requests of a bank are looked up in their order of arrival, each seeing the outcome of every earlier one.
Each set has one LRU bit, reset to way 0, which points at the other way after every hit, join or allocation.

A request whose lookup lands on a line that an earlier request has just chosen as a victim misses, even when the tag macro still held the old tag when it was read. The same holds for a lookup that read the tags before an allocation's tag write and then waited behind a stall, however long it waited: it sees that allocation, so it neither hits the evicted line nor misses a second time on the new one.
A miss stalls the tag stage until a miss slot and a miss credit are free. A slot is freed when beat 1 of its fill has been written, and the line becomes valid at the same time.

Bank pipeline
~~~~~~~~~~~~~

A request enters the bank's input queue and is looked up in three cycles.
Both tag macros are read in the first. The two-way compare rides in the macro's read cycle, and in the same cycle the request's line address is compared with the line addresses of the eight youngest pending requests, held in flops (the fold window).
The window covers the tag pipeline and the FIFO bypass as well as the FIFO, so a request behind another for the same line joins it even when the first never became a FIFO entry.
In the second cycle the bank decides between hit, join and miss, chooses the victim, and updates the valid, fill-pending, LRU and lock state, which are flops. An allocation writes the tag macro in the next cycle, which takes that cycle from lookups.

The request then waits in the tag-ahead FIFO until its line has been filled.
The 32x46 register file holds the line index (7 bits), the row pair (2), the lane valid bits (2) and the first 35 bits of the lanes. The other 11 bits of each entry are kept in a flop queue of the same depth beside the macro, which costs 352 flops per bank at ``PROBES`` = 2.
When the FIFO is empty and the line is ready, the request bypasses the macro.
The head reads its row pair from both data macros, selects each lane's texels, forms the weights and the products, and pushes the lane sums into the return queue, which sends them to the top under credits.

Blend
~~~~~

Each request reads its row pair once, after its line has been filled.
For every valid lane, with the lane's pixel q, the four bilinear weights of the probe are

.. code-block:: text

   w11 = (fx * fy) >> 8            texel (1, 1)
   w10 = fx - w11                  texel (1, 0)
   w01 = fy - w11                  texel (0, 1)
   w00 = 256 - fx - fy + w11       texel (0, 0)

They lie between 0 and 256 and add up to exactly 256. For every texel (dx, dy) in the piece:

.. code-block:: text

   sum[j][ch] += w[dx][dy] * texel[ch]          for each channel ch of the RGBA8 texel

A lane's sum is at most 256 x 255 = 65280 and fits 16 bits.
The bank returns, for every lane j in order of its requests, the lane's valid bit, its pixel and its four channel sums. Invalid lanes return zeros.

Accumulator
-----------

The top takes returns in issue order and adds every valid lane into its pixel's sums, over all groups of a quad.
A pixel has at most 16 probes of weight 256, so the sum S is at most 16 x 256 x 255 and fits 20 bits.
When the group marked ``last`` has been summed, each channel of the result is

.. code-block:: text

   out = ((S >> nlog) * 257) >> 8

so that a texel value of 255 at full weight gives 65535. The sums are exact up to this point, so the result does not depend on how probes were grouped.
The result carries the quad's tag, and pixels without probes are 0.

Pipeline
--------

Data enters at the south edge, goes up into the sequencer, along fixed routes into the banks, and back through the receive buffers to the accumulator and the south edge.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - where
   * - quad port register
     - 1
     - top
   * - descriptor select and the register into the sequencer
     - 1
     - top
   * - input register, magnitudes and lengths
     - 2
     - sequencer
   * - probe count and major axis, level and step into the quad queue
     - 2
     - sequencer
   * - lanes, probe positions, texel coordinates into the probe ring
     - 3
     - sequencer
   * - group choice, line addresses and output register
     - 2
     - sequencer
   * - top register of the request
     - 1
     - top
   * - bank input register
     - 1
     - bank
   * - tag read and compare, decision, FIFO bypass
     - 3
     - bank
   * - data read, texel select, weights, blend, return register
     - 5
     - bank
   * - receive buffer, lane sums, quad sums, result register
     - 4
     - top
   * - total for an all-hit quad of one group
     - 25
     -

A 1:1 quad has four probes, so it needs at least ``4 / PROBES`` groups and at most four. Each further group in one bank adds a cycle, so an all-hit 1:1 quad completes within 28 cycles of acceptance, which is the limit.
The bench measures this as ``hit_latency_cycles``.

Throughput
----------

With the major axis along u, the four successive probes of a pixel in one group lie on one texel row and span at most 5 texel columns, so their pieces need at most two tile columns and two tile rows, at most one line and row pair per bank.
Every group then holds ``PROBES`` probes, and a 16:1 quad of 64 probes takes ``ceil(64 / PROBES)`` cycles at full hit rate (16 at 4, 22 at 3, 32 at 2).
At 45 degrees successive probes step to new rows, so a line needs a second row pair every two probes or so, and a group holds two to three probes.
Along v each probe needs its own row pair in most lines, so a group holds one or two probes.
The bench measures ``aniso16_cycles``, ``aniso16d_cycles`` and ``aniso16v_cycles`` at 0, 45 and 90 degrees.
A 1:1 quad gives one group when its four footprints share lines and row pairs per bank, and up to four otherwise.
In a back-to-back stream of all-hit quads the sequencer issues one group a cycle, so each of these figures equals the quads' issue groups per quad.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - domain
   * - ``clk``
     - 1.000 ns
     - 10.0 ns
     - everything but the AHB-Lite slave
   * - ``hclk``
     - 2.000 ns
     - 10.0 ns
     - AHB-Lite slave and descriptor registers

The two clocks are asynchronous. Exactly two signals cross between them, the command request (``hclk`` to ``clk``) and its acknowledge (``clk`` to ``hclk``), each through a two-flop synchronizer.
The descriptor registers and the command code are held stable by the ``hclk`` side while the request is high, so the ``clk`` side reads them as static data.

``rst_n`` is asserted asynchronously and released through a two-flop reset synchronizer, the only flops with an asynchronous reset.
Every other flop of the ``clk`` domain has a synchronous reset, because the ASAP7 scan flops have none.
Each partition takes the synchronized reset from a register of the top and registers it once more.
The minimum length of 8 ``clk`` cycles covers the synchronizer (2), the partition registers (2) and the deepest control pipeline that must be cleared in one go.

``ahb_hresetn`` is released synchronously to ``hclk`` as AHB-Lite defines it, and is used directly as a synchronous reset.
Its minimum length of 4 ``hclk`` cycles clears the slave's address phase and command state. The acknowledge synchronizer keeps its state through it, so a command cut short still finishes its handshake on the ``clk`` side before a new one can start.

Scan and clock gating
---------------------

Every flop except the reset synchronizer's is a mux-D scan flop (SDFH). Clock gates are ICG cells whose test enable is ``scan_en``.
Chains never mix clocks. Each partition has four chains on ``clk``; the top has two on ``clk`` and one on ``hclk``.
``scan_en`` is a buffered tree to every scan enable and clock-gate test pin, never registered.
In ``shift`` both clocks run at 100 MHz and ``scan_en`` is 1 by case analysis. In ``func`` it is 0.

Clock trees
-----------

Each level builds its own trees after placement, from SLVT buffers (BUFx4 to BUFx12) in clusters of at most 12 sinks within 20 um, with clock wires estimated on M5.
Clock pins may see at most 60 ps of slew at the typical corner, which sets the small clusters.

- SRAM clock pins are taken off the net before the tree is built and hung on the nearest register leaf of the same root afterwards. Left to the tree builder, the macros get a tree of their own and are clocked well ahead of their registers, which costs hold buffers on every input.
- Clock gates are ICG cells at the head of their branches, so a gate's clock pin sees the clock earlier than the registers that launch its enable. Enable paths are timed as gating checks and repaired like other setup paths.
- At the top, the partitions' clock pins are taken off the net before the tree is built, and the tree serves the top's own registers and clock gates. Each partition pin then gets a branch of its own from the net that feeds the tree's first branching buffer. Delay stages go into a common chain ahead of that buffer until no partition's registers arrive after the top's mean, and into each early partition's branch. A partition's register arrival is its pin's latency plus the midpoint of the ``min_clock_tree_path`` and ``max_clock_tree_path`` of its timing view. Left to the tree builder, the partitions got a macro tree of their own, and the top's registers and gates separate chains of delay buffers from the root. Two top registers then shared only the first 75 ps of their clock paths, and the 5% derates on the rest cost most short paths a hold repair.
- Each partition copy's mean register arrival must lie within 50 ps (5% of the period) of the top's own registers' mean at SS and FF. The target figures report it for all four bank copies and the sequencer.
- The insertion delay from ``clk`` to a register is about 480 ps at SS at every level. A bank's branch brings about 210 ps to its pin and the bank's own tree adds about 240 ps. The sequencer's tree is about 130 ps shorter, and its branch makes up the difference with delay stages, which add on-chip variation to every path between the sequencer and the rest. Tapping that branch further down the top's tree would remove it and is not done yet.
- At the top and in the bank, each chain is put in order again after the tree, leaf by leaf, visiting leaves and flops nearest first. Stitched by location before the tree, neighbours in a chain hung on different leaves and gated branches, so that most shift paths needed hold buffers, and the top's chains held 230 mm of flop-to-flop wire.
- A register that the tree builder leaves more than 40 um from its leaf's driver is moved to the nearest leaf of the same tree. One top register sat 80 um from its leaf, whose clock pins then saw 103 ps of slew at TT.
- At the top, the root net to the partitions' branch buffers is buffered every 60 um. Unbuffered, it ran up to 170 um and the branch buffers' inputs saw 195 ps of slew at SS.
- Hold is repaired at both corners with a margin of 5 ps at every level, and with ``scan_en`` left free, so that shift paths are repaired as well. In the partitions the slew ECO repairs hold again to 8 ps on the extracted wiring, and at the top the touch-up before detailed routing does so on the global route. With 15 ps, most of the bank's 4,888 hold buffers served shift paths that met hold without them by less than the margin (``runs/hold_buffers.rst``).
- In the partitions, slew that only extraction shows is mended on the routed database before fill (``flow/slew_eco.tcl``). A clock driver whose pins exceed 55 ps at TT moves one size up its family, data nets over the SS slew limit are buffered with a 20% margin, and hold is repaired to 8 ps at FF, since flat timing reads hold inside a bank a few picoseconds worse than the bank alone. Only the nets whose pins changed are routed again. The routed bank had 150 um runs from its south fill pins to their input registers, and a FIFO clock leaf with both macro clock pins on one BUFx8.
- At the top, clock nets are given M4 to M7, nearer the M5 resistance that the tree is timed on. The global router applies that range only to the clock nets above the leaves (646 of 1,736: the trunk, the partition branches and the clock gates' inputs), whose guides on M2 and M3 fell from 12.0 to 2.6 mm; the 1,090 leaf nets stay on the signal layers. The global-route stage's hold repair then found 291 endpoints to mend instead of 944 and added 348 buffers instead of 1,442 (``runs/hold_buffers.rst``).
- At the top, the touch-up repairs run on the global route, before the top's one detailed route (``flow/touch_eco.tcl`` with ``STAGE=estimate``), and are timed on parasitics estimated from the global routes. A partition branch delay stage is taken out where that brings the partition nearer the top's mean at both SS and FF. Registers on port paths must lie within 5% of the period of the mean register arrival at every corner; the top's port registers sit on free leaves of the register tree while most of its registers sit below clock gates, so a leaf whose port registers arrive more than 30 ps before the mean at SS or FF gets up to three delay buffers ahead of its driver (measured twice), and a late port register's first non-SLVT clock cell moves to its SLVT twin, also after the stage's global routes. A buffer that placement left more than 50 um out of its way between its driver and its loads moves halfway between them. Clock leaves over 45 ps at TT are split, data slew is repaired with a 25% margin (a data pin still over the limit and 40 um or more from its driver gets a buffer halfway), setup to 5 ps, and hold to 8 ps in both modes with 8 ps more on port paths, and the nets are routed globally again. The repairs run a second time for the cells that legalization moved. The targets are tighter than the limits since the estimate undercounts routed wiring. The same repairs can run after routing on extracted wiring, with the slew ECO before them (``touch_eco`` and ``slew_eco``), but at the top each of those ECOs routed every signal net again, since their incremental routes stopped on a router error (DRT-1231) at pins they had not touched, and a whole route of the top takes about two and a half hours; both are off at the top.
- At the top, the touch-up stage ends by moving long runs in the row-less channels up in the guides that the one detailed route follows (``flow/channel_guides.tcl``). A channel is the gap between two neighbouring partitions, or between a partition and the die edge, over the height both sides share; no repeater can stand in one, and M3 has 36.3 ohm/um in the platform's wire model against 19.3 on M5. Every guide box of a signal net on M2 or M3 that runs more than 20 um inside a channel moves two layers up (M2 to M4, M3 to M5), with the thin layer and the layer between kept at the box's ends for the via stack; clock nets keep their guides. The stage's estimate times those nets on the thin layers, which is the worse case for setup and slew and the better one for hold. In the clean build of ``make signoff`` two such runs of M3, 177 and 187 um, missed the 320 ps slew limit at SS (``runs/channel_slew.rst``).
- Setup misses left after routing are mended on the routed database by moving the data-path cells of each path under 5 ps of slack at SS to the SLVT flavour of the same cell. Clock cells and registers keep their flavour, so clock arrival and hold times do not move, and no wire is touched. After those rounds, a register that launches a hold miss at FF moves to RVT when setup from it at SS keeps 20 ps, and the driver of a data pin over the slew limit at SS moves to SLVT; these moves too keep footprint and wiring.
- Timing views are written in one session per corner, from the final database and its extracted parasitics, and from the SDC without a driving cell on ``clk``. Loaded together, corners would give the fast view the slow clock-to-output, and a driving cell would be counted into every arc.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - per bank
     - wrapper
     - use
   * - ``fakeram7_64x28``
     - 2
     - ``tps_tag_ram``
     - tags, one macro per way
   * - ``fakeregfile_32x46``
     - 1
     - ``tps_fifo_ram``
     - tag-ahead FIFO, both ports on ``clk``
   * - ``fakeram_256x128``
     - 2
     - ``tps_data_ram``
     - line data, even and odd tile rows

The macros have typical Liberty only, so every SRAM timing figure is an estimate, derated by 10%.
They need 50 ps of hold on every input.
The single-port tag and data macros take one access per cycle: a tag write for an allocation and a fill write each take a cycle from lookups and reads.
The kit's simulation models are replaced by our own (``tb/models``), with the LEF pin names and a write that replaces the word.

Floorplan
---------

The die holds one row of partitions, west to east ``u_bank0``, ``u_bank1``, ``u_seq``, ``u_bank2``, ``u_bank3``, above a strip along the south edge for the top's own logic.
The sequencer sits in the middle, over the quad pins, so that each bank is at most one partition width away from it.
All four wide interfaces enter from the south, so the requests rise from the strip into the partitions and the returns come back down to it.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - sizing rule
   * - ``tps_bank``
     - 81.54 x 171.18
     - cells at 54% of the core less the macros and their 2 um halos, core about 2.15 times as tall as wide
   * - ``tps_seq``
     - 73.98 x 152.82
     - cells at 58% of the core, about 2.1 times as tall as wide
   * - ``tps_top``
     - 461.7 x 245.7
     - fixed at RTL freeze; four banks and the sequencer with equal channels of about 10 um, a 50 um south strip and a 20 um north strip

The partition outlines follow from their starting utilizations, and the die is fixed (RTL freeze below).
The row of four banks and the sequencer fills the die's width with equal channels of at most 12 um, and the bank height with the two strips fills its height.
With the sequencer's 12-entry quad queue and its probe ring of four batches the channels are 9.54 um wide. The floorplan check fails if a partition leaves the core or overlaps another.

- In the bank, the two data macros stand against the west and east edges in the north half, the west one mirrored so that both face the centre. The tag macros and the FIFO sit near the south edge, where requests enter, with room for the input queue between them and the pins.
- Partition pins are on the south edge on M3 and M5, identical in all four bank copies. Fill and return pins sit under the data macro that holds their rows, and request and miss pins in the middle.
- The top's south pins run west to east: fill, quad, result and L2 request, each least significant bit first, on M5 and M7. AHB-Lite is on the west edge, and ``clk``, ``rst_n`` and the scan pins on the north edge.
- The channels between partitions are plain, about 10 um wide. The long buses to the banks run over the partitions on M6 and M7.

Size
----

The first estimate was about 120,000 placed cells: 22,000 a bank, 20,000 for the sequencer and 12,000 for the top's own logic.
Trial synthesis corrected it (``runs/synth_probes.rst``). At ``PROBES`` = 2, the allowed value nearest the estimate, the final databases of the current RTL hold 261,084 cells, taps and fill aside (``runs/top_four_batch.rst``), and the design is neither padded nor cut to meet the first figure.

.. list-table::
   :header-rows: 1

   * - level
     - first estimate
     - synthesized
     - placed, final
     - of which hold buffers
   * - ``tps_bank``, each of four
     - 22,000
     - 39,662
     - 42,671
     - 1,778
   * - ``tps_seq``
     - 20,000
     - 48,083
     - 49,404
     - 316
   * - ``tps_top``, own logic
     - 12,000
     - 31,427
     - 40,996
     - 4,548
   * - all levels
     - 120,000
     - 238,158
     - 261,084
     - 11,976

Synthesis gives 2.0 times the estimate. The bank's blend holds 16 lane products a lane, and the top's port queues and descriptor registers are flops. Placement adds the clock trees, repair buffers and the hold buffers, which are the largest share at the top.
The columns are those of the current RTL, with the sequencer's 12-entry quad queue and its probe ring of four batches; hold buffers are the cells that hold repair named ``hold<n>`` in each final database.

RTL freeze
----------

The RTL is frozen at commit ``e3ed7e3``. Every later RTL change names the report, review finding or failing test that needs it:

- commit ``baf2f3a``: ``fill_ready`` is the synchronized reset, so the window after reset holds 256 cycles that can take a fill (``test=reset_window``), and ``SEQ_QUAD_CREDITS`` is 12, the length of the quad credit loop, so one-group quads are taken one a cycle (``test=quad_rate``).
- commit ``c3418e2``: the sequencer's probe ring holds four batches, so that a window across two batches no longer stops the stepper and a 16:1 quad along u takes ``ceil(64 / PROBES)`` cycles at every allowed ``PROBES`` (``test=aniso_rate``, 28 cycles at ``PROBES`` = 3 on the ring of three batches).

The die is fixed with the freeze, in ``flow/settings/tps_top.tcl``, and the floorplan check holds it there:

.. list-table::
   :header-rows: 1

   * - die
     - width (um)
     - height (um)
     - area (um2)
     - aspect
   * - ``tps_top``
     - 461.7
     - 245.7
     - 113,440
     - 1.88 to 1, long side south

A 2:1 die of this width would be 230.9 um tall, which leaves a south strip of about 35 um.
A strip of 30 um overflowed in global routing and one of 50 um did not (``runs/top_south_strip.rst``), so the die keeps the 50 um strip and comes out at 1.88 to 1.

Power
-----

Partitions route M1 to M5 and carry their supply on M5 straps, which are also their supply pins. The top routes signals up to M7, carries straps on M5 to M9 and connects its M6 straps down into the partitions' M5.
The static IR-drop limit is 3% of 0.7 V per rail (21 mV), shared as 1.5% for the top, from the bumps to the partition pins, and 1.5% inside each partition.
The top's sources are the M9 straps under the bump pads (16 um pads at a 40 um pitch per rail, ``signoff/tps_top.power.toml``).

Currents at the workload come from the sign-off power analysis of each level (``runs/power_grid.rst``):

.. list-table::
   :header-rows: 1

   * - consumer
     - power (mW)
     - current (mA)
   * - ``fakeram_256x128``, each of two per bank
     - 6.8
     - 9.8
   * - ``fakeregfile_32x46`` (FIFO)
     - 7.0
     - 10.0
   * - ``fakeram7_64x28``, each of two per bank
     - 4.3
     - 6.2
   * - bank logic
     - 10.9
     - 15.6
   * - sequencer
     - 11.1
     - 15.9
   * - top's own cells
     - 12.8
     - 18.3

Bank grid
~~~~~~~~~

An SRAM takes its current from the M5 straps that cross its M4 supply bars, one V4 cut at each crossing (11.8 ohm in the sign-off's layer values), and the bar carries it from the macro's centre to the crossing (5.1 ohm/um).
The FIFO macro is 6.08 um wide with 11 bars on each rail, so each bar carries 0.91 mA. With M5 straps at a 5.4 um pitch, one strap of each rail crosses each bar, and the cut and 1.5 um of bar give 0.91 mA x 19.5 ohm, about 18 mV; the sign-off read 12.5 mV (1.79%) there, as current also spreads to the neighbouring bars' cuts.
At 2.7 um two straps of each rail cross every bar of every macro, which halves the cut current. The grid analysis of the bank's floorplan with the macros' power gave 5.8 mV (0.83%) at the FIFO, against 12.5 mV on the old grid, and the logic read at most 0.3% at 5.4 um already.
We expect the bank to read about 0.9%, under its 1.5%. The straps take about 9% of M5. No M3 or M4 straps are added, since M3 is the bank's busiest routing layer (115 mm of wire in the last routed bank).

Top grid
~~~~~~~~

The top's cells sit in the south strip (50 um tall) and the north strip (20 um). With M7 at 21.6 um and M8 at 40 um, the middle of the south strip reached the M8 straps at the strip's edges through M7 runs of up to 20 um (0.74 ohm/um), and its own cells read 14.8 mV (2.1%) on VSS with no partition current.
M8 carries no signals and M7 carried only 8,800 um of them, so M7 now runs at 10.8 um, like M5 and M6, and M8 at 5.4 um:

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
   * - M5
     - 0.12
     - 10.8
   * - M6
     - 0.288
     - 10.8
   * - M7
     - 0.544
     - 10.8
   * - M8
     - 2.0
     - 5.4
   * - M9
     - 1.6
     - 40, under the pads

In the grid analysis of the placed top with the power of its own cells (``scripts/grid_probe.tcl``, ``runs/power_grid.rst``), the worst VSS drop fell from 8.5 mV on the old grid to 2.6 mV on this one, for the 7.6 mW of cells whose names matched the routed design's. Scaled to 12.8 mW, the top's own cells should read about 4.4 mV (0.63%).
M6 and M7 straps and their vias keep 1.5 um clear of every partition pin row, found from the partitions' pin boxes when the grid is built.
The partitions draw most of the current through the top's M6 to M9 straps over them, and their share is judged flat (``make ir-levels``), since the sign-off's top analysis draws each partition's whole current at one node (``runs/ir_levels.rst``).
Flat, with the bank at 2.7 um and the top's M6 to M8 at 10.8 um, the worst drop was 4.73% on VDD at a bank's FIFO macro, with 3.28% at the bank's pins against the top's 1.5%.
Probes on every grid via over bank 1 traced that 3.3% from the bumps down (worst on each layer, VDD): 0.75% on M9, 1.54% on M8, 1.82% on M7, 3.08% on M6 and 3.32% at the M5 side of the hand-over vias.
Most of it is on M6. The FIFO macro's 10 mA leaves the bank through the few two-cut vias over it and runs up to 5.4 um along 0.288 um of M6 (1.32 ohm/um) to the nearest M7 strap, and from there along M8 (0.25 ohm/um at 1.6 um) to the pad columns 20 um away.

The grid over the partitions is therefore denser than the core's, and M8 is wider, since it carries no signals:

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch over the partitions (um)
     - pitch elsewhere (um)
   * - M6
     - 0.288
     - 2.7
     - 10.8
   * - M7
     - 0.544
     - 5.4
     - 10.8
   * - M8
     - 2.0 (the layer's maximum)
     - 5.4
     - 5.4

This gives 1,860 hand-over vias per rail on a bank (480 before), and halves the longest M6 run to the M7 straps.
On the same placement and partition layouts, the flat analysis then read 1.72% on VDD and 1.78% on VSS, of which 0.90% and 0.94% at the bank pins, within the top's 1.5%. A lighter variant with M6 at 5.4 um over the partitions read 1.25% at the pins on VDD, which left too little margin for the final placement.
The denser straps take 10% of the M6 and 7% of the M7 routing resources of the top, all of it over the partitions, where the top's wires only pass through.

Timing budgets
--------------

Every partition port is registered on both sides of the boundary, so a crossing is flop to flop through wire, with at most a mux at the top.
Each partition port gets 40% of the period inside the partition (clock to output, or input to flop) and gives the outside 60% (600 ps) for the wire and the flop on the other side. The budgets are against the mean clock arrival at the partition's registers, and they are the same for all four bank copies.
The top's clock tree is balanced to each partition's mean register arrival, taken from its timing view, not to its clock pin.
