diff -ruN a/rtl/granule/granule_grant_pipeline.sv b/rtl/granule/granule_grant_pipeline.sv
--- a/rtl/granule/granule_grant_pipeline.sv
+++ b/rtl/granule/granule_grant_pipeline.sv
@@ -181,7 +181,7 @@
 
   // a granule given back by a ceiling refusal goes to the next grant ahead of the prefetch queue, so
   // that grants keep the order of the free list
-  assign take = issue_request && (prefetch_valid || returned_valid);
+  assign take = issue_request && (prefetch_valid || returned_valid || give_back);
   assign prefetch_take = take && !returned_valid && !give_back;
   assign splice_done = splice_go;
   assign read_source = splice_go ? splice_source : winner.source;
diff -ruN a/rtl/slice/context_slice.sv b/rtl/slice/context_slice.sv
--- a/rtl/slice/context_slice.sv
+++ b/rtl/slice/context_slice.sv
@@ -177,6 +177,7 @@
   logic                     splice_request;
   splice_t                  splice_data;
   logic                     splice_accept;
+  logic                     splice_taken;
   logic                     clear_valid;
   logic                     clear_evicted;
   logic [INDEX_W-1:0]       clear_index;
@@ -342,6 +343,7 @@
     .splice_request     (splice_request),
     .splice_data        (splice_data),
     .splice_accept      (splice_accept),
+    .splice_taken       (splice_taken),
     .clear_valid        (clear_valid),
     .clear_evicted      (clear_evicted),
     .clear_index        (clear_index),
@@ -361,6 +363,7 @@
     .splice_request (splice_request),
     .splice_data    (splice_data),
     .splice_accept  (splice_accept),
+    .splice_taken   (splice_taken),
     .link_credit_in (link_credit_q),
     .link_valid     (link_valid),
     .link_data      (link_data)
diff -ruN a/rtl/slice/heap.sv b/rtl/slice/heap.sv
--- a/rtl/slice/heap.sv
+++ b/rtl/slice/heap.sv
@@ -102,6 +102,7 @@
   logic [NODE_W-1:0] matched_node;
   logic              delete_allowed;
   logic              insert_start;
+  logic              insert_turn;
 
   always_comb begin
     matched_node = '0;
