..
   ============================================================================
   controller.rst: dispatch, compare and replay controller
   ============================================================================

===================
Dispatch Controller
===================

1  Design
=========

``dispatch_control`` decides which engine runs each job, judges the digests
that the engines return, compares the two copies of a sampled job, reruns a
mismatch on a third engine, quarantines and releases engines, replays the
copies that a quarantined engine still owed, and sends the completions in
acceptance order. It owns the digest and completion ports with their pin
registers, the read port of the job table and both ports of the primary and
shadow digest tables. Everything else it knows about a job lives in flops.

The module is built from four files. ``digest_port`` holds the pin and holding
registers of one digest port and drives its ``dig_ready``.
``completion_output`` holds the completion register, its one-entry skid and
the handshake flop. ``progress_timer`` is the timer of one engine.
``dispatch_control`` holds the tables and the pipeline stages below. Wide
registers that load rarely (the per-slot job information and the digest
registers) are clocked through the ``clock_gate`` wrapper, 82 instances in
all, with ``scan_en`` on their test enable.

The behaviour at the ports is specified in Websterite-SCH Interface, sections
6 to 8, 10.5 and 12, and is not repeated here.

2  Signals
==========

The signal groups of the module are listed below. All are timed on ``clk``.
Outputs are flop outputs, except the table memory ports, which are driven from
the stage that uses them.

======================== ====== =================================================
Group                    Dir    Use
======================== ====== =================================================
``job_new_*``            in     one pulse per accepted descriptor, in order
``job_written_*``        in     the job's last beat is in its bank
``job_free_*``           out    pulse in the cycle after the completion handshake
``job_table_read_*``     both   descriptor read at dispatch, data one cycle later
``primary_*``            both   1R1W port of the primary digest table
``shadow_*``             both   1R1W port of the shadow digest table
``assign_*``             out    job handed to one port, or two for a pair
``quarantine``           out    level per engine, the port stops feeding
``release_port``         out    pulse per released engine, credits back to 8
``feed_*``, ``credit_*`` in     generator state: busy, last word sent, credits
``dig_*``, ``cpl_*``     both   the block's digest and completion pins
``progress_limit``       in     timer limit from the register block
``release_pulse``        in     RELEASE write, the core cycle ending at H+3
``quarantine_set_pulse`` in     QUARANTINE_SET write, one core cycle per write
``event_*``, ``count_*`` out    one-cycle pulses to the register block
``quarantined``          out    status of each engine
``epoch``                out    epoch bit of each engine
``port_reset``           in     clears ``dig_ready`` and ``cpl_valid``
``core_reset``           in     clears every other register that matters
``scan_en``              in     test enable of the clock gates
======================== ====== =================================================

``job_new_length`` is not used, because the length is read back with the
descriptor at dispatch. ``cpl_ready`` drives only the load enables of the
completion register, its skid and the handshake flop, which are its first
flops. Every other input enters a flop first.

3  Tables
=========

3.1  Slot table
---------------

Each of the 64 slots has the fields below. The job information is written once
per job through a clock gate of its own. The flags and copy records are
ordinary flops with a synchronous reset where their value matters.

================= ====== ===============================================
Field             Bits   Meaning
================= ====== ===============================================
tag               16     completion tag
start row, group  8, 3   passed to the generator at dispatch
chunks            9      returned on ``job_free_chunks``
live              1      accepted and not yet sent to completion
rejected          1      length rejected, never dispatched
sampled           1      compare wanted, cleared when sampling is
                         suspended for the job
done              1      result known
result in shadow  1      the completion reads the shadow table
unresolved        1      status bit 81
compared          1      status bit 82
rerun             1      status bit 83, a third copy was dispatched
replayed          1      status bit 84, a replay copy was dispatched
copy records      3 x 7  state, engine and epoch of copies P, S and T
================= ====== ===============================================

A job has up to three copies. P is a plain job's only copy or the primary of a
pair, S is the shadow, and T is the rerun on a third engine. P is on the
lower-numbered engine of a pair. The states of a copy are listed below.

