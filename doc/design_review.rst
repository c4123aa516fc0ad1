..
   ============================================================================
   design_review.rst: faults found in the plan and their fixes
   ============================================================================

==============================
Websterite-SCH Design Review
==============================

1  Scope
========

A review of the plan, given only the requirements and the plan itself, worked
concrete cases through the design step by step: ordinary operation, limits,
errors and mode changes, and the budgets. It reported only faults it could
show with a failing case. A second review of the plan, after those fixes,
found three more. The plan was corrected in each case, and the corrections are
part of Websterite-SCH Specification and Websterite-SCH Interface. A later
change to the architecture is reviewed in the same way and added here.

Severity is serious where the case loses data, deadlocks, misses a stated
target or breaks the floorplan, and minor otherwise. A case that was worked
through and holds is listed with severity none. Every serious finding is
covered by a named testbench run or flow run. The testbench runs are listed in
Websterite-SCH Specification, section 12, and the flow runs are kept with the
project's run records: r01 is the first synthesis, r02 the first placement,
and backend-real20-slvt-tree the first routed layout at 20 banks with its
clock tree. The whole sign-off run signoff-3 of commit 5f29a7f, which passed, is named
by its run and commit.

The failing traces that the protocol models found while the controller's
rules were written are not review findings. They are listed, with the
testbench case that each became, in Dispatch Controller, section 11,
Counterexamples.

2  Findings of the First Review
===============================

