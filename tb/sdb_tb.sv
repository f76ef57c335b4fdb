// Self-checking top-level testbench of the shot density binner

`timescale 1ns/1ps

module sdb_tb;

  import sdb_ref_pkg::*;

`ifdef SDB_PIPES
  localparam int PIPES = `SDB_PIPES;
`else
  localparam int PIPES = 2;
`endif

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SCRATCH = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h014;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h018;
  localparam logic [11:0] ADDR_SHOTS_IN = 12'h020;
  localparam logic [11:0] ADDR_SHOTS_DROPPED = 12'h024;
  localparam logic [11:0] ADDR_CLIPPED_SHOTS = 12'h028;
  localparam logic [11:0] ADDR_TILES_DONE = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h5344_4201;

  localparam int STATUS_CORE_READY = 0;
  localparam int STATUS_BIST_BUSY = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_FAIL = 3;
  localparam int STATUS_TILE_LOST = 4;
  localparam int STATUS_DRAINING = 5;

  localparam int CLEAR_CYCLES = 128;
  // A virus tile and its marker take about as long as the drain of the tile before and the swap, so the
  // drain runs nearly throughout. The shot FIFO takes up the few cycles in which the pipes wait at the barrier.
  localparam int VIRUS_TILE_BEATS = 258;
  localparam int LATENCY_LIMIT = 22;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real RESET_MIN_NS = 4 * APB_PERIOD_NS;

  // Ports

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

`ifdef SDB_PIPES
  sdb #(.PIPES(`SDB_PIPES)) dut (.*);
