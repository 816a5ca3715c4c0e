// Texel cache bank: tag lookup, tag-ahead FIFO, line data and blend of one bank.
module tps_bank
  import tps_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [3:0]         scan_in,
  output logic [3:0]         scan_out,

  // REQUESTS FROM THE TOP
  input  logic               req_valid,
  input  logic [BREQ_W-1:0]  req_data,
  output logic               req_credit,

  // RETURNS TO THE RECEIVE BUFFER
  output logic               ret_valid,
  output logic [BRET_W-1:0]  ret_data,
  input  logic               ret_credit,

  // MISSES TO THE L2 ARBITER
  output logic               miss_valid,
  output logic [MISS_W-1:0]  miss_data,
  input  logic               miss_credit,

  // FILLS
  input  logic               fill_valid,
  input  logic [255:0]       fill_data,
  input  logic [SLOT_W-1:0]  fill_slot,
  input  logic               fill_beat,
  input  logic               inv
);

  localparam int LINES = 1 << LINE_INDEX_W;
  localparam int ROWPAIR_LSB = LINE_HI_W;
  localparam int ATTR_LSB = ROWPAIR_LSB + ROWPAIR_W;
  localparam int LANES_LSB = ATTR_LSB + ATTR_W;

  // Chains are stitched after synthesis, and scan_in is only connected then.
  assign scan_out = '0;

  // PORT REGISTERS
  logic              reset_n;
  logic              reset;
  logic              in_valid;
  logic [BREQ_W-1:0] in_request;
  logic              credit_in;
  logic              miss_credit_in;
  logic              inv_in;
  logic              fill_in;
  logic [SLOT_W-1:0] fill_slot_in;
  logic              fill_beat_in;
  logic [255:0]      fill_data_in;

  assign reset = !reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      credit_in <= 1'b0;
      miss_credit_in <= 1'b0;
      inv_in <= 1'b0;
      fill_in <= 1'b0;
    end else begin
      in_valid <= req_valid;
      credit_in <= ret_credit;
      miss_credit_in <= miss_credit;
      inv_in <= inv;
      fill_in <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_request <= req_data;
    fill_slot_in <= fill_slot;
    fill_beat_in <= fill_beat;
    fill_data_in <= fill_data;
  end

  // INPUT QUEUE
  logic              head_valid;
  logic [BREQ_W-1:0] head_request;
  logic              take;

  tps_bank_input u_input (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_request  (in_request),
    .take        (take),
    .head_valid  (head_valid),
    .head_request(head_request)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      req_credit <= 1'b0;
    end else begin
      req_credit <= take;
    end
  end

  // TAG STAGE
  logic                    retire;
  logic [LINE_INDEX_W-1:0] retire_index;
  logic [BREQ_W-1:0]       retire_request;
  logic                    allocate;
  logic                    queue_full;
  logic                    slot_available;
  logic                    miss_queue_full;
  logic                    issue;
  logic [LINE_INDEX_W-1:0] head_index;
  logic                    filled;
  logic [LINE_INDEX_W-1:0] fill_index;
  logic [LINES-1:0]        fill_pending;

  tps_bank_tag u_tag (
    .clk            (clk),
    .reset          (reset),
    .inv            (inv_in),
    .head_valid     (head_valid),
    .head_request   (head_request),
    .take           (take),
    .retire         (retire),
    .retire_index   (retire_index),
    .retire_request (retire_request),
    .allocate       (allocate),
    .queue_full     (queue_full),
    .slot_available (slot_available),
    .miss_queue_full(miss_queue_full),
    .unlock         (issue),
    .unlock_index   (head_index),
    .filled         (filled),
    .filled_index   (fill_index),
    .fill_pending   (fill_pending)
  );

  // MISS SLOTS
  tps_bank_miss u_miss (
    .clk            (clk),
    .reset          (reset),
    .allocate       (allocate),
    .allocate_index (retire_index),
    .allocate_line  (retire_request[LINE_HI_W-1:0]),
    .allocate_attr  (retire_request[ATTR_LSB +: ATTR_W]),
    .slot_available (slot_available),
    .miss_queue_full(miss_queue_full),
    .miss_valid     (miss_valid),
    .miss_data      (miss_data),
    .miss_credit    (miss_credit_in),
    .fill_valid     (fill_in),
    .fill_slot      (fill_slot_in),
    .fill_beat      (fill_beat_in),
    .fill_index     (fill_index),
    .filled         (filled)
  );

  // TAG-AHEAD FIFO
  logic [ROWPAIR_W-1:0]     head_rowpair;
  logic [PROBES*LANE_W-1:0] head_lanes;
  logic                     return_room;

  tps_bank_fifo u_fifo (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .push         (retire),
    .push_index   (retire_index),
    .push_rowpair (retire_request[ROWPAIR_LSB +: ROWPAIR_W]),
    .push_lanes   (retire_request[LANES_LSB +: PROBES*LANE_W]),
    .full         (queue_full),
    .fill_pending (fill_pending),
    .fill_write   (fill_in),
    .return_room  (return_room),
    .issue        (issue),
    .head_index   (head_index),
    .head_rowpair (head_rowpair),
    .head_lanes   (head_lanes)
  );

  // DATA MACROS
  // Even tile rows sit in one macro and odd rows in the other, at word line_index * 2 + (row >> 1).
  // A fill beat writes one row into each, and a fill takes the cycle from a read.
  logic [7:0]   even_address;
  logic [7:0]   odd_address;
  logic [127:0] even_row;
  logic [127:0] odd_row;

  assign even_address = fill_in ? {fill_index, fill_beat_in} : {head_index, head_rowpair != 2'd0};
  assign odd_address = fill_in ? {fill_index, fill_beat_in} : {head_index, head_rowpair == 2'd2};

  tps_data_ram u_even_ram (
    .clk       (clk),
    .enable    (fill_in || issue),
    .write     (fill_in),
    .address   (even_address),
    .write_data(fill_data_in[127:0]),
    .read_data (even_row)
  );

  tps_data_ram u_odd_ram (
    .clk       (clk),
    .enable    (fill_in || issue),
    .write     (fill_in),
    .address   (odd_address),
    .write_data(fill_data_in[255:128]),
    .read_data (odd_row)
  );

  // BLEND
  logic              result_valid;
  logic [BRET_W-1:0] result;

  tps_bank_blend u_blend (
    .clk         (clk),
    .reset       (reset),
    .issue       (issue),
    .head_rowpair(head_rowpair),
    .head_lanes  (head_lanes),
    .even_row    (even_row),
    .odd_row     (odd_row),
    .result_valid(result_valid),
    .result      (result)
  );

  // RETURNS
  tps_bank_return u_return (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .issue       (issue),
    .room        (return_room),
    .result_valid(result_valid),
    .result      (result),
    .ret_valid   (ret_valid),
    .ret_data    (ret_data),
    .ret_credit  (credit_in)
  );

endmodule
