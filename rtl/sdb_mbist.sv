// March C- memory test of all 18 macros in parallel
//
// One address sequence drives every wrapper: up(w0), up(r0,w1), up(r1,w0),
// down(r0,w1), down(r1,w0), up(r0), which leaves every word zero. A macro reads
// address a in one cycle and writes a in the next, so a read and a write go on
// together at neighbouring addresses, and one idle cycle between elements keeps
// the last write of an element off the first read of the next. The 64-word FIFO
// macros follow the same sequence on addresses 0 to 63 only.

module sdb_mbist (
  input  logic        clk,
  input  logic        rst,
  input  logic        bist_go,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [17:0] bist_fail_map,
  output logic        bist_active,
  output logic [6:0]  bist_rd_addr,
  output logic [6:0]  bist_wr_addr,
  output logic        bist_wr_bit,
  output logic        bist_exp_bit,
  output logic        bank_rd_en,
  output logic        bank_wr_en,
  output logic        bank_cmp_en,
  output logic        fifo_rd_en,
  output logic        fifo_wr_en,
  output logic        fifo_cmp_en,
  input  logic [15:0] bank_fail,
  input  logic [1:0]  fifo_fail
);

  localparam int LAST_ELEMENT = 5;

  logic       start;
  logic       running;
  logic [2:0] element;
  logic [7:0] step;
  logic       element_end;
  logic       access;
  logic       descending;
  logic [6:0] address;
  logic       op_read;
  logic       op_write;
  logic       read_bit;
  logic       write_bit;
  logic       pending_write;
  logic       pending_write_bit;
  logic       pending_fifo;
  logic       bank_compare;
  logic       fifo_compare;
  logic       bank_check;
  logic       fifo_check;
  logic [1:0] finish;

  assign start = bist_go & !bist_busy;

  // element and address sequencer
  assign element_end = step[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      element <= 3'd0;
      step <= 8'd0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      step <= 8'd0;
    end else if (running && element_end) begin
      running <= element != 3'(LAST_ELEMENT);
      element <= element + 3'd1;
      step <= 8'd0;
    end else if (running) begin
      step <= step + 8'd1;
    end
  end

  // operations of the current element
  assign access = running & !element_end;
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign address = descending ? ~step[6:0] : step[6:0];
  assign op_read = element != 3'd0;
  assign op_write = element != 3'(LAST_ELEMENT);
  assign read_bit = (element == 3'd2) | (element == 3'd4);
  assign write_bit = (element == 3'd1) | (element == 3'd3);

  // read port, and the write of the same address one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_rd_en <= 1'b0;
      fifo_rd_en <= 1'b0;
      pending_write <= 1'b0;
      pending_fifo <= 1'b0;
      bank_wr_en <= 1'b0;
      fifo_wr_en <= 1'b0;
    end else begin
      bank_rd_en <= access & op_read;
      fifo_rd_en <= access & op_read & !address[6];
      pending_write <= access & op_write;
      pending_fifo <= access & op_write & !address[6];
      bank_wr_en <= pending_write;
      fifo_wr_en <= pending_fifo;
    end
  end

  always_ff @(posedge clk) begin
    bist_rd_addr <= address;
    bist_exp_bit <= read_bit;
    pending_write_bit <= write_bit;
    bist_wr_addr <= bist_rd_addr;
    bist_wr_bit <= pending_write_bit;
  end

  // compare enable and expected bit
  // Both go out with the read, and each wrapper holds them a cycle until its data arrives. The compare
  // enables repeat the read enables in registers of their own, which keeps their load off the read tree.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_cmp_en <= 1'b0;
      fifo_cmp_en <= 1'b0;
      bank_compare <= 1'b0;
      fifo_compare <= 1'b0;
      bank_check <= 1'b0;
      fifo_check <= 1'b0;
    end else begin
      bank_cmp_en <= access & op_read;
      fifo_cmp_en <= access & op_read & !address[6];
      bank_compare <= bank_cmp_en;
      fifo_compare <= fifo_cmp_en;
      bank_check <= bank_compare;
      fifo_check <= fifo_compare;
    end
  end

  // sticky fail flags, cleared at start
  always_ff @(posedge clk) begin
    if (rst || start) begin
      bist_fail_map <= 18'd0;
    end else begin
      bist_fail_map[15:0] <= bist_fail_map[15:0] | (bank_fail & {16{bank_check}});
      bist_fail_map[17:16] <= bist_fail_map[17:16] | (fifo_fail & {2{fifo_check}});
    end
  end

  // The last read's compare lands in the map three cycles after the closing
  // idle cycle, so busy and the port mux are held until then.
  always_ff @(posedge clk) begin
    if (rst) begin
      finish <= 2'd0;
      bist_busy <= 1'b0;
      bist_active <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      finish <= {finish[0], running & element_end & (element == 3'(LAST_ELEMENT))};
      bist_done <= finish[1];
      if (start) begin
        bist_busy <= 1'b1;
        bist_active <= 1'b1;
      end else if (finish[1]) begin
        bist_busy <= 1'b0;
        bist_active <= 1'b0;
      end
    end
  end

endmodule
