diff -ruN a/rtl/address_generator.sv b/rtl/address_generator.sv
--- a/rtl/address_generator.sv
+++ b/rtl/address_generator.sv
@@ -46,8 +46,7 @@
   output logic [63:0]          feed_data,
   output logic                 feed_busy,
   output logic                 feed_done,
-  output logic                 credit_pulse,
-  output logic                 credits_owed
+  output logic                 credit_pulse
 );
 
   localparam int          GROUPS     = NUM_BANKS / 4;
@@ -186,7 +185,6 @@
   end
 
   assign credit_pulse = credit_in_q & ((credit_count_q != 4'd8) | issue);
-  assign credits_owed = credit_count_q != 4'd8;
 
   // lockstep partner
   assign partner_quarantined = |(quarantine & partner_q);
diff -ruN a/rtl/dispatch_control.sv b/rtl/dispatch_control.sv
--- a/rtl/dispatch_control.sv
+++ b/rtl/dispatch_control.sv
@@ -53,8 +53,8 @@
   output logic [7:0]    release_port,
   input  logic [7:0]    feed_busy,
   input  logic [7:0]    feed_done,
+  input  logic [7:0]    feed_valid,
   input  logic [7:0]    credit_pulse,
-  input  logic [7:0]    credits_owed,
 
   input  logic [7:0]    dig_valid,
   output logic [7:0]    dig_ready,
@@ -247,6 +247,7 @@
   logic [5:0]  candidate_slot_q;
   logic [1:0]  candidate_role_q;
   logic [7:0]  candidate_exclude_q;
+  logic [2:0]  candidate_engine_q [3];
   logic        candidate_other_q;
   logic        candidate_replay_q;
   logic        token_valid_q;
@@ -309,7 +310,6 @@
   logic [3:0] healthy_count;
   logic       two_healthy_q;
   logic       three_healthy_q;
-  logic [7:0] owes_digest;
 
   always_comb begin
     for (int e = 0; e < 8; e++) begin
@@ -318,7 +318,6 @@
               & ~(entry_valid_q[e][1] & ~entry_fed_q[e][1])
               & ~(entry_valid_q[e][0] & entry_valid_q[e][1])
               & ~feed_busy[e];
-      owes_digest[e] = |(entry_valid_q[e] & entry_fed_q[e]);
     end
     available = healthy & room;
     healthy_count = count_8(healthy);
@@ -585,7 +584,6 @@
     if (claim_state[ROLE_P] != COPY_PEND) begin
       claim_role = (claim_state[ROLE_S] == COPY_PEND) ? ROLE_S : ROLE_T;
     end
-    claim_valid = search_valid_q & ~candidate_valid_q & (claim_state[claim_role] == COPY_PEND);
 
     // engines that hold another live copy of the job
     claim_exclude = 8'd0;
@@ -598,6 +596,30 @@
     end
   end
 
+  // A copy of the job can lose its engine to a quarantine while the
+  // candidate waits, so the states of the job's copies are read from the
+  // table again at every edge. Their engines are kept from the claim, since
+  // no copy of the job is dispatched while it is held. The exclusions lag
+  // the table by a cycle, in which the quarantined engine is not healthy.
+  logic [2:0]  held_state [3];
+  logic [7:0]  held_exclude;
+  logic        held_other;
+
+  always_comb begin
+    for (int r = 0; r < 3; r++) begin
+      held_state[r] = copy_state_q[r][candidate_slot_q];
+    end
+
+    held_exclude = 8'd0;
+    held_other   = 1'b0;
+    for (int r = 0; r < 3; r++) begin
+      if (2'(r) != candidate_role_q && (held_state[r] == COPY_RUN || held_state[r] == COPY_DONE)) begin
+        held_exclude[candidate_engine_q[r]] = 1'b1;
+        held_other = 1'b1;
+      end
+    end
+  end
+
   // ==========================================================================
   // Stage D: dispatch
   // ==========================================================================
@@ -702,6 +724,30 @@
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
@@ -739,8 +785,11 @@
       .core_reset (core_reset),
       .limit      (progress_limit),
       .running    (healthy[e]),
-      .owes       (credits_owed[e] | owes_digest[e]),
-      .progress   (credit_pulse[e] | port_arrival[e]),
+      .credit     (credit_pulse[e]),
+      .digest     (port_arrival[e]),
+      .launch     (feed_valid[e]),
+      .frame_end  (feed_done[e]),
+      .clear      (released[e]),
       .expired    (timer_expired[e])
     );
   end
@@ -900,7 +949,9 @@
       token_valid_q     <= 1'b0;
       search_slot_q     <= 6'd0;
     end else begin
-      search_valid_q <= ~search_valid_q & ~candidate_valid_q & pending_any;
+      // The search runs while a candidate is held, and starts again after
+      // the candidate leaves, so that a claim comes two edges after it.
+      search_valid_q <= ~search_valid_q & pending_any & ~dispatch_candidate & ~give_up;
       search_slot_q  <= search_next;
 
       if (claim_valid) begin
@@ -919,7 +970,11 @@
       candidate_role_q    <= claim_role;
       candidate_exclude_q <= claim_exclude;
       candidate_other_q   <= claim_other;
+      candidate_engine_q  <= claim_engine;
       candidate_replay_q  <= (claim_role != ROLE_T) | slot_rerun_q[search_slot_q];
+    end else if (candidate_valid_q) begin
+      candidate_exclude_q <= held_exclude;
+      candidate_other_q   <= held_other;
     end
     if (give_up) begin
       token_slot_q <= candidate_slot_q;
@@ -1100,6 +1155,7 @@
   logic        primary_gone;
   logic        shadow_gone;
   logic [63:0] hit_claim;
+  logic [63:0] hit_swap;
   logic [63:0] hit_judge;
   logic [63:0] hit_compare;
   logic [63:0] hit_issue;
@@ -1117,6 +1173,7 @@
       hit_written[s]  = job_written_valid & (job_written_slot == 6'(s));
       hit_assigned[s] = issue_valid_q & (issue_slot_q == 6'(s));
       hit_claim[s]    = claim_valid & (search_slot_q == 6'(s));
+      hit_swap[s]     = claim_swap & (candidate_slot_q == 6'(s));
       hit_judge[s]    = judge_active & (judge_slot_q == 6'(s));
       hit_compare[s]  = compare_valid_q & (compare_slot_q == 6'(s));
       hit_issue[s]    = completion_issue & (head_q == 6'(s));
@@ -1229,6 +1286,8 @@
             copy_state_q[r][s] <= shadow_gone ? COPY_PEND : COPY_RUN;
           end else if (hit_claim[s] && claim_role == 2'(r)) begin
             copy_state_q[r][s] <= COPY_WAIT;
+          end else if (hit_swap[s] && candidate_role_q == 2'(r)) begin
+            copy_state_q[r][s] <= COPY_PEND;
           end else if (hit_judge[s] && judge_role_q == 2'(r)) begin
             copy_state_q[r][s] <= judge_new_state;
           end else if (hit_compare[s] && compare_rerun && r == 2) begin
@@ -1341,6 +1400,16 @@
         else $error("dispatch_control: give-up of a copy that is not waiting");
       assert (!(|(dispatch_engines & ~available)))
         else $error("dispatch_control: dispatch to an engine without room");
+      assert (!(candidate_valid_q && ((candidate_exclude_q ^ held_exclude) & healthy) != 8'd0))
+        else $error("dispatch_control: held candidate excludes other engines than its job's copies");
+      assert (!(give_up && !held_other))
+        else $error("dispatch_control: copy given up with no other copy of its job");
+      for (int r = 0; r < 3; r++) begin
+        assert (!(candidate_valid_q && 2'(r) != candidate_role_q
+                  && (copy_state_q[r][candidate_slot_q] == COPY_RUN || copy_state_q[r][candidate_slot_q] == COPY_DONE)
+                  && copy_engine_q[r][candidate_slot_q] != candidate_engine_q[r]))
+          else $error("dispatch_control: held candidate's record names another engine for copy %0d", r);
+      end
     end
   end
 
diff -ruN a/rtl/progress_timer.sv b/rtl/progress_timer.sv
--- a/rtl/progress_timer.sv
+++ b/rtl/progress_timer.sv
@@ -7,39 +7,59 @@
   input  logic        core_reset,
   input  logic [19:0] limit,
   input  logic        running,
-  input  logic        owes,
-  input  logic        progress,
+  input  logic        credit,
+  input  logic        digest,
+  input  logic        launch,
+  input  logic        frame_end,
+  input  logic        clear,
   output logic        expired
 );
 
   logic [19:0] count_q;
-  logic        owes_q;
-  logic        restart;
+  logic [3:0]  beats_owed_q;
+  logic [1:0]  digests_owed_q;
+  logic        owes;
+  logic        debt_begins;
+  logic        progress;
   logic        reached;
 
-  // The count starts at 1 so that an expiry is decided one cycle ahead and
-  // the quarantine still acts within the specification's four-cycle window.
-  assign restart = progress | (owes & ~owes_q);
-  assign reached = count_q >= limit;
-
+  // Debt as the ports show it: beats launched and not yet credited, and
+  // frames sent to the end whose digest the port has not taken. The block's
+  // own credit count and digest entries run ahead of the ports at a launch
+  // and behind them at a credit or digest, so the timer keeps its own.
   always_ff @(posedge clk) begin
-    if (core_reset) begin
-      owes_q <= 1'b0;
+    if (core_reset || clear) begin
+      beats_owed_q   <= 4'd0;
+      digests_owed_q <= 2'd0;
     end else begin
-      owes_q <= owes & running;
+      beats_owed_q   <= beats_owed_q + 4'(launch) - 4'(credit & (beats_owed_q != 4'd0));
+      digests_owed_q <= digests_owed_q + 2'(frame_end) - 2'(digest & (digests_owed_q != 2'd0));
     end
   end
 
+  assign owes        = (beats_owed_q != 4'd0) | (digests_owed_q != 2'd0);
+  assign debt_begins = launch & ~owes;
+  assign progress    = credit | digest;
+  assign reached     = count_q >= limit;
+
+  // A credit or digest restarts the count at 1, so that an expiry is decided
+  // one cycle ahead and dig_ready still falls within the four-cycle window.
+  // A launch that begins a debt takes it up at 3, so that dig_ready falls
+  // PROGRESS_LIMIT cycles after the launch for a limit of 3 or more.
   always_ff @(posedge clk) begin
-    if (core_reset || !running || !owes) begin
+    if (core_reset || !running) begin
       count_q <= 20'd0;
-    end else if (restart) begin
+    end else if (progress) begin
       count_q <= 20'd1;
+    end else if (debt_begins) begin
+      count_q <= 20'd3;
+    end else if (!owes) begin
+      count_q <= 20'd0;
     end else if (count_q != 20'hFFFFF) begin
       count_q <= count_q + 20'd1;
     end
   end
 
-  assign expired = running & owes & owes_q & ~restart & (limit != 20'd0) & reached;
+  assign expired = running & owes & ~progress & (limit != 20'd0) & reached;
 
 endmodule
diff -ruN a/rtl/websterite_sch.sv b/rtl/websterite_sch.sv
--- a/rtl/websterite_sch.sv
+++ b/rtl/websterite_sch.sv
@@ -183,7 +183,6 @@
   logic [7:0]   feed_busy;
   logic [7:0]   feed_done;
   logic [7:0]   credit_pulse;
-  logic [7:0]   credits_owed;
 
   logic         event_mismatch;
   logic         event_quarantine;
@@ -420,8 +419,7 @@
       .feed_data          (feed_data[64 * port +: 64]),
       .feed_busy          (feed_busy[port]),
       .feed_done          (feed_done[port]),
-      .credit_pulse       (credit_pulse[port]),
-      .credits_owed       (credits_owed[port])
+      .credit_pulse       (credit_pulse[port])
     );
 
   end
@@ -524,8 +522,8 @@
     .release_port             (release_port),
     .feed_busy                (feed_busy),
     .feed_done                (feed_done),
+    .feed_valid               (feed_valid),
     .credit_pulse             (credit_pulse),
-    .credits_owed             (credits_owed),
     .dig_valid                (dig_valid),
     .dig_ready                (dig_ready),
     .dig_data                 (dig_data),
