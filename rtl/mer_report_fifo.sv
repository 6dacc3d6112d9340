// Report word FIFO

module mer_report_fifo #(
  parameter int DEPTH = 48,
  parameter int STOP_FREE = 30
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [2:0]               push_valid,
  input  logic [2:0]               push_ready,
  input  logic [2:0]               push_last,
  input  logic [2:0][31:0]         push_data,
  output logic [$clog2(DEPTH)-1:0] push_slot,
  input  logic                     mark_last,
  input  logic                     hold_last,

  input  logic                     fill_valid,
  input  logic [$clog2(DEPTH)-1:0] fill_slot,
  input  logic [15:0]              fill_data,

  output logic                     rpt_tvalid,
  input  logic                     rpt_tready,
  output logic [31:0]              rpt_tdata,
  output logic                     rpt_tlast,
  output logic                     fifo_stop,
  output logic                     word_sent
);

  localparam int BANKS = 4;
  localparam int ROWS = DEPTH / BANKS;
  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int ROW_BITS = $clog2(ROWS);

  logic [ADDRESS_BITS:0]   used;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [ADDRESS_BITS-1:0] newest_address;

  logic [31:0]      word [DEPTH];
  logic [DEPTH-1:0] last;
  logic [DEPTH-1:0] ready;

  logic [1:0] position [3];
  logic [1:0] push_count;

  logic [BANKS-1:0]    bank_write;
  logic [31:0]         bank_data [BANKS];
  logic [BANKS-1:0]    bank_last;
  logic [BANKS-1:0]    bank_ready;
  logic [ROW_BITS-1:0] bank_row [BANKS];

  logic head_ready;
  logic take;

  logic [ADDRESS_BITS:0] used_pushed;

  // step an address around the ring
  function automatic logic [ADDRESS_BITS-1:0] advance(input logic [ADDRESS_BITS-1:0] address,
                                                      input logic [2:0] count);
    logic [ADDRESS_BITS:0] sum;
    sum = (ADDRESS_BITS + 1)'(address) + (ADDRESS_BITS + 1)'(count);
    if (sum >= (ADDRESS_BITS + 1)'(DEPTH)) begin
      sum = sum - (ADDRESS_BITS + 1)'(DEPTH);
    end
    return sum[ADDRESS_BITS-1:0];
  endfunction

  assign newest_address = (write_address == '0) ? ADDRESS_BITS'(DEPTH - 1) : write_address - 1'b1;

  // compact the pushed words in order
  assign position[0] = 2'd0;
  assign position[1] = {1'b0, push_valid[0]};
  assign position[2] = {1'b0, push_valid[0]} + {1'b0, push_valid[1]};
  assign push_count = position[2] + {1'b0, push_valid[2]};
  assign push_slot = advance(write_address, {1'b0, position[2]});

  // route each word to the bank its slot falls in
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      automatic logic [1:0] offset = 2'(bank - write_address[1:0]);
      automatic logic [ADDRESS_BITS-1:0] slot = advance(write_address, {1'b0, offset});
      bank_write[bank] = 1'b0;
      bank_data[bank] = push_data[0];
      bank_last[bank] = push_last[0];
      bank_ready[bank] = push_ready[0];
      bank_row[bank] = slot[ADDRESS_BITS-1:2];
      for (int index = 0; index < 3; index++) begin
        if (push_valid[index] && (position[index] == offset)) begin
          bank_write[bank] = 1'b1;
          bank_data[bank] = push_data[index];
          bank_last[bank] = push_last[index];
          bank_ready[bank] = push_ready[index];
        end
      end
    end
  end

  // store words, fill group delay slots later
  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_write[bank] && bank_row[bank] == ROW_BITS'(row)) begin
          word[row * BANKS + bank] <= bank_data[bank];
        end else if (fill_valid && fill_slot == ADDRESS_BITS'(row * BANKS + bank)) begin
          word[row * BANKS + bank][15:0] <= fill_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_write[bank] && bank_row[bank] == ROW_BITS'(row)) begin
          last[row * BANKS + bank] <= bank_last[bank];
        end else if (mark_last && newest_address == ADDRESS_BITS'(row * BANKS + bank)) begin
          last[row * BANKS + bank] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (bank_write[bank] && bank_row[bank] == ROW_BITS'(row)) begin
            ready[row * BANKS + bank] <= bank_ready[bank];
          end else if (fill_valid && fill_slot == ADDRESS_BITS'(row * BANKS + bank)) begin
            ready[row * BANKS + bank] <= 1'b1;
          end else if (take && read_address == ADDRESS_BITS'(row * BANKS + bank)) begin
            ready[row * BANKS + bank] <= 1'b0;
          end
        end
      end
    end
  end

  // The newest word of an open packet may still need its last flag, so it
  // stays in the FIFO until another word follows or the packet closes.
  assign head_ready = ready[read_address] && !(hold_last && read_address == newest_address);
  assign take = head_ready && (!rpt_tvalid || rpt_tready);

  // Add the pushes early, so that the late take only selects the count
  assign used_pushed = used + (ADDRESS_BITS + 1)'(push_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= '0;
      used <= '0;
      rpt_tvalid <= 1'b0;
      fifo_stop <= 1'b0;
    end else begin
      write_address <= advance(write_address, {1'b0, push_count});
      if (take) begin
        read_address <= advance(read_address, 3'd1);
      end
      used <= take ? used_pushed - 1'b1 : used_pushed;
      if (!rpt_tvalid || rpt_tready) begin
        rpt_tvalid <= head_ready;
      end
      fifo_stop <= (DEPTH - int'(used)) <= STOP_FREE;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      rpt_tdata <= word[read_address];
      rpt_tlast <= last[read_address];
    end
  end

  assign word_sent = rpt_tvalid && rpt_tready;

endmodule
