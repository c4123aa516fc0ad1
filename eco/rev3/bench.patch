diff -ruN a/tb/websterite_sch_model_pkg.sv b/tb/websterite_sch_model_pkg.sv
--- a/tb/websterite_sch_model_pkg.sv	2026-12-24 08:00:31.771643349 +0000
+++ b/tb/websterite_sch_model_pkg.sv	2026-12-24 08:07:16.914304882 +0000
@@ -313,6 +313,7 @@
     int        next_group;
     int        sample_counter;
     int        completed_count;
+    longint    slot_completed_edge [SLOTS];
 
     // chunks and DMA credits
     int        free_chunks;
@@ -381,6 +382,11 @@
     int        suspensions_seen;
     int        sets_seen;
 
+    // premises of the equivalent mutants, times checked
+    int        information_checks;
+    int        copy_order_checks;
+    int        follower_checks;
+
     function new();
       sample_rate = SAMPLE_RATE_RESET;
       progress_limit = PROGRESS_LIMIT_RESET;
@@ -407,6 +413,9 @@
       timeouts_seen = 0;
       suspensions_seen = 0;
       sets_seen = 0;
+      information_checks = 0;
+      copy_order_checks = 0;
+      follower_checks = 0;
       reset(0);
     endfunction
 
@@ -417,6 +426,7 @@
     function void reset(longint clock_edge);
       for (int s = 0; s < SLOTS; s++) begin
         slot_job[s] = null;
+        slot_completed_edge[s] = -1;
       end
       in_block.delete();
       awaiting_beats.delete();
@@ -623,6 +633,7 @@
       job.rejected = length_rejected(job.length);
       job.chunks = job.rejected ? 0 : chunks_of(job.length);
       job.accept_edge = clock_edge;
+      check_slot_free(job, clock_edge);
       if (slot_job[job.slot] != null) begin
         bench_error($sformatf("slot %0d reused while %s is in the block", job.slot, slot_job[job.slot].name()));
       end
@@ -783,6 +794,7 @@
           feeding[port] = null;
           return;
         end
+        check_information_read(job, "header beat 0", clock_edge);
         if (data[6] != epoch[port]) begin
           bench_error($sformatf("port %0d header epoch %0d, port epoch is %0d", port, data[6], epoch[port]));
         end
@@ -856,6 +868,7 @@
         end
         classify(job, group, clock_edge);
       end
+      check_follower(clock_edge);
       check_lockstep(clock_edge);
       for (int p = 0; p < PORTS; p++) begin
         beat_now[p] = 0;
@@ -942,6 +955,7 @@
         if (role < 0) begin
           role = role_from_timeout(job, clock_edge);
         end
+        check_copy_order(job, group[i].port, role);
         if (role < 0) begin
           bench_error($sformatf("port %0d starts %s, which needs no further copy", group[i].port, job.name()));
           group[i].role = -2;
@@ -1201,6 +1215,92 @@
     endfunction
 
     // ------------------------------------------------------------------------
+    // Premises of the equivalent mutants
+    // ------------------------------------------------------------------------
+
+    // The tag, start and chunk count of a job load in the cycle of its
+    // descriptor handshake and are read two edges later at the earliest,
+    // at dispatch and at completion. Its slot was freed by the completion
+    // handshake of the previous job at an earlier edge.
+    function void check_slot_free(job_record job, longint clock_edge);
+      job_record previous;
+      string     holder;
+      previous = slot_job[job.slot];
+      holder = "its previous job completes at the same edge";
+      if (previous != null) begin
+        holder = $sformatf("%s is in the block", previous.name());
+      end
+      information_checks++;
+      assert (previous == null && clock_edge > slot_completed_edge[job.slot])
+        else $error("slot %0d taken by %s at edge %0d while %s, so its job information loads under a job that can still read it",
+                    job.slot, job.name(), clock_edge, holder);
+    endfunction
+
+    function void check_information_read(job_record job, string event_name, longint clock_edge);
+      information_checks++;
+      assert (clock_edge >= job.accept_edge + 2)
+        else $error("%s of %s launched at edge %0d, %0d edges after its descriptor handshake at edge %0d, before its job information can be read",
+                    event_name, job.name(), clock_edge, clock_edge - job.accept_edge, job.accept_edge);
+    endfunction
+
+    // cpl_valid high after this edge, with the oldest job's record
+    function void completion_shown(longint clock_edge);
+      job_record job;
+      job = oldest();
+      if (job != null) begin
+        check_information_read(job, "completion record", clock_edge);
+      end
+    endfunction
+
+    // A rerun copy is wanted only once both pair digests are accepted, and
+    // no pair copy can be pending then, so a later frame of a pair job is a
+    // pair copy before both digests and the rerun copy after them.
+    function void check_copy_order(job_record job, int port, int role);
+      int    accepted;
+      string taken;
+      if (!job.pair) begin
+        return;
+      end
+      accepted = int'(job.role_have[0]) + int'(job.role_have[1]);
+      case (role)
+        0, 1:    taken = "a pair copy";
+        2:       taken = "the rerun copy";
+        default: taken = "no copy that the job needs";
+      endcase
+      copy_order_checks++;
+      assert ((accepted == 2) ? role == 2 : role == 0 || role == 1)
+        else $error("port %0d starts a frame of %s, taken as %s, with %0d of its pair digests accepted: pair copies go out before both digests and the rerun copy after them",
+                    port, job.name(), taken, accepted);
+    endfunction
+
+    // Port 7's partner is always a lower port, so while both are healthy
+    // port 7 follows: each of its beats leaves in the same cycle as the
+    // partner's, and only while both ports hold a feed credit.
+    function void check_follower(longint clock_edge);
+      copy_record copy;
+      copy_record other;
+      copy = feeding[PORTS - 1];
+      if (copy == null || !beat_now[PORTS - 1]) begin
+        return;
+      end
+      other = copy.partner;
+      if (other == null || copy.lost || other.lost) begin
+        return;
+      end
+
+      // a partner that stopped is quarantined by its timer, and port 7 goes on alone
+      if (!beat_now[other.port] && timer_window_open(other.port, clock_edge)) begin
+        return;
+      end
+      follower_checks++;
+      assert (beat_now[other.port] && copy.beats == other.beats && credit_view[other.port] >= 0
+              && credit_view[PORTS - 1] >= 0)
+        else $error("port 7 launched beat %0d of %s at edge %0d with its partner port %0d at beat %0d, leaving %0d and %0d feed credits on ports %0d and 7, so port 7 led the pair",
+                    copy.beats - 1, copy.job.name(), clock_edge, other.port, other.beats - 1, credit_view[other.port],
+                    credit_view[PORTS - 1], other.port);
+    endfunction
+
+    // ------------------------------------------------------------------------
     // Digests
     // ------------------------------------------------------------------------
 
