..
   ============================================================================
   floorplan.rst: one-page floorplan note for chip integration
   ============================================================================

===============================
Websterite-SCH Floorplan Note
===============================

1  Outline
==========

The block is one flat rectangle, 3:2 and wider than tall, sized so that the
frozen netlist's standard cells and macros fill 48% of the core at the
floorplan. It has 20 source banks and 4 small memories, which cover 14,981
um². The outline below was fixed at RTL freeze, and the flow's settings hold
it as fixed sizes. Every macro has a 1.5 um halo. The derivation of the sizes
is in Websterite-SCH Specification, section 10, and the figures of this note
come from the release run release-1.0. The 1 GHz grade keeps the outline, the
macro and pin placement and the clock structure, and its figures come from its
sign-off run 1ghz-signoff-2. It places 69,299 cells against release 1.0's
61,802.

======================= ==========================
Item                    Size (um)
======================= ==========================
Core                    262.872 x 175.230
Die                     267.192 x 179.550
======================= ==========================

2  Macros
=========

The twenty source banks ring the crossbar at the center, and the four small
memories sit with the controller in the central band. The placement is listed
below.

======================= ================================================
Macros                  Placement
======================= ================================================
Bank groups 0 and 1     north arc, west to east, below the north strip
Bank groups 2 and 3     south arc, west to east, above the south strip
Bank group 4            central band, east of the crossbar, beside the
                        east strip, channels opening north and south
                        onto the 13.3 um and 11.2 um gaps between it
                        and groups 1 and 3
Banks of a group        upright, as two facing pairs, lane 0 and lane 2
                        mirrored, pins facing a channel that opens on the
                        central band
Job table, two digest   central band, west of the crossbar, beside the
tables                  controller
======================= ================================================

A group is 98 um wide, and three groups in one arc would need 310 um of the
239 um between the side strips, so each arc keeps two groups. At 16 banks the
band holds no group. The placement scripts find every macro by query, so the
same scripts serve both bank counts.

3  Pins
=======

Port registers are placed near their pins, up to about 94 um away, within
the port budgets. The pins are listed below by edge.

====== ===== ================================================= =====
Edge   Layer Interfaces                                        Pins
====== ===== ================================================= =====
West   M4    DMA descriptor, source and credit return;         500
             completion; clock, phase and resets at the
             south end
North  M5    engine ports 0 to 3, west to east                 564
East   M4    engine ports 4 to 7, north to south               564
South  M5    AXI4-Lite and ``irq`` at the west end; scan       128
====== ===== ================================================= =====

Each engine port has 141 pins (feed 68, digest 73). The feed and digest buses
cross the bank arcs on M5 to M7, above the macros' obstructions on M1 to M4.

4  Clock
========

The clock enters at the southwest corner, and the ``lite_clk`` gate sits at
the entry. A trunk on M6 and M7 carries the clock to the center, from which a
balanced tree reaches every register and SRAM clock pin. The insertion delay
is at most 350 ps (420 ps for ``lite_clk``) and the skew at most 80 ps over
both clocks. A trunk of three buffers runs from the entry to the west strip
at the center row and on to the center, and trunk and tree are built of SLVT
buffers. The routed figures at the slow corner are given below.

================================== ================ ================
Figure                             Release 1.0      1 GHz grade
================================== ================ ================
``clk`` insertion delay (ps)       272.1 to 302.4   289.4 to 329.1
``lite_clk`` insertion delay (ps)  279.0 to 281.8   296.9 to 307.4
Skew over both clocks (ps)         30.2             39.7
Sign-off mean arrival (ps)         267              285
Sign-off skew (ps)                 27               34
================================== ================ ================

5  Power and Routing
====================

The power grid has M1 rails, straps on M5 and M6 over the core and the
macros, whose supply pins are on M4, and M7 straps that are the block's supply
pins. The 1 GHz grade places the M5 straps over the four table memories at
2.7 um in place of 5.4 um, and the rest of its grid is that of release 1.0.
The chip's M8 straps are expected to cross the M7 straps every 20 um for each
rail. The static IR drop from those crossings is the block's share, at most 3%
per rail. Sign-off measures 2.60% (18.2 mV) on VDD for release 1.0 and 2.68%
(18.7 mV) for the grade, which takes 2.5 mW for each bank and 1.25 mW for each
small macro in place of 2 mW and 1 mW. Both rest on the SRAMs' typical-only
figures and are estimates. The drop in the chip's M8 and M9 grid adds to the
block's share.
Signals route on M1 to M7, and M8 and M9 are left to the chip.

6  Revision 2
=============

Functional ECO 1 keeps the floorplan, the macro and pin placement, the grid
and the clock tree of both grades, and no released cell moved. It adds 229
cells on release 1.0 and 266 on the grade, in the centre column of the die
between the register block at the south edge and the controller's request
registers, and removes 63 and 50 dead gates there (runs eco1-signoff-1 and
1ghz-eco1-signoff-1). Static IR drop is unchanged at 2.60% and 2.68% on VDD.

7  Revisions 3 and 4
====================

Revision 3 keeps the floorplan of its grade: outline, macro places, pins and
pin order, power grid and settings. Its spare stage places 125 sets of
twelve gates with a tie-low and a tie-high cell at 800 MHz, and 132 on the
grade, 36 of them on a 24 um pitch and the rest in the 12 um quarter tiles
over the control registers, none inside a macro halo. Twenty spare scan
flops stand in the sets with the most control registers, clocked from the
``clk`` root (doc/images/rev3_spares.png). The spares take 171.3 um2, about
0.4 points of the core's utilization. The routed floorplan check holds the
sets, regions, ties and halos on the final layout.

Revision 4 changes only M1 to M5 and the vias between them. The spares that
it takes lie mostly over the controller between x 40 and 130 um, with a few
buffers beyond it on the long nets of the change
(doc/images/eco2_spares.png, taken spares in red, free ones in green).


8  Derivative with 16 Banks
===========================

``websterite_sch_b16`` has its own outline by the rule of section 1: a
244.026 x 162.540 um core in a 248.346 x 166.860 um die (41,439.0 um²), which
its netlist fills to 48.03% at the floorplan and 48.56% with the tap cells.
The same scripts place its 16 banks as two arcs of two groups, north and
south, with no group in the central band. The band is 60.5 um high, against
73.2 um at 20 banks, and holds the intake and write path, the controller
with the four table memories, and the arbiters, address generators and
crossbar. The pins keep their edges, layers and order. The clock enters at
the southwest corner and the trunk and tree are the released ones.

The table memories sit lower in the band than at 20 banks, between two of
the released M6 straps, and the first sign-off run found 3.6% static drop at
their pins. The derivative's grid therefore has M6 straps every 5.4 um over
the whole core and M5 straps every 2.7 um over the table memories. Its spare
plan holds 183 sets, each with a BUFx2 and a BUFx4, dense over the
controller, the chunk allocator, the bank arbiters and the register block
(doc/images/b16_spares.png). The routed figures of run b16-signoff-2 are
listed below.

================================== ==================
Figure                             Derivative
================================== ==================
``clk`` insertion delay, SS (ps)   272.6 to 303.9
``lite_clk`` insertion delay, SS   264.3 to 270.5
(ps)
Skew over both clocks, SS (ps)     39.6
Static IR drop, VDD and VSS        1.44%, 1.35%
Routing overflow, router markers   0, 0
================================== ==================
