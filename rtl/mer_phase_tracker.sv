// Phase tracker

module mer_phase_tracker
  import mer_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    restart,

  input  beat_info_t              gp_info,
  input  logic [11-LANES:0]       gp_address,
  input  sub_info_t [LANES-1:0]   gp_sub,
  input  logic [LANES-1:0][23:0]  gp_x,
  input  logic [3:0]              cfg_kp,
  input  logic [3:0]              cfg_ki,

  input  beat_info_t              ln_info,
  input  logic [LANES-1:0]        ln_pilot,
  input  logic [LANES-1:0]        ln_pilot_neg,
  input  logic [LANES-1:0][27:0]  ln_z,

  output beat_info_t              pt_info,
  output logic [11-LANES:0]       pt_address,
  output sub_info_t [LANES-1:0]   pt_sub,
  output logic [LANES-1:0][25:0]  pt_y,
  output logic [2:0]              theta_count,
  output logic [23:0]             freq,
  output logic [23:0]             phase
);

  localparam int ROTATE_LATENCY = 8;
  localparam int DELAY = ROTATE_LATENCY + 1;
  localparam int SUM_WIDTH = 26;

  // phase loop

  logic [1:0]         symbol_number;
  logic [1:0]         symbols_seen;
  logic signed [15:0] theta_slot [4];
  logic [1:0]         theta_stored;
  logic               theta_early;
  logic               theta_valid;
  logic [15:0]        theta_angle;
  logic               loop_start;
  logic               start_seen;

  logic signed [23:0] freq_step [2];
  logic signed [23:0] phase_step [2];
  logic signed [23:0] freq_step_held [2];
  logic signed [23:0] phase_step_held [2];
  logic signed [23:0] freq_add;
  logic signed [23:0] phase_add;

  logic signed [24:0] freq_sum;
  logic               freq_high;
  logic               freq_low;
  logic signed [23:0] freq_next;
  logic        [23:0] phase_plain;
  logic        [23:0] phase_high;
  logic        [23:0] phase_low;
  logic        [23:0] phase_next;

  assign loop_start = gp_info.rec && gp_info.sym_start;

  // Scale theta of the next two starts a cycle ahead. Entry 1 serves a start
  // that follows another start in the very next cycle. A theta that is being
  // stored in this cycle is taken from the CORDIC output.
  always_comb begin
    for (int ahead = 0; ahead < 2; ahead++) begin
      automatic logic [1:0] number = symbol_number + 2'(ahead);
      automatic logic known = (symbols_seen == 2'd3) || (ahead == 1 && symbols_seen == 2'd2);
      automatic logic arriving = theta_valid && (theta_stored == number + 2'd1);
      automatic logic signed [15:0] theta = !known ? 16'sd0 : arriving ? theta_angle : theta_slot[number + 2'd1];
      freq_step[ahead] = $signed({theta, 8'd0}) >>> cfg_ki;
      phase_step[ahead] = $signed({theta, 8'd0}) >>> cfg_kp;
    end
  end

  always_ff @(posedge clk) begin
    freq_step_held <= freq_step;
    phase_step_held <= phase_step;
  end

  assign freq_add = start_seen ? freq_step_held[1] : freq_step_held[0];
  assign phase_add = start_seen ? phase_step_held[1] : phase_step_held[0];

  // saturate the frequency, and form the phase for each case in parallel
  assign freq_sum = 25'($signed(freq)) + 25'(freq_add);
  assign freq_high = !freq_sum[24] && freq_sum[23];
  assign freq_low = freq_sum[24] && !freq_sum[23];
  assign phase_plain = phase + freq + freq_add + phase_add;
  assign phase_high = phase + 24'h7FFFFF + phase_add;
  assign phase_low = phase + 24'h800000 + phase_add;

  always_comb begin
    if (freq_high) begin
      freq_next = 24'sh7FFFFF;
      phase_next = phase_high;
    end else if (freq_low) begin
      freq_next = -24'sh800000;
      phase_next = phase_low;
    end else begin
      freq_next = 24'(freq_sum);
      phase_next = phase_plain;
    end
  end

  // advance frequency and phase at the start beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= '0;
      phase <= '0;
      start_seen <= 1'b0;
      symbol_number <= '0;
      symbols_seen <= '0;
    end else if (restart) begin
      freq <= '0;
      phase <= '0;
      start_seen <= 1'b0;
      symbol_number <= '0;
      symbols_seen <= '0;
    end else begin
      start_seen <= loop_start;
      if (loop_start) begin
        freq <= freq_next;
        phase <= phase_next;
        symbol_number <= symbol_number + 2'd1;
        if (symbols_seen != 2'd3) begin
          symbols_seen <= symbols_seen + 2'd1;
        end
      end
    end
  end

  // derotation

  beat_info_t              info_pipe [DELAY];
  logic [11-LANES:0]       address_pipe [DELAY];
  logic [DELAY-1:0]        rec_pipe;
  sub_info_t [LANES-1:0]   sub_pipe [DELAY];
  logic [LANES-1:0][23:0]  x_held;

  // delay the record alongside
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_pipe <= '0;
    end else begin
      rec_pipe <= {rec_pipe[DELAY-2:0], gp_info.rec};
    end
  end

  always_ff @(posedge clk) begin
    info_pipe[0] <= gp_info;
    address_pipe[0] <= gp_address;
    sub_pipe[0] <= gp_sub;
    x_held <= gp_x;
    for (int stage = 1; stage < DELAY; stage++) begin
      info_pipe[stage] <= info_pipe[stage - 1];
      address_pipe[stage] <= address_pipe[stage - 1];
      sub_pipe[stage] <= sub_pipe[stage - 1];
    end
  end

  always_comb begin
    pt_info = info_pipe[DELAY-1];
    pt_info.rec = rec_pipe[DELAY-1];
  end

  assign pt_address = address_pipe[DELAY-1];
  assign pt_sub = sub_pipe[DELAY-1];

  // rotate every lane by the symbol phase
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    mer_cordic_rotate u_rotate (
      .clk      (clk),
      .in_x     (x_held[lane]),
      .in_phase (phase[23:8]),
      .out_y    (pt_y[lane])
    );
  end

  // pilot sum

  logic                        symbol_open;
  logic                        pending;
  logic                        close_previous;
  logic                        close_current;

  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;
  logic signed [SUM_WIDTH-1:0] next_i;
  logic signed [SUM_WIDTH-1:0] next_q;
  logic signed [SUM_WIDTH-1:0] spare_i;
  logic signed [SUM_WIDTH-1:0] spare_q;

  logic                        vector_valid;
  logic signed [SUM_WIDTH-1:0] vector_i;
  logic signed [SUM_WIDTH-1:0] vector_q;

  // Add the signed pilots of both lanes to the running sum in one stage.
  // A negated pilot enters inverted with a carry of one, so the sum stays a
  // single carry-save tree.
  always_comb begin
    next_i = (ln_info.sym_start ? '0 : sum_i);
    next_q = (ln_info.sym_start ? '0 : sum_q);
    for (int lane = 0; lane < LANES; lane++) begin
      automatic logic use_pilot = ln_info.beat && ln_pilot[lane];
      automatic logic negate = use_pilot && ln_pilot_neg[lane];
      automatic logic signed [13:0] z_i = use_pilot ? ln_z[lane][13:0] : 14'sd0;
      automatic logic signed [13:0] z_q = use_pilot ? ln_z[lane][27:14] : 14'sd0;
      next_i = next_i + (SUM_WIDTH'(z_i) ^ {SUM_WIDTH{negate}}) + SUM_WIDTH'(negate);
      next_q = next_q + (SUM_WIDTH'(z_q) ^ {SUM_WIDTH{negate}}) + SUM_WIDTH'(negate);
    end
  end

  // close a symbol at its end or at the next start
  assign close_previous = ln_info.rec && ln_info.sym_start && symbol_open;
  assign close_current = ln_info.rec && ln_info.sym_end && (ln_info.sym_start || symbol_open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_open <= 1'b0;
      pending <= 1'b0;
      vector_valid <= 1'b0;
    end else if (restart) begin
      symbol_open <= 1'b0;
      pending <= 1'b0;
      vector_valid <= 1'b0;
    end else begin
      vector_valid <= pending || close_previous || close_current;
      pending <= close_current && (pending || close_previous);
      if (ln_info.rec && ln_info.sym_end) begin
        symbol_open <= 1'b0;
      end else if (ln_info.rec && ln_info.sym_start) begin
        symbol_open <= 1'b1;
      end
    end
  end

  // A one-beat symbol that also closes the one before it makes two angles in
  // one cycle. The second waits in the spare register for a cycle.
  always_ff @(posedge clk) begin
    if (ln_info.rec) begin
      sum_i <= next_i;
      sum_q <= next_q;
    end
    spare_i <= next_i;
    spare_q <= next_q;
    if (pending) begin
      vector_i <= spare_i;
      vector_q <= spare_q;
    end else if (close_previous) begin
      vector_i <= sum_i;
      vector_q <= sum_q;
    end else begin
      vector_i <= next_i;
      vector_q <= next_q;
    end
  end

  mer_cordic_vector #(
    .WIDTH (SUM_WIDTH)
  ) u_vector (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (restart),
    .in_valid    (vector_valid),
    .in_i        (vector_i),
    .in_q        (vector_q),
    .early_valid (theta_early),
    .out_valid   (theta_valid),
    .out_angle   (theta_angle)
  );

  // The count rises two cycles before theta is stored. A start beat that the
  // new count lets through reaches gp_info two cycles after the issue at the
  // earliest, and its scaled theta is taken one cycle before that, when theta
  // leaves the CORDIC.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta_count <= '0;
      theta_stored <= '0;
    end else if (restart) begin
      theta_count <= '0;
      theta_stored <= '0;
    end else begin
      if (theta_early) begin
        theta_count <= theta_count + 3'd1;
      end
      if (theta_valid) begin
        theta_stored <= theta_stored + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (theta_valid) begin
      theta_slot[theta_stored] <= theta_angle;
    end
  end

endmodule