The findings of the review of the plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Every job started in bank group 0. Back-to-back 1-beat jobs then wrote
       banks 0 to 3 in every cycle and their reads never won, which gave at
       most 16 bytes per cycle. 2-beat jobs left groups 2 and 3 idle and
       stayed below 28 bytes per cycle.
     - serious
     - A job's first beat goes to the group after the previous job's last
       beat, so the write stream visits the groups in turn for any mix of
       lengths.
     - workload run; lengths run (back-to-back 8-beat and 1-beat jobs)
   * - 2
     - Because a job is ready only after its last write, it holds its chunks
       for about 5L cycles. 256-beat jobs needed about 352 of the 256 chunks
       for full load, and a 1,024-beat job gave at most 6.4 bytes per cycle.
       The workload's lengths were not stated.
     - serious
     - Full load is defined with lengths of 8 to 128 beats, and the longest
       length at which it holds is derived (158 beats at 16 banks, 207 at
       20). Longer jobs are accepted at a lower rate.
     - workload run; lengths run (a capacity-length job, checked for
       completion, not rate)
   * - 3
     - The engines never received the slot index that they must return on
       ``dig_slot``, so no digest could be matched to its job.
     - serious
     - Header beat 0 carries the slot and the port's epoch in place of the
       tag, and the tag is kept in flops.
     - every testbench run; lockstep run (wrong ``dig_slot``); protocol model
       property that a digest names a slot issued to its engine
   * - 4
     - After a quarantine was released, a half-sent frame and a late digest
       landed on reused slots, and a later job completed with a digest taken
       over the words of two jobs.
     - serious
     - The host releases an engine only after resetting it. The release
       restores the credits and toggles the port's epoch, digests are checked
       against the slots issued to their engine, and ``feed_first`` marks
       every header.
     - lockstep run (quarantine in mid-frame, replay, release, late stale
       digest); protocol message model with release
   * - 5
     - A digest for a slot that its engine did not hold was accepted. A wrong
       job completed, the true digest later hit a reused slot, and one slot
       never completed, which stopped every completion. The order of arrival
       could also make a healthy engine of a pair look faulty.
     - serious
     - A digest is accepted only for a slot and epoch issued to its engine,
       fed in full and not yet returned. Others are discarded, counted, and
       quarantine the engine. Primary and shadow are assigned by engine.
     - lockstep run (wrong ``dig_slot``); random run; protocol model property
       on digest ownership
   * - 6
     - A core reset alone left feed credits above the engines' buffer depth,
       stale digests in flight, and the DMA's half-sent job out of step with
       the block.
     - serious
     - ``rst_n`` is the slice reset, asserted with the DMA channel's and the
       engines' resets. The credit counts are bounded at their start value,
       and the minimum reset length covers transfers that the neighbours
       launch while their own resets take hold.
     - reset_core run and reset_both run, with the DMA and engine models
       reset with the block, at the minimum length and from a random start
       state
   * - 7
     - Quarantining one engine of a lockstep pair stopped the multicast. The
       healthy engine was left in mid-frame and the oldest job blocked every
       completion. A hung engine stalled the slice in the same way.
     - serious
     - The quarantined port leaves the multicast and the frame goes on to the
       healthy port. A progress timer quarantines a hung engine.
     - pair_quarantine run; progress run; protocol pipeline model
   * - 8
     - A length of 0 never became ready, and a length above the capacity
       waited for credits that only its own completion could return. Either
       stopped the slice.
     - serious
     - Lengths of 0 and above ``64 * NUM_BANKS`` beats are rejected at
       intake. Their beats are discarded with their credits returned, and the
       job completes in order with the error bit.
     - lengths run (0, 1, the capacity and the capacity plus one)
   * - 9
     - The bank-count rule can choose 20 banks when the first synthesis comes
       in low, which broke an outline and floorplan drawn for 16. The unit
       estimates summed to 43,000 cells, not 50,000.
     - serious
     - The outline is sized and the bank groups are placed by query after
       ``NUM_BANKS`` is set, and the unit table states its own total.
     - run r01 (45,983 cells at 16 banks and 47,672 at 20, so 20 banks);
       run r02 (the 20-bank floorplan placed by query); floorplan check in
       CI
   * - 10
     - Stage M allowed 80 um of wire, but eight banks' ``rd_out`` pins lie 94
       to 150 um from the crossbar, and the plan's wire figures implied two
       different wire speeds.
     - serious
     - One planning figure of 1 ps per um, and stage limits derived from it
       (stage M 150 um and 570 ps of 1,152 ps). The 20-bank placement
       lengthened the wires, and the limits were restated from it
       (findings 19 to 21).
     - run r02, slow-corner slack per stage (stage M 351 ps, stage R 425 ps,
       estimates)
   * - 11
     - A one-cycle core event could fall between two ``lite_clk`` edges and be
       lost, and a strobe from the register interface was seen by the core in
       two cycles.
     - minor
     - Core events are held in sticky ``STATUS`` bits until cleared, and a
       register write acts in the core once, in the cycle that begins at a
       ``lite_clk`` edge.
     - registers run (events in both core-cycle phases); reset_lite run
   * - 12
     - The job table and the primary digest table were each read twice per
       job, which limits the rate of short jobs.
     - minor
     - The tag is kept in flops, and each table is read at most once per job
       in ordinary operation.
     - workload run; lengths run (back-to-back 8-beat jobs)
   * - 13
     - Write staging registers beside the groups gave the same fanout as the
       center register, at a cost of 1,024 flops and a cycle.
     - minor
     - The center register drives the banks directly. Staging is added only
       if placed timing shows the need.
     - run r02, write data slack of 630 ps
   * - 14
     - The feed output budget of 585 ps left out on-chip variation and the
       port register's share of the clock skew.
     - minor
     - Restated as 519 ps, which also covers the wire from the feed register
       to its pin (finding 22).
     - port budgets in the sign-off timing check

3  Findings of the Second Review
================================

The findings of the second review of the plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - A flagged job whose pair member was quarantined in mid-frame completed
       with the survivor's digest alone, without any comparison.
     - serious
     - The missing copy is replayed on a healthy engine other than the
       survivor, and its digest is compared with the survivor's before the
       job completes.
     - pair_quarantine run
   * - 16
     - The progress timer quarantined the healthy partner of a hung engine,
       because the partner held a job and the pair could not advance.
     - serious
     - The timer runs only while the engine owes a credit for a beat it was
       sent or a digest for a job fed in full.
     - progress run
   * - 17
     - At 12 banks each group is written every third cycle at full load, so a
       port needs 5.5 cycles per beat, and a 128-beat job at the head of the
       completion order needs about 898 beats of a 768-beat buffer. Full load
       cannot be held.
     - serious
     - ``NUM_BANKS`` is 16 or 20 only.
     - derivation in Websterite-SCH Specification, section 8.2; workload run

4  Review of the 20-bank Floorplan
==================================

