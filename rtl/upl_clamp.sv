module upl_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] d,
  input  logic             clamp_n,
  output logic [WIDTH-1:0] q
);

  // clamp to 0 with kit AND2 gates in the always-on rows; kept through synthesis
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_L u_and (
      .A (d[i]),
      .B (clamp_n),
      .Y (q[i])
    );
  end

endmodule
