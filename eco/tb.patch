--- a/tb/vrf_stimulus.sv
+++ b/tb/vrf_stimulus.sv
@@ -66,7 +66,7 @@
         OPCODE_BASE: request.swizzle = {noise[23:7], value[6:0]};
         OPCODE_COUNT: request.swizzle = {noise[23:6], value[5:0]};
         OPCODE_GATE: request.swizzle = {noise[23:4], value[3:0]};
-        default: request.swizzle = noise;
+        default: request.swizzle = {noise[23:1], value[0]};
       endcase
       return request;
     endfunction
--- a/tb/vrf_tb.sv
+++ b/tb/vrf_tb.sv
@@ -103,6 +103,12 @@
   realtime window_start_ns;        // steady traffic, for the power window
   realtime window_end_ns;
 
+  // PROTECT RECORDS
+  bit recording;
+  bit error_sampled [int];         // edges that sampled wb_error high
+  bit [DATA_BITS-1:0] read_data [int];   // response data by acceptance edge
+  bit read_error [int];
+
   // CLOCK
   initial begin
     real clock_period_ns;
@@ -181,6 +187,10 @@
       end else begin
         expected = model.responses.pop_front();
         latency = edge_number - expected.accept_edge;
+        if (recording) begin
+          read_data[expected.accept_edge] = rsp_data;
+          read_error[expected.accept_edge] = rsp_error;
+        end
         if (latency > maximum_latency) begin
           maximum_latency = latency;
         end
