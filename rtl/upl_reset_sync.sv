module upl_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic rst
);

  logic released;

  // no reset of its own, because it carries the reset
  upl_sync u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (reset_n),
    .q   (released)
  );

  assign rst = ~released;

endmodule
