`define SAME(name) (gold.name == mutant.name)

module checker_watch_reset (
  input logic             rst_in,
  input logic             start_in,
  input logic             abort_in,
  input logic [15:0]      period_in,
  input logic             test_en_in,
  input logic [6:0]       phase_step_in,
  input logic             in_valid_in,
  input logic [63:0]      in_data_in,
  input logic [7:0]       cfg_lock_words_in,
  input logic [7:0]       cfg_slip_words_in,
  input logic [6:0]       cfg_slip_bits_in,
  input logic             confirm_in,
  input logic             keep_in,
  input logic [14:0]      phase_ahead_in,
  input logic [3:0]       chk_gnt_in,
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
  logic             test_en;
  logic [6:0]       phase_step;
  logic             in_valid;
  logic [63:0]      in_data;
  logic [7:0]       cfg_lock_words;
  logic [7:0]       cfg_slip_words;
  logic [6:0]       cfg_slip_bits;
  logic             confirm;
  logic             keep;
  logic [14:0]      phase_ahead;
  logic [3:0]       chk_gnt;
  logic [3:0]       rd_valid;
  logic [3:0][1:0]  rd_owner;
  logic [3:0][3:0]  rd_tag;
  logic [3:0][63:0] rd_data;

  always_ff @(posedge clk) begin
    rst            <= rst_in;
    start          <= start_in;
    abort          <= abort_in;
    period         <= period_in;
    test_en        <= test_en_in;
    phase_step     <= phase_step_in;
    in_valid       <= in_valid_in;
    in_data        <= in_data_in;
    cfg_lock_words <= cfg_lock_words_in;
    cfg_slip_words <= cfg_slip_words_in;
    cfg_slip_bits  <= cfg_slip_bits_in;
    confirm        <= confirm_in;
    keep           <= keep_in;
    phase_ahead    <= phase_ahead_in;
    chk_gnt        <= chk_gnt_in;
    rd_valid       <= rd_valid_in;
    rd_owner       <= rd_owner_in;
    rd_tag         <= rd_tag_in;
    rd_data        <= rd_data_in;
  end

  // design and mutant
  logic [3:0]      gold_chk_req;
  logic [3:0][7:0] gold_chk_row;
  logic [3:0][3:0] gold_chk_tag;
  logic            gold_res_valid;
  logic            gold_res_err;
  logic [6:0]      gold_res_err_bits;
  logic            gold_res_lock;
  logic            gold_slip;
  logic            gold_verify;
  logic [14:0]     gold_check_phase;
  logic [3:0]      mutant_chk_req;
  logic [3:0][7:0] mutant_chk_row;
  logic [3:0][3:0] mutant_chk_tag;
  logic            mutant_res_valid;
  logic            mutant_res_err;
  logic [6:0]      mutant_res_err_bits;
  logic            mutant_res_lock;
  logic            mutant_slip;
  logic            mutant_verify;
  logic [14:0]     mutant_check_phase;

  upl_checker gold (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .abort          (abort),
    .period         (period),
    .test_en        (test_en),
    .phase_step     (phase_step),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .cfg_lock_words (cfg_lock_words),
    .cfg_slip_words (cfg_slip_words),
    .cfg_slip_bits  (cfg_slip_bits),
    .confirm        (confirm),
    .keep           (keep),
    .phase_ahead    (phase_ahead),
    .check_phase    (gold_check_phase),
    .chk_req        (gold_chk_req),
    .chk_row        (gold_chk_row),
    .chk_tag        (gold_chk_tag),
    .chk_gnt        (chk_gnt),
    .rd_valid       (rd_valid),
    .rd_owner       (rd_owner),
    .rd_tag         (rd_tag),
    .rd_data        (rd_data),
    .res_valid      (gold_res_valid),
    .res_err        (gold_res_err),
    .res_err_bits   (gold_res_err_bits),
    .res_lock       (gold_res_lock),
    .slip           (gold_slip),
    .verify         (gold_verify)
  );

  upl_checker_mutant mutant (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .abort          (abort),
    .period         (period),
    .test_en        (test_en),
    .phase_step     (phase_step),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .cfg_lock_words (cfg_lock_words),
    .cfg_slip_words (cfg_slip_words),
    .cfg_slip_bits  (cfg_slip_bits),
    .confirm        (confirm),
    .keep           (keep),
    .phase_ahead    (phase_ahead),
    .check_phase    (mutant_check_phase),
    .chk_req        (mutant_chk_req),
    .chk_row        (mutant_chk_row),
    .chk_tag        (mutant_chk_tag),
    .chk_gnt        (chk_gnt),
    .rd_valid       (rd_valid),
    .rd_owner       (rd_owner),
    .rd_tag         (rd_tag),
    .rd_data        (rd_data),
    .res_valid      (mutant_res_valid),
    .res_err        (mutant_res_err),
    .res_err_bits   (mutant_res_err_bits),
    .res_lock       (mutant_res_lock),
    .slip           (mutant_slip),
    .verify         (mutant_verify)
  );

  // ports
  logic ports_equal;

  assign ports_equal = gold_chk_req == mutant_chk_req
                    && gold_chk_row == mutant_chk_row
                    && gold_chk_tag == mutant_chk_tag
                    && gold_res_valid == mutant_res_valid
                    && gold_res_err == mutant_res_err
                    && gold_res_err_bits == mutant_res_err_bits
                    && gold_res_lock == mutant_res_lock
                    && gold_slip == mutant_slip
                    && gold_verify == mutant_verify
                    && gold_check_phase == mutant_check_phase;

  // register correspondence
  logic [2:0] head_equal;
  logic [7:0] expected_equal;

  for (genvar b = 0; b < 3; b++) begin : g_head
    assign head_equal[b] = `SAME(head_word[b])
                        && `SAME(g_head[b].u_head_clock_gate.u_icg.enable_latch);
  end

  for (genvar e = 0; e < 8; e++) begin : g_expected
    assign expected_equal[e] = `SAME(g_expected[e].slot_word)
                            && `SAME(g_expected[e].u_expected_clock_gate.u_icg.enable_latch);
  end

  logic fetch_equal;
  logic flight_equal;
  logic compare_equal;
  logic lock_equal;
  logic watch_equal;

  assign fetch_equal = `SAME(active) && `SAME(load_request) && `SAME(step_minus_period) && `SAME(slot)
                    && `SAME(fetch_phase) && `SAME(have_phase) && `SAME(fresh_pending)
                    && `SAME(request_valid) && `SAME(request_fresh) && `SAME(request_slot)
                    && `SAME(request_offset) && `SAME(request_zone) && `SAME(request_first)
                    && `SAME(request_second) && `SAME(read_first) && `SAME(read_second);

  assign flight_equal = `SAME(flight_valid) && `SAME(flight_fresh) && `SAME(flight_slot)
                     && `SAME(flight_offset) && `SAME(flight_zone) && `SAME(flight_bank_first)
                     && `SAME(flight_bank_second) && `SAME(last_word) && `SAME(shift_valid)
                     && `SAME(shift_fresh) && `SAME(shift_slot) && `SAME(shift_offset)
                     && `SAME(shift_pair) && `SAME(expected_valid) && `SAME(expected_fresh);

  assign compare_equal = `SAME(diff_valid) && `SAME(diff_fresh) && `SAME(difference)
                      && `SAME(count_valid) && `SAME(count_fresh) && `SAME(count_recur) && `SAME(count)
                      && `SAME(res_valid) && `SAME(res_err) && `SAME(res_err_bits) && `SAME(res_fresh)
                      && `SAME(res_recur);

  assign lock_equal = `SAME(lock_reload) && `SAME(slip_reload) && `SAME(slip_bits) && `SAME(good_left)
                   && `SAME(bad_left) && `SAME(slip_limit) && `SAME(phase_settled) && `SAME(verifying)
                   && `SAME(res_lock) && `SAME(slip) && `SAME(verify);

  // watch_left may differ only while no watch runs, because every start of a watch reloads it
  assign watch_equal = `SAME(watch_reload) && `SAME(watch_on) && `SAME(watch_bits) && `SAME(watch_count)
                    && `SAME(u_watch_clock_gate.u_icg.enable_latch)
                    && (!gold.watch_on || `SAME(watch_left));

  logic invariant;

  assign invariant = ports_equal
                  && (head_equal == '1)
                  && (expected_equal == '1)
                  && fetch_equal
                  && flight_equal
                  && compare_equal
                  && lock_equal
                  && watch_equal;

  // the copies start in one state that meets the invariant, as after a reset
  always_comb begin
    if (first) begin
      assume (invariant);
    end
    equivalent: assert (invariant);
  end

endmodule
