--- a/rtl/txc_pkg.sv
+++ b/rtl/txc_pkg.sv
@@ -63,7 +63,7 @@
   localparam logic [11:0] ADDR_ID = 12'h00C;
   localparam logic [11:0] ADDR_MATCH = 12'h100;
 
-  localparam logic [31:0] ID_VALUE = 32'h5458_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5458_4302;
   localparam logic [4:0] TIMEOUT_MIN = 5'd6;
   localparam logic [4:0] TIMEOUT_MAX = 5'd24;
   localparam logic [4:0] TIMEOUT_RESET = 5'd20;
--- a/rtl/txc_registers.sv
+++ b/rtl/txc_registers.sv
@@ -35,6 +35,7 @@
   logic [COUNTERS-1:0] counter_event;
   logic [COUNTERS-1:0] counter_clear;
   logic write_request;
+  logic clear_all;
   logic control_select;
   logic timeout_select;
   logic status_select;
@@ -64,6 +65,9 @@
     end
   end
 
+  // A CONTROL write with bit 16 set clears every counter
+  assign clear_all = write_request && control_select && reg_write_data[16];
+
   // Control and timeout
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
@@ -97,7 +101,7 @@
 
   // Count events, saturating, with a write clearing first
   for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
-    assign counter_clear[index] = write_request && counter_space && counter_index == 5'(index);
+    assign counter_clear[index] = clear_all || (write_request && counter_space && counter_index == 5'(index));
 
     always_ff @(posedge core_clk) begin
       if (!core_reset_n) begin
