// Pixel and probe index of every lane in the next batch of probes.
module tps_seq_lanes
  import tps_pkg::*;
#(
  parameter int IDX_W = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // quad queue entry of the quad to load next
  output logic [IDX_W-1:0]        next_idx,
  output logic                    next_take,
  input  logic                    next_ready,
  input  logic [4:0]              next_ratio,
  input  logic [2:0]              next_count,
  input  logic [7:0]              next_active,
  input  logic                    next_empty,

  // front end result, taken directly when it is the quad to load
  input  logic                    front_valid,
  input  logic [IDX_W-1:0]        front_idx,
  input  logic [4:0]              front_ratio,
  input  logic [2:0]              front_count,
  input  logic [7:0]              front_active,
  input  logic                    front_empty,

  input  logic                    room,
  output logic                    issue,
  output logic [IDX_W-1:0]        batch_idx,
  output logic                    batch_empty,
  output logic [PROBES-1:0]       batch_valid,
  output logic [PROBES-1:0]       batch_last,
  output logic [2*PROBES-1:0]     batch_pixel,
  output logic [5*PROBES-1:0]     batch_k
);

  localparam int DEPTH = SEQ_QUAD_CREDITS;

  // {slot, index} after moving a lane on by step probes
  function automatic logic [6:0] advance(input logic [2:0] slot, input logic [3:0] index,
                                         input logic [2:0] step, input logic [4:0] ratio);
    logic [4:0] total;
    logic [2:0] slot_out;
    logic [3:0] index_out;
    total = {1'b0, index} + {2'b0, step};
    slot_out = slot;
    index_out = 4'(total);
    for (int m = 1; m <= PROBES; m++) begin
      if (7'(m) * {2'b0, ratio} <= {2'b0, total}) begin
        slot_out = slot + 3'(m);
        index_out = 4'(total - 5'(m * ratio));
      end
    end
    return {slot_out, index_out};
  endfunction

  // LANE STATE
  logic                   busy;
  logic [IDX_W-1:0]       quad;
  logic [4:0]             ratio;
  logic [2:0]             count;
  logic [7:0]             active;
  logic                   empty;
  logic [2:0]             slot   [PROBES];
  logic [3:0]             index  [PROBES];
  logic [PROBES-1:0]      valid;
  logic [PROBES-1:0]      last;
  logic [1:0]             pixel  [PROBES];
  logic [4:0]             k      [PROBES];

  logic                   final_batch;
  logic                   load;
  logic                   source_ready;
  logic [4:0]             load_ratio;
  logic [2:0]             load_count;
  logic [7:0]             load_active;
  logic                   load_empty;

  assign issue = busy && room;
  assign final_batch = empty || !valid[PROBES-1] || last[PROBES-1];
  assign load = !busy || (issue && final_batch);

  assign next_idx = !busy ? quad : ((quad == IDX_W'(DEPTH - 1)) ? '0 : quad + 1'b1);
  assign source_ready = next_ready || (front_valid && front_idx == next_idx);
  assign next_take = load && source_ready;
  assign load_ratio = next_ready ? next_ratio : front_ratio;
  assign load_count = next_ready ? next_count : front_count;
  assign load_active = next_ready ? next_active : front_active;
  assign load_empty = next_ready ? next_empty : front_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      quad <= '0;
    end else if (load) begin
      busy <= source_ready;
      quad <= next_idx;
    end
  end

  // NEXT LANES
  logic [2:0]             slot_next   [PROBES];
  logic [3:0]             index_next  [PROBES];
  logic [4:0]             use_ratio;
  logic [2:0]             use_count;
  logic [7:0]             use_active;

  assign use_ratio = load ? load_ratio : ratio;
  assign use_count = load ? load_count : count;
  assign use_active = load ? load_active : active;

  always_comb begin
    for (int j = 0; j < PROBES; j++) begin
      if (load) begin
        {slot_next[j], index_next[j]} = advance(3'd0, 4'd0, 3'(j), load_ratio);
      end else begin
        {slot_next[j], index_next[j]} = advance(slot[j], index[j], 3'(PROBES), ratio);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load || issue) begin
      for (int j = 0; j < PROBES; j++) begin
        slot[j] <= slot_next[j];
        index[j] <= index_next[j];
        valid[j] <= slot_next[j] < use_count;
        last[j] <= slot_next[j] == use_count - 3'd1 && index_next[j] == 4'(use_ratio - 5'd1);
        pixel[j] <= use_active[2*slot_next[j][1:0] +: 2];
        k[j] <= 5'({index_next[j], 1'b1} - use_ratio);
      end
      if (load && load_empty) begin
        valid[0] <= 1'b1;
        last[0] <= 1'b1;
      end
    end
    if (load) begin
      ratio <= load_ratio;
      count <= load_count;
      active <= load_active;
      empty <= load_empty;
    end
  end

  // BATCH OUT
  assign batch_idx = quad;
  assign batch_empty = empty;
  assign batch_valid = valid;
  assign batch_last = last;

  always_comb begin
    for (int j = 0; j < PROBES; j++) begin
      batch_pixel[2*j +: 2] = pixel[j];
      batch_k[5*j +: 5] = k[j];
    end
  end

endmodule
