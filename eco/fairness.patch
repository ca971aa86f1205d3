diff --git a/rtl/top/bank_arbiter.sv b/rtl/top/bank_arbiter.sv
index 81dec56..d611bd0 100644
--- a/rtl/top/bank_arbiter.sv
+++ b/rtl/top/bank_arbiter.sv
@@ -49,7 +49,7 @@ module bank_arbiter
     .core_clk (core_clk),
     .rst_n    (rst_n),
     .grant    (grant),
-    .winner   (winner),
+    .served   (merged),
     .first    (first)
   );
 
diff --git a/rtl/top/rr_pointer.sv b/rtl/top/rr_pointer.sv
index 708bd52..173e61b 100644
--- a/rtl/top/rr_pointer.sv
+++ b/rtl/top/rr_pointer.sv
@@ -5,16 +5,16 @@ module rr_pointer
   input  logic             core_clk,
   input  logic             rst_n,
   input  logic             grant,
-  input  logic [LANES-1:0] winner,  // one-hot
+  input  logic [LANES-1:0] served,  // lanes of the grant, merged ones included
   output logic [LANES-1:0] first    // lanes at or after the pointer
 );
 
   logic [LANES-1:0] first_next;
 
-  // MOVE PAST THE WINNER
+  // MOVE PAST THE HIGHEST SERVED LANE
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
-      first_next[lane] = |(winner & LANES'((1 << lane) - 1));
+      first_next[lane] = ~|(served & ~LANES'((1 << lane) - 1));
     end
   end
 
diff --git a/tb/fairness/fairness_wait_tb.sv b/tb/fairness/fairness_wait_tb.sv
new file mode 100644
index 0000000..8710354
--- /dev/null
+++ b/tb/fairness/fairness_wait_tb.sv
@@ -0,0 +1,101 @@
+module fairness_wait_tb;
+  import cowes_pkg::*;
+
+  localparam int PAIR_GRANTS = 8;  // rows of one lane's stream in one bank, at most
+  localparam int LOW = 0;
+  localparam int MIDDLE = 3;
+  localparam int HIGH = 7;
+  localparam int CYCLE_LIMIT = 100;
+
+  // CLOCK AND RESET
+  logic core_clk = 1'b0;
+  logic rst_n = 1'b0;
+
+  always #500 core_clk = !core_clk;
+
+  // ARBITER
+  logic [LANES-1:0]            request = '0;
+  logic [LANES-1:0][LANES-1:0] row_equal;
+  logic [LANES-1:0][ROW_W-1:0] head_row = '0;
+  logic [LANES-1:0]            merged;
+  logic                        cmd_valid;
+  logic [2:0]                  cmd_op;
+  logic [ROW_W-1:0]            cmd_row;
+  logic [1:0]                  cmd_way;
+  logic [3:0]                  cmd_lock;
+  logic [LANES-1:0]            cmd_lanes;
+  logic [LANES-1:0]            cmd_epochs;
+
+  // The low and the high lane hold one row, the middle lane another.
+  always_comb begin
+    for (int lane = 0; lane < LANES; lane++)
+      for (int other = 0; other < LANES; other++)
+        row_equal[lane][other] = lane == other || (lane inside {LOW, HIGH} && other inside {LOW, HIGH});
+  end
+
+  bank_arbiter u_arbiter (
+    .core_clk   (core_clk),
+    .rst_n      (rst_n),
+    .request    (request),
+    .row_equal  (row_equal),
+    .head_row   (head_row),
+    .head_epoch ('0),
+    .merged     (merged),
+    .stop       (!rst_n),
+    .sweep      (1'b0),
+    .reserved   (1'b0),
+    .mh_op      ('0),
+    .mh_row     ('0),
+    .mh_way     ('0),
+    .mh_lock    ('0),
+    .cmd_valid  (cmd_valid),
+    .cmd_op     (cmd_op),
+    .cmd_row    (cmd_row),
+    .cmd_way    (cmd_way),
+    .cmd_lock   (cmd_lock),
+    .cmd_lanes  (cmd_lanes),
+    .cmd_epochs (cmd_epochs)
+  );
+
+  // RUN
+  // The pair requests again after each of its grants, as the next rows of two streams in step do. Requests change
+  // on the falling edge and the grant is read just after it.
+  int grants = 0;
+  int pair_grants = 0;
+  int middle_grant = 0;
+  int errors = 0;
+
+  initial begin
+    repeat (2) @(negedge core_clk);
+    rst_n = 1'b1;
+    for (int cycle = 0; cycle < CYCLE_LIMIT && middle_grant == 0; cycle++) begin
+      request = '0;
+      request[LOW] = pair_grants < PAIR_GRANTS;
+      request[HIGH] = pair_grants < PAIR_GRANTS;
+      request[MIDDLE] = 1'b1;
+      #1;
+      if (merged != '0)
+        grants++;
+      if (merged[LOW] != merged[HIGH]) begin
+        errors++;
+        $display("fairness_wait: grant %0d served lanes %b, the pair apart", grants, merged);
+      end
+      if (merged[LOW])
+        pair_grants++;
+      if (merged[MIDDLE])
+        middle_grant = grants;
+      @(negedge core_clk);
+    end
+
+    // RESULT
+    $display("fairness_wait: lane %0d served at grant %0d, %0d expected", MIDDLE, middle_grant, PAIR_GRANTS + 1);
+    if (middle_grant != PAIR_GRANTS + 1)
+      errors++;
+    if (errors == 0)
+      $display("fairness_wait: PASS");
+    else
+      $display("fairness_wait: FAIL");
+    $finish;
+  end
+
+endmodule
diff --git a/tb/fairness_check.sv b/tb/fairness_check.sv
new file mode 100644
index 0000000..284eac5
--- /dev/null
+++ b/tb/fairness_check.sv
@@ -0,0 +1,48 @@
+module fairness_check
+  import cowes_pkg::*;
+(
+  input  logic             core_clk,
+  input  logic             rst_n,
+  input  logic [LANES-1:0] merged,  // lanes served by this cycle's grant
+  input  logic [LANES-1:0] first    // lanes at or after the pointer
+);
+
+  localparam int REPORT_LIMIT = 4;
+
+  logic             due = 1'b0;
+  logic [LANES-1:0] served;
+  logic [LANES-1:0] expected;
+  int               reports = 0;
+
+  function automatic logic [LANES-1:0] lanes_above_highest(logic [LANES-1:0] lanes);
+    int highest = -1;
+
+    for (int lane = 0; lane < LANES; lane++)
+      if (lanes[lane])
+        highest = lane;
+    for (int lane = 0; lane < LANES; lane++)
+      lanes_above_highest[lane] = lane > highest;
+  endfunction
+
+  // POINTER AFTER EACH GRANT
+  // The pointer is read on the edge after the grant's, where it holds what that grant loaded.
+  always @(posedge core_clk) begin
+    if (due && first !== expected) begin
+      reports++;
+      if (reports <= REPORT_LIMIT)
+        $display("BENCH FAIL %0t %m: pointer %b after a grant of lanes %b, %b expected", $time, first, served,
+                 expected);
+    end
+    due <= rst_n && (merged != '0);
+    served <= merged;
+    expected <= lanes_above_highest(merged);
+  end
+
+endmodule
+
+bind bank_arbiter fairness_check u_fairness_check (
+  .core_clk (core_clk),
+  .rst_n    (rst_n),
+  .merged   (merged),
+  .first    (first)
+);
diff --git a/tests/cases/grant_reference/old_bank_arbiter.sv b/tests/cases/grant_reference/old_bank_arbiter.sv
index b63e309..e7f37eb 100644
--- a/tests/cases/grant_reference/old_bank_arbiter.sv
+++ b/tests/cases/grant_reference/old_bank_arbiter.sv
@@ -1,4 +1,4 @@
-// Generated by scripts/make_grant_reference.sh from rtl/top/bank_arbiter.sv at revision 3991ee9, modules renamed old_*.
+// Generated by scripts/make_grant_reference.sh from rtl/top/bank_arbiter.sv at revision 3991ee9, modules renamed old_*, with eco/fairness.patch applied.
 // Grant, merge and command register of one bank.
 module old_bank_arbiter
   import cowes_pkg::*;
@@ -50,7 +50,7 @@ module old_bank_arbiter
     .core_clk (core_clk),
     .rst_n    (rst_n),
     .grant    (grant),
-    .winner   (winner),
+    .served   (merged),
     .first    (first)
   );
 
diff --git a/tests/cases/grant_reference/old_rr_pointer.sv b/tests/cases/grant_reference/old_rr_pointer.sv
index 13f5821..53796fb 100644
--- a/tests/cases/grant_reference/old_rr_pointer.sv
+++ b/tests/cases/grant_reference/old_rr_pointer.sv
@@ -1,4 +1,4 @@
-// Generated by scripts/make_grant_reference.sh from rtl/top/rr_pointer.sv at revision 3991ee9, modules renamed old_*.
+// Generated by scripts/make_grant_reference.sh from rtl/top/rr_pointer.sv at revision 3991ee9, modules renamed old_*, with eco/fairness.patch applied.
 // Round-robin pointer of one bank arbiter, kept as a mask of the lanes at or after it.
 module old_rr_pointer
   import cowes_pkg::*;
@@ -6,16 +6,16 @@ module old_rr_pointer
   input  logic             core_clk,
   input  logic             rst_n,
   input  logic             grant,
-  input  logic [LANES-1:0] winner,  // one-hot
+  input  logic [LANES-1:0] served,  // lanes of the grant, merged ones included
   output logic [LANES-1:0] first    // lanes at or after the pointer
 );
 
   logic [LANES-1:0] first_next;
 
-  // MOVE PAST THE WINNER
+  // MOVE PAST THE HIGHEST SERVED LANE
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
-      first_next[lane] = |(winner & LANES'((1 << lane) - 1));
+      first_next[lane] = ~|(served & ~LANES'((1 << lane) - 1));
     end
   end
 
