`timescale 1ns/1ps

module upl_power_down_tb;

  localparam int LANES = 8;
  localparam real CORE_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 4.0;
  localparam int OFF_CYCLES = 3000;
  localparam int ERROR_SPACING = 29;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] POWER_ADDR = 12'h008;
  localparam logic [11:0] STATUS_ADDR = 12'h00C;
  localparam logic [11:0] SNAPSHOT_ADDR = 12'h010;

  localparam logic [11:0] LAG_MIN_OFFSET = 12'h00;
  localparam logic [11:0] LAG_MAX_OFFSET = 12'h04;
  localparam logic [11:0] COMMAND_OFFSET = 12'h10;
  localparam logic [11:0] STATE_OFFSET = 12'h14;
  localparam logic [11:0] PERIOD_OFFSET = 12'h18;
  localparam logic [11:0] BITS_LO_OFFSET = 12'h24;
  localparam logic [11:0] BITS_HI_OFFSET = 12'h28;
  localparam logic [11:0] ERRORS_LO_OFFSET = 12'h2C;
  localparam logic [11:0] ERRORS_HI_OFFSET = 12'h30;

  localparam logic [31:0] CMD_LEARN = 32'h1;
  localparam logic [31:0] CMD_CHECK = 32'h2;

  localparam int IDLE = 0;
  localparam int LEARNED = 3;
  localparam int CHECK = 4;

  logic         clk_core;
  logic         rst_core_n;
  logic         hclk;
  logic         hresetn;
  logic [7:0]   gb_valid;
  logic [511:0] gb_data;
  logic [7:0]   pb_lock;
  logic [7:0]   pb_err_valid;
  logic [7:0]   pb_err;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         scan_en;
  logic         test_mode;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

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

  assign hready = hreadyout;

  // clocks, with hclk offset so that the two domains never share an edge
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    hclk = 1'b0;
    #0.23;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  int          failures;
  bit          skip_isolation;
  bit          watch;
  bit          lanes_off;
  bit          streaming;
  bit          inject;
  int          period [LANES];
  logic [127:0] pattern [LANES];
  longint      position [LANES];
  longint      word_count;
  longint      valid_words [LANES];
  longint      error_words [LANES];
  logic [47:0] held_bits [LANES];
  logic [47:0] held_errors [LANES];
  logic [47:0] read_bits [LANES];
  logic [47:0] read_errors [LANES];
  logic [31:0] random_state;

  task automatic fail(input string message);
    $display("POWER-DOWN FAIL at %t: %s", $realtime, message);
    failures++;
    if (failures >= 10) begin
      $fatal(1, "POWER-DOWN FAIL: too many failures");
    end
  endtask

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [11:0] lane_reg(input int lane, input logic [11:0] offset);
    return 12'h100 + 12'h040 * lane + offset;
  endfunction

  // gearbox streams, each lane repeating its own pattern
  function automatic logic [63:0] stream_word(input int lane);
    logic [63:0] word;
    for (int i = 0; i < 64; i++) begin
      word[i] = pattern[lane][(position[lane] + i) % period[lane]];
    end
    return word;
  endfunction

  always @(negedge clk_core) begin
    for (int k = 0; k < LANES; k++) begin
      logic [63:0] word;
      word = stream_word(k);
      if (inject && (word_count + k) % ERROR_SPACING == 0) begin
        word[(word_count * 7 + k) % 64] = ~word[(word_count * 7 + k) % 64];
      end
      gb_data[64 * k +: 64] <= word;
      gb_valid[k]           <= streaming;
      if (streaming) begin
        position[k] += 64;
      end
    end
    word_count++;
  end

  // results seen at the top, and no unknown or floating output
  always @(negedge clk_core) begin
    if (watch) begin
      if ($isunknown(pb_lock) || $isunknown(pb_err_valid) || $isunknown(pb_err) || $isunknown(scan_out)) begin
        fail($sformatf("unknown pattern-block or scan output: lock %b valid %b err %b scan_out %b",
                       pb_lock, pb_err_valid, pb_err, scan_out));
      end
      for (int k = 0; k < LANES; k++) begin
        if (pb_err_valid[k] === 1'b1) begin
          valid_words[k]++;
          if (pb_err[k] === 1'b1) begin
            error_words[k]++;
          end
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (watch && ($isunknown(hrdata) || $isunknown(hreadyout) || $isunknown(hresp))) begin
      fail($sformatf("unknown AHB-Lite output: hrdata %h hreadyout %b hresp %b", hrdata, hreadyout, hresp));
    end
  end

  // lane outputs driven unknown while the lanes are off
  // The lane drives scan_out by a continuous assignment, which Icarus lets no force override,
  // so those eight bits are forced where they enter the clamps.
  for (genvar k = 0; k < LANES; k++) begin : g_off
    always @(lanes_off) begin
      if (lanes_off) begin
        force dut.g_lane[k].u_lane.res_valid = 'x;
        force dut.g_lane[k].u_lane.res_err = 'x;
        force dut.g_lane[k].u_lane.res_err_bits = 'x;
        force dut.g_lane[k].u_lane.res_lock = 'x;
        force dut.g_lane[k].u_lane.sts_state = 'x;
        force dut.g_lane[k].u_lane.sts_code = 'x;
        force dut.g_lane[k].u_lane.sts_period = 'x;
        force dut.g_lane[k].u_lane.sts_min_count = 'x;
        force dut.g_lane[k].u_lane.sts_search_cycles = 'x;
        force dut.g_lane[k].u_clamp.d[79:72] = 'x;
      end else begin
        release dut.g_lane[k].u_lane.res_valid;
        release dut.g_lane[k].u_lane.res_err;
        release dut.g_lane[k].u_lane.res_err_bits;
        release dut.g_lane[k].u_lane.res_lock;
        release dut.g_lane[k].u_lane.sts_state;
        release dut.g_lane[k].u_lane.sts_code;
        release dut.g_lane[k].u_lane.sts_period;
        release dut.g_lane[k].u_lane.sts_min_count;
        release dut.g_lane[k].u_lane.sts_search_cycles;
        release dut.g_lane[k].u_clamp.d[79:72];
      end
    end

    // the forced values must reach the clamps, or the test proves nothing
    always @(negedge clk_core) begin
      if (lanes_off && dut.g_lane[k].u_clamp.d !== {80{1'bx}}) begin
        fail($sformatf("lane %0d: clamp inputs are not unknown while forced: %h", k, dut.g_lane[k].u_clamp.d));
      end
      if (watch && ($isunknown(dut.g_lane[k].bits_count) || $isunknown(dut.g_lane[k].errors_count))) begin
        fail($sformatf("lane %0d: counter snapshot is unknown", k));
      end
    end
  end

  // lane clocks at the lanes' pins: no edge while a lane is off, and a reset hold of at least
  // 64 lane clock edges, counted again whenever the clock starts, before its clamps open
  localparam int HOLD_EDGES = 64;

  int  off_edges [LANES];
  int  hold_edges [LANES];
  real last_edge [LANES];
  bit  last_reset_n [LANES];
  int  openings;
  int  shortest_hold;

  for (genvar k = 0; k < LANES; k++) begin : g_clock
    always @(posedge dut.g_lane[k].u_lane.clk_core) begin
      if (lanes_off) begin
        off_edges[k]++;
        if (off_edges[k] == 1) begin
          fail($sformatf("lane %0d: clock edge while the lane is off", k));
        end
      end
      if ($realtime - last_edge[k] > 1.5 * CORE_PERIOD) begin
        hold_edges[k] = 0;
      end
      if (dut.g_lane[k].u_lane.rst_n !== 1'b1) begin
        if (last_reset_n[k]) begin
          hold_edges[k] = 0;
        end
        hold_edges[k]++;
      end
      last_edge[k]    = $realtime;
      last_reset_n[k] = dut.g_lane[k].u_lane.rst_n === 1'b1;
    end

    always @(posedge dut.g_lane[k].u_clamp.clamp_n) begin
      if (watch && rst_core_n === 1'b1) begin
        openings++;
        if (hold_edges[k] < shortest_hold) begin
          shortest_hold = hold_edges[k];
        end
        if (dut.g_lane[k].u_lane.rst_n !== 1'b1 || hold_edges[k] < HOLD_EDGES) begin
          fail($sformatf("lane %0d: clamps opened after a reset hold of %0d lane clock edges, at least %0d needed",
                         k, hold_edges[k], HOLD_EDGES));
        end
      end
    end

    initial begin
      off_edges[k]    = 0;
      hold_edges[k]   = 0;
      last_edge[k]    = 0.0;
      last_reset_n[k] = 1'b0;
    end
  end

  // AHB-Lite master, one transfer at a time, driven and sampled on the falling edge
  task automatic ahb(input logic [11:0] address, input bit write, input logic [31:0] data,
                     output logic [31:0] read_data, output logic resp);
    int waits;
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    hsize  = 3'd2;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'h0;
    waits  = 0;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
      waits++;
      if (waits > 64) begin
        fail($sformatf("transfer to %h never completes", address));
        break;
      end
    end
    read_data = hrdata;
    resp      = hresp;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        resp;
    ahb(address, 1'b1, data, ignored, resp);
    if (resp !== 1'b0) begin
      fail($sformatf("write %h to %h ends in ERROR", data, address));
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic resp;
    ahb(address, 1'b0, 32'h0, data, resp);
    if (resp !== 1'b0) begin
      fail($sformatf("read of %h ends in ERROR", address));
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      ahb_read(STATUS_ADDR, status);
      if ((status & mask) == value) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS stays %h", what, status));
  endtask

  task automatic wait_lanes(input int state, input bit lock, input int limit, input string what);
    logic [31:0] value;
    for (int k = 0; k < LANES; k++) begin
      int i;
      for (i = 0; i < limit; i++) begin
        ahb_read(lane_reg(k, STATE_OFFSET), value);
        if (value[2:0] == state && (!lock || value[8])) begin
          break;
        end
      end
      if (i == limit) begin
        fail($sformatf("lane %0d: %s, STATE stays %h", k, what, value));
      end
    end
  endtask

  task automatic command_all(input logic [31:0] code);
    for (int k = 0; k < LANES; k++) begin
      ahb_write(lane_reg(k, COMMAND_OFFSET), code);
    end
  endtask

  task automatic read_counters();
    logic [31:0] low;
    logic [31:0] high;
    ahb_write(SNAPSHOT_ADDR, 32'h1);
    for (int k = 0; k < LANES; k++) begin
      ahb_read(lane_reg(k, BITS_LO_OFFSET), low);
      ahb_read(lane_reg(k, BITS_HI_OFFSET), high);
      read_bits[k] = {high[15:0], low};
      ahb_read(lane_reg(k, ERRORS_LO_OFFSET), low);
      ahb_read(lane_reg(k, ERRORS_HI_OFFSET), high);
      read_errors[k] = {high[15:0], low};
    end
  endtask

  // counts at the top against the words and errors seen at the pattern-block ports,
  // which holds because every injected error is a single bit
  task automatic check_counts(input string when);
    read_counters();
    for (int k = 0; k < LANES; k++) begin
      if (read_bits[k] !== 48'(64 * valid_words[k]) || read_errors[k] !== 48'(error_words[k])) begin
        fail($sformatf("lane %0d %s: counters read %0d bits and %0d errors, the ports showed %0d words and %0d errors",
                       k, when, read_bits[k], read_errors[k], valid_words[k], error_words[k]));
      end
      held_bits[k]   = read_bits[k];
      held_errors[k] = read_errors[k];
    end
  endtask

  task automatic check_held(input string when);
    read_counters();
    for (int k = 0; k < LANES; k++) begin
      if (read_bits[k] !== held_bits[k] || read_errors[k] !== held_errors[k]) begin
        fail($sformatf("lane %0d %s: counters moved from %0d/%0d to %0d/%0d", k, when,
                       held_bits[k], held_errors[k], read_bits[k], read_errors[k]));
      end
    end
  endtask

  // learn each lane's pattern, check it, and count some single-bit errors
  task automatic run_traffic(input string phase);
    logic [31:0] value;
    streaming = 1'b1;
    command_all(CMD_LEARN);
    wait_lanes(LEARNED, 1'b0, 400, {phase, ": learning"});
    for (int k = 0; k < LANES; k++) begin
      ahb_read(lane_reg(k, PERIOD_OFFSET), value);
      if (value !== period[k]) begin
        fail($sformatf("lane %0d %s: period %0d, expected %0d", k, phase, value, period[k]));
      end
    end
    command_all(CMD_CHECK);
    wait_lanes(CHECK, 1'b1, 400, {phase, ": locking"});
    inject = 1'b1;
    repeat (2000) @(posedge clk_core);
    inject = 1'b0;
    streaming = 1'b0;
    repeat (20) @(posedge clk_core);
    check_counts({"after ", phase});
    for (int k = 0; k < LANES; k++) begin
      if (error_words[k] == 0) begin
        fail($sformatf("lane %0d %s: no errors counted", k, phase));
      end
    end
    $display("%s: lanes checked, lane 0 counted %0d bits and %0d errors", phase, held_bits[0], held_errors[0]);
  endtask

  initial begin
    logic [31:0] value;
    $timeformat(-9, 1, " ns", 12);
    failures       = 0;
    openings       = 0;
    shortest_hold  = 1 << 30;
    skip_isolation = $test$plusargs("skip_isolation");
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 32'h1F2E_3D4C;
    end
    watch      = 1'b0;
    lanes_off  = 1'b0;
    streaming  = 1'b0;
    inject     = 1'b0;
    word_count = 0;
    for (int k = 0; k < LANES; k++) begin
      period[k]      = 90 + 3 * k;
      pattern[k]     = {next_random(), next_random(), next_random(), next_random()};
      position[k]    = next_random() % period[k];
      valid_words[k] = 0;
      error_words[k] = 0;
    end

    gb_valid   = '0;
    gb_data    = '0;
    hsel       = 1'b0;
    haddr      = '0;
    htrans     = 2'b00;
    hwrite     = 1'b0;
    hsize      = 3'd2;
    hwdata     = '0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    rst_core_n = 1'b0;
    hresetn    = 1'b0;

    // both resets
    repeat (8) @(negedge hclk);
    watch = 1'b1;
    repeat (2) @(negedge hclk);
    rst_core_n = 1'b1;
    hresetn    = 1'b1;

    ahb_read(ID_ADDR, value);
    if (value !== 32'h5550_4C31) begin
      fail($sformatf("ID reads %h", value));
    end
    wait_status(32'h2, 32'h0, 20, "core reset");

    // one search group around each lane's period
    for (int k = 0; k < LANES; k++) begin
      ahb_write(lane_reg(k, LAG_MIN_OFFSET), period[k] - 2);
      ahb_write(lane_reg(k, LAG_MAX_OFFSET), period[k] + 9);
    end

    // power up
    ahb_write(POWER_ADDR, 32'h0);
    wait_status(32'hFF04, 32'hFF00, 100, "power-up");
    run_traffic("first traffic");

    // power down: clamps and lane reset, then VDDL off
    streaming = 1'b1;
    if (skip_isolation) begin
      $display("power-down without the clamp request");
    end else begin
      ahb_write(POWER_ADDR, 32'h3);
      wait_status(32'hFF04, 32'h0004, 100, "power-down");
    end
    streaming = 1'b0;
    repeat (20) @(posedge clk_core);
    check_counts("at power-down");

    lanes_off = 1'b1;
    streaming = 1'b1;
    repeat (OFF_CYCLES / 2) @(posedge clk_core);
    for (int k = 0; k < LANES; k++) begin
      ahb_read(lane_reg(k, STATE_OFFSET), value);
      if (value !== 32'h0) begin
        fail($sformatf("lane %0d: STATE reads %h while the lane is off", k, value));
      end
    end
    check_held("while off");
    repeat (OFF_CYCLES / 2) @(posedge clk_core);
    check_held("at the end of the off time");
    streaming = 1'b0;

    // power up again
    lanes_off = 1'b0;
    ahb_write(POWER_ADDR, 32'h0);
    wait_status(32'hFF04, 32'hFF00, 100, "second power-up");
    wait_lanes(IDLE, 1'b0, 1, "after power-up");
    check_held("after power-up");
    run_traffic("traffic after power-up");

    $display("lane clocks: %0d edges at lane 0 while off, %0d clamp openings, the shortest reset hold %0d lane clock edges",
             off_edges[0], openings, shortest_hold);
    if (openings < 2 * LANES) begin
      fail($sformatf("only %0d clamp openings seen", openings));
    end

    if (failures == 0) begin
      $display("POWER-DOWN PASS");
      $finish;
    end
    $fatal(1, "POWER-DOWN FAIL: %0d failures", failures);
  end

  initial begin
    #2ms;
    $fatal(1, "POWER-DOWN FAIL: watchdog");
  end

endmodule
