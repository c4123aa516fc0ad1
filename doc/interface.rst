..
   ============================================================================
   interface.rst: ports, protocols and registers of the slice
   ============================================================================

=========================
Websterite-SCH Interface
=========================

1  Design
=========

Websterite-SCH is one slice of the compression accelerator. It accepts job
descriptors and source data from the host DMA, holds the source in a banked
buffer, and streams every job to one of eight compression engines. One job in
N, and every job whose descriptor sets the lockstep flag, is sent to two
engines, and the two digests that they return are compared. A mismatch is
settled by a third engine, the engine that disagrees is quarantined, and its
unfinished jobs are replayed from the buffer. The host can also quarantine an
engine by a register write. Completions leave in the order in which the
descriptors were accepted.

This document specifies what is seen at the ports and in the registers. The
internal organization is described in Websterite-SCH Specification, and the
controller's state machines in Dispatch Controller.

The buffer size is set by the parameter ``NUM_BANKS``, which is 20 in this
design. Every figure below that depends on it is given with
``G = NUM_BANKS / 4``, the number of bank groups, and with its value at 20
banks (G = 5). The block holds 64 jobs and feeds 8 engine ports.

2  Clocks
=========

Two clocks are used, and both come from one source. ``clk`` is the core clock
at 800 MHz (1.25 ns). ``lite_clk`` is made inside the block from ``clk`` by a
clock gate that passes every second pulse, so it runs at 400 MHz with its
rising edges on alternate rising edges of ``clk``. It clocks the AXI4-Lite
port and ``irq``.

The chip's clock controller drives ``lite_phase`` high in every second core
cycle, and the same phase is used by the AXI4-Lite interconnect of the chip.
The block registers ``lite_phase`` at every rising edge of ``clk``. When
``lite_phase`` is sampled high at edge n, ``lite_clk`` rises together with
``clk`` at edge n+1. A testbench that drives the AXI4-Lite port must clock it
on those edges.

Every transfer between the two clocks is a synchronous, single-cycle path.
A register write is accepted at the ``lite_clk`` edge of the later of its
address and data handshakes. That edge is called H, and later edges are
counted in ``clk`` edges from it. A write to a configuration register takes
effect at the next ``lite_clk`` edge, H+2. A write that acts on the core
(``STATUS``, a counter, ``RELEASE`` or ``QUARANTINE_SET``) is taken by the core
exactly once, at the ``clk`` edge that follows, H+3. A ``STATUS`` clear, a
counter clear and a ``RELEASE`` take effect at H+3. ``SAMPLE_RATE`` is a
configuration register that the core reads with each descriptor, so a write
to it also acts on the core at H+3: a descriptor accepted at H+3 or later is
judged under the written values (section 6.3).

A ``QUARANTINE_SET`` bit takes effect one edge later, when it sets the
engine's quarantine request at H+4 (section 7.8). The set joins the three
other causes of a quarantine in the request register, which ignores every
cause for an engine that is already quarantined and merges the causes of one
engine that meet into one quarantine (section 12). Its effect is that request,
and the quarantine itself acts only once the port has drained (section 7.3).
In revisions 1 to 3 a ``RELEASE`` also takes effect one edge later, at H+4
(section 7.6).

In the scan shift mode (``scan_en`` high) the clock gate is held open, so both
clock domains shift on ``clk``. Function is not defined in that mode, and both
resets must be applied before functional operation resumes.

3  Ports
========

Every input enters a flop near its pin before other logic uses it, and every
output leaves a flop. Two handshake inputs are the exceptions. ``cpl_ready``
drives only the load enables of the completion output register, its skid and
the handshake flop, through one gate level, because a ready seen one cycle
late could not keep the valid/ready rule without a repeated record or a
bubble. ``dma_desc_valid`` is combined with the registered ``dma_desc_ready``
into the descriptor handshake, which loads the descriptor's valid flop and
the count of jobs in the block, and the count's next value sets the ready
flop. A valid registered first would leave the count one descriptor behind,
and ready would then have to fall at 63 jobs instead of 64. Both paths run
from the pin within the port's own budget (440 ps and 500 ps), and sign-off
times them with every other port. At SS they keep 317.1 ps and
260.0 ps of setup slack inside the budget (run release-1.0). No path runs
from an input port to an output port without a register. The timing budgets
of the ports are given in Websterite-SCH Specification, section 9. Engine port p (0 to 7) uses bit p of each 8-bit
control bus, bits ``[64p+63:64p]`` of ``feed_data`` and ``dig_data``, and bits
``[7p+6:7p]`` of ``dig_slot``.

3.1  Clock, phase, reset and scan
---------------------------------

The following ports serve the whole block.

============== ===== ===== =====================================================
Port           Dir   Width Function
============== ===== ===== =====================================================
``clk``        in    1     core clock, 800 MHz; 100 MHz in scan shift
``lite_phase`` in    1     high in every second core cycle (section 2)
``rst_n``      in    1     core reset, active low, asynchronous at the port
``lite_rst_n`` in    1     register interface reset, active low, asynchronous
``scan_en``    in    1     scan shift enable; also holds every clock gate open
``scan_in``    in    10    scan chain inputs
``scan_out``   out   10    scan chain outputs
============== ===== ===== =====================================================

3.2  DMA ports
--------------

The DMA ports carry descriptors and source beats into the block and chunk
credits back to the DMA. All are timed on ``clk``.

===================== ===== ===== ===============================================
Port                  Dir   Width Function
===================== ===== ===== ===============================================
``dma_desc_valid``    in    1     descriptor valid
``dma_desc_ready``    out   1     descriptor ready
``dma_desc_data``     in    128   descriptor (section 5.1)
``dma_src_valid``     in    1     source beat valid
``dma_src_ready``     out   1     source beat ready
``dma_src_data``      in    256   source beat, four 64-bit words (section 5.2)
``dma_credit_valid``  out   1     chunk credit return, one-cycle pulse
``dma_credit_chunks`` out   9     number of chunk credits returned in the pulse
===================== ===== ===== ===============================================

3.3  Completion port
--------------------

The completion port returns one 96-bit record per job, timed on ``clk``.

============== ===== ===== =======================================
Port           Dir   Width Function
============== ===== ===== =======================================
``cpl_valid``  out   1     completion valid
``cpl_ready``  in    1     completion ready
``cpl_data``   out   96    completion record (section 5.5)
============== ===== ===== =======================================

3.4  Engine feed ports
----------------------

Each engine port p has one bit of every control bus and 64 bits of the data
bus. All are timed on ``clk``.

=============== ===== ===== ===================================================
Port            Dir   Width Function
=============== ===== ===== ===================================================
``feed_valid``  out   8     one beat on port p in this cycle
``feed_first``  out   8     the beat is header beat 0 of a job
``feed_last``   out   8     the beat is the last source word of a job
``feed_data``   out   512   64-bit beat of each port
``feed_credit`` in    8     one feed credit returned by engine p per cycle high
=============== ===== ===== ===================================================

