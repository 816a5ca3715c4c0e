// Pixel, probe index and half step offset of every lane in the next batch of probes.
module tps_seq_lanes
  import tps_pkg::*;
#(
  parameter int IDX_W = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // quad queue entry of the quad to load next
  output logic [IDX_W-1:0]        next_idx,
  output logic                    next_take,
  input  logic                    next_ready,
  input  logic [NLOG_W-1:0]       next_nlog,
  input  logic [23:0]             next_su,
  input  logic [23:0]             next_sv,
  input  logic [23:0]             next_start_u,
  input  logic [23:0]             next_start_v,
  input  logic [23:0]             next_wrap_u,
  input  logic [23:0]             next_wrap_v,
  input  logic [2:0]              next_count,
  input  logic [7:0]              next_active,
  input  logic                    next_empty,

  input  logic                    room,
  output logic                    issue,
  output logic [IDX_W-1:0]        batch_idx,
  output logic                    batch_empty,
  output logic [PROBES-1:0]       batch_valid,
  output logic [PROBES-1:0]       batch_last,
  output logic [2*PROBES-1:0]     batch_pixel,
  output logic [24*PROBES-1:0]    batch_offset_u,
  output logic [24*PROBES-1:0]    batch_offset_v
);

  localparam int DEPTH = SEQ_QUAD_CREDITS;

  // QUAD STATE
  logic                   busy;
  logic [IDX_W-1:0]       quad;
  logic [NLOG_W-1:0]      nlog;
  logic [2:0]             count;
  logic [7:0]             active;
  logic                   empty;
  logic [23:0]            su;
  logic [23:0]            sv;
  logic [23:0]            wrap_u;
  logic [23:0]            wrap_v;

  // LANE STATE
  // offset holds asr(k * su, 1) of the lane's probe. Every step between two
  // probes of a pixel changes k * su by an even amount, so the halved offset
  // is stepped exactly with whole multiples of su.
  logic [2:0]             slot     [PROBES];
  logic [3:0]             index    [PROBES];
  logic [PROBES-1:0]      valid;
  logic [PROBES-1:0]      last;
  logic [1:0]             pixel    [PROBES];
  logic [23:0]            offset_u [PROBES];
  logic [23:0]            offset_v [PROBES];

  logic                   final_batch;
  logic                   load;

  assign issue = busy && room;
  assign final_batch = empty || !valid[PROBES-1] || last[PROBES-1];
  assign load = !busy || (issue && final_batch);

  assign next_idx = !busy ? quad : ((quad == IDX_W'(DEPTH - 1)) ? '0 : quad + 1'b1);
  assign next_take = load && next_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      quad <= '0;
    end else if (load) begin
      busy <= next_ready;
      quad <= next_idx;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      nlog <= next_nlog;
      count <= next_count;
      active <= next_active;
      empty <= next_empty;
      su <= next_su;
      sv <= next_sv;
      wrap_u <= next_wrap_u;
      wrap_v <= next_wrap_v;
    end
  end

  // NEXT LANES
  logic [NLOG_W-1:0] use_nlog;
  logic [2:0]        use_count;
  logic [7:0]        use_active;
  logic [3:0]        index_mask;
  logic              few;

  assign use_nlog = load ? next_nlog : nlog;
  assign use_count = load ? next_count : count;
  assign use_active = load ? next_active : active;
  assign index_mask = 4'((5'd1 << use_nlog) - 5'd1);

  // With fewer probes per pixel than lanes, N is 1 or 2 and a lane steps by
  // at most one probe within its pixel.
  assign few = (5'd1 << nlog) < 5'(PROBES);

  for (genvar j = 0; j < PROBES; j++) begin : g_lane
    logic [4:0]  total;
    logic [4:0]  carry;
    logic [2:0]  slot_next;
    logic [3:0]  index_next;
    logic [23:0] base_u;
    logic [23:0] base_v;
    logic [23:0] step_u;
    logic [23:0] step_v;

    assign total = load ? 5'(j) : {1'b0, index[j]} + 5'(PROBES);
    assign carry = total >> use_nlog;
    assign slot_next = load ? 3'(carry) : slot[j] + 3'(carry);
    assign index_next = 4'(total) & index_mask;

    always_comb begin
      if (load) begin
        base_u = next_start_u;
        base_v = next_start_v;
        step_u = 24'(next_su * 24'(4'(j) & index_mask));
        step_v = 24'(next_sv * 24'(4'(j) & index_mask));
      end else if (few) begin
        base_u = offset_u[j];
        base_v = offset_v[j];
        if (PROBES == 2 || index_next == index[j]) begin
          step_u = 24'd0;
          step_v = 24'd0;
        end else if (index_next[0]) begin
          step_u = su;
          step_v = sv;
        end else begin
          step_u = 24'd0 - su;
          step_v = 24'd0 - sv;
        end
      end else if (carry != 5'd0) begin
        base_u = offset_u[j];
        base_v = offset_v[j];
        step_u = wrap_u;
        step_v = wrap_v;
      end else begin
        base_u = offset_u[j];
        base_v = offset_v[j];
        step_u = 24'(su * PROBES);
        step_v = 24'(sv * PROBES);
      end
    end

    always_ff @(posedge clk) begin
      if (load || issue) begin
        slot[j] <= slot_next;
        index[j] <= index_next;
        valid[j] <= slot_next < use_count || (load && next_empty && j == 0);
        last[j] <= (slot_next == use_count - 3'd1 && index_next == index_mask) || (load && next_empty && j == 0);
        pixel[j] <= use_active[2*slot_next[1:0] +: 2];
        offset_u[j] <= base_u + step_u;
        offset_v[j] <= base_v + step_v;
      end
    end

    assign batch_pixel[2*j +: 2] = pixel[j];
    assign batch_offset_u[24*j +: 24] = offset_u[j];
    assign batch_offset_v[24*j +: 24] = offset_v[j];
  end

  // BATCH OUT
  assign batch_idx = quad;
  assign batch_empty = empty;
  assign batch_valid = valid;
  assign batch_last = last;

endmodule
