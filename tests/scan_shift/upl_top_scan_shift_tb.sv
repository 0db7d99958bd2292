`timescale 1ns/1ps

module upl_top_scan_shift_tb;

  localparam int LANES = 8;
  localparam int CORE_CHAINS = 8;
  localparam int CHAINS = 10;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int MARGIN = 256;

  logic         clk_core;
  logic         rst_core_n;
  logic         hclk;
  logic         hresetn;
  logic [7:0]   gb_valid;
  logic [511:0] gb_data;
  wire  [7:0]   pb_lock;
  wire  [7:0]   pb_err_valid;
  wire  [7:0]   pb_err;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  logic         scan_en;
  logic         test_mode;
  logic [9:0]   scan_in;
  wire  [9:0]   scan_out;

  upl_top dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .gb_valid     (gb_valid),
    .gb_data      (gb_data),
    .pb_lock      (pb_lock),
    .pb_err_valid (pb_err_valid),
    .pb_err       (pb_err),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // both shift clocks run in phase, since every chain holds registers of one clock only
  initial begin
    clk_core = 1'b0;
    forever #(SHIFT_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    hclk = 1'b0;
    forever #(SHIFT_PERIOD / 2) hclk = ~hclk;
  end

  // the functional enable of every clock gate, in the lanes and at the top, is held at 0,
  // so the shift clock reaches the gated registers only through the gates' scan enable
  initial begin
    `include "clock_gates.svh"
  end

  // the lanes' clock pins, from the netlist. With scan_en and test_mode at 0 and every functional
  // enable held at 0, a lane whose clock still toggles has a gate that the forces above miss.
  `include "block_clocks.svh"

  int block_edges [LANES];

  for (genvar b = 0; b < LANES; b++) begin : g_block
    always @(posedge block_clock[b]) begin
      block_edges[b]++;
    end
  end

  int          lane_length [CORE_CHAINS];
  int          top_length [CHAINS];
  int          length [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          failures;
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

  // lane list lines: "chain K length N ..."
  task automatic read_lane_chains(input string path);
    int    file;
    int    chain;
    int    count;
    int    found;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN-SHIFT FAIL: cannot open %s", path);
    end
    for (int k = 0; k < CORE_CHAINS; k++) begin
      lane_length[k] = 0;
    end
    found = 0;
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "chain %d length %d", chain, count) == 2 && chain >= 0 && chain < CORE_CHAINS) begin
        lane_length[chain] = count;
        found++;
      end
    end
    $fclose(file);
    for (int k = 0; k < CORE_CHAINS; k++) begin
      if (lane_length[k] <= 0) begin
        $fatal(1, "SCAN-SHIFT FAIL: lane chain %0d has no length in %s", k, path);
      end
    end
    if (found != CORE_CHAINS) begin
      $fatal(1, "SCAN-SHIFT FAIL: %s lists %0d lane chains", path, found);
    end
  endtask

  // top list lines: "chain K top flip-flops N ..."
  task automatic read_top_chains(input string path);
    int    file;
    int    chain;
    int    count;
    int    found;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN-SHIFT FAIL: cannot open %s", path);
    end
    for (int k = 0; k < CHAINS; k++) begin
      top_length[k] = 0;
    end
    found = 0;
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "chain %d top flip-flops %d", chain, count) == 2 && chain >= 0 && chain < CHAINS) begin
        top_length[chain] = count;
        found++;
      end
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++) begin
      if (top_length[k] <= 0) begin
        $fatal(1, "SCAN-SHIFT FAIL: top chain %0d has no length in %s", k, path);
      end
    end
    if (found != CHAINS) begin
      $fatal(1, "SCAN-SHIFT FAIL: %s lists %0d top chains", path, found);
    end
  endtask

  initial begin
    string lane_chains_file;
    string top_chains_file;
    int    longest;
    int    cycles;
    $timeformat(-9, 1, " ns", 12);
    failures = 0;
    if (!$value$plusargs("lane_chains=%s", lane_chains_file)) begin
      $fatal(1, "SCAN-SHIFT FAIL: no +lane_chains=FILE");
    end
    if (!$value$plusargs("top_chains=%s", top_chains_file)) begin
      $fatal(1, "SCAN-SHIFT FAIL: no +top_chains=FILE");
    end
    if (!$value$plusargs("seed=%d", random_state) || random_state == 0) begin
      random_state = 32'h5CA9_0E13;
    end
    read_lane_chains(lane_chains_file);
    read_top_chains(top_chains_file);

    // each clk_core chain passes the same chain of lanes 0 to 7 in turn and then the top's own
    // registers. the clamps and buffers between them do not invert.
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = top_length[k];
      if (k < CORE_CHAINS) begin
        length[k] += LANES * lane_length[k];
      end
      compared[k] = 0;
      mismatches[k] = 0;
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    cycles = longest + MARGIN;

    // both resets are held asserted, because a synchronous reset must not disturb the shift
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    gb_valid   = '0;
    gb_data    = '0;
    hsel       = 1'b0;
    haddr      = '0;
    htrans     = '0;
    hwrite     = 1'b0;
    hsize      = '0;
    hwdata     = '0;
    hready     = 1'b1;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;

    // lane clocks stopped by their gates
    if (BLOCK_CLOCKS != LANES) begin
      fail($sformatf("the netlist has %0d lane clock pins, expected %0d", BLOCK_CLOCKS, LANES));
    end
    repeat (2) @(negedge clk_core);
    for (int b = 0; b < LANES; b++) begin
      block_edges[b] = 0;
    end
    repeat (8) @(negedge clk_core);
    for (int b = 0; b < LANES; b++) begin
      if (block_edges[b] != 0) begin
        fail($sformatf("lane %0d: %0d clock edges at its pin with scan_en and test_mode at 0 and every clock-gate enable at 0",
                       b, block_edges[b]));
      end
    end

    test_mode  = 1'b1;
    scan_en    = !$test$plusargs("scan_en_low");

    // drive and sample on the falling edge: the bit sent before rising edge n leaves
    // the chain's last stage at edge n + length - 1, once inverted per stage
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      if (cycle == 0) begin
        $display("scan_out at the first shift: %b", scan_out);
      end
      sent.push_back(CHAINS'(next_random()));
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          logic [CHAINS-1:0] word;
          logic              expected;
          word     = sent[cycle - length[k]];
          expected = word[k] ^ 1'(length[k] % 2);
          compared[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            fail($sformatf("chain %0d (length %0d), shift %0d: scan_out %b, expected %b", k, length[k], cycle,
                           scan_out[k], expected));
          end
        end
      end
      scan_in = sent[cycle];
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (k < CORE_CHAINS) begin
        $display("chain %0d: %0d x %0d lane + %0d top = %0d flip-flops, %0d bits compared, %0d mismatches", k,
                 LANES, lane_length[k], top_length[k], length[k], compared[k], mismatches[k]);
      end else begin
        $display("chain %0d: %0d top flip-flops, %0d bits compared, %0d mismatches", k, length[k], compared[k],
                 mismatches[k]);
      end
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
