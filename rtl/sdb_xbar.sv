// Crossbar from the pipes' update buses to the bank queues, and the credit returns back.
module sdb_xbar #(
  parameter int PIPES = 2
) (
  input  logic [PIPES-1:0][7:0]        pipe_valid,
  input  logic [PIPES-1:0]             pipe_marker,
  input  logic [PIPES-1:0]             pipe_tile,
  input  logic [PIPES-1:0][7:0][6:0]   pipe_addr,
  input  logic [PIPES-1:0][7:0][63:0]  pipe_data,
  output logic [PIPES-1:0][7:0]        pipe_credit_return,

  output logic [7:0][PIPES-1:0]        bank_valid,
  output logic [7:0][PIPES-1:0]        bank_marker,
  output logic [7:0][PIPES-1:0]        bank_tile,
  output logic [7:0][PIPES-1:0][6:0]   bank_addr,
  output logic [7:0][PIPES-1:0][63:0]  bank_data,
  input  logic [7:0][PIPES-1:0]        bank_credit_return
);

  for (genvar b = 0; b < 8; b++) begin : g_bank
    for (genvar p = 0; p < PIPES; p++) begin : g_pipe
      assign bank_valid[b][p] = pipe_valid[p][b];
      assign bank_marker[b][p] = pipe_marker[p];
      assign bank_tile[b][p] = pipe_tile[p];
      assign bank_addr[b][p] = pipe_addr[p][b];
      assign bank_data[b][p] = pipe_data[p][b];
      assign pipe_credit_return[p][b] = bank_credit_return[b][p];
    end
  end

endmodule
