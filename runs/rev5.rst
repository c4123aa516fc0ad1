..
   ============================================================================
   rev5.rst: revision 5, the power revision
   ============================================================================

===============================
Revision 5: Run Record
===============================

Revision 5 is revision 4's function with the source banks' and table
memories' clocks gated by their enables and ``ID`` 0x5753_0005, laid out
afresh in revision 4's slot at 800 MHz (Websterite-SCH Specification,
section 19). The figures marked "layout tool" come from the flow's own
extraction. Rows of runs/runs.csv carry the same names.

1  Synthesis
============

Revision 5's sources synthesize to 47,889 cells with the 24 macros
(rev5-trial-0), 131 more than revision 4's RTL alone (47,758). Twenty-eight of them are the new
clock gates. The rest come from the new ``ID`` constant in the register
read multiplexer and from synthesis of the same logic with a different
netlist, and were not traced further. The floorplan reads 48.07% in the
fixed core, against 48.08% for revision 3's netlist under revision 4. The
assertions of the patch are not synthesized.

2  First Routed Layout
======================

The first trial (rev5-trial-1) ran the whole flow with the derivative's
spare plan in the slot: 195 sets (49 base and 146 dense), 177 of them over
the control units, and 20 spare flops, with the floorplan check at 19 of 19.
Placement read +82.8 ps with ideal clocks. After the clock tree every macro
clock pin, each one gate below a leaf, arrived within the registers' 301.1
to 324.3 ps at SS, and setup read +181.6 ps. The first global routes
overflowed 13,447 tracks, and four extra rounds left none, so detailed
routing was started. It left no marker.

======================================= ================ ================
Figure (layout tool)                    rev5-trial-1     Revision 3
======================================= ================ ================
Setup at placement, ideal clocks        +82.8 ps         +134.6 ps
Setup after the clock tree, SS          +181.6 ps        +188.6 ps
Setup after global route, SS            +160.3 ps        +150.2 ps
Overflow, first global routes           13,447 tracks    13,521 tracks
Setup after detailed route, SS          +188.5 ps        +193.9 ps
Hold after detailed route, FF           +6.7 ps          +10.4 ps
Global route wire length                937,167 um       930,154 um
Router markers                          0                0
Cells placed                            66,180           64,184
======================================= ================ ================

The project's clock check, now counting every macro clock pin on a clock
network (28 where it counted 24 before, the table write clocks being
added), gave ``clk`` insertion of 281.0 to 313.2 ps and skew of 32.2 ps at
SS. On the routed layout the enable of the farthest bank's gate
(``g_port[7]`` to ``g_bank[19]``) arrives at 767.4 ps with +600.4 ps of
slack at SS. The least slack of any bank gate's enable is +476.1 ps, of any
table gate's +279.9 ps, and the least hold at the gates +120.2 ps at FF.

The placed and routed layouts and the spare sets over the macros are shown
below (``make rev5-readme-pictures``).

.. image:: ../doc/images/rev5_placed.png
   :width: 640

.. image:: ../doc/images/rev5_routed.png
   :width: 640

.. image:: ../doc/images/rev5_spares.png
   :width: 640

3  Power
========

Sign-off's power and IR checks alone on that layout (rev5-power-1) gave
83.2 mW against revision 4's 126.8 mW, and 0.89% of IR drop. The report by
instance compares with revision 4's (eco2-signoff-3) as follows.

=============================== ============ ============ ============ ============
Group                           Revision 4   Revision 5   Saving       Planned
=============================== ============ ============ ============ ============
Source banks, kit views         46.42 mW     20.13 mW     26.29 mW     26.3 mW
Table memories, kit views       17.74 mW     0.71 mW      17.02 mW     17.0 mW
Clock tree buffers              4.51 mW      4.18 mW      0.33 mW      about 0.1 mW
Clock gates                     0.07 mW      0.09 mW      -0.03 mW     -0.03 mW
Registers                       7.97 mW      7.95 mW      0.02 mW      0
Other buffers and logic         6.13 mW      6.11 mW      0.02 mW      0
Requirements' macro estimate    44.00 mW     44.00 mW     0            0
Total                           126.83 mW    83.18 mW     43.65 mW     43.3 mW
=============================== ============ ============ ============ ============

