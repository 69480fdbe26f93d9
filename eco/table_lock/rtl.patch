--- a/rtl/vrf_config_decoder.sv
+++ b/rtl/vrf_config_decoder.sv
@@ -39,10 +39,17 @@
   logic [3:0] protect_next;
   logic [5:0] value_room;
   logic [5:0] value_count;
+  logic table_issue;
 
   assign value_room = (packet_value > 7'd96) ? 6'(7'd0 - packet_value) : COUNT_LIMIT;
   assign value_count = packet_value[5] ? COUNT_LIMIT : packet_value[5:0];
 
+  // TABLE LOCK
+  // A base or count packet for a protected warp leaves the table as it is.
+  // The packet is judged by the protect bits as the packets accepted before
+  // it left them; gate and protect packets always issue.
+  assign table_issue = packet_valid && !(protect_q[packet_warp] && !packet_opcode[1]);
+
   always_comb begin
     base_next = base_q;
     count_next = count_q;
@@ -57,7 +64,7 @@
       end
       cg_enable_next = '1;
       protect_next = '0;
-    end else if (packet_valid) begin
+    end else if (table_issue) begin
       case (packet_opcode)
         OPCODE_BASE: begin
           base_next[packet_warp] = packet_value;