@@ -113,12 +114,25 @@
   end
 
   assign delete_allowed = delete_root ? !(size == '0 && insert_valid) : !queued_release;
-  assign delete_accept = state == STATE_IDLE && !sweep_active && position_count == '0 && delete_request && delete_allowed;
+  assign delete_accept = state == STATE_IDLE && !sweep_active && position_count == '0 && delete_request && delete_allowed
+                         && !(insert_turn && insert_valid);
   assign delete_empty = size == '0;
   assign root_index = flop_entry[1].index;
   assign insert_start = state == STATE_IDLE && !sweep_active && position_count == '0 && !delete_accept && insert_valid;
   assign insert_pop = insert_start;
 
+  // an insert that waited through a delete goes next, so a run of deletes cannot hold a queued key back for
+  // long, which bounds how old a key can be when it first reaches the root
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      insert_turn <= 1'b0;
+    end else if (insert_start) begin
+      insert_turn <= 1'b0;
+    end else if (delete_accept && insert_valid) begin
+      insert_turn <= 1'b1;
+    end
+  end
+
   // sequencing
   state_t            state_next;
   logic [NODE_W-1:0] size_next;
diff -ruN a/rtl/slice/link_stream.sv b/rtl/slice/link_stream.sv
--- a/rtl/slice/link_stream.sv
+++ b/rtl/slice/link_stream.sv
@@ -15,6 +15,7 @@
   input  logic                     splice_request,
   input  splice_t                  splice_data,
   output logic                     splice_accept,
+  output logic                     splice_taken,
 
   // granule manager, credit registered at the pin
   input  logic                     link_credit_in,
@@ -29,6 +30,7 @@
   link_entry_t         queued_link;
   logic                send_link;
   logic                send;
+  logic [CREDIT_W-1:0] owed;
 
   track_fifo #(
     .WIDTH (LINK_ENTRY_W),
@@ -60,6 +62,23 @@
     end
   end
 
+  // eviction splice in the lane
+  // the lane hands back credits in the order of its entries, so the splice has left the lane once every
+  // credit owed up to and including its own is back
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      owed <= '0;
+      splice_taken <= 1'b0;
+    end else begin
+      splice_taken <= owed == CREDIT_W'(1) && link_credit_in;
+      if (splice_accept && !splice_data.released) begin
+        owed <= CREDIT_W'(LINK_CREDITS) - credits + CREDIT_W'(1) - CREDIT_W'(link_credit_in);
+      end else if (owed != '0) begin
+        owed <= owed - CREDIT_W'(link_credit_in);
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (send_link) begin
       link_data <= {{LINK_W - LINK_ENTRY_W{1'b0}}, queued_link};
diff -ruN a/rtl/slice/victim_unit.sv b/rtl/slice/victim_unit.sv
--- a/rtl/slice/victim_unit.sv
+++ b/rtl/slice/victim_unit.sv
@@ -44,6 +44,7 @@
   output logic               splice_request,
   output splice_t            splice_data,
   input  logic               splice_accept,
+  input  logic               splice_taken,
 
   // context retired
   output logic               clear_valid,
@@ -72,6 +73,7 @@
   logic       root_release;
   logic [4:0] root_release_history;
   logic       evict_stale;
+  logic       record_held;
 
   assign idle = state == STATE_IDLE;
   assign start_evict = idle && !release_hit && evict_pending;
@@ -114,8 +116,16 @@
       index_known <= 1'b0;
       victim_hold <= 1'b0;
       victim_valid <= 1'b0;
+      record_held <= 1'b0;
     end else begin
       victim_valid <= 1'b0;
+
+      // the record of an eviction waits until the granule manager has taken its splice
+      if (record_held && splice_taken) begin
+        victim_valid <= 1'b1;
+        record_held <= 1'b0;
+      end
+
       if (evict_command) begin
         evict_pending <= 1'b1;
       end else if (start_evict) begin
@@ -164,7 +174,9 @@
 
         STATE_SPLICE: begin
           if (splice_accept) begin
-            victim_valid <= evicting;
+            if (evicting) begin
+              record_held <= 1'b1;
+            end
             index_known <= 1'b0;
             victim_hold <= 1'b0;
             state <= STATE_IDLE;
@@ -206,14 +218,16 @@
 
   // an eviction that finds the heap empty or its root released reports a count of zero
   always_ff @(posedge clk) begin
-    if (start_evict && evict_stale) begin
-      victim_data <= '0;
-    end else if (state == STATE_HEAP && delete_accept) begin
-      victim_data <= '0;
-    end else if (clear_valid) begin
-      victim_data.count <= victim_word.count;
-      victim_data.source <= victim_word.source;
-      victim_data.index <= busy_index;
+    if (!record_held) begin
+      if (start_evict && evict_stale) begin
+        victim_data <= '0;
+      end else if (state == STATE_HEAP && delete_accept) begin
+        victim_data <= '0;
+      end else if (clear_valid) begin
+        victim_data.count <= victim_word.count;
+        victim_data.source <= victim_word.source;
+        victim_data.index <= busy_index;
+      end
     end
   end
 
diff -ruN a/rtl/top/tick_counter.sv b/rtl/top/tick_counter.sv
--- a/rtl/top/tick_counter.sv
+++ b/rtl/top/tick_counter.sv
@@ -5,13 +5,13 @@
   input  logic              rst_n,
   input  logic [15:0]       tick_period,
   input  logic              hold,
+  output logic              advance,
   output logic [TICK_W-1:0] tick,
   output logic [TICK_W-1:0] partition_tick
 );
 
   logic [15:0] countdown;
   logic        period_end;
-  logic        advance;
 
   // a period of 0 ends at a count of 0 and one of 1 at 1, so both give a tick every cycle
   assign period_end = (countdown[15:1] == '0);
diff -ruN a/rtl/top/top_logic.sv b/rtl/top/top_logic.sv
--- a/rtl/top/top_logic.sv
+++ b/rtl/top/top_logic.sv
@@ -72,7 +72,9 @@
   logic [FREE_COUNT_W-1:0] high_threshold;
   logic [OFFSET_W-1:0]     age_timeout;
   logic [15:0]             tick_period;
+  logic [OFFSET_W-1:0]     quota_offset;
   logic                    tick_hold;
+  logic                    tick_advance;
   logic [TICK_W-1:0]       tick;
   logic [SLICES-1:0]       evict_pick;
 
@@ -145,10 +147,16 @@
     .high_threshold (high_threshold),
     .age_timeout    (age_timeout),
     .tick_period    (tick_period),
-    .quota_offset   (cfg_offset),
+    .quota_offset   (quota_offset),
     .crowd_level    (cfg_crowd_level)
   );
 
+  // the slices take off at most the age timeout, which keeps an over-quota key within the span that
+  // the tick hold allows for
+  always_ff @(posedge clk) begin
+    cfg_offset <= (quota_offset > age_timeout) ? age_timeout : quota_offset;
+  end
+
   // hash and dispatch
   flow_hash u_hash (
     .clk          (clk),
@@ -189,6 +197,7 @@
     .rst_n          (rst_n_top),
     .tick_period    (tick_period),
     .hold           (tick_hold),
+    .advance        (tick_advance),
     .tick           (tick),
     .partition_tick (cfg_tick)
   );
@@ -200,6 +209,7 @@
     .high_threshold  (high_threshold),
     .age_timeout     (age_timeout),
     .tick            (tick),
+    .tick_advance    (tick_advance),
     .free_count      (free_count),
     .oldest_valid    (oldest_valid),
     .oldest_key      (oldest_key),
diff -ruN a/rtl/top/victim_select.sv b/rtl/top/victim_select.sv
--- a/rtl/top/victim_select.sv
+++ b/rtl/top/victim_select.sv
@@ -9,6 +9,7 @@
   input  logic [FREE_COUNT_W-1:0]  high_threshold,
   input  logic [OFFSET_W-1:0]      age_timeout,
   input  logic [TICK_W-1:0]        tick,
+  input  logic                     tick_advance,
 
   // from the partitions
   input  logic [FREE_COUNT_W-1:0]  free_count,
@@ -44,6 +45,14 @@
   logic                     pressure_q;
   logic                     pressure;
   logic [TICK_W-1:0]        age_limit;
+  logic [TICK_W-1:0]        hold_limit;
+  logic [TICK_W-1:0]        hold_limit_next;
+  logic [TICK_W-1:0]        limit_after;
+  logic [TICK_W-1:0]        hold_margin;
+  logic [SLICES-1:0]        due_after;
+  logic [TICK_W-1:0]        last_key [SLICES];
+  logic [TICK_W-1:0]        hold_key;
+  logic [SLICES-1:0]        hold_valid;
 
   logic [TICK_W-1:0]        key [SLICES];
   logic [TICK_W-1:0]        difference;
@@ -56,6 +65,8 @@
   logic [SLICES-1:0]        beats [SLICES];
   logic [SLICES-1:0]        aged;
   logic [SETTLE_W-1:0]      settle [SLICES];
+  logic [SETTLE_W-1:0]      gone [SLICES];
+  logic [SLICES-1:0]        report_gone;
 
   logic [SLICES-1:0]        busy;
   logic                     two_busy;
@@ -69,6 +80,8 @@
   logic                     pressure_due;
   logic                     crowd_due;
   logic                     room;
+  logic                     room_hold;
+  logic                     age_hold;
   logic [SLICES-1:0]        target;
   logic [1:0]               cause;
 
@@ -106,6 +119,30 @@
     age_limit <= tick - TICK_W'(age_timeout);
   end
 
+  // tick hold
+  // the hold stops the increment that follows the one already under way, so it compares the reported
+  // keys with the tick as it will stand after that one, from limits kept in step with the tick
+  always_ff @(posedge clk) begin
+    hold_limit <= tick + TICK_W'(tick_advance) - TICK_W'(age_timeout);
+    hold_limit_next <= tick + TICK_W'(tick_advance) + TICK_W'(1) - TICK_W'(age_timeout);
+  end
+
+  assign limit_after = tick_advance ? hold_limit_next : hold_limit;
+
+  // while an eviction or a rewrite of the root withdraws a report, the last key reported stands in, as
+  // it is no younger than the root that follows
+  always_comb begin
+    for (int i = 0; i < SLICES; i++) begin
+      hold_key = valid_q[i] ? key_q[i*TICK_W +: TICK_W] : last_key[i];
+      hold_margin = limit_after - hold_key;
+      due_after[i] = !hold_margin[TICK_W-1];
+    end
+  end
+
+  assign hold_valid = valid_q | (reported & ~valid_q) | (outstanding & ~valid_q) | report_gone;
+  assign age_hold = |(hold_valid & due_after);
+  assign tick_hold = room_hold | age_hold;
+
   // compare stage
   always_comb begin
     for (int i = 0; i < SLICES; i++) begin
@@ -155,6 +192,25 @@
 
     assign busy[s] = outstanding[s] | (settle[s] != '0);
 
+    // a report that drops out is followed for 7 more cycles, which covers the heap's rewrite of its root
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        gone[s] <= '0;
+      end else if (reported[s] && !valid_q[s]) begin
+        gone[s] <= 3'd7;
+      end else if (gone[s] != '0) begin
+        gone[s] <= gone[s] - SETTLE_W'(1);
+      end
+    end
+
+    assign report_gone[s] = gone[s] != '0;
+
+    always_ff @(posedge clk) begin
+      if (valid_q[s]) begin
+        last_key[s] <= key_q[s*TICK_W +: TICK_W];
+      end
+    end
+
   end
 
   always_comb begin
@@ -206,11 +262,11 @@
     if (!rst_n) begin
       evict_pick <= '0;
       evict_valid <= '0;
-      tick_hold <= 1'b0;
+      room_hold <= 1'b0;
     end else begin
       evict_pick <= (room && evict_pick == '0) ? target : '0;
       evict_valid <= (room && evict_pick == '0) ? target : '0;
-      tick_hold <= (age_due | pressure_due | crowd_due) & !room;
+      room_hold <= (age_due | pressure_due | crowd_due) & !room;
     end
   end
 
