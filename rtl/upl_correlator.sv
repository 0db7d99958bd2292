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

  logic        gated_clk;
  logic [63:0] mismatch;
  logic        part_valid;
  logic        part_first;
  logic [4:0]  part_count [4];
  logic        word_first;
  logic [6:0]  word_count;
  logic [15:0] accumulator;

  upl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_en),
    .gated_clk   (gated_clk)
  );

  function automatic logic [4:0] count_part(input logic [15:0] bits);
    logic [4:0] sum;
    sum = 5'd0;
    for (int i = 0; i < 16; i++) begin
      sum = sum + 5'(bits[i]);
    end
    return sum;
  endfunction

  // compare and count in 16-bit parts
  assign mismatch = reference_word ^ lagged_word;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 4; i++) begin
      part_count[i] <= count_part(mismatch[16*i +: 16]);
    end
    part_valid <= valid;
    part_first <= first;
  end

  // word count, zero between groups
  always_ff @(posedge gated_clk) begin
    if (part_valid) begin
      word_count <= 7'(part_count[0]) + 7'(part_count[1]) + 7'(part_count[2]) + 7'(part_count[3]);
    end else begin
      word_count <= 7'd0;
    end
    word_first <= part_first;
  end

  // accumulate
  always_ff @(posedge gated_clk) begin
    if (word_first) begin
      accumulator <= 16'(word_count);
    end else begin
      accumulator <= accumulator + 16'(word_count);
    end
  end

  assign count = accumulator;

endmodule
