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
@@ -361,12 +363,14 @@
     .splice_request (splice_request),
     .splice_data    (splice_data),
     .splice_accept  (splice_accept),
+    .splice_taken   (splice_taken),
     .link_credit_in (link_credit_q),
     .link_valid     (link_valid),
     .link_data      (link_data)
   );
 
   // root report
+  // an eviction's root returns in the cycle of its splice, and the crowded flag already counts the clear
   always_ff @(posedge clk) begin
     if (!slice_rst_n) begin
       req_credit <= 1'b0;
@@ -374,8 +378,8 @@
       oldest_crowded <= 1'b0;
     end else begin
       req_credit <= credit_return;
-      oldest_valid <= root_valid && !evict_valid_q && !evict_busy;
-      oldest_crowded <= CROWD_W'(live_count) >= crowd_level;
+      oldest_valid <= root_valid && !evict_valid_q && (!evict_busy || (clear_valid && clear_evicted && !evict_waiting));
+      oldest_crowded <= CROWD_W'(live_count - LIVE_W'(clear_valid)) >= crowd_level;
     end
   end
 
diff -ruN a/rtl/slice/heap.sv b/rtl/slice/heap.sv
--- a/rtl/slice/heap.sv
+++ b/rtl/slice/heap.sv
@@ -140,6 +140,7 @@
   logic [NODE_W-1:0] matched_node;
   logic              delete_allowed;
   logic              insert_start;
+  logic [1:0]        insert_turns;
 
   always_comb begin
     matched_node = '0;
