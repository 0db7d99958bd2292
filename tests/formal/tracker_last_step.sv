`define SAME(name) (gold.name == mutant.name)

module tracker_last_step (
  input logic             rst_in,
  input logic             start_in,
  input logic             abort_in,
  input logic [15:0]      period_in,
  input logic             in_valid_in,
  input logic [63:0]      in_data_in,
  input logic [6:0]       cfg_tolerance_in,
  input logic             slip_in,
  input logic             verify_in,
  input logic [14:0]      check_phase_in,
  input logic             test_en_in,
  input logic [3:0]       trk_gnt_in,
  input logic [3:0]       rd_valid_in,
  input logic [3:0][1:0]  rd_owner_in,
  input logic [3:0][3:0]  rd_tag_in,
  input logic [3:0][63:0] rd_data_in
);

  logic clk;
  logic first;

  formal_clock u_clock (
    .clk   (clk),
    .first (first)
  );

  // inputs change only at rising edges, as every one comes from a clk_core register of the lane
  logic             rst;
  logic             start;
  logic             abort;
  logic [15:0]      period;
  logic             in_valid;
  logic [63:0]      in_data;
  logic [6:0]       cfg_tolerance;
  logic             slip;
  logic             verify;
  logic [14:0]      check_phase;
  logic             test_en;
  logic [3:0]       trk_gnt;
  logic [3:0]       rd_valid;
  logic [3:0][1:0]  rd_owner;
  logic [3:0][3:0]  rd_tag;
  logic [3:0][63:0] rd_data;

  always_ff @(posedge clk) begin
    rst           <= rst_in;
    start         <= start_in;
    abort         <= abort_in;
    period        <= period_in;
    in_valid      <= in_valid_in;
    in_data       <= in_data_in;
    cfg_tolerance <= cfg_tolerance_in;
    slip          <= slip_in;
    verify        <= verify_in;
    check_phase   <= check_phase_in;
    test_en       <= test_en_in;
    trk_gnt       <= trk_gnt_in;
    rd_valid      <= rd_valid_in;
    rd_owner      <= rd_owner_in;
    rd_tag        <= rd_tag_in;
    rd_data       <= rd_data_in;
  end

  // design and mutant
  logic [3:0]      gold_trk_req;
  logic [3:0][7:0] gold_trk_row;
  logic [3:0][3:0] gold_trk_tag;
  logic [6:0]      gold_phase_step;
  logic            gold_confirm;
  logic            gold_keep;
  logic [14:0]     gold_phase_ahead;
  logic [3:0]      mutant_trk_req;
  logic [3:0][7:0] mutant_trk_row;
  logic [3:0][3:0] mutant_trk_tag;
  logic [6:0]      mutant_phase_step;
  logic            mutant_confirm;
  logic            mutant_keep;
  logic [14:0]     mutant_phase_ahead;

  upl_tracker gold (
    .clk           (clk),
    .rst           (rst),
    .start         (start),
    .abort         (abort),
    .period        (period),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .cfg_tolerance (cfg_tolerance),
    .slip          (slip),
    .verify        (verify),
    .check_phase   (check_phase),
    .test_en       (test_en),
    .trk_req       (gold_trk_req),
    .trk_row       (gold_trk_row),
    .trk_tag       (gold_trk_tag),
    .trk_gnt       (trk_gnt),
    .rd_valid      (rd_valid),
    .rd_owner      (rd_owner),
    .rd_tag        (rd_tag),
    .rd_data       (rd_data),
    .phase_step    (gold_phase_step),
    .confirm       (gold_confirm),
    .keep          (gold_keep),
    .phase_ahead   (gold_phase_ahead)
  );

  upl_tracker_mutant mutant (
    .clk           (clk),
    .rst           (rst),
    .start         (start),
    .abort         (abort),
    .period        (period),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .cfg_tolerance (cfg_tolerance),
    .slip          (slip),
    .verify        (verify),
    .check_phase   (check_phase),
    .test_en       (test_en),
    .trk_req       (mutant_trk_req),
    .trk_row       (mutant_trk_row),
    .trk_tag       (mutant_trk_tag),
    .trk_gnt       (trk_gnt),
    .rd_valid      (rd_valid),
    .rd_owner      (rd_owner),
    .rd_tag        (rd_tag),
    .rd_data       (rd_data),
    .phase_step    (mutant_phase_step),
    .confirm       (mutant_confirm),
    .keep          (mutant_keep),
    .phase_ahead   (mutant_phase_ahead)
  );

  // ports
  logic ports_equal;

  assign ports_equal = gold_trk_req == mutant_trk_req
                    && gold_trk_row == mutant_trk_row
                    && gold_trk_tag == mutant_trk_tag
                    && gold_phase_step == mutant_phase_step
                    && gold_confirm == mutant_confirm
                    && gold_keep == mutant_keep
                    && gold_phase_ahead == mutant_phase_ahead;

  // register correspondence, the strengthening that makes the proof inductive
  logic [3:0] gates_equal;

  for (genvar e = 0; e < 4; e++) begin : g_queue
    assign gates_equal[e] = `SAME(g_queue[e].u_queue_clock_gate.u_icg.enable_latch);
  end

  logic control_equal;
  logic constants_equal;
  logic round_equal;
  logic walk_equal;
  logic weigh_equal;
  logic queue_equal;
  logic compare_equal;
  logic last_step_equal;

  assign control_equal = `SAME(state) && `SAME(confirm) && `SAME(keep) && `SAME(epoch) && `SAME(align)
                      && `SAME(align_target) && `SAME(fill_count) && `SAME(live_phase)
                      && `SAME(block) && `SAME(u_block_gate.u_icg.enable_latch)
                      && `SAME(block_tolerance) && `SAME(u_tolerance_gate.u_icg.enable_latch)
                      && `SAME(sequence_run) && `SAME(sequence_kind) && `SAME(sequence_phase)
                      && `SAME(sequence_step) && `SAME(sequence_index) && `SAME(recheck);

  assign constants_equal = `SAME(step) && `SAME(step_minus_period) && `SAME(multiple)
                        && `SAME(multiple_count) && `SAME(ahead) && `SAME(ahead_step)
                        && `SAME(ahead_negated) && `SAME(ahead_negated_minus_period) && `SAME(last_mask)
                        && `SAME(period_minus_one) && `SAME(walk_rounds);

  assign round_equal = `SAME(fit_found) && `SAME(fit_unique) && `SAME(fit_phase)
                    && `SAME(fit_total) && `SAME(candidate_total) && `SAME(vector)
                    && `SAME(vector_step) && `SAME(candidate) && `SAME(accept_count)
                    && `SAME(accept_sum) && `SAME(candidate_step)
                    && `SAME(candidate_step_minus_period) && `SAME(candidate_back)
                    && `SAME(candidate_back_minus_period) && `SAME(confirm_phase);

  assign walk_equal = `SAME(walk_on) && `SAME(walk_count) && `SAME(walk_delta) && `SAME(walk_base)
                   && `SAME(walk_in) && `SAME(anchor_phase) && `SAME(anchor_first)
                   && `SAME(candidate_key) && `SAME(candidate_delta) && `SAME(next_valid)
                   && `SAME(next_key) && `SAME(next_delta);

  assign weigh_equal = `SAME(weigh_second) && `SAME(weigh_left) && `SAME(weigh_start)
                    && `SAME(weigh_end) && `SAME(weigh_anchor) && `SAME(weigh_new) && `SAME(weigh_old)
                    && `SAME(sum_new) && `SAME(sum_old);

  assign queue_equal = `SAME(queue) && `SAME(queue_count) && `SAME(head_index)
                    && `SAME(head_index_next) && `SAME(request_index) && `SAME(inflight)
                    && `SAME(generation) && `SAME(return_valid) && `SAME(return_data)
                    && `SAME(return_generation) && `SAME(window_valid) && `SAME(window)
                    && `SAME(probe) && `SAME(u_return_clock_gate.u_icg.enable_latch)
                    && gates_equal == 4'hf;

  // candidates and labels follow want_last, so they may differ in a stage that holds no window
  assign compare_equal = `SAME(u_compare.part_count_q) && `SAME(u_compare.valid_q)
                      && `SAME(u_compare.total_q) && `SAME(u_compare.valid_qq)
                      && `SAME(u_compare.out_valid)
                      && (!gold.window_valid || `SAME(window_candidates) && `SAME(window_meta))
                      && (!gold.u_compare.valid_q || `SAME(u_compare.candidates_q)
                          && `SAME(u_compare.meta_q))
                      && (!gold.u_compare.valid_qq || `SAME(u_compare.candidates_qq)
                          && `SAME(u_compare.meta_qq))
                      && (!gold.u_compare.out_valid || `SAME(u_compare.match)
                          && `SAME(u_compare.count) && `SAME(u_compare.out_meta));

  // last_step may differ only before FILL, because every way into FILL and beyond passes
  // SETUP_NEGATE, which loads it in both. no window is fetched before FILL.
  assign last_step_equal = (`SAME(last_step) || gold.state < 4'd4)
                        && (!gold.sequence_run || gold.state >= 4'd4);

  logic invariant;

  assign invariant = ports_equal
                          && control_equal
                          && constants_equal
                          && round_equal
                          && walk_equal
                          && weigh_equal
                          && queue_equal
                          && compare_equal
                          && last_step_equal;

  // the copies start in one state that meets the invariant, as after a reset
  always_comb begin
    if (first) begin
      assume (invariant);
    end
    equivalent: assert (invariant);
    ports: assert (ports_equal);
  end

endmodule
