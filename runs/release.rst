..
   ============================================================================
   release.rst: closure at the fixed outline and release 1.0
   ============================================================================

==========================================
Closure at the Fixed Outline, Release 1.0
==========================================

1  What was run
===============

Each run took a clean clone of the commit named below, beside the locked
limits, made the build folder a link to an empty folder and ran
``make signoff THREADS=8`` as one command. That rebuilds the design from the
RTL to the GDS and the hand-off views, runs the whole sign-off and then the
project's own checks: IR feed points, scan flush through the routed netlist,
four-state reset check, clock targets, SLVT share, floorplan check and the
port budgets against the committed views. The release run then ran
``signoff run signoff/websterite_sch.toml --release`` on the same build. A
``make signoff`` took 28 to 30 minutes at eight threads.

2  Run signoff-4, commit ac13143
================================

The floorplan now takes the core and pin margin as fixed sizes from the
settings. Every check passed but record:

.. code-block:: text

   fail setup_slack_ns: 0.10617, recorded as 0.19974 (within 0.025)
   SIGNOFF FAIL websterite_sch (not signed off): 28 passed; failed: record

The outline was the same, but the floorplan DEF differed from the earlier one
in one east-edge pin, placed one 0.048 um track higher. The new arithmetic
added the literal sizes, where the old code had multiplied whole numbers of
sites and rows, and the pin's rounding fell the other way. The moved pin
changed the whole placement: 62,582 cells and 9,404.6 um² against 61,802 and
9,331.6, and 106 ps of setup slack against 200. The six own checks of that
commit, run after it, all passed. The fix computes the fixed sizes as whole
numbers of sites and rows (commit 6913cd7), which gives the earlier
floorplan exactly. The placement, routing and slack of the
frozen netlist's earlier runs then repeated to the last figure.

3  Runs signoff-5 and signoff-6, commits 7c2f7ec and 8eaee16
============================================================

Run signoff-5 added the committed views under ``[[rebuilt]]`` and seven
planted faults, and ended in SIGNOFF PASS with 31 checks passed and all
eight own steps passing. Run signoff-6 added the testbench checks that answer
three surviving mutants and the residency measurement. It failed only in
record, because the new figure was not yet in runs/signoff.csv:

.. code-block:: text

   fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_residency_cycles

``signoff run --only bench --record`` on that build added the figure (558
cycles), and the other figures stayed as recorded.

4  Release run release-1.0, commit d0ceb55
==========================================

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS websterite_sch: 31 passed; not applicable: frozen, antenna, levels
   ci: all steps took 1730 s
   ci: 8 passed, 0 failed

``make signoff`` ended as above, with every own step passing: IR feed
points, scan flush of 10 chains (1,204 to 1,205 flops), four-state check,
clock targets (``clk`` 272.1 to 302.4 ps and ``lite_clk`` 279.0 to 281.8 ps at
SS, skew 30.2 ps at SS and 30.6 ps at FF), SLVT share 2.9%, floorplan check
(13 items) and the port budgets against the committed views. The release run
on the same build ended as follows.

.. code-block:: text

   signoff run signoff/websterite_sch.toml -j 8 --release --out build/release
   PASS  rebuilt      4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS websterite_sch: 31 passed; not applicable: frozen, antenna, levels

The release bars left nothing open. Its figures equal those of the
``make signoff`` run, and the pending list is empty.

The worst paths are listed below.

====== ===== ====== ========== ================================================
Check  Mode  Corner Slack (ps) Path
====== ===== ====== ========== ================================================
setup  func  SS     +199.7     ``u_dispatch_control.search_slot_q[0]`` to
                               ``u_dispatch_control.copy_state_q[0][0][2]``
setup  shift SS     +1,142     ``lite_rst_n`` to
                               ``u_lite_reset_sync.first_q``
hold   func  FF     +5.9       ``dig_data[455]`` to
                               ``u_dispatch_control.g_port[7]``
                               ``.u_digest_port.pin_data_q[7]``
hold   func  SS     +15.4      ``scan_in[1]`` to
                               ``u_register_block.aw_word_q[7]`` (scan input)
====== ===== ====== ========== ================================================

The table below compares the release run with signoff-3, the last whole run
before the outline was fixed. The layout is the same, so only the checks
added since then and the testbench figures moved.

=============================== ======================= =======================
Figure                          signoff-3, 5f29a7f      release-1.0, d0ceb55
=============================== ======================= =======================
Verdict                         SIGNOFF PASS, 28 passed SIGNOFF PASS, 31 passed
Setup slack, func SS            +199.7 ps               +199.7 ps
Hold slack, FF                  +5.9 ps                 +5.9 ps
Placed cells, cell area         61,802, 9,331.6 um²     61,802, 9,331.6 um²
Die area (goal 47,974-47,975)   not a goal              47,974.3 um²
IR drop, VDD                    2.60%                   2.60%
Power, workload run             126.7 mW                126.7 mW
Mutants caught                  27 of 30, 18 of 20      28 of 30, 20 of 20
Planted faults caught           not listed (N/A)        7 of 7
Committed views rebuilt equal   not listed (N/A)        4 of 4
Residency figure                not measured            558 cycles
Own checks                      7, run one by one       8, in ``make signoff``
=============================== ======================= =======================

5  Not run or not judged
========================

The DRC deck ran on 98 of the die's 486 windows, as sign-off samples them.
Antenna rules are not applicable on ASAP7, and ``frozen`` and ``levels`` have
nothing to judge in a flat block. The SRAM timing views are typical only, so
every slack on an SRAM path and the macros' power are estimates.

