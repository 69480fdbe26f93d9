deliberate test bug: the protect bits are not cleared by reset.
It must make some run of make sim-eco fail.

--- a/build/vrf_eco/src/rtl/vrf_config_decoder.sv
+++ b/build/vrf_eco/src/rtl/vrf_config_decoder.sv
@@ -56,7 +56,6 @@
         room_next[w] = COUNT_LIMIT;
       end
       cg_enable_next = '1;
-      protect_next = '0;
     end else if (packet_valid) begin
       case (packet_opcode)
         OPCODE_BASE: begin
