// ============================================================================
// websterite_sch_model_pkg.sv: transaction-level reference model of the slice
// ============================================================================

package websterite_sch_model_pkg;

  import websterite_sch_tb_pkg::*;

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef class copy_record;

  class job_record;
    int unsigned uid;
    int          seq;
    int          slot;
    bit [127:0]  descriptor;
    int          length;
    int          chunks;
    int          start_group;
    bit          rejected;
    bit          flagged;
    bit          sampled;
    bit          sampled_known;
    int          beats_sent;
    longint      accept_edge;
    longint      written_edge;

    bit          dispatched;
    bit          pair;
    bit          suspended;
    int          plain_role;
    copy_record  role_copy [3];
    int          role_port [3];
    bit          role_needed [3];
    bit          role_have [3];
    bit [63:0]   role_digest [3];
    bit          rerun;
    bit          replay_maybe;
    bit          giveup_possible;
    longint      giveup_edge;
    bit [7:0]    starved_ports;
    bit          overtaken;
    longint      need_edge;
    bit          third_sent;
    bit          replayed;

    bit          done;
    bit [15:0]   status;
    bit [63:0]   digest;
    longint      done_edge;

    // residency
    longint      first_beat_edge;
    longint      last_feed_edge;
    bit          oldest_at_last_feed;
    longint      completed_edge;
    longint      release_target;
    longint      release_edge;

    function new();
      uid = 0;
      seq = 0;
      slot = 0;
      descriptor = '0;
      length = 0;
      chunks = 0;
      start_group = 0;
      rejected = 0;
      flagged = 0;
      sampled = 0;
      sampled_known = 1;
      beats_sent = 0;
      accept_edge = 0;
      written_edge = 0;
      dispatched = 0;
      pair = 0;
      suspended = 0;
      plain_role = 0;
      for (int r = 0; r < 3; r++) begin
        role_copy[r] = null;
        role_port[r] = -1;
        role_needed[r] = 0;
        role_have[r] = 0;
        role_digest[r] = '0;
      end
      rerun = 0;
      replay_maybe = 0;
      giveup_possible = 0;
      giveup_edge = 0;
      starved_ports = '0;
      overtaken = 0;
      need_edge = 0;
      third_sent = 0;
      replayed = 0;
      done = 0;
      status = '0;
      digest = '0;
      done_edge = 0;
      first_beat_edge = -1;
      last_feed_edge = -1;
      oldest_at_last_feed = 0;
      completed_edge = -1;
      release_target = 0;
      release_edge = -1;
    endfunction

    function string name();
      return $sformatf("job %0d (slot %0d, tag %04h, length %0d)", seq, slot, descriptor[15:0], length);
    endfunction
  endclass

  class copy_record;
    job_record  job;
    int         port;
    int         role;
    bit         epoch;
    longint     start_edge;
    int         beats;
    int         frame_beats;
    bit         fed;
    bit         returned;
    bit         lost;
    int         releases;
    copy_record partner;

    function new(job_record owner, int engine, bit port_epoch, longint clock_edge);
      job = owner;
      port = engine;
      role = -1;
      epoch = port_epoch;
      start_edge = clock_edge;
      beats = 0;
      frame_beats = 2 + 4 * owner.length;
      fed = 0;
      returned = 0;
      lost = 0;
      releases = 0;
      partner = null;
    endfunction
  endclass

  // ==========================================================================
  // Event counts with timing windows
  // ==========================================================================

  // One STATUS bit or counter. Each event is known to act inside a window of
  // core edges, and so is each clear, so a read is judged against the lowest
  // and highest counts that the windows allow.
  class event_log;
    longint early [$];
    longint late [$];
    longint maybe_early [$];
    longint maybe_late [$];
    longint clear_early;
    longint clear_late;

    function new();
      clear_early = -1;
      clear_late = -1;
    endfunction

    function void add(longint first, longint last);
      early.push_back(first);
      late.push_back(last);
    endfunction

    // an event that the ports cannot confirm
    function void add_maybe(longint first, longint last);
      maybe_early.push_back(first);
      maybe_late.push_back(last);
    endfunction

    function void clear(longint first, longint last);
      for (int i = early.size() - 1; i >= 0; i--) begin
        if (late[i] < first) begin
          early.delete(i);
          late.delete(i);
        end
      end
      for (int i = maybe_early.size() - 1; i >= 0; i--) begin
        if (maybe_late[i] < first) begin
          maybe_early.delete(i);
          maybe_late.delete(i);
        end
      end
      clear_early = first;
      clear_late = last;
    endfunction

    // a clear that may or may not have acted
    function void maybe_clear(longint first);
      clear_late = 64'h3FFF_FFFF_FFFF_FFFF;
    endfunction

    function void wipe(longint clock_edge);
      early.delete();
      late.delete();
      maybe_early.delete();
      maybe_late.delete();
      clear_early = clock_edge;
      clear_late = clock_edge;
    endfunction

    // certainly counted when sampled at or after edge 'from'
    function int low(longint from);
      int count = 0;
      for (int i = 0; i < early.size(); i++) begin
        if (early[i] >= clear_late && late[i] < from) begin
          count++;
        end
      end
      return count;
    endfunction

    // possibly counted when sampled at or before edge 'to'
    function int high(longint to);
      int count = 0;
      for (int i = 0; i < early.size(); i++) begin
        if (late[i] >= clear_early && early[i] <= to) begin
          count++;
        end
      end
      for (int i = 0; i < maybe_early.size(); i++) begin
        if (maybe_late[i] >= clear_early && maybe_early[i] <= to) begin
          count++;
        end
      end
      return count;
    endfunction
  endclass

  // A register field with a history of changes, each inside a window.
  class value_history;
    longint early [$];
    longint late [$];
    int     value [$];

    function new(int initial_value);
      early.push_back(0);
      late.push_back(0);
      value.push_back(initial_value);
    endfunction

    function void set(int new_value, longint first, longint last);
      if (value[value.size() - 1] == new_value) begin
        return;
      end
      early.push_back(first);
      late.push_back(last);
      value.push_back(new_value);
      while (early.size() > 64) begin
        early.pop_front();
        late.pop_front();
        value.pop_front();
      end
    endfunction

    function void force_value(int new_value, longint clock_edge);
      early.delete();
      late.delete();
      value.delete();
      early.push_back(clock_edge);
      late.push_back(clock_edge);
      value.push_back(new_value);
    endfunction

    function int current();
      return value[value.size() - 1];
    endfunction

    // whether a read that sampled somewhere in [from, to] may return v
    function bit allows(int v, longint from, longint to);
      int settled = 0;
      for (int i = 0; i < value.size(); i++) begin
        if (late[i] < from) begin
          settled = i;
        end
      end
      if (value[settled] == v) begin
        return 1;
      end
      for (int i = settled + 1; i < value.size(); i++) begin
        if (early[i] <= to && value[i] == v) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================

  class reference_model;

    // configuration as the core sees it
    int sample_rate;
    int progress_limit;
    bit sampling_known;

    // jobs
    job_record slot_job [SLOTS];
    job_record in_block [$];
    job_record awaiting_beats [$];
    job_record undispatched [$];
    int        accepted_count;
    int        next_group;
    int        sample_counter;
    int        completed_count;

    // chunks and DMA credits
    int        free_chunks;
    longint    credits_due_total;
    longint    credits_returned_total;
    longint    due_edge [$];
    longint    due_amount [$];
    longint    due_cumulative;

    // completed jobs until the credit pulse that returns their chunks
    job_record releasing [$];
    job_record released [$];
    bit        keep_released;

    // engine ports
    bit         quarantined [PORTS];
    longint     quarantine_edge [PORTS];
    longint     last_quarantine [PORTS];
    int         releases [PORTS];
    bit         epoch [PORTS];
    copy_record active [PORTS][$];
    copy_record feeding [PORTS];
    bit         beat_now [PORTS];
    int         credit_view [PORTS];
    bit         debt [PORTS];
    longint     timer_restart [PORTS];
    copy_record started [$];
    bit         stopped_reported;

    // quarantines caused by digests of this cycle act after all of them
    bit         deferring;
    int         deferred_port [$];
    longint     deferred_edge [$];

    // pending register actions at core edges
    longint     release_edge [$];
    int         release_port [$];
    longint     config_edge [$];
    int         config_kind [$];
    int         config_value [$];

    // STATUS bits and counters
    event_log     status_log [EVENTS];
    event_log     counter_log [COUNTERS];
    value_history quarantine_bits [PORTS];
    value_history epoch_bits [PORTS];
    value_history jobs_history;
    value_history chunks_history;

    // outcome log
    int        completions_checked;
    int        mismatches_seen;
    int        replays_seen;
    int        reruns_seen;
    int        unresolved_seen;
    int        discards_seen;
    int        quarantines_seen;
    int        timeouts_seen;
    int        suspensions_seen;

    function new();
      sample_rate = SAMPLE_RATE_RESET;
      progress_limit = PROGRESS_LIMIT_RESET;
      for (int e = 0; e < EVENTS; e++) begin
        status_log[e] = new();
      end
      for (int c = 0; c < COUNTERS; c++) begin
        counter_log[c] = new();
      end
      for (int p = 0; p < PORTS; p++) begin
        quarantine_bits[p] = new(0);
        epoch_bits[p] = new(0);
      end
      jobs_history = new(0);
      chunks_history = new(CHUNKS);
      keep_released = 0;
      completions_checked = 0;
      mismatches_seen = 0;
      replays_seen = 0;
      reruns_seen = 0;
      unresolved_seen = 0;
      discards_seen = 0;
      quarantines_seen = 0;
      timeouts_seen = 0;
      suspensions_seen = 0;
      reset(0);
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    function void reset(longint clock_edge);
      for (int s = 0; s < SLOTS; s++) begin
        slot_job[s] = null;
      end
      in_block.delete();
      awaiting_beats.delete();
      undispatched.delete();
      accepted_count = 0;
      next_group = 0;
      sample_counter = 0;
      sampling_known = 1;
      completed_count = 0;
      free_chunks = CHUNKS;
      releasing.delete();
      credits_due_total = 0;
      credits_returned_total = 0;
      due_edge.delete();
      due_amount.delete();
      due_cumulative = 0;
      for (int p = 0; p < PORTS; p++) begin
        quarantined[p] = 0;
        quarantine_edge[p] = 0;
        last_quarantine[p] = -1;
        releases[p] = 0;
        epoch[p] = 0;
        active[p].delete();
        feeding[p] = null;
        beat_now[p] = 0;
        credit_view[p] = FEED_DEPTH;
        debt[p] = 0;
        timer_restart[p] = clock_edge;
        quarantine_bits[p].force_value(0, clock_edge);
        epoch_bits[p].force_value(0, clock_edge);
      end
      started.delete();
      deferring = 0;
      deferred_port.delete();
      deferred_edge.delete();
      stopped_reported = 0;
      release_edge.delete();
      release_port.delete();
      for (int e = 0; e < EVENTS; e++) begin
        status_log[e].wipe(clock_edge);
      end
      for (int c = 0; c < COUNTERS; c++) begin
        counter_log[c].wipe(clock_edge);
      end
      jobs_history.force_value(0, clock_edge);
      chunks_history.force_value(CHUNKS, clock_edge);
    endfunction

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    function int healthy_count();
      int count = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (!quarantined[p]) begin
          count++;
        end
      end
      return count;
    endfunction

    function bit quarantine_recent(longint clock_edge);
      for (int p = 0; p < PORTS; p++) begin
        if (quarantined[p] && clock_edge <= quarantine_edge[p] + QUARANTINE_SETTLE) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // A dispatch can reach an engine that is quarantined before any beat of
    // the frame leaves the block; the copy is then replayed, and the ports
    // show only the replacement, possibly much later. That is possible for
    // a copy that could be dispatched before some port's quarantine took
    // effect, and the latest such port is returned.
    function int hidden_dispatch_port(longint ready_edge, longint clock_edge, int port);
      int found = -1;
      for (int p = 0; p < PORTS; p++) begin
        if (p != port && last_quarantine[p] >= 0 && last_quarantine[p] <= clock_edge
            && ready_edge <= last_quarantine[p] + QUARANTINE_SETTLE) begin
          if (found < 0 || last_quarantine[p] > last_quarantine[found]) begin
            found = p;
          end
        end
      end
      return found;
    endfunction

    function int hidden_dispatch_count(longint ready_edge, longint clock_edge);
      int count = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (last_quarantine[p] >= 0 && last_quarantine[p] <= clock_edge && ready_edge <= last_quarantine[p] + QUARANTINE_SETTLE) begin
          count++;
        end
      end
      return count;
    endfunction

    function void log_event(int bit_index, longint clock_edge);
      status_log[bit_index].add(clock_edge, clock_edge + EVENT_SETTLE);
    endfunction

    function void log_count(int counter, longint clock_edge);
      counter_log[counter].add(clock_edge, clock_edge + EVENT_SETTLE);
    endfunction

    function int jobs_in_block();
      return in_block.size();
    endfunction

    function bit idle();
      return in_block.size() == 0 && awaiting_beats.size() == 0;
    endfunction

    function bit port_holds_slot(int port, int slot);
      for (int i = 0; i < active[port].size(); i++) begin
        if (active[port][i].job.slot == slot) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit port_busy(int port);
      if (active[port].size() != 0) begin
        return 1;
      end
      if (feeding[port] == null) begin
        return 0;
      end
      return !feeding[port].fed;
    endfunction

    function bit feeding_pair(int port);
      if (feeding[port] == null) begin
        return 0;
      end
      return feeding[port].job.pair && feeding[port].role < 2;
    endfunction

    function int feeding_role(int port);
      if (feeding[port] == null) begin
        return -1;
      end
      return feeding[port].role;
    endfunction

    function int unsigned feeding_uid(int port);
      if (feeding[port] == null) begin
        return 0;
      end
      return feeding[port].job.uid;
    endfunction

    function bit job_open(job_record job);
      if (job == null) begin
        return 0;
      end
      return !job.rejected && !job.done;
    endfunction

    function job_record oldest();
      return (in_block.size() == 0) ? null : in_block[0];
    endfunction

    function bit work_waiting();
      foreach (undispatched[i]) begin
        if (undispatched[i].beats_sent == undispatched[i].length) begin
          return 1;
        end
      end
      foreach (in_block[i]) begin
        for (int r = 0; r < 3; r++) begin
          if (in_block[i].role_needed[r]) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Intake
    // ------------------------------------------------------------------------

    function void accept(int unsigned uid, bit [127:0] descriptor, longint clock_edge);
      job_record job;
      if (in_block.size() >= SLOTS) begin
        bench_error($sformatf("descriptor accepted with %0d jobs in the block", in_block.size()));
      end
      job = new();
      job.uid = uid;
      job.seq = accepted_count;
      job.slot = accepted_count % SLOTS;
      accepted_count++;
      job.descriptor = descriptor;
      job.length = descriptor[26:16];
      job.flagged = descriptor[27];
      job.rejected = length_rejected(job.length);
      job.chunks = job.rejected ? 0 : chunks_of(job.length);
      job.accept_edge = clock_edge;
      if (slot_job[job.slot] != null) begin
        bench_error($sformatf("slot %0d reused while %s is in the block", job.slot, slot_job[job.slot].name()));
      end
      slot_job[job.slot] = job;
      in_block.push_back(job);
      jobs_history.set(in_block.size(), clock_edge, clock_edge + EVENT_SETTLE);

      if (job.rejected) begin
        log_event(EVENT_REJECTED, clock_edge);
        if (job.length == 0) begin
          finish_rejected(job, clock_edge);
        end
      end else begin
        job.start_group = next_group;
        next_group = (next_group + job.length) % GROUPS;
        job.sampled = job.flagged;
        job.sampled_known = job.flagged || sampling_known;
        if (sample_rate != 0) begin
          sample_counter++;
          if (sample_counter >= sample_rate) begin
            job.sampled = 1;
            sample_counter = 0;
          end
        end
        if (job.sampled && job.sampled_known) begin
          log_count(COUNT_SAMPLED, clock_edge);
        end
        undispatched.push_back(job);
      end
      if (job.length != 0) begin
        awaiting_beats.push_back(job);
      end
      bench_note($sformatf("accept %s sampled %0d rejected %0d", job.name(), job.sampled, job.rejected));
    endfunction

    function void finish_rejected(job_record job, longint clock_edge);
      job.done = 1;
      job.done_edge = clock_edge;
      job.status = 16'h0001 << CPL_ERROR;
      job.digest = '0;
    endfunction

    function void source_beat(longint clock_edge);
      job_record job;
      int index;
      if (awaiting_beats.size() == 0) begin
        bench_error("source beat accepted with no accepted descriptor awaiting beats");
        return;
      end
      job = awaiting_beats[0];
      index = job.beats_sent;
      if (index == 0) begin
        job.first_beat_edge = clock_edge;
      end
      if (job.rejected) begin
        if ((index + 1) % GROUPS == 0 || index + 1 == job.length) begin
          add_due(clock_edge, 1);
        end
      end else if (index % GROUPS == 0) begin
        free_chunks--;
        chunks_history.set(free_chunks, clock_edge, clock_edge + EVENT_SETTLE);
        if (free_chunks < 0) begin
          bench_error($sformatf("source beat of %s accepted with no free chunk", job.name()));
        end
      end
      job.beats_sent++;
      if (job.beats_sent == job.length) begin
        void'(awaiting_beats.pop_front());
        job.written_edge = clock_edge;
        if (job.rejected) begin
          finish_rejected(job, clock_edge);
        end
      end
    endfunction

    // which job the next source beat belongs to
    function int unsigned next_beat_uid();
      return (awaiting_beats.size() == 0) ? 0 : awaiting_beats[0].uid;
    endfunction

    // ------------------------------------------------------------------------
    // DMA credits
    // ------------------------------------------------------------------------

    function void add_due(longint clock_edge, int amount);
      credits_due_total += amount;
      due_edge.push_back(clock_edge);
      due_amount.push_back(amount);
    endfunction

    function void credit_returned(int chunks, longint clock_edge);
      credits_returned_total += chunks;
      if (credits_returned_total > credits_due_total) begin
        bench_error($sformatf("dma_credit returned %0d chunks, %0d more than are due", chunks,
                              credits_returned_total - credits_due_total));
        credits_returned_total = credits_due_total;
      end
      while (releasing.size() != 0 && releasing[0].release_target <= credits_returned_total) begin
        releasing[0].release_edge = clock_edge;
        if (keep_released) begin
          released.push_back(releasing[0]);
        end
        void'(releasing.pop_front());
      end
    endfunction

    // every due credit is launched within the limit
    function void check_credit_deadlines(longint launch_edge);
      while (due_edge.size() != 0 && due_edge[0] + CREDIT_RETURN_LIMIT <= launch_edge) begin
        due_cumulative += due_amount[0];
        void'(due_edge.pop_front());
        void'(due_amount.pop_front());
        if (credits_returned_total < due_cumulative) begin
          bench_error($sformatf("chunk credits not returned within %0d cycles (returned %0d of %0d)",
                                CREDIT_RETURN_LIMIT, credits_returned_total, due_cumulative));
          credits_returned_total = due_cumulative;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Feed frames
    // ------------------------------------------------------------------------

    function void feed_beat(int port, bit first, bit last, bit [63:0] data, longint clock_edge);
      copy_record copy;
      job_record job;
      int index;
      bit [63:0] expected;
      beat_now[port] = 1;

      // feed credit
      credit_view[port]--;
      if (credit_view[port] == FEED_DEPTH - 1 && !quarantined[port]) begin
        if (!debt[port]) begin
          timer_restart[port] = clock_edge;
        end
      end

      if (quarantined[port] && clock_edge > quarantine_edge[port] + QUARANTINE_SETTLE) begin
        bench_error($sformatf("feed beat on port %0d, quarantined since edge %0d", port, quarantine_edge[port]));
      end

      // header beat 0
      if (first) begin
        if (feeding[port] != null) begin
          if (!feeding[port].fed && !feeding[port].lost) begin
            bench_error($sformatf("port %0d starts a frame before the frame of %s ended", port,
                                  feeding[port].job.name()));
          end
        end
        if (data[15:7] != 0) begin
          bench_error($sformatf("port %0d header beat 0 bits 15:7 are %03h, not 0", port, data[15:7]));
        end
        job = slot_job[data[5:0]];
        if (!job_open(job)) begin
          bench_error($sformatf("port %0d frame for slot %0d, which holds no job waiting for dispatch", port, data[5:0]));
          feeding[port] = null;
          return;
        end
        if (data[6] != epoch[port]) begin
          bench_error($sformatf("port %0d header epoch %0d, port epoch is %0d", port, data[6], epoch[port]));
        end
        if (data[63:16] != job.descriptor[63:16]) begin
          bench_error($sformatf("port %0d header beat 0 %016h for %s, descriptor bits 63:16 are %012h", port,
                                data, job.name(), job.descriptor[63:16]));
        end
        if (last) begin
          bench_error($sformatf("port %0d feed_last on header beat 0", port));
        end
        if (active[port].size() >= 2) begin
          bench_error($sformatf("port %0d gets %s while it holds %0d jobs", port, job.name(), active[port].size()));
        end
        copy = new(job, port, epoch[port], clock_edge);
        copy.releases = releases[port];
        copy.beats = 1;
        if (quarantined[port]) begin
          copy.lost = 1;
        end else begin
          active[port].push_back(copy);
        end
        feeding[port] = copy;
        started.push_back(copy);
        bench_note($sformatf("port %0d starts %s", port, job.name()));
        return;
      end

      // later beats
      copy = feeding[port];
      if (copy == null) begin
        bench_error($sformatf("port %0d beat %016h outside a frame (feed_first missing)", port, data));
        return;
      end
      if (copy.fed) begin
        bench_error($sformatf("port %0d beat %016h outside a frame (feed_first missing)", port, data));
        return;
      end
      job = copy.job;
      index = copy.beats;
      expected = (index == 1) ? job.descriptor[127:64] : source_word(job.uid, index - 2);
      if (data != expected) begin
        bench_error($sformatf("port %0d beat %0d of %s is %016h, expected %016h", port, index, job.name(), data, expected));
      end
      copy.beats++;
      if (copy.beats == copy.frame_beats) begin
        if (!last) begin
          bench_error($sformatf("port %0d feed_last missing on the final word of %s", port, job.name()));
        end
        copy.fed = 1;
        if (clock_edge >= job.last_feed_edge) begin
          job.last_feed_edge = clock_edge;
          job.oldest_at_last_feed = in_block.size() != 0 && in_block[0] == job;
        end
      end else if (last) begin
        bench_error($sformatf("port %0d feed_last on beat %0d of %0d of %s", port, index, copy.frame_beats, job.name()));
      end
    endfunction

    // after every port's beat of one cycle
    function void end_feed_cycle(longint clock_edge);
      copy_record group [$];
      job_record job;
      while (started.size() != 0) begin
        job = started[0].job;
        group.delete();
        for (int i = started.size() - 1; i >= 0; i--) begin
          if (started[i].job == job) begin
            group.push_front(started[i]);
            started.delete(i);
          end
        end
        classify(job, group, clock_edge);
      end
      check_lockstep(clock_edge);
      for (int p = 0; p < PORTS; p++) begin
        beat_now[p] = 0;
      end
    endfunction

    function void classify(job_record job, copy_record group [$], longint clock_edge);
      int role;
      if (!job.dispatched) begin
        // first dispatch, oldest ready job first
        overtake_check(job, clock_edge);
        if (job.overtaken) begin
          late_frame_check(job, group, clock_edge);
        end
        foreach (undispatched[i]) begin
          if (undispatched[i] == job) begin
            undispatched.delete(i);
            break;
          end
        end
        if (job.beats_sent != job.length) begin
          bench_error($sformatf("%s dispatched before its last source beat (%0d of %0d)", job.name(), job.beats_sent, job.length));
        end
        check_older_waiting(job, clock_edge);
        job.dispatched = 1;
        if (group.size() == 2) begin
          if (!job.sampled_known) begin
            job.sampled = 1;
            job.sampled_known = 1;
            counter_log[COUNT_SAMPLED].add(job.accept_edge, clock_edge + EVENT_SETTLE);
            resync_sampling(job, clock_edge);
          end
          if (!job.sampled) begin
            bench_error($sformatf("%s is not sampled but went to ports %0d and %0d", job.name(), group[0].port, group[1].port));
          end
          job.pair = 1;
          group[0].role = 0;
          group[1].role = 1;
          group[0].partner = group[1];
          group[1].partner = group[0];
          job.role_copy[0] = group[0];
          job.role_copy[1] = group[1];
          if (group[0].lost) begin
            lose_copy(group[0], clock_edge);
          end
          if (group[1].lost) begin
            lose_copy(group[1], clock_edge);
          end
        end else if (group.size() == 1 && job.sampled && job.sampled_known && healthy_count() >= 2
                     && hidden_dispatch_port(job.written_edge, clock_edge, group[0].port) >= 0) begin
          hidden_pair(job, group[0], hidden_dispatch_port(job.written_edge, clock_edge, group[0].port), clock_edge);
        end else if (group.size() == 1) begin
          if (hidden_dispatch_port(job.written_edge, clock_edge, -1) >= 0) begin
            job.replay_maybe = 1;
            counter_log[COUNT_REPLAYED].add_maybe(clock_edge - QUARANTINE_SETTLE - 8, clock_edge + EVENT_SETTLE);
          end
          if (!job.sampled_known) begin
            job.sampled = 0;
            job.sampled_known = 1;
          end
          if (job.sampled) begin
            if (healthy_count() >= 2 && !quarantine_recent(clock_edge)) begin
              bench_error($sformatf("sampled %s went to port %0d alone with %0d healthy engines", job.name(),
                                    group[0].port, healthy_count()));
            end
            job.suspended = 1;
            suspensions_seen++;
            log_event(EVENT_SAMPLING_SUSPENDED, clock_edge);
          end
          group[0].role = 0;
          job.role_copy[0] = group[0];
          if (group[0].lost) begin
            lose_copy(group[0], clock_edge);
          end
        end else begin
          bench_error($sformatf("%s started on %0d ports at once", job.name(), group.size()));
        end
        return;
      end

      // replays and reruns
      foreach (group[i]) begin
        role = needed_role(job);
        if (role < 0) begin
          role = role_from_timeout(job, clock_edge);
        end
        if (role < 0) begin
          bench_error($sformatf("port %0d starts %s, which needs no further copy", group[i].port, job.name()));
          group[i].role = -2;
          continue;
        end
        if (role == 2) begin
          if (group[i].port == job.role_port[0] || group[i].port == job.role_port[1]) begin
            bench_error($sformatf("rerun of %s on port %0d, which gave one of the compared digests", job.name(), group[i].port));
          end
        end else if (job.pair) begin
          if (job.role_copy[1 - role] != null) begin
            if (group[i].port == job.role_copy[1 - role].port && !job.role_copy[1 - role].lost) begin
              bench_error($sformatf("replay of %s on port %0d, which holds the other copy", job.name(), group[i].port));
            end
          end
        end
        if (hidden_dispatch_port(job.need_edge, clock_edge, -1) >= 0) begin
          counter_log[COUNT_REPLAYED].add_maybe(clock_edge - QUARANTINE_SETTLE - 8, clock_edge + EVENT_SETTLE);
          if (role == 2 && !job.third_sent) begin
            job.replay_maybe = 1;
          end
        end
        group[i].role = role;
        job.role_copy[role] = group[i];
        job.role_needed[role] = 0;
        job.giveup_possible = 0;
        if (role != 2 || job.third_sent) begin
          job.replayed = 1;
          replays_seen++;
          log_count(COUNT_REPLAYED, clock_edge);
        end
        if (role == 2) begin
          job.third_sent = 1;
        end
        if (group[i].lost) begin
          lose_copy(group[i], clock_edge);
        end
      end
    endfunction

    // The first pair seen after an unknown change of N fixes the counter:
    // it restarted at this job, and every younger job is judged again.
    function void resync_sampling(job_record job, longint clock_edge);
      bit counting = 0;
      sampling_known = 1;
      sample_counter = 0;
      foreach (in_block[i]) begin
        if (in_block[i] == job) begin
          counting = 1;
        end else if (counting && !in_block[i].rejected) begin
          in_block[i].sampled = in_block[i].flagged;
          if (sample_rate != 0) begin
            sample_counter++;
            if (sample_counter >= sample_rate) begin
              in_block[i].sampled = 1;
              sample_counter = 0;
            end
          end
          if (in_block[i].sampled && !in_block[i].sampled_known) begin
            counter_log[COUNT_SAMPLED].add(in_block[i].accept_edge, clock_edge + EVENT_SETTLE);
          end
          in_block[i].sampled_known = 1;
        end
      end
    endfunction

    // A rerun or replay has the age of its job and holds back younger jobs.
    function void check_older_waiting(job_record job, longint clock_edge);
      foreach (in_block[i]) begin
        if (in_block[i] == job) begin
          return;
        end
        if (needed_role(in_block[i]) >= 0 && in_block[i].need_edge + EVENT_SETTLE < clock_edge && starved_now() == 0) begin
          bench_error($sformatf("%s dispatched while older %s waits for a rerun or replay since edge %0d", job.name(),
                                in_block[i].name(), in_block[i].need_edge));
        end
      end
    endfunction

    // Ports whose header may wait for a credit: the block can hold up to
    // the read latency's worth of beats that have not reached the port.
    function bit [7:0] starved_now();
      bit [7:0] ports = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (!quarantined[p] && credit_view[p] <= READ_LATENCY_LIMIT) begin
          ports[p] = 1;
        end
      end
      return ports;
    endfunction

    // A younger job's frame may start first only while an older job can
    // be waiting, dispatched, for a credit on a starved port, or was sent
    // to a port that is quarantined before its frame left.
    function void overtake_check(job_record job, longint clock_edge);
      bit [7:0] starved;
      starved = starved_now();
      foreach (undispatched[i]) begin
        if (undispatched[i] == job) begin
          return;
        end
        if (undispatched[i].beats_sent != undispatched[i].length) begin
          bench_error($sformatf("%s dispatched ahead of older %s, which still waits for beats", job.name(),
                                undispatched[i].name()));
          return;
        end
        if (starved != 0) begin
          undispatched[i].overtaken = 1;
          undispatched[i].starved_ports |= starved;
        end else if (hidden_dispatch(undispatched[i], clock_edge)) begin
          return;
        end else begin
          bench_error($sformatf("%s dispatched ahead of older %s with every port holding credits", job.name(),
                                undispatched[i].name()));
          return;
        end
      end
    endfunction

    // the overtaken job's frame, when it comes, is on a port that was starved
    function void late_frame_check(job_record job, copy_record group [$], longint clock_edge);
      foreach (group[i]) begin
        if (job.starved_ports[group[i].port]) begin
          return;
        end
      end

      // a pair that waited on a starved engine goes on alone once it is quarantined
      for (int p = 0; p < PORTS; p++) begin
        if (job.starved_ports[p] && last_quarantine[p] >= job.written_edge) begin
          return;
        end
      end

      // or its first dispatch was lost to a quarantine, and this is the replay
      if (hidden_dispatch_port(job.written_edge, clock_edge, -1) >= 0) begin
        return;
      end
      bench_error($sformatf("%s was overtaken, but its frame came on port %0d, which had credits then", job.name(),
                            group[0].port));
    endfunction

    // An older job that shows no frame while a younger one starts must have
    // gone to engines that were quarantined before its frames left.
    function bit hidden_dispatch(job_record job, longint clock_edge);
      copy_record ghost [2];
      int ports [$];
      if (job.beats_sent != job.length) begin
        return 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (last_quarantine[p] >= 0 && last_quarantine[p] <= clock_edge && job.written_edge <= last_quarantine[p] + QUARANTINE_SETTLE) begin
          ports.push_back(p);
        end
      end
      if (ports.size() == 0 || (job.sampled && ports.size() < 2 && healthy_count() >= 2)) begin
        return 0;
      end
      bench_note($sformatf("%s took no frame; taken as dispatched to quarantined port %0d", job.name(), ports[0]));
      void'(undispatched.pop_front());
      job.dispatched = 1;
      job.replay_maybe = 1;
      if (job.sampled && ports.size() >= 2) begin
        job.pair = 1;
        for (int r = 0; r < 2; r++) begin
          ghost[r] = new(job, ports[r], epoch[ports[r]], clock_edge);
          ghost[r].lost = 1;
          ghost[r].role = r;
          lose_copy(ghost[r], clock_edge);
        end
      end else begin
        ghost[0] = new(job, ports[0], epoch[ports[0]], clock_edge);
        ghost[0].lost = 1;
        ghost[0].role = 0;
        lose_copy(ghost[0], clock_edge);
      end
      return 1;
    endfunction

    function void hidden_pair(job_record job, copy_record seen, int lost_port, longint clock_edge);
      copy_record ghost;
      ghost = new(job, lost_port, epoch[lost_port], clock_edge);
      ghost.lost = 1;
      job.pair = 1;
      if (seen.port < lost_port) begin
        seen.role = 0;
        ghost.role = 1;
      end else begin
        seen.role = 1;
        ghost.role = 0;
      end
      seen.partner = null;
      job.role_copy[seen.role] = seen;
      bench_note($sformatf("%s started on port %0d alone; its copy for port %0d was lost to the quarantine", job.name(),
                           seen.port, lost_port));
      if (seen.lost) begin
        lose_copy(seen, clock_edge);
      end
      lose_copy(ghost, clock_edge);
    endfunction

    function int needed_role(job_record job);
      for (int r = 0; r < 3; r++) begin
        if (job.role_needed[r]) begin
          return r;
        end
      end
      return -1;
    endfunction

    // a replay is the first sign of a progress timeout inside its window
    function int role_from_timeout(job_record job, longint clock_edge);
      for (int p = 0; p < PORTS; p++) begin
        if (timer_window_open(p, clock_edge)) begin
          for (int i = 0; i < active[p].size(); i++) begin
            if (active[p][i].job == job) begin
              quarantine(p, clock_edge, 1);
              return needed_role(job);
            end
          end
        end
      end
      return -1;
    endfunction

    function void check_lockstep(longint clock_edge);
      copy_record copy;
      copy_record other;
      for (int p = 0; p < PORTS; p++) begin
        copy = feeding[p];
        if (copy == null) begin
          continue;
        end
        if (copy.partner == null) begin
          continue;
        end
        if (copy.lost || copy.partner.lost) begin
          continue;
        end
        other = copy.partner;
        if (other.port < p || (copy.fed && other.fed && copy.beats == other.beats)) begin
          continue;
        end
        if ((!copy.fed && beat_now[p] != beat_now[other.port]) || copy.beats != other.beats) begin
          if (!beat_now[p] && timer_window_open(p, clock_edge)) begin
            quarantine(p, clock_edge, 1);
          end else if (!beat_now[other.port] && timer_window_open(other.port, clock_edge)) begin
            quarantine(other.port, clock_edge, 1);
          end else begin
            bench_error($sformatf("pair of %s out of step: port %0d beat %0d, port %0d beat %0d", copy.job.name(),
                                  p, copy.beats, other.port, other.beats));
            copy.partner = null;
            other.partner = null;
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Digests
    // ------------------------------------------------------------------------

    function void digest(int port, bit [6:0] slot_field, bit [63:0] data, longint clock_edge);
      copy_record copy;
      int found = -1;
      for (int i = 0; i < active[port].size(); i++) begin
        if (active[port][i].job.slot == slot_field[5:0] && active[port][i].epoch == slot_field[6]) begin
          found = i;
        end
      end
      if (quarantined[port]) begin
        bench_note($sformatf("late digest from quarantined port %0d discarded", port));
        discard(port, clock_edge);
        return;
      end
      if (found < 0 || !active[port][found].fed) begin
        bench_note($sformatf("digest from port %0d for slot %0d epoch %0d discarded, port quarantined", port,
                             slot_field[5:0], slot_field[6]));
        discard(port, clock_edge);
        quarantine(port, clock_edge + DISCARD_LAG, 0);
        return;
      end
      copy = active[port][found];
      active[port].delete(found);
      bench_note($sformatf("port %0d digest %016h for %s", port, data, copy.job.name()));
      copy.returned = 1;
      timer_restart[port] = clock_edge;
      take_digest(copy, data, clock_edge);
    endfunction

    function void discard(int port, longint clock_edge);
      discards_seen++;
      log_event(EVENT_DIGEST_DISCARDED, clock_edge);
      log_count(COUNT_DISCARDED, clock_edge);
    endfunction

    function void take_digest(copy_record copy, bit [63:0] data, longint clock_edge);
      job_record job;
      job = copy.job;
      if (copy.role < 0) begin
        return;
      end
      job.role_have[copy.role] = 1;
      job.role_digest[copy.role] = data;
      job.role_port[copy.role] = copy.port;
      evaluate(job, clock_edge);
    endfunction

    function void evaluate(job_record job, longint clock_edge);
      bit [15:0] status;
      if (job.done) begin
        return;
      end
      status = '0;
      status[CPL_REPLAYED] = job.replayed;

      // plain, or sampling given up
      if (!job.pair) begin
        if (job.role_have[job.plain_role]) begin
          complete(job, job.role_digest[job.plain_role], status, clock_edge);
        end
        return;
      end

      status[CPL_SAMPLED] = 1;

      // rerun on a third engine
      if (job.rerun) begin
        if (!job.role_have[2]) begin
          return;
        end
        status[CPL_RERUN] = 1;
        if (job.role_digest[2] == job.role_digest[0]) begin
          blame(job, 1, clock_edge);
          complete(job, job.role_digest[0], status, clock_edge);
        end else if (job.role_digest[2] == job.role_digest[1]) begin
          blame(job, 0, clock_edge);
          complete(job, job.role_digest[1], status, clock_edge);
        end else begin
          status[CPL_UNRESOLVED] = 1;
          unresolved_seen++;
          log_event(EVENT_UNRESOLVED, clock_edge);
          complete(job, job.role_digest[0], status, clock_edge);
        end
        return;
      end

      // compare the pair
      if (!(job.role_have[0] && job.role_have[1])) begin
        return;
      end
      if (job.role_digest[0] == job.role_digest[1]) begin
        complete(job, job.role_digest[0], status, clock_edge);
        return;
      end
      mismatches_seen++;
      log_event(EVENT_MISMATCH, clock_edge);
      log_count(COUNT_MISMATCH, clock_edge);
      if (healthy_count() < 3) begin
        status[CPL_UNRESOLVED] = 1;
        unresolved_seen++;
        log_event(EVENT_UNRESOLVED, clock_edge);
        complete(job, job.role_digest[0], status, clock_edge);
        return;
      end
      job.rerun = 1;
      job.role_needed[2] = 1;
      job.need_edge = clock_edge;
      reruns_seen++;
    endfunction

    // The engine that disagreed is quarantined, unless it has been released
    // since its copy was issued: it was reset in between.
    function void blame(job_record job, int role, longint clock_edge);
      int port;
      port = job.role_port[role];
      if (port < 0 || job.role_copy[role] == null) begin
        return;
      end
      if (job.role_copy[role].releases != releases[port]) begin
        bench_note($sformatf("%s disagrees with port %0d, released since; no quarantine", job.name(), port));
        return;
      end
      deferred_port.push_back(port);
      deferred_edge.push_back(clock_edge + BLAME_LAG);
    endfunction

    function void complete(job_record job, bit [63:0] value, bit [15:0] status, longint clock_edge);
      job.done = 1;
      job.done_edge = clock_edge;
      job.digest = value;
      job.status = status;
      bench_note($sformatf("%s done, status %04h digest %016h", job.name(), status, value));
    endfunction

    // ------------------------------------------------------------------------
    // Quarantine and release
    // ------------------------------------------------------------------------

    // A digest taken at the same edge as the one that causes a quarantine
    // is judged before the quarantine acts.
    function void begin_digests();
      deferring = 1;
    endfunction

    function void end_digests();
      deferring = 0;
    endfunction

    // quarantines whose edge has come, after the digests of the cycle
    function void apply_deferred(longint clock_edge);
      int     due_port [$];
      longint due_edge [$];

      // taken out first, because each quarantine drops its port's entries
      for (int i = 0; i < deferred_port.size(); i++) begin
        if (deferred_edge[i] <= clock_edge) begin
          due_port.push_back(deferred_port[i]);
          due_edge.push_back(deferred_edge[i]);
          deferred_port.delete(i);
          deferred_edge.delete(i);
          i--;
        end
      end
      foreach (due_port[i]) begin
        quarantine(due_port[i], due_edge[i], 0);
      end
    endfunction

    function void quarantine(int port, longint clock_edge, bit by_timer);
      copy_record lost [$];
      if (port < 0 || quarantined[port]) begin
        return;
      end
      if (deferring && !by_timer) begin
        deferred_port.push_back(port);
        deferred_edge.push_back(clock_edge);
        return;
      end
      for (int i = 0; i < deferred_port.size(); i++) begin
        if (deferred_port[i] == port) begin
          deferred_port.delete(i);
          deferred_edge.delete(i);
          i--;
        end
      end
      bench_note($sformatf("port %0d quarantined%s", port, by_timer ? " by its progress timer" : ""));
      quarantined[port] = 1;
      quarantine_edge[port] = clock_edge;
      last_quarantine[port] = clock_edge;
      quarantines_seen++;
      if (by_timer) begin
        timeouts_seen++;
        status_log[EVENT_PROGRESS_TIMEOUT].add(clock_edge - PROGRESS_SLACK, clock_edge + EVENT_SETTLE);
        status_log[EVENT_QUARANTINE].add(clock_edge - PROGRESS_SLACK, clock_edge + EVENT_SETTLE);
        quarantine_bits[port].set(1, clock_edge - PROGRESS_SLACK, clock_edge + EVENT_SETTLE);
      end else begin
        log_event(EVENT_QUARANTINE, clock_edge);
        quarantine_bits[port].set(1, clock_edge, clock_edge + EVENT_SETTLE);
      end
      lost = active[port];
      active[port].delete();
      foreach (lost[i]) begin
        lost[i].lost = 1;
        lose_copy(lost[i], clock_edge);
      end
    endfunction

    function void lose_copy(copy_record copy, longint clock_edge);
      job_record job;
      job = copy.job;
      if (copy.role < 0 || job.done) begin
        return;
      end
      job.role_needed[copy.role] = 1;
      job.need_edge = clock_edge;
      job.role_copy[copy.role] = null;
      check_giveup(job, clock_edge);
    endfunction

    // ports a needed copy must avoid: the survivor for a pair half, both
    // engines of the compare for a rerun
    function bit [7:0] excluded_ports(job_record job, int role);
      bit [7:0] ports = '0;
      if (role == 2) begin
        for (int r = 0; r < 2; r++) begin
          if (job.role_port[r] >= 0) begin
            ports[job.role_port[r]] = 1;
          end
        end
      end else if (job.pair) begin
        if (job.role_port[1 - role] >= 0) begin
          ports[job.role_port[1 - role]] = 1;
        end
        if (job.role_copy[1 - role] != null) begin
          ports[job.role_copy[1 - role].port] = 1;
        end
      end
      return ports;
    endfunction

    // A copy that only excluded engines could take is given up, at the
    // block's own moment, so from here on either outcome is allowed.
    function void check_giveup(job_record job, longint clock_edge);
      int role;
      bit [7:0] healthy;
      role = needed_role(job);
      if (role < 0 || job.giveup_possible || job.done || (role < 2 && !job.pair)) begin
        return;
      end
      for (int p = 0; p < PORTS; p++) begin
        healthy[p] = !quarantined[p];
      end
      if (healthy != 0 && (healthy & ~excluded_ports(job, role)) == 0) begin
        job.giveup_possible = 1;
        job.giveup_edge = clock_edge;
        bench_note($sformatf("%s may give up its copy %0d", job.name(), role));
        status_log[role == 2 ? EVENT_UNRESOLVED : EVENT_SAMPLING_SUSPENDED].add_maybe(clock_edge, clock_edge + 1000000);
      end
    endfunction

    // the block completed a job whose copy could not be placed
    function void apply_giveup(job_record job, longint clock_edge);
      bit [15:0] status;
      int role;
      role = needed_role(job);
      status = '0;
      status[CPL_REPLAYED] = job.replayed;
      if (role == 2) begin
        status[CPL_SAMPLED] = 1;
        status[CPL_RERUN] = 1;
        status[CPL_UNRESOLVED] = 1;
        unresolved_seen++;
        status_log[EVENT_UNRESOLVED].add(job.giveup_edge, clock_edge);
        job.role_needed[2] = 0;
        complete(job, job.role_digest[0], status, clock_edge);
      end else if (job.role_have[1 - role]) begin
        job.pair = 0;
        job.plain_role = 1 - role;
        job.role_needed[role] = 0;
        job.suspended = 1;
        suspensions_seen++;
        status_log[EVENT_SAMPLING_SUSPENDED].add(job.giveup_edge, clock_edge);
        complete(job, job.role_digest[1 - role], status, clock_edge);
      end
    endfunction

    function void schedule_release(int port, longint clock_edge);
      release_port.push_back(port);
      release_edge.push_back(clock_edge);
    endfunction

    // kind 0 SAMPLE_RATE, 1 PROGRESS_LIMIT
    function void schedule_config(int kind, int value, longint clock_edge);
      config_kind.push_back(kind);
      config_value.push_back(value);
      config_edge.push_back(clock_edge);
    endfunction

    function int start_group_of(int unsigned uid);
      foreach (in_block[i]) begin
        if (in_block[i].uid == uid) begin
          return in_block[i].start_group;
        end
      end
      return -1;
    endfunction

    function bit uid_in_block(int unsigned uid);
      foreach (in_block[i]) begin
        if (in_block[i].uid == uid) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void apply_release(int port, longint clock_edge);
      if (!quarantined[port]) begin
        return;
      end
      bench_note($sformatf("port %0d released", port));
      quarantined[port] = 0;
      releases[port]++;
      epoch[port] = !epoch[port];
      credit_view[port] = FEED_DEPTH;
      debt[port] = 0;
      timer_restart[port] = clock_edge;
      if (feeding[port] != null) begin
        if (!feeding[port].fed) begin
          feeding[port] = null;
        end
      end
      quarantine_bits[port].set(0, clock_edge, clock_edge);
      epoch_bits[port].set(epoch[port], clock_edge, clock_edge);
      stopped_reported = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Engine credits and progress timers
    // ------------------------------------------------------------------------

    function void credit_pulse(int port, longint clock_edge);
      if (credit_view[port] < FEED_DEPTH) begin
        credit_view[port]++;
        timer_restart[port] = clock_edge;
      end
    endfunction

    function bit owes(int port);
      if (credit_view[port] < FEED_DEPTH) begin
        return 1;
      end
      for (int i = 0; i < active[port].size(); i++) begin
        if (active[port][i].fed) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit timer_window_open(int port, longint clock_edge);
      return !quarantined[port] && debt[port] && progress_limit != 0 && clock_edge >= timer_restart[port] + progress_limit;
    endfunction

    // ------------------------------------------------------------------------
    // Completions
    // ------------------------------------------------------------------------

    function void completion(bit [95:0] data, longint clock_edge);
      job_record job;
      bit [95:0] expected;
      job = oldest();
      if (job == null) begin
        bench_error($sformatf("completion %024h with no job in the block", data));
        return;
      end
      if (!job.done && job.giveup_possible) begin
        apply_giveup(job, clock_edge);
      end
      if (!job.done) begin
        bench_error($sformatf("completion %024h for %s, which is not done", data, job.name()));
      end else begin
        expected = {job.status, job.descriptor[15:0], job.digest};
        if (job.replay_maybe) begin
          expected[80 + CPL_REPLAYED] = data[80 + CPL_REPLAYED];
        end
        if (data !== expected) begin
          bench_error($sformatf("completion of %s is %024h, expected %024h (status %04h tag %04h digest %016h)",
                                job.name(), data, expected, job.status, job.descriptor[15:0], job.digest));
        end
      end
      completions_checked++;
      void'(in_block.pop_front());
      slot_job[job.slot] = null;
      completed_count++;
      log_count(COUNT_COMPLETED, clock_edge);
      jobs_history.set(in_block.size(), clock_edge, clock_edge + EVENT_SETTLE);
      job.completed_edge = clock_edge;
      if (!job.rejected) begin
        free_chunks += job.chunks;
        chunks_history.set(free_chunks, clock_edge, clock_edge + EVENT_SETTLE);
        add_due(clock_edge, job.chunks);
        job.release_target = credits_due_total;
        releasing.push_back(job);
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < active[p].size(); i++) begin
          if (active[p][i].job == job) begin
            bench_error($sformatf("%s completed while port %0d still holds a copy", job.name(), p));
          end
        end
      end
      for (int r = 0; r < 3; r++) begin
        if (job.role_needed[r] && !job.rejected) begin
          bench_error($sformatf("%s completed while a copy still had to be replayed", job.name()));
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Once per cycle, after all handshakes
    // ------------------------------------------------------------------------

    function void end_cycle(longint launch_edge, bit [PORTS-1:0] feed_valid);
      longint sample_edge;
      bit now_debt;
      sample_edge = launch_edge + 1;

      apply_deferred(sample_edge);

      // register actions at their core edge
      while (config_edge.size() != 0 && config_edge[0] <= sample_edge) begin
        if (config_kind[0] == 0) begin
          sample_rate = config_value[0];
        end else begin
          progress_limit = config_value[0];
        end
        void'(config_edge.pop_front());
        void'(config_kind.pop_front());
        void'(config_value.pop_front());
      end
      for (int i = release_edge.size() - 1; i >= 0; i--) begin
        if (release_edge[i] <= sample_edge) begin
          apply_release(release_port[i], release_edge[i]);
          release_edge.delete(i);
          release_port.delete(i);
        end
      end

      // progress timers
      for (int p = 0; p < PORTS; p++) begin
        now_debt = owes(p) && !quarantined[p];
        if (now_debt && !debt[p] && credit_view[p] == FEED_DEPTH) begin
          timer_restart[p] = sample_edge;
        end
        debt[p] = now_debt;
        if (debt[p] && progress_limit != 0 && sample_edge > timer_restart[p] + progress_limit + PROGRESS_SLACK) begin
          quarantine(p, timer_restart[p] + progress_limit + PROGRESS_SLACK, 1);
        end
      end

      // copies that no allowed engine can take
      foreach (in_block[i]) begin
        if (needed_role(in_block[i]) >= 0) begin
          check_giveup(in_block[i], sample_edge);
        end
      end

      // dispatch stops with no healthy engine
      if (healthy_count() == 0 && work_waiting()) begin
        if (!stopped_reported) begin
          log_event(EVENT_DISPATCH_STOPPED, sample_edge);
          stopped_reported = 1;
        end
      end

      check_credit_deadlines(launch_edge);
    endfunction

    // ------------------------------------------------------------------------
    // Register reads
    // ------------------------------------------------------------------------

    function bit status_allows(bit [31:0] value, longint from, longint to, output string why);
      why = "";
      if (value[31:EVENTS] != 0) begin
        why = "reserved bits set";
        return 0;
      end
      for (int e = 0; e < EVENTS; e++) begin
        if (value[e] && status_log[e].high(to) == 0 && !((status_possible_now(to) >> e) & 1)) begin
          why = $sformatf("bit %0d set with no event", e);
          return 0;
        end
        if (!value[e] && status_log[e].low(from) != 0) begin
          why = $sformatf("bit %0d clear after %0d events", e, status_log[e].low(from));
          return 0;
        end
      end
      return 1;
    endfunction

    function bit counter_allows(int counter, bit [31:0] value, longint from, longint to, output string why);
      int low;
      int high;
      low = counter_log[counter].low(from);
      high = counter_log[counter].high(to);
      why = $sformatf("expected %0d to %0d", low, high);
      return value >= low && value <= high;
    endfunction

    function bit quarantine_allows(bit [31:0] value, longint from, longint to, output string why);
      why = "";
      if (value[31:16] != 0) begin
        why = "reserved bits set";
        return 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (value[p] && timer_window_open(p, to)) begin
          continue;
        end
        if (!quarantine_bits[p].allows(value[p], from, to)) begin
          why = $sformatf("engine %0d quarantine bit %0d", p, value[p]);
          return 0;
        end
        if (!epoch_bits[p].allows(value[8 + p], from, to)) begin
          why = $sformatf("engine %0d epoch bit %0d", p, value[8 + p]);
          return 0;
        end
      end
      return 1;
    endfunction

    function bit occupancy_allows(bit [31:0] value, longint from, longint to, output string why);
      why = $sformatf("jobs %0d, free chunks %0d; model has %0d and %0d", value[6:0], value[24:16],
                      jobs_history.current(), chunks_history.current());
      if (value[15:7] != 0 || value[31:25] != 0) begin
        return 0;
      end
      return jobs_history.allows(value[6:0], from, to) && chunks_history.allows(value[24:16], from, to);
    endfunction

    function int status_expected_now(longint clock_edge);
      int value = 0;
      for (int e = 0; e < EVENTS; e++) begin
        if (status_log[e].low(clock_edge) != 0) begin
          value |= 1 << e;
        end
      end
      return value;
    endfunction

    function int status_possible_now(longint clock_edge);
      int value = 0;
      for (int e = 0; e < EVENTS; e++) begin
        if (status_log[e].high(clock_edge) != 0) begin
          value |= 1 << e;
        end
      end

      // a progress timeout that the model has not seen yet
      for (int p = 0; p < PORTS; p++) begin
        if (timer_window_open(p, clock_edge)) begin
          value |= (1 << EVENT_QUARANTINE) | (1 << EVENT_PROGRESS_TIMEOUT);
        end
      end
      return value;
    endfunction

  endclass

endpackage
