module upl_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [3:0]  hwdata_command,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [11:2] bus_addr,
  output logic        bus_accept,
  input  logic [31:0] read_data,
  input  logic        hold,
  input  logic        refuse,
  input  logic        command_hold,
  input  logic        command_refuse
);

  logic misaligned;
  logic error_second;
  logic command_bits;
  logic error;
  logic stall;

  // address phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      bus_valid  <= 1'b0;
      bus_write  <= 1'b0;
      bus_addr   <= '0;
      misaligned <= 1'b0;
    end else if (hready) begin
      bus_valid  <= hsel & htrans[1];
      bus_write  <= hwrite;
      bus_addr   <= haddr[11:2];
      misaligned <= (hsize != 3'd2) | (haddr[1:0] != 2'd0);
    end
  end

  // data phase
  // hwdata reaches hreadyout and hresp through a few gates only, because the
  // command rules depend on which command bits are written
  assign command_bits = |hwdata_command;
  assign error        = bus_valid & (misaligned | refuse | (command_refuse & command_bits));
  assign stall        = hold | (command_hold & command_bits);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error & ~error_second;
    end
  end

  assign bus_accept = bus_valid & ~error_second & ~error & ~stall;
  assign hreadyout  = ~bus_valid | error_second | (~error & ~stall);
  assign hresp      = error | error_second;
  assign hrdata     = read_data;

endmodule