With 20 banks three bank groups do not fit in one arc, so the fifth group
stands upright in the central band east of the crossbar (Websterite-SCH
Specification, section 10). A review of the 20-bank floorplan worked its
cases on the placed design of run r02. Distances were taken pin to register
as Manhattan lengths, which are lower bounds on the wire, and converted at the
plan's 1 ps per um. Figures that touch a bank rest on the typical-only SRAM
views and are estimates. The findings are listed below, with their outcome on
the routed design.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The clock pin of bank 7 lies 380.5 um from the ``clk`` pin, so at
       1 ps per um the insertion delay to it is about 380 ps against the
       350 ps limit. The 260 to 288 ps that the documents quoted came from a
       placeholder netlist on the 16-bank outline, which is about 49 um
       smaller in width plus height.
     - serious
     - The clock trunk and tree are built of SLVT buffers. The routed
       20-bank design measures a ``clk`` insertion delay of 272.1 to
       302.4 ps and a skew of 30.2 ps at SS, against 343.5 ps with LVT
       buffers. The documents give the 20-bank figures.
     - run backend-real20-slvt-tree; whole sign-off run signoff-3
       (mean clock arrival 0.267 ns, skew 0.027 ns)
   * - 19
     - Stage M. The crossbar registers are spread over x 103 to 247 um and
       y 55 to 176 um, not held at the center. The read data of bank 8
       travels 313 um to the crossbar register of port 3, against the 150 um
       allowed, so the stage needs 733 ps against its budget of 570 ps.
     - minor
     - None in the design, because the stage still fits in 1,152 ps. The
       allowance is restated from the placed distance as 320 um and 740 ps.
     - run r02 (351 ps of slack, estimate); whole sign-off run
       signoff-3 (worst setup slack +199.7 ps at SS)
   * - 20
     - Stage R. The row request registers lie 188 um from the address pins
       of bank 15, against 150 um, so the stage needs 543 ps against its
       budget of 505 ps.
     - minor
     - None in the design. The allowance is restated as 190 um and 545 ps.
     - run r02 (425 ps of slack, estimate); whole sign-off run
       signoff-3
   * - 21
     - Write fanout. Each bit of the center write register drives one
       ``wd_in`` pin in each of the five groups, 1,280 pins in all, and the
       register is placed in the west of the central band. The farthest bank
       is 265 um away, so the write needs 320 ps against its budget of
       205 ps.
     - minor
     - None in the design, and staging registers are still not needed. The
       allowance is restated as 270 um and 325 ps.
     - run r02 (630 ps of slack, estimate); whole sign-off run
       signoff-3
   * - 22
     - Feed routes past group 4. Stage F needs at most 128 um of its 200 um,
       but the feed registers are not in their edge strips. They lie up to
       94 um from their pins (port 0), and one register of port 5 sits in
       group 4's channel between banks 18 and 19. The documents said that
       every port register sits in its edge strip.
     - minor
     - None in the design, because 94 ps of wire fits the 519 ps left for a
       feed output. The documents now say that port registers are placed
       near their pins, up to about 94 um away, within the port budgets.
     - port budgets in the whole sign-off run signoff-3
   * - 23
     - Congestion at group 4. Cell area is 35% in the channel of banks 16
       and 17, and 37% in the gaps north and south of the group. The
       tightest placed gcell, at 121%, lies in group 1's channel at bank 4,
       not at group 4. Group 4's channels open onto those gaps, 13.3 um
       north and 11.2 um south after the halos, and not onto the open band
       as the floorplan note said.
     - none
     - None needed. The note and the specification now describe the channel
       mouths as placed.
     - run backend-real20-slvt-tree (0 overflow, 0 router violations)
   * - 24
     - Static IR drop with 20 banks at 2 mW each, 44 mW of macros in all. A
       hand estimate of the worst strap stack, over bank 16, gives about
       6 mV, and the uniform strap lattice makes group 4's place in the band
       irrelevant.
     - none
     - None needed. Sign-off measures a static drop of 2.60% (18.2 mV)
       against 3%.
     - whole sign-off run signoff-3
   * - 25
     - IR share between levels. The specification gave the block the whole
       3% and counted the drop in M8 and M9 as the chip's, but at a bank pin
       the two drops add, and the requirement shares the limit out between
       the levels.
     - minor
     - The specification states that the block's share is the drop that
       sign-off measures from the M7 and M8 crossings, that the drop in the
       chip's M8 and M9 grid is the chip's share, and that the two must fit
       the chip's budget together. The block uses 2.60% of its 3%.
     - whole sign-off run signoff-3
   * - 26
     - Areas, outline and pins. The macros cover 14,981 um², which gives a
       core of 262.872 x 175.230 um at 48%. Two groups and their gap take
       203.8 um of the 238.9 um between the side strips, and three would
       need 309.6 um. Group 4 fits the 73.2 um band. The 1,756 signal pins
       have their tightest pitch, 0.284 um, on the east edge, above the
       0.096 um minimum.
     - none
     - None needed.
     - runs r01 and r02; floorplan check in CI

