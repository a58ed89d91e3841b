module rmc_remap
  import rmc_pkg::*;
#(
  parameter int ENTRIES = 32,
  parameter int ENTRY_W = $clog2(ENTRIES)
) (
  input logic clk,
  input logic reset,
  input logic hold,

  // row 0 candidates
  input logic [ADDR_W-1:3] read_addr,
  input logic [ADDR_W-1:SET_LSB] write_addr,
  output logic write_lookup_needed,

  // beat taken
  input logic take,
  input logic read_valid,
  input logic [READ_TAG_W-1:0] read_tag,
  input logic read_forward,
  input logic write_new,
  input logic [ENTRY_W-1:0] write_entry,

  // addresses of deferred lookups from the buffer
  output logic [1:0][ENTRY_W-1:0] fill_entry,
  input logic [1:0][ADDR_W-1:SET_LSB] fill_addr,

  // configuration
  input logic traffic_idle,
  output logic config_idle,
  input logic table_write_request,
  input logic [SET_W-1:0] table_write_set,
  input logic [1:0] table_write_way,
  input logic [63:0] table_write_word,
  input logic table_write_valid,
  input logic [1:0] table_write_hash,
  input logic table_clear_request,
  output logic clear_done,

  // read lookup result
  output logic read_result_valid,
  output logic read_result_probe,
  output logic [READ_TAG_W-1:0] read_result_tag,
  output logic read_result_remapped,
  output logic read_result_uncorrectable,
  output logic [POINTER_W-1:0] read_result_pointer,
  output logic [2:0] read_result_spare_offset,

  // deferred lookup results
  output logic [1:0] deferred_result_valid,
  output logic [1:0][ENTRY_W-1:0] deferred_result_entry,
  output logic [1:0] deferred_result_remapped,
  output logic [1:0][POINTER_W-1:0] deferred_result_pointer
);

  logic advance;
  assign advance = ~hold;

  // valid bit and tag hash of every way
  logic [SETS-1:0][WAYS-1:0] way_valid_q;
  logic [SETS-1:0][WAYS-1:0][1:0] way_hash_q;
  logic state_write;
  logic [SET_W-1:0] state_set;
  logic [WAYS-1:0] state_mask;
  logic state_valid;
  logic [1:0] state_hash;

  always_ff @(posedge clk) begin
    if (advance && state_write) begin
      for (int w = 0; w < WAYS; w++) begin
        if (state_mask[w]) begin
          way_valid_q[state_set][w] <= state_valid;
          way_hash_q[state_set][w] <= state_hash;
        end
      end
    end
  end

  // row 0 candidate ways
  logic [WAYS-1:0] read_cand;
  logic [WAYS-1:0] write_cand;
  logic [SET_W-1:0] read_set;
  logic [SET_W-1:0] write_set;
  logic [1:0] read_hash;
  logic [1:0] write_hash;

  assign read_set = read_addr[SET_LSB +: SET_W];
  assign write_set = write_addr[SET_LSB +: SET_W];
  assign read_hash = tag_hash(read_addr[TAG_LSB +: TAG_W]);
  assign write_hash = tag_hash(write_addr[TAG_LSB +: TAG_W]);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      read_cand[w] = way_valid_q[read_set][w] & (way_hash_q[read_set][w] == read_hash);
      write_cand[w] = way_valid_q[write_set][w] & (way_hash_q[write_set][w] == write_hash);
    end
  end

  assign write_lookup_needed = |write_cand;

  // station 1
  logic l1_read_valid_q;
  logic [READ_TAG_W-1:0] l1_read_tag_q;
  logic [ADDR_W-1:3] l1_read_addr_q;
  logic l1_read_forward_q;
  logic [WAYS-1:0] l1_read_cand_q;
  logic l1_push_q;
  logic [ENTRY_W-1:0] l1_push_entry_q;
  logic [WAYS-1:0] l1_push_cand_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      l1_read_valid_q <= 1'b0;
      l1_push_q <= 1'b0;
    end
    else if (advance) begin
      l1_read_valid_q <= take & read_valid;
      l1_push_q <= take & write_new & (|write_cand);
    end
  end

  always_ff @(posedge clk) begin
    if (advance && take) begin
      l1_read_tag_q <= read_tag;
      l1_read_addr_q <= read_addr;
      l1_read_forward_q <= read_forward;
      l1_read_cand_q <= read_cand;
      l1_push_entry_q <= write_entry;
      l1_push_cand_q <= write_cand;
    end
  end

  // deferred lookups of writes, oldest first
  logic [ENTRIES-1:0][ENTRY_W-1:0] fifo_entry_q;
  logic [ENTRIES-1:0][WAYS-1:0] fifo_cand_q;
  logic [ENTRY_W-1:0] head_q;
  logic [ENTRY_W-1:0] tail_q;
  logic [ENTRY_W:0] count_q;
  logic [ENTRY_W-1:0] head_next;
  logic [1:0] pops;

  function automatic logic [ENTRY_W-1:0] wrap_next(input logic [ENTRY_W-1:0] index);
    if (index == ENTRY_W'(ENTRIES - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  assign head_next = wrap_next(head_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end
    else if (advance) begin
      if (l1_push_q) begin
        tail_q <= wrap_next(tail_q);
      end
      if (pops == 2'd2) begin
        head_q <= wrap_next(head_next);
      end
      else if (pops == 2'd1) begin
        head_q <= head_next;
      end
      count_q <= count_q + (ENTRY_W + 1)'(l1_push_q) - (ENTRY_W + 1)'(pops);
    end
  end

  always_ff @(posedge clk) begin
    if (advance && l1_push_q) begin
      fifo_entry_q[tail_q] <= l1_push_entry_q;
      fifo_cand_q[tail_q] <= l1_push_cand_q;
    end
  end

  // window of the four oldest deferred lookups, any two of which may run in a cycle
  // Empty slots are filled from the queue head in order, and an age matrix keeps their
  // order. A slot that runs is filled again only in the next cycle, which keeps the late
  // arbitration off the queue pointers.
  localparam int SLOTS = 4;

  logic [SLOTS-1:0] slot_valid_q;
  logic [SLOTS-1:0][ENTRY_W-1:0] slot_entry_q;
  logic [SLOTS-1:0][WAYS-1:0] slot_cand_q;
  logic [SLOTS-1:0][ADDR_W-1:SET_LSB] slot_addr_q;
  logic [SLOTS-1:0][SLOTS-1:0] slot_older_q;
  logic [SLOTS-1:0] slot_go;
  logic [SLOTS-1:0] fill_head;
  logic [SLOTS-1:0] fill_next;

  function automatic logic [SLOTS-1:0] lowest_slot(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] onehot;
    logic found;
    onehot = '0;
    found = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (bits[i] && !found) begin
        onehot[i] = 1'b1;
        found = 1'b1;
      end
    end
    return onehot;
  endfunction

  assign fill_head = (count_q != '0) ? lowest_slot(~slot_valid_q) : '0;
  assign fill_next = (count_q > (ENTRY_W + 1)'(1)) ? lowest_slot(~slot_valid_q & ~lowest_slot(~slot_valid_q)) : '0;
  assign pops = 2'(|fill_head) + 2'(|fill_next);

  // a filled slot is younger than every slot it finds, and the head is older than the next
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid_q <= '0;
    end
    else if (advance) begin
      slot_valid_q <= (slot_valid_q & ~slot_go) | fill_head | fill_next;
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (i != j && (fill_head[j] || fill_next[j])) begin
            slot_older_q[i][j] <= ~(fill_head[i] | fill_next[i]) | (fill_head[i] & fill_next[j]);
          end
          else if (i != j && (fill_head[i] || fill_next[i])) begin
            slot_older_q[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // the buffer gives the address of each queue head as it is read
  assign fill_entry[0] = fifo_entry_q[head_q];
  assign fill_entry[1] = fifo_entry_q[head_next];

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (advance && (fill_head[i] || fill_next[i])) begin
        slot_entry_q[i] <= fill_next[i] ? fill_entry[1] : fill_entry[0];
        slot_cand_q[i] <= fill_next[i] ? fifo_cand_q[head_next] : fifo_cand_q[head_q];
        slot_addr_q[i] <= fill_next[i] ? fill_addr[1] : fill_addr[0];
      end
    end
  end

  // clear after reset, and the table clear of a configuration packet
  // The set count wraps to 0 at the end of each clear, so a table clear starts
  // from set 0 as the clear after reset does.
  logic clear_active_q;
  logic [SET_W-1:0] clear_set_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_active_q <= 1'b1;
      clear_set_q <= '0;
    end
    else if (advance && clear_active_q) begin
      clear_set_q <= clear_set_q + 1'b1;
      if (clear_set_q == SET_W'(SETS - 1)) begin
        clear_active_q <= 1'b0;
      end
    end
    else if (advance && table_clear_request && config_idle) begin
      clear_active_q <= 1'b1;
    end
  end

  assign clear_done = ~clear_active_q;

  // scrub register
  logic scrub_valid_q;
  logic [SET_W-1:0] scrub_set_q;
  logic [WAYS-1:0] scrub_mask_q;
  logic [WAYS-1:0][ENTRY_USED_W-1:0] scrub_data_q;
  logic [WAYS-1:0][63:0] scrub_word;

  for (genvar w = 0; w < WAYS; w++) begin : scrub_encode
    rmc_secded_enc encoder (
      .data({(ENTRY_DATA_W - ENTRY_USED_W)'(0), scrub_data_q[w]}),
      .word(scrub_word[w])
    );
  end

  // arbitration of the four macros
  // Lookups take their macros first, and a scrub write takes only macros that no lookup
  // uses in that cycle. The clear and a table write run only while no lookup is in flight.
  logic l2_busy;
  logic l3_busy;
  logic l4_remapped;
  logic table_go;
  logic scrub_go;
  logic [WAYS-1:0] read_use;
  logic [WAYS-1:0] lookup_use;
  logic [WAYS-1:0] scrub_use;
  logic [WAYS-1:0] table_use;

  // A configuration packet waits for every lookup of earlier slots. It also waits until the
  // earlier remapped reads are answered and the slice updates of earlier writes are written,
  // since a new pointer can give their spare line to another page.
  assign config_idle = traffic_idle & ~l4_remapped & ~clear_active_q & (count_q == '0) & (slot_valid_q == '0) & ~l1_push_q & ~l1_read_valid_q & ~l2_busy & ~l3_busy;
  assign table_go = table_write_request & config_idle;
  assign read_use = l1_read_valid_q ? l1_read_cand_q : '0;
  assign table_use = table_go ? (WAYS'(1) << table_write_way) : '0;

  // The oldest slot whose macros are free of the read runs first. The next oldest runs as
  // well when its macros are also free of the first, so a blocked older lookup stops no
  // younger one.
  logic [SLOTS-1:0][SLOTS-1:0] overlap;
  logic [SLOTS-1:0] can_first;
  logic [SLOTS-1:0] first;
  logic [SLOTS-1:0] can_second;
  logic [SLOTS-1:0] second;
  logic [WAYS-1:0] first_use;
  logic [WAYS-1:0] second_use;

  function automatic logic [SLOTS-1:0] oldest_slot(input logic [SLOTS-1:0] ready, input logic [SLOTS-1:0][SLOTS-1:0] older);
    logic [SLOTS-1:0] onehot;
    for (int i = 0; i < SLOTS; i++) begin
      onehot[i] = ready[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (j != i) begin
          onehot[i] = onehot[i] & ~(ready[j] & older[j][i]);
        end
      end
    end
    return onehot;
  endfunction

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        overlap[i][j] = (j != i) & ((slot_cand_q[i] & slot_cand_q[j]) != '0);
      end
      can_first[i] = slot_valid_q[i] & ((slot_cand_q[i] & read_use) == '0);
    end
    first = oldest_slot(can_first, slot_older_q);
    for (int i = 0; i < SLOTS; i++) begin
      can_second[i] = can_first[i] & ~first[i] & ((first & overlap[i]) == '0);
    end
    second = oldest_slot(can_second, slot_older_q);
    first_use = '0;
    second_use = '0;
    for (int i = 0; i < SLOTS; i++) begin
      first_use = first_use | (first[i] ? slot_cand_q[i] : '0);
      second_use = second_use | (second[i] ? slot_cand_q[i] : '0);
    end
  end

  assign slot_go = first | second;
  assign lookup_use = read_use | first_use | second_use;
  assign scrub_go = scrub_valid_q & ~clear_active_q & ~table_go & ((scrub_mask_q & lookup_use) == '0);
  assign scrub_use = scrub_go ? scrub_mask_q : '0;

  assign state_write = clear_active_q | table_go;
  assign state_set = clear_active_q ? clear_set_q : table_write_set;
  assign state_mask = clear_active_q ? '1 : table_use;
  assign state_valid = ~clear_active_q & table_write_valid;
  assign state_hash = clear_active_q ? 2'b00 : table_write_hash;

  logic [WAYS-1:0][63:0] macro_rdata;

  for (genvar w = 0; w < WAYS; w++) begin : way
    logic ce;
    logic we;
    logic [SET_W-1:0] addr;
    logic [63:0] wdata;

    // the slot that owns the macro, if any, with the scrub's set as the idle address
    logic [SLOTS-1:0] own;
    logic [SET_W-1:0] slot_set;

    always_comb begin
      slot_set = '0;
      for (int i = 0; i < SLOTS; i++) begin
        own[i] = slot_go[i] & slot_cand_q[i][w];
        slot_set = slot_set | (own[i] ? slot_addr_q[i][SET_LSB +: SET_W] : '0);
      end
    end

    always_comb begin
      if (clear_active_q) begin
        addr = clear_set_q;
      end
      else if (table_use[w]) begin
        addr = table_write_set;
      end
      else if (read_use[w]) begin
        addr = l1_read_addr_q[SET_LSB +: SET_W];
      end
      else if (own != '0) begin
        addr = slot_set;
      end
      else begin
        addr = scrub_set_q;
      end
    end

    assign we = clear_active_q | table_use[w] | scrub_use[w];
    assign ce = we | lookup_use[w];
    assign wdata = clear_active_q ? 64'd0 : (table_use[w] ? table_write_word : scrub_word[w]);

    rmc_sram_256x64 ram (
      .clk(clk),
      .hold(hold),
      .ce(ce),
      .we(we),
      .addr(addr),
      .wdata(wdata),
      .rdata(macro_rdata[w])
    );
  end

  // scrub register load and release
  logic scrub_load;
  logic [SET_W-1:0] scrub_load_set;
  logic [WAYS-1:0] scrub_load_mask;
  logic [WAYS-1:0][ENTRY_USED_W-1:0] fixed;

  always_ff @(posedge clk) begin
    if (reset) begin
      scrub_valid_q <= 1'b0;
    end
    else if (advance) begin
      if (scrub_load) begin
        scrub_valid_q <= 1'b1;
      end
      else if (scrub_go) begin
        scrub_valid_q <= 1'b0;
      end
      else if (table_go && scrub_set_q == table_write_set && (scrub_mask_q & ~table_use) == '0) begin
        scrub_valid_q <= 1'b0;
      end
    end
  end

  // A table clear starts only with no lookup in flight, so a waiting scrub is
  // written in that cycle, ahead of the clear's first set, and never after it.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) $fell(clear_active_q) |-> !scrub_valid_q);

  // a table write after the lookup takes the place of the scrub for its way
  always_ff @(posedge clk) begin
    if (advance) begin
      if (scrub_load) begin
        scrub_set_q <= scrub_load_set;
        scrub_mask_q <= scrub_load_mask;
        scrub_data_q <= fixed;
      end
      else if (table_go && scrub_set_q == table_write_set) begin
        scrub_mask_q <= scrub_mask_q & ~table_use;
      end
    end
  end

  // station 2, syndromes
  logic l2_read_valid_q;
  logic [READ_TAG_W-1:0] l2_read_tag_q;
  logic [ADDR_W-1:3] l2_read_addr_q;
  logic l2_read_forward_q;
  logic [1:0] l2_deferred_valid_q;
  logic [1:0][ENTRY_W-1:0] l2_deferred_entry_q;
  logic [1:0][ADDR_W-1:SET_LSB] l2_deferred_addr_q;
  logic [2:0][WAYS-1:0] l2_use_q;
  logic [1:0][ENTRY_W-1:0] go_entry;
  logic [1:0][ADDR_W-1:SET_LSB] go_addr;

  // the read is lookup 0, the first and second slot chosen are lookups 1 and 2
  always_comb begin
    go_entry = '0;
    go_addr = '0;
    for (int i = 0; i < SLOTS; i++) begin
      go_entry[0] = go_entry[0] | (first[i] ? slot_entry_q[i] : '0);
      go_entry[1] = go_entry[1] | (second[i] ? slot_entry_q[i] : '0);
      go_addr[0] = go_addr[0] | (first[i] ? slot_addr_q[i] : '0);
      go_addr[1] = go_addr[1] | (second[i] ? slot_addr_q[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      l2_read_valid_q <= 1'b0;
      l2_deferred_valid_q <= '0;
      l2_use_q <= '0;
    end
    else if (advance) begin
      l2_read_valid_q <= l1_read_valid_q;
      l2_deferred_valid_q <= {|second, |first};
      l2_use_q <= {second_use, first_use, read_use};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      l2_read_tag_q <= l1_read_tag_q;
      l2_read_addr_q <= l1_read_addr_q;
      l2_read_forward_q <= l1_read_forward_q;
      l2_deferred_entry_q <= go_entry;
      l2_deferred_addr_q <= go_addr;
    end
  end

  assign l2_busy = l2_read_valid_q | (|l2_deferred_valid_q);

  logic [WAYS-1:0][5:0] syndrome;
  logic [WAYS-1:0] odd;
  logic [WAYS-1:0][ENTRY_USED_W-1:0] raw;

  for (genvar w = 0; w < WAYS; w++) begin : check
    rmc_secded_dec decoder (
      .word(macro_rdata[w]),
      .syndrome(syndrome[w]),
      .odd(odd[w])
    );

    for (genvar i = 0; i < ENTRY_USED_W; i++) begin : pick
      assign raw[w][i] = macro_rdata[w][data_position(i)];
    end
  end

  // station 3, correction and compare
  logic l3_read_valid_q;
  logic [READ_TAG_W-1:0] l3_read_tag_q;
  logic [ADDR_W-1:3] l3_read_addr_q;
  logic l3_read_forward_q;
  logic [1:0] l3_deferred_valid_q;
  logic [1:0][ENTRY_W-1:0] l3_deferred_entry_q;
  logic [1:0][ADDR_W-1:SET_LSB] l3_deferred_addr_q;
  logic [2:0][WAYS-1:0] l3_use_q;
  logic [WAYS-1:0][5:0] l3_syndrome_q;
  logic [WAYS-1:0] l3_odd_q;
  logic [WAYS-1:0][ENTRY_USED_W-1:0] l3_raw_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      l3_read_valid_q <= 1'b0;
      l3_deferred_valid_q <= '0;
      l3_use_q <= '0;
    end
    else if (advance) begin
      l3_read_valid_q <= l2_read_valid_q;
      l3_deferred_valid_q <= l2_deferred_valid_q;
      l3_use_q <= l2_use_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      l3_read_tag_q <= l2_read_tag_q;
      l3_read_addr_q <= l2_read_addr_q;
      l3_read_forward_q <= l2_read_forward_q;
      l3_deferred_entry_q <= l2_deferred_entry_q;
      l3_deferred_addr_q <= l2_deferred_addr_q;
      l3_syndrome_q <= syndrome;
      l3_odd_q <= odd;
      l3_raw_q <= raw;
    end
  end

  assign l3_busy = l3_read_valid_q | (|l3_deferred_valid_q);

  logic [WAYS-1:0] single;
  logic [WAYS-1:0] double;
  logic [2:0][WAYS-1:0] hit;
  logic [2:0][ADDR_W-1:SET_LSB] lookup_addr;
  logic [2:0] lookup_remapped;
  logic [2:0] lookup_uncorrectable;
  logic [2:0][POINTER_W-1:0] lookup_pointer;
  logic [2:0][WAYS-1:0] lookup_single;

  assign lookup_addr[0] = l3_read_addr_q[ADDR_W-1:SET_LSB];
  assign lookup_addr[1] = l3_deferred_addr_q[0];
  assign lookup_addr[2] = l3_deferred_addr_q[1];

  for (genvar w = 0; w < WAYS; w++) begin : compare
    logic [TAG_W-1:0] owner_tag;
    logic match;

    rmc_secded_fix fixer (
      .raw(l3_raw_q[w]),
      .syndrome(l3_syndrome_q[w]),
      .odd(l3_odd_q[w]),
      .fixed(fixed[w]),
      .single(single[w]),
      .double(double[w])
    );

    // each macro serves one lookup, and a word with a two-bit error never hits
    always_comb begin
      if (l3_use_q[1][w]) begin
        owner_tag = lookup_addr[1][TAG_LSB +: TAG_W];
      end
      else if (l3_use_q[2][w]) begin
        owner_tag = lookup_addr[2][TAG_LSB +: TAG_W];
      end
      else begin
        owner_tag = lookup_addr[0][TAG_LSB +: TAG_W];
      end
    end

    assign match = ~double[w] & fixed[w][ENTRY_VALID_BIT] & (fixed[w][TAG_W-1:0] == owner_tag);

    for (genvar x = 0; x < 3; x++) begin : lookup
      assign hit[x][w] = l3_use_q[x][w] & match;
    end
  end

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      lookup_remapped[x] = 1'b0;
      lookup_pointer[x] = '0;
      lookup_single[x] = '0;
      lookup_uncorrectable[x] = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        lookup_single[x][w] = l3_use_q[x][w] & single[w];
        if (hit[x][w]) begin
          lookup_remapped[x] = 1'b1;
          lookup_pointer[x] = lookup_pointer[x] | fixed[w][ENTRY_POINTER_LSB +: POINTER_W];
        end
        if (l3_use_q[x][w] && double[w]) begin
          lookup_uncorrectable[x] = 1'b1;
        end
      end
      lookup_uncorrectable[x] = lookup_uncorrectable[x] & ~lookup_remapped[x];
    end
  end

  // one scrub waits at a time, the read's first
  always_comb begin
    scrub_load = 1'b0;
    scrub_load_set = lookup_addr[0][SET_LSB +: SET_W];
    scrub_load_mask = lookup_single[0];
    if (!scrub_valid_q) begin
      if (l3_read_valid_q && lookup_single[0] != '0) begin
        scrub_load = 1'b1;
      end
      else if (l3_deferred_valid_q[0] && lookup_single[1] != '0) begin
        scrub_load = 1'b1;
        scrub_load_set = lookup_addr[1][SET_LSB +: SET_W];
        scrub_load_mask = lookup_single[1];
      end
      else if (l3_deferred_valid_q[1] && lookup_single[2] != '0) begin
        scrub_load = 1'b1;
        scrub_load_set = lookup_addr[2][SET_LSB +: SET_W];
        scrub_load_mask = lookup_single[2];
      end
    end
  end

  // station 4, results
  logic l4_read_valid_q;
  logic l4_read_probe_q;
  logic [READ_TAG_W-1:0] l4_read_tag_q;
  logic l4_read_remapped_q;
  logic l4_read_uncorrectable_q;
  logic [POINTER_W-1:0] l4_read_pointer_q;
  logic [2:0] l4_read_offset_q;
  logic [1:0] l4_deferred_valid_q;
  logic [1:0][ENTRY_W-1:0] l4_deferred_entry_q;
  logic [1:0] l4_deferred_remapped_q;
  logic [1:0][POINTER_W-1:0] l4_deferred_pointer_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      l4_read_valid_q <= 1'b0;
      l4_read_probe_q <= 1'b0;
      l4_deferred_valid_q <= '0;
    end
    else if (advance) begin
      l4_read_valid_q <= l3_read_valid_q;
      l4_read_probe_q <= l3_read_valid_q & lookup_remapped[0] & ~l3_read_forward_q;
      l4_deferred_valid_q <= l3_deferred_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      l4_read_tag_q <= l3_read_tag_q;
      l4_read_remapped_q <= lookup_remapped[0];
      l4_read_uncorrectable_q <= lookup_uncorrectable[0];
      l4_read_pointer_q <= lookup_pointer[0];
      l4_read_offset_q <= l3_read_addr_q[5:3];
      l4_deferred_entry_q <= l3_deferred_entry_q;
      l4_deferred_remapped_q <= lookup_remapped[2:1];
      l4_deferred_pointer_q <= lookup_pointer[2:1];
    end
  end

  // a remapped result in the last station, which the idle flags see only from the next cycle
  assign l4_remapped = (l4_read_valid_q & l4_read_remapped_q) | (|(l4_deferred_valid_q & l4_deferred_remapped_q));
  assign read_result_valid = l4_read_valid_q;
  assign read_result_probe = l4_read_probe_q;
  assign read_result_tag = l4_read_tag_q;
  assign read_result_remapped = l4_read_remapped_q;
  assign read_result_uncorrectable = l4_read_uncorrectable_q;
  assign read_result_pointer = l4_read_pointer_q;
  assign read_result_spare_offset = l4_read_offset_q;
  assign deferred_result_valid = l4_deferred_valid_q;
  assign deferred_result_entry = l4_deferred_entry_q;
  assign deferred_result_remapped = l4_deferred_remapped_q;
  assign deferred_result_pointer = l4_deferred_pointer_q;

  // the deferred lookup queue is read at head_q and head_next, which must stay in range
  assert property (@(posedge clk) disable iff (reset !== 1'b0) head_q < ENTRIES);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) head_next < ENTRIES);
endmodule
