// Lane state SRAM

module mer_sram_state (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

  logic [31:0] macro_read_data;

  // Port 0 writes, port 1 reads
  sky130_sram_2kbyte_1rw1r_32x512_8 u_ram (
    .clk0   (clk),
    .csb0   (!write_enable),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!read_enable),
    .addr1  (read_addr),
    .dout1  (macro_read_data)
  );

  // The macro drives dout1 after the falling edge, so this flop must take the pin directly
  // with no logic in between, and it must be placed next to the macro.
  always_ff @(posedge clk)
    read_data <= macro_read_data;

endmodule