===== =========================================================================
State Meaning
===== =========================================================================
NONE  no such copy
RUN   issued to the engine in the record, digest not yet judged
DONE  digest accepted and, for P and S, stored in the copy's table
PEND  must be sent again: its engine was quarantined, or a rerun is wanted
WAIT  claimed by the replay candidate register
LOST  given up because every healthy engine was excluded
===== =========================================================================

3.2  Engine table
-----------------

Each engine has a quarantine flag, a quarantine request flag, an epoch bit and
two entries, one for each job it may hold. An entry holds the slot, the copy
and a fed flag, set at ``feed_done``. An engine is healthy while neither flag
is set, and it has room when no entry is unfed, at most one entry is used and
``feed_busy`` is low.

4  Pipeline
===========

Every stage below is one cycle. Each table memory is read at most once per
job in ordinary operation: the job table at dispatch, one digest table at the
compare and the other at completion.

From revision 6 on, the intake clears the sampled bit of an exempt
descriptor before the job reaches the controller (Websterite-SCH Interface,
section 6.3), so the controller handles it as any plain job and does not
change.

From revision 5 on, each table memory's read and write clocks run only at
the edges at which the controller raises that port's enable (Websterite-SCH
Specification, section 19). The stages take a table word only in the cycle
after its read, so nothing changes here, and assertions at the end of the
module hold each stage that takes a word to a read at the edge before.

===== =========================================================================
Stage Work
===== =========================================================================
P     pin registers of each digest port load while ``dig_ready`` is presented
H     holding register of each port, loaded from the pin register
A     check of each held digest against its engine's entries and epoch, round
      robin grant of one port, entry freed, quarantine requested on a miss
J     judge: the copy's state is read, the digest written to its table, the
      other table read for a compare, or the job marked done
C     compare of the digest with the table read data, rerun or result
S     search for the oldest slot with a PEND copy, valid in every second cycle
K     claim of that copy into the candidate register, also in place of a
      waiting candidate that it goes before
D     dispatch decision, engine entries allocated, job table read
I     copies entered in the slot table, ``assign_*`` registered
R     completion issue: head slot done, result table read
O     completion register and skid, ``cpl_valid`` and ``cpl_data``
===== =========================================================================

The stages give the following latencies. Each is the number of ``clk`` edges
from the edge of the first event to the edge at which the second takes effect.

=============================================== ==========================
Events                                          Edges
=============================================== ==========================
``dig_*`` handshake to the digest being judged  2, more when ports compete
digest judged to job done, plain job            1
digest judged to job done, after a compare      2
job done to ``cpl_valid`` rising                2, or 3 if a compare holds
                                                the table's read port
``job_written`` sampled to ``assign_valid``     2
rising
completion handshake to ``job_free_valid``      0, high in the next cycle
rising
cause of a quarantine to the quarantine acting  2, at most 20 (section 7)
=============================================== ==========================

The dispatch stage is the longest path. Engine room is taken from a register
of the previous cycle, less the engines chosen in that cycle, so an engine
freed at one edge can be chosen two edges later. The counts of healthy
engines used for the sampling and rerun decisions are also one cycle old.
Both only move a decision by one cycle.

A dispatched copy is allocated in its engine's table at stage D, and enters
the slot table at stage I. If its engine was quarantined in between, the copy
enters as PEND, because the quarantine flushed only the copies already there.

5  Dispatch
===========

The dispatch stage takes, in order of priority, the replay candidate, then
the job at the dispatch pointer. A new job is taken only while no copy is PEND
and no search is under way, so every replay and rerun goes ahead of every
younger job. The number of written jobs not yet dispatched is counted, so the
pointer never passes a job that is not ready. A rejected job is skipped, and
it is made done when its ``job_written`` pulse arrives.

Engines are chosen by round robin, starting after the last engine chosen. The
healthy engines with room are rotated by the pointer, the lowest and second
lowest are found, and both are rotated back. A sampled job takes both, and
the second counts as the last chosen. With fewer than two healthy engines a
sampled job runs as a plain job and ``event_sampling_suspended`` is raised.
With no healthy engine nothing is dispatched and ``event_dispatch_stopped``
is raised in every cycle in which a job or a replay waits.

