module upl_command_cdc (
  input  logic       hclk,
  input  logic       host_rst,
  input  logic       core_reset,
  input  logic       start,
  input  logic [3:0] command_in,
  input  logic       scan_en,
  output logic       busy,
  input  logic       clk_core,
  input  logic       handshake_rst,
  output logic       learn,
  output logic       check,
  output logic       stop,
  output logic       clear
);

  logic       request;
  logic [3:0] command;
  logic       acknowledge;
  logic       acknowledge_seen;
  logic       request_seen;
  logic       command_enable;
  logic       command_clk;

  // hclk end
  always_ff @(posedge hclk) begin
    if (host_rst) begin
      request <= 1'b0;
    end else if (start) begin
      request <= ~request;
    end
  end

  assign command_enable = host_rst | start;

  upl_clock_gate u_command_clock_gate (
    .clk         (hclk),
    .enable      (command_enable),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (host_rst) begin
      command <= 4'd0;
    end else begin
      command <= command_in;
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
  assign busy = (request ^ acknowledge_seen) & ~core_reset;

  // clk_core end
  upl_sync u_request_sync (
    .clk (clk_core),
    .rst (handshake_rst),
    .d   (request),
    .q   (request_seen)
  );

  always_ff @(posedge clk_core) begin
    if (handshake_rst) begin
      acknowledge <= 1'b0;
      learn       <= 1'b0;
      check       <= 1'b0;
      stop        <= 1'b0;
      clear       <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      learn       <= (request_seen ^ acknowledge) & command[0];
      check       <= (request_seen ^ acknowledge) & command[1];
      stop        <= (request_seen ^ acknowledge) & command[2];
      clear       <= (request_seen ^ acknowledge) & command[3];
    end
  end

endmodule
