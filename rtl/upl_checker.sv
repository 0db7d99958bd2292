module upl_checker (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic             abort,
  input  logic [15:0]      period,
  input  logic             test_en,
  input  logic [6:0]       phase_step,
  input  logic             in_valid,
  input  logic [63:0]      in_data,
  input  logic [7:0]       cfg_lock_words,
  input  logic [7:0]       cfg_slip_words,
  input  logic [6:0]       cfg_slip_bits,
  input  logic             confirm,
  input  logic             keep,
  input  logic [14:0]      phase_ahead,
  output logic [14:0]      check_phase,
  output logic [3:0]       chk_req,
  output logic [3:0][7:0]  chk_row,
  output logic [3:0][3:0]  chk_tag,
  input  logic [3:0]       chk_gnt,
  input  logic [3:0]       rd_valid,
  input  logic [3:0][1:0]  rd_owner,
  input  logic [3:0][3:0]  rd_tag,
  input  logic [3:0][63:0] rd_data,
  output logic             res_valid,
  output logic             res_err,
  output logic [6:0]       res_err_bits,
  output logic             res_lock,
  output logic             slip,
  output logic             verify
);

  localparam logic [1:0] OWNER = 2'd0;

  // zone of a window's first word
  localparam logic [1:0] ZONE_0 = 2'd0;
  localparam logic [1:0] ZONE_1 = 2'd1;
  localparam logic [1:0] ZONE_2 = 2'd2;
  localparam logic [1:0] ZONE_READ = 2'd3;

  logic             active;
  logic             load_request;
  logic [2:0][63:0] head_word;
  logic [15:0]      step_minus_period;

  logic             live_word;
  logic [2:0]       slot;

  // fetch phase
  logic             take;
  logic [14:0]      fetch_phase;
  logic             have_phase;
  logic             fresh_pending;
  logic [14:0]      select_phase;
  logic             select_have;
  logic             select_fresh;
  logic [14:0]      phase_sum;
  logic [15:0]      phase_wrapped;
  logic [14:0]      next_phase;
  logic [8:0]       word_first;
  logic [9:0]       word_second;
  logic [1:0]       zone;

  // request stage
  logic             request_valid;
  logic             request_fresh;
  logic [2:0]       request_slot;
  logic [5:0]       request_offset;
  logic [1:0]       request_zone;
  logic [8:0]       request_first;
  logic [9:0]       request_second;
  logic             read_first;
  logic             read_second;

  // read latency stages
  logic [2:0]       flight_valid;
  logic [2:0]       flight_fresh;
  logic [2:0][2:0]  flight_slot;
  logic [2:0][5:0]  flight_offset;
  logic [2:0][1:0]  flight_zone;
  logic [2:0][1:0]  flight_bank_first;
  logic [2:0][1:0]  flight_bank_second;

  logic [63:0]      word_low;
  logic [63:0]      word_high;
  logic [63:0]      last_word;

  // shift stage
  logic             shift_valid;
  logic             shift_fresh;
  logic [2:0]       shift_slot;
  logic [5:0]       shift_offset;
  logic [127:0]     shift_pair;
  logic [63:0]      shift_result;

  // expected words
  logic [7:0][63:0] expected;
  logic [7:0]       expected_valid;
  logic [7:0]       expected_fresh;
  logic [2:0]       head_enable;
  logic [2:0]       head_clk;
  logic [7:0]       expected_enable;
  logic [7:0]       expected_clk;

  // compare pipeline
  logic             diff_valid;
  logic             diff_fresh;
  logic [63:0]      difference;
  logic [3:0][4:0]  part_count;
  logic             count_valid;
  logic             count_fresh;
  logic [3:0][4:0]  count;
  logic [6:0]       total;
  logic             res_fresh;

  // recurrence watch
  logic [2:0]       span_shift;
  logic [14:0]      watch_reload;
  logic             watch_on;
  logic [63:0]      watch_bits;
  logic [14:0]      watch_left;
  logic [2:0]       watch_count;
  logic             watch_due;
  logic             watch_hit;
  logic             watch_keep;
  logic             watch_load;
  logic             watch_clk;
  logic             count_recur;
  logic             res_recur;

  // lock and slip
  logic [7:0]       lock_reload;
  logic [7:0]       slip_reload;
  logic [6:0]       slip_bits;
  logic [7:0]       good_left;
  logic [7:0]       bad_left;
  logic [6:0]       slip_limit;
  logic             phase_settled;
  logic             settled;
  logic             over_slip;
  logic             slip_count;
  logic             slip_now;
  logic             verifying;
  logic             moved;

  assign live_word = active && in_valid;

  // a phase recurs every P / gcd(P, 64) words
  always_comb begin
    span_shift = 3'd6;
    for (int z = 5; z >= 0; z--) begin
      if (period[z]) begin
        span_shift = 3'(z);
      end
    end
  end

  // settings
  always_ff @(posedge clk) begin
    step_minus_period <= {9'b0, phase_step} - period;
    watch_reload      <= 15'((period >> span_shift) - 16'd1);
    lock_reload       <= (cfg_lock_words == 8'd0) ? 8'd0 : cfg_lock_words - 8'd1;
    slip_reload       <= (cfg_slip_words == 8'd0) ? 8'd0 : cfg_slip_words - 8'd1;
    slip_bits         <= cfg_slip_bits;
  end

  // check state and pattern words 0 to 2
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      active       <= 1'b0;
      load_request <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end
      load_request <= start;
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_head
    assign head_enable[b] = rd_valid[b] && rd_owner[b] == OWNER && rd_tag[b][3];

    upl_clock_gate u_head_clock_gate (
      .clk         (clk),
      .enable      (head_enable[b]),
      .test_enable (test_en),
      .gated_clk   (head_clk[b])
    );

    always_ff @(posedge head_clk[b]) begin
      head_word[b] <= rd_data[b];
    end
  end

  // a hand-over applies to the first live word in its cycle or later; one that answers recurring
  // errors is taken only if it moves the phase
  assign moved        = !have_phase || phase_ahead != fetch_phase;
  assign take         = confirm && (!verifying || moved);
  assign select_phase = take ? phase_ahead : fetch_phase;
  assign select_have  = take || have_phase;
  assign select_fresh = take || fresh_pending;

  // phase + step - P lies between -P and P, so bit 15 is its sign
  assign phase_sum     = select_phase + {8'b0, phase_step};
  assign phase_wrapped = {1'b0, select_phase} + step_minus_period;
  assign next_phase    = phase_wrapped[15] ? phase_sum : phase_wrapped[14:0];

  assign word_first  = select_phase[14:6];
  assign word_second = {1'b0, word_first} + 10'd1;

  always_comb begin
    if (word_first > 9'd2) begin
      zone = ZONE_READ;
    end else begin
      zone = word_first[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort || start) begin
      have_phase    <= 1'b0;
      fresh_pending <= 1'b0;
      slot          <= 3'd0;
    end else if (active) begin
      if (live_word) begin
        have_phase    <= select_have;
        fresh_pending <= 1'b0;
        slot          <= slot + 3'd1;
      end else if (take) begin
        have_phase    <= 1'b1;
        fresh_pending <= 1'b1;
      end
    end
  end

  assign check_phase = fetch_phase;

  always_ff @(posedge clk) begin
    if (live_word) begin
      fetch_phase <= next_phase;
    end else if (take) begin
      fetch_phase <= phase_ahead;
    end
  end

  // request stage
  always_ff @(posedge clk) begin
    if (rst || abort || start) begin
      request_valid  <= 1'b0;
      request_first  <= 9'd0;
      request_second <= 10'd0;
    end else begin
      request_valid <= live_word && select_have;
      if (live_word && select_have) begin
        request_first  <= word_first;
        request_second <= word_second;
      end
    end
    request_fresh  <= select_fresh;
    request_slot   <= slot;
    request_offset <= select_phase[5:0];
    request_zone   <= zone;
    read_first     <= select_fresh && zone == ZONE_READ;
    read_second    <= zone == ZONE_2 || zone == ZONE_READ;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (load_request) begin
        chk_req[b] = b < 3;
        chk_row[b] = 8'd0;
        chk_tag[b] = {2'b10, 2'(b)};
      end else begin
        chk_req[b] = request_valid
                  && ((read_second && request_second[1:0] == 2'(b))
                   || (read_first && request_first[1:0] == 2'(b)));
        chk_tag[b] = 4'd0;
        if (request_second[1:0] == 2'(b)) begin
          chk_row[b] = request_second[9:2];
        end else begin
          chk_row[b] = {1'b0, request_first[8:2]};
        end
      end
    end
  end

  // read latency
  always_ff @(posedge clk) begin
    if (rst || abort || start) begin
      flight_valid <= 3'd0;
    end else begin
      flight_valid <= {flight_valid[1:0], request_valid};
    end
    flight_fresh       <= {flight_fresh[1:0], request_fresh};
    flight_slot        <= {flight_slot[1:0], request_slot};
    flight_offset      <= {flight_offset[1:0], request_offset};
    flight_zone        <= {flight_zone[1:0], request_zone};
    flight_bank_first  <= {flight_bank_first[1:0], request_first[1:0]};
    flight_bank_second <= {flight_bank_second[1:0], request_second[1:0]};
  end

  // words 0 to 2 come from registers, later words from the read or the previous window
  always_comb begin
    case (flight_zone[2])
      ZONE_0: begin
        word_low  = head_word[0];
        word_high = head_word[1];
      end
      ZONE_1: begin
        word_low  = head_word[1];
        word_high = head_word[2];
      end
      ZONE_2: begin
        word_low  = head_word[2];
        word_high = rd_data[flight_bank_second[2]];
      end
      default: begin
        word_low  = flight_fresh[2] ? rd_data[flight_bank_first[2]] : last_word;
        word_high = rd_data[flight_bank_second[2]];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || abort || start) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= flight_valid[2];
    end
    if (flight_valid[2]) begin
      last_word <= word_high;
    end
    shift_fresh  <= flight_fresh[2];
    shift_slot   <= flight_slot[2];
    shift_offset <= flight_offset[2];
    shift_pair   <= {word_high, word_low};
  end

  // expected word store, one slot per live word
  assign shift_result = 64'(shift_pair >> shift_offset);

  for (genvar e = 0; e < 8; e++) begin : g_expected
    assign expected_enable[e] = shift_valid && shift_slot == 3'(e);

    upl_clock_gate u_expected_clock_gate (
      .clk         (clk),
      .enable      (expected_enable[e]),
      .test_enable (test_en),
      .gated_clk   (expected_clk[e])
    );

    logic [63:0] slot_word;

    always_ff @(posedge expected_clk[e]) begin
      slot_word <= shift_result;
    end

    assign expected[e] = slot_word;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      expected_valid <= 8'd0;
    end else begin
      if (live_word) begin
        expected_valid[slot] <= 1'b0;
      end
      if (shift_valid) begin
        expected_valid[shift_slot] <= 1'b1;
        expected_fresh[shift_slot] <= shift_fresh;
      end
    end
  end

  // xor and count
  always_ff @(posedge clk) begin
    if (rst || abort || start) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= live_word && expected_valid[slot];
    end
    diff_fresh <= expected_fresh[slot];
    if (live_word) begin
      difference <= in_data ^ expected[slot];
    end
  end

  // recurrence watch: the error bits of one word, compared with the word at its phase one
  // pattern period later, eight times over
  assign watch_due  = watch_on && watch_left == 15'd0 && !diff_fresh;
  assign watch_hit  = watch_due && difference == watch_bits;
  assign watch_keep = watch_on && watch_left != 15'd0 && !diff_fresh;
  assign watch_load = diff_valid && !watch_hit && !watch_keep && difference != 64'd0;

  upl_clock_gate u_watch_clock_gate (
    .clk         (clk),
    .enable      (watch_load),
    .test_enable (test_en),
    .gated_clk   (watch_clk)
  );

  always_ff @(posedge watch_clk) begin
    watch_bits <= difference;
  end

  always_ff @(posedge clk) begin
    if (rst || abort || start || slip) begin
      watch_on    <= 1'b0;
      watch_left  <= 15'd0;
      watch_count <= 3'd0;
    end else if (diff_valid) begin
      if (watch_hit) begin
        watch_on    <= watch_count != 3'd7;
        watch_left  <= watch_reload;
        watch_count <= watch_count + 3'd1;
      end else if (watch_keep) begin
        watch_left <= watch_left - 15'd1;
      end else begin
        watch_on    <= difference != 64'd0;
        watch_left  <= watch_reload;
        watch_count <= 3'd0;
      end
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_count
    upl_popcount16 u_count (
      .bits  (difference[16*g +: 16]),
      .count (part_count[g])
    );
  end

  always_ff @(posedge clk) begin
    if (rst || abort || start) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= diff_valid;
    end
    count_fresh <= diff_fresh;
    count_recur <= diff_valid && watch_hit && watch_count == 3'd7;
    count       <= part_count;
  end

  assign total = ({2'b00, count[0]} + {2'b00, count[1]}) + ({2'b00, count[2]} + {2'b00, count[3]});

  always_ff @(posedge clk) begin
    if (rst || abort || start) begin
      res_valid    <= 1'b0;
      res_err      <= 1'b0;
      res_err_bits <= 7'd0;
      res_fresh    <= 1'b0;
    end else begin
      res_valid    <= count_valid;
      res_err      <= count_valid && count != '0;
      res_err_bits <= count_valid ? total : 7'd0;
      res_fresh    <= count_valid && count_fresh;
    end
    res_recur <= count_valid && count_recur;
  end

  // lock and slip, from the registered results
  // after a slip the words still run at the old phase, which may be right, so neither the
  // lock nor a second slip is counted until the first word at the next taken-over phase
  // slip_limit is taken with slip_reload at each restart, so one pair judges a run of words
  assign settled    = phase_settled || res_fresh;
  assign over_slip  = res_err_bits > slip_limit;
  assign slip_count = settled && over_slip;
  assign slip_now   = slip_count && bad_left == 8'd0;

  always_ff @(posedge clk) begin
    if (rst || abort || start) begin
      res_lock      <= 1'b0;
      slip          <= 1'b0;
      verify        <= 1'b0;
      verifying     <= 1'b0;
      phase_settled <= 1'b0;
      good_left     <= lock_reload;
      bad_left      <= slip_reload;
      slip_limit    <= slip_bits;
    end else begin
      slip   <= 1'b0;
      verify <= 1'b0;
      if (res_valid && settled && res_recur && !verifying && !slip_now) begin
        verify    <= 1'b1;
        verifying <= 1'b1;
      end
      if (res_valid) begin
        if (res_err || !settled) begin
          good_left <= lock_reload;
        end else if (good_left == 8'd0) begin
          res_lock <= 1'b1;
        end else begin
          good_left <= good_left - 8'd1;
        end

        if (slip_now) begin
          slip       <= 1'b1;
          verifying  <= 1'b0;
          res_lock   <= 1'b0;
          good_left  <= lock_reload;
          bad_left   <= slip_reload;
          slip_limit <= slip_bits;
        end else if (!slip_count) begin
          bad_left   <= slip_reload;
          slip_limit <= slip_bits;
        end else begin
          bad_left <= bad_left - 8'd1;
        end

        if (slip_now) begin
          phase_settled <= 1'b0;
        end else if (res_fresh) begin
          phase_settled <= 1'b1;
        end
      end

      // the search after recurring errors ends: a new phase is a slip, declared at the hand-over
      if (keep) begin
        verifying <= 1'b0;
      end
      if (confirm && verifying) begin
        verifying <= 1'b0;
        if (moved) begin
          res_lock      <= 1'b0;
          phase_settled <= 1'b0;
          good_left     <= lock_reload;
          bad_left      <= slip_reload;
          slip_limit    <= slip_bits;
        end
      end
    end
  end

  // the checker has first priority at every bank
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (chk_req & ~chk_gnt) == 4'd0);

  // fetched words return three cycles after their grant
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    flight_valid[2] && flight_zone[2] != ZONE_0 && flight_zone[2] != ZONE_1
    |-> rd_valid[flight_bank_second[2]] && rd_owner[flight_bank_second[2]] == OWNER);

endmodule
