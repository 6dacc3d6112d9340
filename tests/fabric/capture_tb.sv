// Capture bus testbench

`timescale 1ns / 1ps

module capture_tb;

  localparam real SAMPLE_HALF = 4.8828;

  logic         clk = 1'b0;
  logic         raw_rst_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         rst_n;
  logic         cap_in_valid = 1'b0;
  logic [127:0] cap_in_data = '0;
  logic         cap_out_valid;
  logic [127:0] cap_out_data;

  int errors = 0;
  int words_in = 0;
  int words_out = 0;
  int words_dropped = 0;

  always #(SAMPLE_HALF) clk = !clk;

  mer_reset_sync u_sample_reset_sync (
    .clk       (clk),
    .raw_rst_n (raw_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  mer_capture u_capture (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .cap_in_valid  (cap_in_valid),
    .cap_in_data   (cap_in_data),
    .cap_out_valid (cap_out_valid),
    .cap_out_data  (cap_out_data)
  );

  function automatic void fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("  FAIL at %0t: %s", $time, message);
    end
  endfunction

  // Track edges since the reset was released
  int edges_since_release = 0;
  logic         expect_valid [2];
  logic [127:0] expect_data [2];
  logic [127:0] last_out_data;
  logic         reset_seen = 1'b0;
  logic         last_test_mode = 1'b0;
  logic         last_in_valid = 1'b0;
  logic [127:0] last_stage1_data;

  initial begin
    expect_valid[0] = 1'b0;
    expect_valid[1] = 1'b0;
  end

  always @(negedge raw_rst_n) begin
    expect_valid[0] = 1'b0;
    expect_valid[1] = 1'b0;
    reset_seen      = 1'b1;
  end

  // Compare the output with the input two edges earlier
  always @(posedge clk) begin
    if (!raw_rst_n) begin
      edges_since_release = 0;
    end else if (edges_since_release < 3) begin
      edges_since_release++;
    end

    if (cap_out_valid !== expect_valid[1]) begin
      fail($sformatf("cap_out_valid %b, expected %b", cap_out_valid, expect_valid[1]));
    end else if (cap_out_valid && cap_out_data !== expect_data[1]) begin
      fail("cap_out_data differs from the word sent two cycles earlier");
    end
    if (cap_out_valid) begin
      words_out++;
    end

    // Data may move only with a valid word, or on every edge in test mode
    if (test_mode) begin
      if (cap_out_data !== expect_data[1]) begin
        fail("test mode: data stage did not load every cycle");
      end
    end else if (!reset_seen && !last_test_mode && cap_out_data !== last_out_data && !cap_out_valid) begin
      fail("cap_out_data changed without a valid word");
    end
    if (!last_test_mode && !last_in_valid && u_capture.stage1_data !== last_stage1_data) begin
      fail("stage 1 data loaded without a valid word");
    end
    last_stage1_data = u_capture.stage1_data;
    last_in_valid    = cap_in_valid;
    last_out_data = cap_out_data;
    reset_seen     = 1'b0;
    last_test_mode = test_mode;

    expect_valid[1] = expect_valid[0];
    expect_data[1]  = expect_data[0];
    expect_data[0]  = cap_in_data;
    if (test_mode) begin
      expect_valid[0] = cap_in_valid && raw_rst_n;
    end else begin
      expect_valid[0] = cap_in_valid && raw_rst_n && edges_since_release >= 3;
    end
    if (cap_in_valid) begin
      words_in++;
      if (!expect_valid[0]) begin
        words_dropped++;
      end
    end
  end

  // Drive words between edges
  task automatic drive(input int cycles, input int valid_percent);
    repeat (cycles) begin
      @(posedge clk);
      #1;
      cap_in_valid = ($urandom % 100) < valid_percent;
      cap_in_data  = {$urandom, $urandom, $urandom, $urandom};
    end
  endtask

  task automatic sample_reset(input int cycles, input real offset);
    @(posedge clk);
    #(offset);
    raw_rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(offset);
    raw_rst_n = 1'b1;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("capture_tb: start");
    #1;
    raw_rst_n = 1'b0;
    #30;
    raw_rst_n = 1'b1;

    $display("capture: random traffic");
    drive(2000, 70);

    $display("capture: sample resets of 3 to 10 cycles in traffic");
    for (int i = 0; i < 60; i++) begin
      fork
        drive(40, 80);
        sample_reset(3 + (i % 8), 1.0 + (i % 7));
      join
    end

    $display("capture: every word valid, then none");
    drive(300, 100);
    drive(300, 0);
    drive(300, 100);

    $display("capture: test mode opens the gates and bypasses the reset synchronizer");
    @(posedge clk);
    #1;
    test_mode = 1'b1;
    drive(3, 50);
    fork
      drive(200, 30);
      sample_reset(4, 2.0);
    join
    @(posedge clk);
    #1;
    test_mode = 1'b0;
    sample_reset(3, 2.0);
    drive(200, 60);

    $display("capture_tb: %0d words in, %0d out, %0d dropped, %0d errors",
             words_in, words_out, words_dropped, errors);
    if (errors == 0 && words_dropped > 0 && words_out > 0) begin
      $display("CAPTURE PASS");
    end else begin
      $display("CAPTURE FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("CAPTURE FAIL: watchdog");
    $finish;
  end

endmodule
