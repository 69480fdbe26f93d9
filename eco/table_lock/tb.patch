--- a/tb/vrf_stimulus.sv
+++ b/tb/vrf_stimulus.sv
@@ -187,9 +187,13 @@
       end
     endfunction
 
-    // Packets back to the table after reset
+    // Packets back to the table after reset. Every warp is released first, because the base and
+    // count of a protected warp are locked.
     function void restore_table();
       for (int warp = 0; warp < WARPS; warp++) begin
+        push_cycle(packet_of(OPCODE_PROTECT, 2'(warp), 24'(0)), idle_write());
+      end
+      for (int warp = 0; warp < WARPS; warp++) begin
         push_cycle(packet_of(OPCODE_BASE, 2'(warp), 24'(32 * warp)), idle_write());
         push_cycle(packet_of(OPCODE_COUNT, 2'(warp), 24'(32)), idle_write());
       end
--- a/tb/vrf_tb.sv
+++ b/tb/vrf_tb.sv
@@ -998,12 +998,9 @@
       end
       run();
 
-      // quiet, then every row read back, and every warp free for the next phase
+      // quiet, then every row read back, which also frees every warp for the next phase
       idle($urandom_range(10, 30));
       check_all_rows(phase % 2);
-      for (int warp = 0; warp < WARPS; warp++) begin
-        stimulus.push_cycle(stimulus.packet_of(OPCODE_PROTECT, 2'(warp), 24'(0)), stimulus.idle_write());
-      end
     end
   endtask
 
@@ -1354,14 +1351,247 @@
     end
   endtask
 
