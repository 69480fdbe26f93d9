deliberate test bug: a dropped write with a count of zero, which every protected write has, gives no wb_error pulse.
It must make some run of make sim-eco fail.

--- a/build/vrf_eco/src/rtl/vrf_request_pipe.sv
+++ b/build/vrf_eco/src/rtl/vrf_request_pipe.sv
@@ -356,7 +356,7 @@
   logic wb_error_q;
 
   always_ff @(posedge clk) begin
-    wb_error_q <= rst_n && control_reset_n && write_valid_q && write_error;
+    wb_error_q <= rst_n && control_reset_n && write_valid_q && write_error && write_address_q.count != '0;
   end
 
   assign wb_error = wb_error_q;
