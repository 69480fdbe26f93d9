deliberate test bug: the lock also holds a protected warp's base, count and room against reset.
It must make some run of make sim-meco fail.

--- a/build/vrf_meco/src/rtl/vrf_config_decoder.sv
+++ b/build/vrf_meco/src/rtl/vrf_config_decoder.sv
@@ -58,9 +58,11 @@
     protect_next = protect_q;
     if (!reset_n) begin
       for (int w = 0; w < 4; w++) begin
-        base_next[w] = 7'(32 * w);
-        count_next[w] = COUNT_LIMIT;
-        room_next[w] = COUNT_LIMIT;
+        if (!protect_q[w]) begin
+          base_next[w] = 7'(32 * w);
+          count_next[w] = COUNT_LIMIT;
+          room_next[w] = COUNT_LIMIT;
+        end
       end
       cg_enable_next = '1;
       protect_next = '0;
