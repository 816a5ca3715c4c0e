// Per-quad footprint, anisotropy ratio, level and major-axis step.
module tps_seq_front
  import tps_pkg::*;
#(
  parameter int IDX_W = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic [IDX_W-1:0]        in_idx,
  input  logic [15:0]             in_dudx,
  input  logic [15:0]             in_dvdx,
  input  logic [15:0]             in_dudy,
  input  logic [15:0]             in_dvdy,
  input  logic [3:0]              in_mask,
  input  logic [3:0]              in_wlog,
  input  logic [3:0]              in_hlog,
  input  logic [3:0]              in_max_lod,
  input  logic [4:0]              in_max_aniso,

  output logic                    out_valid,
  output logic [IDX_W-1:0]        out_idx,
  output logic [24:0]             out_su,
  output logic [24:0]             out_sv,
  output logic [4:0]              out_ratio,
  output logic [3:0]              out_level,
  output logic [24:0]             out_level_offset,
  output logic [3:0]              out_width_log,     // wlog - L
  output logic [3:0]              out_height_log,    // hlog - L
  output logic [3:0]              out_block_shift,   // a - L
  output logic [2:0]              out_count,
  output logic [7:0]              out_active,
  output logic                    out_empty
);

  // FP16 MAGNITUDE IN 1/256 TEXEL
  function automatic logic [23:0] magnitude(input logic [14:0] code);
    if (code[14:10] == 5'd0) begin
      return 24'd0;
    end
    if (code[14:10] == 5'd31) begin
      return 24'hffffff;
    end
    return 24'((41'({1'b1, code[9:0]}) << code[14:10]) >> 17);
  endfunction

  function automatic logic [24:0] signed_value(input logic sign, input logic [23:0] mag);
    if (sign) begin
      return 25'd0 - {1'b0, mag};
    end
    return {1'b0, mag};
  endfunction

  // Both orders of len() share one code compare. FP16 codes of equal sign order
  // like their magnitudes, and ties give the same length either way.
  function automatic logic [24:0] length(input logic [14:0] p, input logic [14:0] q,
                                         input logic [23:0] mag_p, input logic [23:0] mag_q);
    logic [23:0] hi;
    logic [23:0] lo;
    hi = (p >= q) ? mag_p : mag_q;
    lo = (p >= q) ? mag_q : mag_p;
    return {1'b0, hi} + 25'(lo >> 2) + 25'(lo >> 3);
  endfunction

  function automatic logic [16:0] reciprocal(input logic [4:0] n);
    case (n)
      5'd1:    return 17'd65536;
      5'd2:    return 17'd32768;
      5'd3:    return 17'd21845;
      5'd4:    return 17'd16384;
      5'd5:    return 17'd13107;
      5'd6:    return 17'd10922;
      5'd7:    return 17'd9362;
      5'd8:    return 17'd8192;
      5'd9:    return 17'd7281;
      5'd10:   return 17'd6553;
      5'd11:   return 17'd5957;
      5'd12:   return 17'd5461;
      5'd13:   return 17'd5041;
      5'd14:   return 17'd4681;
      5'd15:   return 17'd4369;
      default: return 17'd4096;
    endcase
  endfunction

  // STAGE 1: MAGNITUDES, LENGTHS, DESCRIPTOR AND MASK
  logic [23:0] mag_dudx;
  logic [23:0] mag_dvdx;
  logic [23:0] mag_dudy;
  logic [23:0] mag_dvdy;
  logic [3:0]  wlog_min3;
  logic [3:0]  hlog_min3;
  logic [3:0]  a_log;
  logic [3:0]  b_log;
  logic [3:0]  ab_min;
  logic [4:0]  ratio_max;
  logic [2:0]  count1;
  logic [7:0]  active1;

  assign mag_dudx = magnitude(in_dudx[14:0]);
  assign mag_dvdx = magnitude(in_dvdx[14:0]);
  assign mag_dudy = magnitude(in_dudy[14:0]);
  assign mag_dvdy = magnitude(in_dvdy[14:0]);

  assign wlog_min3 = (in_wlog < 4'd3) ? 4'd3 : in_wlog;
  assign hlog_min3 = (in_hlog < 4'd3) ? 4'd3 : in_hlog;
  assign a_log = wlog_min3 - 4'd3;
  assign b_log = hlog_min3 - 4'd3;
  assign ab_min = (a_log < b_log) ? a_log : b_log;
  assign ratio_max = (in_max_aniso == 5'd0) ? 5'd1 : ((in_max_aniso > 5'd16) ? 5'd16 : in_max_aniso);

  // active pixels packed in probe order
  always_comb begin
    count1 = 3'd0;
    active1 = 8'd0;
    for (int q = 0; q < 4; q++) begin
      if (in_mask[q]) begin
        active1[2*count1[1:0] +: 2] = 2'(q);
        count1 = count1 + 3'd1;
      end
    end
  end

  logic              valid2;
  logic [IDX_W-1:0]  idx2;
  logic [24:0]       len_x2;
  logic [24:0]       len_y2;
  logic [24:0]       dudx2;
  logic [24:0]       dvdx2;
  logic [24:0]       dudy2;
  logic [24:0]       dvdy2;
  logic [3:0]        wlog2;
  logic [3:0]        hlog2;
  logic [3:0]        level_max2;
  logic [4:0]        ratio_max2;
  logic [4:0]        ab_sum2;
  logic [2:0]        count2;
  logic [7:0]        active2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    idx2 <= in_idx;
    len_x2 <= length(in_dudx[14:0], in_dvdx[14:0], mag_dudx, mag_dvdx);
    len_y2 <= length(in_dudy[14:0], in_dvdy[14:0], mag_dudy, mag_dvdy);
    dudx2 <= signed_value(in_dudx[15], mag_dudx);
    dvdx2 <= signed_value(in_dvdx[15], mag_dvdx);
    dudy2 <= signed_value(in_dudy[15], mag_dudy);
    dvdy2 <= signed_value(in_dvdy[15], mag_dvdy);
    wlog2 <= wlog_min3;
    hlog2 <= hlog_min3;
    level_max2 <= (in_max_lod < ab_min) ? in_max_lod : ab_min;
    ratio_max2 <= ratio_max;
    ab_sum2 <= {1'b0, a_log} + {1'b0, b_log};
    count2 <= count1;
    active2 <= active1;
  end

  // STAGE 2: RATIO AND MAJOR AXIS
  // The ratio is found for both axis orders while the axes are compared. With
  // the minor axis taken as major every k fits, so the larger result is N.
  logic [4:0]  ratio_x;
  logic [4:0]  ratio_y;
  logic [4:0]  ratio_free;
  logic        x_major;

  tps_seq_ratio u_ratio_x (
    .major(len_x2),
    .minor(len_y2),
    .ratio(ratio_x)
  );

  tps_seq_ratio u_ratio_y (
    .major(len_y2),
    .minor(len_x2),
    .ratio(ratio_y)
  );

  assign ratio_free = (ratio_x > ratio_y) ? ratio_x : ratio_y;
  assign x_major = len_x2 >= len_y2;

  logic              valid3;
  logic [IDX_W-1:0]  idx3;
  logic [4:0]        ratio3;
  logic [24:0]       major3;
  logic signed [24:0] au3;
  logic signed [24:0] av3;
  logic [3:0]        wlog3;
  logic [3:0]        hlog3;
  logic [3:0]        level_max3;
  logic [4:0]        ab_sum3;
  logic [2:0]        count3;
  logic [7:0]        active3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    idx3 <= idx2;
    ratio3 <= (ratio_free < ratio_max2) ? ratio_free : ratio_max2;
    major3 <= x_major ? len_x2 : len_y2;
    au3 <= x_major ? dudx2 : dudy2;
    av3 <= x_major ? dvdx2 : dvdy2;
    wlog3 <= wlog2;
    hlog3 <= hlog2;
    level_max3 <= level_max2;
    ab_sum3 <= ab_sum2;
    count3 <= count2;
    active3 <= active2;
  end

  // STAGE 3: LEVEL, RECIPROCAL AND SPLIT PRODUCTS
  logic [14:0] level_fits;
  logic [3:0]  level_free;
  logic [3:0]  level3;
  logic [16:0] recip3;

  for (genvar l = 0; l < 15; l++) begin : g_level
    assign level_fits[l] = (28'(ratio3) << (l + 8)) >= {3'b0, major3};
  end

  always_comb begin
    level_free = 4'd15;
    for (int l = 14; l >= 0; l--) begin
      if (level_fits[l]) begin
        level_free = 4'(l);
      end
    end
  end

  assign level3 = (level_free < level_max3) ? level_free : level_max3;
  assign recip3 = reciprocal(ratio3);

  // au * r is split into two narrower products that are summed in the next stage.
  logic signed [34:0] au_high;
  logic signed [33:0] au_low;
  logic signed [34:0] av_high;
  logic signed [33:0] av_low;

  assign au_high = au3 * signed'({1'b0, recip3[16:8]});
  assign au_low = au3 * signed'({1'b0, recip3[7:0]});
  assign av_high = av3 * signed'({1'b0, recip3[16:8]});
  assign av_low = av3 * signed'({1'b0, recip3[7:0]});

  logic                 valid4;
  logic [IDX_W-1:0]     idx4;
  logic [4:0]           ratio4;
  logic [3:0]           level4;
  logic signed [34:0]   au_high4;
  logic signed [33:0]   au_low4;
  logic signed [34:0]   av_high4;
  logic signed [33:0]   av_low4;
  logic [3:0]           wlog4;
  logic [3:0]           hlog4;
  logic [4:0]           ab_sum4;
  logic [2:0]           count4;
  logic [7:0]           active4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    idx4 <= idx3;
    ratio4 <= ratio3;
    level4 <= level3;
    au_high4 <= au_high;
    au_low4 <= au_low;
    av_high4 <= av_high;
    av_low4 <= av_low;
    wlog4 <= wlog3;
    hlog4 <= hlog3;
    ab_sum4 <= ab_sum3;
    count4 <= count3;
    active4 <= active3;
  end

  // STAGE 4: STEP AND LEVEL OFFSET
  always_comb begin
    for (int t = 0; t < 25; t++) begin
      out_level_offset[t] = (5'(t) <= ab_sum4)
                          && (ab_sum4[0] == 1'(t % 2))
                          && (((ab_sum4 - 5'(t)) >> 1) < {1'b0, level4});
    end
  end

  assign out_valid = valid4;
  assign out_idx = idx4;
  assign out_su = 25'(((41'(au_high4) <<< 8) + 41'(au_low4)) >>> 16);
  assign out_sv = 25'(((41'(av_high4) <<< 8) + 41'(av_low4)) >>> 16);
  assign out_ratio = ratio4;
  assign out_level = level4;
  assign out_width_log = wlog4 - level4;
  assign out_height_log = hlog4 - level4;
  assign out_block_shift = wlog4 - 4'd3 - level4;
  assign out_count = count4;
  assign out_active = active4;
  assign out_empty = count4 == 3'd0;

endmodule
