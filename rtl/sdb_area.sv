// Overlap of one shot with the 16 cells of its window, in units of 2^-15 cell (full cover 32768).
// We take the shot mirrored so that its cut lies at the north-east corner, which leaves one form for every
// orientation. Each cell gets the depth d of the cut line into its clipped box, and twice the kept area is
// d^2 - p^2 - q^2, where p and q are the parts of d past the box's width and height.
module sdb_area (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  in_valid,
  input  logic                  in_marker,
  input  logic                  in_rect,
  input  logic                  in_mirror_u,
  input  logic                  in_mirror_v,
  input  logic [10:0]           in_u0,
  input  logic [10:0]           in_u1,
  input  logic [10:0]           in_v0,
  input  logic [10:0]           in_v1,
  input  logic [10:0]           in_cut_line,
  input  logic [5:0]            in_origin_x,
  input  logic [5:0]            in_origin_y,
  output logic                  out_valid,
  output logic                  out_marker,
  output logic [5:0]            out_origin_x,
  output logic [5:0]            out_origin_y,
  output logic [3:0][3:0][15:0] out_cells,
  output logic                  busy
);

  // stage registers
  logic                 clip_valid;
  logic                 clip_marker;
  logic                 clip_rect;
  logic [5:0]           clip_origin_x;
  logic [5:0]           clip_origin_y;
  logic [3:0]           column_open;
  logic [3:0][8:0]      column_width;
  logic [3:0][11:0]     column_near_line;
  logic [3:0][11:0]     column_far_line;
  logic [3:0]           row_open;
  logic [3:0][8:0]      row_height;
  logic [3:0][10:0]     row_near;
  logic [3:0][10:0]     row_far;

  logic                 depth_valid;
  logic                 depth_marker;
  logic [5:0]           depth_origin_x;
  logic [5:0]           depth_origin_y;
  logic [3:0][3:0][8:0] depth;
  logic [3:0][3:0][8:0] over_width;
  logic [3:0][3:0][8:0] over_height;

  logic                  square_valid;
  logic                  square_marker;
  logic [5:0]            square_origin_x;
  logic [5:0]            square_origin_y;
  logic [3:0][3:0][7:0]  depth_square_high;
  logic [3:0][3:0][6:0]  over_width_square_high;
  logic [3:0][3:0][6:0]  over_height_square_high;
  logic [3:0][3:0][9:0]  low_difference;

  // valid and marker
  always_ff @(posedge clk) begin
    if (rst) begin
      clip_valid <= 1'b0;
      clip_marker <= 1'b0;
      depth_valid <= 1'b0;
      depth_marker <= 1'b0;
      square_valid <= 1'b0;
      square_marker <= 1'b0;
      out_valid <= 1'b0;
      out_marker <= 1'b0;
    end else begin
      clip_valid <= in_valid;
      clip_marker <= in_marker;
      depth_valid <= clip_valid;
      depth_marker <= clip_marker;
      square_valid <= depth_valid;
      square_marker <= depth_marker;
      out_valid <= square_valid;
      out_marker <= square_marker;
    end
  end

  assign busy = clip_valid | depth_valid | square_valid | out_valid;

  // window origin
  always_ff @(posedge clk) begin
    clip_rect <= in_rect;
    clip_origin_x <= in_origin_x;
    clip_origin_y <= in_origin_y;
    depth_origin_x <= clip_origin_x;
    depth_origin_y <= clip_origin_y;
    square_origin_x <= depth_origin_x;
    square_origin_y <= depth_origin_y;
    out_origin_x <= square_origin_x;
    out_origin_y <= square_origin_y;
  end

  // clip per column and row
  // Column i of the window is taken at its mirrored position, so the cells leave in their original order.
  for (genvar i = 0; i < 4; i++) begin : g_clip
    logic [10:0] column_low;
    logic [10:0] column_high;
    logic [10:0] column_start;
    logic [10:0] column_end;
    logic [10:0] row_low;
    logic [10:0] row_high;
    logic [10:0] row_start;
    logic [10:0] row_end;

    assign column_low = in_mirror_u ? 11'(256 * (3 - i)) : 11'(256 * i);
    assign column_high = column_low + 11'd256;
    assign column_start = (in_u0 > column_low) ? in_u0 : column_low;
    assign column_end = (in_u1 < column_high) ? in_u1 : column_high;

    assign row_low = in_mirror_v ? 11'(256 * (3 - i)) : 11'(256 * i);
    assign row_high = row_low + 11'd256;
    assign row_start = (in_v0 > row_low) ? in_v0 : row_low;
    assign row_end = (in_v1 < row_high) ? in_v1 : row_high;

    always_ff @(posedge clk) begin
      column_open[i] <= column_end > column_start;
      column_width[i] <= 9'(column_end - column_start);
      column_near_line[i] <= {1'b0, in_cut_line} - {1'b0, column_start};
      column_far_line[i] <= {1'b0, in_cut_line} - {1'b0, column_end};
      row_open[i] <= row_end > row_start;
      row_height[i] <= 9'(row_end - row_start);
      row_near[i] <= row_start;
      row_far[i] <= row_end;
    end
  end

  // depth per cell
  // The cut line passes each corner of the clipped box by K - a - b, which fits 12 bits signed. The four
  // corners give d, p and q without a chain of subtractions: a box whose far corner is kept is whole.
  for (genvar j = 0; j < 4; j++) begin : g_depth_row
    for (genvar i = 0; i < 4; i++) begin : g_depth_column
      logic signed [11:0] reach_sw;
      logic signed [11:0] reach_se;
      logic signed [11:0] reach_nw;
      logic signed [11:0] reach_ne;
      logic               open;
      logic               whole;

      assign reach_sw = column_near_line[i] - {1'b0, row_near[j]};
      assign reach_se = column_far_line[i] - {1'b0, row_near[j]};
      assign reach_nw = column_near_line[i] - {1'b0, row_far[j]};
      assign reach_ne = column_far_line[i] - {1'b0, row_far[j]};
      assign open = column_open[i] & row_open[j];
      assign whole = clip_rect | !reach_ne[11];

      always_ff @(posedge clk) begin
        if (!open) begin
          depth[j][i] <= '0;
          over_width[j][i] <= '0;
          over_height[j][i] <= '0;
        end else if (whole) begin
          depth[j][i] <= column_width[i] + row_height[j];
          over_width[j][i] <= row_height[j];
          over_height[j][i] <= column_width[i];
        end else begin
          depth[j][i] <= (reach_sw > 0) ? reach_sw[8:0] : '0;
          over_width[j][i] <= (reach_se > 0) ? reach_se[8:0] : '0;
          over_height[j][i] <= (reach_nw > 0) ? reach_nw[8:0] : '0;
        end
      end

      // A box that is not whole has its far corner beyond the cut, so each reach stays below the box's sides.
      reach_bound: assert property (@(posedge clk) disable iff (rst)
        clip_valid & open & !whole |-> (reach_sw < 12'sd512) & (reach_se < 12'sd256) & (reach_nw < 12'sd256));
    end
  end

  // quarter squares
  // Each square is 0 or 1 modulo 4, so (d^2 - p^2 - q^2 + 2) >> 2 is the sum of the squares with their two
  // low bits dropped, with no rounding constant, and its low 16 bits suffice. The depth is at most 512 and
  // the overhangs at most 256. So d is squared modulo 512, as 512 squares to zero in 16 bits, and p and q on
  // their low 8 bits, with bit 8 alone standing for 256. The low byte of the sum is taken here, with its
  // borrow, which leaves the last stage one 8-bit sum. The area form's fourth square, of d - ow - oh, is
  // always zero because d is clamped to ow + oh.
  for (genvar j = 0; j < 4; j++) begin : g_square_row
    for (genvar i = 0; i < 4; i++) begin : g_square_column
      logic [17:0] depth_product;
      logic [15:0] over_width_product;
      logic [15:0] over_height_product;
      logic [15:0] depth_square;
      logic [14:0] over_width_square;
      logic [14:0] over_height_square;

      assign depth_product = 18'(depth[j][i]) * 18'(depth[j][i]);
      assign over_width_product = 16'(over_width[j][i][7:0]) * 16'(over_width[j][i][7:0]);
      assign over_height_product = 16'(over_height[j][i][7:0]) * 16'(over_height[j][i][7:0]);

      assign depth_square = depth_product[17:2];
      assign over_width_square = {over_width[j][i][8], over_width_product[15:2]};
      assign over_height_square = {over_height[j][i][8], over_height_product[15:2]};

      always_ff @(posedge clk) begin
        depth_square_high[j][i] <= depth_square[15:8];
        over_width_square_high[j][i] <= over_width_square[14:8];
        over_height_square_high[j][i] <= over_height_square[14:8];
        low_difference[j][i] <= 10'(depth_square[7:0]) - 10'(over_width_square[7:0])
                              - 10'(over_height_square[7:0]);
      end
    end
  end

  // area sum
  for (genvar j = 0; j < 4; j++) begin : g_sum_row
    for (genvar i = 0; i < 4; i++) begin : g_sum_column
      logic [7:0] borrow;
      logic [7:0] high_difference;

      assign borrow = {{6{low_difference[j][i][9]}}, low_difference[j][i][9:8]};
      assign high_difference = depth_square_high[j][i] - 8'(over_width_square_high[j][i])
                               - 8'(over_height_square_high[j][i]) + borrow;

      always_ff @(posedge clk) begin
        out_cells[j][i] <= {high_difference, low_difference[j][i][7:0]};
      end
    end
  end

endmodule
