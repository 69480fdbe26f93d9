deliberate test bug: reads of a protected warp get a count of zero too, so they answer with rsp_error.
It must make some run of make sim-eco fail.

--- a/build/vrf_eco/src/rtl/vrf_config_decoder.sv
+++ b/build/vrf_eco/src/rtl/vrf_config_decoder.sv
@@ -98,7 +98,7 @@
   // The input registers take the table as it stands after this edge, so a
   // transfer that they take here already sees the packet now issuing.
   assign read_base = base_next[read_warp];
-  assign read_count = count_next[read_warp];
+  assign read_count = write_count_next[read_warp];
   assign read_room = room_next[read_warp];
   assign write_base = base_next[write_warp];
   assign write_count = write_count_next[write_warp];
