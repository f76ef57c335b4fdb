// Drain of a closed tile: 256 beats of a 4x4-cell block each, read from four banks of one parity.
// The sequencer issues a read only while the output register and the two-entry skid buffer have room
// for it and for the read already in flight, so it looks at registered state alone. dens_ready from
// the pin loads the output register; the skid buffer takes whatever arrives and cannot go on at once.
module sdb_drain (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic                  force_clock,

  input  logic                  start,
  output logic                  busy,
  output logic                  draining,

  output logic [7:0]            bank_rd_en,
  output logic [6:0]            bank_addr,
  input  logic [7:0][63:0]      bank_rd_data,

  output logic [255:0]          dens_data,
  output logic                  dens_valid_q,
  output logic                  dens_last,
  input  logic                  dens_ready,

  output logic                  ev_tile_done
);

  logic gclk;
  logic gate_enable;

  logic        active;
  logic [7:0]  beat;
  logic        issue;
  logic        arrival;
  logic [15:0] arrival_parity;
  logic        arrival_last;
  logic        queue_last;
  logic [1:0]  occupancy;

  // clock gate
  assign gate_enable = rst
                     | force_clock
                     | start
                     | active
                     | arrival
                     | dens_valid_q
                     | ev_tile_done;

  sdb_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // beat sequencer
  assign issue = active & ({1'b0, occupancy} + {2'd0, arrival} <= 3'd2);

  always_ff @(posedge gclk) begin
    if (rst) begin
      active <= 1'b0;
      beat <= '0;
    end else if (start) begin
      active <= 1'b1;
      beat <= '0;
    end else if (issue) begin
      active <= beat != 8'd255;
      beat <= beat + 8'd1;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_read
    assign bank_rd_en[b] = issue & (beat[0] == b[0]);
  end

  assign bank_addr = {beat[7:4], beat[3:1]};

  always_ff @(posedge gclk) begin
    if (rst) begin
      arrival <= 1'b0;
    end else begin
      arrival <= issue;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      arrival_parity <= {16{beat[0]}};
      arrival_last <= beat == 8'd255;
    end
  end

  // Read data collection, row r from bank 2r plus the beat parity. The parity is kept once per
  // 16 bits, since one flop could not drive all 256 selects in time behind the macros.
  logic [256:0] arrival_beat;

  for (genvar r = 0; r < 4; r++) begin : g_row
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      assign arrival_beat[64*r+16*q +: 16] = arrival_parity[4*r+q] ? bank_rd_data[2*r+1][16*q +: 16]
                                                                   : bank_rd_data[2*r][16*q +: 16];
    end
  end

  assign arrival_beat[256] = arrival_last;

  // output register and skid buffer
  sdb_skid_queue #(
    .WIDTH (257)
  ) u_queue (
    .clk       (gclk),
    .rst       (rst),
    .in_valid  (arrival),
    .in_data   (arrival_beat),
    .out_valid (dens_valid_q),
    .out_data  ({queue_last, dens_data}),
    .out_ready (dens_ready),
    .occupancy (occupancy)
  );

  // The last flag has no reset, so it is shown only with a valid beat.
  assign dens_last = queue_last & dens_valid_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      ev_tile_done <= 1'b0;
    end else begin
      ev_tile_done <= dens_valid_q & dens_ready & dens_last;
    end
  end

  assign busy = active;
  assign draining = active | arrival | dens_valid_q;

endmodule
