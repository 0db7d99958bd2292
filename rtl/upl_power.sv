module upl_power (
  input  logic       clk_core,
  input  logic       rst,
  input  logic       test_mode,
  input  logic       clamp_en,
  input  logic       lane_rst,
  input  logic [7:0] settings_loaded,
  input  logic       preload_loaded,
  output logic       lane_rst_n,
  output logic       clamp_active,
  output logic [7:0] clamp_n,
  output logic [7:0] ready
);

  logic       clamp_request;
  logic       reset_request;
  logic [6:0] release_count;
  logic       settled;
  logic [7:0] lane_clamp;

  // requests from POWER
  upl_sync u_clamp_sync (
    .clk (clk_core),
    .rst (rst),
    .d   (clamp_en),
    .q   (clamp_request)
  );

  upl_sync u_reset_sync (
    .clk (clk_core),
    .rst (rst),
    .d   (lane_rst),
    .q   (reset_request)
  );

  // lane reset, held 64 cycles past the request
  // the clamps and READY wait four cycles more, for the lane's pin register
  // and reset stage, so the lane outputs are at their reset values before
  // the clamps open
  assign settled = release_count == 7'd68;

  always_ff @(posedge clk_core) begin
    if (rst | reset_request) begin
      release_count <= '0;
    end else if (!settled) begin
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

  // one clamp enable register per lane, placed above its lane, so that no
  // single register drives all 640 clamps across the strip.
  // test mode opens the clamps after these registers and not at their input,
  // because they are scan flops and would switch the clamps on the chains
  // during shift
  assign clamp_n = ~lane_clamp | {8{test_mode}};

endmodule
