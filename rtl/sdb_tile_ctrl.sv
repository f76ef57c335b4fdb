// Tile control: buffer swap, post-reset clear of both buffers and the BIST idle handshake.
// The buffers swap when all eight banks are closed and the previous drain has read its tile, which
// also starts the next drain. After reset both buffers of every bank are cleared over 128 cycles
// before the core is ready. A BIST request blocks the input, waits until every unit is empty,
// starts the BIST engine and releases the input when it reports done.
module sdb_tile_ctrl (
  input  logic       clk,
  input  logic       rst,

  input  logic [7:0] bank_closed,
  input  logic [7:0] bank_idle,
  input  logic       shot_in_idle,
  input  logic       pipes_idle,
  input  logic       drain_busy,
  input  logic       shot_accepted,
  input  logic       marker_accepted,

  output logic       acc_buf,
  output logic       swap,
  output logic       clear_en,
  output logic [6:0] clear_addr,
  output logic       core_ready,
  output logic       force_clock,
  output logic       input_block,

  input  logic       bist_request,
  input  logic       bist_done,
  output logic       bist_go,
  output logic       tile_lost
);

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_WAIT,
    BIST_RUN
  } bist_state_t;

  bist_state_t bist_state;
  logic        bist_busy;
  logic        all_idle;
  logic        tile_open;

  // buffer swap
  assign swap = (&bank_closed) & !drain_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_buf <= 1'b0;
    end else begin
      acc_buf <= acc_buf ^ swap;
    end
  end

  // post-reset clear
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_en <= 1'b1;
      clear_addr <= '0;
    end else if (clear_en) begin
      clear_en <= clear_addr != 7'd127;
      clear_addr <= clear_addr + 7'd1;
    end
  end

  assign core_ready = !clear_en;

  // open tile
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_open <= 1'b0;
    end else if (bist_go | marker_accepted) begin
      tile_open <= 1'b0;
    end else if (shot_accepted) begin
      tile_open <= 1'b1;
    end
  end

  // BIST handshake, idle taken only once the input block holds shot_ready low
  always_ff @(posedge clk) begin
    if (rst) begin
      all_idle <= 1'b0;
    end else begin
      all_idle <= (bist_state == BIST_WAIT)
                & shot_in_idle
                & pipes_idle
                & (&bank_idle)
                & !drain_busy
                & !clear_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_state <= BIST_IDLE;
      tile_lost <= 1'b0;
    end else begin
      case (bist_state)
        BIST_IDLE: begin
          if (bist_request) begin
            bist_state <= BIST_WAIT;
          end
        end
        BIST_WAIT: begin
          if (all_idle) begin
            bist_state <= BIST_RUN;
            tile_lost <= tile_open;
          end
        end
        default: begin
          if (bist_done) begin
            bist_state <= BIST_IDLE;
          end
        end
      endcase
    end
  end

  assign bist_go = (bist_state == BIST_WAIT) & all_idle;
  assign bist_busy = bist_state != BIST_IDLE;
  // The request itself blocks, so that shot_ready falls at the edge where the wait begins.
  assign input_block = bist_busy | bist_request;
  assign force_clock = rst | clear_en | bist_busy;

endmodule
