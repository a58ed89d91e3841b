module victim_free_lines
  import rmc_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic hold,
  input logic scan_en,
  input logic [3:0][ADDR_W-1:0] region_base,
  input logic read_probe,
  input logic [READ_TAG_W-1:0] read_probe_id,
  input logic [CACHE_TAG_W-1:0] read_probe_tag,
  input logic [CACHE_TAG_W-1:0] wait_head_cache_tag,
  input logic spare_arrival,
  input logic return_empty_next,
  input logic slice_read,
  input logic [CACHE_LINE_W-1:0] slice_read_line,
  input logic slice_read_word,
  input logic fill,
  input logic [CACHE_LINE_W-1:0] fill_line,
  input logic [CACHE_WORD_W-1:0] fill_low,
  input logic forward_busy,
  input logic [CACHE_WORD_W-1:0] fill_high,
  input logic reader_done,
  input logic [CACHE_LINE_W-1:0] reader_done_line,
  input logic update_valid,
  input logic [4:0] update_entry,
  input logic [5:0] update_offset,
  input logic [POINTER_W-1:0] update_pointer,
  input logic join_valid,
  input logic [4:0] join_entry,
  input logic [1:0] join_slice,
  input logic [SLICE_W-1:0] update_slice,
  input logic spare_read_accept,
  input logic spare_write_accept,
  input logic spare_write_sent
);

  logic read_has_line;
  logic [CACHE_LINE_W-1:0] read_line;
  logic [READ_TAG_W-1:0] wait_head_tag;
  logic grant_valid;
  logic [READ_TAG_W-1:0] grant_tag;
  logic [CACHE_LINE_W-1:0] grant_line;
  logic return_open;
  logic second_fill;
  logic [CACHE_LINES-1:0] line_valid;
  logic [CACHE_WORD_W-1:0] word_data;
  logic update_take;
  logic word_open;
  logic [CACHE_TAG_W-1:0] word_tag;
  logic word_half;
  logic join_take;
  logic update_slice_read;
  logic [4:0] update_slice_entry;
  logic update_done;
  logic [4:0] update_done_entry;
  logic spare_read_valid;
  logic spare_read_more;
  logic [CACHE_TAG_W-1:0] spare_read_tag;
  logic [CACHE_LINE_W-1:0] spare_read_line;
  logic spare_write_valid;
  logic [ADDR_W-1:0] spare_write_addr;
  logic [SPARE_W-1:0] spare_write_data;

  rmc_csc #(
    .ENTRY_W(5)
  ) dut (.*);

  logic started = 1'b0;

  always @(posedge clk)
    if (reset)
      started <= 1'b1;

  always @* begin
    if (!started)
      assume (reset);
  end

  // The free lines are always one run [low, high]. Lines leave it alternately at its low and
  // its high end, starting low, and the victim kept for the next probe is the end whose turn it is.
  logic [CACHE_LINES-1:0] free;
  int low;
  int high;
  logic [CACHE_LINES-1:0] run;

  assign free = dut.free_lines;

  always_comb begin
    low = 0;
    high = 0;
    for (int l = CACHE_LINES - 1; l >= 0; l--)
      if (free[l])
        low = l;
    for (int l = 0; l < CACHE_LINES; l++)
      if (free[l])
        high = l;
    for (int l = 0; l < CACHE_LINES; l++)
      run[l] = l >= low && l <= high;
  end

  always @* begin
    if (started && free != '0) begin
      assert (free == run);
      assert (low == CACHE_LINES - 1 - high + int'(dut.victim_end_q));
      if (dut.victim_found_q)
        assert (int'(dut.victim_choice_q) == (dut.victim_end_q ? high : low));
    end
  end

  // a second fill word never lands on a free line
  always @* begin
    if (started && dut.fill2_q)
      assert (!free[dut.fill2_line_q]);
  end

  // the one state in which the victim-class term of the mutant differs
  always @* begin
    if (started)
      assert (free != CACHE_LINES'(1) << 29);
  end

endmodule
