..
   ============================================================================
   grade_1ghz.rst: closure of the 1 GHz grade
   ============================================================================

==============================
Closure of the 1 GHz Grade
==============================

1  What was run
===============

The grade is the released RTL with ``clk`` at 1.0 ns and ``lite_clk`` at
2.0 ns, built by ``make GRADE=1ghz`` in build/1ghz at eight threads. The
settings that differ from release 1.0 are in flow/grade_1ghz.tcl: RVT cells
are barred, so LVT is the default Vt, and the M5 straps over the four table
memories are at 2.7 um in place of 5.4 um (Websterite-SCH Specification,
section 14). ``make path-classes`` gives the worst setup at SS and hold at FF
of each path class at any stage's database. Release 1.0's own database was
read with the same script at 1,250 ps for comparison.

2  First placement at 1.0 ns, run 1ghz-place-1
==============================================

Synthesis at 1.0 ns mapped 99.1% of the cells to LVT and 0.9% to SLVT, with
47,742 cells against release 1.0's 47,672. Its own estimate, without buffering
of high fanout, read -81 ps, against -103 ps for release 1.0's netlist at
1,250 ps. The first placement (commit 9561842) ended at +92.2 ps with ideal
clocks and no overflow (23 and 9 gcell edges short in the router's first
passes, none at the end), with 54,186 cells and an SLVT share of 0.1%.

The table lists the worst setup slack of each path class at SS and the worst
hold slack at FF, with placement parasitics and ideal clocks. Release 1.0's
placement is timed at its own period of 1,250 ps.

================================== ============= ============= ============
Class                              Release 1.0   1 GHz grade   Grade hold
                                   setup (ps)    setup (ps)    (ps)
================================== ============= ============= ============
Stage R, arbiter to bank address   +410.2        +277.8        +11.2
Stage M, bank read data            +327.8        +145.6        +227.7
Write path, data to banks          +438.6        +512.5        +9.6
Table memory read                  +136.9        +118.7        +197.4
Table memory write                 +190.8        +141.1        +5.9
Controller registers               +98.6         +92.2         -2.3
Register interface registers       +248.7        +239.3        +1.8
Input ports                        +162.8        +121.1        -2.3
Output ports                       +149.5        +101.1        +43.6
================================== ============= ============= ============

Every class met 1.0 ns at placement, so no class needed a change at its
cause. Stage M lost 182 ps against release 1.0, close to the 238 ps that a
stage loses in its budget, because its content is mostly the SRAM access and
wire, which the Vt plan does not speed up. The controller and the ports lost
6 to 48 ps only, since LVT cells recover most of the 238 ps there. Hold
before the clock tree is for information. Synthesis's own worst path ran
from ``last_engine_q`` through an unbuffered fanout of 27, which placement
repair buffered.

The routed database of the same flow (commit 9561842, flow's own extraction)
kept every class positive: controller +85.8 ps, register interface
+187.2 ps, table memory write +134.0 ps, stage M +179.6 ps, output ports
+74.1 ps (``feed_data[53]``), and +57.7 ps overall, from ``desc_data_q`` to
``check_chunks_q`` in the intake. Hold at FF was +12.5 ps. The clock reached
the registers at 293.8 to 330.9 ps at SS (350 ps allowed), against 272.1 to
302.4 ps in release 1.0, and the SLVT share was 1.9%.

3  Run 1ghz-signoff-1, commit 9561842
=====================================

``make signoff GRADE=1ghz`` on that build, with the grade's views copied into
views/1ghz, failed three checks and passed the other 28 and all seven own
steps:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: feed_credit[6]
   ERROR faults       5 of 7 items passed
         error table_memories_without_halo: the command fails without the fault:
         ... FLOORPLAN_DEF names build/1ghz/layout/floorplan.def, which cannot be read
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for websterite_sch_1ghz

Setup was +64.6 ps at SS and hold +11.1 ps at FF. Power was 158.6 mW and the
static drop 2.68% on VDD and 2.62% on VSS, both at the table memories. The
denser straps there held the drop at release 1.0's level while the current
rose by a quarter.

Three causes, three fixes:

- Timing repair at placement had removed the input buffer of
  ``feed_credit[6]``, and of 23 other ports, most of which later got hold
  buffers. Placement, clock tree and global route now put back a buffer at
  any port that meets logic after their repair (flow/port_buffers.tcl). It
  restored 24 ports at placement and one (``dig_valid[4]``) after the clock
  tree, and none later. Release 1.0's repair removes none, and its routed DEF
  stayed byte-identical to run release-1.0's.
- The build folder now holds both grades and is over 3 GB, so sign-off's
  copy for a fault leaves out built files over 1 MB. The clean run of the two
  floorplan faults found floorplan.odb but not floorplan.def. Both
  configurations now list floorplan.def under the faults' needs.
- The grade had no recorded figures yet. The next run wrote them.

4  Run 1ghz-signoff-2, commit 36decfe
=====================================

``signoff run signoff/websterite_sch_1ghz.toml --record`` on the rebuilt
layout, with its views in views/1ghz, ended in SIGNOFF PASS with 30 checks
passed (frozen, antenna and levels not applicable, record written). The seven
own steps then passed with ``GRADE=1ghz``. The table compares the two runs.

=============================== ================ ================
Figure                          1ghz-signoff-1   1ghz-signoff-2
=============================== ================ ================
Setup slack, func, SS (ps)      +64.6            +79.5
Hold slack, FF (ps)             +11.1            +10.8
Setup slack, shift, SS (ps)     +915.7           +907.2
Cells placed                    69,721           69,299
Cell area (um²)                 9,914.6          9,844.9
SLVT share                      1.9%             1.7%
Power (mW)                      158.6            158.5
Static IR drop, VDD (mV)        18.7             18.7
Clock insertion, ``clk``, SS    293.8 to 330.9   289.4 to 329.1
Skew over both clocks, SS (ps)  37.1             39.7
Ports on logic                  1                0
=============================== ================ ================

The worst setup path of run 1ghz-signoff-2 runs in the intake, from
``desc_data_q`` to ``check_chunks_q``, and the worst hold path from a digest
port's ``pin_data_q`` register to its neighbour's scan input. Every port
budget holds against the grade's committed views at SS (boundary check),
with 100.4 ps left on the engine feed outputs, the least of all interfaces.
The drop and power rest on the SRAMs' typical-only figures and are estimates.

5  DRC draws, runs 1ghz-drc-2 to 1ghz-drc-5
============================================

Sign-off's DRC runs the deck on a draw of 98 of the die's 486 windows. On the
layout of run 1ghz-signoff-2, ``signoff run signoff/websterite_sch_1ghz.toml
--only drc --seed N`` was run for seeds 2 to 5, each at four threads in 11
minutes, and each passed with no violation beyond the rules that stock blocks
break. ``scripts/drc_windows.py`` counts the distinct windows of the five
draws, the sign-off run's own included.

========================== =============== ===================
Draw                       Windows         Distinct so far
========================== =============== ===================
1ghz-signoff-2             98              98
Seed 2                     98              161
Seed 3                     98              210
Seed 4                     98              243
Seed 5                     98              259
========================== =============== ===================

The five draws checked 259 of the 486 windows. The other 227 were not
checked on the grade. Release 1.0's layout had four draws of its own
(runs/release.rst, section 6).
