// Coefficient update lane

module mer_lane
  import mer_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  beat_info_t        pt_info,
  input  logic [11-LANES:0] pt_address,
  input  sub_info_t         pt_sub,
  input  logic [25:0]       pt_y,
  input  logic [3:0]        cfg_wshift,
  input  logic              clear_en,
  input  logic [8:0]        clear_addr,

  output logic              z_pilot,
  output logic              z_pilot_neg,
  output logic [27:0]       z_value,

  output logic              out_upd,
  output logic [3:0]        out_class,
  output logic [63:0]       out_state
);

  localparam int BANKS = (LANES == 1) ? 4 : 2;
  localparam int BANK_BITS = (LANES == 1) ? 2 : 1;
  localparam int LAST = 10;

  function automatic logic [4:0] bit_length16(logic [15:0] value);
    logic [4:0] length;
    length = '0;
    for (int position = 0; position < 16; position++)
      if (value[position])
        length = 5'(position + 1);
    return length;
  endfunction

  // Expand the floating error power
  function automatic logic [39:0] error_value(logic [13:0] word);
    logic [4:0] exponent;
    logic [8:0] fraction;
    exponent = word[13:9];
    fraction = word[8:0];
    if (exponent == 0)
      return 40'(fraction);
    return 40'({1'b1, fraction}) << (exponent - 5'd1);
  endfunction

  // Limit the weight shift to 1..8
  logic [3:0] pt_shift;

  assign pt_shift = (cfg_wshift == 4'd0) ? 4'd1 : (cfg_wshift > 4'd8) ? 4'd8 : cfg_wshift;

  // Split the lane address into bank and word
  logic [BANK_BITS-1:0] pt_bank;
  logic                 pt_process;

  assign pt_bank = pt_address[9 +: BANK_BITS];
  assign pt_process = pt_info.rec && pt_info.beat && pt_sub.upd;

  // Register the inputs beside the read ports
  logic [BANKS-1:0]     in_read;
  sub_info_t            in_sub;
  logic [25:0]          in_y;
  logic [8:0]           in_addr;
  logic [BANK_BITS-1:0] in_bank;
  logic [3:0]           in_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_read <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++)
        in_read[bank] <= pt_process && (pt_bank == BANK_BITS'(bank));
    end
  end

  always_ff @(posedge clk) begin
    in_sub <= pt_sub;
    in_y <= pt_y;
    in_addr <= pt_address[8:0];
    in_bank <= pt_bank;
    in_shift <= pt_shift;
  end

  // Carry the subcarrier through the pipeline
  // After the equalizer stage the report unit needs only the update flag and
  // the class, so stages 8 to 10 carry those in place of the profile fields.
  logic                 stage_write [0:LAST];
  sub_info_t            stage_sub   [0:7];
  logic                 stage_upd   [8:LAST];
  logic [3:0]           stage_class [8:LAST];
  logic [BANK_BITS-1:0] stage_bank  [0:LAST];
  logic [8:0]           stage_addr  [0:LAST];
  logic [3:0]           stage_shift [0:LAST];
  logic [25:0]          stage_y     [0:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= LAST; stage++)
        stage_write[stage] <= 1'b0;
    end else begin
      stage_write[0] <= |in_read;
      for (int stage = 1; stage <= LAST; stage++)
        stage_write[stage] <= stage_write[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    stage_sub[0] <= in_sub;
    stage_bank[0] <= in_bank;
    stage_addr[0] <= in_addr;
    stage_shift[0] <= in_shift;
    stage_y[0] <= in_y;
    for (int stage = 1; stage <= 7; stage++)
      stage_sub[stage] <= stage_sub[stage-1];
    stage_upd[8] <= stage_sub[7].upd;
    stage_class[8] <= (stage_sub[7].pilot || stage_sub[7].probe) ? 4'd0 : stage_sub[7].loading;
    for (int stage = 9; stage <= LAST; stage++) begin
      stage_upd[stage] <= stage_upd[stage-1];
      stage_class[stage] <= stage_class[stage-1];
    end
    for (int stage = 1; stage <= LAST; stage++) begin
      stage_bank[stage] <= stage_bank[stage-1];
      stage_addr[stage] <= stage_addr[stage-1];
      stage_shift[stage] <= stage_shift[stage-1];
    end
    for (int stage = 1; stage <= 6; stage++)
      stage_y[stage] <= stage_y[stage-1];
  end

  // State SRAMs
  logic [BANKS-1:0]      write_enable;
  logic [8:0]            write_addr;
  lane_state_t           write_state;
  logic [BANKS-1:0][31:0] read_low;
  logic [BANKS-1:0][31:0] read_high;

  mer_sram_state u_bank0_lo (
    .clk          (clk),
    .write_enable (write_enable[0]),
    .write_addr   (write_addr),
    .write_data   ({write_state.cq, write_state.ci}),
    .read_enable  (in_read[0]),
    .read_addr    (in_addr),
    .read_data    (read_low[0])
  );

  mer_sram_state u_bank0_hi (
    .clk          (clk),
    .write_enable (write_enable[0]),
    .write_addr   (write_addr),
    .write_data   ({write_state.e, write_state.p}),
    .read_enable  (in_read[0]),
    .read_addr    (in_addr),
    .read_data    (read_high[0])
  );

  mer_sram_state u_bank1_lo (
    .clk          (clk),
    .write_enable (write_enable[1]),
    .write_addr   (write_addr),
    .write_data   ({write_state.cq, write_state.ci}),
    .read_enable  (in_read[1]),
    .read_addr    (in_addr),
    .read_data    (read_low[1])
  );

  mer_sram_state u_bank1_hi (
    .clk          (clk),
    .write_enable (write_enable[1]),
    .write_addr   (write_addr),
    .write_data   ({write_state.e, write_state.p}),
    .read_enable  (in_read[1]),
    .read_addr    (in_addr),
    .read_data    (read_high[1])
  );

  if (BANKS == 4) begin : gen_upper_banks
    mer_sram_state u_bank2_lo (
      .clk          (clk),
      .write_enable (write_enable[2]),
      .write_addr   (write_addr),
      .write_data   ({write_state.cq, write_state.ci}),
      .read_enable  (in_read[2]),
      .read_addr    (in_addr),
      .read_data    (read_low[2])
    );

    mer_sram_state u_bank2_hi (
      .clk          (clk),
      .write_enable (write_enable[2]),
      .write_addr   (write_addr),
      .write_data   ({write_state.e, write_state.p}),
      .read_enable  (in_read[2]),
      .read_addr    (in_addr),
      .read_data    (read_high[2])
    );

    mer_sram_state u_bank3_lo (
      .clk          (clk),
      .write_enable (write_enable[3]),
      .write_addr   (write_addr),
      .write_data   ({write_state.cq, write_state.ci}),
      .read_enable  (in_read[3]),
      .read_addr    (in_addr),
      .read_data    (read_low[3])
    );

    mer_sram_state u_bank3_hi (
      .clk          (clk),
      .write_enable (write_enable[3]),
      .write_addr   (write_addr),
      .write_data   ({write_state.e, write_state.p}),
      .read_enable  (in_read[3]),
      .read_addr    (in_addr),
      .read_data    (read_high[3])
    );
  end

  // Cycle 0: square the sample while the state is read
  logic [2:0][25:0] square_rows;
  logic [1:0][25:0] square_pair;

  mer_lane_mult #(
    .TERMS              (2),
    .MULTIPLICAND_WIDTH (13),
    .MULTIPLIER_WIDTH   (13),
    .WIDTH              (26),
    .OUTPUTS            (3)
  ) u_square (
    .clk          (clk),
    .multiplicand ({stage_y[0][25:13], stage_y[0][12:0]}),
    .multiplier   ({stage_y[0][25:13], stage_y[0][12:0]}),
    .addend       ('0),
    .rows         (square_rows)
  );

  mer_lane_compress #(
    .ROWS  (3),
    .WIDTH (26)
  ) u_square_finish (
    .in_rows  (square_rows),
    .out_rows (square_pair)
  );

  // Cycle 1: select the bank and find the leading one of the power
  lane_state_t s2_state;
  logic [4:0]  s2_length;
  logic [25:0] s2_square;

  always_ff @(posedge clk) begin
    s2_state <= {read_high[stage_bank[1]], read_low[stage_bank[1]]};
    s2_length <= bit_length16(read_high[stage_bank[1]][15:0]);
    s2_square <= square_pair[0] + square_pair[1];
  end

  // Cycle 2: reciprocal lookup, alignment and the kept part of each average
  logic        s2_first;
  logic [15:0] s2_normalized;
  logic [15:0] recip;

  assign s2_first = s2_state.e[15:14] == 2'd0;
  assign s2_normalized = s2_state.p << (5'd16 - s2_length);

  mer_recip_rom u_recip (
    .index (s2_normalized[14:7]),
    .recip (recip)
  );

  logic [15:0] s3_recip;
  logic [30:0] s3_ci_aligned;
  logic [30:0] s3_cq_aligned;
  logic        s3_power_zero;
  logic        s3_first;
  logic [1:0]  s3_count;
  logic [15:0] s3_ci_keep;
  logic [15:0] s3_cq_keep;
  logic [15:0] s3_p_keep;
  logic [15:0] s3_p_sample;
  logic [39:0] s3_error_value;

  // Align the correlation left by the power's leading zeros instead of shifting the product right,
  // so that the coefficient is always bits 34:19 of the product and cycle 4 needs no shifter.
  always_ff @(posedge clk) begin
    s3_recip <= recip;
    s3_ci_aligned <= 31'($signed(s2_state.ci)) << (5'd16 - s2_length);
    s3_cq_aligned <= 31'($signed(s2_state.cq)) << (5'd16 - s2_length);
    s3_power_zero <= s2_length == 5'd0;
    s3_first <= s2_first;
    s3_count <= s2_state.e[15:14];
    s3_ci_keep <= s2_first ? '0 : s2_state.ci - 16'($signed(s2_state.ci) >>> stage_shift[2]);
    s3_cq_keep <= s2_first ? '0 : s2_state.cq - 16'($signed(s2_state.cq) >>> stage_shift[2]);
    s3_p_keep <= s2_first ? '0 : s2_state.p - (s2_state.p >> stage_shift[2]);
    s3_p_sample <= s2_first ? 16'(s2_square >> 9) : 16'(s2_square >> (5'd9 + 5'(stage_shift[2])));
    s3_error_value <= s2_state.e[15] ? error_value(s2_state.e[13:0]) : '0;
  end

  // Cycle 3: coefficient products in carry-save form
  logic [1:0][46:0] coef_i_rows;
  logic [1:0][46:0] coef_q_rows;

  mer_lane_mult #(
    .MULTIPLICAND_WIDTH (31),
    .MULTIPLIER_WIDTH   (17),
    .WIDTH              (47)
  ) u_coef_i (
    .clk          (clk),
    .multiplicand (s3_ci_aligned),
    .multiplier   ({1'b0, s3_recip}),
    .addend       ('0),
    .rows         (coef_i_rows)
  );

  mer_lane_mult #(
    .MULTIPLICAND_WIDTH (31),
    .MULTIPLIER_WIDTH   (17),
    .WIDTH              (47),
    .NEGATE             (1'b1)
  ) u_coef_q (
    .clk          (clk),
    .multiplicand (s3_cq_aligned),
    .multiplier   ({1'b0, s3_recip}),
    .addend       ('0),
    .rows         (coef_q_rows)
  );

  logic        s4_power_zero;
  logic        s4_first;
  logic [1:0]  s4_count;
  logic [15:0] s4_ci_keep;
  logic [15:0] s4_cq_keep;
  logic [39:0] s4_error_keep;
  logic [15:0] s4_p_new;

  always_ff @(posedge clk) begin
    s4_power_zero <= s3_power_zero;
    s4_first <= s3_first;
    s4_count <= s3_count;
    s4_ci_keep <= s3_ci_keep;
    s4_cq_keep <= s3_cq_keep;
    s4_error_keep <= s3_error_value - (s3_error_value >> stage_shift[3]);
    s4_p_new <= s3_p_keep + s3_p_sample;
  end

  // Cycle 4: finish and saturate the coefficient
  function automatic logic [15:0] saturate_coefficient(logic [46:0] product);
    logic [27:0] scaled;
    scaled = product[46:19];
    if (scaled[27:15] == {13{scaled[15]}})
      return scaled[15:0];
    return scaled[27] ? 16'h8000 : 16'h7FFF;
  endfunction

  logic [15:0] s5_w_i;
  logic [15:0] s5_w_q;
  logic        s5_first;
  logic [1:0]  s5_count;
  logic [15:0] s5_ci_keep;
  logic [15:0] s5_cq_keep;
  logic [39:0] s5_error_keep;
  logic [15:0] s5_p_new;

  always_ff @(posedge clk) begin
    s5_w_i <= s4_power_zero ? 16'd4096 : saturate_coefficient(47'(coef_i_rows[0] + coef_i_rows[1]));
    s5_w_q <= s4_power_zero ? 16'd0 : saturate_coefficient(47'(coef_q_rows[0] + coef_q_rows[1]));
    s5_first <= s4_first;
    s5_count <= s4_count;
    s5_ci_keep <= s4_ci_keep;
    s5_cq_keep <= s4_cq_keep;
    s5_error_keep <= s4_error_keep;
    s5_p_new <= s4_p_new;
  end

  // Cycle 5: equalizer products in carry-save form, three rows left for the slicer
  logic [2:0][29:0] equalize_i_rows;
  logic [2:0][29:0] equalize_q_rows;

  mer_lane_mult #(
    .TERMS              (2),
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (13),
    .WIDTH              (30),
    .OUTPUTS            (3),
    .NEGATE             (2'b10)
  ) u_equalize_i (
    .clk          (clk),
    .multiplicand ({s5_w_q, s5_w_i}),
    .multiplier   ({stage_y[5][25:13], stage_y[5][12:0]}),
    .addend       ('0),
    .rows         (equalize_i_rows)
  );

  mer_lane_mult #(
    .TERMS              (2),
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (13),
    .WIDTH              (30),
    .OUTPUTS            (3)
  ) u_equalize_q (
    .clk          (clk),
    .multiplicand ({s5_w_q, s5_w_i}),
    .multiplier   ({stage_y[5][12:0], stage_y[5][25:13]}),
    .addend       ('0),
    .rows         (equalize_q_rows)
  );

  // Decode the decision of each axis
  typedef struct packed {
    logic       fixed;
    logic [6:0] fixed_level;
    logic [2:0] bits;
  } axis_t;

  function automatic axis_t axis_decode(sub_info_t sub, logic quadrature);
    axis_t axis;
    logic [3:0] bits;
    bits = quadrature ? {1'b0, sub.loading[3:1]} : 4'((5'(sub.loading) + 5'd1) >> 1);
    axis.bits = 3'(bits);
    axis.fixed = sub.probe || sub.pilot || bits == 4'd0;
    axis.fixed_level = 7'd0;
    if (!quadrature && (sub.probe || sub.pilot))
      axis.fixed_level = (sub.pilot && sub.pilot_neg && !sub.probe) ? 7'h60 : 7'h20;
    return axis;
  endfunction

  function automatic logic [14:0] bias_high(axis_t axis);
    logic [6:0] outer;
    if (axis.fixed)
      return -15'({{8{axis.fixed_level[6]}}, axis.fixed_level} << 5);
    outer = 7'h3F & ~((7'd1 << (3'd6 - axis.bits)) - 7'd1);
    return -15'({outer, 5'd0});
  endfunction

  axis_t       s6_axis_i;
  axis_t       s6_axis_q;
  logic [14:0] s6_bias_high_i;
  logic [14:0] s6_bias_high_q;
  logic        s6_first;
  logic [1:0]  s6_count;
  logic [15:0] s6_ci_keep;
  logic [15:0] s6_cq_keep;
  logic [39:0] s6_error_keep;
  logic [15:0] s6_p_new;

  always_ff @(posedge clk) begin
    s6_axis_i <= axis_decode(stage_sub[5], 1'b0);
    s6_axis_q <= axis_decode(stage_sub[5], 1'b1);
    s6_bias_high_i <= bias_high(axis_decode(stage_sub[5], 1'b0));
    s6_bias_high_q <= bias_high(axis_decode(stage_sub[5], 1'b1));
    s6_first <= s5_first;
    s6_count <= s5_count;
    s6_ci_keep <= s5_ci_keep;
    s6_cq_keep <= s5_cq_keep;
    s6_error_keep <= s5_error_keep;
    s6_p_new <= s5_p_new;
  end

  // Cycle 6: equalized value, decision and error
  logic [13:0] z_i;
  logic [13:0] z_q;
  logic [14:0] error_i;
  logic [14:0] error_q;
  logic [6:0]  level_i;
  logic [6:0]  level_q;

  mer_slicer u_slicer_i (
    .rows        (equalize_i_rows),
    .fixed       (s6_axis_i.fixed),
    .fixed_level (s6_axis_i.fixed_level),
    .bits        (s6_axis_i.bits),
    .bias_high   (s6_bias_high_i),
    .bias_low    (-s6_bias_high_i),
    .z           (z_i),
    .error       (error_i),
    .level       (level_i)
  );

  mer_slicer u_slicer_q (
    .rows        (equalize_q_rows),
    .fixed       (s6_axis_q.fixed),
    .fixed_level (s6_axis_q.fixed_level),
    .bits        (s6_axis_q.bits),
    .bias_high   (s6_bias_high_q),
    .bias_low    (-s6_bias_high_q),
    .z           (z_q),
    .error       (error_q),
    .level       (level_q)
  );

  // Scale the sample so that the update needs no late shift
  logic [3:0]  sample_shift;
  logic [20:0] s7_y_i;
  logic [20:0] s7_y_q;
  logic [14:0] s7_error_i;
  logic [14:0] s7_error_q;
  logic [6:0]  s7_level_i;
  logic [6:0]  s7_level_q;
  logic        s7_first;
  logic [1:0]  s7_count;
  logic [15:0] s7_ci_keep;
  logic [15:0] s7_cq_keep;
  logic [47:0] s7_power_addend;
  logic [15:0] s7_p_new;

  assign sample_shift = s6_first ? 4'd8 : 4'd8 - stage_shift[6];

  always_ff @(posedge clk) begin
    z_value <= {z_q, z_i};
    s7_y_i <= 21'($signed(stage_y[6][12:0])) << sample_shift;
    s7_y_q <= 21'($signed(stage_y[6][25:13])) << sample_shift;
    s7_error_i <= error_i;
    s7_error_q <= error_q;
    s7_level_i <= level_i;
    s7_level_q <= level_q;
    s7_first <= s6_first;
    s7_count <= s6_count;
    s7_ci_keep <= s6_ci_keep;
    s7_cq_keep <= s6_cq_keep;
    s7_power_addend <= 48'(s6_error_keep) << stage_shift[6];
    s7_p_new <= s6_p_new;
  end

  // Tell the phase loop whether the equalized value is a pilot to sum
  assign z_pilot = stage_sub[7].upd && stage_sub[7].pilot && !stage_sub[7].probe;
  assign z_pilot_neg = stage_sub[7].pilot_neg;

  // Cycle 7: update products in carry-save form, four rows of the error power left for cycle 8
  logic [1:0][27:0] sample_ci_rows;
  logic [1:0][27:0] sample_cq_rows;
  logic [3:0][47:0] power_rows;

  mer_lane_mult #(
    .TERMS              (2),
    .MULTIPLICAND_WIDTH (21),
    .MULTIPLIER_WIDTH   (7),
    .WIDTH              (28)
  ) u_sample_ci (
    .clk          (clk),
    .multiplicand ({s7_y_q, s7_y_i}),
    .multiplier   ({s7_level_q, s7_level_i}),
    .addend       ({28'($signed(s7_ci_keep)) << 12}),
    .rows         (sample_ci_rows)
  );

  mer_lane_mult #(
    .TERMS              (2),
    .MULTIPLICAND_WIDTH (21),
    .MULTIPLIER_WIDTH   (7),
    .WIDTH              (28),
    .NEGATE             (2'b10)
  ) u_sample_cq (
    .clk          (clk),
    .multiplicand ({s7_y_i, s7_y_q}),
    .multiplier   ({s7_level_q, s7_level_i}),
    .addend       ({28'($signed(s7_cq_keep)) << 12}),
    .rows         (sample_cq_rows)
  );

  mer_lane_mult #(
    .TERMS              (2),
    .MULTIPLICAND_WIDTH (19),
    .MULTIPLIER_WIDTH   (15),
    .WIDTH              (48),
    .OUTPUTS            (4)
  ) u_power (
    .clk          (clk),
    .multiplicand ({s7_error_q, 4'd0, s7_error_i, 4'd0}),
    .multiplier   ({s7_error_q, s7_error_i}),
    .addend       (s7_power_addend),
    .rows         (power_rows)
  );

  logic        s8_first;
  logic [1:0]  s8_count;
  logic [15:0] s8_p_new;

  always_ff @(posedge clk) begin
    s8_first <= s7_first;
    s8_count <= s7_count;
    s8_p_new <= s7_p_new;
  end

  // Cycle 8: finish the averages
  logic [27:0]      ci_total;
  logic [27:0]      cq_total;
  logic [1:0][47:0] power_pair;
  logic [15:0]      s9_ci_new;
  logic [15:0]      s9_cq_new;
  logic [47:0]      s9_power_total;
  logic             s9_first;
  logic [1:0]       s9_count;
  logic [15:0]      s9_p_new;

  assign ci_total = sample_ci_rows[0] + sample_ci_rows[1];
  assign cq_total = sample_cq_rows[0] + sample_cq_rows[1];

  mer_lane_compress #(
    .ROWS  (4),
    .WIDTH (48)
  ) u_power_finish (
    .in_rows  (power_rows),
    .out_rows (power_pair)
  );

  always_ff @(posedge clk) begin
    s9_ci_new <= ci_total[27:12];
    s9_cq_new <= cq_total[27:12];
    s9_power_total <= power_pair[0] + power_pair[1];
    s9_first <= s8_first;
    s9_count <= s8_count;
    s9_p_new <= s8_p_new;
  end

  // Cycle 9: renormalize the error power
  logic [3:0]  power_shift;
  logic [47:0] small_mask;
  logic        power_small;
  logic [47:0] power_above;
  logic [47:0] power_leading;
  logic [5:0]  total_length;
  logic [8:0]  leading_window;
  logic [8:0]  small_fraction;
  logic [4:0]  new_exponent;
  logic [8:0]  new_fraction;
  logic [1:0]  new_count;
  logic [13:0] new_error;

  // Leave the error power at zero after the first update and load the second sample unweighted,
  // because the first decision is made with the unity coefficient.
  assign power_shift = s9_count[1] ? stage_shift[9] : 4'd0;

  // Test the length against the shift with a mask, off the leading-one path
  assign small_mask = (48'd1 << (5'd9 + 5'(power_shift))) - 48'd1;
  assign power_small = (s9_power_total & ~small_mask) == '0;

  // Mark the leading one with a prefix OR of the bits above each position
  always_comb begin
    power_above = s9_power_total >> 1;
    for (int span = 1; span < 48; span = span * 2)
      power_above = power_above | (power_above >> span);
  end

  assign power_leading = s9_power_total & ~power_above;

  // Encode the length and take the nine bits below the leading one
  always_comb begin
    total_length = '0;
    leading_window = '0;
    for (int position = 0; position < 48; position++)
      total_length = total_length | ({6{power_leading[position]}} & 6'(position + 1));
    for (int position = 9; position < 48; position++)
      leading_window = leading_window | ({9{power_leading[position]}} & s9_power_total[position-9 +: 9]);
  end

  assign small_fraction = 9'(s9_power_total >> power_shift);

  always_comb begin
    if (power_small) begin
      new_exponent = 5'd0;
      new_fraction = small_fraction;
    end else begin
      new_exponent = 5'(total_length - 6'(power_shift) - 6'd9);
      new_fraction = leading_window;
    end
  end

  assign new_count = (s9_count == 2'd3) ? 2'd3 : s9_count + 2'd1;
  assign new_error = s9_first ? 14'd0 : {new_exponent, new_fraction};

  // Register the write and clear the state on request. The write lands at the edge that ends cycle 10,
  // so a read of the same address must come at least 12 cycles after the previous one. A clear write
  // takes the port unconditionally and must not overlap traffic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_enable <= '0;
    else
      for (int bank = 0; bank < BANKS; bank++)
        write_enable[bank] <= clear_en || (stage_write[9] && stage_bank[9] == BANK_BITS'(bank));
  end

  always_ff @(posedge clk) begin
    if (clear_en) begin
      write_addr <= clear_addr;
      write_state <= '0;
    end else begin
      write_addr <= stage_addr[9];
      write_state <= {new_count, new_error, s9_p_new, s9_cq_new, s9_ci_new};
    end
  end

  assign out_state = write_state;
  assign out_upd = stage_upd[LAST];
  assign out_class = stage_class[LAST];

endmodule
