// Minislot map slice

module mer_grant_slice #(
  parameter int SLICE = 0
) (
  input  logic       clk,
  input  logic       rst_n,

  // grant and clears for the next cycle
  input  logic       set_write,
  input  logic       set_copy,
  input  logic       set_probe,
  input  logic [7:0] set_first,
  input  logic [8:0] set_end,
  input  logic [1:0] set_clear,

  // decode stage lookup
  input  logic       lookup_load,
  input  logic [7:0] lookup_minislot,
  output logic [1:0] lookup_granted,
  output logic [1:0] lookup_probe
);

  // Each slice keeps its own copies of the write window, the enables and the
  // lookup select, so that every decode drives only the flops of its slice.
  // The hierarchy keeps synthesis from merging the copies of the slices.
  logic [1:0]  write_enable;
  logic [1:0]  clear_enable;
  logic        write_probe;
  logic [4:0]  write_from;
  logic [4:0]  write_to;
  logic        select_hit;
  logic [3:0]  select_low;
  logic [15:0] range_set;

  logic [1:0][15:0] map_granted;
  logic [1:0][15:0] map_probe;

  // place the window on the slice, 0 to 16 minislots from its first
  function automatic logic [4:0] local_bound(input logic [8:0] bound);
    if (bound[8:4] < 5'(SLICE))
      return 5'd0;
    if (bound[8:4] > 5'(SLICE))
      return 5'd16;
    return {1'b0, bound[3:0]};
  endfunction

  // register the window and the enables beside the slice
  // The clear enable is set in reset, as the walk that it copies is.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      clear_enable <= '1;
    end else begin
      write_enable <= {set_write & set_copy, set_write & ~set_copy};
      clear_enable <= set_clear;
    end
  end

  always_ff @(posedge clk) begin
    write_probe <= set_probe;
    write_from  <= local_bound({1'b0, set_first});
    write_to    <= local_bound(set_end);
  end

  // decode the window
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      range_set[i] = (5'(i) >= write_from) & (5'(i) < write_to);
    end
  end

  // mark the minislots of each copy
  for (genvar c = 0; c < 2; c++) begin : gen_copy
    always_ff @(posedge clk) begin
      if (clear_enable[c]) begin
        map_granted[c] <= '0;
        map_probe[c]   <= '0;
      end else if (write_enable[c]) begin
        map_granted[c] <= map_granted[c] | range_set;
        map_probe[c]   <= map_probe[c] | (range_set & {16{write_probe}});
      end
    end

    assign lookup_granted[c] = select_hit & map_granted[c][select_low];
    assign lookup_probe[c]   = select_hit & map_probe[c][select_low];
  end

  // copy the minislot that the decode stage loads
  always_ff @(posedge clk) begin
    if (lookup_load) begin
      select_hit <= lookup_minislot[7:4] == 4'(SLICE);
      select_low <= lookup_minislot[3:0];
    end
  end

endmodule
