// Reset synchronizer with asynchronous assertion and synchronous release.
module tps_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic meta_n;

  // The kit's only flop with an asynchronous clear or preset stores the
  // inverse of D, so the first stage holds 1 in reset and the second 0.
  DFFASRHQNx1_ASAP7_75t_R u_meta (
    .CLK   (clk),
    .D     (1'b1),
    .RESETN(rst_n),
    .SETN  (1'b1),
    .QN    (meta_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_sync (
    .CLK   (clk),
    .D     (meta_n),
    .RESETN(1'b1),
    .SETN  (rst_n),
    .QN    (rst_sync_n)
  );

endmodule
