module rmc_wcb
  import rmc_pkg::*;
#(
  parameter int ENTRIES = 32,
  parameter int ENTRY_W = $clog2(ENTRIES)
) (
  input logic clk,
  input logic reset,
  input logic hold,

  // row 0 of the request pipeline
  input logic take,
  input logic read_valid,
  input logic [ADDR_W-1:0] read_addr,
  input logic write_valid,
  input logic [ADDR_W-1:0] write_addr,
  input logic [CODE_W-1:0] write_data,
  input logic [READS-1:0] read_match,
  input logic lookup_needed,
  output logic free_room,
  output logic read_forward,
  output logic [ENTRY_W-1:0] read_entry,
  output logic read_blocks,
  output logic write_new,
  output logic write_own,
  output logic [ENTRY_W-1:0] write_entry,

  // configuration packet taking effect
  input logic config_done,

  // reads answered by the return pipeline
  input logic answer_valid,
  input logic [READ_TAG_W-1:0] answer_tag,
  input logic unblock_valid,
  input logic [ENTRY_W-1:0] unblock_entry,

  // row 2 drains
  input logic own_drain_valid,
  input logic [ENTRY_W-1:0] own_drain_entry,
  output logic own_drain_granted,
  input logic bubble_drain_request,
  output logic bubble_drain_granted,
  output logic [ADDR_W-1:0] bubble_drain_addr,
  output logic [LINE_W-1:0] drain_data,
  output logic drain_pending,
  output logic drain_more,

  // forwards in row 0 of the return pipeline
  input logic forward_valid,
  input logic [ENTRY_W-1:0] forward_entry,
  output logic [LINE_W-1:0] forward_line,
  output logic [SLICE_W-1:0] slice_data,

  // deferred lookups
  input logic [1:0][ENTRY_W-1:0] lookup_entry,
  output logic [1:0][ADDR_W-1:SET_LSB] lookup_addr,
  input logic [1:0] deferred_result_valid,
  input logic [1:0][ENTRY_W-1:0] deferred_result_entry,
  input logic [1:0] deferred_result_remapped,
  input logic [1:0][POINTER_W-1:0] deferred_result_pointer,

  // slice updates
  output logic update_valid,
  output logic [ENTRY_W-1:0] update_entry,
  output logic [5:0] update_offset,
  output logic [POINTER_W-1:0] update_pointer,
  input logic update_take,
  input logic word_open,
  input logic [CACHE_TAG_W-1:0] word_tag,
  input logic word_half,
  output logic join_valid,
  output logic [ENTRY_W-1:0] join_entry,
  output logic [1:0] join_slice,
  input logic join_take,
  input logic update_slice_read,
  input logic [ENTRY_W-1:0] update_slice_entry,
  input logic update_done,
  input logic [ENTRY_W-1:0] update_done_entry,
  output logic slices_idle
);

  localparam logic [1:0] OWN = 2'd0;
  localparam logic [1:0] HELD = 2'd1;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] DONE = 2'd3;
  localparam int COUNT_W = 9;
  localparam int PIN_W = 8;

  logic advance;
  assign advance = ~hold;

  function automatic logic [ENTRY_W-1:0] index_of(input logic [ENTRIES-1:0] onehot);
    logic [ENTRY_W-1:0] index;
    index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (onehot[e]) begin
        index = index | ENTRY_W'(e);
      end
    end
    return index;
  endfunction

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] onehot;
    logic found;
    onehot = '0;
    found = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (bits[e] && !found) begin
        onehot[e] = 1'b1;
        found = 1'b1;
      end
    end
    return onehot;
  endfunction

  // entry state
  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] newest_q;
  logic [ENTRIES-1:0][ADDR_W-1:0] addr_q;
  logic [ENTRIES-1:0][1:0] state_q;
  logic [ENTRIES-1:0] count_wait_q;
  logic [ENTRIES-1:0][COUNT_W-1:0] count_q;
  logic [ENTRIES-1:0][ENTRY_W-1:0] older_q;
  logic [ENTRIES-1:0] wait_drain_q;
  logic [ENTRIES-1:0] wait_slice_q;
  logic [ENTRIES-1:0][PIN_W-1:0] pin_q;
  logic [ENTRIES-1:0] lookup_q;
  logic [ENTRIES-1:0] update_q;
  logic [ENTRIES-1:0] updating_q;
  logic [ENTRIES-1:0] queued_q;
  logic [ENTRIES-1:0][POINTER_W-1:0] pointer_q;
  logic [ENTRIES-1:0] same_table_q;

  // entry terms of the row 0 decision
  logic [ENTRIES-1:0] pinned;
  logic [ENTRIES-1:0] slice_done;
  logic [ENTRIES-1:0] combinable;
  logic [ENTRIES-1:0] holding;
  logic [ENTRIES-1:0] waiting;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      pinned[e] = pin_q[e] != '0;
      slice_done[e] = ~lookup_q[e] & ~update_q[e] & ~wait_slice_q[e];
      combinable[e] = (state_q[e] == HELD) & ~pinned[e] & same_table_q[e];
      holding[e] = (state_q[e] == HELD) | (state_q[e] == READY);
      waiting[e] = state_q[e] != DONE;
    end
  end

  // row 0 compares
  logic [ENTRIES-1:0] read_hit;
  logic [ENTRIES-1:0] write_hit;
  logic [ENTRIES-1:0] free_onehot;
  logic match_exists;
  logic [ENTRY_W-1:0] match_entry;
  logic match_slice_done;
  logic same_line;
  logic combine;
  logic reads_block;
  logic match_waits;
  logic match_holds;
  logic new_held;
  logic [ENTRY_W-1:0] free_entry;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      read_hit[e] = valid_q[e] & newest_q[e] & (addr_q[e] == read_addr);
      write_hit[e] = valid_q[e] & newest_q[e] & (addr_q[e] == write_addr);
    end
  end

  assign free_onehot = lowest(~valid_q);
  assign free_entry = index_of(free_onehot);

  // The port opens for a beat only while three entries are free, one each for the beat
  // in row 0, the beat taken at this edge and the beat that the open port may take next.
  logic [$clog2(ENTRIES + 1)-1:0] free_count;

  rmc_popcount #(
    .WIDTH(ENTRIES)
  ) free_counter (
    .bits(~valid_q),
    .count(free_count)
  );

  assign free_room = free_count >= 3;

  // the port keeps an entry free for every write that reaches row 0
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(take && write_new && !hold && valid_q == '1));

  assign read_forward = read_valid & (|read_hit);
  assign read_entry = index_of(read_hit);
  assign match_exists = write_valid & (|write_hit);
  assign match_entry = index_of(write_hit);
  assign match_slice_done = |(write_hit & slice_done);
  assign same_line = read_valid & write_valid & (read_addr == write_addr);
  assign combine = write_valid & (|(write_hit & combinable)) & ~same_line;
  assign reads_block = (|read_match) | (same_line & ~read_forward);
  assign match_waits = write_valid & (|(write_hit & waiting));
  assign match_holds = write_valid & (|(write_hit & holding));
  assign new_held = reads_block | match_holds;
  assign write_new = write_valid & ~combine;
  assign write_own = write_new & ~new_held;
  assign write_entry = combine ? match_entry : free_entry;
  assign read_blocks = same_line & ~read_forward;

  // blocking reads counted over rows 1 to 3
  logic pc1_valid_q;
  logic [ENTRY_W-1:0] pc1_entry_q;
  logic [READS:0] pc1_bits_q;
  logic answer_q;
  logic [READ_TAG_W-1:0] answer_tag_q;
  logic pc2_valid_q;
  logic [ENTRY_W-1:0] pc2_entry_q;
  logic [7:0][4:0] pc2_group_q;
  logic pc2_extra_q;
  logic pc3_valid_q;
  logic [ENTRY_W-1:0] pc3_entry_q;
  logic [COUNT_W-1:0] pc3_blockers_q;
  logic [READS-1:0] pc1_masked;
  logic [7:0][4:0] group_count;
  logic [COUNT_W-1:0] blockers;

  always_ff @(posedge clk) begin
    if (reset) begin
      pc1_valid_q <= 1'b0;
      pc2_valid_q <= 1'b0;
      pc3_valid_q <= 1'b0;
      answer_q <= 1'b0;
    end
    else if (advance) begin
      pc1_valid_q <= take & write_new & reads_block;
      pc2_valid_q <= pc1_valid_q;
      pc3_valid_q <= pc2_valid_q;
      answer_q <= answer_valid;
    end
  end

  // a read answered in the cycle of the compare still matched, so it is taken out here
  always_comb begin
    pc1_masked = pc1_bits_q[READS-1:0];
    if (answer_q) begin
      pc1_masked[answer_tag_q] = 1'b0;
    end
  end

  for (genvar g = 0; g < 8; g++) begin : group
    rmc_popcount #(
      .WIDTH(16),
      .COUNT_W(5)
    ) counter (
      .bits(pc1_masked[16*g +: 16]),
      .count(group_count[g])
    );
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pc1_entry_q <= free_entry;
      pc1_bits_q <= {read_blocks, read_match};
      answer_tag_q <= answer_tag;
      pc2_entry_q <= pc1_entry_q;
      pc2_group_q <= group_count;
      pc2_extra_q <= pc1_bits_q[READS];
      pc3_entry_q <= pc2_entry_q;
      pc3_blockers_q <= blockers;
    end
  end

  always_comb begin
    blockers = COUNT_W'(pc2_extra_q);
    for (int g = 0; g < 8; g++) begin
      blockers = blockers + COUNT_W'(pc2_group_q[g]);
    end
  end

  // answered reads lower the count a cycle later, which the signed count allows
  logic unblock_q;
  logic [ENTRY_W-1:0] unblock_entry_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      unblock_q <= 1'b0;
    end
    else if (advance) begin
      unblock_q <= unblock_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      unblock_entry_q <= unblock_entry;
    end
  end

  // drains seen by younger entries of the same line one cycle later
  logic drain_event_q;
  logic [ENTRY_W-1:0] drain_event_entry_q;
  logic drain_now;
  logic [ENTRY_W-1:0] drain_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_event_q <= 1'b0;
    end
    else if (advance) begin
      drain_event_q <= drain_now;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      drain_event_entry_q <= drain_entry;
    end
  end

  // drain queue, in order of release
  logic [ENTRIES-1:0][ENTRY_W-1:0] queue_q;
  logic [ENTRY_W-1:0] queue_head_q;
  logic [ENTRY_W-1:0] queue_tail_q;
  logic [ENTRY_W:0] queue_count_q;
  logic [ENTRIES-1:0] release_onehot;
  logic queue_push;
  logic [ENTRY_W-1:0] queue_push_entry;
  logic [ENTRY_W-1:0] queue_head_entry;

  function automatic logic [ENTRY_W-1:0] wrap_next(input logic [ENTRY_W-1:0] index);
    if (index == ENTRY_W'(ENTRIES - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  always_comb begin
    logic [ENTRIES-1:0] ready;
    for (int e = 0; e < ENTRIES; e++) begin
      ready[e] = valid_q[e] & (state_q[e] == READY) & ~queued_q[e];
    end
    release_onehot = lowest(ready);
  end

  assign queue_push = |release_onehot;
  assign queue_push_entry = index_of(release_onehot);
  assign queue_head_entry = queue_q[queue_head_q];
  assign drain_pending = queue_count_q != '0;
  assign drain_more = queue_count_q > (ENTRY_W + 1)'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
      queue_count_q <= '0;
    end
    else if (advance) begin
      if (queue_push) begin
        queue_tail_q <= wrap_next(queue_tail_q);
      end
      if (bubble_drain_granted) begin
        queue_head_q <= wrap_next(queue_head_q);
      end
      queue_count_q <= queue_count_q + (ENTRY_W + 1)'(queue_push) - (ENTRY_W + 1)'(bubble_drain_granted);
    end
  end

  always_ff @(posedge clk) begin
    if (advance && queue_push) begin
      queue_q[queue_tail_q] <= queue_push_entry;
    end
  end

  // row 2 drain arbitration, forwards take the read port first
  logic own_wait;

  assign own_wait = wait_drain_q[own_drain_entry] & ~(drain_event_q & (drain_event_entry_q == older_q[own_drain_entry]));
  assign own_drain_granted = own_drain_valid & ~forward_valid & ~own_wait;
  assign bubble_drain_granted = bubble_drain_request & drain_pending & ~forward_valid;
  assign bubble_drain_addr = addr_q[queue_head_entry];
  assign drain_now = own_drain_granted | bubble_drain_granted;
  assign drain_entry = own_drain_granted ? own_drain_entry : queue_head_entry;

  // slice update candidates, round robin, and those of the open cache word
  logic [ENTRY_W-1:0] update_start_q;
  logic [ENTRIES-1:0] update_ready;
  logic [ENTRIES-1:0] same_word;
  logic [ENTRIES-1:0] update_other;
  logic [ENTRIES-1:0] update_upper;
  logic [ENTRIES-1:0] update_onehot;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      update_ready[e] = valid_q[e] & update_q[e] & ~updating_q[e] & ~lookup_q[e] & (state_q[e] != HELD) & ~wait_slice_q[e];
      same_word[e] = word_open & update_ready[e] & ({pointer_q[e], addr_q[e][5:2]} == {word_tag, word_half});
      update_other[e] = update_ready[e] & ~same_word[e];
      update_upper[e] = update_other[e] & (ENTRY_W'(e) >= update_start_q);
    end
    update_onehot = (update_upper != '0) ? lowest(update_upper) : lowest(update_other);
  end

  assign update_valid = |update_other;
  assign update_entry = index_of(update_onehot);
  assign update_offset = addr_q[update_entry][5:0];
  assign update_pointer = pointer_q[update_entry];
  assign join_valid = |same_word;
  assign join_entry = index_of(lowest(same_word));
  assign join_slice = addr_q[join_entry][1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      update_start_q <= '0;
    end
    else if (advance && update_take) begin
      update_start_q <= wrap_next(update_entry);
    end
  end

  // entries
  // A lookup that finds the page not remapped frees its entry in the cycle of its result,
  // unless an older update of its line is still pending.
  logic [ENTRIES-1:0] pin_up;
  logic [ENTRIES-1:0] pin_down;
  logic [ENTRIES-1:0] lookup_clean;
  logic [ENTRIES-1:0] older_done;
  logic [ENTRIES-1:0] update_next;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      pin_up[e] = take & read_valid & read_hit[e];
      pin_down[e] = forward_valid & (forward_entry == ENTRY_W'(e));
      lookup_clean[e] = 1'b0;
      for (int r = 0; r < 2; r++) begin
        lookup_clean[e] = lookup_clean[e] | (deferred_result_valid[r] & ~deferred_result_remapped[r] & (deferred_result_entry[r] == ENTRY_W'(e)));
      end
    end
  end

  // An entry keeps its slice state after it is freed until it is allocated again, and it is
  // freed only once its slice is done, so a younger entry always sees the done state of its
  // older entry before the older entry can be reused.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      older_done[e] = 1'b0;
      for (int o = 0; o < ENTRIES; o++) begin
        if (older_q[e] == ENTRY_W'(o)) begin
          older_done[e] = slice_done[o];
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      update_next[e] = update_q[e];
      if (take && write_new && free_onehot[e]) begin
        update_next[e] = 1'b0;
      end
      else begin
        for (int r = 0; r < 2; r++) begin
          if (deferred_result_valid[r] && deferred_result_entry[r] == ENTRY_W'(e)) begin
            update_next[e] = deferred_result_remapped[r];
          end
        end
        if (update_done && update_done_entry == ENTRY_W'(e)) begin
          update_next[e] = 1'b0;
        end
      end
    end
  end

  // no slice update of an earlier write pending, for a configuration packet
  always_ff @(posedge clk) begin
    if (reset) begin
      slices_idle <= 1'b1;
    end
    else if (advance) begin
      slices_idle <= update_next == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
      newest_q <= '0;
      queued_q <= '0;
      updating_q <= '0;
      update_q <= '0;
      lookup_q <= '0;
      pin_q <= '0;
    end
    else if (advance) begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic allocate;
        logic free;
        allocate = take & write_new & free_onehot[e];
        free = valid_q[e] & (state_q[e] == DONE) & ~pinned[e] & ~update_q[e] & ~wait_slice_q[e] & (~lookup_q[e] | lookup_clean[e]) & ~(take & read_valid & read_hit[e]);

        if (allocate) begin
          valid_q[e] <= 1'b1;
          newest_q[e] <= 1'b1;
          state_q[e] <= new_held ? HELD : OWN;
          count_wait_q[e] <= reads_block;
          same_table_q[e] <= 1'b1;
          count_q[e] <= '0;
          older_q[e] <= match_entry;
          wait_drain_q[e] <= match_waits;
          wait_slice_q[e] <= match_exists & ~match_slice_done;
          pin_q[e] <= '0;
          lookup_q[e] <= lookup_needed;
          update_q[e] <= 1'b0;
          updating_q[e] <= 1'b0;
          queued_q[e] <= 1'b0;
        end
        else begin
          if (free) begin
            valid_q[e] <= 1'b0;
            newest_q[e] <= 1'b0;
          end

          // a write taken after a table change never combines into an older entry, whose
          // lookup saw the old table
          if (config_done) begin
            same_table_q[e] <= 1'b0;
          end

          if (take && write_new && write_hit[e]) begin
            newest_q[e] <= 1'b0;
          end

          // blocking reads
          if (pc3_valid_q && pc3_entry_q == ENTRY_W'(e)) begin
            count_q[e] <= count_q[e] + pc3_blockers_q - COUNT_W'(unblock_q && unblock_entry_q == ENTRY_W'(e));
          end
          else if (unblock_q && unblock_entry_q == ENTRY_W'(e)) begin
            count_q[e] <= count_q[e] - 1'b1;
          end
          if (pc3_valid_q && pc3_entry_q == ENTRY_W'(e)) begin
            count_wait_q[e] <= 1'b0;
          end

          // drain state
          if (state_q[e] == HELD && !count_wait_q[e] && count_q[e] == '0 && !wait_drain_q[e]) begin
            state_q[e] <= READY;
          end
          if (own_drain_valid && own_drain_entry == ENTRY_W'(e)) begin
            if (own_drain_granted) begin
              state_q[e] <= DONE;
            end
            else if (own_wait) begin
              state_q[e] <= HELD;
            end
            else begin
              state_q[e] <= READY;
            end
          end
          if (bubble_drain_granted && queue_head_entry == ENTRY_W'(e)) begin
            state_q[e] <= DONE;
            queued_q[e] <= 1'b0;
          end
          if (release_onehot[e]) begin
            queued_q[e] <= 1'b1;
          end

          // older entry of the line
          if (drain_event_q && drain_event_entry_q == older_q[e]) begin
            wait_drain_q[e] <= 1'b0;
          end
          if (older_done[e]) begin
            wait_slice_q[e] <= 1'b0;
          end

          // forwards
          if (pin_up[e] && !pin_down[e]) begin
            pin_q[e] <= pin_q[e] + 1'b1;
          end
          else if (pin_down[e] && !pin_up[e]) begin
            pin_q[e] <= pin_q[e] - 1'b1;
          end

          // slice
          update_q[e] <= update_next[e];
          for (int r = 0; r < 2; r++) begin
            if (deferred_result_valid[r] && deferred_result_entry[r] == ENTRY_W'(e)) begin
              lookup_q[e] <= 1'b0;
              pointer_q[e] <= deferred_result_pointer[r];
            end
          end
          if ((update_take && update_entry == ENTRY_W'(e)) || (join_take && join_entry == ENTRY_W'(e))) begin
            updating_q[e] <= 1'b1;
          end
          if (update_done && update_done_entry == ENTRY_W'(e)) begin
            updating_q[e] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (advance && take && write_new && free_onehot[e]) begin
        addr_q[e] <= write_addr;
      end
    end
  end

  assign lookup_addr[0] = addr_q[lookup_entry[0]][ADDR_W-1:SET_LSB];
  assign lookup_addr[1] = addr_q[lookup_entry[1]][ADDR_W-1:SET_LSB];

  // buffer macros
  logic write_enable;
  logic line_read;
  logic [RF_ADDR_W-1:0] line_read_addr;
  logic slice_read;
  logic [RF_ADDR_W-1:0] slice_read_addr;
  logic [LINE_MACROS-1:0][63:0] line_rdata;

  assign write_enable = take & write_valid;
  assign line_read = forward_valid | drain_now;
  assign line_read_addr = RF_ADDR_W'(forward_valid ? forward_entry : drain_entry);
  assign slice_read = forward_valid | update_slice_read;
  assign slice_read_addr = RF_ADDR_W'(forward_valid ? forward_entry : update_slice_entry);

  for (genvar m = 0; m < LINE_MACROS; m++) begin : line_macro
    rmc_rf_64x64 rf (
      .clk(clk),
      .hold(hold),
      .write_enable(write_enable),
      .write_addr(RF_ADDR_W'(write_entry)),
      .write_data(write_data[64*m +: 64]),
      .read_enable(line_read),
      .read_addr(line_read_addr),
      .read_data(line_rdata[m])
    );
  end

  rmc_rf_64x64 slice_macro (
    .clk(clk),
    .hold(hold),
    .write_enable(write_enable),
    .write_addr(RF_ADDR_W'(write_entry)),
    .write_data(write_data[LINE_W +: SLICE_W]),
    .read_enable(slice_read),
    .read_addr(slice_read_addr),
    .read_data(slice_data)
  );

  assign drain_data = line_rdata;
  assign forward_line = line_rdata;

  // Reads of queue_q, wait_drain_q, older_q, addr_q and pointer_q can take an index past the
  // last entry. The index must stay in range wherever the value is used, since a read past the
  // end has no defined value and the equivalence proof takes it as any value.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) queue_head_q < ENTRIES);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) own_drain_valid |-> own_drain_entry < ENTRIES);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) drain_pending |-> queue_head_entry < ENTRIES);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) update_valid |-> update_entry < ENTRIES);
endmodule
