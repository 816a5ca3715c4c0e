// Top level of the texture probe sequencer and its four texel cache banks.
module tps_top
  import tps_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               quad_valid,
  output logic               quad_ready,
  input  logic [QUAD_W-1:0]  quad_data,
  output logic               res_valid,
  input  logic               res_ready,
  output logic [RES_W-1:0]   res_data,
  output logic               l2req_valid,
  input  logic               l2req_ready,
  output logic [L2REQ_W-1:0] l2req_data,
  input  logic               fill_valid,
  output logic               fill_ready,
  input  logic [FILL_W-1:0]  fill_data,
  input  logic               hclk,
  input  logic               ahb_hresetn,
  input  logic               ahb_hsel,
  input  logic [11:0]        ahb_haddr,
  input  logic [1:0]         ahb_htrans,
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,
  input  logic [31:0]        ahb_hwdata,
  input  logic               ahb_hready,
  output logic               ahb_hreadyout,
  output logic [31:0]        ahb_hrdata,
  output logic               ahb_hresp,
  input  logic               scan_en,
  input  logic [22:0]        scan_in,
  output logic [22:0]        scan_out
);

  localparam int PORT_W = QUAD_W - 8;                    // quad payload without its tag
  localparam int QUAD_CREDIT_W = $clog2(SEQ_QUAD_CREDITS + 1);
  localparam int QUAD_TAG_W = 8;
  localparam int TAG_DEPTH = SEQ_QUAD_CREDITS + ORDER_DEPTH + 2;
  localparam int TAG_COUNT_W = $clog2(TAG_DEPTH + 1);
  localparam int WINDOW_W = $clog2(L2_MAX_RESPONSE + 1);
  localparam int BANK_W = $clog2(BANKS);

  // RESETS
  logic             top_rst_n;
  logic             seq_rst_n;
  logic [BANKS-1:0] bank_rst_n;

  // QUAD PORT AND DESCRIPTOR SELECT
  logic                     quad_ready_q;
  logic                     accept;
  logic [PORT_W-1:0]        port_in;
  logic                     port_valid;
  logic [PORT_W-1:0]        port_data;
  logic [QUAD_CREDIT_W-1:0] quad_credits;
  logic [QUAD_CREDIT_W-1:0] quad_credits_next;
  logic [3:0]               desc_index;
  logic [DESCS*DESC_W-1:0]  shadow;
  logic                     seq_in_valid;
  logic [SEQ_IN_W-1:0]      seq_in_data;
  logic [SEQ_IN_W-1:0]      seq_in_data_n;
  logic                     seq_in_credit;

  // QUAD TAGS
  logic [QUAD_TAG_W-1:0]    tag_head;
  logic [TAG_COUNT_W-1:0]   tag_count;
  logic                     tag_pop;

  // ISSUE GROUPS
  logic                     grp_valid;
  logic                     grp_last;
  logic [NLOG_W-1:0]        grp_nlog;
  logic [BANKS-1:0]         grp_req_valid;
  logic [BANKS*BREQ_W-1:0]  grp_req;
  logic [BANKS-1:0]         bank_credit;
  logic                     order_credit;

  // BANK PORTS
  logic [BANKS-1:0]         req_valid;
  logic [BREQ_W-1:0]        req_data [BANKS];
  logic [BANKS-1:0]         req_credit;
  logic [BANKS-1:0]         ret_valid;
  logic [BANKS*BRET_W-1:0]  ret_data;
  logic [BANKS-1:0]         ret_credit;
  logic [BANKS-1:0]         miss_valid;
  logic [BANKS*MISS_W-1:0]  miss_data;
  logic [BANKS-1:0]         miss_credit;
  logic [BANKS-1:0]         bank_fill_valid;
  logic [255:0]             bank_fill_data;
  logic [SLOT_W-1:0]        bank_fill_slot;
  logic                     bank_fill_beat;
  logic                     inv;

  // RESULTS AND MISSES
  logic                     res_valid_q;
  logic                     l2req_valid_q;
  logic                     result_room;
  logic                     result_valid;
  logic [RES_W-9:0]         result_pixels;
  logic                     l2_room;
  logic                     l2_valid;
  logic [L2REQ_W-1:0]       l2_data;

  // FILLS AND THE WINDOW AFTER RESET
  logic [WINDOW_W-1:0]      window_count;
  logic                     window;

  // COMMANDS
  logic [DESCS*DESC_W-1:0]  descriptors;
  logic                     cmd_req;
  logic                     cmd_inv;
  logic                     cmd_ack;
  logic                     drained;
  logic                     draining;

  // RESETS
  tps_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_sync_n(top_rst_n)
  );

  // Each partition takes the synchronized reset through a register of its own.
  always_ff @(posedge clk) begin
    seq_rst_n <= top_rst_n;
    bank_rst_n <= {BANKS{top_rst_n}};
  end

  // QUAD PORT
  // A quad takes its sequencer credit at acceptance, so the port register never
  // waits and every quad reads its descriptor in the cycle after acceptance,
  // ahead of any copy that a later commit can make.
  // The tag queue needs no full check. A quad holds a sequencer credit until its
  // last group is sent, then an issue-order credit until that group retires, and
  // then sits in the last two accumulator stages.
  assign accept = quad_valid && quad_ready;
  assign quad_ready = quad_ready_q && top_rst_n;
  assign port_in = {quad_data[271:268], quad_data[259:0]};
  assign quad_credits_next = quad_credits - QUAD_CREDIT_W'(accept) + QUAD_CREDIT_W'(seq_in_credit);

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      quad_ready_q <= 1'b0;
      port_valid <= 1'b0;
      quad_credits <= QUAD_CREDIT_W'(SEQ_QUAD_CREDITS);
    end else begin
      quad_ready_q <= !draining && (quad_credits_next != '0);
      port_valid <= accept;
      quad_credits <= quad_credits_next;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= port_in;
  end

  // QUAD TAGS
  tps_top_queue #(
    .WIDTH(QUAD_TAG_W),
    .DEPTH(TAG_DEPTH)
  ) u_tags (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .scan_en  (scan_en),
    .push     (accept),
    .push_data(quad_data[267:260]),
    .pop      (tag_pop),
    .head     (tag_head),
    .count    (tag_count)
  );

  // DESCRIPTOR SELECT
  assign desc_index = port_data[259:256];

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      seq_in_valid <= 1'b0;
    end else begin
      seq_in_valid <= port_valid;
    end
  end

  // Stored inverted, because the kit's flops have only a QN output. Behind the
  // port register this polarity needs no inverter on the way to the sequencer.
  always_ff @(posedge clk) begin
    seq_in_data_n <= ~{shadow[desc_index*DESC_W +: DESC_W], port_data[263:260], port_data[255:0]};
  end

  assign seq_in_data = ~seq_in_data_n;

  // SEQUENCER
  tps_seq u_seq (
    .clk          (clk),
    .rst_n        (seq_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .in_valid     (seq_in_valid),
    .in_data      (seq_in_data),
    .in_credit    (seq_in_credit),
    .grp_valid    (grp_valid),
    .grp_last     (grp_last),
    .grp_nlog     (grp_nlog),
    .grp_req_valid(grp_req_valid),
    .grp_req      (grp_req),
    .bank_credit  (bank_credit),
    .order_credit (order_credit)
  );

  // REQUEST REGISTERS
  // Request k of a group goes to bank k, so the crossbar is a fixed route and the
  // bank input queue, credited by the sequencer, is the only queue on the way.
  for (genvar k = 0; k < BANKS; k++) begin : g_request
    tps_top_request u_request (
      .clk        (clk),
      .rst_n      (top_rst_n),
      .scan_en    (scan_en),
      .push       (grp_valid && grp_req_valid[k]),
      .push_data  (grp_req[k*BREQ_W +: BREQ_W]),
      .bank_credit(bank_credit[k]),
      .req_valid  (req_valid[k]),
      .req_data   (req_data[k]),
      .req_credit (req_credit[k])
    );
  end

  // ACCUMULATOR
  tps_top_accumulator u_accumulator (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .order_push   (grp_valid),
    .order_mask   (grp_req_valid),
    .order_last   (grp_last),
    .order_nlog   (grp_nlog),
    .order_credit (order_credit),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data),
    .ret_credit   (ret_credit),
    .result_room  (result_room),
    .result_valid (result_valid),
    .result_pixels(result_pixels)
  );

  assign tag_pop = result_valid;

  // Port handshakes drop as soon as the reset is asserted, ahead of the first clock edge.
  assign res_valid = res_valid_q && top_rst_n;
  assign l2req_valid = l2req_valid_q && top_rst_n;

  // The fill port has no back-pressure, so it is ready from the first cycle after
  // the release. The window after reset then counts only cycles that can take a fill.
  assign fill_ready = top_rst_n;

  // RESULT PORT
  tps_top_skid #(
    .WIDTH(RES_W)
  ) u_result_port (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .scan_en  (scan_en),
    .in_valid (result_valid),
    .in_data  ({tag_head, result_pixels}),
    .in_room  (result_room),
    .out_valid(res_valid_q),
    .out_data (res_data),
    .out_ready(res_ready)
  );

  // L2 REQUEST PORT
  tps_top_miss u_miss (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .scan_en    (scan_en),
    .miss_valid (miss_valid),
    .miss_data  (miss_data),
    .miss_credit(miss_credit),
    .hold       (window),
    .out_room   (l2_room),
    .out_valid  (l2_valid),
    .out_data   (l2_data)
  );

  tps_top_skid #(
    .WIDTH(L2REQ_W)
  ) u_l2req_port (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .scan_en  (scan_en),
    .in_valid (l2_valid),
    .in_data  (l2_data),
    .in_room  (l2_room),
    .out_valid(l2req_valid_q),
    .out_data (l2req_data),
    .out_ready(l2req_ready)
  );

  // WINDOW AFTER RESET
  // Misses are held and fills dropped for the L2's longest response time, because a
  // fill for a request made before the reset would otherwise land in a reused slot.
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      window_count <= WINDOW_W'(L2_MAX_RESPONSE);
      window <= 1'b1;
    end else if (window) begin
      window_count <= window_count - 1'b1;
      window <= (window_count != WINDOW_W'(1));
    end
  end

  // FILL PORT
  // The pin registers drive the banks directly. Every bank sees the data, and
  // only the one named in the fill id sees its valid.
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      bank_fill_valid <= '0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        bank_fill_valid[k] <= fill_valid && fill_ready && !window && (fill_data[263:262] == BANK_W'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_fill_data <= fill_data[255:0];
    bank_fill_beat <= fill_data[256];
    bank_fill_slot <= fill_data[261:257];
  end

  // BANKS
  tps_bank u_bank0 (
    .clk        (clk),
    .rst_n      (bank_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .req_valid  (req_valid[0]),
    .req_data   (req_data[0]),
    .req_credit (req_credit[0]),
    .ret_valid  (ret_valid[0]),
    .ret_data   (ret_data[0*BRET_W +: BRET_W]),
    .ret_credit (ret_credit[0]),
    .miss_valid (miss_valid[0]),
    .miss_data  (miss_data[0*MISS_W +: MISS_W]),
    .miss_credit(miss_credit[0]),
    .fill_valid (bank_fill_valid[0]),
    .fill_data  (bank_fill_data),
    .fill_slot  (bank_fill_slot),
    .fill_beat  (bank_fill_beat),
    .inv        (inv)
  );

  tps_bank u_bank1 (
    .clk        (clk),
    .rst_n      (bank_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .req_valid  (req_valid[1]),
    .req_data   (req_data[1]),
    .req_credit (req_credit[1]),
    .ret_valid  (ret_valid[1]),
    .ret_data   (ret_data[1*BRET_W +: BRET_W]),
    .ret_credit (ret_credit[1]),
    .miss_valid (miss_valid[1]),
    .miss_data  (miss_data[1*MISS_W +: MISS_W]),
    .miss_credit(miss_credit[1]),
    .fill_valid (bank_fill_valid[1]),
    .fill_data  (bank_fill_data),
    .fill_slot  (bank_fill_slot),
    .fill_beat  (bank_fill_beat),
    .inv        (inv)
  );

  tps_bank u_bank2 (
    .clk        (clk),
    .rst_n      (bank_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .req_valid  (req_valid[2]),
    .req_data   (req_data[2]),
    .req_credit (req_credit[2]),
    .ret_valid  (ret_valid[2]),
    .ret_data   (ret_data[2*BRET_W +: BRET_W]),
    .ret_credit (ret_credit[2]),
    .miss_valid (miss_valid[2]),
    .miss_data  (miss_data[2*MISS_W +: MISS_W]),
    .miss_credit(miss_credit[2]),
    .fill_valid (bank_fill_valid[2]),
    .fill_data  (bank_fill_data),
    .fill_slot  (bank_fill_slot),
    .fill_beat  (bank_fill_beat),
    .inv        (inv)
  );

  tps_bank u_bank3 (
    .clk        (clk),
    .rst_n      (bank_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .req_valid  (req_valid[3]),
    .req_data   (req_data[3]),
    .req_credit (req_credit[3]),
    .ret_valid  (ret_valid[3]),
    .ret_data   (ret_data[3*BRET_W +: BRET_W]),
    .ret_credit (ret_credit[3]),
    .miss_valid (miss_valid[3]),
    .miss_data  (miss_data[3*MISS_W +: MISS_W]),
    .miss_credit(miss_credit[3]),
    .fill_valid (bank_fill_valid[3]),
    .fill_data  (bank_fill_data),
    .fill_slot  (bank_fill_slot),
    .fill_beat  (bank_fill_beat),
    .inv        (inv)
  );

  // The top's own chains are stitched after synthesis.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[22:20];
  assign scan_out[22:20] = '0;

  // COMMANDS
  tps_ahb_slave u_ahb (
    .hclk       (hclk),
    .hresetn    (ahb_hresetn),
    .scan_en    (scan_en),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hreadyout  (ahb_hreadyout),
    .hrdata     (ahb_hrdata),
    .hresp      (ahb_hresp),
    .descriptors(descriptors),
    .cmd_req    (cmd_req),
    .cmd_inv    (cmd_inv),
    .cmd_ack    (cmd_ack)
  );

  // An invalidate waits until every accepted quad has left the tag queue.
  assign drained = (tag_count == '0) && !quad_ready;

  tps_top_command u_command (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .scan_en    (scan_en),
    .cmd_req    (cmd_req),
    .cmd_inv    (cmd_inv),
    .descriptors(descriptors),
    .cmd_ack    (cmd_ack),
    .drained    (drained),
    .draining   (draining),
    .inv        (inv),
    .shadow     (shadow)
  );

  // CHECKS
  a_quad_credits: assert property (@(posedge clk) disable iff (!top_rst_n)
    quad_credits <= QUAD_CREDIT_W'(SEQ_QUAD_CREDITS));

endmodule
