diff -ruN a/tb/websterite_sch_tb_pkg.sv b/tb/websterite_sch_tb_pkg.sv
--- a/tb/websterite_sch_tb_pkg.sv	2026-12-24 23:56:44.583100955 +0000
+++ b/tb/websterite_sch_tb_pkg.sv	2026-12-24 23:56:44.586488930 +0000
@@ -9,7 +9,7 @@
   // ==========================================================================
 
   // Follows the default of NUM_BANKS in the RTL.
-  localparam int NUM_BANKS    = 20;
+  localparam int NUM_BANKS    = 16;
   localparam int GROUPS       = NUM_BANKS / 4;
   localparam int CAPACITY     = 64 * NUM_BANKS;
   localparam int CHUNKS       = 256;
@@ -37,7 +37,7 @@
   localparam bit [11:0] REG_JOBS_REPLAYED     = 12'h030;
   localparam bit [11:0] REG_OCCUPANCY         = 12'h034;
 
-  localparam bit [31:0] ID_VALUE              = 32'h5753_0004;
+  localparam bit [31:0] ID_VALUE              = 32'h5753_1004;
   localparam int        SAMPLE_RATE_RESET     = 8;
   localparam int        PROGRESS_LIMIT_RESET  = 4096;
   localparam int        IRQ_ENABLE_RESET      = 8'hFF;
diff -ruN a/tb/websterite_sch_tb_tests.svh b/tb/websterite_sch_tb_tests.svh
--- a/tb/websterite_sch_tb_tests.svh	2026-12-24 23:56:44.583167068 +0000
+++ b/tb/websterite_sch_tb_tests.svh	2026-12-25 00:02:20.635773673 +0000
@@ -175,6 +175,8 @@
       longint window_start;
       longint window_end;
       int     peak_chunks;
