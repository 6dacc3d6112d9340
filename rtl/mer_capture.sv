// Capture bus stages

module mer_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         cap_in_valid,
  input  logic [127:0] cap_in_data,
  output logic         cap_out_valid,
  output logic [127:0] cap_out_data
);

  logic         stage1_valid;
  logic [127:0] stage1_data;
  logic         stage1_clk;
  logic         stage2_clk;

  // Move the valid bit
  // The synchronized reset releases two edges after sample_rst_n, so words
  // in those two cycles are dropped here without further logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid  <= 1'b0;
      cap_out_valid <= 1'b0;
    end else begin
      stage1_valid  <= cap_in_valid;
      cap_out_valid <= stage1_valid;
    end
  end

  // Load stage 1 data on an incoming word
  mer_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (cap_in_valid),
    .test_mode (test_mode),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= cap_in_data;
  end

  // Load stage 2 data behind a valid stage 1
  mer_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid),
    .test_mode (test_mode),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    cap_out_data <= stage1_data;
  end

endmodule
