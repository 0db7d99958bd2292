module upl_settings_cdc #(
  parameter int               WIDTH       = 78,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             hclk,
  input  logic             host_rst,
  input  logic             core_reset,
  input  logic             start,
  input  logic [WIDTH-1:0] data,
  output logic             busy,
  input  logic             clk_core,
  input  logic             core_rst,
  input  logic             handshake_rst,
  input  logic             scan_en,
  output logic [WIDTH-1:0] shadow,
  output logic             shadow_new,
  output logic             loaded
);

  logic update;
  logic pending;
  logic acknowledge;
  logic acknowledge_seen;
  logic in_flight;
  logic update_seen;
  logic load;
  logic shadow_enable;
  logic shadow_clk;

  // hclk end
  // a reset of either domain leaves the group pending, so it is loaded again
  // as soon as both ends are out of reset
  always_ff @(posedge hclk) begin
    if (host_rst) begin
      update  <= 1'b0;
      pending <= 1'b1;
    end else if (start | (pending & ~in_flight)) begin
      update  <= ~update;
      pending <= 1'b0;
    end
  end

  upl_sync u_acknowledge_sync (
    .clk (hclk),
    .rst (host_rst),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // masked by core_reset, because the acknowledge cleared by a clk_core reset can arrive in the
  // cycle in which core_reset asserts, one edge before this end is cleared
  assign in_flight = (update ^ acknowledge_seen) & ~core_reset;
  assign busy      = in_flight | pending;

  // clk_core end
  upl_sync u_update_sync (
    .clk (clk_core),
    .rst (handshake_rst),
    .d   (update),
    .q   (update_seen)
  );

  assign load = update_seen ^ acknowledge;

  always_ff @(posedge clk_core) begin
    if (handshake_rst) begin
      acknowledge <= 1'b0;
      loaded      <= 1'b0;
    end else if (load) begin
      acknowledge <= update_seen;
      loaded      <= 1'b1;
    end
  end

  // shadow
  assign shadow_enable = core_rst | (load & ~handshake_rst);

  upl_clock_gate u_shadow_clock_gate (
    .clk         (clk_core),
    .enable      (shadow_enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (core_rst) begin
      shadow <= RESET_VALUE;
    end else begin
      shadow <= data;
    end
  end

  // set in the first cycle with a new shadow value, including the reset value
  always_ff @(posedge clk_core) begin
    shadow_new <= shadow_enable;
  end

endmodule
