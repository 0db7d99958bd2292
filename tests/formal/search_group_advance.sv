`define SAME(name) (gold.name == mutant.name)

module search_group_advance (
  input logic             rst_in,
  input logic             start_in,
  input logic             abort_in,
  input logic [15:0]      lag_min_in,
  input logic [15:0]      lag_max_in,
  input logic [15:0]      threshold_in,
  input logic             test_en_in,
  input logic [3:0]       srch_gnt_in,
  input logic [3:0]       rd_valid_in,
  input logic [3:0][1:0]  rd_owner_in,
  input logic [3:0][3:0]  rd_tag_in,
  input logic [3:0][63:0] rd_data_in
);

  localparam int N_CORR = 12;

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
  logic [15:0]      lag_min;
  logic [15:0]      lag_max;
  logic [15:0]      threshold;
  logic             test_en;
  logic [3:0]       srch_gnt;
  logic [3:0]       rd_valid;
  logic [3:0][1:0]  rd_owner;
  logic [3:0][3:0]  rd_tag;
  logic [3:0][63:0] rd_data;

  always_ff @(posedge clk) begin
    rst       <= rst_in;
    start     <= start_in;
    abort     <= abort_in;
    lag_min   <= lag_min_in;
    lag_max   <= lag_max_in;
    threshold <= threshold_in;
    test_en   <= test_en_in;
    srch_gnt  <= srch_gnt_in;
    rd_valid  <= rd_valid_in;
    rd_owner  <= rd_owner_in;
    rd_tag    <= rd_tag_in;
    rd_data   <= rd_data_in;
  end

  // design and mutant
  logic [3:0]      gold_srch_req;
  logic [3:0][7:0] gold_srch_row;
  logic [3:0][3:0] gold_srch_tag;
  logic            gold_done;
  logic            gold_found;
  logic [15:0]     gold_period;
  logic [15:0]     gold_min_count;
  logic [3:0]      mutant_srch_req;
  logic [3:0][7:0] mutant_srch_row;
  logic [3:0][3:0] mutant_srch_tag;
  logic            mutant_done;
  logic            mutant_found;
  logic [15:0]     mutant_period;
  logic [15:0]     mutant_min_count;

  upl_search #(
    .N_CORR (N_CORR)
  ) gold (
    .clk       (clk),
    .rst       (rst),
    .start     (start),
    .abort     (abort),
    .lag_min   (lag_min),
    .lag_max   (lag_max),
    .threshold (threshold),
    .test_en   (test_en),
    .srch_req  (gold_srch_req),
    .srch_row  (gold_srch_row),
    .srch_tag  (gold_srch_tag),
    .srch_gnt  (srch_gnt),
    .rd_valid  (rd_valid),
    .rd_owner  (rd_owner),
    .rd_tag    (rd_tag),
    .rd_data   (rd_data),
    .done      (gold_done),
    .found     (gold_found),
    .period    (gold_period),
    .min_count (gold_min_count)
  );

  upl_search_mutant #(
    .N_CORR (N_CORR)
  ) mutant (
    .clk       (clk),
    .rst       (rst),
    .start     (start),
    .abort     (abort),
    .lag_min   (lag_min),
    .lag_max   (lag_max),
    .threshold (threshold),
    .test_en   (test_en),
    .srch_req  (mutant_srch_req),
    .srch_row  (mutant_srch_row),
    .srch_tag  (mutant_srch_tag),
    .srch_gnt  (srch_gnt),
    .rd_valid  (rd_valid),
    .rd_owner  (rd_owner),
    .rd_tag    (rd_tag),
    .rd_data   (rd_data),
    .done      (mutant_done),
    .found     (mutant_found),
    .period    (mutant_period),
    .min_count (mutant_min_count)
  );

  // ports. the bank scheduler takes a bank's row and tag only with its request, so they are
  // compared only there
  logic [3:0] request_equal;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign request_equal[b] = gold_srch_req[b] == mutant_srch_req[b]
                           && (!gold_srch_req[b] || gold_srch_row[b] == mutant_srch_row[b]
                               && gold_srch_tag[b] == mutant_srch_tag[b]);
  end

  logic ports_equal;

  assign ports_equal = request_equal == 4'hf
                    && gold_done == mutant_done
                    && gold_found == mutant_found
                    && gold_period == mutant_period
                    && gold_min_count == mutant_min_count;

  // register correspondence, the strengthening that makes the proof inductive
  logic [N_CORR-1:0] correlator_equal;

  for (genvar k = 0; k < N_CORR; k++) begin : g_correlator
    assign correlator_equal[k] = `SAME(g_correlator[k].u_correlator.part_count[0])
                              && `SAME(g_correlator[k].u_correlator.part_count[1])
                              && `SAME(g_correlator[k].u_correlator.part_count[2])
                              && `SAME(g_correlator[k].u_correlator.part_count[3])
                              && `SAME(g_correlator[k].u_correlator.part_valid)
                              && `SAME(g_correlator[k].u_correlator.part_first)
                              && `SAME(g_correlator[k].u_correlator.word_count)
                              && `SAME(g_correlator[k].u_correlator.word_first)
                              && `SAME(g_correlator[k].u_correlator.accumulator)
                              && `SAME(g_correlator[k].u_correlator.u_clock_gate.u_icg.enable_latch);
  end

  logic control_equal;
  logic stream_equal;
  logic result_equal;
  logic quiet;
  logic advance_equal;

  assign control_equal = `SAME(state) && `SAME(lag_min_start) && `SAME(lag_max_start)
                      && `SAME(threshold_start) && `SAME(srch_req) && `SAME(valid_delay)
                      && `SAME(group_delay) && `SAME(shift) && `SAME(lead)
                      && `SAME(u_clock_gate.u_icg.enable_latch);

  assign stream_equal = `SAME(reference_capture) && `SAME(reference_delay[0])
                     && `SAME(reference_delay[1]) && `SAME(reference_word) && `SAME(window)
                     && `SAME(coarse) && `SAME(shifted);

  assign result_equal = `SAME(result_lag) && `SAME(result_span) && `SAME(result_more)
                     && `SAME(unmasked) && `SAME(qualify) && `SAME(hit) && `SAME(hit_index)
                     && `SAME(hit_count) && `SAME(result_select) && `SAME(result_ready)
                     && `SAME(done) && `SAME(found) && `SAME(period) && `SAME(min_count);

  // outside RUN and DRAIN no slot is in flight
  assign quiet = gold.state == 2'd2 || gold.state == 2'd3
              || gold.valid_delay == '0 && gold.group_delay == '0
                 && !gold.result_select && !gold.result_ready;

  // the group counters may differ only outside RUN and DRAIN, where nothing reads them, and
  // DRAIN always starts at slot 0
  assign advance_equal = (gold.state != 2'd2 && gold.state != 2'd3
                          || `SAME(slot) && `SAME(lag_pointer) && `SAME(reference_index)
                             && `SAME(read_lag) && `SAME(read_span))
                      && (gold.state != 2'd3 || gold.slot == 10'd0);

  logic invariant;

  assign invariant = ports_equal
                          && control_equal
                          && stream_equal
                          && result_equal
                          && (correlator_equal == '1)
                          && quiet
                          && advance_equal;

  // the copies start in one state that meets the invariant, as after a reset
  always_comb begin
    if (first) begin
      assume (invariant);
    end
    equivalent: assert (invariant);
  end

endmodule
