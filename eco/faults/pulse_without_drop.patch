deliberate test bug: a write with a count of zero, which every protected write has, still issues and commits while wb_error pulses.
It must make some run of make sim-eco fail.

--- a/build/vrf_eco/src/rtl/vrf_request_pipe.sv
+++ b/build/vrf_eco/src/rtl/vrf_request_pipe.sv
@@ -206,7 +206,7 @@
 
   assign write_row = write_address_q.base + ROW_BITS'(write_address_q.register_number);
   assign write_error = outside(write_address_q.register_number, write_address_q.count, write_address_q.room);
-  assign write_issue = write_valid_q && !write_error;
+  assign write_issue = write_valid_q && (!write_error || write_address_q.count == '0);
   assign write_data = write_data_q;
   assign write_mask = write_mask_q;
 
