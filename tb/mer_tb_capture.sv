// Capture bus driver and checker

`timescale 1ns/1ps

module mer_tb_capture (
  input  logic         sample_clk,
  input  logic         sample_rst_n,
  output logic         cap_in_valid,
  output logic [127:0] cap_in_data,
  input  logic         cap_out_valid,
  input  logic [127:0] cap_out_data,
  output int           errors,
  output int           words_passed,
  output int           words_dropped
);

  localparam realtime DRIVE = 1.0;

  bit           armed = 0;
  bit           reset_event = 0;
  int           edges_since_release = 0;
  logic         driven_valid = 1'b0;
  logic [127:0] driven_data = '0;
  logic         stage1_valid = 1'b0;
  logic [127:0] stage1_data = '0;
  logic         stage2_valid = 1'b0;
  logic [127:0] stage2_data = '0;

  initial begin
    errors = 0;
    words_passed = 0;
    words_dropped = 0;
    cap_in_valid = 1'b0;
    cap_in_data = '0;
  end

  // Note every assertion of the reset, including one between two observations.
  always @(negedge sample_rst_n) begin
    reset_event = 1;
  end

  task automatic complain(string text);
    errors++;
    if (errors <= 5) begin
      $display("%t ERROR: capture bus: %s", $realtime, text);
    end
  endtask

  always @(posedge sample_clk) begin
    logic         kept;
    logic [127:0] random_data;

    #(DRIVE);

    // count edges since the reset ended
    if (!sample_rst_n || reset_event) begin
      edges_since_release = 0;
      armed = 1;
    end else if (edges_since_release < 1000) begin
      edges_since_release++;
    end

    // Words sampled during the reset and on the two edges after it are dropped.
    kept = driven_valid && sample_rst_n && !reset_event && edges_since_release >= 3;
    if (armed && driven_valid && !kept) begin
      words_dropped++;
    end

    // advance the expected pipeline
    stage2_valid = stage1_valid;
    stage2_data = stage1_data;
    stage1_valid = kept;
    stage1_data = driven_data;
    if (!sample_rst_n || reset_event) begin
      stage1_valid = 1'b0;
      stage2_valid = 1'b0;
    end
    reset_event = 0;

    // compare the output stage
    if (armed) begin
      if ($isunknown(cap_out_valid)) begin
        complain("cap_out_valid is unknown");
      end else if (cap_out_valid !== stage2_valid) begin
        complain($sformatf("cap_out_valid is %0b, expected %0b (%0d edges after sample reset)",
                           cap_out_valid, stage2_valid, edges_since_release));
      end else if (stage2_valid && cap_out_data !== stage2_data) begin
        complain($sformatf("cap_out_data %h, expected %h", cap_out_data, stage2_data));
      end else if (stage2_valid) begin
        words_passed++;
      end
    end

    // drive the next word
    random_data = {$urandom(), $urandom(), $urandom(), $urandom()};
    driven_valid = ($urandom_range(99) < 60);
    driven_data = random_data;
    cap_in_valid = driven_valid;
    cap_in_data = random_data;
  end

endmodule
