// Tag-ahead FIFO of one cache bank, from the tag decision to the data read.
module tps_bank_fifo
  import tps_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  // RETIRED LOOKUPS
  input  logic                         push,
  input  logic [LINE_INDEX_W-1:0]      push_index,
  input  logic [ROWPAIR_W-1:0]         push_rowpair,
  input  logic [PROBES*LANE_W-1:0]     push_lanes,
  output logic                         full,

  // DATA READ
  input  logic [(1<<LINE_INDEX_W)-1:0] fill_pending,
  input  logic                         fill_write,
  input  logic                         return_room,
  output logic                         issue,
  output logic [LINE_INDEX_W-1:0]      head_index,
  output logic [ROWPAIR_W-1:0]         head_rowpair,
  output logic [PROBES*LANE_W-1:0]     head_lanes
);

  localparam int BODY_W = LANE_W - 1;      // a lane without its valid bit
  localparam int ENTRY_W = LINE_INDEX_W + ROWPAIR_W + PROBES * LANE_W;
  localparam int RAM_W = 46;
  localparam int SIDE_W = ENTRY_W - RAM_W;
  localparam int POINTER_W = $clog2(FIFO_DEPTH);

  // ENTRY LAYOUT
  // The macro takes the index, row pair and lane valid bits, and fills its word with the lane bodies.
  // The side queue holds the rest of the bodies.
  logic [PROBES-1:0]        push_valid;
  logic [PROBES*BODY_W-1:0] push_body;
  logic [PROBES-1:0]        head_valid_lanes;
  logic [PROBES*BODY_W-1:0] head_body;
  logic [ENTRY_W-1:0]       push_entry;
  logic [ENTRY_W-1:0]       head_entry;
  logic [ENTRY_W-1:0]       fifo_entry;

  for (genvar lane = 0; lane < PROBES; lane++) begin : g_lane
    assign push_valid[lane] = push_lanes[LANE_W*lane];
    assign push_body[BODY_W*lane +: BODY_W] = push_lanes[LANE_W*lane+1 +: BODY_W];
    assign head_lanes[LANE_W*lane] = head_valid_lanes[lane];
    assign head_lanes[LANE_W*lane+1 +: BODY_W] = head_body[BODY_W*lane +: BODY_W];
  end

  assign push_entry = {push_body, push_valid, push_rowpair, push_index};
  assign {head_body, head_valid_lanes, head_rowpair, head_index} = head_entry;

  // POINTERS
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] read_address;
  logic [POINTER_W:0]   count;
  logic [POINTER_W:0]   remaining;
  logic                 ram_valid;         // the macro output holds the entry at read_pointer
  logic                 head_valid;
  logic                 head_accept;
  logic                 pop;
  logic                 bypass;
  logic                 write;

  assign head_accept = !head_valid || issue;
  assign pop = ram_valid && head_accept;
  assign bypass = push && count == '0 && head_accept;
  assign write = push && !bypass;
  assign remaining = count - (POINTER_W+1)'(pop);
  assign read_address = read_pointer + POINTER_W'(pop);
  assign full = count == (POINTER_W+1)'(FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ram_valid <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      read_pointer <= read_address;
      count <= remaining + (POINTER_W+1)'(write);
      ram_valid <= remaining != '0;
    end
  end

  // MACRO
  tps_fifo_ram u_fifo_ram (
    .clk          (clk),
    .write        (write),
    .write_address(write_pointer),
    .write_data   (push_entry[RAM_W-1:0]),
    .read         (remaining != '0),
    .read_address (read_address),
    .read_data    (fifo_entry[RAM_W-1:0])
  );

  // SIDE QUEUE
  logic [SIDE_W-1:0] side_entry [FIFO_DEPTH];

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_side
    logic              side_clock;
    logic [SIDE_W-1:0] side_value;

    tps_clock_gate u_clock_gate (
      .clk    (clk),
      .enable (write && write_pointer == POINTER_W'(entry)),
      .scan_en(scan_en),
      .gclk   (side_clock)
    );

    always_ff @(posedge side_clock) begin
      side_value <= push_entry[ENTRY_W-1:RAM_W];
    end

    assign side_entry[entry] = side_value;
  end

  assign fifo_entry[ENTRY_W-1:RAM_W] = side_entry[read_pointer];

  // HEAD REGISTER
  // The head waits until its line has been filled and a fill write leaves the data macros free.
  assign issue = head_valid && !fill_pending[head_index] && !fill_write && return_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_accept) begin
      head_valid <= pop || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_entry <= fifo_entry;
    end else if (bypass) begin
      head_entry <= push_entry;
    end
  end

  // ASSERTIONS
  always @(posedge clk) begin
    if (!reset) begin
      if (write) begin
        assert (!full);
      end
      if (pop) begin
        assert (count != '0);
      end
    end
  end

endmodule
