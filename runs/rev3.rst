..
   ============================================================================
   rev3.rst: revision 3 with spare cells, and ECO 2 trials
   ============================================================================

===========================================
Revision 3 and Metal-Only ECO 2: Run Record
===========================================

1  Revision 3
=============

Revision 3 is revision 2's RTL (``ID`` 0x5753_0003) laid out again in the
released floorplan of each grade, with the spare stage of Websterite-SCH
Specification, section 16, between placement and the clock tree.

1.1  Trials
-----------

The spare stage was first run on revision 3's placement alone, to count the
sets of the plan (36 base and 89 dense, 1,770 cells, 171.3 um2). The whole
flow then gave the figures below in the layout tool's own extraction. With
the released repair margin of 20 ps after the clock tree, the progress
timers' compare into ``request_q`` stayed a chain of ten RVT OA332 gates.
A margin of 150 ps moved it to faster cells and took back the setup margin
of release 1.0. Releases 1.0 and 1.1, whose margin stays 20 ps, rebuilt to
the same ``final.odb``, ``final.def`` and ``final.gds`` by checksum after
the clock stage script changed.

============================ ============== ============== ===============
Trial                        800 MHz setup  1 GHz setup    Cells (800 MHz)
============================ ============== ============== ===============
rev3-trial-1, margin 20 ps   +119.0 ps      +58.5 ps       64,993
rev3-trial-2, margin 150 ps  +193.9 ps      +107.0 ps      64,439
============================ ============== ============== ===============

A first sign-off trial of the ECO stage on revision 3 failed in the frozen
check before it reached any layout figure. Its netlist reader stopped
because each set's tie net bore its tie cell's name, which Verilog does not
allow. The tie nets are now ``spare_NNN_zero`` and ``spare_NNN_one``.

1.2  Sign-off
-------------

Runs rev3-signoff-1 and 1ghz-rev3-signoff-1 (commit 853d2e5 with the views
of a3989d4) passed 31 checks each. Their record check failed only because
runs/signoff.csv has no row for the two configurations yet, which a run
with ``--record`` writes.

::

   SIGNOFF FAIL websterite_sch_rev3 (not signed off): 31 passed; failed: record; not applicable: antenna, levels
   SIGNOFF FAIL websterite_sch_1ghz_rev3 (not signed off): 31 passed; failed: record; not applicable: antenna, levels

The figures against the revisions before are listed next.

=================== ============ ============ ============ ============
Figure              Revision 2   Revision 3   Revision 2   Revision 3
                    800 MHz      800 MHz      1 GHz        1 GHz
=================== ============ ============ ============ ============
Setup at SS         +90.3 ps     +206.9 ps    +68.7 ps     +105.6 ps
Hold at FF          +5.8 ps      +6.6 ps      +10.8 ps     +11.6 ps
Cell area           9,351.1 um2  9,518.1 um2  9,870.4 um2  10,156 um2
Power               126.7 mW     126.8 mW     158.5 mW     159.1 mW
Mutants             28/30, 19/20 28/30, 19/20 28/30, 19/20 28/30, 19/20
Faults              9 of 9       10 of 10     9 of 9       10 of 10
=================== ============ ============ ============ ============

The frozen check kept ports, pins, pin order and outline of revision 2, and
equivalence passed with the 20 spare flops in the chains. The mutant draw
set mutant 95 aside by its own rule and drew another. The project's own
steps on the revision 3 layouts (clock targets, scan flush, SLVT share,
boundary timing, IR feed points) were not run yet, and neither was a run
with ``--release``.

1.3  Own Steps and Record
-------------------------

The record rows of both configurations were written by sign-off runs of
the checks that give the recorded figures (bench, size, placement,
routing, power, slack, constrained and exceptions, with ``--record``) on
the layouts of rev3-signoff-1 and 1ghz-rev3-signoff-1. The figures equal
those runs'.

The project's own steps then ran on the routed layouts (``make
signoff-rev3`` without its sign-off run). The floorplan check, now run on
the routed layout, failed at first: the repair after the clock tree had
sized three spare flops up (SDFHx2, SDFHx3), moved one to LVT and buffered
three scan hops from spare flops for hold, so their sets no longer matched
the plan. Those changes leave the flops usable as spares, so the check now
takes any size and flavour of the planned scan flop and a scan hop through
buffers, and it passed on both grades.

