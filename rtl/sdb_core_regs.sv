// Core end of the register crossing, event counters and BIST command
//
// A request from the APB side arrives as a toggle with its address, write flag
// and data held steady. When the synchronized toggle differs from the
// acknowledge toggle the core serves it once, reading a register into the
// held return word or starting BIST, and then flips the acknowledge. Both
// toggles are cleared by either reset, so a reset of one domain alone leaves
// the pair equal. The APB reset is synchronized on both edges, and the request
// waits two more stages that it clears, so a request toggle cleared by that
// reset is never taken for a new request.

module sdb_core_regs #(
  parameter int PIPES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_apb_n,
  input  logic             req_toggle,
  input  logic [3:0]       req_addr,
  input  logic             req_write,
  input  logic             req_wdata,
  output logic             ack_toggle,
  output logic [31:0]      rsp_rdata,
  input  logic [1:0]       ev_shots_in,
  input  logic [1:0]       ev_dropped,
  input  logic [PIPES-1:0] ev_clipped,
  input  logic             ev_tile_done,
  input  logic             core_ready,
  input  logic             tile_lost,
  input  logic             draining,
  output logic             bist_request,
  input  logic             bist_done,
  input  logic [17:0]      bist_fail_map
);

  localparam logic [3:0] STATUS = 4'h4;
  localparam logic [3:0] BIST_CTRL = 4'h5;
  localparam logic [3:0] BIST_FAIL = 4'h6;
  localparam logic [3:0] SHOTS_IN = 4'h8;
  localparam logic [3:0] SHOTS_DROPPED = 4'h9;
  localparam logic [3:0] CLIPPED_SHOTS = 4'hA;
  localparam logic [3:0] TILES_DONE = 4'hB;

  logic        apb_rst_n;
  logic        pair_rst;
  logic        req_seen;
  logic        serve;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_finished;
  logic [31:0] status_word;
  logic [31:0] read_word;
  logic [1:0]  shots_in_event;
  logic [1:0]  dropped_event;
  logic [1:0]  clipped_sum;
  logic [1:0]  clipped_event;
  logic        tile_done_event;
  logic [31:0] shots_in_count;
  logic [31:0] dropped_count;
  logic [31:0] clipped_count;
  logic [31:0] tiles_done_count;

  // request toggle crossing
  // The synchronizer is a scan register in test mode as well, so it needs no bypass.
  sdb_sync u_apb_reset_sync (
    .clk (clk),
    .d   (rst_apb_n),
    .q   (apb_rst_n)
  );

  assign pair_rst = rst | !apb_rst_n;

  sdb_toggle_sync u_req_sync (
    .clk   (clk),
    .clear (pair_rst),
    .d     (req_toggle),
    .q     (req_seen)
  );

  assign serve = (req_seen != ack_toggle) & !pair_rst;

  always_ff @(posedge clk) begin
    if (pair_rst) begin
      ack_toggle <= 1'b0;
    end else if (serve) begin
      ack_toggle <= req_seen;
    end
  end

  // register read
  assign status_word = {26'd0, draining, tile_lost, |bist_fail_map, bist_finished, bist_busy, core_ready};

  always_comb begin
    case (req_addr)
      STATUS:        read_word = status_word;
      BIST_FAIL:     read_word = {14'd0, bist_fail_map};
      SHOTS_IN:      read_word = shots_in_count;
      SHOTS_DROPPED: read_word = dropped_count;
      CLIPPED_SHOTS: read_word = clipped_count;
      TILES_DONE:    read_word = tiles_done_count;
      default:       read_word = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (serve && !req_write) begin
      rsp_rdata <= read_word;
    end
  end

  // BIST command and status
  assign bist_start = serve & req_write & (req_addr == BIST_CTRL) & req_wdata & !bist_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_request <= 1'b0;
      bist_busy <= 1'b0;
      bist_finished <= 1'b0;
    end else begin
      bist_request <= bist_start;
      if (bist_start) begin
        bist_busy <= 1'b1;
        bist_finished <= 1'b0;
      end else if (bist_done) begin
        bist_busy <= 1'b0;
        bist_finished <= 1'b1;
      end
    end
  end

  // event counters
  always_comb begin
    clipped_sum = 2'd0;
    for (int p = 0; p < PIPES; p++) begin
      clipped_sum = clipped_sum + 2'(ev_clipped[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shots_in_event <= 2'd0;
      dropped_event <= 2'd0;
      clipped_event <= 2'd0;
      tile_done_event <= 1'b0;
      shots_in_count <= 32'd0;
      dropped_count <= 32'd0;
      clipped_count <= 32'd0;
      tiles_done_count <= 32'd0;
    end else begin
      shots_in_event <= ev_shots_in;
      dropped_event <= ev_dropped;
      clipped_event <= clipped_sum;
      tile_done_event <= ev_tile_done;
      shots_in_count <= shots_in_count + 32'(shots_in_event);
      dropped_count <= dropped_count + 32'(dropped_event);
      clipped_count <= clipped_count + 32'(clipped_event);
      tiles_done_count <= tiles_done_count + 32'(tile_done_event);
    end
  end

endmodule
