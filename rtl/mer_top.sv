// HARMONICA-MER top level

module mer_top
  import mer_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         sample_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         sample_rst_n,
  input  logic         fabric_rst_n,

  input  logic         sc_tvalid,
  output logic         sc_tready,
  input  logic [47:0]  sc_tdata,
  input  logic [15:0]  sc_tuser,
  input  logic         sc_tlast,

  input  logic         gnt_valid,
  output logic         gnt_ready,
  input  logic [31:0]  gnt_data,

  output logic         rpt_tvalid,
  input  logic         rpt_tready,
  output logic [31:0]  rpt_tdata,
  output logic         rpt_tlast,

  input  logic         cap_in_valid,
  input  logic [127:0] cap_in_data,
  output logic         cap_out_valid,
  output logic [127:0] cap_out_data,

  input  logic         ahb_hsel,
  input  logic         ahb_hwrite,
  input  logic         ahb_hready,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // resets
  logic core_reset_n;
  logic sample_reset_n;

  // ingress to grant unit
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        frame_accept;
  logic        ingress_stall;
  logic        ingress_hold;
  logic        stall_cycle;

  // grant unit records and control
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

  // phase tracker
  beat_info_t             pt_info;
  logic [11-LANES:0]      pt_address;
  sub_info_t [LANES-1:0]  pt_sub;
  logic [LANES-1:0][25:0] pt_y;
  logic [2:0]             theta_count;
  logic [23:0]            freq;
  logic [23:0]            phase;

  // lanes and their record
  beat_info_t              z_info;
  logic [LANES-1:0]        z_pilot;
  logic [LANES-1:0]        z_pilot_neg;
  logic [LANES-1:0][27:0]  z_value;
  beat_info_t              out_info;
  logic [LANES-1:0]        out_upd;
  logic [LANES-1:0][3:0]   out_class;
  logic [LANES-1:0][63:0]  out_state;

  // report
  logic fifo_stop;
  logic word_sent;
  logic word_sent_held;

  // registers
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
  logic [1:0]  count_subcarriers;
  logic        host_valid;
  logic        host_write;
  logic [10:0] host_addr;
  logic [7:0]  host_wdata;
  logic        host_done;
  logic [7:0]  host_rdata;

  // AHB handshake
  logic        hs_req;
  logic        hs_write;
  logic [11:0] hs_addr;
  logic [26:0] hs_wdata;
  logic        hs_ack;
  logic [31:0] hs_rdata;

  // The flow stitches the scan chains, so the RTL leaves the outputs tied.
  assign scan_out = '0;

  // synchronize core and sample resets
  mer_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  mer_reset_sync u_sample_reset_sync (
    .clk       (sample_clk),
    .raw_rst_n (sample_rst_n),
    .test_mode (test_mode),
    .rst_n     (sample_reset_n)
  );

  // subcarrier ingress
  mer_ingress u_ingress (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .sc_tvalid   (sc_tvalid),
    .sc_tready   (sc_tready),
    .sc_tdata    (sc_tdata),
    .sc_tuser    (sc_tuser),
    .sc_tlast    (sc_tlast),
    .hold        (ingress_hold),
    .stall       (ingress_stall),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .stall_cycle (stall_cycle)
  );

  // A frame start beat accepted at the port
  assign frame_accept = sc_tvalid & sc_tready & sc_tuser[12] & sc_tuser[15];

  // grants, maps and profile
  mer_grant_profile #(.LANES(LANES)) u_grant (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .frame_accept         (frame_accept),
    .stall                (ingress_stall),
    .hold                 (ingress_hold),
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

  // derotation and phase loop
  mer_phase_tracker #(.LANES(LANES)) u_phase (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .restart      (restart),
    .gp_info      (gp_info),
    .gp_address   (gp_address),
    .gp_sub       (gp_sub),
    .gp_x         (gp_x),
    .cfg_kp       (cfg_kp),
    .cfg_ki       (cfg_ki),
    .ln_info      (z_info),
    .ln_pilot     (z_pilot),
    .ln_pilot_neg (z_pilot_neg),
    .ln_z         (z_value),
    .pt_info      (pt_info),
    .pt_address   (pt_address),
    .pt_sub       (pt_sub),
    .pt_y         (pt_y),
    .theta_count  (theta_count),
    .freq         (freq),
    .phase        (phase)
  );

  // equalizer and update lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    mer_lane #(.LANES(LANES)) u_lane (
      .clk         (core_clk),
      .rst_n       (core_reset_n),
      .pt_info     (pt_info),
      .pt_address  (pt_address),
      .pt_sub      (pt_sub[lane]),
      .pt_y        (pt_y[lane]),
      .cfg_wshift  (cfg_wshift),
      .clear_en    (clear_en),
      .clear_addr  (clear_addr),
      .z_pilot     (z_pilot[lane]),
      .z_pilot_neg (z_pilot_neg[lane]),
      .z_value     (z_value[lane]),
      .out_upd     (out_upd[lane]),
      .out_class   (out_class[lane]),
      .out_state   (out_state[lane])
    );
  end

  // beat record beside the lanes
  mer_lane_record u_record (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .pt_info  (pt_info),
    .z_info   (z_info),
    .out_info (out_info)
  );

  // report stream
  mer_report #(.LANES(LANES)) u_report (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .restart    (restart),
    .out_info   (out_info),
    .out_upd    (out_upd),
    .out_class  (out_class),
    .out_state  (out_state),
    .cfg_ntrain (cfg_ntrain),
    .rpt_tvalid (rpt_tvalid),
    .rpt_tready (rpt_tready),
    .rpt_tdata  (rpt_tdata),
    .rpt_tlast  (rpt_tlast),
    .fifo_stop  (fifo_stop),
    .word_sent  (word_sent)
  );

  // hold the word handshake for its counter
  // REPORT_WORDS counts a word one edge after it is sent. The handshake comes
  // from rpt_tready, whose input delay leaves too little of the cycle to cross
  // the die to the register file and ripple the counter's carry.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      word_sent_held <= 1'b0;
    end else begin
      word_sent_held <= word_sent;
    end
  end

  // count subcarriers with upd set
  if (LANES == 2) begin : gen_count_pair
    assign count_subcarriers = {1'b0, gp_sub[0].upd} + {1'b0, gp_sub[1].upd};
  end else begin : gen_count_single
    assign count_subcarriers = {1'b0, gp_sub[0].upd};
  end

  // core registers
  mer_regs u_regs (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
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
    .status_restarting    (status_busy),
    .status_parity        (status_parity),
    .status_fifo_full     (status_fifo_full),
    .freq                 (freq),
    .phase                (phase),
    .count_symbol         (gp_info.rec & gp_info.sym_start),
    .count_subcarriers    (count_subcarriers),
    .count_stall          (stall_cycle),
    .count_grant          (grant_written),
    .count_word           (word_sent_held),
    .host_valid           (host_valid),
    .host_write           (host_write),
    .host_addr            (host_addr),
    .host_wdata           (host_wdata),
    .host_done            (host_done),
    .host_rdata           (host_rdata)
  );

  // AHB-Lite slave on the fabric clock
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

  // capture bus on the sample clock
  mer_capture u_capture (
    .clk           (sample_clk),
    .rst_n         (sample_reset_n),
    .test_mode     (test_mode),
    .cap_in_valid  (cap_in_valid),
    .cap_in_data   (cap_in_data),
    .cap_out_valid (cap_out_valid),
    .cap_out_data  (cap_out_data)
  );

endmodule
