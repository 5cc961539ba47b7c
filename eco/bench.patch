--- a/tb/sabarmati_tb.sv
+++ b/tb/sabarmati_tb.sv
@@ -993,6 +993,7 @@
         fail("records", $sformatf("grant %h has bits set outside its fields", record));
       end
       check_held(entry, record);
+      check_ceiling_grant(entry, record);
       grants_seen++;
       check_free_order(slice_number, int'(record[10:0]));
       log_event(8'h01, entry.taken_cycle, slot);
@@ -1004,6 +1005,9 @@
         outcome = OUTCOME_CONTINUE;
         continue_epoch(slot, entry, record[10:0]);
       end
+    end else if (record[63:62] == RECORD_REFUSAL && record[61:59] == 3'd5) begin
+      outcome = 6;
+      take_ceiling_refusal(slot, entry, record);
     end else if (record[63:62] == RECORD_REFUSAL) begin
       refusals_seen++;
       if (record[22] != 1'b0 || record[10:0] != 11'd0 || (record[61:59] != 3'd4 && record[21:11] != 11'd0)) begin
@@ -1102,6 +1106,7 @@
       2: return "refusal 1 (index conflict)";
       3: return "refusal 2 (slice full)";
       4: return "refusal 3 (context full)";
+      6: return "refusal 5 (per-source ceiling)";
       default: return "refusal 4 (free list empty)";
     endcase
   endfunction
@@ -1140,6 +1145,41 @@
     endcase
   endtask
 
+  // per-source ceiling of the ECO design
+
+  int ceiling_refusals;
+  int ceiling_checks;
+
+  // twice the lowest or highest class limit in force between the handshake and the record
+  function automatic int ceiling_bound(input pending_t entry, input logic upper);
+    return 2 * config_bound(REG_CLASS_LIMIT + int'(entry.traffic_class), entry.taken_cycle, cycle, upper);
+  endfunction
+
+  // a held field of 2,047 is saturated and may stand for 2,048
+  task automatic check_ceiling_grant(input pending_t entry, input logic [63:0] record);
+    ceiling_checks++;
+    if (int'(record[21:11]) >= ceiling_bound(entry, 1'b1)) begin
+      fail("ceiling", $sformatf("fragment %0d of source %0d granted with %0d granules held, at least twice its class limit of %0d",
+                                entry.fragment_id, entry.source, record[21:11], ceiling_bound(entry, 1'b1) / 2));
+    end
+  endtask
+
+  task automatic take_ceiling_refusal(input logic [9:0] slot, input pending_t entry, input logic [63:0] record);
+    refusals_seen++;
+    ceiling_refusals++;
+    refusals_by_cause[5]++;
+    if (record[22] != 1'b0 || record[10:0] != 11'd0) begin
+      fail("records", $sformatf("refusal %h has bits set outside its fields", record));
+    end
+    check_held(entry, record);
+    ceiling_checks++;
+    if (int'(record[21:11]) < ceiling_bound(entry, 1'b0) && record[21:11] != 11'h7ff) begin
+      fail("ceiling", $sformatf("fragment %0d of source %0d refused at the ceiling with %0d granules held, below twice its class limit of %0d",
+                                entry.fragment_id, entry.source, record[21:11], ceiling_bound(entry, 1'b0) / 2));
+    end
+    log_event(8'h08, entry.taken_cycle, slot);
+  endtask
+
   // status records
 
   task automatic take_status(input logic [31:0] record);
@@ -1194,7 +1234,7 @@
     while (counter_answers.size() > 0) begin
       check = counter_answers.pop_front();
       counters_checked++;
-      if (check.address == 8'h00 || (check.address >= 8'h08)) begin
+      if (check.address == 8'h00 || (check.address >= 8'h09)) begin
         if (check.value != 24'd0) begin
           fail("counters", $sformatf("counter %0h reads %0d instead of zero", check.address, check.value));
         end
@@ -2277,7 +2317,7 @@
       "workload": build_saturated(1'b0, 4000, 2400);
       "single_slice": build_saturated(1'b1, 3000, 1500);
       "random": build_random();
-      "basic", "refusals", "eviction", "freelist", "backpressure", "reset": begin
+      "basic", "refusals", "eviction", "freelist", "backpressure", "reset", "ceiling": begin
         if (!$value$plusargs("case_file=%s", file_name)) begin
           file_name = {"tests/cases/", test_name, ".hex"};
         end
@@ -2349,6 +2389,11 @@
           end
         end
       end
+      "ceiling": begin
+        if (ceiling_refusals == 0 || refusals_by_cause[4] == 0) begin
+          fail("coverage", "no refusal at the ceiling or for an empty free list");
+        end
+      end
       "freelist": begin
         if (refusals_by_cause[4] == 0) begin
           fail("coverage", "no refusal for an empty free list");
@@ -2436,6 +2481,8 @@
     $display("check victims: %0d compared with their slice, %0d ages, %0d crowd or pressure windows",
              victim_order_checks, age_checks, load_checks);
     $display("check quota: %0d held counts within the bench bound", held_bounds);
+    $display("check ceiling: %0d refusals at the per-source ceiling, %0d held counts against twice their class limit",
+             ceiling_refusals, ceiling_checks);
     $display("check settled: %0d quiet points with no eviction left due", settled_drains);
     $display("check counters: %0d counter records, %0d within their bounds", counters_seen, counters_checked);
     $display("check credits: %0d credits returned, no record beyond them", credits_returned);