5  Review of Functional ECO 1
=============================

The plan of functional ECO 1 (Websterite-SCH Specification, section 15) and
the host's quarantine that it adds (Websterite-SCH Interface, section 7.8, and
the ``QUARANTINE_SET`` rows of sections 10 to 12) were reviewed with only the
requirements and those texts. The review recomputed the patch table, the
replay bound (H+14, or H+32 with digests waiting), the goals and the chain
sizes, and found the function's rules sound in every case it worked: a set
meeting a discard, a rerun compare, a progress timeout or a release of the
same engine, the last healthy engines, a lockstep pair, both resets and the
crossing from ``lite_clk``. Its findings on the ECO are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - A new register hung on the nearest leaf of its clock can take a leaf
       behind one of the controller's clock gates, which opens only on
       another register's write. A ``QUARANTINE_SET`` strobe there is never
       taken, and the request is lost.
     - serious
     - A neighbour qualifies only if its clock pin reaches the ``clk`` port
       or the lite clock gate through buffers and inverters alone, as the new
       register's clock does in the patched netlist. The stage stops if none
       is found. Section 15.3 states the rule.
     - equivalence check of runs eco1-signoff-1 and 1ghz-eco1-signoff-1;
       testbench run quarantine_set on the routed netlists (gate-level
       simulation of sign-off)
   * - 28
     - The added clock pins load the chosen leaves, so the released
       registers on them are clocked a few picoseconds later, and their hold
       paths are not among the changed nets that the ECO repairs.
     - minor
     - Sign-off times the whole block at SS and FF after the ECO. Release
       1.0 kept its hold slack of +5.8 ps against the released +5.9 ps.
     - runs eco1-trial-8, eco1-signoff-1 and 1ghz-eco1-signoff-1 (slack,
       clock targets)
   * - 29
     - The plan quoted hold as unchanged at the layout tool's +10.1 and
       +11.7 ps, but sign-off reads about 4 ps less, and a new scan hop
       missed hold by 12 ps in sign-off.
     - serious
     - The plan quotes sign-off's released figures, and hold is repaired
       before and after routing with a margin of 15 ps on the routed
       extraction.
     - runs eco1-trial-6, eco1-trial-8 and the sign-off runs
   * - 30
     - Both netlists number their generated cells alike, so a copied cell
       could take the name of a released one, or of a removed dead gate, and
       the frozen check would see a moved cell.
     - minor
     - Copied cells and nets take the prefix ``eco1_``, registers keep their
       RTL names, and the stage stops on a name that exists already.
     - frozen check (``cells_moved`` 0) of the sign-off runs
   * - 31
     - The changed register inputs are found by random patterns. The ``ID``
       bits differ only on a read of address 0, about one pattern in a
       thousand, so a draw could miss them.
     - minor
     - A missed input keeps its old logic, and sign-off's equivalence check
       against the patched netlist then fails. The patterns give each leaf
       its own density in half of the blocks, which made both ``ID`` bits
       differ in every trial. The cone matches are proved, by truth table
       or by ABC.
     - equivalence check of the sign-off runs
   * - 32
     - The spare-cell list did not follow from the patch table: it left out
       the repair buffers and the NAND and NOR gates and the grade's XOR
       gates, and put the share at 2% of the two units where it is under 1%.
     - minor
     - Section 15.6 derives the list for each grade from the patch and the
       repair estimate.
     - none needed
   * - 33
     - The goals and the plan's estimates rest on trials of the ECO stage
       that were not recorded.
     - minor
     - The trials are recorded in runs/eco1.rst, and the plan says that its
       estimates rest on them.
     - runs/eco1.rst

