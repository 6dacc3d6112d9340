// HARMONICA-MER top-level testbench

`timescale 1ns/1ps

module mer_tb;

  import mer_tb_segment::*;

  // register map
  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CORE_STATUS  = 16'h0004;
  localparam logic [15:0] ADDR_CONTROL      = 16'h0100;
  localparam logic [15:0] ADDR_SID          = 16'h0104;
  localparam logic [15:0] ADDR_WINDOW       = 16'h0108;
  localparam logic [15:0] ADDR_CONFIG       = 16'h010C;
  localparam logic [15:0] ADDR_STATUS       = 16'h0110;
  localparam logic [15:0] ADDR_FREQ         = 16'h0114;
  localparam logic [15:0] ADDR_PHASE        = 16'h0118;
  localparam logic [15:0] ADDR_SYMBOLS      = 16'h011C;
  localparam logic [15:0] ADDR_SUBCARRIERS  = 16'h0120;
  localparam logic [15:0] ADDR_STALLS       = 16'h0124;
  localparam logic [15:0] ADDR_GRANTS       = 16'h0128;
  localparam logic [15:0] ADDR_REPORT_WORDS = 16'h012C;
  localparam logic [15:0] ADDR_PROFILE      = 16'h1000;

  localparam logic [31:0] ID_VALUE     = 32'h4D45_5201;
  localparam logic [31:0] CONFIG_RESET = 32'h0006_6340;
  localparam logic [31:0] STATUS_IDLE  = 32'h0000_0002;

  // timing
  localparam realtime DRIVE          = 1.0;
  localparam real     SAMPLE_PERIOD  = 9.766;
  localparam real     FABRIC_PERIOD  = 20.0;
  localparam realtime CORE_RESET_MIN = 80.0;
  localparam int      AHB_TIMEOUT    = 400;

  // rpt_tready patterns
  localparam int READY_ALWAYS  = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_LOW     = 3;

  // clocks and resets
  logic core_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic sample_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // subcarrier stream, grants, report
  logic         sc_tvalid = 1'b0;
  logic         sc_tready;
  logic [47:0]  sc_tdata = '0;
  logic [15:0]  sc_tuser = '0;
  logic         sc_tlast = 1'b0;
  logic         gnt_valid = 1'b0;
  logic         gnt_ready;
  logic [31:0]  gnt_data = '0;
  logic         rpt_tvalid;
  logic         rpt_tready = 1'b0;
  logic [31:0]  rpt_tdata;
  logic         rpt_tlast;

  // capture bus
  logic         cap_in_valid;
  logic [127:0] cap_in_data;
  logic         cap_out_valid;
  logic [127:0] cap_out_data;

  // AHB-Lite
  logic         ahb_hsel = 1'b0;
  logic         ahb_hwrite = 1'b0;
  logic         ahb_hready;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // test pins
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  // A lone slave drives the bus ready itself.
  assign ahb_hready = ahb_hreadyout;

  mer_top dut (
    .core_clk      (core_clk),
    .sample_clk    (sample_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .sample_rst_n  (sample_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .sc_tvalid     (sc_tvalid),
    .sc_tready     (sc_tready),
    .sc_tdata      (sc_tdata),
    .sc_tuser      (sc_tuser),
    .sc_tlast      (sc_tlast),
    .gnt_valid     (gnt_valid),
    .gnt_ready     (gnt_ready),
    .gnt_data      (gnt_data),
    .rpt_tvalid    (rpt_tvalid),
    .rpt_tready    (rpt_tready),
    .rpt_tdata     (rpt_tdata),
    .rpt_tlast     (rpt_tlast),
    .cap_in_valid  (cap_in_valid),
    .cap_in_data   (cap_in_data),
    .cap_out_valid (cap_out_valid),
    .cap_out_data  (cap_out_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int capture_errors;
  int capture_passed;
  int capture_dropped;

  mer_tb_capture u_capture (
    .sample_clk    (sample_clk),
    .sample_rst_n  (sample_rst_n),
    .cap_in_valid  (cap_in_valid),
    .cap_in_data   (cap_in_data),
    .cap_out_valid (cap_out_valid),
    .cap_out_data  (cap_out_data),
    .errors        (capture_errors),
    .words_passed  (capture_passed),
    .words_dropped (capture_dropped)
  );

  // run settings
  string    test_name = "";
  string    cases_folder = "tests/cases";
  int       seed = 1;
  real      core_period = 12.195;
  real      timeout_us = 4000.0;

  // verdict
  int       errors = 0;
  string    first_error = "";

  task automatic fail(string text);
    errors++;
    if (first_error == "") begin
      first_error = text;
    end
    if (errors <= 20) begin
      $display("%t ERROR: %s", $realtime, text);
    end
    if (errors >= 50) begin
      $display("BENCH FAIL %s (and %0d more errors)", first_error, errors - 1);
      $finish;
    end
  endtask

  // clocks
  initial begin
    real high;

    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 12.195;
    end
    high = $floor(core_period * 500.0) / 1000.0;
    #(2.3);
    forever begin
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
      #(core_period - high);
    end
  end

  initial begin
    #(0.7);
    forever begin
      sample_clk = 1'b1;
      #(SAMPLE_PERIOD / 2.0);
      sample_clk = 1'b0;
      #(SAMPLE_PERIOD / 2.0);
    end
  end

  initial begin
    #(5.1);
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD / 2.0);
    end
  end

  // stream, grant and report agents

  logic [67:0] stream_beats[$];
  logic [63:0] stream_grants[$];
  int          beat_symbol[$];
  int          stalls_per_symbol[$];
  logic [32:0] expect_words[$];

  bit          stream_run = 0;
  bit          stream_stop = 0;
  int          gap_percent = 0;
  int          beat_next = 0;
  int          beats_accepted = 0;
  int          grant_next = 0;
  bit          beat_on_bus = 0;
  bit          grant_on_bus = 0;
  bit          beat_handshake = 0;
  bit          grant_handshake = 0;
  int          start_wait = 0;
  int          start_limit = 0;
  int          stall_cycles = 0;
  realtime     first_accept = 0;
  realtime     last_accept = 0;
  longint      accept_cycles[$];

  // planned start, idle cycles before each symbol start beat, grants held back
  longint      stream_start_cycle = 0;
  int          symbol_pause = 0;
  int          pause_left = 0;
  int          grant_limit = -1;

  // timed segments: plan lines, cycles held on the bus, grant edges
  int          beat_plan[$];
  int          grant_plan[$];
  int          beat_waits[$];
  int          grant_waits[$];
  longint      grant_cycles[$];
  segment_data stream_segment;

  bit          report_check = 0;
  bit          report_prefix = 0;
  int          word_index = 0;
  int          word_mismatches = 0;
  int          tlast_pending = -1;
  int          words_total = 0;
  int          ready_mode = READY_ALWAYS;
  int          ready_percent = 100;
  int          ready_stretch = 0;
  bit          ready_stretch_low = 0;

  bit          report_waiting = 0;
  logic [32:0] report_held = '0;
  bit          core_reset_event = 0;
  bit          core_reset_seen = 0;
  longint      core_cycles = 0;
  realtime     core_edge = 0;

  bit          ready_before = 0;
  longint      ready_fall_cycle = 0;
  realtime     ready_fall_time = 0;

  always @(negedge core_rst_n) begin
    core_reset_event = 1;
  end

  // A planned beat or grant goes on the bus in the cycle before its edge, once its reference has been accepted.
  function automatic bit released(int line);
    longint reference;
    int     from;

    if (line < 0) begin
      return 1;
    end
    from = stream_segment.plan_from[line];
    if (stream_segment.plan_from_grant[line]) begin
      if (from >= grant_cycles.size()) begin
        return 0;
      end
      reference = grant_cycles[from];
    end else begin
      if (from >= accept_cycles.size()) begin
        return 0;
      end
      reference = accept_cycles[from];
    end
    return core_cycles + 1 >= reference + stream_segment.plan_edges[line];
  endfunction

  // words of the running segment
  logic [32:0] words_seen[$];

  task automatic take_word(logic [32:0] word);
    logic [32:0] wanted;

    words_total++;
    words_seen.push_back(word);
    if (!report_check) begin
      fail($sformatf("report word %h (tlast %0b) arrived outside any segment", word[31:0], word[32]));
      return;
    end
    if (word_index >= expect_words.size()) begin
      fail($sformatf("report word %0d (%h) is beyond the %0d expected", word_index, word[31:0], expect_words.size()));
      word_index++;
      return;
    end
    wanted = expect_words[word_index];

    // A cut may end a packet early, so only the last word before it may differ in tlast.
    if (tlast_pending >= 0) begin
      word_mismatches++;
      fail($sformatf("report word %0d: tlast differs from the expected word", tlast_pending));
      tlast_pending = -1;
    end
    if (word[31:0] !== wanted[31:0]) begin
      word_mismatches++;
      if (word_mismatches <= 5) begin
        fail($sformatf("report word %0d: got %h tlast %0b, expected %h tlast %0b",
                       word_index, word[31:0], word[32], wanted[31:0], wanted[32]));
      end
    end else if (word[32] !== wanted[32]) begin
      if (report_prefix) begin
        tlast_pending = word_index;
      end else begin
        word_mismatches++;
        if (word_mismatches <= 5) begin
          fail($sformatf("report word %0d (%h): tlast %0b, expected %0b", word_index, word[31:0], word[32], wanted[32]));
        end
      end
    end
    word_index++;
  endtask

  // Choose rpt_tready for the coming cycle.
  function automatic logic next_ready();
    case (ready_mode)
      READY_RANDOM: begin
        return $urandom_range(99) < ready_percent;
      end
      READY_STRETCH: begin
        if (ready_stretch == 0) begin
          ready_stretch_low = !ready_stretch_low;
          ready_stretch = ready_stretch_low ? $urandom_range(600, 60) : $urandom_range(400, 40);
        end
        ready_stretch--;
        return !ready_stretch_low && $urandom_range(99) < 70;
      end
      READY_LOW: begin
        return 1'b0;
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  always @(posedge core_clk) begin
    bit reset_now;

    #(DRIVE);
    core_cycles++;
    core_edge = $realtime - DRIVE;
    reset_now = !core_rst_n || core_reset_event;

    // note the edge at which sc_tready falls
    if (ready_before && sc_tready !== 1'b1) begin
      ready_fall_cycle = core_cycles;
      ready_fall_time = core_edge;
    end
    ready_before = sc_tready === 1'b1;

    // account for the handshakes of the edge just passed
    if (beat_handshake && !reset_now) begin
      if (beats_accepted == 0) begin
        first_accept = $realtime - DRIVE;
      end
      last_accept = $realtime - DRIVE;
      accept_cycles.push_back(core_cycles);
      beats_accepted++;
      beat_next++;
      beat_on_bus = 0;
      if (symbol_pause > 0 && beat_next < stream_beats.size() && stream_beats[beat_next][60]) begin
        pause_left = symbol_pause;
      end
    end
    if (grant_handshake && !reset_now) begin
      grant_cycles.push_back(core_cycles);
      grant_next++;
      grant_on_bus = 0;
    end
    beat_handshake = 0;
    grant_handshake = 0;

    if (reset_now) begin
      // The upstream blocks share the core reset, so they withdraw their transfers.
      beat_on_bus = 0;
      grant_on_bus = 0;
      stream_run = 0;
      report_waiting = 0;
      core_reset_seen = 1;
      if (!core_rst_n) begin
        if (sc_tready !== 1'b0 || gnt_ready !== 1'b0 || rpt_tvalid !== 1'b0) begin
          fail($sformatf("core reset: sc_tready %b gnt_ready %b rpt_tvalid %b, all must be low",
                         sc_tready, gnt_ready, rpt_tvalid));
        end
      end
    end
    core_reset_event = 0;

    // offer the next grant
    if (!grant_on_bus && stream_run && !stream_stop && grant_next < stream_grants.size()
        && (grant_limit < 0 || grant_next < grant_limit)
        && released(grant_next < grant_plan.size() ? grant_plan[grant_next] : -1)) begin
      // A planned grant goes on the bus at its planned edge; check_plan compares its edge with its beat number.
      if (beats_accepted >= int'(stream_grants[grant_next][63:32])
          || (grant_next < grant_plan.size() && grant_plan[grant_next] >= 0)) begin
        grant_on_bus = 1;
      end
    end
    gnt_valid = grant_on_bus;
    gnt_data = grant_on_bus ? stream_grants[grant_next][31:0] : $urandom();

    // The first beat waits until the grants offered at beat 0 are in.
    if (stream_run && beats_accepted == 0 && start_wait > 0) begin
      start_wait--;
      start_limit--;
      if (grant_next < stream_grants.size() && stream_grants[grant_next][63:32] == 0) begin
        start_wait = 8;
      end
      if (start_limit <= 0) begin
        start_wait = 0;
      end
    end

    // offer the next beat
    if (!beat_on_bus && stream_run && !stream_stop && start_wait == 0 && beat_next < stream_beats.size()
        && core_cycles >= stream_start_cycle && released(beat_next < beat_plan.size() ? beat_plan[beat_next] : -1)) begin
      if (pause_left > 0) begin
        pause_left--;
      end else if (gap_percent == 0 || $urandom_range(99) >= gap_percent) begin
        beat_on_bus = 1;
      end
    end
    sc_tvalid = beat_on_bus;
    if (beat_on_bus) begin
      {sc_tlast, sc_tuser, sc_tdata} = stream_beats[beat_next][64:0];
    end else begin
      sc_tlast = $urandom_range(1);
      sc_tuser = $urandom();
      sc_tdata = {$urandom(), $urandom()};
    end

    rpt_tready = next_ready();

    // handshakes at the coming edge
    beat_handshake = sc_tvalid && sc_tready === 1'b1;
    grant_handshake = gnt_valid && gnt_ready === 1'b1;
    if (core_rst_n && sc_tvalid && sc_tready !== 1'b1) begin
      stall_cycles++;
      if (beat_next < beat_symbol.size()) begin
        stalls_per_symbol[beat_symbol[beat_next]]++;
        beat_waits[beat_next]++;
      end
    end
    if (core_rst_n && gnt_valid && gnt_ready !== 1'b1 && grant_next < grant_waits.size()) begin
      grant_waits[grant_next]++;
    end

    // report stream rules
    if (core_rst_n && core_reset_seen) begin
      if ($isunknown({sc_tready, gnt_ready, rpt_tvalid})) begin
        fail("a core output handshake signal is unknown after reset");
      end
      if (report_waiting && (rpt_tvalid !== 1'b1 || {rpt_tlast, rpt_tdata} !== report_held)) begin
        fail($sformatf("rpt_* changed while waiting for rpt_tready: held %h, now valid %b word %h",
                       report_held, rpt_tvalid, {rpt_tlast, rpt_tdata}));
      end
      if (rpt_tvalid === 1'b1 && $isunknown({rpt_tlast, rpt_tdata})) begin
        fail("rpt_tdata or rpt_tlast is unknown while rpt_tvalid is high");
      end
      report_waiting = rpt_tvalid === 1'b1 && !rpt_tready;
      report_held = {rpt_tlast, rpt_tdata};
      if (rpt_tvalid === 1'b1 && rpt_tready) begin
        take_word({rpt_tlast, rpt_tdata});
      end
    end
  end

  // Load a segment onto the agents.
  task automatic start_stream(segment_data segment, bit prefix);
    int symbol;

    stream_beats = segment.beats;
    stream_grants = segment.grants;
    expect_words = segment.words;
    stream_segment = segment;
    beat_plan.delete();
    grant_plan.delete();
    beat_waits.delete();
    grant_waits.delete();
    foreach (segment.beats[i]) begin
      beat_plan.push_back(segment.plan_line(0, i));
      beat_waits.push_back(0);
    end
    foreach (segment.grants[i]) begin
      grant_plan.push_back(segment.plan_line(1, i));
      grant_waits.push_back(0);
    end
    grant_cycles.delete();
    words_seen.delete();
    beat_symbol.delete();
    stalls_per_symbol.delete();
    symbol = -1;
    foreach (stream_beats[i]) begin
      if (stream_beats[i][60] || symbol < 0) begin
        symbol++;
        stalls_per_symbol.push_back(0);
      end
      beat_symbol.push_back(symbol);
    end
    beat_next = 0;
    beats_accepted = 0;
    accept_cycles.delete();
    pause_left = 0;
    grant_next = 0;
    stall_cycles = 0;
    word_index = 0;
    word_mismatches = 0;
    tlast_pending = -1;
    report_prefix = prefix;
    report_check = 1;
    start_wait = 8;
    start_limit = 200;
    stream_stop = 0;
    stream_run = 1;
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
    end
  endtask

  // Stop offering beats and grants once the transfers on the bus are done.
  task automatic stop_stream();
    int cycles = 0;
    stream_stop = 1;
    while ((beat_on_bus || grant_on_bus) && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (grant_on_bus) begin
      $display("%t note: grant %0d was never accepted and is withdrawn", $realtime, grant_next);
      grant_on_bus = 0;
    end
    if (beat_on_bus) begin
      fail($sformatf("beat %0d was not accepted in 2000 cycles", beat_next));
    end
    stream_run = 0;
  endtask

  // AHB-Lite master and response checks

  bit      ahb_data_phase = 0;
  realtime ahb_address_edge = 0;
  int      ahb_address_count = 0;
  int      ahb_transfers = 0;
  int      ahb_errors_seen = 0;
  bit      ahb_error_first = 0;
  bit      fabric_reset_event = 0;
  bit      fabric_reset_seen = 0;

  realtime last_fabric_edge = 0;

  always @(negedge fabric_rst_n) begin
    fabric_reset_event = 1;
  end

  always @(posedge fabric_clk) begin
    last_fabric_edge = $realtime;
  end

  // Observe half a nanosecond after the master, so its flags are current.
  bit trace_ahb = 0;

  always @(posedge fabric_clk) begin
    #(DRIVE + 0.5);
    if (trace_ahb) begin
      $display("%t ahb rst %b sel %b trans %0d addr %h write %b | readyout %b resp %b rdata %h | data phase %b core_rst_n %b",
               $realtime, fabric_rst_n, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hreadyout, ahb_hresp, ahb_hrdata,
               ahb_data_phase, core_rst_n);
    end
    if (!fabric_rst_n || fabric_reset_event) begin
      fabric_reset_seen = 1;
      ahb_error_first = 0;
      if (!fabric_rst_n && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail($sformatf("fabric reset: hreadyout %b hresp %b, must be 1 and 0", ahb_hreadyout, ahb_hresp));
      end
    end else if (fabric_reset_seen) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail("ahb_hreadyout or ahb_hresp is unknown after reset");
      end else if (ahb_error_first) begin
        if (!(ahb_hresp && ahb_hreadyout)) begin
          fail($sformatf("ERROR response broken off: second cycle hresp %b hreadyout %b", ahb_hresp, ahb_hreadyout));
        end
        ahb_error_first = 0;
      end else if (ahb_hresp) begin
        if (ahb_hreadyout) begin
          fail("ERROR response without its first cycle (hreadyout low)");
        end
        ahb_error_first = 1;
      end else if (!ahb_data_phase && !ahb_hreadyout) begin
        fail("ahb_hreadyout low with no transfer in its data phase");
      end
    end
    fabric_reset_event = 0;
  end

  // Run one AHB-Lite transfer. With start_now the address phase is driven in the current cycle.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, input bit start_now,
                              output bit error, output logic [31:0] rdata, output bit aborted);
    int  cycles;
    bit  done;

    error = 0;
    rdata = '0;
    aborted = 0;
    if (!start_now) begin
      @(posedge fabric_clk);
      #(DRIVE);
    end

    // wait for the bus
    cycles = 0;
    while (fabric_rst_n && ahb_hreadyout !== 1'b1 && cycles < AHB_TIMEOUT) begin
      @(posedge fabric_clk);
      #(DRIVE);
      cycles++;
    end
    if (!fabric_rst_n) begin
      aborted = 1;
      return;
    end
    if (cycles >= AHB_TIMEOUT) begin
      fail("ahb_hreadyout stays low with the bus idle");
      aborted = 1;
      return;
    end

    // address phase
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    @(posedge fabric_clk);
    ahb_address_edge = $realtime;
    #(DRIVE);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = $urandom();
    ahb_hwrite = $urandom_range(1);
    if (!fabric_rst_n) begin
      aborted = 1;
      return;
    end
    ahb_address_count++;
    ahb_transfers++;
    ahb_data_phase = 1;

    // data phase
    ahb_hwdata = write ? wdata : $urandom();
    cycles = 0;
    done = 0;
    while (!done) begin
      if (!fabric_rst_n) begin
        aborted = 1;
        done = 1;
      end else if (ahb_hreadyout === 1'b1) begin
        error = ahb_hresp;
        rdata = ahb_hrdata;
        done = 1;
      end else if (cycles >= AHB_TIMEOUT) begin
        fail($sformatf("AHB %s of %h got no response in %0d cycles", write ? "write" : "read", address, cycles));
        aborted = 1;
        done = 1;
      end else begin
        @(posedge fabric_clk);
        #(DRIVE);
        cycles++;
      end
    end
    if (error) begin
      ahb_errors_seen++;
    end
    ahb_data_phase = 0;
  endtask

  // Drive an IDLE or BUSY transfer, which must get a zero-wait OKAY.
  task automatic ahb_idle_transfer(logic [1:0] trans);
    @(posedge fabric_clk);
    #(DRIVE);
    ahb_hsel = 1'b1;
    ahb_htrans = trans;
    ahb_haddr = ADDR_CONFIG;
    ahb_hwrite = 1'b1;
    @(posedge fabric_clk);
    #(DRIVE);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("htrans %0d: hreadyout %b hresp %b, expected a zero-wait OKAY", trans, ahb_hreadyout, ahb_hresp));
    end
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    bit          error;
    bit          aborted;
    logic [31:0] unused;
    ahb_transfer(1, address, data, 3'd2, 0, error, unused, aborted);
    if (error || aborted) begin
      fail($sformatf("write %h to %h ended with %s", data, address, aborted ? "no response" : "ERROR"));
    end
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    ahb_transfer(0, address, 32'h0, 3'd2, 0, error, data, aborted);
    if (error || aborted) begin
      fail($sformatf("read of %h ended with %s", address, aborted ? "no response" : "ERROR"));
    end
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] wanted, string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== wanted) begin
      fail($sformatf("%s reads %h, expected %h", name, data, wanted));
    end
  endtask

  task automatic expect_error(bit write, logic [15:0] address, logic [2:0] size, string what);
    bit          error;
    bit          aborted;
    logic [31:0] data;
    ahb_transfer(write, address, 32'hA5A5_5A5A, size, 0, error, data, aborted);
    if (!error || aborted) begin
      fail($sformatf("%s: expected an ERROR response", what));
    end
  endtask

  // register shadows

  logic [31:0] sid_value = '0;
  logic [31:0] window_value = '0;
  logic [31:0] config_value = CONFIG_RESET;
  logic [7:0]  profile_shadow [0:2047];
  bit          profile_known [0:2047];

  function automatic void shadow_write(logic [15:0] address, logic [31:0] data);
    case (address)
      ADDR_SID: sid_value = data & 32'h3FFF;
      ADDR_WINDOW: window_value = data & 32'h0FF0;
      ADDR_CONFIG: config_value = data;
      default: begin
        if (address >= ADDR_PROFILE && address < ADDR_PROFILE + 16'h2000) begin
          profile_shadow[(address - ADDR_PROFILE) >> 2] = data[7:0];
          profile_known[(address - ADDR_PROFILE) >> 2] = 1;
        end
      end
    endcase
  endfunction

  function automatic void shadow_reset();
    sid_value = '0;
    window_value = '0;
    config_value = CONFIG_RESET;
  endfunction

  function automatic bit starts_restart(logic [15:0] address);
    return address == ADDR_SID || address == ADDR_WINDOW || address == ADDR_CONTROL;
  endfunction

  // sequences

  segment_data segments[$];
  realtime     measured_span = 0;
  longint      measured_beats = 0;

  task automatic load_segments();
    segment_data segment;
    string       run_folder;

    run_folder = {cases_folder, "/", test_name};
    for (int k = 0; k < 64; k++) begin
      segment = new($sformatf("%s/seg%0d", run_folder, k));
      if (!segment.exists()) begin
        break;
      end
      segment.load();
      if (segment.problem != "") begin
        fail(segment.problem);
      end
      $display("%t %s: %0d writes, %0d beats, %0d symbols, %0d grants, %0d words", $realtime, segment.folder,
               segment.write_address.size(), segment.beats.size(), segment.symbols(), segment.grants.size(),
               segment.words.size());
      segments.push_back(segment);
    end
    if (segments.size() == 0) begin
      fail({"no vectors in ", run_folder, "/seg0"});
    end
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    sample_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(120.0);
    @(negedge sample_clk);
    #(1.0);
    sample_rst_n = 1'b1;
    @(posedge fabric_clk);
    #(0.5);
    fabric_rst_n = 1'b1;
    #(7.0);
    core_rst_n = 1'b1;
    shadow_reset();
    $display("%t power-on reset released", $realtime);
  endtask

  // Wait until no restart or clearing walk is running.
  task automatic wait_restart_done();
    logic [31:0] status;
    int          polls = 0;
    core_wait(16);
    reg_read(ADDR_STATUS, status);
    while (status[0] && polls < 400) begin
      core_wait(8);
      reg_read(ADDR_STATUS, status);
      polls++;
    end
    if (status[0]) begin
      fail("STATUS shows a restart that never ends");
    end else if (status !== STATUS_IDLE) begin
      fail($sformatf("STATUS reads %h after a restart, expected %h", status, STATUS_IDLE));
    end
  endtask

  task automatic wait_core_visible();
    logic [31:0] status;
    int          polls = 0;
    status = 32'h1;
    while (status[0] && polls < 100) begin
      reg_read(ADDR_CORE_STATUS, status);
      polls++;
    end
    if (status[0]) begin
      fail("CORE_STATUS still shows the core in reset");
    end
  endtask

  // Check the register map after reset, outside any segment.
  task automatic check_register_map();
    logic [31:0] data;

    $display("%t register map: reset values and responses", $realtime);
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    wait_core_visible();
    reg_expect(ADDR_CORE_STATUS, 32'h0, "CORE_STATUS");
    reg_expect(ADDR_CONFIG, CONFIG_RESET, "CONFIG");
    reg_expect(ADDR_SID, 32'h0, "SID");
    reg_expect(ADDR_WINDOW, 32'h0, "WINDOW");
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL");
    reg_expect(ADDR_FREQ, 32'h0, "FREQ");
    reg_expect(ADDR_PHASE, 32'h0, "PHASE");
    reg_expect(ADDR_SYMBOLS, 32'h0, "SYMBOLS");
    reg_expect(ADDR_SUBCARRIERS, 32'h0, "SUBCARRIERS");
    reg_expect(ADDR_STALLS, 32'h0, "STALLS");
    reg_expect(ADDR_GRANTS, 32'h0, "GRANTS");
    reg_expect(ADDR_REPORT_WORDS, 32'h0, "REPORT_WORDS");

    // sizes, alignment and holes
    expect_error(0, ADDR_ID, 3'd0, "byte read of ID");
    expect_error(0, ADDR_CONFIG, 3'd1, "halfword read of CONFIG");
    expect_error(1, ADDR_CONFIG, 3'd0, "byte write of CONFIG");
    expect_error(0, ADDR_CONFIG + 16'd2, 3'd2, "unaligned read");
    expect_error(1, ADDR_SID + 16'd1, 3'd2, "unaligned write");
    expect_error(0, 16'h0008, 3'd2, "read of 0x0008");
    expect_error(0, 16'h0130, 3'd2, "read of 0x0130");
    expect_error(1, 16'h0200, 3'd2, "write of 0x0200");
    expect_error(0, 16'h3000, 3'd2, "read of 0x3000");
    expect_error(0, 16'hFFFC, 3'd2, "read of 0xFFFC");
    reg_expect(ADDR_CONFIG, CONFIG_RESET, "CONFIG after a refused write");
    ahb_idle_transfer(2'b00);
    ahb_idle_transfer(2'b01);

    // profile entries
    reg_write(ADDR_PROFILE, 32'h0000_005A);
    reg_write(ADDR_PROFILE + 16'd4, 32'h0000_00A5);
    reg_write(ADDR_PROFILE + 16'h1FFC, 32'h0000_00C3);
    reg_expect(ADDR_PROFILE, 32'h0000_005A, "PROFILE[0]");
    reg_expect(ADDR_PROFILE + 16'd4, 32'h0000_00A5, "PROFILE[1]");
    reg_expect(ADDR_PROFILE + 16'h1FFC, 32'h0000_00C3, "PROFILE[2047]");

    // writable fields
    reg_write(ADDR_CONFIG, 32'h0305_2431);
    reg_expect(ADDR_CONFIG, 32'h0305_2431, "CONFIG");
    reg_write(ADDR_CONFIG, CONFIG_RESET);
    wait_restart_done();
  endtask

  // Apply the register writes of a segment, and report whether one starts a restart.
  task automatic apply_writes(segment_data segment, output bit restarted);
    restarted = 0;
    foreach (segment.write_address[i]) begin
      reg_write(segment.write_address[i], segment.write_data[i]);
      shadow_write(segment.write_address[i], segment.write_data[i]);
      if (starts_restart(segment.write_address[i])) begin
        restarted = 1;
      end
    end
  endtask

  // Wait for the stream to be taken and every expected word to arrive.
  task automatic finish_stream(string name);
    int last_count;
    int quiet;

    quiet = 0;
    last_count = -1;
    while (stream_run && beats_accepted < stream_beats.size() && quiet < 20000) begin
      @(posedge core_clk);
      quiet = (beats_accepted == last_count) ? quiet + 1 : 0;
      last_count = beats_accepted;
    end
    if (stream_run && beats_accepted < stream_beats.size()) begin
      fail($sformatf("%s: the stream stopped at beat %0d of %0d", name, beats_accepted, stream_beats.size()));
    end
    stop_stream();

    // drain the report
    if (ready_mode != READY_ALWAYS) begin
      ready_mode = READY_RANDOM;
      ready_percent = 50;
    end
    quiet = 0;
    last_count = -1;
    while (word_index < expect_words.size() && quiet < 5000) begin
      @(posedge core_clk);
      quiet = (word_index == last_count) ? quiet + 1 : 0;
      last_count = word_index;
    end
    if (word_index < expect_words.size()) begin
      fail($sformatf("%s: %0d of %0d report words arrived", name, word_index, expect_words.size()));
    end
    core_wait(200);
    report_check = 0;
    $display("%t %s: %0d beats, %0d grants taken, %0d of %0d words checked, %0d mismatches, %0d stall cycles",
             $realtime, name, beats_accepted, grant_next, word_index, expect_words.size(), word_mismatches, stall_cycles);
  endtask

  // Counters before a segment: a restart clears SYMBOLS only.
  logic [31:0] base_subcarriers;
  logic [31:0] base_stalls;
  logic [31:0] base_words;
  logic [31:0] base_grants;

  task automatic read_baselines();
    reg_expect(ADDR_SYMBOLS, 32'h0, "SYMBOLS after a restart");
    reg_read(ADDR_SUBCARRIERS, base_subcarriers);
    reg_read(ADDR_STALLS, base_stalls);
    reg_read(ADDR_REPORT_WORDS, base_words);
    reg_read(ADDR_GRANTS, base_grants);
  endtask

  // Check how far a counter rose, against the model's figures for this segment and the one before it.
  task automatic expect_count(logic [15:0] address, logic [31:0] base, segment_data segment, segment_data previous,
                              string key, longint fallback, string name);
    logic [31:0] data;
    longint      wanted;
    longint      earlier;

    if (!segment.meta(key, wanted)) begin
      wanted = fallback;
      if (wanted < 0) begin
        return;
      end
    end else if (previous != null && previous.meta(key, earlier)) begin
      wanted -= earlier;
    end
    reg_read(address, data);
    if (data - base !== 32'(wanted)) begin
      fail($sformatf("%s rose by %0d in the segment, expected %0d", name, data - base, wanted));
    end
  endtask

  // Compare the counters and loop registers with the segment's expected figures. The counters other than
  // SYMBOLS run on over a restart, and the bench adds traffic of its own, so their rise is compared.
  task automatic check_meta(segment_data segment, segment_data previous, string name);
    longint wanted;

    if (segment.meta("beats", wanted) && wanted != segment.beats.size()) begin
      fail($sformatf("%s: meta beats %0d, beats.hex holds %0d", name, wanted, segment.beats.size()));
    end
    if (segment.meta("grants", wanted) && wanted != segment.grants.size()) begin
      fail($sformatf("%s: meta grants %0d, grants.hex holds %0d", name, wanted, segment.grants.size()));
    end
    if (segment.meta("words", wanted) && wanted != segment.words.size()) begin
      fail($sformatf("%s: meta words %0d, expect.hex holds %0d", name, wanted, segment.words.size()));
    end
    if (segment.meta("freq", wanted)) begin
      reg_expect(ADDR_FREQ, 32'(wanted), "FREQ");
    end
    if (segment.meta("phase", wanted)) begin
      reg_expect(ADDR_PHASE, 32'(wanted), "PHASE");
    end
    if (segment.meta("symbols", wanted)) begin
      reg_expect(ADDR_SYMBOLS, 32'(wanted), "SYMBOLS");
    end
    expect_count(ADDR_SUBCARRIERS, base_subcarriers, segment, previous, "subcarriers", -1, "SUBCARRIERS");
    expect_count(ADDR_GRANTS, base_grants, segment, previous, "grants_written", -1, "GRANTS");
    expect_count(ADDR_REPORT_WORDS, base_words, segment, previous, "report_words", segment.words.size(), "REPORT_WORDS");
    expect_count(ADDR_STALLS, base_stalls, segment, null, "", stall_cycles, "STALLS");
  endtask

  function automatic segment_data previous_of(int k, bit after_reset);
    return (k > 0 && !after_reset) ? segments[k - 1] : null;
  endfunction

  // Run one segment from a cleared state and check all of it.
  task automatic run_segment(int k, bit after_reset);
    segment_data segment;
    bit          restarted;
    string       name;

    segment = segments[k];
    name = $sformatf("seg%0d", k);
    $display("%t %s: register writes", $realtime, name);
    apply_writes(segment, restarted);
    if (!restarted && k > 0 && !after_reset && segments[k - 1].cut_address.size() == 0) begin
      reg_write(ADDR_CONTROL, 32'h1);
      restarted = 1;
    end
    wait_restart_done();
    read_baselines();
    $display("%t %s: traffic", $realtime, name);
    start_stream(segment, 0);
    finish_stream(name);
    measured_beats += beats_accepted;
    measured_span += last_accept - first_accept + core_period;
    check_meta(segment, previous_of(k, after_reset), name);
  endtask

  // Replay a segment from a cleared state up to a random beat, checking words as a prefix.
  task automatic replay_until(segment_data segment, string name);
    int cut;
    reg_write(ADDR_CONTROL, 32'h1);
    wait_restart_done();
    cut = segment.beats.size() * (25 + $urandom_range(50)) / 100;
    cut = (cut > 4000) ? 4000 : cut;
    $display("%t %s: replay to beat %0d", $realtime, name, cut);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    start_stream(segment, 1);
    while (stream_run && beats_accepted < cut) begin
      @(posedge core_clk);
    end
  endtask

  task automatic end_replay(string name);
    core_wait(100);
    stream_run = 0;
    stream_stop = 0;
    beat_on_bus = 0;
    grant_on_bus = 0;
    report_check = 0;
    if (tlast_pending >= 0) begin
      $display("%t %s: the last word before the cut differs from the expected word in tlast only", $realtime, name);
    end
    tlast_pending = -1;
    ready_mode = READY_ALWAYS;
    $display("%t %s: cut after %0d beats, %0d words matched the expected prefix, %0d mismatches",
             $realtime, name, beats_accepted, word_index, word_mismatches);
  endtask

  // resets

  task automatic pulse_core_reset(realtime length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
    shadow_reset();
  endtask

  task automatic pulse_sample_reset(int periods);
    @(negedge sample_clk);
    #(1.0);
    sample_rst_n = 1'b0;
    #(periods * SAMPLE_PERIOD);
    sample_rst_n = 1'b1;
  endtask

  // Assert the fabric reset now, and release it just after a fabric edge at least two periods later.
  task automatic pulse_fabric_reset(int periods);
    realtime start;
    start = $realtime;
    fabric_rst_n = 1'b0;
    #(periods * FABRIC_PERIOD - 1.0);
    @(posedge fabric_clk);
    #(0.5);
    fabric_rst_n = 1'b1;
    $display("%t fabric reset of %0.1f ns released", $realtime, $realtime - start);
  endtask

  task automatic wait_fabric_observe();
    @(posedge fabric_clk);
    #(DRIVE);
  endtask

  // Poll rather than wait on the resets: in Verilator a wait on a reset hides its next falling edge from the design.
  task automatic await_release_core();
    while (!core_rst_n) begin
      #(0.1);
    end
  endtask

  task automatic await_release_fabric();
    while (!fabric_rst_n) begin
      #(0.1);
    end
  endtask

  // Return at a point where an address phase driven now is sampled by the next fabric edge.
  task automatic first_cycle_start();
    if (last_fabric_edge + FABRIC_PERIOD - $realtime >= 2.0) begin
      #(0.5);
    end else begin
      wait_fabric_observe();
    end
  endtask

  // Core reset in the middle of a report, with a register read waiting.
  task automatic cut_with_core_reset(string name, bit all_domains);
    bit          error;
    bit          aborted;
    logic [31:0] data;
    logic [31:0] config_before;
    int          count;
    int          cycles;

    ready_mode = READY_LOW;
    cycles = 0;
    while (rpt_tvalid !== 1'b1 && cycles < 400) begin
      @(posedge core_clk);
      cycles++;
    end
    core_wait($urandom_range(6));
    config_before = config_value;
    count = ahb_address_count;
    fork
      begin
        ahb_transfer(0, ADDR_CONFIG, 32'h0, 3'd2, 0, error, data, aborted);
      end
      begin
        while (ahb_address_count == count) begin
          @(posedge fabric_clk);
        end
        repeat ($urandom_range(1)) begin
          @(posedge fabric_clk);
        end
        @(negedge fabric_clk);
        #(FABRIC_PERIOD / 2.0 - 0.3);
        $display("%t %s: core reset%s with rpt_tvalid %b and a CONFIG read waiting", $realtime, name,
                 all_domains ? " with sample and fabric resets" : "", rpt_tvalid);
        if (all_domains) begin
          fork
            pulse_core_reset(CORE_RESET_MIN);
            pulse_sample_reset(3);
            pulse_fabric_reset(2);
          join
        end else begin
          pulse_core_reset(CORE_RESET_MIN);
        end
      end
    join
    if (!aborted && !error && data !== config_before) begin
      fail($sformatf("%s: read waiting across the core reset ended OKAY with %h, CONFIG was %h", name, data, config_before));
    end
    if (aborted) begin
      $display("%t %s: the waiting read was cut by the fabric reset", $realtime, name);
    end else begin
      $display("%t %s: the waiting read ended with %0s", $realtime, name, error ? "ERROR" : "OKAY");
    end
    end_replay(name);

    // access in the first fabric cycle after the reset
    first_cycle_start();
    ahb_transfer(0, ADDR_CONFIG, 32'h0, 3'd2, 1, error, data, aborted);
    if (aborted || (!error && data !== CONFIG_RESET)) begin
      fail($sformatf("%s: first CONFIG read after the reset: %s %h", name, aborted ? "no response" : "OKAY", data));
    end
    wait_core_visible();
    reg_expect(ADDR_CONFIG, CONFIG_RESET, "CONFIG after core reset");

    // The ingress stays closed during the clearing walk.
    cycles = 0;
    while (cycles < 300) begin
      @(posedge core_clk);
      #(DRIVE);
      if (sc_tready === 1'b1) begin
        fail("sc_tready is high during the clearing walk after core reset");
        break;
      end
      cycles++;
    end
  endtask

  // A restart-starting write while the pipeline still holds traffic.
  task automatic cut_with_restart(segment_data next, string name);
    logic [15:0] address;
    logic [31:0] data;
    address = ADDR_SID;
    data = sid_value ^ 32'h1;
    foreach (next.write_address[i]) begin
      if ((next.write_address[i] == ADDR_SID && (next.write_data[i] & 32'h3FFF) != sid_value)
          || (next.write_address[i] == ADDR_WINDOW && (next.write_data[i] & 32'h0FF0) != window_value)) begin
        address = next.write_address[i];
        data = next.write_data[i];
        break;
      end
    end
    stop_stream();
    $display("%t %s: write %h to %h with traffic in flight", $realtime, name, data, address);
    reg_write(address, data);
    wait_restart_done();
    end_replay(name);

    // Restore what the next segment does not write itself.
    if (address == ADDR_SID) begin
      reg_write(ADDR_SID, sid_value);
    end else begin
      reg_write(ADDR_WINDOW, window_value);
    end
  endtask

  // Second restart request at the end of the drain
  // The drain of an empty pipeline lasts 128 core periods, and 78 fabric periods (1560 ns) match that to a
  // tenth of a period, so most attempts land the second request in its last cycle. SYMBOLS must then keep its
  // value through one more drain, because the counters clear only where the 512-cycle walk starts.
  localparam int WALK_CYCLES = 512;
  localparam int WALK_MARGIN = 24;
  localparam int DRAIN_FABRIC_CYCLES = 78;

  task automatic restart_in_drain(segment_data segment, int attempts);
    logic [31:0] symbols_old;
    logic [31:0] symbols_new;
    longint      read_done;
    int          remaining;
    int          late = 0;

    $display("%t second restart request at the end of the drain, %0d attempts", $realtime, attempts);
    for (int attempt = 0; attempt < attempts; attempt++) begin
      replay_until(segment, $sformatf("drain %0d", attempt));
      stop_stream();
      core_wait(20);
      reg_read(ADDR_SYMBOLS, symbols_old);
      if (symbols_old == 0) begin
        fail($sformatf("drain %0d: SYMBOLS reads 0 after traffic", attempt));
      end

      // start both writes just after a fabric edge, a fixed number of edges apart
      @(posedge fabric_clk);
      fork
        begin
          reg_write(ADDR_CONTROL, 32'h1);
        end
        begin
          repeat (DRAIN_FABRIC_CYCLES) begin
            @(posedge fabric_clk);
          end
          reg_write(ADDR_CONTROL, 32'h1);
        end
      join
      reg_read(ADDR_SYMBOLS, symbols_new);
      read_done = core_cycles;

      // count the cycles until the ingress opens again
      while (sc_tready !== 1'b1 && core_cycles - read_done < 4 * WALK_CYCLES) begin
        @(posedge core_clk);
        #(DRIVE);
      end
      remaining = int'(core_cycles - read_done);
      if (remaining > WALK_CYCLES + WALK_MARGIN) begin
        late++;
        if (symbols_new !== symbols_old) begin
          fail($sformatf("drain %0d: SYMBOLS reads %0d, %0d cycles before the ingress opens, expected %0d until the walk starts",
                         attempt, symbols_new, remaining, symbols_old));
        end
      end else if (remaining < WALK_CYCLES - WALK_MARGIN && symbols_new !== 32'h0) begin
        fail($sformatf("drain %0d: SYMBOLS reads %0d inside the clearing walk", attempt, symbols_new));
      end
      $display("%t drain %0d: SYMBOLS %0d before, %0d after the second request, ingress open %0d cycles later",
               $realtime, attempt, symbols_old, symbols_new, remaining);
      wait_restart_done();
      end_replay($sformatf("drain %0d", attempt));
    end
    $display("%t %0d of %0d second requests landed at the end of the drain", $realtime, late, attempts);
  endtask

  // Core reset across every cycle of a register access.
  task automatic sweep_core_reset(int steps);
    bit          error;
    bit          aborted;
    logic [31:0] data;
    logic [31:0] old_value;
    bit          write;
    int          count;
    int          okay = 0;
    int          refused = 0;

    $display("%t core reset swept across a register access, %0d steps", $realtime, steps);
    for (int step = 0; step < steps; step++) begin
      old_value = 32'h0100 + step;
      reg_write(ADDR_SID, old_value);
      write = step[0];
      count = ahb_address_count;
      fork
        begin
          ahb_transfer(write, ADDR_SID, 32'h2000 + step, 3'd2, 0, error, data, aborted);
        end
        begin
          while (ahb_address_count == count) begin
            @(posedge fabric_clk);
          end
          #(step * 7.3 + 0.37);
          pulse_core_reset(CORE_RESET_MIN + (step % 3) * 3.1);
        end
      join
      if (aborted) begin
        fail($sformatf("sweep step %0d: the access got no response", step));
      end else if (error) begin
        refused++;
      end else begin
        okay++;
        if (!write && data !== old_value) begin
          fail($sformatf("sweep step %0d: read of SID ended OKAY with %h, SID was %h", step, data, old_value));
        end
      end

      // access in the first fabric cycle after the reset
      await_release_core();
      first_cycle_start();
      ahb_transfer(0, ADDR_SID, 32'h0, 3'd2, 1, error, data, aborted);
      if (aborted || (!error && data !== 32'h0)) begin
        fail($sformatf("sweep step %0d: first SID read after the reset: %s %h", step, aborted ? "no response" : "OKAY", data));
      end

      // An interrupted write must not land after the reset.
      wait_core_visible();
      reg_expect(ADDR_SID, 32'h0, "SID after an access cut by core reset");
    end
    $display("%t core reset sweep: %0d accesses ended OKAY, %0d with ERROR", $realtime, okay, refused);
  endtask

  // Fabric reset across every cycle of a register access, then the first access after it.
  task automatic sweep_fabric_reset(int steps);
    bit          error;
    bit          aborted;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit          write;
    int          count;
    int          kind;

    $display("%t fabric reset swept across a register access, %0d steps", $realtime, steps);
    for (int step = 0; step < steps; step++) begin
      old_value = 32'h0200 + step;
      new_value = 32'h3000 + step;
      reg_write(ADDR_SID, old_value);
      write = (step % 3) == 1;
      count = ahb_address_count;
      fork
        begin
          ahb_transfer(write, write ? ADDR_SID : ADDR_CONFIG, new_value, 3'd2, 0, error, data, aborted);
        end
        begin
          while (ahb_address_count == count) begin
            @(posedge fabric_clk);
          end
          #(step * 6.7 + 0.37);
          pulse_fabric_reset(2);
        end
      join
      if (!aborted && (error || (!write && data !== config_value))) begin
        fail($sformatf("fabric sweep step %0d: access ended %s %h", step, error ? "ERROR" : "OKAY", data));
      end

      // first transfer in the cycle after the release
      await_release_fabric();
      first_cycle_start();
      kind = step % 3;
      case (kind)
        0: ahb_transfer(0, ADDR_ID, 32'h0, 3'd2, 1, error, data, aborted);
        1: ahb_transfer(0, ADDR_SID, 32'h0, 3'd2, 1, error, data, aborted);
        default: ahb_transfer(1, ADDR_WINDOW, window_value, 3'd2, 1, error, data, aborted);
      endcase
      if (aborted || error) begin
        fail($sformatf("fabric sweep step %0d: first access after the fabric reset ended with %s", step,
                       aborted ? "no response" : "ERROR"));
      end else if (kind == 0 && data !== ID_VALUE) begin
        fail($sformatf("fabric sweep step %0d: first read after the fabric reset gave ID %h", step, data));
      end else if (kind == 1 && data !== old_value && !(write && data === new_value)) begin
        fail($sformatf("fabric sweep step %0d: first read after the fabric reset gave SID %h, expected %h", step, data, old_value));
      end
      reg_read(ADDR_SID, data);
      if (data !== old_value && !(write && data === new_value)) begin
        fail($sformatf("fabric sweep step %0d: SID reads %h, expected %h", step, data, old_value));
      end
    end
    sid_value = 32'h0;
    reg_write(ADDR_SID, 32'h0);
    wait_restart_done();
  endtask

  // A long core reset seen from the fabric side.
  task automatic hold_core_reset();
    logic [31:0] data;
    int          polls;

    $display("%t long core reset: fabric side answers, core side refuses", $realtime);
    core_rst_n = 1'b0;
    polls = 0;
    data = 32'h0;
    while (data !== 32'h1 && polls < 20) begin
      reg_read(ADDR_CORE_STATUS, data);
      polls++;
    end
    if (data !== 32'h1) begin
      fail($sformatf("CORE_STATUS reads %h during a core reset", data));
    end
    reg_expect(ADDR_ID, ID_VALUE, "ID during core reset");
    expect_error(0, ADDR_CONFIG, 3'd2, "CONFIG read during core reset");
    expect_error(1, ADDR_SID, 3'd2, "SID write during core reset");
    expect_error(0, ADDR_PROFILE, 3'd2, "PROFILE read during core reset");
    core_wait(40);
    core_rst_n = 1'b1;
    shadow_reset();
    wait_core_visible();
    reg_expect(ADDR_SID, 32'h0, "SID after a write refused in core reset");
    wait_restart_done();
  endtask

  // Register reads on the fabric side with fabric resets between them.
  bit hammer_run = 0;
  bit hammer_busy = 0;
  int hammer_reads = 0;

  task automatic fabric_hammer();
    bit          error;
    bit          aborted;
    bit          first;
    logic [31:0] data;
    int          pick;

    hammer_busy = 1;
    first = 0;
    while (hammer_run) begin
      if (!fabric_rst_n) begin
        await_release_fabric();
        first_cycle_start();
        first = 1;
      end
      pick = $urandom_range(4);
      case (pick)
        0: ahb_transfer(0, ADDR_ID, 32'h0, 3'd2, first, error, data, aborted);
        1: ahb_transfer(0, ADDR_CONFIG, 32'h0, 3'd2, first, error, data, aborted);
        2: ahb_transfer(0, ADDR_SID, 32'h0, 3'd2, first, error, data, aborted);
        3: ahb_transfer(0, ADDR_CORE_STATUS, 32'h0, 3'd2, first, error, data, aborted);
        default: ahb_transfer(0, ADDR_SYMBOLS, 32'h0, 3'd2, first, error, data, aborted);
      endcase
      if (!aborted) begin
        hammer_reads++;
        if (error) begin
          fail($sformatf("read %0d during traffic ended with ERROR%s", pick, first ? " right after fabric reset" : ""));
        end else if ((pick == 0 && data !== ID_VALUE) || (pick == 1 && data !== config_value)
                     || (pick == 2 && data !== sid_value) || (pick == 3 && data !== 32'h0 && !first)) begin
          fail($sformatf("read %0d during traffic gave %h%s", pick, data, first ? " right after fabric reset" : ""));
        end
      end
      first = 0;
    end
    hammer_busy = 0;
  endtask

  // Host writes to the profile entries the lookup is reading, flipping only the reserved bit.
  int race_writes = 0;

  task automatic race_write(logic [15:0] address, logic [31:0] data);
    reg_write(address, data);
    shadow_write(address, data);
    race_writes++;
  endtask

  task automatic profile_hammer(segment_data segment);
    int offset;
    int entry;
    int line;

    hammer_busy = 1;
    line = 0;
    while (hammer_run) begin

      // next write of the listed pass
      if (segment.race_address.size() > 0) begin
        race_write(segment.race_address[line], segment.race_data[line]);
        line = (line + 1) % segment.race_address.size();
      end

      // toggle an entry a few beats ahead of the lookup
      offset = -1;
      if (beat_next < stream_beats.size()) begin
        offset = int'(stream_beats[beat_next][59:48]) - int'(window_value);
      end
      entry = offset + 2 * $urandom_range(14) + $urandom_range(1);
      if (offset >= 0 && entry < 2048 && profile_known[entry]) begin
        race_write(ADDR_PROFILE + 16'(entry * 4), {24'h0, profile_shadow[entry] ^ 8'h80});
      end else begin
        core_wait(1);
      end
    end

    // Finish the listed pass, which ends on the original values.
    while (line != 0) begin
      race_write(segment.race_address[line], segment.race_data[line]);
      line = (line + 1) % segment.race_address.size();
    end
    hammer_busy = 0;
  endtask

  task automatic check_profile_shadow();
    logic [31:0] data;
    int          checked = 0;
    for (int entry = 0; entry < 2048 && checked < 256; entry++) begin
      if (profile_known[entry]) begin
        reg_read(ADDR_PROFILE + 16'(entry * 4), data);
        if (data[7:0] !== profile_shadow[entry]) begin
          fail($sformatf("PROFILE[%0d] reads %h, last new_value %h", entry, data[7:0], profile_shadow[entry]));
        end
        checked++;
      end
    end
    $display("%t %0d profile entries read back", $realtime, checked);
  endtask

  // Sample resets while traffic runs.
  bit sample_injector_run = 0;
  int sample_resets = 0;

  task automatic sample_injector();
    while (sample_injector_run) begin
      repeat ($urandom_range(30, 4)) begin
        if (sample_injector_run) begin
          #(100.0);
        end
      end
      if (sample_injector_run) begin
        pulse_sample_reset((sample_resets % 2 == 0) ? 3 : $urandom_range(40, 4));
        sample_resets++;
      end
    end
  endtask

  // Fabric resets while register reads run.
  int fabric_resets = 0;

  task automatic fabric_injector();
    while (hammer_run) begin
      repeat ($urandom_range(40, 6)) begin
        if (hammer_run) begin
          #(100.0);
        end
      end
      if (hammer_run) begin
        pulse_fabric_reset((fabric_resets % 2 == 0) ? 2 : $urandom_range(8, 3));
        fabric_resets++;
      end
    end
  endtask

  // Restart-starting writes aimed at a beat
  // sc_tready falls at the fourth core edge after the request of such a write rises: two synchronizer stages,
  // the register write with its restart request, and the ready flop. The fabric edges from the address phase
  // to the request are measured once on an open ingress. The bench then picks the address phase and the start
  // of the stream so that the core executes the write in the cycle that accepts the next-to-last beat.
  localparam int      CUT_PAUSE   = 29;
  localparam realtime EDGE_MARGIN = 1.0;
  localparam longint  NEVER       = 64'h7FFF_FFFF_FFFF_FFFF;

  int request_edges = -1;

  task automatic measure_request_edges();
    longint  falls;
    realtime request;
    realtime first_edge;
    int      cycles = 0;

    // Let the acknowledge of the last access fall first. A request waits for it, and the aimed write, which
    // follows a quiet spell, never does.
    repeat (10) begin
      @(posedge fabric_clk);
    end

    // restart and wait for sc_tready to fall
    falls = ready_fall_cycle;
    reg_write(ADDR_CONTROL, 32'h1);
    while (ready_fall_cycle == falls && cycles < 100) begin
      @(posedge core_clk);
      cycles++;
    end

    // find the fabric edge in the core period before the first synchronizer edge
    // A request that meets a core edge is taken at the next one.
    first_edge = ready_fall_time - 4 * core_period;
    for (int edges = 0; edges < 8 && request_edges < 0; edges++) begin
      request = ahb_address_edge + edges * FABRIC_PERIOD;
      if (request > first_edge - 0.5 && request < first_edge + core_period - 0.5) begin
        request_edges = edges;
      end
    end
    if (ready_fall_cycle == falls || request_edges < 0) begin
      fail("a restart write closed the ingress at no edge that follows its request");
    end else begin
      $display("%t restart write: request %0d fabric edges after the address phase, sc_tready low %0.3f ns after it",
               $realtime, request_edges, ready_fall_time - ahb_address_edge);
    end
    wait_restart_done();
  endtask

  // Choose an address phase whose write the core executes in a cycle at least lead cycles ahead.
  task automatic plan_cut(int lead, output realtime launch, output longint start_cycle, output longint execute_cycle);
    realtime address;
    realtime request;
    realtime next_edge;
    longint  periods;

    for (int step = 3; step < 400; step++) begin
      address = last_fabric_edge + step * FABRIC_PERIOD;
      request = address + request_edges * FABRIC_PERIOD;

      // execute in the cycle that ends at the third core edge after the request
      periods = longint'($floor((request - core_edge) / core_period)) + 1;
      next_edge = core_edge + periods * core_period;
      execute_cycle = core_cycles + periods + 2;
      start_cycle = execute_cycle - lead - 1;

      // keep the request clear of core edges and the stream start ahead
      if (next_edge - request >= EDGE_MARGIN && request - (next_edge - core_period) >= EDGE_MARGIN
          && start_cycle > core_cycles + 2) begin
        launch = address - FABRIC_PERIOD - 1.0;
        return;
      end
    end
    fail("no address phase fits the stream");
  endtask

  // Play a segment that its cut write ends, executed as the next-to-last beat is accepted.
  task automatic run_cut_segment(int k);
    segment_data segment;
    string       name;
    bit          restarted;
    realtime     launch;
    longint      start_cycle;
    longint      execute_cycle;
    int          last;
    int          lead;
    int          cycles;

    segment = segments[k];
    name = $sformatf("seg%0d", k);
    last = segment.beats.size() - 1;
    $display("%t %s: register writes", $realtime, name);
    apply_writes(segment, restarted);
    wait_restart_done();
    if (request_edges < 0) begin
      measure_request_edges();
    end
    read_baselines();

    // count the cycles from the first beat to the next-to-last
    lead = last - 1;
    for (int i = 1; i < last; i++) begin
      if (segment.beats[i][60]) begin
        lead += CUT_PAUSE;
      end
    end

    // take the grants of beat 0, then aim
    symbol_pause = CUT_PAUSE;
    stream_start_cycle = NEVER;
    start_stream(segment, 0);
    cycles = 0;
    while (start_wait > 0 && cycles < 400) begin
      @(posedge core_clk);
      cycles++;
    end
    plan_cut(lead, launch, start_cycle, execute_cycle);
    stream_start_cycle = start_cycle;
    $display("%t %s: traffic, write %h to %h aimed at the beat of index %0d in cycle %0d", $realtime, name,
             segment.cut_data[0], segment.cut_address[0], segment.beats[last - 1][59:48], execute_cycle);

    // write as planned and let the stream end
    if (launch > $realtime) begin
      #(launch - $realtime);
    end
    reg_write(segment.cut_address[0], segment.cut_data[0]);
    shadow_write(segment.cut_address[0], segment.cut_data[0]);
    finish_stream(name);

    // The last beat must be the last that the ingress takes before the restart.
    if (accept_cycles.size() != segment.beats.size()) begin
      fail($sformatf("%s: %0d of %0d beats taken", name, accept_cycles.size(), segment.beats.size()));
    end else if (accept_cycles[last] != accept_cycles[last - 1] + 1 || ready_fall_cycle != accept_cycles[last]) begin
      fail($sformatf("%s: the write missed its beat: the last two beats taken in cycles %0d and %0d, sc_tready low from cycle %0d",
                     name, accept_cycles[last - 1], accept_cycles[last], ready_fall_cycle));
    end else begin
      $display("%t %s: beats of index %0d and %0d taken in cycles %0d and %0d, sc_tready low from the second", $realtime,
               name, segment.beats[last - 1][59:48], segment.beats[last][59:48], accept_cycles[last - 1], accept_cycles[last]);
    end
    wait_restart_done();
    check_meta(segment, previous_of(k, 0), name);
    symbol_pause = 0;
    stream_start_cycle = 0;
  endtask

  // Frame start beat held behind the report FIFO
  // rpt_tready stays low, and the report FIFO stops the ingress once the start beat of frame 1 is accepted. When
  // sc_tready falls on a full pipeline, the last four beats accepted wait unissued in the ingress and the decode
  // and candidate stages, and none leaves while it stays low. STATUS must then show the parity of frame 1, and a
  // grant of the same parity, accepted while the start beat waits, is for the frame after next.
  localparam int HOLD_CYCLES = 150;

  bit hold_watch = 0;
  int hold_rises = 0;

  task automatic watch_hold();
    hold_rises = 0;
    while (hold_watch) begin
      @(negedge core_clk);
      if (hold_watch && sc_tready !== 1'b0) begin
        hold_rises++;
      end
    end
  endtask

  task automatic run_frame_hold();
    segment_data segment;
    bit          restarted;
    int          frame_beat;
    int          frames;
    int          held;
    int          cycles;
    longint      accepted;
    logic [31:0] wanted;

    segment = segments[0];
    $display("%t seg0: register writes", $realtime);
    apply_writes(segment, restarted);
    wait_restart_done();
    read_baselines();

    // find the start beat of frame 1
    frames = 0;
    frame_beat = -1;
    foreach (segment.beats[i]) begin
      if (segment.beats[i][63] && segment.beats[i][60]) begin
        frames++;
        if (frames == 2) begin
          frame_beat = i;
        end
      end
    end

    // hold the report words and the grants after the first
    $display("%t seg0: traffic with rpt_tready low", $realtime);
    ready_mode = READY_LOW;
    grant_limit = 1;
    start_stream(segment, 0);
    cycles = 0;
    while (beats_accepted <= frame_beat && cycles < 2000) begin
      @(negedge core_clk);
      cycles++;
    end
    while (beats_accepted > frame_beat && beats_accepted <= frame_beat + 4 && sc_tready !== 1'b0 && cycles < 2000) begin
      @(negedge core_clk);
      cycles++;
    end
    held = beats_accepted;
    if (held <= frame_beat || held > frame_beat + 4 || sc_tready !== 1'b0) begin
      fail($sformatf("seg0: the ingress stopped after %0d beats, with the start beat of frame 1 (beat %0d) not among the last four",
                     held, frame_beat));
    end else begin
      accepted = accept_cycles[frame_beat];
      $display("%t seg0: start beat of frame 1 taken in cycle %0d, sc_tready low from cycle %0d after %0d beats",
               $realtime, accepted, ready_fall_cycle, held);
      hold_watch = 1;
      fork
        watch_hold();
      join_none

      // read STATUS while the beat waits
      while (core_cycles < accepted + HOLD_CYCLES) begin
        @(negedge core_clk);
      end
      // cur_parity: 1 after the restart, toggled by each frame start accepted
      frames = 0;
      for (int i = 0; i < held; i++) begin
        frames += int'(segment.beats[i][63] && segment.beats[i][60]);
      end
      wanted = {29'd0, 1'b0, ~frames[0], 1'b0};
      reg_expect(ADDR_STATUS, wanted, "STATUS with the start beat of frame 1 waiting");

      // offer the grant for the frame after next
      grant_limit = -1;
      cycles = 0;
      while (grant_next < segment.grants.size() && cycles < 200) begin
        @(negedge core_clk);
        cycles++;
      end
      hold_watch = 0;
      if (grant_next < segment.grants.size()) begin
        fail("seg0: the grant offered while the frame start waits was not accepted");
      end else if (hold_rises != 0 || beats_accepted != held) begin
        fail($sformatf("seg0: sc_tready rose in %0d cycles while rpt_tready was low, %0d beats taken after the stop",
                       hold_rises, beats_accepted - held));
      end else begin
        $display("%t seg0: grant taken in cycle %0d with the start beat of frame 1 still waiting", $realtime, core_cycles);
      end
    end

    // let the report drain and the frames after it run
    grant_limit = -1;
    ready_mode = READY_ALWAYS;
    finish_stream("seg0");
    check_meta(segment, null, "seg0");
  endtask

  // Timed segments
  // edges.txt places some beats and grants at a fixed number of edges after the handshake of an earlier beat or
  // grant. Each goes on the bus in the cycle before its edge, a grant whatever its beat number, and stays there until
  // it is accepted, so it is late only by the cycles in which the ingress or the grant FIFO holds it. The model orders a grant against the beats
  // by its beat number alone, so the bench also checks that each grant was accepted at an earlier edge than the
  // first frame start beat at or after that number, and at the same edge as the beat before that number or later.
  localparam int PLAN_LIMIT = 4000;

  function automatic int frames_in(segment_data segment, int beats);
    int count = 0;
    for (int i = 0; i < beats && i < segment.beats.size(); i++) begin
      count += int'(segment.beats[i][63] && segment.beats[i][60]);
    end
    return count;
  endfunction

  // cur_parity: 1 after the restart, toggled by each frame start accepted
  function automatic logic [31:0] status_after(segment_data segment, int beats);
    int frames;
    frames = frames_in(segment, beats);
    return {29'd0, 1'b0, ~frames[0], 1'b0};
  endfunction

  function automatic bit plan_passed(segment_data segment);
    foreach (segment.plan_number[i]) begin
      if (segment.plan_number[i] >= (segment.plan_grant[i] ? grant_cycles.size() : accept_cycles.size())) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Read STATUS in the pause before a planned beat, once the beat's reference has been accepted.
  task automatic check_status(segment_data segment, int beat, string name);
    logic [31:0] data;
    logic [31:0] wanted;
    int          line;
    int          from;
    int          cycles;
    string       reference;

    line = segment.plan_line(0, beat);
    if (line < 0) begin
      fail($sformatf("%s: STATUS planned before beat %0d, which has no planned edge", name, beat));
      return;
    end
    from = segment.plan_from[line];
    reference = segment.plan_from_grant[line] ? "grant" : "beat";
    cycles = 0;
    while ((segment.plan_from_grant[line] ? grant_cycles.size() : accept_cycles.size()) <= from && cycles < PLAN_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    wanted = status_after(segment, beats_accepted);
    reg_read(ADDR_STATUS, data);
    if (cycles >= PLAN_LIMIT || beats_accepted > beat) begin
      fail($sformatf("%s: the STATUS read before beat %0d ended after %0d beats", name, beat, beats_accepted));
    end else if (data !== wanted) begin
      fail($sformatf("%s: STATUS reads %h before beat %0d, expected %h", name, data, beat, wanted));
    end else begin
      $display("%t %s: STATUS reads %h (cur_parity %0d) after %s %0d, before beat %0d", $realtime, name, data,
               data[1], reference, from, beat);
    end
  endtask

  // Hold rpt_tready low until the report FIFO has stopped the ingress for a number of cycles.
  task automatic hold_report(segment_data segment, string name);
    int     cycles;
    int     held;
    longint stopped;

    cycles = 0;
    while (!(plan_passed(segment) && sc_tready === 1'b0) && cycles < PLAN_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (cycles >= PLAN_LIMIT) begin
      fail($sformatf("%s: no stop of the ingress after the planned handshakes (%0d beats taken)", name, beats_accepted));
      ready_mode = READY_ALWAYS;
      return;
    end
    stopped = ready_fall_cycle;
    held = beats_accepted;
    $display("%t %s: sc_tready low from cycle %0d after %0d beats, rpt_tready low", $realtime, name, stopped, held);
    hold_watch = 1;
    fork
      watch_hold();
    join_none

    // read the counters while the ingress waits
    reg_expect(ADDR_SYMBOLS, 32'(segment.hold_symbols), "SYMBOLS with the ingress stopped");
    reg_expect(ADDR_STATUS, status_after(segment, held), "STATUS with the ingress stopped");
    while (core_cycles < stopped + segment.hold_cycles) begin
      @(negedge core_clk);
    end
    hold_watch = 0;
    if (hold_rises != 0 || beats_accepted != held) begin
      fail($sformatf("%s: sc_tready rose in %0d cycles while rpt_tready was low, %0d beats taken after the stop",
                     name, hold_rises, beats_accepted - held));
    end
    ready_mode = READY_ALWAYS;
    $display("%t %s: rpt_tready high from cycle %0d", $realtime, name, core_cycles);
  endtask

  // Compare the edges of the planned handshakes, and the grants' edges with the frame start beats around them.
  task automatic check_plan(segment_data segment, string name);
    longint at;
    longint from;
    int     number;
    int     next;
    int     ahead;
    int     waits;
    string  what;
    string  reference;

    foreach (segment.plan_number[i]) begin
      number = segment.plan_number[i];
      what = segment.plan_grant[i] ? "grant" : "beat";
      reference = segment.plan_from_grant[i] ? "grant" : "beat";
      if (number >= (segment.plan_grant[i] ? grant_cycles.size() : accept_cycles.size())) begin
        fail($sformatf("%s: %s %0d was never accepted", name, what, number));
        continue;
      end
      at = segment.plan_grant[i] ? grant_cycles[number] : accept_cycles[number];
      from = segment.plan_from_grant[i] ? grant_cycles[segment.plan_from[i]] : accept_cycles[segment.plan_from[i]];
      waits = segment.plan_grant[i] ? grant_waits[number] : beat_waits[number];
      if (at - from != segment.plan_edges[i] + waits) begin
        fail($sformatf("%s: %s %0d taken %0d edges after %s %0d, planned %0d with %0d held", name, what, number,
                       at - from, reference, segment.plan_from[i], segment.plan_edges[i], waits));
      end else begin
        $display("%t %s: %s %0d taken in cycle %0d, %0d after %s %0d%s", $realtime, name, what, number, at,
                 at - from, reference, segment.plan_from[i], waits > 0 ? $sformatf(" (held %0d)", waits) : "");
      end
    end

    foreach (grant_cycles[g]) begin
      next = -1;
      for (int i = int'(segment.grants[g][63:32]); i < accept_cycles.size() && next < 0; i++) begin
        if (segment.beats[i][63] && segment.beats[i][60]) begin
          next = i;
        end
      end
      if (next >= 0 && grant_cycles[g] >= accept_cycles[next]) begin
        fail($sformatf("%s: grant %0d taken in cycle %0d, not before the frame start beat %0d (cycle %0d)", name, g,
                       grant_cycles[g], next, accept_cycles[next]));
      end
      // A grant taken at the same edge as a beat counts as later than it, so the beat before its number must not
      // be taken at a later edge than the grant.
      ahead = int'(segment.grants[g][63:32]) - 1;
      if (ahead >= 0 && (ahead >= accept_cycles.size() || grant_cycles[g] < accept_cycles[ahead])) begin
        fail($sformatf("%s: grant %0d taken in cycle %0d, before beat %0d, which its beat number puts ahead of it",
                       name, g, grant_cycles[g], ahead));
      end
    end
  endtask

  // List the packet headers, seen and expected.
  task automatic show_headers(string name);
    string seen = "";
    string wanted = "";
    foreach (words_seen[i]) begin
      if (words_seen[i][31:24] == 8'hFF) begin
        seen = {seen, $sformatf(" %h", words_seen[i][31:0])};
      end
    end
    foreach (expect_words[i]) begin
      if (expect_words[i][31:24] == 8'hFF) begin
        wanted = {wanted, $sformatf(" %h", expect_words[i][31:0])};
      end
    end
    $display("%t %s: headers%s, expected%s", $realtime, name, seen, wanted);
  endtask

  task automatic run_timed_segment(int k);
    segment_data segment;
    bit          restarted;
    string       name;

    segment = segments[k];
    name = $sformatf("seg%0d", k);
    $display("%t %s: register writes", $realtime, name);
    apply_writes(segment, restarted);
    wait_restart_done();
    read_baselines();

    // play the plan
    if (segment.hold_cycles >= 0) begin
      $display("%t %s: traffic with %0d planned handshakes, rpt_tready low", $realtime, name, segment.plan_number.size());
      ready_mode = READY_LOW;
    end else begin
      $display("%t %s: traffic with %0d planned handshakes", $realtime, name, segment.plan_number.size());
    end
    start_stream(segment, 0);
    foreach (segment.status_beats[i]) begin
      check_status(segment, segment.status_beats[i], name);
    end
    if (segment.hold_cycles >= 0) begin
      hold_report(segment, name);
    end
    finish_stream(name);

    // check the edges and the words
    check_plan(segment, name);
    show_headers(name);
    check_meta(segment, previous_of(k, 0), name);
  endtask

  // runs

  task automatic run_plain();
    for (int k = 0; k < segments.size(); k++) begin
      run_segment(k, 0);
    end
  endtask

  // The interlock costs max(0, 12 - n) cycles at the start of a symbol that follows a processed symbol of n beats.
  // The lead-in symbol is never processed. The symbol start hold may add cycles while the phase loop has not yet
  // seen the end of the lead-in, which is tolerated for the second and third symbol after it.
  task automatic check_interlock_stalls(int k);
    int beats_per_symbol[$];
    int wanted;
    int extra;

    foreach (stalls_per_symbol[i]) begin
      beats_per_symbol.push_back(0);
    end
    foreach (beat_symbol[i]) begin
      beats_per_symbol[beat_symbol[i]]++;
    end
    foreach (stalls_per_symbol[i]) begin
      wanted = (i <= 1) ? 0 : 12 - beats_per_symbol[i - 1];
      wanted = (wanted < 0) ? 0 : wanted;
      extra = stalls_per_symbol[i] - wanted;
      if (extra != 0 && !(test_name == "grant1_25k" && (i == 2 || i == 3) && extra > 0 && extra <= 8)) begin
        fail($sformatf("seg%0d symbol %0d: %0d stall cycles, expected %0d", k, i, stalls_per_symbol[i], wanted));
      end
    end
    $display("%t seg%0d: %0d symbols, %0d stall cycles, by symbol %p", $realtime, k, stalls_per_symbol.size(),
             stall_cycles, stalls_per_symbol);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": begin
        run_plain();
        if (measured_span > 0) begin
          $display("FIGURE subcarrier_msps %0.2f", 2.0 * measured_beats / (measured_span / 1000.0));
        end
      end
      "grant2_25k", "grant1_25k": begin
        for (int k = 0; k < segments.size(); k++) begin
          run_segment(k, 0);
          check_interlock_stalls(k);
        end
      end
      "phase": begin
        gap_percent = 10;
        run_plain();
      end
      "grants": begin
        run_plain();
      end
      "backpressure": begin
        gap_percent = 5;
        for (int pass = 0; pass < 2; pass++) begin
          for (int k = 0; k < segments.size(); k++) begin
            $display("%t rpt_tready %0s", $realtime, pass == 0 ? "low in long stretches" : "random, high 30% of cycles");
            ready_mode = (pass == 0) ? READY_STRETCH : READY_RANDOM;
            ready_percent = 30;
            run_segment(k, 0);
            ready_mode = READY_ALWAYS;
          end
        end
      end
      "profile_race": begin
        for (int k = 0; k < segments.size(); k++) begin
          segment_data segment;
          bit          restarted;
          segment = segments[k];
          apply_writes(segment, restarted);
          if (!restarted && k > 0) begin
            reg_write(ADDR_CONTROL, 32'h1);
          end
          wait_restart_done();
          read_baselines();
          $display("%t seg%0d: traffic with host profile writes", $realtime, k);
          hammer_run = 1;
          start_stream(segment, 0);
          fork
            finish_stream($sformatf("seg%0d", k));
            profile_hammer(segment);
          join_any
          hammer_run = 0;
          while (hammer_busy) begin
            @(posedge fabric_clk);
          end
          check_meta(segment, previous_of(k, 0), $sformatf("seg%0d", k));
          check_profile_shadow();
        end
        $display("%t %0d host profile writes raced the lookup", $realtime, race_writes);
      end
      "restart": begin
        run_segment(0, 0);
        for (int k = 1; k <= segments.size(); k++) begin
          replay_until(segments[k - 1], $sformatf("seg%0d", k - 1));
          cut_with_restart(segments[k % segments.size()], $sformatf("seg%0d", k - 1));
          if (k < segments.size()) begin
            run_segment(k, 0);
          end else begin
            run_segment(0, 0);
          end
        end
        restart_in_drain(segments[0], 3);
      end
      "reset_core": begin
        run_segment(0, 0);
        for (int k = 1; k <= segments.size(); k++) begin
          replay_until(segments[k - 1], $sformatf("seg%0d", k - 1));
          cut_with_core_reset($sformatf("seg%0d", k - 1), 0);
          run_segment(k % segments.size(), 1);
        end
        hold_core_reset();
        sweep_core_reset(36);
      end
      "reset_sample": begin
        sample_injector_run = 1;
        fork
          run_plain();
          sample_injector();
        join_any
        sample_injector_run = 0;
        $display("%t %0d sample resets during traffic", $realtime, sample_resets);
      end
      "reset_fabric": begin
        for (int k = 0; k < segments.size(); k++) begin
          segment_data segment;
          bit          restarted;
          segment = segments[k];
          apply_writes(segment, restarted);
          if (!restarted && k > 0) begin
            reg_write(ADDR_CONTROL, 32'h1);
          end
          wait_restart_done();
          read_baselines();
          $display("%t seg%0d: traffic with register reads and fabric resets", $realtime, k);
          hammer_run = 1;
          start_stream(segment, 0);
          fork
            finish_stream($sformatf("seg%0d", k));
            fabric_hammer();
            fabric_injector();
          join_any
          hammer_run = 0;
          while (hammer_busy || !fabric_rst_n) begin
            @(posedge fabric_clk);
          end
          core_wait(20);
          check_meta(segment, previous_of(k, 0), $sformatf("seg%0d", k));
          $display("%t seg%0d: %0d register reads, %0d fabric resets so far", $realtime, k, hammer_reads, fabric_resets);
        end
        sweep_fabric_reset(36);
      end
      "reset_all": begin
        run_segment(0, 0);
        for (int k = 1; k <= segments.size(); k++) begin
          replay_until(segments[k - 1], $sformatf("seg%0d", k - 1));
          cut_with_core_reset($sformatf("seg%0d", k - 1), 1);
          run_segment(k % segments.size(), 1);
        end
      end
      "frame_hold": begin
        run_frame_hold();
      end
      "short_frames": begin
        for (int k = 0; k < segments.size(); k++) begin
          run_timed_segment(k);
        end
      end
      "window_write": begin
        for (int k = 0; k < segments.size(); k++) begin
          if (segments[k].cut_address.size() > 0) begin
            run_cut_segment(k);
          end else begin
            run_segment(k, 0);
          end
        end
      end
      default: begin
        fail({"unknown run '", test_name, "'"});
      end
    endcase
  endtask

  // watchdog
  initial begin
    void'($value$plusargs("timeout_us=%f", timeout_us));
    #(timeout_us * 1000.0);
    $display("%t ERROR: watchdog: the run did not end within %0.0f us", $realtime, timeout_us);
    $display("BENCH FAIL watchdog after %0.0f us", timeout_us);
    $finish;
  end

  initial begin
    string run_list;
    string run_names[$];
    int    start;
    int    errors_before;

    // +test names one run or several, separated by commas
    if (!$value$plusargs("test=%s", run_list)) begin
      run_list = "workload";
    end
    start = 0;
    for (int i = 0; i <= run_list.len(); i++) begin
      if (i == run_list.len() || run_list[i] == ",") begin
        run_names.push_back(run_list.substr(start, i - 1));
        start = i + 1;
      end
    end
    test_name = run_names[0];
    void'($value$plusargs("cases=%s", cases_folder));
    trace_ahb = $test$plusargs("trace_ahb");

    // seed from the first run's name, so that it plays as it does alone
    seed = 0;
    foreach (test_name[i]) begin
      seed = seed * 31 + test_name[i];
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);
    foreach (profile_known[i]) begin
      profile_known[i] = 0;
    end
    $display("%t run %s, seed %0d, core period %0.3f ns", $realtime, run_list, seed, core_period);

    load_segments();
    power_on_reset();
    if (errors == 0) begin
      check_register_map();
      foreach (run_names[r]) begin
        if (r > 0) begin
          test_name = run_names[r];
          $display("%t run %s", $realtime, test_name);
          segments.delete();
          load_segments();
        end
        errors_before = errors;
        run_test();
        $display("%t run %s: %0d errors", $realtime, test_name, errors - errors_before);
      end
    end

    $display("%t capture bus: %0d words passed, %0d dropped in sample reset, %0d errors", $realtime,
             capture_passed, capture_dropped, capture_errors);
    $display("%t %0d report words, %0d AHB transfers (%0d ERROR), %0d core cycles", $realtime,
             words_total, ahb_transfers, ahb_errors_seen, core_cycles);
    if (capture_errors > 0) begin
      fail($sformatf("%0d capture bus errors", capture_errors));
    end
    if (errors > 0) begin
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
