// Output register with a two-entry skid buffer behind it. The writer sends only while the occupancy
// and its own reads in flight leave room, so out_ready may come late in the cycle and load the output
// register directly.
module sdb_skid_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic [1:0]       occupancy
);

  logic [1:0][WIDTH-1:0] skid;
  logic [1:0]            skid_count;
  logic                  skid_first;
  logic                  output_load;
  logic                  skid_keep;
  logic                  skid_pop;

  assign output_load = !out_valid | out_ready;
  assign skid_pop = output_load & (skid_count != 2'd0);
  assign skid_keep = in_valid & !(output_load & (skid_count == 2'd0));
  assign occupancy = {1'b0, out_valid} + skid_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_count <= '0;
      skid_first <= 1'b0;
    end else begin
      if (output_load) begin
        out_valid <= (skid_count != 2'd0) | in_valid;
      end
      skid_count <= skid_count + {1'b0, skid_keep} - {1'b0, skid_pop};
      skid_first <= skid_first ^ skid_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      out_data <= (skid_count != 2'd0) ? skid[skid_first] : in_data;
    end
  end

  // Every arrival is written at the tail, which the writer's flow control keeps free, so out_ready
  // reaches only the output register and the counters.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      skid[skid_first ^ skid_count[0]] <= in_data;
    end
  end

  skid_bound: assert property (@(posedge clk) disable iff (rst) in_valid |-> skid_count <= 2'd1);

endmodule
