Interface
=========

Shikoku-TPS has four streaming interfaces on its south edge, an AHB-Lite slave on its west edge, and the main clock, reset and scan pins on its north edge.
Every streaming interface uses a valid/ready handshake: a transfer happens on a rising edge of ``clk`` where both ``valid`` and ``ready`` are high.
A source never withdraws ``valid`` or changes its data while ``ready`` is low.
All fields are little-endian: bit 0 of a field is the lowest bit of its range.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - main reset, active low, asserted and released asynchronously
   * - ``quad_valid``, ``quad_ready``
     - in, out
     - 1, 1
     - ``clk``
     - quad handshake
   * - ``quad_data``
     - in
     - 272
     - ``clk``
     - quad payload
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - ``clk``
     - result handshake
   * - ``res_data``
     - out
     - 264
     - ``clk``
     - result payload
   * - ``l2req_valid``, ``l2req_ready``
     - out, in
     - 1, 1
     - ``clk``
     - L2 miss request handshake
   * - ``l2req_data``
     - out
     - 48
     - ``clk``
     - miss request payload
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - ``clk``
     - L2 fill handshake
   * - ``fill_data``
     - in
     - 264
     - ``clk``
     - fill payload
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 500 MHz, asynchronous to ``clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - ``hclk``
     - AHB-Lite reset, active low, released synchronously to ``hclk``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in[22:0]``, ``scan_out[22:0]``
     - in, out
     - 23
     -
     - scan chains: 16 in the banks, 4 in the sequencer, 2 top chains on ``clk`` and 1 on ``hclk``

``quad_data``
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - ``48p+23 : 48p``
     - ``u`` of pixel p (p = 0 to 3)
     - unsigned 16.8 texels of mip level 0
   * - ``48p+47 : 48p+24``
     - ``v`` of pixel p
     - unsigned 16.8 texels of mip level 0
   * - ``207:192``
     - ``dudx``
     - FP16
   * - ``223:208``
     - ``dvdx``
     - FP16
   * - ``239:224``
     - ``dudy``
     - FP16
   * - ``255:240``
     - ``dvdy``
     - FP16
   * - ``259:256``
     - descriptor index
     - 0 to 15
   * - ``267:260``
     - quad tag
     - returned with the result
   * - ``271:268``
     - pixel mask
     - bit p enables pixel p

Pixel 0 is the upper left pixel of the quad, pixel 1 the upper right, pixel 2 the lower left and pixel 3 the lower right.
The derivatives are those of the quad, in texels of level 0 per pixel.

``res_data``
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``64p+15 : 64p``
     - red of pixel p, UNORM16
   * - ``64p+31 : 64p+16``
     - green of pixel p
   * - ``64p+47 : 64p+32``
     - blue of pixel p
   * - ``64p+63 : 64p+48``
     - alpha of pixel p
   * - ``263:256``
     - quad tag

A pixel whose mask bit is 0 returns zero in all four channels.
Results leave in the order in which their quads were accepted.

``l2req_data``
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``35:0``
     - line address (byte address bits 41:6)
   * - ``40:36``
     - miss slot
   * - ``42:41``
     - bank
   * - ``47:43``
     - L2 attribute from the quad's descriptor

``fill_data``
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``127:0``
     - first tile row of the beat: texel c at ``32c+31 : 32c``
   * - ``255:128``
     - second tile row of the beat
   * - ``256``
     - beat: 0 carries tile rows 0 and 1, 1 carries rows 2 and 3
   * - ``261:257``
     - miss slot
   * - ``263:262``
     - bank

A texel is RGBA8 with red in bits 7:0, green in 15:8, blue in 23:16 and alpha in 31:24.
Every miss request is answered by exactly two fills with its bank and slot, beat 0 before beat 1.
Fills of different lines may interleave and may come in any order between lines.
The L2 answers every request within ``L2_MAX_RESPONSE`` = 256 ``clk`` cycles of its acceptance on ``l2req``, counted to the acceptance of its beat 1. Only cycles in which ``fill_ready`` is 1 count.

Pin order
---------

