module rmc_merge
  import rmc_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic hold,
  input logic scan_en,

  // row 0
  input logic load,
  input logic forward,
  input logic [LINE_W-1:0] return_line,

  // row 1
  output logic [CACHE_WORD_W-1:0] station_high,
  input logic answer,
  input logic [READ_TAG_W-1:0] answer_tag,
  input logic [1:0] status,
  input logic forward_slice,
  input logic cache_slice,
  input logic [1:0] slice_select,
  input logic [LINE_W-1:0] forward_line,
  input logic [SLICE_W-1:0] forward_slice_data,
  input logic [CACHE_WORD_W-1:0] cache_word,

  // row 2
  output logic response_valid,
  output logic [CODE_W-1:0] response_data,
  output logic [READ_TAG_W-1:0] response_tag,
  output logic [1:0] response_status
);

  logic advance;
  assign advance = ~hold;

  // station 1 beside the buffer columns, one forward select per macro
  logic [LINE_W-1:0] line_q;
  logic [LINE_MACROS-1:0] forward_select_q;
  logic line_clk;

  rmc_clock_gate line_gate (
    .clk(clk),
    .enable(advance & load),
    .scan_en(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_q <= return_line;
    forward_select_q <= {LINE_MACROS{forward}};
  end

  assign station_high = line_q[SPARE_W-1:CACHE_WORD_W];

  // codeword
  logic [LINE_W-1:0] line;
  logic [SLICE_W-1:0] cache_part;
  logic [SLICE_W-1:0] slice;

  for (genvar m = 0; m < LINE_MACROS; m++) begin : column
    assign line[64*m +: 64] = forward_select_q[m] ? forward_line[64*m +: 64] : line_q[64*m +: 64];
  end

  always_comb begin
    case (slice_select)
      2'd0: cache_part = cache_word[0 +: SLICE_W];
      2'd1: cache_part = cache_word[SLICE_W +: SLICE_W];
      2'd2: cache_part = cache_word[2*SLICE_W +: SLICE_W];
      default: cache_part = cache_word[3*SLICE_W +: SLICE_W];
    endcase
  end
  assign slice = forward_slice ? forward_slice_data : (cache_slice ? cache_part : '0);

  // station 2
  logic valid_q;
  logic [CODE_W-1:0] data_q;
  logic [READ_TAG_W-1:0] tag_q;
  logic [1:0] status_q;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end
    else if (advance) begin
      valid_q <= answer;
    end
  end

  rmc_clock_gate data_gate (
    .clk(clk),
    .enable(advance & answer),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= {slice, line};
    tag_q <= answer_tag;
    status_q <= status;
  end

  assign response_valid = valid_q & advance;
  assign response_data = data_q;
  assign response_tag = tag_q;
  assign response_status = status_q;

endmodule
