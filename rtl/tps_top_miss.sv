// Miss queues of the banks and the round-robin arbiter onto the L2 request port.
module tps_top_miss
  import tps_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [BANKS-1:0]        miss_valid,
  input  logic [BANKS*MISS_W-1:0] miss_data,
  output logic [BANKS-1:0]        miss_credit,
  input  logic                    hold,
  input  logic                    out_room,
  output logic                    out_valid,
  output logic [L2REQ_W-1:0]      out_data
);

  localparam int BANK_W = $clog2(BANKS);
  localparam int COUNT_W = $clog2(MISSQ_DEPTH + 1);

  logic [MISS_W-1:0]  head [BANKS];
  logic [COUNT_W-1:0] count [BANKS];
  logic [L2REQ_W-1:0] formatted [BANKS];
  logic [BANKS-1:0]   request;
  logic [BANKS-1:0]   grant;
  logic [BANK_W-1:0]  candidate;
  logic [BANK_W-1:0]  chosen;
  logic [BANK_W-1:0]  last;

  // MISS QUEUES
  for (genvar k = 0; k < BANKS; k++) begin : g_queue
    tps_top_queue #(
      .WIDTH(MISS_W),
      .DEPTH(MISSQ_DEPTH)
    ) u_queue (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .push     (miss_valid[k]),
      .push_data(miss_data[k*MISS_W +: MISS_W]),
      .pop      (grant[k]),
      .head     (head[k]),
      .count    (count[k])
    );

    assign request[k] = (count[k] != '0) && !hold;
  end

  // ROUND ROBIN
  always_comb begin
    grant = '0;
    chosen = last;
    for (int step = BANKS; step > 0; step--) begin
      candidate = last + BANK_W'(step);
      if (request[candidate] && out_room) begin
        grant = '0;
        grant[candidate] = 1'b1;
        chosen = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= BANK_W'(BANKS - 1);
      miss_credit <= '0;
    end else begin
      if (out_valid) begin
        last <= chosen;
      end
      miss_credit <= grant;
    end
  end

  // REQUEST FORMAT
  // The line address regains its bank bits, and the request id is {bank, slot}.
  for (genvar k = 0; k < BANKS; k++) begin : g_format
    assign formatted[k] = {head[k][MISS_W-1 -: ATTR_W],
                           BANK_W'(k),
                           head[k][LINE_HI_W +: SLOT_W],
                           head[k][LINE_HI_W-1:0],
                           BANK_W'(k)};
  end

  assign out_valid = |grant;

  always_comb begin
    out_data = '0;
    for (int k = 0; k < BANKS; k++) begin
      out_data = out_data | (formatted[k] & {L2REQ_W{grant[k]}});
    end
  end

endmodule
