// Booth multiplier, carry-save stage

module mer_lane_mult #(
  parameter int TERMS = 1,
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH = 16,
  parameter int WIDTH = 32,
  parameter int OUTPUTS = 2,
  parameter logic [TERMS-1:0] NEGATE = '0
) (
  input  logic                                      clk,
  input  logic [TERMS-1:0][MULTIPLICAND_WIDTH-1:0]  multiplicand,
  input  logic [TERMS-1:0][MULTIPLIER_WIDTH-1:0]    multiplier,
  input  logic [WIDTH-1:0]                          addend,
  output logic [OUTPUTS-1:0][WIDTH-1:0]             rows
);

  localparam int DIGITS = (MULTIPLIER_WIDTH + 1) / 2;
  localparam int PRODUCT_WIDTH = MULTIPLICAND_WIDTH + 1;
  localparam int ROWS = TERMS * DIGITS + TERMS + 2;

  // Fold the sign extension of every row into one constant
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int term = 0; term < TERMS; term++)
      for (int digit = 0; digit < DIGITS; digit++)
        if (PRODUCT_WIDTH - 1 + 2 * digit < WIDTH)
          total = total - (WIDTH'(1) << (PRODUCT_WIDTH - 1 + 2 * digit));
    return total;
  endfunction

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++)
      if (count > OUTPUTS)
        count = (count / 3) * 2 + count % 3;
    return count;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > OUTPUTS)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  wire [WIDTH-1:0] tree [0:LEVELS][0:ROWS-1];

  // Form partial products
  for (genvar term = 0; term < TERMS; term++) begin : gen_term
    logic [2*DIGITS:0]     bits;
    logic [DIGITS-1:0]     negative;

    assign bits = {(2 * DIGITS)'($signed(multiplier[term])), 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
      logic [2:0]               group;
      logic                     one;
      logic                     two;
      logic [PRODUCT_WIDTH-1:0] selected;
      logic [PRODUCT_WIDTH-1:0] product;
      logic [WIDTH-1:0]         row;

      assign group = bits[2*digit +: 3];
      assign one = group[1] ^ group[0];
      assign two = (group == 3'b100) || (group == 3'b011);
      assign negative[digit] = group[2] ^ NEGATE[term];

      always_comb begin
        selected = '0;
        if (one)
          selected = {multiplicand[term][MULTIPLICAND_WIDTH-1], multiplicand[term]};
        else if (two)
          selected = {multiplicand[term], 1'b0};
      end

      assign product = selected ^ {PRODUCT_WIDTH{negative[digit]}};

      // Place the row with an inverted sign bit and the previous row's negation bit below it
      if (digit == 0) begin : gen_first
        assign row = WIDTH'({~product[PRODUCT_WIDTH-1], product[PRODUCT_WIDTH-2:0]});
      end else begin : gen_next
        assign row = (WIDTH'({~product[PRODUCT_WIDTH-1], product[PRODUCT_WIDTH-2:0]}) << (2 * digit))
                   | (WIDTH'(negative[digit-1]) << (2 * digit - 2));
      end

      assign tree[0][term*DIGITS+digit] = row;
    end

    assign tree[0][TERMS*DIGITS+term] = WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2);
  end

  assign tree[0][ROWS-2] = sign_constant();
  assign tree[0][ROWS-1] = addend;

  // Reduce with full-adder rows down to OUTPUTS rows, which the next cycle finishes
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      wire [WIDTH-1:0] a = tree[level][3*group];
      wire [WIDTH-1:0] b = tree[level][3*group+1];
      wire [WIDTH-1:0] c = tree[level][3*group+2];

      assign tree[level+1][2*group] = a ^ b ^ c;
      assign tree[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : gen_rest
      assign tree[level+1][2*GROUPS+rest] = tree[level][3*GROUPS+rest];
    end
  end

  localparam int LEFT = rows_after(LEVELS);

  wire [WIDTH-1:0] left [0:OUTPUTS-1];

  for (genvar row = 0; row < OUTPUTS; row++) begin : gen_output
    if (row < LEFT) begin : gen_row
      assign left[row] = tree[LEVELS][row];
    end else begin : gen_zero
      assign left[row] = '0;
    end
  end

  always_ff @(posedge clk)
    for (int row = 0; row < OUTPUTS; row++)
      rows[row] <= left[row];

endmodule
