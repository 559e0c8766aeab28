--- a/rtl/chol_bank_arbiter.sv
+++ b/rtl/chol_bank_arbiter.sv
@@ -90,60 +90,142 @@
     end
   end
 
-  // Move the lanes in lockstep, one group at a time (revision A). The issue policy is kept in the
-  // owner, issue and pop logic below, so that revision B changes nothing outside this module.
+  // Let each lane issue on its own (revision B). A lane that has issued its update of the oldest
+  // group moves on to the next group, but issues from it only in the cycle that completes the
+  // oldest group. No lane is then more than one group ahead, so every older update that a lane
+  // could pass is at the head of a lane behind it, where the checks below can see it.
   logic [LANES-1:0] issued;
+  logic [LANES-1:0] pointer;
+  logic [LANES-1:0] pointer_next;
   logic [LANES-1:0] request;
-  logic [LANES-1:0] claimed;
+  logic [LANES-1:0] outranks [LANES];
+  logic [LANES-1:0] rival [LANES];
+  logic [LANES-1:0] first;
   logic [LANES-1:0] lost;
   logic [LANES-1:0] owner;
+  logic [LANES-1:0] ready;
   logic [LANES-1:0] lane_issue;
   logic             group_complete;
 
-  // The lowest requesting lane of a bank picks its entry. A higher lane shares it when it wants the
-  // other half of that entry, and loses on another entry or on a word already requested.
+  // Rank every lane still in the oldest group above every lane one group ahead, and order each
+  // of the two sets from the pointer, so that of two updates of one word the older goes first.
+  // Each pair is ranked once, and the other lane of the pair takes the inverse.
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
-      request[lane] = head_valid[lane] && head_active[lane] && !issued[lane];
+      outranks[lane][lane] = 1'b0;
+      for (int other = 0; other < lane; other++) begin
+        logic passed;
+        passed = 1'b0;
+        for (int step = other + 1; step <= lane; step++) begin
+          passed = passed || pointer[step];
+        end
+        if (issued[other] != issued[lane]) begin
+          outranks[lane][other] = issued[lane];
+        end else begin
+          outranks[lane][other] = !passed;
+        end
+      end
+    end
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int other = lane + 1; other < LANES; other++) begin
+        outranks[lane][other] = !outranks[other][lane];
+      end
+    end
+  end
+
+  // find the higher-ranked lanes that request the same bank
+  always_comb begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      request[lane] = head_valid[lane] && head_active[lane];
+    end
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int other = 0; other < LANES; other++) begin
+        rival[lane][other] = outranks[lane][other] && request[other] && (bank_of[other] == bank_of[lane]);
+      end
+      first[lane] = request[lane] && !(|rival[lane]);
     end
+  end
+
+  // The first requesting lane of a bank picks its entry. A later lane shares it when it wants the
+  // other half of that entry, and loses on another entry or on a word already requested. Each term
+  // tests the rivals of the other lane itself rather than waiting for the first-lane results, which
+  // keeps a gate level off the path back to the scatter queues.
+  always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
       lost[lane] = 1'b0;
-      claimed[lane] = 1'b0;
       for (int other = 0; other < LANES; other++) begin
-        if ((other < lane) && request[other] && (bank_of[other] == bank_of[lane])) begin
-          if (!claimed[lane] && (row_of[other] != row_of[lane])) begin
-            lost[lane] = 1'b1;
+        logic leads;
+        leads = rival[lane][other] && (row_of[other] != row_of[lane]);
+        for (int third = 0; third < LANES; third++) begin
+          if ((third != lane) && (third != other)) begin
+            leads = leads && !rival[other][third];
           end
-          if ((row_of[other] == row_of[lane]) && (head_half[other] == head_half[lane])) begin
-            lost[lane] = 1'b1;
-          end
-          claimed[lane] = 1'b1;
+        end
+        if (leads || (rival[lane][other] && (row_of[other] == row_of[lane]) && (head_half[other] == head_half[lane]))) begin
+          lost[lane] = 1'b1;
         end
       end
     end
     owner = request & ~lost;
   end
 
-  // issue the owners that are not held, move on when the whole group has issued
+  // Issue the owners that are not held, the lanes ahead only as the oldest group completes. A lane
+  // ahead takes the other three lanes' results directly rather than the group's, for the same
+  // reason.
   always_comb begin
-    lane_issue = abort ? '0 : (owner & ~hold);
-    group_complete = !abort && (&head_valid) && (&(~head_active | issued | lane_issue));
-    lane_pop = {LANES{group_complete}};
+    for (int lane = 0; lane < LANES; lane++) begin
+      ready[lane] = head_valid[lane] && !(head_active[lane] && (lost[lane] || hold[lane]));
+    end
+    group_complete = !abort && (&(issued | ready));
+    for (int lane = 0; lane < LANES; lane++) begin
+      lane_pop[lane] = !abort && ready[lane];
+      for (int other = 0; other < LANES; other++) begin
+        if (other != lane) begin
+          lane_pop[lane] = lane_pop[lane] && (!issued[lane] || issued[other] || ready[other]);
+        end
+      end
+    end
+    lane_issue = lane_pop & head_active;
   end
 
+  // keep a lane ahead until its group completes, then only if it issued from the next group
   always_ff @(posedge clk) begin
-    if (!rst_n || abort || group_complete) begin
+    if (!rst_n || abort) begin
       issued <= '0;
     end else begin
-      issued <= issued | lane_issue;
+      for (int lane = 0; lane < LANES; lane++) begin
+        issued[lane] <= issued[lane] ? (!group_complete || ready[lane]) : (ready[lane] && !group_complete);
+      end
     end
   end
 
-  // request the bank reads of stage I
+  // Move the pointer to the highest-ranked requesting lane that lost, and hold it while no lane
+  // loses. A lane without a request loses nothing, whatever its head holds.
+  always_comb begin
+    pointer_next = pointer;
+    if (|(lost & request)) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        pointer_next[lane] = lost[lane] && request[lane] && !(|(lost & request & outranks[lane]));
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || abort) begin
+      pointer <= 4'b0001;
+    end else begin
+      pointer <= pointer_next;
+    end
+  end
+
+  // Let the first lane of each bank drive its row, and read for every owner that is not held. A
+  // lane ahead that waits for its group then reads too, and its data is not used. This keeps the
+  // group check off the bank read enable, one of the block's tightest paths, and the hold check
+  // keeps such a read off an entry that is written at the same edge.
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
-      read_owner[lane] = owner[lane] && !abort;
-      read_enable[lane] = lane_issue[lane] && (forward[lane] == 12'd0);
+      read_owner[lane] = first[lane] && !abort;
+      read_enable[lane] = owner[lane] && !hold[lane] && !abort && (forward[lane] == 12'd0);
     end
     read_bank = head_bank;
     read_row = head_row;
@@ -229,4 +311,12 @@
     end
   end
 
+  // check that the pointer names exactly one lane
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      assert ((pointer != '0) && ((pointer & (pointer - 4'd1)) == '0))
+        else $error("arbiter pointer %b names no single lane", pointer);
+    end
+  end
+
 endmodule
