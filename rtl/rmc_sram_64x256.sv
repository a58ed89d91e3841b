module rmc_sram_64x256 (
  input logic clk,
  input logic hold,
  input logic ce,
  input logic we,
  input logic [5:0] addr,
  input logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [5:0] read_addr_q;
  logic [5:0] addr_in;
  logic ce_in;
  logic we_in;

  // a held cycle reads the last read address again, so rd_out keeps its value
  always_ff @(posedge clk) begin
    if (!hold && ce && !we) begin
      read_addr_q <= addr;
    end
  end

  assign addr_in = hold ? read_addr_q : addr;
  assign ce_in = hold | ce;
  assign we_in = ~hold & we;

  fakeram7_64x256 macro (
    .rd_out(rdata),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(ce_in)
  );

endmodule
