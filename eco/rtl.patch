rtl.patch : release 1.1 RTL, the programmable lock-retry limit (patch -p1 on a copy of rtl/)

--- a/rtl/ahb_registers.v
+++ b/rtl/ahb_registers.v
@@ -25,6 +25,7 @@
     output reg          config_prefetch_enable,
     output wire [51:19] config_table_base,
     output reg  [5:0]   config_table_size,
+    output reg  [3:0]   config_retry_limit,
     output reg          config_changed,
     input  wire         count_accepted,
     input  wire         count_group_hit,
@@ -61,6 +62,7 @@
     localparam [5:0]  SIZE_RESET   = 6'd12;
     localparam [5:0]  SIZE_MINIMUM = 6'd12;
     localparam [5:0]  SIZE_MAXIMUM = 6'd33;
+    localparam [3:0]  LIMIT_RESET  = 4'd3;
 
     localparam [1:0] TRANS_NONSEQ = 2'b10;
     localparam [1:0] TRANS_SEQ    = 2'b11;
@@ -240,6 +242,7 @@
 
     reg         lookup_enable;
     reg         prefetch_enable;
+    reg  [3:0]  retry_limit;
     reg  [51:19] table_base;
     reg  [5:0]  table_size;
     reg  [15:0] seed_low;
@@ -260,16 +263,22 @@
                        | (write_base_high & (merged_data[19:0] != table_base[51:32]))
                        | (write_size & (merged_data[5:0] != table_size));
 
+    // The retry limit is written from hwdata and read back outside
+    // register_value, so that the byte-lane merge of every other register
+    // stays the function that release 1.0 has.
     always @(posedge bus_clock[0]) begin
         if (bus_reset) begin
             lookup_enable   <= 1'b0;
             prefetch_enable <= 1'b0;
+            retry_limit     <= LIMIT_RESET;
             table_size      <= SIZE_RESET;
         end else begin
             if (write_control) begin
                 lookup_enable   <= merged_data[0];
                 prefetch_enable <= merged_data[1];
             end
+            if (write_control & access_lanes[0])
+                retry_limit <= hwdata[7:4];
             if (write_size)
                 table_size <= merged_data[5:0];
         end
@@ -313,6 +322,7 @@
     reg          config_in_effect;
     reg          hold_lookup_enable;
     reg          hold_prefetch_enable;
+    reg  [3:0]   hold_retry_limit;
     reg  [5:0]   hold_table_size;
     reg          hold_table_changed;
     reg  [51:19] hold_table_base;
@@ -376,6 +386,7 @@
         if (config_load) begin
             hold_lookup_enable   <= lookup_enable;
             hold_prefetch_enable <= prefetch_enable;
+            hold_retry_limit     <= retry_limit;
             hold_table_size      <= table_size;
             hold_table_changed   <= table_written;
         end
@@ -573,9 +584,11 @@
     // Read data
     // -------------------------------------------------------------------------
 
-    wire [2:0] count_select;
+    wire [2:0]  count_select;
+    wire [31:0] control_field;
 
-    assign count_select = access_word[2:0] - WORD_COUNT_FIRST[2:0];
+    assign count_select  = access_word[2:0] - WORD_COUNT_FIRST[2:0];
+    assign control_field = (access_word == WORD_CONTROL) ? {24'd0, retry_limit, 4'd0} : 32'd0;
 
     always @(*) begin
         case (access_word)
@@ -598,7 +611,7 @@
     // hrdata bit is launched by group 0 alone and is timed against its strobe.
     always @(posedge bus_clock[0]) begin
         if (read_done_next)
-            hrdata <= register_value;
+            hrdata <= register_value | control_field;
         else
             hrdata <= 32'd0;
     end
@@ -633,6 +646,7 @@
             config_changed         <= 1'b0;
             config_lookup_enable   <= 1'b0;
             config_prefetch_enable <= 1'b0;
+            config_retry_limit     <= LIMIT_RESET;
             config_table_size      <= SIZE_RESET;
         end else begin
             if (!config_request_seen)
