..
   ============================================================================
   specification.rst: design, pipelines, budgets and floorplan
   ============================================================================

=============================
Websterite-SCH Specification
=============================

1  Design
=========

Websterite-SCH is the job scheduler and retained-source buffer of one slice of
the compression accelerator. The accelerator has four slices, and each slice
feeds eight compression engines. The slice takes 128-bit job descriptors and
256-bit source beats from the host DMA, keeps the source in a buffer of 20
single-port SRAM banks (40 KB), and streams each job to an engine on a 64-bit,
credit-controlled feed port. One job in N (8 by default), and every job whose
descriptor sets the lockstep flag, is multicast to two engines, and the two
64-bit digests that they return are compared. A third engine settles a
mismatch, the engine that disagrees is quarantined, and the jobs it still holds
are replayed from the retained source. Completions leave in submission order on
a 96-bit port, and a job's source chunks, with the DMA's credits for them, are
freed only when its completion has left.

The block is implemented flat as one level, ``websterite_sch``, on ASAP7 at
800 MHz. It contains 24 SRAM macros, the 20 source banks and 4 small
memories, and the first synthesis gave 47,672 cells, macros included
(run r01).
Everything seen at its ports and registers is specified in Websterite-SCH
Interface. The controller's state machines, and what the protocol models found,
are described in Dispatch Controller.

In ordinary operation a descriptor takes a job slot and the next free chunks
of a ring. Its source beats are written into the banks as they arrive, a bank
group at a time, and the job becomes ready when its last beat is in its bank.
The controller dispatches the oldest ready job to an engine that has room, and
that engine's address generator sends two header beats and then the source
words, one per credit. The engine returns a digest that names the job's slot.
When the oldest job in the block has its result, its completion leaves, and its
slot and chunks are freed.

2  Clocks, Resets and Modes
===========================

2.1  Clocks
-----------

The two clocks come from one source, so every path between them is a timed,
synchronous path. They are listed below.

============ =========================================== =========== ===========
Clock        Source                                      ``func``    ``shift``
============ =========================================== =========== ===========
``clk``      port ``clk``, entering at the southwest     1.25 ns     10 ns
             corner
``lite_clk`` clock gate ``u_lite_clock_gate`` at the     2.5 ns      equal to
             clock entry, generated from ``clk`` with                ``clk``
             edges 1, 2 and 5
============ =========================================== =========== ===========

The gate's enable is the registered ``lite_phase`` ORed with ``scan_en``. The
chip drives ``lite_phase`` high in every second core cycle, so the four slices
and the AXI4-Lite interconnect share one divider and one phase. A core flop,
``lite_edge_q``, follows the registered ``lite_phase`` and is high in exactly the
core cycles that begin at a ``lite_clk`` edge. The core takes every strobe from
the register interface only in those cycles, so each register write acts once
in the core. A core event is held in a sticky ``STATUS`` bit, so it is never
lost between two ``lite_clk`` edges.

2.2  Resets
-----------

``rst_n`` resets the core and ``lite_rst_n`` the register interface. Both are
asynchronous at the port and pass through a two-flop synchronizer in their own
domain. After it every reset is synchronous, because the ASAP7 scan flops have
no reset pin.

The synchronized core reset is registered twice more for distribution. The
register interface samples the synchronizer output, so it stops accepting
transfers first. The ready and valid flops of the core ports take the first
distribution flop, and the rest of the core the second. A port therefore stops
offering and accepting transfers one cycle before the logic behind it enters
reset, and offers them again in the cycle in which that logic leaves it. The
register interface reset has one distribution flop, with the same order
between the port flops and the register logic. The edge-by-edge behaviour and
the minimum lengths (8 ``clk`` cycles and 8 ``lite_clk`` cycles) are given in
Websterite-SCH Interface, section 11, together with their derivation.

``rst_n`` is the slice reset. The chip asserts it with the resets of the
slice's DMA channel and its eight engines, because no port tells the block
what its neighbours still hold. A core reset alone drops every job, chunk and
credit and keeps the configuration. A register interface reset alone abandons
the AXI4-Lite transfer in progress and restores the configuration, while jobs
go on.

2.3  Modes
----------

Two modes are timed. In ``func`` the scan enable is held at 0. In ``shift``
``clk`` runs at 100 MHz and ``scan_en`` is timed as an input of ``clk``, like
every port there. The test holds it at 1 while the chains shift, which opens
every clock gate, so both domains shift on ``clk``. Full scan uses 10 chains balanced to within one flop,
on ``scan_in[9:0]`` and ``scan_out[9:0]``. The chains are stitched by location
after the first global placement. Every clock gate is an instance of the kit's
integrated clock gate behind the ``clock_gate`` wrapper, with its test enable
on ``scan_en``.

3  Units and Memories
=====================

The units are listed below, hardest first. The cell counts are the planning
estimates, made for 16 banks, and add up to about 43,000 cells against the
requirement's estimate of 50,000. The first synthesis (run r01) gave 45,983
cells at 16 banks and 47,672 at 20, macros included, and the controller alone
synthesizes to about 29,000 cells (Dispatch Controller, section 12), so the
controller's estimate was low and the others high.

=================================== =========================== ======= ==========================================
Unit                                Module                      Cells   Contents
=================================== =========================== ======= ==========================================
Dispatch, compare and replay        ``dispatch_control``        12,000  job state of 64 slots, engine state,
controller                                                              dispatch, compare, rerun, quarantine,
                                                                        replay, progress timers, in-order
                                                                        completion, digest and completion ports
Per-bank arbiters and the 20-to-8   ``bank_arbiter``,           12,000  one round-robin arbiter per bank,
read crossbar                       ``read_crossbar``                   multicast grant, 20:1 selection per
                                                                        port, crossbar register
Per-port address generators         ``address_generator``       8,000   header and word sequence, feed credit
                                                                        count, pairing, feed output register
Intake and chunk allocator          ``intake``                  4,000   descriptor and source links, slots,
                                                                        sampling counter, chunk ring, credits
Bank write path                     ``bank_write``              4,000   beat pipeline from the west edge to the
                                                                        center register that drives every bank
AXI4-Lite register block            ``register_block``          3,000   slave, configuration, status, counters,
                                                                        interrupt
=================================== =========================== ======= ==========================================

The macros are the kit's FakeRAM views, each behind a wrapper module. Their
timing views are typical only, so every figure below that rests on them is an
estimate. They are listed below.

====================================== ======================= ===== ================
Use                                    Macro                   Count Size (um)
====================================== ======================= ===== ================
Source banks                           ``fakeram_256x64``,     20    16.72 x 42.00
                                       single port
Job table, descriptor bits 63:0 and    ``fakeregfile_64x64``,  2     8.36 x 28.00
127:64                                 1R1W
Primary and shadow digests             ``fakeregfile_64x64``,  2     8.36 x 28.00
                                       1R1W
====================================== ======================= ===== ================

``NUM_BANKS`` sets the size. The allowed values are 16 and 20, because 12
banks cannot hold full load (section 8.2). The value is set once after the
first synthesis, to the allowed value whose cell count is nearest 50,000,
without adding or removing any function. With 45,983 cells at 16 banks and
47,672 at 20 (run r01), ``NUM_BANKS`` is 20. That gives five bank groups,
1,280 beats (40 KB) of buffer and 24 macros. The floorplan places the bank
groups by query from ``NUM_BANKS``, and the outline was sized after the value
was set.

4  Buffer Organization
======================

A word is 64 bits and occupies one row of one bank. The banks form
``G = NUM_BANKS / 4`` groups of four, and bank ``4g + w`` holds word w of the
beats written to group g. A beat is written as four words into one row of one
group in a single cycle. A chunk is one row across every bank, which is G beats
(5 beats or 160 bytes at 20 banks), so the buffer has 256 chunks at either
bank count.

Chunks are taken from a ring in submission order, and each job starts on a new
chunk. Within a job, successive beats go to successive groups, and the group
of a job's first beat follows on from the last beat of the job before it. The
write stream therefore visits the groups in turn for any mix of lengths, while
every job still owns whole chunks. The exact placement rule is given in
Websterite-SCH Interface, section 5.2. Because completions leave in submission
order and the replays of a job end before its completion, chunks are freed in
the order in which they were taken, and the free space of the ring is always
one contiguous range.

The job table holds the descriptor of each slot in two 64x64 memories, written
at acceptance and read once at dispatch. The tag, length, start row, start
group and flags are also kept in flops, because the completion and the
address generators need them without a memory read. The digest tables hold the
primary and shadow digest of each slot. In ordinary operation each memory is
read at most once per job: the job table at dispatch, the primary table at the
comparison, and the shadow table (or the primary, for a plain job) at
completion.

5  Job Flow
===========

A descriptor is accepted when a slot is free, and the slot index names the job
inside the block and on the engine ports. The intake checks the length,
counts the descriptor for sampling, assigns the job's start row and start
group, and writes the descriptor into the job table. Source beats pass through
the write path and are written into their group. When the last beat of a job
is in its bank, the intake tells the controller that the job is written, and
the job becomes ready.

The controller dispatches the oldest ready job, one per cycle at most. It reads
the descriptor from the job table and gives the job to one address generator,
or to two for a sampled job. The generator sends the header beats and then
requests the job's words in order, one per feed credit. For a pair, one
generator issues the reads, the crossbar delivers each word to both ports, and
the pair advances only when both ports hold a credit. An engine holds at most
two jobs, one being fed and one awaiting its digest, so it can take its next
job while the previous digest is computed.

The engine returns the digest with the slot and epoch. The controller checks
that the digest belongs to a job issued to that engine and stores it in the
primary or shadow table by engine. A plain job is then done. A sampled job is
done when its two digests agree, or when a rerun on a third engine has decided
the case. Reruns, quarantine, replay, the progress timer and release are
specified in Websterite-SCH Interface, section 7, and their implementation in
Dispatch Controller.

The oldest job leaves on the completion port when it is done. At H+1 of
the handshake its slot and chunks are freed and the DMA's credits for the
chunks fall due.

6  Pipelines
============

6.1  Read pipeline
------------------

The read pipeline has four stages from the address generator to the feed port.
They are listed below.

===== ================================================ =====================
Stage Work                                             Register at the end
===== ================================================ =====================
A     address generator chooses the next word          request register
                                                       (center)
R     round-robin arbitration among 8 ports at each    SRAM input (bank)
      bank, winning row address and enables driven to
      the bank pins
M     SRAM access, read data to the center, 20:1       crossbar register
      selection by the registered grant                (center)
F     wire to the port's edge                          feed register (edge)
===== ================================================ =====================

A write takes priority in its four banks for one cycle, and a read that loses
arbitration retries in the next cycle. Measured as Websterite-SCH Interface,
section 9 defines it, from the edge that samples a returned credit to the edge
that launches the word, the latency is 4 cycles: the credit input register,
then stages A, R, M and F. The limit is 5. The spare cycle is kept for a wire
stage that placement may show to be needed, and any added stage must show in
the latency run.

6.2  Write pipeline
-------------------

A source beat is registered at the west edge by the port register and again
at the center. The center register drives the write data pins of every bank
directly, so each bit reaches one bank in each group, a fanout of G. The bank's
address and enables come from its arbiter, as in stage R, so the beat is in
its banks two edges after it was accepted. Staging registers beside the groups
are added only if placed timing shows the write stage failing, because they
would cost 1,024 flops and a cycle for the same fanout.

7  Stage Budgets
================

Every stage has the 1,250 ps period less 40 ps of setup uncertainty, divided by
1.05 for on-chip variation, which is 1,152 ps. Wire is planned at 1 ps per um
of buffered M4 to M7 wire at the slow corner. The plan allowed 150 um of wire
in stages R, M and the write, on the assumption that the request, crossbar and
write data registers sit at the center. Placement spreads them instead, so
the wire allowances are taken from the distances measured on the first
placement at 20 banks (run r02), pin to register, and rounded up. The stages
that cross the block are budgeted as follows.

====== ======================================================= ======== ===========
Stage  Contents                                                Placed   Budget (ps)
                                                               (um)
====== ======================================================= ======== ===========
R      arbitration and row-address multiplexer (300), wire up  188      545
       to 190 um (190), SRAM setup derated by 10% (55)
M      SRAM access derated by 10% (240), wire up to 320 um     313      740
       from the farthest ``rd_out`` pin (320), 20:1 selection
       (150), register setup (30)
F      wire up to 200 um to the feed register (200)            128      200
Write  wire from the center register to the farthest bank, up  265      325
       to 270 um (270), SRAM setup (55), with buffering for a
       fanout of G
====== ======================================================= ======== ===========

The budget column leaves out clock-to-output and register overhead. Stage M
is the tightest and leaves about 410 ps of the 1,152 ps for clock-to-output,
buffering and detours. Stages R and M carry SRAM timing, so their figures are
estimates, since the SRAM views are typical only.

The first placement at 20 banks (run r02) gave the slacks below at the slow
corner, with ideal clocks and estimated wires. They rest on the typical-only
SRAM views and are estimates.

========================== ===========
Path                       Slack (ps)
========================== ===========
Stage R, SRAM address pins 425
Stage M, SRAM read data    351
Write data                 630
Whole design               105
========================== ===========

The worst path of the whole design runs inside the intake, from the descriptor
register to the chunk count of the length check, so the stages that cross the
block are not the limit. After routing, the worst setup slack of the whole
design is +199.7 ps at the slow corner in the whole sign-off runs signoff-3
and release-1.0, so every stage still meets with margin.

The port budgets of section 9 are counted from the mean clock arrival at the
port registers. The time left inside the block for an input is the period
less the input delay, the setup uncertainty and half the clock skew (40 ps),
divided by 1.05. An output is treated in the same way. The results are listed
below.