Every top-level pin has its edge, its place along the edge and its layer in the tables below.
The order counts pins from the west end of the south and north edges and from the south end of the west edge.
Pins are spread evenly along their edge, 1 um clear of the corners, and each sits on a routing track of its layer.
The pin order files in ``flow/pins/`` are generated from these tables by ``scripts/pin_order.py``, which checks every row against the ports of ``rtl/tps_top.sv``.

South edge
~~~~~~~~~~

The streaming interfaces run west to east in the order fill, quad, result and L2 request, each with its handshake ahead of its payload.
Every payload keeps the bit order of the neighbour's interface with bit 0 at its west end, so its fields lie along the edge as in the payload tables above.

.. list-table::
   :header-rows: 1

   * - order
     - port
     - bit order
     - layer
     - edge
     - connects to
   * - 1
     - ``fill_valid``
     -
     - M5
     - south
     - L2 fill port
   * - 2
     - ``fill_ready``
     -
     - M7
     - south
     - L2 fill port
   * - 3 to 266
     - ``fill_data``
     - 0 to 263
     - M5 even bits, M7 odd bits
     - south
     - L2 fill port
   * - 267
     - ``quad_valid``
     -
     - M5
     - south
     - shader cluster quad port
   * - 268
     - ``quad_ready``
     -
     - M7
     - south
     - shader cluster quad port
   * - 269 to 540
     - ``quad_data``
     - 0 to 271
     - M5 even bits, M7 odd bits
     - south
     - shader cluster quad port
   * - 541
     - ``res_valid``
     -
     - M5
     - south
     - shader cluster result port
   * - 542
     - ``res_ready``
     -
     - M7
     - south
     - shader cluster result port
   * - 543 to 806
     - ``res_data``
     - 0 to 263
     - M5 even bits, M7 odd bits
     - south
     - shader cluster result port
   * - 807
     - ``l2req_valid``
     -
     - M5
     - south
     - L2 request port
   * - 808
     - ``l2req_ready``
     -
     - M7
     - south
     - L2 request port
   * - 809 to 856
     - ``l2req_data``
     - 0 to 47
     - M5 even bits, M7 odd bits
     - south
     - L2 request port

West edge
~~~~~~~~~

The AHB-Lite slave runs south to north: clock and reset, the slave's inputs, then its outputs.

.. list-table::
   :header-rows: 1

   * - order
     - port
     - bit order
     - layer
     - edge
     - connects to
   * - 1
     - ``hclk``
     -
     - M4
     - west
     - fabric clock
   * - 2
     - ``ahb_hresetn``
     -
     - M6
     - west
     - fabric reset
   * - 3
     - ``ahb_hsel``
     -
     - M4
     - west
     - AHB-Lite decoder
   * - 4 to 15
     - ``ahb_haddr``
     - 0 to 11
     - M6 even bits, M4 odd bits
     - west
     - AHB-Lite master
   * - 16 to 17
     - ``ahb_htrans``
     - 0 to 1
     - M6 even bits, M4 odd bits
     - west
     - AHB-Lite master
   * - 18
     - ``ahb_hwrite``
     -
     - M6
     - west
     - AHB-Lite master
   * - 19 to 21
     - ``ahb_hsize``
     - 0 to 2
     - M4 even bits, M6 odd bits
     - west
     - AHB-Lite master
   * - 22 to 53
     - ``ahb_hwdata``
     - 0 to 31
     - M6 even bits, M4 odd bits
     - west
     - AHB-Lite master
   * - 54
     - ``ahb_hready``
     -
     - M6
     - west
     - AHB-Lite multiplexor
   * - 55
     - ``ahb_hreadyout``
     -
     - M4
     - west
     - AHB-Lite multiplexor
   * - 56 to 87
     - ``ahb_hrdata``
     - 0 to 31
     - M6 even bits, M4 odd bits
     - west
     - AHB-Lite multiplexor
   * - 88
     - ``ahb_hresp``
     -
     - M6
     - west
     - AHB-Lite multiplexor

North edge
~~~~~~~~~~