6  Review of Revision 3 and Metal-Only ECO 2
============================================

The spare plan of revision 3 and the plan of metal-only ECO 2
(Websterite-SCH Specification, sections 16 and 17) were reviewed with only
the requirements and those two sections. The review ran no tool. Its
findings, and what was done with each, are listed below. Figures named in
the fixes are from the ECO's sign-off runs, which runs/rev3.rst records.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - The ECO's routing kept only nets with wires on the held layers, so an
       untouched net on M1 to M5, clock and tie nets too, could be taken up
       and moved, and sign-off counted about 10% more rerouted nets than the
       change touched.
     - serious
     - Every net that the change does not touch, clock nets included, is
       fixed while the router runs. Where the router leaves a marker, the
       changed nets there and the unheld nets of the cells within 2 um of it
       are routed again, for up to three rounds, and the stage reports how
       many. The masks that change are M1 to M5 and V1 to V4.
     - sign-off's frozen check (base layers, V5 to M9, clock tree) and the
       goal on rerouted nets
   * - 35
     - A spare flop on the ungated ``clk`` root is not a copy of a register
       behind a clock gate, on ``lite_clk`` or with a reset, and the scan
       flop has only an inverted output.
     - serious
     - A register is copied only if its clock pin reaches the ``clk`` port
       through buffers and inverters alone, which the stage checks. ASAP7's
       scan flops have no reset, so a synchronous reset is part of the data
       input that the copy takes, and original and copy both drive QN. The
       copies made are of ``lite_edge_q`` and ``core_reset_q``.
     - equivalence check of the ECO's netlist, four-state reset check and
       gate-level simulation in the sign-off runs
   * - 36
     - The earlier release clears the quarantine at H+3 while the credit
       restore and the quarantine requests act at H+4, and the plan did not
       say what happens when they meet, nor whether a dispatch between them
       loses a credit.
     - serious
     - The interface gives the outcome of a release meeting a digest, each
       quarantine cause, a ``QUARANTINE_SET``, a release of a working engine
       and either reset (sections 10 to 12). A job chosen after the release
       is assigned at H+4 at the earliest and issues its first beat at H+5,
       after the restore. The pipeline model takes the new edge
       (counterexample 11).
     - run lockstep (release cases), run random (random releases), pipeline
       model
   * - 37
     - The hold argument ignored the new paths, and a metal-only change
       cannot add a delay cell.
     - serious
     - Hold at FF is reported on the ECO's paths in each trial, and a free
       spare buffer can serve as delay. The trials kept hold at or above
       revision 3's figures at FF.
     - slack check of the sign-off runs
   * - 38
     - The 1 GHz grade came to about 0 ps of setup, with no plan for a
       miss.
     - serious
     - Three changes to how far registers feed the patch were tried (a
       buffer beside the register, spare-flop copies per group, buffered far
       reads), which took the grade from -147 ps to a positive margin in the
       layout tool, and sign-off read +38.7 ps (1ghz-eco2-signoff-1).
       The first sign-off run then found the slew limit broken, which the
       trials had not measured. The slew repair on the routed change
       (Specification, section 17.3), with the spare AND2x2 and OR2x2 taken
       as buffers, met it in both grades, and the grade's setup rose to
       +94.2 ps in sign-off (1ghz-eco2-signoff-2).
     - sign-off runs of the grade
   * - 39
     - The ECO started from a revision 3 whose clock, SLVT and spare checks
       had not run.
     - serious
     - Revision 3's own steps now run on the routed layouts of both grades.
       Insertion delay at SS is at most 304.9 ps (800 MHz) and 311.1 ps
       (1 GHz), and the SLVT share 3.2% and 3.8%. The routed spare check
       found three spare flops that the repair after the clock tree had
       sized up or moved to another threshold voltage and three scan hops it
       had buffered, which the check now accepts.
     - ``make signoff-rev3``
   * - 40
     - Only the rebuilt patch was proved equal to the library patch, so
       errors in assignment, pin swaps, inverters, reused drivers and copies
       were not covered.
     - serious
     - Sign-off's equivalence check proves the ECO's routed netlist against
       the patched RTL's netlist. ``release_q`` is kept in the RTL because
       its cells stay in the layout, and without it that check would see a
       register with no counterpart.
     - equivalence check of the sign-off runs
   * - 41
     - The rules for nets with held wires conflicted, and antennas had no
       repair.
     - minor
     - A net with held wires keeps every held shape. It may gain loads, and
       an idle driver passes the new logic only where no input with held
       wires moves. Where a register input must leave such a net, as five do
       on the 1 GHz grade, the net's wire is cut back from the pin to the
       first junction or held shape (flow/wire_cut.tcl). The stage runs the
       antenna check, which found no violation.
     - frozen and antenna checks of the sign-off runs
   * - 42
     - One buffer a set is too few, and ECO 2 takes more than half of them.
     - minor
     - Not changed in revision 3. Buffers taken late in the stage lay far
       from their nets in one trial. A later revision should carry more
       buffers than XOR gates.
     - listed as a weakness in the README
   * - 43
     - The dense spares miss the allocator and the arbiters, and no reach
       figure is given.
     - minor
     - Not changed. The stage reports the largest and mean distance from
       each gate's anchor to its spare (up to 125 um in the trials).
     - listed as a weakness in the README
   * - 44
     - The net goal lay below the upper trial figure and would pass moved
       untouched nets.
     - minor
     - With every untouched net fixed, the count follows the change. The
       estimate is 500 nets and the goal 1,000.
     - goal ``nets_rerouted``
   * - 45
     - A ``lite_clk`` move of a spare flop and spare flops without
       do-not-touch are risky.
     - minor
     - No spare flop was moved to ``lite_clk``. The routed spare check finds
       a flop that the repair changed.
     - floorplan check on the routed layouts
   * - 46
     - Tie nets and open inputs after the change were not checked.
     - minor
     - The floorplan check takes the ECO's list of spares in use: every free
       spare keeps its tie, and every spare in use has all inputs on a net
       and a load. A taken spare with an open input is planted as a fault.
       Tie nets are inside sign-off's fanout limit.
     - ``make eco2-check-floorplan``, fault ``eco2_taken_spare_input_open``,
       electrical check
   * - 47
     - Revision 3's frozen table leaves out macros and the power grid.
     - minor
     - Not changed. The floorplan check holds the macros' halos, channels and
       pairs, and the IR feed points are compared with the committed list.
     - floorplan check, ``power-sources``
   * - 48
     - The 1 GHz free-gate count and the leakage figure did not follow.
     - minor
     - Section 17 gives both grades' counts from the stage's list of spares
       taken, and leakage from sign-off's power report.
     - none needed