=========================== ============ ==============
Port                        Budget (ps)  Inside (ps)
=========================== ============ ==============
DMA inputs, ``lite_phase``  500          638
Completion outputs          440          695
Engine feed outputs         625          519
Engine digest inputs        625          519
AXI4-Lite, on ``lite_clk``  1,100        1,257
=========================== ============ ==============

A feed output thus has about 500 ps for clock-to-output, its buffer and the
wire to its pin. The port registers are not held in their edge strips.
Placement puts each one near its pin, up to about 94 um away (a feed register
of port 0 in run r02), and that wire fits within the port budget. These
figures are checked at every placement and corrected here.

8  Throughput and Sizing
========================

8.1  Reads lost to writes
-------------------------

At full load (Websterite-SCH Interface, section 9) one beat is written in
every cycle, and the write stream moves to the next group in every cycle. At
16 banks each group is therefore written every fourth cycle, and its four banks
refuse reads in that cycle. A port that streams a job reads the four words of a
beat from the four banks of one group in turn. Any four successive cycles
contain one write to that group, so the port is refused once in every beat
and spends 5 cycles on it, which is 0.8 words per cycle. At 20 banks a group is
written every fifth cycle, and one beat in four passes without a refusal, so a
beat takes 4.75 cycles on average (0.84 words per cycle). At 12 banks a group
is written every third cycle, the port is refused once and twice on alternate
beats, and a beat takes 5.5 cycles (0.73 words per cycle). These figures hold
for every start phase after the first few beats.

A job copy of L beats thus occupies its port for ``5L + 2`` cycles at 16
banks, ``4.75L + 2`` at 20 and ``5.5L + 2`` at 12, the 2 being the header
beats, which need no bank. Contention between ports for one bank is not
included here. It is measured by the workload run.

8.2  Longest job at full load
-----------------------------

A job holds its chunks from its first source beat until the ``dma_credit``
pulse that returns them, which follows its completion handshake. That holding
time is L cycles of arrival, the feed of ``5L + 2`` cycles at 16 banks
(``4.75L + 2`` at 20 and ``5.5L + 2`` at 12, section 8.1), and a fixed part
for the write pipeline, dispatch, the engine's digest, the comparison, the
completion and the credit return. The fixed part includes the two header
beats.

The workload run measures these times over the jobs completed in its steady
window (workload run, bench at commit 96cd076). Its figure
``residency_cycles`` is the time from a job's last feed beat, of any copy, to
the pulse that returns the job's chunks. The fixed part is the holding time
less L and 4.75L, the arrival and feed at 20 banks. The results are listed
below.

============================================================== ==========
Measurement                                                    Cycles
============================================================== ==========
``residency_cycles``, worst of 125 jobs                        558
Residency, mean of the same jobs                               146
Residency, worst of the 49 jobs oldest at their last feed beat 12
Fixed part of those 49 jobs, mean                              20
Fixed part of those 49 jobs, worst                             53
============================================================== ==========

The worst residency belongs to short jobs that finish behind a long one and
wait for its completion, which the sizing below counts through the long job.
A job that waits for no older job returns its chunks at most 12 cycles after
its last feed beat. The bench's engines return a digest 2 cycles after the
last beat, so a slower engine adds its own latency to that figure. The fixed
part is about 20 cycles in most jobs: 9 from the last source beat to the
first header beat, the 2 header beats, and about 10 from the last feed beat
to the credit pulse. The worst, 53 cycles, is a 112-beat plain job whose first
header beat came 43 cycles after its last source beat, because every engine
was busy until a pair's digests freed one.

The sizing takes the measured worst of 53 cycles in place of the 30 first
estimated, so the holding time is about ``6L + 53`` cycles at 16 banks,
``5.75L + 53`` at 20 and ``6.5L + 53`` at 12.

Completions leave in order, so when a job of length L is the oldest in the
block, the buffer holds every beat that has arrived since its first beat. At
one beat per cycle that is one beat per cycle of its holding time.
Whole-chunk allocation adds on average ``(G - 1) / 2`` beats per job, which
is about 2% at the mean length of 68 beats. Full load holds while this stays
within the capacity of ``64 * NUM_BANKS`` beats. The figures are as follows.

========= ============ ================= ==================== ==================
Banks     Capacity     Port rate         Longest job at full  Buffer use at 128
          (beats)      (words/cycle)     load (beats)         beats
========= ============ ================= ==================== ==================
12        768          0.73              108                  898 beats, 117%
16        1,024        0.80              158                  839 beats, 82%
20        1,280        0.84              207                  812 beats, 63%
========= ============ ================= ==================== ==================

The full-load mix reaches 128 beats. At 12 banks a 128-beat job at the head of
the completion order needs 898 beats of buffer, more than the 768 that exist,
so the DMA is stopped for want of credits and full load is lost. This is why
``NUM_BANKS`` is 16 or 20 only. The same job needs 82% of the buffer at 16
banks and 63% at 20, the built value. The workload run held at most 157 of the
256 chunks (785 beats, 61%) at 20 banks, within that figure. Longer jobs, up
to the capacity, are accepted at a lower rate.

The engines are also checked. At the mean length of 68 beats one job arrives
every 68 cycles, and with one job in eight fed twice, the ports are busy
``1.125 * (4.75 * 68 + 2) / 68``, which is 5.4 of the 8 ports on average at
20 banks (5.7 at 16).

8.3  Controller job rate
------------------------

At full load a job of L beats arrives every L cycles, so back-to-back 8-beat
jobs, the shortest of the mix, bring one job every 8 cycles. The controller
must sustain at least one job every 4 cycles, which is acceptance, dispatch,
one or two digests, the comparison and the completion. The factor of two lets
it catch up after a stall of the completion port or a rerun while new jobs keep
arriving, and covers jobs of one chunk (5 beats at 20 banks). Each memory is
read at most once per job, so the job and digest tables are busy at most one
cycle in four.

8.4  Feed credits
-----------------

A feed credit makes a round trip from the engine to the block and back. The
block samples the credit at edge 0 and launches the released beat at the read
latency, 4 cycles later. The engine captures the beat at the next edge, frees
the buffer entry in the cycle after, and returns the credit from a flop, which
the block samples at edge 7. A port that sends a beat in every cycle therefore
needs 7 credits at the design's latency, and 8 at the latency limit of 5. The
engines' feed buffers hold 8 beats, so each port starts with 8 credits, and the
limit of 5 cycles is exactly the latency that 8 credits sustain. At full load
a port reads 0.84 words per cycle at 20 banks (section 8.1), so the credits
are not the bound. The engine's part of the loop is that of the testbench's engine model.

8.5  Read latency
-----------------

The latency as defined in Websterite-SCH Interface, section 9, is 4 cycles
(section 6.1) against the limit of 5. The requirement counts from a port's read
address, which is the request register of stage A, and on that count the
latency is 3 cycles. The latency run measures the largest value over every
bank and every port, one job at a time and without contention, and gives 4 at
20 banks.

9  Targets
==========

The targets are listed below. Figures that a run has not yet produced name the
run that will give them.

============================ ==================================================
Item                         Target
============================ ==================================================
Corners                      SS, 0.63 V, 100 C with 5% OCV for setup and hold;
                             hold also at FF
``clk``                      800 MHz in ``func``, 100 MHz in ``shift``
``lite_clk``                 400 MHz, divided from ``clk`` and synchronous to
                             it; equal to ``clk`` in ``shift``
Modes                        ``func`` and ``shift``; full scan in 10 chains
                             balanced to within one flop; clock gating
                             throughout
Uncertainty                  setup 40 ps, hold 10 ps
Insertion delay              ``clk`` at most 350 ps, ``lite_clk`` at most 420 ps
Skew                         at most 80 ps over both clocks
DMA links                    500 ps (descriptor, source and credit return)
``lite_phase``               500 ps
Completion port              440 ps
Engine feed port             625 ps
Engine digest port           625 ps
AXI4-Lite and ``irq``        1,100 ps each way, on ``lite_clk``
Resets                       asynchronous at the port, into their synchronizers
Outline                      3:2 rectangle, wider than tall, at 48% starting
                             utilization; sized at RTL freeze from the first
                             synthesis
Halo                         1.5 um around every macro
Routing                      signals on M1 to M7; pins on M4 (west and east)
                             and M5 (north and south); M8 and M9 belong to the
                             chip's power grid
Threshold voltage            SLVT at most 25% of cells; LVT unrestricted
Static IR drop               at most 3% per rail, with 2 mW per bank and 1 mW
                             per small macro at full load; logic power from the
                             workload run's activity
Cells                        about 50,000, setting ``NUM_BANKS`` by the first
                             synthesis
``source_bytes_per_cycle``   at least 32, from the workload run
``read_latency_cycles``      at most 5, from the latency run
============================ ==================================================

The first synthesis gave 47,672 cells at 20 banks (run r01). The testbench
gives ``source_bytes_per_cycle`` 32.0 in the workload run and
``read_latency_cycles`` 4 in the latency run, at 20 banks. The placed timing
is in section 7, and the other targets are checked by sign-off on the routed
layout.

A handshake signal that runs against the data of a link takes the link's
budget. The budgets are counted from the mean clock arrival at the port
registers.

The 3% static drop is the block's own share of the chip's IR-drop budget. It
is what sign-off measures from the crossings of the block's M7 supply straps
with the chip's M8 straps, which the analysis takes as ideal sources. The drop
in the chip's M8 and M9 grid up to those crossings is the chip's share. The
two drops add at every pin, so the block's share and the chip's share must fit
the chip's budget together. This block measures 2.60% (18.2 mV) of its 3%
in the whole sign-off runs signoff-3 and release-1.0. Sign-off states the drop as a
share of the 0.7 V typical supply. Against the 0.63 V of the slow corner the
same 18.2 mV is 2.9%, still within the 18.9 mV that 3% allows.

10  Floorplan
=============

The core is a 3:2 rectangle, wider than tall, sized once so that the standard
cells and macros of the frozen netlist fill 48% of it at the floorplan. That
netlist (run r01, 47,672 cells at 20 banks) has 7,139.7 um² of standard cells,
and the macros cover 14,981.1 um². The total divided by 0.48 is A = 46,085 um²,
and the outline follows as width ``sqrt(1.5 A)`` and height ``sqrt(A / 1.5)``,
rounded to whole sites (0.054 um) and rows (0.270 um). A pin margin of 2.160
um, 40 sites across and 8 rows up, surrounds the core on every side. The
outline was fixed with the RTL (section 13), and the flow's settings hold the
sizes below as fixed values, so that a later netlist cannot move it. The
floorplan measures the utilization against them, 48.02% for the frozen
netlist's cells and macros. The floorplan check also counts the tap cells
that the floorplan inserts and reads 48.57% (run release-1.0), and it fails
when its figure differs from 48% by more than one percentage point. Every
macro has a 1.5 um halo.

The following table gives the fixed outline. The die covers 47,974.3 um².

======================= ==========================
Item                    Size (um)
======================= ==========================
Core                    262.872 x 175.230
Die                     267.192 x 179.550
Pin margin, each side   2.160
======================= ==========================

The banks ring the crossbar. Within a group the four banks stand upright as
two facing pairs, lanes 0 and 2 mirrored, so that the pin edges of each pair
face a shared channel. With 14 um channels and a 3 um gap between the pairs a
group is 98 um wide. Two groups and their 8 um gap take 204 um of the 239 um
between the side strips, and three would need 310 um, so each arc holds two
groups at either bank count. Groups 0 and 1 form the north arc (northwest and
northeast) and groups 2 and 3 the south arc, with their channels opening on
the central band. At 20 banks group 4 stands upright in the central band east
of the crossbar, beside the east strip. Its channels open north and south onto
the gaps between it and groups 1 and 3, 13.3 um and 11.2 um high after the
halos, and their mouths are offset 17.5 um from those of groups 1 and 3. The
routed design has no overflow and no router violation in these gaps (run
backend-real20-slvt-tree).

The central band holds, from west to east, the intake and write path, the
controller with its four small memories, the arbiters, address generators and
crossbar at the center, and group 4. The ports lie along the edges: engines
0 to 3 on the north, engines 4 to 7 on the east, DMA and completion on the
west, and the register block on the south near the southwest corner. Their
registers are placed near their pins, up to about 94 um away (section 7).
Feed and digest buses cross the bank arcs on M5 to M7, above
the macros' M1 to M4 obstructions.

The power grid has M1 rails, straps on M5 and M6 over the core and the macros
(whose supply pins are on M4), and M7 straps that are the block's supply pins.
The chip's M8 straps are taken to cross the M7 straps every 20 um for each
rail, and those crossings are the sources for the IR-drop analysis.

11  Clock Distribution
======================

The clock enters at the southwest corner. A trunk on M6 and M7 carries it to
the center of the block, and a balanced tree spreads from there. The SRAM
clock pins hang on the register tree. The ``lite_clk`` gate sits at the entry,
and its tree is delayed to balance with the core tree, because every crossing
between the clocks is a single-cycle path within the 80 ps skew.

The insertion delay bounds the clock's speed. The farthest registers, at the
northeast corner, lie the width plus the height of the outline from the entry,
about 5/3 of the width. At the planned 1 ps per um this alone would exceed the
350 ps limit for any width above 210 um, and the core is 263 um wide (the
clock pin of bank 7 lies 380.5 um from the entry), so the clock must run
faster than the signal wire. The trunk runs on M6 and M7 and has three
buffers: at the entry, on the west strip at the center row, and at the center
of the block, where the tree starts. Trunk and tree are built of SLVT buffers,
because with LVT buffers the slowest register came within 6.5 ps of the limit
(343.5 ps, run backend-real20-lvt-tree). Data buffering stays LVT.

The routed 20-bank figures at the slow corner are listed below.

========================== ======================== ========================= =======
Figure                     Run                      Whole sign-off run of     Limit
                           backend-real20-slvt-tree signoff-3, 5f29a7f
