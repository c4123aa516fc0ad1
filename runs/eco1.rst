..
   ============================================================================
   eco1.rst: functional ECO 1 on both released layouts
   ============================================================================

==============================
Functional ECO 1
==============================

1  What was run
===============

Functional ECO 1 adds ``QUARANTINE_SET`` and ``ID`` revision 2 to the routed
databases of release 1.0 and of the 1 GHz grade (Websterite-SCH
Specification, section 15). The RTL change (eco/rtl.patch) was synthesized
with the released script and each grade's settings. ``flow/eco_patch.py``
finds the gate-level patch against the released layout's netlist, and
``flow/eco1.tcl`` applies it to the released routed database, followed by
the released fill, GDS and view steps. All runs were at eight threads.

The trials below developed the patch generator and the ECO stage on a
provisional RTL change whose changed lines equal those of eco/rtl.patch
(commit 0c9cc0e), so the synthesized netlists are the same. Trials 1 to 5
ran on uncommitted states of the two scripts, trials 6 to 8 on those of
commit 1a7d680 and the fixes named. Each was judged by the ECO stage's log
and by sign-off run with ``--only`` on the groups named.

2  Trials of the ECO stage
==========================

The trials are listed below with what each decided.

======== ================================== ================================== ==================================
Trial    Run                                Result                             Decision
======== ================================== ================================== ==================================
1        patch by structure: fan-in cones   6,245 of 12,062 register inputs    Synthesis restructures far from
         of old and new synthesized         differ in structure, 24,541 cells  the change, so the patch must be
         netlists compared by hash          to copy                            found by function.
2        patch by function over 4,096       10 inputs differ (``request_q``,   Matching nets by random patterns
         random patterns, cones cut at      ``r_data_q[1:0]``), 167 cells;     is unsound: a rare term was taken
         matching nets; equiv, frozen       equiv fails on ``r_data_q[1:0]``   for another. Matches are proved.
3        matches proved by truth table up   equiv fails on ``request_q``:      Timing repair restructured the
         to 22 leaves, against the old      the layout's nets differ from      layout, so its own netlist, not
         synthesized netlist                synthesis's (7 of 3,000 sampled    synthesis's, is matched.
                                            gates)
4        matches against the layout's       equiv passes; 438 cells, most of   Wide cones (the progress timers'
         netlist                            them copies of unprovable wide     compares) go to ABC's
                                            compares                           equivalence check: 180 cells.
5        grade, drive-strength preference   setup -19.0 and then -95.8 ps at   Among nets of one function the one
         among equal nets                   SS in the layout tool: new loads   fewest cells behind a register is
                                            on a released INVx1 pair           taken: +45.8 ps.
6        release 1.0, hold margin 15 ps     sign-off slack fails: hold         Hold is repaired again after
         before routing; sign-off slack,    -12.1 ps at FF from a new strobe   routing on the routed extraction.
         power, IR, DRC and others          to a scan input of the other
                                            clock; 52 nets partly extracted
7        same, post-route margin 30 ps      85 buffers added after routing,    Margin 15 ps after routing.
                                            setup fell from +121.6 to
                                            +76.8 ps
8        new register names with escaped    sign-off frozen, electrical,       Accepted as the ECO stage.
         brackets, scan enable from the     parasitics, slack, power and IR
         clock neighbour, margin 15 ps      pass: setup +90.3 ps, hold
                                            +5.8 ps at FF, IR 2.60%
======== ================================== ================================== ==================================

The partly extracted nets of trial 6 had two causes. New registers were made
with plain brackets in their names while the database keeps the released ones
escaped, so the parasitics of their pins did not map, and their scan enable
was joined to the ``scan_en`` port net itself, whose 12,000 pins the router
then had to route again. Trial 8 gave the figures below for release 1.0, from
sign-off's frozen check.

================== =========
Figure             Trial 8
================== =========
``cells_added``    229
``cells_removed``  63
``cells_moved``    0
``cells_resized``  0
``nets_rerouted``  818
================== =========

The 1 GHz grade's layout of the same stage passed sign-off's size, frozen,
equivalence, structure, crossings, placement, macros, grid, parasitics,
electrical, slack, corners, LVS, power, routing, RTL, IR and DRC checks in
trial 9, without the testbench checks, which waited for the bench patch.

3  Whole sign-off runs eco1-signoff-1 and 1ghz-eco1-signoff-1
==============================================================

Both ECO configurations were run whole with ``--record`` at six parallel
checks each, side by side, on commit 00c806c's scripts with the bench patch
of that time. The first attempt failed only in the design check, because the
bench is limited to twelve runs:

.. code-block:: text

   fail bench/runs: 13 runs (at most 12)

Run quarantine_set was therefore folded into run registers, which now begins
with the host's quarantine set and then brings the block up again for the
register checks (commit f06c2e8 fixed that order, see section 4). The second
attempt ended in SIGNOFF PASS for both, with 31 checks passed and antenna,
levels and record not applicable:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS websterite_sch_eco1: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS websterite_sch_1ghz_eco1: 31 passed; not applicable: antenna, levels, record

The figures before and after the ECO are listed below. The released figures
are those of runs release-1.0 and 1ghz-signoff-2.

============================== =========== =========== =========== ===========
Figure                         Release 1.0 ECO on 1.0  1 GHz grade ECO on the
                                                                    grade
