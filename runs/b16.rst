..
   ============================================================================
   b16.rst: the 16-bank derivative websterite_sch_b16
   ============================================================================

=================================================
16-bank Derivative websterite_sch_b16: Run Record
=================================================

The derivative is revision 4's RTL at 16 banks with ``ID`` 0x5753_1004,
laid out in its own outline at 800 MHz with the released scripts, its
settings file and its spare plan (Websterite-SCH Specification, section 18).
The figures marked "layout tool" come from the flow's own extraction, which
reads setup a little below sign-off. Rows of runs/runs.csv carry the same
names.

1  Synthesis and Outline
========================

The outline was set from a synthesis of revision 4's sources at 16 banks:
45,977 cells with macros, 6,891.7 um² of standard cells and 12,172.2 um² of
macros. The derivative's own synthesis (b16-trial-1) gave 45,934 cells and
6,878.8 um², and the floorplan measured 48.03% against the fixed core. The
same sources with revision 4's ``ID`` constant synthesized to exactly 45,977
cells (b16-trial-0), so the 43 cells are the new ``ID`` in the register read
multiplexer.

2  Trials
=========

2.1  Spare plan at placement
----------------------------

The first placement (b16-trial-1) ran a draft of the spare plan with a base
pitch of 24 um, the control units extended to the chunk allocator and the
bank arbiters, and one more dense site for every quarter tile holding twelve
logic cells of the register block. It gave 122 sets (36 base, 86 dense),
179.8 um², fewer than revision 3's 125. The logic criterion found nothing,
because the synthesized netlist names the register block's gates without
their hierarchy. A count of the placed registers by 12 um tile showed that
the register block's 335 registers fill 17 tiles, most of them already
dense, and that the bank arbiters' 128 registers lie in 14 tiles near the
center, so the rule was changed to a second set wherever a quarter tile
holds two or more register block registers, and the base pitch to 20 um.
That plan (b16-trial-2, committed in d372785) gave 183 sets, 34 base and 149
dense, 2,765 cells and 266.1 um². The floorplan check first failed on the
outline, which it compared with release 1.0's; it now takes the outline
that the make gives, and passed 19 of 19 items.

====================== =============== ===============
Figure                 b16-trial-1     b16-trial-2
====================== =============== ===============
Spare sets             122 (36 + 86)   183 (34 + 149)
Sets over the control  not counted     174
units
Spare cell area        179.8 um²       266.1 um²
Setup at placement     +134.8 ps       +134.8 ps
(ideal clocks)
====================== =============== ===============

2.2  First routed layout
------------------------

The first routed trial (b16-trial-3) ran the whole flow. The first global
routes overflowed 62,476 tracks, against 17,737 in release 1.0, because the
central band is 17% lower. Three extra rounds left none, and detailed
routing left no marker.

