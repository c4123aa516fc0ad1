..
   ============================================================================
   rev7.rst: revisions 7 and 8, the mended layouts
   ============================================================================

====================================
Revisions 7 and 8: Run Record
====================================

Revision 7 (the 20-bank slice at 800 MHz), revision 8 (the 1 GHz grade) and
the derivative at revision 8's function were laid out again with the mends of
the replay candidate and the progress timer and with the mended constraints
(Websterite-SCH Specification, section 21). The figures marked "layout tool"
come from the flow's own extraction. Rows of runs/runs.csv carry the same
names.

1  Mends at the ports
=====================

The bench checks of eco/rev7/mends_bench.patch were run on revisions 4 and 6
and on the derivative without the mends, and each failed, for example:

::

   pair_quarantine: no replay of the older job within 32 edges of the set at
     edge 25277 (frame on engine 2 at edge 26069)
   pair_quarantine: copy of the younger job started at edge 26066 on engine 0,
     before the older job's replay
   pair_quarantine: completed with digest ...cfb26142, first replay went to
     engine 2 (digest ...cfb46142)
   progress: digest 3 edges before the launch ... 75 edges after the launch
   progress: last credit 3 ... 75
   progress: dig_ready of port 1 fell ... 256 edges after the launch, outside
     262 to 266

With the mends every run passes on all three. The replay of the first case
now leaves at H+14 of the set, and the sweep gives exactly 76 cycles for
gaps of 1 to 6 cycles and 78 for a credit or digest at the launch's own edge.
The pair_quarantine run grew from 24,980 to 30,142 cycles and the progress
run from 4,148 to 8,468. A first draft of the candidate mend let the search
run on through a dispatch, so a pair's second copy could be claimed one
edge after the first copy's dispatch, before that copy was in the slot table.
The registers run caught it on its first build: a replay went to the engine
that held the other copy. The search now starts again after a dispatch or
give-up, as the claim spacing requires.

2  Constraints
==============

The derates and ``scan_en`` were tried at placement of release 1.0's RTL
before any layout of the new revisions. The check derate took the setup and
hold of ``ce_in`` (fakeram_256x64) and ``ren_in`` (fakeregfile_64x64) from
50/50 ps to 55/55 ps. A first try with the early factor at 0.90 gave 55/45 ps,
since OpenSTA derates a hold check by the early factor, so both factors are
1.10. With ``scan_en`` timed, the unconstrained endpoints at placement fell
from 12,158 to the 2 synchronizer first stages, and the placement check
stopped on an SDC without the budget: ``place: 12156 unconstrained endpoints,
such as core_reset_q$_DFF_P_/SE``. ``scan_en`` kept +125.4 ps in the layout
mode at 800 MHz, +26.9 ps at 1 GHz, and +6,375 ps in shift.

3  First layouts
================

Each configuration was built once at eight threads with the mends and the
new constraints (runs rev7-trial-1, rev8-trial-1 and b16-trial-7). Each
routed with no router marker and met setup and hold in the layout tool.

=========================== ============= ============= =============
Figure (layout tool)        Revision 7    Revision 8    Derivative
=========================== ============= ============= =============
Synthesis cells and macros  49,107        48,603        46,679
Spare sets                  193           125           175
Cells routed                68,214        73,379        64,186
Setup at SS after the tree  +170.5 ps     -5.0 ps       +149.3 ps
Setup at SS, routed         +185.9 ps     +51.3 ps      +183.5 ps
Hold at FF, routed          +11.6 ps      +10.7 ps      +11.7 ps
=========================== ============= ============= =============

Sign-off's timing checks on these layouts (slack, clocks, electrical, sdc,
constrained, exceptions) passed on all three: setup +198.6 ps and hold
+13.0 ps on revision 7, +79.9 ps and +10.5 ps on revision 8. The exceptions
check took 26 minutes, against 7 for slack.

4  Sign-off in the work tree
============================

The remaining checks but coverage, mutants and faults ran on the same layouts
of revisions 7 and 8 (runs rev7-rest-1 and rev8-rest-1). Every one passed
but the crossing check, which failed on both:

::

   FAIL  crossings    5 of 6 items passed
     fail unlisted/shift: 2 crossings with no [[crossing]] entry: lite_rst_n
     (asynchronous) to u_lite_reset_sync.first_q (clk), rst_n (asynchronous)
     to u_core_reset_sync.first_q (clk).

