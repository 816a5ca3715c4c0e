`timescale 1ns/1ps

module tps_reset_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 2.0;
  localparam real HCLK_OFFSET = 0.3;      // hclk edges fall between clk edges
  localparam int RESET_CLK_EDGES = 8;     // minimum rst_n length
  localparam int RESET_HCLK_EDGES = 4;    // minimum ahb_hresetn length
  localparam int RUN_CLK_CYCLES = 300;    // past the fill window of L2_MAX_RESPONSE cycles

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic ahb_hresetn = 1'b1;

  // IDLE INPUTS
  logic         quad_valid = 1'b0;
  logic [271:0] quad_data = '0;
  logic         res_ready = 1'b1;
  logic         l2req_ready = 1'b1;
  logic         fill_valid = 1'b0;
  logic [263:0] fill_data = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         scan_en = 1'b0;
  logic [22:0]  scan_in = '0;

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

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // CONTROL OUTPUTS
  // Top ports first, then the partitions' valid and credit outputs, which the top's
  // credit counters integrate from the first cycle after reset.
  localparam int CONTROLS = 20;
  wire [CONTROLS-1:0] control = {
    dut.u_bank3.miss_valid, dut.u_bank3.ret_valid, dut.u_bank3.req_credit,
    dut.u_bank2.miss_valid, dut.u_bank2.ret_valid, dut.u_bank2.req_credit,
    dut.u_bank1.miss_valid, dut.u_bank1.ret_valid, dut.u_bank1.req_credit,
    dut.u_bank0.miss_valid, dut.u_bank0.ret_valid, dut.u_bank0.req_credit,
    dut.u_seq.grp_valid, dut.u_seq.in_credit,
    ahb_hresp, ahb_hreadyout,
    fill_ready, l2req_valid, res_valid, quad_ready
  };
  function automatic string control_name(input int bit_index);
    case (bit_index)
      19: return "u_bank3.miss_valid";
      18: return "u_bank3.ret_valid";
      17: return "u_bank3.req_credit";
      16: return "u_bank2.miss_valid";
      15: return "u_bank2.ret_valid";
      14: return "u_bank2.req_credit";
      13: return "u_bank1.miss_valid";
      12: return "u_bank1.ret_valid";
      11: return "u_bank1.req_credit";
      10: return "u_bank0.miss_valid";
      9: return "u_bank0.ret_valid";
      8: return "u_bank0.req_credit";
      7: return "u_seq.grp_valid";
      6: return "u_seq.in_credit";
      5: return "ahb_hresp";
      4: return "ahb_hreadyout";
      3: return "fill_ready";
      2: return "l2req_valid";
      1: return "res_valid";
      default: return "quad_ready";
    endcase
  endfunction
  wire [3:0] group_valid = dut.u_seq.grp_req_valid;

  int failures = 0;
  int samples = 0;
  bit checking = 1'b0;
  bit clk_reset_seen = 1'b0;
  bit hclk_reset_seen = 1'b0;

  task automatic fail(input string message);
    if (failures < 20) $display("RESET-SIM ERROR at %0.3f ns: %s", $realtime, message);
    failures++;
  endtask

  // Outputs settle by the falling edge, so both domains are sampled there.
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i])) fail($sformatf("%s is %b after reset", control_name(i), control[i]));
      end
      if ($isunknown(group_valid)) fail($sformatf("u_seq.grp_req_valid is %b after reset", group_valid));
    end
    if (clk_reset_seen && !rst_n) begin
      if (quad_ready !== 1'b0 || fill_ready !== 1'b0 || res_valid !== 1'b0 || l2req_valid !== 1'b0)
        fail($sformatf("in rst_n: quad_ready %b fill_ready %b res_valid %b l2req_valid %b, all must be 0",
                       quad_ready, fill_ready, res_valid, l2req_valid));
    end
  end

  always @(negedge hclk) begin
    if (hclk_reset_seen && !ahb_hresetn) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("in ahb_hresetn: ahb_hreadyout %b ahb_hresp %b, must be 1 and 0", ahb_hreadyout, ahb_hresp));
    end
  end

  // RESET SEQUENCE
  // Both resets fall together before the first edge, and each is seen by exactly its
  // minimum number of rising edges. ahb_hresetn rises just after an hclk edge.
  initial begin
    #0.2;
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    fork
      begin
        repeat (RESET_CLK_EDGES) @(posedge clk);
        clk_reset_seen = 1'b1;
        #(CLK_PERIOD / 4);
        rst_n = 1'b1;
      end
      begin
        @(posedge clk);
        clk_reset_seen = 1'b1;
      end
      begin
        @(posedge hclk);
        hclk_reset_seen = 1'b1;
        repeat (RESET_HCLK_EDGES - 1) @(posedge hclk);
        #0.1;
        ahb_hresetn = 1'b1;
      end
    join
    checking = 1'b1;
    $display("RESET-SIM both resets released by %0.3f ns, rst_n after %0d clk edges, ahb_hresetn after %0d hclk edges",
             $realtime, RESET_CLK_EDGES, RESET_HCLK_EDGES);
    repeat (RUN_CLK_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("RESET-SIM quad_ready %b res_valid %b l2req_valid %b fill_ready %b ahb_hreadyout %b ahb_hresp %b",
             quad_ready, res_valid, l2req_valid, fill_ready, ahb_hreadyout, ahb_hresp);
    $display("RESET-SIM unknown data bits at the end: res_data %0d, l2req_data %0d, ahb_hrdata %0d, scan_out %0d",
             count_unknown(res_data), count_unknown(l2req_data), count_unknown(ahb_hrdata), count_unknown(scan_out));
    if (failures == 0 && samples > 0)
      $display("RESET-SIM PASS: %0d control outputs known in %0d samples over %0d clk cycles after reset",
               CONTROLS + 4, samples, RUN_CLK_CYCLES);
    else
      $display("RESET-SIM FAIL: %0d errors in %0d samples", failures, samples);
    $finish;
  end

  function automatic int count_unknown(input logic [263:0] value);
    int count = 0;
    for (int i = 0; i < 264; i++) count += $isunknown(value[i]);
    return count;
  endfunction

endmodule
