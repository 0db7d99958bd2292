`timescale 1ns/1ps

module upl_power_down_netlist_tb;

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

  localparam logic [31:0] POWER_CLAMP_EN = 32'h1;
  localparam logic [31:0] POWER_LANE_RST = 32'h2;
  localparam logic [31:0] STATUS_CLAMP_ACTIVE = 32'h4;
  localparam logic [31:0] STATUS_READY = 32'hFF00;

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

  assign hready = hreadyout;

  // hclk is offset so that the two clocks never share an edge
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    hclk = 1'b0;
    #0.23;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  int           failures;
  bit           watch;
  bit           streaming;
  bit           inject;
  int           period [LANES];
  logic [127:0] pattern [LANES];
  longint       position [LANES];
  longint       word_count;
  longint       valid_words [LANES];
  longint       error_words [LANES];
  longint       core_cycles;
  longint       hclk_cycles;
  logic [47:0]  held_bits [LANES];
  logic [47:0]  held_errors [LANES];
  logic [47:0]  read_bits [LANES];
  logic [47:0]  read_errors [LANES];
  logic [31:0]  random_state;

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

  // every top output, in every cycle of its clock
  always @(negedge clk_core) begin
    if (watch) begin
      core_cycles++;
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
    if (watch) begin
      hclk_cycles++;
      if ($isunknown(hrdata) || $isunknown(hreadyout) || $isunknown(hresp)) begin
        fail($sformatf("unknown AHB-Lite output: hrdata %h hreadyout %b hresp %b", hrdata, hreadyout, hresp));
      end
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
      if ((status & mask) === value) begin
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
        if (value[2:0] === state && (!lock || value[8] === 1'b1)) begin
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

  // every injected error is a single bit, so the error counter equals the errored words seen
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

  task automatic check_lanes_clamped(input string when);
    logic [31:0] value;
    for (int k = 0; k < LANES; k++) begin
      ahb_read(lane_reg(k, STATE_OFFSET), value);
      if (value[8:0] !== 9'h0) begin
        fail($sformatf("lane %0d %s: STATE reads %h with the clamps active", k, when, value));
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
    failures = 0;
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 32'h1F2E_3D4C;
    end
    watch       = 1'b0;
    streaming   = 1'b0;
    inject      = 1'b0;
    word_count  = 0;
    core_cycles = 0;
    hclk_cycles = 0;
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

    // both resets, outputs watched from their last cycles on
    repeat (8) @(negedge hclk);
    watch = 1'b1;
    repeat (2) @(negedge hclk);
    rst_core_n = 1'b1;
    hresetn    = 1'b1;
    if (upl_vddl::lane_models != LANES) begin
      fail($sformatf("%0d lane models in the netlist, expected %0d", upl_vddl::lane_models, LANES));
    end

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

    // first power-up, as documented
    ahb_write(POWER_ADDR, 32'h0);
    wait_status(STATUS_READY | STATUS_CLAMP_ACTIVE, STATUS_READY, 100, "power-up");
    run_traffic("first traffic");

    // clamps and lane reset with traffic running, then VDDL off
    streaming = 1'b1;
    ahb_write(POWER_ADDR, POWER_CLAMP_EN | POWER_LANE_RST);
    wait_status(STATUS_READY | STATUS_CLAMP_ACTIVE, STATUS_CLAMP_ACTIVE, 100, "power-down");
    streaming = 1'b0;
    repeat (20) @(posedge clk_core);
    check_counts("at power-down");
    $display("VDDL off at %t", $realtime);
    upl_vddl::vddl_on = 1'b0;

    streaming = 1'b1;
    repeat (OFF_CYCLES / 2) @(posedge clk_core);
    check_lanes_clamped("while off");
    check_held("while off");
    repeat (OFF_CYCLES / 2) @(posedge clk_core);
    check_held("at the end of the off time");
    streaming = 1'b0;

    // VDDL on, lane reset released with the clamps still requested, then the clamps released
    upl_vddl::vddl_on = 1'b1;
    $display("VDDL on at %t", $realtime);
    repeat (20) @(posedge clk_core);
    check_lanes_clamped("with VDDL on and the lanes in reset");
    ahb_write(POWER_ADDR, POWER_CLAMP_EN);
    wait_status(STATUS_READY | STATUS_CLAMP_ACTIVE, STATUS_READY | STATUS_CLAMP_ACTIVE, 100, "lane reset release");
    check_held("with the lanes ready and the clamps active");
    ahb_write(POWER_ADDR, 32'h0);
    wait_status(STATUS_READY | STATUS_CLAMP_ACTIVE, STATUS_READY, 100, "clamp release");
    if (upl_vddl::lane_power_ups != LANES) begin
      fail($sformatf("%0d lane models powered up again, expected %0d", upl_vddl::lane_power_ups, LANES));
    end
    wait_lanes(IDLE, 1'b0, 1, "after power-up");
    check_held("after power-up");
    run_traffic("traffic after power-up");

    $display("checked: %0d clk_core and %0d hclk cycles of every top output, %0d lanes off for %0d cycles",
             core_cycles, hclk_cycles, LANES, OFF_CYCLES);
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
