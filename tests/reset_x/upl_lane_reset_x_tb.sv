`timescale 1ns/1ps

module upl_lane_reset_x_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam int RESET_CYCLES = 64;
  localparam int SETTLE_CYCLES = 4;

  logic        clk_core;
  logic        rst_n;
  logic        gb_valid;
  logic [63:0] gb_data;
  logic [15:0] cfg_lag_min;
  logic [15:0] cfg_lag_max;
  logic [15:0] cfg_threshold;
  logic [6:0]  cfg_tolerance;
  logic [7:0]  cfg_lock_words;
  logic [7:0]  cfg_slip_words;
  logic [6:0]  cfg_slip_bits;
  logic        cfg_load;
  logic        cmd_learn;
  logic        cmd_check;
  logic        cmd_stop;
  logic        res_valid;
  logic        res_err;
  logic [6:0]  res_err_bits;
  logic        res_lock;
  logic [2:0]  sts_state;
  logic [2:0]  sts_code;
  logic [15:0] sts_period;
  logic [15:0] sts_min_count;
  logic [23:0] sts_search_cycles;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  upl_lane dut (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .gb_valid          (gb_valid),
    .gb_data           (gb_data),
    .cfg_lag_min       (cfg_lag_min),
    .cfg_lag_max       (cfg_lag_max),
    .cfg_threshold     (cfg_threshold),
    .cfg_tolerance     (cfg_tolerance),
    .cfg_lock_words    (cfg_lock_words),
    .cfg_slip_words    (cfg_slip_words),
    .cfg_slip_bits     (cfg_slip_bits),
    .cfg_load          (cfg_load),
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
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  int          failures;
  int          samples;
  bit          watch;
  logic [31:0] random_state;

  task automatic fail(input string message);
    $display("RESET-X FAIL at %t: %s", $realtime, message);
    failures++;
    if (failures >= 20) begin
      $fatal(1, "RESET-X FAIL: too many failures");
    end
  endtask

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(negedge clk_core) begin
    gb_data  <= {next_random(), next_random()};
    gb_valid <= next_random() % 4 != 0;
  end

  always @(negedge clk_core) begin
    if (watch) begin
      samples++;
      if ($isunknown({res_valid, res_err, res_err_bits, res_lock, sts_state, sts_code})) begin
        fail($sformatf("unknown lane output: res_valid %b res_err %b res_err_bits %b res_lock %b sts_state %b sts_code %b",
                       res_valid, res_err, res_err_bits, res_lock, sts_state, sts_code));
      end
    end
  end

  task automatic command(input bit learn, input bit check, input bit stop);
    @(negedge clk_core);
    cmd_learn = learn;
    cmd_check = check;
    cmd_stop  = stop;
    @(negedge clk_core);
    cmd_learn = 1'b0;
    cmd_check = 1'b0;
    cmd_stop  = 1'b0;
  endtask

  task automatic expect_status(input logic [2:0] state, input logic [2:0] code, input string what);
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    #0.1;
    if (sts_state !== state || sts_code !== code) begin
      fail($sformatf("%s: state %0d code %0d, expected state %0d code %0d", what, sts_state, sts_code, state, code));
    end
  endtask

  initial begin
    bit skip_reset;
    $timeformat(-9, 2, " ns", 12);
    failures   = 0;
    samples    = 0;
    watch      = 1'b0;
    skip_reset = $test$plusargs("skip_reset");
    if (!$value$plusargs("seed=%d", random_state) || random_state == 0) begin
      random_state = 32'h6C07_A3F1;
    end

    gb_valid       = 1'b0;
    gb_data        = '0;
    cfg_lag_min    = 16'd1;
    cfg_lag_max    = 16'd32768;
    cfg_threshold  = 16'd0;
    cfg_tolerance  = 7'd2;
    cfg_lock_words = 8'd16;
    cfg_slip_words = 8'd4;
    cfg_slip_bits  = 7'd8;
    cfg_load       = 1'b0;
    cmd_learn      = 1'b0;
    cmd_check      = 1'b0;
    cmd_stop       = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;

    // reset from an unknown start
    rst_n = skip_reset;
    repeat (RESET_CYCLES) @(posedge clk_core);
    rst_n <= 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    watch = 1'b1;
    $display("rst_n released from X, outputs watched from %t", $realtime);

    // a refused command, then a capture
    command(1'b0, 1'b1, 1'b0);
    expect_status(3'd0, 3'd3, "CHECK after reset");
    command(1'b1, 1'b0, 1'b0);
    expect_status(3'd1, 3'd0, "LEARN after reset");
    repeat (300) @(posedge clk_core);

    // reset again in mid-capture
    rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    rst_n <= 1'b1;
    $display("rst_n released in mid-capture at %t", $realtime);
    command(1'b0, 1'b1, 1'b0);
    expect_status(3'd0, 3'd3, "CHECK after the second reset");
    command(1'b1, 1'b0, 1'b0);
    repeat (300) @(posedge clk_core);
    command(1'b0, 1'b0, 1'b1);
    expect_status(3'd0, 3'd5, "STOP in capture");

    $display("checked %0d samples", samples);
    if (samples < 600) begin
      fail("too few samples checked");
    end
    if (failures == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL: %0d failures", failures);
      $fatal(1, "RESET-X FAIL");
    end
    $finish;
  end

  initial begin
    #20000;
    $fatal(1, "RESET-X FAIL: watchdog");
  end

endmodule
