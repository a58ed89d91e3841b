module rmc_inflight
  import rmc_pkg::*;
#(
  parameter int ENTRY_W = 5
) (
  input logic clk,
  input logic reset,
  input logic hold,

  // row 0 of the request pipeline
  input logic take,
  input logic read_valid,
  input logic [READ_TAG_W-1:0] read_tag,
  input logic [ADDR_W-1:0] read_addr,
  input logic read_forward,
  input logic [ENTRY_W-1:0] read_entry,
  input logic read_blocks,
  input logic [ADDR_W-1:0] write_addr,
  input logic write_new,
  input logic [ENTRY_W-1:0] write_entry,
  output logic [READS-1:0] write_match,

  // lookup result
  input logic result_valid,
  input logic [READ_TAG_W-1:0] result_tag,
  input logic result_remapped,
  input logic result_uncorrectable,
  input logic result_has_line,
  input logic [CACHE_LINE_W-1:0] result_line,
  input logic [POINTER_W-1:0] result_pointer,

  // row 0 of the return pipeline
  input logic [READ_TAG_W-1:0] return_tag,
  output logic return_forward,
  output logic [ENTRY_W-1:0] return_entry,
  output logic return_remapped,
  output logic return_uncorrectable,
  output logic return_has_line,
  output logic [CACHE_LINE_W-1:0] return_line,
  output logic [2:0] return_offset,

  // row 1 of the return pipeline
  input logic [READ_TAG_W-1:0] answer_tag,
  input logic answer_valid,
  output logic answer_blocking,
  output logic [ENTRY_W-1:0] answer_entry,

  // reads waiting for a cache line
  input logic [READ_TAG_W-1:0] wait_tag,
  output logic [CACHE_TAG_W-1:0] wait_cache_tag,
  input logic grant_valid,
  input logic [READ_TAG_W-1:0] grant_tag,
  input logic [CACHE_LINE_W-1:0] grant_line,
  output logic remapped_idle
);

  logic advance;
  assign advance = ~hold;

  // context of every read tag
  logic [READS-1:0] cam_q;
  logic [READS-1:0] blocking_q;
  logic [READS-1:0] forward_q;
  logic [READS-1:0] remapped_q;
  logic [READS-1:0] uncorrectable_q;
  logic [READS-1:0] has_line_q;
  logic [READS-1:0][ENTRY_W-1:0] entry_q;
  logic [READS-1:0][POINTER_W-1:0] slot_q;
  logic [READS-1:0][ADDR_W-1:0] addr_q;

  // ordering compare of the write slot against older reads that block nothing yet
  always_comb begin
    for (int r = 0; r < READS; r++) begin
      write_match[r] = cam_q[r] & ~blocking_q[r] & (addr_q[r] == write_addr);
    end
  end

  logic [READS-1:0] remapped_next;

  always_comb begin
    for (int r = 0; r < READS; r++) begin
      remapped_next[r] = remapped_q[r];
      if (result_valid && result_tag == READ_TAG_W'(r)) begin
        remapped_next[r] = result_remapped;
      end
      if (answer_valid && answer_tag == READ_TAG_W'(r)) begin
        remapped_next[r] = 1'b0;
      end
      if (take && read_valid && read_tag == READ_TAG_W'(r)) begin
        remapped_next[r] = 1'b0;
      end
    end
  end

  // no read in flight that takes its slice from a spare line, for a configuration packet
  always_ff @(posedge clk) begin
    if (reset) begin
      remapped_idle <= 1'b1;
    end
    else if (advance) begin
      remapped_idle <= remapped_next == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cam_q <= '0;
      blocking_q <= '0;
      forward_q <= '0;
      remapped_q <= '0;
      uncorrectable_q <= '0;
      has_line_q <= '0;
    end
    else if (advance) begin
      for (int r = 0; r < READS; r++) begin
        if (take && write_new && write_match[r]) begin
          blocking_q[r] <= 1'b1;
          entry_q[r] <= write_entry;
        end
        remapped_q[r] <= remapped_next[r];
        if (result_valid && result_tag == READ_TAG_W'(r)) begin
          uncorrectable_q[r] <= result_uncorrectable;
          has_line_q[r] <= result_has_line;
          slot_q[r] <= result_has_line ? POINTER_W'(result_line) : result_pointer;
        end
        if (grant_valid && grant_tag == READ_TAG_W'(r)) begin
          has_line_q[r] <= 1'b1;
          slot_q[r] <= POINTER_W'(grant_line);
        end
        if (answer_valid && answer_tag == READ_TAG_W'(r)) begin
          cam_q[r] <= 1'b0;
          blocking_q[r] <= 1'b0;
          forward_q[r] <= 1'b0;
          uncorrectable_q[r] <= 1'b0;
          has_line_q[r] <= 1'b0;
        end
        if (take && read_valid && read_tag == READ_TAG_W'(r)) begin
          cam_q[r] <= ~read_forward;
          blocking_q[r] <= read_blocks;
          forward_q[r] <= read_forward;
          entry_q[r] <= read_forward ? read_entry : write_entry;
          uncorrectable_q[r] <= 1'b0;
          has_line_q[r] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < READS; r++) begin
      if (advance && take && read_valid && read_tag == READ_TAG_W'(r)) begin
        addr_q[r] <= read_addr;
      end
    end
  end

  assign return_forward = forward_q[return_tag];
  assign return_entry = entry_q[return_tag];
  assign return_remapped = remapped_q[return_tag];
  assign return_uncorrectable = uncorrectable_q[return_tag];
  assign return_has_line = has_line_q[return_tag];
  assign return_line = slot_q[return_tag][CACHE_LINE_W-1:0];
  assign return_offset = addr_q[return_tag][2:0];

  assign wait_cache_tag = {slot_q[wait_tag], addr_q[wait_tag][5:3]};
  assign answer_blocking = blocking_q[answer_tag];
  assign answer_entry = entry_q[answer_tag];

endmodule
