module upl_popcount16 (
  input  logic [15:0] bits,
  output logic [4:0]  count
);

  logic [7:0][1:0] pairs;
  logic [3:0][2:0] quads;
  logic [1:0][3:0] octets;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    count = {1'b0, octets[0]} + {1'b0, octets[1]};
  end

endmodule