@@ -1658,6 +1758,7 @@
       completions_checked++;
       void'(in_block.pop_front());
       slot_job[job.slot] = null;
+      slot_completed_edge[job.slot] = clock_edge;
       completed_count++;
       log_count(COUNT_COMPLETED, clock_edge);
       jobs_history.set(in_block.size(), clock_edge, clock_edge + EVENT_SETTLE);
diff -ruN a/tb/websterite_sch_tb.sv b/tb/websterite_sch_tb.sv
--- a/tb/websterite_sch_tb.sv	2026-12-24 08:00:31.772161789 +0000
+++ b/tb/websterite_sch_tb.sv	2026-12-24 08:01:08.046323799 +0000
@@ -212,6 +212,8 @@
     $display("NOTE mismatches %0d, reruns %0d, unresolved %0d, replays %0d, quarantines %0d, timeouts %0d, discards %0d, suspended %0d, host sets %0d",
              model.mismatches_seen, model.reruns_seen, model.unresolved_seen, model.replays_seen,
              model.quarantines_seen, model.timeouts_seen, model.discards_seen, model.suspensions_seen, model.sets_seen);
+    $display("NOTE premises of the equivalent mutants: %0d uses of job information, %0d later frames of pair jobs, %0d paired beats of port 7 checked",
+             model.information_checks, model.copy_order_checks, model.follower_checks);
     if (verbose) begin
       for (int p = 0; p < PORTS; p++) begin
         $display("NOTE port %0d: quarantined %0d, credit view %0d, debt %0d, timer from %0d, held %0d, hung %0d, owed %0d",
@@ -472,6 +474,9 @@
     end
     model.end_feed_cycle(launch);
     apply_fault_plans();
+    if (cpl_valid === 1'b1) begin
+      model.completion_shown(launch);
+    end
 
     // DMA links
     dma.prepare();
diff -ruN a/tb/websterite_sch_tb_pkg.sv b/tb/websterite_sch_tb_pkg.sv
--- a/tb/websterite_sch_tb_pkg.sv	2026-12-24 08:00:31.772471389 +0000
+++ b/tb/websterite_sch_tb_pkg.sv	2026-12-24 08:00:31.779210080 +0000
@@ -37,7 +37,7 @@
   localparam bit [11:0] REG_JOBS_REPLAYED     = 12'h030;
   localparam bit [11:0] REG_OCCUPANCY         = 12'h034;
 
-  localparam bit [31:0] ID_VALUE              = 32'h5753_0002;
+  localparam bit [31:0] ID_VALUE              = 32'h5753_0003;
   localparam int        SAMPLE_RATE_RESET     = 8;
   localparam int        PROGRESS_LIMIT_RESET  = 4096;
   localparam int        IRQ_ENABLE_RESET      = 8'hFF;
diff -ruN a/tb/websterite_sch_tb_tests.svh b/tb/websterite_sch_tb_tests.svh
--- a/tb/websterite_sch_tb_tests.svh	2026-12-24 08:00:31.772850980 +0000
+++ b/tb/websterite_sch_tb_tests.svh	2026-12-24 08:00:31.779691001 +0000
@@ -2994,7 +2994,7 @@
       write_register(REG_SAMPLE_RATE, 0);
 
       // identifier of this revision, and the register reads 0
-      expect_register(REG_ID, 32'h5753_0002);
+      expect_register(REG_ID, 32'h5753_0003);
       expect_register(REG_QUARANTINE_SET, 0);
 
       // 0 bits and a cleared byte strobe do nothing
