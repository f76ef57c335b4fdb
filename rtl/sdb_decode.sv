// Shot decode: splits the FIFO entry into its fields, places the shot in its 4x4-cell window and mirrors
// it so that the cut corner becomes north-east. Window-local coordinates run from 0 to 1024, because a
// mirrored edge on a cell line lands on 1024. The cut keeps u + v <= K with K = U1 + V1 - min(w, h).
module sdb_decode (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_marker,
  input  logic [51:0] in_shot,
  output logic        out_valid,
  output logic        out_marker,
  output logic        out_rect,
  output logic        out_mirror_u,
  output logic        out_mirror_v,
  output logic [10:0] out_u0,
  output logic [10:0] out_u1,
  output logic [10:0] out_v0,
  output logic [10:0] out_v1,
  output logic [10:0] out_cut_line,
  output logic [5:0]  out_origin_x,
  output logic [5:0]  out_origin_y
);

  localparam logic [1:0] SHAPE_RECT = 2'd0;

  logic [1:0]  shape;
  logic [1:0]  cut;
  logic [13:0] x;
  logic [13:0] y;
  logic [9:0]  width;
  logic [9:0]  height;

  // fields, slot bits 53:2
  assign shape = in_shot[1:0];
  assign cut = in_shot[3:2];
  assign x = in_shot[17:4];
  assign y = in_shot[31:18];
  assign width = in_shot[41:32];
  assign height = in_shot[51:42];

  // mirror to north-east
  // NW mirrors u, SE mirrors v, SW both. A mirrored 1024 - u0 is taken as (u0 ^ 255) + 768 plus a carry in,
  // so each coordinate and K are single sums of words that only the mirror flags select. A compare or a
  // carry chain in front of a sum would cost the stage about 150 ps.
  logic        mirror_u;
  logic        mirror_v;
  logic [11:0] near_u;
  logic [11:0] near_v;
  logic [11:0] carry_in;
  logic [11:0] width_ahead;
  logic [11:0] width_behind;
  logic [11:0] height_ahead;
  logic [11:0] height_behind;
  logic [11:0] start_u;
  logic [11:0] end_u;
  logic [11:0] start_v;
  logic [11:0] end_v;

  assign mirror_u = cut[1] ^ cut[0];
  assign mirror_v = cut[1];

  assign near_u = {2'b00, mirror_u, mirror_u, x[7:0] ^ {8{mirror_u}}};
  assign near_v = {2'b00, mirror_v, mirror_v, y[7:0] ^ {8{mirror_v}}};
  assign carry_in = {11'd0, mirror_u} + {11'd0, mirror_v};
  assign width_ahead = mirror_u ? 12'd0 : {2'b00, width};
  assign width_behind = mirror_u ? {2'b00, width} : 12'd0;
  assign height_ahead = mirror_v ? 12'd0 : {2'b00, height};
  assign height_behind = mirror_v ? {2'b00, height} : 12'd0;

  assign start_u = near_u + {11'd0, mirror_u} - width_behind;
  assign end_u = near_u + {11'd0, mirror_u} + width_ahead;
  assign start_v = near_v + {11'd0, mirror_v} - height_behind;
  assign end_v = near_v + {11'd0, mirror_v} + height_ahead;

  // cut line, both legs summed before the compare picks one
  logic [11:0] line_width_leg;
  logic [11:0] line_height_leg;
  logic [11:0] cut_line;

  assign line_width_leg = near_u + near_v + carry_in + height_ahead - width_behind;
  assign line_height_leg = near_u + near_v + carry_in + width_ahead - height_behind;
  assign cut_line = (width < height) ? line_width_leg : line_height_leg;

  // registers
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_marker <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_marker <= in_marker;
    end
  end

  always_ff @(posedge clk) begin
    out_rect <= shape == SHAPE_RECT;
    out_mirror_u <= mirror_u;
    out_mirror_v <= mirror_v;
    out_u0 <= start_u[10:0];
    out_u1 <= end_u[10:0];
    out_v0 <= start_v[10:0];
    out_v1 <= end_v[10:0];
    out_cut_line <= cut_line[10:0];
    out_origin_x <= x[13:8];
    out_origin_y <= y[13:8];
  end

endmodule
