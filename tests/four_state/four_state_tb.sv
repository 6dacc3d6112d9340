// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

  localparam int CORE_CYCLES = 1000;

  // clocks at their specified periods
  logic core_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #6.0975 core_clk = ~core_clk;
  always #4.8828 sample_clk = ~sample_clk;
  always #10.0 fabric_clk = ~fabric_clk;

  logic core_rst_n = 1'b0;
  logic sample_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  logic sc_tready;
  logic gnt_ready;
  logic rpt_tvalid;
  logic rpt_tlast;
  logic cap_out_valid;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // idle inputs, test controls off
  mer_top dut (
    .core_clk      (core_clk),
    .sample_clk    (sample_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .sample_rst_n  (sample_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .sc_tvalid     (1'b0),
    .sc_tready     (sc_tready),
    .sc_tdata      (48'd0),
    .sc_tuser      (16'd0),
    .sc_tlast      (1'b0),
    .gnt_valid     (1'b0),
    .gnt_ready     (gnt_ready),
    .gnt_data      (32'd0),
    .rpt_tvalid    (rpt_tvalid),
    .rpt_tready    (1'b1),
    .rpt_tdata     (),
    .rpt_tlast     (rpt_tlast),
    .cap_in_valid  (1'b0),
    .cap_in_data   (128'd0),
    .cap_out_valid (cap_out_valid),
    .cap_out_data  (),
    .ahb_hsel      (1'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hready    (1'b1),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (10'd0),
    .scan_out      ()
  );

  bit released = 1'b0;
  int errors = 0;
  int cycles [7];
  int first_one [7];
  int unknown [7];
  int tlast_unknown_idle = 0;
  string names [7] = '{"sc_tready", "gnt_ready", "rpt_tvalid", "rpt_tlast", "cap_out_valid",
                       "ahb_hreadyout", "ahb_hresp"};

  // check one output in the middle of its clock cycle
  task automatic check(input int index, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (errors < 20) begin
        $display("FAIL %s is %b at %t, cycle %0d after release", names[index], value, $time, cycles[index]);
      end
      errors++;
      unknown[index]++;
    end else if (value === 1'b1 && first_one[index] < 0) begin
      first_one[index] = cycles[index];
    end
    cycles[index]++;
  endtask

  // rpt_tlast is defined only while rpt_tvalid is 1, like rpt_tdata, so it
  // is checked in those cycles alone and otherwise only counted.
  always @(negedge core_clk) begin
    if (released) begin
      check(0, sc_tready);
      check(1, gnt_ready);
      check(2, rpt_tvalid);
      if (rpt_tvalid === 1'b1) begin
        check(3, rpt_tlast);
      end else if (rpt_tlast !== 1'b0 && rpt_tlast !== 1'b1) begin
        tlast_unknown_idle++;
      end
    end
  end

  always @(negedge sample_clk) begin
    if (released) begin
      check(4, cap_out_valid);
    end
  end

  always @(negedge fabric_clk) begin
    if (released) begin
      check(5, ahb_hreadyout);
      check(6, ahb_hresp);
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    foreach (first_one[index]) begin
      first_one[index] = -1;
    end

    // hold every reset for 20 fabric periods
    $display("four_state_tb: resets asserted");
    repeat (20) @(posedge fabric_clk);

    // release, the fabric reset just after its clock edge
    #1;
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #3.3;
    sample_rst_n = 1'b1;
    released = 1'b1;
    $display("four_state_tb: resets released at %t", $time);

    // run and report
    for (int cycle = 0; cycle < CORE_CYCLES; cycle++) begin
      @(posedge core_clk);
      if (cycle % 200 == 0) begin
        $display("four_state_tb: core cycle %0d", cycle);
      end
    end
    #1;
    $display("four_state_tb: rpt_tlast unknown in %0d cycles with rpt_tvalid low, as the interface allows",
             tlast_unknown_idle);
    foreach (names[index]) begin
      if (first_one[index] >= 0) begin
        $display("four_state_tb: %-13s %0d cycles checked, %0d unknown, first 1 in cycle %0d", names[index],
                 cycles[index], unknown[index], first_one[index]);
      end else begin
        $display("four_state_tb: %-13s %0d cycles checked, %0d unknown, never 1", names[index],
                 cycles[index], unknown[index]);
      end
    end
    if (errors == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL: %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
