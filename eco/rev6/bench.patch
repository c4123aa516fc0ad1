diff -ruN a/tb/websterite_sch_model_pkg.sv b/tb/websterite_sch_model_pkg.sv
--- a/tb/websterite_sch_model_pkg.sv
+++ b/tb/websterite_sch_model_pkg.sv
@@ -22,6 +22,7 @@
     int          start_group;
     bit          rejected;
     bit          flagged;
+    bit          exempt;
     bit          sampled;
     bit          sampled_known;
     int          beats_sent;
@@ -71,6 +72,7 @@
       start_group = 0;
       rejected = 0;
       flagged = 0;
+      exempt = 0;
       sampled = 0;
       sampled_known = 1;
       beats_sent = 0;
@@ -301,6 +303,7 @@
 
     // configuration as the core sees it
     int sample_rate;
+    bit sample_exempt;
     int progress_limit;
     bit sampling_known;
 
@@ -390,6 +393,7 @@
 
     function new();
       sample_rate = SAMPLE_RATE_RESET;
+      sample_exempt = 0;
       progress_limit = PROGRESS_LIMIT_RESET;
       for (int e = 0; e < EVENTS; e++) begin
         status_log[e] = new();
@@ -653,7 +657,10 @@
         next_group = (next_group + job.length) % GROUPS;
         job.sampled = job.flagged;
         job.sampled_known = job.flagged || sampling_known;
-        if (sample_rate != 0) begin
+
+        // an exempt job leaves the sampling counter as it was
+        job.exempt = sample_exempt && job.descriptor[28] && !job.flagged;
+        if (sample_rate != 0 && !job.exempt) begin
           sample_counter++;
           if (sample_counter >= sample_rate) begin
             job.sampled = 1;
@@ -668,7 +675,8 @@
       if (job.length != 0) begin
         awaiting_beats.push_back(job);
       end
-      bench_note($sformatf("accept %s sampled %0d rejected %0d", job.name(), job.sampled, job.rejected));
+      bench_note($sformatf("accept %s sampled %0d exempt %0d rejected %0d", job.name(), job.sampled, job.exempt,
+                           job.rejected));
     endfunction
 
     function void finish_rejected(job_record job, longint clock_edge);
@@ -1007,7 +1015,7 @@
       foreach (in_block[i]) begin
         if (in_block[i] == job) begin
           counting = 1;
-        end else if (counting && !in_block[i].rejected) begin
+        end else if (counting && !in_block[i].rejected && !in_block[i].exempt) begin
           in_block[i].sampled = in_block[i].flagged;
           if (sample_rate != 0) begin
             sample_counter++;
@@ -1666,7 +1674,7 @@
       quarantine_bits[port].set(1, first, cause + ACT_LIMIT + 1);
     endfunction
 
-    // kind 0 SAMPLE_RATE, 1 PROGRESS_LIMIT
+    // kind 0 SAMPLE_RATE (N and EXEMPT), 1 PROGRESS_LIMIT
     function void schedule_config(int kind, int value, longint clock_edge);
       config_kind.push_back(kind);
       config_value.push_back(value);
@@ -1821,7 +1829,8 @@
       // register actions at their core edge
       while (config_edge.size() != 0 && config_edge[0] <= sample_edge) begin
         if (config_kind[0] == 0) begin
-          sample_rate = config_value[0];
+          sample_rate = config_value[0] & 'hFF;
+          sample_exempt = config_value[0][8];
         end else begin
           progress_limit = config_value[0];
         end
