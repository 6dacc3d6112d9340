// Vectoring CORDIC

module mer_cordic_vector #(
  parameter int WIDTH = 26,
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 in_valid,
  input  logic [WIDTH-1:0]     in_i,
  input  logic [WIDTH-1:0]     in_q,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 early_valid,
  output logic                 out_valid,
  output logic [15:0]          out_angle,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int ITERATIONS = 14;
  localparam int STEPS = 2;
  localparam int STAGES = (ITERATIONS + STEPS - 1) / STEPS;
  localparam int LATENCY = STAGES + 1;
  localparam int SHIFT_MAX = (WIDTH > 13) ? WIDTH - 13 : 0;
  localparam int SHIFT_BITS = (SHIFT_MAX > 0) ? $clog2(SHIFT_MAX + 1) : 1;

  localparam logic [15:0] ANGLE [ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  logic [LATENCY-1:0] valid;
  logic [LATENCY-1:0] zero;
  logic [TAG_WIDTH-1:0] tag [LATENCY];

  logic [WIDTH-1:0]      magnitude;
  logic [SHIFT_BITS-1:0] shift;

  logic signed [12:0] norm_i;
  logic signed [12:0] norm_q;

  logic signed [15:0] u [STAGES + 1];
  logic signed [15:0] v [STAGES + 1];
  logic        [15:0] z [STAGES + 1];

  // valid, zero flag and tag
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
    tag[0] <= in_tag;
    for (int stage = 1; stage < LATENCY; stage++) begin
      tag[stage] <= tag[stage - 1];
    end
  end

  // find the shift that brings both parts into 13 bits
  assign magnitude = (in_i ^ {WIDTH{in_i[WIDTH-1]}}) | (in_q ^ {WIDTH{in_q[WIDTH-1]}});

  always_comb begin
    shift = '0;
    for (int bit_index = 12; bit_index < WIDTH; bit_index++) begin
      if (magnitude[bit_index]) begin
        shift = SHIFT_BITS'(bit_index - 11);
      end
    end
  end

  // normalize and fold into the right half plane
  assign norm_i = 13'($signed(in_i) >>> shift);
  assign norm_q = 13'($signed(in_q) >>> shift);

  always_ff @(posedge clk) begin
    if (norm_i[12]) begin
      u[0] <= -16'(norm_i);
      v[0] <= -16'(norm_q);
      z[0] <= 16'd32768;
    end else begin
      u[0] <= 16'(norm_i);
      v[0] <= 16'(norm_q);
      z[0] <= 16'd0;
    end
  end

  // drive v to zero, two steps a cycle
  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    logic signed [15:0] next_u;
    logic signed [15:0] next_v;
    logic        [15:0] next_z;

    always_comb begin
      next_u = u[stage];
      next_v = v[stage];
      next_z = z[stage];
      for (int i = stage * STEPS; i < stage * STEPS + STEPS && i < ITERATIONS; i++) begin
        automatic logic signed [15:0] old_u = next_u;
        if (!next_v[15]) begin
          next_u = next_u + (next_v >>> i);
          next_v = next_v - (old_u >>> i);
          next_z = next_z + ANGLE[i];
        end else begin
          next_u = next_u - (next_v >>> i);
          next_v = next_v + (old_u >>> i);
          next_z = next_z - ANGLE[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      u[stage + 1] <= next_u;
      v[stage + 1] <= next_v;
      z[stage + 1] <= next_z;
    end
  end

  assign early_valid = valid[LATENCY-2];
  assign out_valid = valid[LATENCY-1];
  assign out_angle = zero[LATENCY-1] ? 16'd0 : z[STAGES];
  assign out_tag = tag[LATENCY-1];

endmodule