-  // Random traffic with protect packets among the reads
+  // TABLE LOCK
+  // A base above 96 leaves the warp fewer than 32 rows before row 127. The base chosen here puts
+  // the given register past row 127, so a read of it fails if the base or its room was applied,
+  // and returns the old row if both were ignored.
+  function automatic int high_base(int register_number);
+    return 128 - $urandom_range(1, register_number);
+  endfunction
+
+  function automatic request_t base_packet(bit [1:0] warp, int base);
+    return stimulus.packet_of(OPCODE_BASE, warp, 24'(base));
+  endfunction
+
+  function automatic request_t count_packet(bit [1:0] warp, int count);
+    return stimulus.packet_of(OPCODE_COUNT, warp, 24'(count));
+  endfunction
+
+  function automatic request_t read_plain(bit [1:0] warp, int register_number);
+    return stimulus.read_of(warp, 5'(register_number), IDENTITY_SWIZZLE, 0);
+  endfunction
+
+  function automatic void expect_read_error(int read_edge, string what);
+    if (!read_error.exists(read_edge)) begin
+      fail($sformatf("%s: no response for the read accepted at edge %0d", what, read_edge));
+    end else if (read_error[read_edge] !== 1'b1) begin
+      fail($sformatf("%s: read accepted at edge %0d gave no rsp_error", what, read_edge));
+    end
+  endfunction
+
+  // Base and count packets to a protected warp and to a free one, for each warp. The request
+  // after each packet names a warp with the other protect bit, so a lock that looked up the wrong
+  // warp would show.
+  task automatic lock_each_warp();
+    bit [1:0] other;
+    int old_count;
+    int register_number;
+    int outside;
+    int other_register;
+    int other_outside;
+    int base;
+    int edges [13];
+    bit [DATA_BITS-1:0] kept;
+    bit [DATA_BITS-1:0] other_data;
+    bit [DATA_BITS-1:0] later;
+    bit [DATA_BITS-1:0] last;
+
+    for (int warp = 0; warp < WARPS; warp++) begin
+      other = 2'(warp + 1 + $urandom_range(2));
+      old_count = $urandom_range(8, 24);
+      register_number = $urandom_range(1, old_count - 1);
+      outside = $urandom_range(old_count, 31);
+      other_register = $urandom_range(31);
+      other_outside = $urandom_range(register_number + 1, 31);
+      base = high_base(register_number);
+      kept = stimulus.random_data();
+      other_data = stimulus.random_data();
+      later = stimulus.random_data();
+      last = stimulus.random_data();
+
+      // free warp
+      stimulus.restore_table();
+      stimulus.push_cycle(stimulus.idle_request(), stimulus.write_of(2'(warp), 5'(register_number), kept, '1));
+      stimulus.push_cycle(stimulus.idle_request(), stimulus.write_of(other, 5'(other_register), other_data, '1));
+      stimulus.push_cycle(count_packet(2'(warp), old_count), stimulus.idle_write());
+      step(read_plain(2'(warp), outside), stimulus.idle_write(), edges[0]);
+      step(read_plain(2'(warp), register_number), stimulus.idle_write(), edges[1]);
+
+      // protected, beside a free warp
+      stimulus.push_cycle(protect_packet(2'(warp), 1), stimulus.idle_write());
+      stimulus.push_cycle(base_packet(2'(warp), base), stimulus.idle_write());
+      step(read_plain(other, other_register), stimulus.idle_write(), edges[2]);
+      stimulus.push_cycle(count_packet(2'(warp), 32), stimulus.idle_write());
+      step(read_plain(other, other_register), stimulus.idle_write(), edges[3]);
+      stimulus.push_cycle(base_packet(other, 32 * warp), stimulus.idle_write());
+      step(read_plain(2'(warp), register_number), stimulus.write_of(2'(warp), 5'(register_number), stimulus.random_data(), '1), edges[4]);
+      stimulus.push_cycle(count_packet(other, register_number + 1), stimulus.idle_write());
+      step(read_plain(2'(warp), outside), stimulus.idle_write(), edges[5]);
+      step(read_plain(other, register_number), stimulus.idle_write(), edges[6]);
+      step(read_plain(other, other_outside), stimulus.idle_write(), edges[7]);
+
+      // released, still on the old allocation until packets move it
+      stimulus.push_cycle(protect_packet(2'(warp), 0), stimulus.idle_write());
+      step(read_plain(2'(warp), outside), stimulus.write_of(2'(warp), 5'(register_number), later, '1), edges[8]);
+      step(read_plain(2'(warp), register_number), stimulus.write_of(2'(warp), 5'(outside), stimulus.random_data(), '1), edges[9]);
+      step(read_plain(other, register_number), stimulus.idle_write(), edges[10]);
+      stimulus.push_cycle(count_packet(2'(warp), 32), stimulus.idle_write());
+      step(read_plain(2'(warp), outside), stimulus.write_of(2'(warp), 5'(outside), last, '1), edges[11]);
+      stimulus.push_cycle(base_packet(2'(warp), base), stimulus.idle_write());
+      step(read_plain(2'(warp), register_number), stimulus.write_of(2'(warp), 5'(register_number), stimulus.random_data(), '1), edges[12]);
+      stimulus.restore_table();
+      stimulus.push_idle(LATENCY + 2);
+      run();
+
+      expect_read_error(edges[0], "read past a count set while free");
+      expect_read(edges[1], kept, "read inside a count set while free");
+      expect_read(edges[2], other_data, "read of the free warp after an ignored base packet");
+      expect_read(edges[3], other_data, "read of the free warp after an ignored count packet");
+      expect_read(edges[4], kept, "read of the protected warp after ignored base and count packets");
+      expect_pulse(edges[4], 1, "write to the protected warp");
+      expect_read_error(edges[5], "read of the protected warp past its old count");
+      expect_read(edges[6], kept, "read of the free warp through the base it took while another was protected");
+      expect_read_error(edges[7], "read of the free warp past the count it took while another was protected");
+      expect_read_error(edges[8], "read past the old count after release");
+      expect_pulse(edges[8], 0, "write inside the old allocation after release");
+      expect_read(edges[9], later, "read of the old row after release");
+      expect_pulse(edges[9], 1, "write past the old count after release");
+      expect_read(edges[10], later, "read of that row through the free warp");
+      expect_read(edges[11], last, "read after a count packet that applied on release");
+      expect_pulse(edges[11], 0, "write after a count packet that applied on release");
+      expect_read_error(edges[12], "read after a base packet above 96 that applied on release");
+      expect_pulse(edges[12], 1, "write after a base packet above 96 that applied on release");
+    end
+  endtask
+
+  // The packet rule for base and count packets. Each pair below is accepted at two edges in a row,
+  // and the read after it tells whether the base or count packet applied.
+  task automatic lock_edges();
+    int register_number;
+    int short_count;
+    int base;
+    int edges [6];
+    bit [DATA_BITS-1:0] kept;
+
+    for (int warp = 0; warp < WARPS; warp++) begin
+      register_number = $urandom_range(1, 31);
+      short_count = $urandom_range(register_number);
+      base = high_base(register_number);
+      kept = stimulus.random_data();
+      stimulus.restore_table();
+      stimulus.push_cycle(stimulus.idle_request(), stimulus.write_of(2'(warp), 5'(register_number), kept, '1));
+
+      // protect, then base: ignored
+      stimulus.push_cycle(protect_packet(2'(warp), 1), stimulus.idle_write());
+      stimulus.push_cycle(base_packet(2'(warp), base), stimulus.idle_write());
+      step(read_plain(2'(warp), register_number), stimulus.idle_write(), edges[0]);
+
+      // release, then count: applied
+      stimulus.push_cycle(protect_packet(2'(warp), 0), stimulus.idle_write());
+      stimulus.push_cycle(count_packet(2'(warp), short_count), stimulus.idle_write());
+      step(read_plain(2'(warp), register_number), stimulus.idle_write(), edges[1]);
+
+      // count, then protect: applied
+      stimulus.push_cycle(count_packet(2'(warp), 32), stimulus.idle_write());
+      stimulus.push_cycle(protect_packet(2'(warp), 1), stimulus.idle_write());
+      step(read_plain(2'(warp), register_number), stimulus.idle_write(), edges[2]);
+
+      // release and protect again, then count: ignored
+      stimulus.push_cycle(protect_packet(2'(warp), 0), stimulus.idle_write());
+      stimulus.push_cycle(protect_packet(2'(warp), 1), stimulus.idle_write());
+      stimulus.push_cycle(count_packet(2'(warp), short_count), stimulus.idle_write());
+      step(read_plain(2'(warp), register_number), stimulus.idle_write(), edges[3]);
+
+      // release, then base: applied
+      stimulus.push_cycle(protect_packet(2'(warp), 0), stimulus.idle_write());
+      stimulus.push_cycle(base_packet(2'(warp), base), stimulus.idle_write());
+      step(read_plain(2'(warp), register_number), stimulus.idle_write(), edges[4]);
+
+      // base, then protect: applied
+      stimulus.push_cycle(base_packet(2'(warp), 32 * warp), stimulus.idle_write());
+      stimulus.push_cycle(protect_packet(2'(warp), 1), stimulus.idle_write());
+      step(read_plain(2'(warp), register_number), stimulus.idle_write(), edges[5]);
+      stimulus.push_cycle(protect_packet(2'(warp), 0), stimulus.idle_write());
+      stimulus.push_idle(LATENCY + 2);
+      run();
+
+      expect_read(edges[0], kept, "base packet one edge after protect");
+      expect_read_error(edges[1], "count packet one edge after release");
+      expect_read(edges[2], kept, "count packet one edge before protect");
+      expect_read(edges[3], kept, "count packet one edge after protect");
+      expect_read_error(edges[4], "base packet one edge after release");
+      expect_read(edges[5], kept, "base packet one edge before protect");
+    end
+  endtask
+
+  // A reset of 1 to 3 cycles loads the reset table into a protected warp whose table was moved and
+  // then locked. After it the warp is free, so its packets apply again.
+  task automatic lock_across_reset();
+    int register_number;
+    int short_count;
+    int base;
+    int length;
+    int locked_edge;
+    int edges [6];
+    bit [DATA_BITS-1:0] kept;
+    bit [DATA_BITS-1:0] after;
+
+    for (int round = 0; round < 3 * WARPS; round++) begin
+      bit [1:0] warp;
+      warp = 2'(round);
+      length = 1 + round / WARPS;
+      register_number = $urandom_range(1, 31);
+      short_count = $urandom_range(register_number);
+      base = high_base(register_number);
+      kept = stimulus.random_data();
+      after = stimulus.random_data();
+
+      stimulus.restore_table();
+      stimulus.push_cycle(stimulus.idle_request(), stimulus.write_of(warp, 5'(register_number), kept, '1));
+      stimulus.push_cycle(base_packet(warp, base), stimulus.idle_write());
+      stimulus.push_cycle(count_packet(warp, short_count), stimulus.idle_write());
+      stimulus.push_cycle(protect_packet(warp, 1), stimulus.idle_write());
+      stimulus.push_cycle(base_packet(warp, 32 * warp), stimulus.idle_write());
+      stimulus.push_cycle(count_packet(warp, 32), stimulus.idle_write());
+      step(read_plain(warp, register_number), stimulus.idle_write(), locked_edge);
+      idle(LATENCY + 2);
+
+      reset_for(length);
+      step(read_plain(warp, register_number), stimulus.idle_write(), edges[0]);
+      stimulus.push_cycle(base_packet(warp, base), stimulus.idle_write());
+      step(read_plain(warp, register_number), stimulus.idle_write(), edges[1]);
+      stimulus.push_cycle(base_packet(warp, 32 * warp), stimulus.idle_write());
+      step(read_plain(warp, register_number), stimulus.idle_write(), edges[2]);
+      stimulus.push_cycle(count_packet(warp, short_count), stimulus.idle_write());
+      step(read_plain(warp, register_number), stimulus.write_of(warp, 5'(register_number), stimulus.random_data(), '1), edges[3]);
+      stimulus.push_cycle(count_packet(warp, 32), stimulus.idle_write());
+      step(read_plain(warp, register_number), stimulus.write_of(warp, 5'(register_number), after, '1), edges[4]);
+      stimulus.push_idle(LATENCY + 2);
+      run();
+
+      if (edges[0] != reset_edge + length + 1) begin
+        fail($sformatf("read offered while rst_n rose accepted at edge %0d, expected %0d", edges[0], reset_edge + length + 1));
+      end
+      expect_read_error(locked_edge, "read of the locked warp before reset");
+      expect_read(edges[0], kept, "read of the locked warp at the first edge after reset");
+      expect_read_error(edges[1], "read after a base packet above 96 after reset");
+      expect_read(edges[2], kept, "read after a base packet back after reset");
+      expect_read_error(edges[3], "read after a count packet after reset");
+      expect_pulse(edges[3], 1, "write after a count packet after reset");
+      expect_read(edges[4], after, "read after the count packet back after reset");
+      expect_pulse(edges[4], 0, "write after the count packet back after reset");
+    end
+  endtask
+
+  // Random traffic with protect, base and count packets among the reads
   task automatic protect_random();
     request_t request;
     for (int cycle = 0; cycle < 600; cycle++) begin
       case ($urandom_range(19))
         0, 1: request = stimulus.packet_of(OPCODE_PROTECT, 2'($urandom()), 24'($urandom()));
         2: request = stimulus.packet_of(OPCODE_COUNT, 2'($urandom()), 24'(($urandom_range(3) == 0) ? $urandom_range(40) : 32));
-        3: request = stimulus.idle_request();
+        3: request = stimulus.packet_of(OPCODE_BASE, 2'($urandom()), 24'(($urandom_range(3) == 0) ? $urandom_range(127) : 32 * $urandom_range(3)));
+        4: request = stimulus.idle_request();
         default: request = stimulus.random_read(32);
       endcase
       stimulus.push_cycle(request, ($urandom_range(9) < 8) ? stimulus.random_write(32) : stimulus.idle_write());
@@ -1390,6 +1620,9 @@
     protect_zero_mask();
     protect_rows_kept();
     protect_across_reset();
+    lock_each_warp();
+    lock_edges();
+    lock_across_reset();
     protect_random();
     stimulus.push_idle(LATENCY + 2);
     run();
@@ -1397,6 +1630,9 @@
     if (model.write_protected == 0) begin
       fail("no write was dropped for protection");
     end
+    if (model.packets_locked == 0) begin
+      fail("no base or count packet was locked");
+    end
   endtask
 
   // MAIN
@@ -1515,8 +1751,8 @@
       $display("FIGURE read_latency_cycles %0d", maximum_latency);
     end
     $display("FIGURE cycles %0d", edge_number);
-    $display("%0d reads (%0d errors), %0d writes (%0d dropped, %0d protected), %0d packets, %0d responses, %0d wb_error pulses, %0d refused offers, latency up to %0d",
-             model.reads, model.read_errors, model.writes, model.write_errors, model.write_protected, model.packets,
+    $display("%0d reads (%0d errors), %0d writes (%0d dropped, %0d protected), %0d packets (%0d locked), %0d responses, %0d wb_error pulses, %0d refused offers, latency up to %0d",
+             model.reads, model.read_errors, model.writes, model.write_errors, model.write_protected, model.packets, model.packets_locked,
              responses_seen, error_pulses_seen, refused_offers, maximum_latency);
     if (failures == 0) begin
       $display("BENCH PASS");
