// Report unit test

`timescale 1ns / 1ps

module report_tb;

  import mer_pkg::*;

  localparam int LANES = 2;
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_WORDS = 8192;
  localparam int DEPTH = 48;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;
  string directory;
  int in_flight = 32;

  // ------------------------------------------------------------ MER code alone

  logic [15:0] code_error;
  logic        code_upd;
  logic [3:0]  code_class;
  logic [1:0]  code_ntrain;
  logic [7:0]  code_value;
  logic [7:0]  code_expect [3];
  logic [2:0]  code_check = '0;
  int          code_count = 0;
  bit          code_done = 1'b0;

  mer_report_code u_code (
    .clk         (clk),
    .error_word  (code_error),
    .upd         (code_upd),
    .class_index (code_class),
    .ntrain      (code_ntrain),
    .code        (code_value)
  );

  initial begin
    int file;
    int fields [5];
    wait (directory.len() > 0);
    file = $fopen({directory, "/code.txt"}, "r");
    if (file == 0) begin
      $display("FAIL: no code.txt in %s", directory);
      $finish;
    end
    while ($fscanf(file, "%h %h %h %h %h", fields[0], fields[1], fields[2], fields[3], fields[4]) == 5) begin
      @(negedge clk);
      code_error = fields[0][15:0];
      code_upd = fields[1][0];
      code_class = fields[2][3:0];
      code_ntrain = fields[3][1:0];
      code_expect[0] = fields[4][7:0];
      code_check[0] = 1'b1;
    end
    @(negedge clk);
    code_check[0] = 1'b0;
    repeat (4) @(negedge clk);
    $display("report: %0d MER codes compared", code_count);
    code_done = 1'b1;
  end

  always @(posedge clk) begin
    code_expect[1] <= code_expect[0];
    code_expect[2] <= code_expect[1];
    code_check[2:1] <= code_check[1:0];
    if (code_check[2]) begin
      code_count++;
      if (code_value !== code_expect[2]) begin
        errors++;
        if (errors < 10) begin
          $display("code mismatch: got %0d expected %0d", code_value, code_expect[2]);
        end
      end
    end
  end

  // ------------------------------------------------------------ report unit

  beat_info_t             out_info;
  logic [LANES-1:0]       out_upd;
  logic [LANES-1:0][3:0]  out_class;
  logic [LANES-1:0][63:0] out_state;
  logic                   rpt_tvalid;
  logic                   rpt_tready;
  logic [31:0]            rpt_tdata;
  logic                   rpt_tlast;
  logic                   fifo_stop;
  logic                   word_sent;

  mer_report #(.LANES(LANES)) u_report (
    .clk        (clk),
    .rst_n      (rst_n),
    .restart    (1'b0),
    .out_info   (out_info),
    .out_upd    (out_upd),
    .out_class  (out_class),
    .out_state  (out_state),
    .cfg_ntrain (2'd2),
    .rpt_tvalid (rpt_tvalid),
    .rpt_tready (rpt_tready),
    .rpt_tdata  (rpt_tdata),
    .rpt_tlast  (rpt_tlast),
    .fifo_stop  (fifo_stop),
    .word_sent  (word_sent)
  );

  int          record_count = 0;
  int          gap [MAX_RECORDS];
  beat_info_t  info [MAX_RECORDS];
  sub_info_t [LANES-1:0]  sub [MAX_RECORDS];
  logic [LANES-1:0][63:0] state [MAX_RECORDS];
  int          word_count = 0;
  logic [32:0] expect_word [MAX_WORDS];

  task automatic load();
    int file;
    int fields [19];
    file = $fopen({directory, "/report.txt"}, "r");
    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                   fields[0], fields[1], fields[2], fields[3], fields[4], fields[5], fields[6],
                   fields[7], fields[8], fields[9], fields[10], fields[11], fields[12], fields[13],
                   fields[14], fields[15], fields[16], fields[17], fields[18]) == 19) begin
      gap[record_count] = fields[0];
      info[record_count] = '0;
      info[record_count].rec = 1'b1;
      info[record_count].sym_start = fields[1][0];
      info[record_count].sym_end = fields[1][1];
      info[record_count].beat = fields[1][2];
      info[record_count].report = fields[1][3];
      info[record_count].ms_first = fields[1][4];
      info[record_count].ms_last = fields[1][5];
      info[record_count].sym_count = fields[2][11:0];
      info[record_count].index = fields[3][11:0];
      info[record_count].minislot = fields[4][7:0];
      for (int lane = 0; lane < LANES; lane++) begin
        sub[record_count][lane] = '0;
        sub[record_count][lane].upd = fields[5 + 7 * lane][0];
        sub[record_count][lane].probe = fields[6 + 7 * lane][0];
        sub[record_count][lane].pilot = fields[7 + 7 * lane][0];
        sub[record_count][lane].loading = fields[8 + 7 * lane][3:0];
        state[record_count][lane] = {fields[9 + 7 * lane][15:0], 16'd0, fields[11 + 7 * lane][15:0],
                                     fields[10 + 7 * lane][15:0]};
      end
      record_count++;
    end
    $fclose(file);
    file = $fopen({directory, "/report_words.txt"}, "r");
    while ($fscanf(file, "%h", expect_word[word_count]) == 1) begin
      word_count++;
    end
    $fclose(file);
    $display("report: loaded %0d records and %0d expected words", record_count, word_count);
  endtask

  // ready pattern of the receiver
  int mode = 0;

  always @(negedge clk) begin
    case (mode)
      0: rpt_tready = 1'b1;
      1: rpt_tready = ($urandom_range(0, 1) == 1);
      2: rpt_tready = ((cycle % 400) >= 300);
      default: rpt_tready = ($urandom_range(0, 9) == 0);
    endcase
  end

  // stop as the ingress would, with the pipeline still in flight
  logic [255:0] stop_pipe = '0;
  always @(posedge clk) stop_pipe <= {stop_pipe[254:0], fifo_stop};
  wire stopped = stop_pipe[in_flight - 1];

  // check every word
  int received = 0;
  int sent_pulses = 0;
  int first_word = -1;
  int peak = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (word_sent) begin
        sent_pulses++;
      end
      if (rpt_tvalid && rpt_tready) begin
        if (first_word < 0) begin
          first_word = cycle;
        end
        if (received >= word_count || {rpt_tlast, rpt_tdata} !== expect_word[received]) begin
          errors++;
          if (errors < 10) begin
            $display("report mismatch at word %0d: got %b %h expected %h", received, rpt_tlast, rpt_tdata,
                     expect_word[received]);
          end
        end
        received++;
      end
      if (int'(u_report.u_fifo.used) > peak) begin
        peak = int'(u_report.u_fifo.used);
      end
      if (int'(u_report.u_fifo.used) > DEPTH) begin
        errors++;
        $display("report: FIFO overflow at cycle %0d", cycle);
      end
    end
  end

  task automatic play(input int pattern);
    int next = 0;
    int first_record = -1;
    int held = 0;
    int limit;
    mode = pattern;
    received = 0;
    sent_pulses = 0;
    first_word = -1;
    peak = 0;
    out_info = '0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (next < record_count) begin
      repeat (gap[next]) begin
        @(negedge clk);
        out_info = '0;
      end
      @(negedge clk);
      while (stopped) begin
        out_info = '0;
        held++;
        @(negedge clk);
      end
      if (first_record < 0 && info[next].beat && info[next].report) begin
        first_record = cycle;
      end
      // the lanes give the loading as the class, or 0 for a pilot or probe
      out_info = info[next];
      for (int lane = 0; lane < LANES; lane++) begin
        out_upd[lane] = sub[next][lane].upd;
        out_class[lane] = (sub[next][lane].pilot || sub[next][lane].probe) ? 4'd0 : sub[next][lane].loading;
      end
      out_state = state[next];
      next++;
    end
    @(negedge clk);
    out_info = '0;
    limit = cycle + 20 * word_count + 2000;
    while (received < word_count && cycle < limit) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    if (received != word_count || sent_pulses != word_count) begin
      errors++;
      $display("report: ready pattern %0d gave %0d words (%0d pulses), expected %0d", pattern, received,
               sent_pulses, word_count);
    end
    $display("report: ready pattern %0d, %0d words, %0d cycles stopped, FIFO peak %0d, first word after %0d cycles",
             pattern, received, held, peak, first_word - first_record);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("FAIL: give +vectors=DIR");
      $finish;
    end
    void'($value$plusargs("in_flight=%d", in_flight));
    load();
    rst_n = 1'b1;
    wait (code_done);
    for (int pattern = 0; pattern < 4; pattern++) begin
      play(pattern);
    end
    if (errors == 0) begin
      $display("REPORT PASS");
    end else begin
      $display("REPORT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("REPORT FAIL: watchdog");
    $finish;
  end

endmodule
