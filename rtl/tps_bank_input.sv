// Input queue of one cache bank, filled under request credits and bypassed when empty.
module tps_bank_input
  import tps_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [BREQ_W-1:0] in_request,
  input  logic              take,
  output logic              head_valid,
  output logic [BREQ_W-1:0] head_request
);

  localparam int POINTER_W = $clog2(BANK_IN_DEPTH);

  logic [BREQ_W-1:0]    entry [BANK_IN_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;
  logic                 empty;
  logic                 push;
  logic                 pop;

  assign empty = count == '0;
  assign head_valid = in_valid || !empty;
  assign head_request = empty ? in_request : entry[read_pointer];
  assign push = in_valid && !(take && empty);
  assign pop = take && !empty;

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_W+1)'(push) - (POINTER_W+1)'(pop);
    end
  end

  // ENTRIES
  for (genvar index = 0; index < BANK_IN_DEPTH; index++) begin : g_entry
    logic              entry_clock;
    logic [BREQ_W-1:0] entry_value;

    tps_clock_gate u_clock_gate (
      .clk    (clk),
      .enable (push && write_pointer == POINTER_W'(index)),
      .scan_en(scan_en),
      .gclk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_value <= in_request;
    end

    assign entry[index] = entry_value;
  end

  // ASSERTIONS
  // The top sends only under credit, so the queue and the input register never hold more than the credits.
  always @(posedge clk) begin
    if (!reset) begin
      assert (count + (POINTER_W+1)'(in_valid) <= (POINTER_W+1)'(BANK_IN_DEPTH));
      if (take) begin
        assert (head_valid);
      end
    end
  end

endmodule
