// 128x64 two-port register file with its BIST port mux and comparator

module sdb_ram_128x64 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        bist_active,
  input  logic        bist_rd_en,
  input  logic        bist_wr_en,
  input  logic [6:0]  bist_rd_addr,
  input  logic [6:0]  bist_wr_addr,
  input  logic        bist_wr_bit,
  input  logic        bist_cmp_en,
  input  logic        bist_exp_bit,
  output logic        bist_fail
);

  logic        macro_rd_en;
  logic [6:0]  macro_rd_addr;
  logic [63:0] macro_rd_data;
  logic        macro_wr_en;
  logic [6:0]  macro_wr_addr;
  logic [63:0] macro_wr_data;

  // port mux
  assign macro_rd_en = bist_active ? bist_rd_en : rd_en;
  assign macro_rd_addr = bist_active ? bist_rd_addr : rd_addr;
  assign macro_wr_en = bist_active ? bist_wr_en : wr_en;
  assign macro_wr_addr = bist_active ? bist_wr_addr : wr_addr;
  assign macro_wr_data = bist_active ? {64{bist_wr_bit}} : wr_data;

  fakeregfile_128x64 u_macro (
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
  always_ff @(posedge clk) begin
    bist_fail <= bist_cmp_en & (macro_rd_data != {64{bist_exp_bit}});
  end

endmodule
