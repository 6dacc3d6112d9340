// MER code of one subcarrier

module mer_report_code (
  input  logic        clk,
  input  logic [15:0] error_word,
  input  logic        upd,
  input  logic [3:0]  class_index,
  input  logic [1:0]  ntrain,
  output logic [7:0]  code
);

  logic [1:0] count;
  logic [4:0] exponent;
  logic [8:0] fraction;
  logic [3:0] fraction_length;
  logic [5:0] top;
  logic [5:0] mantissa;
  logic [9:0] log_mantissa;
  logic [14:0] energy;
  logic [1:0] train_limit;

  logic        untrained;
  logic        zero;
  logic [7:0]  top_triple;
  logic [9:0]  log_mantissa_held;
  logic [14:0] energy_held;

  logic signed [16:0] margin;
  logic signed [10:0] step;

  assign count = error_word[15:14];
  assign exponent = error_word[13:9];
  assign fraction = error_word[8:0];
  assign train_limit = (ntrain == 2'd0) ? 2'd1 : ntrain;

  // bit length of the fraction alone
  always_comb begin
    fraction_length = '0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (fraction[bit_index]) begin
        fraction_length = 4'(bit_index + 1);
      end
    end
  end

  // leading one position and the six bits below it
  always_comb begin
    if (exponent != '0) begin
      top = 6'(exponent) + 6'd8;
      mantissa = fraction[8:3];
    end else begin
      top = 6'(fraction_length) - 6'd1;
      mantissa = 6'(({fraction, 7'd0} >> fraction_length));
    end
  end

  mer_log_rom u_log (
    .index (mantissa),
    .value (log_mantissa)
  );

  mer_es_rom u_energy (
    .class_index (class_index),
    .value       (energy)
  );

  always_ff @(posedge clk) begin
    untrained <= !upd || (count < train_limit);
    zero <= (exponent == '0) && (fraction == '0);
    top_triple <= 8'(top) + {top, 1'b0};
    log_mantissa_held <= log_mantissa;
    energy_held <= energy;
  end

  // 771 * top fits as two copies of 3 * top, which stays below 256
  assign margin = 17'(energy_held) + 17'sd32 - 17'({top_triple, top_triple}) - 17'(log_mantissa_held);
  assign step = 11'(margin >>> 6);

  always_ff @(posedge clk) begin
    if (untrained) begin
      code <= 8'd252;
    end else if (zero) begin
      code <= 8'd251;
    end else if (step < 0) begin
      code <= 8'd0;
    end else if (step > 11'sd251) begin
      code <= 8'd251;
    end else begin
      code <= 8'(step);
    end
  end

endmodule