======================= ===================== =====================
Step                    800 MHz               1 GHz
======================= ===================== =====================
``clk`` insertion, SS   274.3 to 304.9 ps     272.0 to 311.1 ps
Skew, SS                30.7 ps               41.5 ps
SLVT share              3.2%                  3.8%
Least port setup, SS    254.8 ps              138.4 ps
Scan flush              10 chains, passed     10 chains, passed
Four-state reset        passed                passed
IR feed points          equal to the file     equal to the file
Floorplan with spares   19 passed             19 passed
======================= ===================== =====================

The grade's ``clk`` insertion delay is 311.1 ps, 19.1 ps better than
revision 2's 330.2 ps and within the plan's aim of 320 ps.

2  ECO 2 Trials
===============

The ECO stage takes the gate-level patch of revision 4 (27 changed register
inputs), rebuilds it from the spare kinds with ABC, proved equal by ABC's
``cec``, and takes spares on revision 3's routed database of 800 MHz. Each
trial below changed one thing after reading the worst paths or the frozen
check's list.

========================================= ========== ======== =====================
Trial                                     Setup      Nets     Frozen layers
========================================= ========== ======== =====================
Nearest spare per gate, area mapping      +46.9 ps   311      not run
Wire-length moves after the first choice  +123.9 ps  311      not run
Spare buffer beside far sources           +138.9 ps  431      not run
Gates cloned above 2 loads, chains weigh  +167.4 ps  389      V5 to M7: 38 nets
Wires of nets that only gain loads kept   +169.3 ps  389      V5 to M7: 35 nets
Held sources read from equal nets         +188.3 ps  381      V5, M6: 3 nets
Held nets kept out of the routing         +185.9 ps  381      passed, 15 of 15
========================================= ========== ======== =====================

The first trials lost setup on long wires between spares of one cone, which
the moves and the clones shortened. The frozen check then showed nets with
wires on M6 and M7 that the ECO had touched. Most were register outputs that
gained a load, whose scan hop runs on M6. The patch now reads such a source
through an equal net behind buffers or an inverter pair, through a spare
inverter from an inverse net, or, for ``lite_edge_q``, from a spare flop
that copies the register. Two register inputs whose old nets run on M6
keep those nets, and their idle old drivers pass the new logic. The last
three nets were neighbours that the router took up again, which are now made
special while it routes.

The 1 GHz grade was tried with the earlier forms of the stage only
(+61.7 ps at its best, 389 nets).

2.1  Both Grades
----------------

The final form of the stage first stopped on the 1 GHz grade, where the
patch needs a constant 1: a tie-high cell is do-not-touch, which bars a new
connection to it too. With that fixed, the grade missed setup by 147 ps.
Every failing path started at ``lite_edge_q`` and went through one spare
buffer beside the register that drove twelve inputs across the controller:

::

   u_register_block.lite_edge_q$_DFF_P_/QN (SDFHx1)   157.4   446.8 ^
   spare_020_buf/Y (BUFx2)                             223.5   670.3 ^
   spare_076_or2/Y (OR2x2)                             307.4   977.7 ^
   ...
   u_dispatch_control.epoch_q[2]$_SDFF_PP0_/D                 1341.6
   slack (VIOLATED)                                           -147.2

Each later trial changed one thing after reading its worst paths, as listed
below with setup at SS in the layout tool's extraction. A change that made
the other grade worse was taken back.

================================================ ========== ==========
Trial                                            800 MHz    1 GHz
================================================ ========== ==========
One buffer beside each far register (trial 7)    +185.9 ps  -147.2 ps
A spare flop copies a register read at 8 inputs  +44.1 ps   -675.3 ps
or more, at the inputs' centre
Copy only where a flop lies nearer than the      +188.2 ps  -133.9 ps
register, buffer beside the copy
Inputs in groups of six, a buffer at each        +150.6 ps  -93.5 ps
A copy for each group instead                    +187.1 ps  -83.5 ps
Groups of three                                  not run    -3.0 ps
Every far read of an old net buffered            +137.8 ps  -17.4 ps
A second buffer at far loads                     -202.1 ps  not routed
Far reads buffered only under 300 ps of slack    +187.8 ps  +4.0 ps
Every untouched net fixed while routing          +172.5 ps  +18.0 ps
================================================ ========== ==========

The copy of ``core_reset_q``, a register with a strong driver in the middle
of the controller, landed on a spare flop 67 um from its inputs, and one
SDFHx1 then drove seventeen of them, so copies are taken only where a flop
lies nearer to the inputs than the register. Groups of three brought the
grade to -3.0 ps, where the worst path was an old one: the patch read two
equal nets of ``quarantined_q[1]`` from far, which added 20 fF to each and
took 230 ps from a path through them. Buffering every such read took so
many buffers that the later ones lay far from their nets, and a second
buffer at the loads made that worse, so only reads of nets with less than
300 ps of slack are buffered. The slack is read on revision 3's extraction
before the change.

