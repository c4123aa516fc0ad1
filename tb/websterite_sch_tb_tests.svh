// ============================================================================
// websterite_sch_tb_tests.svh: the runs of the slice testbench
// ============================================================================

  // Timed steps of the runs, as methods so that each is compiled once
  class bench_sequence;

    // ==========================================================================
    // Waiting and register access
    // ==========================================================================

    task tick();
      @(stepped);
    endtask

    task wait_cycles(int count);
      repeat (count) begin
        tick();
      end
    endtask

    task wait_idle(int limit);
      int waited;
      waited = 0;
      while (!drained()) begin
        tick();
        waited++;
        if (waited > limit) begin
          fail($sformatf("no drain after %0d cycles: %0d jobs in the block, %0d descriptors waiting", limit,
                         model.jobs_in_block(), dma.pending.size()));
          finish_run();
        end
      end
      wait_cycles(CREDIT_RETURN_LIMIT + 4);
      if (dma.credits != CHUNKS) begin
        fail($sformatf("DMA holds %0d chunk credits after the drain, not %0d", dma.credits, CHUNKS));
      end
    endtask

    task wait_lite(lite_request request);
      int waited;
      waited = 0;
      while (!request.done && !request.abandoned) begin
        tick();
        waited++;
        if (waited > 2000) begin
          fail($sformatf("AXI4-Lite access to %03h not answered in %0d cycles", request.addr, waited));
          finish_run();
        end
      end
    endtask

    task write_register(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF, int order = ORDER_TOGETHER);
      lite_request request;
      request = queue_write(addr, data, strb, order);
      wait_lite(request);
    endtask

    task read_register(bit [11:0] addr, output bit [31:0] data);
      lite_request request;
      request = queue_read(addr);
      wait_lite(request);
      data = request.rdata;
    endtask

    task expect_register(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
      bit [31:0] data;
      read_register(addr, data);
      if ((data & mask) != (expected & mask)) begin
        fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", addr, data, expected, mask));
      end
    endtask

    task check_registers();
      bit [31:0] data;
      read_register(REG_STATUS, data);
      read_register(REG_QUARANTINE, data);
      read_register(REG_OCCUPANCY, data);
      read_register(REG_JOBS_COMPLETED, data);
      read_register(REG_JOBS_SAMPLED, data);
      read_register(REG_MISMATCHES, data);
      read_register(REG_DIGESTS_DISCARDED, data);
      read_register(REG_JOBS_REPLAYED, data);
    endtask

    task clear_status();
      write_register(REG_STATUS, 32'hFF);
    endtask

    // The host releases an engine only once no digest of it can still be in
    // the block, since one judged after the release would quarantine it again.
    task release_engine(int port);
      wait_cycles(50);
      engine[port].reset();
      gag_uid[port] = 0;
      write_register(REG_RELEASE, 32'h1 << port);
      wait_cycles(4);
    endtask

    task release_all();
      for (int p = 0; p < PORTS; p++) begin
        if (model.quarantined[p]) begin
          release_engine(p);
        end
      end
    endtask

    task bring_up(bit core_runs_first);
      rst_n_request = 1'b1;
      lite_rst_n_request = 1'b0;
      if (core_runs_first) begin
        wait_cycles(24);
      end
      rst_n_request = 1'b0;
      wait_cycles(8);
      rst_n_request = 1'b1;
      wait_cycles(core_runs_first ? 2 : 10);
      lite_rst_n_request = 1'b1;
      wait_cycles(12);
    endtask

    task core_reset(int length);
      rst_n_request = 1'b0;
      wait_cycles(length);
      rst_n_request = 1'b1;
    endtask

    task lite_reset(int length);
      lite_rst_n_request = 1'b0;
      wait_cycles(length);
      lite_rst_n_request = 1'b1;
    endtask

    task wait_frame(int unsigned uid, int role, output int port, input int limit = 20000);
      int waited;
      port = -1;
      waited = 0;
      while (port < 0) begin
        tick();
        for (int p = 0; p < PORTS; p++) begin
          if (feed_first_seen[p] && frame_uid[p] == uid && (role < 0 || model.feeding_role(p) == role)) begin
            port = p;
          end
        end
        waited++;
        if (waited > limit) begin
          fail($sformatf("no frame of job uid %0d role %0d within %0d cycles", uid, role, limit));
          finish_run();
        end
      end
    endtask

    task wait_done(int unsigned uid, int limit);
      int waited;
      waited = 0;
      while (model.uid_in_block(uid) || dma.busy()) begin
        tick();
        waited++;
        if (waited > limit) begin
          fail($sformatf("job uid %0d not completed within %0d cycles", uid, limit));
          finish_run();
        end
      end
    endtask


    // ==========================================================================
    // workload: full load, source bytes per cycle
    // ==========================================================================

    task run_workload();
      longint start_beats;
      longint beats;
      real    rate;
      longint window_start;
      longint window_end;
      int     peak_chunks;
      bring_up(1'b0);
      engines_drain(DRAIN_EVERY, 100);
      engines_delay(2, 2);

      // fill the buffer
      repeat (2048) begin
        top_up(16, 8, 128, 0);
        tick();
      end

      // steady window
      start_beats = dma.beats_accepted;
      window_start = cycle + 1;
      model.keep_released = 1;
      peak_chunks = 0;
      repeat (8192) begin
        top_up(16, 8, 128, 0);
        tick();
        if (CHUNKS - model.free_chunks > peak_chunks) begin
          peak_chunks = CHUNKS - model.free_chunks;
        end
      end
      window_end = cycle;
      beats = dma.beats_accepted - start_beats;
      rate = 32.0 * beats / 8192.0;
      $display("FIGURE source_bytes_per_cycle %0.3f", rate);

      wait_idle(40000);
      model.keep_released = 0;
      residency_figures(window_start, window_end, peak_chunks);
      check_registers();
    endtask

    // Residency of the jobs completed in the steady window, from the last
    // feed beat of any copy to the credit pulse that returns the chunks. The
    // fixed part is the time from the first source beat to that pulse, less
    // the arrival and feed that the specification's sizing counts (L and
    // 4.75 L cycles at 20 banks).
    function void residency_figures(longint window_start, longint window_end, int peak_chunks);
      job_record job;
      longint    residency;
      real       fixed;
      real       feed_per_beat;
      int        count = 0;
      int        oldest_count = 0;
      longint    worst = -1;
      longint    oldest_worst = -1;
      real       total = 0.0;
      real       fixed_total = 0.0;
      real       fixed_worst = -1.0e9;
      job_record fixed_worst_job;
      feed_per_beat = (GROUPS == 5) ? 4.75 : (GROUPS == 4) ? 5.0 : 5.5;

      foreach (model.released[i]) begin
        job = model.released[i];
        if (job.completed_edge < window_start || job.completed_edge > window_end || job.last_feed_edge < 0) begin
          continue;
        end
        residency = job.release_edge - job.last_feed_edge;
        count++;
        total += residency;
        if (residency > worst) begin
          worst = residency;
        end
        if (!job.oldest_at_last_feed) begin
          continue;
        end

        // no wait behind older jobs
        fixed = real'(job.release_edge - job.first_beat_edge) - (1.0 + feed_per_beat) * job.length;
        oldest_count++;
        fixed_total += fixed;
        if (residency > oldest_worst) begin
          oldest_worst = residency;
        end
        if (fixed > fixed_worst) begin
          fixed_worst = fixed;
          fixed_worst_job = job;
        end
      end
      model.released.delete();
      if (count == 0 || oldest_count == 0) begin
        fail($sformatf("residency measured on %0d jobs, %0d of them oldest at their last feed beat", count, oldest_count));
        return;
      end

      $display("FIGURE residency_cycles %0d", worst);
      $display("NOTE residency over %0d jobs completed in the steady window: mean %0.1f cycles, worst %0d", count,
               total / count, worst);
      $display("NOTE residency of the %0d jobs oldest in the block at their last feed beat: worst %0d cycles",
               oldest_count, oldest_worst);
      $display("NOTE fixed part of those jobs, first source beat to release less %0.2f L: mean %0.1f cycles, worst %0.1f (length %0d, sampled %0d)",
               1.0 + feed_per_beat, fixed_total / oldest_count, fixed_worst, fixed_worst_job.length,
               fixed_worst_job.pair);
      $display("NOTE buffer use in the steady window: at most %0d of %0d chunks (%0d beats)", peak_chunks, CHUNKS,
               peak_chunks * GROUPS);
    endfunction

    // ==========================================================================
    // latency: credit to released word, every port and bank
    // ==========================================================================

    task run_latency();
      int          worst;
      int          port;
      int          start_group;
      int          job_group;
      int          latency;
      int          bank;
      int          waited;
      int          quiet;
      longint      credit_edge;
      int unsigned uid;
      bit [NUM_BANKS-1:0] banks [PORTS];
      int          port_worst [PORTS];
      bit [PORTS-1:0] covered;

      bring_up(1'b0);
      engines_drain(DRAIN_MANUAL, 0);
      engines_delay(2, 2);
      write_register(REG_SAMPLE_RATE, 0);
      worst = 0;
      start_group = 0;
      covered = '0;
      for (int p = 0; p < PORTS; p++) begin
        banks[p] = '0;
        port_worst[p] = 0;
      end

      for (int job = 0; job < 2 * PORTS && covered != '1; job++) begin
        uid = submit(8, 1'b0);
        job_group = start_group;
        start_group = (start_group + 8) % GROUPS;
        wait_frame(uid, 0, port);

        // round robin from engine 0 after the reset
        if (port != job % PORTS) begin
          fail($sformatf("job %0d went to engine %0d, round robin gives %0d", job, port, job % PORTS));
        end

        // the first 8 beats use up the port's credits
        quiet = 0;
        while (quiet < 12) begin
          tick();
          quiet = feed_seen[port] ? 0 : quiet + 1;
        end
        if (engine[port].beats_received % 34 != 8) begin
          fail($sformatf("port %0d sent %0d beats on 8 credits", port, engine[port].beats_received % 34));
        end

        // one credit at a time, words 6 to 31
        for (int word = 6; word < 32; word++) begin
          engine[port].manual_credits = 1;
          tick();
          credit_edge = cycle + 1;
          waited = 0;
          while (!feed_seen[port]) begin
            tick();
            waited++;
            if (waited > 40) begin
              fail($sformatf("port %0d sent no beat within 40 cycles of a credit", port));
              finish_run();
            end
          end
          latency = int'(cycle - credit_edge);
          bank = 4 * ((job_group + word / 4) % GROUPS) + word % 4;
          banks[port][bank] = 1'b1;
          if (latency > port_worst[port]) begin
            port_worst[port] = latency;
          end
          if (latency > worst) begin
            worst = latency;
          end
          if (latency > 5) begin
            fail($sformatf("read latency %0d cycles on port %0d, bank %0d", latency, port, bank));
          end
          quiet = 0;
          while (quiet < 8) begin
            tick();
            if (feed_seen[port]) begin
              fail($sformatf("port %0d sent a beat with no credit", port));
            end
            quiet++;
          end
        end

        engine[port].drain_mode = DRAIN_EVERY;
        wait_done(uid, 4000);
        while (engine[port].held != 0) begin
          tick();
        end
        engine[port].drain_mode = DRAIN_MANUAL;
        covered[port] = 1'b1;
      end

      for (int p = 0; p < PORTS; p++) begin
        if (banks[p] != '1) begin
          fail($sformatf("latency of port %0d measured on banks %04h only", p, banks[p]));
        end
        $display("NOTE read latency port %0d: largest %0d cycles over banks %04h", p, port_worst[p], banks[p]);
      end
      $display("FIGURE read_latency_cycles %0d", worst);
      wait_idle(4000);
      contention();
    endtask

    // Two ports that ask for the same word position of jobs with the same
    // start group meet on one bank at every credit. The bank grants the first
    // requester after its last winner, so the contenders straddle the port
    // that read every bank last, where round robin and a fixed order differ.
    int last_reader [NUM_BANKS];

    task tick_tracking();
      copy_record copy;
      int word;
      tick();
      for (int p = 0; p < PORTS; p++) begin
        copy = model.feeding[p];
        if (feed_seen[p] && copy != null) begin
          word = copy.beats - 3;
          if (word >= 0) begin
            last_reader[4 * ((copy.job.start_group + word / 4) % GROUPS) + word % 4] = p;
          end
        end
      end
    endtask

    task contention();
      int unsigned uid [2];
      int          port [2];
      int          first;
      int          expected;
      int          bank;
      int          group;
      int          conflicts;
      int          waited;
      bit          seen [2];
      bit          now [2];
      for (int b = 0; b < NUM_BANKS; b++) begin
        last_reader[b] = -1;
      end

      // engines 0 to 5 take a job each, then engine 6 reads every bank alone
      engines_drain(DRAIN_EVERY, 100);
      repeat (6) begin
        void'(submit(20, 1'b0));
      end
      wait_idle(4000);
      uid[0] = submit(20, 1'b0);
      while (dma.busy() || model.uid_in_block(uid[0])) begin
        tick_tracking();
      end
      wait_idle(4000);

      // engines 7 and 0 stall after eight beats each
      engines_drain(DRAIN_MANUAL, 0);
      for (int j = 0; j < 2; j++) begin
        uid[j] = submit(20, 1'b0);
      end
      for (int j = 0; j < 60; j++) begin
        tick_tracking();
      end
      for (int j = 0; j < 2; j++) begin
        port[j] = -1;
        for (int p = 0; p < PORTS; p++) begin
          if (model.feeding_uid(p) == uid[j]) begin
            port[j] = p;
          end
        end
      end
      if (port[0] != 7 || port[1] != 0) begin
        fail($sformatf("contention jobs went to engines %0d and %0d, round robin gives 7 and 0", port[0], port[1]));
        finish_run();
      end
      group = model.start_group_of(uid[0]);

      conflicts = 0;
      for (int word = 6; word < 6 + 2 * NUM_BANKS; word++) begin
        bank = 4 * ((group + word / 4) % GROUPS) + word % 4;
        expected = -1;
        for (int d = 1; d <= PORTS && expected < 0; d++) begin
          for (int j = 0; j < 2; j++) begin
            if ((last_reader[bank] + d) % PORTS == port[j]) begin
              expected = j;
            end
          end
        end
        engine[port[0]].manual_credits = 1;
        engine[port[1]].manual_credits = 1;
        seen[0] = 0;
        seen[1] = 0;
        first = -1;
        waited = 0;
        while (!(seen[0] && seen[1])) begin
          tick_tracking();
          waited++;
          for (int j = 0; j < 2; j++) begin
            now[j] = feed_seen[port[j]] && !seen[j];
          end
          if (now[0] != now[1] && first < 0) begin
            first = now[0] ? 0 : 1;
          end
          for (int j = 0; j < 2; j++) begin
            seen[j] = seen[j] | now[j];
          end
          if (waited > 40) begin
            fail("no beat within 40 cycles of a credit on both ports");
            finish_run();
          end
        end
        if (first < 0) begin
          fail($sformatf("ports %0d and %0d read bank %0d in the same cycle", port[0], port[1], bank));
        end else begin
          conflicts++;
          if (expected >= 0 && first != expected) begin
            fail($sformatf("bank %0d granted port %0d before port %0d, last winner port %0d", bank, port[first],
                           port[1 - first], last_reader[bank]));
          end
        end
        for (int j = 0; j < 8; j++) begin
          tick_tracking();
        end
      end
      $display("NOTE contention: %0d conflicts on shared banks, each won as round robin gives", conflicts);
      engines_drain(DRAIN_EVERY, 100);
      wait_idle(4000);
    endtask

    // ==========================================================================
    // lockstep: compare, rerun, quarantine, replay, release, stale digest
    // ==========================================================================

    function int feeding_beats(int port);
      if (model.feeding[port] == null) begin
        return 1 << 30;
      end
      return model.feeding[port].beats;
    endfunction

    function bit feeding_fed(int port);
      if (model.feeding[port] == null) begin
        return 0;
      end
      return model.feeding[port].fed;
    endfunction

    function int quarantined_port();
      for (int p = 0; p < PORTS; p++) begin
        if (model.quarantined[p]) begin
          return p;
        end
      end
      return -1;
    endfunction

    task run_lockstep();
      int unsigned uid;
      int          port;
      int          primary;
      int          shadow;
      int          count;
      bit [6:0]    stale;
      bit [31:0]   data;

      bring_up(1'b0);
      engines_drain(DRAIN_EVERY, 100);
      engines_delay(4, 12);
      write_register(REG_SAMPLE_RATE, 0);

      // matching pair
      uid = submit(16, 1'b1);
      wait_idle(5000);
      check_registers();

      // the shadow disagrees, a third engine settles it; plain jobs held by
      // the shadow's engine are replayed
      uid = submit(32, 1'b1);
      plan_fault(uid, 1, FAULT_CORRUPT, 64'h0000_0001_0000_0000);
      repeat (12) begin
        void'(submit(random.range(8, 40), 1'b0));
      end
      wait_idle(20000);
      port = quarantined_port();
      if (port < 0 || model.healthy_count() != PORTS - 1) begin
        fail("the engine that disagreed is not the one engine quarantined");
        finish_run();
      end
      check_registers();

      // digests that the quarantined engine still owed are discarded
      engine[port].gagged = 0;
      wait_cycles(200);
      check_registers();

      // release, then a stale digest from before the release
      stale = {model.epoch[port], 6'd3};
      release_engine(port);
      check_registers();
      repeat (20) begin
        void'(submit(random.range(4, 24), 1'b0));
      end
      wait_idle(20000);
      engine[port].late_slot = stale;
      engine[port].late_data = 64'hDEAD_BEEF_0000_0003;
      engine[port].send_late_digest();
      wait_cycles(40);
      if (!model.quarantined[port]) begin
        fail("the stale digest did not quarantine its engine in the model");
      end
      check_registers();
      release_engine(port);
      clear_status();

      // the third engine agrees with neither
      uid = submit(24, 1'b1);
      plan_fault(uid, 1, FAULT_CORRUPT, 64'h0000_0000_0000_0100);
      plan_fault(uid, 2, FAULT_CORRUPT, 64'h0000_0000_0001_0000);
      wait_idle(20000);
      if (model.healthy_count() != PORTS) begin
        fail("an unresolved job quarantined an engine");
      end
      check_registers();

      // the primary disagrees
      uid = submit(24, 1'b1);
      plan_fault(uid, 0, FAULT_CORRUPT, 64'h8000_0000_0000_0000);
      wait_idle(20000);
      check_registers();
      release_all();
      clear_status();

      // a plain engine returns a wrong dig_slot
      uid = submit(20, 1'b0);
      plan_fault(uid, 0, FAULT_SLOT, '0);
      repeat (6) begin
        void'(submit(random.range(4, 24), 1'b0));
      end
      wait_idle(20000);
      check_registers();
      release_all();
      clear_status();

      // a wrong slot that names the engine's other fed job is accepted
      load_engines(2 * PORTS);
      port = first_port(8'hFF);
      if (engine[port].queue_slot.size() != 2) begin
        fail($sformatf("engine %0d holds %0d digests, not 2", port, engine[port].queue_slot.size()));
      end else begin
        stale = engine[port].queue_slot[0];
        engine[port].queue_slot[0] = engine[port].queue_slot[1];
        engine[port].queue_slot[1] = stale;
      end
      digests_due_now();
      wait_idle(20000);
      if (model.healthy_count() != PORTS) begin
        fail("a digest naming another fed job of its own engine quarantined the engine");
      end
      check_registers();

      // a rerun does not blame an engine released since its copy was issued
      for (int p = 0; p < PORTS; p++) begin
        engine[p].gag_on_fault = 0;
      end
      uid = submit(128, 1'b1);
      plan_fault(uid, 1, FAULT_CORRUPT, 64'h0000_0000_0000_0400);
      wait_pair(uid, 3, primary, shadow);
      engine[shadow].corrupt_pairs = 1;
      count = model.reruns_seen;
      while (model.reruns_seen == count) begin
        tick();
      end

      // after its second fault the engine holds back its digests, so that
      // none of them meets its quarantine
      engine[shadow].gag_on_fault = 1;
      repeat (8) begin
        void'(submit(8, 1'b1));
      end
      while (!model.quarantined[shadow]) begin
        tick();
        if (cycle > 200000) begin
          fail("the engine that disagreed twice was never quarantined");
          finish_run();
        end
      end
      release_engine(shadow);
      wait_idle(40000);
      if (model.quarantined[shadow]) begin
        fail("a rerun blamed an engine that had been released");
      end
      check_registers();
      for (int p = 0; p < PORTS; p++) begin
        engine[p].gag_on_fault = 1;
      end
      release_all();
      clear_status();

      // three healthy engines: a rerun copy lost with only the pair's
      // engines left is given up, and the job completes unresolved
      while (model.healthy_count() > 3) begin
        uid = submit(8, 1'b0);
        plan_fault(uid, 0, FAULT_SLOT, '0);
        wait_idle(5000);
      end
      uid = submit(16, 1'b1);
      plan_fault(uid, 1, FAULT_CORRUPT, 64'h0000_0000_0000_0002);
      plan_fault(uid, 2, FAULT_SLOT, '0);
      wait_idle(5000);
      check_registers();

      // down to two healthy engines: a mismatch completes unresolved at once
      while (model.healthy_count() > 2) begin
        uid = submit(8, 1'b0);
        plan_fault(uid, 0, FAULT_SLOT, '0);
        wait_idle(5000);
      end
      uid = submit(16, 1'b1);
      plan_fault(uid, 1, FAULT_CORRUPT, 64'h0000_0000_0000_0001);
      wait_idle(5000);
      check_registers();

      // one healthy engine: sampling suspended
      uid = submit(8, 1'b0);
      plan_fault(uid, 0, FAULT_SLOT, '0);
      wait_idle(5000);
      uid = submit(16, 1'b1);
      wait_idle(5000);
      check_registers();

      // none: dispatch stops until a release
      uid = submit(8, 1'b0);
      plan_fault(uid, 0, FAULT_SLOT, '0);
      wait_cycles(400);
      if (model.healthy_count() != 0 || drained()) begin
        fail("the last engine was not quarantined with its job waiting");
      end
      check_registers();
      release_engine(first_port(quarantine_mask()));
      wait_idle(5000);
      release_all();
      check_registers();
      read_register(REG_STATUS, data);
      if (data[EVENT_DISPATCH_STOPPED] !== 1'b1 || data[EVENT_SAMPLING_SUSPENDED] !== 1'b1 || data[EVENT_UNRESOLVED] !== 1'b1) begin
        fail($sformatf("STATUS %02h lacks DISPATCH_STOPPED, SAMPLING_SUSPENDED or UNRESOLVED", data));
      end
      clear_status();

      same_edge_digests();
      slot_sweeps();
    endtask

    // Digests that the blamed engine and others send at the edge of the
    // deciding digest are judged before the quarantine acts.
    task same_edge_digests();
      int unsigned uid;
      int          primary;
      int          shadow;
      int          third;
      write_register(REG_PROGRESS_LIMIT, 0);
      load_engines(0);
      uid = submit(16, 1'b1);
      plan_fault(uid, 1, FAULT_CORRUPT, 64'h0000_0100_0000_0000);
      repeat (PORTS) begin
        void'(submit(4, 1'b0));
      end
      wait_pair(uid, 3, primary, shadow);
      while (dma.busy() || model.undispatched.size() != 0) begin
        tick();
      end
      wait_cycles(200);

      // the pair's digests now, the rerun's when every engine sends
      digest_due(primary, uid);
      digest_due(shadow, uid);
      while (third_started(uid) < 0) begin
        tick();
        if (cycle > 400000) begin
          fail("no rerun was dispatched");
          finish_run();
        end
      end

      // a second fed job on every engine with room, the blamed one included
      repeat (PORTS) begin
        void'(submit(4, 1'b0));
      end
      while (third_fed(uid) < 0 || dma.busy()) begin
        tick();
      end
      wait_cycles(60);
      if (engine[shadow].queue_due.size() != 2) begin
        fail($sformatf("setup: the blamed engine holds %0d digests, not 2", engine[shadow].queue_due.size()));
      end

      // the deciding digest alone, the blamed engine's two right after it so
      // that they wait in its holding register when the compare decides, and
      // every other engine's later
      third = third_fed(uid);
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < engine[p].queue_due.size(); i++) begin
          if (p == third && engine[p].queue_uid[i] == uid) begin
            engine[p].queue_due[i] = cycle + 1;
          end else if (p == shadow) begin
            engine[p].queue_due[i] = cycle + 2 + i;
          end else begin
            engine[p].queue_due[i] = cycle + 40 + i;
          end
        end
      end
      engines_delay(4, 12);
      wait_idle(20000);
      if (!model.quarantined[shadow]) begin
        fail("the engine that disagreed was not quarantined");
      end
      check_registers();
      release_all();
      clear_status();
      write_register(REG_PROGRESS_LIMIT, PROGRESS_LIMIT_RESET);
    endtask

    function void digest_due(int port, int unsigned uid);
      for (int i = 0; i < engine[port].queue_uid.size(); i++) begin
        if (engine[port].queue_uid[i] == uid) begin
          engine[port].queue_due[i] = cycle;
        end
      end
    endfunction

    function int third_started(int unsigned uid);
      foreach (model.in_block[i]) begin
        if (model.in_block[i].uid == uid && model.in_block[i].role_copy[2] != null) begin
          return model.in_block[i].role_copy[2].port;
        end
      end
      return -1;
    endfunction

    function int third_fed(int unsigned uid);
      foreach (model.in_block[i]) begin
        if (model.in_block[i].uid == uid && model.in_block[i].role_copy[2] != null) begin
          if (model.in_block[i].role_copy[2].fed) begin
            return model.in_block[i].role_copy[2].port;
          end
        end
      end
      return -1;
    endfunction

    // Completions are held until all 64 jobs are settled, so the status of
    // every slot waits in the block before it leaves.
    task release_when_settled();
      int waited;
      waited = 0;
      while (model.jobs_in_block() != SLOTS || !all_settled()) begin
        tick();
        waited++;
        if (waited > 40000) begin
          fail($sformatf("%0d jobs held, not all settled within %0d cycles", model.jobs_in_block(), waited));
          finish_run();
        end
      end
      wait_cycles(20);
      cpl_hold = 1'b0;
    endtask

    function bit all_settled();
      foreach (model.in_block[i]) begin
        if (!model.in_block[i].done && !model.in_block[i].giveup_possible) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Every slot once through a rerun settled by nobody, a compare with too
    // few engines, and a suspended sample, since the block keeps these
    // per slot.
    task slot_sweeps();
      int unsigned uid;
      for (int p = 0; p < PORTS; p++) begin
        engine[p].gag_on_fault = 0;
      end
      engines_delay(1, 8);
      cpl_hold = 1'b1;
      repeat (SLOTS) begin
        uid = submit(random.range(1, 3), 1'b1);
        plan_fault(uid, 1, FAULT_CORRUPT, 64'h0000_0000_0000_1000);
        plan_fault(uid, 2, FAULT_CORRUPT, 64'h0000_0000_0010_0000);
      end
      release_when_settled();
      wait_idle(40000);
      check_registers();
      for (int p = 0; p < PORTS; p++) begin
        engine[p].gag_on_fault = 1;
      end

      while (model.healthy_count() > 2) begin
        uid = submit(4, 1'b0);
        plan_fault(uid, 0, FAULT_SLOT, '0);
        wait_idle(5000);
      end
      for (int p = 0; p < PORTS; p++) begin
        engine[p].gag_on_fault = 0;
      end
      cpl_hold = 1'b1;
      repeat (SLOTS) begin
        uid = submit(random.range(1, 3), 1'b1);
        plan_fault(uid, 1, FAULT_CORRUPT, 64'h0000_0000_0000_2000);
      end
      release_when_settled();
      wait_idle(40000);
      for (int p = 0; p < PORTS; p++) begin
        engine[p].gag_on_fault = 1;
      end

      uid = submit(4, 1'b0);
      plan_fault(uid, 0, FAULT_SLOT, '0);
      wait_idle(5000);
      repeat (SLOTS) begin
        void'(submit(random.range(1, 3), 1'b1));
      end
      wait_idle(40000);
      check_registers();
      release_all();
      clear_status();
    endtask

    function bit [PORTS-1:0] quarantine_mask();
      bit [PORTS-1:0] mask;
      for (int p = 0; p < PORTS; p++) begin
        mask[p] = model.quarantined[p];
      end
      return mask;
    endfunction

    // ==========================================================================
    // pair_quarantine: one engine of a pair quarantined mid-stream
    // ==========================================================================

    // every engine holds one fed plain job whose digest is held back
    task load_engines(int count);
      engines_delay(1000000, 1000000);
      repeat (count) begin
        void'(submit(8, 1'b0));
      end
      while (dma.busy() || model.undispatched.size() != 0) begin
        tick();
      end
      wait_cycles(120);
    endtask

    function void digests_due_now();
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < engine[p].queue_due.size(); i++) begin
          engine[p].queue_due[i] = cycle + 2 + i;
        end
      end
      engines_delay(4, 12);
    endfunction

    // wait for both frames of a pair and some beats of it
    task wait_pair(int unsigned uid, int beats, output int primary, output int shadow);
      wait_frame(uid, 0, primary);
      shadow = -1;
      for (int p = 0; p < PORTS; p++) begin
        if (p != primary && feed_first_seen[p] && frame_uid[p] == uid) begin
          shadow = p;
        end
      end
      if (shadow < 0) begin
        fail("a flagged job did not start on two ports");
        finish_run();
      end
      while (feeding_beats(primary) < beats) begin
        tick();
      end
    endtask

    // the engine's own pending digest, sent now with a wrong slot
    function void quarantine_by_slot(int port);
      if (engine[port].queue_due.size() == 0) begin
        fail($sformatf("engine %0d holds no digest to send with a wrong slot", port));
        return;
      end
      engine[port].queue_due[0] = cycle;
      engine[port].queue_fault[0] = FAULT_SLOT;
    endfunction

    // The primary's first digest names a wrong slot, so its replacement is
    // dispatched; that one disagrees with the shadow, and the rerun blames it.
    task blamed_replacement();
      int unsigned uid;
      uid = submit(random.range(1, 3), 1'b1);
      plan_fault(uid, 0, FAULT_SLOT, '0);
      plan_fault(uid, 0, FAULT_CORRUPT, 64'h0000_0000_0400_0000);
      wait_done(uid, 20000);
      wait_cycles(30);
      release_all();
    endtask

    task survivor_with_room(int half);
      int unsigned uid;
      int          primary;
      int          shadow;
      int          lost;
      write_register(REG_PROGRESS_LIMIT, 0);
      engines_delay(1000000, 1000000);
      uid = submit(128, 1'b1);
      wait_pair(uid, 3, primary, shadow);

      // the other six engines take two jobs each while the pair is fed
      repeat (2 * (PORTS - 2)) begin
        void'(submit(2, 1'b0));
      end
      while (!(feeding_fed(primary) && feeding_fed(shadow))) begin
        tick();
      end
      wait_cycles(40);
      for (int p = 0; p < PORTS; p++) begin
        if (p != primary && p != shadow && model.active[p].size() != 2) begin
          fail($sformatf("setup: engine %0d holds %0d jobs, not 2", p, model.active[p].size()));
        end
      end

      lost = half ? shadow : primary;
      quarantine_by_slot(lost);
      wait_cycles(300);
      digests_due_now();
      wait_idle(20000);
      release_all();
      clear_status();
      write_register(REG_PROGRESS_LIMIT, PROGRESS_LIMIT_RESET);
    endtask

    // Both engines of a pair are quarantined at one edge before either digest
    // counts, while every other engine holds two jobs. Neither copy is held by
    // an engine any more, so once the shadow's engine is released the primary
    // copy must go to it, as the only healthy engine with room.
    task pair_lost_whole();
      int unsigned uid;
      int          primary;
      int          shadow;
      int          port;
      int          waited;
      write_register(REG_PROGRESS_LIMIT, 0);
      engines_delay(1000000, 1000000);
      uid = submit(16, 1'b1);
      wait_pair(uid, 3, primary, shadow);
      repeat (2 * PORTS - 2) begin
        void'(submit(2, 1'b0));
      end
      while (dma.busy() || model.undispatched.size() != 0) begin
        tick();
      end
      wait_cycles(120);
      for (int p = 0; p < PORTS; p++) begin
        if (engine[p].queue_due.size() != 2) begin
          fail($sformatf("setup: engine %0d holds %0d digests, not 2", p, engine[p].queue_due.size()));
          finish_run();
        end
      end

      quarantine_by_slot(primary);
      quarantine_by_slot(shadow);
      wait_cycles(60);
      if (!(model.quarantined[primary] && model.quarantined[shadow])) begin
        fail("setup: the pair's engines were not quarantined");
        finish_run();
      end

      release_engine(shadow);
      port = -1;
      waited = 0;
      while (port < 0 && waited < 100) begin
        tick();
        waited++;
        for (int p = 0; p < PORTS; p++) begin
          if (feed_first_seen[p] && frame_uid[p] == uid) begin
            port = p;
          end
        end
      end
      if (port != shadow || model.feeding_role(shadow) != 0) begin
        fail($sformatf("the primary copy of a pair lost on engines %0d and %0d did not go to released engine %0d (frame on %0d)",
                       primary, shadow, shadow, port));
      end

      digests_due_now();
      wait_idle(30000);
      release_all();
      clear_status();
      write_register(REG_PROGRESS_LIMIT, PROGRESS_LIMIT_RESET);
    endtask

    task run_pair_quarantine();
      int unsigned uid;
      int          primary;
      int          shadow;
      int          survivor;
      bit [31:0]   data;

      bring_up(1'b0);
      engines_drain(DRAIN_EVERY, 100);
      write_register(REG_SAMPLE_RATE, 0);

      // primary quarantined mid-stream, its copy replayed and compared
      load_engines(PORTS);
      uid = submit(128, 1'b1);
      wait_pair(uid, 40, primary, shadow);
      quarantine_by_slot(primary);
      wait_cycles(30);
      digests_due_now();
      wait_idle(30000);
      check_registers();
      release_all();
      clear_status();

      // shadow quarantined mid-stream, the replacement disagrees, a rerun
      // avoids both the survivor and the replacement
      load_engines(PORTS);
      uid = submit(96, 1'b1);
      wait_pair(uid, 60, primary, shadow);
      quarantine_by_slot(shadow);
      plan_fault(uid, 1, FAULT_CORRUPT, 64'h0000_0010_0000_0000);
      wait_cycles(30);
      digests_due_now();
      wait_idle(30000);
      if (model.reruns_seen == 0) begin
        fail("the replacement's mismatch led to no rerun");
      end
      check_registers();
      release_all();
      clear_status();

      // the survivor is the last healthy engine
      engines_delay(4, 12);
      while (model.healthy_count() > 2) begin
        uid = submit(8, 1'b0);
        plan_fault(uid, 0, FAULT_SLOT, '0);
        wait_idle(5000);
      end
      load_engines(2);
      uid = submit(64, 1'b1);
      wait_pair(uid, 20, primary, shadow);
      quarantine_by_slot(primary);
      wait_cycles(30);
      digests_due_now();
      wait_idle(30000);
      check_registers();
      read_register(REG_STATUS, data);
      if (data[EVENT_SAMPLING_SUSPENDED] !== 1'b1) begin
        fail("STATUS.SAMPLING_SUSPENDED not set when only the survivor was healthy");
      end
      release_all();
      clear_status();

      // the survivor has room, but the replacement must wait for another engine
      for (int half = 0; half < 2; half++) begin
        survivor_with_room(half);
      end

      // both engines of a pair lost, the shadow's released first
      pair_lost_whole();

      // every slot once with a replacement copy that disagrees and is blamed
      engines_delay(2, 8);
      repeat (SLOTS) begin
        blamed_replacement();
      end
      check_registers();

      // ordinary traffic afterwards
      write_register(REG_SAMPLE_RATE, 4);
      repeat (40) begin
        void'(submit(random.range(4, 64), random.percent(20)));
      end
      wait_idle(40000);
      check_registers();
    endtask

    // ==========================================================================
    // progress: hung engines and the progress timer
    // ==========================================================================

    task run_progress();
      int unsigned uid;
      int          primary;
      int          shadow;
      int          port;
      bit [31:0]   data;
      longint      deadline;

      bring_up(1'b0);
      engines_drain(DRAIN_EVERY, 100);
      engines_delay(4, 8);
      write_register(REG_SAMPLE_RATE, 0);
      write_register(REG_PROGRESS_LIMIT, 200);

      // one engine of a pair stops mid-stream; only it is quarantined
      uid = submit(64, 1'b1);
      wait_pair(uid, 30, primary, shadow);
      engine[shadow].hung = 1;
      while (!model.quarantined[shadow]) begin
        tick();
        if (model.quarantined[primary]) begin
          fail("the partner of the hung engine was quarantined");
          finish_run();
        end
      end
      deadline = cycle + 20;
      while (cycle < deadline) begin
        tick();
      end
      expect_register(REG_QUARANTINE, 32'h1 << shadow, 32'hFF);
      wait_idle(10000);
      check_registers();
      release_engine(shadow);
      clear_status();

      // an engine that owes only a digest
      uid = submit(16, 1'b0);
      wait_frame(uid, 0, port);
      while (!feeding_fed(port)) begin
        tick();
      end
      engine[port].hung = 1;
      wait_idle(10000);
      if (!model.quarantined[port]) begin
        fail("an engine that never returned its digest was not quarantined");
      end
      check_registers();
      release_engine(port);
      clear_status();

      // slow engines inside the limit are left alone
      engines_drain(DRAIN_MANUAL, 0);
      engines_delay(180, 180);
      uid = submit(3, 1'b1);
      while (model.uid_in_block(uid) || dma.busy()) begin
        repeat (150) begin
          tick();
        end
        for (int p = 0; p < PORTS; p++) begin
          engine[p].manual_credits = 1;
        end
        if (cycle > 100000) begin
          fail("slow job never completed");
          finish_run();
        end
      end
      if (model.healthy_count() != PORTS) begin
        fail("a slow engine inside the progress limit was quarantined");
      end
      engines_drain(DRAIN_EVERY, 100);
      engines_delay(4, 8);
      wait_idle(5000);

      // limit 0 disables the timers
      write_register(REG_PROGRESS_LIMIT, 0);
      uid = submit(16, 1'b0);
      wait_frame(uid, 0, port);
      wait_cycles(6);
      engine[port].hung = 1;
      wait_cycles(1500);
      if (model.healthy_count() != PORTS) begin
        fail("an engine was quarantined with the progress timer disabled");
      end
      engine[port].hung = 0;
      wait_idle(5000);
      check_registers();
      read_register(REG_STATUS, data);
      if (data[EVENT_PROGRESS_TIMEOUT] !== 1'b0) begin
        fail("STATUS.PROGRESS_TIMEOUT set with the timers disabled");
      end
    endtask

    // ==========================================================================
    // reset_core: core reset alone, mid-traffic, minimum length
    // ==========================================================================

    task traffic(int cycles, int low, int high, int flag_share);
      repeat (cycles) begin
        top_up(6, low, high, flag_share);
        tick();
      end
    endtask

    // access on both sides in the first cycle after the reset ends
    task core_reset_with_access(int length);
      lite_request request;
      rst_n_request = 1'b0;
      wait_cycles(length - 1);
      void'(submit(random.range(1, 12), 1'b0));
      request = queue_read(REG_OCCUPANCY);
      tick();
      rst_n_request = 1'b1;
      wait_lite(request);
    endtask

    task run_reset_core();
      lite_request request;
      longint      accept;
      bring_up(1'b1);
      engines_drain(DRAIN_RANDOM, 80);
      engines_delay(2, 30);
      write_register(REG_SAMPLE_RATE, 4);
      write_register(REG_PROGRESS_LIMIT, 3000);
      write_register(REG_IRQ_ENABLE, 32'h7F);

      // mid-traffic, in both phases of lite_clk
      for (int scenario = 0; scenario < 8; scenario++) begin
        cpl_ready_percent = (scenario % 3 == 2) ? 20 : 100;
        if (scenario == 3) begin
          uid_fault_slot();
        end
        traffic(160 + 97 * scenario, 1, 64, 10);
        while ((cycle % 2) != (scenario % 2)) begin
          tick();
        end
        core_reset_with_access(8);
        cpl_ready_percent = 100;
        traffic(200, 1, 32, 10);
        wait_idle(20000);
        check_registers();
        expect_register(REG_SAMPLE_RATE, 4);
        expect_register(REG_PROGRESS_LIMIT, 3000);
        expect_register(REG_IRQ_ENABLE, 32'h7F);
      end

      // extra credits right after a reset
      core_reset_with_access(8);
      credit_cap_check();

      // in each cycle of a register write that crosses into the core
      for (int offset = 1; offset < 7; offset++) begin
        uid_fault_slot();
        traffic(200, 1, 16, 0);
        request = queue_write(offset % 2 ? REG_RELEASE : REG_JOBS_COMPLETED, 32'hFF, 4'hF, ORDER_TOGETHER);
        while (request.accept_edge == 0 && !request.done) begin
          top_up(4, 1, 16, 0);
          tick();
        end
        accept = request.accept_edge;
        while (cycle + 2 < accept + offset) begin
          tick();
        end
        core_reset_with_access(8);
        wait_lite(request);
        traffic(100, 1, 16, 0);
        wait_idle(20000);
        expect_register(REG_QUARANTINE, 32'h0);
        check_registers();
      end
    endtask

    // a plain job whose engine will return a wrong slot
    function void uid_fault_slot();
      int unsigned uid;
      uid = submit(12, 1'b0);
      plan_fault(uid, 0, FAULT_SLOT, '0);
    endfunction

    // ==========================================================================
    // reset_lite: register interface reset alone, mid-traffic
    // ==========================================================================

    // keeps the core busy while the lite side is reset
    task lite_reset_with_access(int length);
      lite_request request;
      lite_rst_n_request = 1'b0;
      repeat (length - 1) begin
        top_up(6, 1, 48, 5);
        tick();
      end
      request = queue_read(REG_ID);
      lite.ready_percent = 100;
      tick();
      lite_rst_n_request = 1'b1;
      while (!request.done && !request.abandoned) begin
        top_up(6, 1, 48, 5);
        tick();
      end
      if (!request.done) begin
        fail("the first read after the lite reset was abandoned");
      end
    endtask

    task busy_wait_lite(lite_request request);
      while (!request.done && !request.abandoned) begin
        top_up(6, 1, 48, 5);
        tick();
      end
    endtask

    task run_reset_lite();
      lite_request request;
      longint      accept;
      bit [31:0]   data;
      int          port;
      bring_up(1'b0);
      engines_drain(DRAIN_RANDOM, 80);
      engines_delay(2, 30);
      cpl_ready_percent = 70;
      write_register(REG_PROGRESS_LIMIT, 3000);
      write_register(REG_IRQ_ENABLE, 32'h3F);

      for (int scenario = 0; scenario < 10; scenario++) begin
        bench_note($sformatf("lite reset scenario %0d", scenario));
        traffic(150, 1, 48, 5);
        void'(submit(0, 1'b0));
        traffic(20, 1, 48, 5);
        while ((cycle % 2) != (scenario % 2)) begin
          tick();
        end

        // an AXI4-Lite transfer caught by the reset
        case (scenario / 2)
          1: begin
            request = queue_write(REG_IRQ_ENABLE, 32'h0F, 4'hF, ORDER_AW_FIRST);
            while (!request.aw_done) begin
              tick();
            end
          end
          2: begin
            lite.ready_percent = 0;
            request = queue_write(REG_SAMPLE_RATE, 32'h5, 4'hF, ORDER_TOGETHER);
            while (request.accept_edge == 0) begin
              tick();
            end
            wait_cycles(4);
          end
          3: begin
            lite.ready_percent = 0;
            request = queue_read(REG_STATUS);
            while (!request.ar_done) begin
              tick();
            end
            wait_cycles(2);
          end
          4: begin
            request = queue_write(REG_STATUS, 32'h20, 4'hF, ORDER_TOGETHER);
            if (scenario % 2) begin
              tick();
            end
          end
          default: begin
          end
        endcase

        lite_reset_with_access(16);
        lite.ready_percent = 100;
        if (scenario / 2 == 4) begin
          // the W1C may or may not have acted
          model.status_log[EVENT_REJECTED].maybe_clear(0);
        end
        expect_register(REG_SAMPLE_RATE, SAMPLE_RATE_RESET);
        expect_register(REG_PROGRESS_LIMIT, PROGRESS_LIMIT_RESET);
        expect_register(REG_IRQ_ENABLE, IRQ_ENABLE_RESET);
        check_registers();
        write_register(REG_STATUS, 32'hFF);
        write_register(REG_PROGRESS_LIMIT, 3000);
        write_register(REG_IRQ_ENABLE, 32'h3F);
      end

      // a release crossing into the core, reset sampled in each lite cycle of it
      for (int offset = 1; offset < 4; offset++) begin
        wait_idle(20000);
        uid_fault_slot();
        wait_idle(20000);
        port = quarantined_port();
        if (port < 0) begin
          fail("a wrong dig_slot quarantined no engine");
          finish_run();
        end
        engine[port].reset();
        gag_uid[port] = 0;
        request = queue_write(REG_RELEASE, 32'h1 << port, 4'hF, ORDER_TOGETHER);
        while (request.accept_edge == 0) begin
          tick();
        end
        accept = request.accept_edge;
        while (cycle + 2 + ((cycle + 2 - accept) % 2) < accept + 2 * offset) begin
          tick();
        end
        lite_reset_with_access(16);
        read_register(REG_QUARANTINE, data);
        write_register(REG_STATUS, 32'hFF);
        traffic(200, 1, 32, 5);
      end
      wait_idle(20000);
      check_registers();
    endtask

    // ==========================================================================
    // reset_both: both resets together at the minimum lengths
    // ==========================================================================

    task run_reset_both();
      lite_request request;
      // both from a random start, released at their minimum lengths
      rst_n_request = 1'b0;
      lite_rst_n_request = 1'b0;
      wait_cycles(8);
      rst_n_request = 1'b1;
      wait_cycles(8);
      lite_rst_n_request = 1'b1;
      wait_cycles(4);
      engines_drain(DRAIN_RANDOM, 80);
      engines_delay(2, 30);
      check_registers();
      expect_register(REG_ID, ID_VALUE);
      expect_register(REG_OCCUPANCY, 32'h0100_0000);

      for (int scenario = 0; scenario < 6; scenario++) begin
        write_register(REG_SAMPLE_RATE, 3);
        write_register(REG_IRQ_ENABLE, 32'h01);
        if (scenario == 2) begin
          uid_fault_slot();
        end
        cpl_ready_percent = (scenario % 3 == 1) ? 30 : 100;
        traffic(180 + 113 * scenario, 1, 64, 10);
        while ((cycle % 2) != (scenario % 2)) begin
          tick();
        end
        request = queue_write(REG_JOBS_COMPLETED, 32'h1, 4'hF, ORDER_TOGETHER);
        if (scenario < 4) begin
          // together
          rst_n_request = 1'b0;
          lite_rst_n_request = 1'b0;
          wait_cycles(7);
          void'(submit(random.range(1, 12), 1'b0));
          tick();
          rst_n_request = 1'b1;
          wait_cycles(7);
          request = queue_read(REG_QUARANTINE);
          tick();
          lite_rst_n_request = 1'b1;
        end else begin
          // ending together
          lite_rst_n_request = 1'b0;
          wait_cycles(8);
          rst_n_request = 1'b0;
          wait_cycles(7);
          void'(submit(random.range(1, 12), 1'b0));
          request = queue_read(REG_STATUS);
          tick();
          rst_n_request = 1'b1;
          lite_rst_n_request = 1'b1;
        end
        wait_lite(request);
        cpl_ready_percent = 100;
        expect_register(REG_SAMPLE_RATE, SAMPLE_RATE_RESET);
        expect_register(REG_IRQ_ENABLE, IRQ_ENABLE_RESET);
        traffic(150, 1, 32, 10);
        wait_idle(20000);
        check_registers();
      end
    endtask

    // ==========================================================================
    // lengths: rejected, capacity and back-to-back short jobs
    // ==========================================================================

    task measure_short_jobs(int length, int count);
      longint first_cycle;
      longint beats;
      longint start;
      start = dma.beats_accepted;
      repeat (count) begin
        void'(submit(length, 1'b0));
      end
      while (dma.beats_accepted == start) begin
        tick();
      end
      first_cycle = cycle;
      while (dma.busy()) begin
        tick();
      end
      beats = dma.beats_accepted - start;
      $display("NOTE back-to-back %0d-beat jobs: %0.2f source bytes per cycle over %0d cycles", length,
               32.0 * beats / (cycle - first_cycle + 1), cycle - first_cycle + 1);
      wait_idle(40000);
    endtask

    task run_lengths();
      bring_up(1'b0);
      engines_drain(DRAIN_EVERY, 100);
      engines_delay(2, 4);

      // edge lengths, in order with ordinary jobs
      void'(submit(0, 1'b0));
      void'(submit(1, 1'b0));
      void'(submit(0, 1'b1));
      void'(submit(GROUPS, 1'b0));
      void'(submit(GROUPS + 1, 1'b1));
      wait_idle(10000);
      void'(submit(CAPACITY, 1'b0));
      void'(submit(CAPACITY + 1, 1'b0));
      void'(submit(3, 1'b0));
      void'(submit(MAX_LENGTH, 1'b1));
      void'(submit(CAPACITY, 1'b1));
      void'(submit(2, 1'b0));
      wait_idle(60000);
      check_registers();

      // back-to-back short jobs
      measure_short_jobs(8, 256);
      measure_short_jobs(1, 256);
      check_registers();
    endtask

    // ==========================================================================
    // backpressure: completion, feed and DMA stalls
    // ==========================================================================

    task run_backpressure();
      bit [31:0] data;
      int        total;
      bring_up(1'b0);
      engines_drain(DRAIN_EVERY, 100);
      engines_delay(2, 8);

      // completions held: the block fills to 64 jobs
      cpl_hold = 1'b1;
      repeat (80) begin
        void'(submit(random.range(1, 6), random.percent(10)));
      end
      while (model.jobs_in_block() < SLOTS || model.oldest() == null || !all_done()) begin
        tick();
        if (cycle > 40000) begin
          fail("the block did not fill to 64 jobs");
          finish_run();
        end
      end
      wait_cycles(100);
      if (model.jobs_in_block() != SLOTS) begin
        fail($sformatf("%0d jobs in the block, expected 64", model.jobs_in_block()));
      end
      total = 0;
      foreach (model.in_block[i]) begin
        total += model.in_block[i].chunks;
      end
      expect_register(REG_OCCUPANCY, {7'd0, 9'(CHUNKS - total), 9'd0, 7'(SLOTS)});
      cpl_hold = 1'b0;
      wait_idle(20000);

      // everything stalls at random
      cpl_ready_percent = 40;
      engines_drain(DRAIN_RANDOM, 50);
      engines_delay(1, 40);
      dma.descriptor_gap = 30;
      dma.source_gap = 30;
      lite.ready_percent = 50;
      for (int round = 0; round < 250; round++) begin
        if (random.percent(50)) begin
          void'(submit(random.range(1, 8), random.percent(10)));
        end else begin
          void'(submit(random.range(8, 128), random.percent(10)));
        end
        repeat (random.range(5, 40)) begin
          tick();
        end
        if (round % 25 == 0 && !lite.busy()) begin
          void'(queue_read(random.percent(50) ? REG_OCCUPANCY : REG_JOBS_COMPLETED));
        end
        if (round % 60 == 30) begin
          cpl_hold = 1'b1;
          wait_cycles(300);
          cpl_hold = 1'b0;
        end
      end
      wait_idle(60000);
      lite.ready_percent = 100;
      check_registers();

      // every job sampled and short: compares and completions meet on the
      // digest tables in the same cycles
      dma.descriptor_gap = 0;
      dma.source_gap = 0;
      engines_drain(DRAIN_EVERY, 100);
      engines_delay(1, 6);
      cpl_ready_percent = 60;
      write_register(REG_SAMPLE_RATE, 1);
      repeat (150) begin
        void'(submit(random.range(1, 4), 1'b0));
      end
      wait_idle(40000);
      write_register(REG_SAMPLE_RATE, SAMPLE_RATE_RESET);
      check_registers();

      cpl_ready_percent = 100;
      credit_cap_check();
    endtask

    // Extra feed_credit pulses on idle ports must leave every count at 8.
    // An engine may send them only while nothing is in flight to it, since
    // the block cannot tell them from real credits otherwise.
    task credit_cap_check();
      int saved_rate;
      saved_rate = config_sample_rate;
      wait_idle(20000);
      for (int p = 0; p < PORTS; p++) begin
        engine[p].spurious_percent = 100;
      end
      wait_cycles(24);
      for (int p = 0; p < PORTS; p++) begin
        engine[p].spurious_percent = 0;
        engine[p].beats_received = 0;
      end
      wait_cycles(4);
      engines_drain(DRAIN_MANUAL, 0);
      write_register(REG_SAMPLE_RATE, 0);
      repeat (PORTS) begin
        void'(submit(8, 1'b0));
      end
      wait_cycles(300);
      for (int p = 0; p < PORTS; p++) begin
        if (engine[p].beats_received != FEED_DEPTH) begin
          fail($sformatf("port %0d sent %0d beats on %0d credits after extra credit pulses", p, engine[p].beats_received,
                         FEED_DEPTH));
        end
      end
      engines_drain(DRAIN_EVERY, 100);
      wait_idle(5000);
      write_register(REG_SAMPLE_RATE, saved_rate);
    endtask

    function bit all_done();
      foreach (model.in_block[i]) begin
        if (!model.in_block[i].done) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // ==========================================================================
    // registers: map, access rules, events, counters, irq
    // ==========================================================================

    // a rejected descriptor accepted at an edge of the given parity
    task rejected_at(bit parity);
      while (((cycle + 1) % 2) != parity) begin
        tick();
      end
      void'(submit(0, 1'b0));
      wait_idle(200);
    endtask

    task run_registers();
      int          discards;
      bit [31:0]   data;
      lite_request first;
      lite_request second;
      int unsigned uid;
      int          port;

      bring_up(1'b0);
      engines_drain(DRAIN_EVERY, 100);
      engines_delay(2, 6);

      // reset values
      expect_register(REG_ID, ID_VALUE);
      expect_register(REG_SAMPLE_RATE, 8);
      expect_register(REG_PROGRESS_LIMIT, 32'h1000);
      expect_register(REG_IRQ_ENABLE, 32'hFF);
      expect_register(REG_STATUS, 0);
      expect_register(REG_QUARANTINE, 0);
      expect_register(REG_RELEASE, 0);
      expect_register(REG_JOBS_COMPLETED, 0);
      expect_register(REG_JOBS_SAMPLED, 0);
      expect_register(REG_MISMATCHES, 0);
      expect_register(REG_DIGESTS_DISCARDED, 0);
      expect_register(REG_JOBS_REPLAYED, 0);
      expect_register(REG_OCCUPANCY, 32'h0100_0000);
      expect_register(12'h01C, 0);
      expect_register(12'h038, 0);
      expect_register(12'hFFC, 0);
      expect_register(12'h003, ID_VALUE);

      // writable fields, strobes, orders, aliases
      write_register(REG_SAMPLE_RATE, 32'hFFFF_FF05, 4'hF, ORDER_AW_FIRST);
      expect_register(REG_SAMPLE_RATE, 32'h05);
      write_register(REG_PROGRESS_LIMIT, 32'hFFFF_FFFF, 4'hF, ORDER_W_FIRST);
      expect_register(REG_PROGRESS_LIMIT, 32'h000F_FFFF);
      write_register(REG_PROGRESS_LIMIT, 32'h0012_3456, 4'b0010);
      expect_register(REG_PROGRESS_LIMIT, 32'h000F_34FF);
      write_register(REG_PROGRESS_LIMIT, 32'h0000_0000, 4'b0000);
      expect_register(REG_PROGRESS_LIMIT, 32'h000F_34FF);
      write_register(REG_IRQ_ENABLE, 32'h1234_5678);
      expect_register(REG_IRQ_ENABLE, 32'h78);
      write_register(REG_SAMPLE_RATE + 12'h2, 32'h0000_0006);
      expect_register(REG_SAMPLE_RATE, 32'h06);
      write_register(REG_ID, 32'h0);
      write_register(REG_QUARANTINE, 32'hFFFF);
      write_register(REG_OCCUPANCY, 32'h0);
      write_register(12'h01C, 32'hFFFF_FFFF);
      write_register(12'h800, 32'hFFFF_FFFF);
      expect_register(REG_ID, ID_VALUE);
      expect_register(REG_QUARANTINE, 0);
      expect_register(REG_OCCUPANCY, 32'h0100_0000);
      expect_register(12'h01C, 0);

      // a release of a healthy engine changes nothing
      write_register(REG_RELEASE, 32'hFF);
      expect_register(REG_QUARANTINE, 0);
      expect_register(REG_RELEASE, 0);

      // a read and a write together
      first = queue_write(REG_IRQ_ENABLE, 32'hFF, 4'hF, ORDER_TOGETHER);
      second = queue_read(REG_IRQ_ENABLE);
      wait_lite(first);
      wait_lite(second);
      first = queue_write(REG_SAMPLE_RATE, 32'h3, 4'hF, ORDER_W_FIRST);
      second = queue_read(REG_PROGRESS_LIMIT);
      wait_lite(first);
      wait_lite(second);
      write_register(REG_PROGRESS_LIMIT, 4096);

      // sampling every third job, then N lowered part-way
      repeat (9) begin
        void'(submit(random.range(1, 8), 1'b0));
      end
      wait_idle(5000);
      expect_register(REG_JOBS_SAMPLED, 3);
      write_register(REG_SAMPLE_RATE, 8);
      repeat (5) begin
        void'(submit(2, 1'b0));
      end
      wait_idle(5000);
      write_register(REG_SAMPLE_RATE, 2);
      repeat (4) begin
        void'(submit(2, 1'b0));
      end
      wait_idle(5000);
      expect_register(REG_JOBS_SAMPLED, 5);
      write_register(REG_SAMPLE_RATE, 8);

      // events in both core phases, irq under the mask
      rejected_at(1'b0);
      wait_cycles(30);
      expect_register(REG_STATUS, 32'h20);
      if (irq !== 1'b1) begin
        fail("irq low with STATUS.REJECTED set and enabled");
      end
      write_register(REG_STATUS, 32'h20, 4'h0);
      expect_register(REG_STATUS, 32'h20);
      write_register(REG_STATUS, 32'hDF);
      expect_register(REG_STATUS, 32'h20);
      write_register(REG_STATUS, 32'h20);
      expect_register(REG_STATUS, 0);
      wait_cycles(8);
      if (irq !== 1'b0) begin
        fail("irq high after STATUS was cleared");
      end
      rejected_at(1'b1);
      wait_cycles(30);
      expect_register(REG_STATUS, 32'h20);
      write_register(REG_IRQ_ENABLE, 32'hDF);
      wait_cycles(8);
      if (irq !== 1'b0) begin
        fail("irq high with STATUS.REJECTED masked");
      end
      write_register(REG_IRQ_ENABLE, 32'hFF);
      wait_cycles(8);
      if (irq !== 1'b1) begin
        fail("irq low after STATUS.REJECTED was enabled again");
      end
      clear_status();

      // completions in back-to-back cycles, both phases, counted exactly
      write_register(REG_JOBS_COMPLETED, 32'h0, 4'h1);
      write_register(REG_JOBS_COMPLETED, 32'h0, 4'h0);
      cpl_hold = 1'b1;
      repeat (21) begin
        void'(submit(1, 1'b0));
      end
      while (!(model.jobs_in_block() == 21 && all_done())) begin
        tick();
      end
      wait_cycles(20);
      cpl_hold = 1'b0;
      wait_idle(2000);
      expect_register(REG_JOBS_COMPLETED, 21);
      write_register(REG_JOBS_COMPLETED, 32'h0, 4'h0);
      expect_register(REG_JOBS_COMPLETED, 21);
      write_register(REG_JOBS_COMPLETED, 32'h0, 4'h8);
      expect_register(REG_JOBS_COMPLETED, 0);

      // a counter clear and a W1C clear while events stream in every cycle
      for (int offset = 0; offset < 8; offset++) begin
        // completions stream over a counter clear
        cpl_hold = 1'b1;
        repeat (12) begin
          void'(submit(0, 1'b0));
        end
        while (!(model.jobs_in_block() == 12 && all_done())) begin
          tick();
        end
        first = queue_write(REG_JOBS_COMPLETED, 32'h0, 4'hF, ORDER_TOGETHER);
        while (first.accept_edge == 0) begin
          tick();
        end
        wait_cycles(offset);
        cpl_hold = 1'b0;
        wait_lite(first);
        wait_idle(2000);
        check_registers();

        // rejections stream over a W1C clear
        dma.paused = 1'b1;
        repeat (12) begin
          void'(submit(0, 1'b0));
        end
        first = queue_write(REG_STATUS, 32'h20, 4'hF, ORDER_TOGETHER);
        while (first.accept_edge == 0) begin
          tick();
        end
        wait_cycles(offset);
        dma.paused = 1'b0;
        wait_lite(first);
        wait_idle(2000);
        check_registers();
      end

      // quarantine bits and epochs
      clear_status();
      uid = submit(12, 1'b0);
      plan_fault(uid, 0, FAULT_SLOT, '0);
      wait_idle(5000);
      port = quarantined_port();
      if (port < 0) begin
        fail("a wrong dig_slot quarantined no engine");
        finish_run();
      end
      expect_register(REG_QUARANTINE, 32'h1 << port);
      expect_register(REG_DIGESTS_DISCARDED, 1);
      expect_register(REG_JOBS_REPLAYED, 1);
      release_engine(port);
      expect_register(REG_QUARANTINE, 32'h100 << port);
      write_register(REG_RELEASE, 32'h1 << port);
      expect_register(REG_QUARANTINE, 32'h100 << port);
      expect_register(REG_STATUS, 32'h42);
      if (irq !== 1'b1) begin
        fail("irq low with STATUS.QUARANTINE set");
      end
      clear_status();
      check_registers();

      // digests on several ports in every cycle, each one counted
      write_register(REG_DIGESTS_DISCARDED, 0);
      discards = model.discards_seen;
      repeat (3) begin
        uid = submit(6, 1'b0);
        plan_fault(uid, 0, FAULT_SLOT, '0);
        wait_idle(5000);
      end
      for (int p = 0; p < PORTS; p++) begin
        engine[p].hammer = model.quarantined[p];
      end
      repeat (24) begin
        void'(submit(random.range(1, 6), 1'b0));
      end
      wait_cycles(200);
      for (int p = 0; p < PORTS; p++) begin
        engine[p].hammer = 0;
      end
      wait_idle(5000);
      check_registers();
      read_register(REG_DIGESTS_DISCARDED, data);
      if (data != model.discards_seen - discards) begin
        fail($sformatf("DIGESTS_DISCARDED %0d after %0d discarded digests", data, model.discards_seen - discards));
      end
      release_all();
      clear_status();

      // digests on every port at one edge, judged in round-robin order
      write_register(REG_SAMPLE_RATE, 0);
      write_register(REG_PROGRESS_LIMIT, 0);
      for (int faulty = 0; faulty < PORTS; faulty++) begin
        digest_race(faulty, (faulty == 4) ? 0 : 4);
      end
      write_register(REG_SAMPLE_RATE, SAMPLE_RATE_RESET);
      write_register(REG_PROGRESS_LIMIT, PROGRESS_LIMIT_RESET);
      check_registers();
    endtask

    // Every engine holds two fed jobs. One digest on port 'previous' makes it
    // the port taken last, then every port sends a digest at one edge H, the
    // faulty one with a wrong slot and its other digest one edge behind. The
    // ports are taken one per cycle after the port taken last, so the wrong
    // slot is judged k edges late and causes the quarantine at H + 2 + k,
    // and dig_ready of its port is low at the two edges after that. The
    // digest behind it was taken before the quarantine acts, so it counts.
    task digest_race(int faulty, int previous);
      int     returned;
      int     waited;
      longint cause;
      load_engines(2 * PORTS);
      for (int p = 0; p < PORTS; p++) begin
        if (engine[p].queue_due.size() != 2) begin
          fail($sformatf("setup: engine %0d holds %0d digests, not 2", p, engine[p].queue_due.size()));
          finish_run();
        end
      end
      engine[previous].queue_due[0] = cycle;
      wait_cycles(12);

      engine[faulty].gag_on_fault = 0;
      engine[faulty].queue_fault[0] = FAULT_SLOT;
      engine[faulty].queue_due[1] = cycle;
      for (int p = 0; p < PORTS; p++) begin
        engine[p].queue_due[0] = cycle;
      end
      returned = engine[faulty].digests_returned;
      waited = 0;
      while (engine[faulty].digests_returned == returned) begin
        tick();
        waited++;
        if (waited > 40) begin
          fail($sformatf("engine %0d sent no digest within 40 cycles", faulty));
          finish_run();
        end
      end
      cause = cycle + 1 + 2 + (faulty - previous - 1 + PORTS) % PORTS;
      while (cycle < cause + 2) begin
        tick();
        if (cycle > cause && dig_ready[faulty] !== 1'b0) begin
          fail($sformatf("dig_ready %0d high at edge %0d, after its wrong slot judged at %0d with port %0d taken last",
                         faulty, cycle, cause, previous));
        end
      end

      engine[faulty].gag_on_fault = 1;
      digests_due_now();
      wait_idle(20000);
      if (!model.quarantined[faulty]) begin
        fail($sformatf("the wrong slot on port %0d quarantined nothing", faulty));
      end
      release_all();
      clear_status();
    endtask

    // ==========================================================================
    // random: mixed traffic with engine faults
    // ==========================================================================

    task run_random();
      int unsigned uid;
      int          length;
      int          share;
      longint      quarantined_since [PORTS];
      int          cycles;

      bring_up(1'b0);
      engines_drain(DRAIN_RANDOM, 80);
      engines_delay(2, 60);
      for (int p = 0; p < PORTS; p++) begin
        engine[p].drain_percent = random.range(60, 100);
        quarantined_since[p] = -1;
      end
      dma.descriptor_gap = 10;
      dma.source_gap = 10;
      cpl_ready_percent = 70;
      write_register(REG_SAMPLE_RATE, random.range(3, 8));
      write_register(REG_PROGRESS_LIMIT, 2500);

      cycles = 0;
      while (cycles < 60000) begin
        // jobs with planned faults
        while (dma.pending.size() < 4) begin
          share = random.below(100);
          if (share < 4) begin
            length = 0;
          end else if (share < 6) begin
            length = random.range(CAPACITY + 1, CAPACITY + 80);
          end else if (share < 10) begin
            length = random.range(128, 300);
          end else begin
            length = random.range(1, 96);
          end
          uid = submit(length, random.percent(15));
          share = random.below(100);
          if (share < 6) begin
            plan_fault(uid, random.below(2), FAULT_CORRUPT, random.next64() | 64'h1);
          end else if (share < 8) begin
            plan_fault(uid, 0, FAULT_SLOT, '0);
          end
        end

        // an engine that stops now and then
        if (random.percent(1) && random.percent(5)) begin
          engine[random.below(PORTS)].hung = 1;
        end

        // host releases quarantined engines
        for (int p = 0; p < PORTS; p++) begin
          if (!model.quarantined[p]) begin
            quarantined_since[p] = -1;
          end else if (quarantined_since[p] < 0) begin
            quarantined_since[p] = cycle;
          end

          // digests it still owed arrive late and are discarded
          if (model.quarantined[p] && cycle == quarantined_since[p] + 60 && random.percent(50)) begin
            engine[p].gagged = 0;
          end

          // released once no late digest can be in the block
          if (model.quarantined[p] && cycle > quarantined_since[p] + 400 && !lite.busy()) begin
            engine[p].reset();
            gag_uid[p] = 0;
            void'(queue_write(REG_RELEASE, 32'h1 << p, 4'hF, random.below(3)));
            quarantined_since[p] = longint'(1) << 40;
          end
        end

        // register reads and clears
        if (!lite.busy() && random.percent(1)) begin
          case (random.below(5))
            0: void'(queue_read(REG_STATUS));
            1: void'(queue_read(REG_QUARANTINE));
            2: void'(queue_read(REG_JOBS_COMPLETED));
            3: void'(queue_read(REG_MISMATCHES));
            default: void'(queue_write(REG_STATUS, 32'hFF, 4'hF, ORDER_TOGETHER));
          endcase
        end

        tick();
        cycles++;
      end

      // drain, the host releasing every quarantined engine
      for (int p = 0; p < PORTS; p++) begin
        engine[p].hung = 0;
      end
      while (lite.busy()) begin
        tick();
      end
      cycles = 0;
      while (!drained()) begin
        release_all();
        wait_cycles(200);
        cycles += 200;
        if (cycles > 60000) begin
          fail($sformatf("no drain after %0d cycles: %0d jobs in the block", cycles, model.jobs_in_block()));
          finish_run();
        end
      end
      wait_idle(1000);
      release_all();
      check_registers();
    endtask

  endclass
