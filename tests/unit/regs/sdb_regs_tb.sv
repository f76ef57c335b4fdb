// Unit testbench of the register crossing, BIST engine and RAM wrappers

`timescale 1ps / 1ps

module tb;

  localparam int CORE_HALF = 370;
  localparam int APB_HALF = 5000;
  localparam int RESET_LENGTH = 40000;
  localparam int ACK_TIMEOUT = 200;
  localparam int BIST_CYCLES = 6 * 129 + 2;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_apb_n = 1'b1;
  logic core_rst_n;
  logic rst;

  initial begin
    #123;
    forever #CORE_HALF clk_core = !clk_core;
  end

  initial begin
    #1777;
    forever #APB_HALF clk_apb = !clk_apb;
  end

  // APB pins
  logic [11:0] paddr = 12'd0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = 32'd0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // crossing, as driven and as received
  logic        req_toggle;
  logic [3:0]  req_addr;
  logic        req_write;
  logic        req_wdata;
  logic        ack_toggle;
  logic [31:0] rsp_rdata;
  logic        core_req_toggle;
  logic [3:0]  core_req_addr;
  logic        core_req_write;
  logic        core_req_wdata;
  logic        apb_ack_toggle;
  logic [31:0] apb_rsp_rdata;

  // reset pins as each domain receives them
  logic        core_own_reset_n;
  logic        core_foreign_reset_n;
  logic        apb_own_reset_n;
  logic        apb_foreign_reset_n;

  // Every wire between the domains, and every reset pin, passes a path that the sweeps give a delay
  // of up to one core period and a synchronizer capture model. Otherwise the paths are plain wires.
  localparam longint CORE_PERIOD = 2 * CORE_HALF;
  localparam longint APB_PERIOD = 2 * APB_HALF;

  regs_crossing_path #(
    .WIDTH  (1),
    .PERIOD (CORE_PERIOD)
  ) u_path_core_own_reset (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_own_reset_n)
  );

  regs_crossing_path #(
    .WIDTH  (1),
    .PERIOD (CORE_PERIOD)
  ) u_path_core_foreign_reset (
    .clk (clk_core),
    .d   (rst_apb_n),
    .q   (core_foreign_reset_n)
  );

  regs_crossing_path #(
    .WIDTH  (1),
    .PERIOD (APB_PERIOD)
  ) u_path_apb_own_reset (
    .clk (clk_apb),
    .d   (rst_apb_n),
    .q   (apb_own_reset_n)
  );

  regs_crossing_path #(
    .WIDTH  (1),
    .PERIOD (APB_PERIOD)
  ) u_path_apb_foreign_reset (
    .clk (clk_apb),
    .d   (rst_core_n),
    .q   (apb_foreign_reset_n)
  );

  regs_crossing_path #(
    .WIDTH  (1),
    .PERIOD (CORE_PERIOD)
  ) u_path_req_toggle (
    .clk (clk_core),
    .d   (req_toggle),
    .q   (core_req_toggle)
  );

  regs_crossing_path #(
    .WIDTH  (6),
    .PERIOD (CORE_PERIOD)
  ) u_path_req_word (
    .clk (clk_core),
    .d   ({req_addr, req_write, req_wdata}),
    .q   ({core_req_addr, core_req_write, core_req_wdata})
  );

  regs_crossing_path #(
    .WIDTH  (1),
    .PERIOD (APB_PERIOD)
  ) u_path_ack_toggle (
    .clk (clk_apb),
    .d   (ack_toggle),
    .q   (apb_ack_toggle)
  );

  regs_crossing_path #(
    .WIDTH  (32),
    .PERIOD (APB_PERIOD)
  ) u_path_rsp_word (
    .clk (clk_apb),
    .d   (rsp_rdata),
    .q   (apb_rsp_rdata)
  );

  // core reset of the core side
  sdb_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (core_own_reset_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  assign rst = !core_rst_n;

  // core side
  logic [1:0]  ev_shots_in = 2'd0;
  logic [1:0]  ev_dropped = 2'd0;
  logic [1:0]  ev_clipped = 2'd0;
  logic        ev_tile_done = 1'b0;
  logic        core_ready = 1'b0;
  logic        tile_lost = 1'b0;
  logic        draining = 1'b0;
  logic        bist_request;
  logic        bist_go;
  logic        bist_busy;
  logic        bist_done;
  logic [17:0] bist_fail_map;

  // BIST to wrappers
  logic        bist_active;
  logic [6:0]  bist_rd_addr;
  logic [6:0]  bist_wr_addr;
  logic        bist_wr_bit;
  logic        bist_exp_bit;
  logic        bank_rd_en;
  logic        bank_wr_en;
  logic        bank_cmp_en;
  logic        fifo_rd_en;
  logic        fifo_wr_en;
  logic        fifo_cmp_en;
  logic [15:0] bank_fail;
  logic [1:0]  fifo_fail;

  // functional ports of the macros
  logic        mem_rd_en = 1'b0;
  logic [6:0]  mem_rd_addr = 7'd0;
  logic        mem_wr_en = 1'b0;
  logic [6:0]  mem_wr_addr = 7'd0;
  logic [63:0] mem_wr_data = 64'd0;
  logic [15:0][63:0] bank_rd_data;
  logic [1:0][63:0]  fifo_rd_data;

  sdb_apb_regs u_apb_regs (
    .clk         (clk_apb),
    .rst_apb_n   (apb_own_reset_n),
    .rst_core_n  (apb_foreign_reset_n),
    .test_mode   (1'b0),
    .apb_paddr   (paddr),
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_pwdata  (pwdata),
    .apb_prdata  (prdata),
    .apb_pready  (pready),
    .apb_pslverr (pslverr),
    .req_toggle  (req_toggle),
    .req_addr    (req_addr),
    .req_write   (req_write),
    .req_wdata   (req_wdata),
    .ack_toggle  (apb_ack_toggle),
    .rsp_rdata   (apb_rsp_rdata)
  );

  sdb_core_regs #(.PIPES(2)) u_core_regs (
    .clk           (clk_core),
    .rst           (rst),
    .rst_apb_n     (core_foreign_reset_n),
    .req_toggle    (core_req_toggle),
    .req_addr      (core_req_addr),
    .req_write     (core_req_write),
    .req_wdata     (core_req_wdata),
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

  sdb_mbist u_mbist (
    .clk           (clk_core),
    .rst           (rst),
    .bist_go       (bist_go),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail_map (bist_fail_map),
    .bist_active   (bist_active),
    .bist_rd_addr  (bist_rd_addr),
    .bist_wr_addr  (bist_wr_addr),
    .bist_wr_bit   (bist_wr_bit),
    .bist_exp_bit  (bist_exp_bit),
    .bank_rd_en    (bank_rd_en),
    .bank_wr_en    (bank_wr_en),
    .bank_cmp_en   (bank_cmp_en),
    .fifo_rd_en    (fifo_rd_en),
    .fifo_wr_en    (fifo_wr_en),
    .fifo_cmp_en   (fifo_cmp_en),
    .bank_fail     (bank_fail),
    .fifo_fail     (fifo_fail)
  );

  for (genvar m = 0; m < 16; m++) begin : g_bank
    sdb_ram_128x64 u_ram (
      .clk          (clk_core),
      .rd_en        (mem_rd_en),
      .rd_addr      (mem_rd_addr),
      .rd_data      (bank_rd_data[m]),
      .wr_en        (mem_wr_en),
      .wr_addr      (mem_wr_addr),
      .wr_data      (mem_wr_data ^ 64'(m)),
      .bist_active  (bist_active),
      .bist_rd_en   (bank_rd_en),
      .bist_wr_en   (bank_wr_en),
      .bist_rd_addr (bist_rd_addr),
      .bist_wr_addr (bist_wr_addr),
      .bist_wr_bit  (bist_wr_bit),
      .bist_cmp_en  (bank_cmp_en),
      .bist_exp_bit (bist_exp_bit),
      .bist_fail    (bank_fail[m])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_fifo
    sdb_ram_64x64 u_ram (
      .clk          (clk_core),
      .rd_en        (mem_rd_en & !mem_rd_addr[6]),
      .rd_addr      (mem_rd_addr[5:0]),
      .rd_data      (fifo_rd_data[m]),
      .wr_en        (mem_wr_en & !mem_wr_addr[6]),
      .wr_addr      (mem_wr_addr[5:0]),
      .wr_data      (mem_wr_data ^ 64'(m + 16)),
      .bist_active  (bist_active),
      .bist_rd_en   (fifo_rd_en),
      .bist_wr_en   (fifo_wr_en),
      .bist_rd_addr (bist_rd_addr[5:0]),
      .bist_wr_addr (bist_wr_addr[5:0]),
      .bist_wr_bit  (bist_wr_bit),
      .bist_cmp_en  (fifo_cmp_en),
      .bist_exp_bit (bist_exp_bit),
      .bist_fail    (fifo_fail[m])
    );
  end

  // tile control stand-in, starts BIST a few cycles after the request
  logic [5:0] go_delay;
  int         bist_requests = 0;
  int         bist_runs = 0;
  int         bist_cycles = 0;
  int         bist_last_cycles = 0;

  always @(posedge clk_core) begin
    if (rst) begin
      go_delay <= 6'd0;
      bist_go <= 1'b0;
    end else begin
      go_delay <= {go_delay[4:0], bist_request};
      bist_go <= go_delay[5];
    end
  end

  always @(posedge clk_core) begin
    if (bist_request === 1'b1) begin
      bist_requests <= bist_requests + 1;
    end
    if (bist_go === 1'b1 && bist_busy === 1'b0) begin
      bist_runs <= bist_runs + 1;
      bist_cycles <= 0;
    end else if (bist_busy === 1'b1) begin
      bist_cycles <= bist_cycles + 1;
    end
    if (bist_done === 1'b1) begin
      bist_last_cycles <= bist_cycles;
    end
  end

  // one read and one write of a macro never meet on an address at one edge
  int address_clashes = 0;

  always @(posedge clk_core) begin
    if (bist_active === 1'b1 && bank_rd_en === 1'b1 && bank_wr_en === 1'b1 && bist_rd_addr == bist_wr_addr) begin
      address_clashes <= address_clashes + 1;
    end
  end

  // APB pins seen at the clock edge
  logic        seen_pready;
  logic        seen_pslverr;
  logic [31:0] seen_prdata;

  always @(posedge clk_apb) begin
    seen_pready <= pready;
    seen_pslverr <= pslverr;
    seen_prdata <= prdata;
  end

  // results
  int errors = 0;
  int checks = 0;
  int ready_in_reset = 0;

  // no transfer completes at an edge that the APB reset reaches first
  always @(posedge clk_apb) begin
    if (apb_own_reset_n === 1'b0 && pready === 1'b1) begin
      ready_in_reset <= ready_in_reset + 1;
      if (ready_in_reset < 3) begin
        $display("FAIL %0t apb_pready high at a clk_apb edge with the APB reset asserted", $time);
      end
    end
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 200) begin
        $display("FAIL %0t %s", $time, what);
      end
    end
  endtask

  // APB master
  task automatic apb_edge();
    @(posedge clk_apb);
    #1;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error, output bit done);
    int waited;

    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    apb_edge();
    penable = 1'b1;
    waited = 0;
    done = 1'b0;
    while (!done && waited < ACK_TIMEOUT && rst_apb_n) begin
      apb_edge();
      waited++;
      done = seen_pready;
    end
    rdata = seen_prdata;
    error = seen_pslverr;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_read_expect(input logic [11:0] addr, input logic [31:0] expected, input bit expect_error);
    logic [31:0] rdata;
    bit error;
    bit done;

    apb_access(1'b0, addr, 32'd0, rdata, error, done);
    check(done, $sformatf("read %03h completes", addr));
    check(error == expect_error, $sformatf("read %03h pslverr %0d, expected %0d", addr, error, expect_error));
    check(rdata === expected, $sformatf("read %03h gives %08h, expected %08h", addr, rdata, expected));
  endtask

  task automatic apb_write_expect(input logic [11:0] addr, input logic [31:0] data, input bit expect_error);
    logic [31:0] rdata;
    bit error;
    bit done;

    apb_access(1'b1, addr, data, rdata, error, done);
    check(done, $sformatf("write %03h completes", addr));
    check(error == expect_error, $sformatf("write %03h pslverr %0d, expected %0d", addr, error, expect_error));
  endtask

  // event driver and expected counters
  int expected_shots_in = 0;
  int expected_dropped = 0;
  int expected_clipped = 0;
  int expected_tiles = 0;

  task automatic drive_events(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk_core);
      #1;
      ev_shots_in = 2'($urandom_range(0, 2));
      ev_dropped = 2'($urandom_range(0, 2));
      ev_clipped = 2'($urandom_range(0, 3));
      ev_tile_done = ($urandom_range(0, 15) == 0);
      expected_shots_in += ev_shots_in;
      expected_dropped += ev_dropped;
      expected_clipped += ev_clipped[0] + ev_clipped[1];
      expected_tiles += ev_tile_done;
    end
    @(posedge clk_core);
    #1;
    ev_shots_in = 2'd0;
    ev_dropped = 2'd0;
    ev_clipped = 2'd0;
    ev_tile_done = 1'b0;
    repeat (4) @(posedge clk_core);
  endtask

  task automatic clear_expected();
    expected_shots_in = 0;
    expected_dropped = 0;
    expected_clipped = 0;
    expected_tiles = 0;
  endtask

  task automatic check_counters();
    apb_read_expect(12'h020, 32'(expected_shots_in), 1'b0);
    apb_read_expect(12'h024, 32'(expected_dropped), 1'b0);
    apb_read_expect(12'h028, 32'(expected_clipped), 1'b0);
    apb_read_expect(12'h02C, 32'(expected_tiles), 1'b0);
  endtask

  // reset pulses of the minimum length
  task automatic pulse_core_reset();
    rst_core_n = 1'b0;
    #RESET_LENGTH;
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_apb_reset();
    rst_apb_n = 1'b0;
    #RESET_LENGTH;
    rst_apb_n = 1'b1;
  endtask

  task automatic wait_core_up();
    repeat (4) apb_edge();
    core_ready = 1'b1;
  endtask

  // planted fault, as given to the macro models
  logic [17:0] expected_fail_map;
  int          fault_128_addr;
  int          fault_128_bit;
  int          fault_64_addr;
  int          fault_64_bit;
  bit          fault_128;
  bit          fault_64;
  string       fault_text;

  task automatic read_fault_plusargs();
    fault_128 = $value$plusargs("ram_fault_128=%s", fault_text);
    if (fault_128) begin
      void'($sscanf(fault_text, "%d:%d", fault_128_addr, fault_128_bit));
    end
    fault_64 = $value$plusargs("ram_fault_64=%s", fault_text);
    if (fault_64) begin
      void'($sscanf(fault_text, "%d:%d", fault_64_addr, fault_64_bit));
    end
    expected_fail_map = {{2{fault_64}}, {16{fault_128}}};
  endtask

  // functional fill and read-back of every macro word
  task automatic fill_macros();
    for (int a = 0; a < 128; a++) begin
      @(posedge clk_core);
      #1;
      mem_wr_en = 1'b1;
      mem_wr_addr = 7'(a);
      mem_wr_data = {$urandom, $urandom};
    end
    @(posedge clk_core);
    #1;
    mem_wr_en = 1'b0;
  endtask

  task automatic check_macros_zero();
    logic [63:0] bank_expected;
    logic [63:0] fifo_expected;
    int          wrong;

    wrong = 0;
    for (int a = 0; a <= 128; a++) begin
      @(posedge clk_core);
      #1;
      if (a > 0) begin
        bank_expected = (fault_128 && a - 1 == fault_128_addr) ? 64'd1 << fault_128_bit : 64'd0;
        fifo_expected = (fault_64 && a - 1 == fault_64_addr) ? 64'd1 << fault_64_bit : 64'd0;
        for (int m = 0; m < 16; m++) begin
          wrong += int'(bank_rd_data[m] !== bank_expected);
        end
        for (int m = 0; m < 2; m++) begin
          wrong += int'(a <= 64 && fifo_rd_data[m] !== fifo_expected);
        end
      end
      mem_rd_en = a < 128;
      mem_rd_addr = 7'(a);
    end
    mem_rd_en = 1'b0;
    check(wrong == 0, $sformatf("%0d macro words differ from zero after BIST", wrong));
  endtask

  // BIST through APB
  task automatic run_bist(input bit with_restart);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    int          polls;
    int          requests_before;

    requests_before = bist_requests;
    apb_write_expect(12'h014, 32'd1, 1'b0);
    apb_read_expect(12'h014, 32'd0, 1'b0);
    if (with_restart) begin
      apb_write_expect(12'h014, 32'd1, 1'b0);
    end
    polls = 0;
    rdata = 32'd0;
    while (rdata[2] !== 1'b1 && polls < 100) begin
      apb_access(1'b0, 12'h010, 32'd0, rdata, error, done);
      check(done && !error, "STATUS poll completes");
      check(rdata[2] === 1'b1 || rdata[1] === 1'b1, "STATUS shows busy until done");
      polls++;
    end
    check(rdata[2] === 1'b1 && rdata[1] === 1'b0, $sformatf("STATUS %08h after BIST", rdata));
    check(rdata[3] === |expected_fail_map, $sformatf("STATUS bist_fail %0d", rdata[3]));
    check(bist_requests == requests_before + 1, "one BIST request per start, none while busy");
    apb_read_expect(12'h018, 32'(expected_fail_map), 1'b0);
    check(bist_last_cycles == BIST_CYCLES, $sformatf("BIST took %0d cycles, expected %0d", bist_last_cycles, BIST_CYCLES));
    check(address_clashes == 0, "no read and write of one address at one edge");
  endtask

  // a core-backed read with a core reset at a chosen offset
  task automatic core_reset_during_read(input int offset);
    logic [31:0] rdata;
    bit          error;
    bit          done;

    fork
      apb_access(1'b0, 12'h020, 32'd0, rdata, error, done);
      begin
        repeat (offset) @(posedge clk_core);
        #1;
        core_ready = 1'b0;
        pulse_core_reset();
      end
    join
    check(done, $sformatf("offset %0d: read during core reset completes", offset));
    check((error && rdata === 32'd0) || (!error && rdata === 32'(expected_shots_in)),
          $sformatf("offset %0d: read during core reset gives %08h err %0d", offset, rdata, error));
    clear_expected();

    // access in the first cycle after the reset ends
    apb_access(1'b0, 12'h024, 32'd0, rdata, error, done);
    check(done && rdata === 32'd0,
          $sformatf("offset %0d: first access after core reset gives %08h err %0d", offset, rdata, error));
    wait_core_up();
    drive_events(5 + offset % 7);
    apb_read_expect(12'h020, 32'(expected_shots_in), 1'b0);
    apb_read_expect(12'h02C, 32'(expected_tiles), 1'b0);
  endtask

  // a core-backed access abandoned by an APB reset at a chosen offset
  task automatic apb_reset_during_access(input int offset, input bit write_bist);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    int          requests_before;

    requests_before = bist_requests;
    // the master is reset with the slave and drops the access
    fork
      apb_access(write_bist, write_bist ? 12'h014 : 12'h024, 32'd1, rdata, error, done);
      begin
        repeat (offset) @(posedge clk_core);
        #1;
        pulse_apb_reset();
      end
    join

    // access in the first cycle after the reset ends
    apb_read_expect(12'h004, 32'd0, 1'b0);
    apb_read_expect(12'h024, 32'(expected_dropped), 1'b0);
    check(bist_requests <= requests_before + int'(write_bist),
          $sformatf("offset %0d: %0d BIST requests from one write", offset, bist_requests - requests_before));
    rdata = 32'h2;
    while (rdata[1] === 1'b1) begin
      apb_access(1'b0, 12'h010, 32'd0, rdata, error, done);
    end
  endtask

  // Internal probes
  // The other domain's reset as the flops of each side see it, after that side's synchronizer. These
  // are the only names from inside the design that the bench uses.
  logic apb_side_core_reset_n;
  logic core_side_apb_reset_n;

  assign apb_side_core_reset_n = u_apb_regs.core_up;
  assign core_side_apb_reset_n = u_core_regs.apb_rst_n;

  // The foreign reset drives synchronous resets of running flops, so it may change only at an edge
  // of the clock of the flops that it reaches. Side 0 is the APB side, side 1 the core side.
  string  side_name [2] = '{"core reset seen by the APB flops", "APB reset seen by the core flops"};
  string  side_clock [2] = '{"clk_apb", "clk_core"};
  longint side_edge_time [2] = '{-1, -1};
  int     side_changes [2] = '{0, 0};
  int     side_off_edge [2] = '{0, 0};
  bit     edge_checks_armed = 1'b0;

  function automatic void foreign_reset_change(input int side, input logic value);
    if (!edge_checks_armed) begin
      return;
    end
    side_changes[side]++;
    if ($time != side_edge_time[side]) begin
      side_off_edge[side]++;
      if (side_off_edge[side] <= 3) begin
        $display("FAIL %0t %s changed to %b %0d ps after a %s edge", $time, side_name[side], value,
                 $time - side_edge_time[side], side_clock[side]);
      end
    end
  endfunction

  always @(posedge clk_apb) side_edge_time[0] = $time;
  always @(posedge clk_core) side_edge_time[1] = $time;
  always @(apb_side_core_reset_n) foreign_reset_change(0, apb_side_core_reset_n);
  always @(core_side_apb_reset_n) foreign_reset_change(1, core_side_apb_reset_n);

  // Crossing paths of the sweeps
  localparam int PATHS_IDEAL = 0;
  localparam int PATHS_RANDOM = 1;
  localparam int PATHS_FOREIGN_LATE = 2;

  function automatic longint path_delay(input int paths, input bit foreign_reset);
    if (paths == PATHS_RANDOM) begin
      return $urandom_range(740, 0);
    end
    if (paths == PATHS_FOREIGN_LATE && foreign_reset) begin
      return 740;
    end
    return 0;
  endfunction

  task automatic set_paths(input int paths);
    bit     enable;
    longint window;

    enable = paths != PATHS_IDEAL;
    window = enable ? 60 : 0;
    u_path_core_own_reset.configure(enable, path_delay(paths, 1'b0), window);
    u_path_core_foreign_reset.configure(enable, path_delay(paths, 1'b1), window);
    u_path_apb_own_reset.configure(enable, path_delay(paths, 1'b0), window);
    u_path_apb_foreign_reset.configure(enable, path_delay(paths, 1'b1), window);
    u_path_req_toggle.configure(enable, path_delay(paths, 1'b0), window);
    u_path_ack_toggle.configure(enable, path_delay(paths, 1'b0), window);
    u_path_req_word.configure(enable, path_delay(paths, 1'b0), 0);
    u_path_rsp_word.configure(enable, path_delay(paths, 1'b0), 0);
  endtask

  function automatic int late_captures();
    return u_path_core_own_reset.late_captures + u_path_core_foreign_reset.late_captures
         + u_path_apb_own_reset.late_captures + u_path_apb_foreign_reset.late_captures
         + u_path_req_toggle.late_captures + u_path_ack_toggle.late_captures;
  endfunction

  // Reset sweeps
  // One core-backed access is started at an APB edge, and one reset pin falls at an offset from the
  // edge at which the slave takes the access. SHOTS_IN counts up by two in every core cycle, so each
  // read that the core serves loads a new value into the return word. A change of the return word
  // marks a read served, a stale word shows, and a read served twice or after the reset shows as an
  // extra change. A BIST start served again once BIST is idle shows as a second BIST request.
  int          sweep_step;
  int          seed;
  int          directed_errors;
  int          directed_checks;
  int          directed_bist_runs;
  int          sweep_points = 0;
  string       sweep_results [$];
  int          reads_served = 0;
  logic [31:0] last_served;
  logic [31:0] served_words [$];
  longint      core_release_time = 0;

  always @(rsp_rdata) begin
    reads_served++;
    last_served = rsp_rdata;
    served_words.push_back(rsp_rdata);
  end

  always @(posedge rst_core_n) core_release_time = $time;

  // A read of SHOTS_IN that must complete with the word the core loaded for it
  task automatic served_read(input string what);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    int          served_before;

    served_before = reads_served;
    apb_access(1'b0, 12'h020, 32'd0, rdata, error, done);
    check(done && !error, $sformatf("%s: SHOTS_IN read completes %0d pslverr %0d", what, done, error));
    check(reads_served == served_before + 1, $sformatf("%s: SHOTS_IN read served %0d times", what,
                                                       reads_served - served_before));
    check(rdata === last_served, $sformatf("%s: SHOTS_IN read gives %08h, the core loaded %08h", what, rdata,
                                           last_served));
  endtask

  // Leaves both toggles at rest at `parity`
  task automatic prepare_pair(input bit parity, input string what);
    served_read(what);
    if (req_toggle !== parity) begin
      served_read(what);
    end
    repeat (2) apb_edge();
    check(req_toggle === parity && ack_toggle === parity,
          $sformatf("%s: toggles %b %b at rest, %b expected", what, req_toggle, ack_toggle, parity));
  endtask

  task automatic sweep_point(input bit core, input bit write, input bit parity, input int offset);
    logic [31:0] rdata;
    logic [31:0] stale;
    bit          error;
    bit          done;
    bit          first_ok;
    int          requests_before;
    int          requests_at_release;
    int          served_before;
    int          served_at_release;
    string       what;
    string       reset_name;
    string       access_name;

    reset_name = "APB";
    if (core) begin
      reset_name = "core";
    end
    access_name = "read";
    if (write) begin
      access_name = "BIST start";
    end
    what = $sformatf("%s reset at %0d ps, %s, parity %b", reset_name, offset, access_name, parity);

    // Words loaded before a core reset stay above any that the restarted counter reaches in a point.
    if (core) begin
      while ($time - core_release_time < 400 * CORE_PERIOD) begin
        @(posedge clk_core);
      end
    end
    prepare_pair(parity, what);
    requests_before = bist_requests;
    served_before = reads_served;
    stale = last_served;

    // the access and the reset
    apb_edge();
    fork
      apb_access(write, write ? 12'h014 : 12'h020, 32'd1, rdata, error, done);
      begin
        #(2 * APB_PERIOD - 1 + offset);
        if (core) begin
          core_ready = 1'b0;
          pulse_core_reset();
        end else begin
          pulse_apb_reset();
        end
      end
    join
    requests_at_release = bist_requests;
    served_at_release = reads_served;

    if (core) begin
      check(done, {what, ": access completes"});
    end
    if (done && error) begin
      check(core, {what, ": pslverr though the core was not reset"});
      check(rdata === 32'd0, $sformatf("%s: pslverr with prdata %08h", what, rdata));
    end
    if (done && !error && !write) begin
      check(served_at_release > served_before && rdata !== stale && rdata === served_words[served_before],
            $sformatf("%s: read completes with %08h, the word before the access was %08h", what, rdata, stale));
    end
    check(served_at_release - served_before <= int'(!write),
          $sformatf("%s: %0d reads served for one access", what, served_at_release - served_before));

    // access in the first cycle after the reset ends
    apb_access(1'b0, 12'h020, 32'd0, rdata, error, done);
    first_ok = done && !error;
    check(done, {what, ": first access after the reset completes"});
    check(!error || core, {what, ": first access after the reset gives pslverr"});
    check(!error || rdata === 32'd0, $sformatf("%s: first access after the reset, pslverr with %08h", what, rdata));
    check(!first_ok || rdata === last_served, $sformatf("%s: first access after the reset gives %08h, the core loaded %08h",
                                                        what, rdata, last_served));

    // the pair at rest, and nothing served afterwards but what was asked for
    wait_core_up();
    repeat (6) apb_edge();
    check(req_toggle === ack_toggle, $sformatf("%s: toggles %b %b at rest after the reset", what, req_toggle, ack_toggle));
    check(reads_served == served_at_release + int'(first_ok),
          $sformatf("%s: %0d reads served after the reset for %0d asked", what, reads_served - served_at_release,
                    int'(first_ok)));
    served_read(what);
    check(bist_requests == requests_at_release, $sformatf("%s: %0d BIST requests after the reset ended", what,
                                                          bist_requests - requests_at_release));
    check(bist_requests <= requests_before + int'(write), $sformatf("%s: %0d BIST requests from one access", what,
                                                                     bist_requests - requests_before));
    while (bist_busy === 1'b1) begin
      @(posedge clk_core);
    end
    sweep_points++;
  endtask

  // Offsets run from one APB cycle before the access is taken to four after it
  task automatic reset_sweep(input bit core, input bit write, input int paths, input int step);
    int    errors_before;
    int    points_before;
    int    late_before;
    string name;

    if (core) begin
      name = "core reset";
    end else begin
      name = "APB reset";
    end
    if (write) begin
      name = {name, ", BIST start"};
    end else begin
      name = {name, ", read"};
    end
    if (paths == PATHS_RANDOM) begin
      name = {name, ", random path delays"};
    end else if (paths == PATHS_FOREIGN_LATE) begin
      name = {name, ", foreign resets 740 ps late"};
    end else begin
      name = {name, ", ideal paths"};
    end

    errors_before = errors;
    points_before = sweep_points;
    late_before = late_captures();
    for (int offset = -APB_PERIOD; offset < 4 * APB_PERIOD; offset += step) begin
      set_paths(paths);
      sweep_point(core, write, ((offset + APB_PERIOD) / step) % 2 == 1, offset);
    end
    set_paths(PATHS_IDEAL);
    sweep_results.push_back($sformatf("RESULT %s sweep (%s): %0d points, %0d late captures, %0d errors",
                                      errors == errors_before ? "PASS" : "FAIL", name, sweep_points - points_before,
                                      late_captures() - late_before, errors - errors_before));
  endtask

  initial begin
    logic [31:0] rdata;
    bit          error;
    bit          done;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    read_fault_plusargs();

    // Both resets fall just after time zero, because the synchronizers clear
    // on the falling edge of their reset input.
    #1;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    #RESET_LENGTH;
    edge_checks_armed = 1'b1;
    rst_apb_n = 1'b1;
    #3000;
    rst_core_n = 1'b1;
    wait_core_up();
    repeat (2) apb_edge();
    check(pready === 1'b0 && pslverr === 1'b0 && prdata === 32'd0, "APB outputs known and idle after reset");
    check(bist_busy === 1'b0 && bist_active === 1'b0 && bist_request === 1'b0, "BIST controls known after reset");

    // local registers and decode
    apb_read_expect(12'h000, 32'h5344_4201, 1'b0);
    apb_read_expect(12'h004, 32'd0, 1'b0);
    apb_write_expect(12'h004, 32'hA5C3_0F96, 1'b0);
    apb_read_expect(12'h004, 32'hA5C3_0F96, 1'b0);
    apb_write_expect(12'h000, 32'h0, 1'b0);
    apb_read_expect(12'h000, 32'h5344_4201, 1'b0);
    apb_read_expect(12'h008, 32'd0, 1'b1);
    apb_read_expect(12'h01C, 32'd0, 1'b1);
    apb_read_expect(12'h030, 32'd0, 1'b1);
    apb_read_expect(12'h002, 32'd0, 1'b1);
    apb_write_expect(12'hFFC, 32'h1, 1'b1);

    // status and counters through the crossing
    draining = 1'b1;
    tile_lost = 1'b1;
    apb_read_expect(12'h010, 32'h31, 1'b0);
    draining = 1'b0;
    tile_lost = 1'b0;
    apb_read_expect(12'h010, 32'h01, 1'b0);
    drive_events(300);
    check_counters();
    apb_write_expect(12'h020, 32'h0, 1'b0);
    apb_read_expect(12'h020, 32'(expected_shots_in), 1'b0);

    // BIST over prefilled macros, with a second start while busy
    fill_macros();
    run_bist(1'b1);
    check_macros_zero();
    run_bist(1'b0);

    // core-backed access while the core is held in reset
    rst_core_n = 1'b0;
    core_ready = 1'b0;
    repeat (2) apb_edge();
    apb_read_expect(12'h010, 32'd0, 1'b1);
    apb_read_expect(12'h018, 32'd0, 1'b1);
    apb_write_expect(12'h014, 32'd1, 1'b1);
    apb_read_expect(12'h000, 32'h5344_4201, 1'b0);
    apb_read_expect(12'h004, 32'hA5C3_0F96, 1'b0);
    rst_core_n = 1'b1;
    clear_expected();
    wait_core_up();
    check_counters();
    apb_read_expect(12'h018, 32'd0, 1'b0);
    apb_read_expect(12'h010, 32'h01, 1'b0);

    // core reset alone in each phase of a core-backed read
    drive_events(20);
    for (int offset = 0; offset < 130; offset++) begin
      core_reset_during_read(offset);
    end
    apb_read_expect(12'h004, 32'hA5C3_0F96, 1'b0);

    // APB reset alone in each phase of a read and of a BIST start
    drive_events(20);
    for (int offset = 0; offset < 130; offset++) begin
      apb_reset_during_access(offset, offset % 2 == 1);
    end
    check_counters();

    // a completed BIST start, the last request, is never replayed by a reset of
    // either side, with the toggles at either parity
    for (int parity = 0; parity < 2; parity++) begin
      int requests_before;

      if (parity == 1) begin
        apb_read_expect(12'h010, 32'h01, 1'b0);
      end

      apb_write_expect(12'h014, 32'd1, 1'b0);
      wait (bist_done === 1'b1);
      requests_before = bist_requests;
      pulse_apb_reset();
      repeat (8) apb_edge();
      check(bist_requests == requests_before, "no BIST request after an APB reset");
      apb_read_expect(12'h020, 32'(expected_shots_in), 1'b0);
      if (parity == 1) begin
        apb_read_expect(12'h010, 32'h05 | 32'(|expected_fail_map) << 3, 1'b0);
      end

      apb_write_expect(12'h014, 32'd1, 1'b0);
      wait (bist_done === 1'b1);
      requests_before = bist_requests;
      core_ready = 1'b0;
      pulse_core_reset();
      clear_expected();
      wait_core_up();
      repeat (8) apb_edge();
      check(bist_requests == requests_before, "no BIST request after a core reset");
      apb_read_expect(12'h010, 32'h01, 1'b0);
    end

    // both resets together
    fork
      pulse_apb_reset();
      pulse_core_reset();
    join
    core_ready = 1'b0;
    apb_access(1'b0, 12'h010, 32'd0, rdata, error, done);
    check(done && rdata === 32'd0, "first access after both resets");
    wait_core_up();
    apb_read_expect(12'h004, 32'd0, 1'b0);
    apb_read_expect(12'h010, 32'h01, 1'b0);
    drive_events(50);
    check_counters();

    check(ready_in_reset == 0, $sformatf("pready high at %0d edges during an APB reset", ready_in_reset));
    directed_errors = errors;
    directed_checks = checks;
    directed_bist_runs = bist_runs;

    // Each reset alone against a read and a BIST start, with ideal paths, then with path delays and
    // late captures in every synchronizer
    if (!$value$plusargs("sweep_step=%d", sweep_step)) begin
      sweep_step = 29;
    end
    ev_shots_in = 2'd2;
    for (int paths = PATHS_IDEAL; paths <= PATHS_FOREIGN_LATE; paths++) begin
      for (int kind = 0; kind < 4; kind++) begin
        reset_sweep(kind < 2, kind % 2 == 1, paths, sweep_step);
      end
    end
    ev_shots_in = 2'd0;
    check(ready_in_reset == 0, $sformatf("pready high at %0d edges during an APB reset", ready_in_reset));

    $display("RESULT %s directed: checks %0d errors %0d bist_runs %0d bist_cycles %0d",
             directed_errors == 0 ? "PASS" : "FAIL", directed_checks, directed_errors, directed_bist_runs, bist_last_cycles);
    foreach (sweep_results[i]) begin
      $display("%s", sweep_results[i]);
    end
    $display("RESULT %s foreign reset on its own clock: APB side %0d of %0d changes off a clk_apb edge, core side %0d of %0d off a clk_core edge",
             side_off_edge[0] + side_off_edge[1] == 0 ? "PASS" : "FAIL", side_off_edge[0], side_changes[0],
             side_off_edge[1], side_changes[1]);
    check(side_off_edge[0] + side_off_edge[1] == 0, "foreign reset changes only at an edge of its own clock");
    $display("RESULT %s checks %0d errors %0d", errors == 0 ? "PASS" : "FAIL", checks, errors);
    if (errors != 0) begin
      $error("unit bench failed");
    end
    $finish;
  end

  initial begin
    #(64'd100_000_000_000);
    $error("time-out");
    $finish;
  end

endmodule
