module rmc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rmc_ref_pkg::*;

  localparam int REQUEST_LATENCY = 5;
  localparam int RETURN_LATENCY = 4;
  localparam int CLEAR_CYCLES = 256;
  localparam int DRAIN_SLACK = 4;
  localparam int ERROR_LIMIT = 40;
  localparam logic [31:0] SPARE_BASE = 32'hc000_0000;
  localparam logic [31:0] REGION_STRIDE = 32'h0010_0000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic west_req_valid = 1'b0;
  wire west_req_ready;
  logic [95:0] west_req_data = '0;
  logic west_wr_valid = 1'b0;
  wire west_wr_ready;
  logic [703:0] west_wr_data = '0;
  wire west_rsp_valid;
  logic west_rsp_ready = 1'b0;
  wire [703:0] west_rsp_data;
  wire [6:0] west_rsp_tag;
  wire [1:0] west_rsp_status;
  wire east_cmd_valid;
  logic east_cmd_ready = 1'b0;
  wire [95:0] east_cmd_data;
  wire east_wr_valid;
  logic east_wr_ready = 1'b0;
  wire [639:0] east_wr_data;
  logic east_ret_valid = 1'b0;
  wire east_ret_ready;
  logic [639:0] east_ret_data = '0;
  logic [8:0] east_ret_tag = '0;
  wire east_replay_valid;
  logic east_replay_ready = 1'b0;
  wire [6:0] east_replay_tag;
  logic east_idle = 1'b1;

  rmc dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .west_req_valid(west_req_valid),
    .west_req_ready(west_req_ready),
    .west_req_data(west_req_data),
    .west_wr_valid(west_wr_valid),
    .west_wr_ready(west_wr_ready),
    .west_wr_data(west_wr_data),
    .west_rsp_valid(west_rsp_valid),
    .west_rsp_ready(west_rsp_ready),
    .west_rsp_data(west_rsp_data),
    .west_rsp_tag(west_rsp_tag),
    .west_rsp_status(west_rsp_status),
    .east_cmd_valid(east_cmd_valid),
    .east_cmd_ready(east_cmd_ready),
    .east_cmd_data(east_cmd_data),
    .east_wr_valid(east_wr_valid),
    .east_wr_ready(east_wr_ready),
    .east_wr_data(east_wr_data),
    .east_ret_valid(east_ret_valid),
    .east_ret_ready(east_ret_ready),
    .east_ret_data(east_ret_data),
    .east_ret_tag(east_ret_tag),
    .east_replay_valid(east_replay_valid),
    .east_replay_ready(east_replay_ready),
    .east_replay_tag(east_replay_tag),
    .east_idle(east_idle)
  );

  // clock from the period plusarg
  real period_ns = 0.941;
  int period_ps = 941;
  int step_ps = 235;
  int reset_ps = 117;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = int'(period_ns * 1000.0);
    step_ps = period_ps / 4;
    reset_ps = period_ps / 8;
    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      clk = 1'b1;
      #((period_ps / 2) * 1ps);
      clk = 1'b0;
    end
  end

  // stimulus generator, seeded only by plusarg
  random_source rng = new();

  function automatic int unsigned random32();
    return rng.next();
  endfunction

  function automatic int random_range(int low, int high);
    return rng.range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return rng.chance(percent);
  endfunction

  function automatic codeword_t random_codeword();
    return rng.codeword();
  endfunction

  // run state
  string test_name = "workload";
  longint cycle = 0;
  longint cycle_limit = 40000;
  int errors = 0;
  bit finished = 0;
  bit finish_requested = 0;
  longint wait_deadline = -1;
  bit trace = 0;

  // a fault that repeats on every transfer prints only its first few cases
  int printed_errors = 0;
  int errors_of_kind[string];

  function automatic void fail(string message, string kind = "");
    errors++;
    if (kind != "") begin
      errors_of_kind[kind] = errors_of_kind.exists(kind) ? errors_of_kind[kind] + 1 : 1;
      if (errors_of_kind[kind] > 5)
        return;
    end
    printed_errors++;
    if (printed_errors <= ERROR_LIMIT)
      $display("cycle %0d ERROR %s", cycle + 1, message);
    if (printed_errors == ERROR_LIMIT)
      $display("cycle %0d ERROR limit reached, later errors are counted only", cycle + 1);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d %s", cycle + 1, message);
  endfunction

  // front end
  request_source requests = new(rng);
  beat_t shown_beat;
  bit beat_shown = 0;
  int shown_tag = -1;
  logic [95:0] shown_data = '0;
  int free_tags[$];
  int request_gap_percent = 0;

  // reads in flight, by tag
  bit tag_live[128];
  int tag_read_id[128];
  logic [31:0] tag_addr[128];
  codeword_t tag_data[128];
  logic [1:0] tag_status[128];
  longint tag_request_edge[128];
  longint tag_return_edge[128];
  int tag_returns[128];
  int tag_replays[128];
  bit tag_forward[128];
  bit tag_ambiguous[128];
  slice_t tag_alternative[128];
  bit tag_undefined[128];
  int next_read_id = 1;
  int live_reads = 0;
  bit read_answered[int];
  int replays_of_read[int];
  longint read_answer_edge[int];
  longint read_command_edge[int];
  int read_id_of_label[int];
  longint label_edge[int];
  int label_tag[int];

  typedef struct {
    int tag;
    logic [31:0] addr;
    longint taken_at;
    int read_id;
    int label;
  } read_command_t;

  read_command_t expected_reads[$];

  // writes not yet sent east
  write_record pending_writes[$];
  write_record write_of_label[int];
  int next_write_id = 1;
  int home_write_count[logic [31:0]];
  logic [31:0] released_early[int];
  longint last_write_left[logic [31:0]];
  longint forward_return_edges[$];
  int forward_window = 1024;

  // scheduler and DRAM
  dram_model dram;
  remap_model model;
  return_record pending_returns[$];
  return_record shown_return;
  logic [31:0] scheduled_addr[128];
  logic [8:0] scheduled_tag[128];
  int scheduled_read_id[128];
  bit fill_busy[32];
  int read_delay_min = 12;
  int read_delay_max = 12;
  int spare_delay_min = 12;
  int spare_delay_max = 12;
  int replay_delay_min = 6;
  int replay_delay_max = 6;
  int slow_read_delay[logic [31:0]];
  int beat_read_delay[int];
  int read_age_limit = 5000;
  int command_ready_percent = 100;
  int response_ready_percent = 100;
  int replay_ready_percent = 100;
  int return_gap_percent = 0;
  longint stale_hold_until = 0;
  longint idle_low_until = 0;
  int command_stall_period = 0;
  int command_stall_length = 0;
  int response_stall_period = 0;
  int response_stall_length = 0;
  logic [31:0] cache_line_spare[32];
  bit cache_line_known[32];
  logic [31:0] spare_write_log[$];
  longint spare_write_edges[$];
  logic [31:0] spare_read_log[$];
  logic [4:0] spare_read_lines[$];
  longint spare_read_edges[$];
  longint last_spare_edge = 0;

  // reset, counted from the first edge at which rst_n is sampled low (edge 1)
  int generation = 0;
  bit rst_seen = 0;
  bit in_reset = 1;
  bit power_on = 1;
  longint reset_fall_edge = 1;
  longint reset_rise_edge = -1;
  bit draining = 0;
  longint clear_end_edge = -1;
  longint first_idle_edge = -1;
  longint ready_rise_edge = -1;
  longint first_access_edge = -1;
  int first_access_label = -1;

  // output holding
  bit command_held = 0;
  logic [95:0] held_command = '0;
  logic held_wr_valid = 0;
  line_t held_wr_data = '0;
  bit response_held = 0;
  logic [713:0] held_response = '0;
  bit replay_held = 0;
  logic [6:0] held_replay = '0;

  // latency and bandwidth
  bit strict = 1;
  int window_label = -1;
  int window_length = 0;
  longint window_start = -1;
  longint window_end = -1;
  int window_reads = 0;
  int window_writes = 0;
  int window_request_min = 1000000;
  int window_request_max = -1;
  int window_return_min = 1000000;
  int window_return_max = -1;
  int request_min = 1000000;
  int request_max = -1;
  int return_min = 1000000;
  int return_max = -1;
  longint last_answered_return = -1;

  // activity counts
  int count_requests = 0;
  int count_reads = 0;
  int count_writes = 0;
  int count_configs = 0;
  int count_table_packets = 0;
  int count_responses = 0;
  int count_home_reads = 0;
  int count_home_writes = 0;
  int count_combined = 0;
  int count_spare_reads = 0;
  int count_spare_writes = 0;
  int count_returns = 0;
  int count_fills = 0;
  int count_dropped = 0;
  int count_replays = 0;
  int count_lost_reads = 0;
  int count_remapped_responses = 0;
  int count_uncorrectable_responses = 0;
  int count_held_writes = 0;
  int count_ambiguous_slices = 0;
  int count_undefined_slices = 0;
  int count_request_stalls = 0;
  int count_return_stalls = 0;
  int longest_request_stall = 0;
  int request_stall_run = 0;

  function automatic bit in_window(longint taken_at);
    return window_start >= 0 && taken_at > window_start && taken_at <= window_end;
  endfunction

  function automatic void record_request_latency(longint request_edge, int latency);
    if (latency < request_min)
      request_min = latency;
    if (latency > request_max)
      request_max = latency;
    if (in_window(request_edge)) begin
      if (latency < window_request_min)
        window_request_min = latency;
      if (latency > window_request_max)
        window_request_max = latency;
    end
  endfunction

  function automatic void record_return_latency(longint return_edge, int latency);
    if (latency < return_min)
      return_min = latency;
    if (latency > return_max)
      return_max = latency;
    if (in_window(return_edge)) begin
      if (latency < window_return_min)
        window_return_min = latency;
      if (latency > window_return_max)
        window_return_max = latency;
    end
  endfunction

  function automatic bit forward_near(longint from_edge, longint to_edge);
    foreach (forward_return_edges[i])
      if (forward_return_edges[i] >= from_edge && forward_return_edges[i] <= to_edge)
        return 1;
    return 0;
  endfunction

  // A write's entry stays buffered after its home write has left while a forward pins it, while
  // its lookup waits and, on a remapped page, until its slice is written. Neither is seen at the
  // ports, so a read counts as forwarded for a while after the last write of its line left.
  function automatic bit may_forward(logic [31:0] addr, bit remapped, longint e);
    if (write_pending_to(addr))
      return 1;
    if (last_write_left.exists(addr) && e - last_write_left[addr] <= (remapped ? forward_window : 256))
      return 1;
    for (int tag = 0; tag < 128; tag++)
      if (tag_live[tag] && tag_addr[tag] == addr && tag_forward[tag])
        return 1;
    return 0;
  endfunction

  function automatic bit write_pending_to(logic [31:0] addr);
    foreach (pending_writes[i])
      if (pending_writes[i].addr == addr)
        return 1;
    return 0;
  endfunction

  // inputs for the cycle that ends at edge e
  function automatic void drive(longint e);
    bit ready;

    if (!beat_shown && requests.queue.size() > 0 && !chance(request_gap_percent)) begin
      beat_t beat;
      beat = requests.queue[0];
      if (beat.packet_only || !beat.rd || free_tags.size() > 0) begin
        void'(requests.queue.pop_front());
        shown_beat = beat;
        beat_shown = 1;
        shown_tag = -1;
        if (beat.packet_only)
          shown_data = beat.packet;
        else begin
          shown_data = '0;
          shown_data[31:0] = beat.rd ? beat.rd_addr : random32();
          shown_data[39] = beat.rd;
          shown_data[71:40] = beat.wr ? beat.wr_addr : random32();
          shown_data[72] = beat.wr;
          if (beat.rd) begin
            shown_tag = free_tags.pop_front();
            shown_data[38:32] = shown_tag[6:0];
          end
          else
            shown_data[38:32] = random32();
        end
      end
    end
    west_req_valid = beat_shown;
    if (beat_shown)
      west_req_data = shown_data;
    else begin
      west_req_data[31:0] = random32();
      west_req_data[63:32] = random32();
      west_req_data[95:64] = random32();
    end
    west_wr_valid = beat_shown && !shown_beat.packet_only && shown_beat.wr;
    west_wr_data = west_wr_valid ? shown_beat.wr_data : {11{mix64(e)}};

    west_rsp_ready = chance(response_ready_percent);
    if (response_stall_period > 0 && e % response_stall_period < response_stall_length)
      west_rsp_ready = 0;
    ready = chance(command_ready_percent);
    if (command_stall_period > 0 && e % command_stall_period < command_stall_length)
      ready = 0;
    east_cmd_ready = ready;
    east_wr_ready = ready;
    east_replay_ready = chance(replay_ready_percent);

    if (shown_return == null && !chance(return_gap_percent)) begin
      int pick;
      pick = -1;
      foreach (pending_returns[i]) begin
        return_record entry;
        entry = pending_returns[i];
        if (entry.due <= e && (entry.generation == generation || e >= stale_hold_until))
          if (pick < 0 || entry.due < pending_returns[pick].due)
            pick = i;
      end
      if (pick >= 0)
        shown_return = pending_returns[pick];
    end
    east_ret_valid = shown_return != null;
    if (shown_return != null) begin
      east_ret_tag = shown_return.tag;
      east_ret_data = shown_return.data;
    end
    else begin
      east_ret_tag = 9'(random32());
      east_ret_data = {10{mix64(~e)}};
    end
    east_idle = pending_returns.size() == 0 && e >= idle_low_until;
  endfunction

  // reset pin as seen at edge e
  bit ready_window = 0;
  bit valid_window = 0;

  function automatic void track_reset(longint e);
    if (rst_seen && !rst_n) begin
      reset_fall_edge = e;
      in_reset = 1;
      draining = 0;
    end
    if (!rst_seen && rst_n)
      reset_rise_edge = e;
    rst_seen = rst_n;
    ready_window = in_reset && e >= reset_fall_edge + 4 && (!rst_n || e <= reset_rise_edge + 3);
    valid_window = in_reset && e >= reset_fall_edge + 5 && (!rst_n || e <= reset_rise_edge + 3);
    if (in_reset && rst_n && e > reset_rise_edge + 3) begin
      in_reset = 0;
      power_on = 0;
      draining = 1;
      clear_end_edge = reset_rise_edge + 4 + CLEAR_CYCLES;
      first_idle_edge = -1;
    end
  endfunction

  function automatic void check_outputs(longint e);
    if (power_on && e < 6)
      return;
    if ($isunknown({west_req_ready, west_wr_ready, west_rsp_valid, east_cmd_valid, east_wr_valid,
                    east_ret_ready, east_replay_valid}))
      fail("a valid or ready output is unknown");
    if (west_wr_ready !== west_req_ready)
      fail("west_wr_ready differs from west_req_ready");
    if (east_wr_valid && !east_cmd_valid)
      fail("east_wr_valid is high without east_cmd_valid");
    if (east_cmd_valid && east_wr_valid !== east_cmd_data[76])
      fail("east_wr_valid differs from the write slot valid bit of the offered command", "wr_valid");

    if (ready_window && (west_req_ready || west_wr_ready || east_ret_ready))
      fail($sformatf("a ready is high at edge %0d of reset (req_ready %0b ret_ready %0b)", e - reset_fall_edge + 1,
                     west_req_ready, east_ret_ready), "reset");
    if (valid_window && (east_cmd_valid || east_wr_valid || west_rsp_valid || east_replay_valid))
      fail($sformatf("a valid is high at edge %0d of reset (cmd_valid %0b rsp_valid %0b replay_valid %0b)",
                     e - reset_fall_edge + 1, east_cmd_valid, west_rsp_valid, east_replay_valid), "reset");
    if (ready_window)
      return;

    // readies may rise after the fourth edge with rst_n high, the logic leaves reset one edge later
    if (!in_reset && e == reset_rise_edge + 5 && !east_ret_ready)
      fail("east_ret_ready is not high in the first cycle after reset");

    if (draining) begin
      if (first_idle_edge < 0 && e >= clear_end_edge && east_idle)
        first_idle_edge = e;
      if (west_req_ready) begin
        ready_rise_edge = e;
        draining = 0;
        first_access_label = beat_shown ? shown_beat.label : -1;
        note($sformatf("west ready rose %0d cycles after reset, %0d after east_idle rose",
                       e - reset_rise_edge, first_idle_edge < 0 ? -1 : e - first_idle_edge));
        if (e < clear_end_edge)
          fail($sformatf("west ready rose %0d cycles after the logic left reset, before the %0d-cycle table clear ended",
                         e - reset_rise_edge - 4, CLEAR_CYCLES));
        else if (first_idle_edge < 0)
          fail("west ready rose while east_idle was low");
      end
      else if (first_idle_edge >= 0 && e > first_idle_edge + DRAIN_SLACK) begin
        fail($sformatf("west ready still low %0d cycles after east_idle rose at the end of the table clear",
                       e - first_idle_edge));
        draining = 0;
      end
    end
    else if (!in_reset && !west_req_ready && west_req_valid) begin
      count_request_stalls++;
      request_stall_run++;
      if (request_stall_run > longest_request_stall)
        longest_request_stall = request_stall_run;
    end
    if (!(west_req_valid && !west_req_ready))
      request_stall_run = 0;
    if (!in_reset && east_ret_valid && !east_ret_ready)
      count_return_stalls++;

    if (command_held) begin
      if (!east_cmd_valid || east_cmd_data !== held_command || east_wr_valid !== held_wr_valid ||
          (held_wr_valid && east_wr_data !== held_wr_data))
        fail("command beat changed or was withdrawn before it was taken");
    end
    if (response_held) begin
      if (!west_rsp_valid || {west_rsp_status, west_rsp_tag, west_rsp_data} !== held_response)
        fail("response changed or was withdrawn before it was taken");
    end
    if (replay_held) begin
      if (!east_replay_valid || east_replay_tag !== held_replay)
        fail("replay changed or was withdrawn before it was taken");
    end
  endfunction

  function automatic void remember_outputs();
    command_held = east_cmd_valid && !(east_cmd_ready && east_wr_ready) && !in_reset;
    held_command = east_cmd_data;
    held_wr_valid = east_wr_valid;
    held_wr_data = east_wr_data;
    response_held = west_rsp_valid && !west_rsp_ready && !in_reset;
    held_response = {west_rsp_status, west_rsp_tag, west_rsp_data};
    replay_held = east_replay_valid && !east_replay_ready && !in_reset;
    held_replay = east_replay_tag;
  endfunction

  // request beat taken at edge e
  function automatic void take_request(longint e);
    beat_t beat;
    beat = shown_beat;
    beat_shown = 0;
    count_requests++;
    label_edge[beat.label] = e;
    if (beat.label == first_access_label)
      first_access_edge = e;
    if (beat.label == window_label && window_label >= 0) begin
      window_start = e;
      window_end = e + window_length;
    end

    if (beat.packet_only) begin
      if (beat.packet[95:94] == 2'd1) begin
        count_configs++;
        if (beat.packet[93:90] == 4'd0)
          model.write_entry(beat.packet);
        else if (beat.packet[93:90] == 4'd1)
          model.write_base(beat.packet);
        if (beat.packet[93:91] == 3'd0)
          count_table_packets++;
      end
      return;
    end

    if (beat.rd) begin
      int tag;
      int id;
      codeword_t data;
      logic [1:0] status;
      read_command_t command;
      tag = shown_tag;
      id = next_read_id++;
      void'(model.read(beat.rd_addr, data, status, tag_ambiguous[tag], tag_alternative[tag], tag_undefined[tag]));
      tag_live[tag] = 1;
      live_reads++;
      tag_read_id[tag] = id;
      tag_addr[tag] = beat.rd_addr;
      tag_data[tag] = data;
      tag_status[tag] = status;
      tag_request_edge[tag] = e;
      tag_return_edge[tag] = -1;
      tag_returns[tag] = 0;
      tag_replays[tag] = 0;
      // The tag is live already, so its flag from the last read with this tag is cleared before
      // may_forward looks at every live read of the line.
      tag_forward[tag] = 0;
      tag_forward[tag] = may_forward(beat.rd_addr, status[0], e);
      tag_ambiguous[tag] &= tag_forward[tag];
      read_id_of_label[beat.label] = id;
      label_tag[beat.label] = tag;
      command.tag = tag;
      command.addr = beat.rd_addr;
      command.taken_at = e;
      command.read_id = id;
      command.label = beat.label;
      expected_reads.push_back(command);
      count_reads++;
    end

    if (beat.wr) begin
      write_record entry;
      entry = new();
      entry.id = next_write_id++;
      entry.label = beat.label;
      entry.addr = beat.wr_addr;
      entry.line = beat.wr_data[639:0];
      entry.taken_at = e;
      entry.exempt = 0;
      entry.combined = 0;
      entry.left_edge = -1;
      entry.packets_before = count_table_packets;
      for (int tag = 0; tag < 128; tag++) begin
        if (tag_live[tag] && tag_addr[tag] == beat.wr_addr) begin
          entry.exempt = 1;
          if (!tag_forward[tag])
            entry.blockers.push_back(tag_read_id[tag]);
        end
      end
      if (write_pending_to(beat.wr_addr))
        entry.exempt = 1;
      if (entry.blockers.size() > 0)
        count_held_writes++;
      void'(model.write(beat.wr_addr, beat.wr_data));
      pending_writes.push_back(entry);
      write_of_label[beat.label] = entry;
      count_writes++;
    end
  endfunction

  function automatic void schedule_return(logic [8:0] tag, logic [31:0] addr, int read_id, int delay, longint e);
    return_record entry;
    entry = new();
    entry.due = e + delay;
    entry.tag = tag;
    entry.addr = addr;
    entry.data = dram.read(addr);
    entry.generation = generation;
    entry.forged = 0;
    entry.read_id = read_id;
    pending_returns.push_back(entry);
  endfunction

  function automatic bit read_holding_return(int id);
    for (int tag = 0; tag < 128; tag++)
      if (tag_live[tag] && tag_read_id[tag] == id)
        return tag_returns[tag] > tag_replays[tag];
    return 0;
  endfunction

  function automatic void take_home_write(logic [31:0] addr, line_t data, longint e);
    int match;
    match = -1;
    foreach (pending_writes[i]) begin
      if (pending_writes[i].addr == addr && pending_writes[i].line == data) begin
        match = i;
        break;
      end
    end
    dram.write(addr, data);
    count_home_writes++;
    if (home_write_count.exists(addr))
      home_write_count[addr]++;
    else
      home_write_count[addr] = 1;
    if (in_window(e))
      window_writes++;
    if (match < 0) begin
      fail($sformatf("home write to %h matches no write taken and not yet sent", addr));
      return;
    end

    begin
      write_record entry;
      int index;
      int latency;
      entry = pending_writes[match];
      latency = int'(e - entry.taken_at);
      // A held write may leave once its older reads have had the returns that answer them. A
      // replay after that is a fault, so such reads are watched until they are answered.
      foreach (entry.blockers[b]) begin
        int id;
        id = entry.blockers[b];
        if (!read_answered.exists(id)) begin
          if (read_holding_return(id))
            released_early[id] = addr;
          else
            fail($sformatf("held write to %h left before an older read of its line had its answering return", addr));
        end
      end
      if (latency < REQUEST_LATENCY)
        fail($sformatf("home write to %h left %0d cycles after its request", addr, latency), "early");
      else if (strict && !entry.exempt && latency != REQUEST_LATENCY && !forward_near(entry.taken_at - 2, e))
        fail($sformatf("home write to %h took %0d cycles without contention", addr, latency), "latency");
      if (!entry.exempt || in_window(entry.taken_at))
        record_request_latency(entry.taken_at, latency);
      entry.left_edge = e;
      last_write_left[addr] = e;
      index = 0;
      while (index < pending_writes.size()) begin
        write_record older;
        older = pending_writes[index];
        if (older == entry) begin
          pending_writes.delete(index);
          break;
        end
        if (older.addr == addr) begin
          if (older.packets_before != entry.packets_before)
            fail($sformatf("write to %h taken at %0d was combined into an entry taken at %0d, before a configuration packet",
                           addr, entry.taken_at, older.taken_at));
          older.combined = 1;
          older.left_edge = e;
          count_combined++;
          pending_writes.delete(index);
        end
        else
          index++;
      end
    end
  endfunction

  function automatic void take_spare_write(logic [31:0] addr, line_t data, longint e);
    count_spare_writes++;
    spare_write_log.push_back(addr);
    spare_write_edges.push_back(e);
    last_spare_edge = e;
    if (!model.spare_legal.exists(addr))
      fail($sformatf("spare write to %h, which no table entry points to", addr));
    if (data[639:512] != '0)
      fail($sformatf("spare write to %h with bits 639:512 not zero", addr));
    for (int slice = 0; slice < 8; slice++) begin
      slice_history history;
      int found;
      history = model.history(addr, slice[2:0]);
      found = -1;
      for (int i = history.written_back; i < history.values.size(); i++) begin
        if (history.values[i] == data[64*slice +: 64]) begin
          found = i;
          break;
        end
      end
      if (found < 0)
        fail($sformatf("spare write to %h slice %0d holds %h, which is neither the slice last written back nor a later write's",
                       addr, slice, data[64*slice +: 64]));
      else
        history.written_back = found;
    end
    dram.write(addr, data);
  endfunction

  // command beat taken at edge e
  function automatic void take_command(longint e);
    logic [95:0] command;
    command = east_cmd_data;
    if (command[95:77] != '0)
      fail($sformatf("command beat bits 95:77 are not zero (%h)", command[95:77]));

    if (command[42]) begin
      logic [8:0] tag;
      logic [31:0] addr;
      tag = command[40:32];
      addr = command[31:0];
      if (tag[8])
        fail($sformatf("command tag %h has bit 8 set", tag), "tag");
      if (tag[7] != command[41])
        fail("read slot kind and the spare bit of its tag differ");
      if (!command[41]) begin
        count_home_reads++;
        if (expected_reads.size() == 0)
          fail($sformatf("home read of %h with tag %h, but no read is waiting for its command", addr, tag));
        else begin
          read_command_t expected;
          int latency;
          expected = expected_reads.pop_front();
          latency = int'(e - expected.taken_at);
          if (expected.addr != addr || expected.tag != tag[6:0])
            fail($sformatf("home read of %h tag %0d, expected %h tag %0d", addr, tag[6:0], expected.addr, expected.tag));
          if (latency < REQUEST_LATENCY || (strict && latency != REQUEST_LATENCY))
            fail($sformatf("read command of tag %0d left %0d cycles after its request", tag[6:0], latency), "latency");
          record_request_latency(expected.taken_at, latency);
          if (trace)
            $display("%0d read tag %0d latency %0d", e, tag[6:0], latency);
          read_command_edge[expected.read_id] = e;
          scheduled_addr[tag[6:0]] = addr;
          scheduled_tag[tag[6:0]] = tag;
          scheduled_read_id[tag[6:0]] = expected.read_id;
          // a beat's own delay holds its read, a slow delay the next read command of its address
          if (beat_read_delay.exists(expected.label)) begin
            schedule_return(tag, addr, expected.read_id, beat_read_delay[expected.label], e);
            beat_read_delay.delete(expected.label);
          end
          else if (slow_read_delay.exists(addr)) begin
            schedule_return(tag, addr, expected.read_id, slow_read_delay[addr], e);
            slow_read_delay.delete(addr);
          end
          else
            schedule_return(tag, addr, expected.read_id, random_range(read_delay_min, read_delay_max), e);
        end
      end
      else begin
        count_spare_reads++;
        if (tag[6:5] != 2'b00)
          fail($sformatf("spare read tag %h names cache line above 31", tag));
        else if (fill_busy[tag[4:0]])
          fail($sformatf("second spare read for cache line %0d while its fill is in flight", tag[4:0]));
        if (!model.spare_legal.exists(addr))
          fail($sformatf("spare read of %h, which no table entry points to", addr));
        fill_busy[tag[4:0]] = 1;
        spare_read_log.push_back(addr);
        spare_read_lines.push_back(tag[4:0]);
        spare_read_edges.push_back(e);
        last_spare_edge = e;
        cache_line_spare[tag[4:0]] = addr;
        cache_line_known[tag[4:0]] = 1;
        schedule_return(tag, addr, 0, random_range(spare_delay_min, spare_delay_max), e);
      end
    end

    if (command[76]) begin
      if (!command[75])
        take_home_write(command[74:43], east_wr_data, e);
      else
        take_spare_write(command[74:43], east_wr_data, e);
    end
  endfunction

  function automatic void take_return(longint e);
    return_record entry;
    entry = shown_return;
    shown_return = null;
    foreach (pending_returns[i]) begin
      if (pending_returns[i] == entry) begin
        pending_returns.delete(i);
        break;
      end
    end
    count_returns++;
    if (trace)
      $display("%0d return of read %0d, issued before %0d resets%s", e, entry.read_id, generation - entry.generation,
               entry.forged ? ", forged" : "");
    if (entry.generation != generation || entry.forged || draining) begin
      count_dropped++;
      return;
    end
    if (entry.tag[7]) begin
      fill_busy[entry.tag[4:0]] = 0;
      count_fills++;
      return;
    end
    begin
      int tag;
      tag = entry.tag[6:0];
      if (!tag_live[tag] || tag_read_id[tag] != entry.read_id)
        fail($sformatf("bench returned tag %0d whose read is not in flight", tag));
      else begin
        tag_returns[tag]++;
        tag_return_edge[tag] = e;
        if (tag_forward[tag])
          forward_return_edges.push_back(e);
      end
    end
  endfunction

  function automatic void explain_slice(slice_t value);
    foreach (model.spare[key]) begin
      slice_history history;
      history = model.spare[key];
      foreach (history.values[i])
        if (history.values[i] == value)
          note($sformatf("that slice is value %0d of %0d for spare line %h slice %0d", i, history.values.size(),
                         key[34:3], key[2:0]));
    end
  endfunction

  function automatic void take_response(longint e);
    int tag;
    int latency;
    tag = west_rsp_tag;
    count_responses++;
    if (in_window(e))
      window_reads++;
    if (!tag_live[tag]) begin
      fail($sformatf("response with tag %0d, which has no read in flight", tag));
      return;
    end
    if (tag_returns[tag] <= tag_replays[tag]) begin
      fail($sformatf("response for tag %0d before a return of its read that was not replayed", tag));
      return;
    end
    latency = int'(e - tag_return_edge[tag]);
    if (latency < RETURN_LATENCY || (strict && latency != RETURN_LATENCY))
      fail($sformatf("response of tag %0d left %0d cycles after its return", tag, latency), "latency");
    record_return_latency(tag_return_edge[tag], latency);
    if (tag_return_edge[tag] < last_answered_return)
      fail($sformatf("response of tag %0d overtook the response to an earlier return", tag));
    last_answered_return = tag_return_edge[tag];

    if (west_rsp_status !== tag_status[tag])
      fail($sformatf("response of tag %0d (read of %h) has status %b, expected %b",
                     tag, tag_addr[tag], west_rsp_status, tag_status[tag]), "status");
    if (west_rsp_data[639:0] !== tag_data[tag][639:0])
      fail($sformatf("response of tag %0d (read of %h) has the wrong line: %h..., expected %h...",
                     tag, tag_addr[tag], west_rsp_data[63:0], tag_data[tag][63:0]), "line");
    if (west_rsp_data[703:640] !== tag_data[tag][703:640] && tag_undefined[tag] && tag_status[tag][0])
      count_undefined_slices++;
    else if (west_rsp_data[703:640] !== tag_data[tag][703:640] && tag_ambiguous[tag] &&
             west_rsp_data[703:640] === tag_alternative[tag])
      count_ambiguous_slices++;
    else if (west_rsp_data[703:640] !== tag_data[tag][703:640]) begin
      fail($sformatf("response of tag %0d (read of %h) has slice %h, expected %h",
                     tag, tag_addr[tag], west_rsp_data[703:640], tag_data[tag][703:640]), "slice");
      if (errors_of_kind["slice"] <= 5)
        explain_slice(west_rsp_data[703:640]);
    end
    if (tag_status[tag][0])
      count_remapped_responses++;
    if (tag_status[tag][1])
      count_uncorrectable_responses++;
    read_answered[tag_read_id[tag]] = 1;
    replays_of_read[tag_read_id[tag]] = tag_replays[tag];
    if (released_early.exists(tag_read_id[tag]))
      released_early.delete(tag_read_id[tag]);
    read_answer_edge[tag_read_id[tag]] = e;
    tag_live[tag] = 0;
    live_reads--;
    free_tags.push_back(tag);
  endfunction

  function automatic void take_replay(longint e);
    int tag;
    tag = east_replay_tag;
    count_replays++;
    if (!tag_live[tag]) begin
      fail($sformatf("replay of tag %0d, which has no read in flight", tag));
      return;
    end
    if (tag_returns[tag] <= tag_replays[tag]) begin
      fail($sformatf("replay of tag %0d without a return to replay", tag));
      return;
    end
    if (!tag_status[tag][0])
      fail($sformatf("replay of tag %0d, a read of %h whose page is not remapped", tag, tag_addr[tag]), "replay");
    tag_replays[tag]++;
    if (released_early.exists(tag_read_id[tag]))
      fail($sformatf("read of %h was replayed after a held write of its line had left", tag_addr[tag]));
    schedule_return(scheduled_tag[tag], scheduled_addr[tag], scheduled_read_id[tag],
                    random_range(replay_delay_min, replay_delay_max), e);
  endfunction

  // everything a reset of the block alone loses
  function automatic void apply_reset();
    generation++;
    for (int tag = 0; tag < 128; tag++) begin
      if (tag_live[tag])
        count_lost_reads++;
      tag_live[tag] = 0;
    end
    live_reads = 0;
    free_tags.delete();
    for (int tag = 0; tag < 128; tag++)
      if (tag != shown_tag)
        free_tags.push_back(tag);
    expected_reads.delete();
    pending_writes.delete();
    last_write_left.delete();
    forward_return_edges.delete();
    for (int line = 0; line < 32; line++) begin
      fill_busy[line] = 0;
      cache_line_known[line] = 0;
    end
    last_answered_return = -1;
    model.restart(dram);
  endfunction

  function automatic void trace_transfers(longint e);
    if (west_req_valid && west_req_ready)
      $display("%0d req %h", e, west_req_data);
    if (east_cmd_valid && east_cmd_ready && east_wr_ready)
      $display("%0d cmd %h", e, east_cmd_data);
    if (east_ret_valid && east_ret_ready)
      $display("%0d ret %h", e, east_ret_tag);
    if (west_rsp_valid && west_rsp_ready)
      $display("%0d rsp tag %0d status %b", e, west_rsp_tag, west_rsp_status);
    if (east_replay_valid && east_replay_ready)
      $display("%0d replay tag %0d", e, east_replay_tag);
  endfunction

  function automatic void step(longint e);
    track_reset(e);
    drive(e);
    check_outputs(e);
    if (!(power_on && e < 6)) begin
      if (trace)
        trace_transfers(e);
      if (east_cmd_valid && east_cmd_ready && east_wr_ready)
        take_command(e);
      if (east_ret_valid && east_ret_ready)
        take_return(e);
      if (west_rsp_valid && west_rsp_ready)
        take_response(e);
      if (east_replay_valid && east_replay_ready)
        take_replay(e);
      if (west_req_valid && west_req_ready)
        take_request(e);
    end
    if (e == reset_fall_edge + 4 && !power_on)
      apply_reset();
    remember_outputs();
    if (e % 64 == 0)
      for (int tag = 0; tag < 128; tag++)
        if (tag_live[tag] && e - tag_request_edge[tag] > read_age_limit)
          fail($sformatf("read tag %0d of %h taken at %0d not answered after %0d cycles", tag, tag_addr[tag],
                         tag_request_edge[tag], read_age_limit), "age");
    while (forward_return_edges.size() > 0 && forward_return_edges[0] < e - 256)
      void'(forward_return_edges.pop_front());
  endfunction

  // The bench drives its inputs and samples the outputs a quarter period after each rising
  // edge. Every output comes from a flop, so a netlist without delays shows no race.
  initial begin
    forever begin
      @(posedge clk);
      #(step_ps * 1ps);
      cycle++;
      step(cycle + 1);
      if (cycle > cycle_limit && !finish_requested) begin
        fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
        finish_requested = 1;
      end
      if (wait_deadline >= 0 && cycle > wait_deadline && !finish_requested) begin
        report_stuck();
        finish_requested = 1;
      end
      if (finish_requested && !finished)
        final_report();
    end
  end

  // test helpers
  function automatic int send(bit rd, logic [31:0] rd_addr, bit wr, logic [31:0] wr_addr);
    return requests.send(rd, rd_addr, wr, wr_addr);
  endfunction

  function automatic int send_read(logic [31:0] addr);
    return requests.send(1, addr, 0, '0);
  endfunction

  function automatic int send_write(logic [31:0] addr);
    return requests.send(0, '0, 1, addr);
  endfunction

  function automatic int send_packet(logic [95:0] packet);
    return requests.send_packet(packet);
  endfunction

  function automatic logic [31:0] line_of(logic [17:0] tag, logic [7:0] set, int line);
    return {tag, set, line[5:0]};
  endfunction

  function automatic void load_bases();
    for (int region = 0; region < 4; region++)
      void'(send_packet(base_packet(region[1:0], SPARE_BASE + region * REGION_STRIDE)));
  endfunction

  function automatic bit quiet();
    return requests.queue.size() == 0 && !beat_shown && expected_reads.size() == 0 && pending_writes.size() == 0 &&
           pending_returns.size() == 0 && shown_return == null && live_reads == 0;
  endfunction

  function automatic void report_stuck();
    int shown;
    fail($sformatf("stuck: %0d beats to send, %0d reads unanswered, %0d read commands and %0d writes not sent, %0d returns held, ready %0b",
                   requests.queue.size() + beat_shown, live_reads, expected_reads.size(), pending_writes.size(),
                   pending_returns.size(), west_req_ready));
    foreach (pending_writes[i])
      if (i < 4)
        note($sformatf("write to %h taken at %0d never left", pending_writes[i].addr, pending_writes[i].taken_at));
    shown = 0;
    for (int tag = 0; tag < 128; tag++) begin
      if (tag_live[tag] && shown < 4) begin
        note($sformatf("read tag %0d of %h taken at %0d: %0d returns, %0d replays",
                       tag, tag_addr[tag], tag_request_edge[tag], tag_returns[tag], tag_replays[tag]));
        shown++;
      end
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic finish_run();
    finish_requested = 1;
    forever @(posedge clk);
  endtask

  task automatic wait_sent(int limit = 20000);
    wait_deadline = cycle + limit;
    while (requests.queue.size() > 0 || beat_shown)
      @(posedge clk);
    wait_deadline = -1;
  endtask

  task automatic wait_quiet(int limit = 20000);
    wait_deadline = cycle + limit;
    do
      @(posedge clk);
    while (!quiet());
    wait_deadline = -1;
    wait_cycles(4);
  endtask

  // Slice updates are not seen at the ports, so wait until the cache has been idle for a while.
  task automatic wait_settled(int limit = 6000);
    wait_quiet(limit);
    wait_deadline = cycle + limit;
    while (cycle - last_spare_edge < 60 || !quiet())
      @(posedge clk);
    wait_deadline = -1;
  endtask

  task automatic wait_answer(int label, int limit = 2000);
    wait_deadline = cycle + limit;
    while (answer_of(label) < 0)
      @(posedge clk);
    wait_deadline = -1;
  endtask

  task automatic wait_ready(int limit = 2000);
    wait_deadline = cycle + limit;
    do
      @(posedge clk);
    while (in_reset || draining);
    wait_deadline = -1;
  endtask

  task automatic pulse_reset(int low_cycles);
    @(posedge clk);
    #(reset_ps * 1ps);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(reset_ps * 1ps);
    rst_n = 1'b1;
  endtask

  task automatic readback(logic [31:0] addrs[$]);
    foreach (addrs[i])
      void'(send_read(addrs[i]));
    wait_quiet(8000 + 4 * addrs.size());
  endtask

  function automatic void written_lines(ref logic [31:0] addrs[$]);
    addrs.delete();
    foreach (model.home[addr])
      addrs.push_back(addr);
  endfunction

  function automatic void stream(logic [31:0] addrs[$], int beats, int lag);
    int period;
    period = addrs.size();
    for (int n = 0; n < beats; n++)
      void'(send(1, addrs[(n + period - lag) % period], 1, addrs[n % period]));
  endfunction

  function automatic void set_window(int label, int length);
    window_label = label;
    window_length = length;
    window_start = -1;
    window_end = -1;
    window_reads = 0;
    window_writes = 0;
    window_request_min = 1000000;
    window_request_max = -1;
    window_return_min = 1000000;
    window_return_max = -1;
  endfunction

  function automatic real window_gbps(int transfers);
    return 64.0 * transfers / (window_length * period_ns);
  endfunction

  function automatic void require(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  function automatic void check_dram();
    foreach (model.home[addr])
      if (dram.read(addr) !== model.home[addr])
        fail($sformatf("DRAM line %h is not the last write taken for it", addr));
  endfunction

  function automatic void final_report();
    finished = 1;
    note($sformatf("requests %0d (reads %0d, writes %0d, configuration %0d), responses %0d, returns %0d (dropped %0d), replays %0d",
                   count_requests, count_reads, count_writes, count_configs, count_responses, count_returns,
                   count_dropped, count_replays));
    note($sformatf("commands: home reads %0d, home writes %0d (combined %0d, held %0d), spare reads %0d, spare writes %0d",
                   count_home_reads, count_home_writes, count_combined, count_held_writes, count_spare_reads,
                   count_spare_writes));
    if (count_ambiguous_slices > 0)
      note($sformatf("%0d responses carried the slice of the line's last write, taken before its page's entry changed",
                     count_ambiguous_slices));
    if (count_undefined_slices > 0)
      note($sformatf("%0d responses read a line last written while its page was not remapped", count_undefined_slices));
    note($sformatf("latency: request %0d..%0d, return %0d..%0d; request stalls %0d (longest %0d), return stalls %0d",
                   request_min, request_max, return_min, return_max, count_request_stalls, longest_request_stall,
                   count_return_stalls));
    $display("FIGURE cycles %0d", cycle);
    foreach (errors_of_kind[kind])
      if (errors_of_kind[kind] > 5)
        $display("%0d errors of kind %s", errors_of_kind[kind], kind);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endfunction

  task automatic end_checks();
    wait_quiet();
    check_dram();
    finish_run();
  endtask

  // table and traffic helpers
  function automatic void shuffle_hashes(ref logic [1:0] way_hash[256][4]);
    for (int set = 0; set < 256; set++) begin
      for (int way = 0; way < 4; way++)
        way_hash[set][way] = way[1:0];
      for (int way = 3; way > 0; way--) begin
        int other;
        logic [1:0] swap;
        other = random_range(0, way);
        swap = way_hash[set][way];
        way_hash[set][way] = way_hash[set][other];
        way_hash[set][other] = swap;
      end
    end
  endfunction

  function automatic void empty_beats(int count);
    for (int i = 0; i < count; i++)
      void'(send(0, '0, 0, '0));
  endfunction

  // Filler slots read one page and write another that no directed access touches, so that
  // every write slot is busy and released writes must wait for a bubble.
  logic [17:0] filler_tag = '0;
  logic [7:0] filler_set = '0;
  int filler_line = 0;

  function automatic int busy_beat(bit rd, logic [31:0] rd_addr, bit wr, logic [31:0] wr_addr);
    filler_line++;
    if (!rd)
      rd_addr = line_of(filler_tag, filler_set, filler_line % 64);
    if (!wr)
      wr_addr = line_of(filler_tag ^ 18'h10, filler_set, filler_line % 64);
    return send(1, rd_addr, 1, wr_addr);
  endfunction

  function automatic void busy_beats(int count);
    for (int i = 0; i < count; i++)
      void'(busy_beat(0, '0, 0, '0));
  endfunction

  function automatic longint edge_of(int label);
    return label_edge.exists(label) ? label_edge[label] : -1;
  endfunction

  function automatic longint left_of(int label);
    return write_of_label.exists(label) ? write_of_label[label].left_edge : -1;
  endfunction

  function automatic bit combined_of(int label);
    return write_of_label.exists(label) ? write_of_label[label].combined : 0;
  endfunction

  function automatic longint answer_of(int label);
    int id;
    if (!read_id_of_label.exists(label))
      return -1;
    id = read_id_of_label[label];
    return read_answer_edge.exists(id) ? read_answer_edge[id] : -1;
  endfunction

  function automatic longint command_of(int label);
    int id;
    if (!read_id_of_label.exists(label))
      return -1;
    id = read_id_of_label[label];
    return read_command_edge.exists(id) ? read_command_edge[id] : -1;
  endfunction

  function automatic int home_writes_to(logic [31:0] addr);
    return home_write_count.exists(addr) ? home_write_count[addr] : 0;
  endfunction

  function automatic void check_stream(string name, bit figures);
    real read_gbps;
    real write_gbps;
    read_gbps = window_gbps(window_reads);
    write_gbps = window_gbps(window_writes);
    if (figures) begin
      $display("FIGURE read_gbps %0.2f", read_gbps);
      $display("FIGURE write_gbps %0.2f", write_gbps);
      $display("FIGURE request_latency_min_cycles %0d", window_request_min);
      $display("FIGURE request_latency_max_cycles %0d", window_request_max);
      $display("FIGURE return_latency_min_cycles %0d", window_return_min);
      $display("FIGURE return_latency_max_cycles %0d", window_return_max);
    end
    note($sformatf("%s: %0d cycles, %0d responses (%0.2f GB/s), %0d home writes (%0.2f GB/s), request latency %0d..%0d, return latency %0d..%0d",
                   name, window_length, window_reads, read_gbps, window_writes, write_gbps, window_request_min,
                   window_request_max, window_return_min, window_return_max));
    require(window_start >= 0, $sformatf("%s: the steady window never started", name));
    require(read_gbps >= 68.0, $sformatf("%s: read bandwidth %0.2f GB/s is below 68", name, read_gbps));
    require(write_gbps >= 68.0, $sformatf("%s: write bandwidth %0.2f GB/s is below 68", name, write_gbps));
    require(window_request_min == window_request_max && window_request_max <= 5 && window_request_max >= 0,
            $sformatf("%s: request latency %0d..%0d is not constant within five cycles", name, window_request_min,
                      window_request_max));
    require(window_return_min == window_return_max && window_return_max <= 5 && window_return_max >= 0,
            $sformatf("%s: return latency %0d..%0d is not constant within five cycles", name, window_return_min,
                      window_return_max));
  endfunction

  // sustained workload
  task automatic test_workload();
    logic [17:0] page_tag[32];
    logic [7:0] page_set[32];
    logic [1:0] page_hash[32];
    logic [1:0] way_hash[256][4];
    logic [31:0] addrs[$];
    forward_window = 128;
    read_delay_min = 20;
    read_delay_max = 20;
    spare_delay_min = 20;
    spare_delay_max = 20;

    load_bases();
    shuffle_hashes(way_hash);
    for (int i = 0; i < 32; i++) begin
      page_set[i] = 8'(37 * i + 11);
      page_hash[i] = 2'(random32());
      page_tag[i] = tag_with_hash(256 + i, page_hash[i]);
    end
    for (int set = 0; set < 256; set++) begin
      for (int way = 0; way < 4; way++) begin
        logic [17:0] tag;
        logic [9:0] pointer;
        tag = tag_with_hash(32768 + 4 * set + way, way_hash[set][way]);
        pointer = 10'h3ff;
        for (int i = 0; i < 32; i += 8) begin
          if (page_set[i] == set[7:0] && page_hash[i] == way_hash[set][way]) begin
            tag = page_tag[i];
            pointer = {i[4:3], i[7:0]};
          end
        end
        void'(send_packet(entry_packet(set[7:0], way[1:0], tag, pointer, 1)));
      end
    end

    // every spare line of the four remapped pages read once
    for (int i = 0; i < 32; i += 8)
      for (int group = 0; group < 8; group++)
        void'(send_read(line_of(page_tag[i], page_set[i], group * 8 + group)));
    wait_quiet();

    for (int k = 0; k < 2048; k++)
      addrs.push_back(line_of(page_tag[k % 32], page_set[k % 32], ((k / 32) * 13) % 64));
    set_window(requests.next_label + 200, 4000);
    stream(addrs, 4400, 256);
    wait_sent();
    wait_quiet();
    require(count_spare_reads == 32 && count_spare_writes == 0,
            $sformatf("workload made %0d spare reads and %0d spare writes, expected only the 32 fills of the warm-up",
                      count_spare_reads, count_spare_writes));
    check_stream("workload", 1);
  endtask

  // throughput with the remap macros shared
  task automatic test_fulltable();
    logic [1:0] way_hash[256][4];
    logic [17:0] page_tag[64];
    logic [7:0] page_set[64];
    logic [17:0] entry_tag[256];
    logic [1:0] entry_hash[256];
    logic [7:0] hot_set[4];
    int hot_line[4];
    int normal_count;
    int stalls_before;
    int remapped_before;
    logic [31:0] addrs[$];
    forward_window = 128;
    read_delay_min = 16;
    read_delay_max = 16;
    spare_delay_min = 16;
    spare_delay_max = 16;

    // all 1,024 entries valid, every touched page a candidate that misses
    load_bases();
    shuffle_hashes(way_hash);
    for (int set = 0; set < 256; set++)
      for (int way = 0; way < 4; way++)
        void'(send_packet(entry_packet(set[7:0], way[1:0], tag_with_hash(32768 + 4 * set + way, way_hash[set][way]),
                                       10'h3ff, 1)));
    for (int i = 0; i < 64; i++) begin
      page_set[i] = 8'(53 * i + 5);
      page_tag[i] = tag_with_hash(1024 + i, 2'(random32()));
    end
    for (int k = 0; k < 4096; k++)
      addrs.push_back(line_of(page_tag[k % 64], page_set[k % 64], ((k / 64) * 7) % 64));
    set_window(requests.next_label + 150, 1500);
    stream(addrs, 1800, 512);
    wait_sent();
    wait_quiet();
    check_stream("full table", 0);

    // every entry hit by reads in two adjacent beats, all entries pointing to the same eight spare lines
    remapped_before = count_remapped_responses;
    for (int set = 0; set < 256; set++) begin
      for (int way = 0; way < 4; way++) begin
        logic [31:0] addr;
        addr = line_of(tag_with_hash(32768 + 4 * set + way, way_hash[set][way]), set[7:0], 8 * ((set + way) % 8) + way);
        void'(send_read(addr));
        void'(send_read(addr + 1));
      end
    end
    wait_quiet();
    require(count_remapped_responses - remapped_before == 2048,
            $sformatf("%0d of 2048 reads, two for each entry, found their page remapped",
                      count_remapped_responses - remapped_before));

    // one remapped page in every set, all in way 0
    pulse_reset(4);
    wait_ready();
    load_bases();
    for (int set = 0; set < 256; set++) begin
      entry_hash[set] = 2'(random32());
      entry_tag[set] = tag_with_hash(2048 + set, entry_hash[set]);
      void'(send_packet(entry_packet(set[7:0], 2'd0, entry_tag[set], {2'd0, set[7:0]}, 1)));
    end
    for (int i = 0; i < 64; i++) begin
      page_set[i] = 8'(29 * i + 3);
      page_tag[i] = tag_with_hash(3072 + i, i % 4 == 0 ? entry_hash[page_set[i]] : entry_hash[page_set[i]] ^ 2'(i % 4));
    end
    hot_set[0] = 8'd16;
    hot_set[1] = 8'd80;
    hot_set[2] = 8'd144;
    hot_set[3] = 8'd208;
    for (int hot = 0; hot < 4; hot++) begin
      hot_line[hot] = 0;
      for (int group = 0; group < 8; group++)
        void'(send_read(line_of(entry_tag[hot_set[hot]], hot_set[hot], group * 8)));
    end
    wait_quiet();
    addrs.delete();
    normal_count = 0;
    for (int k = 0; k < 2048; k++) begin
      if (k % 16 == 0) begin
        int hot;
        hot = (k / 16) % 4;
        addrs.push_back(line_of(entry_tag[hot_set[hot]], hot_set[hot], (hot_line[hot] * 9) % 64));
        hot_line[hot]++;
      end
      else begin
        addrs.push_back(line_of(page_tag[normal_count % 64], page_set[normal_count % 64], ((normal_count / 64) * 7) % 64));
        normal_count++;
      end
    end
    set_window(requests.next_label + 150, 1500);
    stream(addrs, 1800, 256);
    wait_sent();
    wait_quiet();
    check_stream("one remapped page per set, one access in sixteen remapped", 0);

    // every lookup on way 0, so the buffer fills
    addrs.delete();
    for (int k = 0; k < 1024; k++)
      addrs.push_back(line_of(page_tag[4 * (k % 16)], page_set[4 * (k % 16)], (k / 16) % 64));
    stalls_before = count_request_stalls;
    stream(addrs, 400, 128);
    wait_sent();
    wait_quiet();
    note($sformatf("all lookups on one macro: %0d request stall cycles over 400 beats", count_request_stalls - stalls_before));
    require(count_request_stalls > stalls_before,
            "no backpressure while every read and every deferred write lookup needs way 0");
  endtask

  // remapped traffic
  task automatic test_remap();
    logic [17:0] page_tag[16];
    logic [7:0] page_set[16];
    logic [31:0] addrs[$];
    int spare_writes_before;
    int stalls_before;
    longint start;
    logic [17:0] plain_tag;
    logic [7:0] plain_set;
    read_delay_min = 8;
    read_delay_max = 30;
    spare_delay_min = 30;
    spare_delay_max = 60;
    replay_delay_min = 4;
    replay_delay_max = 16;

    load_bases();
    for (int i = 0; i < 16; i++) begin
      page_set[i] = 8'(7 + 19 * i);
      page_tag[i] = tag_with_hash(4096 + i, 2'(random32()));
      void'(send_packet(entry_packet(page_set[i], 2'(i % 4), page_tag[i], {2'(i % 4), 8'(16 + i)}, 1)));
    end
    for (int i = 0; i < 4; i++)
      void'(send_packet(entry_packet(page_set[i], 2'((i + 2) % 4), tag_with_hash(40000 + i, tag_hash(page_tag[i])),
                                     10'h3ff, 1)));
    plain_tag = tag_with_hash(4200, 2'd0);
    plain_set = 8'd250;

    // 128 distinct spare lines in flight, four times what the cache holds
    for (int group = 0; group < 8; group++)
      for (int i = 0; i < 16; i++)
        void'(send(1, line_of(page_tag[i], page_set[i], group * 8 + i % 8), (i + group) % 3 == 0,
                   line_of(page_tag[(i + 5) % 16], page_set[(i + 5) % 16], random_range(0, 63))));
    wait_quiet();
    note($sformatf("miss storm: %0d spare reads, %0d replays", count_spare_reads, count_replays));
    require(count_replays > 0, "no read was replayed in the miss storm");
    require(count_spare_reads > 32, "the miss storm needed no more spare lines than the cache holds");

    // reads of lines never written, each followed a few beats later by a write of its line
    // between reads that miss, so that the write meets its read while the block is busy
    for (int line = 0; line < 64; line++) begin
      void'(send_read(line_of(plain_tag, plain_set, line)));
      for (int k = 0; k < 2 + line % 7; k++) begin
        int page;
        page = (line + k) % 16;
        void'(send_read(line_of(page_tag[page], page_set[page], (line * 3 + k * 17) % 64)));
      end
      void'(send_write(line_of(plain_tag, plain_set, line)));
    end
    wait_quiet();

    // dirty lines evicted under a stream of remapped returns
    spare_writes_before = count_spare_writes;
    for (int n = 0; n < 300; n++) begin
      int read_line;
      int write_line;
      int page;
      page = n % 5 == 0 ? random_range(4, 15) : random_range(0, 3);
      read_line = random_range(0, 63);
      write_line = random_range(0, 63);
      void'(send(1, line_of(page_tag[page], page_set[page], read_line), 1,
                 line_of(page_tag[n % 16], page_set[n % 16], write_line)));
    end
    wait_quiet();
    note($sformatf("evictions: %0d spare writes", count_spare_writes - spare_writes_before));
    require(count_spare_writes > spare_writes_before, "no dirty line was written back");

    written_lines(addrs);
    readback(addrs);

    // Every access is remapped, three times the share that the cache port sustains. The reset
    // empties the cache first, so the 32 spare lines of the four pages stay cached.
    pulse_reset(5);
    wait_ready();
    load_bases();
    for (int i = 0; i < 16; i++)
      void'(send_packet(entry_packet(page_set[i], 2'(i % 4), page_tag[i], {2'(i % 4), 8'(16 + i)}, 1)));
    for (int i = 0; i < 4; i++)
      for (int group = 0; group < 8; group++)
        void'(send_read(line_of(page_tag[i], page_set[i], group * 8)));
    wait_settled();
    addrs.delete();
    for (int k = 0; k < 256; k++)
      addrs.push_back(line_of(page_tag[k % 4], page_set[k % 4], (k / 4) % 64));
    start = cycle;
    stalls_before = count_request_stalls;
    stream(addrs, 300, 64);
    wait_sent();
    wait_quiet();
    note($sformatf("all remapped: 300 beats in %0d cycles, %0d request stall cycles, longest %0d",
                   cycle - start, count_request_stalls - stalls_before, longest_request_stall));
    require(count_request_stalls > stalls_before, "no backpressure with every access remapped");
    require(cycle - start <= 2400,
            $sformatf("300 remapped beats on a warm cache took %0d cycles, over twice what the cache port needs",
                      cycle - start));

    // forwards from buffered writes, with and without a cached spare line
    for (int j = 0; j < 8; j++) begin
      logic [31:0] addr;
      addr = line_of(page_tag[j * 2], page_set[j * 2], 40 + j);
      void'(send_write(addr));
      void'(send_read(addr));
    end
    for (int j = 0; j < 4; j++) begin
      logic [31:0] addr;
      addr = line_of(page_tag[8 + j], page_set[8 + j], 50);
      void'(send_write(addr));
      void'(send_write(addr));
      void'(send_read(addr));
    end
    wait_quiet();

    written_lines(addrs);
    readback(addrs);
  endtask

  // directed sequences for the ordering table
  task automatic seq_write_then_read(string name, logic [31:0] addr);
    int write_label;
    int read_label;
    write_label = send_write(addr);
    read_label = send_read(addr);
    wait_quiet();
    require(edge_of(read_label) == edge_of(write_label) + 1, $sformatf("%s: beats not taken in adjacent cycles", name));
    require(left_of(write_label) == edge_of(write_label) + REQUEST_LATENCY,
            $sformatf("%s: write then read, the write left after %0d cycles", name, left_of(write_label) - edge_of(write_label)));
    require(command_of(read_label) == edge_of(read_label) + REQUEST_LATENCY,
            $sformatf("%s: write then read, the read command left after %0d cycles", name,
                      command_of(read_label) - edge_of(read_label)));
  endtask

  task automatic seq_read_then_write(string name, logic [31:0] addr, int gap);
    int read_label;
    int write_label;
    if (gap == 0) begin
      read_label = send(1, addr, 1, addr);
      write_label = read_label;
    end
    else begin
      read_label = send_read(addr);
      empty_beats(gap - 1);
      write_label = send_write(addr);
    end
    wait_quiet();
    require(!combined_of(write_label) && left_of(write_label) > answer_of(read_label),
            $sformatf("%s: read then write, the write left at %0d before the read was answered at %0d", name,
                      left_of(write_label), answer_of(read_label)));
  endtask

  task automatic seq_combine(string name, logic [31:0] addr);
    int read_label;
    int first_label;
    int second_label;
    int earlier;
    earlier = home_writes_to(addr);
    read_label = send_read(addr);
    first_label = send_write(addr);
    second_label = send_write(addr);
    wait_quiet();
    require(combined_of(first_label) && !combined_of(second_label) && home_writes_to(addr) == earlier + 1,
            $sformatf("%s: a write behind a held, unpinned write was not combined (%0d home writes)", name,
                      home_writes_to(addr) - earlier));
    require(left_of(second_label) > answer_of(read_label),
            $sformatf("%s: the combined write left before the read was answered", name));
  endtask

  task automatic seq_pinned(string name, logic [31:0] addr);
    int first_read;
    int first_write;
    int second_write;
    int earlier;
    earlier = home_writes_to(addr);
    first_read = send_read(addr);
    first_write = send_write(addr);
    void'(send_read(addr));
    second_write = send_write(addr);
    wait_quiet();
    require(!combined_of(first_write) && !combined_of(second_write) && home_writes_to(addr) == earlier + 2,
            $sformatf("%s: two writes behind a pinned entry gave %0d home writes", name, home_writes_to(addr) - earlier));
    require(left_of(first_write) > answer_of(first_read) && left_of(second_write) > left_of(first_write),
            $sformatf("%s: writes behind a pinned entry left at %0d and %0d, read answered at %0d", name,
                      left_of(first_write), left_of(second_write), answer_of(first_read)));
  endtask

  task automatic seq_two_writes_read(string name, logic [31:0] addr);
    int first_write;
    int second_write;
    first_write = send_write(addr);
    second_write = send_write(addr);
    void'(send_read(addr));
    wait_quiet();
    require(left_of(first_write) == edge_of(first_write) + REQUEST_LATENCY &&
            left_of(second_write) == edge_of(second_write) + REQUEST_LATENCY,
            $sformatf("%s: two writes not held left after %0d and %0d cycles", name,
                      left_of(first_write) - edge_of(first_write), left_of(second_write) - edge_of(second_write)));
  endtask

  task automatic test_ordering();
    logic [17:0] plain_tag;
    logic [17:0] warm_tag;
    logic [17:0] cold_tag;
    logic [7:0] plain_set;
    logic [7:0] warm_set;
    logic [7:0] cold_set;
    logic [31:0] addr;
    read_delay_min = 12;
    read_delay_max = 12;
    spare_delay_min = 24;
    spare_delay_max = 24;

    plain_tag = tag_with_hash(6000, 2'd1);
    plain_set = 8'd40;
    warm_tag = tag_with_hash(6001, 2'd2);
    warm_set = 8'd41;
    cold_tag = tag_with_hash(6002, 2'd3);
    cold_set = 8'd42;
    load_bases();
    void'(send_packet(entry_packet(plain_set, 2'd1, tag_with_hash(6100, 2'd1), 10'h3ff, 1)));
    void'(send_packet(entry_packet(warm_set, 2'd0, warm_tag, {2'd1, 8'd10}, 1)));
    void'(send_packet(entry_packet(cold_set, 2'd3, cold_tag, {2'd2, 8'd11}, 1)));
    for (int group = 0; group < 8; group++)
      void'(send_read(line_of(warm_tag, warm_set, group * 8)));
    wait_quiet();

    // run first, so that the release of every entry's first pin is checked
    seq_entry_pins(6440, 8'd60);

    for (int variant = 0; variant < 3; variant++) begin
      logic [17:0] tag;
      logic [7:0] set;
      string page;
      tag = variant == 0 ? plain_tag : variant == 1 ? warm_tag : cold_tag;
      set = variant == 0 ? plain_set : variant == 1 ? warm_set : cold_set;
      page = variant == 0 ? "plain page" : variant == 1 ? "remapped page" : "remapped page, cold spare line";
      seq_write_then_read({page, ", write then read"}, line_of(tag, set, 1));
      seq_read_then_write({page, ", read then write"}, line_of(tag, set, 9), 1);
      seq_read_then_write({page, ", read and write in one beat"}, line_of(tag, set, 17), 0);
      seq_read_then_write({page, ", read then write three beats later"}, line_of(tag, set, 25), 3);
      seq_combine({page, ", combine"}, line_of(tag, set, 33));
      seq_pinned({page, ", pinned entry"}, line_of(tag, set, 41));
      seq_two_writes_read({page, ", two writes then read"}, line_of(tag, set, 49));
      seq_two_writes_read({page, ", two writes then read again"}, line_of(tag, set, 49));
      seq_write_then_read({page, ", write then read after earlier writes"}, line_of(tag, set, 33));
    end

    // write then read with a gap, still buffered
    addr = line_of(plain_tag, plain_set, 57);
    void'(send_write(addr));
    empty_beats(2);
    void'(send_read(addr));
    wait_quiet();

    // read then write right behind a configuration packet, and behind a miss
    for (int trial = 0; trial < 8; trial++) begin
      if (trial % 2 == 0)
        void'(send_packet(entry_packet(8'(200 + trial), 2'd0, tag_with_hash(6200 + trial, 2'd0), 10'h3ff, 1)));
      else
        void'(send_read(line_of(cold_tag, cold_set, (trial * 8 + 2) % 64)));
      seq_read_then_write($sformatf("plain page, read then write after %s", trial % 2 == 0 ? "a packet" : "a miss"),
                          line_of(plain_tag, plain_set, 2 + trial), 1 + trial / 2);
    end
    wait_quiet();

    filler_tag = tag_with_hash(6300, 2'd0);
    filler_set = 8'd43;
    seq_released_then_younger(line_of(plain_tag, plain_set, 0));
    seq_displaced_then_younger(line_of(plain_tag, plain_set, 0), line_of(plain_tag ^ 18'h20, plain_set, 0));
    for (int gap = 0; gap < 8; gap++)
      seq_release_against_read("plain page", line_of(plain_tag ^ 18'h40, plain_set, gap), gap);
    for (int gap = 0; gap < 24; gap++)
      seq_release_against_read("remapped page", line_of(warm_tag, warm_set, 8 * (gap % 8) + 6 + gap / 16), gap);

    read_delay_min = 300;
    read_delay_max = 300;
    seq_entry_sweep(6400, 8'd60);
    seq_entry_zero(tag_with_hash(6430, 2'd0), 8'd60);
    read_delay_min = 12;
    read_delay_max = 12;
  endtask

  // An entry is chosen lowest first, so with the writes ahead of it held, every buffer entry in
  // turn takes a held write. A read forwards from it and is answered, and the next write of
  // the line must then combine into it.
  task automatic seq_entry_pins(int page, logic [7:0] set);
    for (int first = 0; first < 24; first++) begin
      logic [17:0] tag;
      logic [31:0] line;
      int held_write;
      int forward_read;
      int earlier;
      tag = tag_with_hash(page + first, 2'd0);
      line = line_of(tag, set, 0);
      earlier = home_writes_to(line);
      for (int n = 0; n < first; n++)
        beat_read_delay[send(1, line_of(tag, set, 8 + n), 1, line_of(tag, set, 8 + n))] = 30;
      held_write = send(1, line, 1, line);
      beat_read_delay[held_write] = 120;
      forward_read = send_read(line);
      beat_read_delay[forward_read] = 12;
      wait_answer(forward_read);
      void'(send_write(line));
      wait_quiet();
      require(combined_of(held_write) && home_writes_to(line) == earlier + 1,
              $sformatf("entry pins %0d: a write behind a held entry whose forward was answered gave %0d home writes",
                        first, home_writes_to(line) - earlier));
    end
  endtask

  // The same placement, with more roles after the first write: a write behind a pinned entry,
  // and a write behind a drained one. Reads return late unless their beat asks for a quick
  // return.
  task automatic seq_entry_sweep(int page, logic [7:0] set);
    for (int first = 0; first < 24; first++) begin
      logic [17:0] tag;
      logic [31:0] held_line;
      logic [31:0] pinned_line;
      logic [31:0] drained_line;
      int held_write;
      int forward_read;
      int younger_write;
      int drained_write;
      int late_write;
      int earlier;
      tag = tag_with_hash(page + first, 2'd0);
      held_line = line_of(tag, set, 0);
      pinned_line = line_of(tag, set, 1);
      drained_line = line_of(tag, set, 2);
      earlier = home_writes_to(held_line);

      // Seventy reads hold the first write, then the entries below it are filled. Those entries
      // are released well ahead of the seventy, since with the last entry taken the port stays
      // closed until one of them leaves.
      void'(send_read(pinned_line));
      for (int n = 0; n < 70; n++)
        void'(send_read(held_line));
      for (int n = 0; n < first; n++)
        beat_read_delay[send(1, line_of(tag, set, 8 + n), 1, line_of(tag, set, 8 + n))] = 60;

      held_write = send(1, held_line, 1, held_line);
      forward_read = send(1, held_line, 1, pinned_line);
      beat_read_delay[forward_read] = 12;
      younger_write = send(1, pinned_line, 1, pinned_line);
      drained_write = send_write(drained_line);
      void'(send_read(drained_line));
      empty_beats(3);
      late_write = send_write(drained_line);

      // the forward is answered while the first write is still held, so the next write combines
      wait_answer(forward_read);
      void'(send_write(held_line));
      wait_quiet();

      require(combined_of(held_write) && home_writes_to(held_line) == earlier + 1,
              $sformatf("entry sweep %0d: a write behind a held entry whose forward was answered gave %0d home writes",
                        first, home_writes_to(held_line) - earlier));
      require(left_of(younger_write) > left_of(forward_read) && left_of(younger_write) <= left_of(forward_read) + 8,
              $sformatf("entry sweep %0d: the write behind a pinned entry left at %0d, the older write at %0d", first,
                        left_of(younger_write), left_of(forward_read)));
      require(left_of(late_write) == edge_of(late_write) + REQUEST_LATENCY ||
              forward_near(edge_of(late_write), left_of(late_write)),
              $sformatf("entry sweep %0d: a write behind a drained write of its line left after %0d cycles", first,
                        left_of(late_write) - edge_of(late_write)));
      require(left_of(drained_write) == edge_of(drained_write) + REQUEST_LATENCY,
              $sformatf("entry sweep %0d: a write with no older access of its line left after %0d cycles", first,
                        left_of(drained_write) - edge_of(drained_write)));
    end
  endtask

  // Entry 0 is taken again right behind held writes, once a write that was not held has left it.
  task automatic seq_entry_zero(logic [17:0] tag, logic [7:0] set);
    for (int variant = 0; variant < 4; variant++) begin
      logic [31:0] held_line;
      logic [31:0] other_line;
      int older_write;
      int forward_read;
      int younger_write;
      held_line = line_of(tag, set, 8 * variant);
      other_line = line_of(tag, set, 8 * variant + 1);
      void'(send(1, held_line, 1, line_of(tag, set, 8 * variant + 2)));
      older_write = send(1, other_line, 1, held_line);
      forward_read = send(1, held_line, 1, other_line);
      beat_read_delay[forward_read] = 12;
      for (int n = 0; n < variant; n++)
        void'(send(1, line_of(tag, set, 8 * variant + 3 + n), 1, line_of(tag, set, 8 * variant + 3 + n)));
      younger_write = send_write(held_line);
      void'(send(1, line_of(tag, set, 8 * variant + 7), 1, line_of(tag, set, 8 * variant + 7)));
      wait_quiet();
      require(left_of(younger_write) > left_of(older_write) && left_of(younger_write) <= left_of(older_write) + 8,
              $sformatf("entry zero %0d: the write behind a pinned entry left at %0d, the older write at %0d", variant,
                        left_of(younger_write), left_of(older_write)));
    end
  endtask

  // A write released while every write slot is busy must get a bubble, and it holds younger
  // writes of its line until it has left.
  task automatic seq_released_then_younger(logic [31:0] base_addr);
    int reached;
    int combined;
    reached = 0;
    combined = 0;
    for (int delay = 1; delay < 28; delay++) begin
      logic [31:0] addr;
      int first_write;
      int second_write;
      int last_beat;
      addr = base_addr + 32'(delay);
      slow_read_delay[addr] = delay;
      busy_beats(4);
      first_write = busy_beat(1, addr, 1, addr);
      busy_beats(14);
      second_write = busy_beat(0, '0, 1, addr);
      busy_beats(40);
      last_beat = busy_beat(0, '0, 0, '0);
      wait_quiet();
      require(left_of(second_write) < edge_of(last_beat),
              $sformatf("write to %h, released by a read answered at %0d, left only at %0d, after 41 busy beats",
                        addr, answer_of(first_write), left_of(second_write)));
      if (combined_of(first_write)) begin
        combined++;
        continue;
      end
      if (edge_of(second_write) < left_of(first_write))
        reached++;
      require(left_of(second_write) > left_of(first_write),
              $sformatf("released write to %h left at %0d, a younger write of its line at %0d", addr,
                        left_of(first_write), left_of(second_write)));
    end
    note($sformatf("held writes: %0d younger writes of their line combined, %0d taken after the release and before the drain",
                   combined, reached));
    require(reached > 0, "no younger write arrived while a released write waited for a slot");
  endtask

  // a drain displaced by a forward holds younger writes of its line
  task automatic seq_displaced_then_younger(logic [31:0] forward_base, logic [31:0] base_addr);
    int displaced;
    displaced = 0;
    for (int delay = 1; delay < 20; delay++) begin
      logic [31:0] forward_addr;
      logic [31:0] addr;
      int first_write;
      int second_write;
      forward_addr = forward_base + 32'(32 + delay % 32);
      addr = base_addr + 32'(delay);
      slow_read_delay[forward_addr] = delay;
      busy_beats(4);
      void'(busy_beat(0, '0, 1, forward_addr));
      void'(busy_beat(1, forward_addr, 0, '0));
      busy_beats(3);
      first_write = busy_beat(0, '0, 1, addr);
      second_write = busy_beat(0, '0, 1, addr);
      busy_beats(8);
      wait_quiet();
      if (left_of(first_write) > edge_of(first_write) + REQUEST_LATENCY)
        displaced++;
      require(left_of(second_write) > left_of(first_write),
              $sformatf("write to %h left at %0d, the younger write of its line at %0d", addr, left_of(first_write),
                        left_of(second_write)));
    end
    note($sformatf("forwards: %0d drains displaced", displaced));
    require(displaced > 0, "no forward displaced a drain");
  endtask

  // a read that meets its write's entry in the cycle of its release still forwards from it
  task automatic seq_release_against_read(string name, logic [31:0] addr, int gap);
    int write_label;
    int read_label;
    write_label = busy_beat(0, '0, 1, addr);
    busy_beats(gap);
    read_label = busy_beat(1, addr, 0, '0);
    busy_beats(6);
    wait_quiet();
    require(answer_of(read_label) > 0 && left_of(write_label) > 0,
            $sformatf("%s: write then read %0d beats later did not complete", name, gap + 1));
  endtask

  // configuration packets in mid-traffic
  task automatic test_config();
    logic [17:0] page_tag[8];
    logic [7:0] page_set[8];
    logic [17:0] busy_tag[12];
    logic [7:0] busy_set[12];
    logic [95:0] script[$];
    logic [95:0] packet;
    logic [31:0] addrs[$];
    int next_packet;
    read_delay_min = 8;
    read_delay_max = 30;
    spare_delay_min = 10;
    spare_delay_max = 40;
    replay_delay_min = 4;
    replay_delay_max = 12;

    void'(send_packet(base_packet(2'd0, SPARE_BASE)));
    void'(send_packet(base_packet(2'd1, SPARE_BASE + REGION_STRIDE)));
    for (int i = 0; i < 8; i++) begin
      page_set[i] = 8'(100 + 3 * i);
      page_tag[i] = tag_with_hash(7000 + i, 2'(random32()));
      if (i < 4)
        void'(send_packet(entry_packet(page_set[i], 2'(i), page_tag[i], {2'(i % 2), 8'(60 + i)}, 1)));
      else
        void'(send_packet(entry_packet(page_set[i], 2'(i % 4), tag_with_hash(7100 + i, tag_hash(page_tag[i])), 10'h3ff, 1)));
    end

    script.push_back(entry_packet(page_set[4], 2'd1, page_tag[4], {2'd0, 8'd70}, 1));
    script.push_back(entry_packet(page_set[1], 2'd1, page_tag[1], {2'd1, 8'd61}, 0));
    script.push_back(base_packet(2'd2, SPARE_BASE + 2 * REGION_STRIDE));
    script.push_back(entry_packet(page_set[5], 2'd3, page_tag[5], {2'd2, 8'd71}, 1));
    script.push_back(entry_packet(page_set[2], 2'd2, page_tag[2], {2'd1, 8'd72}, 1));
    packet[31:0] = random32();
    packet[63:32] = random32();
    packet[95:64] = random32();
    packet[95:94] = 2'd2;
    script.push_back(packet);
    packet = entry_packet(page_set[6], 2'd3, page_tag[6], {2'd0, 8'd90}, 1);
    packet[95:94] = 2'd3;
    script.push_back(packet);
    packet = entry_packet(page_set[6], 2'd3, page_tag[6], {2'd0, 8'd91}, 1);
    packet[93:90] = 4'd5;
    script.push_back(packet);
    script.push_back(entry_packet(page_set[1], 2'd1, page_tag[1], {2'd0, 8'd73}, 1));
    script.push_back(entry_packet(page_set[6], 2'd0, page_tag[6], {2'd2, 8'd74}, 1));
    script.push_back(base_packet(2'd3, SPARE_BASE + 3 * REGION_STRIDE));
    script.push_back(entry_packet(page_set[7], 2'd1, page_tag[7], {2'd3, 8'd75}, 1));
    script.push_back(entry_packet(page_set[3], 2'd3, page_tag[3], {2'd1, 8'd63}, 0));
    script.push_back(entry_packet(page_set[0], 2'd0, page_tag[0], {2'd1, 8'd76}, 1));
    script.push_back(entry_packet(page_set[4], 2'd1, page_tag[4], {2'd0, 8'd70}, 0));
    script.push_back(entry_packet(page_set[4], 2'd1, page_tag[4], {2'd0, 8'd77}, 1));

    // random traffic with a packet every 25 beats
    next_packet = 0;
    for (int n = 0; n < 420; n++) begin
      int read_line;
      int write_line;
      bit read_valid;
      bit write_valid;
      int read_page;
      int write_page;
      if (n % 25 == 12 && next_packet < script.size())
        void'(send_packet(script[next_packet++]));
      read_page = random_range(0, 7);
      write_page = random_range(0, 7);
      read_line = random_range(0, 63);
      write_line = random_range(0, 63);
      read_valid = chance(90);
      write_valid = chance(70);
      void'(send(read_valid, line_of(page_tag[read_page], page_set[read_page], read_line), write_valid,
                 line_of(page_tag[write_page], page_set[write_page], write_line)));
    end
    wait_quiet();

    // a page remapped while older writes to it still wait for their lookups
    for (int k = 0; k < 12; k++) begin
      busy_set[k] = 8'(180 + k);
      busy_tag[k] = tag_with_hash(7200 + k, 2'(k));
      void'(send_packet(entry_packet(busy_set[k], 2'd0, tag_with_hash(7300 + k, 2'(k)), 10'h3ff, 1)));
    end
    for (int trial = 0; trial < 3; trial++) begin
      logic [17:0] tag;
      logic [7:0] set;
      tag = tag_with_hash(7400 + trial, 2'(trial + 1));
      set = 8'(200 + trial);
      void'(send_packet(entry_packet(set, 2'd0, tag_with_hash(7500 + trial, 2'(trial + 1)), 10'h3ff, 1)));
      wait_quiet();
      void'(send(1, line_of(busy_tag[0], busy_set[0], trial), 1, line_of(tag, set, 1)));
      void'(send(1, line_of(busy_tag[1], busy_set[1], trial), 1, line_of(tag, set, 9)));
      for (int k = 0; k < trial; k++)
        void'(send(1, line_of(busy_tag[2 + k], busy_set[2 + k], trial), 0, '0));
      void'(send_packet(entry_packet(set, 2'd2, tag, {2'd1, 8'(80 + trial)}, 1)));
      void'(send(1, line_of(busy_tag[5], busy_set[5], trial), 1, line_of(tag, set, 17)));
      void'(send(1, line_of(tag, set, 1), 1, line_of(tag, set, 25)));
      void'(send(1, line_of(busy_tag[6], busy_set[6], trial), 1, line_of(tag, set, 33)));
      void'(send(1, line_of(busy_tag[7], busy_set[7], trial), 0, '0));
      wait_quiet();
      addrs.delete();
      for (int line = 1; line < 40; line += 8)
        addrs.push_back(line_of(tag, set, line));
      readback(addrs);
    end

    // protocol model, counterexample 4: a held write and a younger write of its line with a packet between
    for (int trial = 0; trial < 8; trial++) begin
      logic [17:0] tag;
      logic [7:0] set;
      logic [31:0] addr;
      int first_write;
      int second_write;
      int earlier;
      tag = tag_with_hash(7600 + trial, 2'(trial));
      set = 8'(220 + trial);
      addr = line_of(tag, set, 8 * trial + 3);
      if (trial % 2 == 1)
        void'(send_packet(entry_packet(set, 2'd1, tag_with_hash(7700 + trial, 2'(trial)), 10'h3ff, 1)));
      wait_quiet();
      earlier = home_writes_to(addr);
      slow_read_delay[addr] = 60;
      first_write = send(1, addr, 1, addr);
      empty_beats(trial / 4);
      if (trial % 4 < 2)
        void'(send_packet(entry_packet(set, 2'd2, tag, {2'd0, 8'(100 + trial)}, 1)));
      else if (trial % 4 == 2)
        void'(send_packet(base_packet(2'd0, SPARE_BASE)));
      else
        void'(send_packet(entry_packet(8'(set + 8), 2'd0, tag_with_hash(7800 + trial, 2'(trial)), 10'h3ff, 1)));
      empty_beats(trial / 4);
      second_write = send_write(addr);
      wait_settled();
      require(!combined_of(first_write) && home_writes_to(addr) == earlier + 2,
              $sformatf("trial %0d: a write behind a packet was combined into a held write taken before it (%0d home writes)",
                        trial, home_writes_to(addr) - earlier));
      require(left_of(second_write) > left_of(first_write),
              $sformatf("trial %0d: the younger write left at %0d, before the held write at %0d", trial,
                        left_of(second_write), left_of(first_write)));
      void'(send_read(addr));
      wait_quiet();
    end

    // Deferred lookups of writes run before the table write of a packet that follows them. The
    // page moves to a second pointer and back, and the slice written in between must be found
    // under the first one.
    for (int trial = 0; trial < 6; trial++) begin
      logic [17:0] tag;
      logic [17:0] other;
      logic [7:0] set;
      logic [9:0] first_pointer;
      logic [9:0] second_pointer;
      logic [31:0] addr;
      tag = tag_with_hash(7900 + trial, 2'(trial));
      other = tag_with_hash(7950 + trial, 2'(trial));
      set = 8'(230 + trial);
      first_pointer = {2'd0, 8'(140 + trial)};
      second_pointer = {2'd1, 8'(150 + trial)};
      addr = line_of(tag, set, 8 * trial + 5);
      void'(send_packet(entry_packet(set, 2'(trial % 4), tag, first_pointer, 1)));
      wait_quiet();
      void'(send(1, line_of(other, set, 2), 1, addr));
      for (int k = 0; k < trial % 3; k++)
        void'(send_read(line_of(other, set, 3 + k)));
      void'(send_packet(entry_packet(set, 2'(trial % 4), tag, second_pointer, 1)));
      void'(send_read(line_of(other, set, 10)));
      wait_settled();
      void'(send_packet(entry_packet(set, 2'(trial % 4), tag, first_pointer, 1)));
      void'(send_read(addr));
      wait_settled();
    end

    seq_lookup_backlog();

    written_lines(addrs);
    readback(addrs);
  endtask

  // Reads whose four ways are all candidates keep every remap macro busy, so the lookups of the
  // writes beside them wait. Once the reads stop, the waiting lookups run two a cycle on separate
  // macros, and a packet behind them keeps the request port closed for at most one more cycle
  // for each pair.
  task automatic seq_lookup_backlog();
    localparam int BACKLOG = 20;
    int closed[2];
    for (int way = 0; way < 4; way++) begin
      void'(send_packet(entry_packet(8'd150, 2'(way), tag_with_hash(7960 + way, 2'd2), 10'h3ff, 1)));
      void'(send_packet(entry_packet(8'(151 + way), 2'(way), tag_with_hash(7970 + way, 2'd1), 10'h3ff, 1)));
    end
    wait_quiet();
    for (int waiting = 0; waiting < 2; waiting++) begin
      int packet;
      for (int n = 0; n < BACKLOG; n++)
        void'(send(1, line_of(tag_with_hash(7980 + n, 2'd2), 8'd150, n), 1,
                   line_of(tag_with_hash(7990 + n, 2'd1), waiting == 1 ? 8'(151 + n % 4) : 8'd155, n)));
      packet = send_packet(entry_packet(8'd156, 2'd0, tag_with_hash(7999, 2'd0), 10'h3ff, 1));
      void'(send_read(line_of(tag_with_hash(7999, 2'd0), 8'd156, 1)));
      wait_quiet();
      closed[waiting] = int'(edge_of(packet + 1) - edge_of(packet));
    end
    note($sformatf("packet behind reads: port closed %0d cycles, %0d with %0d write lookups waiting",
                   closed[0], closed[1], BACKLOG));
    require(closed[1] <= closed[0] + BACKLOG / 2 + 1,
            $sformatf("%0d write lookups waiting on separate macros kept a packet %0d cycles longer", BACKLOG,
                      closed[1] - closed[0]));
  endtask

  // remap entries with planted errors
  task automatic ecc_page(int index, output logic [17:0] tag, output logic [7:0] set);
    set = 8'(10 + 7 * index);
    tag = tag_with_hash(8000 + index, 2'(index));
  endtask

  task automatic ecc_reads(logic [17:0] tag, logic [7:0] set, int first_line);
    void'(send_read(line_of(tag, set, first_line)));
    void'(send_read(line_of(tag, set, first_line + 8)));
    void'(send(1, line_of(tag, set, first_line + 16), 1, line_of(tag, set, first_line + 24)));
    void'(send_read(line_of(tag, set, first_line + 24)));
  endtask

  task automatic test_ecc();
    int flip_positions[$];
    int index;
    int remapped_before;
    logic [17:0] tag;
    logic [7:0] set;
    logic [31:0] addrs[$];
    read_delay_min = 10;
    read_delay_max = 10;
    spare_delay_min = 14;
    spare_delay_max = 14;

    load_bases();
    flip_positions = '{0, 1, 2, 32, data_position(0), data_position(17), data_position(18), data_position(27),
                       data_position(28), 63};

    // one-bit errors in the hit way
    index = 0;
    foreach (flip_positions[i]) begin
      ecc_page(index, tag, set);
      void'(send_packet(entry_packet(set, 2'(i % 4), tag, {2'd0, 8'(index)}, 1, 1, flip_positions[i])));
      void'(send_packet(entry_packet(set, 2'((i + 1) % 4), tag_with_hash(9000 + index, tag_hash(tag)), 10'h3ff, 1)));
      ecc_reads(tag, set, i % 8);
      index++;
    end
    wait_quiet();

    // two-bit errors in the hit way
    for (int i = 0; i < 5; i++) begin
      int pos_a;
      int pos_b;
      pos_a = i == 0 ? 1 : i == 1 ? 5 : i == 2 ? 0 : data_position(3 + i);
      pos_b = i == 0 ? 2 : i == 1 ? 10 : i == 2 ? 63 : data_position(20 + i);
      ecc_page(index, tag, set);
      void'(send_packet(entry_packet(set, 2'(i % 4), tag, {2'd0, 8'(index)}, 1, 1, pos_a, 1, pos_b)));
      ecc_reads(tag, set, i);
      index++;
    end
    wait_quiet();

    // errors in other candidate ways and in ways that are not candidates
    for (int i = 0; i < 8; i++) begin
      logic [17:0] other;
      logic [17:0] stranger;
      bit hit;
      bit double;
      bit candidate;
      ecc_page(index, tag, set);
      hit = i % 2 == 0;
      double = (i / 2) % 2 == 1;
      candidate = i < 4;
      other = tag_with_hash(9100 + index, tag_hash(tag));
      stranger = tag_with_hash(9200 + index, tag_hash(tag) ^ 2'd1);
      if (hit)
        void'(send_packet(entry_packet(set, 2'd3, tag, {2'd0, 8'(index)}, 1)));
      void'(send_packet(entry_packet(set, 2'd1, candidate ? other : stranger, 10'h3ff, 1, 1, data_position(5 + i),
                                     double, data_position(30 + i))));
      ecc_reads(tag, set, i);
      index++;
    end
    wait_quiet();

    // mixed errors, and flips that cancel
    ecc_page(index, tag, set);
    void'(send_packet(entry_packet(set, 2'd2, tag, {2'd0, 8'(index)}, 1, 1, data_position(21))));
    void'(send_packet(entry_packet(set, 2'd0, tag_with_hash(9300, tag_hash(tag)), 10'h3ff, 1, 1, 4, 1, 12)));
    ecc_reads(tag, set, 3);
    index++;
    ecc_page(index, tag, set);
    void'(send_packet(entry_packet(set, 2'd1, tag, {2'd0, 8'(index)}, 1, 1, 9, 1, 9)));
    ecc_reads(tag, set, 5);
    index++;
    wait_quiet();

    // a configuration write to the entry right after the lookup that found its error
    for (int gap = 0; gap < 4; gap++) begin
      for (int outcome = 0; outcome < 3; outcome++) begin
        logic [31:0] addr;
        ecc_page(index, tag, set);
        addr = line_of(tag, set, gap * 8 + outcome);
        void'(send_packet(entry_packet(set, 2'd1, tag, {2'd0, 8'(index)}, 1, 1, data_position(19))));
        wait_quiet();
        void'(send_read(addr));
        empty_beats(gap);
        if (outcome == 0)
          void'(send_packet(entry_packet(set, 2'd1, tag, {2'd1, 8'(index)}, 1)));
        else if (outcome == 1)
          void'(send_packet(entry_packet(set, 2'd1, tag, {2'd0, 8'(index)}, 0)));
        else
          void'(send_packet(entry_packet(set, 2'd1, tag, {2'd0, 8'(index)}, 1, 1, 7, 1, 11)));
        void'(send_read(addr));
        empty_beats(3);
        void'(send_read(addr));
        wait_quiet();
        void'(send(1, addr, 1, line_of(tag, set, 40 + gap)));
        void'(send_read(line_of(tag, set, 40 + gap)));
        index++;
      end
    end
    wait_quiet();

    written_lines(addrs);
    remapped_before = count_remapped_responses;
    readback(addrs);
    note($sformatf("%0d remapped and %0d uncorrectable responses", count_remapped_responses, count_uncorrectable_responses));
    require(count_uncorrectable_responses >= 20, "too few reads met an uncorrectable entry");
    require(count_remapped_responses > remapped_before, "no read back found a remapped page");

    // a one-bit error in every used data bit of every way, met by a write's lookup or a read's
    pulse_reset(4);
    wait_ready();
    load_bases();
    addrs.delete();
    for (int way = 0; way < 4; way++) begin
      for (int bit_index = 0; bit_index < 29; bit_index++) begin
        logic [31:0] addr;
        set = 8'(64 * way + bit_index);
        tag = tag_with_hash(8600 + 32 * way + bit_index, 2'(bit_index));
        addr = line_of(tag, set, 8 * (bit_index % 8) + way);
        void'(send_packet(entry_packet(set, 2'(way), tag, {2'(way), 8'(32 * way + bit_index)}, 1, 1,
                                       data_position(bit_index))));
        if (bit_index % 2 == 0)
          void'(send_write(addr));
        void'(send_read(addr));
        addrs.push_back(addr);
      end
    end
    wait_settled();
    remapped_before = count_remapped_responses;
    readback(addrs);
    require(count_remapped_responses == remapped_before + 116,
            $sformatf("%0d of 116 pages with a corrected entry read back remapped", count_remapped_responses - remapped_before));
  endtask

  // random backpressure on every output and gaps on every input
  task automatic test_backpressure();
    logic [17:0] page_tag[10];
    logic [7:0] page_set[10];
    logic [31:0] addrs[$];
    strict = 0;
    read_delay_min = 5;
    read_delay_max = 60;
    spare_delay_min = 10;
    spare_delay_max = 60;
    replay_delay_min = 3;
    replay_delay_max = 30;

    load_bases();
    for (int i = 0; i < 10; i++) begin
      page_set[i] = 8'(60 + 11 * i);
      page_tag[i] = tag_with_hash(10000 + i, 2'(random32()));
      if (i < 6)
        void'(send_packet(entry_packet(page_set[i], 2'(i % 4), page_tag[i], {2'(i % 4), 8'(100 + i)}, 1)));
      else
        void'(send_packet(entry_packet(page_set[i], 2'(i % 4), tag_with_hash(10100 + i, tag_hash(page_tag[i])), 10'h3ff, 1)));
    end
    wait_quiet();

    command_ready_percent = 65;
    response_ready_percent = 60;
    replay_ready_percent = 50;
    return_gap_percent = 30;
    request_gap_percent = 30;
    command_stall_period = 173;
    command_stall_length = 24;
    response_stall_period = 211;
    response_stall_length = 30;
    for (int n = 0; n < 1400; n++) begin
      int read_line;
      int write_line;
      bit read_valid;
      bit write_valid;
      int read_page;
      int write_page;
      read_page = random_range(0, 9);
      write_page = random_range(0, 9);
      // half of the reads and most writes on eight lines a page, so that they meet
      read_line = random_range(0, 3) * 16;
      read_line += random_range(0, 1);
      if (chance(50))
        read_line = random_range(0, 63);
      write_line = random_range(0, 3) * 16;
      write_line += random_range(0, 1);
      if (chance(20))
        write_line = random_range(0, 63);
      read_valid = chance(80);
      write_valid = chance(70);
      void'(send(read_valid, line_of(page_tag[read_page], page_set[read_page], read_line), write_valid,
                 line_of(page_tag[write_page], page_set[write_page], write_line)));
    end
    wait_sent();
    wait_quiet(12000);

    written_lines(addrs);
    readback(addrs);
    note($sformatf("%0d held writes, %0d combined, %0d replays", count_held_writes, count_combined, count_replays));
    require(count_held_writes > 0 && count_replays > 0 && count_request_stalls > 0 && count_return_stalls > 0,
            "backpressure run did not reach held writes, replays and stalls on both inputs");
  endtask

  // reset of the block alone in mid-traffic
  function automatic void respread_stale(longint from_edge, longint to_edge);
    int stale;
    int index;
    stale = 0;
    foreach (pending_returns[i])
      if (pending_returns[i].generation != generation)
        stale++;
    index = 0;
    foreach (pending_returns[i]) begin
      if (pending_returns[i].generation != generation) begin
        pending_returns[i].due = from_edge + (stale > 1 ? index * (to_edge - from_edge) / (stale - 1) : 0);
        index++;
      end
    end
    stale_hold_until = from_edge;
  endfunction

  function automatic int stale_returns(bit spare_only = 0);
    int stale;
    stale = 0;
    foreach (pending_returns[i])
      if (pending_returns[i].generation != generation && (!spare_only || pending_returns[i].tag[7]))
        stale++;
    return stale;
  endfunction

  // a return the scheduler never got a command for, which the block must take and drop
  function automatic void forge_return(logic [8:0] tag, logic [31:0] addr);
    return_record entry;
    entry = new();
    entry.due = cycle + 2;
    entry.tag = tag;
    entry.addr = addr;
    entry.data = ~dram.read(addr);
    entry.generation = generation;
    entry.forged = 1;
    entry.read_id = 0;
    pending_returns.push_back(entry);
  endfunction

  task automatic reset_pages(logic [17:0] page_tag[6], logic [7:0] page_set[6], int pointer_offset);
    load_bases();
    for (int i = 0; i < 6; i++) begin
      if (i < 4)
        void'(send_packet(entry_packet(page_set[i], 2'(i), page_tag[i], {2'(i), 8'(pointer_offset + i)}, 1)));
      else
        void'(send_packet(entry_packet(page_set[i], 2'd0, tag_with_hash(11100 + i, tag_hash(page_tag[i])), 10'h3ff, 1)));
    end
  endtask

  function automatic void reset_traffic(logic [17:0] page_tag[6], logic [7:0] page_set[6], int beats);
    for (int n = 0; n < beats; n++) begin
      int read_line;
      int write_line;
      bit write_valid;
      int read_page;
      int write_page;
      read_page = random_range(0, 5);
      write_page = random_range(0, 5);
      read_line = random_range(0, 63);
      write_line = random_range(0, 63);
      write_valid = chance(60);
      void'(send(1, line_of(page_tag[read_page], page_set[read_page], read_line), write_valid,
                 line_of(page_tag[write_page], page_set[write_page], write_line)));
    end
  endfunction

  task automatic test_reset();
    logic [17:0] page_tag[6];
    logic [7:0] page_set[6];
    logic [31:0] addrs[$];
    int requests_before;
    int dropped_before;
    int stale;
    longint rise;
    read_delay_min = 60;
    read_delay_max = 90;
    spare_delay_min = 80;
    spare_delay_max = 110;
    replay_delay_min = 6;
    replay_delay_max = 6;
    for (int i = 0; i < 6; i++) begin
      page_set[i] = 8'(20 + 13 * i);
      page_tag[i] = tag_with_hash(11000 + i, 2'(random32()));
    end

    // reset in mid-traffic, old returns held past the table clear
    reset_pages(page_tag, page_set, 0);
    wait_quiet();
    requests_before = count_requests;
    reset_traffic(page_tag, page_set, 200);
    while (count_requests < requests_before + 24)
      wait_cycles(1);
    stale_hold_until = 64'h10_0000_0000;
    idle_low_until = 64'h10_0000_0000;
    pulse_reset(5);
    wait_cycles(1);
    rise = reset_rise_edge;
    stale = stale_returns();
    note($sformatf("reset in mid-traffic: %0d reads lost, %0d returns held by the scheduler, %0d of them fills",
                   count_lost_reads, stale, stale_returns(1)));
    require(stale > 0 && stale_returns(1) > 0, "no read and no spare read was outstanding at the reset");
    dropped_before = count_dropped;
    respread_stale(rise + 20, rise + 330);
    idle_low_until = rise + 340;
    wait_ready();
    require(first_access_edge == ready_rise_edge && first_access_edge > 0,
            "the beat offered when west ready rose was not taken in that cycle");
    requests.queue.delete();
    for (int i = 0; i < 6; i++)
      void'(send(1, line_of(page_tag[i], page_set[i], 3), 1, line_of(page_tag[i], page_set[i], 4)));
    wait_quiet();
    require(count_dropped - dropped_before >= stale, "fewer returns were taken than the scheduler held");

    // two resets 50 cycles apart, returns from before both delivered late
    idle_low_until = 0;
    stale_hold_until = 0;
    reset_pages(page_tag, page_set, 20);
    for (int i = 0; i < 4; i++)
      for (int group = 0; group < 8; group += 3)
        void'(send_read(line_of(page_tag[i], page_set[i], group * 8)));
    requests_before = count_requests;
    reset_traffic(page_tag, page_set, 120);
    while (count_requests < requests_before + 60)
      wait_cycles(1);
    stale_hold_until = 64'h10_0000_0000;
    idle_low_until = 64'h10_0000_0000;
    pulse_reset(5);
    wait_cycles(50);
    pulse_reset(5);
    wait_cycles(1);
    rise = reset_rise_edge;
    stale = stale_returns();
    note($sformatf("two resets: %0d returns held by the scheduler, %0d of them fills", stale, stale_returns(1)));
    require(stale > 0 && stale_returns(1) > 0, "no read and no spare read was outstanding at the first of two resets");
    dropped_before = count_dropped;
    respread_stale(rise + 100, rise + 2 + CLEAR_CYCLES + 30);
    idle_low_until = rise + 2 + CLEAR_CYCLES + 31;
    wait_ready();
    require(first_access_edge == ready_rise_edge && first_access_edge > 0,
            "the beat offered when west ready rose was not taken in that cycle");
    requests.queue.delete();
    wait_quiet();
    require(count_dropped - dropped_before >= stale, "fewer returns were taken than the scheduler held");
    reset_pages(page_tag, page_set, 40);
    reset_traffic(page_tag, page_set, 150);
    wait_quiet();

    // returns with tag bit 8 set after the drain, for a read and a fill in flight
    idle_low_until = 0;
    stale_hold_until = 0;
    begin
      logic [31:0] addr;
      int read_label;
      int tag;
      int forged;
      void'(send_packet(entry_packet(page_set[3], 2'd3, page_tag[3], {2'd3, 8'd99}, 1)));
      addr = line_of(page_tag[3], page_set[3], 62);
      slow_read_delay[addr] = 80;
      read_label = send_read(addr);
      while (command_of(read_label) < 0)
        wait_cycles(1);
      tag = label_tag[read_label];
      dropped_before = count_dropped;
      forge_return({2'b10, tag[6:0]}, addr);
      forged = 1;
      for (int waited = 0; waited < 60 && forged == 1; waited++) begin
        foreach (pending_returns[i]) begin
          if (pending_returns[i].tag[7] && !pending_returns[i].forged && forged == 1) begin
            forge_return({1'b1, pending_returns[i].tag[7:0]}, pending_returns[i].addr);
            forged++;
          end
        end
        wait_cycles(1);
      end
      require(forged == 2, "the read of a cold spare line issued no spare read");
      wait_quiet();
      note($sformatf("%0d returns with tag bit 8 set offered after the drain", forged));
      require(count_dropped - dropped_before == forged, "a return with tag bit 8 set was not taken and dropped");
      slow_read_delay.delete();
    end

    written_lines(addrs);
    readback(addrs);
  endtask

  // a slice update racing the eviction of its line
  function automatic int race_group(logic [31:0] spare);
    return int'(spare - SPARE_BASE) - 320;
  endfunction

  task automatic test_evict_race();
    logic [17:0] page_tag[6];
    logic [7:0] page_set[6];
    logic [31:0] addrs[$];
    int offsets[$];
    int pinned_lines[$];
    int pin_labels[$];
    read_delay_min = 10;
    read_delay_max = 10;
    spare_delay_min = 12;
    spare_delay_max = 12;
    replay_delay_min = 4;
    replay_delay_max = 4;

    load_bases();
    for (int i = 0; i < 6; i++) begin
      page_set[i] = 8'(5 + 41 * i);
      page_tag[i] = tag_with_hash(12000 + i, 2'(random32()));
      void'(send_packet(entry_packet(page_set[i], 2'(i % 4), page_tag[i], {2'd0, 8'(40 + i)}, 1)));
    end

    // fill the cache with 32 dirty lines
    for (int group = 0; group < 32; group++)
      void'(send_read(line_of(page_tag[group / 8], page_set[group / 8], (group % 8) * 8)));
    wait_quiet();
    for (int group = 0; group < 32; group++)
      void'(send_write(line_of(page_tag[group / 8], page_set[group / 8], (group % 8) * 8 + 1)));
    wait_settled();

    offsets = '{-2, -1, 0, 1, 2, 3, 4, 6, 9, 14};
    foreach (offsets[it]) begin
      int victim_line;
      int victim_group;
      int fresh_group;
      logic [31:0] victim;
      logic [31:0] write_addr;
      logic [31:0] miss_addr;

      // a dirty line, every other line pinned by a read the scheduler holds
      victim_line = (it * 7 + 3) % 32;
      victim = cache_line_spare[victim_line];
      victim_group = race_group(victim);
      fresh_group = 32 + it;
      void'(send_write(line_of(page_tag[victim_group / 8], page_set[victim_group / 8], (victim_group % 8) * 8 + 7)));
      wait_settled();
      pinned_lines.delete();
      pin_labels.delete();
      for (int line = 0; line < 32; line++) begin
        if (cache_line_known[line] && line != victim_line) begin
          int group;
          logic [31:0] addr;
          group = race_group(cache_line_spare[line]);
          addr = line_of(page_tag[group / 8], page_set[group / 8], (group % 8) * 8 + 2);
          slow_read_delay[addr] = 170;
          pin_labels.push_back(send_read(addr));
          pinned_lines.push_back(line);
        end
      end
      require(pinned_lines.size() == 31, $sformatf("race %0d: %0d lines to pin, expected 31", it, pinned_lines.size()));

      // the write to the dirty line and the miss that needs a victim
      write_addr = line_of(page_tag[victim_group / 8], page_set[victim_group / 8], (victim_group % 8) * 8 + 3 + it % 4);
      miss_addr = line_of(page_tag[fresh_group / 8], page_set[fresh_group / 8], (fresh_group % 8) * 8 + it % 8);
      spare_write_log.delete();
      spare_write_edges.delete();
      if (offsets[it] < 0) begin
        void'(send_read(miss_addr));
        empty_beats(-offsets[it] - 1);
        void'(send_write(write_addr));
      end
      else if (offsets[it] == 0)
        void'(send(1, miss_addr, 1, write_addr));
      else begin
        void'(send_write(write_addr));
        empty_beats(offsets[it] - 1);
        void'(send_read(miss_addr));
      end
      wait_quiet();
      slow_read_delay.delete();
      begin
        longint released;
        int during;
        released = -1;
        foreach (pin_labels[i])
          if (released < 0 || answer_of(pin_labels[i]) < released)
            released = answer_of(pin_labels[i]);
        during = 0;
        foreach (spare_write_edges[i]) begin
          if (spare_write_edges[i] < released) begin
            during++;
            if (spare_write_log[i] != victim)
              fail($sformatf("race %0d: line %h was written back while a read pinned it", it, spare_write_log[i]));
          end
        end
        require(during == 1, $sformatf("race %0d: %0d write-backs of the one unpinned line %h while the others were pinned",
                                       it, during, victim));
      end
      wait_settled();
    end

    written_lines(addrs);
    readback(addrs);

    // forty clean spare lines through the cache
    pulse_reset(4);
    wait_ready();
    load_bases();
    for (int i = 0; i < 6; i++)
      void'(send_packet(entry_packet(page_set[i], 2'(i % 4), page_tag[i], {2'd0, 8'(40 + i)}, 1)));
    for (int group = 0; group < 40; group++)
      void'(send_read(line_of(page_tag[group / 8], page_set[group / 8], (group % 8) * 8 + 5)));
    wait_quiet();
    victims_under_returns(page_tag, page_set);
    victims_one_unpinned();
  endtask

  // The last free line, and then every line in turn as the only one without pins, dirty in the
  // first pass and clean in the second. A miss must take it at once, and a second miss in the
  // next beat must find another line or wait. In the third pass a hit pins the dirty line just
  // before the miss, which must then wait.
  task automatic victims_one_unpinned();
    logic [17:0] page_tag[25];
    logic [7:0] page_set[25];
    int next_group;
    pulse_reset(4);
    wait_ready();
    load_bases();
    for (int i = 0; i < 25; i++) begin
      page_set[i] = 8'(5 + 41 * i);
      page_tag[i] = tag_with_hash(12100 + i, 2'(i));
      void'(send_packet(entry_packet(page_set[i], 2'(i % 4), page_tag[i], {2'd0, 8'(40 + i)}, 1)));
    end
    for (int group = 0; group < 31; group++)
      void'(send_read(line_of(page_tag[group / 8], page_set[group / 8], (group % 8) * 8)));
    wait_quiet();
    for (int group = 31; group < 33; group++)
      void'(send_read(line_of(page_tag[group / 8], page_set[group / 8], (group % 8) * 8)));
    wait_quiet();
    for (int line = 0; line < 32; line++) begin
      int group;
      group = race_group(cache_line_spare[line]);
      void'(send_write(line_of(page_tag[group / 8], page_set[group / 8], (group % 8) * 8 + 1)));
    end
    wait_settled();
    wait_cycles(200);

    next_group = 33;
    for (int pass = 0; pass < 3; pass++) begin
      for (int target = 0; target < 32; target++) begin
        int pin_labels[$];
        logic [31:0] miss_spare;
        longint released;
        bit filled;
        if (pass == 2) begin
          int group;
          group = race_group(cache_line_spare[target]);
          void'(send_write(line_of(page_tag[group / 8], page_set[group / 8], (group % 8) * 8 + 4)));
          wait_settled();
          wait_cycles(100);
        end
        spare_read_log.delete();
        spare_read_edges.delete();
        for (int index = 0; index < 32; index++) begin
          int line;
          line = (target + 1 + index) % 32;
          if (line != target || pass == 2) begin
            int group;
            logic [31:0] addr;
            group = race_group(cache_line_spare[line]);
            addr = line_of(page_tag[group / 8], page_set[group / 8], (group % 8) * 8 + 2);
            slow_read_delay[addr] = 170;
            pin_labels.push_back(send_read(addr));
          end
        end
        miss_spare = SPARE_BASE + 320 + next_group;
        for (int k = 0; k < (pass == 2 ? 1 : 2); k++) begin
          void'(send_read(line_of(page_tag[next_group / 8], page_set[next_group / 8], (next_group % 8) * 8 + 3)));
          next_group++;
        end
        wait_quiet();
        slow_read_delay.delete();
        released = -1;
        foreach (pin_labels[i])
          if (released < 0 || answer_of(pin_labels[i]) < released)
            released = answer_of(pin_labels[i]);
        filled = 0;
        foreach (spare_read_log[i])
          if (spare_read_log[i] == miss_spare && spare_read_edges[i] < released)
            filled = 1;
        if (pass < 2)
          require(filled, $sformatf("pass %0d: with only line %0d unpinned, the miss of %h sent no spare read before a pin ended at %0d",
                                    pass, target, miss_spare, released));
        else
          require(spare_read_log.size() > 0 && !filled,
                  $sformatf("with line %0d just pinned by a hit and every other line pinned, the miss of %h was filled before a pin ended at %0d",
                            target, miss_spare, released));
        wait_settled();
      end
    end
  endtask

  // Every cycle brings a remapped return, so the return port must pause for the victim reads
  // of a miss. Twelve hot lines are read in turn and stay pinned, the other twenty are dirty.
  // The first miss has its own return held back, so that its replays leave no free cycle on
  // the cache port.
  task automatic victims_under_returns(logic [17:0] page_tag[6], logic [7:0] page_set[6]);
    int hot_groups[$];
    int cold_labels[$];
    logic [31:0] cold_spares[$];
    int last_label;
    for (int line = 0; line < 32; line++) begin
      int group;
      require(cache_line_known[line], $sformatf("cache line %0d was never filled", line));
      group = race_group(cache_line_spare[line]);
      void'(send_write(line_of(page_tag[group / 8], page_set[group / 8], (group % 8) * 8 + 6)));
      if (hot_groups.size() < 12)
        hot_groups.push_back(group);
    end
    wait_settled();
    wait_cycles(200);
    spare_read_log.delete();
    spare_read_edges.delete();
    for (int n = 0; n < 300; n++) begin
      int group;
      if (n == 40 || n == 150) begin
        logic [31:0] addr;
        group = 40 + n / 70;
        addr = line_of(page_tag[group / 8], page_set[group / 8], (group % 8) * 8 + 1);
        if (n == 40)
          slow_read_delay[addr] = 400;
        cold_labels.push_back(send_read(addr));
        cold_spares.push_back(SPARE_BASE + 320 + group);
      end
      else begin
        group = hot_groups[n % 12];
        last_label = send_read(line_of(page_tag[group / 8], page_set[group / 8], (group % 8) * 8 + n % 5));
      end
    end
    wait_quiet();
    slow_read_delay.delete();
    foreach (cold_labels[i]) begin
      bit filled;
      filled = 0;
      foreach (spare_read_log[k])
        if (spare_read_log[k] == cold_spares[i] && spare_read_edges[k] < edge_of(last_label))
          filled = 1;
      require(filled, $sformatf("miss %0d, taken at %0d, had no spare read before the stream of remapped returns ended at %0d",
                                i, edge_of(cold_labels[i]), edge_of(last_label)));
      if (i == 1)
        require(answer_of(cold_labels[i]) > 0 && answer_of(cold_labels[i]) < edge_of(last_label),
                $sformatf("miss %0d, taken at %0d, was answered at %0d, after the stream of remapped returns ended at %0d",
                          i, edge_of(cold_labels[i]), answer_of(cold_labels[i]), edge_of(last_label)));
    end
    require(count_spare_writes > 0, "no dirty victim was written back");
    wait_settled();
  endtask

  // protocol model, counterexample 1: a read forwards only from the youngest write of its line
  task automatic test_superseded_forward();
    logic [17:0] remapped_tag;
    logic [7:0] remapped_set;
    logic [17:0] plain_tag;
    logic [7:0] plain_set;
    logic [31:0] addrs[$];
    read_delay_min = 12;
    read_delay_max = 12;
    spare_delay_min = 16;
    spare_delay_max = 16;

    remapped_tag = tag_with_hash(13000, 2'd1);
    remapped_set = 8'd70;
    plain_tag = tag_with_hash(13001, 2'd2);
    plain_set = 8'd71;
    load_bases();
    void'(send_packet(entry_packet(remapped_set, 2'd2, remapped_tag, {2'd1, 8'd30}, 1)));
    for (int group = 0; group < 8; group++)
      void'(send_read(line_of(remapped_tag, remapped_set, group * 8)));
    wait_settled();

    for (int trial = 0; trial < 16; trial++) begin
      logic [31:0] addr;
      int first_read;
      int late_read;
      addr = trial % 2 == 0 ? line_of(remapped_tag, remapped_set, trial * 3 + 1) : line_of(plain_tag, plain_set, trial * 3 + 1);

      // the first write stays buffered for a forward whose return the scheduler holds
      void'(send_write(addr));
      first_read = send_read(addr);
      slow_read_delay[addr] = 160;
      empty_beats(trial % 4);
      void'(send_write(addr));
      empty_beats(30 + 10 * (trial % 3));
      late_read = send_read(addr);
      wait_quiet();
      require(answer_of(late_read) < answer_of(first_read),
              $sformatf("trial %0d: the later read was not answered while the forward was still pending", trial));
    end

    written_lines(addrs);
    readback(addrs);
  endtask

  // protocol model, counterexample 2: a request waiting for a cache line is never overtaken for ever
  task automatic test_waiting_request();
    logic [17:0] page_tag[6];
    logic [7:0] page_set[6];
    logic [31:0] addrs[$];
    int cold;
    read_delay_min = 10;
    read_delay_max = 40;
    spare_delay_min = 10;
    spare_delay_max = 40;
    replay_delay_min = 2;
    replay_delay_max = 10;
    read_age_limit = 2000;

    load_bases();
    for (int i = 0; i < 6; i++) begin
      page_set[i] = 8'(90 + 17 * i);
      page_tag[i] = tag_with_hash(14000 + i, 2'(random32()));
      void'(send_packet(entry_packet(page_set[i], 2'(i % 4), page_tag[i], {2'(i % 4), 8'(50 + i)}, 1)));
    end

    // one spare line hit in every beat while 47 others compete for the rest of the cache
    cold = 0;
    for (int n = 0; n < 400; n++) begin
      logic [31:0] read_addr;
      logic [31:0] write_addr;
      int group;
      if (n % 4 != 3)
        read_addr = line_of(page_tag[0], page_set[0], n % 4);
      else begin
        group = 1 + (cold * 13) % 47;
        read_addr = line_of(page_tag[group / 8], page_set[group / 8], (group % 8) * 8 + 1);
      end
      if (n % 8 == 5)
        write_addr = line_of(page_tag[0], page_set[0], 4 + (n / 8) % 4);
      else begin
        group = 1 + (cold * 7 + 3) % 47;
        write_addr = line_of(page_tag[group / 8], page_set[group / 8], (group % 8) * 8 + 2 + n % 6);
        cold++;
      end
      void'(send(1, read_addr, 1, write_addr));
    end
    wait_sent();
    wait_quiet(8000);

    written_lines(addrs);
    readback(addrs);
  endtask

  // protocol model, counterexample 3: slices of one line are written in the order of their writes
  task automatic test_update_order();
    logic [17:0] page_tag[6];
    logic [7:0] page_set[6];
    logic [31:0] addrs[$];
    read_delay_min = 14;
    read_delay_max = 14;
    spare_delay_min = 30;
    spare_delay_max = 30;

    load_bases();
    for (int i = 0; i < 6; i++) begin
      page_set[i] = 8'(150 + 9 * i);
      page_tag[i] = tag_with_hash(15000 + i, 2'(random32()));
      void'(send_packet(entry_packet(page_set[i], 2'(i % 4), page_tag[i], {2'(i % 4), 8'(120 + i)}, 1)));
    end

    // two or three writes of one line in adjacent beats while its spare line misses
    for (int group = 0; group < 40; group++) begin
      logic [31:0] addr;
      addr = line_of(page_tag[group / 8], page_set[group / 8], (group % 8) * 8 + group % 5);
      void'(send_write(addr));
      void'(send_write(addr));
      if (group % 3 == 0)
        void'(send_write(addr));
      if (group % 4 == 1)
        void'(send_read(addr));
      wait_settled();
      void'(send_read(addr));
      wait_quiet();
    end

    // protocol model, counterexample 5: a read that misses, a write of its line, and a read that forwards
    for (int trial = 0; trial < 16; trial++) begin
      logic [17:0] tag;
      logic [7:0] set;
      logic [31:0] addr;
      int first_read;
      int write_label;
      tag = tag_with_hash(15100 + trial / 8, 2'(trial));
      set = 8'(210 + 9 * (trial / 8));
      if (trial % 8 == 0)
        void'(send_packet(entry_packet(set, 2'(trial / 8), tag, {2'd2, 8'(130 + trial / 8)}, 1)));
      addr = line_of(tag, set, 8 * (trial % 8) + trial % 3);
      slow_read_delay[addr] = trial % 4 == 3 ? 12 : 40 + 10 * (trial % 4);
      if (trial % 3 == 1) begin
        first_read = send(1, addr, 1, addr);
        write_label = first_read;
        void'(send_read(addr));
      end
      else if (trial % 3 == 2) begin
        first_read = send_read(addr);
        write_label = send(1, addr, 1, addr);
      end
      else begin
        first_read = send_read(addr);
        write_label = send_write(addr);
        void'(send_read(addr));
      end
      wait_settled();
      require(left_of(write_label) > answer_of(first_read) - RETURN_LATENCY,
              $sformatf("trial %0d: the write left at %0d, before the read taken ahead of it had its return", trial,
                        left_of(write_label)));
      void'(send_read(addr));
      wait_quiet();
    end

    // 40 spare lines do not fit, so the early ones come back from DRAM
    written_lines(addrs);
    readback(addrs);
  endtask

  // A one-bit error met only by the second of two write lookups that run in one cycle. Reads
  // whose four ways are all candidates hold both lookups back, and once the reads stop the
  // older one, on a clean way, runs first and the younger one, on the way with the error,
  // runs beside it. The corrected entry must still send the younger write's slice to its
  // own spare line, which the read back checks.
  task automatic test_second_lookup_error();
    localparam logic [7:0] BUSY_SET = 8'd200;
    logic [31:0] addrs[$];
    int remapped_before;
    remapped_before = count_remapped_responses;
    read_delay_min = 10;
    read_delay_max = 10;
    spare_delay_min = 14;
    spare_delay_max = 14;

    load_bases();
    for (int way = 0; way < 4; way++)
      void'(send_packet(entry_packet(BUSY_SET, 2'(way), tag_with_hash(16000 + way, 2'd3), 10'h3ff, 1)));

    for (int trial = 0; trial < 8; trial++) begin
      logic [17:0] clean_tag;
      logic [17:0] error_tag;
      logic [7:0] clean_set;
      logic [7:0] error_set;
      logic [31:0] clean_addr;
      logic [31:0] error_addr;
      clean_set = 8'(201 + 2 * trial);
      error_set = 8'(202 + 2 * trial);
      clean_tag = tag_with_hash(16100 + trial, 2'(trial));
      error_tag = tag_with_hash(16200 + trial, 2'(trial + 1));
      clean_addr = line_of(clean_tag, clean_set, 9 * trial % 64);
      error_addr = line_of(error_tag, error_set, (9 * trial + 5) % 64);
      void'(send_packet(entry_packet(clean_set, 2'(trial), clean_tag, {2'd1, 8'(16 + trial)}, 1)));
      void'(send_packet(entry_packet(error_set, 2'(trial + 1), error_tag, {2'd1, 8'(32 + trial)}, 1, 1,
                                     data_position(4 * trial % 29))));
      wait_quiet();

      void'(send(1, line_of(tag_with_hash(16300, 2'd3), BUSY_SET, trial), 1, clean_addr));
      void'(send(1, line_of(tag_with_hash(16301, 2'd3), BUSY_SET, trial), 1, error_addr));
      for (int n = 2; n < 8; n++)
        void'(send_read(line_of(tag_with_hash(16300 + n, 2'd3), BUSY_SET, trial)));
      wait_settled();

      void'(send_read(error_addr));
      void'(send_read(clean_addr));
      wait_quiet();
    end

    written_lines(addrs);
    readback(addrs);
    require(count_remapped_responses - remapped_before >= 32,
            $sformatf("%0d remapped responses, expected at least 32", count_remapped_responses - remapped_before));
  endtask

  // Victim choice, one access at a time, against the cache model. A miss sends one spare read
  // for the line that the model chooses and replays its read, since the fill takes longer than
  // the read. A hit sends none and is answered at its first return.
  logic [17:0] victim_tag[6];
  logic [7:0] victim_set[6];
  cache_model cache;

  task automatic victim_access(bit write, int group, int line_in_group);
    logic [31:0] spare;
    logic [31:0] addr;
    logic [31:0] evicted;
    bit miss;
    bit write_back;
    int line;
    int label;
    string kind;
    kind = "read";
    if (write)
      kind = "write";
    spare = SPARE_BASE + 320 + group;
    addr = line_of(victim_tag[group / 8], victim_set[group / 8], (group % 8) * 8 + line_in_group);
    line = cache.probe(spare, miss, write_back, evicted);
    spare_read_log.delete();
    spare_read_lines.delete();
    spare_write_log.delete();
    label = write ? send_write(addr) : send_read(addr);
    wait_settled();

    if (miss)
      require(spare_read_log.size() == 1 && spare_read_log[0] == spare && spare_read_lines[0] == line,
              $sformatf("%s of group %0d: expected one spare read of %h into line %0d, saw %0d (first %h line %0d)",
                        kind, group, spare, line, spare_read_log.size(),
                        spare_read_log.size() > 0 ? spare_read_log[0] : '0,
                        spare_read_lines.size() > 0 ? spare_read_lines[0] : '0));
    else
      require(spare_read_log.size() == 0,
              $sformatf("%s of group %0d hits line %0d, but %0d spare reads were sent", kind, group, line,
                        spare_read_log.size()));
    if (write_back)
      require(spare_write_log.size() == 1 && spare_write_log[0] == evicted,
              $sformatf("group %0d took dirty line %0d: expected the write-back of %h, saw %0d spare writes", group,
                        line, evicted, spare_write_log.size()));
    else
      require(spare_write_log.size() == 0,
              $sformatf("group %0d took line %0d, which was not dirty, and %0d spare writes were sent", group, line,
                        spare_write_log.size()));
    if (write)
      cache.dirty[line] = 1;
    else begin
      int id;
      id = read_id_of_label[label];
      if (!replays_of_read.exists(id))
        fail($sformatf("read of group %0d was not answered", group));
      else if (miss)
        require(replays_of_read[id] > 0, $sformatf("read of group %0d missed into line %0d but was not replayed", group, line));
      else
        require(replays_of_read[id] == 0, $sformatf("read of group %0d hit line %0d but was replayed %0d times", group, line,
                                                    replays_of_read[id]));
    end
  endtask

  task automatic test_victim_order();
    logic [31:0] addrs[$];
    int hits[$];
    read_delay_min = 8;
    read_delay_max = 8;
    spare_delay_min = 40;
    spare_delay_max = 40;
    replay_delay_min = 6;
    replay_delay_max = 6;
    cache = new();

    load_bases();
    for (int i = 0; i < 6; i++) begin
      victim_set[i] = 8'(7 + 43 * i);
      victim_tag[i] = tag_with_hash(17000 + i, 2'(i));
      void'(send_packet(entry_packet(victim_set[i], 2'(i % 4), victim_tag[i], {2'd0, 8'(40 + i)}, 1)));
    end
    wait_quiet();

    // free lines from both ends, then hits
    for (int group = 0; group < 32; group++)
      victim_access(0, group, group % 8);
    hits = '{0, 31, 16, 15};
    foreach (hits[i])
      victim_access(0, hits[i], 1);

    // clean victims, and dirty lines passed over
    victim_access(0, 32, 2);
    victim_access(0, 0, 3);
    victim_access(1, 2, 4);
    victim_access(1, 3, 4);
    for (int group = 33; group < 37; group++)
      victim_access(0, group, 5);

    // every line dirty, then dirty victims from both ends
    for (int line = 0; line < 32; line++)
      victim_access(1, int'(cache.spare_of[line] - SPARE_BASE - 320), 6);
    for (int group = 37; group < 41; group++) begin
      victim_access(0, group, 7);
      victim_access(1, group, 0);
    end

    written_lines(addrs);
    readback(addrs);
  endtask

  // knobs back to their defaults before the next test of a run
  function automatic void restore_defaults();
    request_gap_percent = 0;
    read_delay_min = 12;
    read_delay_max = 12;
    spare_delay_min = 12;
    spare_delay_max = 12;
    replay_delay_min = 6;
    replay_delay_max = 6;
    slow_read_delay.delete();
    beat_read_delay.delete();
    read_age_limit = 5000;
    command_ready_percent = 100;
    response_ready_percent = 100;
    replay_ready_percent = 100;
    return_gap_percent = 0;
    stale_hold_until = 0;
    idle_low_until = 0;
    command_stall_period = 0;
    command_stall_length = 0;
    response_stall_period = 0;
    response_stall_length = 0;
    strict = 1;
    forward_window = 1024;
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "remap": test_remap();
      "ordering": test_ordering();
      "config": test_config();
      "ecc": test_ecc();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "fulltable": test_fulltable();
      "evict_race": test_evict_race();
      "superseded_forward": test_superseded_forward();
      "waiting_request": test_waiting_request();
      "update_order": test_update_order();
      "second_lookup_error": test_second_lookup_error();
      "victim_order": test_victim_order();
      default:
        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    longint unsigned seed;
    string names[$];
    int start;
    dram = new();
    model = new();
    shown_return = null;
    for (int tag = 0; tag < 128; tag++) begin
      free_tags.push_back(tag);
      tag_live[tag] = 0;
    end
    for (int line = 0; line < 32; line++) begin
      fill_busy[line] = 0;
      cache_line_known[line] = 0;
    end
    if ($value$plusargs("seed=%d", seed))
      rng.state = mix64(seed) | 1;
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    rst_n = 1'b0;
    wait_cycles(8);
    #(reset_ps * 1ps);
    rst_n = 1'b1;
    wait_ready();

    // +test=a,b runs the tests in turn, with a reset of the block between them
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (names[i]) begin
      if (i > 0) begin
        wait_quiet();
        check_dram();
        restore_defaults();
        pulse_reset(4);
        wait_ready();
      end
      note($sformatf("test %s", names[i]));
      run_test(names[i]);
    end
    end_checks();
  end

endmodule
