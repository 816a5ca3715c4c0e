// Receive buffers and the in-order accumulator of bank returns.
module tps_top_accumulator
  import tps_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // ISSUE ORDER
  input  logic                    order_push,
  input  logic [BANKS-1:0]        order_mask,
  input  logic                    order_last,
  input  logic [NLOG_W-1:0]       order_nlog,
  output logic                    order_credit,

  // BANK RETURNS
  input  logic [BANKS-1:0]        ret_valid,
  input  logic [BANKS*BRET_W-1:0] ret_data,
  output logic [BANKS-1:0]        ret_credit,

  // FINISHED QUADS
  input  logic                    result_room,
  output logic                    result_valid,
  output logic [16*CHAN_W-1:0]    result_pixels
);

  localparam int LANE_STORE_W = RET_LANE_W - 1;    // a return lane without its valid bit
  localparam int RECV_W = PROBES * LANE_STORE_W;
  localparam int RECV_COUNT_W = $clog2(RECV_DEPTH + 1);
  localparam int ORDER_W = BANKS + 1 + NLOG_W;
  localparam int NLOG_MAX = 4;                     // 16 probes per pixel
  localparam int ORDER_STORE = ORDER_DEPTH - 1;    // the head register holds one more
  localparam int ORDER_COUNT_W = $clog2(ORDER_STORE + 1);

  logic [RECV_W-1:0]        recv_in [BANKS];
  logic [RECV_W-1:0]        recv_head [BANKS];
  logic [RECV_COUNT_W-1:0]  recv_count [BANKS];
  logic [BANKS-1:0]         recv_ready;
  logic [BANKS-1:0]         recv_pop;

  logic [ORDER_W-1:0]       order_entry;
  logic [ORDER_COUNT_W-1:0] order_count;
  logic                     order_pop;
  logic                     head_load;
  logic                     head_valid;
  logic [BANKS-1:0]         head_mask;
  logic                     head_last;
  logic [NLOG_W-1:0]        head_nlog;

  logic                     retire;
  logic                     lane_clk;
  logic [1:0]               lane_pixel [PROBES];
  logic [CHAN_W-1:0]        lane_sum [PROBES][4];
  logic                     group_valid;           // lane sums hold a retired group
  logic                     group_last;
  logic [NLOG_W-1:0]        group_nlog;

  logic                     sum_go;
  logic                     sum_clk;
  logic                     sum_open;              // sums hold earlier groups of this quad
  logic                     sum_done;              // sums hold a finished quad
  logic [NLOG_W-1:0]        sum_nlog;

  // RECEIVE BUFFERS
  // Invalid lanes arrive as zeros, so the valid bits are checked and dropped here.
  // The buffer entries are the top's input registers for the returns.
  for (genvar k = 0; k < BANKS; k++) begin : g_recv
    for (genvar j = 0; j < PROBES; j++) begin : g_lane
      logic [RET_LANE_W-1:0] lane;

      assign lane = ret_data[k*BRET_W + j*RET_LANE_W +: RET_LANE_W];
      assign recv_in[k][j*LANE_STORE_W +: LANE_STORE_W] = lane[RET_LANE_W-1:1];

      a_invalid_zero: assert property (@(posedge clk) disable iff (!rst_n)
        ret_valid[k] && !lane[0] |-> (lane == '0));
    end

    tps_top_queue #(
      .WIDTH(RECV_W),
      .DEPTH(RECV_DEPTH)
    ) u_buffer (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .push     (ret_valid[k]),
      .push_data(recv_in[k]),
      .pop      (recv_pop[k]),
      .head     (recv_head[k]),
      .count    (recv_count[k])
    );

    assign recv_ready[k] = (recv_count[k] != '0);
  end

  // ISSUE ORDER
  tps_top_queue #(
    .WIDTH(ORDER_W),
    .DEPTH(ORDER_STORE)
  ) u_order (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (order_push),
    .push_data({order_mask, order_last, order_nlog}),
    .pop      (order_pop),
    .head     (order_entry),
    .count    (order_count)
  );

  assign head_load = !head_valid || retire;
  assign order_pop = head_load && (order_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= (order_count != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      {head_mask, head_last, head_nlog} <= order_entry;
    end
  end

  // RETIRE
  assign sum_go = group_valid && (!sum_done || result_room);
  assign retire = head_valid && (&(~head_mask | recv_ready)) && (!group_valid || sum_go);
  assign recv_pop = {BANKS{retire}} & head_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_credit <= 1'b0;
      ret_credit <= '0;
      group_valid <= 1'b0;
    end else begin
      order_credit <= retire;
      ret_credit <= recv_pop;
      group_valid <= retire || (group_valid && !sum_go);
    end
  end

  // LANE SUMS
  // Lane j of every bank carries probe j of the group, so the lanes of one
  // index share a pixel and are added across the banks before the pixel is known.
  tps_clock_gate u_lane_gate (
    .clk    (clk),
    .enable (retire),
    .scan_en(scan_en),
    .gclk   (lane_clk)
  );

  for (genvar j = 0; j < PROBES; j++) begin : g_lane
    logic [1:0] pixel;

    always_comb begin
      pixel = '0;
      for (int k = 0; k < BANKS; k++) begin
        if (head_mask[k]) begin
          pixel = pixel | recv_head[k][j*LANE_STORE_W +: 2];
        end
      end
    end

    always_ff @(posedge lane_clk) begin
      lane_pixel[j] <= pixel;
    end

    // The weights of one probe add up to 256, so its lanes never pass 65280
    // and the sum is taken modulo 2^16 with a single carry-propagate adder.
    for (genvar ch = 0; ch < 4; ch++) begin : g_channel
      logic [CHAN_W-1:0] part [BANKS];
      logic [CHAN_W-1:0] sum_bits;
      logic [CHAN_W-1:0] carry_bits;
      logic [CHAN_W-1:0] next_sum;
      logic [CHAN_W+1:0] exact;

      for (genvar k = 0; k < BANKS; k++) begin : g_part
        assign part[k] = recv_head[k][j*LANE_STORE_W + 2 + ch*CHAN_W +: CHAN_W] & {CHAN_W{head_mask[k]}};
      end

      always_comb begin
        sum_bits = part[0];
        carry_bits = part[1];
        for (int k = 2; k < BANKS; k++) begin
          next_sum = sum_bits ^ carry_bits ^ part[k];
          carry_bits = ((sum_bits & carry_bits) | (sum_bits & part[k]) | (carry_bits & part[k])) << 1;
          sum_bits = next_sum;
        end
      end

      always_ff @(posedge lane_clk) begin
        lane_sum[j][ch] <= sum_bits + carry_bits;
      end

      always_comb begin
        exact = '0;
        for (int k = 0; k < BANKS; k++) begin
          exact = exact + (CHAN_W+2)'(part[k]);
        end
      end

      a_lane_sum: assert property (@(posedge clk) disable iff (!rst_n) retire |-> (exact[CHAN_W+1:CHAN_W] == '0));
    end

    for (genvar k = 0; k < BANKS; k++) begin : g_pixel_check
      a_pixel: assert property (@(posedge clk) disable iff (!rst_n)
        retire && head_mask[k] && (recv_head[k][j*LANE_STORE_W +: LANE_STORE_W] != '0)
        |-> (recv_head[k][j*LANE_STORE_W +: 2] == pixel));
    end
  end

  always_ff @(posedge lane_clk) begin
    group_last <= head_last;
    group_nlog <= head_nlog;
  end

  // QUAD SUMS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_open <= 1'b0;
      sum_done <= 1'b0;
    end else if (sum_go) begin
      sum_open <= !group_last;
      sum_done <= group_last;
    end else if (result_room) begin
      sum_done <= 1'b0;
    end
  end

  tps_clock_gate u_sum_gate (
    .clk    (clk),
    .enable (sum_go),
    .scan_en(scan_en),
    .gclk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_nlog <= group_nlog;
  end

  // Every sum holds at most 16 probes of weight 256, so SUM_W bits never wrap.
  for (genvar p = 0; p < 4; p++) begin : g_pixel
    logic [PROBES-1:0] hit;

    for (genvar j = 0; j < PROBES; j++) begin : g_hit
      assign hit[j] = (lane_pixel[j] == 2'(p));
    end

    for (genvar ch = 0; ch < 4; ch++) begin : g_channel
      logic [SUM_W-1:0]  sum;
      logic [SUM_W-1:0]  part [PROBES];
      logic [SUM_W-1:0]  sum_bits;
      logic [SUM_W-1:0]  carry_bits;
      logic [SUM_W-1:0]  next_sum;
      logic [CHAN_W-1:0] shifted;
      logic [CHAN_W-1:0] scaled;

      for (genvar j = 0; j < PROBES; j++) begin : g_part
        assign part[j] = SUM_W'(lane_sum[j][ch] & {CHAN_W{hit[j]}});
      end

      always_comb begin
        sum_bits = sum & {SUM_W{sum_open}};
        carry_bits = part[0];
        for (int j = 1; j < PROBES; j++) begin
          next_sum = sum_bits ^ carry_bits ^ part[j];
          carry_bits = ((sum_bits & carry_bits) | (sum_bits & part[j]) | (carry_bits & part[j])) << 1;
          sum_bits = next_sum;
        end
      end

      always_ff @(posedge sum_clk) begin
        sum <= sum_bits + carry_bits;
      end

      // Output scaling: (X * 257) >> 8 equals X + (X >> 8), and X is at most 65280.
      always_comb begin
        shifted = '0;
        for (int n = 0; n <= NLOG_MAX; n++) begin
          if (sum_nlog == NLOG_W'(n)) begin
            shifted = shifted | sum[n +: CHAN_W];
          end
        end
      end

      assign scaled = shifted + CHAN_W'(shifted[CHAN_W-1:8]);
      assign result_pixels[(4*p+ch)*CHAN_W +: CHAN_W] = scaled;

      a_scaled: assert property (@(posedge clk) disable iff (!rst_n) sum_done |-> ((sum >> sum_nlog) <= SUM_W'(65280)));
    end
  end

  a_nlog: assert property (@(posedge clk) disable iff (!rst_n) sum_done |-> (sum_nlog <= NLOG_W'(NLOG_MAX)));

  // RESULT
  assign result_valid = sum_done && result_room;

endmodule
