// Scan shift testbench
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int MARGIN = 256;

  logic        scan_clk = 1'b0;
  logic [15:0] dft_si = '0;
  wire  [15:0] dft_so;
  logic [15:0] sent [0:MAX_CYCLES-1];
  int          length [0:CHAINS-1];
  int          inverters [0:CHAINS-1];
  int          checked [0:CHAINS-1];
  int          errors [0:CHAINS-1];
  int          unknown [0:CHAINS-1];
  int          cycles;
  int          seed;
  int          failed;

  // Shift in test mode, with scan_clk on every domain through the test multiplexers
  safranbolu_ofs dut (
    .core_clk      (1'b0),
    .odu_clk       (1'b0),
    .reg_clk       (1'b0),
    .scan_clk      (scan_clk),
    .core_rst_n    (1'b1),
    .odu_rst_n     (1'b1),
    .reg_rst_n     (1'b1),
    .dft_mode      (1'b1),
    .dft_se        (1'b1),
    .dft_si        (dft_si),
    .dft_so        (dft_so),
    .ing_valid     (1'b0),
    .ing_sop       (1'b0),
    .ing_eop       (1'b0),
    .ing_empty     (5'd0),
    .ing_client    (6'd0),
    .ing_data      (256'd0),
    .egr_ready     (1'b0),
    .egr_ramp_tick (1'b0),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (16'd0),
    .cfg_wdata     (32'd0)
  );

  always #5 scan_clk = ~scan_clk;

  initial begin
    string key;
    int bit_expected;
    int longest;
    int value;

    // Read the traced lengths of the chains that this run checks
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      value = -1;
      void'($value$plusargs(key, value));
      length[chain] = value;
      key = $sformatf("inverters%0d=%%d", chain);
      value = 0;
      void'($value$plusargs(key, value));
      inverters[chain] = value;
      checked[chain] = 0;
      errors[chain] = 0;
      unknown[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (longest <= 0) begin
      $display("scan-shift: FAIL no chain lengths given");
      $finish;
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("scan-shift: FAIL chains of %0d flops are longer than the testbench allows", longest);
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("scan-shift: shifting %0d cycles", cycles);

    // Shift a pseudo-random word each cycle and compare every output with the word
    // that entered its chain one chain length earlier
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 || cycle < length[chain])
          continue;
        checked[chain]++;
        bit_expected = sent[cycle - length[chain]][chain] ^ ((length[chain] + inverters[chain]) & 1);
        if ($isunknown(dft_so[chain])) begin
          unknown[chain]++;
          if (unknown[chain] == 1)
            $display("scan-shift: chain %0d gives an unknown value at cycle %0d", chain, cycle);
        end
        else if (dft_so[chain] !== bit_expected[0]) begin
          errors[chain]++;
          if (errors[chain] == 1)
            $display("scan-shift: chain %0d gives %b at cycle %0d, expected %0d", chain, dft_so[chain], cycle, bit_expected);
        end
      end
      sent[cycle] = $random(seed);
      dft_si = sent[cycle];
      if (cycle % 500 == 0)
        $display("scan-shift: cycle %0d", cycle);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0)
        continue;
      $display("scan-shift: chain %2d  %5d flops  %4d bits checked  %4d wrong  %4d unknown", chain, length[chain],
               checked[chain], errors[chain], unknown[chain]);
      if (errors[chain] || unknown[chain] || checked[chain] < MARGIN)
        failed = 1;
    end
    if (failed)
      $display("scan-shift: FAIL");
    else
      $display("scan-shift: PASS");
    $finish;
  end

endmodule
