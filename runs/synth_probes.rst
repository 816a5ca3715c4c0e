Synthesis and the choice of PROBES
==================================

The first full synthesis of every level at the SS corner (``make synth``, ``flow/synth.tcl``) used ``PROBES`` = 4 and the first RTL, in which the bank folded the probe weight into each texel weight and returned one sum per pixel.

.. list-table::
   :header-rows: 1

   * - level
     - cells at PROBES 4, first RTL
     - cells at PROBES 2, current RTL
     - limit in synthesis (1.5 x planned)
   * - ``tps_bank``
     - 79,288
     - 39,662
     - 66,000
   * - ``tps_seq``
     - 50,348
     - 28,560
     - 60,000
   * - ``tps_top`` (own logic)
     - 55,456
     - 31,310
     - 36,000
   * - all levels, four banks
     - about 423,000
     - about 219,000
     -

At 4 the bank and the top broke their size limits. Two thirds of the bank was the blend (64 texel products and 16 weight products a cycle), and half of the top was four receive buffers of eight 256-bit entries.
The review of the revised plan also showed that the truncated weights darkened results by up to 19%.
We therefore moved to power-of-two probe counts with bilinear weights that add up to 256, returned one sum per lane, removed the top's request queues, and set ``PROBES`` to 2, the value within 2 to 4 that comes nearest the 120,000 placed cells of the requirements.
The cell count is still about 1.8 times that figure; the lane products in the bank (16 per lane) and the flops of the top's queues and descriptor registers are what remain.

At 2 the 16:1 quad along u takes 32 cycles (``aniso16_cycles`` 32 x 2 = 64, the limit) and the all-hit 1:1 quad 28 cycles (the limit), both from ``signoff run signoff/tps_top.toml --only design,bench``.
Setup at synthesis with ideal clocks met at every level: +162 ps in the bank (blend row sums), +82 ps in the sequencer (input to quad queue), +186 ps in the top.
