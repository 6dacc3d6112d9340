// Grant and profile unit testbench

module grant_tb;
  import mer_pkg::*;

  parameter int LANES = 2;

  localparam int THETA_DELAY = 16;

  typedef struct packed {
    beat_info_t                  info;
    logic      [11-LANES:0]      address;
    sub_info_t [LANES-1:0]       sub;
    logic      [LANES-1:0][23:0] x;
  } record_t;

  typedef struct packed {
    logic [13:0] sid;
    logic [7:0]  first;
    logic [5:0]  count_m1;
    logic        probe;
    logic        parity;
  } grant_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // stream and grant ports
  logic        sc_tvalid = 1'b0;
  logic        sc_tready;
  logic [47:0] sc_tdata = '0;
  logic [15:0] sc_tuser = '0;
  logic        sc_tlast = 1'b0;
  logic        gnt_valid = 1'b0;
  logic        gnt_ready;
  logic [31:0] gnt_data = '0;

  // configuration
  logic [13:0] cfg_sid = 14'd5;
  logic [7:0]  cfg_window = 8'd0;
  logic        cfg_msize = 1'b0;
  logic [7:0]  cfg_report_every = 8'd0;
  logic        cfg_report_burst_end = 1'b1;
  logic        restart_req = 1'b0;
  logic        fifo_stop = 1'b0;
  logic [2:0]  theta_count = 3'd0;

  // host port
  logic        host_valid = 1'b0;
  logic        host_write = 1'b0;
  logic [10:0] host_addr = '0;
  logic [7:0]  host_wdata = '0;
  logic        host_done;
  logic [7:0]  host_rdata;

  // unit outputs
  logic                   beat_valid;
  logic [63:0]            beat_data;
  logic                   stall;
  logic                   hold;
  logic                   stall_cycle;
  beat_info_t             gp_info;
  logic [11-LANES:0]      gp_address;
  sub_info_t [LANES-1:0]  gp_sub;
  logic [LANES-1:0][23:0] gp_x;
  logic                   restart;
  logic                   clear_en;
  logic [8:0]             clear_addr;
  logic                   status_busy;
  logic                   status_parity;
  logic                   status_fifo_full;
  logic                   grant_written;
  logic                   frame_accept;

  assign frame_accept = sc_tvalid & sc_tready & sc_tuser[12] & sc_tuser[15];

  mer_ingress u_ingress (
    .clk         (clk),
    .rst_n       (rst_n),
    .sc_tvalid   (sc_tvalid),
    .sc_tready   (sc_tready),
    .sc_tdata    (sc_tdata),
    .sc_tuser    (sc_tuser),
    .sc_tlast    (sc_tlast),
    .hold        (hold),
    .stall       (stall),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .stall_cycle (stall_cycle)
  );

  mer_grant_profile #(.LANES(LANES)) u_grant (
    .clk                  (clk),
    .rst_n                (rst_n),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .frame_accept         (frame_accept),
    .stall                (stall),
    .hold                 (hold),
    .gnt_valid            (gnt_valid),
    .gnt_ready            (gnt_ready),
    .gnt_data             (gnt_data),
    .cfg_sid              (cfg_sid),
    .cfg_window           (cfg_window),
    .cfg_msize            (cfg_msize),
    .cfg_report_every     (cfg_report_every),
    .cfg_report_burst_end (cfg_report_burst_end),
    .restart_req          (restart_req),
    .fifo_stop            (fifo_stop),
    .theta_count          (theta_count),
    .host_valid           (host_valid),
    .host_write           (host_write),
    .host_addr            (host_addr),
    .host_wdata           (host_wdata),
    .host_done            (host_done),
    .host_rdata           (host_rdata),
    .gp_info              (gp_info),
    .gp_address           (gp_address),
    .gp_sub               (gp_sub),
    .gp_x                 (gp_x),
    .restart              (restart),
    .clear_en             (clear_en),
    .clear_addr           (clear_addr),
    .status_busy          (status_busy),
    .status_parity        (status_parity),
    .status_fifo_full     (status_fifo_full),
    .grant_written        (grant_written)
  );

  // bench state
  logic [64:0] beat_queue[$];
  logic [31:0] grant_queue[$];
  logic [31:0] grant_later[$];
  logic        grants_held = 1'b0;
  record_t     expect_queue[$];
  int          errors = 0;
  int          records = 0;
  int          stalls = 0;
  int          collisions = 0;
  int          cycle = 0;
  logic        theta_freeze = 1'b0;
  logic [2:0]  sym_ends = '0;
  logic [2:0]  theta_pipe[THETA_DELAY];
  logic [7:0]  profile[2048];
  logic        race_offset_on = 1'b0;
  logic [10:0] race_offset = '0;
  logic [3:0]  race_old = '0;
  logic [3:0]  race_new = '0;
  int          race_new_seen = 0;
  logic        seen_beat[int];
  int          grant_edges[$];
  int          frame_edges[$];

  // reference of the record-level rules
  logic [1:0][255:0] model_granted;
  logic [1:0][255:0] model_probe;
  logic              model_active;
  logic              model_parity;
  grant_t            model_pending[$];
  logic [11:0]       model_sym_next;
  logic [11:0]       model_sym_cur;
  logic              model_report;
  logic [7:0]        model_down;

  // count the cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // drive the subcarrier stream
  always @(posedge clk) begin
    if (sc_tvalid && sc_tready) begin
      void'(beat_queue.pop_front());
    end
    if (sc_tvalid && !sc_tready) begin
      stalls <= stalls + 1;
    end
  end

  always @(posedge clk) begin
    #1;
    if (beat_queue.size() != 0) begin
      sc_tvalid <= 1'b1;
      {sc_tlast, sc_tuser, sc_tdata} <= beat_queue[0];
    end else begin
      sc_tvalid <= 1'b0;
    end
  end

  // drive the grants
  always @(posedge clk) begin
    if (gnt_valid && gnt_ready) begin
      void'(grant_queue.pop_front());
    end
    #1;
    if (grant_queue.size() != 0) begin
      gnt_valid <= 1'b1;
      gnt_data  <= grant_queue[0];
    end else begin
      gnt_valid <= 1'b0;
    end
  end

  // follow the pilot angle count of the phase tracker
  always @(posedge clk or negedge rst_n) begin
    if (restart || !rst_n) begin
      sym_ends <= '0;
      for (int k = 0; k < THETA_DELAY; k++) begin
        theta_pipe[k] <= '0;
      end
    end else begin
      if (gp_info.rec && gp_info.sym_end) begin
        sym_ends <= sym_ends + 3'd1;
      end
      theta_pipe[0] <= sym_ends;
      for (int k = 1; k < THETA_DELAY; k++) begin
        theta_pipe[k] <= theta_pipe[k-1];
      end
    end
    if (!rst_n) begin
      theta_count <= '0;
    end else if (!theta_freeze) begin
      theta_count <= theta_pipe[THETA_DELAY-1];
    end
  end

  // check every issued record
  always @(posedge clk) begin
    record_t got;
    record_t want;
    if (rst_n && gp_info.rec) begin
      got.info    = gp_info;
      got.address = gp_address;
      got.sub     = gp_sub;
      got.x    = gp_x;
      records <= records + 1;
      if (expect_queue.size() == 0) begin
        errors <= errors + 1;
        $display("ERROR cycle %0d: unexpected record index %0d", cycle, gp_info.index);
      end else begin
        want = expect_queue.pop_front();
        if (race_offset_on) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (want.info.beat && race_lane_offset(want.address, lane) == race_offset) begin
              if (got.sub[lane].loading == race_new) begin
                race_new_seen = race_new_seen + 1;
              end else if (got.sub[lane].loading != race_old || race_new_seen != 0) begin
                errors <= errors + 1;
                $display("ERROR cycle %0d: raced entry read %0d", cycle, got.sub[lane].loading);
              end
              got.sub[lane] = want.sub[lane];
            end
          end
        end
        if (got != want) begin
          errors <= errors + 1;
          if (errors < 10) begin
            $display("ERROR cycle %0d: record mismatch", cycle);
            $display("  got  %p", got);
            $display("  want %p", want);
          end
        end
      end
    end
  end

  // check that no record flag shows without a record
  always @(posedge clk) begin
    if (rst_n && !gp_info.rec && (gp_info.beat || gp_info.sym_start || gp_info.sym_end || gp_info.report
                                  || gp_info.ms_first || gp_info.ms_last)) begin
      errors <= errors + 1;
      $display("ERROR cycle %0d: record flags without a record", cycle);
    end
  end

  // check that no port 1 read meets a port 0 write of its address
  always @(posedge clk) begin
    if (u_grant.host_collide && u_grant.host_busy) begin
      collisions <= collisions + 1;
    end
    if (same_cycle_race(u_grant.u_profile_even.host_en, u_grant.u_profile_even.host_write,
                        u_grant.u_profile_even.host_addr, u_grant.u_profile_even.lookup_en,
                        u_grant.u_profile_even.lookup_addr)
        || same_cycle_race(u_grant.u_profile_odd.host_en, u_grant.u_profile_odd.host_write,
                           u_grant.u_profile_odd.host_addr, u_grant.u_profile_odd.lookup_en,
                           u_grant.u_profile_odd.lookup_addr)) begin
      errors <= errors + 1;
      $display("ERROR cycle %0d: profile write and lookup of one entry in one cycle", cycle);
    end
  end

  // check that no grant is written in the cycle of a map swap
  // The write term does not exclude the swap cycle; only the frame start hold
  // keeps writes out of it. A grant written then would go into the copy that
  // the swap makes active, chosen by the parity from before the swap.
  always @(posedge clk) begin
    if (rst_n && u_grant.gnt_write && u_grant.swap) begin
      errors <= errors + 1;
      $display("ERROR cycle %0d: grant written in the cycle of a map swap", cycle);
    end
  end

  // note the processed beats by symbol count and index
  always @(posedge clk) begin
    if (rst_n && gp_info.rec && gp_info.beat) begin
      seen_beat[int'(gp_info.sym_count) * 4096 + int'(gp_info.index)] = 1'b1;
    end
  end

  // note the edges of grant and frame start handshakes
  always @(posedge clk) begin
    if (gnt_valid && gnt_ready) begin
      grant_edges.push_back(cycle);
    end
    if (frame_accept) begin
      frame_edges.push_back(cycle);
    end
  end

  function automatic logic same_cycle_race(logic host_en, logic write, logic [9:0] host_address,
                                           logic lookup_en, logic [9:0] lookup_address);
    return host_en && write && lookup_en && host_address == lookup_address;
  endfunction

  function automatic logic [10:0] race_lane_offset(logic [11-LANES:0] address, int lane);
    return (LANES == 2) ? {address, 1'(lane)} : 11'(address);
  endfunction

  // profile byte of every offset
  function automatic logic [7:0] profile_value(int n);
    logic [7:0] value;
    value[3:0] = 4'(n % 15);
    value[4]   = (n % 11 == 0);
    value[5]   = (n % 22 == 0);
    value[6]   = (n % 13 == 5);
    value[7]   = n[0];
    return value;
  endfunction

  function automatic sub_info_t model_sub(logic granted, logic probe, logic [10:0] offset);
    sub_info_t  sub;
    logic [7:0] value;
    value         = profile[offset];
    sub.upd       = granted & ~value[6] & (probe | value[4] | (value[3:0] >= 1 && value[3:0] <= 12));
    sub.probe     = probe;
    sub.pilot     = granted & value[4];
    sub.pilot_neg = granted & value[5];
    sub.loading   = granted ? value[3:0] : 4'd0;
    return sub;
  endfunction

  // apply waiting grants as far as the frame parity allows
  task automatic model_grants();
    grant_t head;
    while (model_pending.size() != 0) begin
      head = model_pending[0];
      if (head.sid != cfg_sid) begin
        void'(model_pending.pop_front());
      end else if (head.parity != model_parity) begin
        for (int m = int'(head.first); m <= int'(head.first) + int'(head.count_m1) && m < 256; m++) begin
          model_granted[!model_active][m] = 1'b1;
          if (head.probe) begin
            model_probe[!model_active][m] = 1'b1;
          end
        end
        void'(model_pending.pop_front());
      end else begin
        break;
      end
    end
  endtask

  task automatic model_restart();
    model_granted  = '0;
    model_probe    = '0;
    model_active   = 1'b0;
    model_parity   = 1'b1;
    model_sym_next = '0;
    model_sym_cur  = '0;
    model_report   = 1'b0;
    model_down     = '0;
    model_pending.delete();
  endtask

  // queue a beat and its expected records
  task automatic send_beat(logic [11:0] index, logic sym_start, logic frame_start,
                           logic burst_end, logic last);
    logic [15:0] user;
    logic [47:0] data;
    logic [11:0] start;
    logic        in_window;
    logic [10:0] offset;
    logic [7:0]  minislot;
    logic        granted;
    logic        probe;
    logic        report_now;
    logic [11:0] sym_count;
    record_t     want;

    // the burst start bit has no effect, so it takes random values
    user  = {frame_start, burst_end, 1'($urandom), sym_start, index};
    data  = {$urandom(), $urandom()};
    start = {cfg_window, 4'd0};
    beat_queue.push_back({last, user, data});

    if (sym_start && frame_start) begin
      model_active = !model_active;
      model_granted[!model_active] = '0;
      model_probe[!model_active]   = '0;
      model_parity = !model_parity;
      model_grants();
    end

    report_now = model_report;
    sym_count  = model_sym_cur;
    if (sym_start) begin
      report_now = ((cfg_report_every != 0) && (model_down == 0)) || (cfg_report_burst_end && burst_end);
      sym_count  = model_sym_next;
      model_report   = report_now;
      model_sym_cur  = model_sym_next;
      model_sym_next = model_sym_next + 12'd1;
      model_down     = (model_down == 0) ? cfg_report_every - 8'd1 : model_down - 8'd1;
    end

    in_window = (index >= start) && (index - start < 12'd2048);
    offset    = 11'(index - start);
    minislot  = cfg_msize ? 8'(offset >> 4) : 8'(offset >> 3);
    granted   = in_window && model_granted[model_active][minislot];
    probe     = granted && model_probe[model_active][minislot];

    for (int part = 0; part < 3 - LANES; part++) begin
      want = '0;
      want.info.rec       = 1'b1;
      want.info.beat      = granted;
      want.info.sym_start = sym_start && part == 0;
      want.info.sym_end   = last && part == 2 - LANES;
      want.info.report    = report_now;
      want.info.sym_count = sym_count;
      want.info.index     = index;
      want.address        = (12 - LANES)'((offset | 11'(part)) >> (LANES - 1));
      want.info.minislot  = minislot;
      want.info.ms_first  = part == 0 && (cfg_msize ? offset[3:1] == 3'd0 : offset[2:1] == 2'd0);
      want.info.ms_last   = part == 2 - LANES && (cfg_msize ? offset[3:1] == 3'd7 : offset[2:1] == 2'd3);
      if (LANES == 2) begin
        want.sub[0] = model_sub(granted, probe, offset);
        want.sub[LANES-1] = model_sub(granted, probe, offset | 11'd1);
        want.x[0] = data[23:0];
        want.x[LANES-1] = data[47:24];
      end else begin
        want.sub[0] = model_sub(granted, probe, offset | 11'(part));
        want.x[0] = part == 0 ? data[23:0] : data[47:24];
      end
      expect_queue.push_back(want);
    end
  endtask

  // queue one symbol of evenly spaced subcarriers
  task automatic send_symbol(int first_index, int beats, logic frame_start, logic burst_end);
    for (int k = 0; k < beats; k++) begin
      send_beat(12'(first_index + 2 * k), k == 0, frame_start, burst_end, k == beats - 1);
    end
  endtask

  task automatic send_grant(int sid, int first, int count, logic probe, logic parity);
    grant_t grant;
    grant.sid      = 14'(sid);
    grant.first    = 8'(first);
    grant.count_m1 = 6'(count - 1);
    grant.probe    = probe;
    grant.parity   = parity;
    if (grants_held) begin
      grant_later.push_back({2'b00, grant.parity, grant.probe, grant.count_m1, grant.first, grant.sid});
    end else begin
      grant_queue.push_back({2'b00, grant.parity, grant.probe, grant.count_m1, grant.first, grant.sid});
    end
    model_pending.push_back(grant);
    model_grants();
  endtask

  // offer the grants that the reference has already applied
  task automatic release_grants();
    while (grant_later.size() != 0) begin
      grant_queue.push_back(grant_later.pop_front());
    end
    grants_held = 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // wait until every queued beat has left the unit
  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 8) begin
      @(posedge clk);
      if (beat_queue.size() == 0 && !beat_valid && !u_grant.decode_valid && !u_grant.cand_valid
          && !gp_info.rec) begin
        quiet = quiet + 1;
      end else begin
        quiet = 0;
      end
    end
    if (expect_queue.size() != 0) begin
      errors = errors + 1;
      $display("ERROR: %0d records missing", expect_queue.size());
      expect_queue.delete();
    end
  endtask

  task automatic host_access(logic write, logic [10:0] address, logic [7:0] data);
    @(posedge clk);
    #1;
    host_valid <= 1'b1;
    host_write <= write;
    host_addr  <= address;
    host_wdata <= data;
    do begin
      @(posedge clk);
    end while (!host_done);
    #1;
    host_valid <= 1'b0;
  endtask

  // restart the unit and time its walk
  task automatic do_restart();
    int walk;
    @(posedge clk);
    #1;
    restart_req <= 1'b1;
    @(posedge clk);
    #1;
    restart_req <= 1'b0;
    model_restart();
    walk = 0;
    while (!sc_tready) begin
      @(posedge clk);
      if (clear_en) begin
        if (clear_addr != 9'(walk)) begin
          errors = errors + 1;
          $display("ERROR: walk address %0d, expected %0d", clear_addr, walk);
        end
        walk = walk + 1;
      end
      if (gnt_ready && !sc_tready) begin
        errors = errors + 1;
        $display("ERROR: gnt_ready high during restart");
      end
    end
    if (walk != 512) begin
      errors = errors + 1;
      $display("ERROR: walk took %0d cycles", walk);
    end
  endtask

  // restart before a case of the frame tests
  task automatic start_frames();
    do_restart();
    seen_beat.delete();
    grant_edges.delete();
    frame_edges.delete();
  endtask

  // wait for a frame start beat of this index to meet sc_tready
  // The task returns between the edges, before the edge that accepts the
  // beat, so a grant or beat queued now is offered from the edge after it.
  task automatic wait_frame_offer(logic [11:0] index);
    int waited;
    waited = 0;
    #2;
    while (!(frame_accept && sc_tuser[11:0] == index) && waited < 1000) begin
      @(posedge clk);
      #2;
      waited = waited + 1;
    end
    check(waited < 1000, $sformatf("frame start beat of index %0d never offered", index));
  endtask

  // wait for STATUS parity to read a frame start
  task automatic wait_parity(logic parity);
    int waited;
    waited = 0;
    while (status_parity != parity && waited < 100) begin
      @(posedge clk);
      waited = waited + 1;
    end
    check(status_parity == parity, "STATUS parity of the new frame not seen");
  endtask

  // count the processed beats of a frame, each frame being one symbol
  function automatic int frame_beats(int frame);
    int count;
    count = 0;
    foreach (seen_beat[key]) begin
      if (key / 4096 == frame) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // list the processed beats of the first frames
  function automatic string frame_counts(int frames);
    string text;
    text = "";
    for (int frame = 0; frame < frames; frame++) begin
      text = {text, $sformatf(" %0d", frame_beats(frame))};
    end
    return text;
  endfunction

  // check that a frame processed this run of beats and no other
  function automatic void check_frame(string name, int frame, int first_index, int beats);
    int found;
    found = 0;
    for (int k = 0; k < beats; k++) begin
      if (seen_beat.exists(frame * 4096 + first_index + 2 * k)) begin
        found = found + 1;
      end
    end
    if (found != beats || frame_beats(frame) != beats) begin
      errors = errors + 1;
      if (beats == 0) begin
        $display("ERROR cycle %0d: %s: frame %0d processed %0d beats, expected none",
                 cycle, name, frame, frame_beats(frame));
      end else begin
        $display("ERROR cycle %0d: %s: frame %0d processed %0d of %0d beats from index %0d (index %0d %s) and %0d others",
                 cycle, name, frame, found, beats, first_index, first_index,
                 seen_beat.exists(frame * 4096 + first_index) ? "processed" : "not processed",
                 frame_beats(frame) - found);
      end
    end
  endfunction

  function automatic void check(logic condition, string message);
    if (!condition) begin
      errors = errors + 1;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  initial begin
    int ready_cycle;
    int grants_seen;
    int count_before;
    int release_cycle;
    string name;
    logic stop_seen[int];

    if ($test$plusargs("no_delay")) begin
      force u_grant.host_collide = 1'b0;
    end
    model_restart();

    // reset and walk
    $display("grant_tb: LANES=%0d, reset", LANES);
    wait_cycles(4);
    rst_n = 1'b1;
    ready_cycle = cycle;
    while (!sc_tready) begin
      @(posedge clk);
      check(!gnt_ready || sc_tready, "gnt_ready high during the walk");
    end
    $display("grant_tb: sc_tready after %0d cycles of walk", cycle - ready_cycle);
    check(cycle - ready_cycle >= 512, "walk shorter than 512 cycles");

    // profile table through the host port
    $display("grant_tb: loading 2048 profile entries");
    for (int n = 0; n < 2048; n++) begin
      profile[n] = profile_value(n);
      host_access(1'b1, 11'(n), profile[n]);
    end
    for (int n = 0; n < 2048; n = n + 97) begin
      host_access(1'b0, 11'(n), 8'd0);
      check(host_rdata == profile[n], $sformatf("profile read back at %0d", n));
    end

    // grant FIFO, SID filter and frame parity
    $display("grant_tb: grant FIFO and frame parity");
    send_grant(5, 1, 2, 1'b0, 1'b1);
    send_grant(7, 3, 1, 1'b0, 1'b0);
    send_grant(5, 5, 1, 1'b1, 1'b1);
    send_grant(5, 0, 1, 1'b0, 1'b1);
    send_grant(5, 8, 2, 1'b0, 1'b0);
    wait_cycles(20);
    check(status_fifo_full, "grant FIFO not full with its head held");
    check(!gnt_ready, "gnt_ready high with a full FIFO");
    check(grant_queue.size() == 1, "fifth grant accepted");
    count_before = records;
    send_symbol(0, 40, 1'b1, 1'b0);
    send_symbol(0, 40, 1'b0, 1'b0);
    send_symbol(0, 40, 1'b1, 1'b0);
    send_symbol(0, 40, 1'b1, 1'b1);
    drain();
    check(grant_queue.size() == 0, "grants left behind");
    check(records - count_before == 160 * (3 - LANES), "record count of the parity test");
    $display("grant_tb: %0d records, %0d errors", records, errors);

    // window, minislot fields and report marking
    $display("grant_tb: window at 32, report every 3rd symbol");
    cfg_window = 8'd2;
    cfg_report_every = 8'd3;
    do_restart();
    check(status_parity, "parity not 1 after restart");
    send_grant(5, 0, 64, 1'b0, 1'b0);
    send_grant(5, 64, 64, 1'b1, 1'b0);
    send_grant(5, 128, 64, 1'b0, 1'b0);
    send_grant(5, 200, 64, 1'b0, 1'b0);
    send_grant(5, 250, 10, 1'b1, 1'b0);
    wait_cycles(10);
    send_symbol(0, 1056, 1'b1, 1'b0);
    for (int s = 0; s < 5; s++) begin
      send_symbol(4000 - 40 * s, 20, 1'b0, s == 3);
    end
    drain();
    cfg_msize = 1'b1;
    send_symbol(2000, 60, 1'b0, 1'b0);
    drain();
    cfg_msize = 1'b0;
    $display("grant_tb: %0d records, %0d errors", records, errors);

    // interlock with one minislot of 8 beats
    $display("grant_tb: interlock, one minislot a symbol");
    cfg_window = 8'd0;
    cfg_msize = 1'b1;
    cfg_report_every = 8'd0;
    do_restart();
    send_grant(5, 0, 1, 1'b0, 1'b0);
    wait_cycles(10);
    stalls = 0;
    send_symbol(0, 8, 1'b1, 1'b0);
    for (int s = 0; s < 20; s++) begin
      send_symbol(0, 8, 1'b0, 1'b0);
    end
    drain();
    $display("grant_tb: %0d stall cycles over 20 symbol boundaries", stalls);
    if (LANES == 2) begin
      check(stalls == 80, "one-minislot symbols must stall 4 cycles each");
    end

    // two minislots do not stall
    $display("grant_tb: interlock, two minislots a symbol");
    do_restart();
    send_grant(5, 0, 2, 1'b0, 1'b0);
    wait_cycles(10);
    stalls = 0;
    send_symbol(0, 16, 1'b1, 1'b0);
    for (int s = 0; s < 20; s++) begin
      send_symbol(0, 16, 1'b0, 1'b0);
    end
    drain();
    $display("grant_tb: %0d stall cycles", stalls);
    if (LANES == 2) begin
      check(stalls == 0, "two-minislot symbols must not stall");
    end

    // symbol start waits for the pilot angle count
    $display("grant_tb: symbol start rule");
    do_restart();
    theta_freeze = 1'b1;
    theta_count = 3'd0;
    count_before = records;
    for (int s = 0; s < 5; s++) begin
      send_symbol(100, 8, 1'b0, 1'b0);
    end
    wait_cycles(200);
    check(records - count_before == 24 * (3 - LANES), "only symbols 0 to 2 may pass with no pilot angle");
    @(posedge clk);
    #1;
    theta_count = 3'd1;
    release_cycle = cycle;
    while (!(gp_info.rec && gp_info.sym_start)) begin
      @(posedge clk);
    end
    $display("grant_tb: symbol 3 issued %0d cycles after theta_count rose", cycle - release_cycle);
    check(cycle - release_cycle == 2, "symbol 3 must issue in the cycle theta_count rises");
    theta_freeze = 1'b0;
    drain();
    check(records - count_before == 40 * (3 - LANES), "symbols held after the pilot angles");

    // grants accepted while a frame start beat waits in the unit
    // A frame start counts for the grants from the edge that accepts its beat
    // at the port, so these grants are for the frame after next, and the
    // reference takes them after the frame start.
    $display("grant_tb: grants accepted while a frame start waits");
    cfg_msize = 1'b0;
    for (int gap = 1; gap < 12; gap++) begin
      do_restart();
      send_grant(5, 0, 4, 1'b0, 1'b0);
      wait_cycles(10);
      send_symbol(0, 8, 1'b1, 1'b0);
      send_symbol(0, 8, 1'b0, 1'b0);
      send_symbol(0, 8, 1'b0, 1'b0);
      drain();

      // waiting in the candidate register, held by the pilot angle count
      theta_freeze = 1'b1;
      theta_count = 3'd0;
      grants_held = 1'b1;
      send_symbol(16, 8, 1'b1, 1'b0);
      send_grant(5, 2, 1, 1'b1, 1'b1);
      send_grant(5, 5, 1, 1'b0, 1'b1);
      wait_cycles(30);
      check(u_grant.cand_valid && u_grant.cand_frame_start, "frame start not waiting");
      check(status_parity == 1'b1, "STATUS parity does not follow the accepted frame start");
      release_grants();
      wait_cycles(gap + 2);
      theta_freeze = 1'b0;
      drain();

      // waiting in the decode stage behind a beat held by the FIFO stop
      @(posedge clk);
      #1;
      fifo_stop = 1'b1;
      send_symbol(64, 1, 1'b0, 1'b0);
      grants_held = 1'b1;
      send_symbol(16, 8, 1'b1, 1'b0);
      send_grant(5, 2, 2, 1'b1, 1'b0);
      send_symbol(32, 8, 1'b0, 1'b0);
      wait_cycles(20);
      check(u_grant.decode_valid && u_grant.decode_frame_start, "frame start not in the decode stage");
      release_grants();
      wait_cycles(gap);
      #1;
      fifo_stop = 1'b0;
      drain();

      // a frame start that takes the grant of the decode stage test, which
      // is for the frame after next, into the spare map
      send_symbol(64, 4, 1'b1, 1'b0);
      drain();

      // frame starts back to back, the second reads the copy being cleared
      send_grant(5, 8, 1, 1'b0, 1'b0);
      wait_cycles(10);
      send_symbol(64, 1, 1'b1, 1'b0);
      send_symbol(64, 1, 1'b1, 1'b0);
      send_symbol(64, 4, 1'b1, 1'b0);
      drain();
    end
    $display("grant_tb: %0d records, %0d errors", records, errors);

    // a write to SID and WINDOW while accepted beats wait in the unit
    // The register file changes the value when the write executes and asks
    // for the restart a cycle later. The four beats held by the FIFO stop
    // belong to the run that the write ends: the reference decodes them with
    // the old window and filters the grant at the head with the old SID.
    $display("grant_tb: SID and window written while accepted beats wait");
    cfg_msize = 1'b0;
    cfg_window = 8'd2;
    do_restart();
    send_grant(5, 0, 16, 1'b0, 1'b0);
    wait_cycles(10);
    send_symbol(32, 8, 1'b1, 1'b0);
    drain();
    @(posedge clk);
    #1;
    fifo_stop = 1'b1;
    // for the frame after next: it waits at the head until frame A starts
    send_grant(5, 4, 4, 1'b0, 1'b0);
    wait_cycles(4);
    send_symbol(40, 3, 1'b1, 1'b0);
    send_symbol(64, 1, 1'b1, 1'b0);
    wait_cycles(20);
    check(beat_queue.size() == 0, "the four beats not accepted");
    @(posedge clk);
    #1;
    cfg_sid = 14'd6;
    cfg_window = 8'd0;
    @(posedge clk);
    #1;
    restart_req <= 1'b1;
    @(posedge clk);
    #1;
    restart_req <= 1'b0;
    wait_cycles(6);
    fifo_stop = 1'b0;
    drain();
    while (!sc_tready) begin
      @(posedge clk);
    end
    model_restart();
    cfg_sid = 14'd5;
    $display("grant_tb: %0d records, %0d errors", records, errors);

    // host write racing the lookup of the same entry
    $display("grant_tb: profile write racing its lookup");
    cfg_msize = 1'b0;
    do_restart();
    send_grant(5, 0, 4, 1'b0, 1'b0);
    wait_cycles(10);
    send_symbol(0, 16, 1'b1, 1'b0);
    drain();
    race_offset = 11'd4;
    for (int trial = 0; trial < 64; trial++) begin
      race_old       = profile[race_offset][3:0];
      race_new       = (race_old == 4'd9) ? 4'd10 : 4'd9;
      race_new_seen  = 0;
      race_offset_on = 1'b1;
      for (int s = 0; s < 6; s++) begin
        send_symbol(0, 16, 1'b0, 1'b0);
      end
      wait_cycles(6 + trial % 32);
      profile[race_offset][3:0] = race_new;
      host_access(1'b1, race_offset, profile[race_offset]);
      drain();
      race_offset_on = 1'b0;
      check(race_new_seen != 0, "new profile entry never read");
    end
    $display("grant_tb: %0d delayed host writes", collisions);
    check(collisions != 0, "no host write met its lookup");

    // reset pulse between two edges with a symbol start in flight
    $display("grant_tb: short reset with records in flight");
    cfg_report_every = 8'd1;
    send_grant(5, 0, 4, 1'b0, 1'b0);
    wait_cycles(10);
    send_symbol(0, 16, 1'b1, 1'b1);
    while (!u_grant.sym_issue) begin
      @(posedge clk);
    end
    #2;
    rst_n = 1'b0;
    beat_queue.delete();
    grant_queue.delete();
    expect_queue.delete();
    model_restart();
    #2;
    rst_n = 1'b1;
    while (!sc_tready) begin
      @(posedge clk);
    end
    send_grant(5, 0, 4, 1'b0, 1'b0);
    wait_cycles(10);
    send_symbol(0, 16, 1'b1, 1'b0);
    drain();
    $display("grant_tb: %0d records, %0d errors", records, errors);

    // check which frame a grant goes to behind short frames
    // Every frame here is one symbol, so the symbol count of a record names
    // its frame. The reference takes grants and frame starts in the order of
    // their handshakes, so each one is queued just before its edge.
    $display("grant_tb: grants behind short frames");
    cfg_sid = 14'd400;
    cfg_window = 8'd0;
    cfg_msize = 1'b0;
    cfg_report_every = 8'd0;

    // run case A, a grant for the frame after next behind frame 1 of one or two beats
    for (int length = 1; length <= 2; length++) begin
      for (int gap = 20; gap <= 60; gap = gap + 40) begin
        name = $sformatf("case A, frame 1 of %s, gap %0d", length == 1 ? string'("one beat") : string'("two beats"), gap);
        start_frames();
        send_grant(400, 0, 4, 1'b0, 1'b0);
        wait_cycles(10);

        // send frame 0 and, while it runs, a grant for frame 2
        send_symbol(0, 16, 1'b1, 1'b0);
        wait_parity(1'b0);
        send_grant(400, 10, 1, 1'b0, 1'b0);
        wait_cycles(gap);

        // send frames 1 to 4 back to back
        send_symbol(3000, length, 1'b1, 1'b0);
        for (int frame = 2; frame <= 4; frame++) begin
          send_symbol(80, 4, 1'b1, 1'b0);
        end
        drain();
        $display("grant_tb: %s: beats processed by frame%s", name, frame_counts(5));
        check_frame(name, 0, 0, 16);
        check_frame(name, 1, 0, 0);
        check_frame(name, 2, 80, 4);
        check_frame(name, 3, 0, 0);
        check_frame(name, 4, 0, 0);
      end
    end

    // run case B, a grant for the next frame while the FIFO stop holds frame 1's start beat
    // The run without the stop must give the same frames, since the report
    // words may not depend on rpt_tready.
    for (int stopped = 1; stopped >= 0; stopped--) begin
      name = stopped ? "case B, FIFO stop" : "case B, no stop";
      start_frames();
      send_grant(400, 0, 40, 1'b0, 1'b0);
      wait_cycles(10);

      // send frames 0 and 1 back to back
      for (int k = 0; k < 48; k++) begin
        send_beat(12'(2 * k), k == 0, k == 0, 1'b0, 1'b0);
      end
      for (int k = 0; k < 4; k++) begin
        send_beat(12'(2400 + 2 * k), 1'b0, 1'b0, 1'b0, k == 3);
      end
      send_symbol(3000, 1, 1'b1, 1'b0);

      // accept the grant at the edge after frame 1's start, then raise the stop
      wait_frame_offer(12'd3000);
      send_grant(400, 45, 1, 1'b0, 1'b0);
      @(posedge clk);
      #2;
      fifo_stop = stopped;

      // offer frame 2's start beat two edges after the grant, then frames 3 and 4
      @(posedge clk);
      #2;
      for (int frame = 2; frame <= 4; frame++) begin
        for (int k = 0; k < 8; k++) begin
          send_beat(12'(k < 4 ? 2 * k : 360 + 2 * (k - 4)), k == 0, k == 0, 1'b0, k == 7);
        end
      end

      // release the stop 150 cycles later
      if (stopped) begin
        wait_cycles(150);
        check(!sc_tready, "ingress not held by the FIFO stop");
        check(u_grant.frame_pending != 3'd0, "frame 1's start beat issued under the FIFO stop");
        #1;
        fifo_stop = 1'b0;
      end
      drain();
      $display("grant_tb: %s: frame 1's start beat, grant and frame 2's start beat at edges 0, %0d and %0d",
               name, grant_edges[1] - frame_edges[1], frame_edges[2] - frame_edges[1]);
      check(frame_edges[2] > grant_edges[1], "grant of case B not accepted before frame 2's start beat");
      $display("grant_tb: %s: beats processed by frame%s", name, frame_counts(5));
      check_frame(name, 0, 0, 48);
      check_frame(name, 1, 0, 0);
      check_frame(name, 2, 360, 4);
      check_frame(name, 3, 0, 0);
      check_frame(name, 4, 0, 0);
      if (stopped) begin
        stop_seen = seen_beat;
      end
    end

    // compare the runs with and without the stop
    check(stop_seen.size() == seen_beat.size(), "case B: processed beats depend on the FIFO stop");
    foreach (stop_seen[key]) begin
      check(seen_beat.exists(key), $sformatf("case B: frame %0d index %0d processed only under the FIFO stop",
                                             key / 4096, key % 4096));
    end

    // run case C, three grants queued behind frame 1 of three beats
    name = "case C";
    start_frames();
    send_grant(400, 0, 4, 1'b0, 1'b0);
    wait_cycles(10);
    send_symbol(0, 16, 1'b1, 1'b0);
    drain();
    send_symbol(3000, 3, 1'b1, 1'b0);

    // accept grants at the three edges after frame 1's start, frame 2's at the next
    wait_frame_offer(12'd3000);
    send_grant(400, 12, 1, 1'b0, 1'b0);
    send_grant(400, 13, 1, 1'b0, 1'b0);
    send_grant(400, 20, 1, 1'b0, 1'b0);
    wait_cycles(3);
    #2;
    send_symbol(160, 4, 1'b1, 1'b0);
    wait_frame_offer(12'd160);

    // queue parity 1 grants the same way behind frame 2 of four beats
    // Frame 3 runs over minislot 21: a start beat on frame 2's granted
    // addresses would wait in the interlock, long enough for a late write.
    send_grant(400, 12, 1, 1'b0, 1'b1);
    send_grant(400, 13, 1, 1'b0, 1'b1);
    send_grant(400, 21, 1, 1'b0, 1'b1);
    wait_cycles(3);
    #2;
    send_symbol(168, 4, 1'b1, 1'b0);
    send_symbol(168, 4, 1'b1, 1'b0);
    drain();
    $display("grant_tb: %s: frame 1's start beat at edge 0, grants at %0d to %0d, frame 2's start beat at %0d",
             name, grant_edges[1] - frame_edges[1], grant_edges[3] - frame_edges[1],
             frame_edges[2] - frame_edges[1]);
    $display("grant_tb: %s: frame 2's start beat at edge 0, grants at %0d to %0d, frame 3's start beat at %0d",
             name, grant_edges[4] - frame_edges[2], grant_edges[6] - frame_edges[2],
             frame_edges[3] - frame_edges[2]);
    check(frame_edges[2] > grant_edges[3], "third grant of case C not accepted before frame 2's start beat");
    check(frame_edges[3] > grant_edges[6], "third grant of case C not accepted before frame 3's start beat");
    $display("grant_tb: %s: beats processed by frame%s", name, frame_counts(5));
    check_frame(name, 0, 0, 16);
    check_frame(name, 1, 0, 0);
    check_frame(name, 2, 160, 4);
    check_frame(name, 3, 168, 4);
    check_frame(name, 4, 0, 0);
    cfg_sid = 14'd5;
    $display("grant_tb: %0d records, %0d errors", records, errors);

    if (errors == 0) begin
      $display("grant_tb: %0d records checked", records);
      $display("GRANT TEST PASS");
    end else begin
      $display("GRANT TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("GRANT TEST FAIL: watchdog");
    $finish;
  end

endmodule
