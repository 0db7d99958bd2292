module upl_global_regs #(
  parameter int N_CORR = 12
) (
  input  logic        hclk,
  input  logic        rst,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [11:2] bus_addr,
  input  logic        bus_accept,
  input  logic [31:0] hwdata,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        core_reset,
  input  logic        clamp_active_core,
  input  logic [7:0]  ready,
  input  logic        snap_busy,
  input  logic        preload_busy,
  output logic        clamp_en,
  output logic        lane_rst,
  output logic [47:0] preload,
  output logic        preload_start,
  output logic        snapshot_start,
  output logic [31:0] read_data,
  output logic        hold,
  output logic        refuse
);

  localparam logic [31:0] ID    = 32'h5550_4C31;
  localparam logic [7:0]  LANES = 8'd8;

  logic       hit;
  logic [5:0] word;
  logic       is_power;
  logic       is_snapshot;
  logic       is_preload;
  logic       write_enable;
  logic       clamp_active_seen;
  logic       clamp_active;
  logic [1:0] preload_enable;
  logic [1:0] preload_clk;
  logic [31:0] preload_low;
  logic [15:0] preload_high;

  // decode
  assign hit          = bus_valid & (bus_addr[11:8] == 4'd0);
  assign word         = bus_addr[7:2];
  assign is_power     = word == 6'h02;
  assign is_snapshot  = word == 6'h04;
  assign is_preload   = (word == 6'h05) | (word == 6'h06);
  assign write_enable = bus_accept & bus_write & hit;

  // wait and error rules
  assign refuse = hit & bus_write & core_reset & (is_snapshot | is_preload);
  assign hold   = hit & bus_write & ((is_snapshot & snap_busy) | (is_preload & preload_busy));

  // writable registers
  always_ff @(posedge hclk) begin
    if (rst) begin
      clamp_en <= 1'b1;
      lane_rst <= 1'b1;
    end else if (write_enable & is_power) begin
      clamp_en <= hwdata[0];
      lane_rst <= hwdata[1];
    end
  end

  assign preload_enable = {rst | (write_enable & (word == 6'h06)), rst | (write_enable & (word == 6'h05))};

  for (genvar h = 0; h < 2; h++) begin : g_preload_gate
    upl_clock_gate u_preload_clock_gate (
      .clk         (hclk),
      .enable      (preload_enable[h]),
      .test_enable (scan_en),
      .gated_clk   (preload_clk[h])
    );
  end

  always_ff @(posedge preload_clk[0]) begin
    if (rst) begin
      preload_low <= '0;
    end else begin
      preload_low <= hwdata;
    end
  end

  always_ff @(posedge preload_clk[1]) begin
    if (rst) begin
      preload_high <= '0;
    end else begin
      preload_high <= hwdata[15:0];
    end
  end

  assign preload = {preload_high, preload_low};

  assign preload_start  = write_enable & is_preload;
  assign snapshot_start = write_enable & is_snapshot & hwdata[0];

  // clamp status, not reset by hresetn so that it always shows the clk_core side
  upl_sync u_clamp_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (clamp_active_core),
    .q   (clamp_active_seen)
  );

  assign clamp_active = clamp_active_seen & ~test_mode;

  // read multiplexer
  always_comb begin
    read_data = '0;
    if (hit) begin
      case (word)
        6'h00: read_data = ID;
        6'h01: read_data = {16'd0, 8'(N_CORR), LANES};
        6'h02: read_data = {30'd0, lane_rst, clamp_en};
        6'h03: read_data = {16'd0, ready, 5'd0, clamp_active, core_reset, snap_busy};
        6'h05: read_data = preload[31:0];
        6'h06: read_data = {16'd0, preload[47:32]};
        default: read_data = '0;
      endcase
    end
  end

endmodule
