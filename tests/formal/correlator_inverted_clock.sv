// the mutant loads at the falling edge what the design loads at the next rising one, so the
// two counts differ only where the design's count is about to change. the miter is cut to one
// correlator, and the search's reads of its count are modelled by read.
module correlator_inverted_clock (
  input logic        enable_in,
  input logic        test_en_in,
  input logic        valid_in,
  input logic        first_in,
  input logic [63:0] reference_word_in,
  input logic [63:0] lagged_word_in,
  input logic        read_in
);

  logic clk;
  logic first_step;

  formal_clock u_clock (
    .clk   (clk),
    .first (first_step)
  );

  // inputs change only at rising edges, as every one comes from a clk_core register of the
  // search, and scan_en is held between edges
  logic        enable;
  logic        test_en;
  logic        valid;
  logic        first;
  logic [63:0] reference_word;
  logic [63:0] lagged_word;
  logic        read;

  always_ff @(posedge clk) begin
    enable         <= enable_in;
    test_en        <= test_en_in;
    valid          <= valid_in;
    first          <= first_in;
    reference_word <= reference_word_in;
    lagged_word    <= lagged_word_in;
    read           <= read_in;
  end

  // design and mutant
  logic [15:0] gold_count;
  logic [15:0] mutant_count;

  upl_correlator gold (
    .clk            (clk),
    .enable         (enable),
    .test_en        (test_en),
    .valid          (valid),
    .first          (first),
    .reference_word (reference_word),
    .lagged_word    (lagged_word),
    .count          (gold_count)
  );

  upl_correlator_mutant mutant (
    .clk            (clk),
    .enable         (enable),
    .test_en        (test_en),
    .valid          (valid),
    .first          (first),
    .reference_word (reference_word),
    .lagged_word    (lagged_word),
    .count          (mutant_count)
  );

  // history of the two edges before the next one
  logic gate_open;
  logic gate_open_1;
  logic gate_open_2;
  logic valid_1;
  logic valid_2;
  logic first_1;
  logic first_2;

  assign gate_open = enable | test_en;

  always_ff @(posedge clk) begin
    gate_open_1 <= gate_open;
    gate_open_2 <= gate_open_1;
    valid_1     <= valid;
    valid_2     <= valid_1;
    first_1     <= first;
    first_2     <= first_1;
  end

  // the search reads a count only after two clocked edges, the earlier of which took no word.
  // correlator_read_window proves this of upl_search.
  always_comb begin
    if (!clk && read) begin
      assume (gate_open_1 && gate_open_2 && !valid_2 && !first_2);
    end
  end

  // what the design loads at the next rising edge if its gate is open
  function automatic logic [4:0] ones(input logic [15:0] bits);
    logic [4:0] sum;
    sum = 5'd0;
    for (int i = 0; i < 16; i++) begin
      sum = sum + 5'(bits[i]);
    end
    return sum;
  endfunction

  logic [63:0]       mismatch;
  logic [3:0][4:0]   next_part_count;
  logic [6:0]        next_word_count;
  logic [15:0]       next_accumulator;

  assign mismatch = reference_word ^ lagged_word;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      next_part_count[i] = ones(mismatch[16*i +: 16]);
    end
  end

  assign next_word_count  = gold.part_valid
                          ? 7'(gold.part_count[0]) + 7'(gold.part_count[1])
                            + 7'(gold.part_count[2]) + 7'(gold.part_count[3])
                          : 7'd0;
  assign next_accumulator = gold.word_first
                          ? 16'(gold.word_count)
                          : gold.accumulator + 16'(gold.word_count);

  // the mutant equals the design in the high phase, and after an open gate's falling edge it
  // holds the design's next state
  logic [3:0] part_equal;
  logic [3:0] part_ahead;
  logic       equal;
  logic       ahead;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      part_equal[i] = mutant.part_count[i] == gold.part_count[i];
      part_ahead[i] = mutant.part_count[i] == next_part_count[i];
    end
  end

  assign equal = part_equal == 4'hf
              && mutant.part_valid == gold.part_valid
              && mutant.part_first == gold.part_first
              && mutant.word_count == gold.word_count
              && mutant.word_first == gold.word_first
              && mutant.accumulator == gold.accumulator;

  assign ahead = part_ahead == 4'hf
              && mutant.part_valid == valid
              && mutant.part_first == first
              && mutant.word_count == next_word_count
              && mutant.word_first == gold.part_first
              && mutant.accumulator == next_accumulator;

  logic gates_follow;
  logic copies_related;
  logic history_follows;

  assign gates_follow = mutant.u_clock_gate.u_icg.enable_latch == gate_open
                     && gold.u_clock_gate.u_icg.enable_latch == (clk ? gate_open_1 : gate_open);

  assign copies_related = clk || !gate_open ? equal : ahead;

  // the design's pipeline against the history of its inputs
  assign history_follows = (!gate_open_1 || gold.part_valid == valid_1 && gold.part_first == first_1)
                        && (!gate_open_1 || !gate_open_2
                            || gold.word_first == first_2 && (valid_2 || gold.word_count == 7'd0));

  logic invariant;

  assign invariant = gates_follow && copies_related && history_follows;

  // the copies start in one state with the gate closed, as the search is in IDLE after a
  // reset. the model starts in the high phase.
  always_comb begin
    if (first_step) begin
      assume (clk);
      assume (!gate_open_1 && !gate_open_2);
      assume (invariant);
    end
  end

  // the count that the search samples at a read edge, and the relation that makes the proof
  // inductive
  always_comb begin
    if (!clk && read) begin
      equivalent: assert (gold_count == mutant_count);
    end
    related: assert (invariant);
  end

endmodule
