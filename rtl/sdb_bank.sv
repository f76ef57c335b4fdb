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

  // read-modify-write state
  logic        s1_valid;
  logic        s1_buf;
  logic [6:0]  s1_addr;
  logic [63:0] s1_data;
  logic        s1_forward_s2;
  logic        s1_forward_s3;
  logic        s2_valid;
  logic        s2_buf;
  logic [6:0]  s2_addr;
  logic [63:0] s2_data;
  logic [63:0] s3_data;

  // drain clear state
  logic        drain_clear;
  logic        drain_buf;
  logic [6:0]  drain_clear_addr;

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

  // update queues, head at entry 0
  for (genvar p = 0; p < PIPES; p++) begin : g_queue
    logic [2:0]       entry_marker;
    logic [2:0]       entry_tile;
    logic [2:0][6:0]  entry_addr;
    logic [2:0][63:0] entry_data;
    logic [1:0]       count;
    logic [1:0]       push_slot;

    assign push_slot = count - {1'b0, pop[p]};

    always_ff @(posedge gclk) begin
      if (rst) begin
        count <= '0;
      end else begin
        count <= count + {1'b0, upd_valid[p]} - {1'b0, pop[p]};
      end
    end

    always_ff @(posedge gclk) begin
      for (int i = 0; i < 3; i++) begin
        if (upd_valid[p] && push_slot == 2'(i)) begin
          entry_marker[i] <= upd_marker[p];
          entry_tile[i] <= upd_tile[p];
          entry_addr[i] <= upd_addr[p];
          entry_data[i] <= upd_data[p];
        end else if (pop[p] && i < 2) begin
          entry_marker[i] <= entry_marker[i+1];
          entry_tile[i] <= entry_tile[i+1];
          entry_addr[i] <= entry_addr[i+1];
          entry_data[i] <= entry_data[i+1];
        end
      end
    end

    assign queue_busy[p] = count != 2'd0;
    assign head_update[p] = queue_busy[p] & !entry_marker[0];
    assign head_marker[p] = queue_busy[p] & entry_marker[0];
    assign head_addr[p] = entry_addr[0];
    assign head_data[p] = entry_data[0];
    assign head_tile[p] = entry_tile[0];
    assign pop[p] = grant[p] | (swap & head_marker[p]);

    queue_bound: assert property (@(posedge clk) disable iff (rst) !(count == 2'd3 && upd_valid[p] && !pop[p]));
  end

  // round-robin arbiter
  logic       read;
  logic [6:0] read_addr;
  logic [63:0] read_data;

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
  end else begin : g_arbiter_one
    assign grant = head_update;
    assign read_addr = head_addr[0];
    assign read_data = head_data[0];
  end

  assign read = |grant;

  for (genvar p = 0; p < PIPES; p++) begin : g_tile_check
    tile_match: assert property (@(posedge clk) disable iff (rst) grant[p] |-> head_tile[p] == acc_buf);
  end

  // read stage
  always_ff @(posedge gclk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= read;
    end
  end

  always_ff @(posedge gclk) begin
    s1_buf <= acc_buf;
    s1_addr <= read_addr;
    s1_data <= read_data;
    s1_forward_s2 <= s1_valid & (s1_addr == read_addr) & (s1_buf == acc_buf);
    s1_forward_s3 <= s2_valid & (s2_addr == read_addr) & (s2_buf == acc_buf);
  end

  // add stage, forwarded operand first
  logic [63:0] operand;
  logic [63:0] sum;

  assign operand = s1_forward_s2 ? s2_data : (s1_forward_s3 ? s3_data : mem_rd_data[s1_buf]);

  for (genvar c = 0; c < 4; c++) begin : g_lane
    logic [16:0] lane_sum;

    assign lane_sum = {1'b0, operand[16*c +: 16]} + {1'b0, s1_data[16*c +: 16]};
    assign sum[16*c +: 16] = lane_sum[16] ? 16'hffff : lane_sum[15:0];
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
    s2_data <= sum;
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
      drain_buf <= !acc_buf;
      drain_clear_addr <= drain_addr;
    end
  end

  assign drain_rd_data = mem_rd_data[drain_buf];

  // macro ports
  for (genvar k = 0; k < 2; k++) begin : g_port
    logic accumulating;
    logic rmw_write;
    logic clear_write;

    assign accumulating = acc_buf == k;
    assign rmw_write = s2_valid & (s2_buf == k);
    assign clear_write = drain_clear & (drain_buf == k);

    assign mem_rd_en[k] = accumulating ? read : drain_rd_en;
    assign mem_rd_addr[k] = accumulating ? read_addr : drain_addr;
    assign mem_wr_en[k] = clear_en | rmw_write | clear_write;
    assign mem_wr_addr[k] = clear_en ? clear_addr : (rmw_write ? s2_addr : drain_clear_addr);
    assign mem_wr_data[k] = rmw_write ? s2_data : 64'd0;

    write_alone: assert property (@(posedge clk) disable iff (rst) !(rmw_write && (clear_write || clear_en)));
  end

  assign idle = !(|queue_busy) & !s1_valid & !s2_valid & !drain_clear;

endmodule