========================== ======================== ========================= =======
``clk`` insertion delay    272.1 to 302.4 ps        267 ps (mean arrival)     350 ps
``lite_clk`` insertion     279.0 to 281.8 ps        not given separately      420 ps
delay
Skew over both clocks      30.2 ps                  27 ps                     80 ps
========================== ======================== ========================= =======

The SLVT share of all cells is 2.9% in run backend-real20-slvt-tree, against
the 25% allowed.

12  Verification
================

The self-checking testbench is written from Websterite-SCH Interface. Its
reference model predicts every completion, credit and register value. The runs
are listed below, and each ends with ``BENCH PASS`` when it passes.

=================== ===========================================================
Run                 Content
=================== ===========================================================
workload            full load over at least 8,192 steady cycles; prints
                    ``source_bytes_per_cycle``; gives the activity for power
latency             one job at a time over every port and every bank without
                    contention; prints ``read_latency_cycles``
lockstep            mismatch, rerun taken and unresolved, quarantine of a plain
                    engine, replay, release and a late stale digest, a wrong
                    ``dig_slot``
pair_quarantine     quarantine of one engine of a pair in mid-frame; the
                    missing copy replayed on a third engine and compared
progress            an engine that stops returning credits is quarantined by
                    its timer, and its partner is not
reset_core          ``rst_n`` alone in mid-traffic at the minimum length, from
                    a random start state, with an access in the first cycle
                    after
reset_lite          ``lite_rst_n`` alone in mid-traffic, in each cycle of a
                    transfer between the clocks, with an access in the first
                    cycle after
reset_both          both resets together at the minimum length from a random
                    start state
lengths             lengths 0, 1, the capacity and the capacity plus one;
                    back-to-back 8-beat and 1-beat jobs
backpressure        completion and feed back-pressure, DMA gaps, short and
                    mixed lengths
registers           every register, W1C, counters, the same-cycle cases of
                    Websterite-SCH Interface, section 12, ``irq``, events in
                    both core-cycle phases
random              mixed random traffic with injected engine faults
=================== ===========================================================

The controller's protocol is model-checked before its RTL is written, and
Dispatch Controller gives the models, what they leave out, and the
counterexamples that became testbench cases.

13  RTL Freeze
==============

The RTL is frozen at commit 4b31d1b, which set ``NUM_BANKS`` to 20. At that
commit every testbench run passes, the runs cover 99.8% of the RTL's lines and
98.8% of its branches, and the mutant draws catch 27 of 30 and 18 of 20. The
outline is fixed with it at a core of 262.872 x 175.230 um (run r02). A later
change to the RTL needs a reason from a sign-off report, a review or a failing
test, named in its commit message.

14  Speed Grade at 1 GHz
========================

The 1 GHz grade is a second speed grade of the same slice, built from the same
RTL. ``clk`` runs at 1.0 ns in ``func``, and ``lite_clk`` at 2.0 ns, divided
from ``clk`` as section 2.1 describes. ``make GRADE=1ghz`` builds the grade in
a build folder of its own, and its own configuration, ``websterite_sch_1ghz``,
signs it off. Release 1.0 stays as it is. This section is the plan for the
grade, written before its first placement at 1.0 ns. Its figures are estimates
derived from run release-1.0 and the kit's views, and the grade's runs will
correct them here.

The grade takes 2.5 mW per bank and 1.25 mW per small macro at full load, and
at most 100,000 cells. Every other target of section 9 holds unchanged, in
picoseconds where it is a time, with shift at 10 ns and 3,000 ps on every
port. The project's own checks hold the grade to the limits of release 1.0 for
insertion delay, skew, SLVT share, scan chains and floorplan.

14.1  Stage budgets
-------------------

The budgets of section 7 are derived again with the same formulas. A stage has
the period less 40 ps of setup uncertainty, divided by 1.05, which is 914 ps
at 1,000 ps against 1,152 ps at 1,250 ps. The contents of a stage are delays,
with wire at 1 ps per um, so each stage keeps its budget and loses 238 ps of
what was left. The two grades are compared below.

====== ============================================ ======== ========= =========
Stage  Contents (ps)                                Budget   Left of   Left of
                                                    (ps)     1,152 ps  914 ps
====== ============================================ ======== ========= =========
R      arbitration and row-address multiplexer      545      607       369
       300, wire 190, SRAM setup 55
M      SRAM access 240, wire 320, 20:1 selection    740      412       174
       150, register setup 30
F      wire 200                                     200      952       714
Write  wire 270, SRAM setup 55                      325      827       589
====== ============================================ ======== ========= =========

Stage M stays the tightest stage, with 174 ps left for clock-to-output,
buffering and detours, or about 180 ps with the 313 um measured in run r02 in
place of the 320 ps allowance. The time left inside the block at a port is the
period less the port budget, the setup uncertainty and half the clock skew
(40 ps), divided by 1.05, as in section 7. The results are listed below.

=========================== ============ ============= =============
Port                        Budget (ps)  Inside at     Inside at
                                         800 MHz (ps)  1 GHz (ps)
=========================== ============ ============= =============
DMA inputs, ``lite_phase``  500          638           400
Completion outputs          440          695           457
Engine feed outputs         625          519           281
Engine digest inputs        625          519           281
AXI4-Lite, on ``lite_clk``  1,100        1,257         781
=========================== ============ ============= =============

A feed output keeps 281 ps for clock-to-output, its buffer and up to about
94 um of wire to its pin (run r02). The controller and the digest port are
expected to be tight as well. The worst path of release 1.0 is the
controller's slot search into the copy state (``search_slot_q`` to
``copy_state_q``), with +199.7 ps at 1,250 ps in run release-1.0, and with the
same cells it would have about -50 ps at 1,000 ps. The port slacks of
release 1.0 (Websterite-SCH Integration Notes, section 5) less 250 ps leave
about -40 ps on ``dig_ready`` and +6 ps on the digest inputs. The Vt plan
below must recover these paths.

14.2  Threshold voltage plan
----------------------------

Release 1.0 maps mostly to RVT. Synthesis was given the LVT, RVT and SLVT
libraries and, with about 200 ps of slack at 1,250 ps, chose RVT, which leaks
least. RVT holds 57,588 of the 61,802 placed cells, and SLVT 2.9% of them
(run release-1.0). At 1,000 ps a stage loses 238 ps, and an LVT cell is about
a fifth faster than its RVT twin in the kit's SS views. The grade therefore
bars every RVT cell from synthesis and repair, and LVT is the default for
logic, buffers, inverters and flops. SLVT stays barred for buffers, inverters
and flops, except in the clock trunk and tree, which keep the SLVT cells of
release 1.0 (``BUFx12f``, ``BUFx8``, ``BUFx6f`` and ``BUFx4f``). Synthesis and
repair use SLVT logic gates on the worst paths, and the SLVT share is expected
to stay well under 10% against the 25% allowed. LVT flops launch earlier, so
the hold margin of release 1.0 (+5.9 ps at FF) is expected to shrink.

The cost is leakage. An LVT cell leaks about nine times as much as its RVT
twin in the kit's TT views, so the standard cells' leakage rises several
times, to about 0.1 mW (estimate). The 24 macros leak 3.1 mW in their views,
nearly all of release 1.0's leakage, so the block's leakage hardly changes.

14.3  Power and static IR drop
------------------------------

Release 1.0's power on the workload run at TT is listed below with the grade's
estimate. The estimate keeps the activity per cycle, so dynamic power scales
by 1.25 and leakage does not.

=============================================== ============ ==============
Part                                            Release 1.0  1 GHz grade,
                                                (mW)         estimate (mW)
=============================================== ============ ==============
Macros, as sign-off's power figure counts them  108.2        135
Logic, clock and leakage included               18.5         23
Total                                           126.7        158
=============================================== ============ ==============

Release 1.0 measures a static drop of 2.60% (18.2 mV) on VDD and 2.48%
(17.3 mV) on VSS (run release-1.0). The worst nodes lie at the four table
memories (``fakeregfile_64x64``, the job table and the digest tables) in the
center row at y = 89.5 um, with 18.2 mV there against 8.5 mV or less anywhere
else. Scaled with the current, that spot reaches about 22.8 mV (3.3%) on VDD
and 21.6 mV (3.1%) on VSS, over the 3% limit on both rails.

A table memory is 8.36 um wide, so M5 straps at 5.4 um cross it only once or
twice for each rail. The grade places the M5 straps of the macro grid over the
four table memories at half the pitch, 2.7 um in place of 5.4 um, which
doubles the straps and the vias into their M4 supply pins. The core grid (M1
and M2 rails, M5 at 5.4 um, M6 of 0.288 um at 10.8 um and M7 of 0.544 um at
10.8 um) and the banks' macro grid stay as in release 1.0, on M7 and below,
where the chip's M8 straps cross the M7 straps as Websterite-SCH Integration
Notes, section 7, states. Section 14.5 gives the measured drop.

14.4  Shared with release 1.0
-----------------------------

The grade keeps the fixed outline of section 10 (die 267.192 x 179.550 um,
core 262.872 x 175.230 um), the macro placement, the pin placement and pin
order, the 10 scan chains, and the clock entry and trunk of section 11. The
RTL is the same and the netlist keeps its structure, so the testbench's cycle
figures (32.0 source bytes per cycle and a read latency of 4 cycles) are
expected to repeat at 1.0 ns. The floorplan check reads 48.57% for release 1.0
and fails above 49%, so the synthesized netlist of the grade can grow by only
about 200 um² (3%) of cells. LVT cells have the footprints of their RVT twins,
but synthesis must not upsize much at 1,000 ps.

14.5  Results
-------------

The grade met 1.0 ns at its first placement, and its second sign-off run,
1ghz-signoff-2, passed every check with the plan above unchanged. The plan's
estimates are compared with the measured figures below.

=================================== ======================= =================
Figure                              Plan (estimate)         Measured
=================================== ======================= =================
Stage M setup slack at placement    about 174 ps left       +145.6 ps
Worst setup slack, routed, SS       about -50 ps with RVT   +79.5 ps
Hold slack at FF                    below +5.9 ps           +10.8 ps
SLVT share of cells                 well under 10%          1.7%
Power at full load                  158 mW                  158.5 mW
Static IR drop, VDD and VSS         3.3% and 3.1% unchanged 2.68% and 2.62%
                                    grid, below 3% with
                                    the denser straps
Cells placed                        not estimated           69,299
=================================== ======================= =================

The first placement's figures are from run 1ghz-place-1 and the rest from run
1ghz-signoff-2. The worst setup path of the routed grade runs in the intake,
and the engine feed outputs keep 100.4 ps against their budget at SS on the
grade's views. The testbench's cycle figures repeated (32.0 bytes per cycle,
a read latency of 4 cycles).

15  Functional ECO 1
====================

Revision 2 of the slice adds the host's quarantine (``QUARANTINE_SET``, offset
0x01C) and reads 0x5753_0002 in ``ID``, as Websterite-SCH Interface,
sections 7.8 and 10.2, specify. The change is made as an ECO on the routed
databases of release 1.0 and of the 1 GHz grade, so that the chip keeps the
floorplan, the pins and the timing views of each. The released RTL,
testbench, scripts and databases stay as they are. This section is the plan of
the ECO, written before its first run of record. Its figures come from the
gate-level patch (``make eco1-patch``) and from the trials of the ECO stage
that developed it, which runs/eco1.rst records, and they are estimates.

15.1  Change
------------

The write path mirrors ``RELEASE``. A ``lite_clk`` strobe register of 8 bits,
without reset, takes the write of word 0x007. A ``clk`` register of 8 bits,
cleared by the core reset, takes the strobe in the core cycle marked by
``lite_edge_q``, and its pulse is the fourth cause in ``request_next`` of the
controller, beside the discarded digest, the rerun compare and the progress
timer. The read multiplexer returns the new ``ID``. No port, register map
entry or other behaviour changes.

15.2  Gate-level patch
----------------------

The patched RTL is synthesized with the released script and each grade's
settings, and that netlist is the reference of the ECO's equivalence check.
Synthesis restructures logic far from the change, so the patch is found by
function, not by structure. ``flow/eco_patch.py`` compares every register
input and output port of the released layout's netlist with the new netlist
over 4,096 random patterns. Ten register inputs differ: ``request_q[7:0]`` of
the controller and ``r_data_q[1:0]`` of the read data register, where bits 0
and 1 of ``ID`` change. Their new fan-in cones are copied from the new
netlist back to nets of the layout that compute the same function. Each such
match is proved over every assignment of its leaves, by a full truth table up
to 22 leaves and by ABC's equivalence check above that, so that no wide
compare is taken for another that random patterns cannot tell apart. The old
cones' cells that then drive nothing are the dead gates. The changed register
inputs themselves are found by the random patterns alone. One that they miss
keeps its old logic, and the ECO's equivalence check against the patched
netlist then fails, so it cannot pass unseen. Copied logic cells and their nets
take the prefix ``eco1_``, new registers keep their RTL names, and the stage
stops if a name exists already.

The patch is listed below by cell kind. Vt flavours are summed, since
timing repair may change them.

============================ ================ ================
Item                         Release 1.0      1 GHz grade
============================ ================ ================
Registers changed            10               10
New registers (scan flops)   16               16
New logic cells              164              191
  AND2 to AND5               45               42
  OR2 to OR5                 29               31
  AO and OA complex gates    36               38
  INV and BUF                32               23
  NAND2, NOR2, OAI, AOI      20               23
  XOR2 and XNOR2             2                34
Dead gates removed           63               50
============================ ================ ================

The 1 GHz grade's netlist keeps the progress timers' compares in another
form, so its copied cones hold more XOR gates. New cells are placed at the
mean of the pins that they connect, in the centre column of the die
(x 74 to 129 um), between the register block at the south edge (the strobe
registers, y 15 to 18 um) and the controller's request registers
(y 46 to 121 um). Legalization moves only new cells, and every released cell
is locked.

15.3  Clock and scan
--------------------