3.5  Engine digest ports
------------------------

Each engine returns the digest of a job, with the slot and epoch that it
received in the job's header, on the digest ports. All are timed on ``clk``.

============== ===== ===== ======================================================
Port           Dir   Width Function
============== ===== ===== ======================================================
``dig_valid``  in    8     digest valid on port p
``dig_ready``  out   8     digest ready on port p
``dig_data``   in    512   64-bit digest of each port
``dig_slot``   in    56    ``{epoch, slot[5:0]}`` of each port (section 5.4)
============== ===== ===== ======================================================

3.6  Register interface
-----------------------

The register interface is an AXI4-Lite slave with a 12-bit byte address and
32-bit data, timed on ``lite_clk``. It has no protection signals.

======================= ===== ===== ===========================================
Port                    Dir   Width Function
======================= ===== ===== ===========================================
``s_axil_awvalid``      in    1     write address valid
``s_axil_awready``      out   1     write address ready
``s_axil_awaddr``       in    12    write byte address
``s_axil_wvalid``       in    1     write data valid
``s_axil_wready``       out   1     write data ready
``s_axil_wdata``        in    32    write data
``s_axil_wstrb``        in    4     write byte strobes
``s_axil_bvalid``       out   1     write response valid
``s_axil_bready``       in    1     write response ready
``s_axil_bresp``        out   2     write response, always OKAY (0)
``s_axil_arvalid``      in    1     read address valid
``s_axil_arready``      out   1     read address ready
``s_axil_araddr``       in    12    read byte address
``s_axil_rvalid``       out   1     read data valid
``s_axil_rready``       in    1     read data ready
``s_axil_rdata``        out   32    read data
``s_axil_rresp``        out   2     read response, always OKAY (0)
``irq``                 out   1     interrupt, active high, level (section 10.4)
======================= ===== ===== ===========================================

4  Link Protocols
=================

4.1  Valid/ready links
----------------------

The descriptor, source, completion and digest links, and the five channels of
the AXI4-Lite port, use one valid/ready handshake. A transfer takes place at a
rising edge of the link's clock at which valid and ready are both high. Once
the sender has raised valid, it must hold valid and the data unchanged until
the transfer. The sender must not wait for ready before raising valid. The
block's ready and valid outputs are flop outputs and never depend on an input
in the same cycle. The block may hold ready low for any number of cycles,
within the rules below.

``dma_desc_ready`` is high while fewer than 64 jobs are in the block.
``dma_src_ready`` is low while no accepted descriptor is waiting for beats,
and while the next beat starts a chunk and no chunk is free.

4.2  DMA chunk credits
----------------------

A chunk is G source beats (5 beats or 160 bytes at 20 banks), and the buffer
holds 256 chunks. A job of length L beats uses ``ceil(L / G)`` chunks, and every job
starts on a new chunk. The DMA starts with 256 chunk credits after a core
reset. It spends one credit when it sends the first beat of each chunk of a
job (job beats 0, G, 2G and so on) and may send such a beat only while it holds
a credit. Other beats need no credit.

The block returns credits on ``dma_credit_valid`` and ``dma_credit_chunks``.
Each cycle with ``dma_credit_valid`` high returns ``dma_credit_chunks``
credits, which is never 0. Credits become due as follows:

* at H+1 of a job's completion handshake at H, ``ceil(L / G)`` credits;
* for a rejected job (section 6.2), one credit for every G beats discarded and
  one for a final partial group, as the beats are discarded.

Credits that fall due in the same cycle, or while an earlier return is being
sent, are added into one pulse. Every credit is returned within 8 core cycles
after it falls due, and the total returned equals the total spent.

4.3  Feed credits
-----------------

Each feed port has a credit count that starts at 8 after a core reset and
after a release of the engine (section 7.6). Every beat launched on the port,
header beats included, costs one credit, and no beat is launched while the
count is 0. Each cycle in which ``feed_credit[p]`` is high returns one credit.
The count never exceeds 8, and a credit that would take it above 8 is ignored.
A beat and a credit in the same cycle leave the count unchanged. The engine
must accept every beat on ``feed_valid`` and must return one credit for each
beat when it frees the beat's buffer entry.

5  Formats
==========

5.1  Descriptor
---------------

The descriptor fields are as follows.

========== ============================================================
Bits       Field
========== ============================================================
15:0       tag, returned in the completion
26:16      length L in source beats (0 to 2047)
27         lockstep flag, the job is always sampled
28         sampling exemption: with ``SAMPLE_RATE.EXEMPT`` 1 the job is
           not sampled unless bit 27 is set (section 6.3; revisions 6 and
           7, ignored by the others); passed to the engine unchanged
31:29      reserved, passed to the engine unchanged
127:32     engine parameters, passed to the engine unchanged
========== ============================================================

5.2  Source beats and buffer placement
--------------------------------------

Source beats belong to the accepted descriptors in acceptance order. Beat k of
a job carries job words 4k to 4k+3, with word w of the beat in
``dma_src_data[64w+63:64w]``. A job of length L is followed at once by the
first beat of the next job that has a non-zero length.

Each word is stored in one bank row. Beat k of a job is written into bank group
``(s + k) mod G``, word w into bank ``4 * group + w``, at row
``(r + floor(k / G)) mod 256``. The start row r is the first row of the job's
first chunk, which is the next chunk of the ring. The start group s is the
previous accepted job's s plus its length, modulo G, and is 0 after a core
reset. Rejected jobs take no chunk and do not advance s. Every group is
therefore written in turn while beats arrive back to back, whatever the job
lengths.

5.3  Feed stream
----------------

A job is sent to an engine as one frame of ``4L + 2`` beats. The two header
beats carry the descriptor, with the tag replaced by the slot and the port's
epoch. The source words then follow in job word order, word j being word
``j mod 4`` of source beat ``floor(j / 4)``.

============ ===================================================== ==============
Beat         Contents of ``feed_data`` for port p                  Markers
============ ===================================================== ==============
0            [5:0] slot, [6] epoch of port p, [15:7] 0,
             [63:16] descriptor bits 63:16                         ``feed_first``
1            descriptor bits 127:64
2 to 4L+1    source word j = beat number minus 2                   ``feed_last``
                                                                   on 4L+1
============ ===================================================== ==============

Beats of one frame may be separated by idle cycles. A frame sent to a lockstep
pair is launched on both ports in the same cycles. Its beats are equal on both
ports, except for the epoch bit of header beat 0, which is each port's own.

A frame on a port that is quarantined stops at once and does not end with
``feed_last``. No beat is launched on the port after the edge at which the
quarantine acts (section 7.3), and no beat of the stopped frame is launched
after a release. A replayed or rerun copy of a job is always a complete new
frame.

5.4  Digest
-----------

An engine returns one digest per frame it received in full, and may return
the digests of the two jobs it holds in either order. ``dig_data`` of
port p carries the 64-bit digest, and ``dig_slot[7p+6:7p]`` carries
``{epoch, slot[5:0]}`` exactly as they appeared in bits 6:0 of header beat 0.

