// clk_core for a two-edge model: one solver step per clock phase, starting high
module formal_clock (
  output wire clk,
  output wire first
);

  reg phase   = 1'b1;
  reg started = 1'b0;

  always @($global_clock) begin
    phase   <= !phase;
    started <= 1'b1;
  end

  assign clk   = phase;
  assign first = !started;

endmodule
