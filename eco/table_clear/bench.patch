diff -ruN a/model/pipeline.m b/model/pipeline.m
--- a/model/pipeline.m	2026-12-23 02:49:29.184967759 +0000
+++ b/model/pipeline.m	2026-12-23 02:49:29.194089694 +0000
@@ -6,6 +6,8 @@
   VALUES: 2;
   DEPTH: 2;
   REQUESTS: 3;
+  PACKETS: 2;
+  CLEAR_CYCLES: 2;
   WAITERS: TAGS + ENTRIES;
 
 type
@@ -127,6 +129,7 @@
     write_line: line_t;
     write_value: value_t;
     config: boolean;
+    table_clear: boolean;
     return_read: boolean;
     return_tag: tag_t;
     return_fill: boolean;
@@ -137,6 +140,8 @@
   input: input_t;
   rows: array [1..3] of beat_t;
   config_pending: boolean;
+  config_clear: boolean;
+  clear_left: 0..CLEAR_CYCLES;
   returns_row: array [1..2] of return_stage_t;
   pause: boolean;
 
@@ -160,7 +165,7 @@
   spare_dram: array [line_t] of value_t;
 
   requests_left: 0..REQUESTS;
-  config_left: 0..1;
+  config_left: 0..PACKETS;
   config_view: boolean;
   expect_line: array [line_t] of value_t;
   expect_slice: array [line_t] of value_t;
@@ -524,9 +529,11 @@
     hold: boolean;
     updated: boolean;
     blocked: boolean;
+    clearing: boolean;
 begin
   forward_port := false;
   cache_port := false;
+  clearing := clear_left > 0;
   for c: cline_t do
     valid_before[c] := cache[c].state = CACHE_VALID;
   end;
@@ -540,6 +547,7 @@
       entries[contexts[stage2.tag].source].pins := entries[contexts[stage2.tag].source].pins - 1;
       answer(stage2.tag, stage2.value, contexts[stage2.tag].remapped, stage2.slice);
     case RETURN_SLICE:
+      cover "slice answer during a clear" clearing;
       cache[contexts[stage2.tag].cline].readers := cache[contexts[stage2.tag].cline].readers - 1;
       answer(stage2.tag, stage2.value, true, stage2.slice);
       serve_waiters();
@@ -547,6 +555,7 @@
       answer(stage2.tag, stage2.value, false, stage2.value);
     case RETURN_REPLAY:
       cover "read replayed" true;
+      cover "replay during a clear" clearing;
       contexts[stage2.tag].state := CONTEXT_ISSUED;
       send_read(stage2.tag, contexts[stage2.tag].line);
     else
@@ -566,6 +575,7 @@
     cache_port := true;
     stage.slice := cache[contexts[stage.tag].cline].value;
   case RETURN_FILL:
+    cover "fill during a clear" clearing;
     cache_port := true;
     alias line: cache[stage.cline] do
       line.state := CACHE_VALID;
@@ -583,6 +593,7 @@
   undefine stage;
   stage.kind := RETURN_NONE;
   if input.return_read then
+    cover "return taken during a clear" clearing;
     alias ret: read_returns[input.return_tag] do
       alias x: contexts_before[input.return_tag] do
         assert x.state = CONTEXT_ISSUED & x.line = ret.line "unexpected read return";
@@ -685,11 +696,13 @@
   end;
   if !beat.write_valid & !beat.config then
     if write_back.valid & !write_back.slotted then
+      cover "write-back during a clear" clearing;
       write_back.slotted := true;
       beat.spare_write := true;
     elsif any_pending() & !forward_port then
       e := oldest_pending();
       cover "released write drains in a free slot" true;
+      cover "released write drains during a clear" clearing;
       entries[e].home := HOME_PIPE;
       beat.write_valid := true;
       beat.entry := e;
@@ -698,9 +711,17 @@
   rows[3] := beat;
 
   -- request row 1: remap lookup of the read, deferred lookups on free macros, and
-  -- the configuration write once every earlier lookup is done
+  -- the configuration write or table clear once every earlier lookup is done
   beat := rows[1];
   lookup_free := true;
+  -- The walk over 256 sets is cut to CLEAR_CYCLES cycles. A longer walk only adds
+  -- cycles without a beat, and those are explored anyway.
+  if clear_left > 0 then
+    assert !beat.read_valid & !(exists o: entry_t do entries[o].used & entries[o].update = UPDATE_LOOKUP end)
+      "lookup while the table clear runs";
+    clear_left := clear_left - 1;
+    lookup_free := false;
+  end;
   if beat.read_valid then
     alias x: contexts[beat.tag] do
       x.remapped := page_before;
@@ -710,9 +731,24 @@
       end;
     end;
   end;
+  -- The clear takes the page out at its first cycle, the earliest that any set can
+  -- go, so that a lookup still owed from before the packet would see it gone.
   if config_pending & !(exists o: entry_t do entries[o].used & entries[o].update = UPDATE_LOOKUP end) then
-    page_valid := !page_valid;
+    cover "read in flight across two packets"
+      exists t: tag_t do contexts[t].state != CONTEXT_FREE & contexts[t].remapped != page_valid end;
+    if config_clear then
+      cover "table clear of a remapped page" page_valid;
+      cover "remapped read in flight at a clear"
+        exists t: tag_t do contexts[t].state != CONTEXT_FREE & !contexts[t].forwarded & contexts[t].remapped end;
+      cover "slice update owed at a clear"
+        exists o: entry_t do entries[o].used & entries[o].update != UPDATE_DONE end;
+      page_valid := false;
+      clear_left := CLEAR_CYCLES;
+    else
+      page_valid := !page_valid;
+    end;
     config_pending := false;
+    config_clear := false;
     lookup_free := false;
   end;
   lookups := 0;
@@ -726,6 +762,7 @@
     end;
     assert page_before = entries[e].expect_remapped "deferred lookup saw the wrong table";
     cover "deferred lookup" true;
+    cover "deferred lookup before a clear" config_pending & config_clear;
     if page_before then
       entries[e].update := UPDATE_READY;
     else
@@ -746,7 +783,14 @@
     cover "configuration packet" true;
     beat.config := true;
     config_pending := true;
-    config_view := !config_view;
+    config_clear := input.table_clear;
+    if input.table_clear then
+      cover "table clear" true;
+      cover "table clear behind another packet" config_left < PACKETS;
+      config_view := false;
+    else
+      config_view := !config_view;
+    end;
     config_left := config_left - 1;
     for o: entry_t do
       if entries[o].used then
@@ -787,6 +831,7 @@
     if combinable(input.write_line) then
       cover "write combined" true;
       alias entry: entries[youngest(input.write_line)] do
