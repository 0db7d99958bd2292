module upl_top #(
  parameter int N_CORR = 12
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic [7:0]   gb_valid,
  input  logic [511:0] gb_data,
  output logic [7:0]   pb_lock,
  output logic [7:0]   pb_err_valid,
  output logic [7:0]   pb_err,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  localparam logic [77:0] SETTINGS_RESET = {7'd8, 8'd4, 8'd16, 7'd2, 16'd0, 16'd32768, 16'd1};

  logic host_rst;
  logic core_rst;
  logic core_reset_hclk;
  logic host_rst_core;
  logic handshake_rst_hclk;
  logic handshake_rst_core;

  logic        bus_valid;
  logic        bus_write;
  logic [11:2] bus_addr;
  logic        bus_accept;
  logic [31:0] read_data;
  logic        hold;
  logic        refuse;
  logic        command_hold;
  logic        command_refuse;

  logic [31:0] global_read_data;
  logic        global_hold;
  logic        global_refuse;
  logic        clamp_en;
  logic        lane_rst;
  logic [47:0] preload_hclk;
  logic        preload_start;
  logic        preload_busy;
  logic [47:0] preload;
  logic        preload_loaded;
  logic        preload_new;
  logic        preload_new_late;
  logic        preload_late_clk;
  logic        preload_later_clk;
  logic [31:16] preload_middle_late;
  logic [47:32] preload_high_late;
  logic [47:32] preload_high_later;
  logic [47:0] preload_staged;
  logic        snapshot_start;
  logic        snap_busy;
  logic        snap;

  logic        lane_rst_n;
  logic        clamp_active;
  logic [7:0]  clamp_n;
  logic [7:0]  lane_clock_enable;
  logic [7:0]  ready_core;
  logic [7:0]  ready;
  logic [7:0]  settings_loaded;

  logic [8:0][7:0]  scan_chain;
  logic [7:0][31:0] lane_read_in;
  logic [7:0][31:0] lane_read_out;
  logic [7:0]       lane_hold_in;
  logic [7:0]       lane_hold_out;
  logic [7:0]       lane_refuse_in;
  logic [7:0]       lane_refuse_out;
  logic [7:0]       lane_command_hold_in;
  logic [7:0]       lane_command_hold_out;
  logic [7:0]       lane_command_refuse_in;
  logic [7:0]       lane_command_refuse_out;

  // resets
  assign host_rst = ~hresetn;

  upl_reset_sync u_core_reset (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .rst     (core_rst)
  );

  upl_reset_sync u_core_reset_hclk (
    .clk     (hclk),
    .reset_n (rst_core_n),
    .rst     (core_reset_hclk)
  );

  upl_reset_sync u_host_reset_core (
    .clk     (clk_core),
    .reset_n (hresetn),
    .rst     (host_rst_core)
  );

  assign handshake_rst_hclk = host_rst | core_reset_hclk;
  assign handshake_rst_core = core_rst | host_rst_core;

  // AHB-Lite slave
  upl_ahb_slave u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata_command (hwdata[3:0]),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .bus_valid      (bus_valid),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_accept     (bus_accept),
    .read_data      (read_data),
    .hold           (hold),
    .refuse         (refuse),
    .command_hold   (command_hold),
    .command_refuse (command_refuse)
  );

  // lanes 0 to 3 chain eastward and lanes 7 to 4 westward to the centre
  assign read_data      = lane_read_out[3] | lane_read_out[4] | global_read_data;
  assign hold           = lane_hold_out[3] | lane_hold_out[4] | global_hold;
  assign refuse         = lane_refuse_out[3] | lane_refuse_out[4] | global_refuse;
  assign command_hold   = lane_command_hold_out[3] | lane_command_hold_out[4];
  assign command_refuse = lane_command_refuse_out[3] | lane_command_refuse_out[4];

  // global group
  upl_global_regs #(
    .N_CORR (N_CORR)
  ) u_global (
    .hclk              (hclk),
    .rst               (host_rst),
    .bus_valid         (bus_valid),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_accept        (bus_accept),
    .hwdata            (hwdata),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .core_reset        (core_reset_hclk),
    .clamp_active_core (clamp_active),
    .ready             (ready),
    .snap_busy         (snap_busy),
    .preload_busy      (preload_busy),
    .clamp_en          (clamp_en),
    .lane_rst          (lane_rst),
    .preload           (preload_hclk),
    .preload_start     (preload_start),
    .snapshot_start    (snapshot_start),
    .read_data         (global_read_data),
    .hold              (global_hold),
    .refuse            (global_refuse)
  );

  upl_settings_cdc #(
    .WIDTH       (48),
    .RESET_VALUE ('0)
  ) u_preload_cdc (
    .hclk          (hclk),
    .host_rst      (handshake_rst_hclk),
    .core_reset    (core_reset_hclk),
    .start         (preload_start),
    .data          (preload_hclk),
    .busy          (preload_busy),
    .clk_core      (clk_core),
    .core_rst      (core_rst),
    .handshake_rst (handshake_rst_core),
    .scan_en       (scan_en),
    .shadow        (preload),
    .shadow_new    (preload_new),
    .loaded        (preload_loaded)
  );

  // CLEAR loads one counter segment per cycle, so the upper segments take
  // PRELOAD as it was in the cycle of the CLEAR
  always_ff @(posedge clk_core) begin
    preload_new_late <= preload_new;
  end

  upl_clock_gate u_preload_late_clock_gate (
    .clk         (clk_core),
    .enable      (preload_new),
    .test_enable (scan_en),
    .gated_clk   (preload_late_clk)
  );

  upl_clock_gate u_preload_later_clock_gate (
    .clk         (clk_core),
    .enable      (preload_new_late),
    .test_enable (scan_en),
    .gated_clk   (preload_later_clk)
  );

  always_ff @(posedge preload_late_clk) begin
    preload_middle_late <= preload[31:16];
    preload_high_late   <= preload[47:32];
  end

  always_ff @(posedge preload_later_clk) begin
    preload_high_later <= preload_high_late;
  end

  assign preload_staged = {preload_high_later, preload_middle_late, preload[15:0]};

  upl_snapshot_cdc u_snapshot_cdc (
    .hclk          (hclk),
    .host_rst      (handshake_rst_hclk),
    .core_reset    (core_reset_hclk),
    .start         (snapshot_start),
    .busy          (snap_busy),
    .clk_core      (clk_core),
    .handshake_rst (handshake_rst_core),
    .snap          (snap)
  );

  // power control
  upl_power u_power (
    .clk_core        (clk_core),
    .rst             (core_rst),
    .host_rst        (host_rst_core),
    .rst_core_n      (rst_core_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .clamp_en        (clamp_en),
    .lane_rst        (lane_rst),
    .settings_loaded (settings_loaded),
    .preload_loaded  (preload_loaded),
    .lane_rst_n      (lane_rst_n),
    .clamp_active    (clamp_active),
    .clamp_n         (clamp_n),
    .lane_clock_enable (lane_clock_enable),
    .ready           (ready_core)
  );

  // scan chains 0 to 7 pass each lane in turn, and the hclk chains are stitched later
  assign scan_chain[0]  = scan_in[7:0];
  assign scan_out[7:0]  = scan_chain[8];
  assign scan_out[9:8]  = 2'b00;

  // lanes
  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic        res_valid;
    logic        res_err;
    logic [6:0]  res_err_bits;
    logic        res_lock;
    logic [2:0]  sts_state;
    logic [2:0]  sts_code;
    logic [15:0] sts_period;
    logic [15:0] sts_min_count;
    logic [23:0] sts_search_cycles;
    logic [7:0]  lane_scan_out;
    logic        lane_clk;

    logic        valid;
    logic        err;
    logic [6:0]  err_bits;
    logic        lock;
    logic [61:0] status;

    logic [15:0] lag_min;
    logic [15:0] lag_max;
    logic [15:0] threshold;
    logic [6:0]  tolerance;
    logic [7:0]  lock_words;
    logic [7:0]  slip_words;
    logic [6:0]  slip_bits;
    logic [77:0] settings;
    logic        settings_start;
    logic        settings_busy;
    logic [77:0] shadow;
    logic        shadow_new;

    logic        command_start;
    logic        command_busy;
    logic        cmd_learn;
    logic        cmd_check;
    logic        cmd_stop;
    logic        clear;

    logic [61:0] status_hclk;
    logic        lock_hclk;
    logic        ready_seen;

    logic [47:0] bits_count;
    logic        bits_wrap;
    logic [47:0] errors_count;
    logic        errors_wrap;

    // lane clock, stopped while LANE_RST is set or the core is in reset, and running in test
    // mode for scan
    upl_clock_gate u_lane_clock_gate (
      .clk         (clk_core),
      .enable      (lane_clock_enable[k]),
      .test_enable (test_mode),
      .gated_clk   (lane_clk)
    );

    upl_lane #(
      .N_CORR (N_CORR)
    ) u_lane (
      .clk_core          (lane_clk),
      .rst_n             (lane_rst_n),
      .gb_valid          (gb_valid[k]),
      .gb_data           (gb_data[64*k +: 64]),
      .cfg_lag_min       (shadow[15:0]),
      .cfg_lag_max       (shadow[31:16]),
      .cfg_threshold     (shadow[47:32]),
      .cfg_tolerance     (shadow[54:48]),
      .cfg_lock_words    (shadow[62:55]),
      .cfg_slip_words    (shadow[70:63]),
      .cfg_slip_bits     (shadow[77:71]),
      .cfg_load          (shadow_new),
      .cmd_learn         (cmd_learn),
      .cmd_check         (cmd_check),
      .cmd_stop          (cmd_stop),
      .res_valid         (res_valid),
      .res_err           (res_err),
      .res_err_bits      (res_err_bits),
      .res_lock          (res_lock),
      .sts_state         (sts_state),
      .sts_code          (sts_code),
      .sts_period        (sts_period),
      .sts_min_count     (sts_min_count),
      .sts_search_cycles (sts_search_cycles),
      .scan_en           (scan_en),
      .scan_in           (scan_chain[k]),
      .scan_out          (lane_scan_out)
    );

    // isolation
    upl_clamp #(
      .WIDTH (80)
    ) u_clamp (
      .d       ({lane_scan_out, sts_search_cycles, sts_min_count, sts_period, sts_code, sts_state,
                 res_lock, res_err_bits, res_err, res_valid}),
      .clamp_n (clamp_n[k]),
      .q       ({scan_chain[k+1], status, lock, err_bits, err, valid})
    );

    assign pb_lock[k]      = lock;
    assign pb_err_valid[k] = valid;
    assign pb_err[k]       = err;

    // register array
    if (k == 0 || k == 7) begin : g_chain_end
      assign lane_read_in[k]           = '0;
      assign lane_hold_in[k]           = 1'b0;
      assign lane_refuse_in[k]         = 1'b0;
      assign lane_command_hold_in[k]   = 1'b0;
      assign lane_command_refuse_in[k] = 1'b0;
    end else if (k < 4) begin : g_chain_west
      assign lane_read_in[k]           = lane_read_out[k-1];
      assign lane_hold_in[k]           = lane_hold_out[k-1];
      assign lane_refuse_in[k]         = lane_refuse_out[k-1];
      assign lane_command_hold_in[k]   = lane_command_hold_out[k-1];
      assign lane_command_refuse_in[k] = lane_command_refuse_out[k-1];
    end else begin : g_chain_east
      assign lane_read_in[k]           = lane_read_out[k+1];
      assign lane_hold_in[k]           = lane_hold_out[k+1];
      assign lane_refuse_in[k]         = lane_refuse_out[k+1];
      assign lane_command_hold_in[k]   = lane_command_hold_out[k+1];
      assign lane_command_refuse_in[k] = lane_command_refuse_out[k+1];
    end

    upl_lane_regs #(
      .LANE (k)
    ) u_regs (
      .hclk               (hclk),
      .rst                (host_rst),
      .bus_valid          (bus_valid),
      .bus_write          (bus_write),
      .bus_addr           (bus_addr),
      .bus_accept         (bus_accept),
      .hwdata             (hwdata[30:0]),
      .scan_en            (scan_en),
      .core_reset         (core_reset_hclk),
      .lane_rst           (lane_rst),
      .snap_busy          (snap_busy),
      .lag_min            (lag_min),
      .lag_max            (lag_max),
      .threshold          (threshold),
      .tolerance          (tolerance),
      .lock_words         (lock_words),
      .slip_words         (slip_words),
      .slip_bits          (slip_bits),
      .settings_start     (settings_start),
      .settings_busy      (settings_busy),
      .command_start      (command_start),
      .command_busy       (command_busy),
      .state              (status_hclk[2:0]),
      .code               (status_hclk[5:3]),
      .period             (status_hclk[21:6]),
      .min_count          (status_hclk[37:22]),
      .search_cycles      (status_hclk[61:38]),
      .lock               (lock_hclk),
      .ready_seen         (ready_seen),
      .ready              (ready[k]),
      .bits_count         (bits_count),
      .bits_wrap          (bits_wrap),
      .errors_count       (errors_count),
      .errors_wrap        (errors_wrap),
      .read_in            (lane_read_in[k]),
      .hold_in            (lane_hold_in[k]),
      .refuse_in          (lane_refuse_in[k]),
      .command_hold_in    (lane_command_hold_in[k]),
      .command_refuse_in  (lane_command_refuse_in[k]),
      .read_out           (lane_read_out[k]),
      .hold_out           (lane_hold_out[k]),
      .refuse_out         (lane_refuse_out[k]),
      .command_hold_out   (lane_command_hold_out[k]),
      .command_refuse_out (lane_command_refuse_out[k])
    );

    // crossings
    assign settings = {slip_bits, slip_words, lock_words, tolerance, threshold, lag_max, lag_min};

    upl_settings_cdc #(
      .WIDTH       (78),
      .RESET_VALUE (SETTINGS_RESET)
    ) u_settings_cdc (
      .hclk          (hclk),
      .host_rst      (handshake_rst_hclk),
      .core_reset    (core_reset_hclk),
      .start         (settings_start),
      .data          (settings),
      .busy          (settings_busy),
      .clk_core      (clk_core),
      .core_rst      (core_rst),
      .handshake_rst (handshake_rst_core),
      .scan_en       (scan_en),
      .shadow        (shadow),
      .shadow_new    (shadow_new),
      .loaded        (settings_loaded[k])
    );

    upl_command_cdc u_command_cdc (
      .hclk          (hclk),
      .host_rst      (handshake_rst_hclk),
      .core_reset    (core_reset_hclk),
      .start         (command_start),
      .command_in    (hwdata[3:0]),
      .scan_en       (scan_en),
      .busy          (command_busy),
      .clk_core      (clk_core),
      .handshake_rst (handshake_rst_core),
      .learn         (cmd_learn),
      .check         (cmd_check),
      .stop          (cmd_stop),
      .clear         (clear)
    );

    upl_status_cdc #(
      .WIDTH (62)
    ) u_status_cdc (
      .clk_core      (clk_core),
      .core_rst      (core_rst),
      .handshake_rst (handshake_rst_core),
      .status_in     (status),
      .lock_in       (lock),
      .ready_in      (ready_core[k]),
      .hclk          (hclk),
      .host_rst      (handshake_rst_hclk),
      .scan_en       (scan_en),
      .status        (status_hclk),
      .lock          (lock_hclk),
      .ready         (ready_seen)
    );

    // counters
    upl_counters u_counters (
      .clk_core     (clk_core),
      .rst          (core_rst),
      .scan_en      (scan_en),
      .res_valid    (valid),
      .res_err_bits (err_bits),
      .clear        (clear),
      .snap         (snap),
      .preload      (preload_staged),
      .bits_count   (bits_count),
      .bits_wrap    (bits_wrap),
      .errors_count (errors_count),
      .errors_wrap  (errors_wrap)
    );
  end

endmodule