With ``scan_en`` held at 1 in shift, the scan multiplexers hid the resets'
paths into the synchronizers' first stages in that mode. Timed as an input,
``scan_en`` leaves them live, and the two entries named func alone. They now
name both modes, since the same two-flop synchronizers serve both. The runs
gave 83.3 mW on the workload run and 0.98% of IR drop on revision 7, 159.5
mW and 2.68% on revision 8, no DRC or LVS error, and the frozen table of
each held to its slot. Coverage and mutants of revision 7 passed on their
own: coverage as before, and the draw caught enough, but left two survivors
that change the ports (section 5).

5  Mutants
==========

The draw of revision 7 differs from revision 6's, because the mends added
expressions. It left four survivors. Two are the known ones, the clock of
slot 62's job information inverted and bit 1 of a copy's state stuck at 0
where the exclusions are formed, both equivalent at the ports. The other two
change the ports, so the bench got a check for each:

* The same-job role term of the candidate's order stuck at 1. A pair's
  shadow replay can then take the primary's place while both wait, and the
  two alternate, so the order depends on the parity of the cycle in which an
  engine frees. The pair_quarantine run now sends the primary into the wait
  first and frees an engine at four consecutive edges. Two of the four fail
  on the mutant: ``completed with digest 9a7d71eec0d3e234, unresolved 1; the
  first replay went to engine 2 (digest 9a7d71eec0d5e234)``.
* Port 2's quarantine term in the feed register stuck at 0, which lets the
  beat already in the read pipeline leave after the quarantine acts. The
  earlier checks allowed beats for 24 edges after a set, to cover digests
  that might be waiting. The registers run now sets each engine in mid-frame
  and requires no ``feed_valid`` from H+7: ``engine 2 set in mid-frame: port
  2 launched a beat at edge 32494, after its quarantine acted at 32493
  (H+6)``.

6  Record and release runs
==========================

Each configuration's figures were recorded by a whole sign-off run with
``--record`` in the work tree, and then signed off with ``--release`` in a
clean clone, whose layouts equal the work tree's by SHA-256 (runs/release.rst,
section 14). The runs' main figures are those of Websterite-SCH
Specification, section 21.6.

============== ================== ============================================
Configuration  Record run         Release run
============== ================== ============================================
Revision 7     rev7-record-1,     release-1.8-rev7, SIGNOFF PASS with 32
               SIGNOFF PASS with  checks, 8 own steps passed
               31 checks
Revision 8     rev8-record-2,     release-1.8-rev8, SIGNOFF PASS with 32
               SIGNOFF PASS with  checks, 7 own steps passed
               31 checks
Derivative     b16-record-1,      release-1.8-b16, SIGNOFF PASS with 31
               SIGNOFF PASS with  checks, 7 own steps passed
               30 checks
============== ================== ============================================

The first record run of revision 8 (rev8-record-1) ran beside the other two
and a CI run, and the machine's memory limit killed its main process after
17 checks had passed. It was run again with the other record runs done.
The mutant draws of the three configurations each caught 28 of 30 and 20 of
20, with the known equivalent pair as the survivors, and each configuration
caught every planted fault: 20 on revision 7, 13 on revision 8 and 14 on the
derivative.

7  Timer on the port debt
=========================

Release 1.8's timer kept the port-side debt only to restart at a launch that
begins a debt, and still ran and expired on the controller's own debt. A fed
entry stays until stage A grants its digest, one port per cycle, so with
eight digests taken at one edge the last port waited about ten edges. With
``PROGRESS_LIMIT`` at 4 the bench's new sweep saw engines that owed nothing
quarantined:

::

   PROGRESS_LIMIT 4, every digest taken at one edge and nothing else owed
     (edge 9016): dig_ready held low on ports 3 from edge 9022 (digest + 6),
     4 from edge 9021 (digest + 5), ... 7 from edge 9021 (digest + 5);
     QUARANTINE reads f8, STATUS 82
   PROGRESS_LIMIT 3, digest of port 0 taken at edge 11828 and judged after
     7 others: launch at edge 11832, dig_ready of port 0 fell after edge
     11833 or 11834 (launch + 1), allowed from + 3 to + 7

