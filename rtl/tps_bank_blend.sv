// Bilinear weights, texel select and lane sums of one bank request.
module tps_bank_blend
  import tps_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  // HEAD OF THE TAG-AHEAD FIFO
  input  logic                     issue,
  input  logic [ROWPAIR_W-1:0]     head_rowpair,
  input  logic [PROBES*LANE_W-1:0] head_lanes,

  // ROW PAIR FROM THE DATA MACROS
  input  logic [127:0]             even_row,
  input  logic [127:0]             odd_row,

  // SUMS
  output logic                     result_valid,
  output logic [BRET_W-1:0]        result
);

  localparam int TEXELS = 4;               // texel k of a lane is dx = k[0], dy = k[1]
  localparam int CHANNELS = 4;

  // LANE FIELDS
  logic [PROBES-1:0] lane_valid;
  logic [1:0]        lane_pixel [PROBES];
  logic [7:0]        lane_fx [PROBES];
  logic [7:0]        lane_fy [PROBES];
  logic [2:0]        lane_col [PROBES];
  logic [1:0]        lane_row [PROBES];

  always_comb begin
    for (int lane = 0; lane < PROBES; lane++) begin
      lane_valid[lane] = head_lanes[LANE_W*lane];
      lane_pixel[lane] = head_lanes[LANE_W*lane+1 +: 2];
      lane_fx[lane] = head_lanes[LANE_W*lane+3 +: 8];
      lane_fy[lane] = head_lanes[LANE_W*lane+11 +: 8];
      lane_col[lane] = head_lanes[LANE_W*lane+19 +: 3];
      lane_row[lane] = head_lanes[LANE_W*lane+22 +: 2];
    end
  end

  // CORNER WEIGHT
  logic [15:0] corner_product [PROBES];

  always_comb begin
    for (int lane = 0; lane < PROBES; lane++) begin
      corner_product[lane] = 16'(lane_fx[lane]) * 16'(lane_fy[lane]);
    end
  end

  // D1 REGISTERS
  logic              d1_valid;
  logic              d1_swap;              // row pair 1 has its upper row in the odd macro
  logic [PROBES-1:0] d1_lane_valid;
  logic [1:0]        d1_pixel [PROBES];
  logic [7:0]        d1_fx [PROBES];
  logic [7:0]        d1_fy [PROBES];
  logic [7:0]        d1_corner [PROBES];
  logic [2:0]        d1_col [PROBES];
  logic [1:0]        d1_row [PROBES];

  always_ff @(posedge clk) begin
    if (reset) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      d1_swap <= head_rowpair == 2'd1;
      d1_lane_valid <= lane_valid;
      for (int lane = 0; lane < PROBES; lane++) begin
        d1_pixel[lane] <= lane_valid[lane] ? lane_pixel[lane] : '0;
        d1_fx[lane] <= lane_fx[lane];
        d1_fy[lane] <= lane_fy[lane];
        d1_corner[lane] <= corner_product[lane][15:8];
        d1_col[lane] <= lane_col[lane];
        d1_row[lane] <= lane_row[lane];
      end
    end
  end

  // TEXEL WEIGHTS
  // A texel outside the piece, or in an invalid lane, gets weight 0.
  logic [8:0] texel_weight [PROBES][TEXELS];
  logic       in_piece [PROBES][TEXELS];

  always_comb begin
    for (int lane = 0; lane < PROBES; lane++) begin
      texel_weight[lane][3] = 9'(d1_corner[lane]);
      texel_weight[lane][2] = 9'(d1_fy[lane]) - 9'(d1_corner[lane]);
      texel_weight[lane][1] = 9'(d1_fx[lane]) - 9'(d1_corner[lane]);
      texel_weight[lane][0] = 9'd256 - 9'(d1_fx[lane]) - 9'(d1_fy[lane]) + 9'(d1_corner[lane]);
      in_piece[lane][0] = d1_lane_valid[lane] && d1_col[lane] != 3'b111 && !d1_row[lane][1];
      in_piece[lane][1] = d1_lane_valid[lane] && d1_col[lane] != 3'b011 && !d1_row[lane][1];
      in_piece[lane][2] = d1_lane_valid[lane] && d1_col[lane] != 3'b111 && d1_row[lane] != 2'b01;
      in_piece[lane][3] = d1_lane_valid[lane] && d1_col[lane] != 3'b011 && d1_row[lane] != 2'b01;
    end
  end

  // TEXEL SELECT
  // Inside a piece, column col + dx is taken mod 4 and row row + dy mod 2, which maps col -1 and row -1 to 0.
  // The select runs straight off the macro outputs, because its controls are all flops of this stage.
  logic [127:0] upper_row;
  logic [127:0] lower_row;
  logic [1:0]   texel_column [PROBES][TEXELS];
  logic [31:0]  texel_value [PROBES][TEXELS];

  assign upper_row = d1_swap ? odd_row : even_row;
  assign lower_row = d1_swap ? even_row : odd_row;

  always_comb begin
    for (int lane = 0; lane < PROBES; lane++) begin
      for (int texel = 0; texel < TEXELS; texel++) begin
        texel_column[lane][texel] = d1_col[lane][1:0] + 2'(texel & 1);
        if (d1_row[lane][0] ^ texel[1]) begin
          texel_value[lane][texel] = lower_row[32*texel_column[lane][texel] +: 32];
        end else begin
          texel_value[lane][texel] = upper_row[32*texel_column[lane][texel] +: 32];
        end
      end
    end
  end

  // D2 REGISTERS
  logic        d2_valid;
  logic [8:0]  d2_weight [PROBES][TEXELS];
  logic [31:0] d2_texel [PROBES][TEXELS];
  logic [2:0]  d2_tag [PROBES];            // pixel and valid bit of the return lane

  always_ff @(posedge clk) begin
    if (reset) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (d1_valid) begin
      for (int lane = 0; lane < PROBES; lane++) begin
        for (int texel = 0; texel < TEXELS; texel++) begin
          d2_weight[lane][texel] <= in_piece[lane][texel] ? texel_weight[lane][texel] : '0;
          d2_texel[lane][texel] <= texel_value[lane][texel];
        end
        d2_tag[lane] <= {d1_pixel[lane], d1_lane_valid[lane]};
      end
    end
  end

  // ROW SUMS
  // The weights of a texel row add up to 256 - fy or to fy, so each row sum fits in 16 bits.
  logic [15:0] row_sum [PROBES][2][CHANNELS];

  always_comb begin
    for (int lane = 0; lane < PROBES; lane++) begin
      for (int dy = 0; dy < 2; dy++) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          row_sum[lane][dy][channel] = 16'(d2_weight[lane][2*dy]) * 16'(d2_texel[lane][2*dy][8*channel +: 8])
                                     + 16'(d2_weight[lane][2*dy+1]) * 16'(d2_texel[lane][2*dy+1][8*channel +: 8]);
        end
      end
    end
  end

  // D3 REGISTERS
  logic        d3_valid;
  logic [15:0] d3_row_sum [PROBES][2][CHANNELS];
  logic [2:0]  d3_tag [PROBES];

  always_ff @(posedge clk) begin
    if (reset) begin
      d3_valid <= 1'b0;
    end else begin
      d3_valid <= d2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (d2_valid) begin
      for (int lane = 0; lane < PROBES; lane++) begin
        for (int dy = 0; dy < 2; dy++) begin
          for (int channel = 0; channel < CHANNELS; channel++) begin
            d3_row_sum[lane][dy][channel] <= row_sum[lane][dy][channel];
          end
        end
        d3_tag[lane] <= d2_tag[lane];
      end
    end
  end

  // LANE SUMS
  // The four weights add up to 256, so a lane sum is at most 65280.
  logic [15:0] lane_sum [PROBES][CHANNELS];

  always_comb begin
    for (int lane = 0; lane < PROBES; lane++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        lane_sum[lane][channel] = d3_row_sum[lane][0][channel] + d3_row_sum[lane][1][channel];
      end
    end
  end

  // D4 REGISTERS
  logic d4_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      d4_valid <= 1'b0;
    end else begin
      d4_valid <= d3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (d3_valid) begin
      for (int lane = 0; lane < PROBES; lane++) begin
        result[RET_LANE_W*lane +: RET_LANE_W] <= {lane_sum[lane][3], lane_sum[lane][2], lane_sum[lane][1], lane_sum[lane][0], d3_tag[lane]};
      end
    end
  end

  assign result_valid = d4_valid;

endmodule
