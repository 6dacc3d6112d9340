// Beat record beside the lanes

module mer_lane_record
  import mer_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  beat_info_t pt_info,

  output beat_info_t z_info,
  output beat_info_t out_info
);

  localparam int LAST = 10;

  // Register the record beside the lanes' read ports
  logic       in_valid;
  beat_info_t in_info;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= pt_info.rec;
  end

  always_ff @(posedge clk) begin
    in_info <= pt_info;
  end

  // Carry it through the lane pipeline
  logic       stage_valid [0:LAST];
  beat_info_t stage_info  [0:LAST];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= LAST; stage++)
        stage_valid[stage] <= 1'b0;
    end else begin
      stage_valid[0] <= in_valid;
      for (int stage = 1; stage <= LAST; stage++)
        stage_valid[stage] <= stage_valid[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    stage_info[0] <= in_info;
    for (int stage = 1; stage <= LAST; stage++)
      stage_info[stage] <= stage_info[stage-1];
  end

  // Align with the equalizer output and with the state write
  always_comb begin
    z_info = stage_info[7];
    z_info.rec = stage_valid[7];
  end

  always_comb begin
    out_info = stage_info[LAST];
    out_info.rec = stage_valid[LAST];
  end

endmodule
