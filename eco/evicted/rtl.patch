--- a/rtl/granule/granule_lane_queue.sv
+++ b/rtl/granule/granule_lane_queue.sv
@@ -1,7 +1,10 @@
 module granule_lane_queue #(
   parameter int               WIDTH = 42,
   parameter int               DEPTH = 4,
-  parameter logic [WIDTH-1:0] EARLY = '0
+  parameter logic [WIDTH-1:0] EARLY = '0,
+  // a word is marked when its MARK_MASK bits equal MARK_VALUE
+  parameter logic [WIDTH-1:0] MARK_MASK = '0,
+  parameter logic [WIDTH-1:0] MARK_VALUE = '0
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -12,7 +15,9 @@
   output logic [WIDTH-1:0] head_data,
   input  logic             take,
   input  logic             initial_credit,
-  output logic             credit
+  output logic             credit,
+  // marked words in the queue and the pin register
+  output logic [$clog2(DEPTH + 2)-1:0] marked
 );
 
   localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
@@ -105,6 +110,23 @@
       end
     end
   end
+
+  // marked words: the stored entries from the read pointer on, and the pin register's word. An entry's
+  // distance from the read pointer wraps at the pointer's width, so DEPTH is a power of two here.
+  logic [DEPTH-1:0][POINTER_W-1:0] entry_offset;
+
+  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_offset
+    assign entry_offset[entry] = POINTER_W'(entry) - read_pointer;
+  end
+
+  always_comb begin
+    marked = (pin_valid && ((pin_data & MARK_MASK) == MARK_VALUE)) ? 1 : 0;
+    for (int entry = 0; entry < DEPTH; entry++) begin
+      if (((POINTER_W + 1)'(entry_offset[entry]) < count) && ((entries[entry] & MARK_MASK) == MARK_VALUE)) begin
+        marked = marked + 1'b1;
+      end
+    end
+  end
 
   // one credit per entry freed
   always_ff @(posedge clk) begin
--- a/rtl/granule/granule_manager.sv
+++ b/rtl/granule/granule_manager.sv
@@ -46,6 +46,11 @@
   // splice bit and bank of the from granule
   localparam logic [LINK_W-1:0] LINK_EARLY = {1'b1, {(LINK_W - 4){1'b0}}, 3'b111};
 
+  // an eviction splice: splice bit set, released bit clear
+  localparam logic [LINK_W-1:0] EVICTION_MASK = {2'b11, {(LINK_W - 2){1'b0}}};
+  localparam logic [LINK_W-1:0] EVICTION_VALUE = {2'b10, {(LINK_W - 2){1'b0}}};
+  localparam int QUEUED_W = $clog2(LINK_CREDITS + 2);
+
   logic                         reset_n;
   logic                         sweeping;
   logic                         sweep_done;
@@ -64,6 +69,8 @@
   logic [SLICES-1:0]            link_take;
   logic [SLICES-1:0]            bank_take;
   logic [SLICES-1:0]            splice_take;
+  logic [SLICES*QUEUED_W-1:0]   lane_evictions;
+  logic [SLICES-1:0]            eviction_take;
 
   logic                         splice_list_valid;
   logic                         splice_list_done;
@@ -153,13 +160,16 @@
       .head_data      (alloc_head[lane*ALLOC_W +: ALLOC_W]),
       .take           (alloc_take[lane]),
       .initial_credit (initial_alloc_credit),
-      .credit         (alloc_credit[lane])
+      .credit         (alloc_credit[lane]),
+      .marked         ()
     );
 
     granule_lane_queue #(
-      .WIDTH (LINK_W),
-      .DEPTH (LINK_CREDITS),
-      .EARLY (LINK_EARLY)
+      .WIDTH      (LINK_W),
+      .DEPTH      (LINK_CREDITS),
+      .EARLY      (LINK_EARLY),
+      .MARK_MASK  (EVICTION_MASK),
+      .MARK_VALUE (EVICTION_VALUE)
     ) u_link_queue (
       .clk            (clk),
       .rst_n          (reset_n),
@@ -170,10 +180,12 @@
       .head_data      (link_head[lane*LINK_W +: LINK_W]),
       .take           (link_take[lane]),
       .initial_credit (initial_link_credit),
-      .credit         (link_credit[lane])
+      .credit         (link_credit[lane]),
+      .marked         (lane_evictions[lane*QUEUED_W +: QUEUED_W])
     );
 
     assign link_is_splice[lane] = link_head[lane*LINK_W + LINK_W - 1];