The search stage finds the oldest slot with a PEND copy, counted from the
completion head, with two priority encoders, one over the slots at or after
the head and one over all slots. While any copy is PEND the search is valid in
every second cycle, whether or not a candidate is held. It is held off for one
cycle after a candidate is dispatched or given up, so a claim comes at least
two edges after the dispatch before it, once the dispatched copy is in the
slot table. The claim stage takes the slot's first PEND copy, P, S or T in
that order, moves it to WAIT and records the engines of the job's other RUN or
DONE copies. While the candidate is held, the copies' states are read again
from the slot table at every edge, because a RUN copy returns to PEND when its
engine is quarantined, and their engines are kept from the claim. The
exclusions lag the table by one edge, in which that engine is quarantined and
therefore not healthy.

A claim is made when no candidate is held, or when the held candidate waits in
that cycle and the found copy goes before it. A copy goes before another when
its job is nearer the completion head, or when it is an earlier copy of the
same job. The held candidate's copy then returns to PEND and is found again by
a later search. A candidate that is dispatched or given up in a cycle is not
replaced in that cycle. A waiting candidate is therefore never dispatched once
a copy that goes before it has been PEND for 3 edges, and replays and reruns
leave in the order of Websterite-SCH Interface, section 6.4.

A candidate goes to a healthy engine with room that holds no other copy and
has not returned an accepted digest of the job. If every healthy engine is
excluded so, and one engine at least is healthy, the copy is given up: a token
takes the place of a digest in stage J and marks the copy LOST. A lost pair
copy turns the job into a plain job, which completes with the surviving
digest, without the sampled bit, and raises ``event_sampling_suspended``. A
lost rerun completes the job unresolved.

6  Digests, Compare and Rerun
=============================

Each digest port has a pin register and a holding register, so two digests
can be absorbed after ``dig_ready`` has been presented. ``dig_ready`` is a
flop. After a cycle in which it was presented, it stays high only if the
holding register will be free whatever arrived. After a cycle in which it was
low, it is high if the pin register or the holding register will be free.
While idle it stays high, and no digest is ever overwritten. The pin register
also records whether the engine was quarantined at the handshake, so a digest
taken before a release is judged as from a quarantined engine.

Stage A accepts a digest when it was not taken from a quarantined engine, its
epoch equals the engine's epoch, and a fed entry of the engine holds its slot.
The entry is freed at the grant. A digest that fails is discarded, counted,
and requests the quarantine of its engine, unless it came from a quarantined
one. The arbiter grants one port per cycle in round-robin order.

Stage J marks the copy DONE and writes P to the primary table and S to the
shadow table. A plain job is then done. When the other copy of a pair is
already DONE, the table of that copy is read for the compare. A T digest reads
both tables. Because stage J holds the read port that it may use, a
completion that needs that table in the same cycle waits one cycle.

Stage C completes a pair whose digests are equal, with its result in the table
of the later copy, which the compare did not read. On a mismatch it raises
``event_mismatch``. With fewer than three healthy engines the job completes
unresolved at once with the primary digest. Otherwise T becomes PEND and goes
through the candidate register like a replay. When T's digest arrives, the
table that equals it holds the result, and the engine of the other copy is
quarantined, provided its epoch still equals the epoch recorded when its copy
was dispatched and it is not already quarantined. A T digest that equals
neither leaves the job unresolved with the primary digest, and no engine is
quarantined.

7  Quarantine, Release and Timers
=================================

A quarantine request is set by a discarded digest, by the rerun compare, by
a progress timer or by a ``QUARANTINE_SET`` write on ``quarantine_set_pulse``. From the next cycle the engine counts as unhealthy, so it is
chosen for no dispatch, and its ``dig_ready`` drops one cycle later. The
quarantine acts once the port has drained, that is once ``dig_ready`` is low,
the pin and holding registers are empty and stage J holds no digest of the
engine. Every digest taken before that is judged against the state before the
quarantine. Several engines can be quarantined at the same edge. The engine's
entries are cleared, and every copy in state RUN on it becomes PEND, found by
comparing the engine field of each copy record. The quarantine acts 2 edges
after the edge of its cause when no digest of the engine is waiting, and 20
edges after it at most, when the port still holds two digests and every other
port competes for the arbiter.

