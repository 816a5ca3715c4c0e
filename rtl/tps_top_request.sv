// Request crossbar queue of one bank with its request credits.
module tps_top_request
  import tps_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              push,
  input  logic [BREQ_W-1:0] push_data,
  output logic              bank_credit,
  output logic              req_valid,
  output logic [BREQ_W-1:0] req_data,
  input  logic              req_credit
);

  localparam int CREDIT_W = $clog2(BANK_IN_DEPTH + 1);
  localparam int QUEUE_COUNT_W = $clog2(XBAR_DEPTH + 1);

  logic [QUEUE_COUNT_W-1:0] queue_count;
  logic [BREQ_W-1:0]        queue_head;
  logic                     send;
  logic [CREDIT_W-1:0]      credits;

  // QUEUE
  // The queue entries are the top's input registers for the sequencer's requests.
  tps_top_queue #(
    .WIDTH(BREQ_W),
    .DEPTH(XBAR_DEPTH)
  ) u_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (push),
    .push_data(push_data),
    .pop      (send),
    .head     (queue_head),
    .count    (queue_count)
  );

  assign send = (queue_count != '0) && (credits != '0);

  // BANK CREDITS
  // The credit pulse from the bank goes straight into the counter. A separate
  // input register would stretch the credit loop to five cycles and hold a bank
  // to four requests in five.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(BANK_IN_DEPTH);
    end else begin
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(req_credit);
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      bank_credit <= 1'b0;
    end else begin
      req_valid <= send;
      bank_credit <= send;
    end
  end

  // The data register follows the queue head and is qualified by req_valid.
  always_ff @(posedge clk) begin
    req_data <= queue_head;
  end

  // CHECKS
  a_credits: assert property (@(posedge clk) disable iff (!rst_n) credits <= CREDIT_W'(BANK_IN_DEPTH));

endmodule