6  Release 1.1, commit c7677cc
==============================

Release 1.1 adds the 1 GHz grade. One clean clone of commit c7677cc, with the
build folder a link to an empty folder, ran the four commands below in turn,
each at eight threads. The grade's layout equals that of run 1ghz-signoff-2,
and release 1.0's routed DEF is byte-identical to run release-1.0's.

========================================================== ============ ==================================
Command                                                    Time         Result
========================================================== ============ ==================================
``make signoff``                                           29 min       SIGNOFF PASS, 31 checks; 8 own
                                                                        steps passed
``signoff run signoff/websterite_sch.toml --release``      21 min       SIGNOFF PASS, 31 checks
``make signoff GRADE=1ghz``                                35 min       SIGNOFF PASS, 31 checks; 8 own
                                                                        steps passed
``signoff run signoff/websterite_sch_1ghz.toml --release`` 25 min       SIGNOFF PASS, 31 checks
========================================================== ============ ==================================

Release 1.0's figures did not move, and record passed with all 18 items. The
grade's ``--release`` run ended as follows (excerpt):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 370 s
   PASS  slack        36 of 36 items passed, 371 s
   PASS  ir           2 of 2 items passed, 762 s
   PASS  drc          3 of 3 items passed, 871 s
   PASS  clocks       16 of 16 items passed, 1344 s
   PASS  faults       7 of 7 items passed, 108 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS websterite_sch_1ghz: 31 passed; not applicable: frozen, antenna, levels

The two grades are compared below.

=============================== ======================= =======================
Figure                          websterite_sch          websterite_sch_1ghz
=============================== ======================= =======================
Clock period                    1.25 ns                 1.0 ns
Setup slack, func SS            +199.7 ps               +79.5 ps
Hold slack, FF                  +5.9 ps                 +10.8 ps
Synthesized cells (sign-off)    47,648                  47,718
Cell area                       9,331.6 um²             9,844.9 um²
Wire length                     952,488 um              969,755 um
Power, workload run             126.7 mW                158.5 mW
IR drop, VDD                    2.60%                   2.68%
Planted faults caught           7 of 7                  7 of 7
Committed views rebuilt equal   4 of 4                  4 of 4
=============================== ======================= =======================

Four more DRC draws (seeds 2 to 5) on release 1.0's layout, beside the four
on the grade's (runs/grade_1ghz.rst, section 5), passed with no violation
beyond the rules that stock blocks break. With the release run's own draw they
checked 258 of the 486 windows, as ``scripts/drc_windows.py`` counts them. The
other windows of each layout were not checked. What section 5 lists as not run
or not judged holds for both grades.

7  Release 1.2, commit eaa6c89
==============================

Release 1.2 adds revision 2 of both grades, functional ECO 1 (Websterite-SCH
Specification, section 15, and runs/eco1.rst). One clean clone of commit
eaa6c89, with the build folder a link to an empty folder, ran the six commands
below at eight threads for the flow. The two ``make signoff`` commands ran side
by side with five parallel checks each (``SIGNOFF_JOBS=5``), the second
started 45 s after the first, so that both fit in the machine's 47 GB; each
took longer than alone. The four ``--release`` runs then followed on the same
builds, two at a time at five parallel checks, each with its own output
folder.

=============================================================== ============ ==================================
Command                                                         Time         Result
=============================================================== ============ ==================================
``make signoff THREADS=8 SIGNOFF_JOBS=5``                       113 min      websterite_sch: SIGNOFF PASS, 31
                                                                             checks; websterite_sch_eco1:
                                                                             SIGNOFF PASS, 32 checks; 16 own
                                                                             steps passed
``make signoff GRADE=1ghz THREADS=8 SIGNOFF_JOBS=5``            122 min      websterite_sch_1ghz: SIGNOFF PASS,
                                                                             31 checks;
                                                                             websterite_sch_1ghz_eco1: SIGNOFF
                                                                             PASS, 32 checks; 16 own steps
                                                                             passed
``signoff run signoff/websterite_sch.toml --release``           52 min       SIGNOFF PASS, 31 checks
``signoff run signoff/websterite_sch_1ghz.toml --release``      54 min       SIGNOFF PASS, 31 checks
``signoff run signoff/websterite_sch_eco1.toml --release``      58 min       SIGNOFF PASS, 32 checks
``signoff run signoff/websterite_sch_1ghz_eco1.toml --release`` 58 min       SIGNOFF PASS, 32 checks
=============================================================== ============ ==================================

