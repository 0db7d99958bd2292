module upl_snapshot_cdc #(
  parameter int COPY_CYCLES = 3
) (
  input  logic hclk,
  input  logic host_rst,
  input  logic core_reset,
  input  logic start,
  output logic busy,
  input  logic clk_core,
  input  logic handshake_rst,
  output logic snap
);

  logic                   request;
  logic                   done;
  logic                   done_seen;
  logic                   request_seen;
  logic                   taken;
  logic [COPY_CYCLES-1:0] copying;

  // hclk end
  always_ff @(posedge hclk) begin
    if (host_rst) begin
      request <= 1'b0;
    end else if (start) begin
      request <= ~request;
    end
  end

  upl_sync u_done_sync (
    .clk (hclk),
    .rst (host_rst),
    .d   (done),
    .q   (done_seen)
  );

  // busy is masked by core_reset, because a clk_core reset clears the far end first and its done
  // toggle can arrive in the cycle in which core_reset asserts, one edge before request is cleared.
  // host_rst would carry hresetn straight to hreadyout, and hresetn clears this end first anyway.
  assign busy = (request ^ done_seen) & ~core_reset;

  // clk_core end
  // done toggles on the edge that writes the last counter segment, so the
  // copy is complete before hclk can see it
  upl_sync u_request_sync (
    .clk (clk_core),
    .rst (handshake_rst),
    .d   (request),
    .q   (request_seen)
  );

  always_ff @(posedge clk_core) begin
    if (handshake_rst) begin
      taken   <= 1'b0;
      snap    <= 1'b0;
      copying <= '0;
      done    <= 1'b0;
    end else begin
      taken   <= request_seen;
      snap    <= request_seen ^ taken;
      copying <= {copying[COPY_CYCLES-2:0], snap};
      done    <= done ^ copying[COPY_CYCLES-1];
    end
  end

endmodule
