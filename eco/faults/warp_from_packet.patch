deliberate test bug: the write's protect lookup indexed by packet_warp in place of write_warp.
It must make some run of make sim-eco fail.

--- a/build/vrf_eco/src/rtl/vrf_config_decoder.sv
+++ b/build/vrf_eco/src/rtl/vrf_config_decoder.sv
@@ -101,7 +101,7 @@
   assign read_count = count_next[read_warp];
   assign read_room = room_next[read_warp];
   assign write_base = base_next[write_warp];
-  assign write_count = write_count_next[write_warp];
+  assign write_count = write_count_next[packet_warp];
   assign write_room = room_next[write_warp];
 
 endmodule
