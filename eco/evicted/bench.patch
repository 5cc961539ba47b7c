--- a/tb/sabarmati_tb_pkg.sv
+++ b/tb/sabarmati_tb_pkg.sv
@@ -24,6 +24,14 @@
 
   localparam int FLOOD_ONE_SLICE = 16;
 
+  // operations of the bench's own programs: a counter read timed from the victim records since a mark, a
+  // check that a read of counter 0x07 is still unanswered, one that it was answered without a hold, and one
+  // that the flood held its read and outlasted it
+  localparam logic [7:0] OP_READ_AFTER_VICTIMS = 8'h10;
+  localparam logic [7:0] OP_EXPECT_READ_WAITING = 8'h11;
+  localparam logic [7:0] OP_EXPECT_PROMPT_READ = 8'h12;
+  localparam logic [7:0] OP_EXPECT_FLOOD = 8'h13;
+
   localparam int EXPECT_ORDERED = 0;
   localparam int EXPECT_OPTIONAL = 1;
 
--- a/tb/sabarmati_tb.sv
+++ b/tb/sabarmati_tb.sv
@@ -1,7 +1,7 @@
 module sabarmati_tb;
   import sabarmati_tb_pkg::*;
 
-  localparam int PROGRAM_WORDS = 32768;
+  localparam int PROGRAM_WORDS = 65536;
   localparam int EPOCHS = 65536;
   localparam int SLOTS = 1024;
   localparam int GRANULES = 2048;
@@ -202,7 +202,7 @@
   // tick bounds in 1/65536 tick, and a clock that runs only while both streams flow
   longint tick_fast;
   longint tick_slow;
-  int unsigned slow_pause_end;
+  int slow_pause_left;
   int unsigned flow_clock;
   int stat_low_age;
   longint history_fast [HISTORY];
@@ -340,6 +340,41 @@
   int flood_victims;
   logic in_flood_window;
 
+  // reads of counter 0x07: victim records at each mark, reads timed from them, reads found waiting, and how
+  // long each read waited for its answer with stat_ready high throughout
+  localparam int HELD_LATENCY = 14;
+  int victims_at_mark [0:7];
+  int unsigned timed_read_due;
+  int timed_reads;
+  int waiting_checks;
+  int evicted_reads;
+  int held_reads;
+  int evicted_read_longest;
+  int counters_noted;
+  int read_every;
+  int other_latency;
+  int evicted_latency;
+  int prompt_checks;
+
+  // every answer of 0x07 within a plain read's latency and the longest hold, in cycles with stat_ready high
+  localparam int COUNTER_READ_LATENCY = 9;
+  localparam int HOLD_LIMIT = 80;
+  localparam int EVICTED_READ_LIMIT = COUNTER_READ_LATENCY + HOLD_LIMIT;
+  int unsigned ready_cycles;
+  int unsigned ready_history [HISTORY];
+  int unsigned last_answer_cycle;
+  int evicted_answers;
+  int evicted_answer_longest;
+
+  // the flood: the read taken at mark 6, releases up to mark 7, and the victim records after the read
+  localparam int FLOOD_READ_MARK = 6;
+  localparam int FLOOD_END_MARK = 7;
+  localparam int FLOOD_SPAN = 200;
+  int victims_noted;
+  int unsigned last_victim_cycle;
+  int flood_read_latency;
+  int flood_rounds;
+
   // reporting
 
   task automatic fail(input string group, input string message);
@@ -444,7 +479,7 @@
     reset_config();
     tick_fast = 0;
     tick_slow = 0;
-    slow_pause_end = 0;
+    slow_pause_left = 0;
   endtask
 
   // configuration history
@@ -486,9 +521,12 @@
     end else if (address >= 8'h10 && address <= 8'h17) begin
       register = REG_CLASS_LIMIT + int'(address[2:0]);
     end
-    // the tick running at a period change may still take the old period, or end at once
+    // the tick running at a period change may still take the old period, or end at once. a hold stretches
+    // that tick, so the lower bound waits for its length in cycles that the slow tick counts
     if (register == REG_PERIOD) begin
