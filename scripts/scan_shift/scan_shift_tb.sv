// Scan shift through every chain of the stitched netlist

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 256;
  localparam int MAX_LENGTH = 4096;

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int inversions [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + EXTRA];
  int mismatches [CHAINS];
  int compared [CHAINS];

  // Every port but the scan and clock pins is held; shot and APB inputs are quiet.
  sdb dut (
    .clk_core(clk_core),
    .clk_apb(clk_apb),
    .rst_core_n(1'b1),
    .rst_apb_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .shot_data('0),
    .shot_valid(1'b0),
    .shot_ready(),
    .dens_data(),
    .dens_valid(),
    .dens_last(),
    .dens_ready(1'b0),
    .apb_paddr('0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr()
  );

  initial begin
    string chains_file;
    int file;
    int chain;
    int chain_length;
    int chain_inversions;
    int cycles;
    int failed;

    // Chain lengths and inversions from the stitch report
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", chains_file);
    end
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = -1;
    end
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_inversions) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = chain_length;
        inversions[chain] = chain_inversions;
      end
    end
    $fclose(file);

    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 1 || length[c] > MAX_LENGTH) begin
        $fatal(1, "chain %0d has no length in %s", c, chains_file);
      end
      cycles = length[c] > cycles ? length[c] : cycles;
      for (int t = 0; t < MAX_LENGTH + EXTRA; t++) begin
        pattern[c][t] = 1'($urandom);
      end
    end
    cycles += EXTRA;

    // Shift: scan_in takes bit t ahead of edge t, and scan_out shows it after edge t + length - 1
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][t];
      end
      #2.5;
      clk_core = 1'b1;
      clk_apb = 1'b1;
      #2.5;
      for (int c = 0; c < CHAINS; c++) begin
        int first;
        first = t - length[c] + 1;
        if (first >= 0) begin
          compared[c]++;
          if (scan_out[c] !== (pattern[c][first] ^ inversions[c][0])) begin
            mismatches[c]++;
          end
        end
      end
      #2.5;
      clk_core = 1'b0;
      clk_apb = 1'b0;
      #2.5;
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("%s  chain %0d: length %0d, %0d inversions, %0d bits compared, %0d wrong",
               mismatches[c] == 0 && compared[c] >= EXTRA ? "pass" : "FAIL", c, length[c], inversions[c],
               compared[c], mismatches[c]);
      if (mismatches[c] != 0 || compared[c] < EXTRA) begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    $finish;
  end

endmodule
