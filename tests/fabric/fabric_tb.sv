// Register slave and core crossing testbench

`timescale 1ns / 1ps

module fabric_tb;

  localparam real CORE_HALF   = 6.0975;
  localparam real FABRIC_HALF = 10.0;

  localparam logic [15:0] A_ID          = 16'h0000;
  localparam logic [15:0] A_CORE_STATUS = 16'h0004;
  localparam logic [15:0] A_CONTROL     = 16'h0100;
  localparam logic [15:0] A_SID         = 16'h0104;
  localparam logic [15:0] A_WINDOW      = 16'h0108;
  localparam logic [15:0] A_CONFIG      = 16'h010C;
  localparam logic [15:0] A_STATUS      = 16'h0110;
  localparam logic [15:0] A_FREQ        = 16'h0114;
  localparam logic [15:0] A_PHASE       = 16'h0118;
  localparam logic [15:0] A_SYMBOLS     = 16'h011C;
  localparam logic [15:0] A_SUBCARRIERS = 16'h0120;
  localparam logic [15:0] A_STALLS      = 16'h0124;
  localparam logic [15:0] A_GRANTS      = 16'h0128;
  localparam logic [15:0] A_WORDS       = 16'h012C;
  localparam logic [15:0] A_PROFILE     = 16'h1000;

  localparam logic [31:0] CONFIG_RESET  = 32'h0006_6340;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic core_rst_sync_n;

  // AHB-Lite
  logic        ahb_hsel = 1'b0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic [15:0] ahb_haddr = 16'h0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = 32'h0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        hready_blocked = 1'b0;

  // handshake
  logic        hs_req;
  logic        hs_write;
  logic [11:0] hs_addr;
  logic [26:0] hs_wdata;
  logic        hs_ack;
  logic [31:0] hs_rdata;

  // core side
  logic [13:0] cfg_sid;
  logic [7:0]  cfg_window;
  logic        cfg_msize;
  logic [3:0]  cfg_wshift;
  logic [3:0]  cfg_kp;
  logic [3:0]  cfg_ki;
  logic [1:0]  cfg_ntrain;
  logic        cfg_report_burst_end;
  logic [7:0]  cfg_report_every;
  logic        restart_req;
  logic        restart = 1'b0;
  logic        status_restarting = 1'b0;
  logic        status_parity = 1'b0;
  logic        status_fifo_full = 1'b0;
  logic [23:0] freq = 24'h0;
  logic [23:0] phase = 24'h0;
  logic        count_symbol = 1'b0;
  logic [1:0]  count_subcarriers = 2'd0;
  logic        count_stall = 1'b0;
  logic        count_grant = 1'b0;
  logic        count_word = 1'b0;
  logic        host_valid;
  logic        host_write;
  logic [10:0] host_addr;
  logic [7:0]  host_wdata;
  logic        host_done;
  logic [7:0]  host_rdata;

  int errors = 0;
  int transfers = 0;

  always #(CORE_HALF) core_clk = !core_clk;

  initial begin
    #3.3;
    forever #(FABRIC_HALF) fabric_clk = !fabric_clk;
  end

  assign ahb_hready = ahb_hreadyout && !hready_blocked;

  mer_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .test_mode (1'b0),
    .rst_n     (core_rst_sync_n)
  );

  mer_ahb_slave u_ahb (
    .clk           (fabric_clk),
    .rst_n         (fabric_rst_n),
    .core_rst_n    (core_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_hready    (ahb_hready),
    .ahb_htrans    (ahb_htrans),
    .ahb_haddr     (ahb_haddr),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .hs_req        (hs_req),
    .hs_write      (hs_write),
    .hs_addr       (hs_addr),
    .hs_wdata      (hs_wdata),
    .hs_ack        (hs_ack),
    .hs_rdata      (hs_rdata)
  );

  mer_regs u_regs (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .hs_req               (hs_req),
    .hs_write             (hs_write),
    .hs_addr              (hs_addr),
    .hs_wdata             (hs_wdata),
    .hs_ack               (hs_ack),
    .hs_rdata             (hs_rdata),
    .cfg_sid              (cfg_sid),
    .cfg_window           (cfg_window),
    .cfg_msize            (cfg_msize),
    .cfg_wshift           (cfg_wshift),
    .cfg_kp               (cfg_kp),
    .cfg_ki               (cfg_ki),
    .cfg_ntrain           (cfg_ntrain),
    .cfg_report_burst_end (cfg_report_burst_end),
    .cfg_report_every     (cfg_report_every),
    .restart_req          (restart_req),
    .restart              (restart),
    .status_restarting    (status_restarting),
    .status_parity        (status_parity),
    .status_fifo_full     (status_fifo_full),
    .freq                 (freq),
    .phase                (phase),
    .count_symbol         (count_symbol),
    .count_subcarriers    (count_subcarriers),
    .count_stall          (count_stall),
    .count_grant          (count_grant),
    .count_word           (count_word),
    .host_valid           (host_valid),
    .host_write           (host_write),
    .host_addr            (host_addr),
    .host_wdata           (host_wdata),
    .host_done            (host_done),
    .host_rdata           (host_rdata)
  );

  // Model the profile host port
  logic [7:0] profile [2048];
  logic       host_pending;
  int         host_wait;
  int         host_writes = 0;
  int         host_latency = 3;
  int         host_reads = 0;

  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      host_done    <= 1'b0;
      host_pending <= 1'b0;
    end else begin
      host_done <= 1'b0;
      if (host_pending) begin
        if (host_wait == 0) begin
          host_done    <= 1'b1;
          host_pending <= 1'b0;
          if (host_write) begin
            profile[host_addr] <= host_wdata;
            host_writes        <= host_writes + 1;
          end else begin
            host_rdata <= profile[host_addr];
            host_reads <= host_reads + 1;
          end
        end else begin
          host_wait <= host_wait - 1;
        end
      end else if (host_valid && !host_done) begin
        host_pending <= 1'b1;
        host_wait    <= $urandom % host_latency;
      end
    end
  end

  // Count restart requests
  int restarts = 0;

  always @(posedge core_clk) begin
    if (restart_req) begin
      restarts <= restarts + 1;
    end
  end

  // Check the AHB response rules
  logic previous_ready = 1'b1;
  logic previous_resp = 1'b0;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n && !ahb_hreadyout) begin
      fail("hreadyout low during fabric reset");
    end
    if (fabric_rst_n) begin
      if (ahb_hresp && ahb_hreadyout && !(previous_resp && !previous_ready)) begin
        fail("ERROR response without its first cycle");
      end
      if (previous_resp && !previous_ready && !(ahb_hresp && ahb_hreadyout)) begin
        fail("ERROR response without its second cycle");
      end
    end
    previous_ready <= ahb_hreadyout;
    previous_resp  <= ahb_hresp;
  end

  // Count requests that reach the core
  int requests = 0;

  always @(posedge hs_req) begin
    requests++;
  end

  function automatic void fail(input string message);
    errors++;
    $display("  FAIL at %0t: %s", $time, message);
  endfunction

  // Run transfers back to back
  typedef struct packed {
    logic        write;
    logic [15:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        error;
    logic        done;
  } transfer_t;

  transfer_t queue [16];
  int        queue_length;
  int        timeout_cycles = 400;

  task automatic present(input int index);
    if (index < queue_length) begin
      ahb_hsel   = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr  = queue[index].addr;
      ahb_hwrite = queue[index].write;
      ahb_hsize  = queue[index].size;
    end else begin
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
    end
  endtask

  task automatic run_queue();
    int cycles;
    for (int i = 0; i < queue_length; i++) begin
      queue[i].done = 1'b0;
    end
    present(0);
    cycles = 0;
    do begin
      @(posedge fabric_clk);
      cycles++;
    end while (!ahb_hready && fabric_rst_n && cycles < timeout_cycles);
    if (!fabric_rst_n) begin
      #1;
      present(queue_length);
      return;
    end
    if (cycles >= timeout_cycles) begin
      fail("address phase never accepted");
    end
    for (int i = 0; i < queue_length; i++) begin
      #1;
      if (!fabric_rst_n) begin
        present(queue_length);
        return;
      end
      ahb_hwdata = queue[i].wdata;
      present(i + 1);
      cycles = 0;
      do begin
        @(posedge fabric_clk);
        cycles++;
      end while (!ahb_hreadyout && fabric_rst_n && cycles < timeout_cycles);
      if (!fabric_rst_n) begin
        #1;
        present(queue_length);
        return;
      end
      if (cycles >= timeout_cycles) begin
        fail($sformatf("transfer to %h hangs", queue[i].addr));
        present(queue_length);
        return;
      end
      queue[i].rdata = ahb_hrdata;
      queue[i].error = ahb_hresp;
      queue[i].done  = 1'b1;
      transfers++;
    end
    #1;
    present(queue_length);
  endtask

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error);
    queue_length    = 1;
    queue[0].write  = write;
    queue[0].addr   = addr;
    queue[0].size   = 3'b010;
    queue[0].wdata  = wdata;
    run_queue();
    rdata = queue[0].rdata;
    error = queue[0].error;
  endtask

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    access(1'b1, addr, wdata, rdata, error);
    if (error) begin
      fail($sformatf("write to %h answered ERROR", addr));
    end
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    logic        error;
    access(1'b0, addr, 32'h0, rdata, error);
    if (error) begin
      fail($sformatf("read of %h answered ERROR", addr));
    end else if (rdata !== expected) begin
      fail($sformatf("read of %h gave %h, expected %h", addr, rdata, expected));
    end
  endtask

  task automatic expect_error(input logic write, input logic [15:0] addr, input logic [2:0] size);
    int requests_before;
    requests_before          = requests;
    queue_length    = 1;
    queue[0].write  = write;
    queue[0].addr   = addr;
    queue[0].size   = size;
    queue[0].wdata  = 32'hDEAD_BEEF;
    run_queue();
    if (!queue[0].error) begin
      fail($sformatf("access to %h size %0d answered OKAY", addr, size));
    end
    if (requests != requests_before) begin
      fail($sformatf("access to %h size %0d reached the core", addr, size));
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  task automatic pulse(ref logic signal, input int count);
    for (int i = 0; i < count; i++) begin
      signal = 1'b1;
      core_cycles(1);
      signal = 1'b0;
      if (i % 3 == 0) begin
        core_cycles(1);
      end
    end
  endtask

  // Register tests
  task automatic test_registers();
    $display("registers: reset values, masks, restart requests");
    read_expect(A_ID, 32'h4D45_5201);
    read_expect(A_CORE_STATUS, 32'h0);
    read_expect(A_CONTROL, 32'h0);
    read_expect(A_SID, 32'h0);
    read_expect(A_WINDOW, 32'h0);
    read_expect(A_CONFIG, CONFIG_RESET);
    if (restarts != 0) begin
      fail("restart requested before any write");
    end

    write_ok(A_SID, 32'hFFFF_FFFF);
    read_expect(A_SID, 32'h0000_3FFF);
    write_ok(A_WINDOW, 32'hFFFF_FFFF);
    read_expect(A_WINDOW, 32'h0000_0FF0);
    write_ok(A_CONFIG, 32'hFFFF_FFFF);
    read_expect(A_CONFIG, 32'hFF07_FFF1);
    write_ok(A_CONFIG, 32'h1207_5A81);
    read_expect(A_CONFIG, 32'h1207_5A81);
    if (cfg_msize !== 1'b1 || cfg_wshift !== 4'h8 || cfg_kp !== 4'hA || cfg_ki !== 4'h5
        || cfg_ntrain !== 2'd3 || cfg_report_burst_end !== 1'b1 || cfg_report_every !== 8'h12) begin
      fail("CONFIG fields do not reach the outputs");
    end
    write_ok(A_SID, 32'h0000_1234);
    write_ok(A_WINDOW, 32'h0000_0A5F);
    if (cfg_sid !== 14'h1234 || cfg_window !== 8'hA5) begin
      fail("SID or WINDOW does not reach the outputs");
    end
    core_cycles(2);
    if (restarts != 4) begin
      fail($sformatf("%0d restart requests after SID and WINDOW writes, expected 4", restarts));
    end

    write_ok(A_CONTROL, 32'h0000_0000);
    write_ok(A_CONFIG, CONFIG_RESET);
    core_cycles(2);
    if (restarts != 4) begin
      fail("restart requested by CONTROL 0 or CONFIG");
    end
    write_ok(A_CONTROL, 32'h0000_0001);
    core_cycles(2);
    if (restarts != 5) begin
      fail("CONTROL.RESTART gave no restart request");
    end
    read_expect(A_CONTROL, 32'h0);

    $display("registers: read-only registers ignore writes");
    write_ok(A_ID, 32'h1234_5678);
    read_expect(A_ID, 32'h4D45_5201);
    write_ok(A_STATUS, 32'hFFFF_FFFF);
    write_ok(A_SYMBOLS, 32'hFFFF_FFFF);
    read_expect(A_SYMBOLS, 32'h0);
  endtask

  task automatic test_status();
    $display("status: STATUS, FREQ, PHASE");
    status_restarting = 1'b1;
    status_parity     = 1'b0;
    status_fifo_full  = 1'b1;
    freq              = 24'h80_0001;
    phase             = 24'hAB_CDEF;
    read_expect(A_STATUS, 32'h5);
    read_expect(A_FREQ, 32'hFF80_0001);
    read_expect(A_PHASE, 32'h00AB_CDEF);
    status_restarting = 1'b0;
    status_parity     = 1'b1;
    status_fifo_full  = 1'b0;
    freq              = 24'h7F_FFFE;
    read_expect(A_STATUS, 32'h2);
    read_expect(A_FREQ, 32'h007F_FFFE);
  endtask

  task automatic test_counters();
    $display("counters: event inputs");
    pulse(count_symbol, 13);
    pulse(count_stall, 7);
    pulse(count_grant, 5);
    pulse(count_word, 9);
    count_subcarriers = 2'd2;
    core_cycles(20);
    count_subcarriers = 2'd1;
    core_cycles(3);
    count_subcarriers = 2'd0;
    read_expect(A_SYMBOLS, 32'd13);
    read_expect(A_STALLS, 32'd7);
    read_expect(A_GRANTS, 32'd5);
    read_expect(A_WORDS, 32'd9);
    read_expect(A_SUBCARRIERS, 32'd43);

    $display("counters: restart clears SYMBOLS only");
    pulse(restart, 1);
    read_expect(A_SYMBOLS, 32'd0);
    read_expect(A_STALLS, 32'd7);
    pulse(count_symbol, 2);
    read_expect(A_SYMBOLS, 32'd2);
  endtask

  task automatic test_profile();
    logic [7:0]  value;
    logic [10:0] entry;
    int          writes_start;
    $display("profile: host port writes and reads");
    for (int i = 0; i < 40; i++) begin
      entry = (i < 4) ? 11'(i * 1023 / 3 + (i == 3)) : 11'($urandom);
      value = 8'($urandom);
      writes_start = host_writes;
      write_ok(A_PROFILE + 16'(entry) * 16'd4, {24'hABCDEF, value});
      if (host_writes != writes_start + 1 || profile[entry] !== value) begin
        fail($sformatf("profile write %0d did not land once", entry));
      end
      read_expect(A_PROFILE + 16'(entry) * 16'd4, {24'h0, value});
    end
  endtask

  task automatic test_errors();
    logic [15:0] unmapped [10] = '{16'h0008, 16'h00FC, 16'h0130, 16'h013C, 16'h0200,
                                   16'h0FFC, 16'h3000, 16'h4000, 16'h8104, 16'hF000};
    $display("errors: size, alignment, unmapped addresses");
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], 3'b010);
      expect_error(1'b1, unmapped[i], 3'b010);
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b0, A_ID, 3'(size));
        expect_error(1'b1, A_SID, 3'(size));
        expect_error(1'b0, A_PROFILE, 3'(size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b0, A_CORE_STATUS + 16'(offset), 3'b010);
      expect_error(1'b1, A_CONFIG + 16'(offset), 3'b010);
      expect_error(1'b0, 16'h2FFC + 16'(offset), 3'b010);
    end
    read_expect(16'h2FFC, {24'h0, profile[2047]});
    read_expect(16'h012C, 32'd9);
  endtask

  task automatic test_idle_busy();
    int requests_before;
    $display("protocol: IDLE, BUSY and blocked hready");
    requests_before = requests;
    @(posedge fabric_clk);
    #1;
    ahb_hsel   = 1'b1;
    ahb_haddr  = A_SID;
    ahb_hwrite = 1'b1;
    ahb_htrans = 2'b00;
    @(posedge fabric_clk);
    #1;
    ahb_htrans = 2'b01;
    if (!ahb_hreadyout || ahb_hresp) begin
      fail("IDLE transfer not answered with zero-wait OKAY");
    end
    @(posedge fabric_clk);
    #1;
    if (!ahb_hreadyout || ahb_hresp) begin
      fail("BUSY transfer not answered with zero-wait OKAY");
    end

    // Block hready as another slave would
    ahb_htrans     = 2'b10;
    ahb_haddr      = 16'h0008;
    hready_blocked = 1'b1;
    repeat (3) @(posedge fabric_clk);
    #1;
    ahb_haddr = A_SID;
    repeat (3) @(posedge fabric_clk);
    #1;
    hready_blocked = 1'b0;
    ahb_hsel       = 1'b0;
    ahb_htrans     = 2'b00;
    repeat (3) @(posedge fabric_clk);
    if (!ahb_hreadyout || ahb_hresp || requests != requests_before) begin
      fail("transfer sampled while hready was low");
    end
    #1;
  endtask

  task automatic test_pipelined();
    $display("protocol: back-to-back transfers");
    queue_length = 6;
    queue[0] = '{1'b1, A_SID,       3'b010, 32'h0000_0155, 32'h0, 1'b0, 1'b0};
    queue[1] = '{1'b0, A_SID,       3'b010, 32'h0,         32'h0, 1'b0, 1'b0};
    queue[2] = '{1'b0, 16'h0006,    3'b010, 32'h0,         32'h0, 1'b0, 1'b0};
    queue[3] = '{1'b0, A_ID,        3'b010, 32'h0,         32'h0, 1'b0, 1'b0};
    queue[4] = '{1'b1, A_PROFILE+4, 3'b010, 32'h0000_0077, 32'h0, 1'b0, 1'b0};
    queue[5] = '{1'b0, A_PROFILE+4, 3'b010, 32'h0,         32'h0, 1'b0, 1'b0};
    run_queue();
    if (queue[0].error || queue[1].error || !queue[2].error || queue[3].error || queue[4].error || queue[5].error) begin
      fail("back-to-back responses wrong");
    end
    if (queue[1].rdata !== 32'h155 || queue[3].rdata !== 32'h4D45_5201 || queue[5].rdata !== 32'h77) begin
      fail("back-to-back read data wrong");
    end
  endtask

  // Latency of one core register read in fabric cycles
  task automatic measure_latency();
    realtime start;
    realtime request_time;
    realtime ack_time;
    logic [31:0] rdata;
    logic        error;
    $display("latency: core register read");
    @(posedge fabric_clk);
    start = $realtime;
    fork
      access(1'b0, A_CONFIG, 32'h0, rdata, error);
      begin
        @(posedge hs_req);
        request_time = $realtime;
        @(posedge hs_ack);
        ack_time = $realtime;
      end
    join
    $display("  data phase ends %0.1f fabric cycles after the address phase, request to acknowledge %0.1f ns",
             ($realtime - start) / 20.0 - 1.0, ack_time - request_time);
  endtask

  // Core reset during one transfer
  task automatic core_reset_trial(input int step, input logic write, input realtime length);
    logic [10:0] entry;
    logic [7:0]  old_value;
    logic [7:0]  new_value;
    logic [31:0] rdata;
    logic        error;
    int          writes_before;
    int          reads_before;
    entry         = 11'($urandom);
    old_value     = profile[entry];
    new_value     = ~old_value;
    writes_before = host_writes;
    reads_before  = host_reads;
    @(posedge fabric_clk);
    #1;
    fork
      access(write, A_PROFILE + 16'(entry) * 16'd4, {24'h0, new_value}, rdata, error);
      begin
        #(step * 1.7);
        core_rst_n = 1'b0;
        #(length);
        core_rst_n = 1'b1;
      end
    join

    // Check the outcome
    #400;
    if (write) begin
      if (host_writes - writes_before > 1) begin
        fail($sformatf("step %0d: write executed %0d times", step, host_writes - writes_before));
      end
      if (!error && host_writes - writes_before != 1) begin
        fail($sformatf("step %0d: write answered OKAY but not executed", step));
      end
      if (!error && profile[entry] !== new_value) begin
        fail($sformatf("step %0d: write answered OKAY with wrong entry", step));
      end
    end else begin
      if (host_reads - reads_before > 1) begin
        fail($sformatf("step %0d: read executed %0d times", step, host_reads - reads_before));
      end
      if (!error && rdata !== {24'h0, old_value}) begin
        fail($sformatf("step %0d: read answered OKAY with %h, expected %h", step, rdata, old_value));
      end
    end
    outcome[{write, error}]++;

    // Check the link afterwards
    read_expect(A_PROFILE + 16'(entry) * 16'd4, {24'h0, profile[entry]});
  endtask

  int outcome [4];

  task automatic test_core_reset();
    $display("core reset: asserted in each phase of a transfer, 80 ns long");
    outcome = '{0, 0, 0, 0};
    for (int step = 0; step < 120; step++) begin
      core_reset_trial(step, step % 2, 80.0);
    end
    $display("  writes OKAY %0d, ERROR %0d; reads OKAY %0d, ERROR %0d",
             outcome[2], outcome[3], outcome[0], outcome[1]);
    if (outcome[0] == 0 || outcome[1] == 0 || outcome[2] == 0 || outcome[3] == 0) begin
      fail("core reset sweep missed an outcome");
    end

    $display("core reset: long reset, access during it and in the first cycle after");
    outcome = '{0, 0, 0, 0};
    for (int step = 0; step < 40; step++) begin
      core_reset_trial(step * 3, step % 2, 300.0);
    end
    $display("  writes OKAY %0d, ERROR %0d; reads OKAY %0d, ERROR %0d",
             outcome[2], outcome[3], outcome[0], outcome[1]);
    core_after_reset();
  endtask

  task automatic core_after_reset();
    logic [31:0] rdata;
    logic        error;
    @(posedge fabric_clk);
    #1;
    core_rst_n = 1'b0;
    read_expect(A_CORE_STATUS, 32'h0);
    #60;
    read_expect(A_CORE_STATUS, 32'h1);
    access(1'b0, A_SID, 32'h0, rdata, error);
    if (!error) begin
      fail("core register read answered OKAY during core reset");
    end
    core_rst_n = 1'b1;
    access(1'b0, A_CONFIG, 32'h0, rdata, error);
    $display("  first read after core reset: %s", error ? "ERROR" : "OKAY");
    if (!error && rdata !== CONFIG_RESET) begin
      fail("first read after core reset answered OKAY with wrong data");
    end
    read_expect(A_CONFIG, CONFIG_RESET);
    read_expect(A_CORE_STATUS, 32'h0);
  endtask

  // Fabric reset during one transfer, then a transfer at the first edge
  task automatic fabric_reset_trial(input int step);
    logic [10:0] entry;
    logic [7:0]  value;
    int          writes_before;
    entry         = 11'($urandom);
    value         = 8'($urandom);
    writes_before = host_writes;
    @(posedge fabric_clk);
    #1;
    fork
      begin
        queue_length   = 1;
        queue[0].write = 1'b1;
        queue[0].addr  = A_PROFILE + 16'(entry) * 16'd4;
        queue[0].size  = 3'b010;
        queue[0].wdata = {24'h0, ~value};
        run_queue();
      end
      begin
        #(step * 2.3);
        fabric_rst_n = 1'b0;
      end
    join

    // Release on an edge and write in the first cycle
    repeat (2) @(posedge fabric_clk);
    #0.5;
    fabric_rst_n = 1'b1;
    #0.5;
    queue_length   = 2;
    queue[0].write = 1'b1;
    queue[0].addr  = A_PROFILE + 16'(entry) * 16'd4;
    queue[0].size  = 3'b010;
    queue[0].wdata = {24'h0, value};
    queue[1].write = 1'b0;
    queue[1].addr  = A_PROFILE + 16'(entry) * 16'd4;
    queue[1].size  = 3'b010;
    run_queue();
    if (queue[0].error || queue[1].error || queue[1].rdata !== {24'h0, value}) begin
      fail($sformatf("step %0d: first transfers after fabric reset wrong", step));
    end
    if (host_writes - writes_before < 1 || host_writes - writes_before > 2) begin
      fail($sformatf("step %0d: %0d profile writes for one aborted and one new write", step,
                     host_writes - writes_before));
    end
  endtask

  task automatic test_fabric_reset();
    logic [31:0] rdata;
    logic        error;
    $display("fabric reset: asserted in each phase of a transfer, 2 cycles long");
    for (int step = 0; step < 60; step++) begin
      fabric_reset_trial(step);
    end

    // Let an abandoned profile access outlast the fabric reset
    $display("fabric reset: profile port slower than the reset and the next request");
    host_latency = 40;
    for (int step = 0; step < 60; step++) begin
      fabric_reset_trial(step);
    end
    host_latency = 3;
    $display("fabric reset: ID read in the first cycle after release");
    @(posedge fabric_clk);
    #1;
    fabric_rst_n = 1'b0;
    repeat (2) @(posedge fabric_clk);
    #0.5;
    fabric_rst_n = 1'b1;
    #0.5;
    read_expect(A_ID, 32'h4D45_5201);
  endtask

  // Run everything
  initial begin
    for (int i = 0; i < 2048; i++) begin
      profile[i] = 8'(i * 37);
    end
    $timeformat(-9, 1, " ns", 0);
    $display("fabric_tb: start");
    #1;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    #100;
    fabric_rst_n = 1'b1;
    #37;
    core_rst_n = 1'b1;
    #200;

    test_registers();
    test_status();
    test_counters();
    test_profile();
    test_errors();
    test_idle_busy();
    test_pipelined();
    measure_latency();
    test_core_reset();
    test_fabric_reset();

    $display("fabric_tb: %0d transfers, %0d errors", transfers, errors);
    if (errors == 0) begin
      $display("FABRIC PASS");
    end else begin
      $display("FABRIC FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $display("FABRIC FAIL: watchdog");
    $finish;
  end

endmodule