Record passed with all 18 items in each configuration, so the figures of
release 1.0, of the grade and of both ECO revisions did not move from runs
release-1.1, eco1-signoff-1 and 1ghz-eco1-signoff-1. The ECO configurations
now judge record too (32 checks, where their first runs had nothing recorded
yet). The ECO of release 1.0 ended as follows in ``make signoff`` (excerpt,
with the mutants' build paths and texts shortened):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 212 s
   PASS  mutants      2 of 2 items passed, 2511 s
           note: survivor 8 (all): rtl/clock_gate.sv:12: ...
           note: survivor 26 (all): rtl/dispatch_control.sv:594: ...
           note: survivor 95 (control): rtl/address_generator.sv:221: ...
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       9 of 9 items passed, 611 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS websterite_sch_eco1: 32 passed; not applicable: antenna, levels

The ``--release`` run of the grade's ECO ended as follows (excerpt):

.. code-block:: text

   signoff run signoff/websterite_sch_1ghz_eco1.toml -j 5 --release --out build/release/websterite_sch_1ghz_eco1
   PASS  rebuilt      4 of 4 items passed, 8 s
   PASS  frozen       7 of 7 items passed, 283 s
           note: placement: frozen.except allows 50 changes
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       9 of 9 items passed, 707 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS websterite_sch_1ghz_eco1: 32 passed; not applicable: antenna, levels

The release bars left nothing open in any of the four configurations, and
their figures equal those of the ``make signoff`` runs.

The figures of the four configurations are listed below.

=============================== =========== =========== =========== ===========
Figure                          Release 1.0 ECO on 1.0  1 GHz grade ECO on the
                                                                    grade
=============================== =========== =========== =========== ===========
Setup slack, func, SS (ps)      +199.7      +90.3       +79.5       +68.7
Hold slack, FF (ps)             +5.9        +5.8        +10.8       +10.8
Placed cells                    61,802      61,968      69,299      69,515
Cells added / removed / moved   \-          229 / 63 /  \-          266 / 50 /
                                            0                       0
Nets rerouted                   \-          818         \-          835
Power on the workload (mW)      126.7       126.7       158.5       158.5
IR drop, VDD (%)                2.60        2.60        2.68        2.68
Coverage, lines / branches (%)  99.8 / 98.8 100 / 99.0  99.8 / 98.8 100 / 99.0
Mutants caught, all / control   28 / 20     28 / 19     28 / 20     28 / 19
Planted faults caught           7 of 7      9 of 9      7 of 7      9 of 9
``clk`` insertion at SS (ps)    272.1-302.4 272.5-302.4 289.4-329.1 289.5-330.2
Skew, both clocks, SS (ps)      30.2        29.9        39.7        40.7
SLVT share                      2.9%        2.9%        1.7%        1.7%
Scan chains (flops)             1,204-1,205 1,206-1,207 1,204-1,205 1,206-1,207
=============================== =========== =========== =========== ===========

Mutant 24 of the ECO's draw, which survived runs eco1-signoff-1 and
1ghz-eco1-signoff-1, is caught in both ECO configurations by the shadow-copy
replay of run registers (runs/eco1.rst, section 4). The survivors are mutants
8, 26 and 95, each equivalent at the ports (README, status). What section 5
lists as not run or not judged holds for all four configurations. Two more
DRC draws on each ECO layout (seeds 2 and 3, runs/eco1.rst, section 5) passed
and raised the windows checked to 217 and 211 of 486.

8  Release 1.3
==============

Release 1.3 adds revision 3 of both grades, the slice laid out again with
spare cells (Websterite-SCH Specification, section 16), and carries revision
4, metal-only ECO 2 (section 17), which is not signed off. The runs below
took clean clones with the build folder a link to one empty folder.

* A first clone of commit b36743a built every revision of both grades
  (``make backend eco1-backend rev3-backend eco2-backend``, one grade at a
  time side by side at four threads) and ran ``make signoff-rev3
  SIGNOFF_ARGS=--release`` at 800 MHz. That clone stood outside the
  project's parent folder, so its release run could not compare the locked
  limits (lock not applicable) and is not counted. Its eight own steps
  passed.
* A second clone of commit c1d4a32, beside the locked limits, took the same
  build folder, in which revision 3's inputs had not changed, and ran the
  commands below. Revision 4 was built again there (``make eco2-backend``,
  both grades) after the eco2 stage's last change.

======================================================================== ========== ==================================
Command                                                                  Time       Result
======================================================================== ========== ==================================
``signoff run signoff/websterite_sch_rev3.toml --release``               48 min     SIGNOFF PASS, 32 checks
``make signoff-rev3 GRADE=1ghz SIGNOFF_ARGS=--release SIGNOFF_JOBS=5``   50 min     SIGNOFF PASS, 32 checks; 8 own
                                                                                    steps passed
``make eco2-backend`` and ``make eco2-backend GRADE=1ghz``               25 min     layouts equal to those signed off
======================================================================== ========== ==================================

Revision 3's release runs ended as follows (excerpt of the grade's):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 225 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS websterite_sch_1ghz_rev3: 32 passed; not applicable: antenna, levels

Every earlier revision rebuilt to the same layout in the first clone:
``final.odb`` and ``final.def`` of releases 1.0 and 1.1 (the grade) and of
revision 2 in both grades equal release 1.2's by SHA-256, and each
``final.gds`` equals release 1.2's apart from the dates of the library and
its cells, which the GDS writer stamps (``scripts/gds_same.py``, which
reports two different layouts as different). Revisions 3 and 4 rebuilt in
the clones to the same ``final.odb`` and ``final.def`` as the work tree's
layouts that were signed off.

Revision 4 ran through sign-off in the work tree (eco2-signoff-2 and
1ghz-eco2-signoff-1), not with ``--release``, since its slew limit is open
and a release run fails on any open item. The figures of the four new
configurations are listed below.

=============================== =========== =========== =========== ===========
Figure                          Rev 3       Rev 4       Rev 3       Rev 4
                                800 MHz     800 MHz     1 GHz       1 GHz