diff -ruN a/tb/websterite_sch_tb.sv b/tb/websterite_sch_tb.sv
--- a/tb/websterite_sch_tb.sv
+++ b/tb/websterite_sch_tb.sv
@@ -647,7 +647,7 @@
     data = request.data;
     case ({request.addr[11:2], 2'b00})
       REG_SAMPLE_RATE: begin
-        config_sample_rate = merge_strobes(config_sample_rate, data, request.strb) & 32'hFF;
+        config_sample_rate = merge_strobes(config_sample_rate, data, request.strb) & 32'h1FF;
         sample_rate_history.set(config_sample_rate, e + 2, e + 2);
         model.schedule_config(0, config_sample_rate, e + 2);
       end
diff -ruN a/tb/websterite_sch_tb_pkg.sv b/tb/websterite_sch_tb_pkg.sv
--- a/tb/websterite_sch_tb_pkg.sv
+++ b/tb/websterite_sch_tb_pkg.sv
@@ -37,7 +37,7 @@
   localparam bit [11:0] REG_JOBS_REPLAYED     = 12'h030;
   localparam bit [11:0] REG_OCCUPANCY         = 12'h034;
 
-  localparam bit [31:0] ID_VALUE              = 32'h5753_0005;
+  localparam bit [31:0] ID_VALUE              = 32'h5753_0006;
   localparam int        SAMPLE_RATE_RESET     = 8;
   localparam int        PROGRESS_LIMIT_RESET  = 4096;
   localparam int        IRQ_ENABLE_RESET      = 8'hFF;
diff -ruN a/tb/websterite_sch_tb_tests.svh b/tb/websterite_sch_tb_tests.svh
--- a/tb/websterite_sch_tb_tests.svh
+++ b/tb/websterite_sch_tb_tests.svh
@@ -1573,6 +1573,8 @@
 
       // a RELEASE before the reset and in the first cycle after it
       release_across_lite_reset(2, 6);
+
+      exemption_lite_reset();
     endtask
 
     // ==========================================================================
@@ -1880,7 +1882,7 @@
 
       // writable fields, strobes, orders, aliases
       write_register(REG_SAMPLE_RATE, 32'hFFFF_FF05, 4'hF, ORDER_AW_FIRST);
-      expect_register(REG_SAMPLE_RATE, 32'h05);
+      expect_register(REG_SAMPLE_RATE, 32'h105);
       write_register(REG_PROGRESS_LIMIT, 32'hFFFF_FFFF, 4'hF, ORDER_W_FIRST);
       expect_register(REG_PROGRESS_LIMIT, 32'h000F_FFFF);
       write_register(REG_PROGRESS_LIMIT, 32'h0012_3456, 4'b0010);
@@ -2083,6 +2085,8 @@
       write_register(REG_SAMPLE_RATE, SAMPLE_RATE_RESET);
       write_register(REG_PROGRESS_LIMIT, PROGRESS_LIMIT_RESET);
       check_registers();
+
+      sampling_exemption();
     endtask
 
     // Every engine holds two fed jobs. One digest on port 'previous' makes it
@@ -2142,6 +2146,313 @@
     endtask
 
     // ==========================================================================
+    // Sampling exemption: SAMPLE_RATE.EXEMPT and descriptor bit 28
+    // ==========================================================================
+
+    // Kinds of descriptor in the exemption checks: P plain, E bit 28, F bit 27,
+    // B bits 27 and 28, and rejected ones with bit 28 set: Z length 0, Y
+    // length 0 with bit 27, R one beat above the capacity.
+    job_record mix_jobs [$];
+    int        mix_first_seq;
+    int        exempt_headers = 0;
+    int        marked_headers = 0;
+
+    function int unsigned submit_kind(byte kind, int length = -1);
+      int unsigned uid;
+      bit [127:0]  descriptor;
+      if (length < 0) begin
+        case (kind)
+          "Z", "Y": length = 0;
+          "R":      length = CAPACITY + 1;
+          default:  length = random.range(1, 8);
+        endcase
+      end
+      descriptor = make_descriptor(length, kind == "F" || kind == "B" || kind == "Y");
+      descriptor[28] = !(kind == "P" || kind == "F");
+      uid = next_uid;
+      next_uid++;
+      dma.push(uid, descriptor);
+      return uid;
+    endfunction
+
+    function void mix_start();
+      mix_jobs.delete();
+      mix_first_seq = model.accepted_count;
+    endfunction
+
+    // one cycle, taking each job of the mix as it is accepted and checking
+    // bit 28 of every header beat 0 at the port
+    task mix_tick();
+      copy_record copy;
+      tick();
+      foreach (model.in_block[i]) begin
+        if (model.in_block[i].seq == mix_first_seq + mix_jobs.size()) begin
+          mix_jobs.push_back(model.in_block[i]);
+        end
+      end
+      for (int p = 0; p < PORTS; p++) begin
+        copy = model.feeding[p];
+        if (!feed_first_seen[p] || copy == null) begin
+          continue;
+        end
+        if (feed_data[64 * p + 28] !== copy.job.descriptor[28]) begin
+          fail($sformatf("port %0d header beat 0 of %s carries bit 28 as %b, the descriptor has %0d (exempt %0d)", p,
+                         copy.job.name(), feed_data[64 * p + 28], copy.job.descriptor[28], copy.job.exempt));
+        end
+        if (copy.job.descriptor[28]) begin
+          if (copy.job.exempt) begin
+            exempt_headers++;
+          end else begin
+            marked_headers++;
+          end
+        end
+      end
+    endtask
+
+    task mix_drain(int limit);
+      int waited;
+      waited = 0;
+      while (!drained()) begin
+        mix_tick();
+        waited++;
+        if (waited > limit) begin
+          fail($sformatf("exemption mix not drained after %0d cycles: %0d jobs in the block", limit,
+                         model.jobs_in_block()));
+          finish_run();
+        end
+      end
+      wait_idle(limit);
+    endtask
+
+    // Each job of the mix against its verdict, S for sampled: the model's
+    // judgement at acceptance, a pair dispatch at the ports and the sampled
+    // bit of the completion record must all agree with it.
+    function void check_verdicts(string kinds, string verdicts, string what);
+      job_record job;
+      bit        expected;
+      string     verdict;
+      if (mix_jobs.size() != kinds.len()) begin
+        fail($sformatf("%s: %0d of the %0d descriptors of the mix seen", what, mix_jobs.size(), kinds.len()));
+        return;
+      end
+      foreach (mix_jobs[i]) begin
+        job = mix_jobs[i];
+        expected = verdicts[i] == "S";
+        verdict = "must not be";
+        if (expected) begin
+          verdict = "must be";
+        end
+        if (job.completed_edge < 0) begin
+          fail($sformatf("%s: descriptor %0d (%s) did not complete", what, i, job.name()));
+        end else if (job.sampled != expected || job.pair != expected || job.record[80 + CPL_SAMPLED] != expected) begin
+          fail($sformatf("%s: descriptor %0d of %s, kind %s, bits 28:27 %b, accepted at edge %0d: %s sampled, but the model judged %0d, the ports showed a pair %0d and the completion sampled %0d",
+                         what, i, kinds, kinds.substr(i, i), job.descriptor[28:27], job.accept_edge,
+                         verdict, job.sampled, job.pair, job.record[80 + CPL_SAMPLED]));
+        end
+      end
+    endfunction
+
+    function int sampled_count(string verdicts);
+      int count = 0;
+      for (int i = 0; i < verdicts.len(); i++) begin
+        if (verdicts[i] == "S") begin
+          count++;
+        end
+      end
+      return count;
+    endfunction
+
+    // jobs of the given kinds, with JOBS_SAMPLED counted from 0
+    task exemption_run(string kinds, string verdicts, string what);
+      write_register(REG_JOBS_SAMPLED, 0);
+      wait_cycles(4);
+      mix_start();
+      for (int i = 0; i < kinds.len(); i++) begin
+        void'(submit_kind(kinds[i]));
+      end
+      mix_drain(40000);
+      check_verdicts(kinds, verdicts, what);
+      expect_register(REG_JOBS_SAMPLED, sampled_count(verdicts));
+    endtask
+
+    // The sampling counter is brought to 0 by a sampled plain job under N 1,
+    // so the verdicts of the mix follow from its kinds alone.
+    task exemption_mix(bit [8:0] rate, string kinds, string verdicts);
+      wait_idle(20000);
+      write_register(REG_SAMPLE_RATE, 1);
+      void'(submit_kind("P"));
+      wait_idle(5000);
+      write_register(REG_SAMPLE_RATE, rate);
+      expect_register(REG_SAMPLE_RATE, rate);
+      exemption_run(kinds, verdicts, $sformatf("SAMPLE_RATE %03h", rate));
+    endtask
+
+    // Four descriptors wait while SAMPLE_RATE is written from 'old_rate' to
+    // 'new_rate', and are let go so that they are accepted at H+1 to H+4 of the
+    // write. H+2 is the last edge judged under 'old_rate', H+3 the first under
+    // 'new_rate'. N is 0 or 1 on both sides, so the counter's value is immaterial.
+    task exemption_edge(bit [8:0] old_rate, bit [8:0] new_rate, string kinds, string verdicts, int order);
+      lite_request request;
+      longint      accept;
+      string       what;
+      wait_idle(20000);
+      write_register(REG_SAMPLE_RATE, old_rate);
+      write_register(REG_JOBS_SAMPLED, 0);
+      wait_cycles(4);
+      dma.paused = 1'b1;
+      mix_start();
+      for (int i = 0; i < kinds.len(); i++) begin
+        void'(submit_kind(kinds[i]));
+      end
+      request = queue_write(REG_SAMPLE_RATE, {23'h0, new_rate}, 4'hF, order);
+      while (request.accept_edge == 0) begin
+        mix_tick();
+        if (request.abandoned) begin
+          fail("setup: SAMPLE_RATE write abandoned");
+          finish_run();
+        end
+      end
+
+      // the DMA raises the first descriptor in the next cycle
+      accept = request.accept_edge;
+      dma.paused = 1'b0;
+      mix_drain(20000);
+      what = $sformatf("SAMPLE_RATE %03h to %03h accepted at edge %0d", old_rate, new_rate, accept);
+      foreach (mix_jobs[i]) begin
+        if (mix_jobs[i].accept_edge != accept + 1 + i) begin
+          fail($sformatf("setup: %s, descriptor %0d accepted at edge %0d, not H+%0d", what, i, mix_jobs[i].accept_edge,
+                         1 + i));
+        end
+      end
+      check_verdicts(kinds, verdicts, what);
+      expect_register(REG_JOBS_SAMPLED, sampled_count(verdicts));
+      expect_register(REG_SAMPLE_RATE, new_rate);
+      $display("NOTE %s: %s at H+1 to H+4 judged %s", what, kinds, verdicts);
+    endtask
+
+    // registers run: the field, mixes at several N, and the acting edge
+    task sampling_exemption();
+      exempt_headers = 0;
+      marked_headers = 0;
+
+      // EXEMPT is bit 8 alone, in byte lane 1
+      write_register(REG_SAMPLE_RATE, 32'hFFFF_FFFF);
+      expect_register(REG_SAMPLE_RATE, 32'h1FF);
+      write_register(REG_SAMPLE_RATE, 32'h0000_0000, 4'b0010);
+      expect_register(REG_SAMPLE_RATE, 32'h0FF);
+      write_register(REG_SAMPLE_RATE, 32'hFFFF_FF00, 4'b0001);
+      expect_register(REG_SAMPLE_RATE, 32'h000);
+      write_register(REG_SAMPLE_RATE, 32'h0000_0103, 4'b0010);
+      expect_register(REG_SAMPLE_RATE, 32'h100);
+      write_register(REG_SAMPLE_RATE, 32'hFFFF_FE08);
+      expect_register(REG_SAMPLE_RATE, 32'h008);
+
+      // exempt jobs neither count nor restart the counter
+      exemption_mix(9'h108, "PPPPEPPPEPZEBPPPPPPEF", ".........S..S.......S");
+      exemption_mix(9'h103, "PEPEEPYPFEPBEER", ".....S..S.SS...");
+      exemption_mix(9'h101, "PEBEFPEZP", "S.S.SS..S");
+      exemption_mix(9'h100, "PEFBEPZ", "..SS...");
+
+      // with EXEMPT 0 bit 28 is ignored
+      exemption_mix(9'h005, "EEEEPEEEEEBZ", "....S....SS.");
+      exemption_mix(9'h008, "EEEEEEEB", ".......S");
+
+      // the counter carries on across writes of EXEMPT alone
+      exemption_mix(9'h103, "PEEP", "....");
+      write_register(REG_SAMPLE_RATE, 32'h0000_0000, 4'b0010);
+      exemption_run("EEP", "S..", "SAMPLE_RATE 003 with the counter at 2");
+      write_register(REG_SAMPLE_RATE, 32'h0000_0100, 4'b0010);
+      exemption_run("EPEP", ".S..", "SAMPLE_RATE 103 with the counter at 2");
+
+      // EXEMPT and N each change between descriptors at H+2 and H+3
+      exemption_edge(9'h001, 9'h101, "EEEE", "SS..", ORDER_TOGETHER);
+      exemption_edge(9'h101, 9'h001, "EEEE", "..SS", ORDER_AW_FIRST);
+      exemption_edge(9'h101, 9'h100, "PPPP", "SS..", ORDER_W_FIRST);
+      exemption_edge(9'h100, 9'h101, "PPPP", "..SS", ORDER_TOGETHER);
+      exemption_edge(9'h001, 9'h100, "EEPP", "SS..", ORDER_W_FIRST);
+      exemption_edge(9'h100, 9'h001, "PPEE", "..SS", ORDER_AW_FIRST);
+      exemption_edge(9'h100, 9'h101, "BEBE", "S.S.", ORDER_TOGETHER);
+
+      if (exempt_headers == 0 || marked_headers == 0) begin
+        fail($sformatf("bit 28 checked on %0d headers of exempt jobs and %0d of other jobs with it set", exempt_headers,
+                       marked_headers));
+      end
+      $display("NOTE sampling exemption: bit 28 unchanged on %0d headers of exempt jobs and %0d of other jobs with it set",
+               exempt_headers, marked_headers);
+      exemption_lite_reset();
+    endtask
+
+    // registers and reset_lite runs: EXEMPT returns to 0 with the register
+    // interface reset while the core goes on. The register logic is reset at
+    // lite_clk edge F0+3, core edge F0+6, so descriptors from core edge F0+7
+    // on are judged under N 8 and EXEMPT 0. Four bit-28 descriptors are
+    // accepted at F0+5 to F0+8 with the counter at 7, so only the one at
+    // F0+7 is sampled.
+    task exemption_lite_reset();
+      int held;
+      wait_idle(20000);
+      while (lite.busy()) begin
+        tick();
+      end
+      exempt_headers = 0;
+      marked_headers = 0;
+      write_register(REG_SAMPLE_RATE, 1);
+      void'(submit_kind("P"));
+      wait_idle(5000);
+      write_register(REG_SAMPLE_RATE, 32'h108);
+      exemption_run("PPEPPEPPPE", "..........", "counter brought to 7 under SAMPLE_RATE 108");
+
+      // a long exempt job keeps the core busy across the reset
+      write_register(REG_JOBS_SAMPLED, 0);
+      wait_cycles(4);
+      mix_start();
+      void'(submit_kind("E", 200));
+      while (mix_jobs.size() == 0) begin
+        mix_tick();
+      end
+      dma.paused = 1'b1;
+      repeat (4) begin
+        void'(submit_kind("E"));
+      end
+      lite_rst_n_request = 1'b0;
+      held = 0;
+      mix_tick();
+      held++;
+      while (cycle < lite_f0 + 3) begin
+        mix_tick();
+        held++;
+      end
+      dma.paused = 1'b0;
+      while (held < 16) begin
+        mix_tick();
+        held++;
+      end
+      lite_rst_n_request = 1'b1;
+      mix_drain(20000);
+      for (int i = 1; i < mix_jobs.size(); i++) begin
+        if (mix_jobs[i].accept_edge != lite_f0 + 4 + i) begin
+          fail($sformatf("setup: descriptor %0d accepted at edge %0d, not F0+%0d (F0 %0d)", i, mix_jobs[i].accept_edge,
+                         4 + i, lite_f0));
+        end
+      end
+      check_verdicts("EEEEE", "...S.", $sformatf("register interface reset from edge %0d", lite_f0));
+      $display("NOTE register interface reset from edge %0d: EEEE at F0+5 to F0+8 judged ..S.", lite_f0);
+      expect_register(REG_JOBS_SAMPLED, 1);
+      expect_register(REG_SAMPLE_RATE, SAMPLE_RATE_RESET);
+
+      // N alone written: EXEMPT stays at its reset value
+      write_register(REG_SAMPLE_RATE, 32'hFFFF_FF01, 4'b0001);
+      expect_register(REG_SAMPLE_RATE, 32'h001);
+      exemption_run("EEBP", "SSSS", "SAMPLE_RATE 001 after the register interface reset");
+      if (exempt_headers == 0 || marked_headers == 0) begin
+        fail($sformatf("bit 28 checked on %0d headers of exempt jobs and %0d of other jobs with it set", exempt_headers,
+                       marked_headers));
+      end
+      write_register(REG_SAMPLE_RATE, SAMPLE_RATE_RESET);
+      check_registers();
+    endtask
+
+    // ==========================================================================
     // quarantine_set: quarantine requested by the host
     // ==========================================================================
 
@@ -3011,7 +3322,7 @@
       write_register(REG_SAMPLE_RATE, 0);
 
       // identifier of this revision, and the register reads 0
-      expect_register(REG_ID, 32'h5753_0005);
+      expect_register(REG_ID, 32'h5753_0006);
       expect_register(REG_QUARANTINE_SET, 0);
 
       // 0 bits and a cleared byte strobe do nothing
