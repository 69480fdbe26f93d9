--- a/rtl/vrf_config_decoder.sv
+++ b/rtl/vrf_config_decoder.sv
@@ -20,6 +20,7 @@
   localparam logic [1:0] OPCODE_BASE = 2'd0;
   localparam logic [1:0] OPCODE_COUNT = 2'd1;
   localparam logic [1:0] OPCODE_GATE = 2'd2;
+  localparam logic [1:0] OPCODE_PROTECT = 2'd3;
   localparam logic [5:0] COUNT_LIMIT = 6'd32;
 
   // NEXT TABLE
@@ -30,10 +31,12 @@
   logic [3:0][5:0] count_q;
   logic [3:0][5:0] room_q;
   logic [3:0] cg_enable_q;
+  logic [3:0] protect_q;
   logic [3:0][6:0] base_next;
   logic [3:0][5:0] count_next;
   logic [3:0][5:0] room_next;
   logic [3:0] cg_enable_next;
+  logic [3:0] protect_next;
   logic [5:0] value_room;
   logic [5:0] value_count;
 
@@ -45,6 +48,7 @@
     count_next = count_q;
     room_next = room_q;
     cg_enable_next = cg_enable_q;
+    protect_next = protect_q;
     if (!reset_n) begin
       for (int w = 0; w < 4; w++) begin
         base_next[w] = 7'(32 * w);
@@ -52,6 +56,7 @@
         room_next[w] = COUNT_LIMIT;
       end
       cg_enable_next = '1;
+      protect_next = '0;
     end else if (packet_valid) begin
       case (packet_opcode)
         OPCODE_BASE: begin
@@ -60,6 +65,7 @@
         end
         OPCODE_COUNT: count_next[packet_warp] = value_count;
         OPCODE_GATE: cg_enable_next = packet_value[3:0];
+        OPCODE_PROTECT: protect_next[packet_warp] = packet_value[0];
         default: ;
       endcase
     end
@@ -71,10 +77,23 @@
     count_q <= count_next;
     room_q <= room_next;
     cg_enable_q <= cg_enable_next;
+    protect_q <= protect_next;
   end
 
   assign cg_enable = cg_enable_q;
 
+  // WRITE PROTECT
+  // A write to a protected warp sees a count of zero, so the allocation
+  // check drops it and raises wb_error. The count is formed for each warp
+  // ahead of the lookup, so that wb_warp still meets only the lookup.
+  logic [3:0][5:0] write_count_next;
+
+  always_comb begin
+    for (int w = 0; w < 4; w++) begin
+      write_count_next[w] = protect_next[w] ? 6'd0 : count_next[w];
+    end
+  end
+
   // LOOKUP
   // The input registers take the table as it stands after this edge, so a
   // transfer that they take here already sees the packet now issuing.
@@ -82,7 +101,7 @@
   assign read_count = count_next[read_warp];
   assign read_room = room_next[read_warp];
   assign write_base = base_next[write_warp];
-  assign write_count = count_next[write_warp];
+  assign write_count = write_count_next[write_warp];
   assign write_room = room_next[write_warp];
 
 endmodule
