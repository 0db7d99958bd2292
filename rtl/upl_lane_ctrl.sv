module upl_lane_ctrl (
  input  logic        clk,
  input  logic        rst,

  input  logic        cmd_learn,
  input  logic        cmd_check,
  input  logic        cmd_stop,
  input  logic        test_en,

  input  logic        cap_done,
  input  logic        srch_done,
  input  logic        srch_found,
  input  logic [15:0] srch_period,
  input  logic [15:0] srch_min_count,

  output logic        cap_start,
  output logic        srch_start,
  output logic        chk_start,
  output logic        unit_abort,

  output logic [2:0]  state,
  output logic [2:0]  code,
  output logic [15:0] period,
  output logic [15:0] min_count,
  output logic [23:0] search_cycles,
  output logic        state_load,
  output logic        result_load,
  output logic        cycles_load
);

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] CAPTURE = 3'd1;
  localparam logic [2:0] SEARCH  = 3'd2;
  localparam logic [2:0] LEARNED = 3'd3;
  localparam logic [2:0] CHECK   = 3'd4;

  localparam logic [2:0] NONE           = 3'd0;
  localparam logic [2:0] FOUND          = 3'd1;
  localparam logic [2:0] NO_PERIOD      = 3'd2;
  localparam logic [2:0] NO_PATTERN     = 3'd3;
  localparam logic [2:0] PATTERN_ERRORS = 3'd4;
  localparam logic [2:0] STOPPED        = 3'd5;

  logic        stop;
  logic        capture_done;
  logic [2:0]  state_next;
  logic [2:0]  code_next;
  logic [15:0] period_next;
  logic [15:0] min_count_next;
  logic        cap_start_next;
  logic        srch_start_next;
  logic        chk_start_next;
  logic        state_clk;
  logic        result_clk;
  logic        cycles_clk;

  // only the first of LEARN, CHECK, STOP is taken
  assign stop = cmd_stop & ~cmd_check;

  // a done raised by the capture that this start is restarting is stale
  assign capture_done = cap_done & ~cap_start;

  // The abort is decoded without a register, so units stop one cycle before the capture
  // starts. The checker still reads in its abort cycle and would take the first write's bank.
  always_comb begin
    state_next      = state;
    code_next       = code;
    period_next     = period;
    min_count_next  = min_count;
    cap_start_next  = 1'b0;
    srch_start_next = 1'b0;
    chk_start_next  = 1'b0;
    unit_abort      = 1'b0;

    if (cmd_learn) begin
      state_next     = CAPTURE;
      code_next      = NONE;
      period_next    = 16'd0;
      min_count_next = 16'd0;
      cap_start_next = 1'b1;
      unit_abort     = 1'b1;
    end else begin
      // a refused CHECK gives way to a unit that finishes in the same cycle
      case (state)
        CAPTURE: begin
          if (cmd_check) begin
            code_next = NO_PATTERN;
          end
          if (stop) begin
            state_next = IDLE;
            code_next  = STOPPED;
            unit_abort = 1'b1;
          end else if (capture_done) begin
            state_next      = SEARCH;
            srch_start_next = 1'b1;
          end
        end

        SEARCH: begin
          if (cmd_check) begin
            code_next = NO_PATTERN;
          end
          if (stop) begin
            state_next = IDLE;
            code_next  = STOPPED;
            unit_abort = 1'b1;
          end else if (srch_done & srch_found) begin
            state_next     = LEARNED;
            code_next      = FOUND;
            period_next    = srch_period;
            min_count_next = srch_min_count;
          end else if (srch_done) begin
            state_next = IDLE;
            code_next  = NO_PERIOD;
          end
        end

        LEARNED: begin
          if (cmd_check & (min_count == 16'd0)) begin
            state_next     = CHECK;
            chk_start_next = 1'b1;
          end else if (cmd_check) begin
            code_next = PATTERN_ERRORS;
          end
        end

        CHECK: begin
          if (stop) begin
            state_next = LEARNED;
            code_next  = STOPPED;
            unit_abort = 1'b1;
          end
        end

        // idle, and the unused codes
        default: begin
          if (cmd_check) begin
            code_next = NO_PATTERN;
          end
        end
      endcase
    end
  end

  // every change of state and code comes with a command or a unit's done,
  // and the period and minimum count change only on LEARN or a found period
  assign state_load  = rst | cmd_learn | cmd_check | cmd_stop | capture_done | srch_done;
  assign result_load = rst | cmd_learn | ((state == SEARCH) & srch_done & srch_found);
  assign cycles_load = rst | srch_start_next | ((state == SEARCH) & ~&search_cycles);

  upl_clock_gate u_state_clock_gate (
    .clk         (clk),
    .enable      (state_load),
    .test_enable (test_en),
    .gated_clk   (state_clk)
  );

  upl_clock_gate u_result_clock_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (test_en),
    .gated_clk   (result_clk)
  );

  upl_clock_gate u_cycles_clock_gate (
    .clk         (clk),
    .enable      (cycles_load),
    .test_enable (test_en),
    .gated_clk   (cycles_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_start  <= 1'b0;
      srch_start <= 1'b0;
      chk_start  <= 1'b0;
    end else begin
      cap_start  <= cap_start_next;
      srch_start <= srch_start_next;
      chk_start  <= chk_start_next;
    end
  end

  always_ff @(posedge state_clk) begin
    if (rst) begin
      state <= IDLE;
      code  <= NONE;
    end else begin
      state <= state_next;
      code  <= code_next;
    end
  end

  always_ff @(posedge result_clk) begin
    if (rst) begin
      period    <= 16'd0;
      min_count <= 16'd0;
    end else begin
      period    <= period_next;
      min_count <= min_count_next;
    end
  end

  // search length, saturating
  always_ff @(posedge cycles_clk) begin
    if (rst | srch_start_next) begin
      search_cycles <= 24'd0;
    end else begin
      search_cycles <= search_cycles + 24'd1;
    end
  end

endmodule
