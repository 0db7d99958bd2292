module upl_capture (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic             abort,
  input  logic             test_en,

  input  logic             in_valid,
  input  logic [63:0]      in_data,

  output logic [3:0]       cap_req,
  output logic [3:0][7:0]  cap_row,
  output logic [63:0]      cap_wdata,
  input  logic [3:0]       cap_gnt,

  output logic             done
);

  logic       active;
  logic [9:0] count;
  logic [9:0] word;
  logic       write;
  logic       last;
  logic       count_enable;
  logic       count_clk;

  // a start restarts at word 0 and already takes the word in its own cycle
  assign word  = start ? 10'd0 : count;
  assign write = in_valid & (start | active);
  assign last  = write & (word == 10'd1023);

  // word w goes to bank w[1:0], row w[9:2]
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign cap_req[b] = write & (word[1:0] == b[1:0]);
    assign cap_row[b] = word[9:2];
  end

  assign cap_wdata = in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      done   <= 1'b0;
    end else begin
      done <= last;

      if (start) begin
        active <= 1'b1;
      end else if (abort | last) begin
        active <= 1'b0;
      end
    end
  end

  // word count
  assign count_enable = rst | abort | start | active;

  upl_clock_gate u_count_clock_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (test_en),
    .gated_clk   (count_clk)
  );

  // the count wraps to 0 after word 1023
  always_ff @(posedge count_clk) begin
    if (rst | (abort & ~start)) begin
      count <= 10'd0;
    end else begin
      count <= word + {9'd0, in_valid};
    end
  end

  // learning and checking never overlap, so every write is granted
  a_write_granted : assert property (@(posedge clk) disable iff (rst !== 1'b0) cap_gnt == cap_req);

endmodule