7  Review of the 16-bank Derivative
===================================

The plan of the derivative ``websterite_sch_b16`` (Websterite-SCH
Specification, section 18) was reviewed with only the requirements and that
section, after the first routed trial and before any sign-off run. The
review ran no tool. Its findings, and what was done with each, are listed
below. Figures named in the fixes are from the trials and sign-off runs that
runs/b16.rst records.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 49
     - A 200-beat job with one job in eight fed twice fills the 1,024-beat
       buffer, and the plan gave 32 bytes per cycle without saying for which
       job lengths.
     - serious
     - Section 18.5 gives the longest job at full load, 158 beats against
       207 at 20 banks, and says that longer jobs are accepted at a lower
       rate, as section 8.2 derives. The workload run keeps the
       specification's mix up to 128 beats.
     - workload run at 16 banks, and the bench's full-load job of 82% of the
       buffer
   * - 50
     - In a chip with both slices, a DMA channel that spends credits with
       the 20-bank chunk of 5 beats drifts against the derivative, and a
       1,100-beat job, legal at 20 banks, had no stated outcome.
     - serious
     - Section 18.5 and the integration notes state that each channel uses
       the G of its slice, read from ``ID``, and that a job over 1,024 beats
       is rejected with its credits returned as the interface states.
     - lengths run (a job one beat over the capacity) and the credit checks
       of the bench at G = 4; fault ``b16_credits_at_20_bank_chunk_size``
   * - 51
     - The central band is 17% lower for the same controller, the crossbar
       and the table memories, and the plan gave no congestion figure and no
       place for the register block.
     - serious
     - The first routed trial was carried through detailed routing: global
       route ended without overflow after three extra rounds (62,476
       tracks over on the first routes, against 17,737 in release 1.0), and
       detailed routing left no marker. Section 18.2 says where the placer
       puts the register block.
     - trial b16-trial-3, sign-off's routing check
   * - 52
     - Both slices in one library: only the top cell was renamed, the
       constraints still named ``websterite_sch``, and the floorplan note
       covered one slice.
     - moderate
     - The netlist is flat, with one module, and the router's via cells are
       named by their shape, so the 219 cells that both GDS files hold are
       the same. The hand-off constraints now name ``websterite_sch_b16``,
       and the floorplan note has a section on the derivative. Pin places
       are in the abstract.
     - ``make b16-views``, sign-off's rebuilt check of the abstract and
       models
   * - 53
     - The basis filled 48.06% of the rounded core, not the 48.00% given,
       3:2 held for the core only, and the spares' area was not counted.
     - moderate
     - Section 18.1 gives 48.06%, says that 3:2 is the core's ratio, and
       that the spares add about 0.7 points after the floorplan, outside the
       rule. The die area stays the locked goal.
     - floorplan check (outline, utilization), sign-off goal
       ``die_area_um2``
   * - 54
     - The arc width of 203.8 um did not add up from two 97.9 um groups, and
       the pin pitch on the shorter edges was not given.
     - minor
     - Section 18.2 adds the 8 um gap and the densest pitch, 0.27 um or 5.7
       M4 tracks on the east edge.
     - floorplan check (pins, sides, layers), router markers
   * - 55
     - 174 of 183 sets lie over the control units, so the crossbar, the
       write fan-out and the edge strips have few spares.
     - moderate
     - Not changed. The 34 base sets at a 20 um pitch cover every row
       outside the macros, and the region count is by the registers of a
       tile, so base sets among control registers count as control. The
       datapath's cover is listed as a weakness.
     - floorplan check ``spare_regions``, spare picture
   * - 56
     - The power and IR reasons did not follow from the requirement's
       per-macro figures, VSS was left out, and the chip's M8 straps must
       meet the feed points.
     - moderate
     - Section 18.4 gives both rails and takes the power estimate from
       release 1.0's sign-off figures. The integration notes state that the
       feed points of signoff/power_sources_b16.toml assume the chip's M8
       straps every 20 um.
     - sign-off's power and IR checks on both rails
   * - 57
     - The expected figures left out ``lite_clk`` insertion, port budgets,
       latency over all 128 bank and port pairs and shift mode, and the skew
       aim was looser than release 1.0's figure without a reason.
     - minor
     - Section 18.4 adds the rows and gives the skew of the later
       revisions as the reason for 40 ps.
     - clock targets, boundary timing, latency run, sign-off timing
   * - 58
     - The plan listed two RTL changes but planted a fault in the intake's
       chunk size, and one repository holds both slices.
     - minor
     - Not changed. The chunk size is derived from ``NUM_BANKS`` in the
       intake, and the fault stands for a derivative that leaves it at the
       20-bank value. Every released configuration and the derivative are
       built from this repository, the derivative from patched copies.
     - fault ``b16_credits_at_20_bank_chunk_size``

