// replaced by correlator_free.v, which the SystemVerilog reader cannot read
(* blackbox *)
module upl_correlator (
  input  logic        clk,
  input  logic        enable,
  input  logic        test_en,
  input  logic        valid,
  input  logic        first,
  input  logic [63:0] reference_word,
  input  logic [63:0] lagged_word,
  output logic [15:0] count
);
endmodule
