// Issue stage of one pipe: bank queue credits, all-or-nothing shot issue and the marker barrier.
// A shot leaves the pack register only when every bank in its mask has a queue credit, and then
// sends all its words in the same cycle. A marker leaves when both pipes hold one and every credit
// of both is free, and goes as a marker token into all eight of the pipe's bank queues.
module sdb_issue (
  input  logic            clk,
  input  logic            rst,

  input  logic            in_valid,
  input  logic            in_marker,
  input  logic [7:0]      in_mask,
  input  logic [7:0][6:0] in_addr,
  input  logic [7:0][63:0] in_data,
  input  logic            in_clipped,
  output logic            in_ready,

  output logic            marker_ready,
  input  logic            other_marker_ready,

  input  logic [7:0]      credit_return,
  output logic [7:0]      upd_valid,
  output logic            upd_marker,
  output logic            upd_tile,
  output logic [7:0][6:0] upd_addr,
  output logic [7:0][63:0] upd_data,

  output logic            ev_clipped
);

  logic [7:0][1:0] credit;
  logic [7:0]      credit_free;
  logic            shot_fire;
  logic            marker_fire;
  logic            fire;
  logic            tile;

  for (genvar b = 0; b < 8; b++) begin : g_free
    assign credit_free[b] = credit[b] != 2'd0;
  end

  // issue decision
  assign marker_ready = in_valid & in_marker & (&credit_free);
  assign marker_fire = marker_ready & other_marker_ready;
  assign shot_fire = in_valid & !in_marker & (&(credit_free | ~in_mask));
  assign fire = shot_fire | marker_fire;
  assign in_ready = fire;

  // update buses
  for (genvar b = 0; b < 8; b++) begin : g_bus
    assign upd_valid[b] = marker_fire | (shot_fire & in_mask[b]);
  end

  assign upd_marker = in_marker;
  assign upd_tile = tile;
  assign upd_addr = in_addr;
  assign upd_data = in_data;

  // credits
  for (genvar b = 0; b < 8; b++) begin : g_credit
    always_ff @(posedge clk) begin
      if (rst) begin
        credit[b] <= 2'd3;
      end else begin
        credit[b] <= credit[b] - {1'b0, upd_valid[b]} + {1'b0, credit_return[b]};
      end
    end

    credit_bound: assert property (@(posedge clk) disable iff (rst) !(credit[b] == 2'd3 && credit_return[b] && !upd_valid[b]));
  end

  // tile bit and clipped event
  always_ff @(posedge clk) begin
    if (rst) begin
      tile <= 1'b0;
      ev_clipped <= 1'b0;
    end else begin
      tile <= tile ^ marker_fire;
      ev_clipped <= shot_fire & in_clipped;
    end
  end

endmodule