No clock buffer is added. Each new register takes the leaf net of the nearest
released register of its own clock, ``lite_clk`` for the strobes and ``clk``
for the core registers, and the scan enable net of the same neighbour. A
neighbour qualifies only if its clock pin reaches, through buffers and
inverters alone, the ``clk`` port or the output of the lite clock gate, as the
new register's clock does in the patched netlist, so that no new register
hangs on a leaf behind one of the controller's clock gates. The trials placed
every new register within 8 um of that neighbour, and the eight strobes share
one leaf. The added load moves the clock of the released registers on those
leaves by a few picoseconds, which sign-off judges with the whole block timed
at SS and FF. The 16 new
scan flops join the 10 chains behind the nearest member of a chain that still
takes one, so that the chains grow from 1,204 and 1,205 flops to 1,206 and
1,207, within one flop. The scan flush through the routed netlist covers every
chain.

15.4  Timing and power
----------------------

The changed paths are the controller's request logic, which now also reads
the new pulse, and the ``ID`` bits of the read multiplexer. The trials gave a
worst setup slack after the ECO of +78.7 ps at SS for release 1.0 (+199.7 ps
released) and about +55 ps for the grade (+79.5 ps released), both on paths
into ``request_q`` and in the layout tool's own extraction. Hold must not fall
below sign-off's released figures, +5.9 ps for release 1.0 and +10.8 ps for
the grade at FF. The layout tool's extraction reads hold about 4 ps better than
sign-off, and a scan hop from a new flop to a register of the other clock
missed hold by 12 ps in sign-off in a trial, so hold is repaired once before
routing and once after it on the routed extraction, each with a margin of
15 ps on the changed nets. Power and IR drop change by well under 1%.

15.5  Frozen design and goals
-----------------------------

Each ECO configuration compares its layout with the grade's released routed
database as make rebuilds it, and keeps ports, pins, pin order, outline,
placement and clock tree. The removed dead gates and the 16 new registers are
listed by name as exceptions. Its own goals, set from the estimates below, are
listed next.

==================== ================ ================ =========================
Figure               Estimate, 1.0    Estimate, grade  Goal
==================== ================ ================ =========================
``cells_moved``      0                0                0
``cells_added``      240              270              at most twice the
                                                       estimate (480, 540)
``nets_rerouted``    560              640              at most twice the
                                                       estimate (1,120, 1,280)
``cells_removed``    63               50               at most the dead gates
==================== ================ ================ =========================

The cells added are the patch's cells and the buffers of timing repair on the
changed nets. The layout is otherwise judged by the locked limits of its
grade, unchanged.

15.6  Spare cells
-----------------

Release 1.0 holds no spare cells, so this ECO adds cells and changes the base
layers. A metal-only ECO of the same change would have needed spares within
about 20 um of the register block and of the controller's request registers,
derived from the patch and the repair estimate of each grade as listed below.

============================== ================ ================
Spare cells                    Release 1.0      1 GHz grade
============================== ================ ================
Scan flops                     16               16
Inverters and buffers          about 80         about 85
AND, OR, AO and OA gates       110              111
NAND, NOR, OAI and AOI gates   20               23
XOR2 and XNOR2                 2                34
Total                          about 230        about 270
============================== ================ ================

Against the about 32,000 cells of the controller and the register block,
that is under 1% of their cells.

15.7  Results
-------------

Both ECO configurations passed every sign-off check in their first whole runs
of record, eco1-signoff-1 and 1ghz-eco1-signoff-1, and the project's own
steps passed on both layouts. The plan's estimates are compared with the
measured figures below.

=============================== ===================== =====================
Figure                          Release 1.0           1 GHz grade
                                (plan / measured)     (plan / measured)
=============================== ===================== =====================
Cells added                     240 / 229             270 / 266
Cells removed                   63 / 63               50 / 50
Cells moved                     0 / 0                 0 / 0
Nets rerouted                   560 / 818             640 / 835
Setup slack, SS                 +78.7 / +90.3 ps      about +55 / +68.7 ps
Hold slack, FF                  +5.9 / +5.8 ps        +10.8 / +10.8 ps
Chains                          1,206 to 1,207        1,206 to 1,207
=============================== ===================== =====================

Sign-off counts more rerouted nets than the stage's own count, 818 against
548, but both stay within the goal of twice the estimate. The setup margin of
release 1.0 fell from +199.7 ps to +90.3 ps, on the copied request logic from
``progress_limit_q`` into ``request_q``. Hold at FF on release 1.0 fell
0.1 ps below the released +5.9 ps, which section 15.4 said it must not, and
stays 5.8 ps above the limit of 0. The plan's other figures held. Run
release-1.2 repeated every figure of both ECO configurations.

16  Revision 3
==============

Revision 3 is revision 2 laid out again for the next tape-out, with spare
cells designed into the placement. Its RTL is revision 2's with ``ID``
0x5753_0003, and each grade keeps the released floorplan: outline, macro
places, pins and pin order, power grid and settings. The released RTL,
testbench, scripts and databases stay as they are, and every earlier
revision still builds to the same routed database. This section is the plan
of the revision, written before its first sign-off run. Its figures come
from trials of the spare stage and of the clock stage on revision 3's
netlist, which runs/rev3.rst records, and they are estimates.

16.1  Flow
----------

The released stages run in the revision's own build folder. One stage is
added after placement, whose global placement, scan stitching, repair and
legal placement are the released ones, and before the clock tree. It places
the spare sets by query, with no coordinate written in the script, ties
their inputs, hangs the spare flops on the clock root and the scan chains,
and legalizes. The only changed setting is the setup margin of the repair
after the clock tree, 150 ps in place of 20 ps (section 16.6).

16.2  Spare sets
----------------

A fix in a control unit usually changes a condition, a compare bit, a
multiplexer input or the timing of one signal. ECO 1 (section 15.6) shows
the mix of such a patch, mostly two- and three-input AND, OR and AO terms
with inverters, which a patch mapped to simple cells rebuilds from NAND,
NOR, AND, OR, AOI and OAI gates. Each set therefore holds the twelve gates
below, all RVT, at the smallest size that the flow allows. A tie-low cell
drives every input of the set, and a tie-high cell with an open output is
kept for a fix that needs a constant 1.

===================== ======================== =====
Function              Cell                     Count
===================== ======================== =====
Inverter              ``INVx1``                2
Buffer                ``BUFx2``                1
NAND2, NOR2           ``NAND2x1``, ``NOR2x1``  1 each
AND2, OR2             ``AND2x2``, ``OR2x2``    1 each
AOI21, OAI21          ``AOI21x1``, ``OAI21x1`` 1 each
AO22 (multiplexer)    ``AO22x1``               1
XOR2, XNOR2           ``XOR2x1``, ``XNOR2x1``  1 each
Tie low, tie high     ``TIELOx1``, ``TIEHIx1`` 1 each
===================== ======================== =====

Every spare cell is named ``spare_NNN_KIND`` after its set. Gates and ties
carry the do-not-touch flag, so that no repair removes or resizes them.

16.3  Spread
------------

Sets follow a regular pattern over the standard-cell rows and are denser
over the control units, where a later fix is most likely.

* One set at the centre of every 24 um tile whose centre lies 2 um or more
  outside every macro's halo.
* One more set at the centre of every 12 um quarter tile in which the
  registers of the controller, the register block and the address
  generators are at least half of the registers, and at least 8.

The controller's job state is spread over the whole core, so most sets
count as being over the control units. On revision 3's placement the pattern
gives 36 base and 89 dense sets, 125 in all, of which 113 lie over the
control units. Within 20 um of the register block's registers and of the
controller's request registers, where ECO 1 placed its cells, lie 216 spare
gates, against the about 214 logic cells of ECO 1's patch and repair.

16.4  Spare flops
-----------------

Twenty scan flops (``SDFHx1``) stand in the 20 dense sets with the most
control registers, two for each chain. Each is clocked from the ``clk``
root, so that the clock tree balances it like any register, and a fix that
takes it into use changes only its data and output wires. Each joins the
chain of its nearest root-clocked register, ahead of it, so that a flop
taken into use is scanned and the chains stay within one flop of each other
(1,208 to 1,209). Its D input is tied low and its output drives only the
next scan input. The flops are not flagged do-not-touch, because the tree
builder stops on a flagged sink, and the floorplan check counts them on the
routed layout instead. A fix that needs a ``lite_clk`` register moves one
flop's clock pin to a ``lite_clk`` leaf, which changes that leaf's wire only.

16.5  Cost
----------

The spares add the following to the layout.

======================= ===========================================
Item                    Revision 3 at 800 MHz
======================= ===========================================
Cells                   1,770 (1,500 gates, 250 ties, 20 flops)
Cell area               171.3 um2, about 1.8% of the cells' area
Utilization             about 0.4 points of the core
Leakage                 about 2%, in proportion to the area
Clock sinks             20 more on the ``clk`` root
======================= ===========================================

16.6  Timing and clock
----------------------

ECO 1's copied cones took the setup margin of release 1.0 from +199.7 ps to
+90.3 ps at SS, on the progress timers' 20-bit compare into ``request_q``.
Synthesized afresh, that path is a chain of ten OA332 gates, all RVT, which
the released repair margin of 20 ps after the clock tree leaves as it is. A
trial with the released margin gave +119.0 ps in the layout tool's
extraction. With 150 ps of margin the repair moves the chain to faster
cells, and a trial gave +193.9 ps at 800 MHz with 554 fewer cells, and
+107.0 ps on the 1 GHz grade (+58.5 ps with the released margin) with 374
more. Revision 3 aims at +190 ps and +100 ps in sign-off, hold not below
the released +5.9 ps and +10.8 ps at FF, and SLVT under 4% of the cells.

The grade's ``clk`` insertion delay, 330.2 ps of 350 ps after ECO 1, is its
thinnest clock figure. The clock enters at the southwest corner, and the
released clock stage runs a trunk from the entry towards the die centre
before the balanced tree. Both trials of revision 3 built the tree afresh
with that stage and gave at most 311 ps in the layout tool's own
extraction, against 329 ps for release 1.0 of the grade in the same
measure. Revision 3 keeps the stage and aims at 320 ps or less in the
project's clock check, which leaves 30 ps to the limit.

16.7  Frozen design and checks
------------------------------

Each revision 3 configuration compares its layout with revision 2 of its
grade as make rebuilds it, and keeps ports, pins, pin order and outline, so
that the chip's slot is shown unchanged. Equivalence is proved against
revision 3's netlist, and the abstract equals the released one but for its
header line. The floorplan check adds the spare items: every set complete,
at least 100 sets over the control units and 10 elsewhere, inputs on the
set's tie-low net, outputs open but a flop's scan output, no spare cell
inside a macro halo, and 20 spare flops on the chains. It fails on a layout
whose spare XOR2 and XNOR2 cells have open inputs, which is planted as a
fault.

16.8  Results
-------------

Both revision 3 configurations passed every sign-off check in runs
rev3-signoff-1 and 1ghz-rev3-signoff-1 but the record, for want of rows in
runs/signoff.csv. Release 1.3 wrote those rows and signed both off with
``--release`` from a clean clone (runs release-1.3-rev3 and
release-1.3-1ghz-rev3, 32 checks each), and the project's own steps passed
on the same layouts in release 1.3's clones (runs/release.rst, section 8).
The plan's aims are compared with the measured figures below.

======================= ===================== =====================
Figure                  800 MHz (aim / run)   1 GHz (aim / run)
======================= ===================== =====================
Setup slack, SS         +190 / +206.9 ps      +100 / +105.6 ps
Hold slack, FF          +5.9 / +6.6 ps        +10.8 / +11.6 ps
``clk`` insertion, SS   320 / 274.3-304.9 ps  320 / 272.0-311.1 ps
SLVT share              under 4% / 3.2%       under 4% / 3.8%
Scan chains             1,208-1,209 flops     1,208-1,209 flops
IR drop, VDD            2.59%                 2.68%
Cell area               9,518.1 um²           10,156 um²
Power                   126.8 mW              159.1 mW
======================= ===================== =====================

17  Revision 4: Metal-Only ECO 2
================================

Revision 4 is revision 3 with a ``RELEASE`` write taking effect at H+3, the
edge at which the core takes it, as Websterite-SCH Interface, section 2,
states for every write that acts on the core, and with ``ID`` 0x5753_0004.
The change is made on revision 3's routed database of each grade with metal
alone: no cell is added, removed, moved or resized, the new logic is built
from revision 3's spare cells, and only the changed nets are routed again.
This section is the plan of the ECO. It was written after the trials of the
ECO stage, which runs/rev3.rst records, and before the first sign-off run of
either grade. That run (eco2-signoff-1) found the slew limit broken, which
the trials had not measured, and the plan was then revised in sections
17.3, 17.4 and 17.5. Runs eco2-signoff-2 and 1ghz-eco2-signoff-1 still broke
it, and sections 17.3 and 17.5 were revised a second time for the slew
repair on the routed change (trials eco2-trial-10 to 13). Its figures are
estimates from the trials.

17.1  Change
------------

In revisions 1 to 3 the controller takes the release from the pulse
register ``release_q``, so the quarantine bit clears, the credits are
restored and the epoch toggles at H+4. The controller now takes the
register's input instead, so that the release acts at H+3 and the credits
read 8 from H+4. ``release_q`` stays in the layout and in the RTL with no
load, because a metal-only change leaves its cells in place and the netlist
must match them.

The other writes that act on the core were checked against section 2 of
the interface. A ``STATUS`` clear and a counter clear act at H+3 already. A
``QUARANTINE_SET`` bit sets the engine's quarantine request at H+4 and is
not changed, because the set is one of four causes that meet in the request
register, which merges them, and the quarantine itself acts only once the
port has drained. Section 2 of the interface was corrected to state this.

17.2  Gate-level patch
----------------------

