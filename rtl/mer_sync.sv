// Two-flop data synchronizer

module mer_sync #(
  parameter int               WIDTH       = 1,
  parameter bit               RESET       = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_meta;
  logic [WIDTH-1:0] sync_out;

  // Keep sync_meta feeding sync_out and nothing else.
  if (RESET) begin : gen_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sync_meta <= RESET_VALUE;
        sync_out  <= RESET_VALUE;
      end else begin
        sync_meta <= d;
        sync_out  <= sync_meta;
      end
    end
  end else begin : gen_plain
    always_ff @(posedge clk) begin
      sync_meta <= d;
      sync_out  <= sync_meta;
    end
  end

  assign q = sync_out;

endmodule
