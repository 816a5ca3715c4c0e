// Miss slots, miss queue and fill bookkeeping of one cache bank.
module tps_bank_miss
  import tps_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  // ALLOCATIONS
  input  logic                    allocate,
  input  logic [LINE_INDEX_W-1:0] allocate_index,
  input  logic [LINE_HI_W-1:0]    allocate_line,
  input  logic [ATTR_W-1:0]       allocate_attr,
  output logic                    slot_available,
  output logic                    miss_queue_full,

  // MISS PORT
  output logic                    miss_valid,
  output logic [MISS_W-1:0]       miss_data,
  input  logic                    miss_credit,

  // FILLS
  input  logic                    fill_valid,
  input  logic [SLOT_W-1:0]       fill_slot,
  input  logic                    fill_beat,
  output logic [LINE_INDEX_W-1:0] fill_index,
  output logic                    filled
);

  localparam int QUEUE_DEPTH = 2;

  // SLOT TABLE
  logic [SLOTS-1:0]        slot_busy;
  logic [LINE_INDEX_W-1:0] slot_index [SLOTS];
  logic [SLOT_W-1:0]       free_slot;

  always_comb begin
    free_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_busy[slot]) begin
        free_slot = SLOT_W'(slot);
      end
    end
  end

  assign slot_available = !(&slot_busy);
  assign fill_index = slot_index[fill_slot];
  assign filled = fill_valid && fill_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_busy <= '0;
    end else begin
      if (allocate) begin
        slot_busy[free_slot] <= 1'b1;
      end
      if (filled) begin
        slot_busy[fill_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      slot_index[free_slot] <= allocate_index;
    end
  end

  // MISS QUEUE
  logic [MISS_W-1:0] queue_entry [QUEUE_DEPTH];
  logic              write_pointer;
  logic              read_pointer;
  logic [1:0]        queue_count;
  logic [1:0]        credits;
  logic              send;

  assign miss_queue_full = queue_count == 2'(QUEUE_DEPTH);
  assign send = queue_count != '0 && credits != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      queue_count <= '0;
    end else begin
      if (allocate) begin
        write_pointer <= !write_pointer;
      end
      if (send) begin
        read_pointer <= !read_pointer;
      end
      queue_count <= queue_count + 2'(allocate) - 2'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      queue_entry[write_pointer] <= {allocate_attr, free_slot, allocate_line};
    end
  end

  // MISS CREDITS AND OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 2'(MISSQ_DEPTH);
      miss_valid <= 1'b0;
    end else begin
      credits <= credits - 2'(send) + 2'(miss_credit);
      miss_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      miss_data <= queue_entry[read_pointer];
    end
  end

  // ASSERTIONS
  always @(posedge clk) begin
    if (!reset) begin
      if (allocate) begin
        assert (!miss_queue_full);
        assert (slot_available);
      end
      if (miss_credit) begin
        assert (credits != 2'(MISSQ_DEPTH) || send);
      end
      if (fill_valid) begin
        assert (slot_busy[fill_slot]);
      end
    end
  end

endmodule