+    assign eviction_take[lane] = splice_take[lane] && !link_head[lane*LINK_W + LINK_W - 2];
   end
 
   assign link_take = bank_take | splice_take;
@@ -264,7 +276,7 @@
     .refusal_cause    (refusal_cause)
   );
 
-  granule_registers u_registers (
+  granule_registers #(.QUEUED_W(QUEUED_W)) u_registers (
     .clk            (clk),
     .rst_n          (reset_n),
     .scan_en        (scan_en),
@@ -280,7 +292,9 @@
     .refusal_event  (refusal_event),
     .refusal_cause  (refusal_cause),
     .release_event  (release_event),
-    .eviction_event (eviction_event)
+    .eviction_event (eviction_event),
+    .lane_evictions (lane_evictions),
+    .eviction_take  (eviction_take)
   );
 
 endmodule
--- a/rtl/granule/granule_registers.sv
+++ b/rtl/granule/granule_registers.sv
@@ -1,6 +1,8 @@
 module granule_registers
   import sabarmati_pkg::*;
-(
+#(
+  parameter int QUEUED_W = 3
+) (
   input  logic                      clk,
   input  logic                      rst_n,
   input  logic                      scan_en,
@@ -21,7 +23,11 @@
   input  logic                      refusal_event,
   input  logic [CAUSE_W-1:0]        refusal_cause,
   input  logic                      release_event,
-  input  logic                      eviction_event
+  input  logic                      eviction_event,
+
+  // eviction splices in each lane's queue, and those that the splice slot takes
+  input  logic [SLICES*QUEUED_W-1:0] lane_evictions,
+  input  logic [SLICES-1:0]          eviction_take
 );
 
   localparam int LIMIT_W = FREE_COUNT_W;
@@ -35,6 +41,14 @@
   logic [COUNTERS:1]      counter_event;
   logic [COUNTERS:1][COUNTER_W-1:0] counters;
   logic [COUNTER_W-1:0]   read_value;
+  logic                   read_request;
+  logic                   evicted_read;
+  logic                   evictions_queued;
+  logic                   hold_start;
+  logic                   held;
+  logic                   held_answer;
+  logic [SLICES-1:0][QUEUED_W-1:0] pending;
+  logic [SLICES-1:0][QUEUED_W-1:0] pending_next;
 
   // pin register, of which the class limits use the low 12 data bits
   always_ff @(posedge clk) begin
@@ -122,16 +136,56 @@
     end
   end
 
+  // a read of counter 0x07 counts every eviction whose victim record left the status port before the read
+  // descriptor was taken. Such a splice entered its lane at least four cycles before the read reaches this
+  // register, so it is counted already or still queued. A read that finds eviction splices in the lanes is
+  // held: each lane's count of them is taken as a snapshot, each eviction splice that the slot takes from the
+  // lane afterwards is counted off, and the read is answered once every snapshot count is zero. Later
+  // arrivals queue behind the snapshot's splices and do not extend the hold.
+  assign read_request = request_valid && !request_write;
+  assign evicted_read = read_request && (request_address == STAT_EVICTED);
+  assign evictions_queued = (lane_evictions != '0);
+  assign hold_start = evicted_read && evictions_queued;
+
+  // the snapshot follows the lanes while no read is held, less the splice taken in the same cycle, and counts
+  // down from there while one is
+  for (genvar lane = 0; lane < SLICES; lane++) begin : gen_pending
+    logic [QUEUED_W-1:0] start;
+
+    assign start = held ? pending[lane] : lane_evictions[lane*QUEUED_W +: QUEUED_W];
+    assign pending_next[lane] = start - QUEUED_W'(eviction_take[lane] && (start != '0));
+  end
+
+  always_ff @(posedge clk) begin
+    pending <= pending_next;
+  end
+
+  // the held read keeps its selection of counter 0x07 in this flag, since the address register reloads every
+  // cycle and a class-limit write may arrive during the hold; the top keeps one read outstanding
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      held <= 1'b0;
+    end else if (hold_start) begin
+      held <= 1'b1;
+    end else if (held_answer) begin
+      held <= 1'b0;
+    end
+  end
+
+  assign held_answer = held && (pending == '0);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cfg_read_valid <= 1'b0;
     end else begin
-      cfg_read_valid <= request_valid && !request_write;
+      cfg_read_valid <= (read_request && !hold_start) || held_answer;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (request_valid && !request_write) begin
+    if (held_answer) begin
+      cfg_read_data <= counters[STAT_EVICTED];
+    end else if (read_request) begin
       cfg_read_data <= read_value;
     end
   end
