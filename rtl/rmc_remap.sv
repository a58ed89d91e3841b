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
  output logic config_idle,
  input logic table_write_request,
  input logic [SET_W-1:0] table_write_set,
  input logic [1:0] table_write_way,
  input logic [63:0] table_write_word,
  input logic table_write_valid,
  input logic [1:0] table_write_hash,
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

  localparam int OWNER_NONE = 0;
  localparam int OWNER_READ = 1;
  localparam int OWNER_A = 2;
  localparam int OWNER_B = 3;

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

  // two oldest deferred lookups
  logic [1:0] slot_valid_q;
  logic [1:0][ENTRY_W-1:0] slot_entry_q;
  logic [1:0][WAYS-1:0] slot_cand_q;
  logic [1:0][ADDR_W-1:SET_LSB] slot_addr_q;
  logic older_slot_q;
  logic [1:0] slot_go;
  logic [1:0] slot_free;
  logic [1:0] slot_fill;
  logic [1:0] slot_from_next;
  logic older_slot_next;

  assign slot_free = ~slot_valid_q | slot_go;

  always_comb begin
    slot_fill = '0;
    slot_from_next = '0;
    older_slot_next = older_slot_q;
    pops = 2'd0;
    if (slot_free == 2'b11) begin
      older_slot_next = 1'b0;
      if (count_q != '0) begin
        slot_fill[0] = 1'b1;
        pops = 2'd1;
      end
      if (count_q > (ENTRY_W + 1)'(1)) begin
        slot_fill[1] = 1'b1;
        slot_from_next[1] = 1'b1;
        pops = 2'd2;
      end
    end
    else if (slot_free != 2'b00) begin
      older_slot_next = slot_free[0];
      if (count_q != '0) begin
        slot_fill = slot_free;
        pops = 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid_q <= '0;
      older_slot_q <= 1'b0;
    end
    else if (advance) begin
      slot_valid_q <= ~slot_free | slot_fill;
      older_slot_q <= older_slot_next;
    end
  end

  // a slot's address is read from the buffer as the slot is filled
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      fill_entry[k] = fifo_entry_q[slot_from_next[k] ? head_next : head_q];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (advance && slot_fill[k]) begin
        slot_entry_q[k] <= fill_entry[k];
        slot_cand_q[k] <= fifo_cand_q[slot_from_next[k] ? head_next : head_q];
        slot_addr_q[k] <= fill_addr[k];
      end
    end
  end

  // clear after reset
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
  logic l2_busy;
  logic l3_busy;
  logic table_go;
  logic scrub_go;
  logic [WAYS-1:0] read_use;
  logic [WAYS-1:0] scrub_use;
  logic [WAYS-1:0] table_use;
  logic [WAYS-1:0] busy_first;

  // a configuration packet waits for every lookup of earlier slots
  assign config_idle = ~clear_active_q & (count_q == '0) & (slot_valid_q == '0) & ~l1_push_q & ~l1_read_valid_q & ~l2_busy & ~l3_busy;
  assign table_go = table_write_request & config_idle;
  assign read_use = l1_read_valid_q ? l1_read_cand_q : '0;
  assign scrub_go = scrub_valid_q & ~clear_active_q & ~table_go & ((scrub_mask_q & read_use) == '0);
  assign scrub_use = scrub_go ? scrub_mask_q : '0;
  assign table_use = table_go ? (WAYS'(1) << table_write_way) : '0;
  assign busy_first = read_use | scrub_use | table_use;

  // a blocked older lookup does not stop the younger one
  always_comb begin
    logic first_go;
    logic second_go;
    first_go = slot_valid_q[older_slot_q] & ~clear_active_q & ~table_go & ((slot_cand_q[older_slot_q] & busy_first) == '0);
    second_go = slot_valid_q[~older_slot_q] & ~clear_active_q & ~table_go & ((slot_cand_q[~older_slot_q] & (busy_first | (first_go ? slot_cand_q[older_slot_q] : '0))) == '0);
    slot_go[older_slot_q] = first_go;
    slot_go[~older_slot_q] = second_go;
  end

  assign state_write = clear_active_q | table_go;
  assign state_set = clear_active_q ? clear_set_q : table_write_set;
  assign state_mask = clear_active_q ? '1 : table_use;
  assign state_valid = ~clear_active_q & table_write_valid;
  assign state_hash = clear_active_q ? 2'b00 : table_write_hash;

  logic [WAYS-1:0][1:0] owner;
  logic [WAYS-1:0][63:0] macro_rdata;

  for (genvar w = 0; w < WAYS; w++) begin : way
    logic ce;
    logic we;
    logic [SET_W-1:0] addr;
    logic [63:0] wdata;

    always_comb begin
      owner[w] = 2'(OWNER_NONE);
      if (read_use[w]) begin
        owner[w] = 2'(OWNER_READ);
      end
      else if (slot_go[0] && slot_cand_q[0][w]) begin
        owner[w] = 2'(OWNER_A);
      end
      else if (slot_go[1] && slot_cand_q[1][w]) begin
        owner[w] = 2'(OWNER_B);
      end
    end

    always_comb begin
      if (clear_active_q) begin
        addr = clear_set_q;
      end
      else if (table_use[w]) begin
        addr = table_write_set;
      end
      else if (scrub_use[w]) begin
        addr = scrub_set_q;
      end
      else if (owner[w] == 2'(OWNER_READ)) begin
        addr = l1_read_addr_q[SET_LSB +: SET_W];
      end
      else if (owner[w] == 2'(OWNER_A)) begin
        addr = slot_addr_q[0][SET_LSB +: SET_W];
      end
      else begin
        addr = slot_addr_q[1][SET_LSB +: SET_W];
      end
    end

    assign we = clear_active_q | table_use[w] | scrub_use[w];
    assign ce = we | (owner[w] != 2'(OWNER_NONE));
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
  logic [WAYS-1:0][1:0] l2_owner_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      l2_read_valid_q <= 1'b0;
      l2_deferred_valid_q <= '0;
      l2_owner_q <= '0;
    end
    else if (advance) begin
      l2_read_valid_q <= l1_read_valid_q;
      l2_deferred_valid_q <= slot_go;
      l2_owner_q <= owner;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      l2_read_tag_q <= l1_read_tag_q;
      l2_read_addr_q <= l1_read_addr_q;
      l2_read_forward_q <= l1_read_forward_q;
      l2_deferred_entry_q <= slot_entry_q;
      l2_deferred_addr_q <= slot_addr_q;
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
  logic [WAYS-1:0][1:0] l3_owner_q;
  logic [WAYS-1:0][5:0] l3_syndrome_q;
  logic [WAYS-1:0] l3_odd_q;
  logic [WAYS-1:0][ENTRY_USED_W-1:0] l3_raw_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      l3_read_valid_q <= 1'b0;
      l3_deferred_valid_q <= '0;
      l3_owner_q <= '0;
    end
    else if (advance) begin
      l3_read_valid_q <= l2_read_valid_q;
      l3_deferred_valid_q <= l2_deferred_valid_q;
      l3_owner_q <= l2_owner_q;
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
  logic [WAYS-1:0] hit;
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

    rmc_secded_fix fixer (
      .raw(l3_raw_q[w]),
      .syndrome(l3_syndrome_q[w]),
      .odd(l3_odd_q[w]),
      .fixed(fixed[w]),
      .single(single[w]),
      .double(double[w])
    );

    always_comb begin
      case (l3_owner_q[w])
        2'(OWNER_A): owner_tag = lookup_addr[1][TAG_LSB +: TAG_W];
        2'(OWNER_B): owner_tag = lookup_addr[2][TAG_LSB +: TAG_W];
        default: owner_tag = lookup_addr[0][TAG_LSB +: TAG_W];
      endcase
    end

    assign hit[w] = (l3_owner_q[w] != 2'(OWNER_NONE)) & fixed[w][ENTRY_VALID_BIT] & (fixed[w][TAG_W-1:0] == owner_tag);
  end

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      lookup_remapped[x] = 1'b0;
      lookup_pointer[x] = '0;
      lookup_single[x] = '0;
      lookup_uncorrectable[x] = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        if (l3_owner_q[w] == 2'(x + 1)) begin
          lookup_single[x][w] = single[w];
          if (hit[w]) begin
            lookup_remapped[x] = 1'b1;
            lookup_pointer[x] = lookup_pointer[x] | fixed[w][ENTRY_POINTER_LSB +: POINTER_W];
          end
          if (double[w]) begin
            lookup_uncorrectable[x] = 1'b1;
          end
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

endmodule
