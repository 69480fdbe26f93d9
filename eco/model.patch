--- a/model/vrf_model.sv
+++ b/model/vrf_model.sv
@@ -12,7 +12,7 @@
   localparam logic [1:0] OPCODE_BASE = 2'd0;
   localparam logic [1:0] OPCODE_COUNT = 2'd1;
   localparam logic [1:0] OPCODE_GATE = 2'd2;
-  localparam logic [1:0] OPCODE_NONE = 2'd3;
+  localparam logic [1:0] OPCODE_PROTECT = 2'd3;
 
   // Reads and configuration packets share the request channel.
   typedef struct {
@@ -83,6 +83,7 @@
     bit [6:0] base [WARPS];
     bit [5:0] count [WARPS];
     bit [3:0] gate_enable;
+    bit protect [WARPS];
     history_t history [$];
 
     // EXPECTED OUTPUTS
@@ -103,6 +104,7 @@
     int read_errors;
     int writes;
     int write_errors;
+    int write_protected;
     int packets;
 
     function new(int depth);
@@ -117,6 +119,7 @@
       read_errors = 0;
       writes = 0;
       write_errors = 0;
+      write_protected = 0;
       packets = 0;
     endfunction
 
@@ -124,6 +127,7 @@
       for (int warp = 0; warp < WARPS; warp++) begin
         base[warp] = 7'(32 * warp);
         count[warp] = 6'(COUNT_LIMIT);
+        protect[warp] = 0;
       end
       gate_enable = 4'hF;
     endfunction
@@ -135,6 +139,11 @@
       return (int'(register_number) >= int'(count[warp])) || (row > ROWS - 1);
     endfunction
 
+    // A write to a protected warp is dropped like one with an allocation error.
+    function bit dropped(bit [1:0] warp, bit [4:0] register_number, output int row);
+      return locate(warp, register_number, row) || protect[warp];
+    endfunction
+
     // One edge. The write goes first, so a read of the same row sees it, and both use the table
     // as it was before any packet accepted at this edge. Then the input stage moves.
     function void accept(int edge_number, request_t request, write_t write);
@@ -154,7 +163,7 @@
       slot.first_cycle = 1;
 
       if (write.valid) begin
-        slot.write_legal = !locate(write.warp, write.register_number, row);
+        slot.write_legal = !dropped(write.warp, write.register_number, row);
         slot.write_row = row;
         if (apply_write(edge_number, write)) begin
           pulse.accept_edge = edge_number;
@@ -186,8 +195,9 @@
       int row;
       history_t entry;
 
-      if (locate(write.warp, write.register_number, row)) begin
+      if (dropped(write.warp, write.register_number, row)) begin
         write_errors++;
+        write_protected += protect[write.warp];
         return 1;
       end
 
@@ -251,7 +261,7 @@
         OPCODE_BASE: base[request.warp] = request.swizzle[6:0];
         OPCODE_COUNT: count[request.warp] = (request.swizzle[5:0] > 6'(COUNT_LIMIT)) ? 6'(COUNT_LIMIT) : request.swizzle[5:0];
         OPCODE_GATE: gate_enable = request.swizzle[3:0];
-        default: ;
+        OPCODE_PROTECT: protect[request.warp] = request.swizzle[0];
       endcase
     endfunction
 
