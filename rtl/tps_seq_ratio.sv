// Smallest shift n from 0 to 4 with minor << n at least major, else 4.
module tps_seq_ratio (
  input  logic [24:0] major,
  input  logic [24:0] minor,
  output logic [2:0]  shift
);

  logic [3:0] fits;

  for (genvar n = 0; n < 4; n++) begin : g_fits
    assign fits[n] = (29'(minor) << n) >= 29'(major);
  end

  always_comb begin
    shift = 3'd4;
    for (int n = 3; n >= 0; n--) begin
      if (fits[n]) begin
        shift = 3'(n);
      end
    end
  end

endmodule