The scan inputs lie at the west end and the scan outputs at the east end, with the main clock, its reset and ``scan_en`` between them.

.. list-table::
   :header-rows: 1

   * - order
     - port
     - bit order
     - layer
     - edge
     - connects to
   * - 1 to 23
     - ``scan_in``
     - 0 to 22
     - M5 even bits, M7 odd bits
     - north
     - chip scan inputs
   * - 24
     - ``clk``
     -
     - M7
     - north
     - main clock
   * - 25
     - ``rst_n``
     -
     - M5
     - north
     - main reset
   * - 26
     - ``scan_en``
     -
     - M7
     - north
     - chip scan enable
   * - 27 to 49
     - ``scan_out``
     - 0 to 22
     - M5 even bits, M7 odd bits
     - north
     - chip scan outputs

Resets
------

``rst_n`` resets the ``clk`` domain.
It invalidates every line of every bank.
It must stay low for at least 8 ``clk`` cycles.
It is synchronized by two flops at the top; the partitions take the synchronized reset through one more register.
From the first ``clk`` edge after ``rst_n`` falls until the synchronized reset is released, ``quad_ready`` and ``fill_ready`` are 0, and ``res_valid`` and ``l2req_valid`` are 0.
``quad_ready`` may rise at any edge after the release.
A reset drops every quad in flight: no result is returned for a quad accepted before the reset.
For ``L2_MAX_RESPONSE`` cycles after the synchronized reset is released, the unit sends no miss request and accepts and discards every fill, so that a fill for a request made before the reset never reaches a reused miss slot.
Quads may be accepted during that window; their misses wait until it ends.
A ``clk`` reset does not change the AHB-Lite registers, and it does not change the descriptor shadow registers.
A command under way on the AHB-Lite side (commit or invalidate) is carried out after the reset ends.

``ahb_hresetn`` resets the ``hclk`` domain.
It must stay low for at least 4 ``hclk`` cycles.
It is used directly as a synchronous reset, so the master can start a transfer in the first ``hclk`` cycle after its release.
From the first ``hclk`` edge at which it is low, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is OKAY.
It clears the command request and does not change the descriptor registers, whose contents are undefined after power-up until written.
A write whose data phase ends at the first edge with ``ahb_hresetn`` low may or may not take effect.
A command cut short by the reset is abandoned by the ``clk`` side as soon as it sees the request fall.
A new command waits until the ``clk`` side has dropped its acknowledge. Until then ``STATUS`` reads 1, and writes to a descriptor, ``COMMIT`` or ``INVALIDATE`` are held. The ``clk`` side takes the command code only when it sees the request rise.
An ``hclk`` reset does not disturb quads in flight.

The two resets may be asserted in any order and overlap in any way.

AHB-Lite registers
------------------

The slave decodes ``ahb_haddr[11:0]``.
Only aligned word transfers are supported: a transfer with another ``ahb_hsize``, or with ``ahb_haddr[1:0]`` not 0, completes with OKAY, reads as for a word, and writes nothing.
Unmapped addresses read 0 and ignore writes. ``COMMIT`` and ``INVALIDATE`` read 0. Every transfer responds OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - ``0x000 + 8i``
     - ``DESC<i>_LO`` (i = 0 to 15)
     - RW
     - descriptor i bits 31:0
   * - ``0x004 + 8i``
     - ``DESC<i>_HI``
     - RW
     - descriptor i bits 63:32
   * - ``0x080``
     - ``COMMIT``
     - W
     - writing 1 to bit 0 copies all descriptors into the ``clk`` domain
   * - ``0x084``
     - ``INVALIDATE``
     - W
     - writing 1 to bit 0 invalidates every line in every bank
   * - ``0x088``
     - ``STATUS``
     - R
     - bit 0: a command is in progress; bits 31:1 read 0