The set pulse comes from the register block, from a ``lite_clk`` strobe flop
without reset into a core flop with ``core_reset``, and is high for one core
cycle per write, from edge H+3, where H is the edge at which the write is
accepted. It joins the other causes in the request term, masked by the
quarantine flag like them, so the request is set one edge later, and from
there on nothing tells a set from the other causes. A set for an engine that
is quarantined is dropped, and one for an engine with a request pending, or
in the cycle in which its quarantine acts, merges with that request. The
timer of a set engine stops with its health, so a timeout is reported only if
it expired in the same cycle or earlier. The set adds 16 flops (8 strobe
flops and 8 pulse flops) and one input to each engine's request term.

The release pulse is the input of the register block's release pulse register
(``release_q``), not its output, so it is high in the core cycle that ends at
H+3, the edge at which that register loads. A release pulse for a quarantined
engine clears the flag and toggles the epoch at that edge, and
``release_port`` follows one cycle later, so the port's credit count is 8
from H+4. A release pulse for an engine that is not quarantined, or whose
quarantine is only requested or acts at the same edge, is ignored. The pin
register of a digest taken at H+3 has sampled the flag before the edge, so
the digest is judged as from a quarantined engine, and one taken at H+4 is
judged under the new epoch. Revisions 1 to 3 took the pulse from the
register's output, so every one of these edges was one later. ``release_q``
now drives nothing. It is kept, because revision 4 is a metal-only change of
revision 3's layout, whose cells stay in place.

A progress timer runs while its engine is healthy and owes a credit or a
digest as the ports show it. It keeps its own counts of beats launched on
``feed_valid`` and not yet credited, and of frames ended on ``feed_done``
whose digest the port has not taken, and clears both at a release. The
controller's credit count and fed entries are not used, because they run
ahead of the ports at a launch and behind them at a credit or digest, and a
fed entry stays until stage A grants its digest. A launch while both counts
are 0 begins a debt and sets the timer to 3, and ``credit_pulse`` or a digest
handshake of the engine sets it to 1. The timer is 0 while the engine owes
nothing, and it expires when it reaches ``progress_limit`` in a cycle
without a credit or digest. ``dig_ready`` then falls ``progress_limit`` + 2
edges after the pin edge of the last credit or digest, and
``progress_limit`` edges after a launch that began the debt, or 3 for a
limit of 1 or 2, within the window of ``progress_limit`` to
``progress_limit + 4`` that the specification gives.

8  Completion
=============

Stage R issues the head slot when it is live and done and the completion path
has room. The path holds at most two records in the read stage, the
completion register and the skid together, so a record read from a table
always finds a place. A rejected job reads no table and carries a digest of 0.
The completion register loads from the skid or the read stage when it is
empty or when ``cpl_ready`` is high. The skid takes a record only when the
register is full and not handed over. This gives two records in three cycles
with ``cpl_ready`` held high. ``job_free_valid``, ``job_free_chunks`` and
``count_completed`` are driven by the handshake flop in the cycle after the
handshake.

9  Decisions
============

The specification left the following points open, and the controller settles
them as shown.

==================================== ==========================================
Question                             Decision and reason
==================================== ==========================================
registered ``cpl_ready``             used only as the load enable of the output
                                     register, its skid and the handshake flop,
                                     because a ready seen one cycle late cannot
                                     keep the valid/ready rule without a
                                     duplicate or a bubble
digest intake                        pin and holding register per port, so
                                     ``dig_ready`` is a flop and no digest is
                                     lost
order of replays                     oldest job first, then P, S and T
digest judged near a quarantine      the quarantine waits until the port has
                                     drained, so a digest taken before it is
                                     judged as from a healthy engine
digest judged near a release         the engine state at the handshake is kept
                                     with the digest
rerun result after a release         the disagreeing engine is quarantined only
                                     if its epoch has not changed since its
                                     copy was dispatched
no engine left for a replay or rerun the copy is given up when some engine is
                                     healthy, and waits for a release when none
                                     is
copy dispatched to an engine being   it enters the slot table as PEND and is
quarantined                          replayed
engine room and healthy counts       taken one cycle old, to keep the round
                                     robin within one cycle
replay counts                        ``count_replayed`` pulses once per replay
                                     copy dispatched, and a first rerun is not
                                     a replay
