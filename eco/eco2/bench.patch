diff -ruN a/tb/websterite_sch_model_pkg.sv b/tb/websterite_sch_model_pkg.sv
--- a/tb/websterite_sch_model_pkg.sv	2026-12-24 08:19:07.735337610 +0000
+++ b/tb/websterite_sch_model_pkg.sv	2026-12-24 08:29:26.272811297 +0000
@@ -347,6 +347,7 @@
     bit         deferring;
     int         deferred_port [$];
     longint     deferred_edge [$];
+    int         deferred_epoch [$];
 
     // pending register actions at core edges
     longint     release_edge [$];
@@ -355,7 +356,7 @@
     int         set_port [$];
 
     // host-set quarantine requests waiting to act, and the earliest edge at
-    // which a test knows that one can act
+    // which the last quarantine of each engine can act in the block
     longint     set_cause [PORTS];
     longint     act_floor [PORTS];
     longint     config_edge [$];
@@ -464,6 +465,7 @@
       deferring = 0;
       deferred_port.delete();
       deferred_edge.delete();
+      deferred_epoch.delete();
       stopped_reported = 0;
       release_edge.delete();
       release_port.delete();
@@ -1415,7 +1417,9 @@
 
     // The engine that disagreed is quarantined, unless its epoch has changed
     // since its copy was issued: it was reset and released in between. Two
-    // releases bring the epoch back, and the engine is blamed again.
+    // releases bring the epoch back, and the engine is blamed again. The
+    // epoch is looked at again when the blame acts, because a release up to
+    // the compare's cause edge also clears it.
     function void blame(job_record job, int role, longint clock_edge);
       int port;
       port = job.role_port[role];
@@ -1428,6 +1432,7 @@
       end
       deferred_port.push_back(port);
       deferred_edge.push_back(clock_edge + BLAME_LAG);
