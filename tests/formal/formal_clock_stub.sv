// replaced by formal_clock.v, which the SystemVerilog reader cannot read
(* blackbox *)
module formal_clock (
  output logic clk,
  output logic first
);
endmodule
