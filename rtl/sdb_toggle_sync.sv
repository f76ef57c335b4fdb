// Toggle receiver: a two-flop synchronizer and two delay flops that the pair's reset clears

module sdb_toggle_sync (
  input  logic clk,
  input  logic clear,
  input  logic d,
  output logic q
);

  logic       synced;
  logic [1:0] delay;

  sdb_sync u_sync (
    .clk (clk),
    .d   (d),
    .q   (synced)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      delay <= 2'b00;
    end else begin
      delay <= {delay[0], synced};
    end
  end

  assign q = delay[1];

endmodule
