deliberate test bug: the write's lookup takes protect_q, so it misses the protect packet that issues in the same cycle.
It must make some run of make sim-eco fail.

--- a/build/vrf_eco/src/rtl/vrf_config_decoder.sv
+++ b/build/vrf_eco/src/rtl/vrf_config_decoder.sv
@@ -90,7 +90,7 @@
 
   always_comb begin
     for (int w = 0; w < 4; w++) begin
-      write_count_next[w] = protect_next[w] ? 6'd0 : count_next[w];
+      write_count_next[w] = protect_q[w] ? 6'd0 : count_next[w];
     end
   end
 
