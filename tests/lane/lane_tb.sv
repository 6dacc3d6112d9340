// Lane unit testbench

`timescale 1ns / 1ps

module lane_tb;
  import mer_pkg::*;

  parameter int LANES = 2;

  localparam int BANKS = (LANES == 1) ? 4 : 2;
  localparam int ADDRESSES = BANKS * 512;
  localparam int READ_TO_WRITE = 11;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.0975 clk = !clk;

  beat_info_t        pt_info;
  logic [11-LANES:0] pt_address;
  sub_info_t         pt_sub;
  logic [25:0]       pt_y;
  logic [3:0]        cfg_wshift;
  logic              clear_en;
  logic [8:0]        clear_addr;
  beat_info_t        z_info;
  logic              z_pilot;
  logic              z_pilot_neg;
  logic [27:0]       z_value;
  beat_info_t        out_info;
  logic              out_upd;
  logic [3:0]        out_class;
  logic [63:0]       out_state;

  mer_lane #(.LANES(LANES)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pt_info     (pt_info),
    .pt_address  (pt_address),
    .pt_sub      (pt_sub),
    .pt_y        (pt_y),
    .cfg_wshift  (cfg_wshift),
    .clear_en    (clear_en),
    .clear_addr  (clear_addr),
    .z_pilot     (z_pilot),
    .z_pilot_neg (z_pilot_neg),
    .z_value     (z_value),
    .out_upd     (out_upd),
    .out_class   (out_class),
    .out_state   (out_state)
  );

  // The record travels beside the lane, as in mer_top
  mer_lane_record u_record (
    .clk      (clk),
    .rst_n    (rst_n),
    .pt_info  (pt_info),
    .z_info   (z_info),
    .out_info (out_info)
  );

  // Expected results of one issued record
  typedef struct {
    beat_info_t  info;
    sub_info_t   sub;
    logic        processed;
    int          address;
    logic [31:0] w;
    logic [27:0] z;
    logic [31:0] d;
    logic [31:0] e;
    logic [63:0] state;
    int          line;
    int          due;
  } expect_t;

  expect_t w_queue [$];
  expect_t z_queue [$];
  expect_t out_queue [$];
  expect_t landing [$];

  int errors = 0;
  int checked_z = 0;
  int checked_write = 0;
  int checked_memory = 0;
  int issued = 0;
  int cycle = 0;

  logic clear_registered = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clear_registered <= clear_en;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("lane_tb: FAIL cycle %0d: %s", cycle, message);
  endtask

  // Reach the state words behind the wrappers
  task automatic memory_write(input int address, input logic [63:0] state);
    int bank;
    int word;
    bank = address / 512;
    word = address % 512;
    case (bank)
      0: begin
        dut.u_bank0_lo.u_ram.mem[word] = state[31:0];
        dut.u_bank0_hi.u_ram.mem[word] = state[63:32];
      end
      1: begin
        dut.u_bank1_lo.u_ram.mem[word] = state[31:0];
        dut.u_bank1_hi.u_ram.mem[word] = state[63:32];
      end
      default: memory_write_upper(bank, word, state);
    endcase
  endtask

  function automatic logic [63:0] memory_read(input int address);
    int bank;
    int word;
    bank = address / 512;
    word = address % 512;
    case (bank)
      0: return {dut.u_bank0_hi.u_ram.mem[word], dut.u_bank0_lo.u_ram.mem[word]};
      1: return {dut.u_bank1_hi.u_ram.mem[word], dut.u_bank1_lo.u_ram.mem[word]};
      default: return memory_read_upper(bank, word);
    endcase
  endfunction

  // Keep the upper-bank accessors in modules. As functions of the generate
  // branches, Verilator freed the unused branch's copies while the calls still
  // pointed at them, which read freed memory at elaboration with LANES=1.
  if (BANKS == 4) begin : gen_upper
    lane_tb_upper_banks u_banks ();
  end else begin : gen_upper
    lane_tb_no_upper_banks u_banks ();
  end

  task automatic memory_write_upper(input int bank, input int word, input logic [63:0] state);
    gen_upper.u_banks.write_word(bank, word, state);
  endtask

  function automatic logic [63:0] memory_read_upper(input int bank, input int word);
    return gen_upper.u_banks.read_word(bank, word);
  endfunction

  // Check the coefficient stage
  always @(posedge clk) begin
    if (rst_n && dut.stage_write[5]) begin
      expect_t item;
      if (w_queue.size() == 0) begin
        fail("coefficient with no record issued");
      end else begin
        item = w_queue.pop_front();
        if ({dut.s5_w_q, dut.s5_w_i} !== item.w)
          fail($sformatf("line %0d: w %04h%04h, expected %08h", item.line, dut.s5_w_q, dut.s5_w_i, item.w));
      end
    end
  end

  // Check the equalizer stage
  always @(posedge clk) begin
    if (rst_n && z_info.rec) begin
      expect_t item;
      logic [31:0] level;
      if (z_queue.size() == 0) begin
        fail("record at the z stage with none issued");
      end else begin
        item = z_queue.pop_front();
        if (z_info != item.info || z_pilot != (item.sub.upd && item.sub.pilot && !item.sub.probe)
            || z_pilot_neg != item.sub.pilot_neg)
          fail($sformatf("line %0d: record fields differ at the z stage", item.line));
        if (item.processed) begin
          level = {{4{dut.s7_level_q[6]}}, dut.s7_level_q, 5'd0, {4{dut.s7_level_i[6]}}, dut.s7_level_i, 5'd0};
          if (z_value !== item.z)
            fail($sformatf("line %0d: z %07h, expected %07h", item.line, z_value, item.z));
          if (level !== item.d)
            fail($sformatf("line %0d: d %08h, expected %08h", item.line, level, item.d));
          if ({{1{dut.s7_error_q[14]}}, dut.s7_error_q, {1{dut.s7_error_i[14]}}, dut.s7_error_i} !== item.e)
            fail($sformatf("line %0d: e %04h %04h, expected %08h", item.line, dut.s7_error_q, dut.s7_error_i, item.e));
          checked_z++;
        end
      end
    end
  end

  // Check the write stage and the words that land in the SRAMs
  always @(posedge clk) begin
    if (rst_n) begin
      while (landing.size() > 0 && landing[0].due <= cycle) begin
        expect_t item;
        logic [63:0] word;
        item = landing.pop_front();
        word = memory_read(item.address);
        if (word !== item.state)
          fail($sformatf("address %0d holds %016h, expected %016h", item.address, word, item.state));
        checked_memory++;
      end

      if (out_info.rec) begin
        expect_t item;
        if (out_queue.size() == 0) begin
          fail("record at the write stage with none issued");
        end else begin
          item = out_queue.pop_front();
          if (out_info != item.info || out_upd != item.sub.upd || out_class != class_of(item.sub))
            fail($sformatf("line %0d: record fields differ at the write stage", item.line));
          if (item.processed) begin
            if (out_state !== item.state)
              fail($sformatf("line %0d: state %016h, expected %016h", item.line, out_state, item.state));
            if (dut.write_enable != BANKS'(1) << (item.address / 512) || dut.write_addr != 9'(item.address % 512))
              fail($sformatf("line %0d: write enable %b address %0d", item.line, dut.write_enable, dut.write_addr));
            item.due = cycle + 2;
            landing.push_back(item);
            checked_write++;
          end else if (dut.write_enable != '0) begin
            fail("write without a processed record");
          end
        end
      end else if (dut.write_enable != '0 && !clear_registered) begin
        fail("write without a record");
      end
    end
  end

  // Class that the report unit takes: the loading, or 0 for a pilot or probe
  function automatic logic [3:0] class_of(input sub_info_t sub);
    return (sub.pilot || sub.probe) ? 4'd0 : sub.loading;
  endfunction

  // Drive one record for a cycle
  task automatic issue(input expect_t item, input logic [25:0] y, input logic [3:0] wshift);
    pt_info <= item.info;
    pt_address <= (12 - LANES)'(item.address);
    pt_sub <= item.sub;
    pt_y <= y;
    cfg_wshift <= wshift;
    if (item.processed)
      w_queue.push_back(item);
    z_queue.push_back(item);
    out_queue.push_back(item);
    @(posedge clk);
    pt_info <= '0;
    pt_address <= (12 - LANES)'($urandom);
    issued++;
  endtask

  function automatic beat_info_t random_info(input logic beat);
    beat_info_t info;
    info = beat_info_t'($bits(beat_info_t)'({$urandom, $urandom}));
    info.rec = 1'b1;
    info.beat = beat;
    return info;
  endfunction

  string path;
  int    limit;
  int    handle;
  int    line_number;
  int    vectors;
  int    next_address;
  string text;

  initial begin
    logic [25:0] y;
    logic [7:0]  sub;
    logic [3:0]  wshift;
    logic [63:0] state_in;
    logic [31:0] w;
    logic [27:0] z;
    logic [31:0] d;
    logic [31:0] e;
    logic [63:0] state_out;
    expect_t     item;

    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/lane/vectors.txt";
    if (!$value$plusargs("limit=%d", limit))
      limit = 1 << 30;

    pt_info = '0;
    pt_address = '0;
    pt_sub = '0;
    pt_y = '0;
    cfg_wshift = 4'd4;
    clear_en = 1'b0;
    clear_addr = '0;

    // Reset and run the clearing walk
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (int address = 0; address < 512; address++) begin
      clear_en <= 1'b1;
      clear_addr <= 9'(address);
      @(posedge clk);
    end
    clear_en <= 1'b0;
    repeat (4) @(posedge clk);
    for (int address = 0; address < ADDRESSES; address++)
      if (memory_read(address) !== 64'd0)
        fail($sformatf("address %0d not cleared", address));
    $display("lane_tb: clearing walk checked on %0d addresses", ADDRESSES);

    // Stream the vectors
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("lane_tb: FAIL cannot open %s", path);
      $display("LANE FAIL");
      $finish;
    end
    line_number = 0;
    vectors = 0;
    next_address = 0;
    while (!$feof(handle) && vectors < limit) begin
      int fields;
      void'($fgets(text, handle));
      line_number++;
      if (text.len() == 0 || text[0] == "#")
        continue;
      fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h", y, sub, wshift, state_in, w, z, d, e, state_out);
      if (fields != 9) begin
        fail($sformatf("line %0d: %0d fields", line_number, fields));
        continue;
      end

      // Insert a record that the lanes skip now and then
      if ($urandom_range(0, 7) == 0) begin
        item = '{default: '0};
        item.info = random_info($urandom_range(0, 1) == 1);
        item.address = next_address;
        item.sub = sub_info_t'(8'($urandom));
        if (item.info.beat)
          item.sub.upd = 1'b0;
        item.line = line_number;
        issue(item, 26'($urandom), 4'($urandom));
      end
      if ($urandom_range(0, 7) == 0)
        repeat ($urandom_range(1, 3)) @(posedge clk);

      item = '{default: '0};
      item.info = random_info(1'b1);
      item.sub = sub_info_t'(sub);
      item.processed = 1'b1;
      item.address = next_address;
      item.w = w;
      item.z = z;
      item.d = d;
      item.e = e;
      item.state = state_out;
      item.line = line_number;
      memory_write(next_address, state_in);
      issue(item, y, wshift);
      next_address = (next_address + 37) % ADDRESSES;
      vectors++;
      if (vectors % 1000 == 0)
        $display("lane_tb: %0d vectors issued", vectors);
    end
    $fclose(handle);

    repeat (READ_TO_WRITE + 6) @(posedge clk);
    if (vectors == 0)
      fail("no vectors read");
    if (checked_z != vectors || checked_write != vectors || checked_memory != vectors)
      fail($sformatf("checked %0d z, %0d writes, %0d words of %0d vectors", checked_z, checked_write,
                     checked_memory, vectors));
    if (z_queue.size() != 0 || out_queue.size() != 0)
      fail("records still expected at the end");

    $display("lane_tb: LANES=%0d, %0d vectors, %0d records, %0d errors", LANES, vectors, issued, errors);
    if (errors == 0)
      $display("LANE PASS");
    else
      $display("LANE FAIL");
    $finish;
  end

  // Stop a hung run
  initial begin
    #50ms;
    $display("lane_tb: FAIL watchdog");
    $display("LANE FAIL");
    $finish;
  end

endmodule

// Upper banks of a one-lane build
module lane_tb_upper_banks;

  task automatic write_word(input int bank, input int word, input logic [63:0] state);
    if (bank == 2) begin
      lane_tb.dut.gen_upper_banks.u_bank2_lo.u_ram.mem[word] = state[31:0];
      lane_tb.dut.gen_upper_banks.u_bank2_hi.u_ram.mem[word] = state[63:32];
    end else begin
      lane_tb.dut.gen_upper_banks.u_bank3_lo.u_ram.mem[word] = state[31:0];
      lane_tb.dut.gen_upper_banks.u_bank3_hi.u_ram.mem[word] = state[63:32];
    end
  endtask

  function automatic logic [63:0] read_word(input int bank, input int word);
    if (bank == 2)
      return {lane_tb.dut.gen_upper_banks.u_bank2_hi.u_ram.mem[word], lane_tb.dut.gen_upper_banks.u_bank2_lo.u_ram.mem[word]};
    return {lane_tb.dut.gen_upper_banks.u_bank3_hi.u_ram.mem[word], lane_tb.dut.gen_upper_banks.u_bank3_lo.u_ram.mem[word]};
  endfunction

endmodule

// No upper banks in a two-lane build
module lane_tb_no_upper_banks;

  task automatic write_word(input int bank, input int word, input logic [63:0] state);
  endtask

  function automatic logic [63:0] read_word(input int bank, input int word);
    return 'x;
  endfunction

endmodule
