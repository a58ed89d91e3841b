module rmc_out_reg #(
  parameter int WIDTH = 8,
  parameter bit FLAGGED = 1'b0
) (
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic in_valid,
  input logic [WIDTH-1:0] in_data,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  input logic out_ready,
  output logic full
);

  logic valid0_q;
  logic valid1_q;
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

  assign push = in_valid;
  assign pop = out_ready & valid0_q;
  assign count = {1'b0, valid0_q} + {1'b0, valid1_q};
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  assign load0 = (push & ~valid0_q) | (push & pop & ~valid1_q) | (pop & valid1_q);
  assign load1 = push & valid0_q & (valid1_q | ~pop);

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

  // the block holds while the register is full, so nothing is pushed then
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push && valid1_q));

  assign out_valid = valid0_q;
  assign full = valid1_q;

  // a flagged register keeps its top bit low while empty, so the bit can drive a valid pin
  if (FLAGGED) begin : flag
    logic flag0_q;
    logic head_flag;

    assign head_flag = load0 ? (valid1_q ? entry1_q[WIDTH-1] : in_data[WIDTH-1]) : entry0_q[WIDTH-1];

    always_ff @(posedge clk) begin
      if (reset) begin
        flag0_q <= 1'b0;
      end
      else begin
        flag0_q <= (count_next != 2'd0) & head_flag;
      end
    end

    assign out_data = {flag0_q, entry0_q[WIDTH-2:0]};
  end
  else begin : plain
    assign out_data = entry0_q;
  end

endmodule
