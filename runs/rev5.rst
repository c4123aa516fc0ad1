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

The message of commit 4ffc1a5, which made that change, gives release 1.0
24 of 24 macro clock pins. The correct figure is 28, as on revision 5.
Release 1.0 has 20 bank clocks and a read and a write clock on each of its
4 table memories, and the scan flush binds a monitor to each of them. The
clock check, which now counts the table write clocks as well, was run on
release 1.0's routed layout and reads 28 at every corner
(``NOTE macro clock pins/SS: 28 on clock networks, counted with their
clock``), with every clock target met. The derivative's 24 stands, from its
16 banks and the same 8 table clocks. The scan flush itself was not run
again on release 1.0.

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

5  Hold Buffers
===============

5.1  Count against the plan
---------------------------

The plan expected about 65,700 placed cells, which is revision 4's 64,439
with the 28 gates and 1,175 more spare cells (Websterite-SCH Specification,
sections 19.4 and 19.5). Layout rev5-trial-1 placed 66,180, which is 480
above the aim and 538 above that sum. Its cells are compared below by name
and kind with revision 4's layout (eco2-signoff-3), counted on both routed
DEFs.

============================== ============ ============ ============
Cells                          Revision 4   Revision 5   Change
============================== ============ ============ ============
Spare cells                    1,770        2,945        +1,175
Clock gates                    110          138          +28
Hold buffers                   6,650        7,194        +544
Clock tree buffers             1,047        1,105        +58
Other repair and port buffers  6,995        6,927        -68
Logic and registers            47,867       47,871       +4
Total                          64,439       66,180       +1,741
============================== ============ ============ ============

5.2  Stages that inserted them
------------------------------

Every hold buffer carries the repair's name ``hold`` and a running number,
so the stage that inserted it follows from its number. The counts found in
this way agree exactly with the stage logs. Revision 4's hold buffers are
revision 3's (rev3-trial-2), because ECO 2 added and removed no cell. The
buffers that stand in each layout are listed below by the step that
inserted them.

=============================== ============ ============ ============
Step                            Revision 4   Revision 5   Change
=============================== ============ ============ ============
Clock tree stage, setup repair  40           94           +54
Clock tree stage, hold repair   4,648        5,310        +662
Route stage, setup repair       0            128          +128
Route stage, hold repair        1,707        1,662        -45
ECO stage                       255          0            -255
Total                           6,650        7,194        +544
=============================== ============ ============ ============

The clock tree stage, with its hold margin of 15 ps, accounts for 716 more
buffers than before. Its log on revision 3 and on revision 5 reads as
follows.

::

   rev3-trial-2:
   [INFO RSZ-0046] Found 3687 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4648 hold buffers.
   rev5-trial-1:
   [INFO RSZ-0046] Found 4033 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5310 hold buffers.

The setup repair of the route stage also repairs hold. On revision 3 that
repair was taken back as a whole, with its 116 hold buffers, because it
ended worse than it began when timed in full. On revision 5 it stood, and
its 128 buffers stayed. The route stage of revision 5 then left hold at
+6.5 ps at FF, above the ECO stage's target of 5 ps, so the ECO stage
reported ``eco: nothing to repair``. On revision 3 the route stage left
+1.9 ps, and the ECO stage added 255 buffers.

5.3  Endpoints and start points
-------------------------------

The chain of each hold buffer was followed to its load pins on the routed
DEF. The worst hold path at FF through each load pin then gave its start
point and clocks, timed with the layout tool's extraction and the layout's
own constraints, in which ``scan_en`` is free. A buffer whose loads fall in
two classes (111 on revision 5, 75 on revision 4) is counted once, under a
macro, port or crossing ahead of a scan input. The classes compare as
follows.

