module skid_equiv #(
  parameter int WIDTH = 649
) (
  input logic clk,
  input logic port_reset,
  input logic reset,
  input logic scan_en,
  input logic enable,
  input logic in_valid,
  input logic [WIDTH-1:0] in_data,
  input logic out_pop
);

  logic in_ready[2];
  logic out_valid[2];
  logic [WIDTH-1:0] out_data[2];
  logic empty_next[2];

  rmc_skid #(
    .WIDTH(WIDTH)
  ) original (
    .clk(clk),
    .port_reset(port_reset),
    .reset(reset),
    .scan_en(scan_en),
    .enable(enable),
    .in_valid(in_valid),
    .in_ready(in_ready[0]),
    .in_data(in_data),
    .out_valid(out_valid[0]),
    .out_data(out_data[0]),
    .out_pop(out_pop),
    .empty_next(empty_next[0])
  );

  rmc_skid_mutant #(
    .WIDTH(WIDTH)
  ) mutant (
    .clk(clk),
    .port_reset(port_reset),
    .reset(reset),
    .scan_en(scan_en),
    .enable(enable),
    .in_valid(in_valid),
    .in_ready(in_ready[1]),
    .in_data(in_data),
    .out_valid(out_valid[1]),
    .out_data(out_data[1]),
    .out_pop(out_pop),
    .empty_next(empty_next[1])
  );

  // both copies leave reset together
  logic started = 1'b0;

  always @(posedge clk)
    if (reset && port_reset)
      started <= 1'b1;

  always @* begin
    if (!started)
      assume (reset && port_reset);
  end

  // ports
  always @* begin
    if (started) begin
      assert (in_ready[0] == in_ready[1]);
      assert (out_valid[0] == out_valid[1]);
      assert (empty_next[0] == empty_next[1]);
      if (out_valid[0])
        assert (out_data[0] == out_data[1]);
    end
  end

  // entry 1 is taken into the head on a pop, so its data must agree too
  always @* begin
    if (started) begin
      assert (!original.valid1_q || original.valid0_q);
      assert (original.valid1_q == mutant.valid1_q);
      if (original.valid1_q)
        assert (original.entry1_q == mutant.entry1_q);
    end
  end

endmodule
