// Equalizer sum, slicer and error for one axis

module mer_slicer (
  input  logic [2:0][29:0] rows,
  input  logic             fixed,
  input  logic [6:0]       fixed_level,
  input  logic [2:0]       bits,
  input  logic [14:0]      bias_high,
  input  logic [14:0]      bias_low,
  output logic [13:0]      z,
  output logic [14:0]      error,
  output logic [6:0]       level
);

  // Add a decision bias in carry-save form
  function automatic logic [29:0] biased(logic [29:0] a, logic [29:0] b, logic [14:0] bias);
    logic [29:0] c;
    logic [29:0] partial;
    logic [29:0] majority;
    c = {3'b000, bias, 12'd0};
    partial = a ^ b ^ c;
    majority = ((a & b) | (a & c) | (b & c)) << 1;
    return partial + majority;
  endfunction

  logic [1:0][29:0] pair;
  logic [29:0]      total;
  logic [29:0]      total_high;
  logic [29:0]      total_low;
  logic [17:0]      raw;
  logic [14:0]      error_high;
  logic [14:0]      error_low;

  // Bring the equalizer rows to two
  mer_lane_compress #(
    .ROWS  (3),
    .WIDTH (30)
  ) u_pair (
    .in_rows  (rows),
    .out_rows (pair)
  );

  // Finish the equalizer sum and the two biased sums in parallel
  assign total = pair[0] + pair[1];
  assign total_high = biased(pair[0], pair[1], bias_high);
  assign total_low = biased(pair[0], pair[1], bias_low);
  assign raw = total[29:12];
  assign error_high = total_high[26:12];
  assign error_low = total_low[26:12];

  // Detect saturation and the outer decision regions
  logic saturate_high;
  logic saturate_low;
  logic clamp_high;
  logic clamp_low;

  assign saturate_high = !raw[17] && (|raw[16:13]);
  assign saturate_low = raw[17] && !(&raw[16:13]);
  assign clamp_high = !raw[17] && (|raw[16:11]);
  assign clamp_low = raw[17] && !(&raw[16:11]);

  always_comb begin
    z = raw[13:0];
    if (saturate_high)
      z = 14'h1FFF;
    else if (saturate_low)
      z = 14'h2000;
  end

  // Build masks from the bit count
  logic [6:0]  keep_mask;
  logic [6:0]  half_mask;
  logic [14:0] low_mask;
  logic [6:0]  outer_level;

  always_comb begin
    half_mask = 7'd1 << (3'd6 - bits);
    keep_mask = ~((half_mask << 1) - 7'd1);
    low_mask = (15'd1 << (4'd11 - 4'(bits))) - 15'd1;
    outer_level = 7'h3F & ~(half_mask - 7'd1);
  end

  // Slice the inner region by bit selection
  logic        half_bit;
  logic [6:0]  inner_level;
  logic [14:0] inner_error;

  assign half_bit = |(raw[11:5] & half_mask);
  assign inner_level = (raw[11:5] & keep_mask) | half_mask;
  assign inner_error = (raw[14:0] & low_mask) | ({15{!half_bit}} & ~low_mask);

  // Errors of saturated values
  logic [14:0] error_saturated_high;
  logic [14:0] error_saturated_low;

  assign error_saturated_high = 15'h1FFF + bias_high;
  assign error_saturated_low = 15'h6000 + (fixed ? bias_high : bias_low);

  // Select the error and the decision level
  always_comb begin
    if (fixed || clamp_high) begin
      error = saturate_high ? error_saturated_high : error_high;
      if (fixed && saturate_low)
        error = error_saturated_low;
    end else if (clamp_low) begin
      error = saturate_low ? error_saturated_low : error_low;
    end else begin
      error = inner_error;
    end
  end

  always_comb begin
    if (fixed)
      level = fixed_level;
    else if (clamp_high)
      level = outer_level;
    else if (clamp_low)
      level = -outer_level;
    else
      level = inner_level;
  end

endmodule
