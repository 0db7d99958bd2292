module upl_counters (
  input  logic        clk_core,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        res_valid,
  input  logic [6:0]  res_err_bits,
  input  logic        clear,
  input  logic        snap,
  input  logic [47:0] preload,
  output logic [47:0] bits_count,
  output logic        bits_wrap,
  output logic [47:0] errors_count,
  output logic        errors_wrap
);

  logic       valid;
  logic [6:0] err_bits;
  logic [2:0] clear_stage;
  logic [2:0] snap_stage;

  // input registers
  always_ff @(posedge clk_core) begin
    if (rst) begin
      valid       <= 1'b0;
      err_bits    <= '0;
      clear_stage <= '0;
      snap_stage  <= '0;
    end else begin
      valid       <= res_valid;
      err_bits    <= res_err_bits;
      clear_stage <= {clear_stage[1:0], clear};
      snap_stage  <= {snap_stage[1:0], snap};
    end
  end

  upl_counter u_bits (
    .clk           (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .count         (valid),
    .increment     (7'd64),
    .clear         (clear_stage),
    .snap          (snap_stage),
    .preload       (preload),
    .snapshot      (bits_count),
    .snapshot_wrap (bits_wrap)
  );

  upl_counter u_errors (
    .clk           (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .count         (valid),
    .increment     (err_bits),
    .clear         (clear_stage),
    .snap          (snap_stage),
    .preload       (preload),
    .snapshot      (errors_count),
    .snapshot_wrap (errors_wrap)
  );

endmodule
