module rmc_csc
  import rmc_pkg::*;
#(
  parameter int ENTRY_W = 5
) (
  input logic clk,
  input logic reset,
  input logic hold,
  input logic scan_en,

  input logic [3:0][ADDR_W-1:0] region_base,
  // probe of a read's lookup result
  input logic read_probe,
  input logic [READ_TAG_W-1:0] read_probe_id,
  input logic [CACHE_TAG_W-1:0] read_probe_tag,
  output logic read_has_line,
  output logic [CACHE_LINE_W-1:0] read_line,

  // reads waiting for a line
  output logic [READ_TAG_W-1:0] wait_head_tag,
  input logic [CACHE_TAG_W-1:0] wait_head_cache_tag,
  output logic grant_valid,
  output logic [READ_TAG_W-1:0] grant_tag,
  output logic [CACHE_LINE_W-1:0] grant_line,

  // return port
  input logic spare_arrival,
  input logic return_empty_next,
  output logic return_open,

  // row 0 of the return pipeline
  output logic second_fill,
  input logic slice_read,
  input logic [CACHE_LINE_W-1:0] slice_read_line,
  input logic slice_read_word,
  input logic fill,
  input logic [CACHE_LINE_W-1:0] fill_line,
  input logic [CACHE_WORD_W-1:0] fill_low,
  input logic forward_busy,

  // row 1 of the return pipeline
  input logic [CACHE_WORD_W-1:0] fill_high,
  output logic [CACHE_LINES-1:0] line_valid,
  output logic [CACHE_WORD_W-1:0] word_data,
  input logic reader_done,
  input logic [CACHE_LINE_W-1:0] reader_done_line,

  // slice updates from the buffer
  input logic update_valid,
  input logic [ENTRY_W-1:0] update_entry,
  input logic [5:0] update_offset,
  input logic [POINTER_W-1:0] update_pointer,
  output logic update_take,
  output logic word_open,
  output logic [CACHE_TAG_W-1:0] word_tag,
  output logic word_half,
  input logic join_valid,
  input logic [ENTRY_W-1:0] join_entry,
  input logic [1:0] join_slice,
  output logic join_take,
  output logic update_slice_read,
  output logic [ENTRY_W-1:0] update_slice_entry,
  input logic [SLICE_W-1:0] update_slice,
  output logic update_done,
  output logic [ENTRY_W-1:0] update_done_entry,

  // spare commands in bubbles
  output logic spare_read_valid,
  output logic spare_read_more,
  output logic [CACHE_TAG_W-1:0] spare_read_tag,
  output logic [CACHE_LINE_W-1:0] spare_read_line,
  input logic spare_read_accept,
  output logic spare_write_valid,
  output logic [ADDR_W-1:0] spare_write_addr,
  input logic spare_write_accept,
  input logic spare_write_sent,
  output logic [SPARE_W-1:0] spare_write_data
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] VALID = 2'd2;
  localparam int READER_W = 8;
  localparam int AGE_LIMIT = 16;

  localparam logic [1:0] BACK_IDLE = 2'd0;
  localparam logic [1:0] BACK_READ = 2'd1;
  localparam logic [1:0] BACK_MERGE = 2'd2;
  localparam logic [1:0] BACK_OPEN = 2'd3;
  localparam int OPEN_LIMIT = 3;

  logic advance;
  assign advance = ~hold;

  function automatic logic [CACHE_LINE_W-1:0] index_of(input logic [CACHE_LINES-1:0] onehot);
    logic [CACHE_LINE_W-1:0] index;
    index = '0;
    for (int l = 0; l < CACHE_LINES; l++) begin
      if (onehot[l]) begin
        index = index | CACHE_LINE_W'(l);
      end
    end
    return index;
  endfunction

  function automatic logic [CACHE_LINES-1:0] lowest(input logic [CACHE_LINES-1:0] bits);
    logic [CACHE_LINES-1:0] onehot;
    logic found;
    onehot = '0;
    found = 1'b0;
    for (int l = 0; l < CACHE_LINES; l++) begin
      if (bits[l] && !found) begin
        onehot[l] = 1'b1;
        found = 1'b1;
      end
    end
    return onehot;
  endfunction

  // line state
  logic [CACHE_LINES-1:0][1:0] state_q;
  logic [CACHE_LINES-1:0] dirty_q;
  logic [CACHE_LINES-1:0] issue_q;
  logic [CACHE_LINES-1:0][CACHE_TAG_W-1:0] tag_q;
  logic [CACHE_LINES-1:0][READER_W-1:0] readers_q;

  // write-back register
  logic wb_valid_q;
  logic wb_send_q;
  logic [CACHE_TAG_W-1:0] wb_tag_q;
  logic [SPARE_W-1:0] wb_data_q;

  // victim reads
  logic victim_q;
  logic victim_step_q;
  logic [CACHE_LINE_W-1:0] victim_line_q;
  logic capture_q;
  logic capture_step_q;

  // fill of the second word
  logic fill2_q;
  logic [CACHE_LINE_W-1:0] fill2_line_q;

  // slice update engine
  // The back stage keeps its word open so that later updates of the same word merge into it.
  logic front_valid_q;
  logic front_probed_q;
  logic [ENTRY_W-1:0] front_entry_q;
  logic [CACHE_TAG_W-1:0] front_tag_q;
  logic [2:0] front_slice_q;
  logic [CACHE_LINE_W-1:0] front_line_q;
  logic front_move;
  logic front_join;
  logic [1:0] back_state_q;
  logic [CACHE_TAG_W-1:0] back_tag_q;
  logic [2:0] back_slice_q;
  logic [CACHE_LINE_W-1:0] back_line_q;
  logic [CACHE_WORD_W-1:0] back_word_q;
  logic [4:0] back_age_q;
  logic [1:0] open_age_q;
  logic back_aged;
  logic [3:0] member_q;
  logic [3:0][ENTRY_W-1:0] member_entry_q;
  logic join_pending_q;
  logic [1:0] join_slice_q;
  logic [3:0] done_q;
  logic [3:0][ENTRY_W-1:0] done_entry_q;
  logic want_write;
  logic front_same;
  logic back_claimed;
  logic join_go;
  logic [ENTRY_W-1:0] joiner;
  logic [1:0] joiner_slice;

  assign back_aged = back_age_q >= 5'(AGE_LIMIT);

  // requests that found no line wait in age order, the top bit marking the front stage's update
  localparam int WAIT_DEPTH = READS + 1;
  localparam int WAIT_PTR_W = $clog2(WAIT_DEPTH);

  logic [WAIT_DEPTH-1:0][READ_TAG_W:0] wait_q;
  logic [WAIT_PTR_W-1:0] wait_head_q;
  logic [WAIT_PTR_W-1:0] wait_tail_q;
  logic [WAIT_PTR_W:0] wait_count_q;
  logic waiting;
  logic [READ_TAG_W:0] wait_head;
  logic head_info_q;
  logic [READ_TAG_W:0] head_id_q;
  logic [CACHE_TAG_W-1:0] head_read_tag_q;
  logic claim_valid_q;
  logic [CACHE_LINE_W-1:0] claim_line_q;
  logic front_waiting_q;

  assign waiting = wait_count_q != '0;
  assign wait_head = wait_q[wait_head_q];
  assign wait_head_tag = wait_head[READ_TAG_W-1:0];

  // one probe a cycle: the oldest waiting request, a lookup result, then the front stage's update
  logic probe_valid;
  logic [CACHE_TAG_W-1:0] probe_tag;
  logic probe_reader;
  logic head_probe;
  logic head_update;
  logic lookup_probe;
  logic update_probe;
  logic [CACHE_LINES-1:0] hit_onehot;
  logic probe_hit;
  logic hit_pinned;
  logic hit_claimed;
  logic probe_ok;
  logic enqueue;
  logic dequeue;
  logic [CACHE_LINES-1:0] pinned;
  logic [CACHE_LINES-1:0] free_lines;
  logic [CACHE_LINES-1:0] clean_lines;
  logic [CACHE_LINES-1:0] dirty_lines;
  logic victim_found;
  logic victim_dirty;
  logic allocate;
  logic [CACHE_LINE_W-1:0] probe_line;
  logic probe_has_line;

  assign head_probe = head_info_q;
  assign head_update = head_id_q[READ_TAG_W];
  assign lookup_probe = read_probe & ~head_probe;
  assign update_probe = front_valid_q & ~front_probed_q & ~front_waiting_q & ~waiting & ~read_probe & ~head_probe;
  assign probe_valid = head_probe | lookup_probe | update_probe;
  assign probe_reader = lookup_probe | (head_probe & ~head_update);
  assign probe_tag = head_probe ? (head_update ? front_tag_q : head_read_tag_q) : (lookup_probe ? read_probe_tag : front_tag_q);

  always_comb begin
    for (int l = 0; l < CACHE_LINES; l++) begin
      hit_onehot[l] = (state_q[l] != FREE) & (tag_q[l] == probe_tag);
      pinned[l] = (readers_q[l] != '0) | (front_probed_q & (front_line_q == CACHE_LINE_W'(l))) | ((back_state_q != BACK_IDLE) & (back_line_q == CACHE_LINE_W'(l)));
      free_lines[l] = state_q[l] == FREE;
      clean_lines[l] = (state_q[l] == VALID) & ~dirty_q[l] & ~pinned[l];
      dirty_lines[l] = (state_q[l] == VALID) & dirty_q[l] & ~pinned[l] & ~wb_valid_q & ~victim_q;
    end
  end

  // while requests wait, only the oldest takes a line without pins, and no other request pins the line it claims
  assign probe_hit = |hit_onehot;
  assign hit_pinned = |(hit_onehot & pinned);
  assign hit_claimed = claim_valid_q & (|(hit_onehot & (CACHE_LINES'(1) << claim_line_q)));
  assign probe_ok = (head_probe | ~waiting) ? (probe_hit | victim_found) : (probe_hit & hit_pinned & ~hit_claimed);
  assign allocate = probe_valid & probe_ok & ~probe_hit;
  assign probe_has_line = probe_valid & probe_ok;
  assign enqueue = (read_probe & (head_probe | ~probe_ok)) | (update_probe & ~probe_ok);
  assign dequeue = head_probe & probe_ok;

  assign read_has_line = lookup_probe & probe_ok;
  assign read_line = probe_line;
  assign grant_valid = dequeue & ~head_update;
  assign grant_tag = head_id_q[READ_TAG_W-1:0];
  assign grant_line = probe_line;

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_head_q <= '0;
      wait_tail_q <= '0;
      wait_count_q <= '0;
      head_info_q <= 1'b0;
      claim_valid_q <= 1'b0;
    end
    else if (advance) begin
      if (enqueue) begin
        wait_tail_q <= (wait_tail_q == WAIT_PTR_W'(WAIT_DEPTH - 1)) ? '0 : wait_tail_q + 1'b1;
      end
      if (dequeue) begin
        wait_head_q <= (wait_head_q == WAIT_PTR_W'(WAIT_DEPTH - 1)) ? '0 : wait_head_q + 1'b1;
      end
      wait_count_q <= wait_count_q + (WAIT_PTR_W + 1)'(enqueue) - (WAIT_PTR_W + 1)'(dequeue);
      head_info_q <= waiting & ~dequeue;
      if (dequeue) begin
        claim_valid_q <= 1'b0;
      end
      else if (head_probe && !claim_valid_q) begin
        claim_valid_q <= 1'b1;
      end
    end
  end

  // the head's details are read a cycle ahead
  always_ff @(posedge clk) begin
    if (advance) begin
      // the place past the tail is written by every probe and kept only when the tail moves
      if (read_probe || update_probe) begin
        wait_q[wait_tail_q] <= read_probe ? {1'b0, read_probe_id} : {1'b1, READ_TAG_W'(0)};
      end
      head_id_q <= wait_head;
      head_read_tag_q <= wait_head_cache_tag;
      if (head_probe && !probe_ok && !claim_valid_q) begin
        claim_line_q <= index_of(lowest(~free_lines));
      end
    end
  end

  function automatic logic [CACHE_LINES-1:0] highest(input logic [CACHE_LINES-1:0] bits);
    logic [CACHE_LINES-1:0] onehot;
    logic found;
    onehot = '0;
    found = 1'b0;
    for (int l = CACHE_LINES - 1; l >= 0; l--) begin
      if (bits[l] && !found) begin
        onehot[l] = 1'b1;
        found = 1'b1;
      end
    end
    return onehot;
  endfunction

  function automatic logic several(input logic [CACHE_LINES-1:0] bits);
    logic [CACHE_LINES-1:0] any;
    logic [CACHE_LINES-1:0] two;
    any = bits;
    two = '0;
    for (int step = 1; step < CACHE_LINES; step = step * 2) begin
      for (int l = 0; l + step < CACHE_LINES; l = l + 2 * step) begin
        two[l] = two[l] | two[l + step] | (any[l] & any[l + step]);
        any[l] = any[l] | any[l + step];
      end
    end
    return two[0];
  endfunction

  // victim for the next probe
  // It is chosen a cycle ahead, with a second choice for when this cycle's probe takes the first.
  logic [2:0][CACHE_LINES-1:0] class_lines;
  logic [2:0][CACHE_LINES-1:0] near;
  logic [2:0][CACHE_LINES-1:0] far;
  logic [2:0] class_any;
  logic [2:0] class_two;
  logic [CACHE_LINES-1:0] first_victim;
  logic [CACHE_LINES-1:0] second_victim;
  logic first_dirty;
  logic second_found;
  logic second_dirty;
  logic take_second;
  logic victim_found_q;
  logic victim_dirty_q;
  logic victim_end_q;
  logic [CACHE_LINE_W-1:0] victim_choice_q;

  assign class_lines = {dirty_lines, clean_lines, free_lines};

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      near[c] = victim_end_q ? highest(class_lines[c]) : lowest(class_lines[c]);
      far[c] = victim_end_q ? lowest(class_lines[c]) : highest(class_lines[c]);
      class_any[c] = class_lines[c] != '0;
      class_two[c] = several(class_lines[c]);
    end
    first_dirty = ~class_any[0] & ~class_any[1];
    if (class_any[0]) begin
      first_victim = near[0];
      second_victim = class_two[0] ? far[0] : (class_any[1] ? near[1] : near[2]);
      second_found = class_two[0] | class_any[1] | class_any[2];
      second_dirty = ~class_two[0] & ~class_any[1];
    end
    else if (class_any[1]) begin
      first_victim = near[1];
      second_victim = class_two[1] ? far[1] : near[2];
      second_found = class_two[1] | class_any[2];
      second_dirty = ~class_two[1];
    end
    else begin
      first_victim = near[2];
      second_victim = far[2];
      second_found = class_two[2];
      second_dirty = 1'b1;
    end
  end

  assign take_second = probe_has_line & (probe_hit ? (|(hit_onehot & first_victim)) : (|(first_victim & (CACHE_LINES'(1) << victim_choice_q))));

  always_ff @(posedge clk) begin
    if (reset) begin
      victim_found_q <= 1'b0;
    end
    else if (advance) begin
      if (take_second) begin
        victim_found_q <= second_found & ~(allocate & victim_dirty & second_dirty);
      end
      else begin
        victim_found_q <= (|class_any) & ~(allocate & victim_dirty & first_dirty);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      victim_choice_q <= take_second ? index_of(second_victim) : index_of(first_victim);
      victim_dirty_q <= take_second ? second_dirty : first_dirty;
    end
  end

  assign victim_found = victim_found_q;
  assign victim_dirty = victim_dirty_q;
  assign probe_line = probe_hit ? index_of(hit_onehot) : victim_choice_q;

  // macro port priority
  logic return_use;
  logic port_free;
  logic update_read_go;
  logic update_write_go;
  logic victim_go;
  logic macro_ce;
  logic macro_we;
  logic [5:0] macro_addr;
  logic [CACHE_WORD_W-1:0] macro_wdata;
  logic [CACHE_WORD_W-1:0] macro_rdata;
  logic fill_ok;

  // returns come first, then victim reads, then slice updates
  assign second_fill = fill2_q;
  assign return_use = slice_read | fill;
  assign victim_go = victim_q & ~fill2_q & ~return_use;
  assign port_free = ~fill2_q & ~victim_q & ~return_use;
  assign update_read_go = (back_state_q == BACK_READ) & port_free & ~forward_busy;
  assign update_write_go = (back_state_q == BACK_OPEN) & ~join_go & ~join_pending_q & want_write & port_free & (done_q == '0);
  assign fill_ok = fill & (state_q[fill_line] == FILLING) & ~issue_q[fill_line];

  always_comb begin
    macro_ce = 1'b1;
    macro_we = 1'b0;
    macro_addr = {back_line_q, back_slice_q[2]};
    macro_wdata = back_word_q;
    if (fill2_q) begin
      macro_we = 1'b1;
      macro_addr = {fill2_line_q, 1'b1};
      macro_wdata = fill_high;
    end
    else if (slice_read) begin
      macro_addr = {slice_read_line, slice_read_word};
    end
    else if (fill) begin
      macro_we = fill_ok;
      macro_ce = fill_ok;
      macro_addr = {fill_line, 1'b0};
      macro_wdata = fill_low;
    end
    else if (victim_q) begin
      macro_addr = {victim_line_q, victim_step_q};
    end
    else if (update_write_go) begin
      macro_we = 1'b1;
    end
    else if (!update_read_go) begin
      macro_ce = 1'b0;
    end
  end

  // return pauses
  // A pause is asked a cycle ahead, by the return port's ready, so that no return already
  // taken waits for the macro. A spare return pauses the port for its second fill word.
  // Victim reads, and an aged slice update behind them, pause it while the next cycle
  // brings no free macro cycle anyway. An aged update that reads in this cycle pauses it
  // too, which frees the cycle of its write.
  logic free_next;
  logic victim_pause;
  logic update_pause;

  assign free_next = return_empty_next & ~fill;
  assign victim_pause = victim_q & ~free_next;
  assign update_pause = back_aged & ((back_state_q == BACK_READ) | (back_state_q == BACK_OPEN)) & ~(free_next & ~victim_q);
  assign return_open = ~spare_arrival & ~victim_pause & ~update_pause;

  rmc_sram_64x256 ram (
    .clk(clk),
    .hold(hold),
    .ce(macro_ce),
    .we(macro_we),
    .addr(macro_addr),
    .wdata(macro_wdata),
    .rdata(macro_rdata)
  );

  assign word_data = macro_rdata;

  // spare read candidate, chosen a cycle ahead
  logic [CACHE_LINES-1:0] issue_ready;
  logic [CACHE_LINES-1:0] issue_onehot;
  logic issue_valid_q;
  logic issue_more_q;
  logic [CACHE_LINE_W-1:0] issue_line_q;
  logic [ADDR_W-1:0] write_back_addr_q;

  // the line accepted in this cycle is left out because its request bit clears only at the edge
  always_comb begin
    for (int l = 0; l < CACHE_LINES; l++) begin
      issue_ready[l] = issue_q[l] & ~victim_q & ~wb_valid_q & ~(spare_read_accept & (issue_line_q == CACHE_LINE_W'(l)));
    end
  end

  assign issue_onehot = lowest(issue_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid_q <= 1'b0;
      issue_more_q <= 1'b0;
    end
    else if (advance) begin
      issue_valid_q <= |issue_ready;
      issue_more_q <= several(issue_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      issue_line_q <= index_of(issue_onehot);
      write_back_addr_q <= spare_addr(region_base, wb_tag_q);
    end
  end

  assign spare_read_valid = issue_valid_q;
  assign spare_read_more = issue_more_q;
  assign spare_read_line = issue_line_q;
  assign spare_read_tag = tag_q[issue_line_q];
  assign spare_write_valid = wb_send_q;
  assign spare_write_addr = write_back_addr_q;
  assign spare_write_data = wb_data_q;

  // line state
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= '0;
      dirty_q <= '0;
      issue_q <= '0;
      readers_q <= '0;
      victim_end_q <= 1'b0;
    end
    else if (advance) begin
      for (int l = 0; l < CACHE_LINES; l++) begin
        readers_q[l] <= readers_q[l] + READER_W'(probe_reader && probe_has_line && (probe_hit ? hit_onehot[l] : (victim_choice_q == CACHE_LINE_W'(l)))) - READER_W'(reader_done && reader_done_line == CACHE_LINE_W'(l));
        if (allocate && victim_choice_q == CACHE_LINE_W'(l)) begin
          state_q[l] <= FILLING;
          dirty_q[l] <= 1'b0;
          issue_q[l] <= 1'b1;
          tag_q[l] <= probe_tag;
        end
        if (spare_read_accept && issue_line_q == CACHE_LINE_W'(l)) begin
          issue_q[l] <= 1'b0;
        end
        if (fill2_q && fill2_line_q == CACHE_LINE_W'(l)) begin
          state_q[l] <= VALID;
        end
        if (update_write_go && back_line_q == CACHE_LINE_W'(l)) begin
          dirty_q[l] <= 1'b1;
        end
      end
      if (allocate) begin
        victim_end_q <= ~victim_end_q;
      end
    end
  end

  // fill and victim sequencing
  always_ff @(posedge clk) begin
    if (reset) begin
      fill2_q <= 1'b0;
      victim_q <= 1'b0;
      victim_step_q <= 1'b0;
      capture_q <= 1'b0;
      wb_valid_q <= 1'b0;
      wb_send_q <= 1'b0;
    end
    else if (advance) begin
      fill2_q <= fill_ok;
      capture_q <= victim_go;
      capture_step_q <= victim_step_q;
      if (victim_go) begin
        victim_step_q <= ~victim_step_q;
        if (victim_step_q) begin
          victim_q <= 1'b0;
        end
      end
      if (allocate && victim_dirty) begin
        victim_q <= 1'b1;
        victim_step_q <= 1'b0;
        victim_line_q <= victim_choice_q;
        wb_valid_q <= 1'b1;
        wb_tag_q <= tag_q[victim_choice_q];
      end
      if (capture_q && capture_step_q) begin
        wb_send_q <= 1'b1;
      end
      if (spare_write_accept) begin
        wb_send_q <= 1'b0;
      end
      if (spare_write_sent) begin
        wb_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && fill) begin
      fill2_line_q <= fill_line;
    end
  end

  logic wb_clk;
  logic [1:0] wb_load;

  assign wb_load[0] = advance & capture_q & ~capture_step_q;
  assign wb_load[1] = advance & capture_q & capture_step_q;

  rmc_clock_gate wb_gate (
    .clk(clk),
    .enable(|wb_load),
    .scan_en(scan_en),
    .gated_clk(wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    if (wb_load[0]) begin
      wb_data_q[CACHE_WORD_W-1:0] <= macro_rdata;
    end
    if (wb_load[1]) begin
      wb_data_q[SPARE_W-1:CACHE_WORD_W] <= macro_rdata;
    end
  end

  // front stage
  logic front_ready;

  assign front_ready = front_valid_q & front_probed_q & (state_q[front_line_q] == VALID);
  assign front_move = front_ready & (back_state_q == BACK_IDLE);
  assign front_same = front_valid_q & (front_tag_q == back_tag_q) & (front_slice_q[2] == back_slice_q[2]);
  assign back_claimed = claim_valid_q & (claim_line_q == back_line_q);
  assign front_join = front_same & ~front_waiting_q & (back_state_q == BACK_OPEN) & ~forward_busy & ~back_claimed & ~member_q[front_slice_q[1:0]];
  assign update_take = update_valid & (~front_valid_q | front_move);

  // Updates of the open word join it straight from the buffer. An update of a slot that
  // already has a member waits for the next word, so that no member loses its done report.
  assign word_open = back_state_q == BACK_OPEN;
  assign word_tag = back_tag_q;
  assign word_half = back_slice_q[2];
  assign join_take = word_open & join_valid & ~member_q[join_slice] & ~(front_same & ~front_waiting_q) & ~forward_busy & ~back_claimed;
  assign join_go = front_join | join_take;
  assign joiner = front_join ? front_entry_q : join_entry;
  assign joiner_slice = front_join ? front_slice_q[1:0] : join_slice;

  logic front_gets_line;

  assign front_gets_line = (update_probe | (head_probe & head_update)) & probe_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      front_valid_q <= 1'b0;
      front_probed_q <= 1'b0;
      front_waiting_q <= 1'b0;
    end
    else if (advance) begin
      if (update_take) begin
        front_valid_q <= 1'b1;
        front_probed_q <= 1'b0;
        front_waiting_q <= 1'b0;
      end
      else if (front_move || front_join) begin
        front_valid_q <= 1'b0;
        front_probed_q <= 1'b0;
      end
      else if (front_gets_line) begin
        front_probed_q <= 1'b1;
        front_waiting_q <= 1'b0;
      end
      else if (update_probe) begin
        front_waiting_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (update_take) begin
        front_entry_q <= update_entry;
        front_tag_q <= {update_pointer, update_offset[5:3]};
        front_slice_q <= update_offset[2:0];
      end
      if (front_gets_line) begin
        front_line_q <= probe_line;
      end
    end
  end

  // back stage
  assign want_write = back_aged | back_claimed | (open_age_q == 2'(OPEN_LIMIT)) | (~front_same & ~join_valid & (front_valid_q | update_valid));

  always_ff @(posedge clk) begin
    if (reset) begin
      back_state_q <= BACK_IDLE;
      back_age_q <= '0;
      open_age_q <= '0;
      member_q <= '0;
      join_pending_q <= 1'b0;
    end
    else if (advance) begin
      join_pending_q <= join_go;
      case (back_state_q)
        BACK_IDLE: begin
          back_age_q <= '0;
          if (front_move) begin
            back_state_q <= BACK_READ;
            member_q <= 4'b0001 << front_slice_q[1:0];
          end
        end
        BACK_READ: begin
          if (update_read_go) begin
            back_state_q <= BACK_MERGE;
          end
          else if (!back_aged) begin
            back_age_q <= back_age_q + 1'b1;
          end
        end
        BACK_MERGE: begin
          back_state_q <= BACK_OPEN;
          open_age_q <= '0;
        end
        default: begin
          if (join_go) begin
            member_q <= member_q | (4'b0001 << joiner_slice);
            open_age_q <= '0;
          end
          else if (open_age_q != 2'(OPEN_LIMIT)) begin
            open_age_q <= open_age_q + 1'b1;
          end
          if (update_write_go) begin
            back_state_q <= BACK_IDLE;
            member_q <= '0;
          end
          else if (!back_aged) begin
            back_age_q <= back_age_q + 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (front_move) begin
        back_tag_q <= front_tag_q;
        back_slice_q <= front_slice_q;
        back_line_q <= front_line_q;
        member_entry_q[front_slice_q[1:0]] <= front_entry_q;
      end
      if (join_go) begin
        member_entry_q[joiner_slice] <= joiner;
        join_slice_q <= joiner_slice;
      end
    end
  end

  // merged updates reported done one a cycle
  logic [3:0] done_onehot;
  logic [1:0] done_index;

  always_comb begin
    done_onehot = '0;
    done_index = 2'd0;
    for (int m = 3; m >= 0; m--) begin
      if (done_q[m]) begin
        done_onehot = 4'b0001 << m;
        done_index = 2'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_q <= '0;
    end
    else if (advance) begin
      if (update_write_go) begin
        done_q <= member_q;
      end
      else begin
        done_q <= done_q & ~done_onehot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && update_write_go) begin
      done_entry_q <= member_entry_q;
    end
  end

  assign update_slice_read = update_read_go | join_go;
  assign update_slice_entry = join_go ? joiner : member_entry_q[back_slice_q[1:0]];
  assign update_done = done_q != '0;
  assign update_done_entry = done_entry_q[done_index];

  // slice merge
  logic word_clk;
  logic word_load;

  assign word_load = advance & ((back_state_q == BACK_MERGE) | join_pending_q);

  rmc_clock_gate word_gate (
    .clk(clk),
    .enable(word_load),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (join_pending_q) begin
        if (join_slice_q == 2'(s)) begin
          back_word_q[SLICE_W*s +: SLICE_W] <= update_slice;
        end
      end
      else begin
        back_word_q[SLICE_W*s +: SLICE_W] <= (back_slice_q[1:0] == 2'(s)) ? update_slice : macro_rdata[SLICE_W*s +: SLICE_W];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < CACHE_LINES; l++) begin
      line_valid[l] = state_q[l] == VALID;
    end
  end

  // the wait queue is read at its head, which must stay in range
  assert property (@(posedge clk) disable iff (reset !== 1'b0) wait_head_q < WAIT_DEPTH);
endmodule