The patch is found by function as in ECO 1 (section 15.2), against revision
3's netlist. Twenty-seven register inputs change: ``quarantined_q``,
``epoch_q`` and ``release_port_q`` of the controller, 8 bits each, and three
bits of the read data register, where ``ID`` changes. The patch in the
library's cells is then rebuilt from the kinds of a spare set by ABC, which
maps for the fewest gates with at most two loads each, and ABC's ``cec``
proves the rebuilt patch equal to it before any spare is taken. The old
cones stay in place and fall idle.

============================== ================ ================
Item                           800 MHz          1 GHz grade
============================== ================ ================
Changed register inputs        27               27
Patch cells (library)          87               92
Spare gates after the rebuild  168              170
Old gates left idle            62               65
============================== ================ ================

17.3  Spares taken
------------------

Each gate of the rebuilt patch takes the nearest free spare of its kind to
the mean of the pins that it connects, and a few rounds of moves and swaps
then shorten the weighted wire length, with nets into registers weighted
four times. The sets taken lie over the controller's quarantine, epoch and
release registers (x 40 to 130 um, y 30 to 130 um), with a few near the
register block at the south edge. Old nets reach the patch as follows.

* A register that the patch reads from 40 um or more away feeds it through
  a spare buffer beside the register, so that the register's old paths
  keep their load. A set's spare AND2x2 and OR2x2 left free by the patch,
  with both inputs on one net, serve as buffers as well as its BUFx2: they
  are as strong, and they triple the buffers within reach of a driver.
* A register read at more than three inputs is split into groups of at
  most three by place. Each group takes a buffer of its own beside the
  register, so that each buffer drives one wire, and a group more than
  60 um from the register reads that buffer through one more buffer at its
  centre. One buffer beside the register shared by every group drove five
  group buffers 11 to 120 um away and broke the slew limit at 0.39 ns.
  Where a free spare flop lies nearer to a group than the register, the
  flop becomes a copy of the register and drives the group. The copy takes
  the register's data input and keeps its own place in the scan chain and
  its ``clk`` pin, so only registers whose clock pin reaches the ``clk``
  port through buffers and inverters alone are copied. A trial at 1 GHz
  missed setup by 147 ps with one buffer beside ``lite_edge_q`` driving
  twelve inputs across the controller.
* Another old net read from 40 um or more away feeds the patch through a
  buffer beside its driver where its old paths have less than 300 ps of
  setup slack. A trial at 1 GHz without this lost 230 ps on an old path
  through two such nets.
* A source whose net has wires on a held layer is read from an equal net
  behind buffers or inverters without held wires, through a spare inverter
  where that net is inverse, or from a spare flop that copies the register.

A register input whose old net has held wires keeps that net where its idle
old driver can pass the new logic. The driver's other inputs are tied, or
left on their nets where the output no longer depends on them, and no input
whose net has held wires may move. Where no such driver exists, the register
input leaves its old net, and that net's wire is cut back from the pin to
the first junction or shape on a held layer, so that the held shapes stay
as a stub on the idle old net. The last segment below a held via stays, to
keep the via's landing at the layer's least area. The old cones otherwise
stay in place, idle.

A copy's data input is fed through a spare buffer beside the data net's
driver, and another beside the copy where it lies 40 um or more away. A
changed net whose worst load slew exceeds 240 ps on the placement's
estimate moves its loads in the change to a spare buffer beside its
driver, where one lies within 15 um.

Once the change is routed, it is extracted, and each changed net with a
load over 300 ps at SS in the layout tool (which read 20 to 30 ps more than
sign-off on the same pins) is buffered and routed again, for up to three
rounds; old loads stay on their nets. A driver weaker than a spare buffer
gives the change's loads to a free buffer near it on the way to them, the
one with the least sum of twice the first leg and the second; it gets no
second buffer in a later round. A buffer gives its loads more than 60 um
away, in up to two groups, to a buffer halfway to each group, the one with
the least longer leg. Trials that took the buffer nearest the driver alone,
or a buffer at the group, added up to four buffers to one path, one per
round, and lost up to 184 ps of setup (runs/rev3.rst, section 2.4).

The trials and the build took the spares below. The copies are of
``lite_edge_q`` and, at 1 GHz, ``core_reset_q``, both clocked from the
``clk`` root.

============================== ================ ================
Spares taken                   800 MHz          1 GHz grade
============================== ================ ================
Logic gates of the patch       168              170
Buffers (BUFx2, AND2x2, OR2x2) 61 (37, 4, 20)   71 (36, 3, 32)
Inverters beside old drivers   5                5
Flops                          3                4
All spares taken               237              250
Free after the ECO, gates      1,266            1,338
Free after the ECO, flops      17               16
============================== ================ ================

17.4  Layers
------------

Cell pins are on M1, so the new connections use M1 to M5 and the vias
between them, and these masks change. V5, M6, V6, M7, V7, M8, V8 and M9 are
held and keep their wires and vias exactly. Every net that the change does
not touch, clock nets included, is fixed while the router runs, changed nets
are routed on M2 to M5 only, and a net that only gains loads keeps its
wires, which the router extends. Where the router leaves a marker, the
changed nets there and the unheld nets of the cells within 2 um of it are
routed again, for up to three rounds. The base layers are unchanged because
no cell changes.

On the 1 GHz grade five register inputs of the controller have old nets on
M6, two of them also on M7, and no idle driver that can pass the new logic
without moving an input with held wires. Those five nets are cut back from
the register inputs and keep their shapes on V5 to M7 as stubs. The 800 MHz
layout has two such inputs, and both drivers can pass the new logic.

17.5  Nets and timing
---------------------

The last trials (eco2-trial-13 and 1ghz-eco2-trial-7) routed 504 nets at
800 MHz, 96 of them neighbours freed by the router's markers, and 426 at
1 GHz. The estimate is 500 nets in each grade, and the goal is at most twice
that, 1,000.

The release now reaches the epoch, quarantine and credit registers within
the cycle in which the core takes the write, through ``lite_edge_q``, the
release strobes and the core reset. At 800 MHz the last trial gave +186.2 ps
of setup at SS in the layout tool's extraction, against +193.9 ps for
revision 3 there. At 1 GHz the same paths take most of the cycle, since the
spares lie up to 125 um from the registers that they feed, and the last
trial gave +58.6 ps. Hold at FF stayed at +10.4 ps and +11.9 ps in the
layout tool, at or above revision 3's figures. Power and IR drop change by
well under 1%.

The spares are the smallest cells of their kinds, and nets of the change
between spares run up to 125 um. Before the slew repair on the routed
change, about 55 pins of each grade exceeded the slew limit of 320 ps at SS,
up to 0.46 ns at 800 MHz and 0.62 ns at 1 GHz in sign-off (runs
eco2-signoff-2 and 1ghz-eco2-signoff-1). With the spare AND2x2 and OR2x2
taken as buffers, a buffer of its own for each group of a register's
inputs, and the repair of section 17.3, the last trials left no pin over
the limit in the layout tool, and revision 4 is expected to meet it in
both grades. Sign-off then read setup +196.5 ps and +94.2 ps, hold +6.7 ps
and +11.7 ps, and a worst slew of 298.1 ps and 282.1 ps (runs
eco2-signoff-3 and 1ghz-eco2-signoff-2). A later spare plan should
still hold more buffers, and stronger ones: the buffers near the register
block at the south edge are the first used up.

17.6  Frozen design and goals
-----------------------------

Each ECO configuration compares its layout with revision 3 of its grade as
make rebuilds it, and keeps ports, pins, pin order, outline, placement, base
layers and clock tree, with the held layers listed. A spare flop taken as a
copy keeps its cell, place and clock pin, so the check counts no change on
it and it is not listed as an exception. Its own goals are listed next.

==================== ================ ================ ===============
Figure               Estimate, 800    Estimate, 1 GHz  Goal
==================== ================ ================ ===============
``cells_added``      0                0                0
``cells_removed``    0                0                0
``cells_moved``      0                0                0
``cells_resized``    0                0                0
``nets_rerouted``    500              500              at most 1,000
==================== ================ ================ ===============

The faults planted in revision 3 are kept, and three more are planted in the
change: the release acting at the old edge, which the lockstep run catches,
``ID`` left at revision 3, which the register run catches, and a taken spare
with an open input, which the floorplan check finds.

18  Derivative with 16 Banks
============================

``websterite_sch_b16`` is the slice with 16 source banks (32 KB) for a chip
that needs less buffer and less area. Its function is revision 4's at
``NUM_BANKS`` 16 with its own ``ID``, and it is laid out afresh in its own
3:2 outline at 800 MHz, with the spare cells of section 16 revised after ECO
2. The released RTL, testbench, scripts and databases stay as they are. The
derivative's sources are patched copies in its own build folder, and the
released flow runs there with its own settings file (flow/grade_b16.tcl) and
spare plan (flow/spare_settings_b16.tcl). This section is the plan, written
from the floorplan and placement trials b16-trial-1 and b16-trial-2 while the
first routed trial ran, and before any sign-off run. Its figures are
estimates until section 18.7.

18.1  Function and outline
--------------------------

The RTL is revision 4's with two changes: the top's ``NUM_BANKS`` defaults to
16, and ``ID`` reads 0x5753_1004 (section 18.5). With four bank groups a
chunk is 4 beats, the buffer holds 256 chunks or 1,024 beats, and the longest
job at full load is 158 beats, with a 128-beat job at the head of the
completion order holding 82% of the buffer (section 8.2).

The outline follows the rule of section 10. The figures from which it was set
are 45,977 cells with macros, 6,891.7 um² of standard cells and 12,172.2 um²
of macros, which give a 3:2 core of 244.026 x 162.540 um (4,519 sites by 602
rows, each rounded down) and a 248.346 x 166.860 um die of 41,439.0 um². The
ratio of 3:2 is that of the core, and the die with its pin margin is 1.488.
The settings hold these sizes, and the locked limits hold the die area as a
goal. On the rounded core the basis fills 48.06%.
The derivative's first synthesis with the released script (run b16-trial-1)
compares as follows.

======================= ================ ==================
Figure                  Outline basis    Synthesis, b16
======================= ================ ==================
Cells, macros included  45,977           45,934
Standard cells          6,891.7 um²      6,878.8 um²
Macros                  12,172.2 um²     12,172.2 um²
Utilization at the      48.06%           48.03%
floorplan
======================= ================ ==================

The netlist is 43 cells and 12.9 um² smaller than the basis, 0.2% of the
standard cells. The same sources with revision 4's ``ID`` synthesize to
exactly 45,977 cells, so the difference comes from the new ``ID`` constant
in the register read multiplexer. The outline stands, and the floorplan
check reads 48.56% with the tap cells. The spare cells, placed after the
floorplan, add about 0.7 points more, which the rule does not count.

18.2  Floorplan
---------------

The floorplan scripts are the released ones, which find every macro and port
by query. Four groups of four banks form two arcs: groups 0 and 1 on the north
and groups 2 and 3 on the south, each group 97.9 um wide, with their channels
opening on the central band. Two groups and the 8 um gap between them take
203.8 um of the 220.0 um between the side strips. The band between them is 60.5 um high, against
73.2 um in release 1.0, and holds no bank group. From west to east it holds
the intake and write path, the controller with the job table and the two
digest tables, and the arbiters, address generators and crossbar at the
center. The 16:1 crossbar is a level of its 20:1 multiplexers smaller.

The pins keep release 1.0's edges, order and layers: DMA and completion on
the west edge on M4, with the clock and resets at its south end, engines 0 to
3 on the north edge on M5, engines 4 to 7 on the east edge on M4, and the
AXI4-Lite port, ``irq`` and scan on the south edge on M5. Each edge is
shorter, so the pins stand 7% closer. The densest edge is the east, with 141
pins of each engine port over 38.6 um, a pitch of 0.27 um or 5.7 M4 tracks.
The register block is placed by the placer near its pins at the south edge,
below the south arc and in the gap between its groups.

The power grid keeps the released layers: M1 rails, M5 and M6 straps over
the core and the macros, and M7 straps that are the supply pins. The plan
kept the released pitches too. After the first sign-off run found 3.6% drop
at the table memories (section 18.7), the derivative's M6 straps run every
5.4 um in place of 10.8 um and its M5 straps over the table memories every
2.7 um, as in the 1 GHz grade. The IR feed points are the
crossings of those straps with the chip's M8 straps every 20 um, 184 on each
rail (signoff/power_sources_b16.toml, written from the floorplan).

The clock enters at the southwest corner, and the released trunk and tree
stages build it. The farthest registers lie 406.6 um of width and height from
the entry, against 438.1 um in release 1.0. The scan flops form ten chains
of 1,193 flops, and 1,195 with the spare flops.

18.3  Spare plan
----------------

ECO 2 took 237 and 250 spares in its two grades, 61 and 71 of them as
buffers, and the buffers within reach of the register block's decoders at
the south edge were used up first, so that one trial found none free within
30 um of them. Its slew repair also had to join single BUFx2 spares in long
chains. The derivative's plan keeps the twelve gates of section 16.2 and
changes the following.

* Each set holds two buffers, a ``BUFx2`` and a ``BUFx4``, where revision 3
  had one ``BUFx2``. With the AND2x2 and OR2x2 that ECO 2 takes as buffers, a
  set offers four buffers, one of them able to drive 100 um of wire within
  the slew limit.
* The control units also take in the chunk allocator (``free_chunks``,
  ``start_row``, ``check_chunks``, ``beats_owed``, the cursor and the head
  pointer of the intake) and the sixteen bank arbiters, so that dense sets
  stand over them.
* A quarter tile needs four control registers, not eight, to get a dense set.
* A quarter tile that holds at least two registers of the register block gets
  a second set, 3 um from the first.
* The base pitch is 20 um in place of 24 um, which makes the quarter tile
  10 um.

The spare flops are kept at 20, two on each chain, because ECO 2 took 3 and
4. On trial b16-trial-2 the plan gives the figures below, against revision 3
at 800 MHz.

