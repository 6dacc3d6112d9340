// Scan shift testbench

module scan_tb;

  localparam int CHAINS = 10;
  localparam int EXTRA = 256;

  // every clock on one 40 ns period
  logic clock = 1'b0;

  always #20 clock = ~clock;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  mer_top dut (
    .core_clk      (clock),
    .sample_clk    (clock),
    .fabric_clk    (clock),
    .core_rst_n    (1'b1),
    .sample_rst_n  (1'b1),
    .fabric_rst_n  (1'b1),
    .sc_tvalid     (1'b0),
    .sc_tready     (),
    .sc_tdata      ('0),
    .sc_tuser      ('0),
    .sc_tlast      (1'b0),
    .gnt_valid     (1'b0),
    .gnt_ready     (),
    .gnt_data      ('0),
    .rpt_tvalid    (),
    .rpt_tready    (1'b1),
    .rpt_tdata     (),
    .rpt_tlast     (),
    .cap_in_valid  (1'b0),
    .cap_in_data   ('0),
    .cap_out_valid (),
    .cap_out_data  (),
    .ahb_hsel      (1'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hready    (1'b1),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int walking_seen [CHAINS];

  initial begin
    string chain_file;
    int file;
    int cycles;
    int errors;
    int inversion;
    bit expected;

    // read the traced chain lengths
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("FAIL no +chains= file given");
      $finish;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", chain_file);
      $finish;
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d", length[chain], inversion) != 2) begin
        $display("FAIL %s holds no length for chain %0d", chain_file, chain);
        $finish;
      end
      inverted[chain] = inversion != 0;
      cycles = length[chain] + EXTRA > cycles ? length[chain] + EXTRA : cycles;
    end
    $fclose(file);

    // build a walking one and a random tail for each chain
    // Each chain's one sits at its own position, so a chain that reads
    // another chain's input is caught.
    pattern = new[CHAINS * cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < 32) begin
          pattern[chain * cycles + cycle] = cycle == 8 + chain;
        end else begin
          pattern[chain * cycles + cycle] = 1'($urandom);
        end
      end
      walking_seen[chain] = -1;
    end
    $display("scan_tb: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // shift and compare
    // Inputs change and outputs are sampled at the falling edge, half a
    // period away from the capturing edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain * cycles + cycle - length[chain]] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 5) begin
              $display("  chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
          if (cycle - length[chain] == 8 + chain && scan_out[chain] == !inverted[chain]) begin
            walking_seen[chain] = cycle;
          end
        end
        scan_in[chain] = pattern[chain * cycles + cycle];
      end
      if (cycle % 500 == 0) begin
        $display("scan_tb: cycle %0d", cycle);
      end
    end

    // report each chain
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] > 0 || walking_seen[chain] < 0) begin
        $display("FAIL chain %0d: length %0d, %0d of %0d bits wrong", chain, length[chain], mismatches[chain], checked[chain]);
        errors++;
      end else begin
        $display("ok   chain %0d: length %0d, walking one in at cycle %0d and out at %0d, %0d bits checked",
                 chain, length[chain], 8 + chain, walking_seen[chain], checked[chain]);
      end
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d chains", errors);
    end
    $finish;
  end

endmodule
