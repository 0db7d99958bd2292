module upl_lane_regs #(
  parameter int LANE = 0
) (
  input  logic        hclk,
  input  logic        rst,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [11:2] bus_addr,
  input  logic        bus_accept,
  input  logic [30:0] hwdata,
  input  logic        scan_en,
  input  logic        core_reset,
  input  logic        lane_rst,
  input  logic        snap_busy,
  output logic [15:0] lag_min,
  output logic [15:0] lag_max,
  output logic [15:0] threshold,
  output logic [6:0]  tolerance,
  output logic [7:0]  lock_words,
  output logic [7:0]  slip_words,
  output logic [6:0]  slip_bits,
  output logic        settings_start,
  input  logic        settings_busy,
  output logic        command_start,
  input  logic        command_busy,
  input  logic [2:0]  state,
  input  logic [2:0]  code,
  input  logic [15:0] period,
  input  logic [15:0] min_count,
  input  logic [23:0] search_cycles,
  input  logic        lock,
  input  logic        ready_seen,
  output logic        ready,
  input  logic [47:0] bits_count,
  input  logic        bits_wrap,
  input  logic [47:0] errors_count,
  input  logic        errors_wrap,
  input  logic [31:0] read_in,
  input  logic        hold_in,
  input  logic        refuse_in,
  input  logic        command_hold_in,
  input  logic        command_refuse_in,
  output logic [31:0] read_out,
  output logic        hold_out,
  output logic        refuse_out,
  output logic        command_hold_out,
  output logic        command_refuse_out
);

  localparam logic [5:0] BLOCK = 6'(4 + LANE);

  logic        hit;
  logic [3:0]  word;
  logic        is_setting;
  logic        is_command;
  logic        is_snapshot;
  logic        write_enable;
  logic        armed;
  logic [31:0] local_data;
  logic [3:0]  setting_enable;
  logic [3:0]  setting_clk;

  // decode
  assign hit          = bus_valid & (bus_addr[11:6] == BLOCK);
  assign word         = bus_addr[5:2];
  assign is_setting   = word < 4'd4;
  assign is_command   = word == 4'd4;
  assign is_snapshot  = (word >= 4'd9) & (word <= 4'd12);
  assign write_enable = bus_accept & bus_write & hit;

  // settings, one gate per register
  for (genvar r = 0; r < 4; r++) begin : g_setting_gate
    assign setting_enable[r] = rst | (write_enable & (word == 4'(r)));

    upl_clock_gate u_setting_clock_gate (
      .clk         (hclk),
      .enable      (setting_enable[r]),
      .test_enable (scan_en),
      .gated_clk   (setting_clk[r])
    );
  end

  always_ff @(posedge setting_clk[0]) begin
    if (rst) begin
      lag_min <= 16'd1;
    end else begin
      lag_min <= hwdata[15:0];
    end
  end

  always_ff @(posedge setting_clk[1]) begin
    if (rst) begin
      lag_max <= 16'd32768;
    end else begin
      lag_max <= hwdata[15:0];
    end
  end

  always_ff @(posedge setting_clk[2]) begin
    if (rst) begin
      threshold <= 16'd0;
    end else begin
      threshold <= hwdata[15:0];
    end
  end

  always_ff @(posedge setting_clk[3]) begin
    if (rst) begin
      tolerance  <= 7'd2;
      lock_words <= 8'd16;
      slip_words <= 8'd4;
      slip_bits  <= 7'd8;
    end else begin
      tolerance  <= hwdata[6:0];
      lock_words <= hwdata[15:8];
      slip_words <= hwdata[23:16];
      slip_bits  <= hwdata[30:24];
    end
  end

  assign settings_start = write_enable & is_setting;
  assign command_start  = write_enable & is_command & (|hwdata[3:0]);

  // ready stays low after a LANE_RST request until the synchronized READY
  // has been seen low, so a short LANE_RST pulse cannot let a command through
  // before the lane has entered its reset
  always_ff @(posedge hclk) begin
    if (rst | lane_rst) begin
      armed <= 1'b0;
    end else if (!ready_seen) begin
      armed <= 1'b1;
    end
  end

  assign ready = ready_seen & armed;

  // wait and error rules
  assign hold_out = hold_in
      | (hit & bus_write & is_setting & settings_busy)
      | (hit & ~bus_write & is_snapshot & snap_busy);
  assign refuse_out = refuse_in | (hit & bus_write & is_setting & core_reset);
  assign command_hold_out = command_hold_in | (hit & bus_write & is_command & command_busy);
  assign command_refuse_out = command_refuse_in
      | (hit & bus_write & is_command & (core_reset | ~ready));

  // read multiplexer
  always_comb begin
    case (word)
      4'd0:    local_data = {16'd0, lag_min};
      4'd1:    local_data = {16'd0, lag_max};
      4'd2:    local_data = {16'd0, threshold};
      4'd3:    local_data = {1'b0, slip_bits, slip_words, lock_words, 1'b0, tolerance};
      4'd5:    local_data = {22'd0, ready, lock, 1'b0, code, 1'b0, state};
      4'd6:    local_data = {16'd0, period};
      4'd7:    local_data = {16'd0, min_count};
      4'd8:    local_data = {8'd0, search_cycles};
      4'd9:    local_data = bits_count[31:0];
      4'd10:   local_data = {bits_wrap, 15'd0, bits_count[47:32]};
      4'd11:   local_data = errors_count[31:0];
      4'd12:   local_data = {errors_wrap, 15'd0, errors_count[47:32]};
      default: local_data = '0;
    endcase
  end

  assign read_out = read_in | (hit ? local_data : 32'd0);

endmodule