5.5  Completion record
----------------------

The completion record is laid out as follows.

========== ==============================================================
Bits       Field
========== ==============================================================
63:0       digest (section 8)
79:64      tag from the descriptor
80         error: length rejected
81         unresolved: no two of three digests agreed, too few engines
           were healthy for a rerun, or the rerun copy was given up
82         sampled: a lockstep comparison was made
83         rerun: a third engine was used
84         replayed: at least one copy of the job was replayed
95:85      0
========== ==============================================================

6  Job Flow
===========

6.1  Slots
----------

A descriptor is accepted while fewer than 64 jobs are in the block. Each
accepted descriptor takes the next slot of a ring of 64, so the slot is the
acceptance sequence number modulo 64, starting at 0 after a core reset. The
slot names the job on the feed and digest ports. A job leaves the block at H+1
of its completion handshake at H, and a descriptor can take its slot from H+2.

The tag, buffer start and chunk count of a job are recorded once, in the cycle
in which its descriptor is accepted, and are read no earlier than two cycles
later, at dispatch and at completion. The point within that cycle at which
they are recorded is therefore not seen at the ports.

6.2  Length rejection
---------------------

A descriptor with length 0, or with a length above the capacity of
``64 * NUM_BANKS`` beats (1,280 at 20 banks), is rejected. A rejected job is
accepted, takes a slot but no chunk, is never dispatched or sampled, and sets
``STATUS.REJECTED``. Its L source beats are accepted and discarded (none for
length 0), and the chunk credits for them are returned as given in
section 4.2. It completes in order, once its last beat has been discarded,
with the error bit set and a digest of 0.

6.3  Sampling
-------------

A sampling counter counts the accepted descriptors that are not rejected,
flagged ones included. With ``SAMPLE_RATE`` equal to N and not 0, the
descriptor that brings the count to N or above is sampled and the count
restarts at 0, so the 8th, 16th and later descriptors are sampled at the reset
value. Every descriptor with the lockstep flag set is also sampled. With N
equal to 0 only flagged descriptors are sampled and the counter holds. The
counter is 0 after a core reset, and N is the register's value when the
descriptor is accepted.

Revision 6 adds the host-enabled exemption, ``SAMPLE_RATE.EXEMPT`` (bit 8).
A descriptor is exempt when ``EXEMPT`` is 1 at its acceptance, it is not
rejected, and it has bit 28 set and bit 27 clear. An exempt descriptor is not
sampled, is not counted in ``JOBS_SAMPLED``, and leaves the sampling counter
as it was: the counter neither counts it nor restarts on it, so the next
descriptor that is not exempt is sampled exactly when it would have been had
the exempt one not been sent. A descriptor with bit 27 set is sampled
whatever bit 28 holds, and counts as above. A rejected descriptor is never
sampled or counted, whatever bits 27 and 28 hold. With ``EXEMPT`` 0, bit 28
is ignored, exactly as in revision 5. With N equal to 0 an exempt descriptor
is sampled in no case, as any descriptor without the flag. Bit 28 passes to
the engine unchanged in every case (section 5.3).

``EXEMPT`` and N are taken from the register at the edge at which the
descriptor is accepted, and a write to ``SAMPLE_RATE`` acts on the core at
H+3, the edge that section 2 gives for every write that acts on the core: a
descriptor accepted at H+3 or later is judged under the written values, and
one accepted at H+2 or earlier under the values before the write. A read of
``SAMPLE_RATE`` returns the written value from the ``lite_clk`` edge H+2 on,
as for every configuration register.

6.4  Readiness and dispatch
---------------------------

A job becomes ready when its last beat has been written into its bank, and not
when the beat is accepted. Ready jobs are dispatched strictly oldest first, by
acceptance order, and a job that cannot be dispatched holds back every younger
job. A rerun, or a replay of a copy, has the age of its job, so it goes ahead of
every younger job, new jobs included. Waiting reruns and replays are sent
oldest job first, and within one job the primary copy first, then the shadow,
then the rerun. At most one dispatch is made per cycle.

An engine has room when no frame is being sent to it and it holds fewer than
two jobs. An engine holds a job from the dispatch until its digest is accepted
or the engine is quarantined. A plain job needs one healthy engine with room,
and a sampled job two. Engines are chosen in round-robin order, starting with
the engine after the last one chosen (engine 0 first after a core reset), among
the healthy engines with room. A sampled job takes the first two found, and
the second of them counts as the last one chosen.

6.5  Lockstep pairs
-------------------

The frame of a sampled job is sent to both engines of its pair, and a beat is
launched only when both ports hold a credit. If one engine of the pair is
quarantined while its frame is being sent, the frame goes on to the other port
alone from the next beat. The handling of its digest is given in section 7.4.

7  Digests and Faults
=====================

7.1  Digest acceptance
----------------------

A digest on port p is accepted when its ``{epoch, slot}`` names a job that was
dispatched to engine p, whose frame was sent to the end (its last beat
launched at or before edge H+k, for a digest taken at edge H that waits k
cycles to be judged, section 10.5), and whose digest from engine p has not yet
been accepted. The epoch must equal the port's current epoch. Any other digest
is discarded, counted in ``DIGESTS_DISCARDED``, sets
``STATUS.DIGEST_DISCARDED`` and quarantines engine p. A digest from an engine
that is already quarantined is discarded, counted and sets
``STATUS.DIGEST_DISCARDED``, with no further effect.
``dig_ready`` keeps working on a quarantined port. While a quarantine of the
engine is pending (section 7.3), ``dig_ready`` of its port is low.

The digest of a plain job is its result. For a sampled job, the digest of the
lower-numbered engine of the pair is the primary and that of the higher-numbered
engine the shadow, whatever the order of arrival. When both are in, they are
compared.

7.2  Compare and rerun
----------------------

Equal digests give the job's result. Unequal digests count in ``MISMATCHES``,
set ``STATUS.MISMATCH``, and send the job to a third healthy engine, which is
neither engine of the pair. When the third digest arrives, the digest that
equals it is the result. The engine whose digest differs is quarantined only
if it is not already quarantined and has not been released since its copy of
the job was dispatched, that is, if its epoch is unchanged. An engine that the
host has reset and released in between is not blamed again. If the third
digest equals neither, the job completes unresolved and no engine is
quarantined. If fewer than three engines are healthy when the mismatch is
found, the job completes unresolved at once. An unresolved job sets
``STATUS.UNRESOLVED`` and carries the primary digest.

7.3  Quarantine and replay
--------------------------

An engine is quarantined by a compare (section 7.2), by a discarded digest
(section 7.1), by its progress timer (section 7.5) or by the host through
``QUARANTINE_SET`` (section 7.8). The judgement, timer expiry or register
write that causes it happens at the cause edge. No copy is dispatched to the
engine after the cause edge, and the port's ``dig_ready`` is low from the edge
after the cause until the edge after the quarantine acts. The quarantine acts
once every digest already taken on the port has been judged: 2 edges after
the cause when no digest of the engine is waiting in the block, and 20 edges
after it at most.
Every digest taken on the port before the quarantine acts is judged as from a
healthy engine, and every later one as from a quarantined engine.

