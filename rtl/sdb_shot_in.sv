// Shot input: input register, slot screen, shot FIFO control and one output queue per pipe.
// A beat taken on the shot port is screened in the input register and, if it carries a shot or a
// marker, written into the FIFO macros (slot 0 and slot 1 halves) at the next edge. Each pipe reads
// its own half with its own pointer (at PIPES=1 the one pipe reads slot 0 then slot 1 of each entry)
// into an output register with a two-entry skid buffer, which feeds the pipe.
module sdb_shot_in #(
  parameter int PIPES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   core_ready,
  input  logic                   input_block,

  input  logic [127:0]           shot_data,
  input  logic                   shot_valid,
  output logic                   shot_ready_q,

  output logic                   fifo_wr_en,
  output logic [5:0]             fifo_wr_addr,
  output logic [1:0][63:0]       fifo_wr_data,
  output logic [1:0]             fifo_rd_en,
  output logic [1:0][5:0]        fifo_rd_addr,
  input  logic [1:0][63:0]       fifo_rd_data,

  output logic [PIPES-1:0]       pipe_valid,
  output logic [PIPES-1:0]       pipe_marker,
  output logic [PIPES-1:0][51:0] pipe_shot,
  input  logic [PIPES-1:0]       pipe_ready,

  output logic                   idle,
  output logic [1:0]             ev_shots_in,
  output logic [1:0]             ev_dropped,
  output logic                   ev_marker
);

  // input register
  logic            beat_valid;
  logic [1:0][53:0] beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= shot_valid & shot_ready_q;
    end
  end

  // Load the data whenever ready is up so that shot_valid only reaches one flop. Slot bits 63:54 are
  // reserved and not kept.
  always_ff @(posedge clk) begin
    if (shot_ready_q) begin
      beat[0] <= shot_data[53:0];
      beat[1] <= shot_data[117:64];
    end
  end

  // slot screen
  logic [1:0][1:0] opcode;
  logic [1:0][1:0] shape;
  logic [1:0][9:0] width;
  logic [1:0][9:0] height;
  logic [1:0]      shot_legal;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign opcode[s] = beat[s][1:0];
    assign shape[s] = beat[s][3:2];
    assign width[s] = beat[s][43:34];
    assign height[s] = beat[s][53:44];

    assign shot_legal[s] = (opcode[s] == 2'd1)
                         & (shape[s] != 2'd3)
                         & (width[s] != 10'd0)
                         & (width[s] <= 10'd768)
                         & (height[s] != 10'd0)
                         & (height[s] <= 10'd768)
                         & ((shape[s] != 2'd2) | (width[s] == height[s]));
  end

  logic marker;
  logic marker_broken;
  logic store_0;
  logic store_1;
  logic drop_0;
  logic drop_1;

  assign marker = (opcode[0] == 2'd2) & (opcode[1] == 2'd0);
  assign marker_broken = (opcode[0] == 2'd2) & (opcode[1] != 2'd0);
  assign store_0 = shot_legal[0];
  assign store_1 = shot_legal[1] & !marker_broken;
  assign drop_0 = (opcode[0] == 2'd3) | ((opcode[0] == 2'd1) & !shot_legal[0]) | marker_broken;
  assign drop_1 = (opcode[1] != 2'd0) & !store_1;

  // FIFO write
  logic [6:0] write_pointer;

  assign fifo_wr_en = beat_valid & (marker | store_0 | store_1);
  assign fifo_wr_addr = write_pointer[5:0];
  assign fifo_wr_data[0] = {marker, store_0, 8'd0, beat[0][53:2], 2'd0};
  assign fifo_wr_data[1] = {marker & (PIPES == 2), store_1, 8'd0, beat[1][53:2], 2'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (fifo_wr_en) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_shots_in <= '0;
      ev_dropped <= '0;
      ev_marker <= 1'b0;
    end else begin
      ev_shots_in <= beat_valid ? {1'b0, store_0} + {1'b0, store_1} : 2'd0;
      ev_dropped <= beat_valid ? {1'b0, drop_0} + {1'b0, drop_1} : 2'd0;
      ev_marker <= beat_valid & marker;
    end
  end

  // readers and output queues
  logic [PIPES-1:0]       room;
  logic [PIPES-1:0]       reader_idle;
  logic [PIPES-1:0]       read;
  logic [PIPES-1:0][6:0]  read_pointer;
  logic [PIPES-1:0]       read_half;
  logic [PIPES-1:0]       read_pending;
  logic [PIPES-1:0]       read_pending_half;

  for (genvar p = 0; p < PIPES; p++) begin : g_reader
    logic [6:0]  used;
    logic [1:0]  occupancy;
    logic        arrival;
    logic [63:0] arrival_entry;

    assign used = write_pointer - read_pointer[p];
    assign room[p] = ({1'b0, used} + {7'd0, beat_valid}) <= 8'd62;

    // Read only when the queue has room for this read and the one in flight.
    assign read[p] = (used != 7'd0) & ({1'b0, occupancy} + {1'b0, read_pending[p]} <= 3'd2);

    always_ff @(posedge clk) begin
      if (rst) begin
        read_pointer[p] <= '0;
        read_half[p] <= 1'b0;
        read_pending[p] <= 1'b0;
        read_pending_half[p] <= 1'b0;
      end else begin
        read_pending[p] <= read[p];
        read_pending_half[p] <= read_half[p];
        if (read[p]) begin
          if (PIPES == 2 || read_half[p]) begin
            read_pointer[p] <= read_pointer[p] + 7'd1;
          end
          read_half[p] <= (PIPES == 1) & !read_half[p];
        end
      end
    end

    // arrival from the macro, empty halves skipped
    assign arrival_entry = (PIPES == 2) ? fifo_rd_data[p] : fifo_rd_data[read_pending_half[p]];
    assign arrival = read_pending[p] & (arrival_entry[63] | arrival_entry[62]);

    // head register and skid
    logic        head_valid;
    logic [52:0] head;

    sdb_skid_queue #(
      .WIDTH (53)
    ) u_queue (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (arrival),
      .in_data   ({arrival_entry[63], arrival_entry[53:2]}),
      .out_valid (head_valid),
      .out_data  (head),
      .out_ready (pipe_ready[p]),
      .occupancy (occupancy)
    );

    assign pipe_valid[p] = head_valid;
    assign pipe_marker[p] = head[52];
    assign pipe_shot[p] = head[51:0];
    assign reader_idle[p] = (used == 7'd0) & !read_pending[p] & (occupancy == 2'd0);
  end

  // macro read ports
  if (PIPES == 2) begin : g_read_two
    assign fifo_rd_en = read;
    assign fifo_rd_addr[0] = read_pointer[0][5:0];
    assign fifo_rd_addr[1] = read_pointer[1][5:0];
  end else begin : g_read_one
    assign fifo_rd_en[0] = read[0] & !read_half[0];
    assign fifo_rd_en[1] = read[0] & read_half[0];
    assign fifo_rd_addr[0] = read_pointer[0][5:0];
    assign fifo_rd_addr[1] = read_pointer[0][5:0];
  end

  // shot_ready with room for the beat in the input register and one more accepted behind it
  always_ff @(posedge clk) begin
    if (rst) begin
      shot_ready_q <= 1'b0;
    end else begin
      shot_ready_q <= core_ready & !input_block & (&room);
    end
  end

  assign idle = !shot_ready_q & !beat_valid & (&reader_idle);

endmodule
