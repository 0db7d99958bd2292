module upl_counter (
  input  logic        clk,
  input  logic        rst,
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

  // each 16-bit segment adds one cycle after the segment below it, and CLEAR
  // and SNAPSHOT move up the segments with the same delay, so each segment
  // sees the words before the command and none after it
  assign low_sum    = {1'b0, low} + {10'd0, increment};
  assign middle_sum = {1'b0, middle} + {16'd0, carry_low};
  assign high_sum   = {1'b0, high} + {16'd0, carry_middle};

  // bits 15 to 0
  always_ff @(posedge clk) begin
    if (rst) begin
      low       <= '0;
      carry_low <= 1'b0;
    end else if (clear[0]) begin
      low       <= preload[15:0];
      carry_low <= 1'b0;
    end else if (count) begin
      low       <= low_sum[15:0];
      carry_low <= low_sum[16];
    end else begin
      carry_low <= 1'b0;
    end
  end

  // bits 31 to 16
  always_ff @(posedge clk) begin
    if (rst) begin
      middle       <= '0;
      carry_middle <= 1'b0;
    end else if (clear[1]) begin
      middle       <= preload[31:16];
      carry_middle <= 1'b0;
    end else begin
      middle       <= middle_sum[15:0];
      carry_middle <= middle_sum[16];
    end
  end

  // bits 47 to 32 and wrap
  assign carry_high = high_sum[16];

  always_ff @(posedge clk) begin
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
  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot      <= '0;
      snapshot_wrap <= 1'b0;
    end else begin
      if (snap[0]) begin
        snapshot[15:0] <= low;
      end
      if (snap[1]) begin
        snapshot[31:16] <= middle;
      end
      if (snap[2]) begin
        snapshot[47:32] <= high;
        snapshot_wrap   <= wrap;
      end
    end
  end

endmodule
