// Packs the 16 cell values of a window into the 8 words it can touch, one per bank. Each window row is
// shifted by the origin's place within its word, which splits it over two word columns, and the rows
// and word columns are then rotated into bank order, bank (Y mod 4) * 2 + (wx mod 2). Zero words are left
// out of the mask, and a non-zero word outside the tile (wx >= 16 or Y >= 64) flags the shot as clipped.
module sdb_pack (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  in_valid,
  input  logic                  in_marker,
  input  logic [5:0]            in_origin_x,
  input  logic [5:0]            in_origin_y,
  input  logic [3:0][3:0][15:0] in_cells,
  output logic                  out_valid,
  output logic                  out_marker,
  output logic [7:0]            out_mask,
  output logic [7:0][6:0]       out_addr,
  output logic [7:0][63:0]      out_data,
  output logic                  out_clipped
);

  // rows split over two word columns
  logic [3:0][127:0] row_pair;

  for (genvar j = 0; j < 4; j++) begin : g_row
    assign row_pair[j] = {64'd0, in_cells[j]} << (16 * in_origin_x[1:0]);
  end

  // words in bank order
  logic [7:0] send;
  logic [7:0] lost;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [1:0]  row_index;
    logic [6:0]  tile_row;
    logic        second;
    logic [4:0]  word_column;
    logic [63:0] word;
    logic        outside;
    logic        nonzero;

    assign row_index = 2'(b / 2) - in_origin_y[1:0];
    assign tile_row = {1'b0, in_origin_y} + {5'd0, row_index};
    assign second = 1'(b % 2) != in_origin_x[2];
    assign word_column = {1'b0, in_origin_x[5:2]} + {4'd0, second};
    assign word = second ? row_pair[row_index][127:64] : row_pair[row_index][63:0];
    assign outside = word_column[4] | tile_row[6];
    assign nonzero = |word;
    assign send[b] = nonzero & !outside & !in_marker;
    assign lost[b] = nonzero & outside & !in_marker;

    always_ff @(posedge clk) begin
      out_addr[b] <= {tile_row[5:2], word_column[3:1]};
      out_data[b] <= word;
    end
  end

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
    out_mask <= send;
    out_clipped <= |lost;
  end

endmodule
