module upl_bank_sched (
  input  logic             clk,
  input  logic             rst,

  input  logic [3:0]       chk_req,
  input  logic [3:0][7:0]  chk_row,
  input  logic [3:0][3:0]  chk_tag,
  output logic [3:0]       chk_gnt,

  input  logic [3:0]       cap_req,
  input  logic [3:0][7:0]  cap_row,
  input  logic [63:0]      cap_wdata,
  output logic [3:0]       cap_gnt,

  input  logic [3:0]       trk_req,
  input  logic [3:0][7:0]  trk_row,
  input  logic [3:0][3:0]  trk_tag,
  output logic [3:0]       trk_gnt,

  input  logic [3:0]       srch_req,
  input  logic [3:0][7:0]  srch_row,
  input  logic [3:0][3:0]  srch_tag,
  output logic [3:0]       srch_gnt,

  output logic [3:0]       sram_ce,
  output logic [3:0]       sram_we,
  output logic [3:0][7:0]  sram_addr,
  output logic [63:0]      sram_wdata,

  output logic [3:0]       pipe_valid,
  output logic [3:0][1:0]  pipe_owner,
  output logic [3:0][3:0]  pipe_tag
);

  localparam logic [1:0] OWNER_CHECKER = 2'd0;
  localparam logic [1:0] OWNER_CAPTURE = 2'd1;
  localparam logic [1:0] OWNER_TRACKER = 2'd2;
  localparam logic [1:0] OWNER_SEARCH  = 2'd3;

  logic [3:0]      bank_busy;
  logic [3:0]      bank_read;
  logic [3:0][7:0] bank_row;
  logic [3:0][1:0] bank_owner;
  logic [3:0][3:0] bank_tag;

  // fixed priority per bank
  assign chk_gnt  = chk_req;
  assign cap_gnt  = cap_req & ~chk_req;
  assign trk_gnt  = trk_req & ~chk_req & ~cap_req;
  assign srch_gnt = srch_req & ~chk_req & ~cap_req & ~trk_req;

  assign bank_busy = chk_req | cap_req | trk_req | srch_req;
  assign bank_read = chk_gnt | trk_gnt | srch_gnt;

  for (genvar b = 0; b < 4; b++) begin : g_bank

    always_comb begin
      if (chk_req[b]) begin
        bank_row[b]   = chk_row[b];
        bank_owner[b] = OWNER_CHECKER;
        bank_tag[b]   = chk_tag[b];
      end else if (cap_req[b]) begin
        bank_row[b]   = cap_row[b];
        bank_owner[b] = OWNER_CAPTURE;
        bank_tag[b]   = 4'd0;
      end else if (trk_req[b]) begin
        bank_row[b]   = trk_row[b];
        bank_owner[b] = OWNER_TRACKER;
        bank_tag[b]   = trk_tag[b];
      end else begin
        bank_row[b]   = srch_row[b];
        bank_owner[b] = OWNER_SEARCH;
        bank_tag[b]   = srch_tag[b];
      end
    end

    // address and read label, held while the bank is idle
    always_ff @(posedge clk) begin
      if (bank_busy[b]) begin
        sram_addr[b]  <= bank_row[b];
        pipe_owner[b] <= bank_owner[b];
        pipe_tag[b]   <= bank_tag[b];
      end
    end

  end

  // enables at the sram pins
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce    <= 4'd0;
      sram_we    <= 4'd0;
      pipe_valid <= 4'd0;
    end else begin
      sram_ce    <= bank_busy;
      sram_we    <= cap_gnt;
      pipe_valid <= bank_read;
    end
  end

  // one write per cycle, so the four banks share one write data register
  always_ff @(posedge clk) begin
    if (|cap_gnt) begin
      sram_wdata <= cap_wdata;
    end
  end

endmodule
