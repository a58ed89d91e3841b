module rmc_sram_256x64 (
  input logic clk,
  input logic hold,
  input logic ce,
  input logic we,
  input logic [7:0] addr,
  input logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [7:0] read_addr_q;
  logic [7:0] addr_in;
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

  fakeram_256x64 macro (
    .rd_out(rdata),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(ce_in)
  );

endmodule