-      slow_pause_end = cycle + CONFIG_SETTLE + config_bound(REG_PERIOD, cycle, cycle, 1'b1);
+      if (CONFIG_SETTLE + config_bound(REG_PERIOD, cycle, cycle, 1'b1) > slow_pause_left) begin
+        slow_pause_left = CONFIG_SETTLE + config_bound(REG_PERIOD, cycle, cycle, 1'b1);
+      end
       tick_fast += TICK_UNIT;
     end
     if (register >= 0) begin
@@ -533,8 +571,12 @@
       period_low = config_bound(REG_PERIOD, cycle, cycle, 1'b0);
       period_high = config_bound(REG_PERIOD, cycle, cycle, 1'b1);
       tick_fast += (TICK_UNIT + longint'(period_low) - 1) / longint'(period_low);
-      if (stat_low_age >= 4 && sweep_count > SWEEP_CYCLES && cycle >= slow_pause_end) begin
-        tick_slow += TICK_UNIT / longint'(period_high);
+      if (stat_low_age >= 4 && sweep_count > SWEEP_CYCLES) begin
+        if (slow_pause_left > 0) begin
+          slow_pause_left--;
+        end else begin
+          tick_slow += TICK_UNIT / longint'(period_high);
+        end
       end
       if (stat_ready && credit_count > 0 && sweep_count > SWEEP_CYCLES) begin
         flow_clock++;
@@ -2106,6 +2148,78 @@
     return counter_queue.size() == 0 && !offering && quiet_cycles >= quiet;
   endfunction
 
+  function automatic logic read_waiting(input logic [7:0] address);
+    foreach (counter_queue[position]) begin
+      if (counter_queue[position].address == address) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // latency of the read answered last. every answer of 0x07 is held to the limit in cycles with stat_ready
+  // high, and the figures of the earlier checks count only reads with stat_ready high all the while. A read
+  // taken while an earlier read waits for its answer stays in the top's input register until then, so its
+  // time is counted from the earlier answer
+  task automatic note_counter_answers();
+    int latency;
+    int ready_latency;
+    int unsigned start;
+    if (stat_ready) begin
+      ready_cycles++;
+    end
+    ready_history[cycle % HISTORY] = ready_cycles;
+    if (victims_seen != victims_noted) begin
+      victims_noted = victims_seen;
+      last_victim_cycle = cycle;
+    end
+    if (counters_seen == counters_noted) begin
+      return;
+    end
+    counters_noted = counters_seen;
+    if (counter_answers.size() == 0 || counter_answers[$].answer_cycle != cycle) begin
+      return;
+    end
+    latency = int'(counter_answers[$].answer_cycle - counter_answers[$].taken_cycle);
+    start = counter_answers[$].taken_cycle;
+    if (last_answer_cycle > start) begin
+      start = last_answer_cycle;
+    end
+    last_answer_cycle = cycle;
+    if (counter_answers[$].address == 8'h07) begin
+      ready_latency = int'(cycle - start);
+      if (cycle - start < HISTORY) begin
+        ready_latency = int'(ready_cycles - ready_history[start % HISTORY]);
+      end
+      evicted_answers++;
+      if (ready_latency > evicted_answer_longest) begin
+        evicted_answer_longest = ready_latency;
+      end
+      if (ready_latency > EVICTED_READ_LIMIT) begin
+        fail("counters", $sformatf("counter 7 read at cycle %0d answered at cycle %0d, %0d cycles with stat_ready high after cycle %0d, above %0d",
+                                   counter_answers[$].taken_cycle, cycle, ready_latency, start, EVICTED_READ_LIMIT));
+      end
+      if (counter_answers[$].taken_cycle == mark_cycle[FLOOD_READ_MARK]) begin
+        flood_read_latency = ready_latency;
+      end
+    end
+    if (stat_low_age < latency) begin
+      return;
+    end
+    if (counter_answers[$].address != 8'h07) begin
+      other_latency = latency;
+      return;
+    end
+    evicted_latency = latency;
+    evicted_reads++;
+    if (latency > evicted_read_longest) begin
+      evicted_read_longest = latency;
+    end
+    if (latency > HELD_LATENCY) begin
+      held_reads++;
+    end
+  endtask
+
   // a new flow at a slot that the bench sees free
   function automatic logic [127:0] flood_descriptor(input logic one_slice, input logic [1:0] wanted_slice);
     logic [95:0] key;
@@ -2134,6 +2248,7 @@
     logic [23:0] arg;
     logic [31:0] expect_word;
     logic [127:0] descriptor;
+    note_counter_answers();
     for (int step = 0; step < 64; step++) begin
       if (!op_loaded) begin
         if (program_done || pc >= PROGRAM_WORDS) begin
@@ -2291,9 +2406,79 @@
         OP_MARK: begin
           mark_cycle[arg[2:0]] = cycle;
           mark_handshakes[arg[2:0]] = handshakes;
+          victims_at_mark[arg[2:0]] = victims_seen;
           in_flood_window = arg[2:0] == 3'd3;
           op_loaded = 1'b0;
         end
+        OP_READ_AFTER_VICTIMS: begin
+          // the read is offered in the cycle that takes the last victim record, or arg[19:12] cycles later
+          if (op_phase == 0) begin
+            if (victims_seen >= victims_at_mark[arg[2:0]] + int'(arg[11:4])) begin
+              fail("bench", $sformatf("%0d victim records since mark %0d came before the read that follows them was due",
+                                      victims_seen - victims_at_mark[arg[2:0]], arg[2:0]));
+            end
+            op_phase = 1;
+          end
+          if (op_phase == 1) begin
+            if (victims_seen < victims_at_mark[arg[2:0]] + int'(arg[11:4])) begin
+              return;
+            end
+            op_timer = int'(arg[19:12]);
+            timed_read_due = cycle + int'(arg[19:12]) + 1;
+            op_phase = 2;
+          end
+          if (op_phase == 2) begin
+            if (op_timer > 0) begin
+              op_timer--;
+              return;
+            end
+            offer(descriptor, 24'h0, 32'h0);
+            op_phase = 3;
+            return;
+          end
+          if (!offer_taken) begin
+            return;
+          end
+          offer_taken = 1'b0;
+          timed_reads++;
+          if (cycle != timed_read_due) begin
+            fail("backlog", $sformatf("counter read taken at cycle %0d, %0d cycles after the cycle planned from the victim records",
+                                      cycle, cycle - timed_read_due));
+          end
+          idle_input();
+          op_loaded = 1'b0;
+        end
+        OP_EXPECT_PROMPT_READ: begin
+          // with no eviction splice queued, a read of 0x07 has the timing of a read of another counter
+          prompt_checks++;
+          if (evicted_latency < 0 || other_latency < 0 || evicted_latency > other_latency) begin
+            fail("backlog", $sformatf("read of counter 0x07 answered after %0d cycles with no eviction queued, a read of another counter after %0d",
+                                      evicted_latency, other_latency));
+          end
+          evicted_latency = -1;
+          op_loaded = 1'b0;
+        end
+        OP_EXPECT_READ_WAITING: begin
+          waiting_checks++;
+          if (!read_waiting(8'h07)) begin
+            fail("backlog", "no read of counter 0x07 waits for its answer");
+          end
+          op_loaded = 1'b0;
+        end
+        OP_EXPECT_FLOOD: begin
+          flood_rounds++;
+          if (flood_read_latency <= HELD_LATENCY
+              || mark_cycle[FLOOD_END_MARK] < mark_cycle[FLOOD_READ_MARK] + FLOOD_SPAN
+              || last_victim_cycle < mark_cycle[FLOOD_READ_MARK] + FLOOD_SPAN) begin
+            fail("coverage", $sformatf("flood read answered after %0d cycles, releases taken for %0d cycles and victim records for %0d cycles after it, at least %0d planned",
+                                       flood_read_latency, mark_cycle[FLOOD_END_MARK] - mark_cycle[FLOOD_READ_MARK],
+                                       last_victim_cycle - mark_cycle[FLOOD_READ_MARK], FLOOD_SPAN));
+          end
+          $display("flood read answered after %0d cycles, releases taken for %0d cycles and victim records for %0d cycles after it",
+                   flood_read_latency, mark_cycle[FLOOD_END_MARK] - mark_cycle[FLOOD_READ_MARK],
+                   last_victim_cycle - mark_cycle[FLOOD_READ_MARK]);
+          op_loaded = 1'b0;
+        end
         OP_LABEL: begin
           $display("case %s at cycle %0d", label_text(descriptor), cycle);
           op_loaded = 1'b0;
@@ -2395,7 +2580,446 @@
     emit(OP_END, 24'h0, 32'h0, 128'h0);
   endtask
 
-  task automatic build_saturated(input logic one_slice, input int descriptors, input int flood);
+  // eviction splices behind release splices in every lane. the old contexts of each slice time out in the
+  // middle of a run of releases of young contexts, so that their splices wait in the lanes behind the
+  // releases while their victim records leave, and a read of counter 0x07 follows the last of those
+  // records. every key comes from seed 0, which reset leaves, at a slot that no earlier context of the same
+  // test has taken
+  localparam int BACKLOG_YOUNG = 8;
+  localparam int BACKLOG_RELEASED = 6;
+  localparam int BACKLOG_AGE_WAIT = 1300;
+  localparam int BACKLOG_TIMEOUT = 3;
+  localparam int BACKLOG_TIMEOUT_AT = 8;
+  localparam int BACKLOG_MARK = 5;
+  localparam int TIMEOUT_RESET = 4000;
+  localparam int LIMIT_RESET = 256;
+
+  logic slot_used [SLOTS];
+  logic [95:0] young_key [4][BACKLOG_YOUNG];
+  logic [9:0] young_source [4][BACKLOG_YOUNG];
+  int young_left [4];
+  int next_source;
+
+  task automatic clear_slots();
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      slot_used[slot] = 1'b0;
+    end
+    next_source = 300;
+  endtask
+
+  task automatic pick_slot_key(input int slice_number, output logic [95:0] key);
+    logic [25:0] hashed;
+    for (int attempt = 0; attempt < 4096; attempt++) begin
+      key = draw_key();
+      hashed = flow_hash(key, 64'h0);
+      if (hashed[1:0] == 2'(slice_number) && !slot_used[{hashed[1:0], hashed[9:2]}]) begin
+        break;
+      end
+    end
+    slot_used[{hashed[1:0], hashed[9:2]}] = 1'b1;
+  endtask
+
+  function automatic logic [9:0] take_source();
+    next_source = (next_source + 1) % 1024;
+    return 10'(next_source);
+  endfunction
+
+  // old contexts in every slice, then the young ones some ticks later
+  task automatic emit_backlog_contexts(input int old_count);
+    logic [95:0] key;
+    if (old_count > 0) begin
+      for (int number = 0; number < old_count; number++) begin
+        for (int slice_number = 0; slice_number < 4; slice_number++) begin
+          pick_slot_key(slice_number, key);
+          emit_fragment(key, take_source(), 3'd0, 0);
+        end
+      end
+      emit(OP_DRAIN, 24'd16, 32'h0, 128'h0);
+      emit(OP_WAIT, 24'(BACKLOG_AGE_WAIT), 32'h0, 128'h0);
+    end
+    for (int number = 0; number < BACKLOG_YOUNG; number++) begin
+      for (int slice_number = 0; slice_number < 4; slice_number++) begin
+        pick_slot_key(slice_number, young_key[slice_number][number]);
+        young_source[slice_number][number] = take_source();
+        emit_fragment(young_key[slice_number][number], young_source[slice_number][number], 3'd0, 0);
+      end
+    end
+    for (int slice_number = 0; slice_number < 4; slice_number++) begin
+      young_left[slice_number] = BACKLOG_YOUNG;
+    end
+    emit(OP_DRAIN, 24'd16, 32'h0, 128'h0);
+  endtask
+
+  // releases of the youngest contexts, taking every slice in turn, with the timeout write after the eighth.
+  // uneven releases give slice s 1, 3, 5 or 8 releases, so that the higher lanes hold more splices ahead of
+  // their evictions, and the timeout write then comes last, as it does when every young context is released.
+  // releases alone leave the timeout as it is
+  localparam int BURST_TIMEOUT = 0;
+  localparam int BURST_RELEASES = 1;
+  localparam int BURST_UNEVEN = 2;
+  localparam int BURST_ALL = 3;
+
+  task automatic emit_backlog_burst(input int mode);
+    int sent;
+    int releases [4];
+    emit(OP_MARK, 24'(BACKLOG_MARK), 32'h0, 128'h0);
+    for (int slice_number = 0; slice_number < 4; slice_number++) begin
+      releases[slice_number] = BACKLOG_RELEASED;
+      if (mode == BURST_UNEVEN) begin
+        releases[slice_number] = 1 + (7 * slice_number) / 3;
+      end
+      if (mode == BURST_ALL) begin
+        releases[slice_number] = BACKLOG_YOUNG;
+      end
+    end
+    sent = 0;
+    for (int number = 0; number < BACKLOG_YOUNG; number++) begin
+      for (int slice_number = 0; slice_number < 4; slice_number++) begin
+        if (number >= releases[slice_number]) begin
+          continue;
+        end
+        young_left[slice_number]--;
+        emit_send(release_descriptor(young_key[slice_number][young_left[slice_number]],
+                                     young_source[slice_number][young_left[slice_number]]), 0);
+        sent++;
+        if (mode == BURST_TIMEOUT && sent == BACKLOG_TIMEOUT_AT) begin
+          emit_send(config_descriptor(8'h04, 32'(BACKLOG_TIMEOUT)), 0);
+        end
+      end
+    end
+    if (mode == BURST_UNEVEN || mode == BURST_ALL) begin
+      emit_send(config_descriptor(8'h04, 32'(BACKLOG_TIMEOUT)), 0);
+    end
+  endtask
+
+  // the timeout back to its reset value, and the young contexts left released
+  task automatic emit_backlog_close();
+    emit_send(config_descriptor(8'h04, 32'(TIMEOUT_RESET)), 0);
+    for (int number = 0; number < BACKLOG_YOUNG; number++) begin
+      for (int slice_number = 0; slice_number < 4; slice_number++) begin
+        if (number < young_left[slice_number]) begin
+          emit_send(release_descriptor(young_key[slice_number][number], young_source[slice_number][number]), 0);
+        end
+      end
+    end
+    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
+    emit(OP_VICTIMS_DONE, 24'd1, 32'h0, 128'h0);
+  endtask
+
+  // the limit of each class seen through the ceiling: one flow of a new source takes twice the limit in
+  // grants and is then refused
+  task automatic emit_limit_effects(input int round);
+    logic [95:0] key [8];
+    logic [9:0] source [8];
+    int limit;
+    for (int traffic_class = 0; traffic_class < 8; traffic_class++) begin
+      limit = 1 + (round + traffic_class) % 4;
+      pick_slot_key(traffic_class % 4, key[traffic_class]);
+      source[traffic_class] = take_source();
+      for (int number = 0; number <= 2 * limit; number++) begin
+        emit_fragment(key[traffic_class], source[traffic_class], 3'(traffic_class), 0);
+      end
+    end
+    emit(OP_DRAIN, 24'd16, 32'h0, 128'h0);
+    for (int traffic_class = 0; traffic_class < 8; traffic_class++) begin
+      emit_send(release_descriptor(key[traffic_class], source[traffic_class]), 0);
+      emit_send(config_descriptor(8'h10 + 8'(traffic_class), 32'(LIMIT_RESET)), 0);
+    end
+    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
+  endtask
+
+  // what goes with the burst of a round: a second read of 0x07 back to back, class-limit writes that reach the
+  // granule manager during the hold with reads behind them and their effect after the round, stat_ready low
+  // before the records leave and while the read is held, stat_ready at random, a read taken while the records
+  // wait in the status FIFO, reset during the hold, reads of counter 0x01 (which no count of evictions can pass
+  // for) in flight while the evictions are taken, and a read behind releases alone that must have the timing
+  // of another counter's read
+  localparam int FOLLOW_NONE = 0;
+  localparam int FOLLOW_READ = 1;
+  localparam int FOLLOW_LIMITS = 2;
+  localparam int FOLLOW_STAT_LOW = 3;
+  localparam int FOLLOW_STAT_RANDOM = 4;
+  localparam int FOLLOW_STAT_WAITING = 5;
+  localparam int FOLLOW_RESET = 6;
+  localparam int FOLLOW_OTHER_READS = 7;
+  localparam int FOLLOW_PROMPT = 8;
+
+  typedef struct {
+    string label;
+    int old_count;
+    int burst;
+    int records;
+    int delay;
+    int follow;
+    int setting;
+  } round_t;
+
+  round_t rounds [$];
+
+  task automatic add_round(input string label, input int old_count, input int burst, input int records, input int delay,
+                           input int follow, input int setting);
+    round_t round;
+    round.label = label;
+    round.old_count = old_count;
+    round.burst = burst;
+    round.records = records;
+    round.delay = delay;
+    round.follow = follow;
+    round.setting = setting;
+    rounds.push_back(round);
+  endtask
+
+  // every round is emitted from this one place, so that a simulator that inlines tasks builds it once
+  task automatic emit_round(input round_t round);
+    if (round.label != "") begin
+      clear_slots();
+      emit_label(round.label);
+    end
+    emit_backlog_contexts(round.old_count);
+    if (round.follow == FOLLOW_PROMPT) begin
+      emit_send(counter_descriptor(8'h06), 0);
+      emit(OP_DRAIN, 24'd16, 32'h0, 128'h0);
+    end
+    emit_backlog_burst(round.burst);
+    case (round.follow)
+      FOLLOW_STAT_LOW: emit(OP_STAT, 24'(STAT_LOW_FOR) | 24'(round.setting << 4), 32'h0, 128'h0);
+      FOLLOW_STAT_RANDOM: emit(OP_STAT, 24'(STAT_RANDOM) | 24'(50 << 4), 32'h0, 128'h0);
+      FOLLOW_STAT_WAITING: begin
+        emit(OP_STAT, 24'(STAT_LOW), 32'h0, 128'h0);
+        emit(OP_WAIT, 24'(round.setting), 32'h0, 128'h0);
+        emit_send(counter_descriptor(8'h07), 0);
+        emit(OP_WAIT, 24'd60, 32'h0, 128'h0);
+      end
+      FOLLOW_OTHER_READS: begin
+        for (int number = 0; number < 16; number++) begin
+          emit_send(counter_descriptor(8'h01), 0);
+        end
+        emit_send(counter_descriptor(8'h07), 0);
+      end
+      FOLLOW_PROMPT: begin
+        emit_send(counter_descriptor(8'h07), 0);
+        emit(OP_DRAIN, 24'd16, 32'h0, 128'h0);
+        emit(OP_EXPECT_PROMPT_READ, 24'h0, 32'h0, 128'h0);
+      end
+      default: begin
+      end
+    endcase
+    if (round.records > 0) begin
+      emit(OP_READ_AFTER_VICTIMS, 24'(BACKLOG_MARK) | 24'(round.records << 4) | 24'(round.delay << 12), 32'h0,
+           counter_descriptor(8'h07));
+    end
+    case (round.follow)
+      FOLLOW_READ, FOLLOW_LIMITS: begin
+        if (round.follow == FOLLOW_LIMITS) begin
+          for (int traffic_class = 0; traffic_class < 8; traffic_class++) begin
+            emit_send(config_descriptor(8'h10 + 8'(traffic_class), 32'(1 + (round.setting + traffic_class) % 4)), 0);
+          end
+        end
+        emit_send(counter_descriptor(8'h07), 0);
+        emit_send(counter_descriptor(8'h07), 0);
+      end
+      FOLLOW_STAT_LOW: emit(OP_STAT, 24'(STAT_LOW_FOR) | 24'(40 << 4), 32'h0, 128'h0);
+      FOLLOW_STAT_RANDOM: emit_send(counter_descriptor(8'h07), 0);
+      FOLLOW_RESET: begin
+        emit(OP_WAIT, 24'(4 + 3 * round.setting), 32'h0, 128'h0);
+        emit(OP_EXPECT_READ_WAITING, 24'h0, 32'h0, 128'h0);
+        emit(OP_RESET, 24'(8 + 4 * round.setting) | 24'(16 << 8), 32'h0, 128'h0);
+        return;
+      end
+      default: begin
+      end
+    endcase
+    if (round.follow == FOLLOW_STAT_LOW || round.follow == FOLLOW_STAT_RANDOM || round.follow == FOLLOW_STAT_WAITING) begin
+      emit(OP_STAT, 24'(STAT_READY), 32'h0, 128'h0);
+    end
+    emit_backlog_close();
+    if (round.follow == FOLLOW_LIMITS) begin
+      emit_limit_effects(round.setting);
+    end
+  endtask
+
+  // a stream of releases of young flows in every slice while the old flows of every slice time out, with one
+  // read of 0x07 early in it. the releases come faster than the splice slot can take them, so eviction splices
+  // stand in the lanes until the stream ends, and only a hold bounded by its snapshot answers within the limit
+  localparam int FLOOD_OLD = 24;
+  localparam int FLOOD_YOUNG = 40;
+  localparam int FLOOD_AGE_WAIT = 2100;
+  localparam int FLOOD_TIMEOUT = 6;
+  localparam int FLOOD_READ_AT = 24;
+  localparam int FLOOD_SETTLE = 1000;
+
+  task automatic emit_flood();
+    logic [95:0] old_key;
+    logic [95:0] key [4][FLOOD_YOUNG];
+    logic [9:0] source [4][FLOOD_YOUNG];
+    clear_slots();
+    emit_label("evicted flood");
+    for (int number = 0; number < FLOOD_OLD; number++) begin
+      for (int slice_number = 0; slice_number < 4; slice_number++) begin
+        pick_slot_key(slice_number, old_key);
+        emit_fragment(old_key, take_source(), 3'd0, 0);
+      end
+    end
+    emit(OP_DRAIN, 24'd16, 32'h0, 128'h0);
+    emit(OP_WAIT, 24'(FLOOD_AGE_WAIT), 32'h0, 128'h0);
+    for (int number = 0; number < FLOOD_YOUNG; number++) begin
+      for (int slice_number = 0; slice_number < 4; slice_number++) begin
+        pick_slot_key(slice_number, key[slice_number][number]);
+        source[slice_number][number] = take_source();
+        emit_fragment(key[slice_number][number], source[slice_number][number], 3'd0, 0);
+      end
+    end
+    emit(OP_DRAIN, 24'd16, 32'h0, 128'h0);
+
+    // the old flows fall due, and the releases follow at once
+    emit_send(config_descriptor(8'h04, 32'(FLOOD_TIMEOUT)), 0);
+    for (int number = 0; number < FLOOD_YOUNG; number++) begin
+      for (int slice_number = 0; slice_number < 4; slice_number++) begin
+        emit_send(release_descriptor(key[slice_number][number], source[slice_number][number]), 0);
+        if (4 * number + slice_number == FLOOD_READ_AT - 1) begin
+          emit_send(counter_descriptor(8'h07), 0);
+          emit(OP_MARK, 24'(FLOOD_READ_MARK), 32'h0, 128'h0);
+        end
+      end
+    end
+    emit(OP_MARK, 24'(FLOOD_END_MARK), 32'h0, 128'h0);
+    emit_send(config_descriptor(8'h04, 32'(TIMEOUT_RESET)), 0);
+
+    // releases have no record, and the slot is still behind when the records stop, so wait for it before
+    // the counts are read
+    emit(OP_WAIT, 24'(FLOOD_SETTLE), 32'h0, 128'h0);
+    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
+    emit(OP_VICTIMS_DONE, 24'd1, 32'h0, 128'h0);
+    emit(OP_EXPECT_FLOOD, 24'h0, 32'h0, 128'h0);
+  endtask
+
+  // eviction splices four deep in one lane. only slice 0 holds flows old enough to time out, while the other
+  // slices release young flows and open new ones. the grants keep the free list and the quota bank of the
+  // splices' sources busy, so the slot takes a splice about every four cycles and lane 0 gets about one take
+  // in four, more slowly than slice 0 evicts. reads of 0x07 go in at intervals through the stream
+  localparam int DEEP_OLD = 60;
+  localparam int DEEP_YOUNG = 60;
+  localparam int DEEP_READ_EVERY = 8;
+  localparam int DEEP_SOURCES = 200;
+
+  task automatic emit_deep();
+    logic [95:0] old_key;
+    logic [95:0] key [4][DEEP_YOUNG];
+    logic [95:0] opened [4][DEEP_YOUNG];
+    logic [9:0] source [4][DEEP_YOUNG];
+    clear_slots();
+    emit_label("evicted deep");
+    for (int number = 0; number < DEEP_OLD; number++) begin
+      pick_slot_key(0, old_key);
+      emit_fragment(old_key, 10'(number % DEEP_SOURCES), 3'd0, 0);
+    end
+    emit(OP_DRAIN, 24'd16, 32'h0, 128'h0);
+    emit(OP_WAIT, 24'(FLOOD_AGE_WAIT), 32'h0, 128'h0);
+    for (int number = 0; number < DEEP_YOUNG; number++) begin
+      for (int slice_number = 1; slice_number < 4; slice_number++) begin
+        pick_slot_key(slice_number, key[slice_number][number]);
+        source[slice_number][number] = 10'(number % DEEP_SOURCES);
+        emit_fragment(key[slice_number][number], source[slice_number][number], 3'd0, 0);
+      end
+    end
+    emit(OP_DRAIN, 24'd16, 32'h0, 128'h0);
+
+    // each release is followed by the opening fragment of a new flow in the next slice
+    emit_send(config_descriptor(8'h04, 32'(FLOOD_TIMEOUT)), 0);
+    for (int number = 0; number < DEEP_YOUNG; number++) begin
+      for (int slice_number = 1; slice_number < 4; slice_number++) begin
+        emit_send(release_descriptor(key[slice_number][number], source[slice_number][number]), 0);
+        pick_slot_key(1 + (number + slice_number) % 3, opened[slice_number][number]);
+        emit_fragment(opened[slice_number][number], 10'((7 * number + slice_number) % DEEP_SOURCES), 3'd0, 0);
+        if ((3 * number + slice_number) % DEEP_READ_EVERY == 0) begin
+          emit_send(counter_descriptor(8'h07), 0);
+        end
+      end
+    end
+    emit_send(config_descriptor(8'h04, 32'(TIMEOUT_RESET)), 0);
+    emit(OP_WAIT, 24'(FLOOD_SETTLE), 32'h0, 128'h0);
+    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
+    emit(OP_VICTIMS_DONE, 24'd1, 32'h0, 128'h0);
+
+    // the new flows released again, for the rounds that follow
+    for (int number = 0; number < DEEP_YOUNG; number++) begin
+      for (int slice_number = 1; slice_number < 4; slice_number++) begin
+        emit_send(release_descriptor(opened[slice_number][number], 10'((7 * number + slice_number) % DEEP_SOURCES)), 0);
+      end
+    end
+    emit(OP_WAIT, 24'(FLOOD_SETTLE), 32'h0, 128'h0);
+    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
+  endtask
+
+  // rounds of the directed runs. the evicted run takes the rounds of the other four in turn, the flood and
+  // the deep lane
+  task automatic build_evicted();
+    logic every;
+    every = test_name == "evicted";
+    if (every || test_name == "backlog") begin
+      for (int round = 0; round < 4; round++) begin
+        add_round(round == 0 ? "backlog" : "", 1 + round / 2, BURST_TIMEOUT, 4 + 4 * (round / 2), 0, FOLLOW_NONE, 0);
+      end
+    end
+    if (every || test_name == "evicted_reads") begin
+      for (int round = 0; round < 8; round++) begin
+        add_round(round == 0 ? "evicted reads" : "", 1 + round % 2, BURST_TIMEOUT, 4 * (1 + round % 2), round,
+                  round % 4 < 2 ? FOLLOW_READ : FOLLOW_LIMITS, round);
+      end
+      for (int round = 0; round < 6; round++) begin
+        add_round("", 2, BURST_UNEVEN, 1 + round, 0, FOLLOW_NONE, 0);
+      end
+      for (int round = 0; round < 2; round++) begin
+        add_round("", 2, BURST_ALL, 8, round, FOLLOW_NONE, 0);
+      end
+      for (int round = 0; round < 2; round++) begin
+        add_round("", 0, BURST_RELEASES, 0, 0, FOLLOW_PROMPT, 0);
+      end
+    end
+    if (every || test_name == "evicted_stat") begin
+      for (int round = 0; round < 2; round++) begin
+        add_round(round == 0 ? "evicted stat" : "", 1 + round, BURST_TIMEOUT, 4 + 4 * round, 0, FOLLOW_STAT_LOW,
+                  8 + 8 * round);
+      end
+      for (int round = 0; round < 2; round++) begin
+        add_round("", 1 + round, BURST_TIMEOUT, 4 + 4 * round, 0, FOLLOW_STAT_RANDOM, 0);
+      end
+      for (int round = 0; round < 2; round++) begin
+        add_round("", 1 + round, BURST_TIMEOUT, 0, 0, FOLLOW_STAT_WAITING, 60 + 10 * round);
+      end
+    end
+    if (every || test_name == "evicted_reset") begin
+      for (int round = 0; round < 4; round++) begin
+        add_round(round == 0 ? "evicted reset" : "", 1 + round % 2, BURST_TIMEOUT, 4 + 4 * (round % 2), 0,
+                  FOLLOW_RESET, round);
+        add_round("", 1, BURST_TIMEOUT, 0, 0, FOLLOW_OTHER_READS, 0);
+        add_round("", 2, BURST_TIMEOUT, 8, 0, FOLLOW_NONE, 0);
+      end
+    end
+    foreach (rounds[position]) begin
+      emit_round(rounds[position]);
+    end
+    if (every || test_name == "evicted_flood") begin
+      emit_flood();
+    end
+    if (every || test_name == "evicted_deep") begin
+      emit_deep();
+    end
+  endtask
+
+  // the closing steps of a run, between the programs of a run with several seeds
+  task automatic emit_settle();
+    emit(OP_STAT, 24'(STAT_READY), 32'h0, 128'h0);
+    emit(OP_CREDIT, 24'(CREDIT_NORMAL), 32'h0, 128'h0);
+    emit(OP_DRAIN, 24'd128, 32'h0, 128'h0);
+    emit(OP_VICTIMS_DONE, 24'd1, 32'h0, 128'h0);
+    emit(OP_TALLY, 24'h0, 32'h0, 128'h0);
+    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
+  endtask
+
+  // with read_every above zero, a read of counter 0x07 follows every read_every descriptors of the
+  // saturated stream and of the flood
+  task automatic build_saturated(input logic one_slice, input int descriptors, input int flood, input int read_every);
     logic [95:0] pool_key [64];
     logic [9:0] pool_source [64];
     logic [2:0] pool_class [64];
@@ -2426,6 +3050,9 @@
         emit_fragment(pool_key[choice], pool_source[choice], pool_class[choice], 0);
         pool_left[choice]--;
       end
+      if (read_every > 0 && number % read_every == read_every - 1) begin
+        emit_send(counter_descriptor(8'h07), 0);
+      end
     end
     emit(OP_MARK, 24'd2, 32'h0, 128'h0);
     emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
@@ -2433,7 +3060,14 @@
     emit(OP_DRAIN, 24'd16, 32'h0, 128'h0);
     emit_label("flood");
     emit(OP_MARK, 24'd3, 32'h0, 128'h0);
-    emit(OP_FLOOD, 24'(flood) | (24'(one_slice) << FLOOD_ONE_SLICE), 32'h0, 128'h0);
+    if (read_every > 0) begin
+      for (int left = flood; left > 0; left -= read_every) begin
+        emit(OP_FLOOD, 24'(left < read_every ? left : read_every) | (24'(one_slice) << FLOOD_ONE_SLICE), 32'h0, 128'h0);
+        emit_send(counter_descriptor(8'h07), 0);
+      end
+    end else begin
+      emit(OP_FLOOD, 24'(flood) | (24'(one_slice) << FLOOD_ONE_SLICE), 32'h0, 128'h0);
+    end
     emit(OP_MARK, 24'd4, 32'h0, 128'h0);
     emit(OP_END, 24'h0, 32'h0, 128'h0);
   endtask
@@ -2737,6 +3371,9 @@
 
   task automatic load_program();
     string file_name;
+    string seed_names [4] = '{"second_seed", "third_seed", "fourth_seed", "fifth_seed"};
+    int unsigned more_seed;
+    logic [63:0] first_state;
     for (int word = 0; word < PROGRAM_WORDS; word++) begin
       program_memory[word] = '0;
     end
@@ -2744,9 +3381,32 @@
     next_fragment_id = 16'h8000;
     case (test_name)
       "latency": build_latency();
-      "workload": build_saturated(1'b0, 4000, 2400);
-      "single_slice": build_saturated(1'b1, 3000, 1500);
-      "random": build_random();
+      "workload": build_saturated(1'b0, 4000, 2400, 0);
+      "single_slice": build_saturated(1'b1, 3000, 1500, 0);
+      "workload_reads": begin
+        if (!$value$plusargs("read_every=%d", read_every)) begin
+          read_every = 16;
+        end
+        build_saturated(1'b0, 4000, 2400, read_every);
+      end
+      "random": begin
+        build_random();
+        first_state = random_state;
+
+        // further seeds' programs after a reset, each as its own run would build it, while the run's own draws
+        // go on from where the first seed's run would
+        foreach (seed_names[position]) begin
+          if ($value$plusargs({seed_names[position], "=%d"}, more_seed)) begin
+            program_length--;
+            emit_settle();
+            emit(OP_RESET, 24'h001010, 32'h0, 128'h0);
+            random_state = {32'h9E3779B9, more_seed} ^ 64'h2545F4914F6CDD1D;
+            build_random();
+          end
+        end
+        random_state = first_state;
+      end
+      "backlog", "evicted_reads", "evicted_stat", "evicted_reset", "evicted_flood", "evicted_deep", "evicted": build_evicted();
       "basic", "refusals", "eviction", "freelist", "backpressure", "reset", "ceiling": begin
         if (!$value$plusargs("case_file=%s", file_name)) begin
           file_name = {"tests/cases/", test_name, ".hex"};
@@ -2816,6 +3476,27 @@
 
   task automatic check_coverage();
     case (test_name)
+      "evicted_flood": begin
+        if (flood_rounds != 1) begin
+          fail("coverage", $sformatf("%0d flood rounds checked, 1 planned", flood_rounds));
+        end
+      end
+      "backlog", "evicted_reads", "evicted_stat", "evicted_reset", "evicted": begin
+        if (test_name == "evicted" && flood_rounds != 1) begin
+          fail("coverage", $sformatf("%0d flood rounds checked, 1 planned", flood_rounds));
+        end
+        if (timed_reads == 0 || held_reads == 0) begin
+          fail("coverage", $sformatf("%0d reads timed from the victim records, %0d reads of 0x07 answered after more than %0d cycles",
+                                     timed_reads, held_reads, HELD_LATENCY));
+        end
+        if ((test_name == "evicted_reads" || test_name == "evicted") && (ceiling_refusals < 32 || prompt_checks != 2)) begin
+          fail("coverage", $sformatf("%0d refusals at the ceiling after the class-limit writes, 32 planned, and %0d reads of 0x07 behind releases alone, 2 planned",
+                                     ceiling_refusals, prompt_checks));
+        end
+        if ((test_name == "evicted_reset" || test_name == "evicted") && waiting_checks != 4) begin
+          fail("coverage", $sformatf("%0d resets with a read of 0x07 waiting, 4 planned", waiting_checks));
+        end
+      end
       "refusals": begin
         for (int cause = 1; cause <= 3; cause++) begin
           if (refusals_by_cause[cause] == 0) begin
@@ -2864,6 +3545,7 @@
   task automatic print_figures();
     real descriptor_interval;
     real victim_interval;
+    real flood_interval;
     if (handshakes > mark_handshakes[1] && mark_cycle[2] > mark_cycle[1]) begin
       descriptor_interval = real'(mark_cycle[2] - mark_cycle[1]) / real'(mark_handshakes[2] - mark_handshakes[1]);
     end else begin
@@ -2874,6 +3556,10 @@
     end else begin
       victim_interval = 0.0;
     end
+    // the runs that sign-off does not make print the longest answer of 0x07, which its record would not know
+    if (test_name inside {"backlog", "evicted_reads", "evicted_stat", "evicted_reset", "evicted_flood", "evicted_deep", "workload_reads"}) begin
+      $display("FIGURE evicted_read_latency %0d", evicted_answer_longest);
+    end
     case (test_name)
       "latency": begin
         $display("FIGURE grant_latency %0d", latency_max);
@@ -2893,6 +3579,22 @@
         $display("FIGURE workload_start_ns %0.0f", real'(mark_cycle[1]) * period_ns);
         $display("FIGURE workload_end_ns %0.0f", real'(mark_cycle[4]) * period_ns);
       end
+      "workload_reads": begin
+        flood_interval = 0.0;
+        if (mark_handshakes[4] > mark_handshakes[3]) begin
+          flood_interval = real'(mark_cycle[4] - mark_cycle[3]) / real'(mark_handshakes[4] - mark_handshakes[3]);
+        end
+        $display("FIGURE descriptor_interval_reads %0.2f", descriptor_interval);
+        $display("FIGURE flood_descriptor_interval_reads %0.2f", flood_interval);
+        $display("FIGURE victim_interval_reads %0.2f", victim_interval);
+        if (descriptor_interval > 3.0 || descriptor_interval == 0.0) begin
+          fail("throughput", $sformatf("%0.2f cycles per descriptor with a read of 0x07 every %0d, above 3.0", descriptor_interval,
+                                       read_every));
+        end
+        if (victim_interval > 12.0 || victim_interval == 0.0) begin
+          fail("throughput", $sformatf("%0.2f cycles per victim under a flood with reads of 0x07, above 12.0", victim_interval));
+        end
+      end
       "single_slice": begin
         $display("FIGURE single_slice_descriptor_interval %0.2f", descriptor_interval);
         $display("FIGURE single_slice_victim_interval %0.2f", victim_interval);
@@ -2921,6 +3623,10 @@
     $display("check victims: %0d compared with their slice, %0d pressure or age victims with a quiet other slice (%0d of these held an older context there, judged after the slice's later records), %0d ages, %0d crowd or pressure windows",
              victim_order_checks, cross_slice_compared, cross_slice_older, age_checks, load_checks);
     $display("check quota: %0d held counts within the bench bound", held_bounds);
+    $display("check evicted reads: %0d reads timed from the victim records, %0d of 0x07 with stat_ready high, %0d of them answered after more than %0d cycles, the longest %0d",
+             timed_reads, evicted_reads, held_reads, HELD_LATENCY, evicted_read_longest);
+    $display("check evicted hold: %0d answers of 0x07 against a limit of %0d cycles with stat_ready high, the longest %0d",
+             evicted_answers, EVICTED_READ_LIMIT, evicted_answer_longest);
     $display("check ceiling: %0d refusals at the per-source ceiling, %0d held counts against twice their class limit",
              ceiling_refusals, ceiling_checks);
     $display("check settled: %0d quiet points with no eviction left due", settled_drains);
@@ -3095,6 +3801,27 @@
     last_flood_victim = 0;
     flood_victims = 0;
     in_flood_window = 1'b0;
+    for (int mark = 0; mark < 8; mark++) begin
+      victims_at_mark[mark] = 0;
+    end
+    timed_read_due = 0;
+    timed_reads = 0;
+    waiting_checks = 0;
+    evicted_reads = 0;
+    held_reads = 0;
+    evicted_read_longest = 0;
+    counters_noted = 0;
+    other_latency = -1;
+    evicted_latency = -1;
+    prompt_checks = 0;
+    ready_cycles = 0;
+    last_answer_cycle = 0;
+    evicted_answers = 0;
+    evicted_answer_longest = 0;
+    victims_noted = 0;
+    last_victim_cycle = 0;
+    flood_read_latency = -1;
+    flood_rounds = 0;
     flush_state();
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "basic";
