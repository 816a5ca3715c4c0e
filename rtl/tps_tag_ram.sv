// Wrapper of one tag way, a 64x28 single-port SRAM macro.
module tps_tag_ram
  import tps_pkg::*;
(
  input  logic             clk,
  input  logic             enable,
  input  logic             write,
  input  logic [SET_W-1:0] address,
  input  logic [TAG_W-1:0] write_data,
  output logic [TAG_W-1:0] read_data
);

  fakeram7_64x28 u_ram (
    .rd_out (read_data),
    .addr_in(address),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (enable)
  );

endmodule