quarantine set by the host           a fourth cause in the request term, masked
                                     by the quarantine flag like the others, so
                                     it drains the port and acts like any
                                     other quarantine
set for an engine that is            dropped and not kept, because a kept set
quarantined or has a request         would quarantine the engine again as soon
                                     as the host released it
set for the last healthy engines     carried out, and dispatch stops until a
                                     release, because the host may want an
                                     engine out of service whatever the load
set and release of one engine        never in one cycle, because writes are
                                     at least 6 core cycles apart, and a
                                     release that meets a pending request is
                                     ignored as before
progress timer of a set engine       stops at the cause edge with the rest of
                                     the engine's health, so a timeout is
                                     reported only if it came first
epoch after two releases             kept at one bit, so an engine released
                                     twice while a sampled job that it ran is
                                     open can be blamed again by the rerun,
                                     which the interface states as a limit
edge of a release (revision 4)       H+3, from the input of the release pulse
                                     register, so that a release acts at the
                                     edge of every other core write without a
                                     new register or a new gate level in the
                                     controller
edge of a set's request              H+4, one edge after the core takes the
                                     write, because the set joins the other
                                     causes in the request register, which
                                     masks and merges them, and revision 2's
                                     edges stay as released
==================================== ==========================================

10  Protocol Models
===================

The replay and ordering rules were model-checked in Murphi before the RTL was
written, and the models were kept in step with it. The host's quarantine set
of revision 2 was added to both models and checked before the RTL was
changed, and so was the release edge of revision 4. ``model/messages.m`` treats
each message as one atomic step: descriptor, source written, dispatch, feed
frame, digest, compare, rerun, quarantine, release, replay, completion and
chunk free. A handler that meets a message its state does not expect raises
an error. ``model/pipeline.m`` steps the controller one clock edge at a time,
with the slot and engine tables, the pin and holding registers and
``dig_ready``, stages A, J and C, the search and claim stages, the give-up
token, the dispatch and issue stages, the quarantine and release logic, and
the completion path with its skid. In ``messages.m`` a quarantine set is one
more message, which quarantines a healthy engine at once. In ``pipeline.m``
the host's set and release are inputs that reach the controller at the next
edge, which stands for H+3, the edge at which the core takes the write. The
set then sets the engine's request when the engine is healthy. The release
acts at that edge, as in revision 4. With the constant ``RELEASE_DELAY`` at 1
it passes through a pulse register first and acts one edge later, as in
revisions 1 to 3. The engine reset that the host makes before a release is
applied at H+3 in both cases. A set and a release never fall between the
same two edges, and no set is made while a release is in the pulse
register. The engines, the address generators and the host act between
edges. The arbiters are left free to choose, so the
round-robin orders of the RTL are among the behaviours checked.

Both models check the properties below.

* A digest is accepted only for a slot issued to its engine and fed, and
  never for an older job on that slot.
* Every issued entry names a running copy, and every running copy has its
  entry, or its digest is in stage J.
* No job runs two copies on one engine.
* A completion carries its own job's digest, and a compared job that is not
  unresolved carries a correct digest.
* Completions leave in acceptance order.
* Chunks are never freed while a generator still reads them.
* No engine that works is quarantined, except by a digest that crossed a
  release or by the host.
* ``pipeline.m``: no quarantine request is pending on a quarantined engine.
* ``pipeline.m``: a digest taken one edge after the core took the release of
  a quarantined engine is not judged as from a quarantined engine
  (Websterite-SCH Interface, section 7.6).
* ``pipeline.m``: a candidate is not dispatched while a copy that goes before
  it (section 5) has been PEND for 3 edges, the most that the search and
  claim take (Websterite-SCH Interface, section 6.4). ``messages.m`` replays
  PEND copies in any order, so its properties hold for every order.
* ``pipeline.m``: a copy is given up only while every healthy engine holds
  another RUN or DONE copy of its job (Websterite-SCH Interface, section 7.3).
* Deadlock: in ``messages.m`` every job can still complete from every reached
  state (a liveness property). In ``pipeline.m`` no reached state with jobs in
  the block is stuck, where every clock edge leads back to itself.
* ``pipeline.m`` also checks that no digest is overwritten in a pin register,
  that the skid never overflows, that no table is read twice in one cycle and
  that stages J and C never update one slot together.

