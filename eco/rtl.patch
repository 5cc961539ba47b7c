--- a/rtl/granule/granule_grant_pipeline.sv
+++ b/rtl/granule/granule_grant_pipeline.sv
@@ -78,6 +78,7 @@
   logic [1:0]                 winner_lane;
   logic                       issue;
   logic                       issue_request;
+  logic                       take;
   logic                       splice_go;
   logic [SOURCE_W-1:0]        read_source;
   logic [QUOTA_BANKS-1:0]     quota_busy;
@@ -95,6 +96,11 @@
   logic [QUOTA_BANKS-1:0][31:0] quota_read_data;
   logic [HELD_W-1:0]          held;
   logic                       over_quota;
+  logic                       ceiling;
+  logic                       granted;
+  logic                       give_back;
+  logic                       returned_valid;
+  logic [GRANULE_W-1:0]       returned_granule;
   logic [HELD_W-1:0]          held_next;
   logic                       record;
   logic [GRANULE_W-1:0]       granted_granule;
@@ -172,24 +178,28 @@
 
   assign issue = (alloc_take != '0);
   assign issue_request = issue && !winner.notice;
-  assign prefetch_take = issue_request && prefetch_valid;
+
+  // a granule given back by a ceiling refusal goes to the next grant ahead of the prefetch queue, so
+  // that grants keep the order of the free list
+  assign take = issue_request && (prefetch_valid || returned_valid);
+  assign prefetch_take = take && !returned_valid && !give_back;
   assign splice_done = splice_go;
   assign read_source = splice_go ? splice_source : winner.source;
 
   always_comb begin
     stage_next.splice = splice_go;
     stage_next.notice = winner.notice;
-    stage_next.granted = prefetch_take;
+    stage_next.granted = take;
     stage_next.lane = winner_lane;
     stage_next.cause = winner.cause;
     stage_next.opening = winner.opening;
     stage_next.frag_id = winner.frag_id;
     stage_next.source = read_source;
     stage_next.index = winner.index;
-    stage_next.granule = prefetch_granule;
+    stage_next.granule = give_back ? stage.granule : (returned_valid ? returned_granule : prefetch_granule);
     stage_next.quota_class = winner.quota_class;
     stage_next.count = splice_count;
-    stage_next.bypass = stage_valid && (stage.granted || stage.splice) && (stage.source == read_source);
+    stage_next.bypass = stage_valid && (granted || stage.splice) && (stage.source == read_source);
   end
 
   always_ff @(posedge clk) begin
@@ -255,11 +265,33 @@
   // taken instead, with the source match found one cycle ahead
   assign held = stage.bypass ? write_held : quota_read_data[stage.source[9:8]][HELD_W-1:0];
   assign over_quota = (held >= limits[stage.quota_class]);
+
+  // per-source ceiling: held >= 2 x limit, compared without forming the doubled limit
+  assign ceiling = !stage.splice && !stage.notice && (held[HELD_W-1:1] >= limits[stage.quota_class]);
+  assign granted = stage.granted && !ceiling;
+  assign give_back = stage_valid && stage.granted && ceiling;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      returned_valid <= 1'b0;
+    end else if (give_back) begin
+      returned_valid <= !take;
+    end else if (take) begin
+      returned_valid <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (give_back) begin
+      returned_granule <= stage.granule;
+    end
+  end
+
   assign held_next = stage.splice ? held - HELD_W'(stage.count) : held + 1'b1;
 
   // grant register
   assign record = stage_valid && !stage.splice;
-  assign granted_granule = stage.granted ? stage.granule : '0;
+  assign granted_granule = granted ? stage.granule : '0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -281,13 +313,13 @@
   );
 
   always_ff @(posedge record_clk) begin
-    record_kind <= stage.granted ? 2'd1 : 2'd2;
-    record_cause <= stage.notice ? stage.cause : (stage.granted ? '0 : CAUSE_FREE_EMPTY);
+    record_kind <= granted ? 2'd1 : 2'd2;
+    record_cause <= granted ? '0 : refusal_cause;
     record_frag_id <= stage.frag_id;
     record_lane <= stage.lane;
     record_index <= stage.index;
     record_source <= stage.source;
-    record_opening <= stage.opening && stage.granted;
+    record_opening <= stage.opening && granted;
     record_granule <= granted_granule;
     record_held <= stage.notice ? '0 : (held[11] ? 11'h7ff : held[10:0]);
   end
@@ -298,7 +330,7 @@
   for (genvar lane = 0; lane < SLICES; lane++) begin : gen_grant
     always_ff @(posedge clk) begin
       if (record && !stage.notice && (stage.lane == 2'(lane))) begin
-        grant_data[lane*GRANT_W +: GRANT_W] <= {over_quota, stage.granted, granted_granule};
+        grant_data[lane*GRANT_W +: GRANT_W] <= {over_quota, granted, granted_granule};
       end
     end
   end
@@ -308,7 +340,7 @@
     if (!rst_n) begin
       write_valid <= 1'b0;
     end else begin
-      write_valid <= stage_valid && (stage.granted || stage.splice);
+      write_valid <= stage_valid && (granted || stage.splice);
     end
   end
 
@@ -318,8 +350,8 @@
   end
 
   // counter events
-  assign grant_event = stage_valid && stage.granted;
-  assign refusal_event = record && !stage.granted;
-  assign refusal_cause = stage.notice ? stage.cause : CAUSE_FREE_EMPTY;
+  assign grant_event = stage_valid && granted;
+  assign refusal_event = record && !granted;
+  assign refusal_cause = stage.notice ? stage.cause : (ceiling ? CAUSE_CEILING : CAUSE_FREE_EMPTY);
 
 endmodule
--- a/rtl/granule/granule_registers.sv
+++ b/rtl/granule/granule_registers.sv
@@ -24,7 +24,7 @@
 );
 
   localparam int LIMIT_W = FREE_COUNT_W;
-  localparam int COUNTERS = 7;
+  localparam int COUNTERS = 8;
   localparam logic [LIMIT_W-1:0] LIMIT_RESET = LIMIT_W'(256);
 
   logic                   request_valid;
@@ -84,6 +84,7 @@
   assign counter_event[STAT_FREE_EMPTY] = refusal_event && (refusal_cause == CAUSE_FREE_EMPTY);
   assign counter_event[STAT_RELEASED] = release_event;
   assign counter_event[STAT_EVICTED] = eviction_event;
+  assign counter_event[STAT_CEILING] = refusal_event && (refusal_cause == CAUSE_CEILING);
 
   for (genvar counter = 1; counter <= COUNTERS; counter++) begin : gen_counter
     logic                 counter_clk;
@@ -107,7 +108,7 @@
     assign counters[counter] = value;
   end
 
-  // counter read; 0x00, 0x08 and unused addresses read zero
+  // counter read; 0x00 and unused addresses read zero
   always_comb begin
     read_value = '0;
     for (int counter = 1; counter <= COUNTERS; counter++) begin
