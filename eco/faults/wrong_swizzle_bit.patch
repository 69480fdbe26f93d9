deliberate test bug: a protect packet takes its bit from req_swizzle[1] in place of req_swizzle[0].
It must make some run of make sim-eco fail.

--- a/build/vrf_eco/src/rtl/vrf_config_decoder.sv
+++ b/build/vrf_eco/src/rtl/vrf_config_decoder.sv
@@ -65,7 +65,7 @@
         end
         OPCODE_COUNT: count_next[packet_warp] = value_count;
         OPCODE_GATE: cg_enable_next = packet_value[3:0];
-        OPCODE_PROTECT: protect_next[packet_warp] = packet_value[0];
+        OPCODE_PROTECT: protect_next[packet_warp] = packet_value[1];
         default: ;
       endcase
     end