With only the nets with held wires fixed while routing, the router was free
to move any other net, and sign-off counted about 10% more rerouted nets
than the change touched. Every untouched net is now fixed. At 800 MHz the
router then left three end-of-line markers at one spare AO22, between a net
with held wires that gains a load there and a new net, and the cells within
2 um of the markers are now freed for one more round, which routed 96
neighbours again (490 nets in all).

On the 1 GHz grade five register inputs of the controller keep an old net
with wires on M6, two of them also on M7. Their idle old drivers could pass
the new logic only by moving another input whose net has held wires, which
a first form did, and sign-off's frozen check then listed seven nets with
changed V5 to M7 shapes. Drivers that would move such an input are no
longer used, and the five register inputs leave their nets instead. A net
that loses a pin was first routed again whole, since its old wire still
reached that pin, and the frozen check listed five nets on V5 and M6 and two
on V6 and M7. The stage now cuts such a net's wire back from the pin to the
first junction or held shape, and keeps the last segment below the held via,
since a bare via landing broke the M5 least area in one trial. The frozen
check of the grade then passed, 15 of 15.

2.2  First Sign-off and Slew
----------------------------

The first whole sign-off run of the 800 MHz ECO (eco2-signoff-1, on the
layout of trial eco2-trial-8) passed 29 checks and failed two:

::

   FAIL  electrical   7 of 13 items passed, 248 s
           fail slew/func/SS: 45 pins over; worst spare_088_flop/D 0.6982 ns (at most 0.32), ...
   ERROR faults       11 of 12 items passed, 608 s
           error eco1_set_request_lost_between_clocks: the fault's build failed, which is no catch ...

The fault of ECO 1 changes a line that ECO 2's patch takes as context, so
the ECO configurations now plant a form of it that changes both patches.
The slew limit had not been measured in the trials. Its worst pins were the
data inputs of the three spare flops that copy ``lite_edge_q``, which hung
on the register's data net up to 95 um from its driver, and the rest were
inputs of spare gates driven by other small spares across the controller.
The copies are now fed through spare buffers. Three ways to repair the rest
with the remaining buffers were tried, with the figures of the layout tool:

========================================== ============ ============ ==========
Slew repair                                800 MHz      1 GHz        Pins over
========================================== ============ ============ ==========
None (eco2-trial-8, 1ghz-eco2-trial-2)     +172.5 ps    +18.0 ps     45 (800)
A buffer at the far half of a net's loads  -262.7 ps    -224.1 ps    not run
or chained, old loads included
The same with old loads left in place      -1,060 ps    -622.6 ps    not run
New loads to a buffer beside the driver,   +186.7 ps    +0.6 ps      56 and 54
within 15 um (eco2-trial-9, 1ghz-...-3)
========================================== ============ ============ ==========

Buffers at the loads came from sets far away, once the near ones were
taken, and the detours broke setup by up to 1 ns. Only four and two
drivers had a free buffer within 15 um. The slew limit is therefore open
for revision 4 in both grades (tb/pending), and the plan (Specification,
section 17.5) says why.

2.3  Sign-off of Revision 4
---------------------------

Runs eco2-signoff-2 and 1ghz-eco2-signoff-1 (commit c532a4d, with the slew
rows of tb/pending) passed 30 checks each and left the slew limit open, so
both ended in SIGNOFF OPEN. Neither grade added, removed, moved or resized a
cell, sign-off counted 475 and 421 rerouted nets against the goal of 1,000,
V5 to M9 and the base layers kept every shape, and all 12 planted faults
were caught. Setup at SS is +196.1 ps and +38.7 ps, hold at FF +6.8 ps and
+11.7 ps. Sign-off read the grade's release path 38 ps better than the
layout tool's +0.6 ps. The eight own steps passed on both layouts, the
floorplan check with the list of spares in use (224 and 233).

::

   OPEN  electrical   7 of 13 items passed, 511 s
           fail slew/func/SS: 52 pins over; worst spare_040_buf/A 0.6249 ns (at most 0.32), ...
   PASS  frozen       15 of 15 items passed, 192 s
   PASS  slack        36 of 36 items passed, 514 s
   SIGNOFF OPEN websterite_sch_1ghz_eco2 (not signed off): 30 passed; open: electrical; not applicable: antenna, levels, record


