diff --git a/rtl/rack_config_unit.sv b/rtl/rack_config_unit.sv
index ce68d4d..0e893ef 100644
--- a/rtl/rack_config_unit.sv
+++ b/rtl/rack_config_unit.sv
@@ -22,6 +22,7 @@ module rack_config_unit
 );
 
   logic [15:0] malformed_count;
+  logic count_clear;
   logic [1:0] increment;
   logic [16:0] sum;
   logic waiting;
@@ -45,11 +46,14 @@ module rack_config_unit
   end
 
   // malformed inputs, saturating
+  // A write of the slice register clears the count, and malformed inputs
+  // found in the same cycle are not counted.
+  assign count_clear = request_valid && request_slice_reg && request_write;
   assign increment = {1'b0, malformed_events[0]} + {1'b0, malformed_events[1]} + {1'b0, malformed_events[2]};
   assign sum = {1'b0, malformed_count} + 17'(increment);
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || count_clear) begin
       malformed_count <= '0;
     end else if (sum[16]) begin
       malformed_count <= '1;
