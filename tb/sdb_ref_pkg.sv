// Reference of the shot format, the area of a shot over each cell and the drain order

package sdb_ref_pkg;

  // slot codes
  localparam logic [1:0] OPCODE_EMPTY = 2'd0;
  localparam logic [1:0] OPCODE_SHOT = 2'd1;
  localparam logic [1:0] OPCODE_MARKER = 2'd2;
  localparam logic [1:0] OPCODE_RESERVED = 2'd3;

  localparam logic [1:0] SHAPE_RECTANGLE = 2'd0;
  localparam logic [1:0] SHAPE_TRAPEZOID = 2'd1;
  localparam logic [1:0] SHAPE_TRIANGLE = 2'd2;
  localparam logic [1:0] SHAPE_RESERVED = 2'd3;

  localparam logic [1:0] CUT_NE = 2'd0;
  localparam logic [1:0] CUT_NW = 2'd1;
  localparam logic [1:0] CUT_SW = 2'd2;
  localparam logic [1:0] CUT_SE = 2'd3;

  localparam int TILE_CELLS = 64;
  localparam int CELL_UNITS = 256;
  localparam int MAX_SIZE = 768;
  localparam int CELL_MAX = 65535;
  localparam int TILE_BEATS = 256;

  typedef logic [63:0] slot_t;
  typedef logic [127:0] beat_t;
  typedef logic [255:0] dens_t;

  // Slot encoding

  function automatic slot_t make_slot(logic [1:0] opcode, logic [1:0] shape, logic [1:0] cut,
                                      int x, int y, int w, int h, logic [9:0] reserved = 10'd0);
    slot_t slot;
    slot = '0;
    slot[1:0] = opcode;
    slot[3:2] = shape;
    slot[5:4] = cut;
    slot[19:6] = x[13:0];
    slot[33:20] = y[13:0];
    slot[43:34] = w[9:0];
    slot[53:44] = h[9:0];
    slot[63:54] = reserved;
    return slot;
  endfunction

  function automatic slot_t make_shot(logic [1:0] shape, logic [1:0] cut, int x, int y, int w, int h);
    return make_slot(OPCODE_SHOT, shape, cut, x, y, w, h);
  endfunction

  function automatic beat_t make_beat(slot_t slot0, slot_t slot1);
    return {slot1, slot0};
  endfunction

  function automatic beat_t marker_beat();
    return make_beat(make_slot(OPCODE_MARKER, 0, 0, 0, 0, 0, 0), '0);
  endfunction

  function automatic bit shot_legal(slot_t slot);
    int w;
    int h;
    w = int'(slot[43:34]);
    h = int'(slot[53:44]);
    if (slot[3:2] == SHAPE_RESERVED) return 1'b0;
    if (w == 0 || w > MAX_SIZE || h == 0 || h > MAX_SIZE) return 1'b0;
    if (slot[3:2] == SHAPE_TRIANGLE && w != h) return 1'b0;
    return 1'b1;
  endfunction

  // Cell area by clipping the shot polygon

  // Corners counterclockwise, x to the east and y to the north. A slanted shape loses the
  // corner named by its cut behind a 45 degree line with legs min(w, h). Repeated corners
  // (a triangle, or a leg as long as a side) add nothing to the shoelace sum.
  function automatic void shot_polygon(slot_t slot, output int count, output int xs[12], output int ys[12]);
    int x0;
    int y0;
    int x1;
    int y1;
    int leg;
    x0 = int'(slot[19:6]);
    y0 = int'(slot[33:20]);
    x1 = x0 + int'(slot[43:34]);
    y1 = y0 + int'(slot[53:44]);
    leg = (slot[43:34] < slot[53:44]) ? int'(slot[43:34]) : int'(slot[53:44]);
    xs = '{default: 0};
    ys = '{default: 0};
    if (slot[3:2] == SHAPE_RECTANGLE) begin
      count = 4;
      xs[0] = x0; ys[0] = y0;
      xs[1] = x1; ys[1] = y0;
      xs[2] = x1; ys[2] = y1;
      xs[3] = x0; ys[3] = y1;
    end else begin
      count = 5;
      case (slot[5:4])
        CUT_NE: begin
          xs[0] = x0;       ys[0] = y0;
          xs[1] = x1;       ys[1] = y0;
          xs[2] = x1;       ys[2] = y1 - leg;
          xs[3] = x1 - leg; ys[3] = y1;
          xs[4] = x0;       ys[4] = y1;
        end
        CUT_NW: begin
          xs[0] = x0;       ys[0] = y0;
          xs[1] = x1;       ys[1] = y0;
          xs[2] = x1;       ys[2] = y1;
          xs[3] = x0 + leg; ys[3] = y1;
          xs[4] = x0;       ys[4] = y1 - leg;
        end
        CUT_SW: begin
          xs[0] = x0 + leg; ys[0] = y0;
          xs[1] = x1;       ys[1] = y0;
          xs[2] = x1;       ys[2] = y1;
          xs[3] = x0;       ys[3] = y1;
          xs[4] = x0;       ys[4] = y0 + leg;
        end
        default: begin
          xs[0] = x0;       ys[0] = y0;
          xs[1] = x1 - leg; ys[1] = y0;
          xs[2] = x1;       ys[2] = y0 + leg;
          xs[3] = x1;       ys[3] = y1;
          xs[4] = x0;       ys[4] = y1;
        end
      endcase
    end
  endfunction

  // Twice the area of the shot inside the square [left, left+256] x [bottom, bottom+256].
  // Every edge is axis-parallel or at 45 degrees, so each crossing lies on integers.
  function automatic longint twice_cell_area(slot_t slot, int left, int bottom);
    int count;
    int xs[12];
    int ys[12];
    int next_count;
    int next_xs[12];
    int next_ys[12];
    int bound;
    bit on_x;
    bit keep_below;
    bit inside_here;
    bit inside_next;
    int k;
    int n;
    longint sum;

    shot_polygon(slot, count, xs, ys);
    for (int side = 0; side < 4; side++) begin
      on_x = (side < 2);
      keep_below = (side == 1 || side == 3);
      case (side)
        0: bound = left;
        1: bound = left + CELL_UNITS;
        2: bound = bottom;
        default: bound = bottom + CELL_UNITS;
      endcase
      next_count = 0;
      next_xs = '{default: 0};
      next_ys = '{default: 0};
      for (int i = 0; i < count; i++) begin
        int here_x;
        int here_y;
        int there_x;
        int there_y;
        int here;
        int there;
        n = (i + 1) % count;
        here_x = xs[i];
        here_y = ys[i];
        there_x = xs[n];
        there_y = ys[n];
        here = on_x ? here_x : here_y;
        there = on_x ? there_x : there_y;
        inside_here = keep_below ? (here <= bound) : (here >= bound);
        inside_next = keep_below ? (there <= bound) : (there >= bound);
        if (inside_here) begin
          next_xs[next_count] = here_x;
          next_ys[next_count] = here_y;
          next_count++;
        end
        if (inside_here != inside_next && here != bound && there != bound) begin
          if (on_x) begin
            next_xs[next_count] = bound;
            next_ys[next_count] = here_y + (there_y - here_y) * (bound - here_x) / (there_x - here_x);
          end else begin
            next_ys[next_count] = bound;
            next_xs[next_count] = here_x + (there_x - here_x) * (bound - here_y) / (there_y - here_y);
          end
          next_count++;
        end
      end
      count = next_count;
      xs = next_xs;
      ys = next_ys;
      if (count < 3) return 0;
    end

    sum = 0;
    for (k = 0; k < count; k++) begin
      n = (k + 1) % count;
      sum += longint'(xs[k]) * longint'(ys[n]) - longint'(xs[n]) * longint'(ys[k]);
    end
    return (sum < 0) ? -sum : sum;
  endfunction

  // Cell value in units of 2^-15 of a cell, rounded half up
  function automatic int cell_value(slot_t slot, int column, int row);
    longint twice;
    twice = twice_cell_area(slot, column * CELL_UNITS, row * CELL_UNITS);
    return int'((twice + 2) >>> 2);
  endfunction

  // Drain order

  // Beat k holds word column k mod 16 and rows 4(k div 16) to 4(k div 16)+3, row r in bits 64r+63:64r
  function automatic int beat_column(int beat, int lane);
    return 4 * (beat % 16) + lane % 4;
  endfunction

  function automatic int beat_row(int beat, int lane);
    return 4 * (beat / 16) + lane / 4;
  endfunction

  function automatic string slot_text(slot_t slot);
    return $sformatf("op %0d shape %0d cut %0d x %0d y %0d w %0d h %0d", slot[1:0], slot[3:2], slot[5:4],
                     slot[19:6], slot[33:20], slot[43:34], slot[53:44]);
  endfunction

endpackage
