deliberate test bug: the lock takes the protect bits through one more register, so a packet is judged one packet late.
It must make some run of make sim-meco fail.

--- a/build/vrf_meco/src/rtl/vrf_config_decoder.sv
+++ b/build/vrf_meco/src/rtl/vrf_config_decoder.sv
@@ -48,7 +48,13 @@
   // A base or count packet for a protected warp leaves the table as it is.
   // The packet is judged by the protect bits as the packets accepted before
   // it left them; gate and protect packets always issue.
-  assign table_issue = packet_valid && !(protect_q[packet_warp] && !packet_opcode[1]);
+  logic [3:0] protect_late_q;
+
+  always_ff @(posedge clk) begin
+    protect_late_q <= protect_q;
+  end
+
+  assign table_issue = packet_valid && !(protect_late_q[packet_warp] && !packet_opcode[1]);
 
   always_comb begin
     base_next = base_q;
