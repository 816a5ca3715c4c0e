// Per-quad footprint, probe count, level and major-axis step.
module tps_seq_front
  import tps_pkg::*;
#(
  parameter int IDX_W = 3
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
  output logic [NLOG_W-1:0]       out_nlog,
  output logic [23:0]             out_su,
  output logic [23:0]             out_sv,
  output logic [23:0]             out_start_u,       // asr((1 - N) * su, 1)
  output logic [23:0]             out_start_v,
  output logic [23:0]             out_wrap_u,        // (PROBES - N) * su
  output logic [23:0]             out_wrap_v,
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

  // smallest m with x at most 1 << m
  function automatic logic [4:0] ceil_log2(input logic [24:0] x);
    logic [4:0] result;
    result = 5'd25;
    for (int m = 24; m >= 0; m--) begin
      if (!((x >> (m + 1)) != 25'd0 || (x[m] && (x & ((25'd1 << m) - 25'd1)) != 25'd0))) begin
        result = 5'(m);
      end
    end
    return result;
  endfunction

  function automatic logic [24:0] signed_value(input logic sign, input logic [23:0] mag);
    if (sign) begin
      return 25'd0 - {1'b0, mag};
    end
    return {1'b0, mag};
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
  logic [2:0]  nlog_max;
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

  always_comb begin
    if (in_max_aniso >= 5'd16) begin
      nlog_max = 3'd4;
    end else if (in_max_aniso >= 5'd8) begin
      nlog_max = 3'd3;
    end else if (in_max_aniso >= 5'd4) begin
      nlog_max = 3'd2;
    end else if (in_max_aniso >= 5'd2) begin
      nlog_max = 3'd1;
    end else begin
      nlog_max = 3'd0;
    end
  end

  // active pixels packed in probe order
  // Slots are picked by compare: Yosys writes a variable-offset part-select out
  // as a select at a negative offset, which Verilator reads as zero.
  always_comb begin
    count1 = 3'd0;
    active1 = 8'd0;
    for (int q = 0; q < 4; q++) begin
      if (in_mask[q]) begin
        for (int s = 0; s < 4; s++) begin
          if (count1[1:0] == 2'(s)) begin
            active1[2*s +: 2] = 2'(q);
          end
        end
        count1 = count1 + 3'd1;
      end
    end
  end

  logic              valid2;
  logic [IDX_W-1:0]  idx2;
  logic [24:0]       len_x2;
  logic [24:0]       len_y2;
  logic [3:0]        sign2;
  logic [23:0]       mag2 [4];
  logic [3:0]        wlog2;
  logic [3:0]        hlog2;
  logic [3:0]        level_max2;
  logic [2:0]        nlog_max2;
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
    sign2 <= {in_dvdy[15], in_dudy[15], in_dvdx[15], in_dudx[15]};
    mag2[0] <= mag_dudx;
    mag2[1] <= mag_dvdx;
    mag2[2] <= mag_dudy;
    mag2[3] <= mag_dvdy;
    wlog2 <= wlog_min3;
    hlog2 <= hlog_min3;
    level_max2 <= (in_max_lod < ab_min) ? in_max_lod : ab_min;
    nlog_max2 <= nlog_max;
    ab_sum2 <= {1'b0, a_log} + {1'b0, b_log};
    count2 <= count1;
    active2 <= active1;
  end

  // STAGE 2: PROBE COUNT AND MAJOR AXIS
  // The shift is found for both axis orders while the axes are compared. With
  // the minor axis taken as major the shift is 0, so the two results are ORed.
  logic [2:0]  shift_x;
  logic [2:0]  shift_y;
  logic [2:0]  shift_free;
  logic        x_major;
  logic [24:0] signed2 [4];

  tps_seq_ratio u_ratio_x (
    .major(len_x2),
    .minor(len_y2),
    .shift(shift_x)
  );

  tps_seq_ratio u_ratio_y (
    .major(len_y2),
    .minor(len_x2),
    .shift(shift_y)
  );

  assign shift_free = shift_x | shift_y;
  assign x_major = len_x2 >= len_y2;

  for (genvar d = 0; d < 4; d++) begin : g_signed
    assign signed2[d] = signed_value(sign2[d], mag2[d]);
  end

  logic               valid3;
  logic [IDX_W-1:0]   idx3;
  logic [2:0]         nlog3;
  logic [4:0]         major_log3;
  logic signed [24:0] au3;
  logic signed [24:0] av3;
  logic [3:0]         wlog3;
  logic [3:0]         hlog3;
  logic [3:0]         level_max3;
  logic [4:0]         ab_sum3;
  logic [2:0]         count3;
  logic [7:0]         active3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    idx3 <= idx2;
    nlog3 <= (shift_free < nlog_max2) ? shift_free : nlog_max2;
    major_log3 <= x_major ? ceil_log2(len_x2) : ceil_log2(len_y2);
    au3 <= x_major ? signed2[0] : signed2[2];
    av3 <= x_major ? signed2[1] : signed2[3];
    wlog3 <= wlog2;
    hlog3 <= hlog2;
    level_max3 <= level_max2;
    ab_sum3 <= ab_sum2;
    count3 <= count2;
    active3 <= active2;
  end

  // STAGE 3: LEVEL, STEP AND LEVEL OFFSET
  logic signed [6:0]  level_room;
  logic [3:0]         level_free;
  logic [3:0]         level3;
  logic signed [24:0] su3;
  logic signed [24:0] sv3;
  logic [24:0]        start_u3;
  logic [24:0]        start_v3;

  assign level_room = signed'({2'b0, major_log3}) - 7'sd8 - signed'({4'b0, nlog3});
  assign level_free = (level_room < 7'sd0) ? 4'd0 : ((level_room > 7'sd15) ? 4'd15 : 4'(level_room));
  assign level3 = (level_free < level_max3) ? level_free : level_max3;

  assign su3 = au3 >>> nlog3;
  assign sv3 = av3 >>> nlog3;

  // The start is halved after the subtraction to keep asr exact for odd products.
  assign start_u3 = su3 - (su3 <<< nlog3);
  assign start_v3 = sv3 - (sv3 <<< nlog3);

  always_comb begin
    for (int t = 0; t < 25; t++) begin
      out_level_offset[t] = (5'(t) <= ab_sum3)
                          && (ab_sum3[0] == 1'(t % 2))
                          && (((ab_sum3 - 5'(t)) >> 1) < {1'b0, level3});
    end
  end

  assign out_valid = valid3;
  assign out_idx = idx3;
  assign out_nlog = nlog3;
  assign out_su = 24'(su3);
  assign out_sv = 24'(sv3);
  assign out_start_u = 24'(start_u3 >> 1);
  assign out_start_v = 24'(start_v3 >> 1);
  assign out_wrap_u = 24'(su3 * PROBES) - 24'(su3 <<< nlog3);
  assign out_wrap_v = 24'(sv3 * PROBES) - 24'(sv3 <<< nlog3);
  assign out_level = level3;
  assign out_width_log = wlog3 - level3;
  assign out_height_log = hlog3 - level3;
  assign out_block_shift = wlog3 - 4'd3 - level3;
  assign out_count = count3;
  assign out_active = active3;
  assign out_empty = count3 == 3'd0;

endmodule
