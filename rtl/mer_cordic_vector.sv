// Vectoring CORDIC

module mer_cordic_vector #(
  parameter int WIDTH = 26
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_i,
  input  logic [WIDTH-1:0] in_q,
  output logic             early_valid,
  output logic             out_valid,
  output logic [15:0]      out_angle
);

  localparam int ITERATIONS = 14;
  localparam int STEPS = 2;
  localparam int STAGES = ITERATIONS / STEPS;
  localparam int LATENCY = STAGES + 2;
  localparam int SHIFT_MAX = (WIDTH > 13) ? WIDTH - 13 : 0;
  localparam int SHIFT_BITS = (SHIFT_MAX > 0) ? $clog2(SHIFT_MAX + 1) : 1;

  localparam logic [15:0] ANGLE [ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  // The flow maps a written + to a ripple of full adder cells, so the adds
  // below use this Kogge-Stone adder. It also avoids the patterns that the
  // flow extracts into half and full adder cells, which is why the sum is
  // formed as (a ^ carry) ^ b and the bit 0 generate never stands alone.
  function automatic logic [15:0] add(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] carry_generate;
    logic [15:0] carry_transfer;
    logic [15:0] sum;
    carry_generate = a & b;
    carry_transfer = a | b;
    for (int span = 1; span < 16; span = span * 2) begin
      for (int bit_index = 15; bit_index >= span; bit_index--) begin
        if (bit_index == span) begin
          carry_generate[bit_index] = carry_generate[bit_index]
                                    | ((carry_transfer[bit_index] & a[0]) & b[0]);
        end else begin
          carry_generate[bit_index] = carry_generate[bit_index]
                                    | (carry_transfer[bit_index] & carry_generate[bit_index - span]);
        end
        carry_transfer[bit_index] = carry_transfer[bit_index]
                                  & carry_transfer[bit_index - span];
      end
    end
    sum = (a ^ {carry_generate[14:0], 1'b0}) ^ b;
    sum[1] = b[1] ^ (a[0] ? a[1] ^ b[0] : a[1]);
    return sum;
  endfunction

  logic [LATENCY-1:0] valid;
  logic [LATENCY-1:0] zero;

  logic [WIDTH-1:0]      magnitude;
  logic [SHIFT_BITS-1:0] shift_found;
  logic [SHIFT_BITS-1:0] shift;
  logic [WIDTH-1:0]      held_i;
  logic [WIDTH-1:0]      held_q;

  logic signed [12:0] norm_i;
  logic signed [12:0] norm_q;

  logic signed [15:0] u [STAGES + 1];
  logic signed [15:0] v [STAGES + 1];
  logic        [15:0] z [STAGES + 1];

  // valid and zero flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (clear) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    zero <= {zero[LATENCY-2:0], (in_i == '0) && (in_q == '0)};
  end

  // find the shift that brings both parts into 13 bits
  assign magnitude = (in_i ^ {WIDTH{in_i[WIDTH-1]}}) | (in_q ^ {WIDTH{in_q[WIDTH-1]}});

  always_comb begin
    shift_found = '0;
    for (int bit_index = 12; bit_index < WIDTH; bit_index++) begin
      if (magnitude[bit_index]) begin
        shift_found = SHIFT_BITS'(bit_index - 11);
      end
    end
  end

  always_ff @(posedge clk) begin
    held_i <= in_i;
    held_q <= in_q;
    shift <= shift_found;
  end

  // normalize and fold into the right half plane
  assign norm_i = 13'($signed(held_i) >>> shift);
  assign norm_q = 13'($signed(held_q) >>> shift);

  always_ff @(posedge clk) begin
    u[0] <= norm_i[12] ? add(~16'(norm_i), 16'd1) : 16'(norm_i);
    v[0] <= norm_i[12] ? add(~16'(norm_q), 16'd1) : 16'(norm_q);
    z[0] <= {norm_i[12], 15'd0};
  end

  // Drive v to zero, two steps a cycle. Both outcomes of a step are added
  // before its direction is known. Each outcome takes the sign bit of v as
  // the value that selects it, so that bit drives only the selects.
  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    localparam int FIRST = stage * STEPS;

    logic signed [15:0] next_u;
    logic signed [15:0] next_v;
    logic        [15:0] next_z;
    logic        [1:0]  down;
    logic        [15:0] angle_sum [4];

    always_comb begin
      next_u = u[stage];
      next_v = v[stage];
      for (int step = 0; step < STEPS; step++) begin
        automatic logic signed [15:0] v_above = {1'b0, next_v[14:0]};
        automatic logic signed [15:0] v_below = {1'b1, next_v[14:0]};
        automatic logic signed [15:0] shifted_u = next_u >>> (FIRST + step);
        automatic logic [15:0] u_up = add(next_u, v_above >>> (FIRST + step));
        automatic logic [15:0] u_down = ~add(~next_u, v_below >>> (FIRST + step));
        automatic logic [15:0] v_up = ~add(~v_above, shifted_u);
        automatic logic [15:0] v_down = add(v_below, shifted_u);
        down[step] = next_v[15];
        next_u = down[step] ? u_down : u_up;
        next_v = down[step] ? v_down : v_up;
      end
    end

    // add all four angle outcomes, then pick one
    for (genvar outcome = 0; outcome < 4; outcome++) begin : gen_angle
      localparam logic [15:0] FIRST_ANGLE = outcome[0] ? -ANGLE[FIRST] : ANGLE[FIRST];
      localparam logic [15:0] SECOND_ANGLE = outcome[1] ? -ANGLE[FIRST + 1] : ANGLE[FIRST + 1];
      assign angle_sum[outcome] = add(z[stage], FIRST_ANGLE + SECOND_ANGLE);
    end

    assign next_z = angle_sum[down];

    always_ff @(posedge clk) begin
      u[stage + 1] <= next_u;
      v[stage + 1] <= next_v;
      z[stage + 1] <= next_z;
    end
  end

  // count an angle two cycles before it leaves
  assign early_valid = valid[LATENCY-3];
  assign out_valid = valid[LATENCY-1];
  assign out_angle = zero[LATENCY-1] ? 16'd0 : z[STAGES];

endmodule
