// Directed bench of the core units through the top: latency, drain order and flow control, model tiles
`timescale 1ps/1ps

module sdb_core_tb #(
  parameter int    PIPES = 2,
  parameter string CASES = "tests/cases"
);

  localparam int CORE_PERIOD = 740;
  localparam int APB_PERIOD = 10000;
  localparam int MODEL_BEATS_IN = 632;
  localparam int MODEL_BEATS_OUT = 1024;
  localparam logic [127:0] MARKER_BEAT = 128'h2;

  // Two rectangles over cells (0..2, 0..2), one in each slot, so both pipes hit the same words; their
  // sum saturates, and the second add takes the first one's value from the write stage.
  localparam logic [63:0]  FULL_SHOT = {10'd0, 10'd768, 10'd768, 14'd0, 14'd0, 2'd0, 2'd0, 2'd1};
  localparam logic [255:0] FULL_BEAT_0 = {64'd0, {3{64'h0000_ffff_ffff_ffff}}};

  // ports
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

  sdb #(.PIPES(PIPES)) dut (.*);

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(APB_PERIOD / 2) clk_apb = !clk_apb;

  // expected data
  logic [127:0] model_shots [MODEL_BEATS_IN];
  logic [255:0] model_beats [MODEL_BEATS_OUT];
  logic [31:0]  model_counters [4];

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("CORE BENCH FAIL at cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // swap held back by a drain still reading
  int   contention_cycles = 0;
  logic out_of_reset = 1'b0;
  int   bist_ready_cycles = 0;

  always @(posedge clk_core) begin
    if ((&dut.bank_closed) && dut.drain_busy) begin
      contention_cycles++;
    end
    if (out_of_reset && dut.u_tile_ctrl.bist_state != 0 && shot_ready) begin
      bist_ready_cycles++;
    end
  end

  // beat monitor
  int           taken_beats = 0;
  int           first_valid_cycle = -1;
  int           last_taken_cycle = -1;
  int           longest_gap = 0;
  logic         expect_model = 1'b0;
  int           model_index = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && $isunknown({dens_valid, shot_ready})) begin
      fail("unknown valid or ready");
    end
    if (dens_valid && first_valid_cycle < 0) begin
      first_valid_cycle = cycle;
    end
    if (dens_valid && dens_ready) begin
      if (dens_last != (taken_beats % 256 == 255)) begin
        fail($sformatf("dens_last %0b at beat %0d", dens_last, taken_beats));
      end
      if (expect_model) begin
        if (dens_data !== model_beats[model_index]) begin
          fail($sformatf("model beat %0d: got %h expected %h", model_index, dens_data, model_beats[model_index]));
        end
        model_index++;
      end else if (dens_data !== ((taken_beats == 256) ? FULL_BEAT_0 : 256'd0)) begin
        fail($sformatf("directed tile beat %0d: got %h", taken_beats, dens_data));
      end
      taken_beats++;
      last_taken_cycle = cycle;
    end
  end

  // APB access, driven and sampled at the falling edge
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data);
    @(negedge clk_apb);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write_data;
    apb_psel = 1'b1;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    do begin
      @(negedge clk_apb);
    end while (!apb_pready);
    read_data = apb_prdata;
    if (apb_pslverr) begin
      fail($sformatf("pslverr at %h", address));
    end
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'd0, data);
  endtask

  // BIST start, then STATUS polled until done
  task automatic run_bist(output logic [31:0] status);
    apb_access(1'b1, 12'h014, 32'h1, status);
    do begin
      apb_read(12'h010, status);
    end while (status[1] || !status[2]);
  endtask

  // One beat on the shot port, entered just after a falling edge and held until taken. The accept
  // cycle is the count of rising edges before the one that takes it.
  task automatic send_beat(input logic [127:0] beat, output int taken_at);
    shot_data = beat;
    shot_valid = 1'b1;
    while (!shot_ready) begin
      @(negedge clk_core);
    end
    taken_at = cycle;
    @(negedge clk_core);
    shot_valid = 1'b0;
  endtask

  logic [31:0] word;
  int          accept_cycle;
  int          start_cycle;
  int          latency;
  int          gap;
  int          ready_mode;

  initial begin
    $readmemh({CASES, "/model_shots.hex"}, model_shots);
    $readmemh({CASES, "/model_beats.hex"}, model_beats);
    $readmemh({CASES, "/model_counters.hex"}, model_counters);

    // Reset, then the post-reset clear. The resets fall after time zero, so that the reset
    // synchronizers see an edge whatever state the design starts in.
    #100;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    repeat (6) @(posedge clk_apb);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    out_of_reset = 1'b1;
    start_cycle = cycle;
    while (!shot_ready) begin
      @(negedge clk_core);
      if (cycle - start_cycle > 300) begin
        fail("shot_ready never rose");
        $finish;
      end
    end
    $display("shot_ready after %0d cycles of clk_core", cycle - start_cycle);

    // marker latency on an empty core and right behind two shots on the same words, one beat a cycle
    dens_ready = 1'b1;
    for (int tile = 0; tile < 2; tile++) begin
      repeat (4) @(negedge clk_core);
      first_valid_cycle = -1;
      if (tile == 1) begin
        send_beat({FULL_SHOT, FULL_SHOT}, accept_cycle);
      end
      send_beat(MARKER_BEAT, accept_cycle);
      wait (first_valid_cycle >= 0);
      latency = first_valid_cycle - 1 - accept_cycle;
      $display("FIGURE tile_latency_cycles %0d (tile %0d)", latency, tile);
      if (latency > 22) begin
        fail("marker latency over 22 cycles");
      end
      wait (taken_beats == 256 * (tile + 1));
      @(negedge clk_core);
      if (last_taken_cycle - first_valid_cycle != 255) begin
        fail($sformatf("256 beats took %0d cycles", last_taken_cycle - first_valid_cycle + 1));
      end
    end

    // model tiles, shot_valid with gaps and dens_ready in runs, single cycles and a long stall
    expect_model = 1'b1;
    fork
      begin
        for (int i = 0; i < MODEL_BEATS_IN; i++) begin
          send_beat(model_shots[i], accept_cycle);
          gap = $urandom_range(0, 3) == 0 ? $urandom_range(1, 4) : 0;
          repeat (gap) @(negedge clk_core);
        end
      end
      begin
        while (model_index < MODEL_BEATS_OUT) begin
          @(negedge clk_core);
          ready_mode = (model_index / 64) % 4;
          case (ready_mode)
            0: dens_ready = 1'b1;
            1: dens_ready = !dens_ready;
            2: dens_ready = $urandom_range(0, 2) != 0;
            default: dens_ready = (cycle % 97) > 40;
          endcase
        end
      end
      begin
        while (model_index < MODEL_BEATS_OUT) begin
          @(posedge clk_core);
          if (cycle > 60000) begin
            fail($sformatf("model run stuck after %0d beats", model_index));
            $finish;
          end
        end
      end
    join

    // counters
    apb_read(12'h020, word);
    if (word !== model_counters[0] + 2) fail($sformatf("SHOTS_IN %0d expected %0d", word, model_counters[0] + 2));
    apb_read(12'h024, word);
    if (word !== model_counters[1]) fail($sformatf("SHOTS_DROPPED %0d expected %0d", word, model_counters[1]));
    apb_read(12'h028, word);
    if (word !== model_counters[2]) fail($sformatf("CLIPPED_SHOTS %0d expected %0d", word, model_counters[2]));
    apb_read(12'h02C, word);
    if (word !== model_counters[3] + 2) fail($sformatf("TILES_DONE %0d expected %0d", word, model_counters[3] + 2));
    apb_read(12'h010, word);
    if (word[0] !== 1'b1 || word[5] !== 1'b0) fail($sformatf("STATUS %h", word));
    $display("%0d cycles with every bank closed and the drain busy", contention_cycles);

    // BIST with an open tile: the tile is lost, and the next tile drains as zeros
    expect_model = 1'b0;
    @(negedge clk_core);
    send_beat({FULL_SHOT, FULL_SHOT}, accept_cycle);
    run_bist(word);
    if (word[3] !== 1'b0 || word[4] !== 1'b1) fail($sformatf("STATUS after BIST with an open tile %h", word));
    if (bist_ready_cycles != 0) fail($sformatf("shot_ready high in %0d cycles of the BIST block", bist_ready_cycles));
    @(negedge clk_core);
    send_beat(MARKER_BEAT, accept_cycle);
    wait (taken_beats == 256 * 7);
    run_bist(word);
    if (word[4] !== 1'b0) fail($sformatf("STATUS after BIST with every tile closed %h", word));

    $display("%0d beats taken, %0d model beats checked, %0d errors", taken_beats, model_index, errors);
    if (errors == 0) begin
      $display("CORE BENCH PASS PIPES=%0d", PIPES);
    end else begin
      $fatal(1, "CORE BENCH FAIL PIPES=%0d", PIPES);
    end
    $finish;
  end

endmodule