`else
  sdb dut (.*);
`endif

  // Reporting

  string test_name = "random";
  int    seed = 1;
  int    errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("note: %0.3f ns: %s", $realtime, message);
  endfunction

  // Clocks

  real core_period_ns = 0.7407;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // The APB clock starts off the core clock's grid, as the two are asynchronous.
  initial begin
    #3.3;
    forever #(APB_PERIOD_NS / 2.0) clk_apb = ~clk_apb;
  end

  // Source and sink

  longint      cycle = 0;
  beat_t       source_q [$];
  int          source_gap_permille = 0;
  int          source_withdraw_permille = 0;
  bit          source_hold = 1'b0;
  longint      beats_retired = 0;
  longint      accept_cycles [$];
  int          accept_shots [$];
  bit          stall_forbidden = 1'b0;
  longint      stall_cycles = 0;
  bit          ready_before = 1'b0;
  longint      ready_fall_cycle = 0;
  realtime     first_drain_ns = -1.0;
  realtime     last_accept_ns = -1.0;

  int          ready_permille = 1000;
  int          drop_start [$];
  int          drop_length [$];
  bit          draining = 1'b0;
  int          drain_edge = 0;
  int          out_beat = 0;
  bit          hold_pending = 1'b0;
  dens_t       held_data;
  bit          held_last;
  bit          core_reset_seen = 1'b0;
  int          edges_since_release = 0;
  bit          checks_armed = 1'b0;

  // Reference state

  int          acc [TILE_CELLS * TILE_CELLS];
  dens_t       expected_q [$];
  dens_t       model_q [$];
  bit          model_active = 1'b0;
  int unsigned ref_shots_in = 0;
  int unsigned ref_dropped = 0;
  int unsigned ref_clipped = 0;
  int unsigned ref_tiles_done = 0;
  bit          tile_open = 1'b0;
  bit          bist_pending = 1'b0;
  bit          bist_lost = 1'b0;

  typedef struct {
    longint cycle;
    bit     free;
  } marker_info_t;

  marker_info_t marker_q [$];
  int           latencies [$];

  function automatic void ref_clear_tile();
    foreach (acc[i]) acc[i] = 0;
  endfunction

  function automatic void ref_core_reset();
    ref_clear_tile();
    expected_q.delete();
    marker_q.delete();
    ref_shots_in = 0;
    ref_dropped = 0;
    ref_clipped = 0;
    ref_tiles_done = 0;
    tile_open = 1'b0;
    bist_pending = 1'b0;
  endfunction

  function automatic void ref_add_shot(slot_t slot);
    int column0;
    int row0;
    int value;
    int column;
    int row;
    bit clipped;
    column0 = int'(slot[19:6]) >> 8;
    row0 = int'(slot[33:20]) >> 8;
    clipped = 1'b0;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        column = column0 + i;
        row = row0 + j;
        value = cell_value(slot, column, row);
        if (value != 0) begin
          if (column < TILE_CELLS && row < TILE_CELLS) begin
            acc[row * TILE_CELLS + column] = (acc[row * TILE_CELLS + column] + value > CELL_MAX) ?
                                             CELL_MAX : acc[row * TILE_CELLS + column] + value;
          end else begin
            clipped = 1'b1;
          end
        end
      end
    end
    ref_shots_in++;
    if (clipped) ref_clipped++;
    tile_open = 1'b1;
  endfunction

  function automatic dens_t tile_beat(int beat);
    dens_t data;
    for (int lane = 0; lane < 16; lane++) begin
      data[16 * lane +: 16] = acc[beat_row(beat, lane) * TILE_CELLS + beat_column(beat, lane)][15:0];
    end
    return data;
  endfunction

  function automatic void ref_close_tile(longint marker_cycle);
    marker_info_t info;
    info.cycle = marker_cycle;
    info.free = (expected_q.size() == 0) && !draining;
    marker_q.push_back(info);
    for (int beat = 0; beat < TILE_BEATS; beat++) expected_q.push_back(tile_beat(beat));
    ref_clear_tile();
    tile_open = 1'b0;
  endfunction

  // Screen of one accepted beat; returns the number of shots kept
  function automatic int ref_accept(beat_t beat, longint accept_cycle);
    slot_t slots [2];
    int    kept;
    slots[0] = beat[63:0];
    slots[1] = beat[127:64];
    kept = 0;
    if (bist_pending) begin
      ref_clear_tile();
      tile_open = 1'b0;
      bist_pending = 1'b0;
    end
    if (slots[0][1:0] == OPCODE_MARKER && slots[1][1:0] != OPCODE_EMPTY) begin
      ref_dropped += 2;
      return 0;
    end
    for (int s = 0; s < 2; s++) begin
      case (slots[s][1:0])
        OPCODE_SHOT: begin
          if (shot_legal(slots[s])) begin
            ref_add_shot(slots[s]);
            kept++;
          end else begin
            ref_dropped++;
          end
        end
        OPCODE_MARKER: begin
          if (s == 1) ref_dropped++;
        end
        OPCODE_RESERVED: ref_dropped++;
        default: ;
      endcase
    end
    if (slots[0][1:0] == OPCODE_MARKER) ref_close_tile(accept_cycle);
    return kept;
  endfunction

  function automatic bit ready_in_drain(int drain_cycle);
    for (int i = 0; i < drop_start.size(); i++) begin
      if (drain_cycle >= drop_start[i] && drain_cycle < drop_start[i] + drop_length[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit roll(int permille);
    return $urandom_range(999, 0) < permille;
  endfunction

  function automatic void check_beat(dens_t data, logic last);
    dens_t expected;
    if (expected_q.size() == 0) begin
      fail($sformatf("output beat %0d with no closed tile expected", out_beat));
      return;
    end
    expected = expected_q.pop_front();
    if (data !== expected) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (data[16 * lane +: 16] !== expected[16 * lane +: 16]) begin
          fail($sformatf("tile %0d beat %0d cell (%0d, %0d): got %0d, expected %0d", ref_tiles_done, out_beat,
                         beat_column(out_beat, lane), beat_row(out_beat, lane), data[16 * lane +: 16],
                         expected[16 * lane +: 16]));
          break;
        end
      end
    end
    if (last !== (out_beat == TILE_BEATS - 1)) begin
      fail($sformatf("dens_last %b on beat %0d", last, out_beat));
    end
    if (model_active) begin
      if (model_q.size() == 0) begin
        fail("output beat beyond the model's expected beats");
      end else if (model_q.pop_front() !== data) begin
        fail($sformatf("tile %0d beat %0d differs from the model's beat", ref_tiles_done, out_beat));
      end
    end
  endfunction

  realtime core_reset_time = -1.0;
  realtime apb_reset_time = -1.0;

  always @(negedge rst_apb_n) apb_reset_time = $realtime;

  always @(negedge rst_core_n) begin
    core_reset_time = $realtime;
    ref_core_reset();
    draining = 1'b0;
    out_beat = 0;
    hold_pending = 1'b0;
    core_reset_seen = 1'b1;
    drop_start.delete();
    drop_length.delete();
  end

  always @(posedge rst_core_n) edges_since_release = 0;

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (rst_core_n) edges_since_release++;
    if (ready_before && shot_ready !== 1'b1) ready_fall_cycle = cycle;
    ready_before = (shot_ready === 1'b1);

    // port rules while the core is in reset or clearing
    // A reset that falls at the very edge may or may not be seen there, so that edge is not judged.
    if (checks_armed && $realtime != core_reset_time) begin
      if (!rst_core_n && shot_ready) fail("shot_ready high while rst_core_n is asserted");
      if (!rst_core_n && dens_valid) fail("dens_valid high while rst_core_n is asserted");
      if (rst_core_n && shot_ready && edges_since_release < CLEAR_CYCLES) begin
        fail($sformatf("shot_ready %0d cycles after the core reset, before the clear", edges_since_release));
      end
      if (stall_forbidden && shot_valid && !shot_ready) begin
        stall_cycles++;
        if (stall_cycles <= 3) fail("input stalled (shot_valid and not shot_ready) in the virus workload");
      end
    end

    // input handshake
    if (shot_valid && shot_ready) begin
      int kept;
      kept = ref_accept(shot_data, cycle);
      last_accept_ns = $realtime;
      beats_retired++;
      accept_cycles.push_back(cycle);
      accept_shots.push_back(kept);
      void'(source_q.pop_front());
    end

    // source drive; a beat not yet taken may be withdrawn or replaced by the next one
    if (source_hold) begin
      shot_valid <= 1'b0;
    end else if (!shot_valid || shot_ready) begin
      if (source_q.size() != 0 && !roll(source_gap_permille)) begin
        shot_valid <= 1'b1;
        shot_data <= source_q[0];
      end else begin
        shot_valid <= 1'b0;
      end
    end else if (roll(source_withdraw_permille)) begin
      if (source_q.size() > 1 && roll(500)) begin
        beat_t swapped;
        swapped = source_q[0];
        source_q[0] = source_q[1];
        source_q[1] = swapped;
        shot_data <= source_q[0];
      end else begin
        shot_valid <= 1'b0;
      end
    end

    // output beats
    if (checks_armed && hold_pending && !core_reset_seen) begin
      if (dens_valid !== 1'b1 || dens_data !== held_data || dens_last !== held_last) begin
        fail($sformatf("beat %0d changed or withdrawn while dens_ready was low", out_beat));
      end
    end
    hold_pending = 1'b0;
    if (dens_valid === 1'b1) begin
      if (!draining) begin
        draining = 1'b1;
        drain_edge = 0;
        if (marker_q.size() != 0) begin
          marker_info_t info;
          info = marker_q.pop_front();
          if (info.free) latencies.push_back(int'(cycle - 1 - info.cycle));
        end
      end
      if (dens_ready) begin
        if (first_drain_ns < 0.0) first_drain_ns = $realtime;
        check_beat(dens_data, dens_last);
        out_beat++;
        if (out_beat == TILE_BEATS) begin
          out_beat = 0;
          draining = 1'b0;
          ref_tiles_done++;
          drop_start.delete();
          drop_length.delete();
        end
      end else begin
        hold_pending = 1'b1;
        held_data = dens_data;
        held_last = dens_last;
      end
    end else if (draining && checks_armed && !core_reset_seen) begin
      fail($sformatf("no beat offered in drain cycle %0d (beat %0d), one a cycle was expected", drain_edge, out_beat));
    end
    if (draining) drain_edge++;
    core_reset_seen = 1'b0;

    // sink drive
    if (draining) begin
      dens_ready <= ready_in_drain(drain_edge) && roll(ready_permille);
    end else if (drop_start.size() != 0 && drop_start[0] == 0) begin
      dens_ready <= 1'b0;
    end else begin
      dens_ready <= roll(ready_permille);
    end
  end

  // Internal probes
  // The bench looks inside the design only here, at ports of sdb_pipe and sdb_bank, reached through
  // the generate scopes g_pipe and g_bank of sdb. The project's own runs define SDB_QUEUE_MONITOR; the
  // sign-off's bench sees the ports alone.
`ifdef SDB_QUEUE_MONITOR

  logic [PIPES-1:0]      probe_pack_valid;
  logic [PIPES-1:0]      probe_pack_marker;
  logic [7:0][PIPES-1:0] probe_upd_valid;
  logic [7:0][PIPES-1:0] probe_upd_marker;
  logic [7:0][PIPES-1:0] probe_upd_tile;
  logic [7:0][PIPES-1:0] probe_credit_return;
  logic [7:0]            probe_bank_rst;
  logic                  probe_acc_buf;
  logic                  probe_swap;

  for (genvar p = 0; p < PIPES; p++) begin : g_probe_pipe
    assign probe_pack_valid[p] = dut.g_pipe[p].u_pipe.out_valid;
    assign probe_pack_marker[p] = dut.g_pipe[p].u_pipe.out_marker;
  end

  for (genvar b = 0; b < 8; b++) begin : g_probe_bank
    assign probe_upd_valid[b] = dut.g_bank[b].u_bank.upd_valid;
    assign probe_upd_marker[b] = dut.g_bank[b].u_bank.upd_marker;
    assign probe_upd_tile[b] = dut.g_bank[b].u_bank.upd_tile;
    assign probe_credit_return[b] = dut.g_bank[b].u_bank.credit_return;
    assign probe_bank_rst[b] = dut.g_bank[b].u_bank.rst;
  end

  assign probe_acc_buf = dut.g_bank[0].u_bank.acc_buf;
  assign probe_swap = dut.g_bank[0].u_bank.swap;

  // Bank queue model
  // Each (bank, pipe) queue is followed from the update buses and the credit returns. An entry holds
  // its marker flag and tile bit. A credit return is registered, so the entry it frees left the queue
  // one cycle earlier, when the buffer select was the one sampled at the edge before.

  typedef struct packed {
    logic marker;
    logic tile;
  } queue_entry_t;

  // one queue per (bank, pipe) at 2 * bank + pipe
  queue_entry_t queue_model [16][$];
  logic         acc_buf_before = 1'b0;
  logic         swap_before = 1'b0;
  longint       updates_checked = 0;
  int           tile_errors = 0;

  function automatic int queue_fill(int bank, int pipe);
    return queue_model[2 * bank + pipe].size();
  endfunction

  function automatic bit marker_heads_every_queue();
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < PIPES; p++) begin
        if (queue_model[2 * b + p].size() == 0 || !queue_model[2 * b + p][0].marker) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void tile_fail(string message);
    tile_errors++;
    if (tile_errors <= 5) fail(message);
  endfunction

  always @(posedge clk_core) begin
    logic [PIPES-1:0] marker_sent;
    marker_sent = '0;
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < PIPES; p++) begin
        if (probe_bank_rst[b] !== 1'b0) begin
          queue_model[2 * b + p].delete();
          continue;
        end

        if (probe_upd_valid[b][p] === 1'b1) begin
          queue_entry_t entry;
          entry.marker = probe_upd_marker[b][p];
          entry.tile = probe_upd_tile[b][p];
          queue_model[2 * b + p].push_back(entry);
          if (entry.marker) marker_sent[p] = 1'b1;
          if (queue_model[2 * b + p].size() > 3) tile_fail($sformatf("pipe %0d pushed into the full queue of bank %0d", p, b));
        end

        if (probe_credit_return[b][p] === 1'b1) begin
          queue_entry_t entry;
          if (queue_model[2 * b + p].size() == 0) begin
            tile_fail($sformatf("credit return from the empty queue of pipe %0d in bank %0d", p, b));
          end else begin
            entry = queue_model[2 * b + p].pop_front();
            if (entry.marker && !swap_before) begin
              tile_fail($sformatf("marker token of pipe %0d left bank %0d without a swap", p, b));
            end
            if (!entry.marker) begin
              updates_checked++;
              if (entry.tile !== acc_buf_before) begin
                tile_fail($sformatf("bank %0d took an update of pipe %0d with tile bit %b into buffer %b", b, p,
                                    entry.tile, acc_buf_before));
              end
            end
          end
        end
      end
    end

    // marker tokens go into all eight queues of both pipes at once
    if (probe_bank_rst[0] === 1'b0) begin
      for (int p = 0; p < PIPES; p++) begin
        if (marker_sent[p] && !(&marker_sent)) tile_fail($sformatf("pipe %0d sent marker tokens alone", p));
        for (int b = 0; b < 8; b++) begin
          if (marker_sent[p] && !(probe_upd_valid[b][p] === 1'b1 && probe_upd_marker[b][p] === 1'b1)) begin
            tile_fail($sformatf("pipe %0d sent a marker token without one to bank %0d", p, b));
          end
        end
      end
    end

    acc_buf_before = probe_acc_buf;
    swap_before = (probe_swap === 1'b1);
  end
`endif

  // Port vectors
  // With +vectors every clock edge prints the inputs that it samples, and the outputs as they stand before
  // it, for the hand-off of a run's stimulus.
  bit print_vectors = 1'b0;

  initial print_vectors = $test$plusargs("vectors");

  always @(posedge clk_core) begin
    if (print_vectors) begin
      $display("VECTOR C %0.3f %b %b %032h %b %b %b", $realtime, rst_core_n, shot_valid, shot_data, dens_ready,
               shot_ready, dens_valid);
    end
  end

  always @(posedge clk_apb) begin
    if (print_vectors) begin
      $display("VECTOR A %0.3f %b %b %b %b %03h %08h %b %08h", $realtime, rst_apb_n, apb_psel, apb_penable,
               apb_pwrite, apb_paddr, apb_pwdata, apb_pready, apb_prdata);
    end
  end

  // APB master

  int apb_cycle = 0;
  bit apb_busy = 1'b0;
  int apb_transfers = 0;
  int apb_last_cycles = 0;
  bit [31:0] scratch_model = '0;

  always @(posedge clk_apb) begin
    if (checks_armed && $realtime != apb_reset_time) begin
      if (!rst_apb_n && apb_pready) fail("apb_pready high while rst_apb_n is asserted");
    end
    if (checks_armed && apb_pslverr === 1'b1 && apb_pready !== 1'b1) fail("apb_pslverr high without apb_pready");
  end

  // One transfer. With back_to_back the setup phase follows the last access phase at once.
  // A transfer is abandoned when rst_apb_n is seen low, as the master shares that reset.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit completed,
                              input bit back_to_back = 1'b0);
    int waited;
    rdata = '0;
    error = 1'b0;
    completed = 1'b0;
    if (!back_to_back) @(posedge clk_apb);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    apb_busy = 1'b1;
    apb_cycle = 0;
    @(posedge clk_apb);
    apb_cycle = 1;
    if (rst_apb_n) begin
      apb_penable <= 1'b1;
      waited = 0;
      forever begin
        @(posedge clk_apb);
        apb_cycle++;
        if (!rst_apb_n) break;
        if (apb_pready === 1'b1) begin
          rdata = apb_prdata;
          error = apb_pslverr;
          completed = 1'b1;
          apb_last_cycles = apb_cycle;
          if ((write || error) && rdata !== '0) begin
            fail($sformatf("apb_prdata 0x%08h on a %s", rdata, write ? "write" : "read with pslverr"));
          end
          break;
        end
        waited++;
        if (waited > 300) begin
          fail($sformatf("APB transfer to 0x%03h never completed", address));
          break;
        end
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_busy = 1'b0;
    apb_transfers++;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit completed;
    apb_transfer(1'b0, address, '0, data, error, completed);
    if (!completed) fail($sformatf("APB read of 0x%03h abandoned", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit completed;
    apb_transfer(1'b1, address, data, unused, error, completed);
    if (!completed) fail($sformatf("APB write of 0x%03h abandoned", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what,
                             input logic [31:0] mask = '1, input bit expect_error = 1'b0);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error !== expect_error) fail($sformatf("%s: pslverr %b, expected %b", what, error, expect_error));
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h (mask 0x%08h)", what, data, expected, mask));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input string what,
                              input bit expect_error = 1'b0);
    bit error;
    apb_write(address, data, error);
    if (error !== expect_error) fail($sformatf("%s: pslverr %b, expected %b", what, error, expect_error));
  endtask

  task automatic read_status(output logic [31:0] status);
    bit error;
    apb_read(ADDR_STATUS, status, error);
    if (error) fail("STATUS read gave pslverr");
  endtask

  task automatic check_counters(input string what);
    expect_read(ADDR_SHOTS_IN, ref_shots_in, {what, ": SHOTS_IN"});
    expect_read(ADDR_SHOTS_DROPPED, ref_dropped, {what, ": SHOTS_DROPPED"});
    expect_read(ADDR_CLIPPED_SHOTS, ref_clipped, {what, ": CLIPPED_SHOTS"});
    expect_read(ADDR_TILES_DONE, ref_tiles_done, {what, ": TILES_DONE"});
  endtask

  // A BIST start loses the open tile; the reference drops it at the next beat taken or at the end
  task automatic start_bist(input string what);
    expect_write(ADDR_BIST_CTRL, 32'h1, what);
    bist_lost = tile_open;
    bist_pending = 1'b1;
  endtask

  // Polls STATUS until BIST is over; with `done` also until bist_done is set
  task automatic wait_bist_end(output logic [31:0] status, input bit done = 1'b1);
    longint started;
    started = cycle;
    do begin
      repeat (20) @(posedge clk_apb);
      read_status(status);
      if (cycle - started > 20000) begin
        fail($sformatf("BIST not over after 20000 cycles: STATUS 0x%08h", status));
        return;
      end
    end while (status[STATUS_BIST_BUSY] || (done && !status[STATUS_BIST_DONE]));
    if (bist_pending) begin
      ref_clear_tile();
      tile_open = 1'b0;
      bist_pending = 1'b0;
    end
  endtask

  task automatic check_bist_status(input logic [31:0] status, input bit failed, input string what);
    logic [31:0] expected;
    expected = '0;
    expected[STATUS_CORE_READY] = 1'b1;
    expected[STATUS_BIST_DONE] = 1'b1;
    expected[STATUS_BIST_FAIL] = failed;
    expected[STATUS_TILE_LOST] = bist_lost;
    if (status !== expected) fail($sformatf("STATUS after %s: 0x%08h, expected 0x%08h", what, status, expected));
  endtask

  task automatic bist_and_wait(output logic [31:0] status, input bit failed = 1'b0);
    longint started;
    start_bist("BIST_CTRL start");
    started = cycle;
    wait_bist_end(status);
    note($sformatf("BIST done in about %0d core cycles", cycle - started));
    check_bist_status(status, failed, "BIST");
  endtask

  // Sequences

  task automatic wait_core_ready();
    int count;
    count = 0;
    while (shot_ready !== 1'b1) begin
      @(posedge clk_core);
      count++;
      if (count > 3000) begin
        fail("shot_ready never rose after reset");
        return;
      end
    end
  endtask

  task automatic power_on_reset();
    checks_armed = 1'b0;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    repeat (8) @(posedge clk_apb);
    #1.7;
    rst_apb_n = 1'b1;
    @(posedge clk_apb);
    #2.9;
    rst_core_n = 1'b1;
    checks_armed = 1'b1;
    scratch_model = '0;
    first_drain_ns = -1.0;
    last_accept_ns = -1.0;
    wait_core_ready();
  endtask

  task automatic send(beat_t beat);
    source_q.push_back(beat);
  endtask

  task automatic send_marker();
    source_q.push_back(marker_beat());
  endtask

  // Everything sent has been taken, every closed tile drained and the pipes have emptied.
  task automatic wait_idle(input string what, input int limit = 40000);
    int count;
    count = 0;
    while (source_q.size() != 0 || expected_q.size() != 0 || draining) begin
      @(posedge clk_core);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: not idle after %0d cycles: %0d beats unsent, %0d beats undrained", what, limit,
                       source_q.size(), expected_q.size()));
        // Nothing later can be judged once the block has hung.
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
      end
    end
    repeat (64) @(posedge clk_core);
    if (dens_valid === 1'b1) fail($sformatf("%s: dens_valid with no tile closed", what));
  endtask

  // The power window runs from the first drained beat to the last accepted one, when both pipes retire
  // and a drain runs. Reset, the clear after it and the last tile's drain lie outside.
  task automatic print_power_window();
    $display("FIGURE power_window_start_ns %0.3f", first_drain_ns);
    $display("FIGURE power_window_end_ns %0.3f", last_accept_ns);
  endtask

  // Shot generators

  function automatic logic [1:0] random_cut();
    return 2'($urandom_range(3, 0));
  endfunction

  // The rate model: w and h uniform over 16 to 768, uniform position, half rectangles,
  // a quarter trapezoids and a quarter triangles.
  function automatic slot_t rate_shot();
    int w;
    int h;
    int pick;
    logic [1:0] shape;
    w = $urandom_range(MAX_SIZE, 16);
    h = $urandom_range(MAX_SIZE, 16);
    pick = $urandom_range(3, 0);
    shape = (pick < 2) ? SHAPE_RECTANGLE : ((pick == 2) ? SHAPE_TRAPEZOID : SHAPE_TRIANGLE);
    if (shape == SHAPE_TRIANGLE) h = w;
    return make_shot(shape, random_cut(), $urandom_range(16383, 0), $urandom_range(16383, 0), w, h);
  endfunction

  function automatic int random_size();
    int pick;
    pick = $urandom_range(9, 0);
    if (pick < 4) return $urandom_range(MAX_SIZE, 1);
    if (pick < 6) return $urandom_range(24, 1);
    if (pick < 8) return CELL_UNITS * $urandom_range(3, 1) - $urandom_range(1, 0);
    return $urandom_range(MAX_SIZE, 700);
  endfunction

  function automatic int random_position(int size);
    int pick;
    pick = $urandom_range(9, 0);
    if (pick < 5) return $urandom_range(16383, 0);
    if (pick < 7) return $urandom_range(16383, 16384 - MAX_SIZE - 64);
    if (pick < 8) return CELL_UNITS * $urandom_range(63, 0);
    if (pick < 9) return (CELL_UNITS * $urandom_range(66, 4) - size) & 16383;
    return $urandom_range(300, 0);
  endfunction

  // Any legal shot, edges on cell lines and at the tile's far edges included
  function automatic slot_t random_shot();
    int w;
    int h;
    int pick;
    logic [1:0] shape;
    w = random_size();
    h = random_size();
    pick = $urandom_range(2, 0);
    shape = (pick == 0) ? SHAPE_RECTANGLE : ((pick == 1) ? SHAPE_TRAPEZOID : SHAPE_TRIANGLE);
    if (shape == SHAPE_TRIANGLE) h = w;
    return make_shot(shape, random_cut(), random_position(w), random_position(h), w, h);
  endfunction

  // A slot that is either a shot or empty
  function automatic slot_t random_slot(int empty_permille);
    if (roll(empty_permille)) return make_slot(OPCODE_EMPTY, 2'($urandom), 2'($urandom), $urandom, $urandom,
                                               $urandom, $urandom, 10'($urandom));
    return random_shot();
  endfunction

  // Virus shots
  // Each pipe alternates between two forms, a trapezoid and a rectangle, that scripts/virus_pair.py picked
  // so that most bits of the decode, clip, depth, square and area registers flip from one shot to the next
  // (seed 1 for pipe 0, seed 2 for pipe 1). Each window starts on a word column and sends all four of its
  // words. In every beat the two pipes take the two word columns of one bank word, so every bank takes one
  // update a cycle. Even beats give a word its first shot and odd beats give the word first shot five steps
  // before its second, so that reads of empty and of filled words alternate. Which pipe takes the even
  // column changes with the beat and with the word, so that neighbouring words of a bank, and the drained
  // beats, sum different forms. The steps alternate between the low and the high half of a bank, so that
  // the address bits flip too.
  function automatic int virus_word(int step);
    step = (step + 128) % 128;
    return (step % 2 == 0) ? step / 2 : 127 - step / 2;
  endfunction

  function automatic slot_t virus_shot(int beat, int pipe);
    int word;
    int x;
    int y;
    word = (beat % 2 == 0) ? virus_word(beat / 2) : virus_word(beat / 2 - 5);
    x = 4 * (2 * (word % 8) + (beat + pipe + word) % 2) * CELL_UNITS;
    y = 4 * (word / 8) * CELL_UNITS;
    case ({pipe[0], beat[0]})
      2'b00: return make_shot(SHAPE_TRAPEZOID, CUT_NW, x + 128, y + 254, 767, 642);
      2'b01: return make_shot(SHAPE_RECTANGLE, CUT_SE, x + 81, y + 207, 684, 736);
      2'b10: return make_shot(SHAPE_TRAPEZOID, CUT_SW, x + 239, y + 205, 768, 567);
      default: return make_shot(SHAPE_RECTANGLE, CUT_NE, x + 2, y + 167, 765, 756);
    endcase
  endfunction

  function automatic beat_t virus_beat(int beat);
    return make_beat(virus_shot(beat, 0), virus_shot(beat, 1));
  endfunction

  task automatic send_random_tile(int beats, int empty_permille = 100);
    for (int i = 0; i < beats; i++) send(make_beat(random_slot(empty_permille), random_slot(empty_permille)));
    send_marker();
  endtask

  // Runs

  task automatic run_sustained();
    int tiles;
    int first;
    int last;
    longint shots;
    longint cycles;
    int rate;
    tiles = 3;
    power_on_reset();
    ready_permille = 1000;
    accept_cycles.delete();
    accept_shots.delete();
    for (int t = 0; t < tiles; t++) begin
      for (int b = 0; b < 1024; b++) send(make_beat(rate_shot(), rate_shot()));
      send_marker();
    end
    wait_idle("sustained", 60000);

    // steady window from the first marker to the last, with the FIFO full throughout
    first = 1024;
    last = tiles * 1025 - 1;
    if (accept_cycles.size() != tiles * 1025) begin
      fail($sformatf("sustained: %0d beats accepted of %0d", accept_cycles.size(), tiles * 1025));
      return;
    end
    shots = 0;
    for (int i = first + 1; i <= last; i++) shots += accept_shots[i];
    cycles = accept_cycles[last] - accept_cycles[first];
    rate = int'((shots * 1000) / (cycles * PIPES));
    $display("FIGURE pipe_rate_permille %0d", rate);
    note($sformatf("%0d shots in %0d cycles at %0d pipes", shots, cycles, PIPES));
    if (rate < 750) fail($sformatf("sustained rate %0d per 1000 cycles per pipe, below 750", rate));
    print_power_window();
    check_counters("sustained");
  endtask

  task automatic run_virus();
    int tiles;
    tiles = 6;
    power_on_reset();
    ready_permille = 1000;
    for (int t = 0; t < tiles; t++) begin
      for (int b = 0; b < VIRUS_TILE_BEATS; b++) send(virus_beat(b));
      send_marker();
    end
    wait (beats_retired > 0);
    if (PIPES == 2) begin
      stall_forbidden = 1'b1;
    end else begin
      note("one pipe takes two shots a beat, so the input may stall");
    end
    wait_idle("virus", 20000);
    stall_forbidden = 1'b0;
    if (stall_cycles != 0) fail($sformatf("virus: the input stalled in %0d cycles", stall_cycles));
    print_power_window();
    check_counters("virus");
  endtask

  task automatic run_latency();
    int worst;
    power_on_reset();
    ready_permille = 1000;
    latencies.delete();

    // marker alone into idle pipes
    send_marker();
    wait_idle("latency, empty tile");

    // one shot beat straight before the marker
    send(make_beat(random_shot(), random_shot()));
    send_marker();
    wait_idle("latency, one beat");

    // full-rate beats without bank conflicts straight before the marker
    for (int b = 0; b < 12; b++) send(virus_beat(b));
    send_marker();
    wait_idle("latency, twelve beats");

    // random shots, then a pause, then the marker
    for (int b = 0; b < 40; b++) send(make_beat(random_shot(), random_shot()));
    wait_idle("latency, open tile");
    send_marker();
    wait_idle("latency, after a pause");

    if (latencies.size() != 4) begin
      fail($sformatf("latency: %0d tiles measured without contention, 4 expected", latencies.size()));
      return;
    end
    // the bound holds for a marker with no shots ahead of it
    worst = 0;
    foreach (latencies[i]) begin
      note($sformatf("tile %0d%s: first beat in the output register %0d cycles after the marker", i,
                     (i == 1 || i == 2) ? ", shots straight ahead" : "", latencies[i]));
      if ((i == 0 || i == 3) && latencies[i] > worst) worst = latencies[i];
    end
    $display("FIGURE tile_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT) fail($sformatf("tile latency %0d cycles, limit %0d", worst, LATENCY_LIMIT));
    check_counters("latency");
  endtask

  // Every shape and orientation with its edges, and the ends of its cut, on a cell line or one
  // unit to either side, spread over several tiles so that few cells saturate
  task automatic send_cell_line_shots();
    slot_t slots [$];
    int sizes [8] = '{1, 255, 256, 257, 511, 512, 513, 768};
    int fractions [3] = '{0, 1, 255};
    for (int shape = 0; shape < 3; shape++) begin
      for (int cut = 0; cut < 4; cut++) begin
        for (int k = 0; k < 8; k++) begin
          for (int f = 0; f < 9; f++) begin
            int w;
            int h;
            w = sizes[k];
            h = (shape == SHAPE_TRIANGLE) ? w : sizes[(k + 3 + f) % 8];
            slots.push_back(make_shot(2'(shape), 2'(cut), CELL_UNITS * $urandom_range(60, 0) + fractions[f % 3],
                                      CELL_UNITS * $urandom_range(60, 0) + fractions[f / 3], w, h));
          end
        end
        if (shape == SHAPE_RECTANGLE) break;
      end
    end

    // the shapes again on the tile's last cells, partly outside it
    for (int cut = 0; cut < 4; cut++) begin
      slots.push_back(make_shot(SHAPE_TRAPEZOID, 2'(cut), 16384 - 512, 16384 - 256, 600, 400));
      slots.push_back(make_shot(SHAPE_TRIANGLE, 2'(cut), 16384 - 256, 16384 - 768, 768, 768));
    end
    while (slots.size() % 2 != 0) slots.push_back('0);
    for (int i = 0; i < slots.size(); i += 2) begin
      send(make_beat(slots[i], slots[i + 1]));
      if (i % 160 == 158) send_marker();
    end
  endtask

  task automatic run_random();
    slot_t review_shot;
    power_on_reset();
    ready_permille = 800;
    source_gap_permille = 150;
    source_withdraw_permille = 100;

    // design review case: NW trapezoid with its mirrored edge on 1024
    review_shot = make_shot(SHAPE_TRAPEZOID, CUT_NW, 512, 300, 600, 400);
    if (cell_value(review_shot, 2, 1) != 15900) begin
      fail($sformatf("reference gives %0d for cell (2, 1) of the review's trapezoid, 15900 expected",
                     cell_value(review_shot, 2, 1)));
    end
    send(make_beat(review_shot, '0));
    send_marker();

    send_cell_line_shots();
    send_marker();
    send_marker();

    for (int t = 0; t < 5; t++) send_random_tile($urandom_range(260, 1));
    wait_idle("random", 60000);
    check_counters("random");

    ready_permille = 1000;
    source_gap_permille = 0;
    source_withdraw_permille = 0;
    for (int t = 0; t < 2; t++) send_random_tile(300, 0);
    wait_idle("random, full rate", 60000);
    check_counters("random, full rate");
  endtask

  task automatic run_malformed();
    slot_t good;
    power_on_reset();
    ready_permille = 900;
    good = make_shot(SHAPE_RECTANGLE, CUT_NE, 1000, 2000, 300, 200);

    // each drop rule in each slot
    for (int s = 0; s < 2; s++) begin
      slot_t bad [$];
      bad.push_back(make_slot(OPCODE_RESERVED, SHAPE_RECTANGLE, CUT_NE, 100, 100, 100, 100));
      bad.push_back(make_slot(OPCODE_SHOT, SHAPE_RESERVED, CUT_NE, 100, 100, 100, 100));
      bad.push_back(make_slot(OPCODE_SHOT, SHAPE_RECTANGLE, CUT_NE, 100, 100, 0, 100));
      bad.push_back(make_slot(OPCODE_SHOT, SHAPE_TRAPEZOID, CUT_SW, 100, 100, 769, 100));
      bad.push_back(make_slot(OPCODE_SHOT, SHAPE_TRAPEZOID, CUT_SE, 100, 100, 1023, 100));
      bad.push_back(make_slot(OPCODE_SHOT, SHAPE_RECTANGLE, CUT_NE, 100, 100, 100, 0));
      bad.push_back(make_slot(OPCODE_SHOT, SHAPE_RECTANGLE, CUT_NW, 100, 100, 100, 769));
      bad.push_back(make_slot(OPCODE_SHOT, SHAPE_TRAPEZOID, CUT_NE, 100, 100, 512, 1023));
      bad.push_back(make_slot(OPCODE_SHOT, SHAPE_TRIANGLE, CUT_NE, 100, 100, 300, 301));
      bad.push_back(make_slot(OPCODE_SHOT, SHAPE_TRIANGLE, CUT_SW, 100, 100, 0, 0));
      bad.push_back(make_slot(OPCODE_SHOT, SHAPE_TRIANGLE, CUT_SE, 100, 100, 800, 800));
      foreach (bad[i]) send((s == 0) ? make_beat(bad[i], good) : make_beat(good, bad[i]));
    end

    // legal limits and ignored fields
    send(make_beat(make_shot(SHAPE_RECTANGLE, CUT_NE, 0, 0, 1, 1), make_shot(SHAPE_TRIANGLE, CUT_SE, 16383, 16383, 768, 768)));
    send(make_beat(make_slot(OPCODE_SHOT, SHAPE_TRAPEZOID, CUT_NW, 5000, 7000, 768, 1, 10'h3FF),
                   make_slot(OPCODE_SHOT, SHAPE_RECTANGLE, CUT_SW, 9000, 300, 1, 768, 10'h155)));
    send(make_beat(make_slot(OPCODE_EMPTY, SHAPE_RESERVED, CUT_SE, 1234, 4321, 0, 1000, 10'h3FF),
                   make_slot(OPCODE_EMPTY, SHAPE_TRIANGLE, CUT_NW, 16383, 16383, 5, 6, 10'h3FF)));
    send(make_beat('0, good));
    send(make_beat(good, '0));
    send('0);

    // opcode 2 in slot 1 is dropped, and slot 0 stands on its own
    send(make_beat(good, make_slot(OPCODE_MARKER, 0, 0, 0, 0, 0, 0)));
    send(make_beat('0, make_slot(OPCODE_MARKER, 0, 0, 0, 0, 0, 0)));
    send(make_beat(make_slot(OPCODE_RESERVED, 0, 0, 0, 0, 0, 0), make_slot(OPCODE_MARKER, 0, 0, 0, 0, 0, 0)));
    send(make_beat(make_slot(OPCODE_SHOT, SHAPE_RECTANGLE, CUT_NE, 100, 100, 0, 5),
                   make_slot(OPCODE_MARKER, 0, 0, 0, 0, 0, 0)));

    // a marker with anything in slot 1 drops the whole beat
    send(make_beat(make_slot(OPCODE_MARKER, 0, 0, 0, 0, 0, 0), good));
    send(make_beat(make_slot(OPCODE_MARKER, 0, 0, 0, 0, 0, 0), make_slot(OPCODE_RESERVED, 0, 0, 0, 0, 0, 0)));
    send(make_beat(make_slot(OPCODE_MARKER, 0, 0, 0, 0, 0, 0), make_slot(OPCODE_MARKER, 0, 0, 0, 0, 0, 0)));
    send(make_beat(make_slot(OPCODE_MARKER, 0, 0, 0, 0, 0, 0),
                   make_slot(OPCODE_SHOT, SHAPE_TRIANGLE, CUT_NE, 100, 100, 5, 6)));

    // a marker with the other fields set is still a marker
    send(make_beat(make_slot(OPCODE_MARKER, SHAPE_RESERVED, CUT_SE, 16383, 16383, 1023, 1023, 10'h3FF), '0));
    wait_idle("malformed, directed");
    check_counters("malformed, directed");

    // random mix, so later tiles show that no marker went astray
    for (int t = 0; t < 3; t++) begin
      for (int b = 0; b < 80; b++) begin
        slot_t slots [2];
        for (int s = 0; s < 2; s++) begin
          int pick;
          pick = $urandom_range(9, 0);
          if (pick < 5) slots[s] = random_shot();
          else if (pick < 6) slots[s] = make_slot(OPCODE_RESERVED, 2'($urandom), 2'($urandom), $urandom, $urandom,
                                                  $urandom, $urandom);
          else if (pick < 8) slots[s] = make_slot(OPCODE_SHOT, 2'($urandom), 2'($urandom), $urandom_range(16383, 0),
                                                  $urandom_range(16383, 0), $urandom_range(1023, 0),
                                                  $urandom_range(1023, 0), 10'($urandom));
          else if (pick < 9) slots[s] = make_slot(OPCODE_MARKER, 0, 0, 0, 0, 0, 0);
          else slots[s] = '0;
        end
        send(make_beat(slots[0], slots[1]));
      end
      send_marker();
    end
    wait_idle("malformed, random", 60000);
    check_counters("malformed, random");
  endtask

  // dens_ready low in windows counted from the tile's first offered beat
  task automatic drain_with_drops(int starts [$], int lengths [$], int beats = 24);
    drop_start = starts;
    drop_length = lengths;
    send_random_tile(beats);
    wait_idle("ready_stress", 20000);
  endtask

  task automatic run_ready_stress();
    logic [31:0] status;
    power_on_reset();
    ready_permille = 1000;

    // a drop of 1, 2 and 3 cycles in each phase of the drain start and end
    for (int phase = 0; phase < 20; phase++) begin
      drain_with_drops({phase, phase + 24, phase + 60, 236 + phase}, {1, 2, 3, 1 + phase % 5});
    end
    // ready alternating, and low at every third cycle
    begin
      int starts [$];
      int lengths [$];
      for (int i = 0; i < 300; i += 2) begin
        starts.push_back(i);
        lengths.push_back(1);
      end
      drain_with_drops(starts, lengths);
      starts.delete();
      lengths.delete();
      for (int i = 1; i < 300; i += 3) begin
        starts.push_back(i);
        lengths.push_back(2);
      end
      drain_with_drops(starts, lengths);
    end

    // random ready at several duty cycles
    for (int duty = 0; duty < 3; duty++) begin
      ready_permille = (duty == 0) ? 500 : ((duty == 1) ? 150 : 900);
      send_random_tile(60);
      wait_idle("ready_stress, random ready", 40000);
    end
    ready_permille = 1000;
    check_counters("ready_stress, drops");

    // contention: the next tile closes while the previous one is held in its drain,
    // and the input then fills behind it
    drop_start = {0};
    drop_length = {600};
    send_random_tile(30);
    for (int t = 0; t < 3; t++) send_random_tile(60, 0);
    repeat (300) @(posedge clk_core);
    read_status(status);
    if (!status[STATUS_DRAINING]) fail("STATUS.draining low while a drain waits on dens_ready");
    wait_idle("ready_stress, contention", 40000);
    read_status(status);
    if (status[STATUS_DRAINING]) fail("STATUS.draining high with no drain left");
    check_counters("ready_stress, contention");
  endtask

  // Marker barrier with one pipe short of credits
  // The drain of tile A is held, so tile B's marker M0 stays at the head of every queue. Two beats with
  // a shot to bank 0 in slot 1 alone then fill the last two places of that bank's queue for the pipe
  // that reads slot 1, and markers M1 and M2 follow with nothing after them. That pipe waits at M1
  // without a credit while the other pipe has credits to spare. Once dens_ready rises, every tile,
  // M2's empty one included, must drain within the bound.
  task automatic run_marker_barrier();
    int  waited;
    int  short_pipe;
    bit  reached;
    int  spare;
    int  marker_tokens;
    slot_t first_shot;
    slot_t second_shot;
    power_on_reset();
    ready_permille = 1000;
    short_pipe = PIPES - 1;

    // tile A closes and stalls in its drain
    drop_start = {0};
    drop_length = {1000000};
    send_random_tile(12, 0);
    waited = 0;
    while (!draining && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!draining) fail("marker barrier: tile A never started its drain");

    // tile B ends with M0, whose tokens stay at the heads of the queues
    send_random_tile(6, 0);
`ifdef SDB_QUEUE_MONITOR
    waited = 0;
    while (!(source_q.size() == 0 && marker_heads_every_queue()) && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!marker_heads_every_queue()) fail("marker barrier: M0 does not head every queue");
    note("marker barrier: M0 heads all queues while the drain of tile A is held");
`else
    wait (source_q.size() == 0);
    repeat (200) @(posedge clk_core);
`endif

    // two slot 1 shots to bank 0 with slot 0 empty, then M1 and M2
    first_shot = make_shot(SHAPE_RECTANGLE, CUT_NE, 16, 16, 16, 16);
    second_shot = make_shot(SHAPE_TRAPEZOID, CUT_SW, 100, 40, 120, 200);
    send(make_beat('0, first_shot));
    send(make_beat('0, second_shot));
    send_marker();
    send_marker();

`ifdef SDB_QUEUE_MONITOR
    // The state aimed at: the short pipe holds M1 with its bank 0 queue full, while the other pipe
    // holds a marker with a credit in each of its queues.
    reached = 1'b0;
    waited = 0;
    while (!reached && waited < 500) begin
      @(posedge clk_core);
      waited++;
      spare = 1;
      for (int b = 0; b < 8; b++) begin
        if (PIPES == 2 && queue_fill(b, 0) >= 3) spare = 0;
      end
      reached = probe_pack_valid[short_pipe] === 1'b1 && probe_pack_marker[short_pipe] === 1'b1
                && queue_fill(0, short_pipe) == 3
                && (PIPES == 1 || (probe_pack_valid[0] === 1'b1 && probe_pack_marker[0] === 1'b1 && spare == 1));
    end
    if (!reached) begin
      fail("marker barrier: the short pipe never waited at M1 with a full bank 0 queue");
    end else if (PIPES == 2) begin
      note($sformatf("marker barrier: pipe 1 holds M1 with %0d entries in its bank 0 queue, pipe 0 holds a marker with queue fills %0d %0d %0d %0d %0d %0d %0d %0d",
                     queue_fill(0, 1), queue_fill(0, 0), queue_fill(1, 0), queue_fill(2, 0), queue_fill(3, 0),
                     queue_fill(4, 0), queue_fill(5, 0), queue_fill(6, 0), queue_fill(7, 0)));
    end else begin
      note($sformatf("marker barrier: the pipe holds M1 with %0d entries in its bank 0 queue", queue_fill(0, 0)));
    end

    // nothing may move past M0 while the drain is held
    repeat (200) @(posedge clk_core);
    marker_tokens = 0;
    for (int p = 0; p < PIPES; p++) begin
      for (int i = 0; i < queue_fill(0, p); i++) marker_tokens += queue_model[p][i].marker;
    end
    note($sformatf("marker barrier: %0d marker tokens in the queues of bank 0 before the drain goes on", marker_tokens));
`else
    repeat (200) @(posedge clk_core);
`endif
    if (expected_q.size() != 4 * TILE_BEATS) begin
      fail($sformatf("marker barrier: %0d beats expected before the release, 4 tiles were closed", expected_q.size()));
    end

    // release the drain; four tiles must come out
    drop_start.delete();
    drop_length.delete();
    wait_idle("marker barrier", 4 * TILE_BEATS + 600);
    check_counters("marker barrier");
`ifdef SDB_QUEUE_MONITOR
    if (updates_checked == 0) fail("marker barrier: no update reached a bank");
`endif
  endtask

  task automatic run_apb();
    logic [11:0] unmapped [$];
    logic [31:0] data;
    bit error;
    bit completed;
    power_on_reset();
    ready_permille = 1000;

    expect_read(ADDR_ID, ID_VALUE, "ID");
    if (apb_last_cycles != 3) fail($sformatf("ID read: %0d wait states, 1 expected", apb_last_cycles - 2));
    expect_read(ADDR_SCRATCH, 32'h0, "SCRATCH after reset");
    if (apb_last_cycles != 3) fail($sformatf("SCRATCH read: %0d wait states, 1 expected", apb_last_cycles - 2));
    expect_write(ADDR_SCRATCH, 32'h0, "SCRATCH write");
    if (apb_last_cycles != 3) fail($sformatf("SCRATCH write: %0d wait states, 1 expected", apb_last_cycles - 2));
    expect_read(ADDR_STATUS, 32'h1, "STATUS after reset");
    if (apb_last_cycles > 8) fail($sformatf("STATUS read: %0d wait states, at most 6 expected", apb_last_cycles - 2));
    expect_write(ADDR_TILES_DONE, 32'h0, "write to TILES_DONE");
    if (apb_last_cycles > 8) fail($sformatf("TILES_DONE write: %0d wait states, at most 6 expected", apb_last_cycles - 2));
    expect_read(ADDR_BIST_CTRL, 32'h0, "BIST_CTRL reads 0");
    expect_read(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL after reset");
    check_counters("after reset");

    // SCRATCH holds every bit both ways
    for (int i = 0; i < 36; i++) begin
      logic [31:0] pattern;
      pattern = (i < 32) ? (32'h1 << i) : ((i == 32) ? 32'hFFFF_FFFF : ((i == 33) ? 32'hA5A5_5A5A :
                ((i == 34) ? 32'h5A5A_A5A5 : 32'h0)));
      expect_write(ADDR_SCRATCH, pattern, "SCRATCH write");
      expect_read(ADDR_SCRATCH, pattern, "SCRATCH read back");
    end

    // back-to-back transfers without an idle cycle
    expect_write(ADDR_SCRATCH, 32'h1357_9BDF, "SCRATCH write");
    apb_transfer(1'b0, ADDR_ID, '0, data, error, completed, 1'b1);
    if (!completed || error || data !== ID_VALUE) fail($sformatf("back-to-back ID read gave 0x%08h", data));
    apb_transfer(1'b0, ADDR_SCRATCH, '0, data, error, completed, 1'b1);
    if (!completed || error || data !== 32'h1357_9BDF) fail($sformatf("back-to-back SCRATCH read gave 0x%08h", data));
    apb_transfer(1'b0, ADDR_STATUS, '0, data, error, completed, 1'b1);
    if (!completed || error || data !== 32'h1) fail($sformatf("back-to-back STATUS read gave 0x%08h", data));
    apb_transfer(1'b1, ADDR_SCRATCH, 32'h2468_ACE0, data, error, completed, 1'b1);
    apb_transfer(1'b0, ADDR_SCRATCH, '0, data, error, completed, 1'b1);
    if (!completed || error || data !== 32'h2468_ACE0) fail($sformatf("back-to-back SCRATCH read gave 0x%08h", data));

    // unmapped addresses answer with pslverr and zero, and writes to them change nothing
    unmapped = {12'h008, 12'h00C, 12'h01C, 12'h030, 12'h034, 12'h03C, 12'h040, 12'h100, 12'h404, 12'h800, 12'hFFC,
                12'h001, 12'h002, 12'h003, 12'h005, 12'h013, 12'h02E};
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'h0, $sformatf("read of unmapped 0x%03h", unmapped[i]), '1, 1'b1);
      if (apb_last_cycles != 3) fail($sformatf("unmapped 0x%03h: %0d wait states, 1 expected", unmapped[i], apb_last_cycles - 2));
      expect_write(unmapped[i], 32'hFFFF_FFFF, $sformatf("write to unmapped 0x%03h", unmapped[i]), 1'b1);
      if (apb_last_cycles != 3) fail($sformatf("unmapped 0x%03h: %0d wait states, 1 expected", unmapped[i], apb_last_cycles - 2));
    end
    expect_read(ADDR_SCRATCH, 32'h2468_ACE0, "SCRATCH after unmapped writes");

    // writes to read-only registers are ignored without an error
    expect_write(ADDR_ID, 32'h0, "write to ID");
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, "write to STATUS");
    expect_write(ADDR_BIST_FAIL, 32'hFFFF_FFFF, "write to BIST_FAIL");
    expect_write(ADDR_BIST_CTRL, 32'hFFFF_FFFE, "write to BIST_CTRL without bit 0");
    expect_write(ADDR_SHOTS_IN, 32'h1234, "write to SHOTS_IN");
    expect_write(ADDR_SHOTS_DROPPED, 32'h1234, "write to SHOTS_DROPPED");
    expect_write(ADDR_CLIPPED_SHOTS, 32'h1234, "write to CLIPPED_SHOTS");
    expect_write(ADDR_TILES_DONE, 32'h1234, "write to TILES_DONE");
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    expect_read(ADDR_STATUS, 32'h1, "STATUS after writes");
    expect_read(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL after a write");
    check_counters("after writes");

    // counters follow traffic with drops and clipped shots
    for (int t = 0; t < 2; t++) begin
      for (int b = 0; b < 40; b++) begin
        send(make_beat(random_shot(), make_slot(OPCODE_SHOT, SHAPE_TRIANGLE, CUT_NE, 100, 100, 20, 21)));
      end
      send(make_beat(make_shot(SHAPE_RECTANGLE, CUT_NE, 16383, 16383, 768, 768), '0));
      send_marker();
    end
    wait_idle("apb, traffic");
    check_counters("apb, traffic");
    expect_read(ADDR_STATUS, 32'h1, "STATUS after traffic");
    expect_read(ADDR_SCRATCH, 32'h2468_ACE0, "SCRATCH after traffic");

    // The core acts on a request at its fifth edge after the toggle, 4 to 5 of its periods later. At 2.7 and
    // 3.3 ns that edge falls in the next APB cycle, and at 5.5 ns in the one after, so the APB end must hold
    // the write data from the toggle to the acknowledge. Bit 0 alone decides whether a write starts BIST.
    begin
      real fast_period_ns;
      real slow_periods_ns [3];
      logic [31:0] starts [3];
      logic [31:0] status;
      logic [31:0] idle_status;
      fast_period_ns = core_period_ns;
      slow_periods_ns = '{5.5, 3.3, 2.7};
      starts = '{32'h0000_0001, 32'hFFFF_FFFF, 32'h8000_0001};
      idle_status = 32'h1;
      foreach (slow_periods_ns[n]) begin
        string clock;
        clock = $sformatf("core clock at %0.1f ns", slow_periods_ns[n]);
        core_period_ns = slow_periods_ns[n];
        repeat (4) @(posedge clk_core);
        for (int i = 0; i < 4; i++) begin
          expect_write(ADDR_BIST_CTRL, (i == 3) ? 32'h0 : 32'hFFFF_FFFE, {"BIST_CTRL without bit 0, ", clock});
          expect_read(ADDR_STATUS, idle_status, {"STATUS after BIST_CTRL without bit 0, ", clock});
          expect_read(ADDR_SHOTS_IN, ref_shots_in, {"SHOTS_IN, ", clock});
        end
        expect_write(ADDR_BIST_CTRL, starts[n], {"BIST_CTRL start, ", clock});
        bist_lost = tile_open;
        bist_pending = 1'b1;
        read_status(status);
        if (!status[STATUS_BIST_BUSY]) begin
          fail($sformatf("no BIST after a start of 0x%08h, %s: STATUS 0x%08h", starts[n], clock, status));
        end
        core_period_ns = fast_period_ns;
        wait_bist_end(status);
        check_bist_status(status, 1'b0, {"a BIST started with the ", clock});
        idle_status = 32'h5;
      end
    end
  endtask

  task automatic run_bist();
    logic [31:0] status;
    power_on_reset();
    ready_permille = 1000;

    // fill both buffers, then test
    send_random_tile(100, 0);
    send_random_tile(100, 0);
    wait_idle("bist, before");
    bist_and_wait(status);
    expect_read(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL after a clean BIST");

    // every macro zero afterwards: two empty tiles, then a full one
    send_marker();
    send_marker();
    send_random_tile(100, 0);
    wait_idle("bist, after");
    check_counters("bist, after");

    // a start while BIST runs is ignored, and done stays until the next start
    begin
      start_bist("BIST_CTRL start");
      repeat (2) @(posedge clk_apb);
      read_status(status);
      if (!status[STATUS_BIST_BUSY]) fail($sformatf("STATUS.bist_busy low just after a start: 0x%08h", status));
      if (status[STATUS_BIST_DONE]) fail($sformatf("STATUS.bist_done not cleared by a start: 0x%08h", status));
      expect_write(ADDR_BIST_CTRL, 32'h1, "BIST_CTRL start while busy");
      wait_bist_end(status);
      repeat (40) @(posedge clk_apb);
      read_status(status);
      check_bist_status(status, 1'b0, "a start while busy");
    end

    // BIST during traffic: the drain of a closed tile finishes, the open tile is lost and flagged
    ready_permille = 600;
    send_random_tile(80, 0);
    for (int b = 0; b < 200; b++) send(make_beat(random_shot(), random_shot()));
    wait (beats_retired > 0 && expected_q.size() != 0);
    repeat (150) @(posedge clk_core);
    start_bist("BIST_CTRL start during traffic");
    if (!bist_lost) fail("no tile open when BIST started in traffic");
    wait_bist_end(status);
    check_bist_status(status, 1'b0, "BIST with an open tile");
    send_marker();
    wait_idle("bist, after traffic", 40000);
    check_counters("bist, after traffic");

    // the flag clears at the next start with no open tile
    bist_and_wait(status);
    ready_permille = 1000;
    send_random_tile(50, 0);
    wait_idle("bist, end");
    check_counters("bist, end");

    // a start during the post-reset clear waits for the clear
    #0.41;
    pulse_reset(1'b1, 1'b0);
    repeat (3) @(posedge clk_apb);
    begin
      bit error;
      do begin
        apb_write(ADDR_BIST_CTRL, 32'h1, error);
      end while (error);
    end
    if (shot_ready) note("the BIST start landed after the clear");
    bist_lost = 1'b0;
    wait_bist_end(status);
    check_bist_status(status, 1'b0, "a BIST started in the clear");
    send_random_tile(50, 0);
    wait_idle("bist, after a start in the clear");
    check_counters("bist, after a start in the clear");

    // A shot taken in the cycle of the BIST request is still in the input register when the wait
    // begins, and its tile is lost. The request's cycle can move by one with the phase of the two
    // clocks, so the shot is offered at the delay measured with no shot and one cycle either side.
    begin
      longint reference;
      longint fall_offset;
      int hits;
      @(posedge clk_apb);
      reference = cycle;
      bist_and_wait(status);
      fall_offset = ready_fall_cycle - reference;
      hits = 0;
      for (int k = -1; k <= 1; k++) begin
        send_marker();
        wait_idle("bist, before a shot in the request cycle");
        @(posedge clk_apb);
        reference = cycle;
        fork
          start_bist("BIST_CTRL start with a shot in the request cycle");
          begin
            // queued three edges before the fall: driven at the next edge and taken at the one after
            wait (cycle >= reference + fall_offset - 3 + k);
            send(make_beat(random_shot(), random_shot()));
          end
        join
        wait_bist_end(status);
        check_bist_status(status, 1'b0, "BIST with a shot in the request cycle");
        if (accept_cycles[$] + 1 == ready_fall_cycle) hits++;
      end
      note($sformatf("%0d of 3 shots taken in the cycle of the BIST request", hits));
      if (hits == 0) fail("no shot was taken in the cycle of a BIST request");
      send_marker();
      wait_idle("bist, after the shots in the request cycle");
      check_counters("bist, after the shots in the request cycle");
    end
  endtask

  task automatic run_bist_fault();
    logic [31:0] status;
    string fault;
    if (!$value$plusargs("ram_fault_64=%s", fault)) fail("bist_fault needs +ram_fault_64=5:7");
    power_on_reset();
    expect_read(ADDR_ID, ID_VALUE, "ID");
    bist_and_wait(status, 1'b1);
    expect_read(ADDR_BIST_FAIL, 32'h0003_0000, "BIST_FAIL with bit 7 of word 5 stuck in each FIFO macro");
  endtask

  // Resets

  task automatic pulse_reset(bit core, bit apb, real length_ns = RESET_MIN_NS);
    if (core) core_reset_time = $realtime;
    if (apb) apb_reset_time = $realtime;
    if (core) rst_core_n = 1'b0;
    if (apb) rst_apb_n = 1'b0;
    if (apb) scratch_model = '0;
    #(length_ns);
    if (core) rst_core_n = 1'b1;
    if (apb) rst_apb_n = 1'b1;
  endtask

  // Waits for APB cycle `target` of the transfer just started, or for its end if it is shorter
  task automatic wait_apb_cycle(int target);
    int count;
    count = apb_transfers;
    wait (apb_busy || apb_transfers != count);
    wait ((apb_busy && apb_cycle >= target) || apb_transfers != count);
  endtask

  // One transfer with a reset pulse `delay_ns` into its APB cycle `target`
  task automatic transfer_with_reset(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                     input int target, input real delay_ns, input bit core, input bit apb,
                                     output logic [31:0] rdata, output bit error, output bit completed);
    fork
      apb_transfer(write, address, wdata, rdata, error, completed);
      begin
        wait_apb_cycle(target);
        #(delay_ns);
        pulse_reset(core, apb);
      end
    join
  endtask

  // A read of a core-backed counter right after a reset, in its first APB cycle
  task automatic read_counter_after_reset(bit core_was_reset, input string what);
    logic [31:0] data;
    bit error;
    bit completed;
    source_hold = 1'b1;
    apb_transfer(1'b0, ADDR_SHOTS_IN, '0, data, error, completed);
    source_hold = 1'b0;
    if (!completed) fail({what, ": first access abandoned"});
    else if (error && data !== 0) fail($sformatf("%s: pslverr with prdata 0x%08h", what, data));
    else if (!error && data !== ref_shots_in) begin
      fail($sformatf("%s: SHOTS_IN %0d, expected %0d", what, data, ref_shots_in));
    end else if (!core_was_reset && error) fail({what, ": pslverr though the core was not reset"});
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit completed;
    int transfer_cycles;
    power_on_reset();
    ready_permille = 700;

    // core reset alone in mid-traffic; SCRATCH survives
    expect_write(ADDR_SCRATCH, 32'hC0DE_0001, "SCRATCH write");
    scratch_model = 32'hC0DE_0001;
    for (int t = 0; t < 3; t++) send_random_tile(150, 0);
    wait (beats_retired > 250);
    @(posedge clk_core);
    #(0.3 * core_period_ns);
    pulse_reset(1'b1, 1'b0);
    read_counter_after_reset(1'b1, "core reset in traffic");
    expect_read(ADDR_SCRATCH, scratch_model, "SCRATCH after a core reset");
    wait_idle("core reset in traffic", 60000);
    check_counters("core reset in traffic");

    // APB reset alone in mid-traffic with an access in flight; the core runs on
    for (int t = 0; t < 3; t++) send_random_tile(150, 0);
    wait (beats_retired > 600);
    transfer_with_reset(1'b0, ADDR_STATUS, '0, 2, 3.1, 1'b0, 1'b1, data, error, completed);
    if (completed) fail("an APB transfer completed across rst_apb_n");
    apb_transfer(1'b0, ADDR_SCRATCH, '0, data, error, completed);
    if (!completed || error || data !== 32'h0) fail($sformatf("SCRATCH after an APB reset: 0x%08h", data));
    wait_idle("APB reset in traffic", 60000);
    check_counters("APB reset in traffic");

    // both resets together at their minimum length, in traffic
    expect_write(ADDR_SCRATCH, 32'hC0DE_0002, "SCRATCH write");
    scratch_model = 32'hC0DE_0002;
    for (int t = 0; t < 2; t++) send_random_tile(150, 0);
    wait (beats_retired > 800);
    #(0.55 * core_period_ns);
    pulse_reset(1'b1, 1'b1);
    read_counter_after_reset(1'b1, "both resets");
    apb_transfer(1'b0, ADDR_SCRATCH, '0, data, error, completed);
    if (!completed || error || data !== 32'h0) fail($sformatf("SCRATCH after both resets: 0x%08h", data));
    wait_idle("both resets", 60000);
    check_counters("both resets");

    // overlapping resets of minimum length, core first and then APB first
    expect_write(ADDR_SCRATCH, 32'hC0DE_0003, "SCRATCH write");
    #0.77;
    fork
      pulse_reset(1'b1, 1'b0);
      begin
        #17.3;
        pulse_reset(1'b0, 1'b1);
      end
    join
    read_counter_after_reset(1'b1, "core then APB reset");
    expect_read(ADDR_SCRATCH, 32'h0, "SCRATCH after core then APB reset");
    #1.9;
    fork
      pulse_reset(1'b0, 1'b1);
      begin
        #23.9;
        pulse_reset(1'b1, 1'b0);
      end
    join
    read_counter_after_reset(1'b1, "APB then core reset");
    wait_core_ready();
    send_random_tile(40, 0);
    wait_idle("overlapping resets");
    check_counters("overlapping resets");

    // a reset in each cycle of a core-backed transfer, then an access in the first cycle after it
    apb_transfer(1'b0, ADDR_SHOTS_IN, '0, data, error, completed);
    transfer_cycles = apb_cycle;
    note($sformatf("a core-backed read takes %0d APB cycles", transfer_cycles));
    for (int kind = 0; kind < 2; kind++) begin
      for (int k = 0; k <= transfer_cycles + 1; k++) begin
        int unsigned shots_before;
        shots_before = ref_shots_in;
        transfer_with_reset(1'b0, ADDR_SHOTS_IN, '0, k, 1.3 + 0.9 * k, kind == 0, kind == 1, data, error, completed);
        if (completed && !error && data !== shots_before) begin
          fail($sformatf("reset in APB cycle %0d: SHOTS_IN read %0d, expected %0d", k, data, shots_before));
        end
        if (completed && error && data !== 0) fail($sformatf("reset in APB cycle %0d: pslverr with data", k));
        if (completed && error && kind == 1) fail($sformatf("APB reset in APB cycle %0d: pslverr", k));
        read_counter_after_reset(kind == 0, $sformatf("%s reset in APB cycle %0d", (kind == 0) ? "core" : "APB", k));
        wait_core_ready();
        send_random_tile(4, 0);
        wait_idle("reset in a transfer");
      end
    end
    check_counters("resets in a core-backed transfer");

    // a completed BIST start is not replayed by a later reset of either side
    for (int kind = 0; kind < 2; kind++) begin
      bist_and_wait(status);
      for (int b = 0; b < 8; b++) send(make_beat(random_shot(), random_shot()));
      wait_idle("before the reset after BIST");
      #0.29;
      if (kind == 0) pulse_reset(1'b1, 1'b0);
      else pulse_reset(1'b0, 1'b1);
      wait_core_ready();
      repeat (400) @(posedge clk_core);
      read_status(status);
      if (status[STATUS_BIST_BUSY] || status[STATUS_TILE_LOST]) begin
        fail($sformatf("%s reset after a BIST started another one: STATUS 0x%08h", (kind == 0) ? "core" : "APB",
                       status));
      end
      if (kind == 0 && status[STATUS_BIST_DONE]) fail("STATUS.bist_done survived a core reset");
      if (kind == 1 && !status[STATUS_BIST_DONE]) fail("STATUS.bist_done lost by an APB reset");
      send_marker();
      wait_idle("after the reset after BIST");
      check_counters("after the reset after BIST");
    end

    // An APB reset alone after a BIST start that was the only core-backed access since the last reset. The core
    // end has acknowledged it, so its toggle differs from the cleared request toggle, and the reset must clear
    // both ends without serving the start again. STATUS is not polled in between, because a read would become
    // the last request; the end of BIST shows at shot_ready instead.
    begin
      int count;
      int ready_low;
      pulse_reset(1'b0, 1'b1);
      repeat (2) @(posedge clk_apb);
      start_bist("BIST_CTRL start as the only access before an APB reset");
      count = 0;
      while (shot_ready === 1'b1 && count < 200) begin
        @(posedge clk_core);
        count++;
      end
      if (shot_ready === 1'b1) fail("shot_ready stayed high after a BIST start");
      wait_core_ready();
      ref_clear_tile();
      tile_open = 1'b0;
      bist_pending = 1'b0;
      repeat (20) @(posedge clk_core);
      ready_low = 0;
      fork
        pulse_reset(1'b0, 1'b1);
        for (int i = 0; i < 1500; i++) begin
          @(posedge clk_core);
          if (shot_ready !== 1'b1) ready_low++;
        end
      join
      if (ready_low != 0) fail($sformatf("shot_ready low for %0d cycles after an APB reset alone", ready_low));
      read_status(status);
      check_bist_status(status, 1'b0, "an APB reset after a completed BIST start");
      send_random_tile(20, 0);
      wait_idle("after an APB reset after a completed BIST start");
      check_counters("after an APB reset after a completed BIST start");
    end

    // a reset in each cycle of a BIST start; whatever reached the core must not run twice
    for (int kind = 0; kind < 2; kind++) begin
      for (int k = 0; k <= transfer_cycles + 1; k++) begin
        transfer_with_reset(1'b1, ADDR_BIST_CTRL, 32'h1, k, 2.3 + 0.7 * k, kind == 0, kind == 1, data, error,
                            completed);
        wait_core_ready();
        wait_bist_end(status, 1'b0);
        if (kind == 0 && status[STATUS_BIST_DONE]) begin
          fail($sformatf("core reset in APB cycle %0d of a BIST start: BIST ran after the reset", k));
        end
        for (int b = 0; b < 4; b++) send(make_beat(random_shot(), random_shot()));
        wait_idle("after a reset in a BIST start");
        repeat (400) @(posedge clk_core);
        read_status(status);
        if (status[STATUS_BIST_BUSY] || status[STATUS_TILE_LOST]) begin
          fail($sformatf("reset in APB cycle %0d of a BIST start: a second BIST, STATUS 0x%08h", k, status));
        end
        send_marker();
        wait_idle("after a reset in a BIST start");
      end
    end
    check_counters("resets in a BIST start");

    // a core reset at each phase of a shot transfer, flowing and stalled; every retired beat is counted
    for (int stalled = 0; stalled < 2; stalled++) begin
      for (int phase = 1; phase < 10; phase += 2) begin
        ready_permille = 1000;
        if (stalled) begin
          drop_start = {0};
          drop_length = {100000};
        end
        for (int t = 0; t < 4; t++) send_random_tile(60, 0);
        if (stalled) begin
          wait (expected_q.size() > TILE_BEATS && shot_valid && !shot_ready);
        end else begin
          wait (beats_retired > 0 && source_q.size() < 150);
        end
        @(posedge clk_core);
        #(0.1 * phase * core_period_ns);
        pulse_reset(1'b1, 1'b0);
        wait_core_ready();
        wait_idle("core reset in a shot transfer", 60000);
        check_counters($sformatf("core reset at phase %0d/10 of a %s transfer", phase, stalled ? "stalled" : "flowing"));
      end
    end

    // an APB reset at each phase of the cycle in which pready would rise
    for (int phase = 1; phase < 10; phase += 2) begin
      transfer_with_reset(1'b0, ADDR_SHOTS_IN, '0, transfer_cycles - 1, phase * 1.0, 1'b0, 1'b1, data, error,
                          completed);
      read_counter_after_reset(1'b0, $sformatf("APB reset at %0d ns before pready", 10 - phase));
    end
    expect_read(ADDR_SCRATCH, 32'h0, "SCRATCH at the end");

    // With test_mode high the reset pins reach the flops directly. Every clock gate is then open,
    // and stalled stages do not hold, so only the reset and the registers are tried there.
    test_mode = 1'b1;
    #1.3;
    pulse_reset(1'b1, 1'b1);
    wait_core_ready();
    expect_write(ADDR_SCRATCH, 32'h7E57_0001, "SCRATCH write in test mode");
    expect_read(ADDR_SCRATCH, 32'h7E57_0001, "SCRATCH in test mode");
    expect_read(ADDR_STATUS, 32'h1, "STATUS in test mode");
    check_counters("test mode");
    test_mode = 1'b0;
    #1.3;
    pulse_reset(1'b1, 1'b1);
    wait_core_ready();
    send_random_tile(20, 0);
    wait_idle("after test mode");
    check_counters("after test mode");
  endtask

  // Reads a hex file of the Python reference model: a comment line, then one value a line
  task automatic read_hex(input string path, input int digits, ref logic [255:0] values [$], output bit found);
    int file;
    string line;
    logic [255:0] value;
    values.delete();
    file = $fopen(path, "r");
    found = (file != 0);
    if (!found) return;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", value) == 1) values.push_back(value);
    end
    $fclose(file);
  endtask

  task automatic run_model();
    logic [255:0] shots [$];
    logic [255:0] beats [$];
    logic [255:0] counters [$];
    bit found;
    read_hex("tests/cases/model_shots.hex", 32, shots, found);
    if (!found) begin
      fail("tests/cases/model_shots.hex is missing");
      return;
    end
    read_hex("tests/cases/model_beats.hex", 64, beats, found);
    if (!found) begin
      fail("tests/cases/model_beats.hex is missing");
      return;
    end
    read_hex("tests/cases/model_counters.hex", 8, counters, found);
    if (!found || counters.size() != 4) begin
      fail("tests/cases/model_counters.hex is missing or does not hold four counters");
      return;
    end
    if (shots.size() == 0) fail("tests/cases/model_shots.hex holds no beats");
    note($sformatf("model: %0d input beats, %0d output beats", shots.size(), beats.size()));

    power_on_reset();
    ready_permille = 700;
    source_gap_permille = 100;
    foreach (beats[i]) model_q.push_back(beats[i]);
    model_active = 1'b1;
    foreach (shots[i]) send(shots[i][127:0]);
    wait_idle("model", 200000);
    if (model_q.size() != 0) fail($sformatf("model: %0d expected beats never came out", model_q.size()));
    expect_read(ADDR_SHOTS_IN, counters[0][31:0], "model SHOTS_IN");
    expect_read(ADDR_SHOTS_DROPPED, counters[1][31:0], "model SHOTS_DROPPED");
    expect_read(ADDR_CLIPPED_SHOTS, counters[2][31:0], "model CLIPPED_SHOTS");
    expect_read(ADDR_TILES_DONE, counters[3][31:0], "model TILES_DONE");
    check_counters("model, against the bench's reference");
  endtask

  // Saturation and read-modify-write forwarding: both pipes keep hitting the same words
  task automatic run_saturation();
    power_on_reset();
    ready_permille = 1000;

    // the same small shot in both slots: 128 a shot, 480 shots stay under the limit
    for (int b = 0; b < 240; b++) begin
      send(make_beat(make_shot(SHAPE_RECTANGLE, CUT_NE, 4096 + 16, 4096 + 16, 16, 16),
                     make_shot(SHAPE_RECTANGLE, CUT_NE, 4096 + 16, 4096 + 16, 16, 16)));
    end
    send_marker();

    // neighbouring cells of one word and of the next word, varied sizes, back to back
    for (int b = 0; b < 300; b++) begin
      send(make_beat(make_shot(SHAPE_RECTANGLE, CUT_NE, 8192 + $urandom_range(900, 0), 2048 + $urandom_range(100, 0),
                               $urandom_range(40, 1), $urandom_range(40, 1)),
                     make_shot(2'($urandom_range(2, 0)), random_cut(), 8192 + $urandom_range(900, 0),
                               2048 + $urandom_range(100, 0), 24, 24)));
    end
    send_marker();

    // full cells past the limit: two full covers reach 65536 and stop at 65535
    for (int b = 0; b < 3; b++) begin
      send(make_beat(make_shot(SHAPE_RECTANGLE, CUT_NE, 0, 0, 768, 768),
                     make_shot(SHAPE_RECTANGLE, CUT_NE, 256, 256, 768, 768)));
    end
    send(make_beat(make_shot(SHAPE_RECTANGLE, CUT_NE, 16384 - 768, 16384 - 768, 768, 768), '0));
    send(make_beat(make_shot(SHAPE_RECTANGLE, CUT_NE, 16384 - 768, 16384 - 768, 768, 768), '0));
    send(make_beat(make_shot(SHAPE_TRIANGLE, CUT_SW, 32 * 256, 32 * 256, 256, 256),
                   make_shot(SHAPE_TRIANGLE, CUT_NE, 32 * 256, 32 * 256, 256, 256)));
    send(make_beat(make_shot(SHAPE_TRIANGLE, CUT_SW, 32 * 256, 32 * 256, 256, 256),
                   make_shot(SHAPE_TRIANGLE, CUT_NE, 32 * 256, 32 * 256, 256, 256)));
    send(make_beat(make_shot(SHAPE_RECTANGLE, CUT_NE, 40 * 256, 40 * 256, 256, 256),
                   make_shot(SHAPE_RECTANGLE, CUT_NE, 40 * 256, 40 * 256, 255, 256)));
    send_marker();

    // a long hammer on one word: saturated for most of the tile
    for (int b = 0; b < 400; b++) begin
      send(make_beat(make_shot(SHAPE_RECTANGLE, CUT_NE, 12 * 256 + $urandom_range(200, 0), 12 * 256, 300, 300),
                     make_shot(SHAPE_TRAPEZOID, random_cut(), 12 * 256 + $urandom_range(200, 0), 12 * 256, 300, 300)));
    end
    send_marker();
    wait_idle("saturation", 60000);
    check_counters("saturation");
  endtask

  // Main

  int watchdog_us = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = (test_name == "resets") ? 150 : 40;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0d us", test_name, watchdog_us));
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #0.1;
    case (test_name)
      "sustained": run_sustained();
      "virus": run_virus();
      "latency": run_latency();
      "random": run_random();
      "malformed": run_malformed();
      "ready_stress": begin
        run_marker_barrier();
        run_ready_stress();
      end
      "apb": run_apb();
      "bist": run_bist();
      "bist_fault": run_bist_fault();
      "resets": run_resets();
      "model": run_model();
      "saturation": run_saturation();
      "marker_barrier": run_marker_barrier();
      default: fail($sformatf("unknown +test=%s", test_name));
    endcase
    if (source_q.size() != 0 || expected_q.size() != 0) begin
      fail($sformatf("%0d beats unsent and %0d beats undrained at the end", source_q.size(), expected_q.size()));
    end
`ifdef SDB_QUEUE_MONITOR
    if (tile_errors > 5) fail($sformatf("%0d bank queue faults in all", tile_errors));
    note($sformatf("%0d bank updates checked against the accumulating buffer", updates_checked));
`endif
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
