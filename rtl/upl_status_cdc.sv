module upl_status_cdc #(
  parameter int WIDTH = 62
) (
  input  logic             clk_core,
  input  logic             core_rst,
  input  logic             handshake_rst,
  input  logic [WIDTH-1:0] status_in,
  input  logic             lock_in,
  input  logic             ready_in,
  input  logic             hclk,
  input  logic             host_rst,
  input  logic             scan_en,
  output logic [WIDTH-1:0] status,
  output logic             lock,
  output logic             ready
);

  logic [WIDTH-1:0] held;
  logic             changed;
  logic             request;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             request_seen;
  logic             lock_core;
  logic             send;
  logic             held_enable;
  logic             held_clk;
  logic             take;
  logic             status_enable;
  logic             status_clk;

  // clk_core end
  // the compare is registered to keep it off the clamp path, and a change
  // made while a copy is in flight is sent after the acknowledge returns
  assign send = changed & ~(request ^ acknowledge_seen);

  always_ff @(posedge clk_core) begin
    if (handshake_rst) begin
      changed <= 1'b0;
      request <= 1'b0;
    end else begin
      changed <= status_in != held;
      if (send) begin
        request <= ~request;
      end
    end
  end

  assign held_enable = handshake_rst | send;

  upl_clock_gate u_held_clock_gate (
    .clk         (clk_core),
    .enable      (held_enable),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (handshake_rst) begin
      held <= '0;
    end else begin
      held <= status_in;
    end
  end

  upl_sync u_acknowledge_sync (
    .clk (clk_core),
    .rst (handshake_rst),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // hclk end
  upl_sync u_request_sync (
    .clk (hclk),
    .rst (host_rst),
    .d   (request),
    .q   (request_seen)
  );

  assign take = request_seen ^ acknowledge;

  always_ff @(posedge hclk) begin
    if (host_rst) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= request_seen;
    end
  end

  assign status_enable = host_rst | take;

  upl_clock_gate u_status_clock_gate (
    .clk         (hclk),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (host_rst) begin
      status <= '0;
    end else begin
      status <= held;
    end
  end

  // lock and ready bits
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      lock_core <= 1'b0;
    end else begin
      lock_core <= lock_in;
    end
  end

  upl_sync u_lock_sync (
    .clk (hclk),
    .rst (host_rst),
    .d   (lock_core),
    .q   (lock)
  );

  upl_sync u_ready_sync (
    .clk (hclk),
    .rst (host_rst),
    .d   (ready_in),
    .q   (ready)
  );

endmodule
