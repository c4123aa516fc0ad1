diff -ruN a/tb/websterite_sch_tb.sv b/tb/websterite_sch_tb.sv
--- a/tb/websterite_sch_tb.sv
+++ b/tb/websterite_sch_tb.sv
@@ -940,8 +940,14 @@
         runs.run_lockstep();
         runs.run_release();
       end
-      "pair_quarantine": runs.run_pair_quarantine();
-      "progress":        runs.run_progress();
+      "pair_quarantine": begin
+        runs.run_pair_quarantine();
+        runs.replay_order();
+      end
+      "progress": begin
+        runs.run_progress();
+        runs.timer_restarts();
+      end
       "reset_core":      runs.run_reset_core();
       "reset_lite":      runs.run_reset_lite();
       "reset_both":      runs.run_reset_both();
@@ -952,10 +958,14 @@
       // block up again after it
       "registers": begin
         runs.run_quarantine_set();
+        runs.silent_after_set();
         runs.run_registers();
       end
       "random":          runs.run_random();
-      "quarantine_set":  runs.run_quarantine_set();
+      "quarantine_set": begin
+        runs.run_quarantine_set();
+        runs.silent_after_set();
+      end
       "release":         runs.run_release();
       default: begin
         fail($sformatf("unknown test %s", test_name));