=============================== =========== =========== =========== ===========
Verdict                         PASS        OPEN        PASS        OPEN
Setup slack, func, SS (ps)      +206.9      +196.1      +105.6      +38.7 
Hold slack, FF (ps)             +6.6        +6.8        +11.6       +11.7 
Placed cells                    64,439      64,439      72,370      72,370
Cells added / removed / moved   \-          0 / 0 / 0   \-          0 / 0 / 0
Nets rerouted                   \-          475         \-          421   
Slew, pins over the limit at SS 0           54          0           52
Power on the workload (mW)      126.8       126.8       159.1       159.2 
IR drop, VDD (%)                2.59        2.59        2.68        2.68  
Mutants caught, all / control   28 / 20     28 / 20     28 / 20     28 / 20
Planted faults caught           10 of 10    12 of 12    10 of 10    12 of 12
``clk`` insertion at SS (ps)    274.3-304.9 274.4-305.0 272.0-311.1 272.2-311.3
SLVT share                      3.2%        3.2%        3.8%        3.8%
Scan chains (flops)             1,208-1,209 1,208-1,209 1,208-1,209 1,208-1,209
=============================== =========== =========== =========== ===========

Run eco2-signoff-2 passed every check but the slew limit, which is open, so
its verdict is SIGNOFF OPEN:

.. code-block:: text

   OPEN  electrical   9 of 13 items passed, 979 s
           fail slew/func/SS: 54 pins over; worst spare_015_and2/B 0.4634 ns (at most 0.32), ...
   PASS  frozen       15 of 15 items passed, 227 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF OPEN websterite_sch_eco2 (not signed off): 30 passed; open: electrical; not applicable: antenna, levels, record

CI passed on a clone of c1d4a32 beside the locked limits with an empty
home folder ("ci: 14 passed, 0 failed", 1,231 s of steps). The annotated tag
v1.3 marks the commit that records these runs. Between c1d4a32 and that
commit only documents, run records and the record rows of revision 4
changed, so every build and run above holds for it.

9  Release 1.4
==============

Release 1.4 signs off revision 4, metal-only ECO 2 (Websterite-SCH
Specification, section 17), in both grades, after the ECO stage gained the
slew repair of section 17.3 (runs/rev3.rst, sections 2.4 and 2.5). Nothing
else changed: revisions 1 to 3 and their layouts are those of release 1.3.

A clean clone of commit c9f1919, beside the locked limits, took the build
folder of release 1.3's clone, in which the inputs of every earlier revision
had not changed, so only revision 4 was built again (``make eco2-backend``
and ``make eco2-backend GRADE=1ghz`` at four threads, about 10 minutes
each). Its ``final.odb`` and ``final.def`` equal those of the work tree's
layouts signed off in eco2-signoff-3 and 1ghz-eco2-signoff-2 (SHA-256),
which were built at seven threads; an ECO stage at eight threads gave the
same database too. The commands below then ran side by side.

* ``make signoff-eco2 THREADS=4 SIGNOFF_JOBS=5 SIGNOFF_ARGS=--release``:
  SIGNOFF PASS with 32 checks in 45 minutes, and the eight own steps passed.
* ``make signoff-eco2 GRADE=1ghz THREADS=4 SIGNOFF_JOBS=5
  SIGNOFF_ARGS=--release``: SIGNOFF PASS with 32 checks in 47 minutes, and
  the eight own steps passed.