The models run at three engines and two slots, the smallest size at which a
rerun has a third engine and slots are reused, with one engine fault. The
fault is a wrong digest value or a hang in both models, a wrong epoch in the
message model and a repeated digest in the pipeline model, at two engines
only. The host may set the quarantine of the faulty engine at any time until
a release clears the fault, which is the smallest case in which a set meets a discarded digest, a
rerun compare, a progress timeout and a release of the same engine. Each
model also runs at two engines, where a rerun or a lost pair copy finds no
engine, and at two engines without a fault and with two sets on any engine,
so that a working engine is set and released, the survivor of a pair is the
last healthy engine, and both engines can be out of service.
``make model`` runs the six cases with the verifier's C code built with
``-O2 -mcx16``, each limited to five minutes. The runs below were made on
four threads (``make model THREADS=4``), with the search and claim of section
5 in the pipeline model, and each time is one run. The default of eight
threads was not run. The message model's run with two sets is at the limit on
four threads. It has passed in 261 s and 288 s and has run past the limit
twice, its search taking 300 s before the liveness pass, which uses fewer
threads. With the limit raised to 900 s it passed, and on eight threads it
took 231 s. The pipeline run at three engines took 332 s on four threads with
the repeated digest fault, so it leaves that fault to the two-engine runs.

============================= ============ =====================
Run                           States       Time (s)
============================= ============ =====================
messages, 3 engines           4,556,616    193
messages, 2 engines           805,016      20
messages, 2 engines, 2 sets   9,799,864    288
pipeline, 3 engines           2,823,781    215
pipeline, 2 engines           560,437      14
pipeline, 2 engines, 2 sets   618,939      14
============================= ============ =====================

With ``RELEASE_DELAY`` at 1 the two-engine pipeline model stops at the edge
check after 3,663 states (counterexample 11). With that check removed it
finds no error at two engines, with a fault in 533,729 states and with two
sets in 300,859 states, so the later edge of revisions 1 to 3 breaks no other
property. The three-engine run was not repeated with the later edge.

The models leave out the following.

* One fault in all. With two faults the message model ran past fifteen
  minutes, so double faults are left to the random testbench run.
* With a fault, only the faulty engine is set. A set on any engine together
  with a fault ran past fifteen minutes in the three-engine runs, so a set
  of a working engine is checked at two engines without a fault, and the
  mix is left to the random testbench run.
* At three engines the host is assumed not to release an engine twice while
  a sampled job whose digest it returned is open (counterexample 7).
* The epoch is one bit. The models assume that the host resets an engine
  before releasing it, that a digest crosses at most one release, and only
  with its true epoch. A corrupted epoch that equals the new one is matched.
* A wrong slot number that names another fed job of the same engine is
  accepted by the rule of the specification. The message model corrupts the
  epoch instead, because such a fault is not detectable.
* Lengths, chunks and credits are abstract: one chunk per job, one feed
  credit per port and a frame of one beat. Rejected jobs are left out.
* Two slots never fill the completion path beyond two records, so the skid's
  sizing is checked by an assertion in the RTL and by the testbench.
* The order check covers two jobs and the copies of one job. Its bound of 3
  edges is the latency of the search and claim. A bound of 2 also passes at
  this size, because the case that takes 3 edges, in which the search has just
  found a PEND copy behind the candidate, is not reached with two slots.
* The pipeline model dispatches as soon as an engine has room, while the RTL
  sees freed room one cycle late. The register interface's three edges
  before the core takes a write are left out, because they only delay it.
  The set's request is set at the edge at which the core takes the write,
  one edge before the RTL's H+4, and a released port's credit is restored at
  the release edge, one edge before the RTL's H+4. Neither shows in the
  model, because the host acts at any time and no frame can start on a
  released port within that edge. The model's progress timer fires only on a
  hung engine that owes a credit or a digest, and good engines return a
  credit in the next cycle.
* The repeated digest fault is checked at two engines only. With it, the
  three-engine pipeline run took 332 s on four threads, past the limit, so
  a repeating engine is not checked against a rerun on a third engine.

11  Counterexamples
===================

