ECO 1, testbench patch on release 1.1's testbench: RESCUED (0x020) against the model in every
run, STATUS.REVISION, the counter's reset and access rules, and 0x024 still unmapped. Applied by
make, with patch -p1, to a copy of tb/ under the ECO's build folder; tb/ itself stays as release
1.1's. Written by hand; see the plan, section ECO 1.

--- a/tb/icd_model_pkg.sv
+++ b/tb/icd_model_pkg.sv
@@ -388,6 +388,7 @@
     bit [1023:0] decisions;
     bit [7:0] status;
     int used_bank_count;
+    bit pass_two_converged;
 
     function new();
       pairs = 0;
@@ -435,6 +436,7 @@
         pass_one_soft[s] = soft_symbol(decoder.app[2 * s], decoder.app[2 * s + 1]);
       end
       needs_pass_two = !pass_one_converged && !gap && pass_two_enable;
+      pass_two_converged = 1'b0;
       if (!needs_pass_two) begin
         decisions = pass_one_decisions;
         status = make_status(pass_one_converged, 1'b0, pass_one_iterations, 1'b0);
@@ -456,6 +458,12 @@
       decisions = decoder.decisions();
       status = make_status(decoder.converged, 1'b1, decoder.iterations, bank.count[0]);
       used_bank_count = bank.count;
+      pass_two_converged = decoder.converged;
+    endfunction
+
+    // Saved by pass two alone
+    function bit rescued();
+      return needs_pass_two && pass_two_converged;
     endfunction
 
     function bit [31:0] word(input int index);
--- a/tb/openbill_icd_tb.sv
+++ b/tb/openbill_icd_tb.sv
@@ -13,8 +13,11 @@
   localparam bit [11:0] ADDRESS_PASS_TWO = 12'h014;
   localparam bit [11:0] ADDRESS_FAILED = 12'h018;
   localparam bit [11:0] ADDRESS_FRAMING = 12'h01C;
+  localparam bit [11:0] ADDRESS_RESCUED = 12'h020;
+  localparam bit [11:0] ADDRESS_UNMAPPED = 12'h024;
   localparam bit [11:0] ADDRESS_COEF = 12'h100;
   localparam int COEF_WORDS = 30;
+  localparam bit [3:0] REVISION = 4'd1;
 
   localparam int OKAY = 0;
   localparam int SLVERR = 2;
@@ -183,6 +186,10 @@
   int pass_two_count = 0;
   int failed_count = 0;
   int framing_count = 0;
+  int rescued_count = 0;
+
+  // Edges that raised pcs_last of each rescued codeword since the last rst_n
+  longint rescued_last_cycle [$];
 
   // Register model
   bit [1:0] ctrl_model = 2'b11;
@@ -257,6 +264,8 @@
     pass_two_count = 0;
     failed_count = 0;
     framing_count = 0;
+    rescued_count = 0;
+    rescued_last_cycle.delete();
     ctrl_model = 2'b11;
     ctrl_pending = 1'b0;
     banks.delete();
@@ -517,6 +526,10 @@
     pass_two_count += status[1];
     failed_count += !status[0];
     framing_count += |status[6:4];
+    if (codeword.rescued()) begin
+      rescued_count++;
+      rescued_last_cycle.push_back(cycle);
+    end
   endfunction
 
   // PCS stream, as registered at the last clk edge
@@ -852,11 +865,11 @@
   endfunction
 
   function automatic bit is_mapped(input bit [11:0] address);
-    return address[11:2] <= ADDRESS_FRAMING[11:2] || is_coef(address);
+    return address[11:2] <= ADDRESS_RESCUED[11:2] || is_coef(address);
   endfunction
 
   function automatic bit is_core_register(input bit [11:0] address);
-    return address[11:2] == ADDRESS_CTRL[11:2] || (address[11:2] >= ADDRESS_CODEWORDS[11:2] && address[11:2] <= ADDRESS_FRAMING[11:2]);
+    return address[11:2] == ADDRESS_CTRL[11:2] || (address[11:2] >= ADDRESS_CODEWORDS[11:2] && address[11:2] <= ADDRESS_RESCUED[11:2]);
   endfunction
 
   // SLVERR exactly for unmapped addresses and for clk-domain registers while CORE_RESET
@@ -890,7 +903,7 @@
 
   function automatic bit is_read_only(input bit [11:0] address);
     return address[11:2] == ADDRESS_ID[11:2] || address[11:2] == ADDRESS_STATUS[11:2]
-           || (address[11:2] >= ADDRESS_CODEWORDS[11:2] && address[11:2] <= ADDRESS_FRAMING[11:2]);
+           || (address[11:2] >= ADDRESS_CODEWORDS[11:2] && address[11:2] <= ADDRESS_RESCUED[11:2]);
   endfunction
 
   // Register model after a write response
@@ -957,9 +970,12 @@
     if (response != OKAY) begin
       fail($sformatf("STATUS read answered %0d", response));
     end
-    if (data[31:3] != 0) begin
+    if (data[31:12] != 0 || data[7:3] != 0) begin
       fail($sformatf("STATUS reserved bits set: %h", data));
     end
+    if (data[11:8] != REVISION) begin
+      fail($sformatf("STATUS.REVISION reads %0d, expected %0d (STATUS %h)", data[11:8], REVISION, data));
+    end
     if (!data[0]) begin
       if (bank_uncertain) begin
         if (data[2] != banks[banks.size() - 1].count[0]) begin
@@ -1012,8 +1028,26 @@
     expect_register(ADDRESS_PASS_TWO, 32'(pass_two_count));
     expect_register(ADDRESS_FAILED, 32'(failed_count));
     expect_register(ADDRESS_FRAMING, 32'(framing_count));
+    expect_register(ADDRESS_RESCUED, 32'(rescued_count));
   endtask
 
+  // A RESCUED read accepted at edge accept gives the count before or after any change at that edge.
+  // A codeword counts from the second clk edge after its pcs_last edge.
+  function automatic void check_rescued_read(input bit [31:0] data, input int response, input longint accept);
+    int old_count;
+    int new_count;
+    old_count = 0;
+    new_count = 0;
+    foreach (rescued_last_cycle[i]) begin
+      old_count += rescued_last_cycle[i] + 2 < accept;
+      new_count += rescued_last_cycle[i] + 2 <= accept;
+    end
+    if (response != OKAY || !(data == 32'(old_count) || data == 32'(new_count))) begin
+      fail($sformatf("RESCUED read at edge %0d answered %0d with %0d, model %0d before and %0d after that edge",
+                     accept, response, data, old_count, new_count));
+    end
+  endfunction
+
   // Resets at the pins; each lasts exactly the given number of clk periods
   task automatic core_reset(input int periods, input bit low_phase_only = 1'b1);
     real offset;
@@ -1216,6 +1250,9 @@
     end
     require_all(8'h02, 8'h02, "workload codeword without pass two");
     require_steady_latency();
+    if (rescued_count == 0) begin
+      fail("bench: no workload codeword was rescued by pass two");
+    end
     interval = real'(results[count - 1].first_cycle - results[0].first_cycle) / real'(count - 1);
     $display("workload: %0d codewords, %0d converged in pass two, latency %0d", count,
              pass_two_count - failed_count, results[0].latency);
@@ -1615,13 +1652,32 @@
     // Unmapped addresses
     for (int i = 0; i < 5; i++) begin
       bit [11:0] unmapped [5];
-      unmapped = '{12'h020, 12'h0FC, 12'h178, 12'hFFC, 12'h800};
+      unmapped = '{ADDRESS_UNMAPPED, 12'h0FC, 12'h178, 12'hFFC, 12'h800};
       axi_read(unmapped[i], data, response, accept);
       axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response, accept);
     end
     expect_register(ADDRESS_CTRL, 32'h3);
     expect_register(ADDRESS_COEF + 12'h74, 32'h0000_0155);
 
+    // RESCUED and COEF8 differ only in address bit 8, so neither may answer for the other
+    write_register(ADDRESS_COEF + 12'h20, 32'h2AAA_AAAA);
+    axi_read(ADDRESS_RESCUED, data, response, accept);
+    check_rescued_read(data, response, accept);
+    axi_write(ADDRESS_RESCUED, 32'hFFFF_FFFF, 4'hF, response, accept);
+    if (response != OKAY) begin
+      fail($sformatf("RESCUED write outside rst_n answered %0d", response));
+    end
+    axi_write(ADDRESS_RESCUED | 12'h2, 32'h0000_0001, 4'h1, response, accept);
+    if (response != OKAY) begin
+      fail($sformatf("RESCUED write outside rst_n answered %0d", response));
+    end
+    expect_register(ADDRESS_RESCUED, 32'(rescued_count));
+    expect_register(ADDRESS_COEF + 12'h20, 32'h2AAA_AAAA);
+    axi_read(ADDRESS_UNMAPPED, data, response, accept);
+    if (response != SLVERR || data != 0) begin
+      fail($sformatf("read of %h answered %0d with %h", ADDRESS_UNMAPPED, response, data));
+    end
+
     // Writes to read-only registers change nothing
     axi_write(ADDRESS_ID, 32'h0, 4'hF, response, accept);
     axi_write(ADDRESS_CODEWORDS, 32'h55, 4'hF, response, accept);
@@ -1749,6 +1805,8 @@
             fail($sformatf("CODEWORDS reads %0d (response %0d) with %0d codewords sent", count_value, count_response, sent_count));
           end
           count_previous = count_value;
+          axi_read(ADDRESS_RESCUED, count_value, count_response, count_accept);
+          check_rescued_read(count_value, count_response, count_accept);
         end
       end
       begin
@@ -1841,6 +1899,130 @@
     plan_codeword(PROFILE_PASS_TWO);
     drain(600);
     check_counters();
+    read_rescued_while_counting(16, 1'b0);
+  endtask
+
+  // Edges from an AXI slot to the handshake of a read issued there, on a free read channel
+  task automatic measure_read_lag(output int lag);
+    bit [31:0] data;
+    int response;
+    longint accept;
+    longint slot;
+    await_slot();
+    slot = cycle;
+    axi_read(ADDRESS_RESCUED, data, response, accept, 1'b1);
+    check_rescued_read(data, response, accept);
+    lag = int'(accept - slot);
+  endtask
+
+  // A read issued so that its handshake falls on the given edge, which must be an AXI edge
+  task automatic read_at_edge(input bit [11:0] address, input longint edge_cycle, input int lag,
+                              output bit [31:0] data, output int response, output longint accept);
+    if (edge_cycle % 2 == 0 || edge_cycle - lag <= cycle) begin
+      fail($sformatf("bench: no slot left for a read at edge %0d (now %0d, lag %0d)", edge_cycle, cycle, lag));
+    end
+    while (cycle < edge_cycle - lag) begin
+      @(negedge clk);
+    end
+    axi_read(address, data, response, accept, 1'b1);
+    if (accept != edge_cycle) begin
+      fail($sformatf("bench: read of %h aimed at edge %0d was accepted at %0d", address, edge_cycle, accept));
+    end
+  endtask
+
+  // RESCUED read at the edges next to the one that counts a codeword. Each read is aimed from
+  // the codeword's first word, 27 edges ahead of pcs_last. AXI edges are the odd clk edges, so
+  // a codeword whose pcs_last edge is odd is read at its change edge, and one whose edge is even
+  // at the edge before or after it. Which of the two a codeword gets follows from its decoding,
+  // so a run asks for the change edge only where its codewords were seen to reach it.
+  task automatic read_rescued_while_counting(input int count, input bit change_edge);
+    bit [31:0] data;
+    int response;
+    longint accept;
+    int lag;
+    int landed [4];
+    int even_edges;
+    longint last_edge;
+    longint target;
+    int outputs_before;
+    for (int d = 0; d < 4; d++) begin
+      landed[d] = 0;
+    end
+    even_edges = 0;
+    measure_read_lag(lag);
+    fork
+      for (int i = 0; i < count; i++) begin
+        plan_idle(1 + i % 3);
+        plan_codeword(PROFILE_PASS_TWO);
+        while (plan.size() > PAIRS) begin
+          @(negedge clk);
+        end
+      end
+      for (int i = 0; i < count; i++) begin
+        outputs_before = outputs_started;
+        wait (outputs_started != outputs_before);
+        last_edge = cycle + WORDS - 1;
+        if (last_edge % 2 == 1) begin
+          target = last_edge + 2;
+        end else begin
+          target = last_edge + 1 + 2 * (even_edges % 2);
+          even_edges++;
+        end
+        read_at_edge(ADDRESS_RESCUED, target, lag, data, response, accept);
+        check_rescued_read(data, response, accept);
+        if (rescued_last_cycle.size() > 0 && rescued_last_cycle[rescued_last_cycle.size() - 1] == last_edge) begin
+          landed[accept - last_edge]++;
+        end
+      end
+    join
+    drain(600);
+    check_counters();
+    $display("%s: RESCUED reads 1, 2 and 3 edges after a rescued codeword's pcs_last: %0d, %0d, %0d",
+             test_name, landed[1], landed[2], landed[3]);
+    if (change_edge ? landed[2] == 0 : landed[1] == 0 || landed[3] == 0) begin
+      fail($sformatf("bench: RESCUED reads missed the edges around a change (%0d, %0d, %0d)", landed[1], landed[2], landed[3]));
+    end
+  endtask
+
+  // RESCUED read with its handshake at the last edge under rst_n (first low) or the first after
+  // it (first high). The reset falls after an AXI slot, so its release edge E0 is an AXI edge, and
+  // so is E0 + 2, the first edge at which accesses complete normally.
+  task automatic read_rescued_at_core_release(input bit first);
+    bit [31:0] data;
+    int response;
+    longint accept;
+    int lag;
+    longint release_edge;
+    longint target;
+    measure_read_lag(lag);
+    await_slot();
+    fork
+      core_reset(8);
+      begin
+        wait (!rst_n);
+        release_edge = cycle + 9;
+        target = first ? release_edge + 2 : release_edge;
+        read_at_edge(ADDRESS_RESCUED, target, lag, data, response, accept);
+      end
+    join
+    if (core_release_cycle != release_edge) begin
+      fail($sformatf("bench: rst_n released at edge %0d, expected %0d", core_release_cycle, release_edge));
+    end
+    if (first && (response != OKAY || data != 0)) begin
+      fail($sformatf("RESCUED read at the first edge after rst_n (edge %0d, E0 %0d) answered %0d with %h",
+                     accept, release_edge, response, data));
+    end
+    if (!first && (response != SLVERR || data != 0)) begin
+      fail($sformatf("RESCUED read at the last edge under rst_n (edge %0d, E0 %0d) answered %0d with %h",
+                     accept, release_edge, response, data));
+    end
+    if (first) begin
+      axi_write(ADDRESS_RESCUED, 32'h0000_00FF, 4'hF, response, accept);
+      if (response != OKAY) begin
+        fail($sformatf("RESCUED write after rst_n answered %0d", response));
+      end
+    end
+    check_core_reset_registers();
   endtask
 
   // Resets
@@ -1930,6 +2112,55 @@
     end
     results.delete();
 
+    // RESCUED at the edges around a rst_n release, each time with codewords counted before it
+    for (int first = 0; first < 2; first++) begin
+      commit_bank(true_coefficient);
+      for (int i = 0; i < 3; i++) begin
+        plan_codeword(PROFILE_PASS_TWO);
+      end
+      drain(100);
+      if (rescued_count == 0) begin
+        fail("bench: no codeword rescued ahead of the rst_n release test");
+      end
+      check_counters();
+      read_rescued_at_core_release(first == 1);
+    end
+
+    // Reads at the edges around each change
+    commit_bank(true_coefficient);
+    read_rescued_while_counting(6, 1'b1);
+    results.delete();
+
+    // RESCUED, COEF8 beside it, and 0x024 during a long rst_n
+    fork
+      core_reset(80);
+      begin
+        wait_cycles(10);
+        axi_read(ADDRESS_RESCUED, data, response, accept);
+        if (response != SLVERR || data != 0) begin
+          fail($sformatf("RESCUED read during rst_n answered %0d with %h", response, data));
+        end
+        axi_write(ADDRESS_RESCUED, 32'hFFFF_FFFF, 4'hF, response, accept);
+        if (response != SLVERR) begin
+          fail($sformatf("RESCUED write during rst_n answered %0d", response));
+        end
+        axi_read(ADDRESS_COEF + 12'h20, data, response, accept);
+        if (response != OKAY || data != shadow_word[8]) begin
+          fail($sformatf("COEF8 read during rst_n answered %0d with %h, shadow word %h", response, data, shadow_word[8]));
+        end
+        axi_read(ADDRESS_UNMAPPED, data, response, accept);
+        if (response != SLVERR || data != 0) begin
+          fail($sformatf("read of %h during rst_n answered %0d with %h", ADDRESS_UNMAPPED, response, data));
+        end
+        read_status(data, accept);
+        if (!data[1]) begin
+          fail("CORE_RESET low during rst_n");
+        end
+      end
+    join
+    check_core_reset_registers();
+    check_shadow();
+
     // Accesses during a long rst_n
     fork
       core_reset(60);
@@ -2182,7 +2413,9 @@
     if (expected.size() != 0 || plan.size() != 0) begin
       fail("test ended with codewords outstanding");
     end
+    check_counters();
     $display("test %s: %0d codewords checked in %0d cycles", test_name, completed_codewords, cycle);
+    $display("test %s: RESCUED %0d, CODEWORDS %0d at the end", test_name, rescued_count, sent_count);
     $display("BENCH PASS");
     $finish;
   end
