// Report unit

module mer_report
  import mer_pkg::*;
#(
  parameter int LANES = 2,
  parameter int FIFO_DEPTH = 48,
  parameter int STOP_FREE = 30
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   restart,

  input  beat_info_t             out_info,
  input  logic [LANES-1:0]       out_upd,
  input  logic [LANES-1:0][3:0]  out_class,
  input  logic [LANES-1:0][63:0] out_state,
  input  logic [1:0]             cfg_ntrain,

  output logic                   rpt_tvalid,
  input  logic                   rpt_tready,
  output logic [31:0]            rpt_tdata,
  output logic                   rpt_tlast,
  output logic                   fifo_stop,
  output logic                   word_sent
);

  localparam int SLOT_BITS = $clog2(FIFO_DEPTH);
  localparam int GD_WIDTH = 36;
  localparam int CODE_STAGES = 2;

  typedef struct packed {
    logic        rec;
    logic        beat;
    logic        report;
    logic        sym_start;
    logic        sym_end;
    logic        ms_first;
    logic        ms_last;
    logic [11:0] sym_count;
    logic [11:0] index;
    logic [7:0]  minislot;
  } record_t;

  // input stage

  record_t                     record_in;
  logic [LANES-1:0]            upd_in;
  logic [LANES-1:0][15:0]      error_in;
  logic [LANES-1:0][3:0]       class_in;
  logic signed [15:0]          c_i [LANES];
  logic signed [15:0]          c_q [LANES];
  logic                        rec_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_in <= 1'b0;
    end else begin
      rec_in <= out_info.rec;
    end
  end

  always_ff @(posedge clk) begin
    record_in <= '{
      rec:       1'b1,
      beat:      out_info.beat,
      report:    out_info.report,
      sym_start: out_info.sym_start,
      sym_end:   out_info.sym_end,
      ms_first:  out_info.ms_first,
      ms_last:   out_info.ms_last,
      sym_count: out_info.sym_count,
      index:     out_info.index,
      minislot:  out_info.minislot
    };
    for (int lane = 0; lane < LANES; lane++) begin
      upd_in[lane] <= out_upd[lane];
      error_in[lane] <= out_state[lane][63:48];
      class_in[lane] <= out_class[lane];
      c_i[lane] <= out_state[lane][15:0];
      c_q[lane] <= out_state[lane][31:16];
    end
  end

  // MER codes

  logic [LANES-1:0][7:0] code;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_code
    mer_report_code u_code (
      .clk         (clk),
      .error_word  (error_in[lane]),
      .upd         (upd_in[lane]),
      .class_index (class_in[lane]),
      .ntrain      (cfg_ntrain),
      .code        (code[lane])
    );
  end

  record_t                record_pipe [CODE_STAGES];
  logic [CODE_STAGES-1:0] rec_pipe;
  record_t                record_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_pipe <= '0;
    end else begin
      rec_pipe <= {rec_pipe[CODE_STAGES-2:0], rec_in};
    end
  end

  always_ff @(posedge clk) begin
    record_pipe[0] <= record_in;
    for (int stage = 1; stage < CODE_STAGES; stage++) begin
      record_pipe[stage] <= record_pipe[stage - 1];
    end
  end

  always_comb begin
    record_code = record_pipe[CODE_STAGES-1];
    record_code.rec = rec_pipe[CODE_STAGES-1];
  end

  // group delay

  // Pair 0 joins the last lane of the previous beat to lane 0, and pair p
  // joins lanes p-1 and p of one beat.
  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;
  logic               previous_upd;

  logic [LANES-1:0]           pair_used;
  logic signed [32:0]         real_part [LANES];
  logic signed [32:0]         imag_part [LANES];

  always_ff @(posedge clk) begin
    if (rec_in && record_in.beat) begin
      previous_i <= c_i[LANES-1];
      previous_q <= c_q[LANES-1];
      previous_upd <= upd_in[LANES-1];
    end
  end

  // Form C(k) * conj(C(k+1)) in carry-save rows, and add the rows a cycle later
  for (genvar pair = 0; pair < LANES; pair++) begin : gen_pair
    logic signed [15:0] a;
    logic signed [15:0] b;
    logic signed [15:0] c;
    logic signed [15:0] d;
    logic               first_upd;
    logic [3:0][32:0]   real_rows;
    logic [3:0][32:0]   imag_rows;
    logic [1:0][32:0]   real_sum;
    logic [1:0][32:0]   imag_sum;

    if (pair == 0) begin : gen_across
      assign a = previous_i;
      assign b = previous_q;
      assign first_upd = previous_upd && !record_in.ms_first;
    end else begin : gen_within
      assign a = c_i[pair - 1];
      assign b = c_q[pair - 1];
      assign first_upd = upd_in[pair - 1];
    end
    assign c = c_i[pair];
    assign d = c_q[pair];

    always_ff @(posedge clk) begin
      pair_used[pair] <= first_upd && upd_in[pair];
    end

    // real part a*c + b*d
    mer_lane_mult #(
      .TERMS              (2),
      .MULTIPLICAND_WIDTH (16),
      .MULTIPLIER_WIDTH   (16),
      .WIDTH              (33),
      .OUTPUTS            (4)
    ) u_real (
      .clk          (clk),
      .multiplicand ({b, a}),
      .multiplier   ({d, c}),
      .addend       ('0),
      .rows         (real_rows)
    );

    // imaginary part b*c - a*d
    mer_lane_mult #(
      .TERMS              (2),
      .MULTIPLICAND_WIDTH (16),
      .MULTIPLIER_WIDTH   (16),
      .WIDTH              (33),
      .OUTPUTS            (4),
      .NEGATE             (2'b10)
    ) u_imag (
      .clk          (clk),
      .multiplicand ({a, b}),
      .multiplier   ({d, c}),
      .addend       ('0),
      .rows         (imag_rows)
    );

    mer_lane_compress #(
      .ROWS  (4),
      .WIDTH (33)
    ) u_real_finish (
      .in_rows  (real_rows),
      .out_rows (real_sum)
    );

    mer_lane_compress #(
      .ROWS  (4),
      .WIDTH (33)
    ) u_imag_finish (
      .in_rows  (imag_rows),
      .out_rows (imag_sum)
    );

    always_ff @(posedge clk) begin
      if (pair_used[pair]) begin
        real_part[pair] <= real_sum[0] + real_sum[1];
        imag_part[pair] <= imag_sum[0] + imag_sum[1];
      end else begin
        real_part[pair] <= '0;
        imag_part[pair] <= '0;
      end
    end
  end

  // sum the minislot
  logic signed [GD_WIDTH-1:0] gd_sum_i;
  logic signed [GD_WIDTH-1:0] gd_sum_q;
  logic signed [GD_WIDTH-1:0] gd_next_i;
  logic signed [GD_WIDTH-1:0] gd_next_q;
  logic signed [GD_WIDTH-1:0] gd_in_i;
  logic signed [GD_WIDTH-1:0] gd_in_q;
  logic                       gd_in_valid;
  logic [SLOT_BITS-1:0]       gd_in_slot;
  logic                       reported;
  logic                       reserve_gd;
  logic [SLOT_BITS-1:0]       reserve_slot;

  always_comb begin
    gd_next_i = record_code.ms_first ? '0 : gd_sum_i;
    gd_next_q = record_code.ms_first ? '0 : gd_sum_q;
    for (int pair = 0; pair < LANES; pair++) begin
      gd_next_i = gd_next_i + GD_WIDTH'(real_part[pair]);
      gd_next_q = gd_next_q + GD_WIDTH'(imag_part[pair]);
    end
  end

  always_ff @(posedge clk) begin
    if (reported) begin
      gd_sum_i <= gd_next_i;
      gd_sum_q <= gd_next_q;
    end
    gd_in_i <= gd_next_i;
    gd_in_q <= gd_next_q;
    gd_in_slot <= reserve_slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gd_in_valid <= 1'b0;
    end else begin
      gd_in_valid <= reserve_gd;
    end
  end

  logic                 gd_valid;
  logic [15:0]          gd_angle;
  logic [SLOT_BITS-1:0] gd_slot_pipe [VECTOR_LATENCY];
  logic [SLOT_BITS-1:0] gd_slot;

  mer_cordic_vector #(
    .WIDTH (GD_WIDTH)
  ) u_gd_vector (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (1'b0),
    .in_valid    (gd_in_valid),
    .in_i        (gd_in_i),
    .in_q        (gd_in_q),
    .early_valid (),
    .out_valid   (gd_valid),
    .out_angle   (gd_angle)
  );

  // carry the slot beside the CORDIC
  always_ff @(posedge clk) begin
    gd_slot_pipe[0] <= gd_in_slot;
    for (int stage = 1; stage < VECTOR_LATENCY; stage++) begin
      gd_slot_pipe[stage] <= gd_slot_pipe[stage - 1];
    end
  end

  assign gd_slot = gd_slot_pipe[VECTOR_LATENCY-1];

  // packing

  logic       packet_open;
  logic [1:0] held_count;
  logic [2:0][7:0] held_codes;

  logic       close_previous;
  logic       open_after;
  logic       header;
  logic       close_current;
  logic       word_full;
  logic       mer_word;
  logic [3:0][7:0] mer_bytes;
  logic [2:0] count_after;

  logic [2:0]       push_valid;
  logic [2:0]       push_ready;
  logic [2:0]       push_last;
  logic [2:0][31:0] push_data;
  logic             mark_last;

  assign reported = record_code.rec && record_code.beat && record_code.report;
  assign close_previous = record_code.rec && record_code.sym_start && packet_open;
  assign open_after = packet_open && !close_previous;
  assign header = reported && !open_after;
  assign close_current = record_code.rec && record_code.sym_end && (open_after || header);

  // place the new codes after the held ones, pad with 252
  always_comb begin
    automatic logic [1:0] base = close_previous ? 2'd0 : held_count;
    for (int position = 0; position < 4; position++) begin
      if (position < base) begin
        mer_bytes[position] = held_codes[position];
      end else if (position < base + LANES) begin
        mer_bytes[position] = code[position - base];
      end else begin
        mer_bytes[position] = 8'd252;
      end
    end
    count_after = 3'(base) + 3'(LANES);
  end

  assign word_full = count_after == 3'd4;
  assign mer_word = reported && (word_full || record_code.ms_last);
  assign reserve_gd = reported && record_code.ms_last;

  // header, MER word and group delay slot, in output order
  assign push_valid = {reserve_gd, mer_word, header};
  assign push_ready = 3'b011;
  assign push_data[0] = {8'hFF, record_code.sym_count, record_code.index};
  assign push_data[1] = mer_bytes;
  assign push_data[2] = {8'hFE, record_code.minislot, 16'd0};

  always_comb begin
    push_last = '0;
    mark_last = 1'b0;
    if (close_current) begin
      if (reserve_gd) begin
        push_last[2] = 1'b1;
      end else if (mer_word) begin
        push_last[1] = 1'b1;
      end else if (header) begin
        push_last[0] = 1'b1;
      end else begin
        mark_last = 1'b1;
      end
    end
    if (close_previous || (restart && packet_open)) begin
      mark_last = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      held_count <= '0;
    end else if (restart) begin
      packet_open <= 1'b0;
      held_count <= '0;
    end else begin
      packet_open <= (open_after || header) && !close_current;
      if (mer_word || close_previous) begin
        held_count <= '0;
      end
      if (reported && !mer_word) begin
        held_count <= count_after[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reported && !mer_word) begin
      held_codes <= mer_bytes[2:0];
    end
  end

  mer_report_fifo #(
    .DEPTH     (FIFO_DEPTH),
    .STOP_FREE (STOP_FREE)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid (push_valid),
    .push_ready (push_ready),
    .push_last  (push_last),
    .push_data  (push_data),
    .push_slot  (reserve_slot),
    .mark_last  (mark_last),
    .hold_last  (packet_open),
    .fill_valid (gd_valid),
    .fill_slot  (gd_slot),
    .fill_data  (gd_angle),
    .rpt_tvalid (rpt_tvalid),
    .rpt_tready (rpt_tready),
    .rpt_tdata  (rpt_tdata),
    .rpt_tlast  (rpt_tlast),
    .fifo_stop  (fifo_stop),
    .word_sent  (word_sent)
  );

endmodule
