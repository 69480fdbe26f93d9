deliberate test bug: the write's protect lookup always takes the count of warp 0.
It must make some run of make sim-eco fail.

--- a/build/vrf_eco/src/rtl/vrf_config_decoder.sv
+++ b/build/vrf_eco/src/rtl/vrf_config_decoder.sv
@@ -101,7 +101,7 @@
   assign read_count = count_next[read_warp];
   assign read_room = room_next[read_warp];
   assign write_base = base_next[write_warp];
-  assign write_count = write_count_next[write_warp];
+  assign write_count = write_count_next[0];
   assign write_room = room_next[write_warp];
 
 endmodule
