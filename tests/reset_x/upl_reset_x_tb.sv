`timescale 1ns/1ps

module upl_reset_x_tb;

  localparam int LANES = 8;
  localparam real CORE_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 4.0;
  localparam int CORE_RESET_CORE_CYCLES = 16;
  localparam int CORE_RESET_HCLK_CYCLES = 4;
  localparam int HOST_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int READY_POLLS = 100;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] POWER_ADDR = 12'h008;
  localparam logic [11:0] STATUS_ADDR = 12'h00C;
  localparam logic [11:0] COMMAND_OFFSET = 12'h10;
  localparam logic [11:0] STATE_OFFSET = 12'h14;
  localparam logic [31:0] ID_VALUE = 32'h5550_4C31;
  localparam logic [31:0] CMD_LEARN = 32'h1;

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

  // hclk is offset so that the two clocks never share an edge
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    hclk = 1'b0;
    #0.37;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  int          failures;
  int          core_samples;
  int          host_samples;
  int          reads_checked;
  bit          core_watch;
  bit          host_watch;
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

  function automatic logic [11:0] lane_reg(input int lane, input logic [11:0] offset);
    return 12'(32'h100 + 32'h40 * lane) + offset;
  endfunction

  // gearbox traffic, known values from the start
  always @(negedge clk_core) begin
    for (int k = 0; k < LANES; k++) begin
      gb_data[64 * k +: 32]      <= next_random();
      gb_data[64 * k + 32 +: 32] <= next_random();
    end
    gb_valid <= 8'(next_random());
  end

  // unknown control outputs
  always @(negedge clk_core) begin
    if (core_watch) begin
      core_samples++;
      if ($isunknown(pb_lock) || $isunknown(pb_err_valid) || $isunknown(pb_err)) begin
        fail($sformatf("unknown pattern-block output: pb_lock %b pb_err_valid %b pb_err %b",
                       pb_lock, pb_err_valid, pb_err));
      end
    end
  end

  always @(negedge hclk) begin
    if (host_watch) begin
      host_samples++;
      if ($isunknown(hreadyout) || $isunknown(hresp)) begin
        fail($sformatf("unknown AHB-Lite response: hreadyout %b hresp %b", hreadyout, hresp));
      end
    end
  end

  // resets at their minimum lengths, asserted after a rising edge
  task automatic core_reset_low();
    int core_edges;
    int host_edges;
    core_edges = 0;
    host_edges = 0;
    while (core_edges < CORE_RESET_CORE_CYCLES || host_edges < CORE_RESET_HCLK_CYCLES) begin
      @(posedge clk_core or posedge hclk);
      if (clk_core) begin
        core_edges++;
      end
      if (hclk) begin
        host_edges++;
      end
    end
  endtask

  task automatic host_reset_low();
    repeat (HOST_RESET_CYCLES) @(posedge hclk);
  endtask

  // AHB-Lite master, one transfer at a time, driven and sampled on the falling edge
  task automatic ahb(input logic [11:0] address, input bit write, input logic [31:0] data,
                     output logic [31:0] read_data, output logic resp);
    int waits;
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'h0;
    waits  = 0;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
      waits++;
      if (waits > 16) begin
        fail($sformatf("transfer to %h never completes", address));
        break;
      end
    end
    read_data = hrdata;
    resp      = hresp;
    hwdata    = 32'h0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        resp;
    ahb(address, 1'b1, data, ignored, resp);
    if (resp !== 1'b0) begin
      fail($sformatf("write of %h to %h ends in ERROR", data, address));
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, input string name, output logic [31:0] data);
    logic resp;
    ahb(address, 1'b0, 32'h0, data, resp);
    reads_checked++;
    if ($isunknown(data) || $isunknown(resp)) begin
      fail($sformatf("read of %s (%h): hrdata %h hresp %b", name, address, data, resp));
    end
  endtask

  // ID first, as the access in the first cycle after a reset, then STATUS and every lane's STATE
  task automatic read_control(input string when);
    logic [31:0] value;
    ahb_read(ID_ADDR, "ID", value);
    if (value !== ID_VALUE) begin
      fail($sformatf("%s: ID reads %h", when, value));
    end
    ahb_read(STATUS_ADDR, "STATUS", value);
    for (int k = 0; k < LANES; k++) begin
      ahb_read(lane_reg(k, STATE_OFFSET), $sformatf("STATE of lane %0d", k), value);
    end
  endtask

  task automatic release_lanes(input string when);
    logic [31:0] status;
    ahb_write(POWER_ADDR, 32'h0);
    for (int i = 0; i < READY_POLLS; i++) begin
      ahb_read(STATUS_ADDR, "STATUS", status);
      if (status[15:8] === 8'hFF && status[2:0] === 3'b000) begin
        $display("%s: lanes READY at %t", when, $realtime);
        return;
      end
    end
    fail($sformatf("%s: lanes never READY, STATUS %h", when, status));
  endtask

  task automatic learn_all();
    for (int k = 0; k < LANES; k++) begin
      ahb_write(lane_reg(k, COMMAND_OFFSET), CMD_LEARN);
    end
  endtask

  initial begin
    bit skip_core_reset;
    bit skip_host_reset;
    $timeformat(-9, 2, " ns", 12);
    failures        = 0;
    core_samples    = 0;
    host_samples    = 0;
    reads_checked   = 0;
    core_watch      = 1'b0;
    host_watch      = 1'b0;
    skip_core_reset = $test$plusargs("skip_core_reset");
    skip_host_reset = $test$plusargs("skip_host_reset");
    if (!$value$plusargs("seed=%d", random_state) || random_state == 0) begin
      random_state = 32'h2B9D_51E7;
    end

    hsel      = 1'b0;
    haddr     = '0;
    htrans    = 2'b00;
    hwrite    = 1'b0;
    hsize     = 3'd2;
    hwdata    = '0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    gb_valid  = '0;
    gb_data   = '0;

    // both resets together from an unknown start
    rst_core_n = skip_core_reset;
    hresetn    = skip_host_reset;
    fork
      begin
        host_reset_low();
        hresetn <= 1'b1;
        host_watch = 1'b1;
      end
      begin
        core_reset_low();
        #0.21;
        rst_core_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge clk_core);
        core_watch = 1'b1;
      end
    join
    $display("both resets released from X at %t", $realtime);
    read_control("after both resets");
    release_lanes("after both resets");
    learn_all();
    repeat (200) @(posedge clk_core);

    // hresetn alone, in mid-capture
    @(posedge hclk);
    hresetn <= 1'b0;
    host_reset_low();
    hresetn <= 1'b1;
    $display("hresetn alone released at %t", $realtime);
    read_control("after hresetn alone");
    release_lanes("after hresetn alone");
    learn_all();
    repeat (200) @(posedge clk_core);

    // rst_core_n alone, in mid-capture, with AHB-Lite reads during it
    @(posedge clk_core);
    #0.13;
    rst_core_n = 1'b0;
    fork
      core_reset_low();
      read_control("during rst_core_n");
    join
    #0.21;
    rst_core_n = 1'b1;
    $display("rst_core_n alone released at %t", $realtime);
    read_control("after rst_core_n alone");
    release_lanes("after rst_core_n alone");
    learn_all();
    repeat (200) @(posedge clk_core);

    $display("checked %0d clk_core samples, %0d hclk samples and %0d reads", core_samples, host_samples,
             reads_checked);
    if (core_samples < 1000 || host_samples < 200 || reads_checked < 40) begin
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
    #200000;
    $fatal(1, "RESET-X FAIL: watchdog");
  end

endmodule
