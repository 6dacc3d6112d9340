// Subcarrier ingress skid buffer

module mer_ingress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sc_tvalid,
  output logic        sc_tready,
  input  logic [47:0] sc_tdata,
  input  logic [15:0] sc_tuser,
  input  logic        sc_tlast,

  input  logic        hold,
  input  logic        stall,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        stall_cycle
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic [63:0] port_data;
  logic        accept;
  logic        head_free;
  logic        main_load;
  logic        skid_valid_next;

  // Drop the burst start bit, which has no effect
  assign port_data = {sc_tlast, sc_tuser[15:14], sc_tuser[12:0], sc_tdata};
  assign accept    = sc_tvalid & sc_tready;
  assign head_free = ~beat_valid | ~stall;

  // fill the head from the skid entry first, then from the port
  assign main_load       = head_free & (skid_valid | accept);
  assign skid_valid_next = skid_valid ? ~head_free : (accept & ~head_free);

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      skid_valid  <= 1'b0;
      sc_tready   <= 1'b0;
      stall_cycle <= 1'b0;
    end else begin
      if (head_free) begin
        beat_valid <= skid_valid | accept;
      end
      skid_valid  <= skid_valid_next;
      sc_tready   <= ~skid_valid_next & ~hold;
      stall_cycle <= sc_tvalid & ~sc_tready;
    end
  end

  // head entry
  always_ff @(posedge clk) begin
    if (main_load) begin
      beat_data <= skid_valid ? skid_data : port_data;
    end
  end

  // skid entry
  always_ff @(posedge clk) begin
    if (accept & ~head_free) begin
      skid_data <= port_data;
    end
  end

endmodule
