--- a/rtl/granule/granule_manager.sv
+++ b/rtl/granule/granule_manager.sv
@@ -275,6 +275,7 @@
     .cfg_read_valid (cfg_read_valid),
     .cfg_read_data  (cfg_read_data),
     .class_limit    (class_limit),
+    .free_count     (free_count),
     .grant_event    (grant_event),
     .refusal_event  (refusal_event),
     .refusal_cause  (refusal_cause),
--- a/rtl/granule/granule_registers.sv
+++ b/rtl/granule/granule_registers.sv
@@ -14,6 +14,7 @@
   output logic [COUNTER_W-1:0]      cfg_read_data,
 
   output logic [8*FREE_COUNT_W-1:0] class_limit,
+  input  logic [FREE_COUNT_W-1:0]   free_count,
 
   // counted events
   input  logic                      grant_event,
@@ -108,9 +109,12 @@
     assign counters[counter] = value;
   end
 
-  // counter read; 0x00 and unused addresses read zero
+  // counter read; 0x00 reads the free count, unused addresses read zero
   always_comb begin
     read_value = '0;
+    if (request_address == '0) begin
+      read_value = COUNTER_W'(free_count);
+    end
     for (int counter = 1; counter <= COUNTERS; counter++) begin
       if (request_address == CFG_ADDR_W'(counter)) begin
         read_value = counters[counter];
--- a/rtl/top/config_registers.sv
+++ b/rtl/top/config_registers.sv
@@ -45,7 +45,7 @@
     .q       (seed[63:32])
   );
 
-  gated_register #(.WIDTH(FREE_COUNT_W), .RESETTABLE(1'b1), .RESET_VALUE(12'd64)) u_low_threshold (
+  gated_register #(.WIDTH(FREE_COUNT_W), .RESETTABLE(1'b1), .RESET_VALUE(12'd96)) u_low_threshold (
     .clk     (clk),
     .rst_n   (rst_n),
     .scan_en (scan_en),
@@ -54,7 +54,7 @@
     .q       (low_threshold)
   );
 
-  gated_register #(.WIDTH(FREE_COUNT_W), .RESETTABLE(1'b1), .RESET_VALUE(12'd128)) u_high_threshold (
+  gated_register #(.WIDTH(FREE_COUNT_W), .RESETTABLE(1'b1), .RESET_VALUE(12'd192)) u_high_threshold (
     .clk     (clk),
     .rst_n   (rst_n),
     .scan_en (scan_en),