::

   [INFO GRT-9038] Overflow of the first routes: 62476 tracks on 12267 gcell edges
   [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 2 edges short of tracks.
   [INFO GRT-9011] Tightest area (103.7, 22.8) (106.0, 25.1) um: 121% of what detailed routing can fill; 5.5% of the die is above 100%.
   route: 0 router markers, 0 antenna violations

The layout tool read setup +166.8 ps and hold +6.6 ps at FF, with ``clk``
arriving in 223.6 to 298.5 ps at SS, on 62,869 cells.

3  Sign-off
===========

3.1  First run: IR drop at the table memories
---------------------------------------------

Run b16-signoff-1, on the layout of b16-trial-3 with the views built from
it, passed 29 checks and failed two: IR drop, and the record, which had no
row for the derivative yet.

::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.587 % (at most 3), 25.1 mV at u_primary_digests.u_ram (106.726, 83.04)
           fail drop/VSS: 3.808 % (at most 3), 26.7 mV at u_primary_digests.u_ram (106.726, 83.04)

A map of the VDD drop by 20 um tile, read from the sign-off run's voltage
file, showed 23 to 25 mV at the four table memories and at most 8.3 mV
(1.2%) anywhere else. The tables stand in the middle of the lower band, at
y = 69.1 to 97.1 um, between two of the M6 straps that run every 10.8 um,
where release 1.0's tables, 6.5 um higher, met three. Their M4 supply pins
reach the grid only through the M5 straps over them at 5.4 um. The
derivative's settings now put those straps at 2.7 um, as the 1 GHz grade
does for the same reason. The other figures of the run were met: setup
+177.6 ps on the register block's counter, hold +6.8 ps, power 108.3 mW,
coverage 100% of lines and 99.0% of branches, mutants 28 of 30 and 20 of
20, and 11 of 11 faults.

3.2  Table straps at half pitch
-------------------------------

The whole flow ran again with the denser straps (b16-trial-4). Global route
ended without overflow, the tightest area moved beside the primary digest
table at (103.7, 91.2) um with the same 121%, and detailed routing left no
marker. The project's own steps passed on this layout.

================================= ================== ==================
Figure                            b16-trial-3        b16-trial-4
================================= ================== ==================
Setup at SS, layout tool          +166.8 ps          +191.5 ps
Hold at FF, layout tool           +6.6 ps            +13.2 ps
``clk`` insertion, SS             261.6-298.4 ps     258.0-289.7 ps
``lite_clk`` insertion, SS        262.1-268.3 ps     261.8-267.7 ps
Skew, SS and FF                   36.9, 42.5 ps      31.6, 34.9 ps
SLVT share                        2.1%               2.4%
Cells                             62,869             62,550
Detailed route wire length        850,429 um         850,472 um
================================= ================== ==================

The drop fell only to 3.0%, as sign-off's IR check alone on that layout
showed (``--only ir``):

::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.012 % (at most 3), 21.1 mV at u_primary_digests.u_ram (106.726, 83.04)
           fail drop/VSS: 3.2521 % (at most 3), 22.8 mV at u_primary_digests.u_ram (106.726, 83.04)

The standard cells beside the table read 9.4 mV, so 11.7 mV of the drop lay
between the table's pins and the grid around it, against about 8 mV in
release 1.0 (18.2 mV at the tables, 10.4 mV beside them, run eco2-signoff-3).
More M5 straps add M4 to M5 cuts but no M5 to M6 crossing, and the two M6
straps over each table were the narrow part of the path.

3.3  M6 straps at half pitch
----------------------------

Two trials in clones of commit 1071bae ran the whole flow and sign-off's IR
check alone.

* b16-trial-5 added M6 straps at 5.4 um and 2.7 um to the table memories'
  own grid, with a connection to M7. The drop rose to 10.4% at the same
  pins, and the change was dropped. Section 3.5 gives the cause, found
  later: the table grid cut the core's M6 straps, and one table was left
  without M7 over it.
* b16-trial-6 set the core grid's M6 straps to 5.4 um over the whole core
  (``core_m6_pitch`` in flow/grade_b16.tcl, read by flow/pdn.tcl with
  release 1.0's 10.8 um as its default), which gives each table five M6
  crossings. The drop fell to 1.44% on VDD and 1.35% on VSS. The layout tool
  read setup +133.9 ps, against +191.5 ps before, because the straps take
  M6 tracks from the signal routes, and detailed routing left no marker.

================================= ================ ================ ================
Figure                            b16-trial-4      b16-trial-5      b16-trial-6
================================= ================ ================ ================
Table M5 straps                   2.7 um           2.7 um           2.7 um
M6 straps                         10.8 um          10.8 um, 5.4 um  5.4 um
                                                   over the tables
IR drop, VDD / VSS                3.01 / 3.25%     10.46 / 10.94%   1.44 / 1.35%
Setup at SS, layout tool          +191.5 ps        +160.5 ps        +133.9 ps
Global route wire length          997,418 um       not read         1,002,817 um
Router markers                    0                0                0
================================= ================ ================ ================

b16-trial-5's figures are those of its M6 pitch of 5.4 um; the 2.7 um
variant gave 10.36% and 10.85%.

3.4  Run of record
------------------

Run b16-signoff-2 took the layout of b16-trial-6, rebuilt by make in the
work tree at commit 4cde894 to the same ``final.def`` (SHA-256), and passed
with ``--record``, which wrote the derivative's rows of runs/signoff.csv.

::

   PASS  ir           2 of 2 items passed
   PASS  faults       12 of 12 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS websterite_sch_b16: 30 passed; not applicable: frozen, antenna, levels, record

The project's own steps passed on the same layout: IR feed points equal to
signoff/power_sources_b16.toml, scan flush through the ten chains of 1,195
flops, the four-state reset check with ``ID`` 0x5753_1004, clock targets,
SLVT share, the routed floorplan check (19 of 19 items) and the port budgets
against views/b16.

=============================== ====================
Figure                          b16-signoff-2
=============================== ====================
Setup slack, func, SS           +147.5 ps (primary
                                digest table to
                                ``slot_done_q``)
Hold slack, FF                  +12.5 ps
Setup slack, shift, SS          +1,148 ps
Worst slew, SS                  232.4 ps (limit 320)
IR drop, VDD / VSS              1.44% / 1.35%
Power, workload                 108.6 mW, 91.1 mW of
                                it the macros
Placed cells, cell area         63,096, 9,326.4 um²
Routed wire                     854,611 um
``clk`` insertion, SS           272.6 to 303.9 ps
``lite_clk`` insertion, SS      264.3 to 270.5 ps
Skew, SS and FF                 39.6 ps, 45.0 ps
SLVT share                      1.8% (1,166 cells)
Least port setup, hold at SS    234.7 ps (completion
                                inputs), 48.0 ps
                                (engine digest inputs)
Coverage, lines and branches    100%, 99.0%
Mutants, all and control        28 of 30, 20 of 20
Planted faults                  12 of 12
=============================== ====================

The two survivors are mutants 8 and 25 of this draw, which are revision 4's
known pair: slot 62's job-information clock gate inverted, and bit 1 of the
rerun copy's state stuck at 0 where the replay exclusions are formed
(``dispatch_control.sv`` line 594 in the derivative's copy). Both are
equivalent at the ports, and the lockstep run fails unless the assertions
of their premises have been checked (2,866 and 78 times in that run).

3.5  Cause of the drop in b16-trial-5
-------------------------------------

The grid of b16-trial-5 was rebuilt at the floorplan from commit 1071bae and
the derivative's synthesized netlist, with the change that the trial made.
The table memories' macro grid was given M6 straps 0.288 um wide at 5.4 um
(2.7 um in the variant) and a connection from M6 to M7 on the core's cut
pitch. The unchanged scripts of that commit give special nets equal to those
of b16-trial-4's routed layout, and those of commit 4cde894 give the
derivative's floorplan exactly, so the rebuilt grids can stand for the
trials' own.

A macro grid that draws a layer takes that layer over the macro and its
halo. The core's M6 straps were therefore cut at every table, and each table
kept only its own M6 straps. These end at the table's outer M5 straps and
meet M7 only where a core M7 strap passes over them. The M7 straps repeat
every 10.8 um, and a table is 8.36 um wide. Three tables have one M7 pair
over them, but ``u_primary_digests`` (x = 102.546 to 110.906 um) lies
between the pairs at x = 101.360 and 102.064 um and at x = 112.160 and
112.864 um. Its grid was left with no path to the rest of the net. A grid
check on that floorplan, built without the layout tool's repair, reports 26
VDD shapes (18 M4 pin bars, 3 M5 and 5 M6 straps) and 28 VSS shapes as
unconnected.

::

   [WARNING PSM-0038] Unconnected shape on net VDD at (103.678um, 70.360um) - (109.198um, 70.648um), layer: M6.
   [WARNING PSM-0039] Unconnected instance u_primary_digests.u_ram/VDD at location (106.726um, 83.040um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The layout tool joins such a part by itself, and it reports this only as
information. It lengthened one M6 strap of each net at the table's south
end onto the M7 straps west of the table (VDD at y = 70.504 um to
x = 101.792 um, VSS at y = 70.120 um to x = 101.088 um). All 5.4 mW of the
table therefore reached M7 through one V6 stack on each net, and through
M5 straps 0.12 um wide that reach up to 26 um beyond that stack. The other three tables
were better fed than in b16-trial-4, so the straps helped wherever they met
M7. In all three grids every crossing of two straps of one net carries its
via, and no via lands on the other net, so no via was dropped for spacing,
blockages or halos.

The drop was computed on b16-trial-4's placed and routed layout with each
trial's grid, with the resistances, feed points and instance power of
sign-off's IR check. The table below gives the grids at
``u_primary_digests`` and the figures for each net.

============================== ================ ================ ================
Figure                         b16-trial-4      b16-trial-5      b16-trial-6
============================== ================ ================ ================
M6 straps over the table       2, core          5 VDD, 6 VSS,    5, core
                                                table grid
V5 cuts from its M5 straps     6                15 VDD, 18 VSS   15
V6 stacks on those M6 straps   46               1                115
Drop at its pins, VDD / VSS    21.1 / 22.8 mV   73.2 / 76.5 mV   10.1 / 9.4 mV
Other tables' pins, VDD        16.2-19.4 mV     10.8-13.6 mV     7.9-9.5 mV
IR drop, VDD / VSS             3.01 / 3.25%     10.46 / 10.94%   1.44 / 1.35%
============================== ================ ================ ================

The computed drops equal those of the trials' sign-off runs. The 2.7 um
variant gives 10.37% and 10.85%, against 10.36% and 10.85% in its run.

The fault lies in the trial's change and not in the released grid script.
The released macro grids draw M5 alone, which cuts only the core's M5 straps
at the macros, and every table reaches M7 through the full-length core M6
straps, as in the adopted grid of b16-trial-6. No floorplan log of the
released layouts or of the derivative shows the layout tool's repair. No
script was changed.

Two points were not checked. The trial was not routed again, so its
figures rest on b16-trial-4's placement and power and were not taken from
the sign-off command. The trial's script was not kept, so the width and
spacing of its M6 straps and the cut pitch of its M6 to M7 connection are
assumed to be the core grid's.

4  Not Run or Not Judged
========================

* The DRC deck ran on the sign-off draw of windows only, as for every
  configuration.
* The derivative has no speed grade at 1 GHz and no earlier layout to
  freeze against.
* The bench's new credit and buffer checks were run at 16 banks only.
