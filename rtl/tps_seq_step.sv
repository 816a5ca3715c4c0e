// Probe positions of one batch along the major axis.
module tps_seq_step
  import tps_pkg::*;
#(
  parameter int IDX_W = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    issue,
  input  logic [IDX_W-1:0]        batch_idx,
  input  logic                    batch_empty,
  input  logic [PROBES-1:0]       batch_valid,
  input  logic [PROBES-1:0]       batch_last,
  input  logic [2*PROBES-1:0]     batch_pixel,
  input  logic [24*PROBES-1:0]    batch_offset_u,
  input  logic [24*PROBES-1:0]    batch_offset_v,

  // quad queue entry of the batch
  input  logic [8*COORD_W-1:0]    quad_coords,
  input  logic [3:0]              quad_level,
  input  logic [3:0]              quad_width_log,
  input  logic [3:0]              quad_height_log,
  input  logic [3:0]              quad_block_shift,

  output logic                    out_valid,
  output logic [IDX_W-1:0]        out_idx,
  output logic                    out_empty,
  output logic [3:0]              out_level,
  output logic [3:0]              out_width_log,
  output logic [3:0]              out_height_log,
  output logic [3:0]              out_block_shift,
  output logic [PROBES-1:0]       out_lane_valid,
  output logic [PROBES-1:0]       out_lane_last,
  output logic [2*PROBES-1:0]     out_pixel,
  output logic [24*PROBES-1:0]    out_pu,
  output logic [24*PROBES-1:0]    out_pv
);

  // pu and pv are taken 128 texels of the level early, so that the texel
  // stage only shifts: ((pu >> L) - 128) equals (pu - (128 << L)) >> L in
  // every bit that addressing uses.
  logic [23:0] level_bias;

  assign level_bias = ~((24'd1 << (5'd7 + {1'b0, quad_level})) - 24'd1);

  logic [23:0] pu [PROBES];
  logic [23:0] pv [PROBES];

  for (genvar j = 0; j < PROBES; j++) begin : g_lane
    logic [1:0] pixel;

    assign pixel = batch_pixel[2*j +: 2];
    assign pu[j] = quad_coords[48*pixel +: 24] + batch_offset_u[24*j +: 24] + level_bias;
    assign pv[j] = quad_coords[48*pixel + 24 +: 24] + batch_offset_v[24*j +: 24] + level_bias;
  end

  // BATCH REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      out_idx <= batch_idx;
      out_empty <= batch_empty;
      out_level <= quad_level;
      out_width_log <= quad_width_log;
      out_height_log <= quad_height_log;
      out_block_shift <= quad_block_shift;
      out_lane_valid <= batch_valid;
      out_lane_last <= batch_last;
      out_pixel <= batch_pixel;
      for (int j = 0; j < PROBES; j++) begin
        out_pu[24*j +: 24] <= pu[j];
        out_pv[24*j +: 24] <= pv[j];
      end
    end
  end

endmodule
