module rmc_rf_64x64 (
  input logic clk,
  input logic hold,
  input logic write_enable,
  input logic [5:0] write_addr,
  input logic [63:0] write_data,
  input logic read_enable,
  input logic [5:0] read_addr,
  output logic [63:0] read_data
);

  logic [5:0] read_addr_q;
  logic [5:0] raddr_in;
  logic ren_in;
  logic wen_in;

  // a held cycle reads the last read address again, so rdata_out keeps its value
  always_ff @(posedge clk) begin
    if (!hold && read_enable) begin
      read_addr_q <= read_addr;
    end
  end

  assign raddr_in = hold ? read_addr_q : read_addr;
  assign ren_in = hold | read_enable;
  assign wen_in = ~hold & write_enable;

  fakeregfile_64x64 macro (
    .rdata_out(read_data),
    .raddr_in(raddr_in),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .wen_in(wen_in),
    .ren_in(ren_in),
    .wclk(clk),
    .rclk(clk)
  );

endmodule