2.4  Slew Repair on the Routed Change
-------------------------------------

The slew misses of section 2.3 were read net by net on the trials' routed
databases (layout tool's extraction). About twelve nets in each grade held
them. Four kinds stood out: spare inverters and NOR2 gates (x1) driving 50
to 60 um of wire to four loads; old AND3, OR4 and INV gates of the register
block at the south edge that gained loads 80 to 120 um away, with no free
spare buffer within 30 um; the shared buffer beside ``core_reset_q`` (1 GHz)
driving five group buffers 11 to 120 um away; and single BUFx2 spares
driving 145 to 230 um. Each set's AND2x2 and OR2x2, mostly left free by the
patch, are as strong as its BUFx2, and with both inputs on one net they
triple the buffers within reach. The stage was changed step by step, with
each trial on both grades (layout tool, SS setup and pins over 320 ps):

=============================================== =============== =============== ===========
Trial (800 MHz / 1 GHz)                         800 MHz         1 GHz           Pins over
=============================================== =============== =============== ===========
eco2-trial-10 / 1ghz-eco2-trial-4: AND2 and     +181.3 ps       -50.3 ps        0 / 9
OR2 as buffers; routed nets over 300 ps
buffered and routed again, three rounds
eco2-trial-11 / 1ghz-eco2-trial-5: a buffer     +2.0 ps         +52.7 ps        3 / 4
beside the register for each group
eco2-trial-12 / 1ghz-eco2-trial-6: a buffer     +2.0 ps         +52.0 ps        3 / 1
after a buffer halfway to the group
eco2-trial-13 / 1ghz-eco2-trial-7: a weak       +186.2 ps       +58.6 ps        0 / 0
driver's buffer chosen on the way to its loads,
and never a second one
=============================================== =============== =============== ===========

Trial 10's grade path ran from ``core_reset_q`` through five buffers, two of
them the shared group buffer and a slew buffer at 120 um, and lost 51 ps.
Giving each group its own buffer beside the register mended it, but trial
11's 800 MHz path then ran from the old NOR2 ``_056016_`` at the register
block through four buffers, 68 um away and back: each round had given the
weak driver the buffer nearest to it, off the way, and then one more. Trial
12 showed that the buffer halfway was not the cause; trial 13 chooses a weak
driver's buffer by twice the first leg plus the second and gives it no
second one, and ended clean in the layout tool on both grades, with 0 cells
added, removed, moved or resized, 234 and 246 spares and 3 and 4 spare flops
taken, 504 and 426 nets routed, and hold at FF +10.4 ps and +11.9 ps. Its
stage is the committed flow/eco2.tcl.

2.5  Sign-off of Revision 4 with the Slew Repair
------------------------------------------------

Runs eco2-signoff-3 and 1ghz-eco2-signoff-2 (commit d1eb2de, ``make
signoff-eco2 SIGNOFF_ARGS=--record``, with nothing left in tb/pending) ended
in SIGNOFF PASS with 31 checks each, the record check not applicable in a
recording run, and all eight own steps passed on both layouts. The layouts
are those of trials eco2-trial-13 and 1ghz-eco2-trial-7 (the same
``eco.odb``), and a build at eight threads gave the same database as one at
seven.

======================================= ================ ================
Figure                                  800 MHz          1 GHz grade
======================================= ================ ================
Setup slack, func, SS                   +196.5 ps        +94.2 ps
Hold slack, FF                          +6.7 ps          +11.7 ps
Worst slew at SS (limit 320 ps)         298.1 ps         282.1 ps
Pin of the worst slew                   spare_056_buf/A  spare_098_buf/A
Cells added, removed, moved, resized    0                0
Nets rerouted (goal at most 1,000)      480              431
Spares taken, flops included            237              250
Planted faults caught                   12 of 12         12 of 12
Power on the workload                   126.8 mW         159.2 mW
IR drop, VDD                            2.59%            2.68%
``clk`` insertion at SS                 274.4-305.0 ps   272.1-311.3 ps
Skew over both clocks, FF               27.8 ps          46.5 ps
SLVT share                              3.2%             3.8%
Least port setup slack at SS            249.6 ps         138.4 ps
Floorplan check with the spares taken   20 passed        20 passed
======================================= ================ ================

::

   PASS  frozen       15 of 15 items passed, 257 s
   PASS  electrical   13 of 13 items passed, 582 s
   PASS  slack        36 of 36 items passed, 584 s
   SIGNOFF PASS websterite_sch_1ghz_eco2: 31 passed; not applicable: antenna, levels, record