+      deferred_epoch.push_back(int'(job.role_copy[role].epoch));
     endfunction
 
     function void complete(job_record job, bit [63:0] value, bit [15:0] status, longint clock_edge);
@@ -1456,18 +1461,25 @@
     function void apply_deferred(longint clock_edge);
       int     due_port [$];
       longint due_edge [$];
+      int     due_epoch [$];
 
       // taken out first, because each quarantine drops its port's entries
       for (int i = 0; i < deferred_port.size(); i++) begin
         if (deferred_edge[i] <= clock_edge) begin
           due_port.push_back(deferred_port[i]);
           due_edge.push_back(deferred_edge[i]);
+          due_epoch.push_back(deferred_epoch[i]);
           deferred_port.delete(i);
           deferred_edge.delete(i);
+          deferred_epoch.delete(i);
           i--;
         end
       end
       foreach (due_port[i]) begin
+        if (due_epoch[i] >= 0 && due_epoch[i] != int'(epoch[due_port[i]])) begin
+          bench_note($sformatf("blame of port %0d dropped, released before the compare", due_port[i]));
+          continue;
+        end
         quarantine(due_port[i], due_edge[i], 0);
       end
     endfunction
@@ -1480,12 +1492,14 @@
       if (deferring && !by_timer) begin
         deferred_port.push_back(port);
         deferred_edge.push_back(clock_edge);
+        deferred_epoch.push_back(-1);
         return;
       end
       for (int i = 0; i < deferred_port.size(); i++) begin
         if (deferred_port[i] == port) begin
           deferred_port.delete(i);
           deferred_edge.delete(i);
+          deferred_epoch.delete(i);
           i--;
         end
       end
@@ -1494,6 +1508,12 @@
       quarantine_edge[port] = clock_edge;
       last_quarantine[port] = clock_edge;
       quarantines_seen++;
+
+      // The block acts one edge after the model when no digest waits, and a
+      // release that meets the acting edge has no effect.
+      if (!by_timer && act_floor[port] < clock_edge + 1) begin
+        act_floor[port] = clock_edge + 1;
+      end
       if (!by_timer && set_cause[port] >= 0) begin
         set_acts(port, clock_edge);
       end else if (by_timer) begin
@@ -1627,6 +1647,7 @@
       set_cause[port] = clock_edge;
       deferred_port.push_back(port);
       deferred_edge.push_back(clock_edge + 1);
+      deferred_epoch.push_back(-1);
     endfunction
 
     // The quarantine acts 2 to ACT_LIMIT edges after the cause, and STATUS
@@ -1679,9 +1700,10 @@
       return 0;
     endfunction
 
-    // A release that meets a quarantine still pending has no effect.
+    // A release acts at H+3 of its write, and only on a quarantine that
+    // acted before that edge.
     function void apply_release(int port, longint clock_edge);
-      if (!quarantined[port] || clock_edge < act_floor[port]) begin
+      if (!quarantined[port] || clock_edge <= act_floor[port]) begin
         return;
       end
       bench_note($sformatf("port %0d released", port));
diff -ruN a/tb/websterite_sch_tb.sv b/tb/websterite_sch_tb.sv
--- a/tb/websterite_sch_tb.sv	2026-12-24 08:19:07.735395979 +0000
+++ b/tb/websterite_sch_tb.sv	2026-12-24 09:18:14.513358779 +0000
@@ -675,7 +675,7 @@
         if (request.strb[0]) begin
           for (int p = 0; p < PORTS; p++) begin
             if (data[p]) begin
-              model.schedule_release(p, e + 3);
+              model.schedule_release(p, e + RELEASE_LAG);
             end
           end
         end
@@ -934,7 +934,12 @@
     case (test_name)
       "workload":        runs.run_workload();
       "latency":         runs.run_latency();
-      "lockstep":        runs.run_lockstep();
+      // The bench holds at most twelve runs, so the release cases follow
+      // the lockstep run
+      "lockstep": begin
+        runs.run_lockstep();
+        runs.run_release();
+      end
       "pair_quarantine": runs.run_pair_quarantine();
       "progress":        runs.run_progress();
       "reset_core":      runs.run_reset_core();
@@ -951,6 +956,7 @@
       end
       "random":          runs.run_random();
       "quarantine_set":  runs.run_quarantine_set();
+      "release":         runs.run_release();
       default: begin
         fail($sformatf("unknown test %s", test_name));
       end
diff -ruN a/tb/websterite_sch_tb_pkg.sv b/tb/websterite_sch_tb_pkg.sv
--- a/tb/websterite_sch_tb_pkg.sv	2026-12-24 08:19:07.735577599 +0000
+++ b/tb/websterite_sch_tb_pkg.sv	2026-12-24 09:18:14.512712949 +0000
@@ -37,7 +37,7 @@
   localparam bit [11:0] REG_JOBS_REPLAYED     = 12'h030;
   localparam bit [11:0] REG_OCCUPANCY         = 12'h034;
 
-  localparam bit [31:0] ID_VALUE              = 32'h5753_0003;
+  localparam bit [31:0] ID_VALUE              = 32'h5753_0004;
   localparam int        SAMPLE_RATE_RESET     = 8;
   localparam int        PROGRESS_LIMIT_RESET  = 4096;
   localparam int        IRQ_ENABLE_RESET      = 8'hFF;
@@ -106,6 +106,11 @@
   localparam int REPLAY_LIMIT         = 14;
   localparam int REPLAY_LIMIT_WAITING = 32;
 
+  // A RELEASE write accepted at H acts at H + RELEASE_LAG. A frame's
+  // header beat 0 leaves FRAME_LAG edges after its dispatch.
+  localparam int RELEASE_LAG          = 3;
+  localparam int FRAME_LAG            = 5;
+
   // ==========================================================================
   // Run state shared with the top
   // ==========================================================================
diff -ruN a/tb/websterite_sch_tb_tests.svh b/tb/websterite_sch_tb_tests.svh
--- a/tb/websterite_sch_tb_tests.svh	2026-12-24 08:19:07.735428901 +0000
+++ b/tb/websterite_sch_tb_tests.svh	2026-12-24 09:18:14.512024520 +0000
@@ -1382,6 +1382,11 @@
         expect_register(REG_QUARANTINE, 32'h0);
         check_registers();
       end
+
+      // a RELEASE around the reset and in the first cycle after it
+      for (int offset = -3; offset <= 1; offset++) begin
+        release_across_core_reset((offset + 3) % PORTS, offset);
+      end
     endtask
 
     // a plain job whose engine will return a wrong slot
@@ -1559,6 +1564,9 @@
       end
       wait_idle(20000);
       check_registers();
+
+      // a RELEASE before the reset and in the first cycle after it
+      release_across_lite_reset(2, 6);
     endtask
 
     // ==========================================================================
@@ -1638,6 +1646,9 @@
         expect_quarantine((scenario % 2) ? 8'h1 << ((scenario + 6) % PORTS) : 8'h1 << ((scenario + 2) % PORTS));
         release_all();
       end
+
+      // a RELEASE crossing into both resets and in the first cycle after them
+      release_across_both_resets(3);
     endtask
 
     // ==========================================================================
@@ -2994,7 +3005,7 @@
       write_register(REG_SAMPLE_RATE, 0);
 
       // identifier of this revision, and the register reads 0
-      expect_register(REG_ID, 32'h5753_0003);
+      expect_register(REG_ID, 32'h5753_0004);
       expect_register(REG_QUARANTINE_SET, 0);
 
       // 0 bits and a cleared byte strobe do nothing
@@ -3057,6 +3068,680 @@
     endtask
 
     // ==========================================================================
+    // release: the RELEASE edge and the requests that meet it
+    // ==========================================================================
+
+    // first header beat on each port since the last timeline began
+    longint first_start [PORTS];
+
+    task expect_engine(int port, bit quarantined, bit epoch_bit, string what);
+      bit [31:0] data;
+      read_register(REG_QUARANTINE, data);
+      if (data[port] !== quarantined || data[8 + port] !== epoch_bit) begin
+        fail($sformatf("%s: QUARANTINE reads %04h, expected engine %0d with quarantine %0d and epoch %0d", what,
+                       data[15:0], port, quarantined, epoch_bit));
+      end
+    endtask
+
+    // A RELEASE of 'ports' accepted at lite_clk edge 'planned', a digest on
+    // 'port' taken at 'digest_edge' (none when negative) and QUARANTINE
+    // reads accepted at 'read_edge' (none when negative). The digest is the
+    // queued one of job 'uid', or one with 'slot_field' when 'uid' is 0.
+    task release_timeline(bit [PORTS-1:0] ports, longint planned, int port, longint digest_edge, int unsigned uid,
+                          bit [6:0] slot_field, longint read_edge [2], output lite_request request,
+                          output lite_request read [2]);
+      int returned;
+      int next_read;
+      int waited;
+      request = null;
+      read[0] = null;
+      read[1] = null;
+      next_read = 0;
+      while (lite.busy()) begin
+        tick();
+      end
+      if (planned < lite_edge_from(cycle + 2) || (digest_edge >= 0 && digest_edge < cycle + 3)) begin
+        fail($sformatf("setup: RELEASE planned at edge %0d and digest at %0d, too close to edge %0d", planned,
+                       digest_edge, cycle));
+        finish_run();
+      end
+      for (int p = 0; p < PORTS; p++) begin
+        first_start[p] = -1;
+      end
+      returned = (port >= 0) ? engine[port].digests_returned : 0;
+      waited = 0;
+      forever begin
+        if (request == null && lite_edge_from(cycle + 2) >= planned) begin
+          request = queue_write(REG_RELEASE, {24'h0, ports}, 4'hF, ORDER_TOGETHER);
+        end
+        if (next_read < 2 && read_edge[next_read] >= 0 && lite.read_now == null && lite.reads.size() == 0
+            && lite_edge_from(cycle + 2) >= read_edge[next_read]) begin
+          read[next_read] = queue_read(REG_QUARANTINE);
+          next_read++;
+        end
+        if (digest_edge >= 0 && cycle == digest_edge - 2) begin
+          if (uid == 0) begin
+            engine[port].late_slot = slot_field;
+            engine[port].late_data = 64'hBAD0_0000_0000_0000 | 64'(digest_edge);
+            engine[port].send_late_digest();
+          end else if (engine[port].queue_uid.size() == 0 || engine[port].queue_uid[0] != uid) begin
+            fail($sformatf("setup: engine %0d holds no digest of job uid %0d to send", port, uid));
+            finish_run();
+          end else begin
+            engine[port].queue_due[0] = cycle + 1;
+          end
+        end
+        tick();
+        for (int p = 0; p < PORTS; p++) begin
+          if (feed_first_seen[p] && first_start[p] < 0) begin
+            first_start[p] = cycle;
+          end
+        end
+        if (digest_edge >= 0 && cycle == digest_edge - 1 && engine[port].digests_returned != returned + 1) begin
+          fail($sformatf("setup: the digest on port %0d was not taken at edge %0d", port, digest_edge));
+        end
+        waited++;
+        if (waited > 400) begin
+          fail("setup: RELEASE timeline did not finish in 400 cycles");
+          finish_run();
+        end
+        if (request != null && request.accept_edge != 0 && cycle >= digest_edge
+            && (next_read == 2 || read_edge[next_read] < 0) && (read[0] == null || read[0].done)
+            && (read[1] == null || read[1].done)) begin
+          break;
+        end
+      end
+      if (request.accept_edge != planned) begin
+        fail($sformatf("setup: RELEASE accepted at edge %0d, planned for %0d", request.accept_edge, planned));
+      end
+      for (int i = 0; i < 2; i++) begin
+        if (read[i] != null && read[i].ar_edge != read_edge[i]) begin
+          fail($sformatf("setup: QUARANTINE read accepted at edge %0d, planned for %0d", read[i].ar_edge,
+                         read_edge[i]));
+        end
+      end
+      wait_lite(request);
+    endtask
+
+    // Every other engine is out of service, and 'port' is set while its
+    // frame waits for credits. The RELEASE brings the copy back to it:
+    // QUARANTINE changes at H+3, no dispatch can choose the engine before
+    // that edge, and the port launches 8 beats on its restored credits.
+    task release_edge_frame(int port);
+      int unsigned uid;
+      int          target;
+      longint      accept;
+      longint      planned;
+      longint      received;
+      longint      read_edge [2];
+      lite_request request;
+      lite_request read [2];
+      bit          old_epoch;
+      job_record   job;
+      wait_idle(5000);
+      set_engines(~(8'h1 << port), accept);
+      wait_set_acted(accept);
+
+      // the frame stops with the port's credits spent
+      engine[port].drain_mode = DRAIN_MANUAL;
+      uid = submit(16, 1'b0);
+      wait_frame(uid, 0, target);
+      if (target != port) begin
+        fail($sformatf("setup: job went to engine %0d, not %0d", target, port));
+        finish_run();
+      end
+      job = model.job_of(uid);
+      wait_cycles(30);
+      if (model.credit_view[port] != 0) begin
+        fail($sformatf("setup: port %0d holds %0d feed credits, not 0", port, model.credit_view[port]));
+      end
+      set_engines(8'h1 << port, accept);
+      wait_set_acted(accept);
+      expect_quarantine(8'hFF);
+      expect_status(EVENT_DISPATCH_STOPPED, 1'b1, "with the copy of the set engine waiting");
+
+      engine[port].reset();
+      gag_uid[port] = 0;
+      old_epoch = model.epoch[port];
+      received = engine[port].beats_received;
+      planned = lite_edge_from(cycle + 40);
+      read_edge[0] = planned - 2;
+      read_edge[1] = planned + 4;
+      release_timeline(8'h1 << port, planned, -1, -1, 0, '0, read_edge, request, read);
+      if (read[0].response_edge >= planned + RELEASE_LAG) begin
+        fail($sformatf("setup: QUARANTINE read answered at edge %0d, not before the RELEASE acts at %0d",
+                       read[0].response_edge, planned + RELEASE_LAG));
+      end
+      if (read[0].rdata[port] !== 1'b1 || read[0].rdata[8 + port] !== old_epoch) begin
+        fail($sformatf("QUARANTINE read answered at edge %0d, before a RELEASE accepted at %0d acts, is %04h",
+                       read[0].response_edge, planned, read[0].rdata[15:0]));
+      end
+      if (read[1].rdata[port] !== 1'b0 || read[1].rdata[8 + port] !== !old_epoch) begin
+        fail($sformatf("QUARANTINE read accepted at edge %0d, after a RELEASE accepted at %0d, is %04h: engine %0d not released with epoch %0d",
+                       read[1].ar_edge, planned, read[1].rdata[15:0], port, !old_epoch));
+      end
+
+      // the copy's frame on the released port
+      while (first_start[port] < 0) begin
+        tick();
+        if (feed_first_seen[port]) begin
+          first_start[port] = cycle;
+        end
+        if (cycle > planned + 100) begin
+          fail($sformatf("no frame on engine %0d after its RELEASE at edge %0d", port, planned));
+          finish_run();
+        end
+      end
+      if (first_start[port] < planned + RELEASE_LAG + FRAME_LAG || first_start[port] > planned + REPLAY_LIMIT_WAITING) begin
+        fail($sformatf("frame on released engine %0d starts at edge %0d, RELEASE accepted at %0d: expected edge %0d to %0d",
+                       port, first_start[port], planned, planned + RELEASE_LAG + FRAME_LAG,
+                       planned + REPLAY_LIMIT_WAITING));
+      end
+      $display("NOTE RELEASE of engine %0d accepted at edge %0d, its first frame at edge %0d", port, planned,
+               first_start[port]);
+
+      // 8 beats on the restored credits, then a stop
+      wait_cycles(30);
+      if (engine[port].beats_received - received != FEED_DEPTH) begin
+        fail($sformatf("released port %0d launched %0d beats without a credit, not %0d", port,
+                       engine[port].beats_received - received, FEED_DEPTH));
+      end
+      engine[port].drain_mode = DRAIN_EVERY;
+      wait_done(uid, 5000);
+      check_record(job, 1'b0, 1'b1, "copy sent back to its released engine");
+      release_all();
+      clear_status();
+    endtask
+
+    // A quarantined engine's stale digest taken at H+offset of its RELEASE.
+    // Up to H+3 it is discarded with no further effect, later it is judged
+    // under the new epoch and quarantines the engine again.
+    task release_meets_digest(int port, int offset, bit new_epoch);
+      longint      accept;
+      longint      planned;
+      longint      read_edge [2];
+      lite_request request;
+      lite_request read [2];
+      bit          old_epoch;
+      bit          again;
+      bit [31:0]   data;
+      string       what;
+      wait_idle(5000);
+      set_engines(8'h1 << port, accept);
+      wait_set_acted(accept);
+      engine[port].reset();
+      gag_uid[port] = 0;
+      clear_status();
+      write_register(REG_DIGESTS_DISCARDED, 0);
+      old_epoch = model.epoch[port];
+      read_edge[0] = -1;
+      read_edge[1] = -1;
+      planned = lite_edge_from(cycle + 30);
+      release_timeline(8'h1 << port, planned, port, planned + offset, 0, {new_epoch ? !old_epoch : old_epoch, 6'd9},
+                       read_edge, request, read);
+      wait_cycles(SET_LAG + ACT_LIMIT + 4);
+
+      again = offset > RELEASE_LAG;
+      what = $sformatf("digest with epoch %0d at H+%0d of a RELEASE", new_epoch ? !old_epoch : old_epoch, offset);
+      expect_engine(port, again, !old_epoch, what);
+      read_register(REG_STATUS, data);
+      if (data[EVENT_DIGEST_DISCARDED] !== 1'b1 || data[EVENT_QUARANTINE] !== again) begin
+        fail($sformatf("%s: STATUS %02h, expected DIGEST_DISCARDED 1 and QUARANTINE %0d", what, data[7:0], again));
+      end
+      expect_register(REG_DIGESTS_DISCARDED, 1);
+      release_all();
+      clear_status();
+    endtask
+
+    // A healthy engine's wrong digest taken at H+offset of a RELEASE of it.
+    // Its quarantine acts 4 edges after the digest, and the release acts
+    // only on a quarantine that acted before H+3.
+    task release_meets_discard(int port, int offset);
+      longint      planned;
+      longint      read_edge [2];
+      lite_request request;
+      lite_request read [2];
+      bit          old_epoch;
+      bit          released;
+      string       what;
+      wait_idle(5000);
+      clear_status();
+      old_epoch = model.epoch[port];
+      read_edge[0] = -1;
+      read_edge[1] = -1;
+      planned = lite_edge_from(cycle + 30);
+      release_timeline(8'h1 << port, planned, port, planned + offset, 0, {old_epoch, 6'd9}, read_edge, request, read);
+      wait_cycles(SET_LAG + ACT_LIMIT + 4);
+
+      released = offset + 4 < RELEASE_LAG;
+      what = $sformatf("wrong digest at H%0d of a RELEASE of its healthy engine", offset);
+      expect_engine(port, !released, released ? !old_epoch : old_epoch, what);
+      expect_status(EVENT_QUARANTINE, 1'b1, what);
+      release_all();
+      clear_status();
+    endtask
+
+    // The shadow of a pair disagrees, and the rerun's digest is taken at
+    // H+offset of a RELEASE of the shadow's engine. A healthy engine is
+    // blamed, and its quarantine acts 6 edges after that digest. An engine
+    // set after its digest and released is not blamed at any offset.
+    task release_meets_blame(int offset, bit set_first);
+      int unsigned uid;
+      int          primary;
+      int          shadow;
+      int          third;
+      longint      accept;
+      longint      planned;
+      longint      read_edge [2];
+      lite_request request;
+      lite_request read [2];
+      bit          old_epoch;
+      bit          released;
+      job_record   job;
+      string       what;
+      wait_idle(5000);
+      engines_delay(2, 6);
+      uid = submit(32, 1'b1);
+      plan_fault(uid, 1, FAULT_CORRUPT, 64'h0000_0000_0040_0000);
+      wait_pair(uid, 3, primary, shadow);
+      job = model.job_of(uid);
+      while (third_started(uid) < 0) begin
+        tick();
+        if (cycle > job.accept_edge + 5000) begin
+          fail("setup: no rerun was dispatched");
+          finish_run();
+        end
+      end
+      engines_delay(1000000, 1000000);
+      while (third_fed(uid) < 0) begin
+        tick();
+      end
+      third = third_fed(uid);
+      wait_cycles(20);
+      if (set_first) begin
+        set_engines(8'h1 << shadow, accept);
+        wait_set_acted(accept);
+      end
+      engine[shadow].reset();
+      gag_uid[shadow] = 0;
+      clear_status();
+
+      old_epoch = model.epoch[shadow];
+      read_edge[0] = -1;
+      read_edge[1] = -1;
+      planned = lite_edge_from(cycle + 30);
+      release_timeline(8'h1 << shadow, planned, third, planned + offset, uid, '0, read_edge, request, read);
+      engines_delay(2, 6);
+      wait_done(uid, 5000);
+      wait_cycles(SET_LAG + ACT_LIMIT + 4);
+
+      released = set_first || offset + 6 < RELEASE_LAG;
+      what = $sformatf("rerun digest at H%0d of a RELEASE of the healthy shadow engine", offset);
+      if (set_first) begin
+        what = $sformatf("rerun digest at H%0d of a RELEASE of the set shadow engine", offset);
+      end
+      check_record(job, 1'b1, 1'b0, what);
+      if (job.record[80 + CPL_RERUN] !== 1'b1) begin
+        fail($sformatf("%s: the job completed without its rerun bit", what));
+      end
+      expect_engine(shadow, !set_first && !released, released ? !old_epoch : old_epoch, what);
+      release_all();
+      clear_status();
+    endtask
+
+    // QUARANTINE_SET and RELEASE of one engine written back to back: the
+    // set's quarantine acts at H+6 of the set, before the release can act,
+    // so the release takes effect and the copy comes back.
+    task set_then_release();
+      int unsigned uid;
+      int          port;
+      bit          old_epoch;
+      job_record   job;
+      lite_request set_request;
+      lite_request release_request;
+      wait_idle(5000);
+      engines_drain(DRAIN_RANDOM, 40);
+      uid = submit(64, 1'b0);
+      wait_frame(uid, 0, port);
+      job = model.job_of(uid);
+      wait_cycles(10);
+      old_epoch = model.epoch[port];
+      set_request = queue_write(REG_QUARANTINE_SET, 32'h1 << port, 4'hF, ORDER_TOGETHER);
+      release_request = queue_write(REG_RELEASE, 32'h1 << port, 4'hF, ORDER_TOGETHER);
+      while (set_request.accept_edge == 0) begin
+        tick();
+      end
+      engine[port].reset();
+      gag_uid[port] = 0;
+      wait_lite(release_request);
+      if (release_request.accept_edge < set_request.accept_edge + 6) begin
+        fail($sformatf("QUARANTINE_SET accepted at edge %0d and RELEASE at %0d, less than 6 cycles apart",
+                       set_request.accept_edge, release_request.accept_edge));
+      end
+      $display("NOTE QUARANTINE_SET of engine %0d accepted at edge %0d, RELEASE at %0d", port, set_request.accept_edge,
+               release_request.accept_edge);
+      engines_drain(DRAIN_EVERY, 100);
+      wait_done(uid, 5000);
+      wait_cycles(SET_LAG + ACT_LIMIT + 4);
+      expect_engine(port, 1'b0, !old_epoch, "QUARANTINE_SET and RELEASE back to back");
+      expect_status(EVENT_QUARANTINE, 1'b1, "after QUARANTINE_SET and RELEASE back to back");
+      check_record(job, 1'b0, 1'b1, "QUARANTINE_SET and RELEASE back to back");
+      clear_status();
+    endtask
+
+    // A set of a quarantined engine is not kept after its release, and a
+    // set written right after a release quarantines the engine again under
+    // its new epoch.
+    task set_around_release(int port);
+      longint      accept;
+      bit          old_epoch;
+      lite_request set_request;
+      lite_request release_request;
+      wait_idle(5000);
+      set_engines(8'h1 << port, accept);
+      wait_set_acted(accept);
+      set_engines(8'h1 << port, accept);
+      wait_set_acted(accept);
+      old_epoch = model.epoch[port];
+      release_set_engine(port);
+      expect_engine(port, 1'b0, !old_epoch, "set of a quarantined engine, then RELEASE");
+
+      set_engines(8'h1 << port, accept);
+      wait_set_acted(accept);
+      engine[port].reset();
+      gag_uid[port] = 0;
+      release_request = queue_write(REG_RELEASE, 32'h1 << port, 4'hF, ORDER_TOGETHER);
+      set_request = queue_write(REG_QUARANTINE_SET, 32'h1 << port, 4'hF, ORDER_TOGETHER);
+      wait_lite(set_request);
+      wait_set_acted(set_request.accept_edge);
+      expect_engine(port, 1'b1, old_epoch, "RELEASE, then QUARANTINE_SET of the same engine");
+      release_set_engine(port);
+      expect_engine(port, 1'b0, !old_epoch, "RELEASE after the set");
+      clear_status();
+    endtask
+
+    // A RELEASE of an engine in mid-frame with its credits spent changes
+    // nothing: no credit comes back, the epoch stays and its digest counts.
+    task release_working_engine();
+      int unsigned uid;
+      int          port;
+      longint      received;
+      bit          old_epoch;
+      job_record   job;
+      wait_idle(5000);
+      engines_drain(DRAIN_MANUAL, 100);
+      uid = submit(32, 1'b0);
+      wait_frame(uid, 0, port);
+      job = model.job_of(uid);
+      engines_drain(DRAIN_EVERY, 100);
+      engine[port].drain_mode = DRAIN_MANUAL;
+      wait_cycles(30);
+      clear_status();
+      old_epoch = model.epoch[port];
+      received = engine[port].beats_received;
+      write_register(REG_RELEASE, 32'h1 << port);
+      wait_cycles(40);
+      if (engine[port].beats_received != received) begin
+        fail($sformatf("working engine %0d took %0d beats without a credit after a RELEASE of it", port,
+                       engine[port].beats_received - received));
+      end
+      expect_engine(port, 1'b0, old_epoch, "RELEASE of a working engine");
+      expect_register(REG_STATUS, 0);
+      engine[port].drain_mode = DRAIN_EVERY;
+      wait_done(uid, 5000);
+      check_record(job, 1'b0, 1'b0, "RELEASE of a working engine");
+    endtask
+
+    // An engine stops returning credits while every other one is set. A
+    // RELEASE acting before its progress timer can expire finds it healthy
+    // and has no effect. A later one, written once the timer has certainly
+    // acted, takes effect, and the copy comes back to it.
+    task release_meets_timer(int port, int limit);
+      int unsigned uid;
+      int          target;
+      longint      accept;
+      longint      planned;
+      longint      restart;
+      longint      read_edge [2];
+      lite_request request;
+      lite_request read [2];
+      bit          old_epoch;
+      job_record   job;
+      wait_idle(5000);
+      write_register(REG_PROGRESS_LIMIT, limit);
+      set_engines(~(8'h1 << port), accept);
+      wait_set_acted(accept);
+      read_edge[0] = -1;
+      read_edge[1] = -1;
+
+      // written before the timer can expire
+      engine[port].hung = 1;
+      uid = submit(16, 1'b0);
+      wait_frame(uid, 0, target);
+      if (target != port) begin
+        fail($sformatf("setup: job went to engine %0d, not %0d", target, port));
+        finish_run();
+      end
+      job = model.job_of(uid);
+      wait_cycles(20);
+      restart = model.timer_restart[port];
+      old_epoch = model.epoch[port];
+      planned = lite_edge_from(restart + limit - RELEASE_LAG - 4);
+      release_timeline(8'h1 << port, planned, -1, -1, 0, '0, read_edge, request, read);
+      while (!model.quarantined[port]) begin
+        tick();
+        if (cycle > restart + limit + 100) begin
+          fail($sformatf("hung engine %0d not quarantined by its timer", port));
+          finish_run();
+        end
+      end
+      wait_cycles(SET_LAG + ACT_LIMIT + 4);
+      expect_engine(port, 1'b1, old_epoch, "RELEASE that acts before the progress timer expires");
+      expect_status(EVENT_PROGRESS_TIMEOUT, 1'b1, "after the hung engine's timer expired");
+
+      // released, the engine takes its copy back and completes it
+      release_engine(port);
+      wait_done(uid, 5000);
+      check_record(job, 1'b0, 1'b1, "copy of a timed-out engine after its release");
+      wait_cycles(limit + 20);
+      expect_engine(port, 1'b0, !old_epoch, "timed-out engine after its release");
+      clear_status();
+
+      // written once the timer's quarantine has acted
+      engine[port].hung = 1;
+      uid = submit(16, 1'b0);
+      wait_frame(uid, 0, target);
+      job = model.job_of(uid);
+      wait_cycles(20);
+      engine[port].reset();
+      gag_uid[port] = 0;
+      restart = model.timer_restart[port];
+      old_epoch = model.epoch[port];
+      planned = lite_edge_from(restart + limit + PROGRESS_SLACK + 5);
+      release_timeline(8'h1 << port, planned, -1, -1, 0, '0, read_edge, request, read);
+      wait_done(uid, 5000);
+      wait_cycles(SET_LAG + ACT_LIMIT + 4);
+      expect_engine(port, 1'b0, !old_epoch, "RELEASE written after the progress timer acted");
+      expect_status(EVENT_PROGRESS_TIMEOUT, 1'b1, "after the second timeout");
+      check_record(job, 1'b0, 1'b1, "copy of a timed-out engine after its release");
+      release_all();
+      clear_status();
+      write_register(REG_PROGRESS_LIMIT, 0);
+    endtask
+
+    task run_release();
+      bring_up(1'b0);
+      engines_drain(DRAIN_EVERY, 100);
+      engines_delay(2, 6);
+      write_register(REG_SAMPLE_RATE, 0);
+      write_register(REG_PROGRESS_LIMIT, 0);
+      expect_register(REG_ID, ID_VALUE);
+
+      release_edge_frame(2);
+
+      // a digest of the engine at each edge around the release
+      for (int offset = 1; offset <= RELEASE_LAG + 2; offset++) begin
+        release_meets_digest(5, offset, 1'b0);
+      end
+      release_meets_digest(5, RELEASE_LAG + 1, 1'b1);
+
+      // the four causes of a quarantine
+      for (int offset = -3; offset <= 0; offset++) begin
+        release_meets_discard(1, offset);
+      end
+      for (int offset = -5; offset <= -2; offset++) begin
+        release_meets_blame(offset, 1'b0);
+      end
+      for (int offset = -1; offset <= 0; offset++) begin
+        release_meets_blame(offset, 1'b1);
+      end
+      set_then_release();
+      set_around_release(6);
+      release_meets_timer(4, 200);
+
+      release_working_engine();
+
+      write_register(REG_SAMPLE_RATE, 4);
+      repeat (40) begin
+        void'(submit(random.range(4, 64), random.percent(20)));
+      end
+      wait_idle(40000);
+      check_registers();
+    endtask
+
+    // ==========================================================================
+    // RELEASE writes around the resets
+    // ==========================================================================
+
+    task set_for_release(int port);
+      longint accept;
+      wait_idle(20000);
+      set_engines(8'h1 << port, accept);
+      wait_set_acted(accept);
+      engine[port].reset();
+      gag_uid[port] = 0;
+    endtask
+
+    // A RELEASE accepted at H while the core reset is sampled from
+    // H+offset for 8 cycles, and a RELEASE of every engine queued in the
+    // reset's last cycle, so that it is accepted at the first edge after it.
+    // No release acts across the reset, and the late one finds every engine
+    // healthy with epoch 0.
+    task release_across_core_reset(int port, int offset);
+      lite_request request;
+      lite_request late;
+      longint      planned;
+      longint      start;
+      set_for_release(port);
+      while (lite.busy()) begin
+        tick();
+      end
+      planned = lite_edge_from(cycle + 12);
+      request = null;
+      start = -1;
+      while (start < 0 || cycle < planned) begin
+        if (request == null && lite_edge_from(cycle + 2) >= planned) begin
+          request = queue_write(REG_RELEASE, 32'h1 << port, 4'hF, ORDER_TOGETHER);
+        end
+        if (start < 0 && cycle + 2 >= planned + offset) begin
+          rst_n_request = 1'b0;
+          start = cycle;
+        end
+        tick();
+      end
+      while (cycle < start + 7) begin
+        tick();
+      end
+      late = queue_write(REG_RELEASE, 32'hFF, 4'hF, ORDER_TOGETHER);
+      tick();
+      rst_n_request = 1'b1;
+      wait_lite(request);
+      wait_lite(late);
+      if (request.accept_edge != planned) begin
+        fail($sformatf("setup: RELEASE accepted at edge %0d, planned for %0d", request.accept_edge, planned));
+      end
+      if (late.accept_edge < core_e1 + 4) begin
+        fail($sformatf("RELEASE accepted at edge %0d, before E1+4 of a core reset with E1 %0d", late.accept_edge, core_e1));
+      end
+      bench_note($sformatf("RELEASE at edge %0d, core reset E0 %0d E1 %0d, RELEASE after it at %0d", planned, core_e0,
+                           core_e1, late.accept_edge));
+      traffic(100, 1, 16, 0);
+      wait_idle(20000);
+      expect_register(REG_QUARANTINE, 32'h0);
+      check_registers();
+    endtask
+
+    // A RELEASE accepted one lite_clk edge before the register interface
+    // reset is sampled, and one queued in the reset and accepted at the
+    // first edge after it, F1+3. Both act at H+3 of their own write.
+    task release_across_lite_reset(int early_port, int late_port);
+      lite_request request;
+      lite_request late;
+      longint      accept;
+      bit          early_epoch;
+      bit          late_epoch;
+      set_for_release(early_port);
+      set_for_release(late_port);
+      early_epoch = model.epoch[early_port];
+      late_epoch = model.epoch[late_port];
+      request = queue_write(REG_RELEASE, 32'h1 << early_port, 4'hF, ORDER_TOGETHER);
+      while (request.accept_edge == 0) begin
+        tick();
+      end
+      accept = request.accept_edge;
+      while (cycle + 2 + ((cycle + 2 - accept) % 2) < accept + 2) begin
+        tick();
+      end
+      lite_rst_n_request = 1'b0;
+      wait_cycles(8);
+      late = queue_write(REG_RELEASE, 32'h1 << late_port, 4'hF, ORDER_TOGETHER);
+      wait_cycles(8);
+      lite_rst_n_request = 1'b1;
+      wait_lite(late);
+      if (lite_f0 != accept + 2) begin
+        fail($sformatf("setup: register interface reset sampled at edge %0d, RELEASE accepted at %0d", lite_f0, accept));
+      end
+      if (late.accept_edge != lite_f1 + 6) begin
+        fail($sformatf("setup: RELEASE accepted at edge %0d, not at F1+3 (edge %0d)", late.accept_edge, lite_f1 + 6));
+      end
+      wait_cycles(SET_LAG + ACT_LIMIT);
+      expect_engine(early_port, 1'b0, !early_epoch, "RELEASE accepted a lite_clk edge before the register interface reset");
+      expect_engine(late_port, 1'b0, !late_epoch, "RELEASE accepted at F1+3 of the register interface reset");
+      clear_status();
+      check_registers();
+    endtask
+
+    // Both resets together at their minimum lengths, with a RELEASE crossing
+    // into them and a RELEASE of every engine accepted at the first edge
+    // after them
+    task release_across_both_resets(int port);
+      lite_request request;
+      lite_request late;
+      set_for_release(port);
+      request = queue_write(REG_RELEASE, 32'h1 << port, 4'hF, ORDER_TOGETHER);
+      while (request.accept_edge == 0) begin
+        tick();
+      end
+      rst_n_request = 1'b0;
+      lite_rst_n_request = 1'b0;
+      wait_cycles(8);
+      rst_n_request = 1'b1;
+      wait_cycles(7);
+      late = queue_write(REG_RELEASE, 32'hFF, 4'hF, ORDER_TOGETHER);
+      tick();
+      lite_rst_n_request = 1'b1;
+      wait_lite(late);
+      if (late.accept_edge < core_e1 + 4 || late.accept_edge < lite_f1 + 6) begin
+        fail($sformatf("RELEASE accepted at edge %0d, before E1+4 (%0d) or F1+3 (%0d)", late.accept_edge, core_e1 + 4,
+                       lite_f1 + 6));
+      end
+      traffic(100, 1, 16, 0);
+      wait_idle(20000);
+      expect_register(REG_QUARANTINE, 32'h0);
+      check_registers();
+    endtask
+
+    // ==========================================================================
     // random: mixed traffic with engine faults
     // ==========================================================================
 
@@ -3065,6 +3750,11 @@
       int          length;
       int          share;
       longint      quarantined_since [PORTS];
+      int          release_after [PORTS];
+      longint      set_written [PORTS];
+      int          releases_quarantined;
+      int          releases_working;
+      int          port;
       int          cycles;
 
       bring_up(1'b0);
@@ -3073,7 +3763,11 @@
       for (int p = 0; p < PORTS; p++) begin
         engine[p].drain_percent = random.range(60, 100);
         quarantined_since[p] = -1;
+        release_after[p] = 400;
+        set_written[p] = -1000;
       end
+      releases_quarantined = 0;
+      releases_working = 0;
       dma.descriptor_gap = 10;
       dma.source_gap = 10;
       cpl_ready_percent = 70;
@@ -3114,6 +3808,7 @@
             quarantined_since[p] = -1;
           end else if (quarantined_since[p] < 0) begin
             quarantined_since[p] = cycle;
+            release_after[p] = random.range(QUARANTINE_SETTLE + 16, 400);
           end
 
           // digests it still owed arrive late and are discarded
@@ -3121,12 +3816,13 @@
             engine[p].gagged = 0;
           end
 
-          // released once no late digest can be in the block
-          if (model.quarantined[p] && cycle > quarantined_since[p] + 400 && !lite.busy()) begin
+          // released, reset first, once its quarantine has certainly acted
+          if (model.quarantined[p] && cycle > quarantined_since[p] + release_after[p] && !lite.busy()) begin
             engine[p].reset();
             gag_uid[p] = 0;
             void'(queue_write(REG_RELEASE, 32'h1 << p, 4'hF, random.below(3)));
             quarantined_since[p] = longint'(1) << 40;
+            releases_quarantined++;
           end
         end
 
@@ -3138,10 +3834,23 @@
             2: void'(queue_read(REG_JOBS_COMPLETED));
             3: void'(queue_read(REG_MISMATCHES));
             4: void'(queue_write(REG_STATUS, 32'hFF, 4'hF, ORDER_TOGETHER));
-            default: void'(queue_write(REG_QUARANTINE_SET, 32'h1 << random.below(PORTS), 4'hF, random.below(3)));
+            default: begin
+              port = random.below(PORTS);
+              void'(queue_write(REG_QUARANTINE_SET, 32'h1 << port, 4'hF, random.below(3)));
+              set_written[port] = cycle;
+            end
           endcase
         end
 
+        // a RELEASE of a working engine, which has no effect
+        if (!lite.busy() && random.percent(1)) begin
+          port = random.below(PORTS);
+          if (release_harmless(port, set_written[port])) begin
+            void'(queue_write(REG_RELEASE, 32'h1 << port, 4'hF, random.below(3)));
+            releases_working++;
+          end
+        end
+
         tick();
         cycles++;
       end
@@ -3166,6 +3875,40 @@
       wait_idle(1000);
       release_all();
       check_registers();
+      $display("NOTE random: %0d releases of quarantined engines, %0d of working engines", releases_quarantined,
+               releases_working);
     endtask
 
+    // A working engine whose release cannot meet a quarantine of it: none is
+    // pending or can be caused within the next edges by a faulty digest, a
+    // rerun, its progress timer or a recent QUARANTINE_SET.
+    function bit release_harmless(int port, longint set_cycle);
+      if (model.quarantined[port] || model.request_pending(port, cycle + ACT_LIMIT) || model.set_cause[port] >= 0) begin
+        return 0;
+      end
+      if (engine[port].hung || engine[port].gagged || cycle < set_cycle + 2 * QUARANTINE_SETTLE) begin
+        return 0;
+      end
+      if ((engine[port].dig_valid && engine[port].dig_fault != FAULT_NONE)
+          || (engine[port].in_frame && engine[port].frame_fault != FAULT_NONE)) begin
+        return 0;
+      end
+      foreach (engine[port].queue_fault[i]) begin
+        if (engine[port].queue_fault[i] != FAULT_NONE) begin
+          return 0;
+        end
+      end
+      if (model.debt[port] && model.progress_limit != 0
+          && cycle + 2 * QUARANTINE_SETTLE >= model.timer_restart[port] + model.progress_limit) begin
+        return 0;
+      end
+      foreach (model.in_block[i]) begin
+        if (!model.in_block[i].done && model.in_block[i].rerun
+            && (model.in_block[i].role_port[0] == port || model.in_block[i].role_port[1] == port)) begin
+          return 0;
+        end
+      end
+      return 1;
+    endfunction
+
   endclass
