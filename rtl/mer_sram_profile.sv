// Profile SRAM wrapper

module mer_sram_profile (
  input  logic       clk,

  input  logic       host_en,
  input  logic       host_write,
  input  logic [9:0] host_addr,
  input  logic [7:0] host_wdata,
  output logic [7:0] host_rdata,

  input  logic       lookup_en,
  input  logic [9:0] lookup_addr,
  output logic [6:0] lookup_data
);

  logic [7:0] port0_dout;
  logic [7:0] port1_dout;
  logic       host_read_pending;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_ram (
    .clk0   (clk),
    .csb0   (~host_en),
    .web0   (~host_write),
    .wmask0 (1'b1),
    .addr0  (host_addr),
    .din0   (host_wdata),
    .dout0  (port0_dout),
    .clk1   (clk),
    .csb1   (~lookup_en),
    .addr1  (lookup_addr),
    .dout1  (port1_dout)
  );

  // mark a host read for capture
  always_ff @(posedge clk) begin
    host_read_pending <= host_en & ~host_write;
  end

  // capture read data beside the macro
  // The macro drives dout after the falling edge, so nothing but these flops
  // may sit on dout0 and dout1. The lookup leaves out bit 7, which is
  // reserved in every profile entry.
  always_ff @(posedge clk) begin
    lookup_data <= port1_dout[6:0];
  end

  always_ff @(posedge clk) begin
    if (host_read_pending) begin
      host_rdata <= port0_dout;
    end
  end

endmodule