@@ -644,6 +658,7 @@
                 config_valid           <= 1'b1;
                 config_lookup_enable   <= hold_lookup_enable;
                 config_prefetch_enable <= hold_prefetch_enable;
+                config_retry_limit     <= hold_retry_limit;
                 config_table_size      <= hold_table_size;
             end
         end
--- a/rtl/mussel_hpt.v
+++ b/rtl/mussel_hpt.v
@@ -94,6 +94,7 @@
     wire         config_prefetch_enable;
     wire [51:19] config_table_base;
     wire [5:0]   config_table_size;
+    wire [3:0]   config_retry_limit;
     wire         config_changed;
 
     wire         count_accepted;
@@ -133,6 +134,7 @@
         .config_prefetch_enable (config_prefetch_enable),
         .config_table_base      (config_table_base),
         .config_table_size      (config_table_size),
+        .config_retry_limit     (config_retry_limit),
         .config_changed         (config_changed),
         .count_accepted         (count_accepted),
         .count_group_hit        (count_group_hit),
@@ -685,6 +687,7 @@
         .test_enable                      (scan_enable),
         .config_table_base                (active_table_base),
         .config_table_size                (active_table_size),
+        .config_retry_limit               (config_retry_limit),
         .l2_req_valid                     (l2_req_valid),
         .l2_req_addr                      (l2_req_addr),
         .l2_req_id                        (l2_req_id),
--- a/rtl/probe_engine.v
+++ b/rtl/probe_engine.v
@@ -10,6 +10,7 @@
     // Configuration
     input  wire [51:19]  config_table_base,
     input  wire [5:0]    config_table_size,
+    input  wire [3:0]    config_retry_limit,
 
     // L2 request
     output wire          l2_req_valid,
@@ -94,8 +95,6 @@
     localparam [1:0] STATUS_NOT_FOUND = 2'b01;
     localparam [1:0] STATUS_RETRY     = 2'b10;
 
-    localparam [1:0] LOCK_RETRIES = 2'd3;
-
     genvar slot_index;
     genvar buffer_index;
     genvar quarter;
@@ -633,7 +632,7 @@
             reg         drop;
             reg         phase;
             reg         need_secondary;
-            reg  [1:0]  retries;
+            reg  [3:0]  retries;
             reg  [7:0]  tag;
             reg  [49:0] vsid;
             reg  [15:0] page_index;
@@ -705,7 +704,9 @@
             // Line end
             assign decide = beat_last & beat_slot_q[slot_index] & (state == SLOT_WAIT);
             assign retire = decide & ~drop & ~remove;
-            assign read_again = retire & ~line_found_next & line_locked_next & (retries != LOCK_RETRIES);
+            // The limit in force at the line end applies, also to a probe
+            // that started under another one
+            assign read_again = retire & ~line_found_next & line_locked_next & (retries < config_retry_limit);
             assign read_secondary = retire & ~line_found_next & ~line_locked_next & ~phase & need_secondary;
             assign finish = retire & ~read_again & ~read_secondary;
 
@@ -716,14 +717,14 @@
                     drop <= 1'b0;
                     phase <= 1'b0;
                     need_secondary <= 1'b0;
-                    retries <= 2'd0;
+                    retries <= 4'd0;
                 end else if (allocate) begin
                     state <= SLOT_PENDING;
                     kind <= ~demand;
                     drop <= 1'b0;
                     phase <= demand & ~miss_need_primary & miss_need_secondary;
                     need_secondary <= ~demand | miss_need_secondary;
-                    retries <= 2'd0;
+                    retries <= 4'd0;
                 end else if (state == SLOT_PENDING) begin
                     if (granted) begin
                         state <= SLOT_WAIT;
@@ -734,11 +735,11 @@
                 end else if (decide) begin
                     if (read_again) begin
                         state <= SLOT_PENDING;
-                        retries <= retries + 2'd1;
+                        retries <= retries + 4'd1;
                     end else if (read_secondary) begin
                         state <= SLOT_PENDING;
                         phase <= 1'b1;
-                        retries <= 2'd0;
+                        retries <= 4'd0;
                     end else begin
                         state <= SLOT_IDLE;
                         drop <= 1'b0;