+        assert entry.expect_remapped = config_view "write combined into an entry of another table";
         entry.value := input.write_value;
         for t: tag_t do
           if contexts[t].state != CONTEXT_FREE & contexts[t].line = input.write_line & !contexts[t].forwarded then
@@ -802,6 +847,9 @@
       end;
       if buffered(input.write_line) then
         cover "superseded" true;
+        cover "write kept from a remapped entry of the old table"
+          entries[youngest(input.write_line)].decided & entries[youngest(input.write_line)].home = HOME_HELD
+          & entries[youngest(input.write_line)].pins = 0 & entries[youngest(input.write_line)].expect_remapped & !config_view;
         entries[youngest(input.write_line)].superseded := true;
       end;
       alias entry: entries[e] do
@@ -852,6 +900,7 @@
       if cache_port then
         blocked := true;
       else
+        cover "slice update during a clear" clearing;
         alias entry: entries[o] do
           assert !has_older_reads(o) "slice written before an older read was answered";
           alias line: cache[entry.cline] do
@@ -958,7 +1007,7 @@
 begin
   return (forall t: tag_t do contexts[t].state = CONTEXT_FREE end)
     & (forall e: entry_t do !entries[e].used end)
-    & !write_back.valid & !config_pending
+    & !write_back.valid & !config_pending & clear_left = 0
     & (forall c: cline_t do cache[c].state != CACHE_FILLING end)
     & (forall r: 1..3 do is_bubble(rows[r]) end)
     & returns_row[1].kind = RETURN_NONE & returns_row[2].kind = RETURN_NONE
@@ -997,11 +1046,12 @@
   end;
 end;
 
--- the request port takes no beat while a configuration write is waiting, and makes
--- a bubble when spare work waits and no free slot is on its way
+-- the request port takes no beat while a configuration write is waiting or the
+-- table clear runs, and makes a bubble when spare work waits and no free slot is
+-- on its way
 function port_open(): boolean;
 begin
-  return !config_pending & !(rows[1].config)
+  return !config_pending & !(rows[1].config) & clear_left = 0
     & !(pending_work() & !(exists r: 1..2 do is_bubble(rows[r]) end));
 end;
 
@@ -1018,6 +1068,8 @@
     rows[r].spare_write := false;
   end;
   config_pending := false;
+  config_clear := false;
+  clear_left := 0;
   for r: 1..2 do
     undefine returns_row[r];
     returns_row[r].kind := RETURN_NONE;
@@ -1061,7 +1113,7 @@
     slice_known[l] := true;
   end;
   requests_left := REQUESTS;
-  config_left := 1;
+  config_left := PACKETS;
 end;
 end;
 
@@ -1074,6 +1126,7 @@
   input.read_valid := false;
   input.write_valid := false;
   input.config := false;
+  input.table_clear := false;
   input.return_read := false;
   input.return_fill := false;
 end;
@@ -1131,6 +1184,16 @@
   cycle();
 end;
 
+rule "cycle, table clear"
+  east_room() & port_open() & config_left > 0
+==>
+begin
+  clear_input();
+  input.config := true;
+  input.table_clear := true;
+  cycle();
+end;
+
 rule "cycle, no beat"
   east_room()
 ==>
@@ -1169,7 +1232,7 @@
 ==>
 begin
   requests_left := REQUESTS;
-  config_left := 1;
+  config_left := PACKETS;
 end;
 
 -- scheduler
diff -ruN a/tb/rmc_ref_pkg.sv b/tb/rmc_ref_pkg.sv
--- a/tb/rmc_ref_pkg.sv	2026-12-23 02:49:29.183874539 +0000
+++ b/tb/rmc_ref_pkg.sv	2026-12-23 02:56:10.767646964 +0000
@@ -145,6 +145,12 @@
     return packet;
   endfunction
 
+  function automatic logic [95:0] clear_packet(logic [89:0] other);
+    logic [95:0] packet;
+    packet = {2'd1, 4'd2, other};
+    return packet;
+  endfunction
+
   class slice_history;
     slice_t values[$];
     int written_back;
@@ -305,6 +311,18 @@
         base[region] = '0;
     endfunction
 
