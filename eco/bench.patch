bench.patch : release 1.1 testbench and reference model (patch -p1 on a copy of tb/)

--- a/tb/hpt_reference_model.sv
+++ b/tb/hpt_reference_model.sv
@@ -324,6 +324,192 @@
   endfunction
 
   // ---------------------------------------------------------------------------
+  // Lock-retry limit
+  // ---------------------------------------------------------------------------
+
+  localparam int LIMIT_RESET = 3;
+
+  // One value of the limit in the core domain. It comes into force at some
+  // cycle from earliest to latest, and never ahead of a value logged before
+  // it, so an old value cannot return once a newer one has been used.
+  typedef struct {
+    int     value;
+    longint earliest;
+    longint latest;
+  } limit_record;
+
+  // One group read of a probe, with the cycle of its fourth beat and the
+  // page's first match in the line
+  typedef struct {
+    bit         secondary;
+    longint     ended;
+    lookup_kind seen;
+  } probe_line;
+
+  limit_record limit_log [$];
+
+  function automatic void limit_clear(int value, longint now);
+    limit_log.delete();
+    limit_log.push_back('{value, now, now});
+  endfunction
+
+  function automatic void limit_written(int value, longint now);
+    limit_log.push_back('{value, now, FOREVER});
+  endfunction
+
+  // STATUS bit 0 read as 1 by a read issued at start, so every value
+  // written before that read is in force
+  function automatic void limit_confirmed(longint start, longint now);
+    foreach (limit_log[index])
+      if (limit_log[index].earliest <= start && limit_log[index].latest > now)
+        limit_log[index].latest = now;
+  endfunction
+
+  // A reset of the hclk domain puts the reset value in force in the core
+  // domain by the end of the synchronizer, and the register holds it too
+  function automatic void limit_reset(longint start, longint settled);
+    limit_log.push_back('{LIMIT_RESET, start, settled});
+  endfunction
+
+  // First and last record that may be in force at a line end
+  function automatic void limit_range(longint moment, int margin, output int lowest,
+                                      output int highest);
+    lowest  = 0;
+    highest = 0;
+    foreach (limit_log[index]) begin
+      if (limit_log[index].latest < moment - margin)
+        lowest = index;
+      if (limit_log[index].earliest <= moment + margin)
+        highest = index;
+    end
+  endfunction
+
+  // What the page's first match in one group is, for a line read now
+  function automatic lookup_kind group_lookup(logic [44:0] group, logic [49:0] vsid,
+                                              logic [63:0] ea, logic [1:0] size, bit secondary);
+    for (int entry = 0; entry < 8; entry++)
+      if (entry_matches(read_word(group, entry, 0), vsid, ea, size, secondary))
+        return read_word(group, entry, 0)[3] ? LOOKUP_LOCKED : LOOKUP_FOUND;
+    return LOOKUP_NOT_FOUND;
+  endfunction
+
+  // Reads and answer of one probe. seen[k] is what read k of a group finds,
+  // and limits[j] the limit in force at line end j of the probe, the last
+  // element of each holding from there on. The answer is found, not found,
+  // or locked, which is a retry for a demand probe and no write for a
+  // prefetch probe.
+  function automatic lookup_kind probe_predict(lookup_kind primary_seen [$],
+                                               lookup_kind secondary_seen [$], bit need_primary,
+                                               bit need_secondary, int limits [$],
+                                               output int reads [2]);
+    bit         secondary;
+    int         count;
+    int         line;
+    lookup_kind seen;
+    reads     = '{0, 0};
+    secondary = !need_primary;
+    count     = 0;
+    line      = 0;
+    forever begin
+      if (secondary)
+        seen = secondary_seen[reads[1] < secondary_seen.size() ? reads[1] : secondary_seen.size() - 1];
+      else
+        seen = primary_seen[reads[0] < primary_seen.size() ? reads[0] : primary_seen.size() - 1];
+      reads[secondary]++;
+      case (seen)
+        LOOKUP_FOUND:
+          return LOOKUP_FOUND;
+        LOOKUP_NOT_FOUND: begin
+          if (secondary || !need_secondary)
+            return LOOKUP_NOT_FOUND;
+          secondary = 1;
+          count     = 0;
+        end
+        default: begin
+          if (count >= limits[line < limits.size() ? line : limits.size() - 1])
+            return LOOKUP_LOCKED;
+          count++;
+        end
+      endcase
+      line++;
+    end
+  endfunction
+
+  // Checks the reads of one probe, in order, against every limit that may
+  // have been in force at each line end. Greedy choice of the earliest
+  // record that fits keeps the most room for the later line ends.
+  function automatic bit probe_allowed(probe_line lines [$], bit need_secondary, int margin,
+                                       output lookup_kind answer, output string reason);
+    int lowest;
+    int highest;
+    int record;
+    int count;
+    int chosen;
+    answer = LOOKUP_NOT_FOUND;
+    reason = "";
+    record = 0;
+    count  = 0;
+    if (lines.size() == 0) begin
+      reason = "no group read";
+      return 0;
+    end
+    foreach (lines[line]) begin
+      bit last;
+      last = line == lines.size() - 1;
+      if (line > 0 && lines[line].secondary == lines[line - 1].secondary)
+        count++;
+      else
+        count = 0;
+      answer = lines[line].seen;
+      case (lines[line].seen)
+        LOOKUP_FOUND:
+          if (!last) begin
+            reason = $sformatf("read %0d found an unlocked match and the probe went on", line + 1);
+            return 0;
+          end
+        LOOKUP_NOT_FOUND:
+          if (!lines[line].secondary && need_secondary) begin
+            if (last || !lines[line + 1].secondary) begin
+              reason = $sformatf("read %0d found no match and the secondary group was not read next",
+                                 line + 1);
+              return 0;
+            end
+          end else if (!last) begin
+            reason = $sformatf("read %0d found no match and the probe went on", line + 1);
+            return 0;
+          end
+        default: begin
+          limit_range(lines[line].ended, margin, lowest, highest);
+          if (lowest < record)
+            lowest = record;
+          chosen = -1;
+          for (int index = lowest; index <= highest && chosen < 0; index++)
+            if (last ? count >= limit_log[index].value : count < limit_log[index].value)
+              chosen = index;
+          if (chosen < 0) begin
+            if (last)
+              reason = $sformatf("read %0d, locked after %0d re-reads, ended the probe with limits",
+                                 line + 1, count);
+            else
+              reason = $sformatf("read %0d, locked after %0d re-reads, was read again with limits",
+                                 line + 1, count);
+            for (int index = lowest; index <= highest; index++)
+              reason = {reason, $sformatf(" %0d", limit_log[index].value)};
+            reason = {reason, " possible"};
+            return 0;
+          end
+          if (!last && lines[line + 1].secondary != lines[line].secondary) begin
+            reason = $sformatf("read %0d was locked and its group was not read again", line + 1);
+            return 0;
+          end
+          record = chosen;
+        end
+      endcase
+    end
+    return 1;
+  endfunction
+
+  // ---------------------------------------------------------------------------
   // Allowed outcome of a translate
   // ---------------------------------------------------------------------------
 
--- a/tb/mussel_hpt_tb.sv
+++ b/tb/mussel_hpt_tb.sv
@@ -133,6 +133,9 @@
   bit               configuration_pending;
   longint           configuration_confirmed;
 
+  // LOCK_RETRY_LIMIT as last written to CONTROL bits 7:4
+  int               lock_retry_limit;
+
   // ===========================================================================
   // Request bookkeeping
   // ===========================================================================
@@ -219,6 +222,15 @@
   logic [63:0] unlock_first;
   logic [63:0] unlock_second;
 
+  // Group reads of the lock cases, each with the page whose first match
+  // the line holds
+  int          watch_page  [logic [44:0]];
+  bit          watch_hash  [logic [44:0]];
+  logic [44:0] watch_group [$];
+  probe_line   watch_line  [$];
+  bit          l2_line_watched;
+  lookup_kind  l2_line_seen;
+
   // Release hooks of the locked misses that run in every probe slot at once
   bit          release_armed       [8];
   logic [44:0] release_group       [8];
@@ -283,6 +295,7 @@
     bit          write;
     logic [11:0] address;
     logic [31:0] data;
+    logic [2:0]  size;
   } ahb_command;
 
   ahb_command  ahb_commands [$];
@@ -307,6 +320,7 @@
   bit          ahb_step_error [$];
   int          ahb_step_waits [$];
   longint      ahb_step_end   [$];
+  longint      ahb_step_cycle [$];
 
   // Read data monitor
   bit read_monitor_armed;
@@ -351,6 +365,15 @@
   // Entries rewritten while BIST owns the macros
   int bist_rewrite_pages [$];
 
+  // Entry of a lock case in one group: present and locked at first, and
+  // changed on the given read of its group (0 for never), unlocked or
+  // removed
+  typedef struct {
+    bit present;
+    int release_read;
+    bit remove;
+  } lock_plan;
+
   // ===========================================================================
   // Pin drivers
   // ===========================================================================
@@ -596,6 +619,15 @@
       return 0;
     endfunction
 
+    static function automatic lookup_kind watched_lookup(logic [44:0] group);
+      int page;
+      int segment;
+      page    = watch_page[group];
+      segment = page_segment[page];
+      return group_lookup(group, stimulus_vsid[segment], page_ea[page], stimulus_size[segment],
+                          watch_hash[group]);
+    endfunction
+
     static function automatic void l2_step();
       // Reads
       if (l2_req_valid === 1'b1) begin
@@ -681,6 +713,9 @@
           l2_line_credits--;
           for (int beat = 0; beat < 4; beat++)
             l2_line_data[beat] = read_beat(l2_address[chosen], beat);
+          l2_line_watched = watch_page.exists(l2_address[chosen]);
+          if (l2_line_watched)
+            l2_line_seen = watched_lookup(l2_address[chosen]);
         end
       end
 
@@ -695,6 +730,10 @@
           l2_line_active             = 0;
           l2_outstanding[l2_line_id] = 0;
           l2_done_time[l2_line_id]   = cycle;
+          if (l2_line_watched && watch_page.exists(l2_address[l2_line_id])) begin
+            watch_group.push_back(l2_address[l2_line_id]);
+            watch_line.push_back('{watch_hash[l2_address[l2_line_id]], cycle, l2_line_seen});
+          end
         end
         l2_line_beat++;
       end
@@ -1195,12 +1234,13 @@
 
     static task automatic ahb_access(input bit write, input logic [11:0] address,
                               input logic [31:0] write_data, output logic [31:0] read_data,
-                              output bit error);
+                              output bit error, input logic [2:0] size = 3'b010);
       ahb_command command;
       int         ticket;
       command.write   = write;
       command.address = address;
       command.data    = write_data;
+      command.size    = size;
       ticket          = ahb_issued;
       ahb_issued++;
       ahb_commands.push_back(command);
@@ -1282,13 +1322,37 @@
     static task automatic wait_configuration(int limit);
       logic [31:0] status;
       int          reads;
+      longint      start;
       reads = 0;
       do begin
+        start = cycle;
         ahb_read(REGISTER_STATUS, status);
         reads++;
       end while (status[0] !== 1'b1 && reads < limit);
       if (status[0] !== 1'b1)
         fail("STATUS never showed the configuration in effect");
+      else
+        limit_confirmed(start, cycle);
+    endtask
+
+    static function automatic logic [31:0] control_word(int enables);
+      return {24'd0, 4'(lock_retry_limit), 2'b00, 2'(enables)};
+    endfunction
+
+    // A narrow write carries junk in the lanes above the first byte
+    static task automatic set_limit(int limit, int enables, logic [2:0] size = 3'b010);
+      logic [31:0] data;
+      logic [31:0] unused;
+      bit          error;
+      lock_retry_limit = limit;
+      data             = control_word(enables);
+      if (size != 3'b010)
+        data[31:8] = random_word();
+      ahb_access(1, REGISTER_CONTROL, data, unused, error, size);
+      if (error)
+        fail($sformatf("AHB write %h to CONTROL answered ERROR", data));
+      limit_written(limit, ahb_data_phase_cycle);
+      wait_configuration(100);
     endtask
 
     // Writes base, size and enables, and waits until the core side has
@@ -1305,7 +1369,8 @@
       if (!immediate)
         configuration_add(base, table_size);
       ahb_write(REGISTER_TABLE_SIZE, size);
-      ahb_write(REGISTER_CONTROL, control);
+      ahb_write(REGISTER_CONTROL, control_word(control));
+      limit_written(lock_retry_limit, ahb_data_phase_cycle);
       if (immediate)
         configuration_now(base, size);
       else
@@ -1507,6 +1572,8 @@
       core_reset_level = 1;
       ahb_wait_check = 0;
       repeat (8) @(posedge hclk);
+      lock_retry_limit = LIMIT_RESET;
+      limit_clear(LIMIT_RESET, cycle);
       program_table(base, size, control, 1);
     endtask
 
@@ -2320,6 +2387,8 @@
                               counts[0], accepted_count - accepted_start));
       end
 
+      limit_in_core_reset();
+
       // Prefetched translations do not survive a core reset. A demand miss
       // parks the next two pages in the prefetch buffer, and both change
       // while the block is in reset.
@@ -2399,6 +2468,11 @@
     // with. The defaults apply behind the drain that follows.
     static function automatic void bus_reset_marks();
       configuration_add(52'd0, 12);
+
+      // The pin falls at the next hclk edge, and the core end of the
+      // crossing is cleared 4 core edges later
+      lock_retry_limit = LIMIT_RESET;
+      limit_reset(cycle, cycle + 8);
     endfunction
 
     static task automatic bus_reset_pulse(int length);
@@ -2426,8 +2500,10 @@
                     "translate accepted while lookups were disabled by the bus reset");
       end
       configuration_confirmed = cycle;
-      ahb_write(REGISTER_CONTROL, CONTROL_LOOKUP);
-      ahb_expect(REGISTER_CONTROL, CONTROL_LOOKUP, "CONTROL after the bus reset");
+      if (lookups_off)
+        ahb_expect(REGISTER_CONTROL, control_word(0), "CONTROL reset value");
+      ahb_write(REGISTER_CONTROL, control_word(CONTROL_LOOKUP));
+      ahb_expect(REGISTER_CONTROL, control_word(CONTROL_LOOKUP), "CONTROL after the bus reset");
       ahb_expect(REGISTER_TABLE_SIZE, 12, "TABLE_SIZE default");
       ahb_expect(REGISTER_TABLE_BASE_LOW, 0, "TABLE_BASE_LOW default");
       ahb_expect(REGISTER_TABLE_BASE_HIGH, 0, "TABLE_BASE_HIGH default");
@@ -2533,7 +2609,7 @@
         repeat (offset) @(posedge hclk);
         bus_reset_pulse(BUS_RESET_CYCLES);
         ahb_expect(REGISTER_BIST_CONTROL, 0, "BIST_CONTROL after the bus reset");
-        ahb_write(REGISTER_CONTROL, CONTROL_LOOKUP);
+        ahb_write(REGISTER_CONTROL, control_word(CONTROL_LOOKUP));
         wait_cycles(40);
         segment_clear();
         kill_all_pending(cycle);
@@ -2548,6 +2624,8 @@
           issue_translate(page_ea[pages[index]], tag);
         wait_quiet(4000);
       end
+
+      limit_across_bus_reset(default_pages);
     endtask
 
     // -------------------------------------------------------------------------
@@ -2630,6 +2708,7 @@
         // Access right after the last reset ends
         ahb_expect(REGISTER_ID, IDENTIFIER, "first access after both resets");
         ahb_expect(REGISTER_TABLE_SIZE, 12, "TABLE_SIZE default after both resets");
+        ahb_expect(REGISTER_CONTROL, control_word(0), "CONTROL default after both resets");
         drop_queued();
         segment_clear();
         broadcast_queue.delete();
@@ -2857,6 +2936,7 @@
 
       locks_in_every_slot();
       fill_during_broadcast();
+      lock_limits();
       segment_entries();
       slots_after_removal();
       slots_with_secondary_cached();
@@ -2905,10 +2985,11 @@
       // Register map
       start_run(52'h0_0000_0500_0000, 15, CONTROL_LOOKUP);
       ahb_expect(REGISTER_ID, IDENTIFIER, "ID");
-      ahb_write(REGISTER_CONTROL, 3);
-      ahb_expect(REGISTER_CONTROL, 3, "CONTROL read-back");
-      ahb_write(REGISTER_CONTROL, CONTROL_LOOKUP);
-      ahb_expect(REGISTER_CONTROL, CONTROL_LOOKUP, "CONTROL read-back");
+      ahb_write(REGISTER_CONTROL, control_word(3));
+      ahb_expect(REGISTER_CONTROL, control_word(3), "CONTROL read-back");
+      ahb_write(REGISTER_CONTROL, control_word(CONTROL_LOOKUP));
+      ahb_expect(REGISTER_CONTROL, control_word(CONTROL_LOOKUP), "CONTROL read-back");
+      control_register();
       ahb_expect(REGISTER_TABLE_BASE_LOW, 32'h0500_0000 & 32'hFFF8_0000, "TABLE_BASE_LOW read-back");
       ahb_expect(REGISTER_TABLE_BASE_HIGH, 0, "TABLE_BASE_HIGH read-back");
       ahb_expect(REGISTER_TABLE_SIZE, 15, "TABLE_SIZE read-back");
@@ -3290,10 +3371,10 @@
       ahb_write(REGISTER_BIST_RESULT, 32'h0000_0FFF);
       ahb_write(REGISTER_COUNT_L2_READ, 32'h0000_1234);
       program_table(52'h0_ABCD_E5A0_0000, 21, CONTROL_PREFETCH | CONTROL_LOOKUP, 0);
-      ahb_write(REGISTER_CONTROL, CONTROL_PREFETCH);
+      ahb_write(REGISTER_CONTROL, control_word(CONTROL_PREFETCH));
       wait_configuration(100);
       ahb_expect(REGISTER_BIST_SEED, 32'h5EED_0193, "BIST_SEED after writes to the other registers");
-      ahb_expect(REGISTER_CONTROL, CONTROL_PREFETCH, "CONTROL read-back");
+      ahb_expect(REGISTER_CONTROL, control_word(CONTROL_PREFETCH), "CONTROL read-back");
       ahb_expect(REGISTER_TABLE_BASE_LOW, 32'hE5A0_0000, "TABLE_BASE_LOW read-back");
       ahb_expect(REGISTER_TABLE_BASE_HIGH, 32'h0000_ABCD, "TABLE_BASE_HIGH read-back");
       ahb_expect(REGISTER_TABLE_SIZE, 21, "TABLE_SIZE read-back");
@@ -3303,7 +3384,7 @@
       ahb_write(REGISTER_BIST_SEED, 32'hA11C_E5ED);
       ahb_expect(REGISTER_BIST_SEED, 32'hA11C_E5ED, "BIST_SEED rewritten");
       ahb_expect(REGISTER_TABLE_SIZE, 21, "TABLE_SIZE after a seed write");
-      ahb_expect(REGISTER_CONTROL, CONTROL_PREFETCH, "CONTROL after a seed write");
+      ahb_expect(REGISTER_CONTROL, control_word(CONTROL_PREFETCH), "CONTROL after a seed write");
     endtask
 
     // -------------------------------------------------------------------------
@@ -3348,7 +3429,7 @@
       sequence_step(0, REGISTER_ID, 0);
       sequence_run();
       expect_step(0, IDENTIFIER, 1, 0, "back-to-back reads");
-      expect_step(1, CONTROL_LOOKUP, 1, 0, "back-to-back reads");
+      expect_step(1, control_word(CONTROL_LOOKUP), 1, 0, "back-to-back reads");
       expect_step(2, {table_base[31:19], 19'd0}, 1, 0, "back-to-back reads");
       expect_step(3, {12'd0, table_base[51:32]}, 1, 0, "back-to-back reads");
       expect_step(4, table_size, 1, 0, "back-to-back reads");
@@ -3376,9 +3457,9 @@
       sequence_step(0, REGISTER_BIST_SEED, 0);
       sequence_step(1, REGISTER_BIST_SEED, 32'h1357_9BDF);
       sequence_step(0, REGISTER_BIST_SEED, 0);
-      sequence_step(1, REGISTER_CONTROL, CONTROL_LOOKUP | CONTROL_PREFETCH);
+      sequence_step(1, REGISTER_CONTROL, control_word(CONTROL_LOOKUP | CONTROL_PREFETCH));
       sequence_step(0, REGISTER_CONTROL, 0);
-      sequence_step(1, REGISTER_CONTROL, CONTROL_LOOKUP);
+      sequence_step(1, REGISTER_CONTROL, control_word(CONTROL_LOOKUP));
       sequence_step(0, REGISTER_CONTROL, 0);
       sequence_step(1, REGISTER_TABLE_SIZE, table_size + 1);
       sequence_step(0, REGISTER_TABLE_SIZE, 0);
@@ -3397,9 +3478,9 @@
       expect_step(3, 0, 0, 0, "write then read");
       expect_step(4, 32'h1357_9BDF, 1, 0, "write then read");
       expect_step(5, 0, 0, 0, "write then read");
-      expect_step(6, CONTROL_LOOKUP | CONTROL_PREFETCH, 1, 0, "write then read");
+      expect_step(6, control_word(CONTROL_LOOKUP | CONTROL_PREFETCH), 1, 0, "write then read");
       expect_step(7, 0, 0, 0, "write then read");
-      expect_step(8, CONTROL_LOOKUP, 1, 0, "write then read");
+      expect_step(8, control_word(CONTROL_LOOKUP), 1, 0, "write then read");
       expect_step(9, 0, 1, 0, "write then read");
       expect_step(10, table_size + 1, 1, 0, "write then read");
       expect_step(11, 0, 2, 1, "write then read");
@@ -3580,7 +3661,7 @@
       logic [31:0] hits_before;
       logic [31:0] hits_after;
       int          tag;
-      ahb_write(REGISTER_CONTROL, CONTROL_LOOKUP);
+      ahb_write(REGISTER_CONTROL, control_word(CONTROL_LOOKUP));
       wait_configuration(100);
       foreach (pages[index]) begin
         int reads;
@@ -3599,7 +3680,7 @@
                               held ? "should still be in" : "should have left",
                               hits_after - hits_before, group_reads(page_candidate(pages[index], 0)) - reads));
       end
-      ahb_write(REGISTER_CONTROL, CONTROL_LOOKUP | CONTROL_PREFETCH);
+      ahb_write(REGISTER_CONTROL, control_word(CONTROL_LOOKUP | CONTROL_PREFETCH));
       wait_configuration(100);
     endtask
 
@@ -4143,6 +4224,576 @@
       l2_latency_maximum = 20;
     endtask
 
+    // -------------------------------------------------------------------------
+    // Directed cases: lock-retry limit
+    // -------------------------------------------------------------------------
+
+    static int lock_page_number;
+    static int lock_model_reads;
+    static int lock_prefetch_hits;
+
+    // What each read of a group finds under the plan, the last holding
+    static function automatic void plan_reads(lock_plan plan, output lookup_kind seen [$]);
+      seen.delete();
+      if (!plan.present) begin
+        seen.push_back(LOOKUP_NOT_FOUND);
+        return;
+      end
+      for (int read = 1; read < plan.release_read; read++)
+        seen.push_back(LOOKUP_LOCKED);
+      if (plan.release_read == 0)
+        seen.push_back(LOOKUP_LOCKED);
+      else
+        seen.push_back(plan.remove ? LOOKUP_NOT_FOUND : LOOKUP_FOUND);
+    endfunction
+
+    static function automatic int answer_status(lookup_kind answer);
+      case (answer)
+        LOOKUP_FOUND:     return STATUS_FOUND;
+        LOOKUP_NOT_FOUND: return STATUS_NOT_FOUND;
+        default:          return STATUS_RETRY;
+      endcase
+    endfunction
+
+    static function automatic bit groups_unread(int segment, int index);
+      for (int hash = 0; hash < 2; hash++) begin
+        logic [63:0] ea;
+        ea = {stimulus_esid[segment], 28'(index << page_shift(stimulus_size[segment]))};
+        if (group_reads(candidate_group(stimulus_vsid[segment], ea, stimulus_size[segment], hash[0],
+                                        table_base, table_size)) > 0)
+          return 0;
+      end
+      return 1;
+    endfunction
+
+    // Index of a page in sets 32 to 63 whose groups were never read
+    static function automatic int lock_index(int segment);
+      int index;
+      index = page_in_set(segment, 6'(32 + lock_page_number % 32), 44000 + 64 * lock_page_number);
+      lock_page_number++;
+      return index;
+    endfunction
+
+    // Page whose groups hold its entries as planned, locked at first. The
+    // release hooks of both groups are armed and both groups are watched.
+    static function automatic int locked_page(int segment, int index, lock_plan plans [2],
+                                              output logic [61:0] released);
+      int page;
+      page     = new_page(segment, index);
+      released = 0;
+      for (int hash = 1; hash >= 0; hash--) begin
+        logic [44:0] group;
+        int          entry;
+        group             = page_candidate(page, hash);
+        watch_page[group] = page;
+        watch_hash[group] = hash[0];
+        if (!plans[hash].present)
+          continue;
+        entry = free_entry(group);
+        preset_entry(group, entry, page_first(page, hash[0], 1), random_double());
+        page_present[page]   = 1;
+        page_secondary[page] = hash[0];
+        page_locked[page]    = 1;
+        page_group[page]     = group;
+        page_entry[page]     = entry;
+        if (plans[hash].release_read > 0) begin
+          release_group[hash]       = group;
+          release_entry[hash]       = entry;
+          release_first[hash]       = page_first(page, hash[0], 0);
+          release_second[hash]      = random_double();
+          release_after_reads[hash] = group_reads(group) + plans[hash].release_read;
+          release_armed[hash]       = 1;
+          if (plans[hash].remove)
+            release_first[hash][0] = 0;
+          else
+            released = release_second[hash][61:0];
+        end
+      end
+      return page;
+    endfunction
+
+    // Lines of the page's groups as they were when watched, so that a table
+    // move meanwhile does not matter
+    static function automatic void page_lines(int page, output probe_line lines [$]);
+      lines.delete();
+      foreach (watch_line[index])
+        if (watch_page[watch_group[index]] == page)
+          lines.push_back(watch_line[index]);
+    endfunction
+
+    static function automatic void lock_case_end();
+      watch_page.delete();
+      watch_hash.delete();
+      watch_group.delete();
+      watch_line.delete();
+      release_armed[0] = 0;
+      release_armed[1] = 0;
+    endfunction
+
+    // Reads of both groups against the model's, the walk against the limits
+    // logged, and the data of a found answer
+    static function automatic void lock_check(string what, int page, int tag, int reads_before [2],
+                                              int reads [2], lookup_kind answer,
+                                              logic [61:0] released);
+      probe_line  lines [$];
+      lookup_kind walked;
+      string      reason;
+      int         seen [2];
+      bit         allowed;
+      for (int hash = 0; hash < 2; hash++)
+        seen[hash] = group_reads(page_candidate(page, hash)) - reads_before[hash];
+      expect_true(seen[0] == reads[0] && seen[1] == reads[1],
+                  $sformatf("%s: %0d primary and %0d secondary reads, the model expects %0d and %0d",
+                            what, seen[0], seen[1], reads[0], reads[1]));
+      page_lines(page, lines);
+      allowed = probe_allowed(lines, 1, 2, walked, reason);
+      if (debug_responses)
+        $display("debug lock case cycle %0d %s: %0d primary and %0d secondary reads, %s", cycle, what,
+                 seen[0], seen[1], walked.name());
+      expect_true(allowed, $sformatf("%s: %s", what, reason));
+      expect_true(!allowed || walked == answer,
+                  $sformatf("%s: the probe ends in %s, the model expects %s", what, walked.name(),
+                            answer.name()));
+      if (tag >= 0 && answer == LOOKUP_FOUND)
+        expect_true(tag_answered[tag] && tag_data[tag] == released,
+                    $sformatf("%s: answered %h, expected the released entry %h", what, tag_data[tag],
+                              released));
+      lock_model_reads += reads[0] + reads[1];
+    endfunction
+
+    // One demand probe of a fresh page under the limit in force
+    static task automatic locked_demand(string what, lock_plan plans [2]);
+      int          segment;
+      int          page;
+      int          tag;
+      int          reads [2];
+      int          reads_before [2];
+      int          limits [$];
+      logic [61:0] released;
+      lookup_kind  primary_seen [$];
+      lookup_kind  secondary_seen [$];
+      lookup_kind  answer;
+
+      segment = random_range(0, 3);
+      page    = locked_page(segment, lock_index(segment), plans, released);
+      for (int hash = 0; hash < 2; hash++)
+        reads_before[hash] = group_reads(page_candidate(page, hash));
+      plan_reads(plans[0], primary_seen);
+      plan_reads(plans[1], secondary_seen);
+      limits.push_back(lock_retry_limit);
+      answer = probe_predict(primary_seen, secondary_seen, 1, 1, limits, reads);
+
+      issue_translate(page_ea[page], tag);
+      tag_expect_status[tag] = answer_status(answer);
+      wait_quiet(3000);
+      wait_cycles(60);
+      lock_check($sformatf("limit %0d, %s", lock_retry_limit, what), page, tag, reads_before, reads,
+                 answer, released);
+      lock_case_end();
+    endtask
+
+    // The limit rewritten after the given read of a probe's group. The L2
+    // answers so late that the new value is in force at that read's line
+    // end, and the model applies it from there.
+    static task automatic limit_change_in_flight(int first_limit, int change_after, int new_limit);
+      int          segment;
+      int          page;
+      int          tag;
+      int          waited;
+      int          reads [2];
+      int          reads_before [2];
+      int          limits [$];
+      lock_plan    plans [2];
+      logic [61:0] released;
+      lookup_kind  primary_seen [$];
+      lookup_kind  secondary_seen [$];
+      lookup_kind  answer;
+
+      set_limit(first_limit, CONTROL_LOOKUP);
+      l2_latency_minimum = 120;
+      l2_latency_maximum = 120;
+      plans[0] = '{1, 0, 0};
+      plans[1] = '{0, 0, 0};
+      segment  = random_range(0, 3);
+      page     = locked_page(segment, lock_index(segment), plans, released);
+      for (int hash = 0; hash < 2; hash++)
+        reads_before[hash] = group_reads(page_candidate(page, hash));
+      plan_reads(plans[0], primary_seen);
+      plan_reads(plans[1], secondary_seen);
+      for (int line = 1; line < change_after; line++)
+        limits.push_back(first_limit);
+      limits.push_back(new_limit);
+      answer = probe_predict(primary_seen, secondary_seen, 1, 1, limits, reads);
+
+      issue_translate(page_ea[page], tag);
+      tag_expect_status[tag] = answer_status(answer);
+      waited = 0;
+      while (group_reads(page_candidate(page, 0)) - reads_before[0] < change_after
+             && waited < 5000) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      set_limit(new_limit, CONTROL_LOOKUP);
+      wait_quiet(5000);
+      wait_cycles(200);
+      lock_check($sformatf("limit %0d changed to %0d after read %0d", first_limit, new_limit,
+                           change_after), page, tag, reads_before, reads, answer, released);
+      lock_case_end();
+      l2_latency_minimum = 4;
+      l2_latency_maximum = 12;
+    endtask
+
+    // Two writes of the limit, the second 1 to 16 hclk cycles after the
+    // first, so that it meets every phase of the handshake that carries the
+    // first. Three probes locked under 15 are in flight meanwhile, and each
+    // must use the values in the order written. The limits 2 and 13 have no
+    // bit in common, so a mix of old and new bits shows.
+    static task automatic limit_handshake_sweep();
+      int          pages [3];
+      int          tags [3];
+      int          waited;
+      lock_plan    plans [2];
+      logic [61:0] released;
+      probe_line   lines [$];
+      lookup_kind  walked;
+      string       reason;
+
+      plans[0] = '{1, 0, 0};
+      plans[1] = '{0, 0, 0};
+      l2_latency_minimum = 5;
+      l2_latency_maximum = 5;
+      for (int offset = 0; offset < 16; offset++) begin
+        set_limit(15, CONTROL_LOOKUP);
+        for (int step = 0; step < 3; step++) begin
+          pages[step] = locked_page(step, lock_index(step), plans, released);
+          issue_translate(page_ea[pages[step]], tags[step]);
+          tag_expect_status[tags[step]] = STATUS_RETRY;
+        end
+        waited = 0;
+        while (group_reads(page_candidate(pages[0], 0)) < 3 && waited < 2000) begin
+          @(posedge core_clk);
+          waited++;
+        end
+
+        lock_retry_limit = 2;
+        sequence_step(1, REGISTER_CONTROL, control_word(CONTROL_LOOKUP));
+        lock_retry_limit = 13;
+        sequence_step(1, REGISTER_CONTROL, control_word(CONTROL_LOOKUP), offset);
+        sequence_run();
+        limit_written(2, ahb_step_cycle[0]);
+        limit_written(13, ahb_step_cycle[1]);
+        wait_configuration(100);
+        wait_quiet(3000);
+        wait_cycles(60);
+
+        for (int step = 0; step < 3; step++) begin
+          bit allowed;
+          page_lines(pages[step], lines);
+          allowed = probe_allowed(lines, 1, 2, walked, reason);
+          expect_true(allowed && walked == LOOKUP_LOCKED,
+                      $sformatf("limit written twice %0d hclk cycles apart, probe %0d: %s%s",
+                                offset + 1, step, reason,
+                                allowed ? string'(" and not locked at its end") : string'("")));
+          lock_model_reads += lines.size();
+          if (debug_responses)
+            $display("debug lock case cycle %0d writes %0d hclk cycles apart, probe %0d: %0d reads",
+                     cycle, offset + 1, step, lines.size());
+        end
+        lock_case_end();
+        locked_demand("after two writes", plans);
+      end
+      l2_latency_minimum = 4;
+      l2_latency_maximum = 12;
+    endtask
+
+    // A demand miss on page P launches prefetch probes of P + 1 and P + 2.
+    // P + 1 is locked in its primary group and released on its last allowed
+    // read or never. A translate of P + 1 then hits the prefetch buffer only
+    // when the probe wrote it, and otherwise reads the group once more after
+    // the entry has been released by hand. Either way its stream launches
+    // P + 3 next. Every other page sits unlocked in its primary group.
+    static task automatic locked_prefetch(bit released_in_time);
+      int          pages [4];
+      int          index;
+      int          tag;
+      int          group_before;
+      int          reads [2];
+      int          reads_before [2];
+      int          limits [$];
+      lock_plan    plans [2];
+      logic [44:0] group;
+      logic [61:0] released;
+      logic [63:0] second;
+      lookup_kind  primary_seen [$];
+      lookup_kind  secondary_seen [$];
+      lookup_kind  answer;
+      string       what;
+
+      index = 12000 + 64 * lock_page_number;
+      while (!(groups_unread(1, index) && groups_unread(1, index + 1) && groups_unread(1, index + 2)
+               && groups_unread(1, index + 3)))
+        index += 4;
+      lock_page_number++;
+      plans[0] = '{1, released_in_time ? lock_retry_limit + 1 : 0, 0};
+      plans[1] = '{0, 0, 0};
+      pages[0] = fresh_page(1, index, 0);
+      pages[1] = locked_page(1, index + 1, plans, released);
+      pages[2] = fresh_page(1, index + 2, 0);
+      pages[3] = fresh_page(1, index + 3, 0);
+      group    = page_candidate(pages[1], 0);
+      for (int hash = 0; hash < 2; hash++)
+        reads_before[hash] = group_reads(page_candidate(pages[1], hash));
+      plan_reads(plans[0], primary_seen);
+      plan_reads(plans[1], secondary_seen);
+      limits.push_back(lock_retry_limit);
+      answer = probe_predict(primary_seen, secondary_seen, 1, 1, limits, reads);
+      what = $sformatf("limit %0d, prefetch probe never released", lock_retry_limit);
+      if (released_in_time)
+        what = $sformatf("limit %0d, prefetch probe released on its last allowed read",
+                         lock_retry_limit);
+
+      issue_translate(page_ea[pages[0]], tag);
+      tag_expect_status[tag] = STATUS_FOUND;
+      wait_quiet(3000);
+      wait_cycles(100 + 30 * lock_retry_limit);
+      lock_check(what, pages[1], -1, reads_before, reads, answer, released);
+      lock_case_end();
+
+      if (answer != LOOKUP_FOUND) begin
+        second   = random_double();
+        released = second[61:0];
+        void'(write_entry(group, page_entry[pages[1]], page_first(pages[1], 0, 0), second, cycle + 1));
+      end
+      group_before = group_reads(group);
+      issue_translate(page_ea[pages[1]], tag);
+      tag_expect_status[tag] = STATUS_FOUND;
+      tag_expect_hit[tag]    = answer == LOOKUP_FOUND;
+      wait_quiet(3000);
+      wait_cycles(100);
+      expect_true(tag_answered[tag] && tag_data[tag] == released,
+                  $sformatf("%s: page P + 1 answered %h, expected %h", what, tag_data[tag], released));
+      expect_true(group_reads(group) - group_before == (answer == LOOKUP_FOUND ? 0 : 1),
+                  $sformatf("%s: page P + 1 read its group %0d times afterwards, expected %0d", what,
+                            group_reads(group) - group_before, answer == LOOKUP_FOUND ? 0 : 1));
+      lock_model_reads += 3 + (answer == LOOKUP_FOUND ? 0 : 1);
+      if (answer == LOOKUP_FOUND)
+        lock_prefetch_hits++;
+    endtask
+
+    // Limits 0, 1 and 15 on demand and prefetch probes, limits changed
+    // under probes in flight, and the L2 reads that the model gives for all
+    // of them against the port and COUNT_L2_READ
+    static task automatic lock_limits();
+      logic [31:0] counts_before [8];
+      logic [31:0] counts_after [8];
+      int          expected [8];
+      int          limits [3];
+      int          accepted_start;
+      int          segment_start;
+      int          not_found_start;
+      int          retry_start;
+      int          l2_start;
+      lock_plan    plans [2];
+
+      limits             = '{0, 1, 15};
+      l2_latency_minimum = 4;
+      l2_latency_maximum = 12;
+      lock_model_reads   = 0;
+      lock_prefetch_hits = 0;
+      wait_quiet(3000);
+      wait_cycles(200);
+      snapshot(counts_before);
+      accepted_start  = accepted_count;
+      segment_start   = segment_miss_count;
+      not_found_start = not_found_count;
+      retry_start     = retry_count;
+      l2_start        = l2_read_count;
+
+      // Demand probes, with the limits 1 and 15 written by a byte and a
+      // halfword write
+      for (int step = 0; step < 3; step++) begin
+        int limit;
+        limit = limits[step];
+        set_limit(limit, CONTROL_LOOKUP, step == 1 ? 3'b000 : step == 2 ? 3'b001 : 3'b010);
+        plans[0] = '{1, 0, 0};
+        plans[1] = '{0, 0, 0};
+        locked_demand("never released", plans);
+        plans[0] = '{1, limit + 1, 0};
+        locked_demand("released on the last allowed read", plans);
+        plans[0] = '{1, limit + 2, 0};
+        locked_demand("released one read after the last allowed", plans);
+        plans[0] = '{0, 0, 0};
+        plans[1] = '{1, 0, 0};
+        locked_demand("secondary group locked", plans);
+        plans[0] = '{1, limit + 1, 1};
+        locked_demand("primary match removed on its last allowed read, secondary locked", plans);
+        plans[1] = '{1, limit + 1, 0};
+        locked_demand("primary match removed, secondary released on its last allowed read", plans);
+      end
+
+      // Limit lowered below a probe's count, to it and to 0, and raised
+      limit_change_in_flight(15, 6, 2);
+      limit_change_in_flight(15, 5, 4);
+      limit_change_in_flight(15, 1, 0);
+      limit_change_in_flight(1, 2, 6);
+      limit_change_in_flight(0, 1, 2);
+      limit_handshake_sweep();
+
+      // Prefetch probes
+      for (int step = 0; step < 3; step++) begin
+        set_limit(limits[step], CONTROL_LOOKUP | CONTROL_PREFETCH);
+        locked_prefetch(0);
+        locked_prefetch(1);
+      end
+      set_limit(LIMIT_RESET, CONTROL_LOOKUP);
+
+      wait_quiet(3000);
+      wait_cycles(200);
+      snapshot(counts_after);
+      expected = '{accepted_count - accepted_start, -1, lock_prefetch_hits,
+                   segment_miss_count - segment_start, not_found_count - not_found_start,
+                   retry_count - retry_start, 0, lock_model_reads};
+      counter_check(counts_before, counts_after, expected, "lock cases");
+      expect_true(l2_read_count - l2_start == lock_model_reads,
+                  $sformatf("lock cases: %0d L2 reads at the port, the model gives %0d",
+                            l2_read_count - l2_start, lock_model_reads));
+      l2_latency_minimum = 4;
+      l2_latency_maximum = 20;
+    endtask
+
+    // Bits 7:4 of CONTROL hold LOCK_RETRY_LIMIT, bits 31:8 and 3:2 read 0,
+    // and a narrow write changes only its own byte lanes. The lanes that a
+    // write does not select carry junk.
+    static task automatic control_register();
+      logic [11:0] addresses [7];
+      logic [2:0]  sizes [7];
+      logic [31:0] data [7];
+      logic [7:0]  control [7];
+      logic [31:0] unused;
+      bit          error;
+
+      ahb_write(REGISTER_CONTROL, 32'hFFFF_FFFF);
+      limit_written(15, ahb_data_phase_cycle);
+      ahb_expect(REGISTER_CONTROL, 32'h0000_00F3, "CONTROL written with all ones");
+      ahb_write(REGISTER_CONTROL, 32'hFFFF_FF0D);
+      limit_written(0, ahb_data_phase_cycle);
+      ahb_expect(REGISTER_CONTROL, 32'h0000_0001, "CONTROL with the limit at 0");
+
+      addresses = '{12'h004, 12'h005, 12'h006, 12'h007, 12'h006, 12'h004, 12'h004};
+      sizes     = '{3'b000, 3'b000, 3'b000, 3'b000, 3'b001, 3'b001, 3'b000};
+      data      = '{32'h5A5A_5A71, 32'h0000_F3F2, 32'h00F3_00F2, 32'hF300_00F2, 32'hF3F3_00F2,
+                    32'hA5A5_FF91, 32'hFFFF_FF51};
+      control   = '{8'h71, 8'h71, 8'h71, 8'h71, 8'h71, 8'h91, 8'h51};
+      for (int step = 0; step < 7; step++) begin
+        ahb_access(1, addresses[step], data[step], unused, error, sizes[step]);
+        expect_true(!error, $sformatf("narrow write %h at %h answered ERROR", data[step],
+                                      addresses[step]));
+        limit_written(int'(control[step][7:4]), ahb_data_phase_cycle);
+        ahb_expect(REGISTER_CONTROL, {24'd0, control[step]},
+                   $sformatf("CONTROL after a %0d-byte write of %h at %h", 1 << sizes[step],
+                             data[step], addresses[step]));
+      end
+
+      lock_retry_limit = LIMIT_RESET;
+      ahb_write(REGISTER_CONTROL, control_word(CONTROL_LOOKUP));
+      limit_written(LIMIT_RESET, ahb_data_phase_cycle);
+      wait_configuration(100);
+    endtask
+
+    // A limit written while the core domain is in reset is kept, and the
+    // capture after the reset puts it in force before any request is taken
+    static task automatic limit_in_core_reset();
+      logic [31:0] status;
+      lock_plan    plans [2];
+
+      @(posedge core_clk);
+      core_reset_level = 0;
+      offer_enable     = 0;
+      wait_cycles(10);
+      ahb_read(REGISTER_STATUS, status);
+      expect_true(status[4] === 1'b1, "STATUS does not show the core domain in reset");
+      lock_retry_limit = 9;
+      ahb_write(REGISTER_CONTROL, control_word(CONTROL_LOOKUP));
+      limit_written(lock_retry_limit, ahb_data_phase_cycle);
+      ahb_expect(REGISTER_CONTROL, control_word(CONTROL_LOOKUP), "CONTROL written in a core reset");
+      ahb_read(REGISTER_STATUS, status);
+      expect_true(status[4] === 1'b1 && status[0] === 1'b0,
+                  $sformatf("STATUS %h after a CONTROL write in a core reset", status));
+      wait_cycles(CORE_RESET_CYCLES);
+      core_reset_level = 1;
+      segment_clear();
+      drop_queued();
+      offer_enable = 1;
+      rewrite_segments();
+      wait_configuration(100);
+      wait_quiet(3000);
+
+      plans[0] = '{1, 0, 0};
+      plans[1] = '{0, 0, 0};
+      locked_demand("written in a core reset", plans);
+      plans[0] = '{1, 10, 0};
+      locked_demand("written in a core reset, released on the last allowed read", plans);
+      set_limit(LIMIT_RESET, CONTROL_LOOKUP);
+    endtask
+
+    // Locked probes in every slot at an hresetn, started under the limit 15.
+    // Four have made 3 re-reads or more at the reset, and four start just
+    // before it. From the reset on the core domain uses 3, so each probe
+    // ends at its first line end with 3 re-reads or more made. The reset is
+    // held ten times its minimum, so that the late probes pass all counts
+    // up to 3 before the capture that follows it.
+    static task automatic limit_across_bus_reset(int default_pages [8]);
+      int          pages [8];
+      int          tags [8];
+      int          waited;
+      lock_plan    plans [2];
+      logic [61:0] released;
+      probe_line   lines [$];
+      lookup_kind  walked;
+      string       reason;
+
+      plans[0] = '{1, 0, 0};
+      plans[1] = '{0, 0, 0};
+      set_limit(15, CONTROL_LOOKUP);
+      l2_latency_minimum = 3;
+      l2_latency_maximum = 3;
+      for (int step = 0; step < 8; step++) begin
+        pages[step] = locked_page(step % 4, lock_index(step % 4), plans, released);
+        issue_translate(page_ea[pages[step]], tags[step]);
+        tag_expect_status[tags[step]] = STATUS_RETRY;
+        wait_cycles(4);
+        waited = 0;
+        while (step == 3 && group_reads(page_candidate(pages[step], 0)) < 5 && waited < 2000) begin
+          @(posedge core_clk);
+          waited++;
+        end
+      end
+      if (debug_responses)
+        $display("debug hresetn falls after cycle %0d", cycle);
+      bus_reset_pulse(10 * BUS_RESET_CYCLES);
+      wait_quiet(3000);
+      wait_cycles(100);
+      for (int step = 0; step < 8; step++) begin
+        bit allowed;
+        page_lines(pages[step], lines);
+        allowed = probe_allowed(lines, 1, 2, walked, reason);
+        if (debug_responses)
+          $display("debug lock case cycle %0d probe %0d across an hresetn: %0d reads", cycle, step,
+                   lines.size());
+        expect_true(allowed && walked == LOOKUP_LOCKED,
+                    $sformatf("probe %0d locked across an hresetn: %s%s", step, reason,
+                              allowed ? string'(" and not locked at its end") : string'("")));
+      end
+      lock_case_end();
+      l2_latency_minimum = 4;
+      l2_latency_maximum = 20;
+
+      check_defaults(default_pages, 1);
+      program_table(52'h0_0000_0280_0000, 15, CONTROL_LOOKUP, 0);
+      wait_cycles(100);
+      locked_demand("reset value", plans);
+    endtask
+
     static function automatic logic [44:0] index_group(int segment, int index, bit secondary);
       logic [63:0] ea;
       ea = {stimulus_esid[segment], 28'(index << page_shift(stimulus_size[segment]))};
@@ -4646,12 +5297,13 @@
     hwrite <= 0;
   endtask
 
-  task automatic ahb_address(input bit write, input logic [11:0] address);
+  task automatic ahb_address(input bit write, input logic [11:0] address,
+                           input logic [2:0] size = 3'b010);
     hsel   <= 1;
     htrans <= 2'b10;
     hwrite <= write;
     haddr  <= address;
-    hsize  <= 3'b010;
+    hsize  <= size;
   endtask
 
   // Writes take no wait state and reads exactly one. A TABLE_SIZE write
@@ -4688,9 +5340,9 @@
   // the phase.
   task automatic ahb_transfer(input bit write, input logic [11:0] address,
                               input logic [31:0] write_data, output logic [31:0] read_data,
-                              output bit error);
+                              output bit error, input logic [2:0] size);
     int waited;
-    ahb_address(write, address);
+    ahb_address(write, address, size);
     read_data = 0;
     error     = 0;
 
@@ -4741,6 +5393,7 @@
     ahb_step_error.delete();
     ahb_step_waits.delete();
     ahb_step_end.delete();
+    ahb_step_cycle.delete();
 
     // First address phase
     repeat (ahb_steps[0].idle) @(negedge hclk);
@@ -4752,6 +5405,7 @@
 
       // Data phase, with the next address phase beside it
       @(negedge hclk);
+      ahb_step_cycle.push_back(cycle);
       if (ahb_steps[index].write && ahb_steps[index].address[11:2] == REGISTER_COUNTER_SNAPSHOT[11:2])
         ahb_snapshot_cycle = cycle;
       hwdata <= ahb_steps[index].write ? ahb_steps[index].data : 32'd0;
@@ -4797,7 +5451,7 @@
       @(negedge hclk);
       while (ahb_commands.size() > 0) begin
         command = ahb_commands.pop_front();
-        ahb_transfer(command.write, command.address, command.data, data, error);
+        ahb_transfer(command.write, command.address, command.data, data, error, command.size);
         ahb_result_data[ahb_completed]  = data;
         ahb_result_error[ahb_completed] = error;
         ahb_completed++;
@@ -4831,6 +5485,8 @@
     counting_window     = 0;
     broadcast_enable    = 1;
     broadcast_waiting   = 0;
+    lock_retry_limit    = LIMIT_RESET;
+    l2_line_watched     = 0;
     stretch_remaining   = 0;
     stretch_waiting     = 0;
     stretch_acknowledged = 0;