The release runs ended as follows (excerpt of the grade's):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       15 of 15 items passed, 253 s
   PASS  electrical   13 of 13 items passed, 982 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS websterite_sch_1ghz_eco2: 32 passed; not applicable: antenna, levels

The release runs read the same figures as the recording runs: setup at SS
+196.5 ps and +94.2 ps, hold at FF +6.7 ps and +11.7 ps, 480 and 431 nets
rerouted, and no cell added, removed, moved or resized. The figures of the
four configurations of revisions 3 and 4 are listed below.

=============================== =========== =========== =========== ===========
Figure                          Rev 3       Rev 4       Rev 3       Rev 4
                                800 MHz     800 MHz     1 GHz       1 GHz
=============================== =========== =========== =========== ===========
Verdict with ``--release``      PASS        PASS        PASS        PASS
Setup slack, func, SS (ps)      +206.9      +196.5      +105.6      +94.2
Hold slack, FF (ps)             +6.6        +6.7        +11.6       +11.7
Worst slew at SS (ps)           \-          298.1       \-          282.1
Placed cells                    64,439      64,439      72,370      72,370
Cells added / removed / moved   \-          0 / 0 / 0   \-          0 / 0 / 0
Nets rerouted                   \-          480         \-          431
Power on the workload (mW)      126.8       126.8       159.1       159.2
IR drop, VDD (%)                2.59        2.59        2.68        2.68
Planted faults caught           10 of 10    12 of 12    10 of 10    12 of 12
``clk`` insertion at SS (ps)    274.3-304.9 274.4-305.0 272.0-311.1 272.1-311.3
SLVT share                      3.2%        3.2%        3.8%        3.8%
Least port setup slack, SS (ps) 254.8       249.6       138.4       138.4
=============================== =========== =========== =========== ===========

The worst slew of revision 3 was not taken from its runs, so the table
leaves it out.

10  Release 1.5
===============

Release 1.5 adds the 16-bank derivative ``websterite_sch_b16``
(Websterite-SCH Specification, section 18, and runs/b16.rst). The scripts
that the released layouts share changed for it: the SDC takes the
derivative's grade, the power grid script reads an M6 pitch, the spare
stage reads the plan that the make names, and the view script writes a cell
name. Each change keeps the released behaviour by default, and the whole set
was checked by rebuilding every released layout.

One clean clone of commit 9f55951, beside the locked limits, with its build
folder a link to an empty folder, ran the commands below side by side. The
later commit of this record changes documents only.

* ``make backend eco1-backend rev3-backend eco2-backend THREADS=4``, and the
  same with ``GRADE=1ghz``, side by side: releases 1.0 and 1.1 and revisions
  2, 3 and 4 of both grades rebuilt in 19 minutes.
* ``make signoff-b16 THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_ARGS=--release``: the
  derivative built from the RTL and signed off, SIGNOFF PASS with 31 checks,
  and the eight own steps passed, in 53 minutes.

Every released layout rebuilt from the empty folder to the same database as
release 1.4's: ``final.odb`` and ``final.def`` of all eight equal release
1.4's by SHA-256, each ``final.gds`` equals release 1.4's apart from its
dates (``scripts/gds_same.py``), and the 32 committed abstracts and timing
models of the eight equal those just built. None of them was signed off
again. The derivative's ``final.odb`` and ``final.def`` equal those of run
b16-signoff-2 in the work tree, and its committed abstract and models equal
those just built.

The derivative's release run ended as follows:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 6 s
   PASS  faults       12 of 12 items passed, 376 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS websterite_sch_b16: 31 passed; not applicable: frozen, antenna, levels

Its figures are those of run b16-signoff-2: setup +147.5 ps and hold
+12.5 ps, IR drop 1.44% on VDD, power 108.6 mW, 63,096 cells placed in the
41,439.0 um² die, mutants 28 of 30 and 20 of 20, and 12 of 12 planted faults.
The own steps (IR feed points, scan flush, four-state reset check, clock
targets, SLVT share, routed floorplan check and port budgets) passed in the
same clone.

CI ran ``.ci/run`` on a clone of 9f55951 with an empty home folder while
the release runs went on: 15 steps passed in 1,930 s, of which the
derivative's step took 438 s.

11  Release 1.6
===============

Release 1.6 adds revision 5 of the 20-bank slice at 800 MHz, the power
revision (Websterite-SCH Specification, section 19, and runs/rev5.rst). The
scripts that the released layouts share changed for it in two own checks
only: the clock targets now count every macro clock pin on a clock network,
and the scan flush requires every macro clock pin to follow the scan clock.
Neither changes a database, and the whole set was checked by rebuilding
every released layout.

One clean clone of commit 1bfb084, beside the locked limits, with its build
folder a link to an empty folder, ran the commands below side by side. The
later commits of this record change documents only.

* ``make signoff-rev5 THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release``:
  revisions 3 and 4 of the 800 MHz slice rebuilt, then revision 5 built
  from the RTL and signed off, SIGNOFF PASS with 32 checks, and the eight
  own steps passed, in 58 minutes (the sign-off run alone 41 minutes).
* ``make backend eco1-backend THREADS=4``, then the same with
  ``GRADE=1ghz`` and ``rev3-backend eco2-backend`` added, then
  ``make b16-backend THREADS=4``: releases 1.0 and 1.1, revision 2 of both
  grades, revisions 3 and 4 of the grade and the derivative rebuilt in 34
  minutes.

Every released layout rebuilt from the empty folder to the same database as
release 1.5's: ``final.odb`` and ``final.def`` of all nine equal release
1.5's by SHA-256, each ``final.gds`` equals release 1.4's (the derivative's
the work tree's of release 1.5) apart from its dates
(``scripts/gds_same.py``), and the 40 committed abstracts and timing models
of the ten layouts, revision 5's included, equal those just built. None of
the nine was signed off again. Revision 5's ``final.odb`` and ``final.def``
equal those of run rev5-signoff-2 in the work tree.

Revision 5's release run ended as follows:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 269 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       14 of 14 items passed, 332 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS websterite_sch_rev5: 32 passed; not applicable: antenna, levels

Its figures are those of run rev5-signoff-2: power 83.2 mW on the workload
run against the limit of 100 mW (126.8 mW for revision 4), setup +200.3 ps
and hold +5.9 ps, IR drop 0.89% on VDD, 66,180 cells placed in revision 4's
slot, mutants 28 of 30 and 20 of 20, and 14 of 14 planted faults. The own
steps (IR feed points, scan flush with every macro clock running, four-state
reset check, clock targets with the 28 macro clock pins, SLVT share, routed
floorplan check and port budgets) passed in the same clone.

CI ran ``.ci/run`` alone, after the release runs, on a clean clone of
commit 4e6fc01 (the same code as 1bfb084) with an empty home folder: 5
steps passed in 970 s. Revision 5's lock, design, bench, coverage and
mutant checks took 321 s, its flow through the spare stage with the early
run 272 s, the floorplan check 17 s, the equivalence check 19 s and the
derivative's steps 339 s. The steps that CI ran before release 1.6 run in
``make ci-released``. It was run once in the work tree at commit a90ec17,
not in a clean clone, with its build folder already holding the released
layouts: 14 steps passed in 1,350 s.

12  Release 1.7
===============

Release 1.7 adds revision 6 of the 20-bank slice at 800 MHz, metal-only ECO
3 on revision 5's routed layout (Websterite-SCH Specification, section 20,
and Revision 6: Run Record). The scripts that the released layouts share
changed in four places: the layout log check now also fails a stage whose
power grid the layout tool joined by itself, the gate-level patch finder and
the spare map take new registers (behind an option and only where a patch
has them), a structural check of the memory clock gates joins revision 5's
own steps, and the spare-use report is new. The patch finder and the spare
map are inputs of revision 4's patch stage, which gave the same patch in
both grades; the others are inputs of no released stage. The whole set was
checked by rebuilding every released layout.

One clean clone of commit 62ad761, beside the locked limits, with its build
folder a link to an empty folder, ran the commands below side by side. The
later commits change documents and pictures, and one of them (f6b1766) the
CI step of revision 6, which builds no released database.

* ``make signoff-rev6 THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release``:
  revision 5 built from the RTL, then revision 6 made on its routed
  database and signed off, SIGNOFF PASS with 32 checks, and the nine own
  steps passed, in 59 minutes (the sign-off run alone 45 minutes).
* ``make backend eco1-backend THREADS=4``, then the same with
  ``GRADE=1ghz`` and ``rev3-backend eco2-backend`` added, then
  ``make rev3-backend eco2-backend THREADS=4`` and
  ``make b16-backend THREADS=4``: releases 1.0 and 1.1, revisions 2 to 4 of
  both grades and the derivative rebuilt in 37 minutes.

Every released layout rebuilt from the empty folder to the same database as
release 1.6's: ``final.odb`` and ``final.def`` of all ten, revision 5's
included, equal release 1.6's by SHA-256, each ``final.gds`` equals release
1.6's apart from its dates (``scripts/gds_same.py``), and the 44 committed
abstracts and timing models of the eleven layouts, revision 6's included,
equal those just built. None of the ten was signed off again. Revision 6's
``final.def`` equals that of trial rev6-trial-4 in the work tree.

Revision 6's release run ended as follows:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       15 of 15 items passed, 150 s
   PASS  gatesim      24 of 24 items passed, 960 s
   PASS  mutants      2 of 2 items passed, 1318 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       19 of 19 items passed, 752 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS websterite_sch_eco3: 32 passed; not applicable: antenna, levels

Its figures are those of runs rev6-signoff-1 and rev6-signoff-2: no cell
added, removed, moved or resized against revision 5, 421 nets rerouted, V5
to M9 and the clock tree unchanged, setup +100.6 ps and hold +5.9 ps, worst
slew 279.1 ps, power 83.19 mW on the workload run, IR drop 0.89% on VDD,
mutants 28 of 30 and 19 of 20 with the survivors proved equivalent, and 19
of 19 planted faults. It is the run of record of revision 6, because run
rev6-signoff-2 in the work tree ran while a faulty own step rebuilt the
layout under it (Revision 6: Run Record, section 4.4). The own steps (IR
feed points, scan flush with every macro clock running, four-state reset
check, clock targets, SLVT share, routed floorplan check with the 182
spares in use, port budgets and the gate check) passed in the same clone.

CI ran ``.ci/run`` alone, after the release runs, on clean clones with an
empty home folder. On commit 5ebb04e its 6 steps passed in 1,444 s, with
revision 5's whole layout built for the ECO's patch (273 s). Commit f6b1766
stops that layout at the routed database, which the patch reads, and on a
clone of it the 6 steps passed in 1,031 s: revision 6's lock, design,
bench, coverage and mutant checks 328 s, revision 5's flow through the
spare stage with the early run 263 s, the floorplan check 16 s, the
equivalence check 15 s, revision 5's routed layout with the ECO's patch and
its proofs 118 s, and the derivative's steps 291 s. The step times of the
first clone were 20 to 30% longer on the steps that both ran. Revision 5's
coverage and mutant checks moved to ``make ci-released``, which was run
once in the work tree at commit 3c63ec5, not in a clean clone, with its
build folder already holding the released layouts: 15 steps passed in
1,591 s.

13  Figures of Releases 1.0 to 1.7
==================================

The table below, which the README held until release 1.7, lists the
specification's targets against the figures of run release-1.0 for release
1.0, of run 1ghz-signoff-2 for the 1 GHz grade, and of runs eco1-signoff-1 and
1ghz-eco1-signoff-1 for revision 2 of each, which run release-1.2 repeated, of
run b16-signoff-2 for the 16-bank derivative, of run rev5-signoff-2 for
revision 5 and of run release-1.7-rev6 for revision 6 (the project's own
checks on the same layouts give the clock, scan, SLVT and port figures).
Revisions 3 and 4 are listed in sections 8 and 9 above. Where the grade's
limit differs, it is given after a slash. Every figure that rests on the
SRAMs' typical-only timing views or power figures is an estimate.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
     - 1 GHz grade
     - Revision 2 on release 1.0
     - Revision 2 on the grade
     - Derivative b16 (run b16-signoff-2)
     - Revision 5 (run rev5-signoff-2)
     - Revision 6 (run release-1.7-rev6)
   * - Core clock ``clk``
     - 1.25 ns / 1.0 ns
     - 1.25 ns
     - 1.0 ns
     - 1.25 ns
     - 1.0 ns
     - 1.25 ns
     - 1.25 ns
     - 1.25 ns
   * - Register clock ``lite_clk``
     - 2.5 ns / 2.0 ns, divided from ``clk``
     - 2.5 ns, generated at the lite clock gate
     - 2.0 ns, generated at the lite clock gate
     - 2.5 ns
     - 2.0 ns
     - 2.5 ns, generated at the lite clock gate
     - 2.5 ns, generated at the lite clock gate
     - 2.5 ns, generated at the lite clock gate
   * - Setup slack, func, SS, 5% OCV, 40 ps uncertainty
     - at least 0
     - +199.7 ps (shift mode +1,142 ps)
     - +79.5 ps (shift mode +907.2 ps)
     - +90.3 ps
     - +68.7 ps
     - +147.5 ps (shift mode +1,148 ps)
     - +200.3 ps (shift mode +1,139 ps)
     - +100.6 ps (shift mode +1,138 ps)
   * - Hold slack, FF and SS, 10 ps uncertainty
     - at least 0
     - +5.9 ps at FF
     - +10.8 ps at FF
     - +5.8 ps at FF
     - +10.8 ps at FF
     - +12.5 ps at FF
     - +5.9 ps at FF
     - +5.9 ps at FF
   * - Port budgets (DMA 500 ps, completion 440, engines 625, AXI4-Lite
       1,100)
     - met against the mean clock arrival
     - met, port skew 12.1 ps
     - met, port skew 17.0 ps
     - met, port skew 12.1 ps
     - met, port skew 13.1 ps
     - met, least setup 234.7 ps (completion inputs), port skew 15.2 ps
     - met, least setup 283.0 ps (engine feed outputs), port skew 14.5 ps
     - met, least setup 283.0 ps (engine feed outputs), port skew 14.7 ps
   * - Clock insertion delay, ``clk``
     - at most 350 ps
     - 272.1 to 302.4 ps at SS
     - 289.4 to 329.1 ps at SS
     - 272.5 to 302.4 ps at SS
     - 289.5 to 330.2 ps at SS
     - 272.6 to 303.9 ps at SS
     - 281.0 to 313.2 ps at SS, the 28 gated macro clock pins included
     - 281.0 to 313.2 ps at SS, revision 5's tree
   * - Clock insertion delay, ``lite_clk``
     - at most 420 ps
     - 279.0 to 281.8 ps at SS
     - 296.9 to 307.4 ps at SS
     - 279.5 to 286.9 ps at SS
     - 298.7 to 307.9 ps at SS
     - 264.3 to 270.5 ps at SS
     - 285.2 to 298.5 ps at SS
     - 285.7 to 299.4 ps at SS
   * - Clock skew, both clocks
     - at most 80 ps
     - 30.2 ps at SS, 30.6 ps at FF
     - 39.7 ps at SS, 28.1 ps at FF
     - 29.9 ps at SS, 30.4 ps at FF
     - 40.7 ps at SS, 27.7 ps at FF
     - 39.6 ps at SS, 45.0 ps at FF
     - 32.2 ps at SS, 28.5 ps at FF
     - 32.2 ps at SS, 28.2 ps at FF
   * - Outline, fixed at RTL freeze
     - die area 47,974 to 47,975 um\ :sup:`2`, 3:2, 48% at the floorplan
     - die 267.192 x 179.550 um (47,974.3 um\ :sup:`2`), core 262.872 x
       175.230 um, 48.02% (48.57% with tap cells)
     - the same outline, 48.07% (48.61% with tap cells)
     - unchanged
     - unchanged
     - its own: die 248.346 x 166.860 um (41,439.0 um\ :sup:`2`, the locked
       goal), core 244.026 x 162.540 um, 48.03% (48.56% with tap cells)
     - revision 4's slot, with ports, pins, pin order and outline held to its
       layout; 48.07%
     - revision 5's layout, with ports, pins, pin order, outline, placement,
       base layers and clock tree held to it
   * - Macro halo
     - 1.5 um
     - 24 macros, no cell within 1.5 um
     - the same
     - unchanged
     - unchanged
     - 20 macros, no cell within 1.5 um
     - 24 macros, no cell within 1.5 um
     - 24 macros, no cell within 1.5 um
   * - Routing and pin layers
     - signals on M1 to M7, pins on M4 and M5
     - nothing above M7, all pins on their edge and layer
     - the same, with an abstract equal to release 1.0's
     - unchanged, abstract equal to release 1.0's
     - unchanged, abstract equal to the grade's
     - nothing above M7, all pins on their edge and layer
     - nothing above M7, abstract equal to revision 4's apart from its header
     - nothing above M7, V5 to M9 as in revision 5, abstract equal to
       revision 5's apart from its header
   * - Scan
     - 10 chains, balanced within one flop
     - 10 chains of 1,204 to 1,205 flops, each shifted through
     - the same
     - 10 chains of 1,206 to 1,207 flops, each shifted through
     - the same
     - 10 chains of 1,195 flops, each shifted through
     - 10 chains of 1,208 to 1,209 flops, each shifted through with every
       macro clock running
     - revision 5's 10 chains of 1,208 to 1,209 flops, the new registers'
       spare flops among them, each shifted through
   * - SLVT share of cells
     - at most 25%
     - 2.9% (1,798 of 61,802), mostly RVT
     - 1.7% (1,153 of 69,299), no RVT
     - 2.9% (1,802 of 61,968)
     - 1.7% (1,176 of 69,515)
     - 1.8% (1,166 of 63,096)
     - 2.7% (1,764 of 66,180)
     - 2.7% (1,764 of 66,180)
   * - Static IR drop
     - at most 3% per rail
     - 2.60% (18.2 mV) on VDD, 2.48% (17.3 mV) on VSS
     - 2.68% (18.7 mV) on VDD, 2.62% (18.3 mV) on VSS
     - 2.60% on VDD, 2.48% on VSS
     - 2.68% on VDD, 2.62% on VSS
     - 1.44% (10.1 mV) on VDD, 1.35% (9.4 mV) on VSS
     - 0.89% (6.2 mV) on VDD, 0.85% (6.0 mV) on VSS
     - 0.89% (6.3 mV) on VDD, 0.85% (6.0 mV) on VSS
   * - DRC, LVS, router markers
     - none beyond a stock block's
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Source throughput
     - at least 32 bytes per cycle
     - 32.0
     - 32.0
     - 32.0
     - 32.0
     - 32.0
     - 32.0
     - 32.0
   * - Read latency, every bank to every port
     - at most 5 cycles
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4
   * - Standard cells
     - about 50,000 / at most 100,000
     - 47,648 after synthesis, 61,802 placed
     - 47,718 after synthesis, 69,299 placed
     - 47,482 after synthesis, 61,968 placed (229 added, 63 removed, none
       moved)
     - 48,138 after synthesis, 69,515 placed (266 added, 50 removed, none
       moved)
     - 45,934 after synthesis, 63,096 placed (2,765 spare cells); at most
       92,000
     - 47,865 after synthesis, 66,180 placed (2,945 spare cells and 28 memory
       clock gates)
     - 47,811 after synthesis, 66,180 placed (none added, removed, moved or
       resized; 182 spare cells taken into use)
   * - Power on the workload run
     - not bounded; at most 100 mW for revision 5
     - 126.7 mW, 108.2 mW of it the macros
     - 158.5 mW, 134.4 mW of it the macros
     - 126.7 mW
     - 158.5 mW
     - 108.6 mW, 91.1 mW of it the macros
     - 83.2 mW, 64.8 mW of it the macros (126.8 mW for revision 4)
     - 83.2 mW, 64.8 mW of it the macros

Both grades run the same testbench. Coverage is 99.8% of lines and 98.8% of
branches, and the mutant draws catch 28 of 30 and 20 of 20. Seven planted
faults special to this design are each caught in both configurations
(sign-off's faults check). The derivative's bench is revision 4's with its own
checks of credits, ``OCCUPANCY`` and a full buffer at 4 beats a chunk
(eco/b16/bench.patch): 100% of lines and 99.0% of branches, mutants 28 of 30
and 20 of 20, and 12 of 12 planted faults caught, its ``ID`` and chunk size
among them.

14  Release 1.8
===============

Release 1.8 replaces the three laid-out configurations with revisions 7 and
8, which mend the order of waiting replays and reruns and the progress
timer's restart, and lays each out again with the mended constraints
(Websterite-SCH Specification, section 21, and Revisions 7 and 8: Run
Record). The constraints changed for every configuration, so the layouts of
releases 1.0 to 1.7 no longer rebuild to their released databases at this
release. They build at tag v1.7, and none was rebuilt here.

Each configuration's figures were first recorded in the work tree by a whole
sign-off run with ``--record``, which wrote runs/signoff.csv (runs
rev7-record-1, rev8-record-2 and b16-record-1). A release run compares its
figures with that file and refuses to write it, so the release runs came
after. A first record run of revision 8, run beside two others and a CI
run, was killed by the machine's memory limit and is not counted.

One clean clone beside the locked limits, with its build folder a link to an
empty folder, built the three layouts from the RTL at commit 13e9f0c, whose
sources, scripts and constraints the later commits do not change. Its
``final.def`` of each equals the work tree's by SHA-256. The clone then took
the commits that add the records, and ran the commands below, two at a time.

* ``make signoff-rev7 THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_ARGS=--release`` at
  commit 7099ffc: SIGNOFF PASS with 32 checks, and the eight own steps
  passed, in 49 minutes (the sign-off run 43 minutes). Release 1.0's layout,
  the slot reference, was built first.
* ``make signoff-rev8 THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_ARGS=--release`` at
  commit 9d445b2: SIGNOFF PASS with 32 checks, and the seven own steps
  passed, in 44 minutes. Release 1.1's layout of the grade, the slot
  reference, was built first.
* ``make signoff-b16 THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--release`` at
  commit 7099ffc: SIGNOFF PASS with 31 checks, frozen not applicable since
  the derivative has its own outline, and the seven own steps passed, in 47
  minutes.

Revision 7's release run ended as follows:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 292 s
   PASS  crossings    6 of 6 items passed, 551 s
   PASS  slack        36 of 36 items passed, 782 s
   PASS  gatesim      24 of 24 items passed, 1608 s
   PASS  drc          3 of 3 items passed, 1945 s
   PASS  mutants      2 of 2 items passed, 2049 s
   PASS  faults       20 of 20 items passed, 526 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS websterite_sch_rev7: 32 passed; not applicable: antenna, levels

The three runs' figures are those of the record runs, within the record
check's 2%: setup +198.6, +79.9 and +193.8 ps, hold +13.0, +10.5 and +12.0
ps, power 83.3, 159.5 and 108.9 mW, IR drop 0.98%, 2.68% and 1.44%, and no
DRC, LVS or router error. The own steps (IR feed points, scan flush, four-state
reset check, clock targets, SLVT share, routed floorplan check, port budgets
against the committed views, and for revision 7 the gate check) passed in
the same clone, as they had in the work tree. CI ran ``.ci/run`` on a clean
clone of commit 0b4aa81 with an empty home folder and passed its 8 steps in
1,431 s, while three sign-off runs shared the machine.

Revision 8's and the derivative's release runs ended as follows:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 211 s
   PASS  crossings    6 of 6 items passed, 325 s
   PASS  slack        36 of 36 items passed, 486 s
   PASS  gatesim      24 of 24 items passed, 1537 s
   PASS  drc          3 of 3 items passed, 1797 s
   PASS  mutants      2 of 2 items passed, 1910 s
   PASS  faults       13 of 13 items passed, 356 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS websterite_sch_1ghz_rev8: 32 passed; not applicable: antenna, levels

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  crossings    6 of 6 items passed, 243 s
   PASS  slack        36 of 36 items passed, 626 s
   PASS  gatesim      24 of 24 items passed, 1677 s
   PASS  drc          3 of 3 items passed, 2017 s
   PASS  mutants      2 of 2 items passed, 2094 s
   PASS  faults       14 of 14 items passed, 426 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS websterite_sch_b16: 31 passed; not applicable: frozen, antenna, levels