+    // operation 2: every entry invalid, region bases kept
+    function void clear_entries();
+      logic [31:0] kept[4];
+      for (int way = 0; way < 4; way++)
+        for (int set = 0; set < 256; set++)
+          if (copy_valid[way][set])
+            bump_version({field_tag[way][set], set[7:0]});
+      kept = base;
+      clear_table();
+      base = kept;
+    endfunction
+
     function logic [31:0] spare_line(logic [9:0] pointer, logic [31:0] addr);
       return base[pointer[9:8]] + {21'd0, pointer[7:0], addr[5:3]};
     endfunction
diff -ruN a/tb/rmc_tb.sv b/tb/rmc_tb.sv
--- a/tb/rmc_tb.sv	2026-12-23 02:49:29.183963706 +0000
+++ b/tb/rmc_tb.sv	2026-12-23 02:56:10.767907843 +0000
@@ -8,6 +8,7 @@
   localparam int REQUEST_LATENCY = 5;
   localparam int RETURN_LATENCY = 4;
   localparam int CLEAR_CYCLES = 256;
+  localparam int CLEAR_CLOSED = 260;
   localparam int DRAIN_SLACK = 4;
   localparam int ERROR_LIMIT = 40;
   localparam logic [31:0] SPARE_BASE = 32'hc000_0000;
@@ -252,6 +253,17 @@
   longint first_access_edge = -1;
   int first_access_label = -1;
 
+  // table clear, counted from the edge that took its packet
+  longint clear_packet_edge = -1;
+  bit clear_gap_open = 0;
+  longint clear_gaps[$];
+  int count_clears = 0;
+  int clear_start_counts[7];
+  int clear_activity[7];
+  logic [1:0] read_status_seen[int];
+  slice_t read_slice_seen[int];
+  slice_t written_slice[int];
+
   // output holding
   bit command_held = 0;
   logic [95:0] held_command = '0;
@@ -554,6 +566,12 @@
     beat = shown_beat;
     beat_shown = 0;
     count_requests++;
+    if (clear_gap_open) begin
+      clear_gap_open = 0;
+      clear_gaps.push_back(e - clear_packet_edge);
+      if (e - clear_packet_edge < CLEAR_CLOSED)
+        fail($sformatf("beat taken %0d cycles after a table clear packet, before the clear could end", e - clear_packet_edge));
+    end
     label_edge[beat.label] = e;
     if (beat.label == first_access_label)
       first_access_edge = e;
@@ -569,6 +587,13 @@
           model.write_entry(beat.packet);
         else if (beat.packet[93:90] == 4'd1)
           model.write_base(beat.packet);
+        else if (beat.packet[93:90] == 4'd2) begin
+          model.clear_entries();
+          count_table_packets++;
+          count_clears++;
+          clear_packet_edge = e;
+          clear_gap_open = 1;
+        end
         if (beat.packet[93:91] == 3'd0)
           count_table_packets++;
       end
@@ -634,6 +659,7 @@
       if (entry.blockers.size() > 0)
         count_held_writes++;
       void'(model.write(beat.wr_addr, beat.wr_data));
+      written_slice[beat.label] = beat.wr_data[703:640];
       pending_writes.push_back(entry);
       write_of_label[beat.label] = entry;
       count_writes++;
@@ -933,6 +959,8 @@
     if (released_early.exists(tag_read_id[tag]))
       released_early.delete(tag_read_id[tag]);
     read_answer_edge[tag_read_id[tag]] = e;
+    read_status_seen[tag_read_id[tag]] = west_rsp_status;
+    read_slice_seen[tag_read_id[tag]] = west_rsp_data[703:640];
     tag_live[tag] = 0;
     live_reads--;
     free_tags.push_back(tag);
@@ -997,10 +1025,42 @@
       $display("%0d replay tag %0d", e, east_replay_tag);
   endfunction
 
+  function automatic void activity_counts(ref int counts[7]);
+    counts[0] = count_responses;
+    counts[1] = count_returns;
+    counts[2] = count_replays;
+    counts[3] = count_home_writes;
+    counts[4] = count_spare_reads;
+    counts[5] = count_spare_writes;
+    counts[6] = count_fills;
+  endfunction
+
+  // The request port stays closed from the packet's edge k until the clear has written its
+  // last set, so no beat before edge k+260. A reset ends the clear once it reaches the logic.
+  function automatic void check_clear(longint e);
+    if (clear_packet_edge < 0)
+      return;
+    if (in_reset && e >= reset_fall_edge + 4) begin
+      clear_packet_edge = -1;
+      clear_gap_open = 0;
+      return;
+    end
+    if (e > clear_packet_edge && e < clear_packet_edge + CLEAR_CLOSED && west_req_ready)
+      fail($sformatf("west_req_ready high %0d cycles after a table clear packet", e - clear_packet_edge), "clear");
+    if (e == clear_packet_edge + 1)
+      activity_counts(clear_start_counts);
+    if (e == clear_packet_edge + CLEAR_CLOSED) begin
+      activity_counts(clear_activity);
+      foreach (clear_activity[i])
+        clear_activity[i] -= clear_start_counts[i];
+    end
+  endfunction
+
   function automatic void step(longint e);
     track_reset(e);
     drive(e);
     check_outputs(e);
+    check_clear(e);
     if (!(power_on && e < 6)) begin
       if (trace)
         trace_transfers(e);
@@ -1215,6 +1275,9 @@
                      count_ambiguous_slices));
     if (count_undefined_slices > 0)
       note($sformatf("%0d responses read a line last written while its page was not remapped", count_undefined_slices));
+    if (clear_gaps.size() > 0)
+      note($sformatf("table clears %0d, next beat taken %0d..%0d cycles after the packet", count_clears, clear_gaps.min()[0],
+                     clear_gaps.max()[0]));
     note($sformatf("latency: request %0d..%0d, return %0d..%0d; request stalls %0d (longest %0d), return stalls %0d",
                    request_min, request_max, return_min, return_max, count_request_stalls, longest_request_stall,
                    count_return_stalls));
@@ -1310,6 +1373,57 @@
     return home_write_count.exists(addr) ? home_write_count[addr] : 0;
   endfunction
 
+  // table clear helpers
+  function automatic int send_clear();
+    return send_packet(clear_packet(90'({random32(), random32(), random32()})));
+  endfunction
+
+  function automatic int status_of(int label);
+    int id;
+    if (!read_id_of_label.exists(label))
+      return -1;
+    id = read_id_of_label[label];
+    return read_status_seen.exists(id) ? int'(read_status_seen[id]) : -1;
+  endfunction
+
+  function automatic slice_t slice_of(int label);
+    int id;
+    if (!read_id_of_label.exists(label))
+      return 'x;
+    id = read_id_of_label[label];
+    return read_slice_seen.exists(id) ? read_slice_seen[id] : 'x;
+  endfunction
+
+  // cycles from a packet's edge to the next beat's
+  function automatic longint gap_after(int label);
+    if (edge_of(label) < 0 || edge_of(label + 1) < 0)
+      return -1;
+    return edge_of(label + 1) - edge_of(label);
+  endfunction
+
+  function automatic bit answered_during_clear(int read_label, int clear_label);
+    return answer_of(read_label) > edge_of(clear_label) && answer_of(read_label) < edge_of(clear_label) + CLEAR_CLOSED;
+  endfunction
+
+  task automatic wait_taken(int label, int limit = 2000);
+    wait_deadline = cycle + limit;
+    while (edge_of(label) < 0)
+      @(posedge clk);
+    wait_deadline = -1;
+  endtask
+
+  task automatic wait_edge(longint e);
+    while (cycle + 1 < e)
+      @(posedge clk);
+  endtask
+
+  function automatic void require_status(int label, int expected, string name);
+    require(status_of(label) == expected,
+            $sformatf("%s: read answered with status %0d, expected %0d", name, status_of(label), expected));
+    if (expected == 0)
+      require(slice_of(label) === '0, $sformatf("%s: read with status 0 carried slice %h", name, slice_of(label)));
+  endfunction
+
   function automatic void check_stream(string name, bit figures);
     real read_gbps;
     real write_gbps;
@@ -3170,6 +3284,691 @@
     readback(addrs);
   endtask
 
+  // table clear in mid-traffic
+  task automatic remap_traffic_pages(logic [17:0] page_tag[6], logic [7:0] page_set[6]);
+    for (int i = 0; i < 5; i++)
+      void'(send_packet(entry_packet(page_set[i], 2'(i % 4), page_tag[i], {2'(i % 4), 8'(180 + i)}, 1)));
+  endtask
+
+  task automatic test_clear_traffic();
+    logic [17:0] page_tag[6];
+    logic [7:0] page_set[6];
+    logic [31:0] addrs[$];
+    logic [31:0] plain;
+    int clear;
+    int held_read;
+    int held_write;
+    int misses[$];
+    int after_reads[$];
+    read_delay_min = 12;
+    read_delay_max = 12;
+    spare_delay_min = 40;
+    spare_delay_max = 40;
+    replay_delay_min = 4;
+    replay_delay_max = 4;
+
+    load_bases();
+    for (int i = 0; i < 6; i++) begin
+      page_set[i] = 8'(110 + 5 * i);
+      page_tag[i] = tag_with_hash(18000 + i, 2'(i));
+    end
+    remap_traffic_pages(page_tag, page_set);
+    plain = line_of(page_tag[5], page_set[5], 0);
+
+    // Every cache line is made dirty first, so that the misses just before the clear write back
+    // their victims while it runs.
+    for (int group = 0; group < 32; group++)
+      void'(send_write(line_of(page_tag[group / 8], page_set[group / 8], (group % 8) * 8 + 1)));
+    wait_settled();
+    slow_read_delay[plain] = 40;
+    held_read = send_read(plain);
+    for (int group = 0; group < 2; group++)
+      misses.push_back(send_read(line_of(page_tag[4], page_set[4], group * 8 + 2)));
+    held_write = send_write(plain);
+    empty_beats(1);
+    clear = send_clear();
+    after_reads.push_back(send_read(line_of(page_tag[0], page_set[0], 1)));
+    after_reads.push_back(send_read(line_of(page_tag[1], page_set[1], 9)));
+    wait_quiet();
+    note($sformatf("during the clear: %0d responses, %0d returns, %0d replays, %0d home writes, %0d spare reads, %0d spare writes, %0d fills",
+                   clear_activity[0], clear_activity[1], clear_activity[2], clear_activity[3], clear_activity[4],
+                   clear_activity[5], clear_activity[6]));
+    require(gap_after(clear) == CLEAR_CLOSED,
+            $sformatf("next beat taken %0d cycles after the clear packet, expected %0d", gap_after(clear), CLEAR_CLOSED));
+    require(answered_during_clear(held_read, clear) && left_of(held_write) > answer_of(held_read) &&
+            left_of(held_write) < edge_of(clear) + CLEAR_CLOSED,
+            $sformatf("held write released by a read answered at %0d left at %0d, clear taken at %0d",
+                      answer_of(held_read), left_of(held_write), edge_of(clear)));
+    foreach (misses[i]) begin
+      require(answered_during_clear(misses[i], clear),
+              $sformatf("miss %0d taken before the clear was answered at %0d, clear taken at %0d", i,
+                        answer_of(misses[i]), edge_of(clear)));
+      require_status(misses[i], 1, $sformatf("miss %0d taken before the clear", i));
+    end
+    require(clear_activity[0] >= 3 && clear_activity[1] >= 3 && clear_activity[2] >= 1 && clear_activity[3] >= 1 &&
+            clear_activity[4] >= 2 && clear_activity[5] >= 2 && clear_activity[6] >= 2,
+            "responses, returns, replays, drains, fills or write-backs stopped while the clear ran");
+    foreach (after_reads[i]) begin
+      require(edge_of(after_reads[i]) >= edge_of(clear) + CLEAR_CLOSED, "a read behind the clear was taken early");
+      require_status(after_reads[i], 0, $sformatf("read %0d behind the clear", i));
+    end
+
+    // random traffic around a clear, three rounds
+    read_delay_min = 20;
+    read_delay_max = 90;
+    spare_delay_min = 20;
+    spare_delay_max = 50;
+    for (int round = 0; round < 3; round++) begin
+      int before_reads[$];
+      int behind[$];
+      int in_flight;
+      remap_traffic_pages(page_tag, page_set);
+      wait_quiet();
+      for (int n = 0; n < 60; n++) begin
+        int read_page;
+        int write_page;
+        int label;
+        read_page = random_range(0, 5);
+        write_page = random_range(0, 5);
+        label = send(chance(90), line_of(page_tag[read_page], page_set[read_page], random_range(0, 63)), chance(60),
+                     line_of(page_tag[write_page], page_set[write_page], random_range(0, 63)));
+        if (read_page < 5)
+          before_reads.push_back(label);
+      end
+      clear = send_clear();
+      for (int n = 0; n < 30; n++) begin
+        int read_page;
+        int write_page;
+        read_page = (round + n) % 5;
+        write_page = random_range(0, 5);
+        behind.push_back(send(1, line_of(page_tag[read_page], page_set[read_page], random_range(0, 63)), chance(60),
+                              line_of(page_tag[write_page], page_set[write_page], random_range(0, 63))));
+      end
+      wait_quiet();
+      in_flight = 0;
+      foreach (before_reads[i]) begin
+        if (status_of(before_reads[i]) < 0)
+          continue;
+        require_status(before_reads[i], 1, $sformatf("round %0d, remapped read taken before the clear", round));
+        if (answer_of(before_reads[i]) > edge_of(clear))
+          in_flight++;
+      end
+      foreach (behind[i])
+        require_status(behind[i], 0, $sformatf("round %0d, read %0d behind the clear", round, i));
+      note($sformatf("round %0d: %0d remapped reads answered during the clear, next beat %0d cycles after it", round,
+                     in_flight, gap_after(clear)));
+      require(in_flight > 0, $sformatf("round %0d: no remapped read was in flight at the clear", round));
+      require(clear_activity[0] > 0 && clear_activity[1] > 0,
+              $sformatf("round %0d: no return or response while the clear ran", round));
+    end
+
+    remap_traffic_pages(page_tag, page_set);
+    written_lines(addrs);
+    readback(addrs);
+  endtask
+
+  // a write behind the clear meets an older held write of its line
+  task automatic test_clear_held();
+    logic [17:0] page_tag;
+    logic [7:0] page_set;
+    logic [17:0] alias_tag;
+    logic [7:0] alias_set;
+    logic [9:0] pointer;
+    logic [31:0] addrs[$];
+    read_delay_min = 12;
+    read_delay_max = 12;
+    spare_delay_min = 16;
+    spare_delay_max = 16;
+
+    page_tag = tag_with_hash(18100, 2'd2);
+    page_set = 8'd77;
+    alias_tag = tag_with_hash(18101, 2'd1);
+    alias_set = 8'd78;
+    pointer = {2'd1, 8'd44};
+    load_bases();
+    for (int trial = 0; trial < 3; trial++) begin
+      logic [31:0] addr;
+      logic [31:0] alias_addr;
+      int held_read;
+      int first_write;
+      int second_write;
+      int clear;
+      int alias_read;
+      int earlier;
+      addr = line_of(page_tag, page_set, 8 * trial + 3 + trial);
+      alias_addr = line_of(alias_tag, alias_set, int'(addr[5:0]));
+      void'(send_packet(entry_packet(page_set, 2'd3, page_tag, pointer, 1)));
+      void'(send_packet(entry_packet(alias_set, 2'd0, alias_tag, pointer, 0)));
+      wait_quiet();
+      earlier = home_writes_to(addr);
+
+      // the read's return is held past the clear, so both writes are still held when the second comes
+      slow_read_delay[addr] = 420;
+      held_read = send_read(addr);
+      first_write = send_write(addr);
+      empty_beats(trial);
+      clear = send_clear();
+      if (trial == 2)
+        void'(send_read(addr));
+      second_write = send_write(addr);
+      wait_settled();
+      require(!combined_of(first_write) && home_writes_to(addr) == earlier + 2,
+              $sformatf("trial %0d: a write behind the clear combined into a held write taken before it (%0d home writes)",
+                        trial, home_writes_to(addr) - earlier));
+      require(edge_of(second_write) < answer_of(held_read),
+              $sformatf("trial %0d: the second write was taken at %0d, after the read holding the first was answered at %0d",
+                        trial, edge_of(second_write), answer_of(held_read)));
+      require(left_of(first_write) > answer_of(held_read) && left_of(second_write) > left_of(first_write),
+              $sformatf("trial %0d: held writes left at %0d and %0d, the read was answered at %0d", trial,
+                        left_of(first_write), left_of(second_write), answer_of(held_read)));
+
+      // The first write's lookup saw the old table, so its slice is in the page's spare line. The
+      // second one saw the cleared table and wrote none. Another page given the same pointer
+      // reads that spare line.
+      void'(send_packet(entry_packet(alias_set, 2'd0, alias_tag, pointer, 1)));
+      alias_read = send_read(alias_addr);
+      wait_quiet();
+      require_status(alias_read, 1, $sformatf("trial %0d, read of the page sharing the spare line", trial));
+      require(slice_of(alias_read) === written_slice[first_write],
+              $sformatf("trial %0d: spare slice %h, expected the first write's %h (second write's %h)", trial,
+                        slice_of(alias_read), written_slice[first_write], written_slice[second_write]));
+    end
+
+    void'(send_packet(entry_packet(alias_set, 2'd0, alias_tag, pointer, 0)));
+    written_lines(addrs);
+    readback(addrs);
+  endtask
+
+  // write lookups still waiting at the packet keep the old table's outcome
+  task automatic test_clear_deferred();
+    localparam int BACKLOG = 16;
+    localparam logic [7:0] BUSY_SET = 8'd150;
+    logic [17:0] page_tag[2];
+    logic [7:0] page_set[2];
+    logic [9:0] pointer[2];
+    logic [17:0] alias_tag[2];
+    logic [7:0] alias_set[2];
+    logic [31:0] addrs[$];
+    read_delay_min = 12;
+    read_delay_max = 12;
+    spare_delay_min = 16;
+    spare_delay_max = 16;
+
+    for (int i = 0; i < 2; i++) begin
+      page_tag[i] = tag_with_hash(18200 + i, 2'd1);
+      page_set[i] = 8'(160 + i);
+      pointer[i] = {2'(i + 1), 8'(50 + i)};
+      alias_tag[i] = tag_with_hash(18210 + i, 2'd0);
+      alias_set[i] = 8'(170 + i);
+    end
+    load_bases();
+    for (int trial = 0; trial < 2; trial++) begin
+      int clear;
+      int labels[BACKLOG];
+      int behind;
+      longint gap;
+      for (int way = 0; way < 4; way++)
+        void'(send_packet(entry_packet(BUSY_SET, 2'(way), tag_with_hash(18220 + way, 2'd2), 10'h3ff, 1)));
+      for (int i = 0; i < 2; i++)
+        void'(send_packet(entry_packet(page_set[i], 2'(i + 1), page_tag[i], pointer[i], 1)));
+      wait_quiet();
+
+      // Reads whose four ways are all candidates use every remap macro, so the lookups of the
+      // writes beside them wait. Trial 1 splits the writes over two macros.
+      for (int n = 0; n < BACKLOG; n++) begin
+        int page;
+        page = trial == 0 ? 0 : n % 2;
+        labels[n] = send(1, line_of(tag_with_hash(18230 + n, 2'd2), BUSY_SET, n), 1,
+                         line_of(page_tag[page], page_set[page], (3 * n + trial) % 64));
+      end
+      clear = send_clear();
+      behind = send_read(line_of(page_tag[0], page_set[0], trial));
+      wait_settled();
+      gap = gap_after(clear);
+      note($sformatf("trial %0d: %0d write lookups waiting at the packet, next beat %0d cycles after it", trial, BACKLOG, gap));
+      require(gap >= CLEAR_CLOSED && gap <= CLEAR_CLOSED + BACKLOG + 4,
+              $sformatf("trial %0d: next beat %0d cycles after the clear packet with %0d write lookups waiting", trial, gap,
+                        BACKLOG));
+      require_status(behind, 0, $sformatf("trial %0d, read behind the clear", trial));
+
+      // the slices of the writes are found through other pages given the same pointers
+      for (int i = 0; i < 2; i++)
+        void'(send_packet(entry_packet(alias_set[i], 2'd0, alias_tag[i], pointer[i], 1)));
+      begin
+        int alias_reads[BACKLOG];
+        for (int n = 0; n < BACKLOG; n++) begin
+          int page;
+          page = trial == 0 ? 0 : n % 2;
+          alias_reads[n] = send_read(line_of(alias_tag[page], alias_set[page], (3 * n + trial) % 64));
+        end
+        wait_quiet();
+        for (int n = 0; n < BACKLOG; n++) begin
+          require_status(alias_reads[n], 1, $sformatf("trial %0d, alias read %0d", trial, n));
+          require(slice_of(alias_reads[n]) === written_slice[labels[n]],
+                  $sformatf("trial %0d: write %0d, whose lookup waited at the clear, left slice %h, expected %h", trial, n,
+                            slice_of(alias_reads[n]), written_slice[labels[n]]));
+        end
+      end
+      for (int i = 0; i < 2; i++)
+        void'(send_packet(entry_packet(alias_set[i], 2'd0, alias_tag[i], pointer[i], 0)));
+    end
+
+    for (int i = 0; i < 2; i++)
+      void'(send_packet(entry_packet(page_set[i], 2'(i + 1), page_tag[i], pointer[i], 1)));
+    written_lines(addrs);
+    readback(addrs);
+  endtask
+
+  // a one-bit error found by a lookup just before the clear is not scrubbed back
+  task automatic test_clear_scrub();
+    logic [31:0] addrs[$];
+    int flips[$];
+    read_delay_min = 10;
+    read_delay_max = 10;
+    spare_delay_min = 14;
+    spare_delay_max = 14;
+
+    load_bases();
+    flips = '{data_position(28), data_position(3), data_position(20), 32, 0, data_position(11)};
+    foreach (flips[trial]) begin
+      logic [17:0] tag;
+      logic [17:0] new_tag;
+      logic [17:0] other_tag;
+      logic [7:0] set;
+      int clear;
+      int checks[$];
+      int expected[$];
+      set = 8'(30 + trial);
+      tag = tag_with_hash(18300 + trial, 2'(trial));
+      new_tag = tag_with_hash(18310 + trial, 2'(trial));
+      other_tag = tag_with_hash(18320 + trial, 2'(trial));
+      void'(send_packet(entry_packet(set, 2'd1, tag, {2'd0, 8'(60 + trial)}, 1, 1, flips[trial])));
+      wait_quiet();
+
+      // lookups that correct the entry, the last in the cycle before the packet
+      if (trial % 2 == 0)
+        void'(send_read(line_of(tag, set, 1)));
+      else
+        void'(send(1, line_of(tag, set, 1), 1, line_of(tag, set, 2)));
+      for (int n = 0; n < trial % 3; n++)
+        void'(send_read(line_of(tag, set, 8 + n)));
+      clear = send_clear();
+      checks.push_back(send_read(line_of(tag, set, 1)));
+      expected.push_back(0);
+      empty_beats(trial / 2);
+
+      // the same entry written again with a tag of the same hash, and another way of the set
+      void'(send_packet(entry_packet(set, 2'd1, new_tag, {2'd1, 8'(70 + trial)}, 1)));
+      void'(send_packet(entry_packet(set, 2'd0, other_tag, {2'd2, 8'(80 + trial)}, 1)));
+      checks.push_back(send_read(line_of(new_tag, set, 3)));
+      expected.push_back(1);
+      checks.push_back(send_read(line_of(tag, set, 1)));
+      expected.push_back(0);
+      checks.push_back(send_read(line_of(other_tag, set, 4)));
+      expected.push_back(1);
+      empty_beats(6);
+      checks.push_back(send_read(line_of(new_tag, set, 11)));
+      expected.push_back(1);
+      checks.push_back(send_read(line_of(tag, set, 9)));
+      expected.push_back(0);
+      wait_quiet();
+      foreach (checks[i])
+        require_status(checks[i], expected[i], $sformatf("trial %0d, check %0d after the clear", trial, i));
+    end
+
+    written_lines(addrs);
+    readback(addrs);
+  endtask
+
+  // packets around the clear
+  task automatic test_clear_edges();
+    logic [17:0] page_tag[4];
+    logic [7:0] page_set[4];
+    logic [31:0] addrs[$];
+    int clear;
+    int second;
+    int label;
+    int reads[$];
+    read_delay_min = 12;
+    read_delay_max = 12;
+    spare_delay_min = 16;
+    spare_delay_max = 16;
+
+    load_bases();
+    for (int i = 0; i < 4; i++) begin
+      page_set[i] = 8'(40 + i);
+      page_tag[i] = tag_with_hash(18400 + i, 2'(i));
+      void'(send_packet(entry_packet(page_set[i], 2'(i), page_tag[i], {2'(i), 8'(20 + i)}, 1)));
+    end
+    wait_quiet();
+
+    // a table write in the first cycle after the clear, and a read of its page behind it
+    clear = send_clear();
+    label = send_packet(entry_packet(page_set[0], 2'd2, page_tag[0], {2'd1, 8'd30}, 1));
+    reads.push_back(send_read(line_of(page_tag[0], page_set[0], 12)));
+    reads.push_back(send_read(line_of(page_tag[1], page_set[1], 12)));
+    wait_quiet();
+    require(edge_of(label) == edge_of(clear) + CLEAR_CLOSED,
+            $sformatf("table write taken %0d cycles after the clear packet", edge_of(label) - edge_of(clear)));
+    require_status(reads[0], 1, "page written right after the clear");
+    require_status(reads[1], 0, "page cleared");
+
+    // a read and a write in the first beat after the clear
+    for (int i = 1; i < 4; i++)
+      void'(send_packet(entry_packet(page_set[i], 2'(i), page_tag[i], {2'(i), 8'(20 + i)}, 1)));
+    wait_quiet();
+    reads.delete();
+    clear = send_clear();
+    label = send(1, line_of(page_tag[1], page_set[1], 20), 1, line_of(page_tag[2], page_set[2], 21));
+    reads.push_back(label);
+    reads.push_back(send_read(line_of(page_tag[2], page_set[2], 21)));
+    reads.push_back(send_read(line_of(page_tag[3], page_set[3], 22)));
+    wait_quiet();
+    require(edge_of(label) == edge_of(clear) + CLEAR_CLOSED,
+            $sformatf("first beat taken %0d cycles after the clear packet", edge_of(label) - edge_of(clear)));
+    foreach (reads[i])
+      require_status(reads[i], 0, $sformatf("read %0d in the first beats after the clear", i));
+
+    // two clears in a row, then a region base write and an entry that points into the region
+    reads.delete();
+    clear = send_clear();
+    second = send_clear();
+    label = send_packet(base_packet(2'd3, SPARE_BASE + 5 * REGION_STRIDE));
+    void'(send_packet(entry_packet(page_set[3], 2'd1, page_tag[3], {2'd3, 8'd40}, 1)));
+    reads.push_back(send_read(line_of(page_tag[3], page_set[3], 23)));
+    reads.push_back(send_read(line_of(page_tag[0], page_set[0], 12)));
+    wait_quiet();
+    require(edge_of(second) == edge_of(clear) + CLEAR_CLOSED && edge_of(label) == edge_of(second) + CLEAR_CLOSED,
+            $sformatf("two clears: beats taken %0d and %0d cycles apart", edge_of(second) - edge_of(clear),
+                      edge_of(label) - edge_of(second)));
+    require_status(reads[0], 1, "entry written after two clears");
+    require_status(reads[1], 0, "entry written before two clears");
+
+    // region bases are kept by a clear
+    reads.delete();
+    spare_read_log.delete();
+    void'(send_clear());
+    void'(send_packet(entry_packet(page_set[1], 2'd3, page_tag[1], {2'd1, 8'd41}, 1)));
+    void'(send_packet(entry_packet(page_set[2], 2'd2, page_tag[2], {2'd2, 8'd42}, 1)));
+    reads.push_back(send_read(line_of(page_tag[1], page_set[1], 40)));
+    reads.push_back(send_read(line_of(page_tag[2], page_set[2], 50)));
+    wait_quiet();
+    require_status(reads[0], 1, "region 1 entry after a clear");
+    require_status(reads[1], 1, "region 2 entry after a clear");
+    require(spare_read_log.size() == 2 && spare_read_log[0] == SPARE_BASE + REGION_STRIDE + {8'd41, 3'd5} &&
+            spare_read_log[1] == SPARE_BASE + 2 * REGION_STRIDE + {8'd42, 3'd6},
+            $sformatf("after a clear, %0d spare reads, the first of %h", spare_read_log.size(),
+                      spare_read_log.size() > 0 ? spare_read_log[0] : '0));
+
+    // packets that are not a table clear: kinds 2 and 3 carrying operation 2, operations 3 and 15
+    for (int variant = 0; variant < 4; variant++) begin
+      logic [95:0] packet;
+      int read_label;
+      packet = clear_packet(90'({random32(), random32(), random32()}));
+      if (variant < 2)
+        packet[95:94] = 2'(2 + variant);
+      else
+        packet[93:90] = variant == 2 ? 4'd3 : 4'd15;
+      label = send_packet(packet);
+      read_label = send_read(line_of(page_tag[1], page_set[1], 30 + variant));
+      wait_quiet();
+      require(gap_after(label) > 0 && gap_after(label) < CLEAR_CLOSED,
+              $sformatf("packet %h closed the port for %0d cycles", packet[95:90], gap_after(label)));
+      require_status(read_label, 1, $sformatf("read behind packet %h", packet[95:90]));
+    end
+
+    written_lines(addrs);
+    readback(addrs);
+  endtask
+
+  // reset during the clear
+  task automatic clear_reset_pages(logic [17:0] page_tag[4], logic [7:0] page_set[4], int trial);
+    load_bases();
+    for (int i = 0; i < 4; i++)
+      void'(send_packet(entry_packet(page_set[i], 2'(i), page_tag[i], {2'(i), 8'(90 + 4 * trial + i)}, 1)));
+  endtask
+
+  task automatic test_clear_reset();
+    logic [17:0] page_tag[4];
+    logic [7:0] page_set[4];
+    logic [31:0] addrs[$];
+    int offsets[$];
+    read_delay_min = 20;
+    read_delay_max = 60;
+    spare_delay_min = 20;
+    spare_delay_max = 40;
+
+    for (int i = 0; i < 4; i++) begin
+      page_set[i] = 8'(3 + 80 * i);
+      page_tag[i] = tag_with_hash(18500 + i, 2'(i + 1));
+    end
+    offsets = '{2, 100, 248};
+    foreach (offsets[trial]) begin
+      int clear;
+      int reads[$];
+      clear_reset_pages(page_tag, page_set, trial);
+      wait_quiet();
+      for (int n = 0; n < 40; n++)
+        void'(send(1, line_of(page_tag[n % 4], page_set[n % 4], random_range(0, 63)), chance(60),
+                   line_of(page_tag[(n + 1) % 4], page_set[(n + 1) % 4], random_range(0, 63))));
+      clear = send_clear();
+      for (int n = 0; n < 8; n++)
+        void'(send_read(line_of(page_tag[n % 4], page_set[n % 4], n)));
+      wait_taken(clear);
+      wait_edge(edge_of(clear) + offsets[trial]);
+      if (trial == 1)
+        idle_low_until = edge_of(clear) + offsets[trial] + CLEAR_CYCLES + 60;
+      pulse_reset(4);
+      note($sformatf("trial %0d: reset %0d cycles after the clear packet", trial, reset_fall_edge - edge_of(clear)));
+      wait_ready();
+      requests.queue.delete();
+      require(ready_rise_edge >= reset_rise_edge + 4 + CLEAR_CYCLES,
+              $sformatf("trial %0d: west ready rose %0d cycles after reset", trial, ready_rise_edge - reset_rise_edge));
+      if (trial == 1)
+        require(ready_rise_edge > idle_low_until,
+                $sformatf("trial %0d: west ready rose at %0d while east_idle was held low until %0d", trial,
+                          ready_rise_edge, idle_low_until));
+      idle_low_until = 0;
+
+      // every entry invalid after the reset, then the block works again
+      for (int i = 0; i < 4; i++)
+        reads.push_back(send_read(line_of(page_tag[i], page_set[i], 8 * i + 5)));
+      wait_quiet();
+      foreach (reads[i])
+        require_status(reads[i], 0, $sformatf("trial %0d, read %0d after a reset during the clear", trial, i));
+      reads.delete();
+      clear_reset_pages(page_tag, page_set, trial);
+      for (int i = 0; i < 4; i++)
+        reads.push_back(send(1, line_of(page_tag[i], page_set[i], 8 * i + 6), 1, line_of(page_tag[i], page_set[i], 8 * i + 7)));
+      wait_quiet();
+      foreach (reads[i])
+        require_status(reads[i], 1, $sformatf("trial %0d, read %0d of a page written after the reset", trial, i));
+    end
+
+    written_lines(addrs);
+    readback(addrs);
+  endtask
+
+  // a clear as the first beat after the reset's own clear
+  task automatic test_clear_after_reset();
+    logic [17:0] page_tag[4];
+    logic [7:0] page_set[4];
+    logic [31:0] addrs[$];
+    read_delay_min = 20;
+    read_delay_max = 40;
+    spare_delay_min = 20;
+    spare_delay_max = 40;
+
+    for (int i = 0; i < 4; i++) begin
+      page_set[i] = 8'(200 + 7 * i);
+      page_tag[i] = tag_with_hash(18600 + i, 2'(i + 2));
+    end
+    for (int trial = 0; trial < 3; trial++) begin
+      int clear;
+      int second;
+      int reads[$];
+      wait_quiet();
+      if (trial == 1) begin
+        clear_reset_pages(page_tag, page_set, trial);
+        for (int n = 0; n < 30; n++)
+          void'(send(1, line_of(page_tag[n % 4], page_set[n % 4], n), 1, line_of(page_tag[n % 4], page_set[n % 4], n + 1)));
+        wait_sent();
+      end
+      pulse_reset(5);
+      if (trial == 2)
+        idle_low_until = reset_rise_edge + 4 + CLEAR_CYCLES + 40;
+      clear = send_clear();
+      second = trial == 2 ? send_clear() : -1;
+      clear_reset_pages(page_tag, page_set, trial);
+      for (int i = 0; i < 4; i++)
+        reads.push_back(send_read(line_of(page_tag[i], page_set[i], 9 * i + trial)));
+      wait_ready();
+      wait_quiet();
+      idle_low_until = 0;
+      require(edge_of(clear) == ready_rise_edge,
+              $sformatf("trial %0d: clear packet taken at %0d, west ready rose at %0d", trial, edge_of(clear), ready_rise_edge));
+      require(gap_after(clear) == CLEAR_CLOSED,
+              $sformatf("trial %0d: next beat %0d cycles after the clear packet", trial, gap_after(clear)));
+      if (second >= 0)
+        require(gap_after(second) == CLEAR_CLOSED,
+                $sformatf("trial %0d: next beat %0d cycles after the second clear packet", trial, gap_after(second)));
+      foreach (reads[i])
+        require_status(reads[i], 1, $sformatf("trial %0d, read %0d", trial, i));
+    end
+
+    written_lines(addrs);
+    readback(addrs);
+  endtask
+
+  // the request port while the clear runs
+  task automatic test_clear_port();
+    logic [17:0] page_tag[4];
+    logic [7:0] page_set[4];
+    logic [31:0] addrs[$];
+    int clear;
+    int reads[$];
+    int answered;
+    longint gap;
+    read_delay_min = 12;
+    read_delay_max = 12;
+    spare_delay_min = 12;
+    spare_delay_max = 12;
+
+    for (int i = 0; i < 4; i++) begin
+      page_set[i] = 8'(140 + 2 * i);
+      page_tag[i] = tag_with_hash(18700 + i, 2'(i));
+    end
+    clear_reset_pages(page_tag, page_set, 0);
+    for (int i = 0; i < 4; i++)
+      for (int group = 0; group < 8; group++)
+        void'(send_read(line_of(page_tag[i], page_set[i], group * 8)));
+    wait_settled();
+
+    // quiet block, then east_idle held low, which belongs to the drain after reset only
+    for (int variant = 0; variant < 2; variant++) begin
+      if (variant == 1)
+        idle_low_until = 64'h10_0000_0000;
+      clear = send_clear();
+      reads.push_back(send_read(line_of(page_tag[0], page_set[0], 3 + variant)));
+      wait_quiet();
+      idle_low_until = 0;
+      require(gap_after(clear) == CLEAR_CLOSED,
+              $sformatf("%s: next beat %0d cycles after the clear packet", variant == 0 ? "quiet block" : "east_idle low",
+                        gap_after(clear)));
+      require_status(reads[reads.size() - 1], 0, "read behind the clear");
+      clear_reset_pages(page_tag, page_set, 0);
+    end
+
+    // A read taken at edge k-1 or k-2 holds the clear back by 2 or 1 cycles, and one taken at
+    // k-3 or earlier not at all.
+    for (int distance = 1; distance <= 3; distance++) begin
+      for (int kind = 0; kind < 2; kind++) begin
+        string name;
+        int read;
+        longint expected;
+        name = kind == 0 ? "remapped read" : "read without a candidate way";
+        expected = CLEAR_CLOSED + 3 - distance;
+        if (kind == 0)
+          read = send_read(line_of(page_tag[2], page_set[2], 8 * distance + 1));
+        else
+          read = send_read(line_of(tag_with_hash(18710 + distance, 2'd3), 8'd9, distance));
+        empty_beats(distance - 1);
+        clear = send_clear();
+        void'(send_read(line_of(page_tag[3], page_set[3], 8 * distance + 2)));
+        wait_quiet();
+        note($sformatf("%s %0d beats ahead of the clear packet: next beat %0d cycles after it", name, distance,
+                       gap_after(clear)));
+        require(edge_of(clear) - edge_of(read) == distance,
+                $sformatf("%s meant for edge k-%0d was taken at k-%0d", name, distance, edge_of(clear) - edge_of(read)));
+        require(gap_after(clear) == expected,
+                $sformatf("%s %0d beats ahead of the clear packet: next beat %0d cycles after it, expected %0d", name,
+                          distance, gap_after(clear), expected));
+        clear_reset_pages(page_tag, page_set, 0);
+      end
+    end
+
+    // remapped reads in flight are answered while the clear runs, at their latency
+    read_delay_min = 30;
+    read_delay_max = 200;
+    wait_quiet();
+    reads.delete();
+    for (int n = 0; n < 24; n++)
+      reads.push_back(send_read(line_of(page_tag[n % 4], page_set[n % 4], 9 + n)));
+    empty_beats(2);
+    clear = send_clear();
+    void'(send_read(line_of(page_tag[1], page_set[1], 2)));
+    wait_quiet();
+    answered = 0;
+    foreach (reads[i]) begin
+      require_status(reads[i], 1, $sformatf("read %0d taken before the clear", i));
+      if (answered_during_clear(reads[i], clear))
+        answered++;
+    end
+    note($sformatf("reads in flight: %0d of 24 answered during the clear, next beat %0d cycles after it", answered,
+                   gap_after(clear)));
+    require(answered == 24, $sformatf("only %0d of 24 reads in flight were answered while the clear ran", answered));
+    require(gap_after(clear) == CLEAR_CLOSED,
+            $sformatf("reads in flight: next beat %0d cycles after the clear packet", gap_after(clear)));
+
+    // A full output register makes the block wait, and the clear with it.
+    strict = 0;
+    read_delay_min = 12;
+    read_delay_max = 12;
+    for (int variant = 0; variant < 2; variant++) begin
+      string stalled;
+      stalled = variant == 0 ? "responses" : "commands";
+      clear_reset_pages(page_tag, page_set, 0);
+      wait_quiet();
+      reads.delete();
+      for (int n = 0; n < 16; n++)
+        reads.push_back(send(1, line_of(page_tag[n % 4], page_set[n % 4], 20 + n), 1,
+                             line_of(page_tag[(n + 2) % 4], page_set[(n + 2) % 4], 40 + n)));
+      clear = send_clear();
+      void'(send_read(line_of(page_tag[2], page_set[2], 1)));
+      wait_taken(clear);
+      if (variant == 0)
+        response_ready_percent = 0;
+      else
+        command_ready_percent = 0;
+      wait_edge(edge_of(clear) + 60);
+      response_ready_percent = 100;
+      command_ready_percent = 100;
+      wait_quiet();
+      gap = gap_after(clear);
+      note($sformatf("%s stalled for 60 cycles: next beat %0d cycles after the clear packet", stalled, gap));
+      require(gap > CLEAR_CLOSED,
+              $sformatf("%s stalled for 60 cycles, yet the next beat was taken %0d cycles after the clear packet", stalled,
+                        gap));
+      foreach (reads[i])
+        require_status(reads[i], 1, $sformatf("read %0d taken before a stalled clear", i));
+    end
+    strict = 1;
+
+    clear_reset_pages(page_tag, page_set, 0);
+    written_lines(addrs);
+    readback(addrs);
+  endtask
+
   // knobs back to their defaults before the next test of a run
   function automatic void restore_defaults();
     request_gap_percent = 0;
@@ -3212,6 +4011,14 @@
       "update_order": test_update_order();
       "second_lookup_error": test_second_lookup_error();
       "victim_order": test_victim_order();
+      "clear_traffic": test_clear_traffic();
+      "clear_held": test_clear_held();
+      "clear_deferred": test_clear_deferred();
+      "clear_scrub": test_clear_scrub();
+      "clear_edges": test_clear_edges();
+      "clear_reset": test_clear_reset();
+      "clear_after_reset": test_clear_after_reset();
+      "clear_port": test_clear_port();
       default:
         fail($sformatf("unknown test %s", name));
     endcase
