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
electrical, slack, corners and LVS checks in trial 9, with sign-off's other
layout checks still running when this record was written.