When the quarantine acts, the engine's bit of ``QUARANTINE`` is set, the port
launches no further beat, and ``STATUS.QUARANTINE`` is set one edge later
(section 10.5). Every job that the engine holds and whose digest from it has
not been accepted is replayed, or given up as below. A replay sends a new
frame to a healthy engine chosen as in section 6.4, and counts in
``JOBS_REPLAYED`` and sets the replayed bit of the job's completion when it is
dispatched. A copy that is given up is not counted. A digest accepted from the
engine before its quarantine stays valid.

A copy dispatched to the engine no later than the cause edge may not have
launched its first beat when the quarantine acts, for example on a port
without credits. It is replayed like any other copy, and counts in
``JOBS_REPLAYED`` and sets the replayed bit, although only the replacement
frame is seen at the ports. A sampled job can thus show a frame on one port
only at first, with its other copy sent later to another engine.

A replay or rerun copy excludes every engine that holds another copy of its
job or whose digest of one was accepted, also after that engine is released:
a rerun copy avoids both engines of the pair, also when it is replayed,
and a replayed pair copy avoids the survivor. When every healthy engine is
excluded and one engine at least is healthy, the copy is given up. A lost pair
copy ends as section 7.4 gives, and a lost rerun copy completes the job
unresolved with the primary digest and sets ``STATUS.UNRESOLVED``. When no
engine is healthy, the copy waits for a release (section 7.7).

A rerun copy is wanted only once both digests of the pair have been accepted,
so it never waits for an engine at the same time as a copy of the pair.

7.4  Quarantine of one engine of a pair
---------------------------------------

When one engine of a pair is quarantined before its digest has been accepted,
the surviving engine keeps its copy, and the comparison stays open. The
missing copy is replayed on a healthy engine other than the survivor, and its
digest takes the place of the quarantined engine's digest in the comparison
(primary or shadow as before). The job then follows section 7.2, and a rerun
uses an engine that is neither the survivor nor the replacement. If the
survivor is the only healthy engine when the missing copy is due, the copy is
given up. The job then completes with the survivor's digest, with neither the
sampled nor the unresolved bit, and with the replayed bit only if a replay
copy was dispatched earlier, and ``STATUS.SAMPLING_SUSPENDED`` is set.

7.5  Progress timer
-------------------

Each engine has a progress timer, counted in core cycles. It runs only while
the engine owes a credit for a beat launched to it (its credit count is below
8) or owes a digest for a job whose frame was sent to the end. It restarts at
0 when such a debt begins and at every credit or digest sampled from the
engine. A debt begins at a launch before which, at the ports, every beat
launched to the engine was credited and every frame sent to it to the end had
its digest taken, however short the gap since the last credit or digest. An
engine whose timer reaches ``PROGRESS_LIMIT`` is quarantined and
``STATUS.PROGRESS_TIMEOUT`` is set. At the ports, ``dig_ready`` of the
engine's port falls no earlier than ``PROGRESS_LIMIT`` and no later than
``PROGRESS_LIMIT + 4`` core cycles after the launch, credit or digest that
last restarted the timer. The cause edge (section 7.3) is the edge before that
fall. A credit or digest sampled at the edge before the cause edge restarts
the timer instead, and one sampled at the cause edge does not.
``PROGRESS_LIMIT`` equal to 0 disables every timer.

An engine of a lockstep pair whose partner has stopped returning credits has
returned its own credits and owes nothing, so its timer does not run, and only
the engine that stopped is quarantined.

7.6  Release and epochs
-----------------------

A quarantine is cleared only by writing 1 to the engine's bit of ``RELEASE``.
The release clears the quarantine, restores the port's credit count to 8 and
toggles the port's epoch bit, so that no digest of a job sent before the
release can be accepted after it. Such a digest is discarded and quarantines
the engine again. The epochs are 0 after a core reset and can be read in
``QUARANTINE``.

The release acts at edge H+3 of its write (section 2). From that edge
``QUARANTINE`` shows the engine as not quarantined and with its new epoch, and
a dispatch at H+5 or later (the dispatch edge of section 7.8) can choose it.
The credit count is 8 from edge H+4, before the port can launch the first beat
of a new frame. A digest taken on the port at or before H+3 is judged as from
a quarantined engine: it is discarded, counted and sets
``STATUS.DIGEST_DISCARDED``, with no further effect. A digest taken at H+4 or
later is judged as from a healthy engine under the new epoch.

Up to and including H+3 no cause quarantines the engine again. Its digests
taken by then are discarded without quarantining it, its progress timer does
not run, a ``QUARANTINE_SET`` bit for it has no effect and a rerun does not
blame it. A discarded digest, a progress timeout or a ``QUARANTINE_SET`` bit
whose cause edge (section 7.3) is H+4 or later quarantines it again. A rerun
does not blame it after the release either, because its epoch has changed
(section 7.2), except after two releases as given below.

Writing 1 for an engine whose quarantine has not acted before H+3 has no
effect. This covers an engine that works, one whose quarantine is requested
and still pending, and one whose quarantine acts at H+3 itself. The credit
count, the epoch and ``QUARANTINE`` stay as they are, and no ``STATUS`` bit is
set. The host writes ``RELEASE`` again once ``QUARANTINE`` shows the engine.

In revisions 1 to 3 the release acts one edge later. The quarantine clears and
the epoch toggles at H+4, the credit count is 8 from H+5, and a digest taken
at H+4 is still judged as from a quarantined engine. The rules above hold
there with H+4 in place of H+3.

The epoch is one bit, so it tells apart the jobs of one release only. The
host must therefore reset the engine before it releases it, so that no digest
from before the reset reaches the block afterwards. A digest that crossed two
releases would carry the current epoch again and could be matched to a
replayed copy of its slot. For the same reason, an engine that is released
twice while a sampled job whose digest it returned is still in the block has
its old epoch again, and a rerun of that job that finds its digest wrong
quarantines it once more (section 7.2). No result is affected, and the host
releases the engine again. ``QUARANTINE_SET`` makes such double releases
possible without a second fault.

7.7  Too few healthy engines
----------------------------

An engine is healthy while it is neither quarantined nor has a quarantine
pending. With fewer than two healthy engines, a sampled job is dispatched as a
plain job without the sampled bit, and ``STATUS.SAMPLING_SUSPENDED`` is set.
With no healthy engine, dispatch stops, ``STATUS.DISPATCH_STOPPED`` is set in
every cycle in which a ready job or a copy waits, and dispatch resumes after a
release. The counts of healthy engines that decide sampling (this section)
and a rerun (section 7.2) are taken one cycle late, so a quarantine or release
can move such a decision by one cycle.

7.8  Quarantine set by the host
-------------------------------