Each bank's kit power fell from 2.34 to 1.01 mW, the clock pins now toggling
in 38.9% of cycles. The table memories kept their leakage (0.52 mW) and
draw 0.19 mW on their clock pins. The clock tree drives the gates' clock
pins in place of the macros', which saved 0.3 mW more than planned.

4  Sign-off
===========

4.1  First run: the bench's scan shift window
---------------------------------------------

Run rev5-signoff-1 (commit b9c6dad, ``--record``) took rev5-trial-1's
layout. Every check up to the faults passed, power and IR drop among them,
but the gate-level run of the reset of both domains failed on all four start
states:

::

   FAIL  gatesim      23 of 24 items passed, 750 s
         fail final/test=reset_both,verilator+rand+reset+2,verilator+seed+11:
         fails from seed1, seed2, seed3, ones: BENCH FAIL: 20 errors in test
         reset_both, after: ERROR cycle 9: core port ready or valid high at
         edge 9 during the core reset

The bench patch at that commit held ``scan_en`` high for 16 cycles while
both resets were held, so that the gates' assertions would see each macro
clock run in shift. The RTL has no scan flops and passed, but in the netlist
the flops shift while ``scan_en`` is high and do not take the synchronous
reset, so the outputs stayed as shifted and the bench's reset check failed.
The design review of the plan found the same window to break the run's test
of the minimum reset length (finding 59). The window was taken out of the
bench, and the scan flush of the placed and routed netlists now counts the
rising edges of every macro clock pin in shift, through the gates. On the
routed layout it reads ``macro clocks: 28 pins, 0 stopped in shift``, and on
a copy of the placed netlist with the table write gates' test enable tied
low it read 4 stopped and failed. The run was stopped during its faults
check, whose patches had changed under it.

4.2  Run of record
------------------

Run rev5-signoff-2 (commit ff2846a, ``--record``) took the same layout,
which the changes of 4.1 do not touch, and passed every check.

::

   PASS  gatesim      24 of 24 items passed, 1131 s
   PASS  power        3 of 3 items passed, 696 s
   PASS  ir           2 of 2 items passed, 1190 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       14 of 14 items passed, 370 s
   SIGNOFF PASS websterite_sch_rev5: 31 passed; not applicable: antenna, levels, record

======================================= ================ ================
Figure                                  rev5-signoff-2   eco2-signoff-3
======================================= ================ ================
Setup slack, func, SS                   +200.3 ps        +196.5 ps
Hold slack, FF                          +5.9 ps          +6.7 ps
Setup slack, shift, SS                  +1,139 ps        +1,142 ps
Worst slew at SS (limit 320 ps)         264.4 ps         298.1 ps
Power on the workload                   83.2 mW          126.8 mW
Macro, clock, register, logic power     64.8, 4.3, 7.9,  108.2, 4.6, 8.0,
                                        6.1 mW           6.1 mW
Workload run                            20,105 ns        20,105 ns
IR drop, VDD / VSS                      0.89% / 0.85%    2.59% / 2.48%
Cells placed                            66,180           64,439
Wire length                             937,168 um       942,754 um
Mutants, all and control                28/30, 20/20     28/30, 20/20
Planted faults caught                   14 of 14         12 of 12
Frozen against revision 4               ports, pins, pin ports, pins, pin
                                        order, outline   order, outline,
                                                         placement, layers
======================================= ================ ================

The project's own steps passed on the same layout: IR feed points (225 on
each rail), scan flush through every chain with every macro clock running,
the four-state reset check, clock targets with the 28 macro clock pins
(``clk`` 281.0 to 313.2 ps, skew 32.2 ps at SS), SLVT share 2.7%, the
routed floorplan check (19 of 19) and port budgets against views/rev5 (least
setup 283.0 ps at the engine feed outputs, least hold 41.1 ps at the engine
digest inputs).

5  Not Run or Not Judged
========================

* No structural check holds each gate's enable to its macro's enable in
  the netlist. The gates' assertions run on the RTL, and the netlist is
  held to them by the equivalence checks and, for the power they save, by
  the own goal of 90 mW.
* The bench never raises ``scan_en``, so the assertions' test enable term
  is exercised only in the scan flush, on the netlist.
* No fault was planted for a crossbar load whose bank read came a cycle
  late, which the crossbar read assertions would catch.
* The power figures rest on the kit's typical-only SRAM views and on the
  requirements' per-macro estimate.