The first sweep failed at every limit from 1 to 8 and passed at 9 and 10.
The timer now counts and expires only while its port counts show a debt
(Websterite-SCH Specification, section 21.2), and the controller's credit
count and fed entries no longer reach it. With the mend all 12 runs pass in
each configuration, the launch sweep gives exactly ``PROGRESS_LIMIT`` after
the launch for limits 3 to 6 and 3 cycles for 1 and 2, and the progress run
grew from 8,468 to 23,352 cycles (1.5 s). The planted fault
rev7_timer_on_internal_debt puts release 1.8's timer back.

The mutant draw moved with the RTL's lines (run rev7-mutants-2). Its
survivors are the known equivalent pair (8 and 27) and mutant 97 of the
control draw, port 7's partner credit term stuck at 1, which revision 2's and
revision 6's draws also drew. Sign-off did not prove it equivalent in this
draw. It is equivalent at the ports, because port 7 never leads a pair
(Functional ECO 1, section 4), and the lockstep run checks that premise. In
revision 8's draw sign-off set it aside by rule and drew another, which was
caught.

Revision 7's first layout (rev7-trial-2) left hold at +1.7 ps at FF in the
layout tool after the ECO stage's single round, and sign-off's extraction
read it below zero (rev7-slack-2):

::

   fail hold/func/FF: -0.000856 ns (at least 0), scan_in[2] to
     u_dispatch_control.g_slot[44].tag_q[3]$_DFF_P_/SI; 1 of 26075 endpoints miss

The round's repair had met +5 ps on global-route estimates of the nets that
it changed, and the routed wires took the rest. The ECO stage now runs up to
three rounds, each on the routed and extracted result of the one before. A
second round changed 118 nets and the same slack check passed with hold at
+12.2 ps (rev7-trial-3, rev7-slack-3). Revision 8, the derivative and the
slot references met every target in their first round, so no second round
ran there. The layout tool's figures of the three new layouts are below.

=============== ================ ================ ================
Layout tool     Revision 7       Revision 8       Derivative
=============== ================ ================ ================
Setup, SS       +178.2 ps        +47.4 ps         +139.4 ps
Hold, FF        +12.6 ps         +12.4 ps         +11.6 ps
Cells placed    66,826           74,461           63,440
Router markers  0                0                0
=============== ================ ================ ================

Each configuration was then recorded by a whole sign-off run with
``--record`` in the work tree and signed off with ``--release`` in a clean
clone whose layouts equal the work tree's by SHA-256 (runs/release.rst,
section 15). The runs are listed below, and their main figures are those of
Websterite-SCH Specification, section 21.6.

============== ================== ============================================
Configuration  Record run         Release run
============== ================== ============================================
Revision 7     rev7-record-2,     release-1.9-rev7, SIGNOFF PASS with 32
               SIGNOFF PASS with  checks, 8 own steps passed
               31 checks
Revision 8     rev8-record-3,     release-1.9-rev8, SIGNOFF PASS with 32
               SIGNOFF PASS with  checks, 7 own steps passed
               31 checks
Derivative     b16-record-2,      release-1.9-b16, SIGNOFF PASS with 31
               SIGNOFF PASS with  checks, 7 own steps passed
               30 checks
============== ================== ============================================

8  Excluded engines of a waiting copy
=====================================

The claim recorded the engines of the job's other running copies and of its
accepted digests, and the candidate kept that record until it left. A
running copy returns to pending when its engine is quarantined, so once
that engine was released the candidate still avoided it, although it held
no copy of the job (Websterite-SCH Interface, section 7.3). The copy waited
for another engine with room, and every younger job waited behind it, or it
was given up while the released engine was free. The bench's new cases in
the pair_quarantine run failed on release 1.9's RTL in each configuration:

::

   pair on engines 0 and 1 with engine 2 full, engine 0 set, then engine 1
     set and released: RELEASE accepted at edge 33509, so the primary replay
     must start on engine 1 at edge 33519 (dispatch at H+5) and the shadow
     replay on engine 2 once it returns credits from edge 33569, but frames
     were seen on engine 2 at edge 33592, engine 1 at edge 33595

The round-robin case saw engine 0 before engine 7, and the give-up case saw
its one frame two edges late, after the primary had been given up and the
shadow dispatched. With the mend all 12 runs pass in each configuration,
and the pair_quarantine run grew from 33,326 to 36,842 cycles. The planted
fault rev7_exclusion_kept_from_claim puts release 1.9's controller back. The
pipeline model had the same record. A new give-up property stops it after
170,343 states in the two-engine run with two sets, and with the record read
at every step the three pipeline runs pass (Dispatch Controller, section 11,
case 13).

