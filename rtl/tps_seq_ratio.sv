// Smallest k from 1 to 15 with k times minor at least major, else 16.
module tps_seq_ratio (
  input  logic [24:0] major,
  input  logic [24:0] minor,
  output logic [4:0]  ratio
);

  // ODD MULTIPLES
  // Even multiples are shifts of these, so only seven adders are built.
  logic [28:0] times [1:15];

  assign times[1] = {4'd0, minor};
  assign times[3] = times[1] + (times[1] << 1);
  assign times[5] = times[1] + (times[1] << 2);
  assign times[7] = (times[1] << 3) - times[1];
  assign times[9] = (times[1] << 3) + times[1];
  assign times[11] = (times[1] << 3) + (times[1] << 1) + times[1];
  assign times[13] = (times[1] << 4) - (times[1] << 1) - times[1];
  assign times[15] = (times[1] << 4) - times[1];
  assign times[2] = times[1] << 1;
  assign times[4] = times[1] << 2;
  assign times[6] = times[3] << 1;
  assign times[8] = times[1] << 3;
  assign times[10] = times[5] << 1;
  assign times[12] = times[3] << 2;
  assign times[14] = times[7] << 1;

  // FIRST FIT
  logic [15:1] fits;

  for (genvar k = 1; k < 16; k++) begin : g_fits
    assign fits[k] = times[k] >= {4'd0, major};
  end

  always_comb begin
    ratio = 5'd16;
    for (int k = 15; k >= 1; k--) begin
      if (fits[k]) begin
        ratio = 5'(k);
      end
    end
  end

endmodule
