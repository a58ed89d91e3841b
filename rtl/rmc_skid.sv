module rmc_skid #(
  parameter int WIDTH = 8
) (
  input logic clk,
  input logic port_reset,
  input logic reset,
  input logic scan_en,
  input logic enable,
  input logic in_valid,
  output logic in_ready,
  input logic [WIDTH-1:0] in_data,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  input logic out_pop,
  output logic empty_next
);

  logic valid0_q;
  logic valid1_q;
  logic ready_q;
  logic [WIDTH-1:0] entry0_q;
  logic [WIDTH-1:0] entry1_q;
  logic push;
  logic pop;
  logic load0;
  logic load1;
  logic [1:0] count;
  logic [1:0] count_next;
  logic clk0;
  logic clk1;

  assign push = in_valid & ready_q;
  assign pop = out_pop & valid0_q;
  assign count = {1'b0, valid0_q} + {1'b0, valid1_q};
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // entry 0 is the head, entry 1 takes a beat that arrives while the head waits
  assign load0 = (push & ~valid0_q) | (push & pop & ~valid1_q) | (pop & valid1_q);
  assign load1 = push & valid0_q & (valid1_q | ~pop);

  always_ff @(posedge clk) begin
    if (port_reset) begin
      ready_q <= 1'b0;
    end
    else begin
      ready_q <= enable & (count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid0_q <= 1'b0;
      valid1_q <= 1'b0;
    end
    else begin
      valid0_q <= count_next != 2'd0;
      valid1_q <= count_next == 2'd2;
    end
  end

  rmc_clock_gate gate0 (
    .clk(clk),
    .enable(load0),
    .scan_en(scan_en),
    .gated_clk(clk0)
  );

  rmc_clock_gate gate1 (
    .clk(clk),
    .enable(load1),
    .scan_en(scan_en),
    .gated_clk(clk1)
  );

  always_ff @(posedge clk0) begin
    entry0_q <= valid1_q ? entry1_q : in_data;
  end

  always_ff @(posedge clk1) begin
    entry1_q <= in_data;
  end

  assign in_ready = ready_q;
  assign out_valid = valid0_q;
  assign out_data = entry0_q;
  assign empty_next = count_next == 2'd0;

endmodule