@@ -151,12 +152,30 @@
   end
 
   assign delete_allowed = delete_root ? !(size == '0 && insert_valid) : !queued_release;
-  assign delete_accept = state == STATE_IDLE && !sweep_active && position_count == '0 && delete_request && delete_allowed;
+  assign delete_accept = state == STATE_IDLE && !sweep_active && position_count == '0 && delete_request && delete_allowed
+                         && !(insert_turns != '0 && insert_valid);
   assign delete_empty = size == '0;
   assign root_index = flop_entry[1].index;
   assign insert_start = state == STATE_IDLE && !sweep_active && position_count == '0 && !delete_accept && insert_valid;
   assign insert_pop = insert_start;
 
+  // an insert that waited through a delete goes next, so a run of deletes cannot hold a queued key back for
+  // long, which bounds how old a key can be when it first reaches the root
+  // with the queue near full, two inserts go after each delete, which keeps room for the fragments that the
+  // queue holds back. Within 64 entries of a full heap one insert goes, since a second would only bring the
+  // slice nearer to full while the eviction that makes room waits
+  localparam int SECOND_TURN_SIZE = 448;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      insert_turns <= '0;
+    end else if (delete_accept && insert_valid) begin
+      insert_turns <= (insert_count >= TRACK_COUNT_W'(6) && size < NODE_W'(SECOND_TURN_SIZE)) ? 2'd2 : 2'd1;
+    end else if (insert_start && insert_turns != '0) begin
+      insert_turns <= insert_turns - 2'd1;
+    end
+  end
+
   // sequencing
   // every step names two pairs for the next read from registers alone, and the compare of this step only
   // chooses between them, so the decode of the flop pair select stays off the compare path. Steps up and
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
@@ -72,9 +73,13 @@
   logic       root_release;
   logic [4:0] root_release_history;
   logic       evict_stale;
+  logic       stale;
+  logic       record_held;
+  logic       answer_held;
+  logic [2:0] spacing;
 
   assign idle = state == STATE_IDLE;
-  assign start_evict = idle && !release_hit && evict_pending;
+  assign start_evict = idle && !release_hit && evict_pending && !record_held && !answer_held;
   assign evict_waiting = evict_pending;
   assign evict_busy = evict_pending || (!idle && evicting);
 
@@ -93,6 +98,9 @@
   // root since then leaves a younger root behind, and the eviction is answered empty instead
   assign root_release = state == STATE_HEAP && !evicting && delete_accept && root_index == busy_index;
 
+  // a command can start in the cycle it arrives, when no release has taken a root within the history
+  assign stale = evict_stale;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       root_release_history <= '0;
@@ -114,8 +122,23 @@
       index_known <= 1'b0;
       victim_hold <= 1'b0;
       victim_valid <= 1'b0;
+      record_held <= 1'b0;
+      answer_held <= 1'b0;
     end else begin
       victim_valid <= 1'b0;
+
+      // the record of an eviction waits until the granule manager has taken its splice
+      if (record_held && splice_taken) begin
+        victim_valid <= 1'b1;
+        record_held <= 1'b0;
+      end
+
+      // an empty answer keeps its distance from the record before it
+      if (answer_held && spacing == '0 && !victim_valid) begin
+        victim_valid <= 1'b1;
+        answer_held <= 1'b0;
+      end
+
       if (evict_command) begin
         evict_pending <= 1'b1;
       end else if (start_evict) begin
@@ -128,9 +151,9 @@
             index_known <= 1'b1;
             victim_hold <= 1'b1;
             state <= STATE_HEAP;
-          end else if (evict_pending && evict_stale) begin
-            victim_valid <= 1'b1;
-          end else if (evict_pending) begin
+          end else if (start_evict && stale) begin
+            answer_held <= 1'b1;
+          end else if (start_evict) begin
             state <= STATE_HEAP;
           end
         end
@@ -140,7 +163,7 @@
             if (!evicting) begin
               state <= STATE_DRAIN;
             end else if (delete_empty) begin
-              victim_valid <= 1'b1;
+              answer_held <= 1'b1;
               state <= STATE_IDLE;
             end else begin
               index_known <= 1'b1;
@@ -164,7 +187,9 @@
 
         STATE_SPLICE: begin
           if (splice_accept) begin
-            victim_valid <= evicting;
+            if (evicting) begin
+              record_held <= 1'b1;
+            end
             index_known <= 1'b0;
             victim_hold <= 1'b0;
             state <= STATE_IDLE;
@@ -192,6 +217,18 @@
     end
   end
 
+  // records of the slice at least 6 cycles apart, so that the top's status logic has taken each record
+  // before the next one replaces it at its input
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      spacing <= '0;
+    end else if (victim_valid) begin
+      spacing <= 3'd4;
+    end else if (spacing != '0) begin
+      spacing <= spacing - 3'd1;
+    end
+  end
+
   // the context leaves the table with its splice
   assign clear_valid = state == STATE_SPLICE && splice_accept;
   assign clear_evicted = evicting;
@@ -206,14 +243,16 @@
 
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
+    if (!record_held && !answer_held) begin
+      if (start_evict && stale) begin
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
 
diff -ruN a/rtl/top/status_fifo.sv b/rtl/top/status_fifo.sv
--- a/rtl/top/status_fifo.sv
+++ b/rtl/top/status_fifo.sv
@@ -14,6 +14,7 @@
   input  logic [5:0]                 read_addr,
   input  logic                       read_evicted,
   output logic [SLICES-1:0]          outstanding,
+  output logic [SLICES-1:0]          outstanding_two,
   output logic [SLICES-1:0]          returned,
   output logic                       read_outstanding,
   output logic                       room,
@@ -36,6 +37,7 @@
   localparam int COUNT_AT = INDEX_W + SOURCE_W;
 
   logic [1:0]           cause [SLICES];
+  logic [1:0]           cause_two [SLICES];
   logic [SLICES-1:0]    victim_arrived;
   logic [VICTIM_W-1:0]  victim_q [SLICES];
   logic [SLICES-1:0]    victim_empty;
@@ -72,19 +74,28 @@
   // victims owed by each slice
   for (genvar s = 0; s < SLICES; s++) begin : slice_record
 
+    // a second eviction of the slice can be in flight behind the first, and its record comes second
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         outstanding[s] <= 1'b0;
+        outstanding_two[s] <= 1'b0;
         victim_arrived[s] <= 1'b0;
       end else begin
-        outstanding[s] <= evict_pick[s] | (outstanding[s] & !victim_grant[s]);
+        outstanding[s] <= evict_pick[s] | outstanding_two[s] | (outstanding[s] & !victim_grant[s]);
+        outstanding_two[s] <= (evict_pick[s] & outstanding[s] & !victim_grant[s])
+                            | (outstanding_two[s] & !victim_grant[s]);
         victim_arrived[s] <= victim_valid[s];
       end
     end
 
     always_ff @(posedge clk) begin
-      if (evict_pick[s]) begin
+      if (evict_pick[s] && outstanding[s] && !victim_grant[s]) begin
+        cause_two[s] <= evict_cause;
+      end
+      if (evict_pick[s] && !(outstanding[s] && !victim_grant[s])) begin
         cause[s] <= evict_cause;
+      end else if (victim_grant[s] && outstanding_two[s]) begin
+        cause[s] <= cause_two[s];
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
@@ -72,12 +72,15 @@
   logic [FREE_COUNT_W-1:0] high_threshold;
   logic [OFFSET_W-1:0]     age_timeout;
   logic [15:0]             tick_period;
+  logic [OFFSET_W-1:0]     quota_offset;
   logic                    tick_hold;
+  logic                    tick_advance;
   logic [TICK_W-1:0]       tick;
   logic [SLICES-1:0]       evict_pick;
 
   logic [1:0]              evict_cause;
   logic [SLICES-1:0]       outstanding;
+  logic [SLICES-1:0]       outstanding_two;
   logic [SLICES-1:0]       returned;
   logic                    read_issue;
   logic [5:0]              read_addr;
@@ -147,10 +150,16 @@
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
@@ -191,6 +200,7 @@
     .rst_n          (rst_n_top),
     .tick_period    (tick_period),
     .hold           (tick_hold),
+    .advance        (tick_advance),
     .tick           (tick),
     .partition_tick (cfg_tick)
   );
@@ -202,11 +212,13 @@
     .high_threshold  (high_threshold),
     .age_timeout     (age_timeout),
     .tick            (tick),
+    .tick_advance    (tick_advance),
     .free_count      (free_count),
     .oldest_valid    (oldest_valid),
     .oldest_key      (oldest_key),
     .oldest_crowded  (oldest_crowded),
     .outstanding     (outstanding),
+    .outstanding_two (outstanding_two),
     .returned        (returned),
     .status_room     (status_room),
     .status_room_two (status_room_two),
@@ -228,6 +240,7 @@
     .read_addr        (read_addr),
     .read_evicted     (read_evicted),
     .outstanding      (outstanding),
+    .outstanding_two  (outstanding_two),
     .returned         (returned),
     .read_outstanding (read_outstanding),
     .room             (status_room),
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
@@ -18,6 +19,7 @@
 
   // eviction state and status slots
   input  logic [SLICES-1:0]        outstanding,
+  input  logic [SLICES-1:0]        outstanding_two,
   input  logic [SLICES-1:0]        returned,
   input  logic                     status_room,
   input  logic                     status_room_two,
@@ -44,6 +46,14 @@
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
@@ -56,6 +66,11 @@
   logic [SLICES-1:0]        beats [SLICES];
   logic [SLICES-1:0]        aged;
   logic [SETTLE_W-1:0]      settle [SLICES];
+  logic [SETTLE_W-1:0]      gone [SLICES];
+  logic [SLICES-1:0]        report_gone;
+  logic [2:0]               pick_history [SLICES];
+  logic [SLICES-1:0]        renewed;
+  logic [SLICES-1:0]        ready;
 
   logic [SLICES-1:0]        busy;
   logic                     two_busy;
@@ -69,6 +84,8 @@
   logic                     pressure_due;
   logic                     crowd_due;
   logic                     room;
+  logic                     room_hold;
+  logic                     age_hold;
   logic [SLICES-1:0]        target;
   logic [1:0]               cause;
 
@@ -106,6 +123,30 @@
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
@@ -155,6 +196,46 @@
 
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
+    // renewed report
+    // a slice withdraws its report from the cycle after an eviction command reaches it until the eviction
+    // has spliced its chain, which shows in the compare stage from the fourth cycle after the pick. a report
+    // seen after that drop is the root that follows the eviction, so a second age or crowding eviction can
+    // start on it before the first one's record returns
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        pick_history[s] <= '0;
+        renewed[s] <= 1'b0;
+      end else begin
+        pick_history[s] <= {pick_history[s][1:0], evict_pick[s]};
+        if (evict_pick[s]) begin
+          renewed[s] <= 1'b0;
+        end else if (!reported[s] && pick_history[s] == '0) begin
+          renewed[s] <= 1'b1;
+        end
+      end
+    end
+
+    assign ready[s] = !outstanding[s] | (renewed[s] & !outstanding_two[s]);
+
   end
 
   always_comb begin
@@ -167,7 +248,7 @@
   end
 
   // select stage
-  assign candidate = reported & ~outstanding;
+  assign candidate = reported & ready;
   assign pressure_candidate = reported & ~busy;
   assign crowded = candidate & reported_crowded;
 
@@ -206,11 +287,11 @@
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
 
