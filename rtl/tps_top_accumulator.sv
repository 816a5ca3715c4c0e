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
  output logic                    order_credit,

  // BANK RETURNS
  input  logic [BANKS-1:0]        ret_valid,
  input  logic [BANKS*BRET_W-1:0] ret_data,
  output logic [BANKS-1:0]        ret_credit,

  // FINISHED QUADS
  input  logic                    result_room,
  output logic                    result_valid,
  output logic [BRET_W-1:0]       result_pixels
);

  localparam int LANES = BRET_W / CHAN_W;          // pixel channels of a quad
  localparam int SUM_W = 18;
  localparam int TOTAL_W = SUM_W + 1;
  localparam int RECV_COUNT_W = $clog2(RECV_DEPTH + 1);
  localparam int ORDER_STORE = ORDER_DEPTH - 1;    // the head register holds one more
  localparam int ORDER_COUNT_W = $clog2(ORDER_STORE + 1);

  logic [BRET_W-1:0]        recv_head [BANKS];
  logic [RECV_COUNT_W-1:0]  recv_count [BANKS];
  logic [BANKS-1:0]         recv_ready;
  logic [BANKS-1:0]         recv_pop;

  logic [BANKS:0]           order_entry;
  logic [ORDER_COUNT_W-1:0] order_count;
  logic                     order_pop;
  logic                     head_load;
  logic                     head_valid;
  logic [BANKS-1:0]         head_mask;
  logic                     head_last;

  logic                     retire;
  logic                     acc_open;              // sums hold earlier groups of this quad
  logic                     acc_done;              // sums hold a finished quad
  logic                     acc_clk;

  // RECEIVE BUFFERS
  // Returns are written straight into the buffer entries, which are the top's input registers.
  for (genvar k = 0; k < BANKS; k++) begin : g_recv
    tps_top_queue #(
      .WIDTH(BRET_W),
      .DEPTH(RECV_DEPTH)
    ) u_buffer (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .push     (ret_valid[k]),
      .push_data(ret_data[k*BRET_W +: BRET_W]),
      .pop      (recv_pop[k]),
      .head     (recv_head[k]),
      .count    (recv_count[k])
    );

    assign recv_ready[k] = (recv_count[k] != '0);
  end

  // ISSUE ORDER
  tps_top_queue #(
    .WIDTH(BANKS + 1),
    .DEPTH(ORDER_STORE)
  ) u_order (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (order_push),
    .push_data({order_mask, order_last}),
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
      {head_mask, head_last} <= order_entry;
    end
  end

  // RETIRE
  assign retire = head_valid && (&(~head_mask | recv_ready)) && (!acc_done || result_room);
  assign recv_pop = {BANKS{retire}} & head_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_credit <= 1'b0;
      ret_credit <= '0;
      acc_open <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      order_credit <= retire;
      ret_credit <= recv_pop;
      if (retire) begin
        acc_open <= !head_last;
        acc_done <= head_last;
      end else if (result_room) begin
        acc_done <= 1'b0;
      end
    end
  end

  // SUMS
  tps_clock_gate u_acc_gate (
    .clk    (clk),
    .enable (retire),
    .scan_en(scan_en),
    .gclk   (acc_clk)
  );

  // A group adds at most four 16-bit returns to an 18-bit sum, so 19 bits never wrap.
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [CHAN_W-1:0]  part [BANKS];
    logic [TOTAL_W-1:0] base;
    logic [TOTAL_W-1:0] total;
    logic [TOTAL_W-1:0] scaled;
    logic [SUM_W-1:0]   sum;

    for (genvar k = 0; k < BANKS; k++) begin : g_part
      assign part[k] = recv_head[k][j*CHAN_W +: CHAN_W] & {CHAN_W{head_mask[k]}};
    end

    assign base = acc_open ? TOTAL_W'(sum) : '0;
    assign total = base + TOTAL_W'(part[0]) + TOTAL_W'(part[1]) + TOTAL_W'(part[2]) + TOTAL_W'(part[3]);

    always_ff @(posedge acc_clk) begin
      sum <= total[SUM_W] ? '1 : total[SUM_W-1:0];
    end

    // Output scaling: (S * 257) >> 8 equals S + (S >> 8).
    assign scaled = TOTAL_W'(sum) + TOTAL_W'(sum >> 8);
    assign result_pixels[j*CHAN_W +: CHAN_W] = (scaled[TOTAL_W-1:CHAN_W] != '0) ? '1 : scaled[CHAN_W-1:0];
  end

  // RESULT
  assign result_valid = acc_done && result_room;

endmodule