Each failing trace of an earlier version of the rules or the design became a
rule of the design or an assumption of the specification, and a testbench
case. They are listed below.

=== =================================== =============================== ===============================
No. Trace                               Outcome                         Testbench run and case
=== =================================== =============================== ===============================
1   an engine returns a digest with the a limit of the slot check, left lockstep: the swap is accepted
    slot of its other fed job           in the specification            and quarantines nothing
2   a digest in flight with a corrupted assumption: the host resets an  lockstep: release, then a late
    epoch crosses a release and is      engine before releasing it, and digest with the old epoch is
    matched, and the true digest then   one bit of epoch covers one     discarded and quarantines the
    quarantines a good engine           release                         engine again
3   two jobs mismatch on one bad        the rerun quarantines only if   lockstep: a rerun after the
    engine, the host releases it after  the engine's epoch is unchanged release blames no engine
    the first rerun, and the second
    rerun quarantines the reset engine
4   with two healthy engines a rerun,   the give-up rule (rerun         lockstep with two healthy
    or the replay of a lost pair copy,  unresolved, pair copy completed engines, and pair_quarantine
    waits forever for another engine    as a plain job)                 with only the survivor healthy
5   a completion and a compare read the stage J holds the read port of  lengths and random: short jobs
    shadow table in one cycle           the table it may compare with   back to back with sampling
6   ``dig_ready`` from the pin register a holding register and the      registers: digests on several
    alone: a repeating engine           ready rule of section 6         ports in every cycle, each
    overwrites an unjudged digest                                       counted
7   a value fault's pair mismatches,    a limit of the one-bit epoch,   quarantine_set: a mismatch on
    the host sets and releases the      stated in the interface, and an engine A, then set, release,
    faulty engine twice (a stale digest assumption of the three-engine  set and release A before the
    re-quarantines it in between), and  models                          rerun's digest: the rerun
    the rerun blames the reset engine                                   quarantines A again, the job
                                                                        completes with the right
                                                                        digest
8   both copies of a pair wait for      the search stage (section 4)    quarantine_set: with six
    replay, one is dispatched to the    keeps each claim two edges      engines set, a pair on the
    only healthy engine, and the other  after the dispatch before it,   other two, both set in one
    is claimed before the first enters  which the pipeline model had    write, one released: one copy
    the slot table, so both run on one  left out                        runs on it, the other is given
    engine                                                              up, the job completes with
                                                                        ``SAMPLING_SUSPENDED`` and the
                                                                        engine gets one frame of it
9   a set that is not masked by the     the set is masked by the        quarantine_set: set a
    quarantine flag stays pending on a  quarantine flag like the other  quarantined engine, release
    quarantined engine and quarantines  causes                          it, and check that it stays
    it again right after its release                                    out of ``QUARANTINE`` and
                                                                        runs the next jobs
10  a set that quarantines at once,     the set goes through the        quarantine_set: a set whose
    without the request, flushes a copy request, so the quarantine acts cause edge is swept across
    dispatched in the same cycle; a     no earlier than 2 edges after   the dispatch of a job to an
    release before the copy enters the  it, once every dispatched copy  idle engine, each followed by
    slot table leaves it running with   has entered the slot table      a release: every job is
    no engine entry, never replayed                                     replayed once and completes
11  with the release one edge after the the controller takes the        quarantine_set: engine p set
    core takes the write, as in         release from the input of the   while it sends a plain job and
    revisions 1 to 3, an engine set     pulse register, so it acts at   then released, holding its
    while it sends a plain job offers   H+3 and a digest taken at H+4   digest so that the handshake
    its digest while ``dig_ready`` is   is judged under the new epoch   falls at H+3 of the RELEASE
    low, the quarantine acts, the host  (interface section 7.6)         write: it is discarded and
    resets and releases the engine, and                                 counted, and p stays released.
    the digest is taken one edge after                                  The same with the handshake at
    the core took the release and                                       H+4: it is discarded, counted
    judged as from a quarantined engine                                 and quarantines p again, which
                                                                        ``QUARANTINE`` shows from H+8
