module upl_track_compare #(
  parameter int META_W = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              in_valid,
  input  logic [78:0]       window,
  input  logic [63:0]       probe,
  input  logic [15:0]       candidates,
  input  logic [6:0]        tolerance,
  input  logic [META_W-1:0] in_meta,
  output logic              out_valid,
  output logic [15:0]       match,
  output logic [6:0]        count,
  output logic [META_W-1:0] out_meta
);

  logic [15:0][3:0][4:0] part_count;
  logic [15:0][3:0][4:0] part_count_q;
  logic [15:0]           candidates_q;
  logic [META_W-1:0]     meta_q;
  logic                  valid_q;

  logic [15:0][6:0]      total;
  logic [15:0][6:0]      total_q;
  logic [15:0]           candidates_qq;
  logic [META_W-1:0]     meta_qq;
  logic                  valid_qq;
  logic [6:0]            selected;

  // candidate j is window bits j to j+63
  for (genvar j = 0; j < 16; j++) begin : g_candidate
    logic [63:0] difference;

    assign difference = window[j +: 64] ^ probe;

    for (genvar g = 0; g < 4; g++) begin : g_group
      upl_popcount16 u_count (
        .bits  (difference[16*g +: 16]),
        .count (part_count[j][g])
      );
    end

    assign total[j] = ({2'b00, part_count_q[j][0]} + {2'b00, part_count_q[j][1]})
                    + ({2'b00, part_count_q[j][2]} + {2'b00, part_count_q[j][3]});
  end

  // stage 1: partial counts
  always_ff @(posedge clk) begin
    part_count_q <= part_count;
    candidates_q <= candidates;
    meta_q       <= in_meta;
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  // stage 2: totals
  always_ff @(posedge clk) begin
    total_q       <= total;
    candidates_qq <= candidates_q;
    meta_qq       <= meta_q;
    if (rst) begin
      valid_qq <= 1'b0;
    end else begin
      valid_qq <= valid_q;
    end
  end

  // stage 3: tolerance test, and the count of a single candidate
  always_comb begin
    selected = 7'd0;
    for (int j = 0; j < 16; j++) begin
      selected = selected | (total_q[j] & {7{candidates_qq[j]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      match[j] <= candidates_qq[j] && (total_q[j] <= tolerance);
    end
    count    <= selected;
    out_meta <= meta_qq;
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_qq;
    end
  end

endmodule