While a command is in progress, an aligned word write to a descriptor, ``COMMIT`` or ``INVALIDATE`` is held with wait states (``ahb_hreadyout`` low in its data phase) until the command completes, whatever the value written.
Every other write completes at once, and reads never wait.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - ``33:0``
     - ``base``
     - line address bits 35:2 of mip level 0; the level starts on a multiple of four lines
   * - ``37:34``
     - ``wlog``
     - log2 of the level-0 width in texels, 3 to 15 (smaller values read as 3)
   * - ``41:38``
     - ``hlog``
     - log2 of the level-0 height, 3 to 15 (smaller values read as 3)
   * - ``45:42``
     - ``max_lod``
     - highest mip level used
   * - ``50:46``
     - ``max_aniso``
     - highest anisotropy ratio, 1 to 16 (0 reads as 1, above 16 as 16)
   * - ``55:51``
     - ``attr``
     - L2 attribute sent with every miss of a quad that uses this descriptor
   * - ``63:56``
     -
     - reserved, stored and read back

Commit and invalidate
~~~~~~~~~~~~~~~~~~~~~

A commit copies all 16 descriptors into the shadow registers of the ``clk`` domain in one cycle, at most 4 ``clk`` cycles after the synchronized request is seen.
A quad reads its descriptor from the shadow registers in one cycle, so it sees either every descriptor from before the copy or every one from after it.
A quad accepted before ``COMMIT`` is written uses the old descriptors; a quad accepted after ``STATUS`` reads 0 again uses the new ones; for a quad accepted between, the choice is free.

An invalidate stops the acceptance of quads (``quad_ready`` low), waits until every accepted quad has computed its result, which may still wait for ``res_ready``, which implies that every fill for those quads has arrived, clears the valid bit of every line in every bank, and then completes. Quads are accepted again from the cycle after the valid bits are cleared, which may be before ``STATUS`` reads 0.
A quad accepted after ``STATUS`` reads 0 again fetches every line from L2 anew.

Ordering at shared resources
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two requests of one issue group for the same line and row pair
     - folded into one bank request with both probes' lanes
   * - a request for a line whose miss is pending
     - joins the pending line: no second miss, data read after the fill
   * - a request that reaches the tag stage right behind an allocation in its set
     - sees that allocation: a hit on the new line, or a miss if it asks for the evicted line
   * - a fill write and a data read in the same cycle
     - the fill is written first; the read waits one cycle
   * - a miss when both ways of the set are locked
     - the tag stage stalls until a way unlocks
   * - misses of several banks in one cycle
     - round robin over the banks onto ``l2req``: after a grant to bank b, the next grant goes to the first of banks b+1, b+2, b+3, b (mod 4) that has a miss waiting in its miss queue at the top (``MISSQ_DEPTH`` = 2 entries per bank). After ``rst_n`` the first candidate is bank 0. Requests leave on ``l2req`` in the order of their grants, so the bank field ``l2req_data[42:41]`` follows this order.
   * - a commit against quads in flight
     - free, as above
   * - an invalidate against quads in flight
     - quads accepted before it complete with the old lines, as above
   * - a fill during the window after ``rst_n``
     - discarded

Partition ports
---------------

Every partition port is registered on both sides of the boundary.
No ready signal crosses a partition boundary: each queue that a partition fills is guarded by credits.
A credit pulse is a one-cycle high on the credit output for each entry freed.

``tps_seq``
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, synchronized reset, scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains (outputs 0 in the RTL)
   * - ``in_valid``
     - in
     - 1
     - a quad is sent; only when the top holds a quad credit
   * - ``in_data``
     - in
     - ``SEQ_IN_W`` = 324
     - ``{desc[63:0], mask[3:0], dvdy, dudy, dvdx, dudx, v3, u3, ..., v0, u0}``, lowest field first
   * - ``in_credit``
     - out
     - 1
     - one quad slot freed; the top starts with ``SEQ_QUAD_CREDITS`` = 12
   * - ``grp_valid``
     - out
     - 1
     - an issue group is sent
   * - ``grp_last``
     - out
     - 1
     - the group ends its quad
   * - ``grp_nlog``
     - out
     - 3
     - log2 of the quad's probe count
   * - ``grp_req_valid``
     - out
     - 4
     - bit k: the group has a request for bank k
   * - ``grp_req``
     - out
     - 4 x ``BREQ_W``
     - request k in bits ``BREQ_W*(k+1)-1 : BREQ_W*k``
   * - ``bank_credit``
     - in
     - 4
     - an input queue entry of bank k freed (the bank's ``req_credit``, passed on through the top's registers); the sequencer starts with ``BANK_IN_DEPTH`` = 8 each
   * - ``order_credit``
     - in
     - 1
     - an issue-order FIFO entry freed; the sequencer starts with ``ORDER_DEPTH`` = 32