12  with the search and claim stages    the search runs while a         pair_quarantine: with six
    idle while a candidate is held, two candidate waits, and a copy     engines set, two plain jobs on
    plain jobs run on two engines, both that goes before it takes its   the other two, both set and
    engines are set and released, and   place (section 5)               released with the digest that
    the digest that each offered before                                 each held taken at H+4: after
    its release quarantines it again.                                   the next release the older
    Job 1's copy is claimed while job                                   job's replay frame leaves
    0's replay runs, that replay                                        first, and both jobs complete
    returns to PEND, and after the next                                 in order with their true
    release job 1's copy is sent first                                  digests
13  a pair's copies are lost to         the candidate reads its job's   pair_quarantine: a pair on
    quarantines of their engines in     copies' states from the slot    engines 0 and 1 with engine 2
    turn, and one of the engines is     table again at every edge       full, both set in turn and the
    released: a copy claimed while the  (section 5)                     one set last released: the
    other copy still ran there keeps                                    primary replay starts on it at
    that engine in its record, and is                                   H+5; with engine 2 set too, the
    given up although the released                                      job completes plain from the
    engine holds no copy of the job                                     released engine
=== =================================== =============================== ===============================

Cases 1 to 3 were found by the message model as the rules were first written.
Cases 4 to 6 were found on variants of the models that left out one rule of
the final design (the give-up rule, the read port held by stage J, and the
ready rule of the digest ports), which shows that each rule is needed.
Cases 7 and 8 were found by the first runs with the host's set, case 7 in the
three-engine message model and case 8 in the two-engine pipeline model,
which had merged the search and claim stages into one.
Cases 9 and 10 were found on variants of the two-engine pipeline model with
two sets, in 819 and 1,122 states. Case 11 was found by the two-engine
pipeline model with ``RELEASE_DELAY`` at 1, the release edge of revisions 1
to 3, in 3,663 states. The released testbench runs do not repeat it, because
none of them takes a digest at H+4 of a release, so revisions 3 and 4 both
pass them.
Case 12 was found by the two-engine pipeline model with two sets, with the
search and claim stages idle while a candidate is held, in 181,087 states. The
pair_quarantine run of the testbench repeats it.
With the candidate's record kept from its claim, the two-engine pipeline
model with two sets stops at case 13 after 170,343 states, on the give-up
property of section 10. The pair_quarantine run of the testbench repeats it.
Each check was thereby seen to fail, and ``make model`` fails when a verifier
reports an error, reports no result, or runs past its limit.

Two choices were tried in the pipeline model and found not to be needed.
Excluding a port with a pending quarantine from the digest arbiter was left
out. Dropping an assignment to an engine that became unhealthy after the
dispatch decision, which the generator would also drop, is kept so that no
frame starts on such a port.

12  Implementation Results
==========================

The module lints clean alone with Verilator ``-Wall`` and parses with the
synthesis front end. A unit testbench, kept outside the repository, ran
dispatch, compare, rerun, quarantine by a wrong slot and by the timer,
quarantine of one half of a pair, release, too few engines, the give-up
rule, completion back-pressure, and 100 seeds of random traffic with injected
faults and releases. Synthesized alone for the ASAP7 slow corner with LVT
cells and fanout buffering, without wires, the module gives the figures below.

======================================= ===================================
Figure                                  Value
======================================= ===================================
cells                                   29,106
flops                                   6,360
clock gates                             82
worst register path                     1,039 ps, 31 cells deep, dispatch
                                        stage (154 ps of slack)
next worst stages                       claim 217 ps, search 244 ps, digest
                                        grant 297 ps of slack
``cpl_ready`` with 440 ps input delay   512 ps of slack
``dig_*`` with 625 ps input delay       552 ps of slack
======================================= ===================================

The cell count is more than twice the plan's estimate of 12,000. Most of it is
the per-slot state that the specification requires (job information, flags
and three copy records for 64 slots), the 64-way selections read by the judge,
claim, dispatch and completion stages, and the digest registers of eight
ports. The worst path leaves about 150 ps for wire in the dispatch stage.
At the first placement of the whole design at 20 banks (run r02, ideal clocks
and estimated wires), the latest controller endpoint had 123 ps of slack, on
the path from the register block's progress limit to the quarantine requests.
At 16 banks the one path that missed, by 0.3 ps, ended at the controller's
progress timeout flop.
