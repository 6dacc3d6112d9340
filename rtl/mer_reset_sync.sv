// Reset synchronizer

module mer_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic sync_meta;
  logic sync_out;

  // Assert at once, release two edges later
  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      sync_meta <= 1'b0;
      sync_out  <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_out  <= sync_meta;
    end
  end

  // Hand the reset to the tester in test mode, so scan can set and release it.
  assign rst_n = test_mode ? raw_rst_n : sync_out;

endmodule
