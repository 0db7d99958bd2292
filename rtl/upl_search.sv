module upl_search #(
  parameter int N_CORR = 12
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic             abort,
  input  logic [15:0]      lag_min,
  input  logic [15:0]      lag_max,
  input  logic [15:0]      threshold,
  input  logic             test_en,
  output logic [3:0]       srch_req,
  output logic [3:0][7:0]  srch_row,
  output logic [3:0][3:0]  srch_tag,
  input  logic [3:0]       srch_gnt,
  input  logic [3:0]       rd_valid,
  input  logic [3:0][1:0]  rd_owner,
  input  logic [3:0][3:0]  rd_tag,
  input  logic [3:0][63:0] rd_data,
  output logic             done,
  output logic             found,
  output logic [15:0]      period,
  output logic [15:0]      min_count
);

  localparam logic [1:0]  OWNER_SEARCH  = 2'd3;
  localparam logic [3:0]  TAG_REFERENCE = 4'd0;
  localparam logic [3:0]  TAG_LAGGED    = 4'd1;
  localparam logic [9:0]  LAST_SLOT     = 10'd513;
  localparam logic [15:0] GROUP_LAGS    = 16'(N_CORR);
  localparam int          SHIFTED_WIDTH = 64 + N_CORR - 1;
  localparam int          COARSE_WIDTH  = SHIFTED_WIDTH + 7;
  localparam int          INDEX_BITS    = (N_CORR > 1) ? $clog2(N_CORR) : 1;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN,
    DRAIN
  } state_t;

  state_t                   state;
  logic                     stream_enable;
  logic                     stream_clk;

  logic [15:0]              lag_min_start;
  logic [15:0]              lag_max_start;
  logic [15:0]              threshold_start;
  logic [16:0]              range;
  logic                     range_empty;

  logic [9:0]               slot;
  logic [10:0]              lag_pointer;
  logic [9:0]               reference_index;
  logic [15:0]              read_lag;
  logic [15:0]              read_span;
  logic                     read_more;
  logic [15:0]              next_lag;
  logic                     lag_read;
  logic                     reference_read;
  logic [3:0]               lag_bank;
  logic [3:0]               reference_bank;
  logic                     stop;

  logic [10:1]              valid_delay;
  logic [5:1]               group_delay;
  logic [5:0]               shift;
  logic                     lead;

  logic [63:0]              reference_returned;
  logic [63:0]              lagged_returned;
  logic [63:0]              reference_capture;
  logic [63:0]              reference_delay [2];
  logic [63:0]              reference_word;
  logic [191:0]             window;
  logic [COARSE_WIDTH-1:0]  coarse;
  logic [SHIFTED_WIDTH-1:0] shifted;

  logic                     correlator_valid;
  logic                     correlator_first;
  logic [15:0]              count [N_CORR];

  logic [15:0]              result_lag;
  logic [15:0]              result_span;
  logic                     result_more;
  logic [N_CORR-1:0]        unmasked;
  logic                     group_end;
  logic                     result_select;
  logic                     result_ready;
  logic [N_CORR-1:0]        qualify;
  logic [N_CORR-1:0]        lowest;
  logic                     lower_taken;
  logic [INDEX_BITS-1:0]    lowest_index;
  logic [15:0]              lowest_count;
  logic                     hit;
  logic [INDEX_BITS-1:0]    hit_index;
  logic [15:0]              hit_count;
  logic                     decide;

  // settings at start
  always_ff @(posedge clk) begin
    if (start) begin
      lag_min_start   <= {lag_min[15:1], lag_min[0] | (lag_min == 16'd0)};
      lag_max_start   <= lag_max[15] ? 16'h8000 : lag_max;
      threshold_start <= threshold;
    end
  end

  assign range       = {1'b0, lag_max_start} - {1'b0, lag_min_start};
  assign range_empty = range[16];

  // state
  assign read_more = read_span >= GROUP_LAGS;
  assign next_lag  = read_lag + GROUP_LAGS;
  assign decide    = result_ready & (hit | ~result_more);
  assign stop      = abort | start | decide;

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      state <= IDLE;
    end else if (start) begin
      state <= SETUP;
    end else begin
      case (state)
        SETUP: begin
          state <= range_empty ? IDLE : RUN;
        end
        RUN: begin
          if (decide) begin
            state <= IDLE;
          end else if (slot == LAST_SLOT && !read_more) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (decide) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // a group has 514 slots. slot s reads lagged word L0/64 + s, and reference word r is read
  // in slot r + 2, or in slot r + 1 where L0/64 mod 4 = 2, so that the two never share a bank.
  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      slot            <= 10'd0;
      lag_pointer     <= {1'b0, lag_min_start[15:6]};
      reference_index <= (lag_min_start[7:6] == 2'b10) ? 10'h3ff : 10'h3fe;
      read_lag        <= lag_min_start;
      read_span       <= range[15:0];
    end else if (state == RUN && slot == LAST_SLOT) begin
      slot            <= 10'd0;
      lag_pointer     <= {1'b0, next_lag[15:6]};
      reference_index <= (next_lag[7:6] == 2'b10) ? 10'h3ff : 10'h3fe;
      read_lag        <= next_lag;
      read_span       <= read_span - GROUP_LAGS;
    end else if (state == RUN) begin
      slot            <= slot + 10'd1;
      lag_pointer     <= lag_pointer + 11'd1;
      reference_index <= reference_index + 10'd1;
    end
  end

  // bank requests
  assign lag_read       = (state == RUN) & ~lag_pointer[10];
  assign reference_read = (state == RUN) & ~reference_index[9];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lag_bank[b]       = lag_read & (lag_pointer[1:0] == 2'(b));
      reference_bank[b] = reference_read & (reference_index[1:0] == 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (rst | stop) begin
      srch_req <= 4'd0;
    end else begin
      srch_req <= lag_bank | reference_bank;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (lag_bank[b]) begin
        srch_row[b] <= lag_pointer[9:2];
        srch_tag[b] <= TAG_LAGGED;
      end else begin
        srch_row[b] <= {1'b0, reference_index[8:2]};
        srch_tag[b] <= TAG_REFERENCE;
      end
    end
  end

  // slot flags, delayed to meet their data
  always_ff @(posedge clk) begin
    if (rst | stop) begin
      valid_delay <= '0;
      group_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[9:1], (state == RUN) & (slot > 10'd1)};
      group_delay <= {group_delay[4:1], (state == RUN) & (slot == 10'd0)};
    end
  end

  // shift and lead change while the first two slots of a group fill the window, which no
  // correlator uses.
  always_ff @(posedge clk) begin
    if (group_delay[5]) begin
      shift <= read_lag[5:0];
      lead  <= read_lag[7:6] == 2'b10;
    end
  end

  assign correlator_valid = valid_delay[7];
  assign correlator_first = valid_delay[7] & ~valid_delay[8];
  assign group_end        = valid_delay[10] & ~valid_delay[9];

  // stream clock
  assign stream_enable = state != IDLE;

  upl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (stream_enable),
    .test_enable (test_en),
    .gated_clk   (stream_clk)
  );

  // read return
  always_comb begin
    reference_returned = '0;
    lagged_returned    = '0;
    for (int b = 0; b < 4; b++) begin
      if (rd_valid[b] && rd_owner[b] == OWNER_SEARCH && rd_tag[b] == TAG_REFERENCE) begin
        reference_returned = reference_returned | rd_data[b];
      end
      if (rd_valid[b] && rd_owner[b] == OWNER_SEARCH && rd_tag[b] == TAG_LAGGED) begin
        lagged_returned = lagged_returned | rd_data[b];
      end
    end
  end

  // reference delay line
  always_ff @(posedge stream_clk) begin
    reference_capture  <= reference_returned;
    reference_delay[0] <= reference_capture;
    reference_delay[1] <= reference_delay[0];
    reference_word     <= lead ? reference_delay[1] : reference_delay[0];
  end

  // lagged window and funnel shift
  always_ff @(posedge stream_clk) begin
    window  <= {lagged_returned, window[191:64]};
    coarse  <= COARSE_WIDTH'(window >> {shift[5:3], 3'b000});
    shifted <= SHIFTED_WIDTH'(coarse >> shift[2:0]);
  end

  // correlators
  for (genvar k = 0; k < N_CORR; k++) begin : g_correlator
    upl_correlator u_correlator (
      .clk            (clk),
      .enable         (stream_enable),
      .test_en        (test_en),
      .valid          (correlator_valid),
      .first          (correlator_first),
      .reference_word (reference_word),
      .lagged_word    (shifted[k +: 64]),
      .count          (count[k])
    );
  end

  // group result
  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      result_lag  <= lag_min_start;
      result_span <= range[15:0];
    end else if (result_ready) begin
      result_lag  <= result_lag + GROUP_LAGS;
      result_span <= result_span - GROUP_LAGS;
    end
  end

  always_ff @(posedge clk) begin
    result_more <= result_span >= GROUP_LAGS;
    for (int k = 0; k < N_CORR; k++) begin
      unmasked[k] <= result_span >= 16'(k);
    end
  end

  // the counts are read in the two cycles after the last word of a group. the first slot of
  // the next group is a bubble, so they hold still.
  always_ff @(posedge clk) begin
    if (group_end) begin
      for (int k = 0; k < N_CORR; k++) begin
        qualify[k] <= unmasked[k] & (count[k] <= threshold_start);
      end
    end
  end

  always_comb begin
    lower_taken  = 1'b0;
    lowest_index = '0;
    lowest_count = '0;
    for (int k = 0; k < N_CORR; k++) begin
      lowest[k]   = qualify[k] & ~lower_taken;
      lower_taken = lower_taken | qualify[k];
      if (lowest[k]) begin
        lowest_index = lowest_index | INDEX_BITS'(k);
        lowest_count = lowest_count | count[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_select) begin
      hit       <= |qualify;
      hit_index <= lowest_index;
      hit_count <= lowest_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | stop) begin
      result_select <= 1'b0;
      result_ready  <= 1'b0;
    end else begin
      result_select <= group_end;
      result_ready  <= result_select;
    end
  end

  // outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      done      <= 1'b0;
      found     <= 1'b0;
      period    <= 16'd0;
      min_count <= 16'd0;
    end else if (abort | start) begin
      done <= 1'b0;
    end else if (state == SETUP && range_empty) begin
      done      <= 1'b1;
      found     <= 1'b0;
      period    <= 16'd0;
      min_count <= 16'd0;
    end else if (decide) begin
      done      <= 1'b1;
      found     <= hit;
      period    <= hit ? result_lag + 16'(hit_index) : 16'd0;
      min_count <= hit ? hit_count : 16'd0;
    end else begin
      done <= 1'b0;
    end
  end

  bank_granted: assert property (@(posedge clk) disable iff (rst !== 1'b0) (srch_req & ~srch_gnt) == 4'd0);

  banks_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0) (lag_bank & reference_bank) == 4'd0);

endmodule