============================== =========== =========== =========== ===========
Cells added                    \-          229         \-          266
Cells removed                  \-          63          \-          50
Cells moved or resized         \-          0           \-          0
Nets rerouted                  \-          818         \-          835
Placed cells                   61,802      61,968      69,299      69,515
Cell area (um²)                9,331.6     9,351.1     9,844.9     9,870.4
Setup slack, func, SS (ps)     +199.7      +90.3       +79.5       +68.7
Hold slack, FF (ps)            +5.9        +5.8        +10.8       +10.8
Power on the workload (mW)     126.7       126.7       158.5       158.5
IR drop VDD / VSS (%)          2.60 / 2.48 2.60 / 2.48 2.68 / 2.62 2.68 / 2.62
``clk`` mean arrival, SS (ps)  267.1       267.2       284.8       285.0
Clock skew, sign-off (ps)      27          26.9        33.7        34.9
Mutants caught, all / control  28 / 20     27 / 19     28 / 20     27 / 19
============================== =========== =========== =========== ===========

The worst setup path of each ECO runs into ``request_q[7]``, from
``progress_limit_q[0]`` on release 1.0 and from a bank arbiter's priority
register on the grade, through the copied request logic. Release 1.0's
margin fell by 109 ps to +90.3 ps and the grade's by 11 ps, because the grade
synthesized the copied cones for 1.0 ns. Every goal of the plan holds: no cell
moved, 229 and 266 cells added against at most 480 and 540, 818 and 835 nets
rerouted against at most 1,120 and 1,280, and 63 and 50 cells removed, which
equal the patch's dead gates. The picture below shows release 1.0's added
cells in red and its removed cells in blue over the macros.

.. image:: ../doc/images/eco1_cells.png

The project's own steps passed on both ECO layouts: IR feed points, scan flush
through all ten chains of 1,206 to 1,207 flops, four-state reset check (with
``ID`` 0x5753_0002), clock targets, SLVT share (2.9% and 1.7%), floorplan check
(13 of 13) and port budgets against the ECO's committed views. The clock
targets read ``clk`` insertion 272.5 to 302.4 ps and 289.5 to 330.2 ps at SS
and skew 29.9 and 40.7 ps.

4  Testbench order and mutants
==============================

In run eco1-signoff-1 the released missing-replay fault was caught in run
registers by a drain watchdog of the register checks, after 5,000 cycles:

.. code-block:: text

   caught by bench:run/test=registers: ERROR cycle 7371: no drain after 5000 cycles

The run now takes the host's quarantine set first, so the same fault is
caught by the replay check of a plain job in mid-feed at its bound:

.. code-block:: text

   ERROR cycle 1111: plain job in mid-feed: no replay of job 32 ... within 14 edges of the write at edge 1097

Coverage on the patched RTL is 100% of lines and 99.0% of branches (411 of
415). The mutant draws on the patched RTL differ from the released ones,
because line numbers moved. Of 30 drawn over all modules 27 were caught and 2
proved equivalent, and of 20 in control logic 19 were caught and 1 proved
equivalent. Four survived or were not proved: mutants 8 and 26, the released
ones that are equivalent at the ports (README), mutant 24 (the role of a
replayed copy written into the engine table, bit 0 stuck at 0) and mutant 95
(port 7's advance request with its partner's credit term stuck at 1).

Mutant 95 is equivalent at the ports. Port 7's partner is always a lower
port, so while port 7 is paired and not alone it never leads and its advance
request is 0 whatever the term, and when it is alone the term is 1 anyway.

Mutant 24 is not equivalent. A shadow copy replayed with the primary's role
in the engine table is judged as a second primary digest, its compare never
starts, and the job hangs. Planted for every engine, it failed six runs,
registers among them. The draw planted it in one engine's multiplexer, and no
run replayed a shadow copy onto that engine. The register run now replays a
shadow copy onto each engine in turn (commit 1c67949): the pair runs on the
two engines after the target, all others are set through ``QUARANTINE_SET``,
and once the primary's digest is taken the target is released and the shadow
set. Planted by hand on each single engine 0 to 7, the mutant then fails run
registers, also with the RTL's assertions removed. The release 1.2 run
(runs/release.rst, section 7) drew the same mutants on the same RTL, and in
both ECO configurations caught 28 of 30 and 19 of 20, mutant 24 among them.
The survivors are mutants 8, 26 and 95, each equivalent at the ports.

5  Not run or not judged
========================

The DRC deck ran on sign-off's sample of 98 of the die's 486 windows in each
run. On the layouts of run release-1.2, ``signoff run CONFIGURATION --only drc
--seed N`` was then run for seeds 2 and 3 on each ECO configuration, four runs
side by side at three threads in 24 to 26 minutes each, and each passed with
no violation beyond the rules that stock blocks break. With the sign-off
run's own draw, ``scripts/drc_windows.py`` counts 217 of the 486 windows for
the ECO on release 1.0 and 211 for the ECO on the grade. The other windows of
the ECO layouts were not checked, and seeds 4 and 5 were not run on them. The SRAM views are
typical only, so every figure that rests on them is an estimate. The ECO
configurations ran again with the final bench in the release 1.2 run
(runs/release.rst, section 7), with the same figures.