diff -ruN a/tb/websterite_sch_tb_rev7.svh b/tb/websterite_sch_tb_rev7.svh
--- a/tb/websterite_sch_tb_rev7.svh
+++ b/tb/websterite_sch_tb_rev7.svh
@@ -0,0 +1,891 @@
+// ============================================================================
+// websterite_sch_tb_rev7.svh: waiting copies, timer restarts, silent set ports
+// ============================================================================
+
+    // ==========================================================================
+    // Progress timer restarts seen at the ports
+    // ==========================================================================
+
+    // Per port, as the ports show them: credits and digests owed, the last
+    // launch, credit or digest that restarts the timer, and the first edge
+    // after which dig_ready is low.
+    int     watch_credits [PORTS];
+    int     watch_owed [PORTS];
+    longint watch_restart [PORTS];
+    string  watch_cause [PORTS];
+    longint watch_event [PORTS];
+    longint watch_taken [PORTS];
+    int     watch_high [PORTS];
+    longint watch_fall [PORTS];
+    longint watch_fall_restart [PORTS];
+    string  watch_fall_cause [PORTS];
+
+    function void watch_start();
+      for (int p = 0; p < PORTS; p++) begin
+        watch_credits[p] = model.credit_view[p];
+        watch_owed[p] = 0;
+        foreach (model.active[p][i]) begin
+          if (model.active[p][i].fed) begin
+            watch_owed[p]++;
+          end
+        end
+        watch_restart[p] = -1;
+        watch_cause[p] = "none";
+        watch_event[p] = -1;
+        watch_taken[p] = -1;
+        watch_high[p] = 0;
+        watch_fall[p] = -1;
+        watch_fall_restart[p] = -1;
+        watch_fall_cause[p] = "none";
+      end
+    endfunction
+
+    // One cycle: the launch at edge 'cycle', then the credit and digest
+    // sampled at the next edge. dig_ready also drops for a few cycles after
+    // the port takes a digest, so a fall counts only after four high cycles
+    // and not at the edge after a handshake.
+    task watch_tick();
+      tick();
+      for (int p = 0; p < PORTS; p++) begin
+
+        // dig_ready falling
+        if (dig_ready[p] === 1'b1) begin
+          watch_high[p]++;
+        end else begin
+          if (watch_fall[p] < 0 && watch_high[p] >= 4 && watch_taken[p] < cycle - 1) begin
+            watch_fall[p] = cycle;
+            watch_fall_restart[p] = watch_restart[p];
+            watch_fall_cause[p] = watch_cause[p];
+          end
+          watch_high[p] = 0;
+        end
+
+        // a launch that begins a debt
+        if (feed_seen[p]) begin
+          if (watch_credits[p] == FEED_DEPTH && watch_owed[p] == 0) begin
+            watch_restart[p] = cycle;
+            watch_cause[p] = "launch";
+          end
+          watch_credits[p]--;
+          if (feed_last[p] === 1'b1) begin
+            watch_owed[p]++;
+          end
+        end
+
+        // credit and digest
+        if (feed_credit[p]) begin
+          if (watch_credits[p] < FEED_DEPTH) begin
+            watch_credits[p]++;
+          end
+          watch_restart[p] = cycle + 1;
+          watch_cause[p] = "credit";
+          watch_event[p] = cycle + 1;
+        end
+        if (dig_valid[p] && dig_ready[p] === 1'b1) begin
+          watch_owed[p]--;
+          watch_restart[p] = cycle + 1;
+          watch_cause[p] = "digest";
+          watch_event[p] = cycle + 1;
+          watch_taken[p] = cycle + 1;
+        end
+      end
+    endtask
+
+    // The engine's timer quarantine shows as dig_ready falling, LIMIT to
+    // LIMIT + 4 edges after the last restart.
+    function void check_timeout(int port, int limit, string what);
+      longint elapsed;
+      if (watch_fall[port] < 0) begin
+        fail($sformatf("%s: dig_ready of port %0d never fell", what, port));
+        return;
+      end
+      elapsed = watch_fall[port] - watch_fall_restart[port];
+      if (watch_fall_restart[port] < 0 || elapsed < limit || elapsed > limit + PROGRESS_SLACK) begin
+        fail($sformatf("%s: dig_ready of port %0d fell after edge %0d, %0d edges after the %s at edge %0d, outside %0d to %0d",
+                       what, port, watch_fall[port], elapsed, watch_fall_cause[port], watch_fall_restart[port], limit,
+                       limit + PROGRESS_SLACK));
+      end
+    endfunction
+
+    // Gap between the last credit or digest of a one-beat job and the launch
+    // of the next job on the same engine, which then returns nothing. The
+    // launch follows the submission by 'lead' edges, taken from each case
+    // for the next.
+    task restart_gap(int port, bit by_digest, int gap, int limit, inout int lead, output int seen_gap);
+      int unsigned first;
+      int unsigned second;
+      string       kind;
+      longint      submitted;
+      longint      event_edge;
+      longint      launch;
+      int          waited;
+
+      kind = by_digest ? "digest" : "last credit";
+      engine[port].drain_mode = by_digest ? DRAIN_EVERY : DRAIN_MANUAL;
+      engine[port].manual_credits = 0;
+      engine[port].delay_min = 1000000;
+      engine[port].delay_max = 1000000;
+      first = submit(1, 1'b0);
+      while (!(feeding_fed(port) && model.feeding_uid(port) == first)) begin
+        tick();
+      end
+      wait_cycles(4);
+
+      // every credit back and the digest held, or the digest taken and one
+      // credit held
+      if (by_digest) begin
+        while (model.credit_view[port] != FEED_DEPTH) begin
+          tick();
+        end
+        engine[port].drain_mode = DRAIN_MANUAL;
+      end else begin
+        digest_due(port, first);
+        while (model.uid_in_block(first)) begin
+          tick();
+        end
+        engine[port].manual_credits = engine[port].held - 1;
+        while (engine[port].held != 1) begin
+          tick();
+        end
+      end
+      wait_cycles(2);
+
+      // the held credit or digest is sampled at 'event_edge'
+      watch_start();
+      second = submit(1, 1'b0);
+      submitted = cycle;
+      event_edge = submitted + lead - gap;
+      launch = -1;
+      seen_gap = -1;
+      waited = 0;
+      while (launch < 0 || cycle < event_edge) begin
+        if (cycle == event_edge - 2) begin
+          if (by_digest) begin
+            engine[port].queue_due[0] = cycle + 1;
+          end else begin
+            engine[port].manual_credits = 1;
+          end
+        end
+        watch_tick();
+        if (feed_first_seen[port] && frame_uid[port] == second && launch < 0) begin
+          launch = cycle;
+          lead = int'(launch - submitted);
+        end
+        waited++;
+        if (waited > 200) begin
+          fail($sformatf("setup: no frame of the job after the %s within 200 cycles", kind));
+          finish_run();
+        end
+      end
+      if (watch_event[port] <= launch) begin
+        seen_gap = int'(launch - watch_event[port]);
+      end
+
+      // timeout, then the engine reset and released
+      while (!model.quarantined[port]) begin
+        watch_tick();
+        if (cycle > launch + limit + 40) begin
+          fail($sformatf("engine %0d not quarantined by its timer", port));
+          finish_run();
+        end
+      end
+      check_timeout(port, limit, $sformatf("%s %0d edges before the launch", kind, seen_gap));
+      $display("NOTE timer restart: %s at edge %0d, launch at %0d, dig_ready of port %0d low after edge %0d (launch + %0d)",
+               kind, watch_event[port], launch, port, watch_fall[port], watch_fall[port] - launch);
+      engine[port].drain_mode = DRAIN_EVERY;
+      engine[port].delay_min = 2;
+      engine[port].delay_max = 2;
+      release_engine(port);
+      wait_idle(5000);
+      clear_status();
+    endtask
+
+    // Every engine holds two fed jobs, all credits back and digests held,
+    // and one more job waits for room. Every engine then offers both
+    // digests at once and returns no more credits. The engine that takes
+    // the waiting job owes nothing until its launch, so its timer runs from
+    // that launch although its last digest was judged later than usual.
+    task restart_after_backlog(int limit);
+      int unsigned uid;
+      job_record   job;
+      int          port;
+      longint      launch;
+      int          waited;
+      write_register(REG_PROGRESS_LIMIT, limit);
+      engines_drain(DRAIN_EVERY, 100);
+      engines_delay(1000000, 1000000);
+      repeat (2 * PORTS) begin
+        void'(submit(2, 1'b0));
+      end
+      while (dma.busy() || model.undispatched.size() != 0) begin
+        tick();
+      end
+      wait_cycles(30);
+      for (int p = 0; p < PORTS; p++) begin
+        if (model.active[p].size() != 2 || model.credit_view[p] != FEED_DEPTH) begin
+          fail($sformatf("setup: engine %0d holds %0d jobs with %0d credits, not 2 with %0d", p, model.active[p].size(),
+                         model.credit_view[p], FEED_DEPTH));
+        end
+      end
+      uid = submit(4, 1'b0);
+      while (dma.busy()) begin
+        tick();
+      end
+      wait_cycles(20);
+      job = model.job_of(uid);
+      if (job == null || job.dispatched) begin
+        fail("setup: the extra job is not waiting for room");
+        finish_run();
+      end
+
+      // all digests at once, no credits from here on
+      engines_drain(DRAIN_MANUAL, 0);
+      for (int p = 0; p < PORTS; p++) begin
+        for (int i = 0; i < engine[p].queue_due.size(); i++) begin
+          engine[p].queue_due[i] = cycle;
+        end
+      end
+      watch_start();
+      port = -1;
+      launch = -1;
+      waited = 0;
+      while (port < 0 || !model.quarantined[port]) begin
+        watch_tick();
+        for (int p = 0; p < PORTS; p++) begin
+          if (port < 0 && feed_first_seen[p] && frame_uid[p] == uid) begin
+            port = p;
+            launch = cycle;
+          end
+        end
+        waited++;
+        if (waited > limit + 200) begin
+          fail("setup: the waiting job was not launched and timed out");
+          finish_run();
+        end
+      end
+      check_timeout(port, limit, "launch after a backlog of digests");
+      for (int p = 0; p < PORTS; p++) begin
+        if (p != port && watch_fall[p] >= 0) begin
+          fail($sformatf("launch after a backlog of digests: dig_ready of port %0d fell after edge %0d, and its engine owes nothing",
+                         p, watch_fall[p]));
+        end
+      end
+      $display("NOTE timer restart after a backlog: last digest of engine %0d at edge %0d, launch at %0d, dig_ready low after edge %0d (launch + %0d)",
+               port, watch_event[port], launch, watch_fall[port], watch_fall[port] - launch);
+
+      // the copy goes on elsewhere
+      engines_drain(DRAIN_EVERY, 100);
+      engines_delay(2, 2);
+      wait_idle(5000);
+      release_engine(port);
+      check_registers();
+      clear_status();
+    endtask
+
+    // progress run: the timer restart at a launch, checked at the ports
+    task timer_restarts();
+      int     lead;
+      int     seen_gap;
+      int     tries;
+      longint accept;
+      bring_up(1'b0);
+      engines_drain(DRAIN_EVERY, 100);
+      engines_delay(2, 2);
+      write_register(REG_SAMPLE_RATE, 0);
+      set_engines(8'hFE, accept);
+      wait_set_acted(accept);
+      write_register(REG_PROGRESS_LIMIT, 76);
+
+      // a first case with the digest well ahead of the launch finds the lead
+      lead = 20;
+      restart_gap(0, 1'b1, lead - 2, 76, lead, seen_gap);
+      for (int by_digest = 1; by_digest >= 0; by_digest--) begin
+        for (int gap = 0; gap <= 6; gap++) begin
+          tries = 0;
+          seen_gap = -1;
+          while (seen_gap != gap && tries < 3) begin
+            restart_gap(0, by_digest, gap, 76, lead, seen_gap);
+            tries++;
+          end
+          if (seen_gap != gap) begin
+            fail($sformatf("setup: no %s %0d edges before a launch in three tries", by_digest ? "digest" : "last credit", gap));
+          end
+        end
+      end
+      release_all();
+      restart_after_backlog(262);
+      write_register(REG_PROGRESS_LIMIT, PROGRESS_LIMIT_RESET);
+      check_registers();
+    endtask
+
+    // ==========================================================================
+    // Order of waiting reruns and replays
+    // ==========================================================================
+
+    // the two engines of each listed job's first frames, lower engine first
+    task wait_pairs(int unsigned uid [], output int pair [][2]);
+      int found;
+      int waited;
+      pair = new[uid.size()];
+      foreach (pair[j]) begin
+        pair[j][0] = -1;
+        pair[j][1] = -1;
+      end
+      found = 0;
+      waited = 0;
+      while (found < 2 * uid.size()) begin
+        tick();
+        for (int p = 0; p < PORTS; p++) begin
+          foreach (uid[j]) begin
+            if (feed_first_seen[p] && frame_uid[p] == uid[j]) begin
+              if (pair[j][0] < 0) begin
+                pair[j][0] = p;
+              end else begin
+                pair[j][1] = p;
+              end
+              found++;
+            end
+          end
+        end
+        waited++;
+        if (waited > 5000) begin
+          fail("setup: the pairs of the order case did not start");
+          finish_run();
+        end
+      end
+    endtask
+
+    // first frame of each job launched after the current edge; the loop ends
+    // once every job has one or 'limit' edges have passed
+    task wait_copies(int unsigned uid [], int limit, output int port [], output longint launch []);
+      int     found;
+      longint start;
+      port = new[uid.size()];
+      launch = new[uid.size()];
+      foreach (uid[j]) begin
+        port[j] = -1;
+        launch[j] = -1;
+      end
+      found = 0;
+      start = cycle;
+      while (found < uid.size() && cycle < start + limit) begin
+        tick();
+        for (int p = 0; p < PORTS; p++) begin
+          foreach (uid[j]) begin
+            if (feed_first_seen[p] && frame_uid[p] == uid[j] && port[j] < 0) begin
+              port[j] = p;
+              launch[j] = cycle;
+              found++;
+            end
+          end
+        end
+      end
+    endtask
+
+    // The older job's copy must start before the younger job's waiting copy,
+    // on one of the engines that can take it, within the bound of a set
+    // engine's replay with digests waiting.
+    function void check_older_first(int unsigned uid [], int port [], longint launch [], bit [PORTS-1:0] allowed,
+                                    longint accept, string what);
+      if (port[0] < 0 || launch[0] > accept + REPLAY_LIMIT_WAITING) begin
+        fail($sformatf("%s: no replay of the older job within %0d edges of the set at edge %0d (frame on engine %0d at edge %0d)",
+                       what, REPLAY_LIMIT_WAITING, accept, port[0], launch[0]));
+      end else if (!allowed[port[0]]) begin
+        fail($sformatf("%s: replay of the older job on engine %0d, outside the free engines %02h", what, port[0], allowed));
+      end
+      if (port[1] >= 0 && (port[0] < 0 || launch[1] <= launch[0])) begin
+        fail($sformatf("%s: copy of the younger job started at edge %0d on engine %0d, before the older job's replay (edge %0d)",
+                       what, launch[1], port[1], launch[0]));
+      end
+      $display("NOTE %s: set at edge %0d, older job's replay on engine %0d at edge %0d, younger job's copy on engine %0d at edge %0d",
+               what, accept, port[0], launch[0], port[1], launch[1]);
+    endfunction
+
+    // Four engines left. The older job's pair is fed a long frame; the
+    // younger job's pair disagrees, and its rerun waits for the older pair's
+    // engines. Setting the older job's shadow engine frees its copy, and
+    // the younger pair's engines are idle.
+    task replay_before_rerun();
+      int unsigned uid [2];
+      job_record   job [2];
+      int          pair [][2];
+      int          port [];
+      longint      launch [];
+      longint      accept;
+      bit [PORTS-1:0] allowed;
+      string       what;
+      what = "replay of an older job with a younger rerun waiting";
+      bring_up(1'b0);
+      engines_drain(DRAIN_EVERY, 100);
+      engines_delay(2, 2);
+      write_register(REG_SAMPLE_RATE, 0);
+      set_engines(8'hF0, accept);
+      wait_set_acted(accept);
+
+      uid[0] = submit(200, 1'b1);
+      uid[1] = submit(2, 1'b1);
+      plan_fault(uid[1], 1, FAULT_CORRUPT, 64'h0000_0000_0000_0800);
+      wait_pairs(uid, pair);
+      foreach (uid[j]) begin
+        job[j] = model.job_of(uid[j]);
+      end
+      while (!job[1].rerun) begin
+        tick();
+        if (feeding_fed(pair[0][0])) begin
+          fail("setup: the younger job's mismatch came after the older frame ended");
+          finish_run();
+        end
+      end
+      wait_cycles(4);
+
+      allowed = (8'h1 << pair[1][0]) | (8'h1 << pair[1][1]);
+      set_engines(8'h1 << pair[0][1], accept);
+      wait_copies(uid, 4000, port, launch);
+      check_older_first(uid, port, launch, allowed, accept, what);
+      wait_idle(20000);
+      check_record(job[0], 1'b1, 1'b1, what);
+      check_record(job[1], 1'b1, 1'b0, what);
+      if (job[1].record[80 + CPL_RERUN] !== 1'b1) begin
+        fail($sformatf("%s: %s completed without the rerun bit", what, job[1].name()));
+      end
+      check_registers();
+      release_all();
+      clear_status();
+    endtask
+
+    // Six engines left. The younger pair loses its shadow engine and its
+    // replay can only wait, since the survivor is excluded and the others
+    // are fed long frames. Once the survivor's digest is in, setting the
+    // older job's shadow engine frees a copy that the survivor can take.
+    task replay_before_replay();
+      int unsigned uid [2];
+      job_record   job [2];
+      int unsigned plain [2];
+      job_record   plain_job [2];
+      int          pair [][2];
+      int          port [];
+      longint      launch [];
+      longint      accept;
+      int          waited;
+      string       what;
+      what = "replay of an older job with a younger replay waiting";
+      bring_up(1'b0);
+      engines_drain(DRAIN_EVERY, 100);
+      engines_delay(2, 2);
+      write_register(REG_SAMPLE_RATE, 0);
+      set_engines(8'hC0, accept);
+      wait_set_acted(accept);
+
+      uid[0] = submit(200, 1'b1);
+      plain[0] = submit(150, 1'b0);
+      plain[1] = submit(150, 1'b0);
+      uid[1] = submit(20, 1'b1);
+      wait_pairs(uid, pair);
+      foreach (uid[j]) begin
+        job[j] = model.job_of(uid[j]);
+      end
+      for (int j = 0; j < 2; j++) begin
+        plain_job[j] = model.job_of(plain[j]);
+      end
+      engine[pair[1][0]].delay_min = 1000000;
+      engine[pair[1][0]].delay_max = 1000000;
+      wait_cycles(10);
+      set_engines(8'h1 << pair[1][1], accept);
+      wait_set_acted(accept);
+
+      // the survivor's digest taken, its replay still waiting
+      while (!feeding_fed(pair[1][0])) begin
+        tick();
+      end
+      digest_due(pair[1][0], uid[1]);
+      waited = 0;
+      while (!job[1].role_have[0]) begin
+        tick();
+        waited++;
+        if (waited > 100) begin
+          fail("setup: the survivor's digest was not taken");
+          finish_run();
+        end
+      end
+      engine[pair[1][0]].delay_min = 2;
+      engine[pair[1][0]].delay_max = 2;
+      wait_cycles(10);
+      if (!job[1].role_needed[1] || feeding_fed(pair[0][0]) || plain_job[0].done || plain_job[1].done) begin
+        fail("setup: the younger replay is not waiting with the other engines busy");
+        finish_run();
+      end
+
+      set_engines(8'h1 << pair[0][1], accept);
+      wait_copies(uid, 4000, port, launch);
+      check_older_first(uid, port, launch, 8'h1 << pair[1][0], accept, what);
+      wait_idle(20000);
+      check_record(job[0], 1'b1, 1'b1, what);
+      check_record(job[1], 1'b1, 1'b1, what);
+      check_registers();
+      release_all();
+      clear_status();
+    endtask
+
+    // Four engines left and every copy of the pair job replayed with a digest
+    // of its own. Every engine keeps its credits, so all four frames stop
+    // early. The pair's engines are set one after the other, the engine of
+    // 'first_role' first, and both replays wait for the engines of the plain
+    // jobs. One of these drains from 'offset' edges after a fixed point past
+    // the second set, and the other once the first replay has started. The
+    // primary copy goes first whichever copy waited first, so the engine that
+    // frees first returns the primary digest, which the unresolved completion
+    // carries.
+    task pair_replays(int first_role, int offset);
+      int unsigned uid;
+      job_record   job;
+      int unsigned plain [2];
+      job_record   plain_job [2];
+      int unsigned watched [1];
+      int          pair [][2];
+      int          busy [2];
+      int          order [2];
+      longint      order_edge [2];
+      longint      drain_edge;
+      bit [63:0]   digest_from [PORTS];
+      bit          digest_seen [PORTS];
+      longint      accept;
+      int          found;
+      int          waited;
+      string       waiting;
+      string       what;
+      waiting = (first_role == 0) ? "primary" : "shadow";
+      what = $sformatf("primary and shadow replays of one job, the %s waiting first, drain at offset %0d", waiting,
+                       offset);
+      bring_up(1'b0);
+      engines_drain(DRAIN_EVERY, 100);
+      engines_delay(2, 2);
+      write_register(REG_SAMPLE_RATE, 0);
+      set_engines(8'hF0, accept);
+      wait_set_acted(accept);
+
+      // every frame stops once the port's credits are spent
+      engines_drain(DRAIN_MANUAL, 0);
+      uid = submit(16, 1'b1);
+      plain[0] = submit(16, 1'b0);
+      plain[1] = submit(16, 1'b0);
+      watched[0] = uid;
+      wait_pairs(watched, pair);
+      job = model.job_of(uid);
+      plan_fault(uid, 0, FAULT_CORRUPT, 64'h0000_0000_0002_0000);
+      plan_fault(uid, 1, FAULT_CORRUPT, 64'h0000_0000_0004_0000);
+      busy[0] = -1;
+      busy[1] = -1;
+      waited = 0;
+      while (busy[0] < 0 || busy[1] < 0) begin
+        tick();
+        for (int p = 0; p < PORTS; p++) begin
+          for (int j = 0; j < 2; j++) begin
+            if (model.feeding[p] != null && model.feeding_uid(p) == plain[j]) begin
+              busy[j] = p;
+            end
+          end
+        end
+        waited++;
+        if (waited > 500) begin
+          fail("setup: the frames of the plain jobs did not start");
+          finish_run();
+        end
+      end
+      for (int j = 0; j < 2; j++) begin
+        plain_job[j] = model.job_of(plain[j]);
+      end
+      wait_cycles(20);
+
+      // both copies wait
+      set_engines(8'h1 << pair[0][first_role], accept);
+      wait_set_acted(accept);
+      set_engines(8'h1 << pair[0][1 - first_role], accept);
+      wait_set_acted(accept);
+      if (!job.role_needed[0] || !job.role_needed[1] || plain_job[0].done || plain_job[1].done) begin
+        fail("setup: the two replays of the pair job are not waiting");
+        finish_run();
+      end
+      drain_edge = accept + SET_LAG + ACT_LIMIT + 8 + offset;
+      while (cycle < drain_edge) begin
+        tick();
+      end
+      engine[busy[0]].drain_mode = DRAIN_EVERY;
+
+      // both replays and their digests
+      for (int p = 0; p < PORTS; p++) begin
+        digest_seen[p] = 0;
+        digest_from[p] = '0;
+      end
+      found = 0;
+      waited = 0;
+      while (model.uid_in_block(uid)) begin
+        tick();
+        for (int p = 0; p < PORTS; p++) begin
+          if (feed_first_seen[p] && frame_uid[p] == uid && found < 2) begin
+            order[found] = p;
+            order_edge[found] = cycle;
+            found++;
+            engine[busy[1]].drain_mode = DRAIN_EVERY;
+          end
+          if (dig_valid[p] && dig_ready[p] === 1'b1 && engine[p].dig_uid == uid) begin
+            digest_seen[p] = 1;
+            digest_from[p] = dig_data[64*p +: 64];
+          end
+        end
+        waited++;
+        if (waited > 20000) begin
+          fail($sformatf("%s: the job did not complete", what));
+          finish_run();
+        end
+      end
+      if (found != 2 || !digest_seen[order[0]] || !digest_seen[order[1]]) begin
+        fail($sformatf("%s: %0d replay frames seen, not 2 with a digest each", what, found));
+      end else begin
+        if (order[0] != busy[0]) begin
+          fail($sformatf("%s: first replay on engine %0d, while engine %0d was the only one with room", what,
+                         order[0], busy[0]));
+        end
+        if (job.record[63:0] != digest_from[order[0]] || job.record[80 + CPL_UNRESOLVED] !== 1'b1) begin
+          fail($sformatf("%s: completed with digest %016h, unresolved %0d; the first replay went to engine %0d (digest %016h) at edge %0d and the second to engine %0d (digest %016h) at edge %0d, so the primary digest is engine %0d's",
+                         what, job.record[63:0], job.record[80 + CPL_UNRESOLVED], order[0], digest_from[order[0]],
+                         order_edge[0], order[1], digest_from[order[1]], order_edge[1], order[0]));
+        end
+        $display("NOTE %s: drain from edge %0d, first replay on engine %0d at edge %0d, second on engine %0d at edge %0d, completion digest %016h",
+                 what, drain_edge, order[0], order_edge[0], order[1], order_edge[1], job.record[63:0]);
+      end
+      engines_drain(DRAIN_EVERY, 100);
+      wait_idle(20000);
+      expect_status(EVENT_UNRESOLVED, 1'b1, "after a mismatch with two healthy engines");
+      check_registers();
+      release_all();
+      clear_status();
+    endtask
+
+    // Six engines left out of service, and two plain jobs run on the other
+    // two, which hold their digests. Both engines are set in one write and
+    // released in another, and the digest that each held is taken at H+4 of
+    // the release, so both are quarantined again. The older job's replay
+    // goes to one of them at the release, the younger job's copy is claimed
+    // while it runs, and the replay returns to waiting when its engine's
+    // quarantine acts. At the next release the older job's replay must still
+    // go first.
+    task replay_after_release();
+      int unsigned    uid [2];
+      job_record      job [2];
+      int             first [2];
+      int             port [];
+      longint         launch [];
+      longint         accept;
+      longint         planned;
+      longint         returned [2];
+      bit [PORTS-1:0] engines;
+      lite_request    request;
+      int             waited;
+      string          what;
+      what = "older job's replay after a stale digest at each release";
+      bring_up(1'b0);
+      engines_drain(DRAIN_EVERY, 100);
+      engines_delay(2, 2);
+      write_register(REG_SAMPLE_RATE, 0);
+      set_engines(8'hFC, accept);
+      wait_set_acted(accept);
+
+      // both frames sent to the end, digests held
+      engines_delay(1000000, 1000000);
+      uid[0] = submit(4, 1'b0);
+      uid[1] = submit(4, 1'b0);
+      for (int j = 0; j < 2; j++) begin
+        wait_frame(uid[j], 0, first[j]);
+        job[j] = model.job_of(uid[j]);
+      end
+      engines = (8'h1 << first[0]) | (8'h1 << first[1]);
+      waited = 0;
+      while (!feeding_fed(first[0]) || !feeding_fed(first[1])) begin
+        tick();
+        waited++;
+        if (waited > 500) begin
+          fail("setup: the frames of the two jobs did not end");
+          finish_run();
+        end
+      end
+      wait_cycles(10);
+      set_engines(engines, accept);
+      wait_set_acted(accept);
+      expect_quarantine(8'hFF);
+      for (int j = 0; j < 2; j++) begin
+        if (engine[first[j]].queue_uid.size() != 1 || engine[first[j]].queue_uid[0] != uid[j]) begin
+          fail($sformatf("setup: engine %0d does not hold the digest of %s", first[j], job[j].name()));
+          finish_run();
+        end
+        returned[j] = engine[first[j]].digests_returned;
+      end
+
+      // release, with each held digest taken at H+4
+      while (lite.busy()) begin
+        tick();
+      end
+      planned = lite_edge_from(cycle + 30);
+      request = null;
+      while (request == null || request.accept_edge == 0 || cycle < planned + RELEASE_LAG + 1) begin
+        if (request == null && lite_edge_from(cycle + 2) >= planned) begin
+          request = queue_write(REG_RELEASE, {24'h0, engines}, 4'hF, ORDER_TOGETHER);
+        end
+        if (cycle == planned + RELEASE_LAG - 1) begin
+          for (int j = 0; j < 2; j++) begin
+            engine[first[j]].queue_due[0] = cycle + 1;
+          end
+        end
+        tick();
+        if (cycle > planned + 40) begin
+          fail("setup: RELEASE not accepted");
+          finish_run();
+        end
+      end
+      wait_lite(request);
+      if (request.accept_edge != planned) begin
+        fail($sformatf("setup: RELEASE accepted at edge %0d, planned for %0d", request.accept_edge, planned));
+      end
+      for (int j = 0; j < 2; j++) begin
+        if (engine[first[j]].digests_returned != returned[j] + 1) begin
+          fail($sformatf("setup: the held digest on port %0d was not taken", first[j]));
+        end
+      end
+      wait_cycles(SET_LAG + ACT_LIMIT + 4);
+      expect_quarantine(8'hFF);
+      if (job[0].done || job[1].done) begin
+        fail("setup: a job completed before the second release");
+        finish_run();
+      end
+
+      // the second release: the older job's replay goes first
+      for (int j = 0; j < 2; j++) begin
+        engine[first[j]].reset();
+        gag_uid[first[j]] = 0;
+      end
+      engines_delay(2, 2);
+      request = queue_write(REG_RELEASE, {24'h0, engines}, 4'hF, ORDER_TOGETHER);
+      wait_copies(uid, 400, port, launch);
+      accept = request.accept_edge;
+      if (port[0] < 0 || launch[0] < accept + RELEASE_LAG + FRAME_LAG || launch[0] > accept + REPLAY_LIMIT_WAITING) begin
+        fail($sformatf("%s: no frame of the older job from edge %0d to %0d after a RELEASE accepted at edge %0d (frame on engine %0d at edge %0d)",
+                       what, accept + RELEASE_LAG + FRAME_LAG, accept + REPLAY_LIMIT_WAITING, accept, port[0], launch[0]));
+      end
+      if (port[1] >= 0 && (port[0] < 0 || launch[1] <= launch[0])) begin
+        fail($sformatf("%s: copy of the younger job started at edge %0d on engine %0d, before the older job's replay (edge %0d)",
+                       what, launch[1], port[1], launch[0]));
+      end
+      $display("NOTE %s: RELEASE at edge %0d, older job's replay on engine %0d at edge %0d, younger job's copy on engine %0d at edge %0d",
+               what, accept, port[0], launch[0], port[1], launch[1]);
+
+      // both complete in order with their true digests
+      wait_idle(5000);
+      check_record(job[0], 1'b0, 1'b1, what);
+      check_record(job[1], 1'b0, 1'b1, what);
+      if (job[1].completed_edge <= job[0].completed_edge) begin
+        fail($sformatf("%s: %s completed at edge %0d, not after %s at edge %0d", what, job[1].name(),
+                       job[1].completed_edge, job[0].name(), job[0].completed_edge));
+      end
+      check_registers();
+      release_all();
+      clear_status();
+    endtask
+
+    // pair_quarantine run: waiting copies leave oldest job first, and the
+    // primary before the shadow
+    task replay_order();
+      replay_before_rerun();
+      replay_before_replay();
+      pair_replays(1, 0);
+
+      // the drain edge swept over both parities
+      for (int offset = 0; offset < 4; offset++) begin
+        pair_replays(0, offset);
+      end
+      replay_after_release();
+    endtask
+
+    // ==========================================================================
+    // Silent port after a set in mid-frame
+    // ==========================================================================
+
+    // Engine 'port' is set while its frame is sent, with no digest of it in
+    // the block, so the quarantine acts at H+6. The port's dig_ready is low
+    // at H+5 and H+6 and high again at H+7, and feed_valid stays low from
+    // H+7 until the job has completed elsewhere. The replay bound of the
+    // set cases allows the act until H+24, which would let beats already in
+    // the read pipeline through.
+    task hold_silent(int port, int unsigned uid, longint accept, string what);
+      longint acted;
+      bit     streaming;
+      acted = accept + SET_LAG + 2;
+      streaming = 0;
+      while (model.uid_in_block(uid)) begin
+        tick();
+        if (feed_seen[port] && cycle > acted - 3 && cycle <= acted) begin
+          streaming = 1;
+        end
+        if ((cycle == acted - 1 || cycle == acted) && dig_ready[port] !== 1'b0) begin
+          fail($sformatf("%s: dig_ready of port %0d high at edge %0d, between the cause at %0d and the act at %0d", what,
+                         port, cycle, accept + SET_LAG, acted));
+        end
+        if (cycle == acted + 1 && dig_ready[port] !== 1'b1) begin
+          fail($sformatf("%s: dig_ready of port %0d still low at edge %0d, after the act at %0d", what, port, cycle,
+                         acted));
+        end
+        if (feed_seen[port] && cycle > acted) begin
+          fail($sformatf("%s: port %0d launched a beat at edge %0d, after its quarantine acted at %0d (H+6)", what, port,
+                         cycle, acted));
+        end
+      end
+      if (!streaming) begin
+        fail($sformatf("setup: %s: no beat on port %0d from edge %0d to %0d", what, port, acted - 2, acted));
+      end
+    endtask
+
+    // registers run: a set in mid-frame on every engine in turn. A one-beat
+    // job after each case moves the round robin on by one more engine, so
+    // the frames visit every port.
+    task silent_after_set();
+      bit [PORTS-1:0] covered;
+      int unsigned    uid;
+      job_record      job;
+      int             port;
+      int             target;
+      int             cases;
+      longint         accept;
+      string          what;
+      bring_up(1'b0);
+      engines_drain(DRAIN_EVERY, 100);
+      engines_delay(2, 2);
+      write_register(REG_SAMPLE_RATE, 0);
+      covered = '0;
+      cases = 0;
+      while (covered != '1) begin
+        uid = submit(32, 1'b0);
+        wait_frame(uid, 0, port);
+        job = model.job_of(uid);
+        if (!covered[port]) begin
+          while (feeding_beats(port) < 16) begin
+            tick();
+          end
+          what = $sformatf("engine %0d set in mid-frame", port);
+          set_engines(8'h1 << port, accept);
+          fork
+            wait_replay(uid, 0, port, accept, REPLAY_LIMIT, what, target);
+            hold_silent(port, uid, accept, what);
+          join
+          check_record(job, 1'b0, 1'b1, what);
+          release_set_engine(port);
+          covered[port] = 1'b1;
+        end
+        void'(submit(1, 1'b0));
+        wait_idle(5000);
+        cases++;
+        if (cases > 2 * PORTS) begin
+          fail($sformatf("setup: frames reached engines %02h only", covered));
+          break;
+        end
+      end
+      check_registers();
+      clear_status();
+    endtask
diff -ruN a/tb/websterite_sch_tb_tests.svh b/tb/websterite_sch_tb_tests.svh
--- a/tb/websterite_sch_tb_tests.svh
+++ b/tb/websterite_sch_tb_tests.svh
@@ -163,7 +163,7 @@
       end
     endtask
 
-
+    `include "websterite_sch_tb_rev7.svh"
     // ==========================================================================
     // workload: full load, source bytes per cycle
     // ==========================================================================
