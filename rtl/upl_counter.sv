module upl_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        count,
  input  logic [6:0]  increment,
  input  logic [2:0]  clear,
  input  logic [2:0]  snap,
  input  logic [47:0] preload,
  output logic [47:0] snapshot,
  output logic        snapshot_wrap
);

  logic [15:0] low;
  logic [15:0] middle;
  logic [15:0] high;
  logic        carry_low;
  logic        carry_middle;
  logic        carry_high;
  logic        wrap;
  logic [16:0] low_sum;
  logic [16:0] middle_sum;
  logic [16:0] high_sum;
  logic [2:0]  segment_enable;
  logic [2:0]  segment_clk;
  logic [2:0]  snapshot_enable;
  logic [2:0]  snapshot_clk;
  logic [15:0] snapshot_low;
  logic [15:0] snapshot_middle;
  logic [15:0] snapshot_high;

  // each 16-bit segment adds one cycle after the segment below it, and CLEAR
  // and SNAPSHOT move up the segments with the same delay, so each segment
  // sees the words before the command and none after it
  assign low_sum    = {1'b0, low} + {10'd0, increment};
  assign middle_sum = {1'b0, middle} + {16'd0, carry_low};
  assign high_sum   = {1'b0, high} + {16'd0, carry_middle};

  // a segment changes only on a word, a carry into it, or a clear
  assign segment_enable = {rst | clear[2] | carry_middle, rst | clear[1] | carry_low, rst | clear[0] | count};
  assign snapshot_enable = {3{rst}} | snap;

  for (genvar s = 0; s < 3; s++) begin : g_gate
    upl_clock_gate u_segment_clock_gate (
      .clk         (clk),
      .enable      (segment_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (segment_clk[s])
    );

    upl_clock_gate u_snapshot_clock_gate (
      .clk         (clk),
      .enable      (snapshot_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (snapshot_clk[s])
    );
  end

  // carries
  always_ff @(posedge clk) begin
    if (rst | clear[0] | ~count) begin
      carry_low <= 1'b0;
    end else begin
      carry_low <= low_sum[16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear[1]) begin
      carry_middle <= 1'b0;
    end else begin
      carry_middle <= middle_sum[16];
    end
  end

  // bits 15 to 0
  always_ff @(posedge segment_clk[0]) begin
    if (rst) begin
      low <= '0;
    end else if (clear[0]) begin
      low <= preload[15:0];
    end else begin
      low <= low_sum[15:0];
    end
  end

  // bits 31 to 16
  always_ff @(posedge segment_clk[1]) begin
    if (rst) begin
      middle <= '0;
    end else if (clear[1]) begin
      middle <= preload[31:16];
    end else begin
      middle <= middle_sum[15:0];
    end
  end

  // bits 47 to 32 and wrap
  assign carry_high = high_sum[16];

  always_ff @(posedge segment_clk[2]) begin
    if (rst) begin
      high <= '0;
      wrap <= 1'b0;
    end else if (clear[2]) begin
      high <= preload[47:32];
      wrap <= 1'b0;
    end else begin
      high <= high_sum[15:0];
      wrap <= wrap | carry_high;
    end
  end

  // snapshot
  always_ff @(posedge snapshot_clk[0]) begin
    if (rst) begin
      snapshot_low <= '0;
    end else begin
      snapshot_low <= low;
    end
  end

  always_ff @(posedge snapshot_clk[1]) begin
    if (rst) begin
      snapshot_middle <= '0;
    end else begin
      snapshot_middle <= middle;
    end
  end

  always_ff @(posedge snapshot_clk[2]) begin
    if (rst) begin
      snapshot_high <= '0;
      snapshot_wrap <= 1'b0;
    end else begin
      snapshot_high <= high;
      snapshot_wrap <= wrap;
    end
  end

  assign snapshot = {snapshot_high, snapshot_middle, snapshot_low};

endmodule
