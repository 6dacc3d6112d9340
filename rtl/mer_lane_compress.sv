// Carry-save row compressor

module mer_lane_compress #(
  parameter int ROWS = 3,
  parameter int OUTPUTS = 2,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    in_rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] out_rows
);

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

  for (genvar row = 0; row < ROWS; row++) begin : gen_input
    assign tree[0][row] = in_rows[row];
  end

  // Reduce with full-adder rows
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

  // Pad with zero rows when fewer rows than outputs remain
  for (genvar row = 0; row < OUTPUTS; row++) begin : gen_output
    if (row < LEFT) begin : gen_row
      assign out_rows[row] = tree[LEVELS][row];
    end else begin : gen_zero
      assign out_rows[row] = '0;
    end
  end

endmodule
