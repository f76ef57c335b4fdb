// Magway-SDB shot density binner, top level.
// Shots enter through the input screen and the shot FIFO, each pipe computes the window's cell areas
// and issues its word updates through the crossbar to eight double-buffered density banks, and a closed
// tile drains as 256-bit beats. BIST and the APB registers sit beside the core on their own clocks.
module sdb #(
  parameter int PIPES = 2
) (
  input  logic         clk_core,
  input  logic         clk_apb,
  input  logic         rst_core_n,
  input  logic         rst_apb_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [127:0] shot_data,
  input  logic         shot_valid,
  output logic         shot_ready,

  output logic [255:0] dens_data,
  output logic         dens_valid,
  output logic         dens_last,
  input  logic         dens_ready,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // core reset
  logic core_rst_n;
  logic rst;

  sdb_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  assign rst = !core_rst_n;

  // tile control signals
  logic       acc_buf;
  logic       swap;
  logic       clear_en;
  logic [6:0] clear_addr;
  logic       core_ready;
  logic       force_clock;
  logic       input_block;
  logic [7:0] bank_closed;
  logic [7:0] bank_idle;
  logic       drain_busy;
  logic       draining;

  // BIST signals
  logic        bist_request;
  logic        bist_go;
  logic        bist_done;
  logic        tile_lost;
  logic [17:0] bist_fail_map;
  logic        bist_active;
  logic [6:0]  bist_rd_addr;
  logic [6:0]  bist_wr_addr;
  logic        bist_wr_bit;
  logic        bist_exp_bit;
  logic        bist_bank_rd_en;
  logic        bist_bank_wr_en;
  logic        bist_bank_cmp_en;
  logic        bist_fifo_rd_en;
  logic        bist_fifo_wr_en;
  logic        bist_fifo_cmp_en;
  logic [15:0] bist_bank_fail;
  logic [1:0]  bist_fifo_fail;

  // shot input and FIFO
  logic                   shot_ready_q;
  logic                   fifo_wr_en;
  logic [5:0]             fifo_wr_addr;
  logic [1:0][63:0]       fifo_wr_data;
  logic [1:0]             fifo_rd_en;
  logic [1:0][5:0]        fifo_rd_addr;
  logic [1:0][63:0]       fifo_rd_data;
  logic [PIPES-1:0]       pipe_in_valid;
  logic [PIPES-1:0]       pipe_in_marker;
  logic [PIPES-1:0][51:0] pipe_in_shot;
  logic [PIPES-1:0]       pipe_in_ready;
  logic                   shot_in_idle;
  logic [1:0]             ev_shots_in;
  logic [1:0]             ev_dropped;
  logic                   ev_marker;

  sdb_shot_in #(
    .PIPES (PIPES)
  ) u_shot_in (
    .clk          (clk_core),
    .rst          (rst),
    .core_ready   (core_ready),
    .input_block  (input_block),
    .shot_data    (shot_data),
    .shot_valid   (shot_valid),
    .shot_ready_q (shot_ready_q),
    .fifo_wr_en   (fifo_wr_en),
    .fifo_wr_addr (fifo_wr_addr),
    .fifo_wr_data (fifo_wr_data),
    .fifo_rd_en   (fifo_rd_en),
    .fifo_rd_addr (fifo_rd_addr),
    .fifo_rd_data (fifo_rd_data),
    .pipe_valid   (pipe_in_valid),
    .pipe_marker  (pipe_in_marker),
    .pipe_shot    (pipe_in_shot),
    .pipe_ready   (pipe_in_ready),
    .idle         (shot_in_idle),
    .ev_shots_in  (ev_shots_in),
    .ev_dropped   (ev_dropped),
    .ev_marker    (ev_marker)
  );

  // A reset that asserts between edges must close the port before the next edge. The port has its own
  // synchronizer copy, placed at the west edge, because the main one drives the whole reset tree.
  logic shot_port_rst_n;

  sdb_reset_sync u_shot_port_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (shot_port_rst_n)
  );

  assign shot_ready = shot_ready_q & shot_port_rst_n;

  for (genvar s = 0; s < 2; s++) begin : g_fifo_ram
    sdb_ram_64x64 u_ram (
      .clk          (clk_core),
      .rd_en        (fifo_rd_en[s]),
      .rd_addr      (fifo_rd_addr[s]),
      .rd_data      (fifo_rd_data[s]),
      .wr_en        (fifo_wr_en),
      .wr_addr      (fifo_wr_addr),
      .wr_data      (fifo_wr_data[s]),
      .bist_active  (bist_active),
      .bist_rd_en   (bist_fifo_rd_en),
      .bist_wr_en   (bist_fifo_wr_en),
      .bist_rd_addr (bist_rd_addr[5:0]),
      .bist_wr_addr (bist_wr_addr[5:0]),
      .bist_wr_bit  (bist_wr_bit),
      .bist_cmp_en  (bist_fifo_cmp_en),
      .bist_exp_bit (bist_exp_bit),
      .bist_fail    (bist_fifo_fail[s])
    );
  end

  // pipes and issue
  logic [PIPES-1:0]             pipe_busy;
  logic [PIPES-1:0]             ev_clipped;
  logic [PIPES-1:0]             marker_ready;
  logic [PIPES-1:0][7:0]        upd_valid;
  logic [PIPES-1:0]             upd_marker;
  logic [PIPES-1:0]             upd_tile;
  logic [PIPES-1:0][7:0][6:0]   upd_addr;
  logic [PIPES-1:0][7:0][63:0]  upd_data;
  logic [PIPES-1:0][7:0]        pipe_credit_return;

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    logic            out_valid;
    logic            out_marker;
    logic [7:0]      out_mask;
    logic [7:0][6:0] out_addr;
    logic [7:0][63:0] out_data;
    logic            out_clipped;
    logic            out_ready;
    logic            other_marker_ready;

    sdb_pipe u_pipe (
      .clk         (clk_core),
      .rst         (rst),
      .test_mode   (test_mode),
      .force_clock (force_clock),
      .in_valid    (pipe_in_valid[p]),
      .in_marker   (pipe_in_marker[p]),
      .in_shot     (pipe_in_shot[p]),
      .in_ready    (pipe_in_ready[p]),
      .out_valid   (out_valid),
      .out_marker  (out_marker),
      .out_mask    (out_mask),
      .out_addr    (out_addr),
      .out_data    (out_data),
      .out_clipped (out_clipped),
      .out_ready   (out_ready),
      .busy        (pipe_busy[p])
    );

    // marker barrier, open at one pipe
    assign other_marker_ready = (PIPES == 1) ? 1'b1 : marker_ready[PIPES-1-p];

    sdb_issue u_issue (
      .clk                (clk_core),
      .rst                (rst),
      .in_valid           (out_valid),
      .in_marker          (out_marker),
      .in_mask            (out_mask),
      .in_addr            (out_addr),
      .in_data            (out_data),
      .in_clipped         (out_clipped),
      .in_ready           (out_ready),
      .marker_ready       (marker_ready[p]),
      .other_marker_ready (other_marker_ready),
      .credit_return      (pipe_credit_return[p]),
      .upd_valid          (upd_valid[p]),
      .upd_marker         (upd_marker[p]),
      .upd_tile           (upd_tile[p]),
      .upd_addr           (upd_addr[p]),
      .upd_data           (upd_data[p]),
      .ev_clipped         (ev_clipped[p])
    );
  end

  // crossbar
  logic [7:0][PIPES-1:0]       bank_upd_valid;
  logic [7:0][PIPES-1:0]       bank_upd_marker;
  logic [7:0][PIPES-1:0]       bank_upd_tile;
  logic [7:0][PIPES-1:0][6:0]  bank_upd_addr;
  logic [7:0][PIPES-1:0][63:0] bank_upd_data;
  logic [7:0][PIPES-1:0]       bank_credit_return;

  sdb_xbar #(
    .PIPES (PIPES)
  ) u_xbar (
    .pipe_valid         (upd_valid),
    .pipe_marker        (upd_marker),
    .pipe_tile          (upd_tile),
    .pipe_addr          (upd_addr),
    .pipe_data          (upd_data),
    .pipe_credit_return (pipe_credit_return),
    .bank_valid         (bank_upd_valid),
    .bank_marker        (bank_upd_marker),
    .bank_tile          (bank_upd_tile),
    .bank_addr          (bank_upd_addr),
    .bank_data          (bank_upd_data),
    .bank_credit_return (bank_credit_return)
  );

  // banks, buffer k of bank b in macro 2b+k
  logic [7:0]       drain_rd_en;
  logic [6:0]       drain_addr;
  logic [7:0][63:0] drain_rd_data;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [1:0]       mem_rd_en;
    logic [1:0][6:0]  mem_rd_addr;
    logic [1:0][63:0] mem_rd_data;
    logic [1:0]       mem_wr_en;
    logic [1:0][6:0]  mem_wr_addr;
    logic [1:0][63:0] mem_wr_data;

    sdb_bank #(
      .PIPES (PIPES)
    ) u_bank (
      .clk           (clk_core),
      .rst           (rst),
      .test_mode     (test_mode),
      .force_clock   (force_clock),
      .upd_valid     (bank_upd_valid[b]),
      .upd_marker    (bank_upd_marker[b]),
      .upd_tile      (bank_upd_tile[b]),
      .upd_addr      (bank_upd_addr[b]),
      .upd_data      (bank_upd_data[b]),
      .credit_return (bank_credit_return[b]),
      .acc_buf       (acc_buf),
      .closed        (bank_closed[b]),
      .swap          (swap),
      .drain_rd_en   (drain_rd_en[b]),
      .drain_addr    (drain_addr),
      .drain_rd_data (drain_rd_data[b]),
      .clear_en      (clear_en),
      .clear_addr    (clear_addr),
      .idle          (bank_idle[b]),
      .mem_rd_en     (mem_rd_en),
      .mem_rd_addr   (mem_rd_addr),
      .mem_rd_data   (mem_rd_data),
      .mem_wr_en     (mem_wr_en),
      .mem_wr_addr   (mem_wr_addr),
      .mem_wr_data   (mem_wr_data)
    );

    for (genvar k = 0; k < 2; k++) begin : g_ram
      sdb_ram_128x64 u_ram (
        .clk          (clk_core),
        .rd_en        (mem_rd_en[k]),
        .rd_addr      (mem_rd_addr[k]),
        .rd_data      (mem_rd_data[k]),
        .wr_en        (mem_wr_en[k]),
        .wr_addr      (mem_wr_addr[k]),
        .wr_data      (mem_wr_data[k]),
        .bist_active  (bist_active),
        .bist_rd_en   (bist_bank_rd_en),
        .bist_wr_en   (bist_bank_wr_en),
        .bist_rd_addr (bist_rd_addr),
        .bist_wr_addr (bist_wr_addr),
        .bist_wr_bit  (bist_wr_bit),
        .bist_cmp_en  (bist_bank_cmp_en),
        .bist_exp_bit (bist_exp_bit),
        .bist_fail    (bist_bank_fail[2*b+k])
      );
    end
  end

  // tile control
  sdb_tile_ctrl u_tile_ctrl (
    .clk             (clk_core),
    .rst             (rst),
    .bank_closed     (bank_closed),
    .bank_idle       (bank_idle),
    .shot_in_idle    (shot_in_idle),
    .pipes_idle      (!(|pipe_busy)),
    .drain_busy      (drain_busy),
    .shot_accepted   (ev_shots_in != 2'd0),
    .marker_accepted (ev_marker),
    .acc_buf         (acc_buf),
    .swap            (swap),
    .clear_en        (clear_en),
    .clear_addr      (clear_addr),
    .core_ready      (core_ready),
    .force_clock     (force_clock),
    .input_block     (input_block),
    .bist_request    (bist_request),
    .bist_done       (bist_done),
    .bist_go         (bist_go),
    .tile_lost       (tile_lost)
  );

  // drain
  logic dens_valid_q;
  logic ev_tile_done;

  sdb_drain u_drain (
    .clk          (clk_core),
    .rst          (rst),
    .test_mode    (test_mode),
    .force_clock  (force_clock),
    .start        (swap),
    .busy         (drain_busy),
    .draining     (draining),
    .bank_rd_en   (drain_rd_en),
    .bank_addr    (drain_addr),
    .bank_rd_data (drain_rd_data),
    .dens_data    (dens_data),
    .dens_valid_q (dens_valid_q),
    .dens_last    (dens_last),
    .dens_ready   (dens_ready),
    .ev_tile_done (ev_tile_done)
  );

  // own synchronizer copy at the east edge
  logic dens_port_rst_n;

  sdb_reset_sync u_dens_port_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (dens_port_rst_n)
  );

  assign dens_valid = dens_valid_q & dens_port_rst_n;

  // memory BIST
  sdb_mbist u_mbist (
    .clk           (clk_core),
    .rst           (rst),
    .bist_go       (bist_go),
    .bist_busy     (),
    .bist_done     (bist_done),
    .bist_fail_map (bist_fail_map),
    .bist_active   (bist_active),
    .bist_rd_addr  (bist_rd_addr),
    .bist_wr_addr  (bist_wr_addr),
    .bist_wr_bit   (bist_wr_bit),
    .bist_exp_bit  (bist_exp_bit),
    .bank_rd_en    (bist_bank_rd_en),
    .bank_wr_en    (bist_bank_wr_en),
    .bank_cmp_en   (bist_bank_cmp_en),
    .fifo_rd_en    (bist_fifo_rd_en),
    .fifo_wr_en    (bist_fifo_wr_en),
    .fifo_cmp_en   (bist_fifo_cmp_en),
    .bank_fail     (bist_bank_fail),
    .fifo_fail     (bist_fifo_fail)
  );

  // registers and the crossing between the clocks
  logic        req_toggle;
  logic [3:0]  req_addr;
  logic        req_write;
  logic        req_wdata;
  logic        ack_toggle;
  logic [31:0] rsp_rdata;

  sdb_core_regs #(
    .PIPES (PIPES)
  ) u_core_regs (
    .clk           (clk_core),
    .rst           (rst),
    .rst_apb_n     (rst_apb_n),
    .req_toggle    (req_toggle),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack_toggle    (ack_toggle),
    .rsp_rdata     (rsp_rdata),
    .ev_shots_in   (ev_shots_in),
    .ev_dropped    (ev_dropped),
    .ev_clipped    (ev_clipped),
    .ev_tile_done  (ev_tile_done),
    .core_ready    (core_ready),
    .tile_lost     (tile_lost),
    .draining      (draining),
    .bist_request  (bist_request),
    .bist_done     (bist_done),
    .bist_fail_map (bist_fail_map)
  );

  sdb_apb_regs u_apb_regs (
    .clk         (clk_apb),
    .rst_apb_n   (rst_apb_n),
    .rst_core_n  (rst_core_n),
    .test_mode   (test_mode),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req_toggle  (req_toggle),
    .req_addr    (req_addr),
    .req_write   (req_write),
    .req_wdata   (req_wdata),
    .ack_toggle  (ack_toggle),
    .rsp_rdata   (rsp_rdata)
  );

endmodule
