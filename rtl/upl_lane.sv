module upl_lane #(
  parameter int N_CORR = 12
) (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        gb_valid,
  input  logic [63:0] gb_data,

  input  logic [15:0] cfg_lag_min,
  input  logic [15:0] cfg_lag_max,
  input  logic [15:0] cfg_threshold,
  input  logic [6:0]  cfg_tolerance,
  input  logic [7:0]  cfg_lock_words,
  input  logic [7:0]  cfg_slip_words,
  input  logic [6:0]  cfg_slip_bits,
  input  logic        cfg_load,

  input  logic        cmd_learn,
  input  logic        cmd_check,
  input  logic        cmd_stop,

  output logic        res_valid,
  output logic        res_err,
  output logic [6:0]  res_err_bits,
  output logic        res_lock,

  output logic [2:0]  sts_state,
  output logic [2:0]  sts_code,
  output logic [15:0] sts_period,
  output logic [15:0] sts_min_count,
  output logic [23:0] sts_search_cycles,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic             clk;
  logic             rst_n_q;
  logic             rst;

  logic             in_valid;
  logic [63:0]      in_data;
  logic [15:0]      lag_min;
  logic [15:0]      lag_max;
  logic [15:0]      threshold;
  logic [6:0]       tolerance;
  logic [7:0]       lock_words;
  logic [7:0]       slip_words;
  logic [6:0]       slip_bits;
  logic             learn;
  logic             check;
  logic             stop;
  logic             settings_load;
  logic             settings_enable;
  logic             settings_clk;

  logic             cap_start;
  logic             srch_start;
  logic             chk_start;
  logic             unit_abort;
  logic             cap_done;
  logic             srch_done;
  logic             srch_found;
  logic [15:0]      srch_period;
  logic [15:0]      srch_min_count;
  logic [2:0]       state;
  logic [2:0]       code;
  logic [15:0]      period;
  logic [15:0]      min_count;
  logic [23:0]      search_cycles;
  logic             state_load;
  logic             result_load;
  logic             cycles_load;
  logic             state_copy;
  logic             result_copy;
  logic             cycles_copy;
  logic             state_clk;
  logic             result_clk;
  logic             cycles_clk;

  logic             chk_valid;
  logic             chk_err;
  logic [6:0]       chk_err_bits;
  logic             chk_lock;
  logic             slip;
  logic             verify;
  logic [6:0]       phase_step;
  logic             confirm;
  logic [14:0]      phase_ahead;
  logic             keep;
  logic [14:0]      check_phase;

  logic [3:0]       chk_req;
  logic [3:0][7:0]  chk_row;
  logic [3:0][3:0]  chk_tag;
  logic [3:0]       chk_gnt;
  logic [3:0]       cap_req;
  logic [3:0][7:0]  cap_row;
  logic [63:0]      cap_wdata;
  logic [3:0]       cap_gnt;
  logic [3:0]       trk_req;
  logic [3:0][7:0]  trk_row;
  logic [3:0][3:0]  trk_tag;
  logic [3:0]       trk_gnt;
  logic [3:0]       srch_req;
  logic [3:0][7:0]  srch_row;
  logic [3:0][3:0]  srch_tag;
  logic [3:0]       srch_gnt;

  logic [3:0]       sram_ce;
  logic [3:0]       sram_we;
  logic [3:0][7:0]  sram_addr;
  logic [63:0]      sram_wdata;
  logic [3:0][63:0] sram_rdata;
  logic [3:0]       pipe_valid;
  logic [3:0][1:0]  pipe_owner;
  logic [3:0][3:0]  pipe_tag;

  logic [3:0]       rd_valid;
  logic [3:0][1:0]  rd_owner;
  logic [3:0][3:0]  rd_tag;
  logic [3:0][63:0] rd_data;

  assign clk = clk_core;

  // reset
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = ~rst_n_q;

  // Valid and commands are masked with the rst_n pin, not with rst, which lags it by
  // one cycle, so a command in the first cycle after the reset ends is taken.
  always_ff @(posedge clk) begin
    in_valid <= gb_valid & rst_n;
    learn    <= cmd_learn & rst_n;
    check    <= cmd_check & rst_n;
    stop     <= cmd_stop & rst_n;
  end

  always_ff @(posedge clk) begin
    in_data       <= gb_data;
    settings_load <= cfg_load;
  end

  // settings, taken when the top's shadow has changed and in every reset cycle
  assign settings_enable = settings_load | rst;

  upl_clock_gate u_settings_clock_gate (
    .clk         (clk),
    .enable      (settings_enable),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    lag_min    <= cfg_lag_min;
    lag_max    <= cfg_lag_max;
    threshold  <= cfg_threshold;
    tolerance  <= cfg_tolerance;
    lock_words <= cfg_lock_words;
    slip_words <= cfg_slip_words;
    slip_bits  <= cfg_slip_bits;
  end

  // lane control
  upl_lane_ctrl u_ctrl (
    .clk            (clk),
    .rst            (rst),
    .cmd_learn      (learn),
    .cmd_check      (check),
    .cmd_stop       (stop),
    .test_en        (scan_en),
    .cap_done       (cap_done),
    .srch_done      (srch_done),
    .srch_found     (srch_found),
    .srch_period    (srch_period),
    .srch_min_count (srch_min_count),
    .cap_start      (cap_start),
    .srch_start     (srch_start),
    .chk_start      (chk_start),
    .unit_abort     (unit_abort),
    .state          (state),
    .code           (code),
    .period         (period),
    .min_count      (min_count),
    .search_cycles  (search_cycles),
    .state_load     (state_load),
    .result_load    (result_load),
    .cycles_load    (cycles_load)
  );

  // capture
  upl_capture u_capture (
    .clk       (clk),
    .rst       (rst),
    .test_en   (scan_en),
    .start     (cap_start),
    .abort     (unit_abort),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .cap_req   (cap_req),
    .cap_row   (cap_row),
    .cap_wdata (cap_wdata),
    .cap_gnt   (cap_gnt),
    .done      (cap_done)
  );

  // period search
  upl_search #(
    .N_CORR (N_CORR)
  ) u_search (
    .clk       (clk),
    .rst       (rst),
    .start     (srch_start),
    .abort     (unit_abort),
    .lag_min   (lag_min),
    .lag_max   (lag_max),
    .threshold (threshold),
    .test_en   (scan_en),
    .srch_req  (srch_req),
    .srch_row  (srch_row),
    .srch_tag  (srch_tag),
    .srch_gnt  (srch_gnt),
    .rd_valid  (rd_valid),
    .rd_owner  (rd_owner),
    .rd_tag    (rd_tag),
    .rd_data   (rd_data),
    .done      (srch_done),
    .found     (srch_found),
    .period    (srch_period),
    .min_count (srch_min_count)
  );

  // checker and tracker
  upl_checker u_checker (
    .clk            (clk),
    .rst            (rst),
    .start          (chk_start),
    .abort          (unit_abort),
    .period         (period),
    .test_en        (scan_en),
    .phase_step     (phase_step),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .cfg_lock_words (lock_words),
    .cfg_slip_words (slip_words),
    .cfg_slip_bits  (slip_bits),
    .confirm        (confirm),
    .keep           (keep),
    .phase_ahead    (phase_ahead),
    .check_phase    (check_phase),
    .chk_req        (chk_req),
    .chk_row        (chk_row),
    .chk_tag        (chk_tag),
    .chk_gnt        (chk_gnt),
    .rd_valid       (rd_valid),
    .rd_owner       (rd_owner),
    .rd_tag         (rd_tag),
    .rd_data        (rd_data),
    .res_valid      (chk_valid),
    .res_err        (chk_err),
    .res_err_bits   (chk_err_bits),
    .res_lock       (chk_lock),
    .slip           (slip),
    .verify         (verify)
  );

  upl_tracker u_tracker (
    .clk           (clk),
    .rst           (rst),
    .start         (chk_start),
    .abort         (unit_abort),
    .period        (period),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .cfg_tolerance (tolerance),
    .slip          (slip),
    .verify        (verify),
    .check_phase   (check_phase),
    .test_en       (scan_en),
    .trk_req       (trk_req),
    .trk_row       (trk_row),
    .trk_tag       (trk_tag),
    .trk_gnt       (trk_gnt),
    .rd_valid      (rd_valid),
    .rd_owner      (rd_owner),
    .rd_tag        (rd_tag),
    .rd_data       (rd_data),
    .phase_step    (phase_step),
    .confirm       (confirm),
    .keep          (keep),
    .phase_ahead   (phase_ahead)
  );

  // capture buffer
  upl_bank_sched u_sched (
    .clk        (clk),
    .rst        (rst),
    .chk_req    (chk_req),
    .chk_row    (chk_row),
    .chk_tag    (chk_tag),
    .chk_gnt    (chk_gnt),
    .cap_req    (cap_req),
    .cap_row    (cap_row),
    .cap_wdata  (cap_wdata),
    .cap_gnt    (cap_gnt),
    .trk_req    (trk_req),
    .trk_row    (trk_row),
    .trk_tag    (trk_tag),
    .trk_gnt    (trk_gnt),
    .srch_req   (srch_req),
    .srch_row   (srch_row),
    .srch_tag   (srch_tag),
    .srch_gnt   (srch_gnt),
    .sram_ce    (sram_ce),
    .sram_we    (sram_we),
    .sram_addr  (sram_addr),
    .sram_wdata (sram_wdata),
    .pipe_valid (pipe_valid),
    .pipe_owner (pipe_owner),
    .pipe_tag   (pipe_tag)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    upl_sram u_sram (
      .clk   (clk),
      .ce    (sram_ce[b]),
      .we    (sram_we[b]),
      .addr  (sram_addr[b]),
      .wdata (sram_wdata),
      .rdata (sram_rdata[b])
    );
  end

  upl_crossbar u_crossbar (
    .clk        (clk),
    .rst        (rst),
    .pipe_valid (pipe_valid),
    .pipe_owner (pipe_owner),
    .pipe_tag   (pipe_tag),
    .sram_rdata (sram_rdata),
    .rd_valid   (rd_valid),
    .rd_owner   (rd_owner),
    .rd_tag     (rd_tag),
    .rd_data    (rd_data)
  );

  // output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid    <= 1'b0;
      res_err      <= 1'b0;
      res_err_bits <= 7'd0;
      res_lock     <= 1'b0;
    end else begin
      res_valid    <= chk_valid;
      res_err      <= chk_err;
      res_err_bits <= chk_err_bits;
      res_lock     <= chk_lock;
    end
  end

  // status copies registers that are reset already, and each group is
  // clocked in the cycle after its source was written
  always_ff @(posedge clk) begin
    state_copy  <= state_load;
    result_copy <= result_load;
    cycles_copy <= cycles_load;
  end

  upl_clock_gate u_state_clock_gate (
    .clk         (clk),
    .enable      (state_copy),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  upl_clock_gate u_result_clock_gate (
    .clk         (clk),
    .enable      (result_copy),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  upl_clock_gate u_cycles_clock_gate (
    .clk         (clk),
    .enable      (cycles_copy),
    .test_enable (scan_en),
    .gated_clk   (cycles_clk)
  );

  always_ff @(posedge state_clk) begin
    sts_state <= state;
    sts_code  <= code;
  end

  always_ff @(posedge result_clk) begin
    sts_period    <= period;
    sts_min_count <= min_count;
  end

  always_ff @(posedge cycles_clk) begin
    sts_search_cycles <= search_cycles;
  end

  // chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