The host takes engine p out of service by writing 1 to bit p of
``QUARANTINE_SET``, for example for an engine that was fused off at test or
that another part of the chip reports as faulty. Let H be the edge at which
the write is accepted (section 2). The core takes the write at edge H+3. If
engine p is then neither quarantined nor has a quarantine pending, its
quarantine request is set at edge H+4, which is the cause edge of
section 7.3. Otherwise the bit has no effect, and it is not remembered, so it
does not act after a later release. A 0 bit has no effect. The bits of one
write that take effect all have the same cause edge.

From the cause edge on, the quarantine follows section 7.3 as for any other
cause. No copy is dispatched to the engine after H+4, and a digest taken on
its port at or before H+5 is judged as from a healthy engine. The quarantine
acts at H+6 when no digest of the engine is waiting in the block, and at H+24
at the latest. Its copies are then replayed, ``QUARANTINE`` and
``STATUS.QUARANTINE`` are set as section 10.5 gives, and a release clears it
(section 7.6). The write sets no other ``STATUS`` bit, and no counter counts
it. The replays that follow it count in ``JOBS_REPLAYED``.

The replay of a plain job can be checked at the ports. Engine p is sending the
frame of a plain job and holds no other job, no digest of it is waiting in the
block, no other copy is pending, and from H+6 on another engine is healthy,
has room and holds at least one feed credit. The quarantine then acts at
Q = H+6, and the copy becomes pending at the same edge. The controller finds
it at Q+1, claims it at Q+2, dispatches it at Q+3 and hands it to the other
port at Q+4. That port registers the address of header beat 0 at Q+5, the
crossbar selects the beat at Q+6 and registers it at Q+7, and the port's feed
register takes it at Q+8. The new frame's header beat 0 is therefore on
``feed_data`` with ``feed_valid`` and ``feed_first`` high after edge H+14 on
the other port, and a testbench may take H+14 as the bound. The frame is
complete, the job completes in its order with its true digest and the
replayed bit, and ``JOBS_REPLAYED`` counts one. With digests of engine p
waiting, Q moves by up to 18 edges, and the bound becomes H+32.

8  Completion
=============

A job is done when its result is known: a plain job when its digest is
accepted, a sampled job when its comparison or rerun is settled, and a
rejected job when its last beat is discarded. Completions leave on ``cpl_`` in
acceptance order, one record per job, and a done job waits for every older
job. The record's digest is the result of section 7, the primary digest for an
unresolved job, and 0 for a rejected one.

At H+1 of the completion handshake the job's slot and chunks are freed, their
credits fall due (section 4.2), and ``JOBS_COMPLETED`` counts. A job's
chunks are never freed while any copy of it is still being sent or replayed.

``cpl_ready`` may change in any cycle. It goes only into the load enables of
the completion output register and its one-record skid (section 3), so
``cpl_valid`` and ``cpl_data`` hold until the transfer and no record is lost
or repeated. With ``cpl_ready`` held high, the port gives at most two records
in every three cycles.

9  Performance and Read Latency
===============================

Full load is one source beat (32 bytes) accepted in every cycle, with
``SAMPLE_RATE`` 8, no flagged jobs, and job lengths drawn evenly from 8 to 128
beats. Under full load the DMA sends a beat in every cycle in which it holds
the credit it needs, and every engine returns a credit in every cycle in which
it owes one. The figure ``source_bytes_per_cycle`` is the number of source
bytes accepted on ``dma_src`` divided by the number of cycles, over at least
8,192 cycles of steady state. It must be at least 32. The workload run
measures it.

The figure ``read_latency_cycles`` is measured at the ports. Port p is sending
a frame, its credit count is 0 and it has more source words to send. The
engine then returns one credit. Edge 0 is the ``clk`` edge at which the block
samples that ``feed_credit[p]`` pulse, and the latency is the number of the
``clk`` edge after which the released word is on ``feed_data`` with
``feed_valid[p]`` high. No other port may request the word's bank in the same
cycle, and no write may fall in the bank's group. The latency must be at most 5
cycles for every bank and every port, and the design gives 4. The latency run
measures the largest value over every bank and port.

10  Registers
=============

10.1  Access rules
------------------

Registers are 32 bits wide at word-aligned byte addresses, and address bits
1:0 are ignored. Byte lanes whose ``wstrb`` bit is 0 are not written. A read
of an unmapped address returns 0, a write to an unmapped or read-only address
is ignored, and every response is OKAY. The write address and write data may
arrive in either order or together. At most one write and one read are
outstanding, and the B and R responses are held until they are taken.
Configuration registers live in the ``lite_clk`` domain. ``STATUS``,
``QUARANTINE``, ``OCCUPANCY`` and the counters live in the core and are
cleared by a core reset.

10.2  Register map
------------------

The registers are listed below. Access types are RO (read only), RW
(read-write), W1C (write 1 to clear), WO (write only, reads 0) and RC (read
only, any write with a strobe set clears the whole register).

====== ===================== ====== ============= ==========================================
Offset Name                  Access Reset         Contents
====== ===================== ====== ============= ==========================================
0x000  ``ID``                RO     0x5753_0007   block identifier and version
0x004  ``SAMPLE_RATE``       RW     0x0000_0008   [7:0] N, 0 samples flagged jobs only;
                                                  [8] ``EXEMPT``, 1 lets bit 28 of a
                                                  descriptor exempt it from sampling
                                                  (revision 6, section 6.3)
0x008  ``PROGRESS_LIMIT``    RW     0x0000_1000   [19:0] limit in core cycles, 0 disables
0x00C  ``IRQ_ENABLE``        RW     0x0000_00FF   [7:0] mask of ``STATUS``
0x010  ``STATUS``            W1C    0x0000_0000   [7:0] sticky events (section 10.3)
0x014  ``QUARANTINE``        RO     0x0000_0000   [7:0] quarantined engines, [15:8] epochs
0x018  ``RELEASE``           WO     0x0000_0000   [7:0] write 1 to release engine p
0x01C  ``QUARANTINE_SET``    WO     0x0000_0000   [7:0] write 1 to quarantine engine p
0x020  ``JOBS_COMPLETED``    RC     0x0000_0000   completion handshakes
0x024  ``JOBS_SAMPLED``      RC     0x0000_0000   descriptors sampled at acceptance
0x028  ``MISMATCHES``        RC     0x0000_0000   comparisons with unequal digests
0x02C  ``DIGESTS_DISCARDED`` RC     0x0000_0000   digests discarded
0x030  ``JOBS_REPLAYED``     RC     0x0000_0000   copies of jobs replayed
0x034  ``OCCUPANCY``         RO     0x0100_0000   [6:0] jobs in block, [24:16] free chunks
====== ===================== ====== ============= ==========================================

Unlisted bits read 0. The counters are 32 bits wide, count every event even
when several fall in one cycle, and wrap at 2\ :sup:`32`.

