diff -ruN a/rtl/rmc.sv b/rtl/rmc.sv
--- a/rtl/rmc.sv	2026-12-23 02:48:48.252850517 +0000
+++ b/rtl/rmc.sv	2026-12-23 02:56:10.757072826 +0000
@@ -98,8 +98,8 @@
   assign west_req_ready = west_ready;
   assign west_wr_ready = west_ready;
 
-  // a table or base packet taken at this edge closes the port from the next cycle
-  assign config_arrival = west_req_valid & west_ready & (west_req_data[KIND_LSB +: 2] == KIND_CONFIG) & (west_req_data[OP_LSB + 1 +: 3] == 3'd0);
+  // a table, base or clear packet taken at this edge closes the port from the next cycle
+  assign config_arrival = west_req_valid & west_ready & (west_req_data[KIND_LSB +: 2] == KIND_CONFIG) & (west_req_data[OP_LSB +: 4] <= OP_CLEAR);
 
   // east skid
   logic return_valid;
@@ -232,6 +232,7 @@
   logic [63:0] table_write_word;
   logic table_write_valid;
   logic [1:0] table_write_hash;
+  logic table_clear_request;
 
   rmc_cfg cfg (
     .clk(clk),
@@ -249,6 +250,7 @@
     .table_write_word(table_write_word),
     .table_write_valid(table_write_valid),
     .table_write_hash(table_write_hash),
+    .table_clear_request(table_clear_request),
     .region_base(region_base)
   );
 
@@ -293,6 +295,7 @@
     .table_write_word(table_write_word),
     .table_write_valid(table_write_valid),
     .table_write_hash(table_write_hash),
+    .table_clear_request(table_clear_request),
     .clear_done(clear_done),
     .read_result_valid(result_valid),
     .read_result_probe(read_probe),
diff -ruN a/rtl/rmc_cfg.sv b/rtl/rmc_cfg.sv
--- a/rtl/rmc_cfg.sv	2026-12-23 02:48:48.252916460 +0000
+++ b/rtl/rmc_cfg.sv	2026-12-23 02:56:10.757125625 +0000
@@ -18,6 +18,7 @@
   output logic [63:0] table_write_word,
   output logic table_write_valid,
   output logic [1:0] table_write_hash,
+  output logic table_clear_request,
 
   output logic [3:0][ADDR_W-1:0] region_base
 );
@@ -28,16 +29,41 @@
   logic is_config;
   logic is_table;
   logic is_base;
+  logic is_clear;
 
   assign is_config = kind == KIND_CONFIG;
   assign is_table = is_config & (op == OP_TABLE);
   assign is_base = is_config & (op == OP_BASE);
+  assign is_clear = is_config & (op == OP_CLEAR);
 
   // packet held until the lookups of earlier writes are done
   logic table_pending_q;
   logic base_pending_q;
   logic [52:0] packet_q;
 
+  // A table clear waits for the same lookups, then runs the remap unit's clear
+  // sequencer. It has taken effect once the sequencer has written its last set.
+  logic clear_pending_q;
+  logic clear_running_q;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      clear_pending_q <= 1'b0;
+      clear_running_q <= 1'b0;
+    end
+    else if (advance) begin
+      if (take && is_clear) begin
+        clear_pending_q <= 1'b1;
+      end
+      else if (config_idle) begin
+        clear_pending_q <= 1'b0;
+      end
+      clear_running_q <= clear_pending_q ? config_idle : (clear_running_q & ~config_idle);
+    end
+  end
+
+  assign table_clear_request = clear_pending_q;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       table_pending_q <= 1'b0;
@@ -65,10 +91,10 @@
     end
   end
 
-  assign done = (table_pending_q | base_pending_q) & config_idle;
+  assign done = (table_pending_q | base_pending_q | clear_running_q) & config_idle;
 
   // the port takes no beat behind a packet until it has taken effect
-  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(take && (table_pending_q || base_pending_q)));
+  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(take && (table_pending_q || base_pending_q || clear_pending_q || clear_running_q)));
 
   // table entry, encoded and then flipped
   logic [TAG_W-1:0] entry_tag;
diff -ruN a/rtl/rmc_pkg.sv b/rtl/rmc_pkg.sv
--- a/rtl/rmc_pkg.sv	2026-12-23 02:48:48.253361675 +0000
+++ b/rtl/rmc_pkg.sv	2026-12-23 02:56:10.757411331 +0000
@@ -38,6 +38,7 @@
   localparam logic [1:0] KIND_CONFIG = 2'd1;
   localparam logic [3:0] OP_TABLE = 4'd0;
   localparam logic [3:0] OP_BASE = 4'd1;
+  localparam logic [3:0] OP_CLEAR = 4'd2;
 
   // table entry packet
   localparam int CFG_SET_LSB = 0;
diff -ruN a/rtl/rmc_remap.sv b/rtl/rmc_remap.sv
--- a/rtl/rmc_remap.sv	2026-12-23 02:48:48.253534700 +0000
+++ b/rtl/rmc_remap.sv	2026-12-23 02:56:10.757500037 +0000
@@ -33,6 +33,7 @@
   input logic [63:0] table_write_word,
   input logic table_write_valid,
   input logic [1:0] table_write_hash,
+  input logic table_clear_request,
   output logic clear_done,
 
   // read lookup result
@@ -240,7 +241,9 @@
     end
   end
 
-  // clear after reset
+  // clear after reset, and the table clear of a configuration packet
+  // The set count wraps to 0 at the end of each clear, so a table clear starts
+  // from set 0 as the clear after reset does.
   logic clear_active_q;
   logic [SET_W-1:0] clear_set_q;
 
@@ -255,6 +258,9 @@
         clear_active_q <= 1'b0;
       end
     end
+    else if (advance && table_clear_request && config_idle) begin
+      clear_active_q <= 1'b1;
+    end
   end
 
   assign clear_done = ~clear_active_q;
@@ -422,6 +428,10 @@
     end
   end
 
+  // A table clear starts only with no lookup in flight, so a waiting scrub is
+  // written in that cycle, ahead of the clear's first set, and never after it.
+  assert property (@(posedge clk) disable iff (reset !== 1'b0) $fell(clear_active_q) |-> !scrub_valid_q);
+
   // a table write after the lookup takes the place of the scrub for its way
   always_ff @(posedge clk) begin
     if (advance) begin
