// Simulation model of the fakeregfile_128x64 macro, pins as in its LEF

module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:128-1];
  reg        fault_on;
  reg [6:0]  fault_addr;
  reg [63:0] fault_bits;

  integer    i;
  integer    plus_addr;
  integer    plus_bit;
  integer    plus_field;
  integer    plus_char;
  reg [8*32-1:0] plus_text;

  // planted stuck-at-1 bit, shared by every instance of this size
  // The text is parsed by hand, because Verilator's $sscanf also reads the
  // zero bytes that pad a short plusarg.
  initial begin
    fault_on = 1'b0;
    fault_addr = 0;
    fault_bits = 64'd0;
    if ($value$plusargs("ram_fault_128=%s", plus_text)) begin
      plus_addr = 0;
      plus_bit = 0;
      plus_field = 0;
      for (i = 31; i >= 0; i = i - 1) begin
        plus_char = {24'd0, plus_text[8*i +: 8]};
        if (plus_char == ":") begin
          plus_field = plus_field + 1;
        end else if (plus_char >= "0" && plus_char <= "9" && plus_field == 0) begin
          plus_addr = plus_addr * 10 + (plus_char - "0");
        end else if (plus_char >= "0" && plus_char <= "9" && plus_field == 1) begin
          plus_bit = plus_bit * 10 + (plus_char - "0");
        end else if (plus_char != 0) begin
          plus_field = 2;
        end
      end
      if (plus_field != 1 || plus_addr >= 128 || plus_bit >= 64) begin
        $fatal(1, "fakeregfile_128x64: cannot use +ram_fault_128=%0s", plus_text);
      end
      fault_on = 1'b1;
      fault_addr = plus_addr[6:0];
      fault_bits = 64'd1 << plus_bit;
    end
  end

  // write port
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
      for (i = 0; i < 128; i = i + 1) begin
        mem[i] <= {64{1'bx}};
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read port
  // Both clocks come from one net, so a high wclk at the rclk edge means both
  // ports were used at this edge, and a read of the word being written is X.
  always @(posedge rclk) begin
    if (ren_in === 1'bx || (ren_in === 1'b1 && ^raddr_in === 1'bx)) begin
      rdata_out <= {64{1'bx}};
    end else if (ren_in) begin
      if (wclk && wen_in && waddr_in == raddr_in) begin
        rdata_out <= {64{1'bx}};
      end else if (fault_on && raddr_in == fault_addr) begin
        rdata_out <= mem[raddr_in] | fault_bits;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