@@ -218,6 +228,7 @@
     // write errors
     if (wb_error === 1'b1) begin
       error_pulses_seen++;
+      error_sampled[edge_number] = 1;
       if (model.pulses.size() == 0) begin
         fail("wb_error with no dropped write");
       end else begin
@@ -722,7 +733,8 @@
             request = stimulus.packet_of(OPCODE_COUNT, 2'($urandom()), 24'(value));
           end
           4: request = stimulus.packet_of(OPCODE_GATE, 2'($urandom()), 24'($urandom()));
-          default: request = stimulus.packet_of(OPCODE_NONE, 2'($urandom()), 24'($urandom()));
+          // One protect packet in four sets the bit, so that most writes of this test still land.
+          default: request = stimulus.packet_of(OPCODE_PROTECT, 2'($urandom()), 24'($urandom_range(3) == 0));
         endcase
       end else if ($urandom_range(99) < 85) begin
         request = stimulus.random_read(32);
@@ -780,7 +792,7 @@
       stimulus.push_cycle(stimulus.read_row(row, IDENTITY_SWIZZLE, 1), stimulus.write_row((row + 5) % ROWS, stimulus.random_data(), stimulus.pattern_mask()));
       stimulus.push_cycle(stimulus.idle_request(), stimulus.idle_write());
       stimulus.push_cycle(stimulus.read_row((row + 5) % ROWS, stimulus.random_swizzle(), 0), stimulus.idle_write());
-      stimulus.push_cycle(stimulus.packet_of(OPCODE_NONE, 2'($urandom()), 24'($urandom())), stimulus.write_row(row, stimulus.random_data(), stimulus.pattern_mask()));
+      stimulus.push_cycle(stimulus.packet_of(OPCODE_PROTECT, 2'($urandom()), 24'($urandom_range(3) == 0)), stimulus.write_row(row, stimulus.random_data(), stimulus.pattern_mask()));
       stimulus.push_cycle(stimulus.read_row(row, stimulus.random_swizzle(), 0), stimulus.idle_write());
       stimulus.push_idle(12);
     end
@@ -957,7 +969,7 @@
             end
             1: request = stimulus.packet_of(OPCODE_COUNT, 2'($urandom()), 24'(($urandom_range(3) == 0) ? $urandom_range(63) : 32));
             2: request = stimulus.packet_of(OPCODE_GATE, 2'($urandom()), 24'($urandom()));
-            default: request = stimulus.packet_of(OPCODE_NONE, 2'($urandom()), 24'($urandom()));
+            default: request = stimulus.packet_of(OPCODE_PROTECT, 2'($urandom()), 24'($urandom_range(3) == 0));
           endcase
         end else if ($urandom_range(99) < read_percent) begin
           request = stimulus.random_read(32);
@@ -986,9 +998,12 @@
       end
       run();
 
-      // quiet, then every row read back
+      // quiet, then every row read back, and every warp free for the next phase
       idle($urandom_range(10, 30));
       check_all_rows(phase % 2);
+      for (int warp = 0; warp < WARPS; warp++) begin
+        stimulus.push_cycle(stimulus.packet_of(OPCODE_PROTECT, 2'(warp), 24'(0)), stimulus.idle_write());
+      end
     end
   endtask
 
@@ -1009,6 +1024,381 @@
     run();
   endtask
 
+  // PROTECT TEST
+  // Every case is checked by the model, and again by the wb_error edges and the read data that
+  // it expects, so that a model that shared a fault with the design would still fail here.
+  // The edges assume that every offer is taken at once, as at MERGE_DEPTH 4 or more.
+  function automatic request_t protect_packet(bit [1:0] warp, bit value);
+    request_t request;
+    request = stimulus.packet_of(OPCODE_PROTECT, warp, 24'(value));
+    // The ignored bits are set opposite to bit 0, so a decoder that takes another bit fails.
+    request.swizzle[23:1] = {23{!value}};
+    return request;
+  endfunction
+
+  // One cycle, and the edge at which it was accepted
+  task automatic step(request_t request, write_t write, output int accept_edge);
+    stimulus.push_cycle(request, write);
+    run();
+    accept_edge = edge_number;
+  endtask
+
+  function automatic void expect_pulse(int write_edge, bit dropped, string what);
+    if (error_sampled.exists(write_edge + ERROR_DELAY) != dropped) begin
+      fail($sformatf("%s: write accepted at edge %0d %s", what, write_edge,
+                     dropped ? "gave no wb_error" : "gave wb_error"));
+    end
+  endfunction
+
+  // Reads with the identity swizzle in thread layout, so the response is the stored row
+  function automatic void expect_read(int read_edge, bit [DATA_BITS-1:0] data, string what);
+    if (!read_data.exists(read_edge)) begin
+      fail($sformatf("%s: no response for the read accepted at edge %0d", what, read_edge));
+    end else if (read_error[read_edge] !== 1'b0 || read_data[read_edge] !== data) begin
+      fail($sformatf("%s: read accepted at edge %0d returned other data (rsp_error %b)", what, read_edge,
+                     read_error[read_edge]));
+    end
+  endfunction
+
+  task automatic protect_each_warp();
+    int register_number;
+    int edges [8];
+    bit [1:0] other_warp;
+    bit [DATA_BITS-1:0] kept;
+    bit [DATA_BITS-1:0] other;
+    bit [DATA_BITS-1:0] after;
+    request_t request;
+
+    for (int warp = 0; warp < WARPS; warp++) begin
+      register_number = $urandom_range(31);
+      other_warp = 2'(warp + 1 + $urandom_range(2));
+      kept = stimulus.random_data();
+      other = stimulus.random_data();
+      after = stimulus.random_data();
+      step(stimulus.idle_request(), stimulus.write_of(2'(warp), 5'(register_number), kept, '1), edges[0]);
+      stimulus.push_cycle(protect_packet(2'(warp), 1), stimulus.idle_write());
+      step(stimulus.read_of(2'(warp), 5'(register_number), IDENTITY_SWIZZLE, 0),
+           stimulus.write_of(2'(warp), 5'(register_number), stimulus.random_data(), '1), edges[1]);
+      step(stimulus.read_of(2'(warp), 5'(register_number), IDENTITY_SWIZZLE, 0),
+           stimulus.write_of(other_warp, 5'(register_number), other, '1), edges[2]);
+      step(stimulus.read_of(other_warp, 5'(register_number), IDENTITY_SWIZZLE, 0),
+           stimulus.write_of(2'(warp), 5'(register_number), stimulus.random_data(), '1), edges[3]);
+      stimulus.push_cycle(protect_packet(2'(warp), 0), stimulus.idle_write());
+      step(stimulus.read_of(2'(warp), 5'(register_number), IDENTITY_SWIZZLE, 0),
+           stimulus.write_of(2'(warp), 5'(register_number), after, '1), edges[4]);
+      step(stimulus.read_of(2'(warp), 5'(register_number), IDENTITY_SWIZZLE, 0), stimulus.idle_write(), edges[5]);
+      idle(LATENCY + 2);
+
+      expect_pulse(edges[0], 0, "write before protect");
+      expect_pulse(edges[1], 1, "write to the protected warp");
+      expect_pulse(edges[2], 0, "write to another warp");
+      expect_pulse(edges[3], 1, "write to the protected warp beside a read of another");
+      expect_pulse(edges[4], 0, "write after unprotect");
+      expect_read(edges[1], kept, "read at the edge of a protected write");
+      expect_read(edges[2], kept, "read after a protected write");
+      expect_read(edges[3], other, "read of another warp");
+      expect_read(edges[4], after, "read at the edge of the first write after unprotect");
+      expect_read(edges[5], after, "read after unprotect");
+    end
+
+    // all four at once, then free again
+    for (int warp = 0; warp < WARPS; warp++) begin
+      stimulus.push_cycle(protect_packet(2'(warp), 1), stimulus.idle_write());
+    end
+    for (int warp = 0; warp < WARPS; warp++) begin
+      step(stimulus.random_read(32), stimulus.write_of(2'(warp), 5'($urandom()), stimulus.random_data(), stimulus.pattern_mask()), edges[warp]);
+    end
+    for (int warp = 0; warp < WARPS; warp++) begin
+      request = stimulus.packet_of(OPCODE_PROTECT, 2'(warp), 24'(0));
+      step(request, stimulus.write_of(2'(warp), 5'($urandom()), stimulus.random_data(), stimulus.pattern_mask()), edges[4 + warp]);
+    end
+    idle(LATENCY + 2);
+    for (int warp = 0; warp < WARPS; warp++) begin
+      expect_pulse(edges[warp], 1, "write while every warp is protected");
+      expect_pulse(edges[4 + warp], 1, "write beside the packet that unprotects its warp");
+    end
+  endtask
+
+  // A protected write at edge f and a legal write to another warp at f-1 or f+1, with a read of
+  // the protected warp at f
+  task automatic protect_beside_legal();
+    bit [1:0] locked;
+    bit [1:0] free;
+    int locked_register;
+    int free_register;
+    int protected_edge;
+    int legal_edge;
+    int last_edge;
+    bit [DATA_BITS-1:0] kept;
+    bit [DATA_BITS-1:0] legal;
+    request_t beside;
+
+    for (int round = 0; round < 8; round++) begin
+      locked = 2'($urandom());
+      free = 2'(locked + 1 + $urandom_range(2));
+      locked_register = $urandom_range(31);
+      free_register = (round % 4 < 2) ? locked_register : $urandom_range(31);
+      kept = stimulus.random_data();
+      legal = stimulus.random_data();
+      beside = (round % 2) ? stimulus.read_of(free, 5'(free_register), IDENTITY_SWIZZLE, 0)
+                           : stimulus.read_of(locked, 5'(locked_register), IDENTITY_SWIZZLE, 0);
+      stimulus.push_cycle(stimulus.idle_request(), stimulus.write_of(locked, 5'(locked_register), kept, '1));
+      stimulus.push_cycle(protect_packet(locked, 1), stimulus.idle_write());
+      if (round < 4) begin
+        step(stimulus.read_of(locked, 5'(locked_register), IDENTITY_SWIZZLE, 0),
+             stimulus.write_of(locked, 5'(locked_register), stimulus.random_data(), '1), protected_edge);
+        step(beside, stimulus.write_of(free, 5'(free_register), legal, '1), legal_edge);
+      end else begin
+        step(beside, stimulus.write_of(free, 5'(free_register), legal, '1), legal_edge);
+        step(stimulus.read_of(locked, 5'(locked_register), IDENTITY_SWIZZLE, 0),
+             stimulus.write_of(locked, 5'(locked_register), stimulus.random_data(), '1), protected_edge);
+      end
+      step(stimulus.read_of(free, 5'(free_register), IDENTITY_SWIZZLE, 0), stimulus.idle_write(), last_edge);
+      stimulus.push_cycle(protect_packet(locked, 0), stimulus.idle_write());
+      stimulus.push_idle(LATENCY + 2);
+      run();
+
+      if (legal_edge - protected_edge != ((round < 4) ? 1 : -1)) begin
+        fail($sformatf("writes accepted at edges %0d and %0d, not next to each other", protected_edge, legal_edge));
+      end
+      expect_pulse(protected_edge, 1, "protected write beside a legal one");
+      expect_pulse(legal_edge, 0, "legal write beside a protected one");
+      expect_read(protected_edge, kept, "read of the protected warp at the edge of its write");
+      expect_read(last_edge, legal, "read of the legal write");
+    end
+  endtask
+
+  // A packet accepted at edge e applies from e+1, so a write at e still uses the old bit.
+  task automatic protect_packet_and_write();
+    int register_number;
+    int edges [6];
+    bit [1:0] other_warp;
+    bit [DATA_BITS-1:0] same;
+    bit [DATA_BITS-1:0] first;
+    bit [DATA_BITS-1:0] other;
+
+    for (int warp = 0; warp < WARPS; warp++) begin
+      register_number = $urandom_range(31);
+      other_warp = 2'(warp + 1 + $urandom_range(2));
+      same = stimulus.random_data();
+      first = stimulus.random_data();
+      other = stimulus.random_data();
+      step(protect_packet(2'(warp), 1), stimulus.write_of(2'(warp), 5'(register_number), same, '1), edges[0]);
+      step(stimulus.read_of(2'(warp), 5'(register_number), IDENTITY_SWIZZLE, 0),
+           stimulus.write_of(2'(warp), 5'(register_number), stimulus.random_data(), '1), edges[1]);
+      step(protect_packet(2'(warp), 0), stimulus.write_of(2'(warp), 5'(register_number), stimulus.random_data(), '1), edges[2]);
+      step(stimulus.read_of(2'(warp), 5'(register_number), IDENTITY_SWIZZLE, 0),
+           stimulus.write_of(2'(warp), 5'(register_number), first, '1), edges[3]);
+
+      // a packet for one warp beside a write to another
+      step(protect_packet(2'(warp), 1), stimulus.write_of(other_warp, 5'(register_number), stimulus.random_data(), stimulus.pattern_mask()), edges[4]);
+      step(stimulus.read_of(other_warp, 5'(register_number), stimulus.random_swizzle(), 0),
+           stimulus.write_of(other_warp, 5'(register_number), other, '1), edges[5]);
+      stimulus.push_cycle(stimulus.read_of(other_warp, 5'(register_number), IDENTITY_SWIZZLE, 0), stimulus.idle_write());
+      stimulus.push_cycle(protect_packet(2'(warp), 0), stimulus.idle_write());
+      stimulus.push_cycle(stimulus.read_of(2'(warp), 5'(register_number), IDENTITY_SWIZZLE, 0), stimulus.idle_write());
+      stimulus.push_idle(LATENCY + 2);
+      run();
+
+      expect_pulse(edges[0], 0, "write at the edge of the protect packet");
+      expect_pulse(edges[1], 1, "write at the edge after the protect packet");
+      expect_pulse(edges[2], 1, "write at the edge of the unprotect packet");
+      expect_pulse(edges[3], 0, "write at the edge after the unprotect packet");
+      expect_pulse(edges[4], 0, "write to another warp at the edge of a protect packet");
+      expect_pulse(edges[5], 0, "write to another warp at the edge after a protect packet");
+      expect_read(edges[1], same, "read of the write that met the protect packet");
+      expect_read(edges[3], first, "read at the edge of the first write after unprotect");
+      expect_read(edges[5] + 1, other, "read of another warp");
+      expect_read(edges[5] + 3, first, "read after the second protect and unprotect");
+    end
+  endtask
+
+  // A protected write with a zero mask is dropped and pulses, where a legal one does not.
+  task automatic protect_zero_mask();
+    bit [1:0] locked;
+    bit [1:0] free;
+    int register_number;
+    int edges [4];
+    bit [DATA_BITS-1:0] kept;
+
+    for (int round = 0; round < 4; round++) begin
+      locked = 2'(round);
+      free = 2'(round + 2);
+      register_number = $urandom_range(31);
+      kept = stimulus.random_data();
+      stimulus.push_cycle(stimulus.idle_request(), stimulus.write_of(locked, 5'(register_number), kept, '1));
+      stimulus.push_cycle(protect_packet(locked, 1), stimulus.idle_write());
+      step(stimulus.read_of(locked, 5'(register_number), IDENTITY_SWIZZLE, 0),
+           stimulus.write_of(locked, 5'(register_number), stimulus.random_data(), '0), edges[0]);
+      step(stimulus.read_of(locked, 5'(register_number), IDENTITY_SWIZZLE, 0),
+           stimulus.write_of(free, 5'(register_number), stimulus.random_data(), '0), edges[1]);
+      step(stimulus.idle_request(), stimulus.write_of(locked, 5'(register_number), stimulus.random_data(), '0), edges[2]);
+      step(protect_packet(locked, 0), stimulus.write_of(locked, 5'(register_number), stimulus.random_data(), '0), edges[3]);
+      stimulus.push_cycle(stimulus.read_of(locked, 5'(register_number), IDENTITY_SWIZZLE, 0), stimulus.idle_write());
+      stimulus.push_idle(LATENCY + 2);
+      run();
+
+      expect_pulse(edges[0], 1, "protected write with a zero mask");
+      expect_pulse(edges[1], 0, "legal write with a zero mask");
+      expect_pulse(edges[2], 1, "protected write with a zero mask after a legal one");
+      expect_pulse(edges[3], 1, "protected write with a zero mask at the edge of unprotect");
+      expect_read(edges[0], kept, "read at the edge of a protected write with a zero mask");
+      expect_read(edges[3] + 1, kept, "read after protected writes with a zero mask");
+    end
+  endtask
+
+  // Traffic with protected warps up to a reset of every length. The reset clears every protect
+  // bit, so the write offered while rst_n rises, accepted at X+1, is legal.
+  task automatic protect_across_reset();
+    bit [1:0] locked;
+    bit [1:0] late;
+    int register_number;
+    int length;
+    int gap;
+    int last_edge;
+    int first_edge;
+    int edges [WARPS];
+    bit [DATA_BITS-1:0] after;
+    bit [DATA_BITS-1:0] data [WARPS];
+
+    for (int round = 0; round < 12; round++) begin
+      length = 1 + round % 4;
+      gap = round / 4;
+      locked = 2'($urandom());
+      late = 2'(locked + 1 + $urandom_range(2));
+      register_number = $urandom_range(31);
+      after = stimulus.random_data();
+
+      stimulus.push_cycle(protect_packet(locked, 1), stimulus.random_write(32));
+      for (int cycle = 0; cycle < 10; cycle++) begin
+        stimulus.push_cycle((cycle % 3 == 0) ? stimulus.read_of(locked, 5'($urandom()), stimulus.random_swizzle(), 0) : stimulus.random_read(32),
+                            (cycle % 2 == 0) ? stimulus.write_of(locked, 5'($urandom()), stimulus.random_data(), stimulus.pattern_mask()) : stimulus.random_write(32));
+      end
+      // protected writes at the last three edges of traffic, and without a gap only those up to R-2 pulse
+      stimulus.push_cycle(stimulus.read_of(locked, 5'(register_number), stimulus.random_swizzle(), 0),
+                          stimulus.write_of(locked, 5'(register_number), stimulus.random_data(), '1));
+      stimulus.push_cycle(stimulus.random_read(32), stimulus.write_of(locked, 5'(register_number), stimulus.random_data(), '1));
+      stimulus.push_cycle(protect_packet(late, 1), stimulus.write_of(locked, 5'(register_number), stimulus.random_data(), '1));
+      run();
+      last_edge = edge_number;
+      if (gap > 0) begin
+        idle(gap);
+      end
+
+      reset_for(length);
+      step(stimulus.read_of(locked, 5'(register_number), IDENTITY_SWIZZLE, 0),
+           stimulus.write_of(locked, 5'(register_number), after, '1), first_edge);
+      for (int warp = 0; warp < WARPS; warp++) begin
+        data[warp] = stimulus.random_data();
+        step(stimulus.read_of(locked, 5'(register_number), IDENTITY_SWIZZLE, 0),
+             stimulus.write_of(2'(warp), 5'(register_number + 1), data[warp], '1), edges[warp]);
+      end
+      for (int warp = 0; warp < WARPS; warp++) begin
+        stimulus.push_cycle(stimulus.read_of(2'(warp), 5'(register_number + 1), IDENTITY_SWIZZLE, 0), stimulus.idle_write());
+      end
+      stimulus.push_idle(LATENCY + 2);
+      run();
+
+      if (first_edge != reset_edge + length + 1) begin
+        fail($sformatf("write offered while rst_n rose accepted at edge %0d, expected %0d", first_edge, reset_edge + length + 1));
+      end
+      if (gap == 0) begin
+        expect_pulse(last_edge - 1, 1, "protected write two edges before reset");
+        expect_pulse(last_edge, 0, "protected write at the edge before reset");
+      end
+      expect_pulse(first_edge, 0, "write to a protected warp at the first edge after reset");
+      expect_read(edges[0], after, "read of the write at the first edge after reset");
+      for (int warp = 0; warp < WARPS; warp++) begin
+        expect_pulse(edges[warp], 0, "write after reset");
+        expect_read(edges[WARPS - 1] + 1 + warp, data[warp], "read of a write after reset");
+      end
+    end
+  endtask
+
+  // Rows of a protected warp keep the data from before protection, also while dropped writes to
+  // them are in flight.
+  task automatic protect_rows_kept();
+    bit [1:0] locked;
+    int first_edge;
+    bit [DATA_BITS-1:0] data [32];
+
+    locked = 2'($urandom());
+    for (int register_number = 0; register_number < 32; register_number++) begin
+      data[register_number] = stimulus.random_data();
+      stimulus.push_cycle(stimulus.random_read(32), stimulus.write_of(locked, 5'(register_number), data[register_number], '1));
+    end
+    stimulus.push_cycle(protect_packet(locked, 1), stimulus.idle_write());
+    run();
+
+    // reads 0 to 5 edges after a dropped write to the row
+    for (int register_number = 0; register_number < 32; register_number++) begin
+      for (int distance = 0; distance <= 5; distance++) begin
+        stimulus.push_cycle(stimulus.read_of(locked, 5'(register_number), (distance % 2) ? stimulus.random_swizzle() : IDENTITY_SWIZZLE, (distance == 3)),
+                            (distance == 0 || distance == 4) ? stimulus.write_of(locked, 5'(register_number), stimulus.random_data(), stimulus.pattern_mask())
+                                                             : stimulus.random_write(32));
+      end
+    end
+    run();
+
+    first_edge = edge_number + 1;
+    for (int register_number = 0; register_number < 32; register_number++) begin
+      stimulus.push_cycle(stimulus.read_of(locked, 5'(register_number), IDENTITY_SWIZZLE, 0),
+                          stimulus.write_of(locked, 5'(register_number), stimulus.random_data(), '1));
+    end
+    stimulus.push_cycle(protect_packet(locked, 0), stimulus.idle_write());
+    stimulus.push_idle(LATENCY + 2);
+    run();
+    for (int register_number = 0; register_number < 32; register_number++) begin
+      expect_pulse(first_edge + register_number, 1, "write to a row of the protected warp");
+      expect_read(first_edge + register_number, data[register_number], "read of a row of the protected warp");
+    end
+  endtask
+
+  // Random traffic with protect packets among the reads
+  task automatic protect_random();
+    request_t request;
+    for (int cycle = 0; cycle < 600; cycle++) begin
+      case ($urandom_range(19))
+        0, 1: request = stimulus.packet_of(OPCODE_PROTECT, 2'($urandom()), 24'($urandom()));
+        2: request = stimulus.packet_of(OPCODE_COUNT, 2'($urandom()), 24'(($urandom_range(3) == 0) ? $urandom_range(40) : 32));
+        3: request = stimulus.idle_request();
+        default: request = stimulus.random_read(32);
+      endcase
+      stimulus.push_cycle(request, ($urandom_range(9) < 8) ? stimulus.random_write(32) : stimulus.idle_write());
+      if (cycle % 200 == 199) begin
+        stimulus.push_idle($urandom_range(4, 12));
+      end
+    end
+    run();
+    for (int warp = 0; warp < WARPS; warp++) begin
+      stimulus.push_cycle(protect_packet(2'(warp), 0), stimulus.idle_write());
+    end
+    stimulus.push_idle(LATENCY + 2);
+    run();
+  endtask
+
+  task automatic test_protect();
+    if (merge_depth < 4 || allow_holds) begin
+      fail("the protect test counts edges without holds, so it needs MERGE_DEPTH 4 or more");
+      return;
+    end
+    recording = 1;
+    fill_memory();
+    protect_each_warp();
+    protect_beside_legal();
+    protect_packet_and_write();
+    protect_zero_mask();
+    protect_rows_kept();
+    protect_across_reset();
+    protect_random();
+    stimulus.push_idle(LATENCY + 2);
+    run();
+    check_all_rows(0);
+    if (model.write_protected == 0) begin
+      fail("no write was dropped for protection");
+    end
+  endtask
+
   // MAIN
   initial begin
     rst_n = 0;
@@ -1069,6 +1459,7 @@
     error_pulses_seen = 0;
     refused_offers = 0;
     measuring = 0;
+    recording = 0;
     window_cycles = 0;
     window_reads = 0;
     window_writes = 0;
@@ -1106,6 +1497,7 @@
       "reset": test_reset();
       "random": test_random();
       "x_reset": test_x_reset();
+      "protect": test_protect();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -1123,8 +1515,8 @@
       $display("FIGURE read_latency_cycles %0d", maximum_latency);
     end
     $display("FIGURE cycles %0d", edge_number);
-    $display("%0d reads (%0d errors), %0d writes (%0d dropped), %0d packets, %0d responses, %0d wb_error pulses, %0d refused offers, latency up to %0d",
-             model.reads, model.read_errors, model.writes, model.write_errors, model.packets,
+    $display("%0d reads (%0d errors), %0d writes (%0d dropped, %0d protected), %0d packets, %0d responses, %0d wb_error pulses, %0d refused offers, latency up to %0d",
+             model.reads, model.read_errors, model.writes, model.write_errors, model.write_protected, model.packets,
              responses_seen, error_pulses_seen, refused_offers, maximum_latency);
     if (failures == 0) begin
       $display("BENCH PASS");
