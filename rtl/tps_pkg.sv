// Shared sizes and field widths of the texture probe sequencer and cache banks.
package tps_pkg;

  // SIZING
  parameter int PROBES = 2;                // probes built and issued per cycle
  parameter int BANKS  = 4;

  // ADDRESSES
  parameter int LINE_W = 36;               // line address, byte address bits 41:6
  parameter int LINE_HI_W = LINE_W - 2;    // line address without the bank bits
  parameter int SET_W  = 6;
  parameter int TAG_W  = 28;
  parameter int WAYS   = 2;
  parameter int LINE_INDEX_W = 7;          // {set, way} inside a bank

  // DESCRIPTORS
  parameter int DESCS  = 16;
  parameter int DESC_W = 64;
  parameter int ATTR_W = 5;

  // QUAD PORT FIELDS
  parameter int COORD_W = 24;              // unsigned 16.8 texels
  parameter int QUAD_W  = 272;
  parameter int RES_W   = 264;
  parameter int L2REQ_W = 48;
  parameter int FILL_W  = 264;

  // PROBE PIECE LANE: valid, pixel, fx, fy, col, row
  parameter int LANE_W  = 24;
  parameter int ROWPAIR_W = 2;
  parameter int NLOG_W  = 3;               // log2 of the probe count of a quad

  // BANK REQUEST: line[35:2], row pair, attribute, lanes
  parameter int BREQ_W = LINE_HI_W + ROWPAIR_W + ATTR_W + PROBES * LANE_W;

  // BANK RETURN: per lane valid, pixel and four 16-bit channel sums
  parameter int CHAN_W = 16;
  parameter int RET_LANE_W = 3 + 4 * CHAN_W;
  parameter int BRET_W = PROBES * RET_LANE_W;
  parameter int SUM_W  = 20;               // quad sum of one channel at the top

  // SEQUENCER INPUT: coordinates, derivatives, pixel mask, descriptor
  parameter int SEQ_IN_W = 4 * 2 * COORD_W + 64 + 4 + DESC_W;

  // MISS SLOTS AND FILLS
  parameter int SLOT_W = 5;
  parameter int SLOTS  = 32;
  parameter int MISS_W = LINE_HI_W + SLOT_W + ATTR_W;

  // QUEUES AND CREDITS
  parameter int SEQ_QUAD_CREDITS  = 12;    // quad queue entries, one per cycle of the quad credit loop
  parameter int ORDER_DEPTH       = 32;    // issue-order FIFO
  parameter int BANK_IN_DEPTH     = 8;     // bank input queue, credited to the sequencer
  parameter int RECV_DEPTH        = 6;     // receive buffer per bank at the top
  parameter int MISSQ_DEPTH       = 2;     // miss queue per bank at the top
  parameter int FIFO_DEPTH        = 32;    // tag-ahead FIFO
  parameter int WINDOW            = 8;     // fold window entries

  // L2
  parameter int L2_MAX_RESPONSE   = 256;   // cycles of clk

endpackage
