// Anisotropic probe sequencer partition.
module tps_seq
  import tps_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out,

  input  logic                      in_valid,
  input  logic [SEQ_IN_W-1:0]       in_data,
  output logic                      in_credit,

  output logic                      grp_valid,
  output logic                      grp_last,
  output logic [NLOG_W-1:0]         grp_nlog,
  output logic [BANKS-1:0]          grp_req_valid,
  output logic [BANKS*BREQ_W-1:0]   grp_req,
  input  logic [BANKS-1:0]          bank_credit,
  input  logic                      order_credit
);

  function automatic int index_width(input int values);
    int width;
    width = 1;
    while ((1 << width) < values) begin
      width++;
    end
    return width;
  endfunction

  localparam int IDX_W = index_width(SEQ_QUAD_CREDITS);
  localparam int BANK_CNT_W = index_width(BANK_IN_DEPTH + 1);
  localparam int ORDER_CNT_W = index_width(ORDER_DEPTH + 1);

  // in_data fields
  localparam int DERIV_LSB = 8 * COORD_W;
  localparam int MASK_LSB = DERIV_LSB + 64;
  localparam int DESC_LSB = MASK_LSB + 4;

  // INPUT REGISTERS
  // Coordinates, base and attribute go straight into the quad queue entry,
  // which is their input register. The rest is registered here for the front end.
  logic                   reset_n;
  logic                   quad_valid;
  logic [IDX_W-1:0]       quad_idx;
  logic [63:0]            quad_derivs;
  logic [3:0]             quad_mask;
  logic [16:0]            quad_desc;            // max_aniso, max_lod, hlog, wlog
  logic [BANKS-1:0]       bank_credit_q;
  logic                   order_credit_q;
  logic [IDX_W-1:0]       alloc_idx;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quad_valid <= 1'b0;
      bank_credit_q <= '0;
      order_credit_q <= 1'b0;
    end else begin
      quad_valid <= in_valid;
      bank_credit_q <= bank_credit;
      order_credit_q <= order_credit;
    end
  end

  always_ff @(posedge clk) begin
    quad_idx <= alloc_idx;
    quad_derivs <= in_data[DERIV_LSB +: 64];
    quad_mask <= in_data[MASK_LSB +: 4];
    quad_desc <= in_data[DESC_LSB + 34 +: 17];
  end

  logic unused_inputs;

  assign unused_inputs = ^{scan_en, scan_in, in_data[SEQ_IN_W-1:DESC_LSB+56]};
  assign scan_out = '0;

  // QUAD QUEUE
  logic                    front_valid;
  logic [IDX_W-1:0]        front_idx;
  logic [NLOG_W-1:0]       front_nlog;
  logic [23:0]             front_su;
  logic [23:0]             front_sv;
  logic [23:0]             front_start_u;
  logic [23:0]             front_start_v;
  logic [23:0]             front_wrap_u;
  logic [23:0]             front_wrap_v;
  logic [3:0]              front_level;
  logic [24:0]             front_level_offset;
  logic [3:0]              front_width_log;
  logic [3:0]              front_height_log;
  logic [3:0]              front_block_shift;
  logic [2:0]              front_count;
  logic [7:0]              front_active;
  logic                    front_empty;

  logic [IDX_W-1:0]        lane_idx;
  logic                    lane_take;
  logic                    lane_ready;
  logic [NLOG_W-1:0]       lane_nlog;
  logic [23:0]             lane_su;
  logic [23:0]             lane_sv;
  logic [23:0]             lane_start_u;
  logic [23:0]             lane_start_v;
  logic [23:0]             lane_wrap_u;
  logic [23:0]             lane_wrap_v;
  logic [2:0]              lane_count;
  logic [7:0]              lane_active;
  logic                    lane_empty;

  logic [IDX_W-1:0]        step_idx;
  logic [8*COORD_W-1:0]    step_coords;
  logic [3:0]              step_level;
  logic [3:0]              step_width_log;
  logic [3:0]              step_height_log;
  logic [3:0]              step_block_shift;

  logic [IDX_W-1:0]        group_idx;
  logic [LINE_HI_W-1:0]    group_base;
  logic [24:0]             group_level_offset;
  logic [NLOG_W-1:0]       group_nlog;
  logic [ATTR_W-1:0]       group_attr;
  logic                    free_valid;

  tps_seq_quad_queue #(
    .IDX_W(IDX_W)
  ) u_quad_queue (
    .clk               (clk),
    .rst_n             (reset_n),
    .alloc_valid       (in_valid),
    .alloc_coords      (in_data[DERIV_LSB-1:0]),
    .alloc_base        (in_data[DESC_LSB +: LINE_HI_W]),
    .alloc_attr        (in_data[DESC_LSB + 51 +: ATTR_W]),
    .alloc_idx         (alloc_idx),
    .param_valid       (front_valid),
    .param_idx         (front_idx),
    .param_nlog        (front_nlog),
    .param_su          (front_su),
    .param_sv          (front_sv),
    .param_start_u     (front_start_u),
    .param_start_v     (front_start_v),
    .param_wrap_u      (front_wrap_u),
    .param_wrap_v      (front_wrap_v),
    .param_level       (front_level),
    .param_level_offset(front_level_offset),
    .param_width_log   (front_width_log),
    .param_height_log  (front_height_log),
    .param_block_shift (front_block_shift),
    .param_count       (front_count),
    .param_active      (front_active),
    .param_empty       (front_empty),
    .lane_idx          (lane_idx),
    .lane_ready        (lane_ready),
    .lane_nlog         (lane_nlog),
    .lane_su           (lane_su),
    .lane_sv           (lane_sv),
    .lane_start_u      (lane_start_u),
    .lane_start_v      (lane_start_v),
    .lane_wrap_u       (lane_wrap_u),
    .lane_wrap_v       (lane_wrap_v),
    .lane_count        (lane_count),
    .lane_active       (lane_active),
    .lane_empty        (lane_empty),
    .step_idx          (step_idx),
    .step_coords       (step_coords),
    .step_level        (step_level),
    .step_width_log    (step_width_log),
    .step_height_log   (step_height_log),
    .step_block_shift  (step_block_shift),
    .group_idx         (group_idx),
    .group_base        (group_base),
    .group_level_offset(group_level_offset),
    .group_nlog        (group_nlog),
    .group_attr        (group_attr),
    .take_valid        (lane_take),
    .take_idx          (lane_idx)
  );

  // FRONT END
  tps_seq_front #(
    .IDX_W(IDX_W)
  ) u_front (
    .clk             (clk),
    .rst_n           (reset_n),
    .in_valid        (quad_valid),
    .in_idx          (quad_idx),
    .in_dudx         (quad_derivs[15:0]),
    .in_dvdx         (quad_derivs[31:16]),
    .in_dudy         (quad_derivs[47:32]),
    .in_dvdy         (quad_derivs[63:48]),
    .in_mask         (quad_mask),
    .in_wlog         (quad_desc[3:0]),
    .in_hlog         (quad_desc[7:4]),
    .in_max_lod      (quad_desc[11:8]),
    .in_max_aniso    (quad_desc[16:12]),
    .out_valid       (front_valid),
    .out_idx         (front_idx),
    .out_nlog        (front_nlog),
    .out_su          (front_su),
    .out_sv          (front_sv),
    .out_start_u     (front_start_u),
    .out_start_v     (front_start_v),
    .out_wrap_u      (front_wrap_u),
    .out_wrap_v      (front_wrap_v),
    .out_level       (front_level),
    .out_level_offset(front_level_offset),
    .out_width_log   (front_width_log),
    .out_height_log  (front_height_log),
    .out_block_shift (front_block_shift),
    .out_count       (front_count),
    .out_active      (front_active),
    .out_empty       (front_empty)
  );

  // PROBE STEPPER
  logic                    room;
  logic                    issue;
  logic                    batch_empty;
  logic [PROBES-1:0]       batch_valid;
  logic [PROBES-1:0]       batch_last;
  logic [2*PROBES-1:0]     batch_pixel;
  logic [24*PROBES-1:0]    batch_offset_u;
  logic [24*PROBES-1:0]    batch_offset_v;

  tps_seq_lanes #(
    .IDX_W(IDX_W)
  ) u_lanes (
    .clk           (clk),
    .rst_n         (reset_n),
    .next_idx      (lane_idx),
    .next_take     (lane_take),
    .next_ready    (lane_ready),
    .next_nlog     (lane_nlog),
    .next_su       (lane_su),
    .next_sv       (lane_sv),
    .next_start_u  (lane_start_u),
    .next_start_v  (lane_start_v),
    .next_wrap_u   (lane_wrap_u),
    .next_wrap_v   (lane_wrap_v),
    .next_count    (lane_count),
    .next_active   (lane_active),
    .next_empty    (lane_empty),
    .room          (room),
    .issue         (issue),
    .batch_idx     (step_idx),
    .batch_empty   (batch_empty),
    .batch_valid   (batch_valid),
    .batch_last    (batch_last),
    .batch_pixel   (batch_pixel),
    .batch_offset_u(batch_offset_u),
    .batch_offset_v(batch_offset_v)
  );

  logic                    pos_valid;
  logic [IDX_W-1:0]        pos_idx;
  logic                    pos_empty;
  logic [3:0]              pos_level;
  logic [3:0]              pos_width_log;
  logic [3:0]              pos_height_log;
  logic [3:0]              pos_block_shift;
  logic [PROBES-1:0]       pos_lane_valid;
  logic [PROBES-1:0]       pos_lane_last;
  logic [2*PROBES-1:0]     pos_pixel;
  logic [24*PROBES-1:0]    pos_pu;
  logic [24*PROBES-1:0]    pos_pv;

  tps_seq_step #(
    .IDX_W(IDX_W)
  ) u_step (
    .clk             (clk),
    .rst_n           (reset_n),
    .issue           (issue),
    .batch_idx       (step_idx),
    .batch_empty     (batch_empty),
    .batch_valid     (batch_valid),
    .batch_last      (batch_last),
    .batch_pixel     (batch_pixel),
    .batch_offset_u  (batch_offset_u),
    .batch_offset_v  (batch_offset_v),
    .quad_coords     (step_coords),
    .quad_level      (step_level),
    .quad_width_log  (step_width_log),
    .quad_height_log (step_height_log),
    .quad_block_shift(step_block_shift),
    .out_valid       (pos_valid),
    .out_idx         (pos_idx),
    .out_empty       (pos_empty),
    .out_level       (pos_level),
    .out_width_log   (pos_width_log),
    .out_height_log  (pos_height_log),
    .out_block_shift (pos_block_shift),
    .out_lane_valid  (pos_lane_valid),
    .out_lane_last   (pos_lane_last),
    .out_pixel       (pos_pixel),
    .out_pu          (pos_pu),
    .out_pv          (pos_pv)
  );

  // GROUP FORMER
  tps_seq_group #(
    .IDX_W      (IDX_W),
    .BANK_CNT_W (BANK_CNT_W),
    .ORDER_CNT_W(ORDER_CNT_W)
  ) u_group (
    .clk              (clk),
    .rst_n            (reset_n),
    .in_valid         (pos_valid),
    .in_idx           (pos_idx),
    .in_empty         (pos_empty),
    .in_level         (pos_level),
    .in_width_log     (pos_width_log),
    .in_height_log    (pos_height_log),
    .in_block_shift   (pos_block_shift),
    .in_lane_valid    (pos_lane_valid),
    .in_lane_last     (pos_lane_last),
    .in_pixel         (pos_pixel),
    .in_pu            (pos_pu),
    .in_pv            (pos_pv),
    .room             (room),
    .quad_idx         (group_idx),
    .quad_base        (group_base),
    .quad_level_offset(group_level_offset),
    .quad_nlog        (group_nlog),
    .quad_attr        (group_attr),
    .free_valid       (free_valid),
    .bank_credit      (bank_credit_q),
    .order_credit     (order_credit_q),
    .grp_valid        (grp_valid),
    .grp_last         (grp_last),
    .grp_nlog         (grp_nlog),
    .grp_req_valid    (grp_req_valid),
    .grp_req          (grp_req)
  );

  // QUAD CREDIT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= free_valid;
    end
  end

endmodule
