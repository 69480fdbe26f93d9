deliberate test bug: the room keeps the packet's enable, so a locked base packet still sets the room of a protected warp.
It must make some run of make sim-meco fail.

--- a/build/vrf_meco/src/rtl/vrf_config_decoder.sv
+++ b/build/vrf_meco/src/rtl/vrf_config_decoder.sv
@@ -68,7 +68,6 @@
       case (packet_opcode)
         OPCODE_BASE: begin
           base_next[packet_warp] = packet_value;
-          room_next[packet_warp] = value_room;
         end
         OPCODE_COUNT: count_next[packet_warp] = value_count;
         OPCODE_GATE: cg_enable_next = packet_value[3:0];
@@ -76,6 +75,9 @@
         default: ;
       endcase
     end
+    if (reset_n && packet_valid && packet_opcode == OPCODE_BASE) begin
+      room_next[packet_warp] = value_room;
+    end
   end
 
   // TABLE
