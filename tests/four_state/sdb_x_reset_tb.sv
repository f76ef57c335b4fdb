// Four-state reset bench: sdb starts with every flop and macro word unknown

`timescale 1ns/1ps

module sdb_x_reset_tb;

  localparam real CORE_PERIOD_NS = 0.7407;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real RESET_NS = 4 * APB_PERIOD_NS;
  localparam int CLEAR_CYCLES = 128;
  localparam int TILE_BEATS = 256;
  localparam int REPORT_LIMIT = 10;

  logic         clk_core = 1'b0;
  logic         clk_apb = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_apb_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [127:0] shot_data = '0;
  logic         shot_valid = 1'b0;
  logic         shot_ready;
  logic [255:0] dens_data;
  logic         dens_valid;
  logic         dens_last;
  logic         dens_ready = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  sdb dut (.*);

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #3.3;
    forever #(APB_PERIOD_NS / 2.0) clk_apb = ~clk_apb;
  end

  // Failures

  logic [31:0] id_value;
  int unknowns = 0;
  int errors = 0;
  int unknown_count [string];
  realtime unknown_first [string];

  function automatic void fail(string message);
    errors++;
    if (errors <= 4 * REPORT_LIMIT) $error("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void unknown(string name, logic [255:0] value, int width);
    unknowns++;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      unknown_first[name] = $realtime;
    end
    unknown_count[name]++;
    if (unknowns <= REPORT_LIMIT) begin
      $error("%0.3f ns: %s is unknown (%0h)", $realtime, name, value[255:0] & ((256'd1 << width) - 1));
    end
  endfunction

  // Port checks and the drain sink
  // Ports are sampled at the falling edge, half a cycle from the edges where the design and the
  // bench change them, so that a netlist without delays gives the same samples as the RTL.
  // A stitched netlist drives scan_out from the last flop of each chain, which has no reset (no scan flop of
  // the kit has one) and stays unknown until the first shift, so scan_out is checked only where it is tied.
  bit stitched = $test$plusargs("stitched");
  bit in_reset_checks = 1'b0;
  bit after_reset_checks = 1'b0;
  int beats = 0;
  int tiles = 0;
  int sink_cycle = 0;

  always @(negedge clk_core) begin
    if (in_reset_checks || after_reset_checks) begin
      if ($isunknown(shot_ready)) unknown("shot_ready", shot_ready, 1);
      if ($isunknown(dens_valid)) unknown("dens_valid", dens_valid, 1);
      if ($isunknown(dens_last)) unknown("dens_last", dens_last, 1);
      if ($isunknown(apb_pready)) unknown("apb_pready", apb_pready, 1);
      if ($isunknown(apb_pslverr)) unknown("apb_pslverr", apb_pslverr, 1);
      if (!stitched && $isunknown(scan_out)) unknown("scan_out", scan_out, 16);
      if (dens_valid === 1'b1 && $isunknown(dens_data)) unknown("dens_data with dens_valid", dens_data, 256);
    end
    if (in_reset_checks && (shot_ready !== 1'b0 || dens_valid !== 1'b0 || apb_pready !== 1'b0)) begin
      fail($sformatf("port open in reset: shot_ready %b, dens_valid %b, apb_pready %b", shot_ready, dens_valid,
                     apb_pready));
    end
    if (after_reset_checks && dens_valid === 1'b1 && dens_ready) begin
      beats++;
      if (dens_last !== (beats % TILE_BEATS == 0)) fail($sformatf("dens_last %b on beat %0d", dens_last, beats));
      if (dens_last === 1'b1) tiles++;
    end
  end

  // dens_ready low one cycle in three
  always @(posedge clk_core) begin
    sink_cycle++;
    #0.1;
    dens_ready = (sink_cycle % 3) != 0;
  end

  // APB master

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waited;
    @(posedge clk_apb);
    #1.0;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge clk_apb);
    #1.0;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_apb);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 100);
    rdata = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) fail($sformatf("APB access to 0x%03h never completed", address));
    if ($isunknown(apb_prdata)) unknown($sformatf("apb_prdata of 0x%03h", address), apb_prdata, 32);
    @(posedge clk_apb);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0 || data !== expected) begin
      fail($sformatf("read of 0x%03h: 0x%08h, pslverr %b; expected 0x%08h", address, data, error, expected));
    end
  endtask

  // Shot source

  function automatic logic [63:0] shot(int x, int y, int w, int h);
    logic [63:0] slot;
    slot = '0;
    slot[1:0] = 2'd1;
    slot[19:6] = x[13:0];
    slot[33:20] = y[13:0];
    slot[43:34] = w[9:0];
    slot[53:44] = h[9:0];
    return slot;
  endfunction

  task automatic send(input logic [127:0] beat);
    @(posedge clk_core);
    #0.1;
    shot_data = beat;
    shot_valid = 1'b1;
    do @(negedge clk_core); while (shot_ready !== 1'b1);
    @(posedge clk_core);
    #0.1;
    shot_valid = 1'b0;
    shot_data = '0;
  endtask

  task automatic wait_beats(input int target);
    int count;
    count = 0;
    while (beats < target && count < 4000) begin
      @(posedge clk_core);
      count++;
    end
    if (beats < target) fail($sformatf("%0d beats drained, %0d expected", beats, target));
  endtask

  // Sequence

  initial begin
    int cycles;
    logic [31:0] data;
    logic error;

    // The design's assertions judge nothing until the reset has acted.
    $assertoff;

    // some cycles from the unknown start, then both resets at their minimum length
    repeat (12) @(posedge clk_core);
    #0.23;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    #(2 * APB_PERIOD_NS);
    in_reset_checks = 1'b1;
    #(RESET_NS - 2 * APB_PERIOD_NS);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    in_reset_checks = 1'b0;
    after_reset_checks = 1'b1;
    $asserton;

    // post-reset clear
    cycles = 0;
    while (shot_ready !== 1'b1 && cycles < 3 * CLEAR_CYCLES) begin
      @(negedge clk_core);
      cycles++;
    end
    if (shot_ready !== 1'b1) fail($sformatf("shot_ready low %0d cycles after the reset", cycles));
    else if (cycles < CLEAR_CYCLES) fail($sformatf("shot_ready rose %0d cycles after the reset", cycles));
    else $display("shot_ready rose %0d core cycles after the reset", cycles);

    // local and core-backed registers
    // A metal change raises the ID's revision, which the run then names with +id=HEX.
    if (!$value$plusargs("id=%h", id_value)) id_value = 32'h5344_4201;
    expect_read(12'h000, id_value);
    expect_read(12'h004, 32'h0);
    expect_read(12'h010, 32'h1);
    apb_access(1'b1, 12'h004, 32'hA5C3_0F96, data, error);
    expect_read(12'h004, 32'hA5C3_0F96);
    expect_read(12'h018, 32'h0);
    expect_read(12'h020, 32'h0);
    expect_read(12'h024, 32'h0);
    expect_read(12'h028, 32'h0);
    expect_read(12'h02C, 32'h0);
    apb_access(1'b0, 12'h100, '0, data, error);
    if (error !== 1'b1) fail("no pslverr from an unmapped address");

    // an empty tile, then one with shots in both slots
    send({64'd0, 64'd2});
    wait_beats(TILE_BEATS);
    for (int b = 0; b < 6; b++) send({shot(700 + 300 * b, 900, 300, 200), shot(4000, 300 + 500 * b, 128, 640)});
    send({64'd0, 64'd2});
    wait_beats(2 * TILE_BEATS);
    expect_read(12'h020, 32'd12);
    expect_read(12'h02C, 32'd2);
    repeat (20) @(posedge clk_core);

    if (tiles != 2) fail($sformatf("%0d tiles drained, 2 expected", tiles));
    foreach (unknown_count[name]) begin
      $display("unknown: %s in %0d samples from %0.3f ns", name, unknown_count[name], unknown_first[name]);
    end
    if (errors == 0 && unknowns == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL: %0d unknown samples, %0d other errors", unknowns, errors);
    $finish;
  end

  initial begin
    #100us;
    $error("watchdog: still running at 100 us");
    $finish;
  end

endmodule