The mend's first form read the three copies' states and engines by the
candidate's slot at every edge, 18 bits of 64-to-1 selection. It added 633
cells after synthesis in revision 7 and 844 in revision 8 and the
derivative, and each configuration was laid out with it (rev7-trial-4,
rev8-trial-3, b16-trial-9, all met in the layout tool and in the slack
check). Revision 7's record run passed (rev7-record-3, SIGNOFF PASS with 31
checks), but revision 8's failed in the faults check, whose clean run of the
floorplan check failed before any fault was applied:

::

   FAIL utilization: cells 7599.5 + macros 14981.1 over core 46063.1 um2 =
     49.02% (target 48% within 1 point, flow setting 0.48)

Revision 8's placement had filled 48.80% at release 1.9. No copy of the job
is dispatched while its candidate is held, so the copies' engines cannot
change then. The second form keeps them from the claim and reads only the
states again (Websterite-SCH Specification, section 21.1), with a third
assertion that the engines still match the table. Revision 8 then took 465
fewer cells after synthesis than the first form, and its placement 48.89%.
Revision 7's new placement (rev7-trial-5) moved the control registers so
that revision 5's spare plan gave 169 sets over the control units against
its least count of 170. The spare stage now adds second sets over the busiest control tiles
when a plan falls short, and revision 7 took one. The figures of the second
form's layouts are below, first the layout tool's, then sign-off's slack
check (runs rev7-trial-6, rev8-trial-4, b16-trial-10 and the slack runs
rev7-slack-5, rev8-slack-5 and b16-slack-5).

=============== ================ ================ ================
Layout          Revision 7       Revision 8       Derivative
=============== ================ ================ ================
Cells, synth    49,119           48,852           47,282
Cells placed    67,146           73,488           64,515
Utilization     48.92%           48.89%           48.97%
Setup, SS       +124.7 ps        +60.6 ps         +174.4 ps
Hold, FF        +10.4 ps         +5.9 ps          +9.4 ps
Router markers  0                0                0
Sign-off setup  +144.4 ps        +76.5 ps         +182.6 ps
Sign-off hold   +8.1 ps          +4.5 ps          +7.1 ps
=============== ================ ================ ================

The ECO stage met every target in one round in revision 7 and the
derivative, and revision 8 needed no repair. No path through the
selection from ``candidate_slot_q`` is among the 20 worst setup paths that
the layout tool reports in any of them.

Each configuration was then recorded by a whole sign-off run with
``--record`` in the work tree, two at a time, and all three passed. Revision
8's own steps then failed in the routed floorplan check:

::

   FAIL spare_outputs: 1 free spare outputs in use
        spare_117_flop/QN drives A

The repair had buffered that spare flop's scan hop for hold with two INVx1
cells, and the check followed only buffers along a scan hop. It now follows
inverters too, and the item passes. A copy of the DEF with the spare NAND2's
input moved onto the flop's scan net still fails the item. The layouts were
then signed off with ``--release`` in a clean clone whose layouts equal the
work tree's by SHA-256 (runs/release.rst, section 16). The runs are listed
below, and their main figures are those of Websterite-SCH Specification,
section 21.6.

============== ================== ============================================
Configuration  Record run         Release run
============== ================== ============================================
Revision 7     rev7-record-4,     release-1.10-rev7, SIGNOFF PASS with 32
               SIGNOFF PASS with  checks, 8 own steps passed
               31 checks
Revision 8     rev8-record-5,     release-1.10-rev8, SIGNOFF PASS with 32
               SIGNOFF PASS with  checks, 7 own steps passed
               31 checks
Derivative     b16-record-3,      release-1.10-b16, SIGNOFF PASS with 31
               SIGNOFF PASS with  checks, 7 own steps passed
               30 checks
============== ================== ============================================

The mutant draws moved with the RTL's lines. Each control draw left the
role term stuck at 1 where the held candidate's exclusions are read again
(mutant 97). It lets the candidate's own copy count, but that copy is WAIT
in every cycle in which the candidate is held, so it adds no engine and no
other copy. Revision 7's control draw also left port 7's partner credit term
(mutant 98), equivalent at the ports as in section 7. Sign-off proved
neither, and both draws were left as drawn.
