// Output register with a skid entry, loaded straight from the ready input.
module tps_top_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_room,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             load;
  logic             out_clk;
  logic             skid_clk;
  logic [WIDTH-1:0] out_data_n;

  // The ready input reaches the output clock gate through this one gate.
  assign load = out_ready || !out_valid;
  assign in_room = !skid_valid;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load) begin
      out_valid <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // OUTPUT REGISTER
  tps_clock_gate u_out_gate (
    .clk    (clk),
    .enable (load),
    .scan_en(scan_en),
    .gclk   (out_clk)
  );

  // Stored inverted: the kit's flops have only a QN output, and the inversion
  // folds into the select in front of the register instead of the output pin.
  always_ff @(posedge out_clk) begin
    out_data_n <= ~(skid_valid ? skid_data : in_data);
  end

  assign out_data = ~out_data_n;

  // SKID ENTRY
  // An empty skid entry takes the input every cycle, so its gate needs no ready term.
  tps_clock_gate u_skid_gate (
    .clk    (clk),
    .enable (!skid_valid),
    .scan_en(scan_en),
    .gclk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  // CHECKS
  a_room: assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && skid_valid));

endmodule
