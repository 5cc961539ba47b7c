--- a/tb/sabarmati_tb.sv
+++ b/tb/sabarmati_tb.sv
@@ -166,6 +166,8 @@
     logic [31:0] taken_cycle;
     logic [31:0] answer_cycle;
     logic [23:0] value;
+    logic [31:0] free_low;
+    logic [31:0] free_high;
   } counter_check_t;
 
   counter_check_t counter_queue [$];
@@ -219,6 +221,11 @@
   } close_note_t;
   close_note_t recent_closes [$];
 
+  // granules of contexts freed since the streams were last idle, whose chains may still be on their way,
+  // and a granule given back at the ceiling that no grant has taken yet
+  int closed_unsettled;
+  logic ceiling_waiting;
+
   // contexts as seen at the ports, one epoch per opening grant
   int current_epoch [SLOTS];
   int await_list [SLOTS][$];
@@ -321,6 +328,9 @@
   int deferred_victims;
   int latency_max;
   int blocked_reads;
+  int free_reads;
+  int free_reads_exact;
+  int free_expected;
   int unsigned last_progress;
   int unsigned quiet_cycles;
   int unsigned mark_cycle [0:7];
@@ -429,6 +439,8 @@
       source_held[source] = 0;
     end
     recent_closes.delete();
+    closed_unsettled = 0;
+    ceiling_waiting = 1'b0;
     reset_config();
     tick_fast = 0;
     tick_slow = 0;
@@ -445,8 +457,8 @@
     end
     config_value[0].push_back(0);
     config_value[REG_SEED_HIGH].push_back(0);
-    config_value[REG_LOW].push_back(64);
-    config_value[REG_HIGH].push_back(128);
+    config_value[REG_LOW].push_back(96);
+    config_value[REG_HIGH].push_back(192);
     config_value[REG_TIMEOUT].push_back(4000);
     config_value[REG_PERIOD].push_back(256);
     config_value[REG_OFFSET].push_back(1000);
@@ -984,6 +996,7 @@
       note.source = epoch_source[epoch];
       note.count = 9'(epoch_count[epoch]);
       recent_closes.push_back(note);
+      closed_unsettled += epoch_count[epoch];
     end
   endtask
 
@@ -1070,6 +1083,8 @@
         check.taken_cycle = cycle;
         check.answer_cycle = 0;
         check.value = 24'h0;
+        check.free_low = 32'(GRANULES);
+        check.free_high = 32'h0;
         counter_queue.push_back(check);
       end
     endcase
@@ -1142,6 +1157,7 @@
       check_held(entry, record);
       check_ceiling_grant(entry, record);
       grants_seen++;
