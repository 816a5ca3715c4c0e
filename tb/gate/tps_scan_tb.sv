`timescale 1ns/1ps

module tps_scan_tb;

  localparam int MAX_CYCLES = 65536;
  localparam int INPUT_W = 1 + 272 + 1 + 1 + 1 + 264 + 1 + 12 + 2 + 1 + 3 + 32 + 1;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic ahb_hresetn = 1'b1;
  logic scan_en;
  logic [22:0] scan_in;

  logic         quad_valid;
  logic [271:0] quad_data;
  logic         res_ready;
  logic         l2req_ready;
  logic         fill_valid;
  logic [263:0] fill_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;

  wire          quad_ready;
  wire          res_valid;
  wire [263:0]  res_data;
  wire          l2req_valid;
  wire [47:0]   l2req_data;
  wire          fill_ready;
  wire          ahb_hreadyout;
  wire [31:0]   ahb_hrdata;
  wire          ahb_hresp;
  wire [22:0]   scan_out;

  tps_top dut (.*);

  logic [23:0] stimulus [MAX_CYCLES];     // {scan_en, scan_in} of each cycle
  logic [INPUT_W-1:0] inputs [1];         // held through the whole run
  int cycles;
  int log_file;
  string path;

  // Both clocks rise together, once a cycle, as in shift at 100 MHz. Scan enable and
  // the chain inputs change while the clocks are low and scan_out is read just before
  // the rising edge.
  initial begin
    if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "SCAN-SIM FAIL: no +stimulus");
    $readmemh(path, stimulus);
    if (!$value$plusargs("inputs=%s", path)) $fatal(1, "SCAN-SIM FAIL: no +inputs");
    $readmemh(path, inputs);
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "SCAN-SIM FAIL: no +cycles");
    if (!$value$plusargs("log=%s", path)) $fatal(1, "SCAN-SIM FAIL: no +log");
    log_file = $fopen(path, "w");

    {quad_valid, quad_data, res_ready, l2req_ready, fill_valid, fill_data, ahb_hsel, ahb_haddr,
     ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready} = inputs[0];

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2;
      {scan_en, scan_in} = stimulus[cycle];
      #3;
      $fwrite(log_file, "%0d %06h\n", cycle, scan_out);
      clk = 1'b1;
      hclk = 1'b1;
      #5;
      clk = 1'b0;
      hclk = 1'b0;
    end
    $fclose(log_file);
    $finish;
  end

endmodule
