// Activity dump of the design over a window of a bench run, bound into the bench

module virus_dump;

  string path;
  real   from_ns;
  real   to_ns;

  initial begin
    if ($value$plusargs("dump_file=%s", path) && $value$plusargs("dump_from_ns=%f", from_ns)
        && $value$plusargs("dump_to_ns=%f", to_ns)) begin
      #(from_ns);
      $dumpfile(path);
      $dumpvars(0, sdb_tb.dut);
      #(to_ns - from_ns);
      $display("DUMP END %0.3f", $realtime);
      $finish;
    end
  end

endmodule

bind sdb_tb virus_dump u_virus_dump ();
