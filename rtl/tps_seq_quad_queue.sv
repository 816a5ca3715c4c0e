// Quad queue between the front end and the probe stepper.
module tps_seq_quad_queue
  import tps_pkg::*;
#(
  parameter int IDX_W = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // coordinates and descriptor, written straight from the input port
  input  logic                    alloc_valid,
  input  logic [8*COORD_W-1:0]    alloc_coords,
  input  logic [LINE_HI_W-1:0]    alloc_base,
  input  logic [ATTR_W-1:0]       alloc_attr,
  output logic [IDX_W-1:0]        alloc_idx,

  // front end results
  input  logic                    param_valid,
  input  logic [IDX_W-1:0]        param_idx,
  input  logic [NLOG_W-1:0]       param_nlog,
  input  logic [23:0]             param_su,
  input  logic [23:0]             param_sv,
  input  logic [23:0]             param_start_u,
  input  logic [23:0]             param_start_v,
  input  logic [23:0]             param_wrap_u,
  input  logic [23:0]             param_wrap_v,
  input  logic [3:0]              param_level,
  input  logic [24:0]             param_level_offset,
  input  logic [3:0]              param_width_log,
  input  logic [3:0]              param_height_log,
  input  logic [3:0]              param_block_shift,
  input  logic [2:0]              param_count,
  input  logic [7:0]              param_active,
  input  logic                    param_empty,

  // lane sequencer
  input  logic [IDX_W-1:0]        lane_idx,
  output logic                    lane_ready,
  output logic [NLOG_W-1:0]       lane_nlog,
  output logic [23:0]             lane_su,
  output logic [23:0]             lane_sv,
  output logic [23:0]             lane_start_u,
  output logic [23:0]             lane_start_v,
  output logic [23:0]             lane_wrap_u,
  output logic [23:0]             lane_wrap_v,
  output logic [2:0]              lane_count,
  output logic [7:0]              lane_active,
  output logic                    lane_empty,

  // stepper datapath
  input  logic [IDX_W-1:0]        step_idx,
  output logic [8*COORD_W-1:0]    step_coords,
  output logic [3:0]              step_level,
  output logic [3:0]              step_width_log,
  output logic [3:0]              step_height_log,
  output logic [3:0]              step_block_shift,

  // group former
  input  logic [IDX_W-1:0]        group_idx,
  output logic [LINE_HI_W-1:0]    group_base,
  output logic [24:0]             group_level_offset,
  output logic [NLOG_W-1:0]       group_nlog,
  output logic [ATTR_W-1:0]       group_attr,

  // the lane sequencer has taken the entry
  input  logic                    take_valid,
  input  logic [IDX_W-1:0]        take_idx
);

  localparam int DEPTH = SEQ_QUAD_CREDITS;

  logic [DEPTH-1:0]       ready;
  logic [IDX_W-1:0]       write_ptr;

  logic [8*COORD_W-1:0]   coords       [DEPTH];
  logic [LINE_HI_W-1:0]   base         [DEPTH];
  logic [ATTR_W-1:0]      attr         [DEPTH];
  logic [NLOG_W-1:0]      nlog         [DEPTH];
  logic [23:0]            su           [DEPTH];
  logic [23:0]            sv           [DEPTH];
  logic [23:0]            start_u      [DEPTH];
  logic [23:0]            start_v      [DEPTH];
  logic [23:0]            wrap_u       [DEPTH];
  logic [23:0]            wrap_v       [DEPTH];
  logic [24:0]            level_offset [DEPTH];
  logic [3:0]             level        [DEPTH];
  logic [3:0]             width_log    [DEPTH];
  logic [3:0]             height_log   [DEPTH];
  logic [3:0]             block_shift  [DEPTH];
  logic [2:0]             count        [DEPTH];
  logic [7:0]             active       [DEPTH];
  logic                   empty        [DEPTH];

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
      write_ptr <= '0;
    end else begin
      if (alloc_valid) begin
        write_ptr <= (write_ptr == IDX_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      for (int e = 0; e < DEPTH; e++) begin
        if (take_valid && take_idx == IDX_W'(e)) begin
          ready[e] <= 1'b0;
        end else if (param_valid && param_idx == IDX_W'(e)) begin
          ready[e] <= 1'b1;
        end
      end
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (alloc_valid && write_ptr == IDX_W'(e)) begin
        coords[e] <= alloc_coords;
        base[e] <= alloc_base;
        attr[e] <= alloc_attr;
      end
      if (param_valid && param_idx == IDX_W'(e)) begin
        nlog[e] <= param_nlog;
        su[e] <= param_su;
        sv[e] <= param_sv;
        start_u[e] <= param_start_u;
        start_v[e] <= param_start_v;
        wrap_u[e] <= param_wrap_u;
        wrap_v[e] <= param_wrap_v;
        level_offset[e] <= param_level_offset;
        level[e] <= param_level;
        width_log[e] <= param_width_log;
        height_log[e] <= param_height_log;
        block_shift[e] <= param_block_shift;
        count[e] <= param_count;
        active[e] <= param_active;
        empty[e] <= param_empty;
      end
    end
  end

  // READ PORTS
  assign alloc_idx = write_ptr;

  assign lane_ready = ready[lane_idx];
  assign lane_nlog = nlog[lane_idx];
  assign lane_su = su[lane_idx];
  assign lane_sv = sv[lane_idx];
  assign lane_start_u = start_u[lane_idx];
  assign lane_start_v = start_v[lane_idx];
  assign lane_wrap_u = wrap_u[lane_idx];
  assign lane_wrap_v = wrap_v[lane_idx];
  assign lane_count = count[lane_idx];
  assign lane_active = active[lane_idx];
  assign lane_empty = empty[lane_idx];

  assign step_coords = coords[step_idx];
  assign step_level = level[step_idx];
  assign step_width_log = width_log[step_idx];
  assign step_height_log = height_log[step_idx];
  assign step_block_shift = block_shift[step_idx];

  assign group_base = base[group_idx];
  assign group_level_offset = level_offset[group_idx];
  assign group_nlog = nlog[group_idx];
  assign group_attr = attr[group_idx];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && param_valid) begin
      assert (!ready[param_idx]);
    end
  end

endmodule
