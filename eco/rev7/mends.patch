diff -ruN a/rtl/dispatch_control.sv b/rtl/dispatch_control.sv
--- a/rtl/dispatch_control.sv
+++ b/rtl/dispatch_control.sv
@@ -53,6 +53,7 @@
   output logic [7:0]    release_port,
   input  logic [7:0]    feed_busy,
   input  logic [7:0]    feed_done,
+  input  logic [7:0]    feed_valid,
   input  logic [7:0]    credit_pulse,
   input  logic [7:0]    credits_owed,
 
@@ -585,7 +586,6 @@
     if (claim_state[ROLE_P] != COPY_PEND) begin
       claim_role = (claim_state[ROLE_S] == COPY_PEND) ? ROLE_S : ROLE_T;
     end
-    claim_valid = search_valid_q & ~candidate_valid_q & (claim_state[claim_role] == COPY_PEND);
 
     // engines that hold another live copy of the job
     claim_exclude = 8'd0;
@@ -702,6 +702,30 @@
   end
 
   assign job_table_read_enable  = dispatch_valid;
+
+  // ==========================================================================
+  // Claim
+  // ==========================================================================
+
+  logic [5:0]  search_age;
+  logic [5:0]  candidate_age;
+  logic        claim_older;
+  logic        candidate_waits;
+  logic        claim_swap;
+
+  // A held candidate that waits for an engine gives way to an older pending
+  // copy, or to an earlier copy of its own job, and goes back to pending.
+  // The swap never falls in a cycle with a dispatch, which keeps each claim
+  // two edges after the dispatch before it.
+  always_comb begin
+    search_age      = search_slot_q - head_q;
+    candidate_age   = candidate_slot_q - head_q;
+    claim_older     = (search_age < candidate_age) | ((search_age == candidate_age) & (claim_role < candidate_role_q));
+    candidate_waits = candidate_valid_q & ~dispatch_candidate & ~give_up;
+    claim_valid     = search_valid_q & (claim_state[claim_role] == COPY_PEND)
+                    & (~candidate_valid_q | (candidate_waits & claim_older));
+    claim_swap      = claim_valid & candidate_valid_q;
+  end
   assign job_table_read_address = dispatch_slot;
 
   // ==========================================================================
@@ -740,7 +764,11 @@
       .limit      (progress_limit),
       .running    (healthy[e]),
       .owes       (credits_owed[e] | owes_digest[e]),
-      .progress   (credit_pulse[e] | port_arrival[e]),
+      .credit     (credit_pulse[e]),
+      .digest     (port_arrival[e]),
+      .launch     (feed_valid[e]),
+      .frame_end  (feed_done[e]),
+      .clear      (released[e]),
       .expired    (timer_expired[e])
     );
   end
@@ -900,7 +928,9 @@
       token_valid_q     <= 1'b0;
       search_slot_q     <= 6'd0;
     end else begin
-      search_valid_q <= ~search_valid_q & ~candidate_valid_q & pending_any;
+      // The search runs while a candidate is held, and starts again after
+      // the candidate leaves, so that a claim comes two edges after it.
+      search_valid_q <= ~search_valid_q & pending_any & ~dispatch_candidate & ~give_up;
       search_slot_q  <= search_next;
 
       if (claim_valid) begin
@@ -1100,6 +1130,7 @@
   logic        primary_gone;
   logic        shadow_gone;
   logic [63:0] hit_claim;
+  logic [63:0] hit_swap;
   logic [63:0] hit_judge;
   logic [63:0] hit_compare;
   logic [63:0] hit_issue;
