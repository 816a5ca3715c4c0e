// Bilinear weights, texel select and per-pixel weighted sums of one bank request.
module tps_bank_blend
  import tps_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  // HEAD OF THE TAG-AHEAD FIFO
  input  logic                     issue,
  input  logic [ROWPAIR_W-1:0]     head_rowpair,
  input  logic [PWEIGHT_W-1:0]     head_weight,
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
  localparam int PIXELS = 4;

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

  // HORIZONTAL WEIGHTS
  // Only fx * p is multiplied. The left weight is p - ceil(fx * p / 256), which equals ((256 - fx) * p) >> 8.
  logic [16:0] horizontal_product [PROBES];
  logic [8:0]  right_weight [PROBES];
  logic [8:0]  left_weight [PROBES];

  always_comb begin
    for (int lane = 0; lane < PROBES; lane++) begin
      horizontal_product[lane] = 17'(lane_fx[lane]) * 17'(head_weight);
      right_weight[lane] = horizontal_product[lane][16:8];
      left_weight[lane] = head_weight - right_weight[lane] - 9'(horizontal_product[lane][7:0] != '0);
    end
  end

  // D1 REGISTERS
  logic              d1_valid;
  logic              d1_swap;              // row pair 1 has its upper row in the odd macro
  logic [8:0]        d1_weight [PROBES][2];
  logic [PROBES-1:0] d1_lane_valid;
  logic [1:0]        d1_pixel [PROBES];
  logic [7:0]        d1_fy [PROBES];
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
        d1_weight[lane][0] <= left_weight[lane];
        d1_weight[lane][1] <= right_weight[lane];
        d1_pixel[lane] <= lane_pixel[lane];
        d1_fy[lane] <= lane_fy[lane];
        d1_col[lane] <= lane_col[lane];
        d1_row[lane] <= lane_row[lane];
      end
    end
  end

  // TEXEL WEIGHTS
  // The same split gives the upper texel's weight from the lower one's product.
  // A texel outside the piece, or in an invalid lane, gets weight 0.
  logic [16:0] vertical_product [PROBES][2];
  logic [8:0]  texel_weight [PROBES][TEXELS];
  logic        in_piece [PROBES][TEXELS];

  always_comb begin
    for (int lane = 0; lane < PROBES; lane++) begin
      for (int dx = 0; dx < 2; dx++) begin
        vertical_product[lane][dx] = 17'(d1_fy[lane]) * 17'(d1_weight[lane][dx]);
        texel_weight[lane][dx+2] = vertical_product[lane][dx][16:8];
        texel_weight[lane][dx] = d1_weight[lane][dx] - texel_weight[lane][dx+2] - 9'(vertical_product[lane][dx][7:0] != '0);
      end
      in_piece[lane][0] = d1_lane_valid[lane] && d1_col[lane] != 3'b111 && !d1_row[lane][1];
      in_piece[lane][1] = d1_lane_valid[lane] && d1_col[lane] != 3'b011 && !d1_row[lane][1];
      in_piece[lane][2] = d1_lane_valid[lane] && d1_col[lane] != 3'b111 && d1_row[lane] != 2'b01;
      in_piece[lane][3] = d1_lane_valid[lane] && d1_col[lane] != 3'b011 && d1_row[lane] != 2'b01;
    end
  end

  // D2 REGISTERS
  logic         d2_valid;
  logic         d2_swap;
  logic [127:0] d2_even_row;
  logic [127:0] d2_odd_row;
  logic [8:0]   d2_weight [PROBES][TEXELS];
  logic [1:0]   d2_pixel [PROBES];
  logic [1:0]   d2_col [PROBES];
  logic         d2_row [PROBES];

  always_ff @(posedge clk) begin
    if (reset) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (d1_valid) begin
      d2_swap <= d1_swap;
      d2_even_row <= even_row;
      d2_odd_row <= odd_row;
      for (int lane = 0; lane < PROBES; lane++) begin
        for (int texel = 0; texel < TEXELS; texel++) begin
          d2_weight[lane][texel] <= in_piece[lane][texel] ? texel_weight[lane][texel] : '0;
        end
        d2_pixel[lane] <= d1_pixel[lane];
        d2_col[lane] <= d1_col[lane][1:0];
        d2_row[lane] <= d1_row[lane][0];
      end
    end
  end

  // TEXEL SELECT AND PRODUCTS
  // Inside a piece, column col + dx is taken mod 4 and row row + dy mod 2, which maps col -1 and row -1 to 0.
  logic [127:0] upper_row;
  logic [127:0] lower_row;
  logic [1:0]   texel_column [PROBES][TEXELS];
  logic [31:0]  texel_value [PROBES][TEXELS];
  logic [15:0]  product [PROBES][TEXELS][CHANNELS];

  assign upper_row = d2_swap ? d2_odd_row : d2_even_row;
  assign lower_row = d2_swap ? d2_even_row : d2_odd_row;

  // A weight is at most 256, so a product is at most 65280 and fits in 16 bits.
  always_comb begin
    for (int lane = 0; lane < PROBES; lane++) begin
      for (int texel = 0; texel < TEXELS; texel++) begin
        texel_column[lane][texel] = d2_col[lane] + 2'(texel & 1);
        if (d2_row[lane] ^ texel[1]) begin
          texel_value[lane][texel] = lower_row[32*texel_column[lane][texel] +: 32];
        end else begin
          texel_value[lane][texel] = upper_row[32*texel_column[lane][texel] +: 32];
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
          product[lane][texel][channel] = 16'(d2_weight[lane][texel]) * 16'(texel_value[lane][texel][8*channel +: 8]);
        end
      end
    end
  end

  // D3 REGISTERS
  logic        d3_valid;
  logic [15:0] d3_product [PROBES][TEXELS][CHANNELS];
  logic [1:0]  d3_pixel [PROBES];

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
        for (int texel = 0; texel < TEXELS; texel++) begin
          for (int channel = 0; channel < CHANNELS; channel++) begin
            d3_product[lane][texel][channel] <= product[lane][texel][channel];
          end
        end
        d3_pixel[lane] <= d2_pixel[lane];
      end
    end
  end

  // LANE SUMS
  // The weights of a lane add up to at most p <= 256, so its sum also fits in 16 bits.
  logic [15:0] lane_sum [PROBES][CHANNELS];

  always_comb begin
    for (int lane = 0; lane < PROBES; lane++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        lane_sum[lane][channel] = (d3_product[lane][0][channel] + d3_product[lane][1][channel]) + (d3_product[lane][2][channel] + d3_product[lane][3][channel]);
      end
    end
  end

  // D4 REGISTERS
  logic        d4_valid;
  logic [15:0] d4_lane_sum [PROBES][CHANNELS];
  logic [1:0]  d4_pixel [PROBES];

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
        for (int channel = 0; channel < CHANNELS; channel++) begin
          d4_lane_sum[lane][channel] <= lane_sum[lane][channel];
        end
        d4_pixel[lane] <= d3_pixel[lane];
      end
    end
  end

  // PIXEL SUMS
  logic [17:0] pixel_sum [PIXELS][CHANNELS];

  always_comb begin
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        pixel_sum[pixel][channel] = '0;
        for (int lane = 0; lane < PROBES; lane++) begin
          if (d4_pixel[lane] == 2'(pixel)) begin
            pixel_sum[pixel][channel] = pixel_sum[pixel][channel] + 18'(d4_lane_sum[lane][channel]);
          end
        end
        result[64*pixel+16*channel +: 16] = pixel_sum[pixel][channel][17:16] != '0 ? 16'hffff : pixel_sum[pixel][channel][15:0];
      end
    end
  end

  assign result_valid = d4_valid;

endmodule
