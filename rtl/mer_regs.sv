// Core register file

module mer_regs (
  input  logic        clk,
  input  logic        rst_n,

  // handshake from the fabric
  input  logic        hs_req,
  input  logic        hs_write,
  input  logic [11:0] hs_addr,
  input  logic [26:0] hs_wdata,
  output logic        hs_ack,
  output logic [31:0] hs_rdata,

  // configuration
  output logic [13:0] cfg_sid,
  output logic [7:0]  cfg_window,
  output logic        cfg_msize,
  output logic [3:0]  cfg_wshift,
  output logic [3:0]  cfg_kp,
  output logic [3:0]  cfg_ki,
  output logic [1:0]  cfg_ntrain,
  output logic        cfg_report_burst_end,
  output logic [7:0]  cfg_report_every,
  output logic        restart_req,

  // status
  input  logic        restart,
  input  logic        status_restarting,
  input  logic        status_parity,
  input  logic        status_fifo_full,
  input  logic [23:0] freq,
  input  logic [23:0] phase,

  // counter events
  input  logic        count_symbol,
  input  logic [1:0]  count_subcarriers,
  input  logic        count_stall,
  input  logic        count_grant,
  input  logic        count_word,

  // profile host port
  output logic        host_valid,
  output logic        host_write,
  output logic [10:0] host_addr,
  output logic [7:0]  host_wdata,
  input  logic        host_done,
  input  logic [7:0]  host_rdata
);

  localparam logic [3:0] REG_CONTROL      = 4'd0;
  localparam logic [3:0] REG_SID          = 4'd1;
  localparam logic [3:0] REG_WINDOW       = 4'd2;
  localparam logic [3:0] REG_CONFIG       = 4'd3;
  localparam logic [3:0] REG_STATUS       = 4'd4;
  localparam logic [3:0] REG_FREQ         = 4'd5;
  localparam logic [3:0] REG_PHASE        = 4'd6;
  localparam logic [3:0] REG_SYMBOLS      = 4'd7;
  localparam logic [3:0] REG_SUBCARRIERS  = 4'd8;
  localparam logic [3:0] REG_STALLS       = 4'd9;
  localparam logic [3:0] REG_GRANTS       = 4'd10;
  localparam logic [3:0] REG_REPORT_WORDS = 4'd11;

  logic        req_synced;
  logic        armed;
  logic        host_owned;
  logic        execute;
  logic        profile_access;
  logic        register_write;
  logic        host_finish;
  logic [3:0]  register_index;
  logic [7:0]  window;
  logic [31:0] write_value;
  logic [31:0] config_value;
  logic [31:0] read_value;

  logic [31:0] symbols;
  logic [31:0] subcarriers;
  logic [31:0] stalls;
  logic [31:0] grants;
  logic [31:0] report_words;

  // Restore the written word. The fabric side leaves out bits 23:19, which
  // every register reserves.
  assign write_value = {hs_wdata[26:19], 5'd0, hs_wdata[18:0]};

  // Synchronize the request
  mer_sync #(
    .WIDTH (1),
    .RESET (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hs_req),
    .q     (req_synced)
  );

  // Decode the access
  assign profile_access = hs_addr[11];
  assign register_index = hs_addr[3:0];
  assign execute        = armed && req_synced && !host_valid;
  assign register_write = execute && hs_write && !profile_access;
  assign host_finish    = host_valid && host_done;

  // Arm on a low request
  // A request that was already high when the core reset ended belongs to an
  // access the fabric will abandon, so it is never executed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= (armed || !req_synced) && !execute;
    end
  end

  // Acknowledge until the request falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hs_ack <= 1'b0;
    end else begin
      hs_ack <= req_synced && (hs_ack || (execute && !profile_access) || (host_finish && host_owned));
    end
  end

  // Run a profile access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_valid <= 1'b0;
    end else if (execute && profile_access) begin
      host_valid <= 1'b1;
    end else if (host_done) begin
      host_valid <= 1'b0;
    end
  end

  // Drop ownership when the fabric abandons the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_owned <= 1'b0;
    end else begin
      host_owned <= req_synced && (host_owned || (execute && profile_access));
    end
  end

  always_ff @(posedge clk) begin
    if (execute && profile_access) begin
      host_write <= hs_write;
      host_addr  <= hs_addr[10:0];
      host_wdata <= write_value[7:0];
    end
  end

  // Write configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_sid              <= 14'd0;
      window               <= 8'd0;
      cfg_msize            <= 1'b0;
      cfg_wshift           <= 4'd4;
      cfg_kp               <= 4'd3;
      cfg_ki               <= 4'd6;
      cfg_ntrain           <= 2'd2;
      cfg_report_burst_end <= 1'b1;
      cfg_report_every     <= 8'd0;
    end else if (register_write) begin
      if (register_index == REG_SID) begin
        cfg_sid <= write_value[13:0];
      end
      if (register_index == REG_WINDOW) begin
        window <= write_value[11:4];
      end
      if (register_index == REG_CONFIG) begin
        cfg_msize            <= write_value[0];
        cfg_wshift           <= write_value[7:4];
        cfg_kp               <= write_value[11:8];
        cfg_ki               <= write_value[15:12];
        cfg_ntrain           <= write_value[17:16];
        cfg_report_burst_end <= write_value[18];
        cfg_report_every     <= write_value[31:24];
      end
    end
  end

  assign cfg_window = window;

  // Request a restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_req <= 1'b0;
    end else begin
      restart_req <= register_write && ((register_index == REG_CONTROL && write_value[0]) || register_index == REG_SID || register_index == REG_WINDOW);
    end
  end

  // Count events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols <= 32'd0;
    end else if (restart) begin
      symbols <= 32'd0;
    end else if (count_symbol) begin
      symbols <= symbols + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subcarriers  <= 32'd0;
      stalls       <= 32'd0;
      grants       <= 32'd0;
      report_words <= 32'd0;
    end else begin
      subcarriers <= subcarriers + {30'd0, count_subcarriers};
      if (count_stall) begin
        stalls <= stalls + 32'd1;
      end
      if (count_grant) begin
        grants <= grants + 32'd1;
      end
      if (count_word) begin
        report_words <= report_words + 32'd1;
      end
    end
  end

  // Select read data
  assign config_value = {cfg_report_every, 5'd0, cfg_report_burst_end, cfg_ntrain, cfg_ki, cfg_kp, cfg_wshift, 3'd0, cfg_msize};

  always_comb begin
    case (register_index)
      REG_SID:          read_value = {18'd0, cfg_sid};
      REG_WINDOW:       read_value = {20'd0, window, 4'd0};
      REG_CONFIG:       read_value = config_value;
      REG_STATUS:       read_value = {29'd0, status_fifo_full, status_parity, status_restarting};
      REG_FREQ:         read_value = {{8{freq[23]}}, freq};
      REG_PHASE:        read_value = {8'd0, phase};
      REG_SYMBOLS:      read_value = symbols;
      REG_SUBCARRIERS:  read_value = subcarriers;
      REG_STALLS:       read_value = stalls;
      REG_GRANTS:       read_value = grants;
      REG_REPORT_WORDS: read_value = report_words;
      default:          read_value = 32'd0;
    endcase
  end

  // Load read data
  always_ff @(posedge clk) begin
    if (host_finish) begin
      hs_rdata <= {24'd0, host_rdata};
    end else if (execute) begin
      hs_rdata <= read_value;
    end
  end

endmodule
