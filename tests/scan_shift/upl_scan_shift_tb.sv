`timescale 1ns/1ps

module upl_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int MARGIN = 256;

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
  logic        cmd_learn;
  logic        cmd_check;
  logic        cmd_stop;
  wire         res_valid;
  wire         res_err;
  wire  [6:0]  res_err_bits;
  wire         res_lock;
  wire  [2:0]  sts_state;
  wire  [2:0]  sts_code;
  wire  [15:0] sts_period;
  wire  [15:0] sts_min_count;
  wire  [23:0] sts_search_cycles;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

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
    forever #(SHIFT_PERIOD / 2) clk_core = ~clk_core;
  end

  // the functional enable of every clock gate is held at 0, so the shift clock
  // reaches the gated registers only through the gates' scan enable
  initial begin
    `include "clock_gates.svh"
  end

  int       length [CHAINS];
  int       failures;
  int       compared [CHAINS];
  logic [CHAINS-1:0] sent [$];
  logic [31:0] random_state;

  task automatic fail(input string message);
    $display("SCAN-SHIFT FAIL at %t: %s", $realtime, message);
    failures++;
    if (failures >= 20) begin
      $fatal(1, "SCAN-SHIFT FAIL: too many mismatches");
    end
  endtask

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic read_chains(input string path);
    int    file;
    int    chain;
    int    chain_length;
    int    found;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN-SHIFT FAIL: cannot open %s", path);
    end
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
    end
    found = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d length %d", chain, chain_length) == 2 && chain >= 0 && chain < CHAINS) begin
        length[chain] = chain_length;
        found++;
      end
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] <= 0) begin
        $fatal(1, "SCAN-SHIFT FAIL: chain %0d has no length in %s", k, path);
      end
    end
    if (found != CHAINS) begin
      $fatal(1, "SCAN-SHIFT FAIL: %s lists %0d chains", path, found);
    end
  endtask

  initial begin
    string chains_file;
    int    longest;
    int    cycles;
    $timeformat(-9, 1, " ns", 12);
    failures = 0;
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "SCAN-SHIFT FAIL: no +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", random_state) || random_state == 0) begin
      random_state = 32'h5CA9_0E13;
    end
    read_chains(chains_file);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      compared[k] = 0;
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    cycles = longest + MARGIN;

    rst_n          = 1'b0;
    gb_valid       = 1'b0;
    gb_data        = '0;
    cfg_lag_min    = '0;
    cfg_lag_max    = '0;
    cfg_threshold  = '0;
    cfg_tolerance  = '0;
    cfg_lock_words = '0;
    cfg_slip_words = '0;
    cfg_slip_bits  = '0;
    cmd_learn      = 1'b0;
    cmd_check      = 1'b0;
    cmd_stop       = 1'b0;
    scan_en        = !$test$plusargs("scan_en_low");
    scan_in        = '0;

    // drive and sample on the falling edge: the bit sent before rising edge n leaves
    // the chain's last stage at edge n + length - 1, once inverted per stage
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      sent.push_back(CHAINS'(next_random()));
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          logic [CHAINS-1:0] word;
          logic              expected;
          word     = sent[cycle - length[k]];
          expected = word[k] ^ (length[k] % 2);
          compared[k]++;
          if (scan_out[k] !== expected) begin
            fail($sformatf("chain %0d (length %0d), shift %0d: scan_out %b, expected %b", k, length[k], cycle,
                           scan_out[k], expected));
          end
        end
      end
      scan_in = sent[cycle];
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: length %0d, %0d bits compared", k, length[k], compared[k]);
      if (compared[k] < MARGIN) begin
        fail($sformatf("chain %0d: only %0d bits compared", k, compared[k]));
      end
    end
    if (failures == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $display("SCAN-SHIFT FAIL: %0d mismatches", failures);
      $fatal(1, "SCAN-SHIFT FAIL");
    end
    $finish;
  end

endmodule
