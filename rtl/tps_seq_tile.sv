// Texel footprint and the tiles it touches for one probe.
module tps_seq_tile (
  input  logic [23:0] pu,
  input  logic [23:0] pv,
  input  logic [3:0]  level,
  input  logic [3:0]  width_log,
  input  logic [3:0]  height_log,

  output logic [7:0]  fx,
  output logic [7:0]  fy,
  output logic [1:0]  x_low,
  output logic [1:0]  y_low,
  output logic        x_parity,
  output logic        y_parity,
  output logic [11:0] block_x_even,       // block column of the even tile column
  output logic [11:0] block_x_odd,
  output logic [11:0] block_y_even,
  output logic [11:0] block_y_odd
);

  logic [14:0] x_mask;
  logic [14:0] y_mask;
  logic [14:0] x0;
  logic [14:0] y0;
  logic [11:0] block_x1;
  logic [11:0] block_y1;

  assign x_mask = 15'((16'd1 << width_log) - 16'd1);
  assign y_mask = 15'((16'd1 << height_log) - 16'd1);

  // TEXEL COORDINATES
  assign x0 = 15'((pu >> level) >> 8) & x_mask;
  assign y0 = 15'((pv >> level) >> 8) & y_mask;
  assign fx = 8'(pu >> level);
  assign fy = 8'(pv >> level);
  assign x_low = x0[1:0];
  assign y_low = y0[1:0];
  assign x_parity = x0[2];
  assign y_parity = y0[2];

  // BLOCKS BY TILE PARITY
  // The second tile column exists only when x0 is the last texel of its tile.
  // Its block index is only used then.
  assign block_x1 = 12'(13'((x0[14:2] + 13'd1) & x_mask[14:2]) >> 1);
  assign block_y1 = 12'(13'((y0[14:2] + 13'd1) & y_mask[14:2]) >> 1);
  assign block_x_even = x0[2] ? block_x1 : x0[14:3];
  assign block_x_odd = x0[2] ? x0[14:3] : block_x1;
  assign block_y_even = y0[2] ? block_y1 : y0[14:3];
  assign block_y_odd = y0[2] ? y0[14:3] : block_y1;

endmodule