This document describes revisions 4 to 8 of the slice. Revisions 4 and 5
behave alike at every port and register but ``ID``; revision 5 gates its
memory clocks to draw less power. Revision 6 is revision 5 with the sampling
exemption of section 6.3 (``SAMPLE_RATE.EXEMPT`` and descriptor bit 28), and
is otherwise revision 5's, cycle for cycle at the ports. Revision 7 is
revision 6, and revision 8 is revision 4, each with two mends: waiting
replays and reruns leave in the order of section 6.4, and the progress timer
runs only on the debt that the ports show and restarts at every launch that
begins one (section 7.5). Where revisions 1 to 6 differ from those two rules,
the table says so. The reset value in the register map above is revision 7's.
The ``ID`` of each revision and its difference from revision 4 are listed
below.

======== ============= =======================================================
Revision ``ID``        Difference from revision 4
======== ============= =======================================================
8        0x5753_0008   the two mends of revision 7; the 1 GHz grade
7        0x5753_0007   as revision 6, and the two mends. In revisions 1 to
                       6 a replay or rerun that waits for an engine holds
                       back a copy that becomes pending after it, even of an
                       older job or the primary of its own job, until it
                       leaves. Their progress timer runs on while the
                       engine's last credit or digest waits to be counted
                       or judged, so a launch within a few cycles of it
                       does not restart the timer, and an engine that owes
                       nothing at the ports can time out
6        0x5753_0006   as revision 5, and ``SAMPLE_RATE.EXEMPT`` (bit 8):
                       with it 1, a descriptor with bit 28 set and bit 27
                       clear is not sampled (section 6.3). In the other
                       revisions bit 8 reads 0, a write to it is ignored,
                       and bit 28 has no effect
5        0x5753_0005   none at the ports; the source bank and table memory
                       clocks run only in cycles that use them
4        0x5753_0004   none
3        0x5753_0003   the function of revision 2, in which a ``RELEASE``
                       acts one edge later, at H+4 (section 7.6)
2        0x5753_0002   as revision 3
1        0x5753_0001   as revision 2, and no ``QUARANTINE_SET``: offset 0x01C
                       is unmapped, so it reads 0 and a write to it is ignored
======== ============= =======================================================

Revision 1 is releases 1.0 and 1.1. A driver uses ``QUARANTINE_SET`` only
after it has read 0x5753_0002 or a later revision in ``ID``.

``ID`` is read as three fields: 0x5753 in bits [31:16], the bank count in
bits [15:8] and the revision in bits [7:0]. A bank count of 0 stands for the
20 banks of revisions 1 to 8. The derivative ``websterite_sch_b16`` has 16
banks and reads 0x5753_1008, with revision 8's function (0x5753_1004 with
revision 4's before it). From the bank count
B a driver takes the chunk size G = B / 4 beats (section 4.2) and the buffer
capacity of 256 chunks, 64B beats. The DMA's credits after reset and the
``OCCUPANCY`` reset value count chunks, so they are the same at both bank
counts.

======== ============= ======= ========== ==================
Slice    ``ID``        Banks   Chunk (G)  Buffer
======== ============= ======= ========== ==================
20-bank  0x5753_0007   20      5 beats    1,280 beats, 40 KB
         (0x5753_0008
         at 1 GHz)
b16      0x5753_1008   16      4 beats    1,024 beats, 32 KB
======== ============= ======= ========== ==================

10.3  STATUS bits
-----------------

Each ``STATUS`` bit is set by its event and stays set until the host writes 1
to it. The events are as follows.

=== ======================= ====================================================
Bit Name                    Set when
=== ======================= ====================================================
0   ``MISMATCH``            a comparison finds unequal digests
1   ``QUARANTINE``          an engine is quarantined, for any cause
2   ``UNRESOLVED``          a job is found unresolved
3   ``SAMPLING_SUSPENDED``  a sampled job runs or completes without comparison
4   ``DISPATCH_STOPPED``    a ready job waits because no engine is healthy
5   ``REJECTED``            a descriptor is rejected for its length
6   ``DIGEST_DISCARDED``    a digest is discarded
7   ``PROGRESS_TIMEOUT``    a progress timer quarantines an engine
=== ======================= ====================================================

10.4  Interrupt
---------------

``irq`` is a ``lite_clk`` flop that holds the OR of ``STATUS & IRQ_ENABLE``.
It follows a change of either register at the next ``lite_clk`` edge, and it
stays high until the host has cleared every enabled bit that is set. A
one-cycle core event is never lost, because it is held in ``STATUS``.

10.5  Event timing
------------------

An event reaches ``STATUS`` and its counter, and a register write the state
that it changes, at a fixed edge after the port transfer that causes it. The
edges are listed below for a transfer at edge H, with no other digest waiting
in the block. The block judges one digest per
cycle, taking the ports in round-robin order (section 12), so a digest that
meets others is judged later and every figure that follows from it moves by
the same number of edges. A copy that is given up (section 7.3) takes one of
those cycles in place of a digest. A register read then returns the new value
from the next ``lite_clk`` edge that samples it.

================================ ============================================ =======
Transfer at edge H               Effect                                       Edge
================================ ============================================ =======
descriptor, length rejected      ``STATUS.REJECTED`` set                      H+3
descriptor, sampled              ``JOBS_SAMPLED`` counts                      H+3
``SAMPLE_RATE`` write            first descriptor accepted under the written  H+3
                                 N and ``EXEMPT`` (section 6.3)
completion                       ``JOBS_COMPLETED`` counts                    H+1
digest discarded                 ``STATUS.DIGEST_DISCARDED`` set,             H+3
                                 ``DIGESTS_DISCARDED`` counts
digest discarded                 quarantine acts (section 7.3)                H+4
second digest of a pair, unequal ``STATUS.MISMATCH`` set, ``MISMATCHES``      H+5
                                 counts
rerun digest that blames an      quarantine acts                              H+6
engine
``STATUS`` write, bit b set      ``STATUS`` bit b cleared                     H+3
write to a counter               counter cleared                              H+3
``RELEASE`` write, bit p set,    quarantine of engine p cleared and its       H+3
engine p quarantined             epoch toggled (``QUARANTINE``)
``RELEASE`` write, as above      last edge at which a digest taken on port p  H+3
                                 is judged as from a quarantined engine
``RELEASE`` write, as above      credit count of port p at 8, first edge at   H+4
                                 which a digest taken on port p is judged
                                 under the new epoch
``RELEASE`` write, as above      first dispatch edge (section 7.8) that can   H+5
                                 choose engine p
``QUARANTINE_SET`` write, bit p  quarantine request of engine p set (cause    H+4
set                              edge, section 7.8)
``QUARANTINE_SET`` write, bit p  quarantine of engine p acts                  H+6
set, no digest of p waiting
any quarantine acting at edge Q  ``STATUS.QUARANTINE`` set                    Q+1
================================ ============================================ =======

A ``RELEASE`` write acts at the edge at which the core takes it, H+3
(section 2). In revisions 1 to 3 each ``RELEASE`` row is one edge later. A
``QUARANTINE_SET`` write crosses from ``lite_clk`` to ``clk`` in the same way,
and its request is set one edge after the core takes it. ``QUARANTINE`` shows
the engine from the edge at which the quarantine acts, H+6 here, and
``STATUS.QUARANTINE`` from H+7.

