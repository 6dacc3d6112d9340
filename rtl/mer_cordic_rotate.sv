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

  // rotate by the residual, two steps a cycle
  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    logic signed [13:0] next_u;
    logic signed [13:0] next_v;
    logic signed [14:0] next_z;

    always_comb begin
      next_u = u[stage];
      next_v = v[stage];
      next_z = z[stage];
      for (int i = stage * STEPS; i < stage * STEPS + STEPS; i++) begin
        automatic logic signed [13:0] old_u = next_u;
        if (!next_z[14]) begin
          next_u = next_u - (next_v >>> i);
          next_v = next_v + (old_u >>> i);
          next_z = next_z - ANGLE[i];
        end else begin
          next_u = next_u + (next_v >>> i);
          next_v = next_v - (old_u >>> i);
          next_z = next_z + ANGLE[i];
        end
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
    logic signed [22:0] scaled;
    logic signed [13:0] shifted;
    scaled = (23'(value) <<< 8) + (23'(value) <<< 6) - (23'(value) <<< 3) - 23'(value);
    shifted = 14'(scaled >>> 9);
    if (shifted > 14'sd4095) begin
      return 13'sd4095;
    end
    if (shifted < -14'sd4096) begin
      return -13'sd4096;
    end
    return 13'(shifted);
  endfunction

  always_ff @(posedge clk) begin
    out_y <= {compensate(v[STAGES]), compensate(u[STAGES])};
  end

endmodule
