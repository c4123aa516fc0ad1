// ============================================================================
// websterite_sch_tb_pkg.sv: bench constants, DMA, engine and AXI4-Lite models
// ============================================================================

package websterite_sch_tb_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // Follows the default of NUM_BANKS in the RTL.
  localparam int NUM_BANKS    = 20;
  localparam int GROUPS       = NUM_BANKS / 4;
  localparam int CAPACITY     = 64 * NUM_BANKS;
  localparam int CHUNKS       = 256;
  localparam int SLOTS        = 64;
  localparam int PORTS        = 8;
  localparam int FEED_DEPTH   = 8;
  localparam int MAX_LENGTH   = 2047;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [11:0] REG_ID                = 12'h000;
  localparam bit [11:0] REG_SAMPLE_RATE       = 12'h004;
  localparam bit [11:0] REG_PROGRESS_LIMIT    = 12'h008;
  localparam bit [11:0] REG_IRQ_ENABLE        = 12'h00C;
  localparam bit [11:0] REG_STATUS            = 12'h010;
  localparam bit [11:0] REG_QUARANTINE        = 12'h014;
  localparam bit [11:0] REG_RELEASE           = 12'h018;
  localparam bit [11:0] REG_JOBS_COMPLETED    = 12'h020;
  localparam bit [11:0] REG_JOBS_SAMPLED      = 12'h024;
  localparam bit [11:0] REG_MISMATCHES        = 12'h028;
  localparam bit [11:0] REG_DIGESTS_DISCARDED = 12'h02C;
  localparam bit [11:0] REG_JOBS_REPLAYED     = 12'h030;
  localparam bit [11:0] REG_OCCUPANCY         = 12'h034;

  localparam bit [31:0] ID_VALUE              = 32'h5753_0001;
  localparam int        SAMPLE_RATE_RESET     = 8;
  localparam int        PROGRESS_LIMIT_RESET  = 4096;
  localparam int        IRQ_ENABLE_RESET      = 8'hFF;

  // STATUS bits
  localparam int EVENT_MISMATCH           = 0;
  localparam int EVENT_QUARANTINE         = 1;
  localparam int EVENT_UNRESOLVED         = 2;
  localparam int EVENT_SAMPLING_SUSPENDED = 3;
  localparam int EVENT_DISPATCH_STOPPED   = 4;
  localparam int EVENT_REJECTED           = 5;
  localparam int EVENT_DIGEST_DISCARDED   = 6;
  localparam int EVENT_PROGRESS_TIMEOUT   = 7;
  localparam int EVENTS                   = 8;

  // counters
  localparam int COUNT_COMPLETED = 0;
  localparam int COUNT_SAMPLED   = 1;
  localparam int COUNT_MISMATCH  = 2;
  localparam int COUNT_DISCARDED = 3;
  localparam int COUNT_REPLAYED  = 4;
  localparam int COUNTERS        = 5;

  // completion status bits, counted from bit 80 of cpl_data
  localparam int CPL_ERROR      = 0;
  localparam int CPL_UNRESOLVED = 1;
  localparam int CPL_SAMPLED    = 2;
  localparam int CPL_RERUN      = 3;
  localparam int CPL_REPLAYED   = 4;

  // ==========================================================================
  // Timing rules of the specification, in core cycles
  // ==========================================================================

  localparam int CREDIT_RETURN_LIMIT = 8;
  localparam int PROGRESS_SLACK      = 4;
  localparam int READ_LATENCY_LIMIT  = 5;

  // A quarantine acts inside the block up to 12 cycles after its cause, which
  // itself follows the causing digest by its judge and compare stages, so the
  // bench allows this many cycles before it insists that the port is silent.
  localparam int QUARANTINE_SETTLE   = 24;

  // A quarantine decided by a compare acts no earlier than 6 edges after
  // the deciding digest's handshake (judge, compare and drain stages of the
  // controller), so the blamed engine's digests up to 5 edges later are
  // judged as from a healthy engine.
  localparam int BLAME_LAG           = 5;

  // A discarded digest is judged 2 edges after its handshake at the
  // earliest, and its quarantine acts 2 edges after that, so digests that
  // its port takes up to 3 edges after it are judged as from a healthy
  // engine.
  localparam int DISCARD_LAG         = 3;

  // Port event to STATUS or counter visibility; the interface gives no figure.
  localparam int EVENT_SETTLE        = 16;

  // ==========================================================================
  // Run state shared with the top
  // ==========================================================================

  longint bench_cycle  = 0;
  int     error_count  = 0;
  int     error_limit  = 20;
  bit     verbose      = 0;

  function automatic void bench_error(string text);
    error_count++;
    if (error_count <= error_limit) begin
      $display("ERROR cycle %0d: %s", bench_cycle, text);
    end
  endfunction

  function automatic void bench_note(string text);
    if (verbose) begin
      $display("note  cycle %0d: %s", bench_cycle, text);
    end
  endfunction

  // ==========================================================================
  // Data of jobs and digests
  // ==========================================================================

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] x;
    x = value;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic bit [63:0] source_word(int unsigned uid, int index);
    return mix64({uid, 32'(index)} ^ 64'h5753_4348_0000_0000);
  endfunction

  function automatic bit [255:0] source_beat(int unsigned uid, int beat);
    bit [255:0] value;
    for (int w = 0; w < 4; w++) begin
      value[64*w +: 64] = source_word(uid, 4 * beat + w);
    end
    return value;
  endfunction

  // The engines' digest: a rotate-xor over header beat 0 without its slot
  // field, header beat 1 and every source word, in order.
  localparam bit [63:0] DIGEST_START = 64'h0D16_E57A_5EED_0001;

  function automatic bit [63:0] digest_step(bit [63:0] state, bit [63:0] value);
    return {state[50:0], state[63:51]} ^ value;
  endfunction

  function automatic bit [63:0] header_value(int index, bit [63:0] beat);
    return (index == 0) ? {beat[63:16], 16'h0000} : beat;
  endfunction

  function automatic bit [63:0] job_digest(int unsigned uid, bit [127:0] descriptor, int length);
    bit [63:0] state;
    state = DIGEST_START;
    state = digest_step(state, {descriptor[63:16], 16'h0000});
    state = digest_step(state, descriptor[127:64]);
    for (int j = 0; j < 4 * length; j++) begin
      state = digest_step(state, source_word(uid, j));
    end
    return state;
  endfunction

  function automatic int chunks_of(int length);
    return (length + GROUPS - 1) / GROUPS;
  endfunction

  function automatic bit length_rejected(int length);
    return (length == 0) || (length > CAPACITY);
  endfunction

  // ==========================================================================
  // Random source
  // ==========================================================================

  // Own generator, so that a run repeats exactly in both simulators.
  class random_source;
    bit [63:0] state;

    function new(longint seed);
      state = mix64(64'(seed) ^ 64'h9E37_79B9_7F4A_7C15);
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function bit [63:0] next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return mix64(state);
    endfunction

    function int below(int count);
      bit [63:0] value;
      if (count <= 1) begin
        return 0;
      end
      value = next64();
      return int'(value[62:0] % 63'(count));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int share);
      return below(100) < share;
    endfunction
  endclass


  // ==========================================================================
  // DMA channel
  // ==========================================================================

  class dma_request;
    int unsigned uid;
    bit [127:0]  descriptor;
    int          length;
  endclass

  class dma_model;
    dma_request   pending [$];
    dma_request   sending [$];
    int           beat_index;
    int           credits;
    int           descriptor_gap;
    int           source_gap;
    bit           paused;
    longint       beats_accepted;
    longint       descriptors_accepted;
    random_source random;

    bit           desc_valid;
    bit [127:0]   desc_data;
    bit           src_valid;
    bit [255:0]   src_data;

    function new(random_source source);
      random = source;
      descriptor_gap = 0;
      source_gap = 0;
      paused = 0;
      beats_accepted = 0;
      descriptors_accepted = 0;
      reset();
    endfunction

    // the channel is reset with the slice
    function void reset();
      pending.delete();
      sending.delete();
      beat_index = 0;
      credits = CHUNKS;
      desc_valid = 0;
      desc_data = '0;
      src_valid = 0;
      src_data = '0;
    endfunction

    function void push(int unsigned uid, bit [127:0] descriptor);
      dma_request request;
      request = new();
      request.uid = uid;
      request.descriptor = descriptor;
      request.length = descriptor[26:16];
      pending.push_back(request);
    endfunction

    function bit busy();
      return pending.size() != 0 || sending.size() != 0 || desc_valid || src_valid;
    endfunction

    function void prepare();
      dma_request request;
      if (!desc_valid && pending.size() != 0 && !paused && !random.percent(descriptor_gap)) begin
        desc_valid = 1;
        desc_data = pending[0].descriptor;
      end
      if (!src_valid && sending.size() != 0 && !random.percent(source_gap)) begin
        request = sending[0];
        if (beat_index % GROUPS != 0 || credits > 0) begin
          src_valid = 1;
          src_data = source_beat(request.uid, beat_index);
        end
      end
    endfunction

    // returns the uid of the accepted descriptor, or 0
    function int unsigned descriptor_handshake(bit ready);
      dma_request request;
      if (!(desc_valid && ready)) begin
        return 0;
      end
      request = pending.pop_front();
      if (request.length != 0) begin
        sending.push_back(request);
      end
      desc_valid = 0;
      descriptors_accepted++;
      return request.uid;
    endfunction

    function bit source_handshake(bit ready);
      if (!(src_valid && ready)) begin
        return 0;
      end
      if (beat_index % GROUPS == 0) begin
        credits--;
      end
      beat_index++;
      if (beat_index == sending[0].length) begin
        void'(sending.pop_front());
        beat_index = 0;
      end
      src_valid = 0;
      beats_accepted++;
      return 1;
    endfunction

    function void credit_return(int chunks);
      credits += chunks;
      if (credits > CHUNKS) begin
        bench_error($sformatf("DMA holds %0d chunk credits, more than %0d", credits, CHUNKS));
        credits = CHUNKS;
      end
    endfunction
  endclass

  // ==========================================================================
  // Compression engine
  // ==========================================================================

  localparam int DRAIN_EVERY   = 0;
  localparam int DRAIN_RANDOM  = 1;
  localparam int DRAIN_MANUAL  = 2;

  localparam int FAULT_NONE    = 0;
  localparam int FAULT_CORRUPT = 1;
  localparam int FAULT_SLOT    = 2;

  class engine_model;
    int           port;
    random_source random;

    // feed buffer
    int           held;
    int           drain_mode;
    int           drain_percent;
    int           manual_credits;
    int           spurious_percent;
    longint       beats_received;
    longint       spurious_sent;

    // frame being received
    bit           in_frame;
    int           position;
    int           frame_beats;
    bit [6:0]     frame_slot;
    bit [63:0]    state;
    int           frame_fault;
    bit [63:0]    frame_pattern;
    int unsigned  frame_uid;

    // digests owed, oldest first
    bit [6:0]     queue_slot [$];
    bit [63:0]    queue_data [$];
    longint       queue_due [$];
    int           queue_fault [$];
    bit [63:0]    queue_pattern [$];
    int unsigned  queue_uid [$];
    int           delay_min;
    int           delay_max;

    // faults
    bit           hung;
    bit           gagged;
    bit           gag_on_fault;
    int           corrupt_pairs;
    bit           hammer;
    longint       hammered;
    bit           late_pending;
    bit [6:0]     late_slot;
    bit [63:0]    late_data;
    bit [6:0]     wrong_slot;
    longint       digests_returned;

    // outputs
    bit           credit;
    bit           dig_valid;
    bit [6:0]     dig_slot;
    bit [63:0]    dig_data;
    int           dig_fault;
    int unsigned  dig_uid;

    function new(int engine, random_source source);
      port = engine;
      random = source;
      drain_mode = DRAIN_EVERY;
      drain_percent = 100;
      spurious_percent = 0;
      delay_min = 2;
      delay_max = 2;
      gag_on_fault = 1;
      hammered = 0;
      beats_received = 0;
      spurious_sent = 0;
      digests_returned = 0;
      reset();
    endfunction

    // reset by the slice reset or by the host before a release
    function void reset();
      held = 0;
      manual_credits = 0;
      in_frame = 0;
      position = 0;
      frame_beats = 0;
      frame_slot = '0;
      state = '0;
      frame_fault = FAULT_NONE;
      frame_pattern = '0;
      frame_uid = 0;
      queue_slot.delete();
      queue_data.delete();
      queue_due.delete();
      queue_fault.delete();
      queue_pattern.delete();
      queue_uid.delete();
      hung = 0;
      gagged = 0;
      corrupt_pairs = 0;
      hammer = 0;
      late_pending = 0;
      late_slot = '0;
      late_data = '0;
      wrong_slot = '0;
      credit = 0;
      dig_valid = 0;
      dig_slot = '0;
      dig_data = '0;
      dig_fault = FAULT_NONE;
      dig_uid = 0;
    endfunction

    // keep the oldest owed digest to send after the next reset
    function bit keep_late_digest();
      if (queue_slot.size() == 0) begin
        return 0;
      end
      late_slot = queue_slot[0];
      late_data = queue_data[0];
      return 1;
    endfunction

    function void send_late_digest();
      late_pending = 1;
    endfunction

    function void receive(bit first, bit last, bit [63:0] data, longint cycle);
      beats_received++;
      held++;
      if (held > FEED_DEPTH) begin
        bench_error($sformatf("engine %0d got a feed beat with its %0d-beat buffer full", port, FEED_DEPTH));
        held = FEED_DEPTH;
      end
      if (first) begin
        in_frame = 1;
        position = 0;
        frame_slot = data[6:0];
        frame_beats = 2 + 4 * int'(data[26:16]);
        state = DIGEST_START;
        frame_fault = FAULT_NONE;
      end
      if (!in_frame) begin
        return;
      end
      state = digest_step(state, (position < 2) ? header_value(position, data) : data);
      position++;
      if (position == frame_beats) begin
        in_frame = 0;
        queue_slot.push_back(frame_slot);
        queue_data.push_back(state);
        queue_due.push_back(cycle + random.range(delay_min, delay_max));
        queue_fault.push_back(frame_fault);
        queue_pattern.push_back(frame_pattern);
        queue_uid.push_back(frame_uid);
      end
    endfunction

    // fault for the digest of the frame now being received
    function void mark_frame(int fault, bit [63:0] pattern, int unsigned uid);
      frame_fault = fault;
      frame_pattern = pattern;
      frame_uid = uid;
    endfunction

    function void prepare(longint cycle);
      credit = 0;
      if (!hung) begin
        if (held > 0) begin
          case (drain_mode)
            DRAIN_EVERY:  credit = 1;
            DRAIN_RANDOM: credit = random.percent(drain_percent);
            default: begin
              if (manual_credits > 0) begin
                credit = 1;
                manual_credits--;
              end
            end
          endcase
          if (credit) begin
            held--;
          end
        end else if (spurious_percent != 0 && random.percent(spurious_percent)) begin
          credit = 1;
          spurious_sent++;
        end
      end

      if (!dig_valid && hammer) begin
        dig_valid = 1;
        dig_slot = 7'(random.below(128));
        dig_data = random.next64();
        dig_fault = FAULT_NONE;
        dig_uid = 0;
        hammered++;
      end else if (!dig_valid && late_pending) begin
        dig_valid = 1;
        dig_slot = late_slot;
        dig_data = late_data;
        dig_fault = FAULT_NONE;
        dig_uid = 0;
        late_pending = 0;
      end else if (!dig_valid && !hung && !gagged && queue_slot.size() != 0 && queue_due[0] <= cycle) begin
        dig_valid = 1;
        dig_slot = queue_slot[0];
        dig_data = queue_data[0];
        dig_fault = queue_fault[0];
        dig_uid = queue_uid[0];
        if (dig_fault == FAULT_CORRUPT) begin
          dig_data = dig_data ^ queue_pattern[0];
        end else if (dig_fault == FAULT_SLOT) begin
          dig_slot = wrong_slot;
        end
        void'(queue_slot.pop_front());
        void'(queue_data.pop_front());
        void'(queue_due.pop_front());
        void'(queue_fault.pop_front());
        void'(queue_pattern.pop_front());
        void'(queue_uid.pop_front());
      end
    endfunction

    function bit digest_handshake(bit ready);
      if (!(dig_valid && ready)) begin
        return 0;
      end
      dig_valid = 0;
      digests_returned++;
      if (dig_fault != FAULT_NONE && gag_on_fault) begin
        gagged = 1;
      end
      return 1;
    endfunction

    function int owed();
      return queue_slot.size() + (dig_valid ? 1 : 0);
    endfunction
  endclass

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_AW_FIRST = 1;
  localparam int ORDER_W_FIRST  = 2;

  class lite_request;
    bit          write;
    bit [11:0]   addr;
    bit [31:0]   data;
    bit [3:0]    strb;
    int          order;
    bit          check;
    bit          aw_done;
    bit          w_done;
    bit          ar_done;
    longint      aw_edge;
    longint      w_edge;
    longint      ar_edge;
    longint      accept_edge;
    longint      response_edge;
    bit          done;
    bit          abandoned;
    bit [31:0]   rdata;
    bit [1:0]    resp;

    function new();
      write = 0;
      addr = '0;
      data = '0;
      strb = 4'hF;
      order = ORDER_TOGETHER;
      check = 1;
      aw_done = 0;
      w_done = 0;
      ar_done = 0;
      aw_edge = 0;
      w_edge = 0;
      ar_edge = 0;
      accept_edge = 0;
      response_edge = 0;
      done = 0;
      abandoned = 0;
      rdata = '0;
      resp = '0;
    endfunction
  endclass

  class lite_master;
    lite_request  writes [$];
    lite_request  reads [$];
    lite_request  write_now;
    lite_request  read_now;
    lite_request  finished [$];
    int           ready_percent;
    random_source random;

    bit           awvalid;
    bit [11:0]    awaddr;
    bit           wvalid;
    bit [31:0]    wdata;
    bit [3:0]     wstrb;
    bit           bready;
    bit           arvalid;
    bit [11:0]    araddr;
    bit           rready;

    bit           b_seen;
    bit           r_seen;
    bit [31:0]    r_held;

    function new(random_source source);
      random = source;
      ready_percent = 100;
      reset();
    endfunction

    // the interconnect is reset with lite_rst_n
    function void reset();
      if (write_now != null) begin
        write_now.abandoned = 1;
        finished.push_back(write_now);
      end
      if (read_now != null) begin
        read_now.abandoned = 1;
        finished.push_back(read_now);
      end
      foreach (writes[i]) begin
        writes[i].abandoned = 1;
        finished.push_back(writes[i]);
      end
      foreach (reads[i]) begin
        reads[i].abandoned = 1;
        finished.push_back(reads[i]);
      end
      writes.delete();
      reads.delete();
      write_now = null;
      read_now = null;
      awvalid = 0;
      awaddr = '0;
      wvalid = 0;
      wdata = '0;
      wstrb = '0;
      bready = 0;
      arvalid = 0;
      araddr = '0;
      rready = 0;
      b_seen = 0;
      r_seen = 0;
      r_held = '0;
    endfunction

    function bit busy();
      return writes.size() != 0 || reads.size() != 0 || write_now != null || read_now != null;
    endfunction

    // decide the channel outputs for the coming lite_clk edge
    function void prepare();
      if (write_now == null && writes.size() != 0) begin
        write_now = writes.pop_front();
      end
      if (read_now == null && reads.size() != 0) begin
        read_now = reads.pop_front();
      end
      awvalid = 0;
      wvalid = 0;
      bready = 0;
      if (write_now != null) begin
        awvalid = !write_now.aw_done && (write_now.order != ORDER_W_FIRST || write_now.w_done);
        wvalid = !write_now.w_done && (write_now.order != ORDER_AW_FIRST || write_now.aw_done);
        awaddr = write_now.addr;
        wdata = write_now.data;
        wstrb = write_now.strb;
        bready = write_now.aw_done && write_now.w_done && random.percent(ready_percent);
      end
      arvalid = 0;
      rready = 0;
      if (read_now != null) begin
        arvalid = !read_now.ar_done;
        araddr = read_now.addr;
        rready = read_now.ar_done && random.percent(ready_percent);
      end
    endfunction

    // handshakes at the coming lite_clk edge
    function void handshake(bit awready, bit wready, bit bvalid, bit [1:0] bresp, bit arready, bit rvalid,
                            bit [31:0] rdata, bit [1:0] rresp, longint clock_edge);
      // write response rules
      if (bvalid) begin
        if (write_now == null) begin
          bench_error("s_axil_bvalid with no write outstanding");
        end else if (!(write_now.aw_done && write_now.w_done)) begin
          bench_error("s_axil_bvalid with no write accepted");
        end
      end
      if (b_seen && !bvalid) begin
        bench_error("s_axil_bvalid dropped before its handshake");
      end
      b_seen = bvalid && !bready;

      // read response rules
      if (rvalid) begin
        if (read_now == null) begin
          bench_error("s_axil_rvalid with no read outstanding");
        end else if (!read_now.ar_done) begin
          bench_error("s_axil_rvalid with no read accepted");
        end
      end
      if (r_seen && !rvalid) begin
        bench_error("s_axil_rvalid dropped before its handshake");
      end
      if (r_seen && rvalid && rdata != r_held) begin
        bench_error("s_axil_rdata changed while waiting for rready");
      end
      r_seen = rvalid && !rready;
      r_held = rdata;

      if (write_now != null) begin
        if (bvalid && bready && write_now.aw_done && write_now.w_done) begin
          write_now.resp = bresp;
          write_now.response_edge = clock_edge;
          write_now.done = 1;
          finished.push_back(write_now);
          write_now = null;
        end else begin
          if (awvalid && awready) begin
            write_now.aw_done = 1;
            write_now.aw_edge = clock_edge;
          end
          if (wvalid && wready) begin
            write_now.w_done = 1;
            write_now.w_edge = clock_edge;
          end
          if (write_now.aw_done && write_now.w_done && write_now.accept_edge == 0) begin
            write_now.accept_edge = (write_now.aw_edge > write_now.w_edge) ? write_now.aw_edge : write_now.w_edge;
          end
        end
      end

      if (read_now != null) begin
        if (rvalid && rready && read_now.ar_done) begin
          read_now.rdata = rdata;
          read_now.resp = rresp;
          read_now.response_edge = clock_edge;
          read_now.done = 1;
          finished.push_back(read_now);
          read_now = null;
        end else if (arvalid && arready) begin
          read_now.ar_done = 1;
          read_now.ar_edge = clock_edge;
        end
      end
    endfunction

    // the write that was accepted at this edge, if any
    function lite_request accepted_write(longint clock_edge);
      if (write_now == null) begin
        return null;
      end
      if (write_now.accept_edge == clock_edge) begin
        return write_now;
      end
      return null;
    endfunction
  endclass

endpackage
