// One shot pipe: decode, area and pack, six register stages from the FIFO reader to the issue stage.
// Every stage advances together whenever the pack register is empty or being taken, and the whole pipe
// runs on its own gated clock, so a stalled or idle pipe holds its registers without enable muxes.
module sdb_pipe (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             force_clock,
  input  logic             in_valid,
  input  logic             in_marker,
  input  logic [51:0]      in_shot,
  output logic             in_ready,
  output logic             out_valid,
  output logic             out_marker,
  output logic [7:0]       out_mask,
  output logic [7:0][6:0]  out_addr,
  output logic [7:0][63:0] out_data,
  output logic             out_clipped,
  input  logic             out_ready,
  output logic             busy
);

  // clock gate
  // A forced clock still waits for advance: a clock edge while the pack register is held would move
  // every stage on and overwrite the held shot.
  logic advance;
  logic clock_enable;
  logic pipe_clk;

  assign advance = !out_valid | out_ready;
  assign in_ready = advance;
  assign clock_enable = rst | (advance & (in_valid | busy | force_clock));

  sdb_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gclk      (pipe_clk)
  );

  // decode
  logic        decode_valid;
  logic        decode_marker;
  logic        decode_rect;
  logic        decode_mirror_u;
  logic        decode_mirror_v;
  logic [10:0] decode_u0;
  logic [10:0] decode_u1;
  logic [10:0] decode_v0;
  logic [10:0] decode_v1;
  logic [10:0] decode_cut_line;
  logic [5:0]  decode_origin_x;
  logic [5:0]  decode_origin_y;

  sdb_decode u_decode (
    .clk          (pipe_clk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_marker    (in_marker),
    .in_shot      (in_shot),
    .out_valid    (decode_valid),
    .out_marker   (decode_marker),
    .out_rect     (decode_rect),
    .out_mirror_u (decode_mirror_u),
    .out_mirror_v (decode_mirror_v),
    .out_u0       (decode_u0),
    .out_u1       (decode_u1),
    .out_v0       (decode_v0),
    .out_v1       (decode_v1),
    .out_cut_line (decode_cut_line),
    .out_origin_x (decode_origin_x),
    .out_origin_y (decode_origin_y)
  );

  // area
  logic                  area_valid;
  logic                  area_marker;
  logic [5:0]            area_origin_x;
  logic [5:0]            area_origin_y;
  logic [3:0][3:0][15:0] area_cells;
  logic                  area_busy;

  sdb_area u_area (
    .clk          (pipe_clk),
    .rst          (rst),
    .in_valid     (decode_valid),
    .in_marker    (decode_marker),
    .in_rect      (decode_rect),
    .in_mirror_u  (decode_mirror_u),
    .in_mirror_v  (decode_mirror_v),
    .in_u0        (decode_u0),
    .in_u1        (decode_u1),
    .in_v0        (decode_v0),
    .in_v1        (decode_v1),
    .in_cut_line  (decode_cut_line),
    .in_origin_x  (decode_origin_x),
    .in_origin_y  (decode_origin_y),
    .out_valid    (area_valid),
    .out_marker   (area_marker),
    .out_origin_x (area_origin_x),
    .out_origin_y (area_origin_y),
    .out_cells    (area_cells),
    .busy         (area_busy)
  );

  // pack
  sdb_pack u_pack (
    .clk         (pipe_clk),
    .rst         (rst),
    .in_valid    (area_valid),
    .in_marker   (area_marker),
    .in_origin_x (area_origin_x),
    .in_origin_y (area_origin_y),
    .in_cells    (area_cells),
    .out_valid   (out_valid),
    .out_marker  (out_marker),
    .out_mask    (out_mask),
    .out_addr    (out_addr),
    .out_data    (out_data),
    .out_clipped (out_clipped)
  );

  assign busy = decode_valid | area_busy | out_valid;

endmodule
