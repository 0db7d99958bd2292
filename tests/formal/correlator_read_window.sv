// the search reads a correlator's count only into qualify, at group_end, and into hit_count,
// at result_select. each read must follow two clocked edges, the earlier of which took no word,
// so that the correlator holds its count at the read. the correlators are cut out with free
// counts, so the property holds whatever a correlator returns.
module correlator_read_window (
  input logic             rst_in,
  input logic             start_in,
  input logic             abort_in,
  input logic [15:0]      lag_min_in,
  input logic [15:0]      lag_max_in,
  input logic [15:0]      threshold_in,
  input logic             test_en_in,
  input logic [3:0]       srch_gnt_in,
  input logic [3:0]       rd_valid_in,
  input logic [3:0][1:0]  rd_owner_in,
  input logic [3:0][3:0]  rd_tag_in,
  input logic [3:0][63:0] rd_data_in
);

  logic clk;
  logic first_step;

  formal_clock u_clock (
    .clk   (clk),
    .first (first_step)
  );

  // inputs change only at rising edges, as every one comes from a clk_core register of the
  // lane, and scan_en is held between edges
  logic             rst;
  logic             start;
  logic             abort;
  logic [15:0]      lag_min;
  logic [15:0]      lag_max;
  logic [15:0]      threshold;
  logic             test_en;
  logic [3:0]       srch_gnt;
  logic [3:0]       rd_valid;
  logic [3:0][1:0]  rd_owner;
  logic [3:0][3:0]  rd_tag;
  logic [3:0][63:0] rd_data;

  always_ff @(posedge clk) begin
    rst       <= rst_in;
    start     <= start_in;
    abort     <= abort_in;
    lag_min   <= lag_min_in;
    lag_max   <= lag_max_in;
    threshold <= threshold_in;
    test_en   <= test_en_in;
    srch_gnt  <= srch_gnt_in;
    rd_valid  <= rd_valid_in;
    rd_owner  <= rd_owner_in;
    rd_tag    <= rd_tag_in;
    rd_data   <= rd_data_in;
  end

  logic [3:0]      srch_req;
  logic [3:0][7:0] srch_row;
  logic [3:0][3:0] srch_tag;
  logic            done;
  logic            found;
  logic [15:0]     period;
  logic [15:0]     min_count;

  upl_search_mutant #(
    .N_CORR (12)
  ) search (
    .clk       (clk),
    .rst       (rst),
    .start     (start),
    .abort     (abort),
    .lag_min   (lag_min),
    .lag_max   (lag_max),
    .threshold (threshold),
    .test_en   (test_en),
    .srch_req  (srch_req),
    .srch_row  (srch_row),
    .srch_tag  (srch_tag),
    .srch_gnt  (srch_gnt),
    .rd_valid  (rd_valid),
    .rd_owner  (rd_owner),
    .rd_tag    (rd_tag),
    .rd_data   (rd_data),
    .done      (done),
    .found     (found),
    .period    (period),
    .min_count (min_count)
  );

  // history of the two edges before the next one
  logic gate_open;
  logic read;
  logic gate_open_1;
  logic gate_open_2;
  logic valid_1;
  logic valid_2;
  logic first_1;
  logic first_2;

  assign gate_open = search.stream_enable | test_en;
  assign read      = search.group_end | search.result_select;

  always_ff @(posedge clk) begin
    gate_open_1 <= gate_open;
    gate_open_2 <= gate_open_1;
    valid_1     <= search.correlator_valid;
    valid_2     <= valid_1;
    first_1     <= search.correlator_first;
    first_2     <= first_1;
  end

  // the search starts as a reset leaves it
  always_comb begin
    if (first_step) begin
      assume (search.state == 2'd0);
      assume (search.valid_delay == '0);
      assume (search.result_select == 1'b0);
      assume (search.result_ready == 1'b0);
    end
  end

  always_comb begin
    if (!clk && read) begin
      read_window: assert (gate_open_1 && gate_open_2 && !valid_2 && !first_2);
    end
  end

endmodule