8  Review of Revision 5
=======================

The plan of revision 5 (Websterite-SCH Specification, section 19) was
reviewed with only the requirements, the specification and the interface,
after the first routed trial and its power estimate and before the first
sign-off run. The review ran no tool and recomputed the plan's power
arithmetic, which it found right. It worked through a read in the cycle
after a gate closes, a table read on a gated port, a write and reads meeting
in one bank, the first cycles after reset and the entry into and exit from
shift, and found each sound. Its findings, and what was done with each, are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 59
     - The bench patch held ``scan_en`` high for 16 cycles inside the run
       that resets both domains. In the netlist the scan flops shift instead
       of taking the synchronous reset, so the outputs are not cleared while
       the reset is held, and ``lite_clk`` runs at the core rate, so the run
       no longer tests the minimum reset length.
     - serious
     - The window was taken out of the bench, which sign-off's gate-level
       run had also failed on (run rev5-signoff-1). The scan flush of the
       placed and routed netlists now requires every macro clock pin to
       follow the scan clock, which needs no reset.
     - scan flush (``macro clocks: 28 pins, 0 stopped in shift``); fault
       ``rev5_gate_without_test_enable``
   * - 60
     - Section 19.6 said that a word the crossbar takes must come from a
       read of its bank "at that edge". The word is taken one edge after
       the read, so an assertion written from that text would fire on a
       correct design.
     - moderate
     - The text now gives the edge of the load, one edge before the
       crossbar register takes the word, which is what the assertion in the
       top checks. No fault was planted for a grant delayed by a cycle.
     - the crossbar read assertions in every bench run
   * - 61
     - A gate lost or bypassed in the netlist is seen only by the power
       limit: 12 of the 20 bank gates lost still give 99.3 mW.
     - moderate
     - The configuration adds its own goal of at most 90 mW, which four
       lost bank gates would break, and the scan flush finds a gate that
       stops a clock in shift. A structural check of the gates' enables in
       the netlist was not written, and is listed as a weakness.
     - sign-off's goals check, scan flush
   * - 62
     - The plan did not say where sign-off takes the gated pins' activity.
       With the timer's own rule for clock gates the bank saving would be
       21.2 mW, not 26.3 mW, and the total about 88.7 mW.
     - minor
     - Section 19.2 states that the activity of every pin, gated clock pins
       included, comes from the workload run on the routed netlist.
     - sign-off's power check (83.2 mW in run rev5-power-1)
   * - 63
     - The expected cell count did not add up: the spare cells grow by
       1,175, not 1,155, which gives 65,642 cells and not 66,200.
     - minor
     - Section 19.4 now expects about 65,700 cells, and section 19.7
       accounts for the rest.
     - sign-off's size check
   * - 64
     - The interface still gave ``ID`` 0x5753_0004 and a bank count of 0
       for revisions 1 to 4 only, so 0x5753_0005 was not specified.
     - minor
     - The interface's register map and revision table give revision 5,
       and bank count 0 stands for revisions 1 to 5.
     - register run; fault ``rev5_id_left_at_revision_4``
   * - 65
     - The plan put the bank arbiters beside the banks, gave 0.2 mW for
       the other macro pins where the bank row implies 0.8 mW, said that
       the IR drop falls without saying which macro power the IR check
       takes, and said that the test enable is timed in shift, where
       ``scan_en`` is a constant.
     - minor
     - Section 19 now places the arbiters in the central band, gives the
       0.6 mW of the banks' read data nets, states that the IR check takes
       the kit's power plus the estimate, and that the test enable is a
       constant in both modes.
     - sign-off's IR check

