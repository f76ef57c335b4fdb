// 64x64 two-port register file with its BIST port mux and comparator

module sdb_ram_64x64 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        bist_active,
  input  logic        bist_rd_en,
  input  logic        bist_wr_en,
  input  logic [5:0]  bist_rd_addr,
  input  logic [5:0]  bist_wr_addr,
  input  logic        bist_wr_bit,
  input  logic        bist_cmp_en,
  input  logic        bist_exp_bit,
  output logic        bist_fail
);

  logic        macro_rd_en;
  logic [5:0]  macro_rd_addr;
  logic [63:0] macro_rd_data;
  logic        macro_wr_en;
  logic [5:0]  macro_wr_addr;
  logic [63:0] macro_wr_data;
  logic        compare_enable;
  logic        expected_bit;
  logic        read_all_ones;
  logic        read_any_one;

  // port mux
  assign macro_rd_en = bist_active ? bist_rd_en : rd_en;
  assign macro_rd_addr = bist_active ? bist_rd_addr : rd_addr;
  assign macro_wr_en = bist_active ? bist_wr_en : wr_en;
  assign macro_wr_addr = bist_active ? bist_wr_addr : wr_addr;
  assign macro_wr_data = bist_active ? {64{bist_wr_bit}} : wr_data;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_rd_en),
    .raddr_in  (macro_rd_addr),
    .rdata_out (macro_rd_data),
    .wclk      (clk),
    .wen_in    (macro_wr_en),
    .waddr_in  (macro_wr_addr),
    .wdata_in  (macro_wr_data),
    .wmask_in  ({64{1'b1}})
  );

  assign rd_data = macro_rd_data;

  // read compare
  // The enable and expected bit come with the read, and a local copy waits for the data. The word is
  // reduced on its own and the expected bit only picks the result, so that it drives one gate and not 64.
  always_ff @(posedge clk) begin
    compare_enable <= bist_cmp_en;
    expected_bit <= bist_exp_bit;
  end

  assign read_all_ones = &macro_rd_data;
  assign read_any_one = |macro_rd_data;

  always_ff @(posedge clk) begin
    bist_fail <= compare_enable & (expected_bit ? !read_all_ones : read_any_one);
  end

endmodule