=================================== ============ ============ ============
Endpoint, with its start points     Revision 4   Revision 5   Change
=================================== ============ ============ ============
Digest pin registers, from          1,078        1,501        +423
``dig_data``, ``dig_slot`` and
``dig_valid``
Intake and write registers, from    922          986          +64
``dma_src_data`` and
``dma_desc_data``
Register block, from the AXI4-Lite  77           64           -13
inputs
Other input registers, from         13           15           +2
``feed_credit``, ``lite_phase``
and ``cpl_ready``
Scan inputs, from the flop before   4,003        4,031        +28
``clk`` registers, from             162          172          +10
``lite_clk`` registers
``clk`` registers, from ``clk``     118          148          +30
registers
Source bank inputs                  65           49           -16
Table memory inputs                 212          228          +16
Macro and register clock gate       0            0            0
enables
Total                               6,650        7,194        +544
=================================== ============ ============ ============

Input ports account for 476 of the 544 added buffers, and the engines'
digest inputs for 423 of those. The digest buffers stand beside the engine
ports, 1,351 of the 1,501 in the east third of the die above its lowest
third, and every port gained some (port 6 most, 237 against 146). The DMA
buffers stand along the west edge, 921 of 986 in the west third above its
lowest third. The crossings from ``lite_clk`` start at the register
block's strobe, clear and rate registers (``quarantine_set_strobe_q``,
``release_strobe_q``, ``status_clear_q``, ``sample_rate_q``) and stand in
the center and south. The buffers at the banks carry ``center_data_q`` to
``wd_in``, and those at the tables mostly carry ``u_intake.desc_data_q`` to
the job tables' ``wdata_in``. The scan buffers moved with the new
placement, 1,074 in the middle of the west third against 630 and 374 in
the south-west against 1,037, and changed little in number.

5.4  Cause
----------

The gated macro clocks are not the cause. On rev5-trial-1's routed layout
the 28 macro clock pins arrive at FF within 160.3 to 174.3 ps (earliest),
inside the registers' 158.7 to 179.7 ps. No hold buffer stands on any
gate's enable, and the macros' inputs carry 277 buffers, as before (the
banks 49 against 65, the tables 228 against 212).

The added buffers serve the input ports. An input port's minimum delay is
0 ps from the clock arrival of the register nearest the mean, so a port
register clocked later than that reference takes hold delay for the
difference, with the 10 ps of hold uncertainty and the repair's margin,
less its own wire from the pin. Revision 5's tree was built afresh, with
58 more buffers, and at the clock tree stage it put the digest registers
later against the reference than revision 3's tree did. Their wires from
the pins did not shorten (57.4 um on average against 56.1 um on the routed
layouts of rev5-trial-1 and eco2-signoff-3), so the added delay came from
buffers. The clock tree stage's databases read as follows at FF, with the
placement estimate.

=================================== ============== ==============
Digest data registers (512)         rev3-trial-2   rev5-trial-1
=================================== ============== ==============
Late clock arrival after the        24.6 ps        27.0 ps
reference's early arrival, mean
Registers more than 25 ps after it  245            453
=================================== ============== ==============

Sign-off's worst hold path at FF in rev5-signoff-2 is one of these inputs,
launched at the reference register's clock and captured 22.2 ps later.

::

   Startpoint: dig_slot[46] (input port clocked by clk)
   Endpoint: u_dispatch_control.g_port[6].u_digest_port.pin_slot_q[4]$_DFF_P_
                       0.0089    0.0002    0.1710 ^ u_dispatch_control.g_slot[14].start_group_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0000    0.1710 v input external delay
                       0.0063    0.0000    0.1932 ^ u_dispatch_control.g_port[6].u_digest_port.pin_slot_q[4]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                                           0.0059   slack (MET)

No fix was tried. Hold meets its limit, the added cells miss no target, and
the layout stays as signed off.

5.5  Not checked
----------------

* The stage of each buffer rests on its running number and on the logs'
  counts. The stage databases' netlists were not compared buffer by
  buffer.
* The classes and start points use the layout tool's extraction at FF in
  the layout's constraints. Sign-off's extraction, the shift mode and the
  other corners were not used for them.
* The clock tree stage's arrivals are read with that stage's placement
  estimate at FF alone, while its repair worked at both corners.
* Buffers that a repair inserted and later removed, such as revision 3's
  116 at the route stage, are not in the counts.
* No layout was rebuilt, so it is not known how many of the buffers a
  different reference for the input delays or a smaller margin would save,
  nor what power the buffers draw.

6  Not Run or Not Judged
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
