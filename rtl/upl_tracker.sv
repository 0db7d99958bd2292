module upl_tracker (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic             abort,
  input  logic [15:0]      period,
  input  logic             in_valid,
  input  logic [63:0]      in_data,
  input  logic [6:0]       cfg_tolerance,
  input  logic             slip,
  input  logic             verify,
  input  logic [14:0]      check_phase,
  input  logic             test_en,
  output logic [3:0]       trk_req,
  output logic [3:0][7:0]  trk_row,
  output logic [3:0][3:0]  trk_tag,
  input  logic [3:0]       trk_gnt,
  input  logic [3:0]       rd_valid,
  input  logic [3:0][1:0]  rd_owner,
  input  logic [3:0][3:0]  rd_tag,
  input  logic [3:0][63:0] rd_data,
  output logic [6:0]       phase_step,
  output logic             confirm,
  output logic             keep,
  output logic [14:0]      phase_ahead
);

  localparam logic [1:0] OWNER = 2'd2;

  localparam logic [1:0] KIND_SCAN    = 2'd0;
  localparam logic [1:0] KIND_TEST    = 2'd1;
  localparam logic [1:0] KIND_CONFIRM = 2'd2;
  localparam logic [1:0] KIND_WEIGH   = 2'd3;

  localparam int META_W = 16;

  typedef enum logic [3:0] {
    IDLE,
    SETUP_STEP,
    SETUP_MULTIPLY,
    SETUP_NEGATE,
    FILL,
    SCAN,
    PICK,
    TEST_START,
    TEST,
    RANK,
    ACCEPT,
    CONFIRM_FILL,
    CONFIRM,
    WEIGH_FILL,
    WEIGH,
    DONE
  } state_t;

  state_t           state;

  // phase constants of the pattern
  logic [6:0]       step;
  logic [15:0]      step_minus_period;
  logic [14:0]      multiple;
  logic [3:0]       multiple_count;
  logic [14:0]      ahead;
  logic [14:0]      ahead_step;
  logic [14:0]      ahead_negated;
  logic [15:0]      ahead_negated_minus_period;
  logic [10:0]      last_step;
  logic [15:0]      last_mask;
  logic [14:0]      period_minus_one;

  // phase of the word eight places after the next live word
  logic [14:0]      live_phase;
  logic [14:0]      live_phase_stepped;
  logic [14:0]      align_target;
  logic [15:0]      align_distance;
  logic [15:0]      align_wrapped;
  logic             align_near;
  logic [5:0]       align_offset;
  logic             align;

  // block of live words
  logic [6:0]       block_tolerance;
  logic             tolerance_clk;
  logic             block_clk;
  logic             fill_take;
  logic [3:0]       fill_count;
  logic [15:0][63:0] block;

  // round
  logic             fit_found;
  logic             fit_unique;
  logic [14:0]      fit_phase;
  logic [10:0]      fit_total;
  logic [10:0]      candidate_total;
  logic             best_fit;
  logic [15:0]      vector;
  logic [10:0]      vector_step;
  logic [3:0]       vector_first;
  logic [14:0]      candidate;
  logic [1:0]       epoch;
  logic             scan_end;
  logic             pick_end;
  logic             round_done;

  // tie walk
  logic             walk_on;
  logic [6:0]       walk_count;
  logic [6:0]       walk_rounds;
  logic [14:0]      walk_delta;
  logic [14:0]      walk_base;
  logic [14:0]      walk_phase;
  logic [14:0]      first_delta;
  logic             walk_in;
  logic             walk_take;
  logic [14:0]      anchor_phase;
  logic [14:0]      anchor_first;
  logic [14:0]      candidate_key;
  logic [14:0]      candidate_delta;
  logic             next_valid;
  logic [14:0]      next_key;
  logic [14:0]      next_delta;

  // weighing against the checker's phase
  logic             recheck;
  logic             weigh_second;
  logic [15:0]      weigh_left;
  logic [5:0]       weigh_start;
  logic [10:0]      weigh_end;
  logic [10:0]      weigh_count;
  logic [14:0]      weigh_anchor;
  logic [14:0]      weigh_new;
  logic [14:0]      weigh_old;
  logic [15:0]      sum_new;
  logic [15:0]      sum_old;
  logic [15:0]      sum_old_final;
  logic             better;
  logic [6:0]       mask_low;
  logic [6:0]       mask_high;
  logic signed [11:0] mask_reach;
  logic [63:0]      probe_mask;
  logic [78:0]      window_mask;

  // accepted candidate
  logic [1:0]       accept_count;
  logic [15:0]      accept_sum;
  logic [14:0]      accept_reduced;
  logic [14:0]      candidate_step;
  logic [15:0]      candidate_step_minus_period;
  logic [14:0]      candidate_back;
  logic [15:0]      candidate_back_minus_period;
  logic [14:0]      confirm_phase;

  // window sequence
  logic             sequence_run;
  logic [1:0]       sequence_kind;
  logic [14:0]      sequence_phase;
  logic [10:0]      sequence_step;
  logic [3:0]       sequence_index;
  logic [8:0]       want_word;
  logic [1:0]       want_base;
  logic [15:0]      want_candidates;
  logic [3:0]       want_probe;
  logic             want_last;

  // word queue
  logic [3:0][63:0] queue;
  logic [2:0]       queue_count;
  logic [2:0]       queue_after_pop;
  logic [9:0]       head_index;
  logic [9:0]       head_index_next;
  logic [9:0]       request_index;
  logic [2:0]       inflight;
  logic [3:0]       generation;
  logic             hit_now;
  logic             hit_next;
  logic             restart;
  logic [8:0]       flush_word;
  logic             issue;
  logic             request_on;
  logic             granted;
  logic [3:0]       return_bank;
  logic             return_valid;
  logic [63:0]      return_data;
  logic [3:0]       return_generation;
  logic             return_clk;
  logic [3:0]       queue_enable;
  logic [3:0]       queue_clk;
  logic             accept_word;

  // compare
  logic [127:0]     pair;
  logic [78:0]      pair_shifted;
  logic             window_valid;
  logic [78:0]      window;
  logic [63:0]      probe;
  logic [15:0]      window_candidates;
  logic [META_W-1:0] window_meta;
  logic             result_valid;
  logic [15:0]      result_match;
  logic [6:0]       result_count;
  logic [META_W-1:0] result_meta;
  logic             result_current;
  logic [1:0]       result_kind;
  logic             result_last;
  logic [10:0]      result_step;

  // a + b mod P and a - b mod P, for a and b below P
  function automatic logic [14:0] mod_add(
    input logic [14:0] a,
    input logic [14:0] b,
    input logic [15:0] modulus
  );
    logic [15:0] sum;
    sum     = {1'b0, a} + {1'b0, b};
    mod_add = 15'((sum >= modulus) ? sum - modulus : sum);
  endfunction

  function automatic logic [14:0] mod_sub(
    input logic [14:0] a,
    input logic [14:0] b,
    input logic [15:0] modulus
  );
    mod_sub = 15'((a >= b) ? {1'b0, a} - {1'b0, b} : {1'b0, a} + modulus - {1'b0, b});
  endfunction

  function automatic logic [14:0] phase_add(
    input logic [14:0] phase,
    input logic [14:0] addend,
    input logic [15:0] addend_minus_period
  );
    logic [14:0] sum;
    logic [15:0] wrapped;
    // phase + addend - P lies between -P and P, so bit 15 is its sign
    sum       = phase + addend;
    wrapped   = {1'b0, phase} + addend_minus_period;
    phase_add = wrapped[15] ? sum : wrapped[14:0];
  endfunction

  assign phase_step  = step;
  assign phase_ahead = live_phase;

  // after a failed round the next block starts at the first word whose phase lies 897 to 960
  // bits after the last block's start, that is when live_phase is at most 63 bits short of
  // its value at the last block word; blocks then overlap and reach every alignment
  assign align_distance = {1'b0, align_target} - {1'b0, live_phase};
  assign align_wrapped  = align_distance + period;
  assign align_near     = align_distance[15] ? align_wrapped[15:6] == 10'd0 : align_distance[15:6] == 10'd0;
  assign align_offset   = align_distance[15] ? align_wrapped[5:0] : align_distance[5:0];

  // block capture, on a gated clock
  assign fill_take = in_valid
                  && (((state == FILL || state == WEIGH_FILL) && (!align || align_near))
                   || state == CONFIRM_FILL);

  upl_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (fill_take),
    .test_enable (test_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block[15] <= in_data;
    for (int i = 0; i < 15; i++) begin
      block[i] <= block[i+1];
    end
  end

  // the tolerance of a block is the one set when its first word is taken
  upl_clock_gate u_tolerance_gate (
    .clk         (clk),
    .enable      (fill_take && fill_count == 4'd0),
    .test_enable (test_en),
    .gated_clk   (tolerance_clk)
  );

  always_ff @(posedge tolerance_clk) begin
    block_tolerance <= cfg_tolerance;
  end

  // live phase
  assign live_phase_stepped = phase_add(live_phase, {8'd0, step}, step_minus_period);

  always_ff @(posedge clk) begin
    if (rst) begin
      live_phase <= 15'd0;
    end else if (in_valid && state >= FILL && state != DONE) begin
      if (fill_take && fill_count == 4'd0 && state == FILL) begin
        live_phase <= ahead_step;
      end else if (fill_take && fill_count == 4'd0 && state == CONFIRM_FILL) begin
        live_phase <= phase_add(live_phase, candidate_step, candidate_step_minus_period);
      end else begin
        live_phase <= live_phase_stepped;
      end
    end
  end

  // the walk's reference follows each new block's frame until a walk starts
  always_ff @(posedge clk) begin
    if (rst) begin
      anchor_phase <= 15'd0;
    end else if (in_valid && state >= FILL && state != DONE) begin
      if (fill_take && fill_count == 4'd0 && state == FILL && !walk_on) begin
        anchor_phase <= ahead_step;
      end else begin
        anchor_phase <= phase_add(anchor_phase, {8'd0, step}, step_minus_period);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_take && fill_count == 4'd0 && state == FILL) begin
      anchor_first <= walk_on ? phase_add(anchor_phase, ahead_negated, ahead_negated_minus_period) : 15'd0;
    end
  end

  // candidates are ranked by their offset after the walk's hypothesis
  always_ff @(posedge clk) begin
    walk_base       <= mod_add(anchor_first, walk_delta, period);
    candidate_delta <= mod_add(walk_delta, 15'(candidate_key + 15'd1), period);
  end

  assign walk_phase  = (walk_base == 15'd0) ? period_minus_one : walk_base - 15'd1;
  assign first_delta = (fit_phase == period_minus_one) ? 15'd0 : fit_phase + 15'd1;

  // weighing masks, so that each block counts its share of one period
  assign mask_low   = (sequence_kind == KIND_WEIGH && sequence_index == 4'd0) ? {1'b0, weigh_start} : 7'd0;
  assign mask_reach = $signed({1'b0, weigh_end}) - $signed({2'b0, sequence_index, 6'd0});
  assign mask_high  = (sequence_kind != KIND_WEIGH || mask_reach >= 12'sd64) ? 7'd64
                    : (mask_reach <= 12'sd0) ? 7'd0 : 7'(mask_reach);

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      probe_mask[b] = 7'(b) >= mask_low && 7'(b) < mask_high;
    end
    for (int w = 0; w < 79; w++) begin
      window_mask[w] = sequence_kind != KIND_WEIGH
                    || (7'(w) >= mask_low + {3'd0, sequence_phase[3:0]}
                     && 7'(w) < mask_high + {3'd0, sequence_phase[3:0]});
    end
  end

  // window sequence
  always_comb begin
    if (sequence_kind == KIND_SCAN) begin
      want_word  = sequence_step[10:2];
      want_base  = sequence_step[1:0];
      want_probe = 4'd0;
      want_last  = sequence_step == last_step;
      if (want_last) begin
        want_candidates = last_mask;
      end else begin
        want_candidates = 16'hffff;
      end
    end else begin
      want_word       = sequence_phase[14:6];
      want_base       = sequence_phase[5:4];
      want_probe      = sequence_index;
      want_last       = sequence_index == 4'd15;
      want_candidates = 16'd1 << sequence_phase[3:0];
    end
  end

  // queue[0] holds buffer word head_index
  assign hit_now  = sequence_run && {1'b0, want_word} == head_index && queue_count >= 3'd2;
  assign hit_next = sequence_run && {1'b0, want_word} == head_index_next && queue_count >= 3'd3;
  assign restart  = sequence_run && {1'b0, want_word} != head_index && {1'b0, want_word} != head_index_next;
  assign issue    = hit_now || hit_next;

  // a request granted in a restart cycle returns under the old generation and is dropped
  assign request_on = sequence_run && ({1'b0, queue_count} + {1'b0, inflight}) < 4'd4;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      trk_req[b] = request_on && request_index[1:0] == 2'(b);
      trk_row[b] = request_index[9:2];
      trk_tag[b] = generation;
    end
  end

  assign granted = (trk_req & trk_gnt) != 4'd0;

  // returned words, registered
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      return_bank[b] = rd_valid[b] && rd_owner[b] == OWNER;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= return_bank != 4'd0;
    end
  end

  upl_clock_gate u_return_clock_gate (
    .clk         (clk),
    .enable      (return_bank != 4'd0),
    .test_enable (test_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (return_bank[b]) begin
        return_data       <= rd_data[b];
        return_generation <= rd_tag[b];
      end
    end
  end

  assign accept_word     = return_valid && return_generation == generation;
  assign queue_after_pop = queue_count - {2'b0, hit_next};

  for (genvar e = 0; e < 4; e++) begin : g_queue
    logic [63:0] entry;

    assign queue_enable[e] = (accept_word && queue_after_pop == 3'(e)) || (hit_next && e < 3);

    upl_clock_gate u_queue_clock_gate (
      .clk         (clk),
      .enable      (queue_enable[e]),
      .test_enable (test_en),
      .gated_clk   (queue_clk[e])
    );

    always_ff @(posedge queue_clk[e]) begin
      if (accept_word && queue_after_pop == 3'(e)) begin
        entry <= return_data;
      end else if (e < 3) begin
        entry <= queue[(e+1) % 4];
      end
    end

    assign queue[e] = entry;
  end

  // the buffer may have been captured again since the last check, so start empties the queue
  assign flush_word = start ? 9'd0 : want_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count     <= 3'd0;
      head_index      <= 10'd0;
      head_index_next <= 10'd1;
      request_index   <= 10'd0;
      inflight        <= 3'd0;
      generation      <= 4'd0;
    end else if (start || restart) begin
      queue_count     <= 3'd0;
      head_index      <= {1'b0, flush_word};
      head_index_next <= {1'b0, flush_word} + 10'd1;
      request_index   <= {1'b0, flush_word};
      inflight        <= 3'd0;
      generation      <= generation + 4'd1;
    end else begin
      queue_count <= queue_after_pop + {2'b0, accept_word};
      inflight    <= inflight + {2'b0, granted} - {2'b0, accept_word};
      if (hit_next) begin
        head_index      <= head_index_next;
        head_index_next <= head_index_next + 10'd1;
      end
      if (granted) begin
        request_index <= request_index + 10'd1;
      end
    end
  end

  // window stage
  assign pair         = hit_next ? {queue[2], queue[1]} : {queue[1], queue[0]};
  assign pair_shifted = 79'(pair >> {want_base, 4'd0});

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= issue;
    end
    window            <= pair_shifted & window_mask;
    probe             <= block[want_probe] & probe_mask;
    window_candidates <= want_candidates;
    window_meta       <= {epoch, sequence_kind, want_last, sequence_step};
  end

  upl_track_compare #(
    .META_W (META_W)
  ) u_compare (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (window_valid),
    .window     (window),
    .probe      (probe),
    .candidates (window_candidates),
    .tolerance  (block_tolerance),
    .in_meta    (window_meta),
    .out_valid  (result_valid),
    .match      (result_match),
    .count      (result_count),
    .out_meta   (result_meta)
  );

  assign result_current = result_valid && result_meta[15:14] == epoch;
  assign result_kind    = result_meta[13:12];
  assign result_last    = result_meta[11];
  assign result_step    = result_meta[10:0];

  always_comb begin
    vector_first = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (vector[i]) begin
        vector_first = 4'(i);
      end
    end
  end

  assign accept_reduced = 15'((accept_sum >= period) ? accept_sum - period : accept_sum);

  // the fitting candidate with the lowest total over the block is taken, if no other ties it
  assign best_fit = fit_found && fit_unique;

  // a tied hypothesis that has survived walk_rounds rounds in a row is taken
  assign scan_end   = state == SCAN && result_current && result_kind == KIND_SCAN
                   && result_match == 16'd0 && result_last;
  assign pick_end   = state == PICK && vector == 16'd0 && vector_step == last_step;
  assign round_done = scan_end || pick_end;
  assign walk_take  = fit_found && !fit_unique && walk_on && walk_in && walk_count + 7'd1 >= walk_rounds;

  // the blocks of a weighing take exactly one period of the new phase
  assign weigh_count   = weigh_end - {5'd0, weigh_start};
  assign sum_old_final = sum_old + {9'd0, result_count};
  assign better        = sum_new < sum_old_final;

  // control
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      state         <= IDLE;
      sequence_run  <= 1'b0;
      sequence_kind <= KIND_SCAN;
      confirm       <= 1'b0;
      step          <= 7'd0;
      epoch         <= 2'd0;
      align         <= 1'b0;
      fill_count    <= 4'd0;
      fit_found     <= 1'b0;
      accept_count  <= 2'd0;
      walk_on       <= 1'b0;
      recheck       <= 1'b0;
      keep          <= 1'b0;
    end else begin
      confirm <= 1'b0;
      keep    <= 1'b0;

      if (start) begin
        state        <= SETUP_STEP;
        step         <= 7'd64;
        sequence_run <= 1'b0;
        epoch        <= epoch + 2'd1;
        walk_on      <= 1'b0;
        recheck      <= 1'b0;
      end else if ((slip || verify) && state >= FILL) begin
        state        <= FILL;
        align        <= 1'b0;
        fill_count   <= 4'd0;
        sequence_run <= 1'b0;
        epoch        <= epoch + 2'd1;
        walk_on      <= 1'b0;
        recheck      <= verify;
      end else begin
        if (issue) begin
          if (sequence_kind == KIND_SCAN) begin
            sequence_step <= sequence_step + 11'd1;
          end else begin
            sequence_phase <= phase_add(sequence_phase, {8'd0, step}, step_minus_period);
            sequence_index <= sequence_index + 4'd1;
          end
          if (want_last) begin
            sequence_run <= 1'b0;
          end
        end

        case (state)
          SETUP_STEP: begin
            // 64 mod P by repeated subtraction
            if (period != 16'd0 && {9'd0, step} >= period) begin
              step <= step - period[6:0];
            end else begin
              step_minus_period <= {9'd0, step} - period;
              multiple          <= 15'd0;
              multiple_count    <= 4'd0;
              state             <= SETUP_MULTIPLY;
            end
          end

          SETUP_MULTIPLY: begin
            multiple       <= phase_add(multiple, {8'd0, step}, step_minus_period);
            multiple_count <= multiple_count + 4'd1;
            if (multiple_count == 4'd7) begin
              ahead <= phase_add(multiple, {8'd0, step}, step_minus_period);
            end
            if (multiple_count == 4'd8) begin
              ahead_step       <= phase_add(multiple, {8'd0, step}, step_minus_period);
              period_minus_one <= 15'(period - 16'd1);
              state            <= SETUP_NEGATE;
            end
          end

          SETUP_NEGATE: begin
            ahead_negated <= (ahead == 15'd0) ? 15'd0 : 15'(period - {1'b0, ahead});
            ahead_negated_minus_period <= (ahead == 15'd0) ? 16'd0 - period : 16'd0 - {1'b0, ahead};
            walk_rounds   <= 7'(period >> 10) + 7'(period >> 13) + 7'(period >> 14) + 7'd3;
            last_step     <= period_minus_one[14:4];
            for (int j = 0; j < 16; j++) begin
              last_mask[j] <= 4'(j) <= period_minus_one[3:0];
            end
            align      <= 1'b0;
            fill_count <= 4'd0;
            state      <= FILL;
          end

          FILL: begin
            if (fill_take) begin
              fill_count <= fill_count + 4'd1;
              align      <= 1'b0;
              if (fill_count == 4'd15) begin
                align_target   <= live_phase;
                fit_found      <= 1'b0;
                sequence_run   <= 1'b1;
                sequence_kind  <= KIND_SCAN;
                sequence_step  <= 11'd0;
                state          <= SCAN;
              end
            end
          end

          SCAN: begin
            if (result_current && result_kind == KIND_SCAN) begin
              if (result_match != 16'd0) begin
                vector       <= result_match;
                vector_step  <= result_step;
                sequence_run <= 1'b0;
                epoch        <= epoch + 2'd1;
                state        <= PICK;
              end else if (result_last) begin
                state        <= (best_fit || walk_take) ? ACCEPT : FILL;
                align        <= 1'b1;
                fill_count   <= 4'd0;
                accept_count <= 2'd0;
              end
            end
          end

          PICK: begin
            if (vector != 16'd0) begin
              candidate            <= {vector_step, vector_first};
              vector[vector_first] <= 1'b0;
              state                <= TEST_START;
            end else if (vector_step == last_step) begin
              state        <= (best_fit || walk_take) ? ACCEPT : FILL;
              align        <= 1'b1;
              fill_count   <= 4'd0;
              accept_count <= 2'd0;
            end else begin
              sequence_run  <= 1'b1;
              sequence_kind <= KIND_SCAN;
              sequence_step <= vector_step + 11'd1;
              state         <= SCAN;
            end
          end

          // word 0 is tested again for its count
          TEST_START: begin
            sequence_run    <= 1'b1;
            sequence_kind   <= KIND_TEST;
            sequence_phase  <= candidate;
            sequence_index  <= 4'd0;
            candidate_total <= 11'd0;
            candidate_key   <= mod_sub(candidate, walk_base, period);
            state           <= TEST;
          end

          TEST: begin
            if (result_current && result_kind == KIND_TEST) begin
              candidate_total <= candidate_total + {4'd0, result_count};
              if (result_match == 16'd0) begin
                sequence_run <= 1'b0;
                epoch        <= epoch + 2'd1;
                state        <= PICK;
              end else if (result_last) begin
                state <= RANK;
              end
            end
          end

          // the hypothesis has key P - 1, and the next tied candidate after it the lowest key
          RANK: begin
            if (!fit_found || candidate_total < fit_total) begin
              fit_found   <= 1'b1;
              fit_unique  <= 1'b1;
              fit_phase   <= candidate;
              fit_total   <= candidate_total;
              walk_in     <= candidate_key == period_minus_one;
              next_valid  <= candidate_key != period_minus_one;
              next_key    <= candidate_key;
              next_delta  <= candidate_delta;
            end else if (candidate_total == fit_total) begin
              fit_unique <= 1'b0;
              if (candidate_key == period_minus_one) begin
                walk_in <= 1'b1;
              end else if (!next_valid || candidate_key < next_key) begin
                next_valid <= 1'b1;
                next_key   <= candidate_key;
                next_delta <= candidate_delta;
              end
            end
            state <= PICK;
          end

          ACCEPT: begin
            accept_count <= accept_count + 2'd1;
            case (accept_count)
              2'd0: begin
                accept_sum <= {1'b0, fit_phase} + {9'd0, step};
              end
              2'd1: begin
                candidate_step <= accept_reduced;
                accept_sum     <= {1'b0, fit_phase} + {1'b0, ahead_negated};
              end
              2'd2: begin
                candidate_back              <= accept_reduced;
                candidate_step_minus_period <= {1'b0, candidate_step} - period;
              end
              default: begin
                candidate_back_minus_period <= {1'b0, candidate_back} - period;
                align                       <= 1'b0;
                fill_count                  <= 4'd0;
                state                       <= CONFIRM_FILL;
              end
            endcase
          end

          CONFIRM_FILL: begin
            if (fill_take) begin
              fill_count <= fill_count + 4'd1;
              if (fill_count == 4'd0) begin
                confirm_phase <= phase_add(live_phase, candidate_back, candidate_back_minus_period);
              end
              if (fill_count == 4'd15) begin
                sequence_run   <= 1'b1;
                sequence_kind  <= KIND_CONFIRM;
                sequence_phase <= confirm_phase;
                sequence_index <= 4'd0;
                state          <= CONFIRM;
              end
            end
          end

          CONFIRM: begin
            if (result_current && result_kind == KIND_CONFIRM) begin
              if (result_match == 16'd0) begin
                sequence_run <= 1'b0;
                epoch        <= epoch + 2'd1;
                align        <= 1'b0;
                fill_count   <= 4'd0;
                state        <= FILL;
              end else if (result_last) begin
                if (recheck && live_phase != check_phase) begin
                  align      <= 1'b0;
                  fill_count <= 4'd0;
                  weigh_left <= period;
                  sum_new    <= 16'd0;
                  sum_old    <= 16'd0;
                  state      <= WEIGH_FILL;
                end else begin
                  confirm <= 1'b1;
                  state   <= DONE;
                end
              end
            end
          end

          WEIGH_FILL: begin
            if (fill_take) begin
              fill_count <= fill_count + 4'd1;
              align      <= 1'b0;
              if (fill_count == 4'd0) begin
                weigh_start  <= align ? align_offset : 6'd0;
                weigh_anchor <= live_phase;
                weigh_new    <= phase_add(live_phase, ahead_negated, ahead_negated_minus_period);
                weigh_old    <= phase_add(check_phase, ahead_negated, ahead_negated_minus_period);
              end
              if (fill_count == 4'd15) begin
                weigh_end      <= (weigh_left >= 16'd1024 - {10'd0, weigh_start})
                                ? 11'd1024 : 11'(weigh_left) + {5'd0, weigh_start};
                weigh_second   <= 1'b0;
                sequence_run   <= 1'b1;
                sequence_kind  <= KIND_WEIGH;
                sequence_phase <= weigh_new;
                sequence_index <= 4'd0;
                state          <= WEIGH;
              end
            end
          end

          WEIGH: begin
            if (result_current && result_kind == KIND_WEIGH) begin
              if (weigh_second) begin
                sum_old <= sum_old_final;
              end else begin
                sum_new <= sum_new + {9'd0, result_count};
              end
              if (result_last && !weigh_second) begin
                weigh_second   <= 1'b1;
                sequence_run   <= 1'b1;
                sequence_phase <= weigh_old;
                sequence_index <= 4'd0;
              end else if (result_last && weigh_left == {5'd0, weigh_count}) begin
                confirm <= better;
                keep    <= !better;
                state   <= DONE;
              end else if (result_last) begin
                weigh_left   <= weigh_left - {5'd0, weigh_count};
                align_target <= mod_add(weigh_anchor, 15'(weigh_end), period);
                align        <= 1'b1;
                fill_count   <= 4'd0;
                state        <= WEIGH_FILL;
              end
            end
          end

          default: begin
          end
        endcase

        if (round_done) begin
          if (best_fit || walk_take) begin
            walk_on <= 1'b0;
          end else if (fit_found && walk_on && walk_in) begin
            walk_count <= walk_count + 7'd1;
          end else if (fit_found) begin
            walk_on    <= 1'b1;
            walk_count <= 7'd1;
            walk_delta <= walk_on ? next_delta : first_delta;
          end else begin
            walk_count <= 7'd0;
          end
          if (walk_take) begin
            fit_phase <= walk_phase;
          end
        end
      end
    end
  end

  // the tracker reads one bank at a time
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(return_bank));

endmodule
