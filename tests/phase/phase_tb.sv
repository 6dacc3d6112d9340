// Phase tracker unit test

`timescale 1ns / 1ps

module phase_tb;

  import mer_pkg::*;

  localparam int LANES = 2;
  localparam int LANE_DELAY = 8;
  localparam int MAX_RECORDS = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic restart = 1'b0;
  always #5 clk = ~clk;

  beat_info_t             gp_info;
  logic [11-LANES:0]      gp_address;
  sub_info_t [LANES-1:0]  gp_sub;
  logic [LANES-1:0][23:0] gp_x;
  beat_info_t             issue_info;
  logic [11-LANES:0]      issue_address;
  sub_info_t [LANES-1:0]  issue_sub;
  logic [LANES-1:0][23:0] issue_x;
  beat_info_t             grant_info;
  logic [11-LANES:0]      grant_address;
  sub_info_t [LANES-1:0]  grant_sub;
  logic [LANES-1:0][23:0] grant_x;

  // grant stand-in: the issued record reaches gp_info two cycles later
  always @(posedge clk) begin
    grant_info <= rst_n ? issue_info : '0;
    grant_address <= issue_address;
    grant_sub <= issue_sub;
    grant_x <= issue_x;
    gp_info <= rst_n ? grant_info : '0;
    gp_address <= grant_address;
    gp_sub <= grant_sub;
    gp_x <= grant_x;
  end
  beat_info_t             ln_info;
  logic [LANES-1:0]       ln_pilot;
  logic [LANES-1:0]       ln_pilot_neg;
  logic [LANES-1:0][27:0] ln_z;
  beat_info_t             pt_info;
  logic [11-LANES:0]      pt_address;
  sub_info_t [LANES-1:0]  pt_sub;
  logic [LANES-1:0][25:0] pt_y;
  logic [2:0]             theta_count;
  logic [23:0]            freq;
  logic [23:0]            phase;

  mer_phase_tracker #(.LANES(LANES)) u_phase (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (restart),
    .gp_info      (gp_info),
    .gp_address   (gp_address),
    .gp_sub       (gp_sub),
    .gp_x         (gp_x),
    .cfg_kp       (cfg_kp),
    .cfg_ki       (cfg_ki),
    .ln_info      (ln_info),
    .ln_pilot     (ln_pilot),
    .ln_pilot_neg (ln_pilot_neg),
    .ln_z         (ln_z),
    .pt_info      (pt_info),
    .pt_address   (pt_address),
    .pt_sub       (pt_sub),
    .pt_y         (pt_y),
    .theta_count  (theta_count),
    .freq         (freq),
    .phase        (phase)
  );

  // records of the vector file
  int          record_count = 0;
  int          segment [MAX_RECORDS];
  int          gap [MAX_RECORDS];
  logic [2:0]  flags [MAX_RECORDS];
  logic [7:0]  sub_bits [MAX_RECORDS];
  logic [47:0] x [MAX_RECORDS];
  logic [55:0] z [MAX_RECORDS];
  logic [51:0] y [MAX_RECORDS];
  localparam int SEGMENTS = 3;

  logic [23:0] check_freq [SEGMENTS];
  logic [23:0] check_phase [SEGMENTS];
  logic [2:0]  check_thetas [SEGMENTS];
  logic [3:0]  gain_kp [SEGMENTS];
  logic [3:0]  gain_ki [SEGMENTS];
  logic [3:0]  cfg_kp = '0;
  logic [3:0]  cfg_ki = '0;

  int errors = 0;
  int cycle = 0;
  int received = 0;
  int first_issue = -1;
  int first_output = -1;
  int end_seen = -1;
  int loop_latency = -1;
  logic [2:0] last_theta_count = '0;

  always @(posedge clk) cycle <= cycle + 1;

  // load the vectors
  task automatic load(input string directory);
    int file;
    int fields [16];
    file = $fopen({directory, "/phase.txt"}, "r");
    if (file == 0) begin
      $display("FAIL: no phase.txt in %s", directory);
      $finish;
    end
    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                   fields[0], fields[1], fields[2], fields[3], fields[4], fields[5], fields[6], fields[7],
                   fields[8], fields[9], fields[10], fields[11], fields[12], fields[13], fields[14],
                   fields[15]) == 16) begin
      segment[record_count] = fields[0];
      gap[record_count] = fields[1];
      flags[record_count] = fields[2][2:0];
      sub_bits[record_count] = fields[3][7:0];
      x[record_count] = {fields[7][11:0], fields[6][11:0], fields[5][11:0], fields[4][11:0]};
      z[record_count] = {fields[11][13:0], fields[10][13:0], fields[9][13:0], fields[8][13:0]};
      y[record_count] = {fields[15][12:0], fields[14][12:0], fields[13][12:0], fields[12][12:0]};
      record_count++;
    end
    $fclose(file);
    file = $fopen({directory, "/phase_check.txt"}, "r");
    for (int index = 0; index < SEGMENTS; index++) begin
      if ($fscanf(file, "%h %h %h %h %h %h", fields[0], fields[1], fields[2], fields[3], fields[4],
                  fields[5]) != 6) begin
        $display("FAIL: phase_check.txt has no line for segment %0d", index);
        $finish;
      end
      check_freq[index] = fields[1][23:0];
      check_phase[index] = fields[2][23:0];
      check_thetas[index] = fields[3][2:0];
      gain_kp[index] = fields[4][3:0];
      gain_ki[index] = fields[5][3:0];
    end
    $fclose(file);
    $display("phase: loaded %0d records", record_count);
  endtask

  // lane stand-in: feed the equalized pilots back after a fixed delay
  beat_info_t             lane_info [LANE_DELAY];
  sub_info_t [LANES-1:0]  lane_sub [LANE_DELAY];
  logic [LANES-1:0][27:0] lane_z [LANE_DELAY];

  int fed = 0;

  always @(posedge clk) begin
    lane_info[0] <= pt_info;
    lane_sub[0] <= pt_sub;
    lane_z[0] <= '0;
    if (rst_n && pt_info.rec) begin
      lane_z[0] <= z[fed];
      fed++;
    end
    for (int stage = 1; stage < LANE_DELAY; stage++) begin
      lane_info[stage] <= lane_info[stage - 1];
      lane_sub[stage] <= lane_sub[stage - 1];
      lane_z[stage] <= lane_z[stage - 1];
    end
  end

  assign ln_info = rst_n ? lane_info[LANE_DELAY-1] : '0;
  // the lanes flag a pilot to sum and its sign
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_pilot
    assign ln_pilot[lane] = lane_sub[LANE_DELAY-1][lane].upd && lane_sub[LANE_DELAY-1][lane].pilot
                            && !lane_sub[LANE_DELAY-1][lane].probe;
    assign ln_pilot_neg[lane] = lane_sub[LANE_DELAY-1][lane].pilot_neg;
  end
  assign ln_z = lane_z[LANE_DELAY-1];

  // compare the derotated samples
  always @(posedge clk) begin
    if (rst_n && pt_info.rec) begin
      if (first_output < 0) begin
        first_output = cycle;
      end
      if (pt_info.index != 12'(received) || pt_y !== y[received]) begin
        errors++;
        if (errors < 10) begin
          $display("phase mismatch at record %0d (index %0d): got %h expected %h", received,
                   pt_info.index, pt_y, y[received]);
        end
      end
      if (pt_address !== test_address(received)) begin
        errors++;
        if (errors < 10) begin
          $display("phase address mismatch at record %0d: got %h expected %h", received, pt_address,
                   test_address(received));
        end
      end
      received++;
    end
  end

  // measure the loop from the last beat at the lane output to theta_count
  always @(posedge clk) begin
    if (rst_n && ln_info.rec && ln_info.sym_end && end_seen < 0) begin
      end_seen = cycle;
    end
    if (rst_n && theta_count != last_theta_count && end_seen >= 0 && loop_latency < 0) begin
      loop_latency = cycle - end_seen;
    end
    last_theta_count <= theta_count;
  end

  // state address that goes with a record
  function automatic logic [11-LANES:0] test_address(input int record);
    return (12 - LANES)'(record * 37 + 5);
  endfunction

  task automatic idle();
    issue_info = '0;
    issue_address = '0;
    issue_sub = '0;
    issue_x = '0;
  endtask

  initial begin
    string directory;
    int next = 0;
    int stalls = 0;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("FAIL: give +vectors=DIR");
      $finish;
    end
    load(directory);
    idle();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int current = 0; current < SEGMENTS; current++) begin
      automatic int symbols = 0;
      cfg_kp = gain_kp[current];
      cfg_ki = gain_ki[current];
      $display("phase: segment %0d, KP %0d, KI %0d", current, cfg_kp, cfg_ki);
      while (next < record_count && segment[next] == current) begin
        repeat (gap[next]) begin
          @(negedge clk);
          idle();
        end

        // hold a start beat until theta of symbol n-3 is known
        @(negedge clk);
        if (flags[next][0]) begin
          while (3'(symbols - theta_count) > 3'd2) begin
            idle();
            stalls++;
            @(negedge clk);
          end
          symbols++;
        end
        if (first_issue < 0) begin
          first_issue = cycle + 2;
        end
        issue_info = '0;
        issue_info.rec = 1'b1;
        issue_info.sym_start = flags[next][0];
        issue_info.sym_end = flags[next][1];
        issue_info.beat = flags[next][2];
        issue_info.index = 12'(next);
        issue_address = test_address(next);
        for (int lane = 0; lane < LANES; lane++) begin
          issue_sub[lane] = '0;
          issue_sub[lane].upd = sub_bits[next][4 * lane];
          issue_sub[lane].probe = sub_bits[next][4 * lane + 1];
          issue_sub[lane].pilot = sub_bits[next][4 * lane + 2];
          issue_sub[lane].pilot_neg = sub_bits[next][4 * lane + 3];
        end
        issue_x = x[next];
        next++;
      end
      @(negedge clk);
      idle();

      // drain, then check the loop registers
      repeat (60) @(negedge clk);
      if (freq !== check_freq[current] || phase !== check_phase[current] || theta_count !== check_thetas[current]) begin
        errors++;
        $display("phase: segment %0d ends with freq %h phase %h thetas %0d, expected %h %h %0d", current,
                 freq, phase, theta_count, check_freq[current], check_phase[current], check_thetas[current]);
      end else begin
        $display("phase: segment %0d freq %h phase %h thetas %0d as expected", current, freq, phase,
                 theta_count);
      end
      restart = 1'b1;
      @(negedge clk);
      restart = 1'b0;
    end

    if (received != record_count) begin
      errors++;
      $display("phase: %0d records out of %0d", received, record_count);
    end
    $display("phase: %0d records compared, %0d cycles held by the theta rule", received, stalls);
    $display("phase: derotation latency %0d cycles, loop latency %0d cycles", first_output - first_issue,
             loop_latency);
    if (errors == 0) begin
      $display("PHASE PASS");
    end else begin
      $display("PHASE FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("PHASE FAIL: watchdog");
    $finish;
  end

endmodule
