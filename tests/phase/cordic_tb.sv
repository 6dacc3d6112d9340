// CORDIC unit test

`timescale 1ns / 1ps

module cordic_tb;

  localparam int ROTATE_LATENCY = 8;
  // The report unit carries its slot beside the CORDIC for this many cycles
  localparam int VECTOR_LATENCY = mer_pkg::VECTOR_LATENCY;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  string directory;
  int errors = 0;

  always #5 clk = ~clk;

  // ------------------------------------------------------------ rotation

  logic [23:0] rotate_x;
  logic [15:0] rotate_phase;
  logic [25:0] rotate_y;
  logic [25:0] rotate_expect [ROTATE_LATENCY + 1];
  logic [ROTATE_LATENCY:0] rotate_check = '0;
  int rotate_count = 0;
  bit rotate_done = 1'b0;

  mer_cordic_rotate u_rotate (
    .clk      (clk),
    .in_x     (rotate_x),
    .in_phase (rotate_phase),
    .out_y    (rotate_y)
  );

  initial begin
    int file;
    int phase;
    int xq;
    int xi;
    int yq;
    int yi;
    wait (directory.len() > 0);
    file = $fopen({directory, "/rotate.txt"}, "r");
    if (file == 0) begin
      $display("FAIL: no rotate.txt in %s", directory);
      $finish;
    end
    @(posedge rst_n);
    while ($fscanf(file, "%h %h %h %h %h", phase, xq, xi, yq, yi) == 5) begin
      @(negedge clk);
      rotate_x = {xq[11:0], xi[11:0]};
      rotate_phase = phase[15:0];
      rotate_expect[0] = {yq[12:0], yi[12:0]};
      rotate_check[0] = 1'b1;
    end
    @(negedge clk);
    rotate_check[0] = 1'b0;
    repeat (ROTATE_LATENCY + 2) @(negedge clk);
    $display("rotate: %0d vectors compared, latency %0d cycles", rotate_count, ROTATE_LATENCY);
    rotate_done = 1'b1;
  end

  always @(posedge clk) begin
    for (int stage = ROTATE_LATENCY; stage > 0; stage--) begin
      rotate_expect[stage] <= rotate_expect[stage - 1];
      rotate_check[stage] <= rotate_check[stage - 1];
    end
    if (rotate_check[ROTATE_LATENCY]) begin
      rotate_count <= rotate_count + 1;
      if (rotate_y !== rotate_expect[ROTATE_LATENCY]) begin
        errors++;
        if (errors < 10) begin
          $display("rotate mismatch: got %h expected %h", rotate_y, rotate_expect[ROTATE_LATENCY]);
        end
      end
    end
  end

  // ------------------------------------------------------------ vectoring

  bit vector_done [3] = '{1'b0, 1'b0, 1'b0};

  for (genvar unit = 0; unit < 3; unit++) begin : gen_vector
    localparam int WIDTH = (unit == 0) ? 26 : (unit == 1) ? 36 : 40;
    logic             in_valid = 1'b0;
    logic             early_valid;
    logic [1:0]       early_seen = '0;
    logic [WIDTH-1:0] in_i;
    logic [WIDTH-1:0] in_q;
    logic             out_valid;
    logic [15:0]      out_angle;
    logic [15:0]      expect_angle [$];
    longint           sent_time [$];
    int               sent = 0;
    int               compared = 0;
    int               latency = -1;
    int               first_sent;

    mer_cordic_vector #(
      .WIDTH (WIDTH)
    ) u_vector (
      .clk         (clk),
      .rst_n       (rst_n),
      .clear       (1'b0),
      .in_valid    (in_valid),
      .in_i        (in_i),
      .in_q        (in_q),
      .early_valid (early_valid),
      .out_valid   (out_valid),
      .out_angle   (out_angle)
    );

    initial begin
      int file;
      logic [WIDTH-1:0] gi;
      logic [WIDTH-1:0] gq;
      logic [15:0] angle;
      int cycle = 0;
      wait (directory.len() > 0);
      file = $fopen($sformatf("%s/vector%0d.txt", directory, WIDTH), "r");
      if (file == 0) begin
        $display("FAIL: no vector%0d.txt", WIDTH);
        $finish;
      end
      @(posedge rst_n);
      while ($fscanf(file, "%h %h %h", gi, gq, angle) == 3) begin
        @(negedge clk);
        // leave random gaps to move the valid pattern
        in_valid = ($urandom_range(0, 3) != 0);
        while (!in_valid) begin
          @(negedge clk);
          in_valid = ($urandom_range(0, 3) != 0);
        end
        in_i = gi;
        in_q = gq;
        expect_angle.push_back(angle);
        sent_time.push_back($time);
        if (sent == 0) begin
          first_sent = $time;
        end
        sent++;
      end
      @(negedge clk);
      in_valid = 1'b0;
      repeat (VECTOR_LATENCY + 2) @(negedge clk);
      if (compared != sent) begin
        errors++;
        $display("vector%0d: sent %0d, got %0d", WIDTH, sent, compared);
      end
      if (latency != VECTOR_LATENCY) begin
        errors++;
        $display("vector%0d: latency %0d cycles, expected %0d", WIDTH, latency, VECTOR_LATENCY);
      end
      $display("vector%0d: %0d vectors compared, latency %0d cycles", WIDTH, compared, latency);
      vector_done[unit] = 1'b1;
    end

    // early_valid leads out_valid by exactly two cycles
    always @(posedge clk) begin
      early_seen <= {early_seen[0], early_valid};
      if (out_valid !== early_seen[1]) begin
        errors++;
        if (errors < 10) begin
          $display("vector%0d: out_valid %b two cycles after early_valid %b", WIDTH, out_valid, early_seen[1]);
        end
      end
    end

    // every angle leaves exactly VECTOR_LATENCY cycles after its input
    always @(posedge clk) begin
      if (out_valid) begin
        if (compared == 0) begin
          latency = ($time - first_sent) / 10;
        end
        if (expect_angle.size() == 0 || out_angle !== expect_angle[0]
            || ($time - sent_time[0]) / 10 != VECTOR_LATENCY) begin
          errors++;
          if (errors < 10) begin
            $display("vector%0d mismatch at %0d: got %h after %0d cycles, expected %h", WIDTH, compared,
                     out_angle, (sent_time.size() > 0) ? ($time - sent_time[0]) / 10 : -1,
                     (expect_angle.size() > 0) ? expect_angle[0] : 16'hxxxx);
          end
        end
        if (expect_angle.size() > 0) begin
          void'(expect_angle.pop_front());
          void'(sent_time.pop_front());
        end
        compared++;
      end
    end
  end

  // ------------------------------------------------------------ run

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("FAIL: give +vectors=DIR");
      $finish;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait (rotate_done && vector_done[0] && vector_done[1] && vector_done[2]);
    if (errors == 0) begin
      $display("CORDIC PASS");
    end else begin
      $display("CORDIC FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("CORDIC FAIL: watchdog");
    $finish;
  end

endmodule
