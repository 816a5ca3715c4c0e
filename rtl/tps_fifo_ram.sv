// Wrapper of the tag-ahead FIFO storage, a 32x46 two-port register file with both ports on one clock.
module tps_fifo_ram (
  input  logic        clk,
  input  logic        write,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic        read,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data
);

  fakeregfile_32x46 u_ram (
    .rdata_out(read_data),
    .raddr_in (read_address),
    .ren_in   (read),
    .wdata_in (write_data),
    .waddr_in (write_address),
    .wen_in   (write),
    .wmask_in ({46{1'b1}}),
    .rclk     (clk),
    .wclk     (clk)
  );

endmodule
