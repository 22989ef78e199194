--- a/tb/xc_top_tb.sv
+++ b/tb/xc_top_tb.sv
@@ -112,6 +112,7 @@
   string folder;
   real period_ns;
   int rounds;
+  bit eco;                                     // vectors of the ECO revision
   int clk_count;
   int reg_count;
   int clk_cycles;
@@ -175,6 +176,7 @@
         break;
       case (word[127:124])
         4'd1: begin
+          eco = word[104];
           rounds = int'(word[103:96]);
           clk_count = int'(word[95:64]);
           reg_count = int'(word[63:32]);
@@ -288,6 +290,7 @@
   bit error_seen [PORTS][CLIENTS];
   int idles_seen [PORTS][CLIENTS];
   int idles_window [PORTS][CLIENTS];
+  int faults_seen [PORTS][CLIENTS];
   bit in_gap [PORTS][CLIENTS];
   bit was_free [PORTS][CLIENTS];
 
@@ -320,6 +323,7 @@
     error_seen[port][client] = 1'b0;
     idles_seen[port][client] = 0;
     idles_window[port][client] = 0;
+    faults_seen[port][client] = 0;
     in_gap[port][client] = 1'b1;
   endtask
 
@@ -416,11 +420,13 @@
   endfunction
 
   // Blocks of the client's stream strictly between the last matched one and this one.
+  // Untagged fault ordered sets are counted apart, since either revision may send them.
   task automatic skipped_blocks(input int epoch, input int port, input int client, input int source,
                                 input int seq, input int source_slot, input int cycle, output int idles,
-                                output int lost);
+                                output int faults, output int lost);
     int span;
     idles = 0;
+    faults = 0;
     lost = 0;
     span = seq_difference(seq, last_seq[port][client]);
     if (span > 16) begin
@@ -443,6 +449,9 @@
         index = round_seq % HISTORY;
         if (sent_seq[source][q][index] == round_seq && sent_block[source][q][index] == BLOCK_IDLE)
           idles++;
+        else if (sent_seq[source][q][index] == round_seq && (sent_block[source][q][index] == BLOCK_LOCAL_FAULT ||
+                 sent_block[source][q][index] == BLOCK_REMOTE_FAULT))
+          faults++;
         else
           lost++;
       end
@@ -504,6 +513,7 @@
         end
         KIND_FAULT: begin
           in_gap[port][client] = 1'b1;
+          faults_seen[port][client]++;
           if (!epoch_fault[epoch][port][slot] && !free)
             fail($sformatf("cycle %0d tx%0d slot %0d: fault ordered set for client %0d, which is not in fault",
                            cycle, port, slot, client));
@@ -543,13 +553,14 @@
       return;
     end
     client = int'(epoch_client[epoch][port][slot]);
-    if (epoch_fault[epoch][port][slot])
+    if (epoch_fault[epoch][port][slot] && !epoch_clean[epoch][port][slot])
       return;
     free = cycle <= free_until[port][client] || exempt(cycle);
     track_free(port, client, free);
     if (!free && last_valid[port][client]) begin
       int difference;
       int idles;
+      int faults;
       int lost;
       int credit;
       difference = seq_difference(seq, last_seq[port][client]);
@@ -558,10 +569,17 @@
                        cycle, port, slot, client, seq, source_slot, last_seq[port][client],
                        last_slot[port][client]));
       end else begin
-        skipped_blocks(epoch, port, client, source, seq, source_slot, cycle, idles, lost);
+        skipped_blocks(epoch, port, client, source, seq, source_slot, cycle, idles, faults, lost);
         if (lost > 0 && !error_seen[port][client])
           fail($sformatf("cycle %0d tx%0d slot %0d: client %0d lost %0d blocks other than idles before round %0d slot %0d",
                          cycle, port, slot, client, lost, seq, source_slot));
+        if (faults_seen[port][client] > faults)
+          fail($sformatf("cycle %0d tx%0d slot %0d: client %0d sent %0d fault ordered sets of %0d before round %0d slot %0d",
+                         cycle, port, slot, client, faults_seen[port][client], faults, seq, source_slot));
+        else if (faults_seen[port][client] < faults && !eco && !error_seen[port][client])
+          fail($sformatf("cycle %0d tx%0d slot %0d: client %0d deleted %0d fault ordered sets before round %0d slot %0d",
+                         cycle, port, slot, client, faults - faults_seen[port][client], seq, source_slot));
+        matched += faults_seen[port][client];
         credit = idles < idles_seen[port][client] ? idles : idles_seen[port][client];
         matched += credit;
         if (idles_seen[port][client] > idles)
@@ -576,6 +594,7 @@
     error_seen[port][client] = 1'b0;
     idles_seen[port][client] = 0;
     idles_window[port][client] = 0;
+    faults_seen[port][client] = 0;
     in_gap[port][client] = block_gap(block);
     matched++;
     if (in_window(cycle))
@@ -675,8 +694,8 @@
       $display("BENCH FAIL test=%s: record counts %0d and %0d do not fit", test, clk_count, reg_count);
       $finish;
     end
-    $display("test=%s: %0d clk cycles, ROUNDS %0d, %0d epochs, %0d register checks", test, clk_cycles, rounds,
-             epoch_count, expect_count);
+    $display("test=%s: %0d clk cycles, ROUNDS %0d, %0s revision, %0d epochs, %0d register checks", test,
+             clk_cycles, rounds, eco ? "ECO" : "base", epoch_count, expect_count);
     loaded = 1'b1;
   end
 