======================= ===================== =====================
Item                    Revision 3            Derivative
======================= ===================== =====================
Sets                    125 (36 base, 89      183 (34 base, 149
                        dense)                dense)
Sets over the control   113                   174
units
Buffers (BUFx2, BUFx4)  125, 0                183, 183
Cells                   1,770                 2,765
Cell area               171.3 um²             266.1 um², 3.9% of
                                              the standard cells
Utilization             about 0.4 points      about 0.7 points
Clock sinks             20 on the ``clk``     20 on the ``clk``
                        root                  root
======================= ===================== =====================

The floorplan check holds the layout to at least 160 sets over the control
units and 5 elsewhere, with every set complete and tied, and 20 spare flops
on the chains.

18.4  Expected figures
----------------------

The derivative is expected to differ from release 1.0 as listed below. The
reasons are its smaller outline, its four bank groups in place of five, and
revision 3's setup margin of 150 ps in the repair after the clock tree.

=========================== ================ ================ ==================================
Figure                      Release 1.0      Derivative, aim  Reason
=========================== ================ ================ ==================================
Setup slack, SS             +199.7 ps        +150 ps or more  shorter wires and a smaller
                                                              crossbar; revision 3's margin
Hold slack, FF              +5.9 ps          +5 ps or more    the released hold repair margin
``clk`` insertion, SS       272.1-302.4 ps   250-295 ps       7% less width and height from
                                                              the entry
``lite_clk`` insertion, SS  279.0-281.8 ps   250-300 ps       balanced with ``clk`` as released
Skew, both clocks           30.2 ps          40 ps or less    the released tree stage, which
                                                              gave 28 to 47 ps on revisions 3
                                                              and 4
Port budgets, SS            met              met              registers near their pins on
                                                              shorter edges
Static IR drop, each rail   2.60%, 2.48%     2.6% or less     the same grid and cell density,
                                                              fewer macros drawing current
Power, workload run         126.7 mW         about 110 mW     sign-off gave 108.2 mW of
                                                              release 1.0's to the 24 macros,
                                                              in proportion 88 mW for 20
Cells placed                61,802           about 61,000     fewer cells, more spares
Wire length, global route   1,108,622 um     about 1,000,000  a die 7% smaller each way
Routing overflow            0                0                a band 17% lower for the same
                                                              controller; judged at global route
Throughput, bench           32.0 B/cycle     32.0 B/cycle     the rate is the DMA's, one beat
                                                              each cycle
Read latency, bench         4 cycles         4 cycles         the same read pipeline, measured
                                                              over all 128 banks and ports
Setup slack, shift mode     +1,142 ps        +1,000 ps or     the same 100 MHz scan clock
                                             more
=========================== ================ ================ ==================================

18.5  Interface and integration
-------------------------------

The ports, their timing and the register map are those of revision 4. The
differences that a user sees are listed below.

======================= ========================= =========================
Item                    Revision 4 (20 banks)     Derivative (16 banks)
======================= ========================= =========================
``ID``                  0x5753_0004               0x5753_1004
Chunk (G beats)         5 beats, 160 bytes        4 beats, 128 bytes
Buffer                  1,280 beats, 40 KB        1,024 beats, 32 KB
Longest job accepted    1,280 beats               1,024 beats
Longest job at full     207 beats                 158 beats
load
DMA credits after reset 256 chunks                256 chunks
``OCCUPANCY`` at reset  0x0100_0000               0x0100_0000
Die                     267.192 x 179.550 um      248.346 x 166.860 um
Cell name of the views  ``websterite_sch``        ``websterite_sch_b16``
Macros                  20 banks, 4 tables        16 banks, 4 tables
======================= ========================= =========================

``ID`` bits [15:8] give the bank count, with 0 standing for the 20 banks of
revisions 1 to 4, and bits [7:0] the revision. A driver reads the chunk size
G as a quarter of the bank count and the buffer as 256 chunks of G beats.
The credit count after reset and the ``OCCUPANCY`` reset value are the same
at both bank counts, because both count chunks, but a chunk holds G beats.
A DMA channel must therefore spend a credit on beats 0, G, 2G and so on with
the G of the slice that it feeds. A job longer than 1,024 beats is rejected
as Websterite-SCH Interface, section 6.2, states, with its credits returned
as its beats are discarded. Jobs up to 158 beats run at full load, against
207 at 20 banks (section 8.2), and longer jobs are accepted at a lower rate. The pin order and layers are
those of Websterite-SCH Floorplan Note, section 3, on the derivative's
shorter edges. The hand-off views carry the cell name
``websterite_sch_b16`` in the abstract, the timing models, the netlist, the
parasitics and the GDS, so that both slices can stand in one chip library.

18.6  Sign-off and planted faults
---------------------------------

signoff/websterite_sch_b16.toml includes the derivative's locked limits
(cells at most 92,000 and the die area of section 18.1 as a goal) and its
IR feed points, proves the layout equal to the derivative's netlist and the
netlist equal to its RTL, and holds the committed abstract and timing models
in views/b16 equal to those that make builds. No earlier layout is frozen,
because the outline is new. The planted faults are the released ones on the
derivative's sources, the spare fault, and the derivative's own: ``ID`` left
at revision 4's value, which the register run catches, and the intake's
chunk size left at 5 beats, which the bench catches.

18.7  Results
-------------

Run b16-signoff-2 (commit 4cde894, ``--record``) passed every check of the
derivative's configuration, and the project's own steps passed on the same
layout (make signoff-b16's steps). The first run, b16-signoff-1, had failed
the IR drop limit at the four table memories (3.59% on VDD), which the
power grid change of section 18.2 mended; runs/b16.rst records the trials.
The plan's aims are compared with the measured figures below.

=========================== ================ ==================== ==========
Figure                      Aim              b16-signoff-2        Release
                                                                  1.0
=========================== ================ ==================== ==========
Setup slack, SS             +150 ps or more  +147.5 ps            +199.7 ps
Hold slack, FF              +5 ps or more    +12.5 ps             +5.9 ps
``clk`` insertion, SS       250-295 ps       272.6-303.9 ps       272.1-302.4
                                                                  ps
``lite_clk`` insertion, SS  250-300 ps       264.3-270.5 ps       279.0-281.8
                                                                  ps
Skew, both clocks, SS       40 ps or less    39.6 ps              30.2 ps
Least port setup slack, SS  met              234.7 ps             met
Static IR drop, VDD / VSS   2.6% or less     1.44% / 1.35%        2.60% /
                                                                  2.48%
Power, workload run         about 110 mW     108.6 mW (91.1 mW    126.7 mW
                                             macros)
Cells placed                about 61,000     63,096               61,802
Wire length, router         about 1,000,000  1,002,817 um global, 1,108,622
                            um (global)      854,504 um detailed  um global
Routing overflow, markers   0, 0             0, 0                 0, 0
Throughput, bench           32.0 B/cycle     32.0 B/cycle         32.0
Read latency, bench         4 cycles         4 cycles             4
Setup slack, shift mode     +1,000 ps        +1,148 ps            +1,142 ps
=========================== ================ ==================== ==========

Setup misses its aim by 2.5 ps and the ``clk`` insertion by 8.9 ps, both far
inside their limits. The worst setup path runs from the primary digest
table's read data into the controller's ``slot_done_q``, and the M6 straps
at half pitch took about 58 ps from the layout tool's setup figure by taking
M6 tracks from the signal routes. The insertion follows from the grid too:
the trial before the change read 258.0 to 289.7 ps. The netlist is 1,714
cells smaller than release 1.0's, and the 2,765 spare cells put the placed
count 1,294 above it. Coverage reaches 100% of lines
and 99.0% of branches, the mutant draws catch 28 of 30 and 20 of 20, and the
12 planted faults, the derivative's ``ID`` and chunk size among them, are
all caught.


19  Revision 5: Power Recovery
==============================

Revision 5 is revision 4's function at 800 MHz in the 20-bank slot with the
memory clocks gated, so that the slice draws less on the chip's budget. Its
ports behave as revision 4's cycle for cycle, apart from ``ID``, which reads
0x5753_0005. The layout is made afresh in revision 4's slot, with the same
outline, pins, pin order and abstract. The 1 GHz grade and the 16-bank
derivative keep revision 4's clocks (section 21). The sources are patched copies in the
revision's own build folder (revision 4's patches, then eco/rev5), and the
released flow runs there with the derivative's spare plan fitted to the
slot (flow/spare_settings_rev5.tcl). This section was written from
sign-off's power report of revision 4 (run eco2-signoff-3) and the
workload's access counts. The first routed trial, rev5-trial-1, ran while it
was written and before any sign-off run, and section 19.3 quotes its
timing. Its other figures are estimates until section 19.7.

19.1  Where the power goes
--------------------------

Sign-off's power of revision 4 on the workload run is 126.8 mW, of which
108.2 mW is counted as macro power. The report by instance splits as listed
below. The per-macro figures of the requirements (2 mW per bank and 1 mW
per table memory) are added to every macro whatever it does, 44.0 mW in all.

=============================== ========= ============ ====================
Group                           Instances Power, mW    Of which
=============================== ========= ============ ====================
Requirements' macro estimate    24        44.0         20 x 2.0 + 4 x 1.0
Source banks, kit views         20        46.4         43.0 on clock pins,
                                                       2.6 leakage
Table memories, kit views       4         17.7         17.2 on clock pins,
                                                       0.5 leakage
Clock tree buffers              1,047     4.5
Clock gates                     110       0.1
Registers                       12,082    8.0
Other buffers and logic         176,848   6.1          3.0 in the write data
                                                       path
Total                                     126.8
=============================== ========= ============ ====================

The kit's SRAM views charge 1.345 pJ on each edge of a macro clock pin,
whether or not the macro is enabled, which is 2.15 mW for each of the 20
bank clocks and the 8 table memory clocks at 800 MHz (60.3 mW). All other
macro pins together draw 0.2 mW, and the nets that the banks' read data
drive 0.6 mW. The logic, clock tree and registers draw
18.7 mW. The derivative draws 17.1 mW less with four banks fewer, 4.3 mW a
bank, which is a bank's 2.0 mW estimate and its 2.3 mW of clock and leakage,
so the cost of a bank does not depend on its accesses. These figures rest
on typical-only SRAM views and are estimates.

The workload run enables each bank in 38.9% of cycles (reads and writes
alike, about 0.2 each) and each table port in 1.4% of cycles, the shadow
digests' in 0.17%. The clock pins of idle macros are therefore the largest
share that the design can change.

19.2  Changes
-------------

The changes, their expected savings from the report and the access counts,
and their cost are listed below.

=============================== ============ =========== ========================
Change                          Saving, mW   Cells       Timing cost
=============================== ============ =========== ========================
Each bank's clock gated by its  26.3         20 gates    enable to the gate
chip enable, gate beside the                             within the cycle
bank
Each table memory's write and   17.0         8 gates     enable to the gate
read clock gated by its port's                           within the cycle
enable
Gates' own power                -0.03
Total                           43.3         28
=============================== ============ =========== ========================

The bank gate takes the bank's chip enable (``bank_enable``), which the
bank's arbiter raises for a write or any read request, and a bank is enabled
in exactly the cycles in which it is read or written. Its saving is
20 x 2.15 mW x (1 - 0.389). The table gates take the write and read enables
that already drive the macro pins, and save 2.15 mW x (8 - 0.089). The
chip enable and port enables stay on the macro pins as well. Every new gate
is the wrapper's integrated clock gate (``ICGx2``), with its test enable on
``scan_en``, so scan shift opens every gate as the macro clocks ran before.
The macros are not on the scan chains. Expected power is 83.5 mW. The
figure holds because sign-off takes the activity of every pin, the gated
clock pins included, from the workload run on the routed netlist, so a
gated pin is charged only for the edges that it sees.

The following are left alone.

* The 256-bit write data. It is held in ``center_data_q`` and changes only
  on a source beat, and a write goes to one group of four banks, but each
  64-bit slice runs to all five groups. Its 1,164 buffers and inverters draw
  3.0 mW and its registers 0.4 mW. Holding the data still at the four groups
  that are not written would save at most four fifths of the branches,
  about 2.4 mW, and needs 1,280 gates or registers at the groups (2.7% more
  cells) in the central band, where the crossbar already takes most tracks.
  The saving does not pay for that.
* The clock tree and the registers. The tree draws 4.5 mW and the 12,082
  registers 8.0 mW, 0.5 uW a register in the controller, where most are
  gated already, and up to 1.6 uW in the write path, which loads every
  cycle. Finer gating in the controller would save 1 to 3 mW at most and
  changes the clock structure of every unit, for a goal that the macro
  gates meet with 16 mW to spare.
* Leakage (3.1 mW) and the requirements' macro estimate, which no design
  change can move.

19.3  Timing of the gates
-------------------------

The enable of a bank's gate is the arbiter's OR of eight request bits and
the write flag. Its longest path starts at an address generator's request
register, passes the bank's arbiter in the central band (section 10), and
runs from there to the gate, which placement puts next to the macro's clock
pin. The gate's
setup check (about 57 ps at SS) is taken against the gate's own clock pin,
about 100 ps earlier than the registers' because the gates are leaves of
the tree. On trial rev5-trial-1 the path to the farthest bank
(``g_port[7]`` to ``g_bank[19]``) arrives at 767.4 ps and keeps +600.4 ps
at SS. The least slack of any bank gate's enable is +476.1 ps, and of any
table gate's +279.9 ps (the primary digest table's read gate). Hold at the
gates' enables is +120.2 ps or more at FF.