+      longint port_start [PORTS];
+      longint port_beats [PORTS];
       bring_up(1'b0);
       engines_drain(DRAIN_EVERY, 100);
       engines_delay(2, 2);
@@ -190,6 +192,9 @@
       window_start = cycle + 1;
       model.keep_released = 1;
       peak_chunks = 0;
+      for (int p = 0; p < PORTS; p++) begin
+        port_start[p] = engine[p].beats_received;
+      end
       repeat (8192) begin
         top_up(16, 8, 128, 0);
         tick();
@@ -201,13 +206,98 @@
       beats = dma.beats_accepted - start_beats;
       rate = 32.0 * beats / 8192.0;
       $display("FIGURE source_bytes_per_cycle %0.3f", rate);
+      if (rate < 32.0) begin
+        fail($sformatf("source_bytes_per_cycle %0.3f at full load, below 32", rate));
+      end
+
+      // every engine port carries frames at full load
+      for (int p = 0; p < PORTS; p++) begin
+        port_beats[p] = engine[p].beats_received - port_start[p];
+        if (port_beats[p] == 0) begin
+          fail($sformatf("port %0d sent no beat in the steady window", p));
+        end
+      end
+      $display("NOTE feed beats per port in the steady window: %0d %0d %0d %0d %0d %0d %0d %0d", port_beats[0],
+               port_beats[1], port_beats[2], port_beats[3], port_beats[4], port_beats[5], port_beats[6],
+               port_beats[7]);
 
+      longest_job_at_full_load();
       wait_idle(40000);
       model.keep_released = 0;
       residency_figures(window_start, window_end, peak_chunks);
       check_registers();
     endtask
 
+    // A 128-beat job, the longest of the full-load mix, at the head of the
+    // completion order holds every beat that arrives behind it, which
+    // Websterite-SCH Specification, section 8.2 puts at 839 beats (82% of
+    // the buffer) at 16 banks. Full load must go on meanwhile, so the DMA
+    // never waits for a chunk credit while the job is the oldest.
+    task longest_job_at_full_load();
+      int unsigned uid;
+      bit          accepted;
+      int          oldest_cycles;
+      int          peak_chunks;
+      int          credit_waits;
+      int          waited;
+      longint      start_beats;
+      longint      beats;
+      job_record   job;
+
+      uid = submit(128, 1'b0);
+      waited = 0;
+      accepted = 0;
+      oldest_cycles = 0;
+      peak_chunks = 0;
+      credit_waits = 0;
+      start_beats = 0;
+      while (!accepted || model.uid_in_block(uid)) begin
+        top_up(16, 8, 128, 0);
+        tick();
+        if (!accepted && model.uid_in_block(uid)) begin
+          accepted = 1;
+          job = model.job_of(uid);
+        end
+        waited++;
+        if (waited > 20000) begin
+          fail("the 128-beat job at full load did not complete");
+          finish_run();
+        end
+        if (model.oldest() == null || model.oldest().uid != uid) begin
+          continue;
+        end
+        if (oldest_cycles == 0) begin
+          start_beats = dma.beats_accepted;
+        end
+        oldest_cycles++;
+        if (CHUNKS - model.free_chunks > peak_chunks) begin
+          peak_chunks = CHUNKS - model.free_chunks;
+        end
+        if (dma.sending.size() != 0 && dma.beat_index % GROUPS == 0 && dma.credits == 0) begin
+          credit_waits++;
+        end
+      end
+
+      beats = dma.beats_accepted - start_beats;
+
+      // its credits come back within the limit
+      repeat (CREDIT_RETURN_LIMIT + 1) begin
+        top_up(16, 8, 128, 0);
+        tick();
+      end
+      if (oldest_cycles == 0 || job.release_edge < 0) begin
+        fail("the 128-beat job was never the oldest in the block, or its chunks were not returned");
+        return;
+      end
+      if (credit_waits != 0) begin
+        fail($sformatf("the DMA waited %0d cycles for a chunk credit behind the 128-beat job, so full load was lost",
+                       credit_waits));
+      end
+      $display("NOTE 128-beat job at full load: chunks held for %0d cycles, %0d of them as the oldest job, with at most %0d of %0d chunks in use (%0d beats, %0d%%) and %0.2f source bytes per cycle meanwhile",
+               job.release_edge - job.first_beat_edge, oldest_cycles, peak_chunks, CHUNKS, peak_chunks * GROUPS,
+               100 * peak_chunks / CHUNKS, 32.0 * beats / oldest_cycles);
+    endtask
+
     // Residency of the jobs completed in the steady window, from the last
     // feed beat of any copy to the credit pulse that returns the chunks. The
     // fixed part is the time from the first source beat to that pulse, less
@@ -724,6 +814,12 @@
 
       same_edge_digests();
       slot_sweeps();
+
+      // each premise of the equivalent mutants is checked in this run
+      if (model.information_checks == 0 || model.copy_order_checks == 0 || model.follower_checks == 0) begin
+        fail($sformatf("premises of the equivalent mutants checked %0d, %0d and %0d times, and none may be 0",
+                       model.information_checks, model.copy_order_checks, model.follower_checks));
+      end
     endtask
 
     // Digests that the blamed engine and others send at the edge of the
@@ -1701,6 +1797,95 @@
       measure_short_jobs(8, 256);
       measure_short_jobs(1, 256);
       check_registers();
+
+      // chunk credits of single jobs around the chunk size
+      foreach (chunk_lengths[i]) begin
+        chunk_accounting(chunk_lengths[i]);
+      end
+      chunk_accounting(0);
+      chunk_accounting(CAPACITY + 1);
+      $display("NOTE chunk credits and OCCUPANCY checked per job at %0d beats a chunk, lengths 0 to %0d", GROUPS,
+               CAPACITY + 1);
+    endtask
+
+    int chunk_lengths [] = '{1, GROUPS - 1, GROUPS, GROUPS + 1, 2 * GROUPS - 1, 2 * GROUPS, 2 * GROUPS + 1, 3 * GROUPS + 1,
+                             127, 128, 129};
+
+    // A job of L beats takes ceil(L / G) chunks, which OCCUPANCY shows while
+    // its completion is held, and returns as many credits in one pulse
+    // after the handshake. A rejected job takes no chunk, and its credits
+    // come back as its beats are discarded.
+    task chunk_accounting(int length);
+      int unsigned uid;
+      int          chunks;
+      int          returned;
+      int          pulses;
+      int          waited;
+      bit          rejected;
+
+      rejected = length_rejected(length);
+      chunks = rejected ? 0 : chunks_of(length);
+      cpl_hold = 1'b1;
+      uid = submit(length, 1'b0);
+      returned = 0;
+      pulses = 0;
+      waited = 0;
+      while (dma.busy() || !model.uid_in_block(uid) || !model.job_of(uid).done) begin
+        tick();
+        if (dma_credit_valid === 1'b1) begin
+          returned += dma_credit_chunks;
+          pulses++;
+        end
+        waited++;
+        if (waited > 20000) begin
+          fail($sformatf("%0d-beat job not done within 20000 cycles", length));
+          finish_run();
+        end
+      end
+      repeat (2 * CREDIT_RETURN_LIMIT) begin
+        tick();
+        if (dma_credit_valid === 1'b1) begin
+          returned += dma_credit_chunks;
+          pulses++;
+        end
+      end
+
+      // held: chunks in use, credits spent
+      if (rejected && returned != (length + GROUPS - 1) / GROUPS) begin
+        fail($sformatf("rejected %0d-beat job returned %0d chunk credits while discarded, not %0d", length, returned,
+                       (length + GROUPS - 1) / GROUPS));
+      end
+      if (!rejected && pulses != 0) begin
+        fail($sformatf("%0d-beat job returned %0d chunk credits before its completion", length, returned));
+      end
+      if (dma.credits != CHUNKS - chunks) begin
+        fail($sformatf("DMA holds %0d chunk credits with a %0d-beat job held, not %0d", dma.credits, length,
+                       CHUNKS - chunks));
+      end
+      expect_register(REG_OCCUPANCY, {7'd0, 9'(CHUNKS - chunks), 9'd0, 7'd1});
+
+      // released: one pulse after the handshake
+      cpl_hold = 1'b0;
+      while (model.uid_in_block(uid)) begin
+        tick();
+      end
+      returned = 0;
+      pulses = 0;
+      repeat (CREDIT_RETURN_LIMIT + 1) begin
+        tick();
+        if (dma_credit_valid === 1'b1) begin
+          returned += dma_credit_chunks;
+          pulses++;
+        end
+      end
+      if (returned != chunks || pulses != ((chunks == 0) ? 0 : 1)) begin
+        fail($sformatf("%0d-beat job returned %0d chunk credits in %0d pulses after its completion, not %0d in one",
+                       length, returned, pulses, chunks));
+      end
+      if (dma.credits != CHUNKS) begin
+        fail($sformatf("DMA holds %0d chunk credits after a %0d-beat job, not %0d", dma.credits, length, CHUNKS));
+      end
+      expect_register(REG_OCCUPANCY, 32'h0100_0000);
     endtask
 
     // ==========================================================================
@@ -1737,6 +1922,7 @@
       expect_register(REG_OCCUPANCY, {7'd0, 9'(CHUNKS - total), 9'd0, 7'(SLOTS)});
       cpl_hold = 1'b0;
       wait_idle(20000);
+      buffer_to_last_chunk();
 
       // everything stalls at random
       cpl_ready_percent = 40;
@@ -1786,6 +1972,61 @@
       credit_cap_check();
     endtask
 
+    // Completions held: an 839-beat job, the buffer need of the longest
+    // full-load job in Websterite-SCH Specification, section 8.2, and a
+    // second job take every chunk, the last one part full. The second job's
+    // beats in that chunk need no credit and must still be taken, while the
+    // first beat of a third job waits with dma_src_ready low.
+    task buffer_to_last_chunk();
+      int unsigned uid [3];
+      int          length [2];
+      int          waited;
+      int          ready_cycles;
+      bit [31:0]   data;
+
+      length[0] = 839;
+      length[1] = (CHUNKS - chunks_of(length[0])) * GROUPS - 1;
+      cpl_hold = 1'b1;
+      uid[0] = submit(length[0], 1'b0);
+      uid[1] = submit(length[1], 1'b0);
+      uid[2] = submit(8, 1'b0);
+      waited = 0;
+      while (dma.sending.size() != 1 || dma.beat_index != 0 || model.jobs_in_block() != 3) begin
+        tick();
+        waited++;
+        if (waited > 20000) begin
+          fail($sformatf("the buffer did not fill: %0d free chunks, %0d DMA credits", model.free_chunks, dma.credits));
+          finish_run();
+        end
+      end
+
+      // full: the third job's first beat waits
+      if (model.free_chunks != 0 || dma.credits != 0) begin
+        fail($sformatf("%0d free chunks and %0d DMA credits with the buffer full", model.free_chunks, dma.credits));
+      end
+      ready_cycles = 0;
+      repeat (200) begin
+        tick();
+        if (dma_src_ready !== 1'b0) begin
+          ready_cycles++;
+        end
+      end
+      if (ready_cycles != 0) begin
+        fail($sformatf("dma_src_ready high in %0d cycles with no free chunk for the next beat", ready_cycles));
+      end
+      read_register(REG_OCCUPANCY, data);
+      if (data != {7'd0, 9'd0, 9'd0, 7'd3}) begin
+        fail($sformatf("OCCUPANCY reads %08h with the buffer full and three jobs in the block", data));
+      end
+      $display("NOTE buffer full: jobs of %0d and %0d beats hold %0d chunks, OCCUPANCY %08h, dma_src_ready low for 200 cycles",
+               length[0], length[1], CHUNKS, data);
+
+      // drained back to every chunk and credit
+      cpl_hold = 1'b0;
+      wait_idle(20000);
+      expect_register(REG_OCCUPANCY, 32'h0100_0000);
+    endtask
+
     // Extra feed_credit pulses on idle ports must leave every count at 8.
     // An engine may send them only while nothing is in flight to it, since
     // the block cannot tell them from real credits otherwise.
@@ -1855,6 +2096,10 @@
 
       // reset values
       expect_register(REG_ID, ID_VALUE);
+      read_register(REG_ID, data);
+      if (data[31:16] != 16'h5753 || data[15:8] != ((NUM_BANKS == 20) ? 8'd0 : 8'(NUM_BANKS)) || data[7:0] != 8'd4) begin
+        fail($sformatf("ID %08h does not name revision 4 at %0d banks", data, NUM_BANKS));
+      end
       expect_register(REG_SAMPLE_RATE, 8);
       expect_register(REG_PROGRESS_LIMIT, 32'h1000);
       expect_register(REG_IRQ_ENABLE, 32'hFF);
@@ -3005,7 +3250,7 @@
       write_register(REG_SAMPLE_RATE, 0);
 
       // identifier of this revision, and the register reads 0
-      expect_register(REG_ID, 32'h5753_0004);
+      expect_register(REG_ID, ID_VALUE);
       expect_register(REG_QUARANTINE_SET, 0);
 
       // 0 bits and a cleared byte strobe do nothing
