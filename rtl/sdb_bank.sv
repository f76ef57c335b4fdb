// Density bank: two buffers of 128 words, one per macro, with a read-modify-write of one update a cycle.
// Each pipe has a three-entry queue; a round-robin arbiter pops one update, reads the word of the
// accumulating buffer (R), adds with 16-bit saturation (R+1) and writes it back (R+2). The add takes
// the newest in-flight value when one of the two previous updates hit the same word of the same buffer.
// Marker tokens at the head of every queue close the bank; the swap pulse pops them. The other buffer
// serves drain reads, each followed one cycle later by a zero write to the word read.
module sdb_bank #(
  parameter int PIPES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,
  input  logic                   force_clock,

  input  logic [PIPES-1:0]       upd_valid,
  input  logic [PIPES-1:0]       upd_marker,
  input  logic [PIPES-1:0]       upd_tile,
  input  logic [PIPES-1:0][6:0]  upd_addr,
  input  logic [PIPES-1:0][63:0] upd_data,
  output logic [PIPES-1:0]       credit_return,

  input  logic                   acc_buf,
  output logic                   closed,
  input  logic                   swap,

  input  logic                   drain_rd_en,
  input  logic [6:0]             drain_addr,
  output logic [63:0]            drain_rd_data,

  input  logic                   clear_en,
  input  logic [6:0]             clear_addr,
  output logic                   idle,

  output logic [1:0]             mem_rd_en,
  output logic [1:0][6:0]        mem_rd_addr,
  input  logic [1:0][63:0]       mem_rd_data,
  output logic [1:0]             mem_wr_en,
  output logic [1:0][6:0]        mem_wr_addr,
  output logic [1:0][63:0]       mem_wr_data
);

  logic gclk;
  logic gate_enable;

  // queue state
  logic [PIPES-1:0]      head_update;
  logic [PIPES-1:0]      head_marker;
  logic [PIPES-1:0]      queue_busy;
  logic [PIPES-1:0]      grant;
  logic [PIPES-1:0]      pop;
  logic [PIPES-1:0][6:0] head_addr;
  logic [PIPES-1:0][63:0] head_data;
  logic [PIPES-1:0]      head_tile;
  logic [PIPES-1:0]      head_hits_s2;
  logic [PIPES-1:0]      head_hits_s3;

  // read-modify-write state
  logic        s1_valid;
  logic        s1_buf;
  logic [6:0]  s1_addr;
  logic [63:0] s1_data;
  logic [3:0]  pick_forward;
  logic [3:0]  pick_s2;
  logic [15:0] pick_buffer;
  logic        s2_valid;
  logic        s2_buf;
  logic [6:0]  s2_addr;
  logic [63:0] s2_sum;
  logic [3:0]  s2_carry;
  logic [63:0] s2_data;
  logic [63:0] s3_data;

  // drain clear state
  logic        drain_clear;
  logic        drain_buf;
  logic [6:0]  drain_clear_addr;

  // Local copy of the buffer select, one flop per macro, loaded with the value acc_buf takes at the
  // same edge. acc_buf itself fans out to every bank and would be late at the macro ports.
  logic [1:0] accumulating;
  logic       buffer;

  always_ff @(posedge gclk) begin
    if (rst) begin
      accumulating <= 2'b01;
    end else begin
      accumulating[0] <= !(acc_buf ^ swap);
      accumulating[1] <= acc_buf ^ swap;
    end
  end

  assign buffer = accumulating[1];

  buffer_copy: assert property (@(posedge clk) disable iff (rst) accumulating == {acc_buf, !acc_buf});

  // clock gate
  assign gate_enable = rst
                     | force_clock
                     | (|upd_valid)
                     | (|queue_busy)
                     | s1_valid
                     | s2_valid
                     | (|credit_return)
                     | drain_rd_en
                     | drain_clear
                     | clear_en;

  sdb_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // Update queues as three-entry rings. The bus is written into the tail entry in every cycle in
  // which the ring is not full, and a push only moves the tail on, so the late update valid from the
  // issue stage reaches the pointers alone. A full ring never sees a push, since its pipe then holds
  // no credit for this bank.
  for (genvar p = 0; p < PIPES; p++) begin : g_queue
    logic [2:0]       entry_marker;
    logic [2:0]       entry_tile;
    logic [2:0][6:0]  entry_addr;
    logic [2:0][63:0] entry_data;
    logic [1:0]       count;
    logic [1:0]       head;
    logic [1:0]       tail;

    always_ff @(posedge gclk) begin
      if (rst) begin
        count <= '0;
        head <= '0;
        tail <= '0;
      end else begin
        count <= count + {1'b0, upd_valid[p]} - {1'b0, pop[p]};
        if (pop[p]) begin
          head <= (head == 2'd2) ? 2'd0 : head + 2'd1;
        end
        if (upd_valid[p]) begin
          tail <= (tail == 2'd2) ? 2'd0 : tail + 2'd1;
        end
      end
    end

    for (genvar i = 0; i < 3; i++) begin : g_entry
      always_ff @(posedge gclk) begin
        if (count != 2'd3 && tail == 2'(i)) begin
          entry_marker[i] <= upd_marker[p];
          entry_tile[i] <= upd_tile[p];
          entry_addr[i] <= upd_addr[p];
          entry_data[i] <= upd_data[p];
        end
      end
    end

    assign queue_busy[p] = count != 2'd0;
    assign head_update[p] = queue_busy[p] & !entry_marker[head];
    assign head_marker[p] = queue_busy[p] & entry_marker[head];
    assign head_addr[p] = entry_addr[head];
    assign head_data[p] = entry_data[head];
    assign head_tile[p] = entry_tile[head];
    assign pop[p] = grant[p] | (swap & head_marker[p]);

    // Forwarding compares per queue head, so the grant only picks a result.
    assign head_hits_s2[p] = s1_valid & (s1_addr == head_addr[p]) & (s1_buf == buffer);
    assign head_hits_s3[p] = s2_valid & (s2_addr == head_addr[p]) & (s2_buf == buffer);

    queue_bound: assert property (@(posedge clk) disable iff (rst) !(count == 2'd3 && upd_valid[p] && !pop[p]));
  end

  // round-robin arbiter
  logic        read;
  logic [6:0]  read_addr;
  logic [63:0] read_data;
  logic        forward_s2;
  logic        forward_s3;

  if (PIPES == 2) begin : g_arbiter_two
    logic priority_second;

    assign grant[0] = head_update[0] & (!head_update[1] | !priority_second);
    assign grant[1] = head_update[1] & (!head_update[0] | priority_second);

    always_ff @(posedge gclk) begin
      if (rst) begin
        priority_second <= 1'b0;
      end else if (grant[0]) begin
        priority_second <= 1'b1;
      end else if (grant[1]) begin
        priority_second <= 1'b0;
      end
    end

    assign read_addr = grant[1] ? head_addr[1] : head_addr[0];
    assign read_data = grant[1] ? head_data[1] : head_data[0];
    assign forward_s2 = grant[1] ? head_hits_s2[1] : head_hits_s2[0];
    assign forward_s3 = grant[1] ? head_hits_s3[1] : head_hits_s3[0];
  end else begin : g_arbiter_one
    assign grant = head_update;
    assign read_addr = head_addr[0];
    assign read_data = head_data[0];
    assign forward_s2 = head_hits_s2[0];
    assign forward_s3 = head_hits_s3[0];
  end

  assign read = |grant;

  for (genvar p = 0; p < PIPES; p++) begin : g_tile_check
    tile_match: assert property (@(posedge clk) disable iff (rst) grant[p] |-> head_tile[p] == buffer);
  end

  // read stage
  always_ff @(posedge gclk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= read;
    end
  end

  // The operand selects are kept once per lane, and the buffer select, which comes just before the
  // adders on the macro's path, once per four bits, so that none drives all 64 bits.
  always_ff @(posedge gclk) begin
    s1_buf <= buffer;
    s1_addr <= read_addr;
    s1_data <= read_data;
    for (int c = 0; c < 4; c++) begin
      pick_forward[c] <= forward_s2 | forward_s3;
      pick_s2[c] <= forward_s2;
    end
    pick_buffer <= {16{buffer}};
  end

  // Add stage. The sum with a forwarded value comes from registers alone, so the macro's late read
  // data only passes the buffer select, one adder and the final select. The adders are written as
  // Kogge-Stone prefix trees, because synthesis left the plain sum as a carry chain too slow for the
  // cycle behind the macro's access time. The carry out is registered with the sum and saturates the
  // lane in the write stage.
  function automatic logic [16:0] add_with_carry(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    logic [15:0] half_sum;

    generate_bits = a & b;
    propagate_bits = a ^ b;
    half_sum = propagate_bits;
    for (int distance = 1; distance < 16; distance = 2 * distance) begin
      for (int i = 15; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
      end
    end
    return {generate_bits[15], half_sum ^ {generate_bits[14:0], 1'b0}};
  endfunction

  logic [63:0] sum;
  logic [3:0]  carry;

  for (genvar c = 0; c < 4; c++) begin : g_lane
    logic [15:0] forward_operand;
    logic [15:0] memory_operand;
    logic [16:0] forward_result;
    logic [16:0] memory_result;

    assign forward_operand = pick_s2[c] ? s2_data[16*c +: 16] : s3_data[16*c +: 16];
    assign forward_result = add_with_carry(forward_operand, s1_data[16*c +: 16]);

    for (genvar n = 0; n < 4; n++) begin : g_nibble
      assign memory_operand[4*n +: 4] = pick_buffer[4*c+n] ? mem_rd_data[1][16*c+4*n +: 4] : mem_rd_data[0][16*c+4*n +: 4];
    end

    assign memory_result = add_with_carry(memory_operand, s1_data[16*c +: 16]);

    assign {carry[c], sum[16*c +: 16]} = pick_forward[c] ? forward_result : memory_result;

    // write stage saturation
    assign s2_data[16*c +: 16] = s2_sum[16*c +: 16] | {16{s2_carry[c]}};
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    s2_buf <= s1_buf;
    s2_addr <= s1_addr;
    s2_sum <= sum;
    s2_carry <= carry;
    s3_data <= s2_data;
  end

  // Close one cycle after the last add, so that its write lands at the edge that raises closed.
  always_ff @(posedge gclk) begin
    if (rst) begin
      closed <= 1'b0;
      credit_return <= '0;
    end else begin
      closed <= !swap & (&head_marker) & !s1_valid;
      credit_return <= pop;
    end
  end

  // drain read and clear of the other buffer
  always_ff @(posedge gclk) begin
    if (rst) begin
      drain_clear <= 1'b0;
    end else begin
      drain_clear <= drain_rd_en;
    end
  end

  always_ff @(posedge gclk) begin
    if (drain_rd_en) begin
      drain_buf <= !buffer;
      drain_clear_addr <= drain_addr;
    end
  end

  assign drain_rd_data = mem_rd_data[drain_buf];

  // macro ports
  for (genvar k = 0; k < 2; k++) begin : g_port
    logic rmw_write;
    logic clear_write;

    assign rmw_write = s2_valid & (s2_buf == k);
    assign clear_write = drain_clear & (drain_buf == k);

    assign mem_rd_en[k] = accumulating[k] ? read : drain_rd_en;
    assign mem_rd_addr[k] = accumulating[k] ? read_addr : drain_addr;
    assign mem_wr_en[k] = clear_en | rmw_write | clear_write;
    assign mem_wr_addr[k] = clear_en ? clear_addr : (rmw_write ? s2_addr : drain_clear_addr);
    assign mem_wr_data[k] = rmw_write ? s2_data : 64'd0;

    write_alone: assert property (@(posedge clk) disable iff (rst) !(rmw_write && (clear_write || clear_en)));
  end

  assign idle = !(|queue_busy) & !s1_valid & !s2_valid & !drain_clear;

endmodule
