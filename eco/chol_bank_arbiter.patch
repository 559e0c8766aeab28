--- a/rtl/chol_bank_arbiter.sv
+++ b/rtl/chol_bank_arbiter.sv
@@ -90,60 +90,121 @@
     end
   end
 
-  // Move the lanes in lockstep, one group at a time (revision A). The issue policy is kept in the
-  // owner, issue and pop logic below, so that revision B changes nothing outside this module.
+  // Let each lane issue on its own (revision B). A lane that has issued its update of the oldest
+  // group moves on to the next group, but issues from it only in the cycle that completes the
+  // oldest group. No lane is then more than one group ahead, so every older update that a lane
+  // could pass is at the head of a lane behind it, where the checks below can see it.
   logic [LANES-1:0] issued;
   logic [LANES-1:0] request;
-  logic [LANES-1:0] claimed;
+  logic [LANES-1:0] outranks [LANES];
+  logic [LANES-1:0] first;
   logic [LANES-1:0] lost;
   logic [LANES-1:0] owner;
   logic [LANES-1:0] lane_issue;
   logic             group_complete;
+  logic [LANES-1:0] pointer;
+  logic [LANES-1:0] pointer_next;
 
-  // The lowest requesting lane of a bank picks its entry. A higher lane shares it when it wants the
+  // Rank every lane still in the oldest group above every lane one group ahead, and order each
+  // of the two sets from the pointer, so that of two updates of one word the older goes first.
+  always_comb begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int other = 0; other < LANES; other++) begin
+        logic passed;
+        passed = 1'b0;
+        for (int step = 0; step < LANES; step++) begin
+          if ((step > ((other < lane) ? other : lane)) && (step <= ((other < lane) ? lane : other))) begin
+            passed = passed || pointer[step];
+          end
+        end
+        if (other == lane) begin
+          outranks[lane][other] = 1'b0;
+        end else if (issued[other] != issued[lane]) begin
+          outranks[lane][other] = issued[lane];
+        end else begin
+          outranks[lane][other] = (other < lane) != passed;
+        end
+      end
+    end
+  end
+
+  // The first requesting lane of a bank picks its entry. A later lane shares it when it wants the
   // other half of that entry, and loses on another entry or on a word already requested.
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
-      request[lane] = head_valid[lane] && head_active[lane] && !issued[lane];
+      request[lane] = head_valid[lane] && head_active[lane];
+    end
+    for (int lane = 0; lane < LANES; lane++) begin
+      first[lane] = request[lane];
+      for (int other = 0; other < LANES; other++) begin
+        if (outranks[lane][other] && request[other] && (bank_of[other] == bank_of[lane])) begin
+          first[lane] = 1'b0;
+        end
+      end
     end
     for (int lane = 0; lane < LANES; lane++) begin
       lost[lane] = 1'b0;
-      claimed[lane] = 1'b0;
       for (int other = 0; other < LANES; other++) begin
-        if ((other < lane) && request[other] && (bank_of[other] == bank_of[lane])) begin
-          if (!claimed[lane] && (row_of[other] != row_of[lane])) begin
+        if (outranks[lane][other] && request[other] && (bank_of[other] == bank_of[lane])) begin
+          if (first[other] && (row_of[other] != row_of[lane])) begin
             lost[lane] = 1'b1;
           end
           if ((row_of[other] == row_of[lane]) && (head_half[other] == head_half[lane])) begin
             lost[lane] = 1'b1;
           end
-          claimed[lane] = 1'b1;
         end
       end
     end
     owner = request & ~lost;
   end
 
-  // issue the owners that are not held, move on when the whole group has issued
+  // issue the owners that are not held, the lanes ahead only as the oldest group completes
   always_comb begin
-    lane_issue = abort ? '0 : (owner & ~hold);
-    group_complete = !abort && (&head_valid) && (&(~head_active | issued | lane_issue));
-    lane_pop = {LANES{group_complete}};
+    group_complete = !abort;
+    for (int lane = 0; lane < LANES; lane++) begin
+      group_complete = group_complete
+                       && (issued[lane] || (head_valid[lane] && (!head_active[lane] || (owner[lane] && !hold[lane]))));
+    end
+    lane_issue = abort ? '0 : (owner & ~hold & (~issued | {LANES{group_complete}}));
+    lane_pop = abort ? '0 : (head_valid & (~head_active | lane_issue) & (~issued | {LANES{group_complete}}));
   end
 
   always_ff @(posedge clk) begin
-    if (!rst_n || abort || group_complete) begin
+    if (!rst_n || abort) begin
       issued <= '0;
+    end else if (group_complete) begin
+      issued <= issued & lane_pop;
     end else begin
-      issued <= issued | lane_issue;
+      issued <= issued | lane_pop;
     end
   end
 
-  // request the bank reads of stage I
+  // move the pointer to the first lane that lost, and hold it while no lane loses
+  always_comb begin
+    pointer_next = pointer;
+    if (|lost) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        pointer_next[lane] = lost[lane] && !(|(lost & outranks[lane]));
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
@@ -229,4 +290,12 @@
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