A group is sent only when the sequencer holds a credit for every bank that it uses and an issue-order credit.
The top registers each request of a group and passes it on to its bank, so the request crossbar is a fixed route and each bank's input queue is the only queue on the way.

.. list-table::
   :header-rows: 1

   * - credit loop
     - cycles
     - credits
   * - quad: top, sequencer queue, last group sent, back
     - 12
     - ``SEQ_QUAD_CREDITS`` = 12
   * - request: sequencer, top, bank input queue, back through the top
     - 6
     - ``BANK_IN_DEPTH`` = 8
   * - issue order: sequencer, top FIFO, accumulator, back
     - about 20
     - ``ORDER_DEPTH`` = 32
   * - return: bank, receive buffer, back
     - 5
     - ``RECV_DEPTH`` = 6

``tps_bank``
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, synchronized reset, scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains (outputs 0 in the RTL)
   * - ``req_valid``
     - in
     - 1
     - a request is sent; only when the top holds a request credit
   * - ``req_data``
     - in
     - ``BREQ_W``
     - bank request
   * - ``req_credit``
     - out
     - 1
     - one input queue entry freed; the top passes it on to the sequencer as ``bank_credit``
   * - ``ret_valid``
     - out
     - 1
     - a return is sent; only when the bank holds a return credit
   * - ``ret_data``
     - out
     - ``BRET_W`` = 67 x ``PROBES``
     - lane j in bits ``67j+66 : 67j``: valid (bit 0), pixel (2:1), and channel ch in ``16ch+18 : 16ch+3`` (red, green, blue, alpha)
   * - ``ret_credit``
     - in
     - 1
     - one receive buffer entry freed; the bank starts with ``RECV_DEPTH`` = 6
   * - ``miss_valid``
     - out
     - 1
     - a miss is sent; only when the bank holds a miss credit
   * - ``miss_data``
     - out
     - ``MISS_W`` = 44
     - ``{attr[4:0], slot[4:0], line[35:2]}``
   * - ``miss_credit``
     - in
     - 1
     - one miss queue entry freed; the bank starts with ``MISSQ_DEPTH`` = 2
   * - ``fill_valid``
     - in
     - 1
     - a fill beat for this bank; always taken
   * - ``fill_data``
     - in
     - 256
     - fill beat data as on ``fill_data`` at the top
   * - ``fill_slot``, ``fill_beat``
     - in
     - 5, 1
     - miss slot and beat
   * - ``inv``
     - in
     - 1
     - one-cycle pulse: clear every valid bit; only sent while the bank is idle

Bank request
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``33:0``
     - line address bits 35:2 (bits 1:0 are the bank number)
   * - ``35:34``
     - row pair: 0 reads tile rows 0 and 1, 1 reads rows 1 and 2, 2 reads rows 2 and 3
   * - ``40:36``
     - L2 attribute
   * - ``41+24j+23 : 41+24j``
     - lane j (j = 0 to ``PROBES``-1)

A lane holds one probe's piece in this line:

.. list-table::
   :header-rows: 1

   * - lane bits
     - field
   * - ``0``
     - valid
   * - ``2:1``
     - pixel
   * - ``10:3``
     - ``fx``, horizontal fraction in 1/256
   * - ``18:11``
     - ``fy``, vertical fraction in 1/256
   * - ``21:19``
     - ``col``, column of the footprint's left texels in the tile, two's complement -1 to 3
   * - ``23:22``
     - ``row``, row of the footprint's upper texels relative to the row pair, two's complement -1 to 1
