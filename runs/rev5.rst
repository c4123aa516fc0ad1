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

Revision 5's sources synthesize to 47,889 cells (rev5-trial-0), 131 more
than revision 4's RTL alone (47,758). Twenty-eight of them are the new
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
