deliberate test bug: the table lock looks up the protect bit by read_warp in place of packet_warp.
It must make some run of make sim-meco fail.

--- a/build/vrf_meco/src/rtl/vrf_config_decoder.sv
+++ b/build/vrf_meco/src/rtl/vrf_config_decoder.sv
@@ -48,7 +48,7 @@
   // A base or count packet for a protected warp leaves the table as it is.
   // The packet is judged by the protect bits as the packets accepted before
   // it left them; gate and protect packets always issue.
-  assign table_issue = packet_valid && !(protect_q[packet_warp] && !packet_opcode[1]);
+  assign table_issue = packet_valid && !(protect_q[read_warp] && !packet_opcode[1]);
 
   always_comb begin
     base_next = base_q;