Each gated macro clock is one gate below a leaf of the ``clk`` tree. The
clock tree stage holds every macro clock pin within the registers' arrival
range, give or take 10 ps, so the gated pins count in the insertion limit
of 350 ps and the skew limit of 80 ps like any register. The project's clock
check now counts every macro pin on a clock network, the table write clocks
included, which launch nothing and were not counted before (28 pins, 24 in
revisions 1 to 4). The constraints hold ``scan_en`` at 0 in function, and
in shift time it into the gates' test enables against the 100 MHz scan
clock (section 21.3).

19.4  Expected figures
----------------------

Revision 5 is expected to differ from revision 4 as listed below.

=========================== ============== ================ ================================
Figure                      Revision 4     Revision 5, aim  Reason
=========================== ============== ================ ================================
Setup slack, SS             +196.5 ps      +150 ps or more  relaid with revision 3's 150 ps
                                                            repair margin
Hold slack, FF              +6.7 ps        +5 ps or more    the released hold margin
``clk`` insertion, SS       274.4-305.0 ps 275-320 ps       macro pins one gate below the
                                                            leaves, held within the
                                                            registers' range
Skew, both clocks           27.8 ps (FF)   40 ps or less    the released tree stage
Static IR drop, VDD         2.59%          about 1.6%       sign-off's IR check takes each
                                                            macro's kit power plus the
                                                            estimate, so the current at
                                                            the tables, which set the
                                                            worst drop, falls from 5.4 to
                                                            1.2 mW each
Power, workload run         126.8 mW       about 83.5 mW    section 19.2
Macro power                 108.2 mW       about 65 mW      clock pins of idle macros
Clock power                 4.6 mW         about 4.5 mW     the tree drives 28 gate pins in
                                                            place of 28 macro pins
Register and logic power    14.1 mW        about 14.1 mW    unchanged
Cells placed                64,439         about 65,700     28 gates and 1,175 more spare
                                                            cells
Utilization, floorplan      48.08%         48.07%           revision 4's netlist with 28
                                                            gates, against revision 3's
                                                            netlist under revision 4
Throughput, bench           32.0 B/cycle   32.0 B/cycle     the same stimulus
Read latency, bench         4 cycles       4 cycles         the same read pipeline
=========================== ============== ================ ================================

19.5  Layout and spare cells
----------------------------

The floorplan, pins, grid, clock entry and trunk are the released ones,
found by query, in the same outline. The spare plan is the derivative's
(section 18.3): two buffers a set, sets over the chunk allocator and the
bank arbiters, a second set near the register block, a 20 um base pitch.
In the 20-bank slot it gives 195 sets (49 base and 146 dense), 177 of them
over the control units, with 2,925 logic and tie cells (283.1 um²) and 20
spare flops. The floorplan check holds the layout to at least 170 sets over
the control units and 15 elsewhere.

19.6  Checks and planted faults
-------------------------------

Revision 4's testbench runs unchanged on revision 5, apart from the
expected ``ID``. Revision 5's bench patch makes the lockstep run fail unless
each premise of the equivalent mutants was checked. Checks of the gates
themselves stand in the RTL as assertions, because the bench sees only the
ports. Each gated macro clock must rise at every edge at which its enable or
``scan_en`` is high and at no other edge. Each word that the crossbar loads
must come from an enabled read of its bank at the edge of the load, one edge
before the crossbar register takes it, and each table word taken by the
controller from an enabled read of its table at the edge before. In shift
mode the scan flush of the placed and routed netlists requires every macro
clock pin to follow the scan clock.

The gate check of the routed netlist (``make rev5-gate-enables``) traces
each macro clock pin back through buffers and inverters to its clock gate.
The gate's enable and the macro's enable pin (``ce_in`` of a bank,
``wen_in`` or ``ren_in`` of a table) count as one enable when both trace
back, through buffers, inverters and assignments, to the same net with the
same parity of inversions. The gate's test enable must trace back in the
same way to the ``scan_en`` port without inversion. The check fails unless
it finds exactly 20 bank gates and 8 table gates, one for each clock pin.

The planted faults are the released ones on revision 5's sources, the spare
fault, and four of the revision's own.

=================================== ============================================
Fault                               Caught by
=================================== ============================================
Bank gate enabled one cycle late    the bank clock assertion, workload run
Table read gates never enabled      the table clock assertion, workload run
Table write gates without test      the scan flush of the placed netlist
enable
``ID`` left at 0x5753_0004          the register run
=================================== ============================================

signoff/websterite_sch_rev5.toml includes revision 5's locked limits, which
add power on the workload run at most 100 mW, and its own goal of at most
90 mW, the expected figure with some margin, so that gates lost in the
netlist show before the limit would. It holds ports, pins, pin order
and outline to revision 4's layout as make rebuilds it, and holds the
committed abstract and timing models in views/rev5 equal to those that make
builds.

19.7  Results
-------------

Run rev5-signoff-2 (commit ff2846a, ``--record``) passed every check of
revision 5's configuration, the power limit of 100 mW and the own goal of
90 mW among them, on the layout of trial rev5-trial-1, and the project's own
steps passed on the same layout. The first run, rev5-signoff-1, had failed
the gate-level run of the reset of both domains on a scan shift window in
the bench, which finding 59 of the design review removed. runs/rev5.rst
records the trials and runs. The plan's aims are compared with the measured
figures below.

=========================== ================ ==================== ==============
Figure                      Aim              rev5-signoff-2       Revision 4
=========================== ================ ==================== ==============
Setup slack, SS             +150 ps or more  +200.3 ps            +196.5 ps
Hold slack, FF              +5 ps or more    +5.9 ps              +6.7 ps
``clk`` insertion, SS       275-320 ps       281.0-313.2 ps       274.4-305.0 ps
``lite_clk`` insertion, SS  balanced         285.2-298.5 ps       282.9-291.0 ps
Skew, both clocks           40 ps or less    32.2 ps SS, 28.5 ps  30.7 ps SS,
                                             FF                   27.8 ps FF
Least port setup slack, SS  met              283.0 ps (engine     249.6 ps
                                             feed outputs)
Static IR drop, VDD / VSS   about 1.6%       0.89% / 0.85%        2.59% / 2.48%
Power, workload run         about 83.5 mW    83.2 mW              126.8 mW
Macro power                 about 65 mW      64.8 mW              108.2 mW
Clock power                 about 4.5 mW     4.3 mW               4.6 mW
Register power              about 8.0 mW     7.9 mW               8.0 mW
Combinational power         about 6.1 mW     6.1 mW               6.1 mW
Cells placed                about 65,700     66,180               64,439
Worst slew, SS              320 ps limit     264.4 ps             298.1 ps
Throughput, bench           32.0 B/cycle     32.0 B/cycle         32.0 B/cycle
Read latency, bench         4 cycles         4 cycles             4 cycles
Setup slack, shift mode     +1,000 ps or     +1,139 ps            +1,142 ps
                            more
=========================== ================ ==================== ==============

Every change saved what the plan expected: the bank gates 26.29 mW against
26.3 mW, the table gates 17.02 mW against 17.0 mW, and the clock tree 0.33
mW against about 0.1 mW, because its leaves drive the gates' clock pins in
place of the macros'. The workload took the same 20,105 ns with the same
bench figures as revision 4's run, so the two figures are for the same work.
The IR drop fell further than the aim, because its worst point moved from
the table memories to a cell at the center (6.25 mV), and the plan had
scaled revision 4's figure with the table current alone. The placed count is
480 cells above the aim, with 544 more hold buffers and 58 more clock
buffers than revision 4, from the new clock tree and its hold repair.
Revision 5: Run Record, section 5, traces them to the input ports, mostly
the engine digest inputs, whose registers the new tree clocks later than
the port reference. Coverage reaches 100% of lines and 99.0% of branches,
the mutant draws
catch 28 of 30 and 20 of 20 (the two survivors are revision 4's equivalent
pair), and the 14 planted faults are all caught.

20  Revision 6: Metal-Only ECO 3
================================

Revision 6 is revision 5 with the host-enabled sampling exemption of
Websterite-SCH Interface, sections 5.1 and 6.3: ``SAMPLE_RATE.EXEMPT``
(bit 8) and descriptor bit 28. ``ID`` reads 0x5753_0006, and the slice is
otherwise revision 5's, cycle for cycle at the ports. The change is made on
revision 5's routed database with metal alone: no cell is added, removed,
moved or resized, the new logic and the three new registers are built from
revision 5's spare cells (section 19.5), and only the changed nets are
routed again. It is the first change drawn from the revised spare plan of
section 18.3. This section is the plan of the ECO, written from the trials
of the ECO stage (rev6-trial-1 to rev6-trial-4, Revision 6: Run Record, section 2) and before
the first sign-off run. Its timing figures are the layout tool's.

20.1  Change
------------

The register block keeps ``EXEMPT`` in a ``clk`` flop, ``exempt_q``, that
loads only in the cycle that ends at a ``lite_clk`` edge (``lite_phase``
high). It therefore resets with the lite reset, takes a write at H+2 and
reads back exactly as the ``lite_clk`` registers beside it, and it can be a
spare flop, which is clocked from the ``clk`` root. The intake takes it at
the descriptor's handshake into ``desc_exempt_q``, a ``clk`` flop with the
descriptor gate's enable as its load enable, and the check stage forms
``check_exempt_q`` from it and bits 27 and 28. A descriptor accepted at H+3
or later therefore sees the written value, as the rate N does. An exempt
descriptor clears the sampling decision and holds the sampling counter,
and the read multiplexer returns ``exempt_q`` in bit 8 of word 1. The
patch is eco/rev6/rtl.patch on revision 5's patched copies.

20.2  Gate-level patch
----------------------

The patch is found by function against revision 5's routed netlist, as in
ECO 2 (section 17.2), with one addition. Random patterns set a wide decode
too rarely to see a new register behind it: they missed ``r_data_q[8]``,
which differs from revision 5 only when word 1 is read with ``EXEMPT`` set.
Every register input whose new cone reads a new register is therefore
proved against the old one over every assignment of its leaves, and changed
where the proof fails. The rebuilt patch is proved equal to the library
patch by ABC's ``cec`` before any spare is taken, with the new registers'
outputs as its inputs and their data inputs as its outputs.

============================== ===========
Item                           Count
============================== ===========
Changed register inputs        13
New registers (spare flops)    3
Patch cells (library)          83
Spare gates after the rebuild  148
Old gates left idle            41
============================== ===========

The changed inputs are ``sample_count_q[7:0]``, ``count_sampled`` and
``job_new_sampled`` of the intake, and bits 0, 1 and 8 of the read data
register. The spare gates are 50 AND2, 27 AO22, 7 AOI21, 35 INV, 4 NAND2,
12 NOR2, 4 OAI21 and 9 OR2.

