module rmc
  import rmc_pkg::*;
#(
  parameter int WCB_ENTRIES = 24
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  // scan chains are stitched by the layout flow, so the inputs have no load in RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  input logic west_req_valid,
  output logic west_req_ready,
  input logic [BEAT_W-1:0] west_req_data,
  input logic west_wr_valid,
  output logic west_wr_ready,
  input logic [CODE_W-1:0] west_wr_data,
  output logic west_rsp_valid,
  input logic west_rsp_ready,
  output logic [CODE_W-1:0] west_rsp_data,
  output logic [READ_TAG_W-1:0] west_rsp_tag,
  output logic [1:0] west_rsp_status,

  output logic east_cmd_valid,
  input logic east_cmd_ready,
  output logic [BEAT_W-1:0] east_cmd_data,
  output logic east_wr_valid,
  input logic east_wr_ready,
  output logic [LINE_W-1:0] east_wr_data,
  input logic east_ret_valid,
  output logic east_ret_ready,
  input logic [LINE_W-1:0] east_ret_data,
  input logic [EAST_TAG_W-1:0] east_ret_tag,
  output logic east_replay_valid,
  input logic east_replay_ready,
  output logic [READ_TAG_W-1:0] east_replay_tag,
  input logic east_idle
);

  localparam int ENTRY_W = $clog2(WCB_ENTRIES);
  localparam int WEST_SKID_W = 1 + BEAT_W + CODE_W;
  localparam int EAST_SKID_W = EAST_TAG_W + LINE_W;
  localparam int RESPONSE_W = READ_TAG_W + 2 + CODE_W;
  localparam int COMMAND_W = 1 + BEAT_W + LINE_W;

  assign scan_out = '0;

  // reset and hold
  logic port_reset;
  logic reset;
  logic hold;
  logic response_full;
  logic command_full;
  logic replay_full;

  rmc_reset_sync reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .port_reset(port_reset),
    .reset(reset)
  );

  // every unit waits while an output register is full
  assign hold = response_full | command_full | replay_full;

  // west skid
  logic west_open;
  logic beat_valid;
  logic beat_write;
  logic [BEAT_W-1:0] beat;
  logic [CODE_W-1:0] beat_data;
  logic take;
  logic pop;
  logic west_ready;
  logic west_empty_next;
  logic config_arrival;

  rmc_skid #(
    .WIDTH(WEST_SKID_W)
  ) west_skid (
    .clk(clk),
    .port_reset(port_reset),
    .reset(reset),
    .scan_en(scan_en),
    .enable(west_open),
    .in_valid(west_req_valid),
    .in_ready(west_ready),
    .in_data({west_req_data[WR_VALID_BIT] & west_wr_valid, west_req_data, west_wr_data}),
    .out_valid(beat_valid),
    .out_data({beat_write, beat, beat_data}),
    .out_pop(pop),
    .empty_next(west_empty_next)
  );

  assign west_req_ready = west_ready;
  assign west_wr_ready = west_ready;

  // a table, base or clear packet taken at this edge closes the port from the next cycle
  assign config_arrival = west_req_valid & west_ready & (west_req_data[KIND_LSB +: 2] == KIND_CONFIG) & (west_req_data[OP_LSB +: 4] <= OP_CLEAR);

  // east skid
  logic return_valid;
  logic [EAST_TAG_W-1:0] return_tag;
  logic [LINE_W-1:0] return_line;
  logic return_pop;
  logic return_open;
  logic east_ready;
  logic east_empty_next;

  rmc_skid #(
    .WIDTH(EAST_SKID_W)
  ) east_skid (
    .clk(clk),
    .port_reset(port_reset),
    .reset(reset),
    .scan_en(scan_en),
    .enable(return_open),
    .in_valid(east_ret_valid),
    .in_ready(east_ready),
    .in_data({east_ret_tag, east_ret_data}),
    .out_valid(return_valid),
    .out_data({return_tag, return_line}),
    .out_pop(return_pop),
    .empty_next(east_empty_next)
  );

  assign east_ret_ready = east_ready;

  // request pipeline
  logic clear_done;
  logic drained;
  logic drained_next;
  logic read_valid;
  logic [ADDR_W-1:0] read_addr;
  logic [READ_TAG_W-1:0] read_tag;
  logic write_valid;
  logic [ADDR_W-1:0] write_addr;
  logic free_room;
  logic read_forward;
  logic [ENTRY_W-1:0] read_entry;
  logic read_blocks;
  logic write_new;
  logic write_own;
  logic [ENTRY_W-1:0] write_entry;
  logic config_done;
  logic drain_pending;
  logic drain_more;
  logic own_drain_valid;
  logic [ENTRY_W-1:0] own_drain_entry;
  logic own_drain_granted;
  logic bubble_drain_request;
  logic bubble_drain_granted;
  logic [ADDR_W-1:0] bubble_drain_addr;
  logic spare_read_valid;
  logic spare_read_more;
  logic [CACHE_TAG_W-1:0] spare_read_tag;
  logic [CACHE_LINE_W-1:0] spare_read_line;
  logic spare_read_accept;
  logic spare_write_valid;
  logic [ADDR_W-1:0] spare_write_addr;
  logic spare_write_accept;
  logic spare_write_sent;
  logic [SPARE_W-1:0] spare_write_data;
  logic [LINE_W-1:0] drain_data;
  logic command_valid;
  logic [BEAT_W-1:0] command;
  logic command_write;
  logic [LINE_W-1:0] command_data;
  logic [3:0][ADDR_W-1:0] region_base;

  rmc_req_pipe #(
    .ENTRY_W(ENTRY_W)
  ) req_pipe (
    .clk(clk),
    .reset(reset),
    .hold(hold),
    .clear_done(clear_done),
    .east_idle(east_idle),
    .drained(drained),
    .drained_next(drained_next),
    .west_open(west_open),
    .config_arrival(config_arrival),
    .skid_empty_next(west_empty_next),
    .beat_valid(beat_valid),
    .beat(beat),
    .beat_write(beat_write),
    .take(take),
    .pop(pop),
    .read_valid(read_valid),
    .read_addr(read_addr),
    .read_tag(read_tag),
    .write_valid(write_valid),
    .write_addr(write_addr),
    .free_room(free_room),
    .write_own(write_own),
    .write_entry(write_entry),
    .config_done(config_done),
    .drain_pending(drain_pending),
    .drain_more(drain_more),
    .own_drain_valid(own_drain_valid),
    .own_drain_entry(own_drain_entry),
    .own_drain_granted(own_drain_granted),
    .bubble_drain_request(bubble_drain_request),
    .bubble_drain_granted(bubble_drain_granted),
    .bubble_drain_addr(bubble_drain_addr),
    .spare_read_valid(spare_read_valid),
    .spare_read_more(spare_read_more),
    .spare_read_tag(spare_read_tag),
    .spare_read_line(spare_read_line),
    .spare_read_accept(spare_read_accept),
    .spare_write_valid(spare_write_valid),
    .spare_write_addr(spare_write_addr),
    .spare_write_accept(spare_write_accept),
    .region_base(region_base),
    .drain_data(drain_data),
    .spare_write_data(spare_write_data),
    .spare_write_sent(spare_write_sent),
    .command_valid(command_valid),
    .command(command),
    .command_write(command_write),
    .command_data(command_data)
  );

  // configuration
  logic config_idle;
  logic table_write_request;
  logic [SET_W-1:0] table_write_set;
  logic [1:0] table_write_way;
  logic [63:0] table_write_word;
  logic table_write_valid;
  logic [1:0] table_write_hash;
  logic table_clear_request;

  rmc_cfg cfg (
    .clk(clk),
    .reset(reset),
    .hold(hold),
    .take(take),
    .kind(beat[KIND_LSB +: 2]),
    .op(beat[OP_LSB +: 4]),
    .packet(beat[52:0]),
    .done(config_done),
    .config_idle(config_idle),
    .table_write_request(table_write_request),
    .table_write_set(table_write_set),
    .table_write_way(table_write_way),
    .table_write_word(table_write_word),
    .table_write_valid(table_write_valid),
    .table_write_hash(table_write_hash),
    .table_clear_request(table_clear_request),
    .region_base(region_base)
  );

  // remap table
  logic remapped_idle;
  logic slices_idle;
  logic lookup_needed;
  logic result_valid;
  logic [READ_TAG_W-1:0] result_tag;
  logic result_remapped;
  logic result_uncorrectable;
  logic [POINTER_W-1:0] result_pointer;
  logic [2:0] result_offset;
  logic [1:0] deferred_valid;
  logic [1:0][ENTRY_W-1:0] deferred_entry;
  logic [1:0] deferred_remapped;
  logic [1:0][POINTER_W-1:0] deferred_pointer;
  logic [1:0][ENTRY_W-1:0] fill_entry;
  logic [1:0][ADDR_W-1:SET_LSB] fill_addr;
  logic read_probe;

  rmc_remap #(
    .ENTRIES(WCB_ENTRIES),
    .ENTRY_W(ENTRY_W)
  ) remap (
    .clk(clk),
    .reset(reset),
    .hold(hold),
    .read_addr(read_addr[ADDR_W-1:3]),
    .write_addr(write_addr[ADDR_W-1:SET_LSB]),
    .write_lookup_needed(lookup_needed),
    .take(take),
    .read_valid(read_valid),
    .read_tag(read_tag),
    .read_forward(read_forward),
    .write_new(write_new),
    .write_entry(write_entry),
    .fill_entry(fill_entry),
    .fill_addr(fill_addr),
    .traffic_idle(remapped_idle & slices_idle),
    .config_idle(config_idle),
    .table_write_request(table_write_request),
    .table_write_set(table_write_set),
    .table_write_way(table_write_way),
    .table_write_word(table_write_word),
    .table_write_valid(table_write_valid),
    .table_write_hash(table_write_hash),
    .table_clear_request(table_clear_request),
    .clear_done(clear_done),
    .read_result_valid(result_valid),
    .read_result_probe(read_probe),
    .read_result_tag(result_tag),
    .read_result_remapped(result_remapped),
    .read_result_uncorrectable(result_uncorrectable),
    .read_result_pointer(result_pointer),
    .read_result_spare_offset(result_offset),
    .deferred_result_valid(deferred_valid),
    .deferred_result_entry(deferred_entry),
    .deferred_result_remapped(deferred_remapped),
    .deferred_result_pointer(deferred_pointer)
  );

  // in-flight reads
  logic [READS-1:0] write_match;
  logic [READ_TAG_W-1:0] context_tag;
  logic context_forward;
  logic [ENTRY_W-1:0] context_entry;
  logic context_remapped;
  logic context_uncorrectable;
  logic context_has_line;
  logic [CACHE_LINE_W-1:0] context_line;
  logic [2:0] context_offset;
  logic [READ_TAG_W-1:0] answer_tag;
  logic answer_valid;
  logic answer_blocking;
  logic [ENTRY_W-1:0] answer_entry;
  logic read_has_line;
  logic [CACHE_LINE_W-1:0] read_line;
  logic [READ_TAG_W-1:0] wait_head_tag;
  logic [CACHE_TAG_W-1:0] wait_head_cache_tag;
  logic grant_valid;
  logic [READ_TAG_W-1:0] grant_tag;
  logic [CACHE_LINE_W-1:0] grant_line;

  rmc_inflight #(
    .ENTRY_W(ENTRY_W)
  ) inflight (
    .clk(clk),
    .reset(reset),
    .hold(hold),
    .take(take),
    .read_valid(read_valid),
    .read_tag(read_tag),
    .read_addr(read_addr),
    .read_forward(read_forward),
    .read_entry(read_entry),
    .read_blocks(read_blocks),
    .write_addr(write_addr),
    .write_new(write_new),
    .write_entry(write_entry),
    .write_match(write_match),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_remapped(result_remapped),
    .result_uncorrectable(result_uncorrectable),
    .result_has_line(read_has_line),
    .result_line(read_line),
    .result_pointer(result_pointer),
    .return_tag(context_tag),
    .return_forward(context_forward),
    .return_entry(context_entry),
    .return_remapped(context_remapped),
    .return_uncorrectable(context_uncorrectable),
    .return_has_line(context_has_line),
    .return_line(context_line),
    .return_offset(context_offset),
    .answer_tag(answer_tag),
    .answer_valid(answer_valid),
    .answer_blocking(answer_blocking),
    .answer_entry(answer_entry),
    .wait_tag(wait_head_tag),
    .wait_cache_tag(wait_head_cache_tag),
    .grant_valid(grant_valid),
    .grant_tag(grant_tag),
    .grant_line(grant_line),
    .remapped_idle(remapped_idle)
  );

  // write-combining buffer
  logic unblock_valid;
  logic [ENTRY_W-1:0] unblock_entry;
  logic forward_valid;
  logic [ENTRY_W-1:0] forward_entry;
  logic [LINE_W-1:0] forward_line;
  logic [SLICE_W-1:0] slice_data;
  logic update_valid;
  logic [ENTRY_W-1:0] update_entry;
  logic [5:0] update_offset;
  logic [POINTER_W-1:0] update_pointer;
  logic update_take;
  logic word_open;
  logic [CACHE_TAG_W-1:0] word_tag;
  logic word_half;
  logic join_valid;
  logic [ENTRY_W-1:0] join_entry;
  logic [1:0] join_slice;
  logic join_take;
  logic update_slice_read;
  logic [ENTRY_W-1:0] update_slice_entry;
  logic update_done;
  logic [ENTRY_W-1:0] update_done_entry;

  rmc_wcb #(
    .ENTRIES(WCB_ENTRIES),
    .ENTRY_W(ENTRY_W)
  ) wcb (
    .clk(clk),
    .reset(reset),
    .hold(hold),
    .take(take),
    .read_valid(read_valid),
    .read_addr(read_addr),
    .write_valid(write_valid),
    .write_addr(write_addr),
    .write_data(beat_data),
    .read_match(write_match),
    .lookup_needed(lookup_needed),
    .free_room(free_room),
    .read_forward(read_forward),
    .read_entry(read_entry),
    .read_blocks(read_blocks),
    .write_new(write_new),
    .write_own(write_own),
    .write_entry(write_entry),
    .config_done(config_done),
    .answer_valid(answer_valid),
    .answer_tag(answer_tag),
    .unblock_valid(unblock_valid),
    .unblock_entry(unblock_entry),
    .own_drain_valid(own_drain_valid),
    .own_drain_entry(own_drain_entry),
    .own_drain_granted(own_drain_granted),
    .bubble_drain_request(bubble_drain_request),
    .bubble_drain_granted(bubble_drain_granted),
    .bubble_drain_addr(bubble_drain_addr),
    .drain_data(drain_data),
    .drain_pending(drain_pending),
    .drain_more(drain_more),
    .forward_valid(forward_valid),
    .forward_entry(forward_entry),
    .forward_line(forward_line),
    .slice_data(slice_data),
    .lookup_entry(fill_entry),
    .lookup_addr(fill_addr),
    .deferred_result_valid(deferred_valid),
    .deferred_result_entry(deferred_entry),
    .deferred_result_remapped(deferred_remapped),
    .deferred_result_pointer(deferred_pointer),
    .update_valid(update_valid),
    .update_entry(update_entry),
    .update_offset(update_offset),
    .update_pointer(update_pointer),
    .update_take(update_take),
    .word_open(word_open),
    .word_tag(word_tag),
    .word_half(word_half),
    .join_valid(join_valid),
    .join_entry(join_entry),
    .join_slice(join_slice),
    .join_take(join_take),
    .update_slice_read(update_slice_read),
    .update_slice_entry(update_slice_entry),
    .update_done(update_done),
    .update_done_entry(update_done_entry),
    .slices_idle(slices_idle)
  );

  // check-symbol cache
  logic spare_arrival;
  logic second_fill;
  logic slice_read;
  logic [CACHE_LINE_W-1:0] slice_read_line;
  logic slice_read_word;
  logic fill;
  logic [CACHE_LINE_W-1:0] fill_line;
  logic [CACHE_WORD_W-1:0] fill_low;
  logic [CACHE_WORD_W-1:0] station_high;
  logic [CACHE_LINES-1:0] line_valid;
  logic [CACHE_WORD_W-1:0] cache_word;
  logic reader_done;
  logic [CACHE_LINE_W-1:0] reader_done_line;

  // a spare return taken at this edge pauses the return port for its second fill word,
  // unless it is dropped
  assign spare_arrival = east_ret_valid & east_ready & ~east_ret_tag[ETAG_RESERVED_BIT] & east_ret_tag[ETAG_SPARE_BIT] & drained_next;

  rmc_csc #(
    .ENTRY_W(ENTRY_W)
  ) csc (
    .clk(clk),
    .reset(reset),
    .hold(hold),
    .scan_en(scan_en),
    .region_base(region_base),
    .read_probe(read_probe),
    .read_probe_id(result_tag),
    .read_probe_tag({result_pointer, result_offset}),
    .read_has_line(read_has_line),
    .read_line(read_line),
    .wait_head_tag(wait_head_tag),
    .wait_head_cache_tag(wait_head_cache_tag),
    .grant_valid(grant_valid),
    .grant_tag(grant_tag),
    .grant_line(grant_line),
    .spare_arrival(spare_arrival),
    .return_empty_next(east_empty_next),
    .return_open(return_open),
    .second_fill(second_fill),
    .slice_read(slice_read),
    .slice_read_line(slice_read_line),
    .slice_read_word(slice_read_word),
    .fill(fill),
    .fill_line(fill_line),
    .fill_low(fill_low),
    .forward_busy(forward_valid),
    .fill_high(station_high),
    .line_valid(line_valid),
    .word_data(cache_word),
    .reader_done(reader_done),
    .reader_done_line(reader_done_line),
    .update_valid(update_valid),
    .update_entry(update_entry),
    .update_offset(update_offset),
    .update_pointer(update_pointer),
    .update_take(update_take),
    .word_open(word_open),
    .word_tag(word_tag),
    .word_half(word_half),
    .join_valid(join_valid),
    .join_entry(join_entry),
    .join_slice(join_slice),
    .join_take(join_take),
    .update_slice_read(update_slice_read),
    .update_slice_entry(update_slice_entry),
    .update_slice(slice_data),
    .update_done(update_done),
    .update_done_entry(update_done_entry),
    .spare_read_valid(spare_read_valid),
    .spare_read_more(spare_read_more),
    .spare_read_tag(spare_read_tag),
    .spare_read_line(spare_read_line),
    .spare_read_accept(spare_read_accept),
    .spare_write_valid(spare_write_valid),
    .spare_write_addr(spare_write_addr),
    .spare_write_accept(spare_write_accept),
    .spare_write_sent(spare_write_sent),
    .spare_write_data(spare_write_data)
  );

  // return pipeline
  logic load_line;
  logic [1:0] status;
  logic forward_slice;
  logic cache_slice;
  logic [1:0] slice_select;
  logic replay_valid;
  logic [READ_TAG_W-1:0] replay_tag;

  rmc_ret_pipe #(
    .ENTRY_W(ENTRY_W)
  ) ret_pipe (
    .clk(clk),
    .reset(reset),
    .hold(hold),
    .drained(drained),
    .return_valid(return_valid),
    .return_tag(return_tag),
    .return_low(return_line[CACHE_WORD_W-1:0]),
    .return_pop(return_pop),
    .lookup_valid(result_valid),
    .lookup_tag(result_tag),
    .context_tag(context_tag),
    .context_forward(context_forward),
    .context_entry(context_entry),
    .context_remapped(context_remapped),
    .context_uncorrectable(context_uncorrectable),
    .context_has_line(context_has_line),
    .context_line(context_line),
    .context_offset(context_offset),
    .forward_valid(forward_valid),
    .forward_entry(forward_entry),
    .second_fill(second_fill),
    .slice_read(slice_read),
    .slice_read_line(slice_read_line),
    .slice_read_word(slice_read_word),
    .fill(fill),
    .fill_line(fill_line),
    .fill_low(fill_low),
    .load_line(load_line),
    .answer_tag(answer_tag),
    .answer_valid(answer_valid),
    .answer_blocking(answer_blocking),
    .answer_entry(answer_entry),
    .unblock_valid(unblock_valid),
    .unblock_entry(unblock_entry),
    .line_valid(line_valid),
    .reader_done(reader_done),
    .reader_done_line(reader_done_line),
    .status(status),
    .forward_slice(forward_slice),
    .cache_slice(cache_slice),
    .slice_select(slice_select),
    .replay_valid(replay_valid),
    .replay_tag(replay_tag)
  );

  // merge
  logic response_valid;
  logic [CODE_W-1:0] response_data;
  logic [READ_TAG_W-1:0] response_tag;
  logic [1:0] response_status;

  rmc_merge merge (
    .clk(clk),
    .reset(reset),
    .hold(hold),
    .scan_en(scan_en),
    .load(load_line),
    .forward(forward_valid),
    .return_line(return_line),
    .station_high(station_high),
    .answer(answer_valid),
    .answer_tag(answer_tag),
    .status(status),
    .forward_slice(forward_slice),
    .cache_slice(cache_slice),
    .slice_select(slice_select),
    .forward_line(forward_line),
    .forward_slice_data(slice_data),
    .cache_word(cache_word),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_tag(response_tag),
    .response_status(response_status)
  );

  // output registers
  logic [COMMAND_W-1:0] command_entry;

  rmc_out_reg #(
    .WIDTH(RESPONSE_W)
  ) response_reg (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(response_valid),
    .in_data({response_tag, response_status, response_data}),
    .out_valid(west_rsp_valid),
    .out_data({west_rsp_tag, west_rsp_status, west_rsp_data}),
    .out_ready(west_rsp_ready),
    .full(response_full)
  );

  rmc_out_reg #(
    .WIDTH(COMMAND_W),
    .FLAGGED(1'b1)
  ) command_reg (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(command_valid),
    .in_data({command_write, command, command_data}),
    .out_valid(east_cmd_valid),
    .out_data(command_entry),
    .out_ready(east_cmd_ready & east_wr_ready),
    .full(command_full)
  );

  assign east_cmd_data = command_entry[LINE_W +: BEAT_W];
  assign east_wr_data = command_entry[LINE_W-1:0];
  assign east_wr_valid = command_entry[COMMAND_W-1];

  rmc_out_reg #(
    .WIDTH(READ_TAG_W)
  ) replay_reg (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(replay_valid),
    .in_data(replay_tag),
    .out_valid(east_replay_valid),
    .out_data(east_replay_tag),
    .out_ready(east_replay_ready),
    .full(replay_full)
  );

endmodule
