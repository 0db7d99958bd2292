module upl_crossbar (
  input  logic             clk,
  input  logic             rst,

  input  logic [3:0]       pipe_valid,
  input  logic [3:0][1:0]  pipe_owner,
  input  logic [3:0][3:0]  pipe_tag,
  input  logic [3:0][63:0] sram_rdata,

  output logic [3:0]       rd_valid,
  output logic [3:0][1:0]  rd_owner,
  output logic [3:0][3:0]  rd_tag,
  output logic [3:0][63:0] rd_data
);

  logic [3:0]      read_valid;
  logic [3:0][1:0] read_owner;
  logic [3:0][3:0] read_tag;

  // label follows its read through the sram cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 4'd0;
      rd_valid   <= 4'd0;
    end else begin
      read_valid <= pipe_valid;
      rd_valid   <= read_valid;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank

    always_ff @(posedge clk) begin
      if (pipe_valid[b]) begin
        read_owner[b] <= pipe_owner[b];
        read_tag[b]   <= pipe_tag[b];
      end
    end

    // the sram output is undefined after a cycle without ce, so load only behind a read
    always_ff @(posedge clk) begin
      if (read_valid[b]) begin
        rd_owner[b] <= read_owner[b];
        rd_tag[b]   <= read_tag[b];
        rd_data[b]  <= sram_rdata[b];
      end
    end

  end

endmodule
