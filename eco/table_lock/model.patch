--- a/model/vrf_model.sv
+++ b/model/vrf_model.sv
@@ -106,6 +106,7 @@
     int write_errors;
     int write_protected;
     int packets;
+    int packets_locked;
 
     function new(int depth);
       merge_depth = depth;
@@ -121,6 +122,7 @@
       write_errors = 0;
       write_protected = 0;
       packets = 0;
+      packets_locked = 0;
     endfunction
 
     function void reset_table();
@@ -255,8 +257,15 @@
     endfunction
 
     // CONFIGURATION PACKETS
+    // A base or count packet for a protected warp is ignored. locate derives the room from base,
+    // so the room needs no lock of its own here.
     function void apply_packet(request_t request);
       packets++;
+      if ((request.register_number[1:0] == OPCODE_BASE || request.register_number[1:0] == OPCODE_COUNT)
+          && protect[request.warp]) begin
+        packets_locked++;
+        return;
+      end
       case (request.register_number[1:0])
         OPCODE_BASE: base[request.warp] = request.swizzle[6:0];
         OPCODE_COUNT: count[request.warp] = (request.swizzle[5:0] > 6'(COUNT_LIMIT)) ? 6'(COUNT_LIMIT) : request.swizzle[5:0];
