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
  logic copy;

  tps_sync2 u_req_sync (
    .clk(clk),
    .d  (cmd_req),
    .q  (req_sync)
  );

  // HANDSHAKE
  // Every step is taken only while the synchronized request is high, so that a
  // request withdrawn by a fabric reset ends with the acknowledge low.
  assign copy = req_sync && !cmd_ack && !draining && !cmd_inv;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      cmd_ack <= 1'b0;
      inv <= 1'b0;
    end else begin
      inv <= req_sync && draining && drained;
      if (!req_sync) begin
        draining <= 1'b0;
        cmd_ack <= 1'b0;
      end else if (draining) begin
        draining <= !drained;
        cmd_ack <= drained;
      end else if (!cmd_ack) begin
        draining <= cmd_inv;
        cmd_ack <= !cmd_inv;
      end
    end
  end

  // SHADOW DESCRIPTORS
  // The fabric side holds the descriptors and the command bit stable while its
  // request is high, so they are sampled here without synchronizers.
  for (genvar i = 0; i < DESCS; i++) begin : g_shadow
    logic              shadow_clk;
    logic [DESC_W-1:0] value;

    tps_clock_gate u_gate (
      .clk    (clk),
      .enable (copy),
      .scan_en(scan_en),
      .gclk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      value <= descriptors[i*DESC_W +: DESC_W];
    end

    assign shadow[i*DESC_W +: DESC_W] = value;
  end

endmodule
