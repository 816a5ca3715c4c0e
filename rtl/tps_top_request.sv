// Request register and credit return of one bank.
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

  logic data_clk;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      bank_credit <= 1'b0;
    end else begin
      req_valid <= push;
      bank_credit <= req_credit;
    end
  end

  // DATA
  tps_clock_gate u_gate (
    .clk    (clk),
    .enable (push),
    .scan_en(scan_en),
    .gclk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    req_data <= push_data;
  end

endmodule
