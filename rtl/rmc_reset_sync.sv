module rmc_reset_sync (
  input logic clk,
  input logic rst_n,
  output logic port_reset,
  output logic reset
);

  logic [2:0] stage_q;
  logic logic_q;

  // three stages for the port ready flops, a fourth for the logic behind them
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[1:0], rst_n};
    logic_q <= stage_q[2];
  end

  assign port_reset = ~stage_q[2];
  assign reset = ~logic_q;

endmodule