+      ceiling_waiting = 1'b0;
       check_free_order(slice_number, int'(record[10:0]), slot, record[22]);
       log_event(8'h01, entry.taken_cycle, slot);
       if (record[22]) begin
@@ -1315,6 +1331,7 @@
     refusals_seen++;
     ceiling_refusals++;
     refusals_by_cause[5]++;
+    ceiling_waiting = 1'b1;
     if (record[22] != 1'b0 || record[10:0] != 11'd0) begin
       fail("records", $sformatf("refusal %h has bits set outside its fields", record));
     end
@@ -1350,6 +1367,7 @@
       fail("counters", $sformatf("counter record %h with no counter read waiting", record));
       return;
     end
+    sample_free_bounds();
     check = counter_queue.pop_front();
     if (record[29:24] != check.address[5:0]) begin
       fail("counters", $sformatf("counter record %h answers address %0h, the read named %0h", record, record[29:24], check.address));
@@ -1381,7 +1399,11 @@
     while (counter_answers.size() > 0) begin
       check = counter_answers.pop_front();
       counters_checked++;
-      if (check.address == 8'h00 || (check.address >= 8'h09)) begin
+      if (check.address == 8'h00) begin
+        check_free_read(check, in_reset);
+        continue;
+      end
+      if (check.address >= 8'h09) begin
         if (check.value != 24'd0) begin
           fail("counters", $sformatf("counter %0h reads %0d instead of zero", check.address, check.value));
         end
@@ -1439,6 +1461,83 @@
     end
   endtask
 
+  // bounds of the free count in this cycle from the bench's own model of the free list, kept for every
+  // read of counter 0x00 in flight. a victim's chain may be back before its record is matched, and a
+  // released chain before the records of other flows taken ahead of the release
+  task automatic sample_free_bounds();
+    int low;
+    int high;
+    int epoch;
+    pending_t entry;
+    logic reading;
+    reading = 1'b0;
+    foreach (counter_queue[position]) begin
+      if (counter_queue[position].address == 8'h00) begin
+        reading = 1'b1;
+      end
+    end
+    if (!reading) begin
+      return;
+    end
+    low = GRANULES - held_total - closed_unsettled - (ceiling_waiting ? 1 : 0);
+    high = GRANULES - held_total;
+    for (int slice_number = 0; slice_number < 4; slice_number++) begin
+      low -= waiting_fragments(slice_number);
+      foreach (victim_wait[slice_number][position]) begin
+        high += int'(victim_wait[slice_number][position].record[9:2]);
+      end
+      foreach (slice_queue[slice_number][position]) begin
+        entry = slice_queue[slice_number][position];
+        epoch = current_epoch[{slice_number[1:0], entry.index}];
+        if (entry.is_release && epoch != 0 && epoch_live[epoch] && !epoch_freed[epoch]
+            && epoch_tag[epoch] == entry.tag && epoch_source[epoch] == entry.source) begin
+          high += epoch_count[epoch];
+        end
+      end
+    end
+    low = low < 0 ? 0 : low;
+    foreach (counter_queue[position]) begin
+      if (counter_queue[position].address == 8'h00) begin
+        if (low < int'(counter_queue[position].free_low)) begin
+          counter_queue[position].free_low = 32'(low);
+        end
+        if (high > int'(counter_queue[position].free_high)) begin
+          counter_queue[position].free_high = 32'(high);
+        end
+      end
+    end
+  endtask
+
+  // a victim record that arrives after a read of 0x00 was taken may name a chain that was back when the
+  // read sampled, unless the eviction was decided after the read's answer
+  task automatic widen_free_reads(input int count);
+    longint start;
+    start = decision_start(cycle);
+    foreach (counter_queue[position]) begin
+      if (counter_queue[position].address == 8'h00) begin
+        counter_queue[position].free_high += 32'(count);
+      end
+    end
+    foreach (counter_answers[position]) begin
+      if (counter_answers[position].address == 8'h00 && (start < 0 || start <= longint'(counter_answers[position].answer_cycle))) begin
+        counter_answers[position].free_high += 32'(count);
+      end
+    end
+  endtask
+
+  // a reset drops the victim records still on their way, so it leaves the upper bound of the reads
+  // answered before it unchecked
+  task automatic check_free_read(input counter_check_t check, input logic in_reset);
+    free_reads++;
+    if (check.free_low == check.free_high) begin
+      free_reads_exact++;
+    end
+    if (int'(check.value) < int'(check.free_low) || (!in_reset && int'(check.value) > int'(check.free_high))) begin
+      fail("free count", $sformatf("counter 0 read at cycle %0d and answered at cycle %0d reads %0d, the bench's free list holds %0d to %0d granules",
+                                   check.taken_cycle, check.answer_cycle, check.value, check.free_low, check.free_high));
+    end
+  endtask
+
   task automatic take_victim(input logic [31:0] record);
     waiting_victim_t waiting;
     victims_seen++;
@@ -1446,6 +1545,7 @@
     log_event(8'h07, cycle, record[29:20]);
     segment_victims.push_back(record);
     victims_by_cause[record[1:0]]++;
+    widen_free_reads(int'(record[9:2]));
     trace(record[29:20], $sformatf("victim record source %0d count %0d cause %0d", record[19:10], record[9:2], record[1:0]));
     if (in_flood_window) begin
       if (flood_victims == 0) begin
@@ -2147,6 +2247,14 @@
           victims_done(arg[0]);
           op_loaded = 1'b0;
         end
+        OP_EXPECT_FREE: begin
+          free_expected++;
+          if (GRANULES - held_total != int'(arg[15:0])) begin
+            fail("free count", $sformatf("%0d granules free after the drain, the program expects %0d",
+                                         GRANULES - held_total, arg[15:0]));
+          end
+          op_loaded = 1'b0;
+        end
         OP_RESET: begin
           if (op_phase == 0) begin
             op_timer = arg[23:16];
@@ -2522,6 +2630,111 @@
     emit(OP_END, 24'h0, 32'h0, 128'h0);
   endtask
 
+  // counter 0x00 and the reset thresholds after a reset with no configuration write. one-granule contexts
+  // open first and are the oldest, and every context lies in slice 0, so pressure evicts one at a time and
+  // stops with exactly the high threshold free. the reads come at 2,048 and 2,047 free, which set every
+  // bit of the count between them, under load, at both thresholds and at an empty list
+  localparam int FREE_SINGLES = 110;
+  localparam int FREE_BULK = 10;
+  localparam int FREE_BULK_SIZE = 200;
+  localparam int PRESSURE_LOW = 96;
+  localparam int PRESSURE_HIGH = 192;
+
+  logic index_used [256];
+
+  task automatic pick_slice_key(output logic [95:0] key);
+    logic [25:0] hashed;
+    for (int attempt = 0; attempt < 4096; attempt++) begin
+      key = draw_key();
+      hashed = flow_hash(key, 64'h0);
+      if (hashed[1:0] == 2'd0 && !index_used[hashed[9:2]]) begin
+        break;
+      end
+    end
+    index_used[hashed[9:2]] = 1'b1;
+  endtask
+
+  task automatic build_free_count();
+    logic [95:0] single_key [FREE_SINGLES];
+    logic [95:0] bulk_key [FREE_BULK];
+    logic [25:0] hashed;
+    int granted;
+    int bulk;
+    for (int index = 0; index < 256; index++) begin
+      index_used[index] = 1'b0;
+    end
+    for (int number = 0; number < FREE_SINGLES; number++) begin
+      pick_slice_key(single_key[number]);
+    end
+    for (int number = 0; number < FREE_BULK; number++) begin
+      pick_slice_key(bulk_key[number]);
+    end
+
+    emit_label("free count");
+    emit(OP_STAT, 24'(STAT_READY), 32'h0, 128'h0);
+    emit(OP_CREDIT, 24'(CREDIT_NORMAL), 32'h0, 128'h0);
+    emit(OP_RESET, 24'h001010, 32'h0, 128'h0);
+
+    // full list, and the addresses one high bit away from 0x00, which read zero
+    emit_send(counter_descriptor(8'h00), 0);
+    for (int bit_number = 4; bit_number < 8; bit_number++) begin
+      emit_send(counter_descriptor(8'(1 << bit_number)), 0);
+    end
+    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
+    emit(OP_EXPECT_FREE, 24'(GRANULES), 32'h0, 128'h0);
+
+    for (int number = 0; number < FREE_SINGLES; number++) begin
+      emit_fragment(single_key[number], 10'(256 + number), 3'd0, 0);
+      if (number == 0) begin
+        emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
+        emit(OP_EXPECT_FREE, 24'(GRANULES - 1), 32'h0, 128'h0);
+        emit_send(counter_descriptor(8'h00), 0);
+        emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
+      end
+    end
+
+    // two ticks of the reset period, so that every bulk context is younger
+    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
+    emit(OP_WAIT, 24'd600, 32'h0, 128'h0);
+    granted = FREE_SINGLES;
+    for (int number = 0; granted < GRANULES - PRESSURE_LOW; number++) begin
+      bulk = number / FREE_BULK_SIZE;
+      emit_fragment(bulk_key[bulk], 10'(512 + bulk), 3'd0, 0);
+      granted++;
+      if (number % 32 == 31) begin
+        emit_send(counter_descriptor(8'h00), 0);
+      end
+    end
+    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
+    emit(OP_EXPECT_FREE, 24'(PRESSURE_LOW), 32'h0, 128'h0);
+    emit_send(counter_descriptor(8'h00), 0);
+    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
+    emit(OP_VICTIMS_DONE, 24'd0, 32'h0, 128'h0);
+
+    // one granule more, and pressure takes one-granule contexts until the high threshold is free
+    emit_fragment(bulk_key[FREE_BULK - 1], 10'(512 + FREE_BULK - 1), 3'd0, 0);
+    emit(OP_DRAIN, 24'd128, 32'h0, 128'h0);
+    for (int number = 0; number < FREE_SINGLES; number++) begin
+      hashed = flow_hash(single_key[number], 64'h0);
+      emit(OP_EXPECT_VICTIM, 24'(1 << EXPECT_OPTIONAL), {2'b00, 2'd0, hashed[9:2], 10'(256 + number), 8'd1, 2'd0}, 128'h0);
+    end
+    emit(OP_VICTIMS_DONE, 24'd0, 32'h0, 128'h0);
+    emit(OP_EXPECT_FREE, 24'(PRESSURE_HIGH), 32'h0, 128'h0);
+    emit_send(counter_descriptor(8'h00), 0);
+    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
+
+    // empty list, with pressure held off by a low threshold of 0
+    emit_send(config_descriptor(8'h02, 32'h0), CONFIG_SETTLE);
+    emit(OP_WAIT, 24'(CONFIG_SETTLE), 32'h0, 128'h0);
+    for (int number = 0; number < PRESSURE_HIGH; number++) begin
+      emit_fragment(bulk_key[FREE_BULK - 1], 10'(512 + FREE_BULK - 1), 3'd0, 0);
+    end
+    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
+    emit(OP_EXPECT_FREE, 24'd0, 32'h0, 128'h0);
+    emit_send(counter_descriptor(8'h00), 0);
+    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
+  endtask
+
   task automatic load_program();
     string file_name;
     for (int word = 0; word < PROGRAM_WORDS; word++) begin
@@ -2551,6 +2764,9 @@
     while (program_length > 0 && program_memory[program_length - 1][191:184] == OP_END) begin
       program_length--;
     end
+    if (test_name == "reset") begin
+      build_free_count();
+    end
 
     // every run ends with the streams drained and every counter compared
     emit(OP_STAT, 24'(STAT_READY), 32'h0, 128'h0);
@@ -2607,6 +2823,12 @@
           end
         end
       end
+      "reset": begin
+        if (free_expected < 5 || free_reads_exact < 5 || victims_by_cause[0] < PRESSURE_HIGH - PRESSURE_LOW + 1) begin
+          fail("coverage", $sformatf("%0d free counts as expected, %0d exact reads of counter 0x00 and %0d pressure victims",
+                                     free_expected, free_reads_exact, victims_by_cause[0]));
+        end
+      end
       "ceiling": begin
         if (ceiling_refusals == 0 || refusals_by_cause[4] == 0) begin
           fail("coverage", "no refusal at the ceiling or for an empty free list");
@@ -2703,6 +2925,8 @@
              ceiling_refusals, ceiling_checks);
     $display("check settled: %0d quiet points with no eviction left due", settled_drains);
     $display("check counters: %0d counter records, %0d within their bounds", counters_seen, counters_checked);
+    $display("check free count: %0d reads of counter 0x00 within the bench's bounds (%0d of them exact), %0d free counts as the program expects",
+             free_reads, free_reads_exact, free_expected);
     $display("check credits: %0d credits returned, no record beyond them", credits_returned);
     $display("check reset: %0d resets, desc_ready low and outputs quiet for %0d cycles after each", resets_seen, SWEEP_CYCLES);
     print_figures();
@@ -2862,6 +3086,9 @@
     deferred_victims = 0;
     latency_max = 0;
     blocked_reads = 0;
+    free_reads = 0;
+    free_reads_exact = 0;
+    free_expected = 0;
     last_progress = 0;
     quiet_cycles = 0;
     first_flood_victim = 0;
@@ -2937,6 +3164,10 @@
         take_descriptor(desc_data);
         quiet_cycles = 0;
       end
+      if (quiet_cycles >= RELEASE_SETTLE) begin
+        closed_unsettled = 0;
+      end
+      sample_free_bounds();
       run_program();
       drive_credits();
       drive_stat_ready();
--- a/tb/sabarmati_tb_pkg.sv
+++ b/tb/sabarmati_tb_pkg.sv
@@ -14,6 +14,7 @@
   localparam logic [7:0] OP_MARK = 8'h0A;
   localparam logic [7:0] OP_LABEL = 8'h0B;
   localparam logic [7:0] OP_FLOOD = 8'h0C;
+  localparam logic [7:0] OP_EXPECT_FREE = 8'h0D;
   localparam logic [7:0] OP_FINISH = 8'h0F;
 
   // a send carries its gap in bits 7 to 0 and the expected held count in bits 22 to 12
