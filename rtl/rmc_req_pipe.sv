module rmc_req_pipe
  import rmc_pkg::*;
#(
  parameter int ENTRY_W = 5
) (
  input logic clk,
  input logic reset,
  input logic hold,

  // reset sequencing
  input logic clear_done,
  input logic east_idle,
  output logic drained,
  output logic drained_next,
  output logic west_open,

  // west skid
  input logic config_arrival,
  input logic skid_empty_next,
  input logic beat_valid,
  input logic [BEAT_W-1:0] beat,
  input logic beat_write,
  output logic take,
  output logic pop,

  // row 0 slots
  output logic read_valid,
  output logic [ADDR_W-1:0] read_addr,
  output logic [READ_TAG_W-1:0] read_tag,
  output logic write_valid,
  output logic [ADDR_W-1:0] write_addr,
  input logic free_room,
  input logic write_own,
  input logic [ENTRY_W-1:0] write_entry,
  input logic config_done,

  // work that needs an empty slot
  input logic drain_pending,
  input logic drain_more,

  // row 2
  output logic own_drain_valid,
  output logic [ENTRY_W-1:0] own_drain_entry,
  input logic own_drain_granted,
  output logic bubble_drain_request,
  input logic bubble_drain_granted,
  input logic [ADDR_W-1:0] bubble_drain_addr,
  input logic spare_read_valid,
  input logic spare_read_more,
  input logic [CACHE_TAG_W-1:0] spare_read_tag,
  input logic [CACHE_LINE_W-1:0] spare_read_line,
  output logic spare_read_accept,
  input logic spare_write_valid,
  input logic [ADDR_W-1:0] spare_write_addr,
  output logic spare_write_accept,

  // row 3
  input logic [3:0][ADDR_W-1:0] region_base,
  input logic [LINE_W-1:0] drain_data,
  input logic [SPARE_W-1:0] spare_write_data,
  output logic spare_write_sent,
  output logic command_valid,
  output logic [BEAT_W-1:0] command,
  output logic command_write,
  output logic [LINE_W-1:0] command_data
);

  logic advance;
  assign advance = ~hold;

  // drain after reset
  logic idle_q;
  logic drained_q;

  always_ff @(posedge clk) begin
    idle_q <= east_idle;
  end

  assign drained_next = drained_q | (clear_done & idle_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      drained_q <= 1'b0;
    end
    else if (advance) begin
      drained_q <= drained_next;
    end
  end

  assign drained = drained_q;

  // row 0
  // Row 0 takes the head of the skid in every cycle without a hold. Whatever must stop
  // the port is decided a cycle ahead in its ready flop, so only beats not yet taken wait.
  logic traffic;

  assign traffic = beat[KIND_LSB +: 2] == KIND_TRAFFIC;
  assign take = beat_valid;
  assign pop = take & advance;
  assign read_valid = traffic & beat[RD_VALID_BIT];
  assign read_addr = beat[RD_ADDR_LSB +: ADDR_W];
  assign read_tag = beat[RD_TAG_LSB +: READ_TAG_W];
  assign write_valid = traffic & beat_write;
  assign write_addr = beat[WR_ADDR_LSB +: ADDR_W];

  // stations 1 and 2
  logic read1_q;
  logic own1_q;
  logic [READ_TAG_W-1:0] tag1_q;
  logic [ADDR_W-1:0] read_addr1_q;
  logic [ADDR_W-1:0] write_addr1_q;
  logic [ENTRY_W-1:0] entry1_q;
  logic read2_q;
  logic own2_q;
  logic [READ_TAG_W-1:0] tag2_q;
  logic [ADDR_W-1:0] read_addr2_q;
  logic [ADDR_W-1:0] write_addr2_q;
  logic [ENTRY_W-1:0] entry2_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read1_q <= 1'b0;
      own1_q <= 1'b0;
      read2_q <= 1'b0;
      own2_q <= 1'b0;
    end
    else if (advance) begin
      read1_q <= take & read_valid;
      own1_q <= take & write_own;
      read2_q <= read1_q;
      own2_q <= own1_q;
    end
  end

  // port ready
  // A configuration packet closes the port until it has taken effect. A bubble is asked
  // for when the empty slots of a kind already on their way to row 2 are fewer than the
  // waiting work of that kind, counted up to two.
  logic config_wait_q;
  logic config_wait_next;
  logic [3:0] read_holes;
  logic [3:0] write_holes;
  logic write_work;
  logic write_work_more;
  logic bubble;

  function automatic logic two_of(input logic [3:0] bits);
    return (bits[0] & (bits[1] | bits[2] | bits[3])) | (bits[1] & (bits[2] | bits[3])) | (bits[2] & bits[3]);
  endfunction

  assign config_wait_next = config_arrival | (config_wait_q & ~(config_done & advance));

  always_ff @(posedge clk) begin
    if (reset) begin
      config_wait_q <= 1'b0;
    end
    else begin
      config_wait_q <= config_wait_next;
    end
  end

  assign read_holes = {skid_empty_next, ~(beat_valid & read_valid), ~read1_q, ~read2_q};
  assign write_holes = {skid_empty_next, ~(beat_valid & write_valid), ~own1_q, ~own2_q};
  assign write_work = drain_pending | spare_write_valid;
  assign write_work_more = drain_more | (drain_pending & spare_write_valid);
  assign bubble = (write_work & ~(|write_holes)) | (write_work_more & ~two_of(write_holes)) | (spare_read_valid & ~(|read_holes)) | (spare_read_more & ~two_of(read_holes));
  assign west_open = drained_next & ~reset & ~config_wait_next & free_room & ~bubble;

  always_ff @(posedge clk) begin
    if (advance) begin
      if (take) begin
        tag1_q <= read_tag;
        read_addr1_q <= read_addr;
        write_addr1_q <= write_addr;
        entry1_q <= write_entry;
      end
      tag2_q <= tag1_q;
      read_addr2_q <= read_addr1_q;
      write_addr2_q <= write_addr1_q;
      entry2_q <= entry1_q;
    end
  end

  // row 2, own slots first, then spare and released work in empty slots
  logic write_home;
  logic write_spare;
  logic read_spare;
  logic [ADDR_W-1:0] write_slot_addr;

  assign own_drain_valid = own2_q;
  assign own_drain_entry = entry2_q;
  assign spare_write_accept = ~own_drain_granted & spare_write_valid;
  assign bubble_drain_request = ~own_drain_granted & ~spare_write_valid;
  assign write_home = own_drain_granted | bubble_drain_granted;
  assign write_spare = spare_write_accept;
  assign write_slot_addr = own_drain_granted ? write_addr2_q : (write_spare ? spare_write_addr : bubble_drain_addr);
  assign spare_read_accept = ~read2_q & spare_read_valid;
  assign read_spare = spare_read_accept;

  // station 3
  logic read3_q;
  logic read_spare3_q;
  logic [EAST_TAG_W-3:0] index3_q;
  logic [ADDR_W-1:0] read_addr3_q;
  logic write3_q;
  logic write_spare3_q;
  logic [ADDR_W-1:0] write_addr3_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read3_q <= 1'b0;
      write3_q <= 1'b0;
    end
    else if (advance) begin
      read3_q <= read2_q | read_spare;
      write3_q <= write_home | write_spare;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_spare3_q <= ~read2_q;
      index3_q <= read2_q ? tag2_q : READ_TAG_W'(spare_read_line);
      read_addr3_q <= read2_q ? read_addr2_q : ADDR_W'(spare_read_tag);
      write_spare3_q <= write_spare;
      write_addr3_q <= write_slot_addr;
    end
  end

  // row 3, command beat
  logic [ADDR_W-1:0] read_slot_addr;

  assign read_slot_addr = read_spare3_q ? spare_addr(region_base, read_addr3_q[CACHE_TAG_W-1:0]) : read_addr3_q;

  always_comb begin
    command = '0;
    command[CMD_RD_ADDR_LSB +: ADDR_W] = read_slot_addr;
    command[CMD_RD_TAG_LSB +: EAST_TAG_W] = {1'b0, read_spare3_q, index3_q};
    command[CMD_RD_KIND_BIT] = read_spare3_q;
    command[CMD_RD_VALID_BIT] = read3_q;
    command[CMD_WR_ADDR_LSB +: ADDR_W] = write_addr3_q;
    command[CMD_WR_KIND_BIT] = write_spare3_q;
    command[CMD_WR_VALID_BIT] = write3_q;
  end

  assign command_valid = (read3_q | write3_q) & advance;
  assign command_write = write3_q;
  assign command_data = write_spare3_q ? {(LINE_W - SPARE_W)'(0), spare_write_data} : drain_data;
  assign spare_write_sent = write3_q & write_spare3_q & advance;

endmodule
