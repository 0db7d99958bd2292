// a correlator cut out of the search, with a free count
module upl_correlator (
  input  wire        clk,
  input  wire        enable,
  input  wire        test_en,
  input  wire        valid,
  input  wire        first,
  input  wire [63:0] reference_word,
  input  wire [63:0] lagged_word,
  output wire [15:0] count
);

  assign count = $anyseq;

endmodule
