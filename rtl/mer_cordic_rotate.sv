// Rotation CORDIC

module mer_cordic_rotate (
  input  logic        clk,
  input  logic [23:0] in_x,
  input  logic [15:0] in_phase,
  output logic [25:0] out_y
);

  localparam int ITERATIONS = 12;
  localparam int STEPS = 2;
  localparam int STAGES = ITERATIONS / STEPS;

  localparam logic [14:0] ANGLE [ITERATIONS] = '{
    15'd8192, 15'd4836, 15'd2555, 15'd1297, 15'd651, 15'd326,
    15'd163, 15'd81, 15'd41, 15'd20, 15'd10, 15'd5
  };

  // The flow maps a written + to a ripple of full adder cells, which does not fit two steps into
  // a cycle, so the steps and the gain use this Kogge-Stone adder. As in the vectoring CORDIC, the
  // sum is formed as (a ^ carry) ^ b and the bit 0 generate never stands alone, so that no adder
  // cell is extracted. Narrower operands are sign-extended, and the unused upper bits drop out.
  function automatic logic [23:0] add(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] carry_generate;
    logic [23:0] carry_transfer;
    logic [23:0] sum;
    carry_generate = a & b;
    carry_transfer = a | b;
    for (int span = 1; span < 24; span = span * 2) begin
      for (int bit_index = 23; bit_index >= span; bit_index--) begin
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
    sum = (a ^ {carry_generate[22:0], 1'b0}) ^ b;
    sum[1] = b[1] ^ (a[0] ? a[1] ^ b[0] : a[1]);
    return sum;
  endfunction

  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic        [1:0]  quadrant;
  logic signed [13:0] start_u;
  logic signed [13:0] start_v;

  logic signed [13:0] u [STAGES + 1];
  logic signed [13:0] v [STAGES + 1];
  logic signed [14:0] z [STAGES + 1];

  assign x_i = in_x[11:0];
  assign x_q = in_x[23:12];

  // split the phase into quadrant and residual
  assign quadrant = in_phase[15:14] + {1'b0, in_phase[13]};

  // rotate by whole quadrants
  always_comb begin
    case (quadrant)
      2'd0: begin
        start_u = 14'(x_i);
        start_v = 14'(x_q);
      end
      2'd1: begin
        start_u = 14'(x_q);
        start_v = -14'(x_i);
      end
      2'd2: begin
        start_u = -14'(x_i);
        start_v = -14'(x_q);
      end
      default: begin
        start_u = -14'(x_q);
        start_v = 14'(x_i);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    u[0] <= start_u;
    v[0] <= start_v;
    z[0] <= -15'($signed(in_phase[13:0]));
  end

  // Rotate by the residual, two steps a cycle. Both outcomes of a step are added
  // before its direction is known, and the sign of z only selects one of them.
  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    logic signed [13:0] next_u;
    logic signed [13:0] next_v;
    logic signed [14:0] next_z;

    always_comb begin
      next_u = u[stage];
      next_v = v[stage];
      next_z = z[stage];
      for (int i = stage * STEPS; i < stage * STEPS + STEPS; i++) begin
        automatic logic        clockwise = !next_z[14];
        automatic logic [23:0] shifted_u = 24'(next_u >>> i);
        automatic logic [23:0] shifted_v = 24'(next_v >>> i);
        automatic logic [13:0] u_clockwise = 14'(~add(~24'(next_u), shifted_v));
        automatic logic [13:0] u_other = 14'(add(24'(next_u), shifted_v));
        automatic logic [13:0] v_clockwise = 14'(add(24'(next_v), shifted_u));
        automatic logic [13:0] v_other = 14'(~add(~24'(next_v), shifted_u));
        automatic logic [14:0] z_clockwise = 15'(~add(~24'(next_z), 24'(ANGLE[i])));
        automatic logic [14:0] z_other = 15'(add(24'(next_z), 24'(ANGLE[i])));
        next_u = clockwise ? u_clockwise : u_other;
        next_v = clockwise ? v_clockwise : v_other;
        next_z = clockwise ? z_clockwise : z_other;
      end
    end

    always_ff @(posedge clk) begin
      u[stage + 1] <= next_u;
      v[stage + 1] <= next_v;
      z[stage + 1] <= next_z;
    end
  end

  // Compensate the gain of 1.6468 with 311/512 by shift and add, as in the
  // CORDIC rotation section of "Multiplier-Less 3D Rotation and Orthographic
  // Projection Architecture Using Cascaded CORDIC on Artix-7 FPGA".
  function automatic logic [12:0] compensate(input logic signed [13:0] value);
    logic [23:0]        upper;
    logic [23:0]        lower;
    logic signed [22:0] scaled;
    upper = add(24'(value) << 8, 24'(value) << 6);
    lower = add(24'(value) << 3, 24'(value));
    scaled = 23'(~add(~upper, lower));

    // Saturate on the two top bits of the shifted value instead of comparing it
    if (scaled[22] != scaled[21])
      return scaled[22] ? 13'h1000 : 13'h0FFF;
    return scaled[21:9];
  endfunction

  always_ff @(posedge clk) begin
    out_y <= {compensate(v[STAGES]), compensate(u[STAGES])};
  end

endmodule
