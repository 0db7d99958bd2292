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

  // clk_core end
  // the compare is registered to keep it off the clamp path, and a change
  // made while a copy is in flight is sent after the acknowledge returns
  always_ff @(posedge clk_core) begin
    if (handshake_rst) begin
      held    <= '0;
      changed <= 1'b0;
      request <= 1'b0;
    end else begin
      changed <= status_in != held;
      if (changed & ~(request ^ acknowledge_seen)) begin
        held    <= status_in;
        request <= ~request;
      end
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

  always_ff @(posedge hclk) begin
    if (host_rst) begin
      status      <= '0;
      acknowledge <= 1'b0;
    end else if (request_seen ^ acknowledge) begin
      status      <= held;
      acknowledge <= request_seen;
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