9  Faults Found after Revision 6
================================

Four faults were found in revision 6, the derivative and the 1 GHz grade
after their release, by cases worked at the ports and by reading the
constraints against the specification. No review of a plan preceded them.
They are listed here with the same columns, and Websterite-SCH
Specification, section 21, gives the mends.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 66
     - A rerun waits for an engine as the replay candidate. A quarantine
       then makes an older job's copy pending, and a healthy engine with
       room is free for it, but the copy is not claimed until the rerun is
       dispatched 777 edges later. The same holds between two replays, and
       a pair's shadow replay claimed first makes an unresolved job carry
       the third engine's digest as its primary one.
     - moderate
     - The search runs while a candidate is held, and an older copy, or an
       earlier copy of the same job, takes the candidate's place while it
       waits. The claim spacing after a dispatch is kept.
     - pair_quarantine run; fault ``rev7_waiting_copy_kept_ahead``
   * - 67
     - An engine's digest is taken four cycles before its next frame's
       first beat, with nothing else owed. The timer does not restart at
       that launch, and the engine is quarantined 74 cycles after it with
       a limit of 76, and 256 cycles after it with a limit of 262 when
       digests wait to be judged.
     - minor
     - The timer keeps the debt as the ports show it and restarts at a
       launch that begins one.
     - progress run; fault ``rev7_timer_without_launch_restart``
   * - 68
     - The SRAM derate scaled delays only, so the setup and hold checks of
       both macros stayed at 50 ps where section 7 budgets 55 ps.
     - minor
     - Check derates of 1.10 on both sides, and every mode and corner timed
       again.
     - sign-off's slack check in every configuration
   * - 69
     - ``scan_en`` had no required time in any mode, so nothing bounded
       its tree to 12,156 SE pins and the clock gates' test enables, and
       the placement check skipped the SE pins.
     - moderate
     - An input delay against ``clk`` in shift (3,000 ps) and in the layout
       mode (500 ps). The placement check counts the SE pins.
     - placement check; sign-off's shift mode