@@ -1117,6 +1148,7 @@
       hit_written[s]  = job_written_valid & (job_written_slot == 6'(s));
       hit_assigned[s] = issue_valid_q & (issue_slot_q == 6'(s));
       hit_claim[s]    = claim_valid & (search_slot_q == 6'(s));
+      hit_swap[s]     = claim_swap & (candidate_slot_q == 6'(s));
       hit_judge[s]    = judge_active & (judge_slot_q == 6'(s));
       hit_compare[s]  = compare_valid_q & (compare_slot_q == 6'(s));
       hit_issue[s]    = completion_issue & (head_q == 6'(s));
@@ -1229,6 +1261,8 @@
             copy_state_q[r][s] <= shadow_gone ? COPY_PEND : COPY_RUN;
           end else if (hit_claim[s] && claim_role == 2'(r)) begin
             copy_state_q[r][s] <= COPY_WAIT;
+          end else if (hit_swap[s] && candidate_role_q == 2'(r)) begin
+            copy_state_q[r][s] <= COPY_PEND;
           end else if (hit_judge[s] && judge_role_q == 2'(r)) begin
             copy_state_q[r][s] <= judge_new_state;
           end else if (hit_compare[s] && compare_rerun && r == 2) begin
diff -ruN a/rtl/progress_timer.sv b/rtl/progress_timer.sv
--- a/rtl/progress_timer.sv
+++ b/rtl/progress_timer.sv
@@ -8,19 +8,47 @@
   input  logic [19:0] limit,
   input  logic        running,
   input  logic        owes,
-  input  logic        progress,
+  input  logic        credit,
+  input  logic        digest,
+  input  logic        launch,
+  input  logic        frame_end,
+  input  logic        clear,
   output logic        expired
 );
 
   logic [19:0] count_q;
   logic        owes_q;
+  logic        progress;
   logic        restart;
   logic        reached;
+  logic [3:0]  beats_owed_q;
+  logic [1:0]  digests_owed_q;
+  logic        debt_begins;
+
+  // Debt as the ports show it: beats launched and not yet credited, and
+  // frames sent to the end whose digest the port has not taken. The internal
+  // credit count and digest entries run ahead of the ports at a launch and
+  // behind them at a credit or digest, so they can bridge a gap in which the
+  // engine owes nothing.
+  always_ff @(posedge clk) begin
+    if (core_reset || clear) begin
+      beats_owed_q   <= 4'd0;
+      digests_owed_q <= 2'd0;
+    end else begin
+      beats_owed_q   <= beats_owed_q + 4'(launch) - 4'(credit & (beats_owed_q != 4'd0));
+      digests_owed_q <= digests_owed_q + 2'(frame_end) - 2'(digest & (digests_owed_q != 2'd0));
+    end
+  end
+
+  assign debt_begins = launch & (beats_owed_q == 4'd0) & (digests_owed_q == 2'd0);
 
   // The count starts at 1 so that an expiry is decided one cycle ahead and
   // the quarantine still acts within the specification's four-cycle window.
-  assign restart = progress | (owes & ~owes_q);
-  assign reached = count_q >= limit;
+  // The internal debt begins two edges before the launch reaches the port,
+  // so a restart at the port's launch takes up the count at 3.
+  assign progress = credit | digest;
+  assign restart  = progress | (owes & ~owes_q);
+  assign reached  = count_q >= limit;
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
@@ -35,11 +63,13 @@
       count_q <= 20'd0;
     end else if (restart) begin
       count_q <= 20'd1;
+    end else if (debt_begins) begin
+      count_q <= 20'd3;
     end else if (count_q != 20'hFFFFF) begin
       count_q <= count_q + 20'd1;
     end
   end
 
-  assign expired = running & owes & owes_q & ~restart & (limit != 20'd0) & reached;
+  assign expired = running & owes & owes_q & ~restart & ~debt_begins & (limit != 20'd0) & reached;
 
 endmodule
diff -ruN a/rtl/websterite_sch.sv b/rtl/websterite_sch.sv
--- a/rtl/websterite_sch.sv
+++ b/rtl/websterite_sch.sv
@@ -524,6 +524,7 @@
     .release_port             (release_port),
     .feed_busy                (feed_busy),
     .feed_done                (feed_done),
+    .feed_valid               (feed_valid),
     .credit_pulse             (credit_pulse),
     .credits_owed             (credits_owed),
     .dig_valid                (dig_valid),
