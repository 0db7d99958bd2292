module upl_power (
  input  logic       clk_core,
  input  logic       rst,
  input  logic       host_rst,
  input  logic       rst_core_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       clamp_en,
  input  logic       lane_rst,
  input  logic [7:0] settings_loaded,
  input  logic       preload_loaded,
  output logic       lane_rst_n,
  output logic       clamp_active,
  output logic [7:0] clamp_n,
  output logic [7:0] lane_clock_enable,
  output logic [7:0] ready
);

  logic       clamp_request;
  logic       reset_request;
  logic       clock_running;
  logic       count_enable;
  logic       count_clk;
  logic [6:0] release_count;
  logic       settled;
  logic [7:0] lane_clamp;
  logic [7:0] lane_clock_on;
  logic       core_running;

  // requests from POWER
  upl_sync u_clamp_sync (
    .clk (clk_core),
    .rst (rst),
    .d   (clamp_en),
    .q   (clamp_request)
  );

  // a core reset reads as a lane reset request, so the lane clocks stay off
  // through it and do not pulse while LANE_RST is set. The host reset clears it
  // too, because LANE_RST itself is reset only on an hclk edge, and at power-on
  // hclk may start after rst_core_n has risen.
  upl_sync #(
    .RESET_VALUE (1'b1)
  ) u_reset_sync (
    .clk (clk_core),
    .rst (rst | host_rst),
    .d   (lane_rst),
    .q   (reset_request)
  );

  // lane clocks
  // one enable register per lane, placed above its lane like the clamp enables
  always_ff @(posedge clk_core) begin
    if (rst) begin
      lane_clock_on <= '0;
    end else begin
      lane_clock_on <= {8{~reset_request}};
    end
  end

  // the release count follows the enable registers, and a lane clock edge follows every cycle in
  // which they are set while the core is out of reset
  assign clock_running = &lane_clock_on;

  // rst_core_n stops the lane clocks at once, without a clock edge, because the enable registers
  // come up at random at power-on and clear only with the synchronized reset. The synchronized
  // reset keeps them stopped after a short pulse until the registers clear, so that the rise of
  // rst_core_n never opens a gate.
  assign core_running      = rst_core_n & ~rst;
  assign lane_clock_enable = lane_clock_on & {8{core_running}};

  // lane reset, held for 64 lane clock edges past the request
  // the clamps and READY wait four cycles more, for the lane's pin register
  // and reset stage, so the lane outputs are at their reset values before
  // the clamps open
  assign settled      = release_count == 7'd68;
  assign count_enable = rst | (reset_request & (release_count != 7'd0)) | (clock_running & ~settled);

  upl_clock_gate u_count_clock_gate (
    .clk         (clk_core),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst | reset_request) begin
      release_count <= '0;
    end else if (clock_running & ~settled) begin
      release_count <= release_count + 7'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      lane_rst_n   <= 1'b0;
      clamp_active <= 1'b1;
      lane_clamp   <= '1;
      ready        <= '0;
    end else begin
      lane_rst_n   <= release_count >= 7'd64;
      clamp_active <= clamp_request | ~settled;
      lane_clamp   <= {8{clamp_request | ~settled}};
      ready        <= {8{settled & preload_loaded}} & settings_loaded;
    end
  end

  // clamps hold while the lanes are in reset
  always_ff @(posedge clk_core) begin
    if (rst === 1'b0) begin
      assert (lane_rst_n | clamp_active);
    end
  end

`ifndef SYNTHESIS
  // lane clock edges with the lane reset asserted, counted apart from release_count
  logic [6:0] hold_cycles;

  always_ff @(posedge clk_core) begin
    if (rst !== 1'b0 || lane_rst_n) begin
      hold_cycles <= '0;
    end else if (clock_running && hold_cycles != 7'h7f) begin
      hold_cycles <= hold_cycles + 7'd1;
    end
  end

  // the lane reset is released only after 64 lane clock edges of reset hold
  always_ff @(posedge clk_core) begin
    if (rst === 1'b0 && !lane_rst_n) begin
      assert (release_count < 7'd64 || hold_cycles >= 7'd64);
    end
  end
`endif

  // one clamp enable register per lane, placed above its lane, so that no
  // single register drives all 640 clamps across the strip.
  // test mode opens the clamps after these registers and not at their input,
  // because they are scan flops and would switch the clamps on the chains
  // during shift
  // rst_core_n also closes the clamps at once, as it stops the lane clocks, so that a lane stopped
  // in mid-operation does not go on showing its last outputs. The synchronized reset is left out
  // here: it would add a path from the synchronizer across the strip to the pattern-block ports.
  assign clamp_n = (~lane_clamp & {8{rst_core_n}}) | {8{test_mode}};

endmodule