These are the edges that the same-cycle cases of section 12 refer to.

11  Resets
==========

11.1  Core reset
----------------

``rst_n`` resets the core: every job, chunk, credit count, epoch, quarantine,
``STATUS`` bit and counter. After it the DMA holds 256 chunk credits, every
feed port 8 feed credits, and every epoch is 0. The configuration registers
are not affected. The chip asserts ``rst_n`` together with the resets of the
slice's DMA channel and its eight engines, because the block cannot learn what
they still hold.

``rst_n`` is sampled by ``clk``. Let E0 be the first ``clk`` edge at which it
is sampled low and E1 the first at which it is sampled high again. Because the
input is asynchronous, a change close to an edge may be seen one edge later.
The port behaviour is as follows.

===================================================== =========================
Behaviour                                             ``clk`` edges
===================================================== =========================
last transfer on a core port before the reset         E0+3
core ports hold every ready and valid output low,     after E0+3 until after
and ``dma_credit_valid`` low                          E1+3
core logic in reset                                   E0+4 to E1+3
AXI4-Lite ``awready``, ``wready``, ``arready`` low    after the first
                                                      ``lite_clk`` edge at or
                                                      after E0+2 until after
                                                      the first at or after
                                                      E1+2
first transfer possible on a core port                E1+4
===================================================== =========================

No port accepts a transfer while the logic behind it is in reset. A
transfer accepted at E0+3 or earlier is dropped with everything else the
reset clears. The DMA channel and the engines must launch no transfer after
edge E0+8 until the block is out of reset, which their own resets ensure.

A register access already accepted when the core reset begins is completed on
the AXI4-Lite port. A write to a core register in it may be lost, and a read
of a core register may return the value before or after the reset. The first
AXI4-Lite transfer after the core reset can be accepted no earlier than
E1+4.

No ``RELEASE`` or ``QUARANTINE_SET`` write acts across a core reset. A
write whose H+3 falls at E0+4 or later is taken by the core in reset and
dropped, and so is the last write that the port can accept before the reset.
Every quarantine, request and epoch is cleared at E0+4, so after the reset
every engine is healthy, with epoch 0 and 8 feed credits. A ``RELEASE`` write
accepted at the first possible edge after the reset, E1+4 or the first
``lite_clk`` edge after it, therefore has no effect (section 7.6). A
``QUARANTINE_SET`` write accepted there acts as section 7.8 gives, with its
cause edge 4 edges after its acceptance.

11.2  Register interface reset
------------------------------

``lite_rst_n`` resets the ``lite_clk`` domain. It abandons any AXI4-Lite
transfer in progress and returns ``SAMPLE_RATE`` (``EXEMPT`` included),
``PROGRESS_LIMIT`` and ``IRQ_ENABLE`` to their reset values. The chip asserts it together with the
reset of the interconnect port that drives the block. Jobs in the core go on,
and ``STATUS``, the counters and the quarantine state are kept. Each
configuration value takes effect where it is next used: ``SAMPLE_RATE`` at the
next descriptor accepted, ``PROGRESS_LIMIT`` at the timers' next comparison.
``SAMPLE_RATE`` returns to its reset value, ``EXEMPT`` 0 included, at the
``lite_clk`` edge F0+3 defined below, so a descriptor accepted at the ``clk``
edge after it or later is judged under N of 8 with ``EXEMPT`` 0.
After the reset, ``irq`` shows the kept ``STATUS`` bits under the reset mask.

``lite_rst_n`` is sampled by ``lite_clk``. Let F0 and F1 be the first
``lite_clk`` edges at which it is sampled low and high, and count further
edges in ``lite_clk`` edges. The AXI4-Lite ready and valid outputs and ``irq``
are low after F0+2 until after F1+2. The last transfer before the reset can
take place at F0+2, the register logic is in reset from F0+3 to F1+2, and the
first transfer after it can take place at F1+3. A write accepted at F0 or
earlier takes effect. One accepted at F0+1 or F0+2 may take effect or be
abandoned, and its response is then not given. This holds for ``RELEASE``
and ``QUARANTINE_SET`` as for every other register, and a write that takes
effect acts at the edges that sections 7.6 and 7.8 give from its acceptance.
Quarantines, requests and epochs in the core are kept. A ``RELEASE`` or
``QUARANTINE_SET`` write accepted at F1+3, the first possible edge, acts as
sections 7.6 and 7.8 give.

11.3  Both resets
-----------------

The two resets may be asserted and released in any order and with any overlap.
Each domain behaves as under its own reset. The AXI4-Lite port accepts a
transfer only when both domains are out of reset.

11.4  Minimum reset lengths
---------------------------

The minimum lengths are given below. The clock of each domain must run
throughout its reset, and for ``lite_rst_n`` this needs ``lite_phase`` to
alternate as in section 2.

============== ========================================= ======================
Reset          Minimum low time                          Core cycles
============== ========================================= ======================
``rst_n``      8 ``clk`` cycles                          8
``lite_rst_n`` 8 ``lite_clk`` cycles                     16
============== ========================================= ======================

A core reset of 8 cycles holds the core logic in reset for at least 7 edges
(E0+4 to E1+3), one edge being lost to the asynchronous sampling. The block
itself needs 2 of them. One edge clears every core flop, and the synchronized
reset must be high across one ``lite_clk`` edge, which takes 2 core cycles,
for the register interface to see it. The length is set by the DMA channel
and the engines, which are reset at the same time through their own
synchronizers. A transfer that one of them launches up to 4 cycles after the
block's logic entered reset (edge E0+8) passes its output flop and the
block's input register and reaches the logic at the 7th edge of the reset,
where it is discarded. Nothing sent before the reset is therefore counted
after it.

The register interface reset follows the same count in ``lite_clk`` cycles.
Of at least 7 edges in reset (F0+3 to F1+2), one clears the register logic,
and the rest cover an interconnect whose reset takes hold up to 4 ``lite_clk``
cycles after the block's. No core logic depends on the register interface
reset.

12  Contention and Ordering
===========================

