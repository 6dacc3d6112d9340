// AHB-Lite register slave

module mer_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic        ahb_hready,
  input  logic [1:0]  ahb_htrans,
  input  logic [15:0] ahb_haddr,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // core handshake
  output logic        hs_req,
  output logic        hs_write,
  output logic [11:0] hs_addr,
  output logic [26:0] hs_wdata,
  input  logic        hs_ack,
  input  logic [31:0] hs_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4D45_5201;

  logic core_rst_copy_n;
  logic core_in_reset;
  logic [1:0] copy_settle;
  logic ack_synced;

  logic transfer;
  logic word_access;
  logic local_hit;
  logic register_hit;
  logic profile_hit;
  logic mapped;
  logic [31:0] local_data;

  // Copy core reset as data
  mer_sync #(
    .WIDTH       (1),
    .RESET       (1'b1),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_rst_copy_n)
  );

  assign core_in_reset = !core_rst_copy_n;

  // Wait for the copy after a fabric reset
  // The copy reads as core reset for two edges after a fabric reset. A
  // request waits for those edges instead of failing, so the first transfer
  // after the fabric reset completes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_settle <= 2'b00;
    end else begin
      copy_settle <= {copy_settle[0], 1'b1};
    end
  end

  // Keep the true acknowledge over a fabric reset, so no request is raised while it is high.
  mer_sync #(
    .WIDTH (1),
    .RESET (1'b0)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hs_ack),
    .q     (ack_synced)
  );

  // Decode the address phase
  assign transfer     = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign word_access  = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
  assign local_hit    = (ahb_haddr[15:3] == 13'h0000);
  assign register_hit = (ahb_haddr[15:6] == 10'h004) && (ahb_haddr[5:4] != 2'b11);
  assign profile_hit  = (ahb_haddr[15:14] == 2'b00) && (ahb_haddr[13] != ahb_haddr[12]);
  assign mapped       = word_access && (local_hit || register_hit || profile_hit);
  assign local_data   = ahb_haddr[2] ? {31'd0, core_in_reset} : ID_VALUE;

  // Step the transfer state
  // The response flops double as the state. hreadyout alone marks idle or the
  // second error cycle, hresp alone the first error cycle, neither a pending
  // request, and hs_req a request waiting for its acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      hs_req        <= 1'b0;
    end else if (ahb_hreadyout) begin
      ahb_hresp <= 1'b0;
      if (transfer && !mapped) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp     <= 1'b1;
      end else if (transfer && !local_hit) begin
        ahb_hreadyout <= 1'b0;
      end
    end else if (ahb_hresp) begin
      ahb_hreadyout <= 1'b1;
    end else if (!hs_req) begin
      if (copy_settle[1] && core_in_reset) begin
        ahb_hresp <= 1'b1;
      end else if (copy_settle[1] && !ack_synced) begin
        hs_req <= 1'b1;
      end
    end else if (core_in_reset) begin
      hs_req    <= 1'b0;
      ahb_hresp <= 1'b1;
    end else if (ack_synced) begin
      hs_req        <= 1'b0;
      ahb_hreadyout <= 1'b1;
    end
  end

  // Hold address and write flag from the address phase
  always_ff @(posedge clk) begin
    if (ahb_hreadyout && transfer && !local_hit) begin
      hs_write <= ahb_hwrite;
      hs_addr  <= {ahb_haddr[13] || ahb_haddr[12], ahb_haddr[13], ahb_haddr[11:2]};
    end
  end

  // Capture write data until the request rises
  // Bits 23:19 are reserved in every core register, so they are not carried.
  always_ff @(posedge clk) begin
    if (!ahb_hreadyout && !ahb_hresp && !hs_req) begin
      hs_wdata <= {ahb_hwdata[31:24], ahb_hwdata[18:0]};
    end
  end

  // Load read data
  always_ff @(posedge clk) begin
    if (ahb_hreadyout && transfer && local_hit) begin
      ahb_hrdata <= local_data;
    end else if (hs_req && ack_synced) begin
      ahb_hrdata <= hs_rdata;
    end
  end

endmodule