The reset of ``EXEMPT`` is made from spare gates at the flop's data input.
The lite reset register ``lite_reset_q`` is read through its old inverter
into the AOI21 that also takes the write decode of word 1 with byte 1's
strobe (six AND2 gates over ``aw_word_q`` and the decoders' outputs), so
that a lite edge with the reset loads the flop as a write does, and into a
NAND2 with ``w_data_q[8]``, so that the value loaded under the reset is 0.
``lite_phase_q`` reaches an OR2 and an OAI21 through its old inverter and a
spare inverter, and without a lite edge the OAI21 pair keeps the flop's
own output. The two intake flops take an AO22 each, which keeps the flop's
value unless ``desc_ready_q`` or ``desc_valid_q`` loads it.

20.3  Spares taken
------------------

Each new register takes the free spare flop nearest to the mean of the
pins that it connects, among flops whose clock pin reaches the ``clk`` port
through buffers alone. The flop keeps its scan hop, so the chains are
unchanged. Each gate of the patch then takes the nearest free spare of its
kind, and moves and swaps shorten the weighted wire length, as in ECO 2. A
wire between patch gates weighs four times a wire to an old cell, and a
wire into a register, or from an old pin with less than 600 ps of setup
slack, now weighs as much. The first trial, without those weights, placed
the last gates of the sampled count 70 to 140 um from its register and
from the compare that feeds it, and missed setup by 5.8 ps on a path with
434 ps of slack in revision 5.

Old nets reach the patch as in ECO 2, through buffers beside far
registers, by groups, and beside other far drivers with less than 300 ps of
setup slack. A trial that buffered every far read under 600 ps lost 130 ps
more, because the buffers beside the intake's compare at the south edge
were taken and the nearest free one lay 48 um away. The last trial took
the spares below.

============================================ ===========================
Spares taken (rev6-trial-4)                  Count
============================================ ===========================
Logic gates of the patch                     148
Flops for new registers                      3 (15.5 to 19.6 um from
                                             their anchors)
Buffers for old nets and groups              23
Inverters for held sources                   2
Buffers for slew, before and after routing   3 and 3
All spares taken                             182
Buffers among them (BUFx2, BUFx4, OR2x2)     29 (11, 10, 8)
Gates from their anchors                     35.4 um on average,
                                             105.5 um at most
============================================ ===========================

By the unit of the nearest register, 111 of the spares lie over the
dispatch controller, whose registers fill the centre of the die between the
intake and the register block, 33 over the register block and 30 over the
intake. The register block keeps 54 free spares, but no free AND2 and six
free buffers. Before the change each of its 30 decoder gates (the cells that
read ``aw_word_q`` and ``ar_word_q``) had a free buffer within 22.2 um;
after it, 8 of the 30 have one within 30 um, and the farthest lies 54.1 um
away (``scripts/spare_use.py``). The revised plan thus holds more spares
near the register block than revision 3's, but a change inside the
register block and the intake at the south edge still uses up the
buffers beside its decoders.

20.4  Layers
------------

The layers are those of ECO 2 (section 17.4). New wires use M1 to M5 and
their vias, V5 and above keep every shape of revision 5, every net that the
change does not touch is fixed while the router runs, and a net that only
gains loads keeps its wires. One register input has an old net with held
wires and an idle driver that cannot pass the new logic; that net is cut
back from the register and keeps its held shapes as a stub.

20.5  Nets and timing
---------------------

The last trial routed 453 nets, 118 of them neighbours freed by the
router's markers, with no marker left and no antenna violation. The goal is
at most 1,000 nets, as for ECO 2. Its timing in the layout tool's
extraction is below, against revision 5's routed database.

=========================== ================ ================ ==============
Figure (layout tool)        rev6-trial-4     Revision 5       Aim
=========================== ================ ================ ==============
Setup slack, SS             +56.9 ps         +188.5 ps        met
Hold slack, FF              +6.7 ps          +6.7 ps          at revision 5
Worst slew of the change    295 ps           n/a              under 320 ps
Cells changed               0                n/a              0
Nets routed                 453              n/a              at most 1,000
=========================== ================ ================ ==============

The worst path runs from ``sample_count_q[0]`` through revision 5's
compare into the spare gates of the sampled decision and on to
``sample_count_q[5]``. The compare's last gate drives its old loads and a
new wire to spares 50 um away, and three spare levels follow. Sign-off read
setup 10 to 36 ps better than the layout tool on ECO 2. Power changes by well
under 1%, since the new logic toggles only with descriptors and register
writes, and the spare cells draw leakage already.

20.6  Frozen design and goals
-----------------------------

The sign-off configuration (signoff/websterite_sch_eco3.toml) includes
revision 5's locked limits unchanged, with revision 5's own power goal of
90 mW. It compares the layout with revision 5's as make rebuilds it, and
keeps ports, pins, pin order, outline, placement, base layers and clock
tree, with V5 to M9 held. Its own goals are no cell added, removed, moved
or resized, and at most 1,000 nets routed again. The committed views
(views/rev6) equal revision 5's apart from the header line of the abstract.

The planted faults are the released ones on revision 6's sources, the spare
fault of the ECO stage, revision 5's gate faults, a crossbar load one cycle
ahead of its bank's read, which revision 5 left out, and four of revision
6's own: an exempt descriptor that still advances the counter, bit 28
honoured with ``EXEMPT`` 0, ``EXEMPT`` kept through the lite reset, and
``ID`` left at revision 5. Revision 5's fault of ``ID`` left at revision 4
cannot be planted under revision 6's patch, which changes the same line,
and the fourth fault stands in for it.

20.7  Results
-------------

Revision 6 signed off with ``--release`` in a clean clone (run
release-1.7-rev6), on the layout of trial rev6-trial-4, which the clone
rebuilt to the same ``final.def`` by checksum. The plan's figures are
compared below with that run's.

=============================== ===================== =====================
Figure                          Plan                  release-1.7-rev6
=============================== ===================== =====================
Cells added, removed, moved,    0                     0
resized
Nets routed again               453 (stage), at most  421 (sign-off's
                                1,000                 count)
Held layers V5 to M9            unchanged             unchanged
Setup slack, SS                 met (+56.9 ps in the  +100.6 ps
                                layout tool)
Hold slack, FF                  at revision 5's       +5.9 ps
Worst slew, SS                  under 320 ps          279.1 ps
Power, workload run             about 83.2 mW         83.19 mW
IR drop, VDD                    about 0.89%           0.89%
Spares taken                    182                   182
Planted faults                  all caught            19 of 19
=============================== ===================== =====================

Sign-off read setup 43.7 ps better than the layout tool, on the same path
from the sampling counter through revision 5's compare and three spare
levels. Setup fell from revision 5's +200.3 ps, but the change added no
cell and kept revision 5's clock tree, power and IR drop. The revised spare
plan served the change: the flops, gates and buffers that it took were all
free, and no register input needed a copy of its register. It left the
register block's decoders with a free buffer within 30 um in 8 cases of 30
(Revision 6: Run Record, section 5), so the next change there would meet the
shortage that ECO 2 met.

21  Revisions 7 and 8: Replay Order and Timer Restart
=====================================================

Revisions 7 and 8 mend faults of the dispatch controller that every earlier
revision has, in the order and the exclusions of waiting replay copies and
in the progress timer, and every laid-out configuration is laid out again
with them. Revision 7 is revision 6 with the mends, at 800 MHz in the 20-bank
slot, and reads 0x5753_0007. Revision 8 is revision 4 with the same mends,
and reads 0x5753_0008 in the 1 GHz grade and 0x5753_1008 in the 16-bank
derivative. Each configuration keeps its outline, pins, floorplan, spare
plan and flow settings. The constraints change with them (section 21.3),
and so do the timing figures of every configuration. The mends are one patch,
eco/rev7/mends.patch, that applies to revision 4's and revision 6's patched
copies alike. The earlier layouts and their ECOs stay in the tree and build
at release 1.7.

21.1  Replay candidate
----------------------

The search stage finds the oldest job with a pending copy, counted from the
completion head, and the claim stage takes its first pending copy, primary,
shadow, then rerun, into the candidate register. In revisions 1 to 6 the
search ran only while the register was empty, so a claimed copy that waited
for an engine held back every copy that became pending after it, an older
job's copy or the primary of its own job included, for as long as its
engines stayed busy. Websterite-SCH Interface, section 6.4, sends waiting
copies oldest job first and primary before shadow.

The search now runs while a candidate is held. A held candidate that is
neither dispatched nor given up in a cycle gives way to the copy that the
search found when that copy's job is older, or when it is the same job and
an earlier copy. The found copy is claimed, and the held one goes back to
pending. Age is the slot's distance from the completion head, modulo 64. The
swap is never made in a cycle with a dispatch, and the search's valid flag
is cleared in the cycle after a candidate's dispatch or give-up, so a claim
still comes at least two edges after the dispatch before it and reads the
dispatched copy as running. A candidate that waits alone is attempted in
every cycle as before, so the chain of Interface section 7.8 (claim at Q+2,
dispatch at Q+3) is unchanged, and ``STATUS.DISPATCH_STOPPED`` is set in every
cycle in which the held candidate finds no healthy engine. An older copy that
no free engine can take still holds back younger copies, as a ready job holds
back younger jobs.

The claim records the engines of the job's other running copies and of its
accepted digests, which the candidate must avoid (Websterite-SCH Interface,
section 7.3). That record was kept until the candidate left. A running copy
returns to pending when its engine is quarantined, so after that engine's
release the record still excluded an engine that held no copy of the job. The
candidate then waited for another engine with room, holding back every younger
job, or was given up while the released engine was free. While the candidate
is held, the states of the job's three copies are now read again from the slot
table at every edge, with a 64-to-1 selection, and their engines are kept from
the claim, because no copy of the job is dispatched while its candidate is
held. The exclusions lag the table by one edge, in which the engine that lost
its copy is quarantined and not healthy, so every dispatch and give-up sees
exactly the engines of section 7.3. An engine that returned an accepted digest
of the job stays excluded after its release. Assertions in the RTL compare the
exclusions with the slot table in every cycle in which a candidate is held.

21.2  Progress timer
--------------------

Each timer runs on the debt as the ports show it, which it keeps in two
counts of its own: beats launched and not yet credited (0 to 8), and frames
sent to the end whose digest the port has not taken (0 to 2). Both counts
clear at a release. The controller's credit count and fed entries do not
drive the timer. The credit count drops when a word is requested, two edges
before the beat is on the port, and counts a credit one edge after it is
sampled, and a fed entry stays until the judge grants its digest, which
takes one port per cycle. Either could keep a timer running while the ports
show no debt, up to the judge's wait after the engine's last digest.

The timer is 0 while the engine owes nothing at the ports. A launch that
begins a debt sets it to 3, and a credit or digest sets it to 1, also in
the cycle of such a launch. It expires on reaching ``PROGRESS_LIMIT`` in a
cycle in which the engine owes and no credit or digest is seen.
``dig_ready`` therefore falls exactly ``PROGRESS_LIMIT`` cycles after a
launch that begins a debt, whatever the gap before it, for a limit of 3 or
more, and 3 cycles after it for a limit of 1 or 2. It falls
``PROGRESS_LIMIT + 2`` cycles after a credit or digest. An engine that owes
nothing at the ports is never quarantined by its timer. The two counts take
48 flops in the eight timers.

21.3  Constraints
-----------------

Both SRAM models are derated by 10% on their delays and now also on their
timing checks. OpenSTA applies a derate to a check from the path's side, so
the factor is 1.10 on both sides: setup and hold of ``ce_in`` go from 50 to
55 ps, as section 7 budgets. Hold repair after the clock tree then aims at
55 ps on every SRAM input, which adds hold buffers at the macros' pins.

``scan_en`` was held by case analysis in shift and was free in the layout
mode, so the tree to its 12,156 SE pins and to the clock gates' test enables
had no required time in any mode. It now takes an input delay against
``clk``: 3,000 ps in shift, as every port does there, and 500 ps, the budget
of the ``clk`` ports, in the layout mode. Function keeps the case analysis
at 0, since the chip holds ``scan_en`` low there. In shift the clock gates
are therefore timed with their test enable as data, and the registers behind
them are timed again, which a test enable held at 1 had left untimed in
the flow's timer. The placement check counts the SE pins like every other
endpoint.

21.4  Configurations
--------------------

Each configuration has its own patched sources, build folder, sign-off
configuration and committed views, listed below. The slot reference is the
layout whose ports, pins, pin order and outline the sign-off's frozen table
holds the new layout to.

============== ============= ===================== ===================== =====================
Configuration  ``ID``        Sources               Sign-off              Slot reference
============== ============= ===================== ===================== =====================
20-bank,       0x5753_0007   revision 6's patches, websterite_sch_rev7   release 1.0 as make
800 MHz                      mends, eco/rev7                             rebuilds it
1 GHz grade    0x5753_0008   revision 4's patches, websterite_sch_1ghz   release 1.1 as make
                             mends, eco/rev8       _rev8                 rebuilds it
Derivative     0x5753_1008   the derivative's      websterite_sch_b16    none, own outline
b16                          patches, mends,
                             eco/rev8
============== ============= ===================== ===================== =====================

Revision 7 takes revision 5's spare plan, revision 8 revision 3's and the
derivative its own. Where a plan's sites give fewer sets over the control
units than its least count, the spare stage adds a second set, a quarter of
the tile away, to the control tiles with the most control registers until
the count is met. The flows repair setup after the clock tree with 150 ps
of margin, as before.

21.5  Checks and planted faults
-------------------------------

The bench patch eco/rev7/mends_bench.patch, written from the interface text,
applies to all three configurations. The pair_quarantine run adds three
cases of copies waiting together (a rerun behind a younger job's rerun and
an older job's replay, two replays of different jobs, and the primary and
shadow replays of one pair) and checks at the ports which job's frame each
engine receives first, and the completion's digest. The progress run sweeps
the gap between an engine's last credit or digest and its next launch over
0 to 6 cycles, adds a backlog of held digests, and checks that ``dig_ready``
falls within ``PROGRESS_LIMIT`` to ``PROGRESS_LIMIT + 4`` cycles of the last
restarting event. It also takes every engine's digest at one edge just after
``PROGRESS_LIMIT`` is written at 1 to 10, when no engine owes anything and
none may be quarantined, and launches a frame 4, 6 or 8 cycles after a
digest that waits behind 3 or 7 others to be judged, at limits 1 to 6. Every
new check fails on revisions 4 and 6 and on the derivative without the
mends. The pair_quarantine run also repeats the
pipeline model's counterexample 12 (Dispatch Controller, section 11), and
frees an engine at four consecutive edges while a pair's primary and shadow
replays wait, so that the order cannot pass by the cycle's parity. The
registers run sets each engine in turn in mid-frame and requires the port to
launch nothing from the edge after the quarantine acts.

The pair_quarantine run also loses both copies of a pair to quarantines in
turn and then releases one or both engines. The primary replay must start on
a released engine at H+5 of the release, the first in round-robin order when
two are free, and the shadow must avoid that engine. With a third healthy
engine full, a released engine must take the copy rather than see it given
up, and an engine whose digest of the job was accepted must stay excluded
after its release.

The planted faults take back each mend, and each configuration's ``ID``,
besides the configuration's earlier faults.

=================================== ============================================
Fault                               Caught by
=================================== ============================================
Held candidate keeps its place      the pair_quarantine run
Exclusion kept from the claim       the pair_quarantine run
Timer not restarted at a launch     the progress run
Timer run on the controller's debt  the progress run
``ID`` left at the earlier value    the register run
=================================== ============================================

21.6  Results
-------------

Each configuration signed off with ``--release`` in a clean clone (runs
release-1.10-rev7, release-1.10-rev8 and release-1.10-b16), on the layouts
that the work tree's record runs had signed off. Their main figures are
below.

============================ ================= ================= =================
Figure                       Revision 7        Revision 8, 1 GHz Derivative
============================ ================= ================= =================
Cells after synthesis        49,095            48,828            47,262
Cells placed                 67,146            73,488            64,515
Utilization, floorplan check 48.92%            48.89%            48.97%
Setup slack, SS              +144.4 ps         +76.5 ps          +182.6 ps
Hold slack, FF               +8.1 ps           +4.5 ps           +7.1 ps
Worst slew, SS               246.6 ps          256.3 ps          256.9 ps
Power, workload run          83.2 mW           159.8 mW          108.6 mW
IR drop, VDD                 1.22%             2.68%             1.44%
Coverage, lines and branches 100%, 99.1%       100%, 99.1%       100%, 99.1%
Mutants caught               28/30, 18/20      28/30, 19/20      28/30, 19/20
============================ ================= ================= =================

Against release 1.9's layouts of the same revisions, the cells after
synthesis grew by 687, 355 and 491, setup moved from +191.3 to +144.4 ps,
from +58.0 to +76.5 ps and from +151.6 to +182.6 ps, and hold at FF from
+12.2 to +8.1 ps, from +7.7 to +4.5 ps and from +12.8 to +7.1 ps. Power
moved by less than 1 mW. Revision 7's IR drop on VDD rose from 0.92% to
1.22%, at a buffer at (98.6, 93.7) um rather than at a macro.