The table below gives the outcome wherever two requests meet on one address or
resource in one cycle, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests in one cycle
     - Outcome
   * - Two ports read one bank
     - One port wins by round robin among the 8 ports, starting after the last
       winner at that bank. The other retries in the next cycle. A lockstep
       pair makes one request. The beat order on each port is unchanged.
   * - A write and reads on one bank
     - The write takes all four banks of its group for the cycle, and the
       reads retry in the next cycle. A read never meets a write to the same
       row, because a job is dispatched after its last write, and its chunks
       are written again only after its completion.
   * - Two digests of one job
     - Both are accepted, in the same cycle or in successive cycles as
       ``dig_ready`` allows. Primary and shadow are set by engine, so the
       outcome does not depend on the order.
   * - Digests on several ports
     - The block takes one per cycle, in round-robin order over the ports
       starting after the port that it took last (port 0 first after a core
       reset). A port with a digest waiting is therefore taken before any
       other port is taken twice. Each digest is judged on its own, and each
       discarded one is counted.
   * - A digest and the launch of its frame's last beat on the same port
     - A digest taken at the launch edge or later is accepted. One taken k
       edges before it is accepted if it waits k cycles or more to be judged
       (section 10.5), and discarded otherwise.
   * - A completion handshake and a new descriptor that would take the same
       slot
     - The descriptor waits. ``dma_desc_ready`` is low while 64 jobs are in
       the block and rises at H+1 of the handshake at H.
   * - A completion handshake and a source beat that needs a chunk when none
       is free
     - The beat waits. The chunks are freed at H+1 of the handshake at H,
       ``dma_src_ready`` rises at H+1, and the beat can take a freed chunk
       from H+2.
   * - A completion and a rejected job's discard that both return credits
     - The credits are added into one ``dma_credit`` pulse.
   * - A register write and a counter event
     - The clear and the event both act, and the counter reads 1 afterwards.
   * - A ``STATUS`` W1C clear and the event that sets the bit
     - The set wins, and the bit stays 1.
   * - A register read and an event that changes the register
     - The order is free. The read returns the value before or after the
       event.
   * - A read and a write of one register
     - The order is free. The read returns the old or the new value.
   * - A write to ``SAMPLE_RATE`` and an accepted descriptor
     - A descriptor accepted at H+3 or later is judged under the written N
       and ``EXEMPT``, one accepted at H+2 or earlier under the old ones
       (section 6.3). Revisions 1 to 5 left the order free for N, and
       behave the same way.
   * - A quarantine and a dispatch to the same engine
     - The quarantine wins. No dispatch to the engine is made after the cause
       edge. A copy dispatched to it at that edge is replayed on another
       engine once the quarantine acts, and counts as a replay
       (section 7.3).
   * - A quarantine and a digest from the same engine
     - Every digest taken on the port before the quarantine acts is judged as
       from a healthy engine, and the quarantine then replays the jobs that
       remain.
   * - A release and a digest from the same engine
     - A digest taken at or before the edge at which the release acts, H+3 of
       the ``RELEASE`` write, is judged against the state before the release.
       It is discarded, counted and sets ``STATUS.DIGEST_DISCARDED``, with
       no further effect, and the release takes effect. A digest taken at H+4
       or later is judged under the new epoch (section 7.6).
   * - A release and a cause of a quarantine of the same engine: a discarded
       digest, a rerun that blames it, a progress timer expiry or a
       ``QUARANTINE_SET`` bit
     - If the engine is quarantined, no cause acts on it up to and including
       H+3, and the release takes effect. A cause whose cause edge is H+4 or
       later quarantines the engine again, except a rerun, which no longer
       blames it (section 7.6). If the quarantine of the engine has not acted
       before H+3, because it is pending or acts at H+3, the release has no
       effect and the quarantine goes on as section 7.3 gives.
   * - A release of an engine that is not quarantined
     - No effect. The credit count, the epoch and ``QUARANTINE`` stay as they
       are, and no ``STATUS`` bit is set.
   * - A release and a ``feed_credit`` pulse on the same port
     - The credit count becomes 8.
   * - A beat launch and a ``feed_credit`` pulse on the same port
     - The credit count is unchanged.
   * - A credit or digest sampled at the edge before the cause edge of the
       engine's progress timer expiry
     - The timer restarts, and the engine is not quarantined.
   * - A ``QUARANTINE_SET`` bit and a discarded digest, a rerun that blames
       the engine, or a progress timer expiry of the same engine, with one
       cause edge
     - One request is set, and the engine is quarantined once, with one
       ``STATUS.QUARANTINE``. The other cause keeps its own effects. The
       digest is discarded, counted and sets ``STATUS.DIGEST_DISCARDED``,
       the expiry sets ``STATUS.PROGRESS_TIMEOUT``, and the rerun settles its
       job as section 7.2 gives.
   * - A ``QUARANTINE_SET`` bit and such a cause of the same engine at a later
       edge, before or after the quarantine acts
     - The later cause adds no quarantine. A discarded digest is still
       counted and sets ``STATUS.DIGEST_DISCARDED``, and a rerun settles its
       job without blaming the engine again. The progress timer of the
       engine stops at the first cause edge, so it does not expire later.
       A cause that came first makes a later ``QUARANTINE_SET`` bit of no
       effect.
   * - A ``QUARANTINE_SET`` bit and the progress timer window of the same
       engine (section 7.5)
     - The order is free. ``STATUS.PROGRESS_TIMEOUT`` is set when the timer
       expires at or before the cause edge of the write, and not set when it
       would expire later. The engine is quarantined once in either case.
   * - A ``QUARANTINE_SET`` write and a ``RELEASE`` write for the same
       engine
     - Writes are at least 6 core cycles apart on the AXI4-Lite port. The
       set's cause edge is H+4 of its write and the release acts at H+3 of
       its own, so the two are at least 5 edges apart and act in the order
       written. A set whose cause edge follows the release quarantines the
       engine again, under its new epoch. A set whose cause edge falls while
       the engine is still quarantined has no effect, and the release then
       clears the quarantine. A release that meets the set's quarantine still
       pending, or acting at H+3 of the release, has no effect (section 7.6),
       and the quarantine acts afterwards, so the host writes ``RELEASE``
       again once ``QUARANTINE`` shows the engine. With no digest of the
       engine waiting, the set's quarantine acts at H+6 of the set, before a
       release written next can act, at H+9 of the set or later.
   * - A ``QUARANTINE_SET`` bit for the second-to-last healthy engine
     - The write is carried out. From the cause edge one engine is healthy.
       Sampled jobs are then dispatched as plain jobs and set
       ``STATUS.SAMPLING_SUSPENDED``, a mismatch completes unresolved, and a
       pair copy that only the survivor could take is given up
       (sections 7.4 and 7.7).
   * - A ``QUARANTINE_SET`` bit for the last healthy engine, or for every
       engine in one write
     - The write is carried out. Dispatch stops from the cause edge, and
       ``STATUS.DISPATCH_STOPPED`` is set in every cycle in which a ready job
       or a copy waits. The copies that the engines held wait for a release,
       which brings dispatch back (section 7.7). Jobs already done still
       complete in order.
   * - A ``QUARANTINE_SET`` bit for one engine of a lockstep pair whose
       other digest is still owed
     - A digest of the set engine accepted before the quarantine acts stays
       valid, and the compare goes on with the other engine's digest. A rerun
       then avoids both engines of the pair, and one that blames the set
       engine adds nothing. If the set engine still owes its digest when the
       quarantine acts, its copy is replayed on an engine other than the
       survivor, and the replacement's digest takes its place in the compare
       (section 7.4). If the survivor is the only healthy engine, the copy is
       given up, and the job completes with the survivor's digest and sets
       ``STATUS.SAMPLING_SUSPENDED``.
