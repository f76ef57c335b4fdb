// One crossing wire with a path delay and the first flop of its receiving synchronizer

`timescale 1ps / 1ps

module regs_crossing_path #(
  parameter int     WIDTH = 1,
  parameter longint PERIOD = 10000
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  bit               enable = 1'b0;
  longint           delay = 0;
  longint           window = 0;
  int               late_captures = 0;
  int               changes = 0;
  longint           last_edge = -1;
  longint           last_arrival = 0;
  logic [WIDTH-1:0] delayed;

  // The bench sets the path for each point of a sweep. A window of 0 leaves the flop ideal.
  task automatic configure(input bit path_enable, input longint path_delay, input longint path_window);
    enable = path_enable;
    delay = path_delay;
    window = path_window;
    if (!path_enable) begin
      delayed = d;
    end
  endtask

  always @(posedge clk) last_edge = $time;

  // A change that arrives within the window before a rising edge either just makes it or, with even
  // odds, is taken one edge late, as a flop that resolves to its old value would do. A change landing
  // on an edge is moved off it, because the order of two events at one time is the simulator's choice.
  always @(d) begin
    longint arrival;
    longint capture;
    changes++;
    arrival = $time + delay;
    if (enable && last_edge >= 0) begin
      capture = last_edge + PERIOD * ((arrival - last_edge + PERIOD - 1) / PERIOD);
      if (window > 0 && capture - arrival < window) begin
        if ($urandom_range(1, 0) == 1 || capture - 1 < $time) begin
          arrival = capture + 1;
          late_captures++;
        end else begin
          arrival = capture - 1;
        end
      end else if (capture == arrival) begin
        arrival = capture + 1;
      end
    end
    if (arrival < last_arrival) begin
      arrival = last_arrival;
    end
    last_arrival = arrival;

    // A zero wait is made here, since a change made after #0 can pass the receiving flops unseen.
    if (!enable || arrival == $time) begin
      delayed = d;
    end else begin
      fork
        automatic logic [WIDTH-1:0] value = d;
        automatic longint wait_time = arrival - $time;
        begin
          #(wait_time);
          delayed = value;
        end
      join_none
    end
  end

  assign q = enable ? delayed : d;

endmodule
