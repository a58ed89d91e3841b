module rmc_ret_pipe
  import rmc_pkg::*;
#(
  parameter int ENTRY_W = 5
) (
  input logic clk,
  input logic reset,
  input logic hold,
  input logic drained,

  // east skid
  input logic return_valid,
  input logic [EAST_TAG_W-1:0] return_tag,
  input logic [CACHE_WORD_W-1:0] return_low,
  output logic return_pop,
  input logic lookup_valid,
  input logic [READ_TAG_W-1:0] lookup_tag,

  // context in row 0
  output logic [READ_TAG_W-1:0] context_tag,
  input logic context_forward,
  input logic [ENTRY_W-1:0] context_entry,
  input logic context_remapped,
  input logic context_uncorrectable,
  input logic context_has_line,
  input logic [CACHE_LINE_W-1:0] context_line,
  input logic [2:0] context_offset,

  // buffer and cache in row 0
  output logic forward_valid,
  output logic [ENTRY_W-1:0] forward_entry,
  input logic second_fill,
  output logic slice_read,
  output logic [CACHE_LINE_W-1:0] slice_read_line,
  output logic slice_read_word,
  output logic fill,
  output logic [CACHE_LINE_W-1:0] fill_line,
  output logic [CACHE_WORD_W-1:0] fill_low,
  output logic load_line,

  // row 1
  output logic [READ_TAG_W-1:0] answer_tag,
  output logic answer_valid,
  input logic answer_blocking,
  input logic [ENTRY_W-1:0] answer_entry,
  output logic unblock_valid,
  output logic [ENTRY_W-1:0] unblock_entry,
  input logic [CACHE_LINES-1:0] line_valid,
  output logic reader_done,
  output logic [CACHE_LINE_W-1:0] reader_done_line,
  output logic [1:0] status,
  output logic forward_slice,
  output logic cache_slice,
  output logic [1:0] slice_select,
  output logic replay_valid,
  output logic [READ_TAG_W-1:0] replay_tag
);

  logic advance;
  assign advance = ~hold;

  // row 0
  logic take;
  logic race;
  logic keep;
  logic read_return;
  logic spare_return;

  // The port is paused ahead of a second fill word, and a return meets its own lookup
  // in row 0 only behind a hold, so a return waits here only after a hold.
  assign race = ~return_tag[ETAG_RESERVED_BIT] & ~return_tag[ETAG_SPARE_BIT] & lookup_valid & (lookup_tag == return_tag[READ_TAG_W-1:0]);
  assign take = return_valid & ~second_fill & ~race;
  assign keep = drained & ~return_tag[ETAG_RESERVED_BIT];
  assign read_return = take & keep & ~return_tag[ETAG_SPARE_BIT];
  assign spare_return = take & keep & return_tag[ETAG_SPARE_BIT];
  assign return_pop = take & advance;
  assign context_tag = return_tag[READ_TAG_W-1:0];

  assign forward_valid = read_return & context_forward;
  assign forward_entry = context_entry;
  assign slice_read = read_return & ~context_forward & context_remapped & ~context_uncorrectable & context_has_line;
  assign slice_read_line = context_line;
  assign slice_read_word = context_offset[2];
  assign fill = spare_return;
  assign fill_line = return_tag[CACHE_LINE_W-1:0];
  assign fill_low = return_low;
  assign load_line = read_return | spare_return;

  // station 1
  logic read_q;
  logic [READ_TAG_W-1:0] tag_q;
  logic forward_q;
  logic remapped_q;
  logic uncorrectable_q;
  logic has_line_q;
  logic [CACHE_LINE_W-1:0] line_q;
  logic [1:0] slice_select_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= 1'b0;
    end
    else if (advance) begin
      read_q <= read_return;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && read_return) begin
      tag_q <= context_tag;
      forward_q <= context_forward;
      remapped_q <= context_remapped;
      uncorrectable_q <= context_uncorrectable;
      has_line_q <= context_has_line;
      line_q <= context_line;
      slice_select_q <= context_offset[1:0];
    end
  end

  // row 1, answer or replay
  logic slice_ready;
  logic from_cache;
  logic answer;

  assign from_cache = ~forward_q & remapped_q & ~uncorrectable_q;
  assign slice_ready = has_line_q & line_valid[line_q];
  assign answer = read_q & (~from_cache | slice_ready);

  assign answer_tag = tag_q;
  assign answer_valid = answer;
  assign unblock_valid = answer_valid & answer_blocking;
  assign unblock_entry = answer_entry;
  assign reader_done = answer_valid & from_cache;
  assign reader_done_line = line_q;

  assign status[STATUS_SLICE_BIT] = remapped_q & ~uncorrectable_q;
  assign status[STATUS_UNCORRECTABLE_BIT] = uncorrectable_q;
  assign forward_slice = forward_q & remapped_q & ~uncorrectable_q;
  assign cache_slice = from_cache;
  assign slice_select = slice_select_q;
  assign replay_valid = read_q & ~answer & advance;
  assign replay_tag = tag_q;

endmodule
