// Unit bench for one shot pipe, checked against vectors from vectors.py
module sdb_pipe_tb;

  localparam int RECORD_BITS = 632;
  localparam int MAX_VECTORS = 1 << 16;
  localparam longint LATENCY = 6;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             test_mode = 1'b0;
  logic             force_clock = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_marker = 1'b0;
  logic [51:0]      in_shot = '0;
  logic             in_ready;
  logic             out_valid;
  logic             out_marker;
  logic [7:0]       out_mask;
  logic [7:0][6:0]  out_addr;
  logic [7:0][63:0] out_data;
  logic             out_clipped;
  logic             out_ready = 1'b1;
  logic             busy;

  sdb_pipe dut (.*);

  always #500 clk = ~clk;

  // vectors
  logic [RECORD_BITS-1:0] vectors [MAX_VECTORS];
  string                  vector_file;
  int                     vector_count;

  // traffic settings per phase
  int gap_percent = 0;
  int ready_low_percent = 0;
  int force_percent = 0;
  int last_index = 0;
  bit exact_latency = 1'b0;

  // bookkeeping
  longint cycle = 0;
  int     sent = 0;
  int     received = 0;
  int     errors = 0;
  longint accept_cycle [MAX_VECTORS];
  bit     taken = 1'b0;
  int     stalls_seen = 0;
  int     latency_checked = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // compare one pack register against its vector
  function automatic void check_output(int index);
    logic [RECORD_BITS-1:0] expected;
    logic                   marker;
    logic                   clipped;
    logic [7:0]             mask;
    logic [7:0][6:0]        address;
    logic [7:0][63:0]       data;

    expected = vectors[index];
    marker = expected[629];
    clipped = expected[576];
    mask = expected[575:568];
    address = expected[567:512];
    data = expected[511:0];

    if (out_marker !== marker) fail($sformatf("vector %0d marker %b, expected %b", index, out_marker, marker));
    if (out_mask !== mask) fail($sformatf("vector %0d mask %02x, expected %02x", index, out_mask, mask));
    if (!marker && out_clipped !== clipped)
      fail($sformatf("vector %0d clipped %b, expected %b", index, out_clipped, clipped));
    for (int b = 0; b < 8; b++) begin
      if (mask[b] && out_addr[b] !== address[b])
        fail($sformatf("vector %0d bank %0d address %0d, expected %0d", index, b, out_addr[b], address[b]));
      if (mask[b] && out_data[b] !== data[b])
        fail($sformatf("vector %0d bank %0d data %016x, expected %016x", index, b, out_data[b], data[b]));
    end
  endfunction

  // handshakes at the clock edge
  always @(posedge clk) begin
    cycle++;
    taken = 1'b0;
    if (!rst) begin
      if (busy !== (sent != received)) fail($sformatf("busy %b with %0d shots in flight", busy, sent - received));
      if (in_ready !== (!out_valid || out_ready)) fail("in_ready differs from advance");
      if (out_valid && !out_ready) stalls_seen++;
      if (out_valid && out_ready) begin
        if (received >= sent) begin
          fail("output with nothing in flight");
        end else begin
          check_output(received);
          if (cycle - accept_cycle[received] < LATENCY)
            fail($sformatf("vector %0d out after %0d edges", received, cycle - accept_cycle[received]));
          if (exact_latency && cycle - accept_cycle[received] != LATENCY)
            fail($sformatf("vector %0d out after %0d edges, expected %0d", received,
                           cycle - accept_cycle[received], LATENCY));
          if (exact_latency) latency_checked++;
        end
        received++;
      end
      if (in_valid && in_ready) begin
        accept_cycle[sent] = cycle;
        sent++;
        taken = 1'b1;
      end
    end
  end

  // drive inputs half a cycle after the edge
  always @(negedge clk) begin
    out_ready <= ($urandom_range(99) >= ready_low_percent);
    force_clock <= ($urandom_range(99) < force_percent);
    if (!in_valid || taken) begin
      if (sent < last_index && $urandom_range(99) >= gap_percent) begin
        in_valid <= 1'b1;
        in_marker <= vectors[sent][629];
        in_shot <= vectors[sent][628:577];
      end else begin
        in_valid <= 1'b0;
        in_marker <= 1'b0;
        in_shot <= '0;
      end
    end
  end

  task automatic run_phase(string name, int stop, int gap, int ready_low, int force_share, bit exact);
    longint start;
    gap_percent = gap;
    ready_low_percent = ready_low;
    force_percent = force_share;
    exact_latency = exact;
    last_index = stop;
    start = cycle;
    while (received < stop && cycle - start < 64 * longint'(stop) + 1000) @(posedge clk);
    @(negedge clk);
    $display("phase %s: %0d vectors out, %0d cycles", name, received, cycle - start);
    if (received != stop) fail($sformatf("phase %s ended with %0d of %0d vectors", name, received, stop));
  endtask

  initial begin
    int first_third;
    int second_third;
    longint full_rate_start;

    if (!$value$plusargs("vectors=%s", vector_file)) vector_file = "vectors.hex";
    if (!$value$plusargs("count=%d", vector_count)) $fatal(1, "+count=N is required");
    if (vector_count < 10 || vector_count > MAX_VECTORS) $fatal(1, "count %0d out of range", vector_count);
    $readmemh(vector_file, vectors, 0, vector_count - 1);
    first_third = vector_count / 3;
    second_third = 2 * vector_count / 3;

    // reset with the gate open
    repeat (4) @(negedge clk);
    #1;
    rst = 1'b0;
    @(negedge clk);

    // latency: gaps on the input, no back-pressure
    run_phase("latency", first_third, 50, 0, 0, 1'b1);

    // back-pressure, with the forced clock toggling
    run_phase("back-pressure", second_third, 30, 40, 20, 1'b0);
    if (stalls_seen < 100) fail($sformatf("only %0d stalled cycles seen", stalls_seen));

    // full rate: one shot taken every cycle
    full_rate_start = cycle;
    run_phase("full rate", vector_count, 0, 0, 0, 1'b1);
    if (cycle - full_rate_start > longint'(vector_count) - longint'(second_third) + LATENCY + 3)
      fail($sformatf("full rate took %0d cycles for %0d vectors", cycle - full_rate_start,
                     vector_count - second_third));

    // quiet afterwards: nothing repeated
    repeat (20) @(negedge clk);
    if (busy || out_valid) fail("pipe not empty after the last vector");
    if (received != sent || sent != vector_count) fail($sformatf("sent %0d, received %0d", sent, received));

    // reset in flight empties every stage
    @(negedge clk);
    #1;
    sent = 0;
    received = 0;
    last_index = 3;
    repeat (5) @(posedge clk);
    #1;
    if (!busy) fail("no shot in flight before the reset");
    last_index = 0;
    rst = 1'b1;
    @(posedge clk);
    #1;
    rst = 1'b0;
    sent = 0;
    received = 0;
    repeat (10) @(posedge clk);
    #1;
    if (busy || out_valid) fail("pipe not empty after a reset in flight");

    $display("latency checked on %0d vectors, %0d stalled cycles", latency_checked, stalls_seen);
    if (errors == 0) $display("PASS sdb_pipe unit bench: %0d vectors", vector_count);
    else $fatal(1, "FAIL sdb_pipe unit bench: %0d errors", errors);
    $finish;
  end

endmodule
