// First-in first-out queue with a clock gate on every storage entry.
module tps_top_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head,
  output logic [COUNT_W-1:0] count
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [PTR_W-1:0] LAST = PTR_W'(DEPTH - 1);

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count_next;

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             write;
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    assign write = push && (write_ptr == PTR_W'(i));

    tps_clock_gate u_gate (
      .clk    (clk),
      .enable (write),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  assign head = entry[read_ptr];

  // POINTERS AND FLAGS
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
      end
      count <= count_next;
    end
  end

  // CHECKS
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == COUNT_W'(DEPTH)));
  a_no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == '0));

endmodule
