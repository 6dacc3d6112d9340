// Grant and profile unit

module mer_grant_profile
  import mer_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   beat_valid,
  input  logic [63:0]            beat_data,
  input  logic                   frame_accept,
  output logic                   stall,
  output logic                   hold,

  input  logic                   gnt_valid,
  output logic                   gnt_ready,
  input  logic [31:0]            gnt_data,

  input  logic [13:0]            cfg_sid,
  input  logic [7:0]             cfg_window,
  input  logic                   cfg_msize,
  input  logic [7:0]             cfg_report_every,
  input  logic                   cfg_report_burst_end,
  input  logic                   restart_req,

  input  logic                   fifo_stop,
  input  logic [2:0]             theta_count,

  input  logic                   host_valid,
  input  logic                   host_write,
  input  logic [10:0]            host_addr,
  input  logic [7:0]             host_wdata,
  output logic                   host_done,
  output logic [7:0]             host_rdata,

  output beat_info_t             gp_info,
  output logic [11-LANES:0]      gp_address,
  output sub_info_t [LANES-1:0]  gp_sub,
  output logic [LANES-1:0][23:0] gp_x,

  output logic                   restart,
  output logic                   clear_en,
  output logic [8:0]             clear_addr,

  output logic                   status_busy,
  output logic                   status_parity,
  output logic                   status_fifo_full,
  output logic                   grant_written
);

  // Wait this long after the last record has left, so that the phase tracker,
  // lanes and report unit have finished with it before the restart pulse.
  localparam int DRAIN_CYCLES = 128;
  localparam int HISTORY = 10;

  typedef enum logic [1:0] {
    RUN   = 2'd0,
    DRAIN = 2'd1,
    WALK  = 2'd2
  } phase_t;

  // restart and clearing walk
  phase_t     state;
  phase_t     state_next;
  logic [8:0] walk_count;
  logic       pipe_busy;
  logic       drain_done;
  logic       walking;

  // decode stage
  logic        decode_valid;
  logic        decode_load;
  logic        decode_go;
  logic [47:0] decode_x;
  logic        decode_last;
  logic [11:0] decode_index;
  logic [6:0]  decode_block;
  logic [10:0] decode_offset;
  logic        decode_window;
  logic [7:0]  decode_minislot;
  logic        decode_ms_first;
  logic        decode_ms_last;
  logic        decode_sym_start;
  logic        decode_frame_start;
  logic        decode_burst_end;

  // candidate beat
  logic        cand_valid;
  logic [47:0] cand_x;
  logic        cand_last;
  logic [11:0] cand_index;
  logic [6:0]  cand_block;
  logic [10:0] cand_offset;
  logic        cand_window;
  logic [7:0]  cand_minislot;
  logic        cand_ms_first;
  logic        cand_ms_last;
  logic        cand_sym_start;
  logic        cand_frame_start;
  logic        cand_burst_end;
  logic        cand_granted;
  logic        cand_probe;
  logic        cand_match;
  logic [HISTORY:0] cand_hits;
  logic        cand_symblock;
  logic        cand_hold_same;
  logic        cand_hold_step;
  logic [2:0]  theta_seen;
  logic        cand_odd;
  logic [9:0]  cand_addr;
  logic        cand_copy;
  logic        cand_written;

  // issue control
  logic issue;
  logic advance;
  logic cand_load;
  logic record_first;
  logic record_last;
  logic first_ok;
  logic swap;
  logic fifo_stop_q;
  logic keep_lookup;
  logic frame_hold;

  // maps, in 16 slices of 16 minislots
  localparam int SLICES = 16;

  logic [SLICES-1:0][1:0] slice_granted;
  logic [SLICES-1:0][1:0] slice_probe;
  logic [1:0]             map_clear_next;
  logic                   active_copy;
  logic                   active_copy_next;
  logic                   clear_pending;
  logic                   clear_copy;
  logic                   cur_parity;

  // frame starts accepted at the port and not yet issued
  logic [2:0]             frame_pending;
  logic [2:0]             frame_pending_next;

  // SID and window of the run, taken from the registers in the clearing walk
  logic [13:0]            run_sid;
  logic [7:0]             run_window;

  // map write stage
  logic              write_valid;
  logic              write_copy;
  logic [7:0]        write_first;
  logic [8:0]        write_end;
  logic              write_probe;

  // grant FIFO
  logic [3:0][29:0] gnt_mem;
  logic [1:0]       gnt_wr_ptr;
  logic [1:0]       gnt_rd_ptr;
  logic [2:0]       gnt_count;
  logic [2:0]       gnt_count_next;
  logic             gnt_push;
  logic             gnt_pop;
  logic             gnt_write;
  logic [29:0]      gnt_head;
  logic             gnt_head_valid;
  logic             gnt_sid_ok;
  logic             gnt_head_ready;
  logic [7:0]       gnt_first;
  logic [3:0][8:0]  gnt_ends;
  logic [8:0]       gnt_end;
  logic             gnt_probe;

  // state of each FIFO entry
  logic [3:0]       ent_valid;
  logic [3:0][2:0]  ent_ahead;
  logic [3:0]       ent_sid_ok;
  logic [3:0]       ent_diff;
  logic [3:0]       ent_ready;

  // head beat decode
  logic [11:0] head_index;
  logic [15:0] head_user;
  logic [8:0]  head_block;
  logic        head_window;
  logic [10:0] head_offset;
  logic [7:0]  head_minislot;
  logic        head_ms_first;
  logic        head_ms_last;
  logic        head_sym_start;
  logic        head_frame_start;

  // next candidate lookup
  logic [9:0] decode_addr;
  logic       decode_copy;
  logic       decode_cleared;
  logic       decode_written;
  logic [1:0] decode_granted;
  logic [1:0] decode_probe;
  logic [HISTORY:0] decode_hits;
  logic       next_sym_start;
  logic       next_granted;
  logic       next_probe;
  logic       next_match;
  logic [2:0] next_symbols;

  // interlock history
  logic [HISTORY-1:0]      hist_valid;
  logic [HISTORY-1:0][9:0] hist_addr;
  logic                    hist_new;

  // symbol and report state
  logic [11:0] sym_next;
  logic [11:0] sym_cur;
  logic        report_cur;
  logic        report_new;
  logic [7:0]  report_down;
  logic        sym_issue;

  // record pipeline
  logic        p1_rec;
  logic        p1_beat;
  logic        p1_sym_start;
  logic        p1_sym_end;
  logic        p1_report;
  logic        p1_ms_first;
  logic        p1_ms_last;
  logic        p1_probe;
  logic        p1_odd;
  logic [11:0] p1_index;
  logic [10:0] p1_offset;
  logic [7:0]  p1_minislot;
  logic [LANES-1:0][23:0] p1_x;

  logic        p2_rec;
  logic        p2_beat;
  logic        p2_sym_start;
  logic        p2_sym_end;
  logic        p2_report;
  logic        p2_ms_first;
  logic        p2_ms_last;
  logic        p2_probe;
  logic        p2_odd;
  logic [11:0] p2_sym_count;
  logic [11:0] p2_index;
  logic [10:0] p2_offset;
  logic [7:0]  p2_minislot;

  // profile SRAMs
  logic       lookup_even;
  logic       lookup_odd;
  logic [6:0] profile_even;
  logic [6:0] profile_odd;
  logic [7:0] host_rdata_even;
  logic [7:0] host_rdata_odd;

  // host access
  logic        host_busy;
  logic        host_op_write;
  logic [10:0] host_op_addr;
  logic [7:0]  host_op_wdata;
  logic        host_read_wait;
  logic        host_collide;
  logic        host_go;
  logic        host_accept;

  // restart and clearing walk
  assign pipe_busy  = beat_valid | decode_valid | cand_valid | p1_rec | p2_rec;
  assign drain_done = (walk_count == 9'(DRAIN_CYCLES - 1)) & ~pipe_busy;
  assign walking    = (state == WALK);

  // choose the next phase
  always_comb begin
    state_next = state;
    if (restart_req) begin
      state_next = DRAIN;
    end else if (state == DRAIN && drain_done) begin
      state_next = WALK;
    end else if (state == WALK && walk_count == 9'd511) begin
      state_next = RUN;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= WALK;
      walk_count <= '0;
      restart    <= 1'b0;
    end else begin
      state   <= state_next;
      restart <= (state == DRAIN) & drain_done & ~restart_req;

      // count drain and walk cycles
      if (state_next != state) begin
        walk_count <= '0;
      end else if (state == DRAIN && pipe_busy) begin
        walk_count <= '0;
      end else if (state != RUN) begin
        walk_count <= walk_count + 9'd1;
      end
    end
  end

  assign hold       = (state_next != RUN);
  assign clear_en   = walking;
  assign clear_addr = walk_count;

  assign status_busy   = (state != RUN);
  // The parity of the last frame start accepted at the port
  assign status_parity = cur_parity ^ frame_pending[0];

  // SID and window of the run
  // A write to SID or WINDOW starts a restart, and the beats accepted before
  // the ingress closes are drained with the values of their own run. The new
  // values are taken in the clearing walk, when no beat and no grant is held.
  always_ff @(posedge clk) begin
    if (walking) begin
      run_sid    <= cfg_sid;
      run_window <= cfg_window;
    end
  end

  // head beat decode
  // The window start is a multiple of 16, so only bits 11:4 are subtracted.
  // The ingress does not keep the burst start bit (sc_tuser[13]), which has
  // no effect.
  assign head_user        = {beat_data[62:61], 1'b0, beat_data[60:48]};
  assign head_index       = head_user[11:0];
  assign head_block       = {1'b0, head_index[11:4]} - {1'b0, run_window};
  assign head_window      = ~head_block[8] & ~head_block[7];
  assign head_offset      = {head_block[6:0], head_index[3:0]};
  assign head_minislot    = cfg_msize ? {1'b0, head_block[6:0]} : {head_block[6:0], head_index[3]};
  assign head_ms_first    = cfg_msize ? (head_index[3:1] == 3'd0) : (head_index[2:1] == 2'd0);
  assign head_ms_last     = cfg_msize ? (head_index[3:1] == 3'd7) : (head_index[2:1] == 2'd3);
  assign head_sym_start   = head_user[12];
  assign head_frame_start = head_user[12] & head_user[15];

  // issue
  // Every stall condition is decided a cycle ahead, so issue and the ingress
  // stall stay a few gates deep.
  assign first_ok = ~walking & ~fifo_stop_q & ~cand_symblock & ~(cand_granted & cand_match) & ~frame_hold;

  // A frame start beat waits while a grant written in the cycle before has
  // not yet reached its candidate register, and while the FIFO head holds a
  // grant accepted before the beat that is written or dropped in this cycle.
  // Each such grant is for the frame that the beat starts or for none, so the
  // beat is issued with every grant of its frame in the spare map. The head
  // then holds no grant for this frame, which keeps any write out of the
  // cycle of a swap.
  assign frame_hold = cand_frame_start & (write_valid | gnt_head_ready);

  if (LANES == 2) begin : gen_issue_pair
    assign issue        = cand_valid & first_ok;
    assign advance      = issue;
    assign record_first = 1'b1;
    assign record_last  = 1'b1;
    assign keep_lookup  = 1'b0;
  end else begin : gen_issue_single
    assign issue        = cand_valid & (cand_odd | first_ok);
    assign advance      = issue & cand_odd;
    assign record_first = ~cand_odd;
    assign record_last  = cand_odd;
    assign keep_lookup  = issue & ~cand_odd;
  end

  assign decode_go   = ~cand_valid | advance;
  assign decode_load = beat_valid & ~stall;
  assign cand_load   = decode_valid & decode_go;
  assign stall       = decode_valid & ~decode_go;
  assign swap        = issue & record_first & cand_frame_start;

  assign sym_issue = issue & record_first & cand_sym_start;
  assign hist_new  = issue & record_first & cand_granted;
  assign cand_addr = cand_offset[10:1];

  // rebuild the offsets from the index
  assign decode_offset = {decode_block, decode_index[3:0]};
  assign cand_offset   = {cand_block, cand_index[3:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_stop_q <= 1'b0;
    end else begin
      fifo_stop_q <= fifo_stop;
    end
  end

  // lookup for the next candidate
  // The decode stage reads both copies, each slice from its own copy of the
  // minislot, and the copy is chosen last, because the swap of this cycle
  // comes from issue. Grants reach the map a cycle after they leave the FIFO,
  // so the grant in the write stage is added here and to a waiting candidate.
  assign active_copy_next = active_copy ^ swap;
  assign decode_addr      = decode_offset[10:1];

  assign decode_copy    = active_copy_next ^ decode_frame_start;
  assign decode_cleared = walking | (swap & (decode_copy == active_copy))
                        | (clear_pending & (decode_copy == clear_copy));
  assign decode_written = write_valid & (decode_minislot >= write_first)
                        & ({1'b0, decode_minislot} < write_end);

  for (genvar c = 0; c < 2; c++) begin : gen_lookup
    logic written;
    logic map_granted_read;
    logic map_probe_read;

    always_comb begin
      map_granted_read = 1'b0;
      map_probe_read   = 1'b0;
      for (int slice = 0; slice < SLICES; slice++) begin
        map_granted_read = map_granted_read | slice_granted[slice][c];
        map_probe_read   = map_probe_read | slice_probe[slice][c];
      end
    end

    assign written           = decode_written & (write_copy == 1'(c));
    assign decode_granted[c] = map_granted_read | written;
    assign decode_probe[c]   = map_probe_read | (written & write_probe);
  end

  // add a grant written into the copy that a waiting candidate reads
  assign cand_copy    = active_copy ^ cand_frame_start;
  assign cand_written = write_valid & (write_copy == cand_copy) & (cand_minislot >= write_first)
                      & ({1'b0, cand_minislot} < write_end);

  always_comb begin
    if (cand_load) begin
      next_granted = decode_window & ~decode_cleared & decode_granted[decode_copy];
      next_probe   = ~decode_cleared & decode_probe[decode_copy];
    end else begin
      next_granted = cand_granted | (cand_window & cand_written);
      next_probe   = cand_probe | (cand_written & write_probe);
    end
  end

  assign next_sym_start = cand_load ? decode_sym_start : cand_sym_start;

  // compare with the history as it will stand in the next cycle
  // Only the decode stage is compared. A waiting candidate keeps its hits
  // and shifts them with the history, so the oldest one falls out.
  always_comb begin
    decode_hits[0] = hist_new & (cand_addr == decode_addr);
    for (int k = 0; k < HISTORY; k++) begin
      decode_hits[k+1] = hist_valid[k] & (hist_addr[k] == decode_addr);
    end
  end

  assign next_match = cand_load ? |decode_hits : (hist_new | |cand_hits[HISTORY-1:0]);

  // decode stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= decode_load | (decode_valid & ~decode_go);
    end
  end

  always_ff @(posedge clk) begin
    if (decode_load) begin
      decode_x           <= beat_data[47:0];
      decode_last        <= beat_data[63];
      decode_index       <= head_index;
      decode_block       <= head_offset[10:4];
      decode_window      <= head_window;
      decode_minislot    <= head_minislot;
      decode_ms_first    <= head_ms_first;
      decode_ms_last     <= head_ms_last;
      decode_sym_start   <= head_sym_start;
      decode_frame_start <= head_frame_start;
      decode_burst_end   <= head_user[14];
    end
  end

  // hold a symbol start until the pilot angle three symbols back is known
  assign next_symbols = sym_next[2:0] + {2'b00, sym_issue};

  // Decide for the present count and for one more, then pick by the count of
  // the issue cycle, because theta_count rises by at most one a cycle.
  assign cand_symblock = (theta_count == theta_seen) ? cand_hold_same : cand_hold_step;

  // candidate register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid    <= 1'b0;
      cand_odd      <= 1'b0;
      cand_granted  <= 1'b0;
      cand_probe    <= 1'b0;
      cand_match    <= 1'b0;
      cand_hits     <= '0;
      cand_hold_same <= 1'b0;
      cand_hold_step <= 1'b0;
      theta_seen     <= '0;
    end else begin
      cand_valid    <= cand_load | (cand_valid & ~advance);
      cand_odd      <= ~cand_load & keep_lookup;
      cand_match    <= next_match;
      cand_hits     <= cand_load ? decode_hits : {cand_hits[HISTORY-1:0], hist_new};
      cand_hold_same <= next_sym_start & ((next_symbols - theta_count) > 3'd2);
      cand_hold_step <= next_sym_start & ((next_symbols - theta_count - 3'd1) > 3'd2);
      theta_seen     <= theta_count;
      if (!keep_lookup) begin
        cand_granted <= next_granted;
        cand_probe   <= next_probe;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cand_load) begin
      cand_x           <= decode_x;
      cand_last        <= decode_last;
      cand_index       <= decode_index;
      cand_block       <= decode_block;
      cand_window      <= decode_window;
      cand_minislot    <= decode_minislot;
      cand_ms_first    <= decode_ms_first;
      cand_ms_last     <= decode_ms_last;
      cand_sym_start   <= decode_sym_start;
      cand_frame_start <= decode_frame_start;
      cand_burst_end   <= decode_burst_end;
    end
  end

  // interlock history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_valid <= '0;
    end else if (walking) begin
      hist_valid <= '0;
    end else begin
      hist_valid <= {hist_valid[HISTORY-2:0], hist_new};
    end
  end

  always_ff @(posedge clk) begin
    hist_addr <= {hist_addr[HISTORY-2:0], cand_addr};
  end

  // grant FIFO
  assign gnt_push       = gnt_valid & gnt_ready;
  // Form the end of every entry ahead of the read select, so that the sum is
  // ready when the head's end reaches the registers of all 16 map slices.
  for (genvar entry = 0; entry < 4; entry++) begin : gen_end
    assign gnt_ends[entry] = {1'b0, gnt_mem[entry][21:14]} + {3'b000, gnt_mem[entry][27:22]} + 9'd1;
  end

  assign gnt_head       = gnt_mem[gnt_rd_ptr];
  assign gnt_head_valid = ent_valid[gnt_rd_ptr];
  assign gnt_sid_ok     = ent_sid_ok[gnt_rd_ptr];
  assign gnt_head_ready = ent_ready[gnt_rd_ptr];
  assign gnt_first      = gnt_head[21:14];
  assign gnt_end        = gnt_ends[gnt_rd_ptr];
  assign gnt_probe      = gnt_head[28];

  // Frame starts count for the grants from the edge at which their beat is
  // accepted at the port. The ingress holds up to four accepted beats, and
  // the maps swap only when a frame start beat is issued. Each entry counts
  // the frame starts accepted at or before the edge of its push and not yet
  // issued (at most the six beats that the ingress, decode and candidate
  // stages hold), and it waits while any is left: the spare map then belongs
  // to a frame whose start was accepted after the grant. A grant pushed in
  // the edge that accepts a frame start counts as later, so its entry counts
  // that beat too (frame_accept at the push).
  assign frame_pending_next = frame_pending + {2'b00, frame_accept} - {2'b00, swap};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pending <= '0;
    end else begin
      frame_pending <= frame_pending_next;
    end
  end

  // Each entry keeps, in flops, whether it is valid, how many frame starts are
  // ahead of it, whether its SID is the run's and whether its parity differs
  // from cur_parity. The SID is compared at the push, since the run's SID
  // changes only in the clearing walk, which empties the FIFO. An entry is
  // ready when it is valid, no frame start is ahead of it, and it is to be
  // dropped (another SID) or written (the spare map's parity).
  for (genvar entry = 0; entry < 4; entry++) begin : gen_entry
    logic       push;
    logic       pop;
    logic       valid_next;
    logic [2:0] ahead_next;
    logic       sid_ok_next;
    logic       diff_next;

    assign push = gnt_push & (gnt_wr_ptr == 2'(entry));
    assign pop  = gnt_pop & (gnt_rd_ptr == 2'(entry));

    assign valid_next  = ~walking & (push | (ent_valid[entry] & ~pop));
    assign ahead_next  = push ? frame_pending + {2'b00, frame_accept} - {2'b00, swap}
                       : ent_ahead[entry] - {2'b00, swap & (ent_ahead[entry] != 3'd0)};
    assign sid_ok_next = push ? (gnt_data[13:0] == run_sid) : ent_sid_ok[entry];
    assign diff_next   = push ? (gnt_data[29] ^ cur_parity ^ swap) : (ent_diff[entry] ^ swap);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ent_valid[entry] <= 1'b0;
        ent_ready[entry] <= 1'b0;
      end else begin
        ent_valid[entry] <= valid_next;
        ent_ready[entry] <= valid_next & (ahead_next == 3'd0) & (~sid_ok_next | diff_next);
      end
    end

    always_ff @(posedge clk) begin
      ent_ahead[entry]  <= ahead_next;
      ent_sid_ok[entry] <= sid_ok_next;
      ent_diff[entry]   <= diff_next;
    end
  end

  // drop other SIDs, write the spare map, hold grants of the current frame
  // and grants that frame starts still held in the ingress would misplace
  assign gnt_write = gnt_head_ready & gnt_sid_ok;
  assign gnt_pop   = gnt_head_valid & (~gnt_sid_ok | gnt_head_ready);

  assign gnt_count_next = walking ? 3'd0 : gnt_count + {2'b00, gnt_push} - {2'b00, gnt_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gnt_count     <= '0;
      gnt_wr_ptr    <= '0;
      gnt_rd_ptr    <= '0;
      gnt_ready     <= 1'b0;
      grant_written <= 1'b0;
    end else begin
      gnt_count     <= gnt_count_next;
      gnt_ready     <= (state_next == RUN) & (gnt_count_next != 3'd4);
      grant_written <= gnt_write;
      if (walking) begin
        gnt_wr_ptr <= '0;
        gnt_rd_ptr <= '0;
      end else begin
        gnt_wr_ptr <= gnt_wr_ptr + {1'b0, gnt_push};
        gnt_rd_ptr <= gnt_rd_ptr + {1'b0, gnt_pop};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gnt_push) begin
      gnt_mem[gnt_wr_ptr] <= gnt_data[29:0];
    end
  end

  assign status_fifo_full = (gnt_count == 3'd4);

  // minislot maps
  // mark minislots first .. end-1, those past 255 fall off the map
  // The popped grant is written in the next cycle, from the slices' own
  // registers. Lookups add the registered grant until then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= gnt_write;
    end
  end

  always_ff @(posedge clk) begin
    write_copy  <= ~active_copy;
    write_first <= gnt_first;
    write_end   <= gnt_end;
    write_probe <= gnt_probe;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_copy <= 1'b0;
      cur_parity  <= 1'b1;
    end else if (walking) begin
      active_copy <= 1'b0;
      cur_parity  <= 1'b1;
    end else begin
      active_copy <= active_copy_next;
      cur_parity  <= cur_parity ^ swap;
    end
  end

  // Clear the copy that stops being active in the cycle after the swap, so
  // the clear of 512 flops starts from the slices' flops. Lookups of that
  // copy read as cleared until then. No grant leaves the FIFO in a swap
  // cycle, so a copy is never cleared and written at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= swap;
    end
  end

  always_ff @(posedge clk) begin
    clear_copy <= active_copy;
  end

  // Each slice registers its own copy of the grant window and of the clear
  // and write enables, a cycle ahead of the write. A copy is cleared in the
  // walk and in the cycle after the swap that ends its frame.
  for (genvar c = 0; c < 2; c++) begin : gen_clear
    assign map_clear_next[c] = (state_next == WALK) | (swap & (active_copy == 1'(c)));
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    mer_grant_slice #(.SLICE(slice)) u_slice (
      .clk             (clk),
      .rst_n           (rst_n),
      .set_write       (gnt_write),
      .set_copy        (~active_copy),
      .set_probe       (gnt_probe),
      .set_first       (gnt_first),
      .set_end         (gnt_end),
      .set_clear       (map_clear_next),
      .lookup_load     (decode_load),
      .lookup_minislot (head_minislot),
      .lookup_granted  (slice_granted[slice]),
      .lookup_probe    (slice_probe[slice])
    );
  end

  // symbol count and report marking
  assign report_new = ((cfg_report_every != 8'd0) & (report_down == 8'd0))
                    | (cfg_report_burst_end & cand_burst_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_next    <= '0;
      sym_cur     <= '0;
      report_cur  <= 1'b0;
      report_down <= '0;
    end else if (walking) begin
      sym_next    <= '0;
      sym_cur     <= '0;
      report_cur  <= 1'b0;
      report_down <= '0;
    end else if (sym_issue) begin
      sym_next   <= sym_next + 12'd1;
      sym_cur    <= sym_next;
      report_cur <= report_new;
      if (report_down == 8'd0) begin
        report_down <= cfg_report_every - 8'd1;
      end else begin
        report_down <= report_down - 8'd1;
      end
    end
  end

  // record pipeline
  // stage 1: profile SRAM reads the issued address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_rec       <= 1'b0;
      p1_beat      <= 1'b0;
      p1_sym_start <= 1'b0;
      p1_sym_end   <= 1'b0;
      p1_report    <= 1'b0;
      p1_ms_first  <= 1'b0;
      p1_ms_last   <= 1'b0;
      p1_probe     <= 1'b0;
      p1_odd       <= 1'b0;
    end else begin
      p1_rec       <= issue;
      p1_beat      <= issue & cand_granted;
      p1_sym_start <= sym_issue;
      p1_sym_end   <= issue & record_last & cand_last;
      p1_report    <= issue & (sym_issue ? report_new : report_cur);
      p1_ms_first  <= issue & record_first & cand_ms_first;
      p1_ms_last   <= issue & record_last & cand_ms_last;
      p1_probe     <= issue & cand_granted & cand_probe;
      p1_odd       <= issue & cand_odd;
    end
  end

  always_ff @(posedge clk) begin
    p1_index     <= cand_index;
    p1_offset    <= {cand_offset[10:1], cand_offset[0] | cand_odd};
    p1_minislot  <= cand_minislot;
  end

  if (LANES == 2) begin : gen_x_pair
    always_ff @(posedge clk) begin
      p1_x[0] <= cand_x[23:0];
      p1_x[1] <= cand_x[47:24];
    end
  end else begin : gen_x_single
    always_ff @(posedge clk) begin
      p1_x[0] <= cand_odd ? cand_x[47:24] : cand_x[23:0];
    end
  end

  // stage 2: profile byte captured beside the SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_rec       <= 1'b0;
      p2_beat      <= 1'b0;
      p2_sym_start <= 1'b0;
      p2_sym_end   <= 1'b0;
      p2_report    <= 1'b0;
      p2_ms_first  <= 1'b0;
      p2_ms_last   <= 1'b0;
      p2_probe     <= 1'b0;
      p2_odd       <= 1'b0;
    end else begin
      p2_rec       <= p1_rec;
      p2_beat      <= p1_beat;
      p2_sym_start <= p1_sym_start;
      p2_sym_end   <= p1_sym_end;
      p2_report    <= p1_report;
      p2_ms_first  <= p1_ms_first;
      p2_ms_last   <= p1_ms_last;
      p2_probe     <= p1_probe;
      p2_odd       <= p1_odd;
    end
  end

  // sym_cur already holds the count of the record one stage back
  always_ff @(posedge clk) begin
    p2_sym_count <= sym_cur;
    p2_index     <= p1_index;
    p2_offset    <= p1_offset;
    p2_minislot  <= p1_minislot;
    gp_x         <= p1_x;
  end

  assign gp_info.rec       = p2_rec;
  assign gp_info.beat      = p2_beat;
  assign gp_info.sym_start = p2_sym_start;
  assign gp_info.sym_end   = p2_sym_end;
  assign gp_info.report    = p2_report;
  assign gp_info.sym_count = p2_sym_count;
  assign gp_info.index     = p2_index;
  assign gp_info.minislot  = p2_minislot;
  assign gp_info.ms_first  = p2_ms_first;
  assign gp_info.ms_last   = p2_ms_last;

  // state address of the lanes
  assign gp_address = p2_offset[10:LANES-1];

  // subcarrier fields from the profile byte
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_sub
    logic [6:0] profile;
    logic       loaded;

    if (LANES == 2) begin : gen_fixed
      assign profile = (lane == 0) ? profile_even : profile_odd;
    end else begin : gen_alternate
      assign profile = p2_odd ? profile_odd : profile_even;
    end

    assign loaded = (profile[3:0] != 4'd0) & (profile[3:0] <= 4'd12);

    assign gp_sub[lane].upd       = p2_beat & ~profile[6] & (p2_probe | profile[4] | loaded);
    assign gp_sub[lane].probe     = p2_probe;
    assign gp_sub[lane].pilot     = p2_beat & profile[4];
    assign gp_sub[lane].pilot_neg = p2_beat & profile[5];
    assign gp_sub[lane].loading   = p2_beat ? profile[3:0] : 4'd0;
  end

  // profile SRAMs
  if (LANES == 2) begin : gen_lookup_pair
    assign lookup_even = issue & cand_granted;
    assign lookup_odd  = issue & cand_granted;
  end else begin : gen_lookup_single
    assign lookup_even = issue & cand_granted & ~cand_odd;
    assign lookup_odd  = issue & cand_granted & cand_odd;
  end

  // A host write to the entry that port 1 reads in the same cycle waits one
  // cycle, because the macro returns undefined data for that read.
  assign host_collide = host_op_write & (host_op_addr[10:1] == cand_addr)
                      & (host_op_addr[0] ? lookup_odd : lookup_even);
  assign host_go      = host_busy & ~host_collide;
  assign host_accept  = host_valid & ~host_busy & ~host_read_wait & ~host_done;

  mer_sram_profile u_profile_even (
    .clk         (clk),
    .host_en     (host_go & ~host_op_addr[0]),
    .host_write  (host_op_write),
    .host_addr   (host_op_addr[10:1]),
    .host_wdata  (host_op_wdata),
    .host_rdata  (host_rdata_even),
    .lookup_en   (lookup_even),
    .lookup_addr (cand_addr),
    .lookup_data (profile_even)
  );

  mer_sram_profile u_profile_odd (
    .clk         (clk),
    .host_en     (host_go & host_op_addr[0]),
    .host_write  (host_op_write),
    .host_addr   (host_op_addr[10:1]),
    .host_wdata  (host_op_wdata),
    .host_rdata  (host_rdata_odd),
    .lookup_en   (lookup_odd),
    .lookup_addr (cand_addr),
    .lookup_data (profile_odd)
  );

  // host profile access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy      <= 1'b0;
      host_read_wait <= 1'b0;
      host_done      <= 1'b0;
    end else begin
      if (host_accept) begin
        host_busy <= 1'b1;
      end else if (host_go) begin
        host_busy <= 1'b0;
      end
      host_read_wait <= host_go & ~host_op_write;
      host_done      <= (host_go & host_op_write) | host_read_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (host_accept) begin
      host_op_write <= host_write;
      host_op_addr  <= host_addr;
      host_op_wdata <= host_wdata;
    end
  end

  assign host_rdata = host_op_addr[0] ? host_rdata_odd : host_rdata_even;

endmodule
