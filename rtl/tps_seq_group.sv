// Probe ring, issue group choice, bank credits and the group register.
module tps_seq_group
  import tps_pkg::*;
#(
  parameter int IDX_W = 2,
  parameter int BANK_CNT_W = 3,
  parameter int ORDER_CNT_W = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // batch of probe positions
  input  logic                      in_valid,
  input  logic [IDX_W-1:0]          in_idx,
  input  logic                      in_empty,
  input  logic [3:0]                in_level,
  input  logic [3:0]                in_width_log,
  input  logic [3:0]                in_height_log,
  input  logic [3:0]                in_block_shift,
  input  logic [PROBES-1:0]         in_lane_valid,
  input  logic [PROBES-1:0]         in_lane_last,
  input  logic [2*PROBES-1:0]       in_pixel,
  input  logic [24*PROBES-1:0]      in_pu,
  input  logic [24*PROBES-1:0]      in_pv,
  output logic                      room,

  // quad queue entry of the group
  output logic [IDX_W-1:0]          quad_idx,
  input  logic [LINE_HI_W-1:0]      quad_base,
  input  logic [24:0]               quad_level_offset,
  input  logic [NLOG_W-1:0]         quad_nlog,
  input  logic [ATTR_W-1:0]         quad_attr,
  output logic                      free_valid,

  input  logic [BANKS-1:0]          bank_credit,
  input  logic                      order_credit,

  output logic                      grp_valid,
  output logic                      grp_last,
  output logic [NLOG_W-1:0]         grp_nlog,
  output logic [BANKS-1:0]          grp_req_valid,
  output logic [BANKS*BREQ_W-1:0]   grp_req
);

  localparam int BATCHES = 4;
  localparam int LANE_IDX_W = (PROBES > 2) ? 2 : 1;

  typedef struct packed {
    logic [1:0]  pixel;
    logic [7:0]  fx;
    logic [7:0]  fy;
  } lane_t;

  typedef struct packed {
    logic        empty;
    logic [1:0]  x_low;
    logic [1:0]  y_low;
    logic        x_parity;
    logic        y_parity;
    logic [11:0] block_x_even;
    logic [11:0] block_x_odd;
    logic [11:0] block_y_even;
    logic [11:0] block_y_odd;
  } place_t;

  typedef struct packed {
    lane_t       lane;
    place_t      place;
  } body_t;

  typedef struct packed {
    logic [1:0]  x_low;
    logic [1:0]  y_low;
    logic        x_parity;
    logic        y_parity;
  } corner_t;

  typedef struct packed {
    logic        valid;
    logic        last;
    body_t       body;
  } probe_t;

  typedef struct packed {
    logic [11:0] block_y;
    logic [11:0] block_x;
    logic [1:0]  row_pair;
  } key_t;

  typedef struct packed {
    logic              piece;
    key_t              key;
  } view_t;

  // TEXEL STAGE
  probe_t incoming [PROBES];

  for (genvar j = 0; j < PROBES; j++) begin : g_tile
    tps_seq_tile u_tile (
      .pu          (in_pu[24*j +: 24]),
      .pv          (in_pv[24*j +: 24]),
      .level       (in_level),
      .width_log   (in_width_log),
      .height_log  (in_height_log),
      .fx          (incoming[j].body.lane.fx),
      .fy          (incoming[j].body.lane.fy),
      .x_low       (incoming[j].body.place.x_low),
      .y_low       (incoming[j].body.place.y_low),
      .x_parity    (incoming[j].body.place.x_parity),
      .y_parity    (incoming[j].body.place.y_parity),
      .block_x_even(incoming[j].body.place.block_x_even),
      .block_x_odd (incoming[j].body.place.block_x_odd),
      .block_y_even(incoming[j].body.place.block_y_even),
      .block_y_odd (incoming[j].body.place.block_y_odd)
    );

    assign incoming[j].valid = in_lane_valid[j];
    assign incoming[j].last = in_lane_last[j];
    assign incoming[j].body.place.empty = in_empty;
    assign incoming[j].body.lane.pixel = in_pixel[2*j +: 2];
  end

  // PROBE RING
  // Four batches of PROBES lanes, written whole. The window reads the next
  // PROBES probes across the head batch and the one after it.
  probe_t              ring      [BATCHES][PROBES];
  logic [IDX_W-1:0]    ring_quad [BATCHES];
  logic [3:0]          ring_shift [BATCHES];
  logic [BATCHES-1:0]    occupied;
  logic [1:0]          head;
  logic [1:0]          tail;
  logic [2:0]          offset;
  logic [1:0]          head_next;
  logic [1:0]          tail_next;

  assign head_next = head + 2'd1;
  assign tail_next = tail + 2'd1;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int j = 0; j < PROBES; j++) begin
        ring[tail][j] <= incoming[j];
      end
      ring_quad[tail] <= in_idx;
      ring_shift[tail] <= in_block_shift;
    end
  end

  // Room counts the batch in the stepper register, so a batch issued now
  // always finds a free slot two cycles later. The fourth slot lets the
  // stepper run ahead while a window straddles two batches.
  always_comb begin
    logic [2:0] held;
    held = 3'(in_valid);
    for (int s = 0; s < BATCHES; s++) begin
      held = held + 3'(occupied[s]);
    end
    room = held <= 3'd3;
  end

  // WINDOW
  probe_t      window  [PROBES];
  logic [1:0]  win_slot [PROBES];
  logic [PROBES-1:0] present;

  always_comb begin
    for (int j = 0; j < PROBES; j++) begin
      logic [2:0] position;
      logic [LANE_IDX_W-1:0] lane;
      position = offset + 3'(j);
      if (position < 3'(PROBES)) begin
        win_slot[j] = head;
        lane = LANE_IDX_W'(position);
      end else begin
        win_slot[j] = head_next;
        lane = LANE_IDX_W'(position - 3'(PROBES));
      end
      window[j] = ring[win_slot[j]][lane];
      present[j] = occupied[win_slot[j]] && window[j].valid;
    end
  end

  // PIECES
  // Bank k holds the tile whose column and row parities are k[0] and k[1].
  // The second tile in a direction exists only when the footprint starts on
  // the last texel of the first.
  function automatic view_t bank_view(input place_t probe, input logic [1:0] bank);
    view_t view;
    logic  second_x;
    logic  second_y;
    second_x = probe.x_parity != bank[0];
    second_y = probe.y_parity != bank[1];
    view.piece = !probe.empty
              && (!second_x || probe.x_low == 2'd3)
              && (!second_y || probe.y_low == 2'd3);
    view.key.block_x = bank[0] ? probe.block_x_odd : probe.block_x_even;
    view.key.block_y = bank[1] ? probe.block_y_odd : probe.block_y_even;
    if (second_y) begin
      view.key.row_pair = 2'd0;
    end else if (probe.y_low == 2'd3) begin
      view.key.row_pair = 2'd2;
    end else begin
      view.key.row_pair = probe.y_low;
    end
    return view;
  endfunction

  // lane fields: row and col relative to the piece, two's complement
  function automatic logic [LANE_W-1:0] bank_lane(input logic [1:0] pixel, input logic [7:0] fx,
                                                  input logic [7:0] fy, input logic [1:0] x_low,
                                                  input logic [1:0] y_low, input logic second_x,
                                                  input logic second_y);
    logic [2:0] col;
    logic [1:0] row;
    col = second_x ? 3'b111 : {1'b0, x_low};
    if (second_y) begin
      row = 2'b11;
    end else if (y_low == 2'd3) begin
      row = 2'b01;
    end else begin
      row = 2'b00;
    end
    return {row, col, fy, fx, pixel, 1'b1};
  endfunction

  logic [BANKS-1:0] piece [PROBES];
  key_t             key   [PROBES][BANKS];

  always_comb begin
    for (int j = 0; j < PROBES; j++) begin
      for (int k = 0; k < BANKS; k++) begin
        view_t view;
        view = bank_view(window[j].body.place, 2'(k));
        piece[j][k] = present[j] && view.piece;
        key[j][k] = view.key;
      end
    end
  end

  // GROUP CHOICE
  // A probe joins while every bank it touches holds the same line and row pair
  // as the earlier probes. The group waits while a probe of the quad that
  // could still join has not arrived.
  logic [PROBES-1:0] clash;
  logic [PROBES-1:0] take;
  logic              decided;
  logic              group_last;
  logic              advance;
  logic              formed_free;

  always_comb begin
    clash = '0;
    for (int j = 1; j < PROBES; j++) begin
      for (int i = 0; i < j; i++) begin
        for (int k = 0; k < BANKS; k++) begin
          if (piece[j][k] && piece[i][k] && key[j][k] != key[i][k]) begin
            clash[j] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    logic joined;
    joined = present[0];
    take[0] = joined;
    decided = 1'b0;
    for (int j = 1; j < PROBES; j++) begin
      if (joined && (window[j-1].last || (present[j] && clash[j]))) begin
        decided = 1'b1;
      end
      joined = joined && !window[j-1].last && present[j] && !clash[j];
      take[j] = joined;
    end
    if (joined) begin
      decided = 1'b1;
    end
  end

  always_comb begin
    group_last = 1'b0;
    for (int j = 0; j < PROBES; j++) begin
      if (take[j] && window[j].last) begin
        group_last = 1'b1;
      end
    end
  end

  assign advance = decided && formed_free;

  // RING POINTERS
  logic [2:0] taken;
  logic [2:0] consumed;
  logic       free_head;
  logic       free_second;

  always_comb begin
    taken = 3'd0;
    for (int j = 0; j < PROBES; j++) begin
      taken = taken + 3'(take[j]);
    end
  end

  assign consumed = offset + taken;
  assign free_head = group_last || consumed >= 3'(PROBES);
  assign free_second = group_last && consumed > 3'(PROBES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      head <= 2'd0;
      tail <= 2'd0;
      offset <= 3'd0;
    end else begin
      if (in_valid) begin
        occupied[tail] <= 1'b1;
        tail <= tail_next;
      end
      if (advance) begin
        if (free_head) begin
          occupied[head] <= 1'b0;
        end
        if (free_second) begin
          occupied[head_next] <= 1'b0;
        end
        if (free_second) begin
          head <= head + 2'd2;
        end else if (free_head) begin
          head <= head_next;
        end
        if (group_last) begin
          offset <= 3'd0;
        end else if (consumed >= 3'(PROBES)) begin
          offset <= consumed - 3'(PROBES);
        end else begin
          offset <= consumed;
        end
      end
    end
  end

  // FIRST PIECE OF EACH BANK
  // The first probe with a piece in a bank sets its line whether or not the
  // probe is taken, because a bank without a taken piece sends nothing. The
  // block index is composed here to keep the shifter out of the send stage.
  logic [BANKS-1:0]  chosen_valid;
  logic [BANKS-1:0]  chosen_piece [PROBES];
  logic [1:0]        chosen_row_pair [BANKS];
  logic [24:0]       chosen_block [BANKS];

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      key_t first;
      first = key[PROBES-1][k];
      for (int j = PROBES - 2; j >= 0; j--) begin
        if (piece[j][k]) begin
          first = key[j][k];
        end
      end
      chosen_row_pair[k] = first.row_pair;
      chosen_block[k] = (25'(first.block_y) << ring_shift[head]) | 25'(first.block_x);
      chosen_valid[k] = 1'b0;
      for (int j = 0; j < PROBES; j++) begin
        chosen_piece[j][k] = take[j] && piece[j][k];
        chosen_valid[k] = chosen_valid[k] || chosen_piece[j][k];
      end
    end
  end

  // FORMED GROUP
  // The chosen group waits here for its credits, which keeps the credit
  // check and the line address adders out of the group choice loop.
  logic                formed_valid;
  logic                formed_last;
  logic [IDX_W-1:0]    formed_quad;
  logic [BANKS-1:0]    formed_req_valid;
  logic [1:0]          formed_row_pair [BANKS];
  logic [24:0]         formed_block [BANKS];
  logic [BANKS-1:0]    formed_piece [PROBES];
  lane_t               formed_lane [PROBES];
  corner_t             formed_corner [PROBES];
  logic                send;

  assign formed_free = !formed_valid || send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      formed_valid <= 1'b0;
    end else if (formed_free) begin
      formed_valid <= decided;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      formed_last <= group_last;
      formed_quad <= ring_quad[head];
      formed_req_valid <= chosen_valid;
      for (int k = 0; k < BANKS; k++) begin
        formed_row_pair[k] <= chosen_row_pair[k];
        formed_block[k] <= chosen_block[k];
      end
      for (int j = 0; j < PROBES; j++) begin
        formed_piece[j] <= chosen_piece[j];
        formed_lane[j] <= window[j].body.lane;
        formed_corner[j].x_low <= window[j].body.place.x_low;
        formed_corner[j].y_low <= window[j].body.place.y_low;
        formed_corner[j].x_parity <= window[j].body.place.x_parity;
        formed_corner[j].y_parity <= window[j].body.place.y_parity;
      end
    end
  end

  // REQUESTS
  localparam int ATTR_LSB = LINE_HI_W + ROWPAIR_W;
  localparam int LANE_LSB = ATTR_LSB + ATTR_W;

  logic [BREQ_W-1:0] request [BANKS];
  logic [BANKS-1:0]  bank_ready;
  logic              order_ready;

  assign quad_idx = formed_quad;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      request[k][LINE_HI_W-1:0] = quad_base + {9'd0, quad_level_offset | formed_block[k]};
      request[k][LINE_HI_W +: ROWPAIR_W] = formed_row_pair[k];
      request[k][ATTR_LSB +: ATTR_W] = quad_attr;
      for (int j = 0; j < PROBES; j++) begin
        if (formed_piece[j][k]) begin
          request[k][LANE_LSB + LANE_W*j +: LANE_W] = bank_lane(
            formed_lane[j].pixel,
            formed_lane[j].fx,
            formed_lane[j].fy,
            formed_corner[j].x_low,
            formed_corner[j].y_low,
            formed_corner[j].x_parity != k[0],
            formed_corner[j].y_parity != k[1]
          );
        end else begin
          request[k][LANE_LSB + LANE_W*j +: LANE_W] = '0;
        end
      end
    end
  end

  assign send = formed_valid && order_ready && ((formed_req_valid & ~bank_ready) == '0);
  assign free_valid = send && formed_last;

  // CREDITS
  // A returned credit counts in the cycle it arrives, which takes one cycle
  // off the round trip through the bank input queues.
  logic [BANK_CNT_W-1:0]  bank_count [BANKS];
  logic [ORDER_CNT_W-1:0] order_count;
  logic [BANK_CNT_W:0]    bank_count_next [BANKS];
  logic [ORDER_CNT_W:0]   order_count_next;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      bank_ready[k] = bank_count[k] != '0 || bank_credit[k];
      bank_count_next[k] = {1'b0, bank_count[k]} + (BANK_CNT_W + 1)'(bank_credit[k])
                         - (BANK_CNT_W + 1)'(send && formed_req_valid[k]);
    end
    order_ready = order_count != '0 || order_credit;
    order_count_next = {1'b0, order_count} + (ORDER_CNT_W + 1)'(order_credit)
                     - (ORDER_CNT_W + 1)'(send);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < BANKS; k++) begin
        bank_count[k] <= BANK_CNT_W'(BANK_IN_DEPTH);
      end
      order_count <= ORDER_CNT_W'(ORDER_DEPTH);
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        bank_count[k] <= bank_count_next[k][BANK_CNT_W-1:0];
      end
      order_count <= order_count_next[ORDER_CNT_W-1:0];
    end
  end

  // GROUP REGISTER
  // The request words load every cycle and are read only with grp_valid, so
  // the late send decision drives no enable across the wide register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_valid <= 1'b0;
      grp_req_valid <= '0;
    end else begin
      grp_valid <= send;
      grp_req_valid <= send ? formed_req_valid : '0;
    end
  end

  always_ff @(posedge clk) begin
    grp_last <= formed_last;
    grp_nlog <= quad_nlog;
    for (int k = 0; k < BANKS; k++) begin
      grp_req[BREQ_W*k +: BREQ_W] <= request[k];
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (in_valid) begin
        assert (!occupied[tail]);
      end
      for (int k = 0; k < BANKS; k++) begin
        assert (bank_count_next[k] <= (BANK_CNT_W + 1)'(BANK_IN_DEPTH));
      end
      assert (order_count_next <= (ORDER_CNT_W + 1)'(ORDER_DEPTH));
    end
  end

endmodule
