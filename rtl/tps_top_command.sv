// Descriptor shadow registers and the clk side of the command handshake.
module tps_top_command
  import tps_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    cmd_req,
  input  logic                    cmd_inv,
  input  logic [DESCS*DESC_W-1:0] descriptors,
  output logic                    cmd_ack,
  input  logic                    drained,
  output logic                    draining,
  output logic                    inv,
  output logic [DESCS*DESC_W-1:0] shadow
);

  logic req_sync;
  logic req_seen;
  logic take;
  logic copy;

  tps_sync2 u_req_sync (
    .clk(clk),
    .d  (cmd_req),
    .q  (req_sync)
  );

  // HANDSHAKE
  // The command code is taken only at a rise of the synchronized request, and a
  // fall abandons the command. A request that a fabric reset cuts short therefore
  // ends with the acknowledge low and is never finished for the next command.
  assign take = req_sync && !req_seen;
  assign copy = take && !cmd_inv;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      draining <= 1'b0;
      cmd_ack <= 1'b0;
      inv <= 1'b0;
    end else begin
      req_seen <= req_sync;
      inv <= req_sync && draining && drained;
      if (!req_sync) begin
        draining <= 1'b0;
        cmd_ack <= 1'b0;
      end else if (take) begin
        draining <= cmd_inv;
        cmd_ack <= !cmd_inv;
      end else if (draining && drained) begin
        draining <= 1'b0;
        cmd_ack <= 1'b1;
      end
    end
  end

  // CHECKS
  a_one_step: assert property (@(posedge clk) disable iff (!rst_n) !(draining && cmd_ack));

  // SHADOW DESCRIPTORS
  // The fabric side holds the descriptors and the command bit stable while its
  // request is high, so they are sampled here without synchronizers.
  // The copies are stored inverted. The kit's flops have only a QN output, and
  // this polarity takes the inverter off every bit from the fabric registers.
  for (genvar i = 0; i < DESCS; i++) begin : g_shadow
    logic              shadow_clk;
    logic [DESC_W-1:0] value_n;

    tps_clock_gate u_gate (
      .clk    (clk),
      .enable (copy),
      .scan_en(scan_en),
      .gclk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      value_n <= ~descriptors[i*DESC_W +: DESC_W];
    end

    assign shadow[i*DESC_W +: DESC_W] = ~value_n;
  end

endmodule
