// Reset synchronizer, asserted asynchronously and released on the clock

module sdb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;
  logic       test_mode_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // scan hands the reset pin straight to the flops
  // The bypass is built of the kit's cells. Left to synthesis, it became a mux with a consensus term that
  // test_mode does not block, so the raw pin reached every flop of the domain in the functional mode.
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .Y (test_mode_n),
    .A (test_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .Y  (rst_out_n),
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (test_mode_n),
    .B2 (stage[1])
  );

endmodule
