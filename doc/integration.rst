..
   ============================================================================
   integration.rst: what the chip needs to place and time the slice
   ============================================================================

====================================
Websterite-SCH Integration Notes
====================================

1  Design
=========

Websterite-SCH is one slice of the compression accelerator's job scheduler
and retained-source buffer, hardened flat on ASAP7 at 800 MHz. It is placed
four times on the chip. Each copy is a 267.192 x 179.550 um rectangle that
owns every routing layer up to M7 and takes its supply from the chip's M8
straps. The ports and their protocols are specified in Websterite-SCH
Interface, and the outline and macro placement in Websterite-SCH Floorplan
Note. The figures below come from the whole sign-off run release-1.0 of commit
d0ceb55 and the project's own checks on the same layout. Figures that rest
on the SRAM views are estimates, because those views are typical only. The
1 GHz speed grade of the same layout is given in section 10, and revision 2,
which adds the host's quarantine to both, in section 11.

2  Views
========

``make views`` builds the hand-off set in ``build/backend/views/`` from the
routed database. The abstract and the three timing models are also committed
under ``views/``, and every whole sign-off run holds them equal to the ones
just built. The set is listed below.

=============================== ================================================
File                            Use
=============================== ================================================
``websterite_sch.gds``          layout with the kit's standard cells merged in;
                                the SRAMs are empty cells of their kit names,
                                to be filled with the memories' layouts
``websterite_sch.v``            flat netlist, without fill, decap and tap cells
``websterite_sch.lef``          abstract: outline, pins in edge order, supply
                                straps, obstructions on M1 to M7
``websterite_sch_SS.lib``       timing model at SS (0.63 V, 100 C), for setup
``websterite_sch_TT.lib``       timing model at TT, for power and estimates
``websterite_sch_FF.lib``       timing model at FF, for hold
``websterite_sch.spef``         parasitics of the routed layout; ASAP7 has one
                                set of extraction rules, so the file serves
                                every corner
``websterite_sch_func.sdc``     constraints of the functional mode
``websterite_sch_shift.sdc``    constraints of the scan shift mode
=============================== ================================================

Each timing model was written in a session with its own corner alone, from
the constraints without their port drivers, so that the chip's own drivers
are not counted twice. Each arc of a model appears twice: the group with
``sdf_cond`` gives the early times and the other the late times. The arcs
start at the ``clk`` pin and include the block's clock tree. For an ideal
clock a timer takes the model's clock tree paths out of them again, so the
chip times the block with its clock propagated. The models treat the
AXI4-Lite ports as ``clk`` ports, so the chip gives their paths two ``clk``
cycles for setup, as section 5 explains.

The two SDC files are for timing the block flat inside the chip, with its
netlist and parasitics. They name the block's own registers as reference
pins for the port budgets. ``scan_en`` is set to 0 in ``func``, and in
``shift`` it is timed like every port with 3,000 ps against ``clk``.

3  Pins
=======

The signal pins lie on M4 along the west and east edges and on M5 along the
north and south edges, each 0.048 um wide on the layer's tracks. The abstract
lists them in order round the edge, anticlockwise from the southwest corner.
The edges hold the following interfaces.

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

The table below gives every bus and single port with its first and last pin
in the abstract's order, and so the bit order along the edge. Coordinates are
pin centers from the block's origin at its southwest corner. The table is
printed by ``scripts/pin_table.py`` from ``views/websterite_sch.lef``.

====================== ===== ===== =========================== ===========================
Pins                   Edge  Layer First pin (um)              Last pin (um)
====================== ===== ===== =========================== ===========================
s_axil_awvalid         south M5    8.172, 0.042
s_axil_awready         south M5    8.796, 0.042
s_axil_awaddr[11:0]    south M5    bit 0 at 9.420, 0.042       bit 11 at 16.236, 0.042
s_axil_wvalid          south M5    16.860, 0.042
s_axil_wready          south M5    17.436, 0.042
s_axil_wdata[31:0]     south M5    bit 0 at 18.060, 0.042      bit 31 at 37.308, 0.042
s_axil_wstrb[3:0]      south M5    bit 0 at 37.932, 0.042      bit 3 at 39.756, 0.042
s_axil_bvalid          south M5    40.380, 0.042
s_axil_bready          south M5    41.004, 0.042
s_axil_bresp[1:0]      south M5    bit 0 at 41.628, 0.042      bit 1 at 42.252, 0.042
s_axil_arvalid         south M5    42.876, 0.042
s_axil_arready         south M5    43.500, 0.042
s_axil_araddr[11:0]    south M5    bit 0 at 44.124, 0.042      bit 11 at 50.940, 0.042
s_axil_rvalid          south M5    51.564, 0.042
s_axil_rready          south M5    52.188, 0.042
s_axil_rdata[31:0]     south M5    bit 0 at 52.812, 0.042      bit 31 at 72.012, 0.042
s_axil_rresp[1:0]      south M5    bit 0 at 72.636, 0.042      bit 1 at 73.260, 0.042
irq                    south M5    73.884, 0.042
scan_en                south M5    120.444, 0.042
scan_in[9:0]           south M5    bit 0 at 121.452, 0.042     bit 9 at 130.476, 0.042
scan_out[9:0]          south M5    bit 0 at 131.436, 0.042     bit 9 at 140.460, 0.042
dig_data[511:448]      east  M4    bit 511 at 267.150, 7.164   bit 448 at 267.150, 25.068
dig_slot[55:49]        east  M4    bit 55 at 267.150, 25.356   bit 49 at 267.150, 27.084
dig_ready[7]           east  M4    267.150, 27.372
dig_valid[7]           east  M4    267.150, 27.612
feed_data[511:448]     east  M4    bit 511 at 267.150, 27.900  bit 448 at 267.150, 45.852
feed_credit[7]         east  M4    267.150, 46.092
feed_last[7]           east  M4    267.150, 46.380
feed_first[7]          east  M4    267.150, 46.668
feed_valid[7]          east  M4    267.150, 46.956
dig_data[447:384]      east  M4    bit 447 at 267.150, 48.972  bit 384 at 267.150, 66.876
dig_slot[48:42]        east  M4    bit 48 at 267.150, 67.164   bit 42 at 267.150, 68.892
dig_ready[6]           east  M4    267.150, 69.132
dig_valid[6]           east  M4    267.150, 69.420
feed_data[447:384]     east  M4    bit 447 at 267.150, 69.708  bit 384 at 267.150, 87.660
feed_credit[6]         east  M4    267.150, 87.900
feed_last[6]           east  M4    267.150, 88.188
feed_first[6]          east  M4    267.150, 88.476
feed_valid[6]          east  M4    267.150, 88.764
dig_data[383:320]      east  M4    bit 383 at 267.150, 90.780  bit 320 at 267.150, 108.684
dig_slot[41:35]        east  M4    bit 41 at 267.150, 108.972  bit 35 at 267.150, 110.700
dig_ready[5]           east  M4    267.150, 110.940
dig_valid[5]           east  M4    267.150, 111.228
feed_data[383:320]     east  M4    bit 383 at 267.150, 111.516 bit 320 at 267.150, 129.468
feed_credit[5]         east  M4    267.150, 129.708
feed_last[5]           east  M4    267.150, 129.996
feed_first[5]          east  M4    267.150, 130.284
feed_valid[5]          east  M4    267.150, 130.572
dig_data[319:256]      east  M4    bit 319 at 267.150, 132.588 bit 256 at 267.150, 150.492
dig_slot[34:28]        east  M4    bit 34 at 267.150, 150.780  bit 28 at 267.150, 152.508
dig_ready[4]           east  M4    267.150, 152.748
dig_valid[4]           east  M4    267.150, 153.036
feed_data[319:256]     east  M4    bit 319 at 267.150, 153.324 bit 256 at 267.150, 171.276
feed_credit[4]         east  M4    267.150, 171.516
feed_last[4]           east  M4    267.150, 171.804
feed_first[4]          east  M4    267.150, 172.092
feed_valid[4]          east  M4    267.150, 172.380
dig_data[255:192]      north M5    bit 255 at 260.028, 179.508 bit 192 at 232.236, 179.508
dig_slot[27:21]        north M5    bit 27 at 231.804, 179.508  bit 21 at 229.164, 179.508
dig_ready[3]           north M5    228.732, 179.508
dig_valid[3]           north M5    228.300, 179.508
feed_data[255:192]     north M5    bit 255 at 227.868, 179.508 bit 192 at 200.076, 179.508
feed_credit[3]         north M5    199.644, 179.508
feed_last[3]           north M5    199.212, 179.508
feed_first[3]          north M5    198.732, 179.508
feed_valid[3]          north M5    198.300, 179.508
dig_data[191:128]      north M5    bit 191 at 196.332, 179.508 bit 128 at 168.540, 179.508
dig_slot[20:14]        north M5    bit 20 at 168.108, 179.508  bit 14 at 165.468, 179.508
dig_ready[2]           north M5    165.036, 179.508
dig_valid[2]           north M5    164.556, 179.508
feed_data[191:128]     north M5    bit 191 at 164.124, 179.508 bit 128 at 136.380, 179.508
feed_credit[2]         north M5    135.900, 179.508
feed_last[2]           north M5    135.468, 179.508
feed_first[2]          north M5    135.036, 179.508
feed_valid[2]          north M5    134.604, 179.508
dig_data[127:64]       north M5    bit 127 at 132.588, 179.508 bit 64 at 104.844, 179.508
dig_slot[13:7]         north M5    bit 13 at 104.364, 179.508  bit 7 at 101.724, 179.508
dig_ready[1]           north M5    101.292, 179.508
dig_valid[1]           north M5    100.860, 179.508
feed_data[127:64]      north M5    bit 127 at 100.428, 179.508 bit 64 at 72.636, 179.508
feed_credit[1]         north M5    72.204, 179.508
feed_last[1]           north M5    71.772, 179.508
feed_first[1]          north M5    71.340, 179.508
feed_valid[1]          north M5    70.860, 179.508
dig_data[63:0]         north M5    bit 63 at 68.892, 179.508   bit 0 at 41.100, 179.508
dig_slot[6:0]          north M5    bit 6 at 40.668, 179.508    bit 0 at 38.028, 179.508
dig_ready[0]           north M5    37.596, 179.508
dig_valid[0]           north M5    37.116, 179.508
feed_data[63:0]        north M5    bit 63 at 36.684, 179.508   bit 0 at 8.940, 179.508
feed_credit[0]         north M5    8.460, 179.508
feed_last[0]           north M5    8.028, 179.508
feed_first[0]          north M5    7.596, 179.508
feed_valid[0]          north M5    7.164, 179.508
dma_desc_valid         west  M4    0.042, 173.388
dma_desc_ready         west  M4    0.042, 173.100
dma_desc_data[127:0]   west  M4    bit 0 at 0.042, 172.812     bit 127 at 0.042, 135.036
dma_src_valid          west  M4    0.042, 134.700
dma_src_ready          west  M4    0.042, 134.412
dma_src_data[255:0]    west  M4    bit 0 at 0.042, 134.124     bit 255 at 0.042, 58.284
dma_credit_valid       west  M4    0.042, 57.996
dma_credit_chunks[8:0] west  M4    bit 0 at 0.042, 57.708      bit 8 at 0.042, 55.308
cpl_valid              west  M4    0.042, 55.020
cpl_ready              west  M4    0.042, 54.732
cpl_data[95:0]         west  M4    bit 0 at 0.042, 54.396      bit 95 at 0.042, 26.172
lite_rst_n             west  M4    0.042, 14.172
rst_n                  west  M4    0.042, 11.148
lite_phase             west  M4    0.042, 8.172
clk                    west  M4    0.042, 5.148
====================== ===== ===== =========================== ===========================

4  Clocks
=========

``clk`` enters on the west edge at the southwest corner (pin at 0.042, 5.148
um) and drives both clock domains. Inside, a trunk carries it from the entry
to the center of the block, where a balanced tree reaches every register and
SRAM clock pin. ``lite_clk`` is made at the entry by a clock gate that passes
every second ``clk`` pulse. Its enable is ``lite_phase``, registered at the
pin, so ``lite_clk`` rises with ``clk`` in the cycle after ``lite_phase`` is
sampled high. The chip's clock controller must drive ``lite_phase`` high in
every second core cycle, on the same phase that the chip's AXI4-Lite
interconnect uses, from a ``clk`` register of its own. ``lite_phase`` is an
ordinary ``clk`` input with a 500 ps budget. In the scan shift mode the gate
is held open by ``scan_en``.

The chip must clock the registers that talk to the block at the block's mean
clock arrival, so that the port budgets of section 5 hold. The insertion
delays from the ``clk`` pin are given below, as measured by
``make clock-targets`` on the routed layout.

=============== ===================== ===================== ==============
Clock           SS (ps)               FF (ps)               Limit (ps)
=============== ===================== ===================== ==============
``clk``         272.1 to 302.4        179.1 to 199.0        350
``lite_clk``    279.0 to 281.8        168.4 to 172.0        420
Skew, both      30.2                  30.6                  80
=============== ===================== ===================== ==============

Sign-off gives a mean arrival of 267.1 ps at SS. The SS timing model's
earliest and latest clock tree paths, at the sharpest clock slew, put it at
258.1 ps, which the boundary check of section 5 uses.

5  Port Timing
==============

Every budget is an external delay counted from the mean clock arrival at the
block's registers, for both directions, with a driver of ``BUFx4_ASAP7_75t_L``
and a load of 10 fF. ``cpl_ready`` and ``dma_desc_valid`` are the only inputs
that reach logic ahead of their first register (Websterite-SCH Interface,
section 3). Every other input enters a register near its pin, and every
output leaves one.

``make boundary-timing`` loads the committed abstract and SS model into a
fresh timing session, with a wrapper that instantiates the block once, and
times every port against its budget at SS. The chip's registers are clocked
at the model's mean arrival, with 40 ps of setup and 10 ps of hold
uncertainty. The AXI4-Lite registers inside take only every second ``clk``
edge, so their paths are given two cycles for setup and keep hold at the
launch edge. The slack that remains after each budget is given below.

================ ===== =========== =========== ===========
Interface        Dir   Budget (ps) Setup (ps)  Hold (ps)
================ ===== =========== =========== ===========
lite_phase       in    500         512.8       92.5
DMA descriptor   in    500         289.1       41.1
DMA descriptor   out   500         325.3       334.1
DMA source       in    500         476.9       49.9
DMA source       out   500         367.1       279.2
DMA credit       out   500         516.3       144.9
Completion       in    440         339.9       65.8
Completion       out   440         408.8       133.7
Engine feed      in    625         346.6       52.6
Engine feed      out   625         277.3       140.4
Engine digest    in    625         255.7       43.3
Engine digest    out   625         210.5       171.9
AXI4-Lite        in    1,100       914.8       60.4
AXI4-Lite        out   1,100       1,030.4     183.4
================ ===== =========== =========== ===========

A positive setup slack is time that the chip can add to the budget on that
path, and a positive hold slack is the margin against the chip's fastest
path. The figures are estimates where a path ends at an SRAM.

6  Resets
=========

``rst_n`` resets the core and ``lite_rst_n`` the register interface. Both are
asynchronous at the pins and low-active, and each passes through a two-flop
synchronizer in its own domain, so the chip may assert and release them at
any time. The chip asserts ``rst_n`` together with the resets of the slice's
DMA channel and its eight engines, and ``lite_rst_n`` together with the reset
of the interconnect port that drives the block. The minimum lengths are given
below, and each domain's clock must run throughout its reset.

============== =========================== ===============================
Reset          Minimum low time            Ports that stop accepting
============== =========================== ===============================
``rst_n``      8 ``clk`` cycles            DMA, completion, engine feed and
                                           digest; AXI4-Lite ``awready``,
                                           ``wready`` and ``arready``
``lite_rst_n`` 8 ``lite_clk`` cycles       AXI4-Lite, and ``irq`` is low
               (16 ``clk`` cycles)
============== =========================== ===============================

No port accepts a transfer while the logic behind it is in reset. The
edge-by-edge behaviour of each reset is given in Websterite-SCH Interface,
section 11.

7  Power
========

The block has one supply pair, VDD and VSS, at 0.7 V. Its supply pins are 25
upright M7 straps for each rail, 0.544 um wide and 10.8 um apart, from y =
2.151 to 177.399 um. The VDD straps start at x = 4.592 um and the VSS straps
at x = 3.888 um. The chip's M8 straps must cross them, running east to west,
with one strap of each rail every 20 um: VDD at y = 5 um plus multiples of
20 um from the block's origin, and VSS 10 um above. The block's own grid
below M7 (M1 and M2 rails, M5 and M6 straps and the SRAM connections on M4
and M5) is complete, and every supply pin of every cell and macro is on it.

The static IR drop is shared between the levels. The block's share is 3% per
rail, measured from those crossings as ideal sources at the workload's power
(126.7 mW, with 2 mW for each bank and 1 mW for each small macro). Sign-off
measures 2.60% (18.2 mV) on VDD and 2.48% (17.3 mV) on VSS in run
release-1.0. The chip's grid down to the crossings takes the rest of the
chip's budget.

8  Routing
==========

The block owns M1 to M7, and M8 and M9 belong to the chip. The abstract
obstructs M1 to M7 over the whole outline, so the chip may route only M8 and
M9 across it. Inside, every macro has a 1.5 um halo, and the feed and digest
buses cross the bank arcs on M5 to M7. The pins reach the die edge, so the
chip's wires meet them from outside the outline on M4 (west and east) and M5
(north and south).

9  Scan
=======

Full scan uses 10 chains, stitched by location after global placement and
balanced to within one flop. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, and the pins lie in that order on the south edge, west to
east. ``scan_en`` high selects the shift path and holds every clock gate
open, so both domains shift on ``clk``. Shift runs at 100 MHz with a budget of
3 ns on every port, and the ``shift`` constraints time it. The chain lengths
and polarities below come from ``make scan-flush-routed``, which shifts a
pattern through every chain of the routed netlist.

The following table gives the chains.

========= ====================== ====== ===========
Chains    Pins                   Flops  Polarity
========= ====================== ====== ===========
0 to 5    ``scan_in[5:0]`` to    1,205  inverting
          ``scan_out[5:0]``
6 to 9    ``scan_in[9:6]`` to    1,204  true
          ``scan_out[9:6]``
========= ====================== ====== ===========

The ASAP7 scan flop has only an inverted output, so every flop inverts the
shifted data, and a chain of odd length inverts.

The scan flops have no reset pin, so both resets must be applied before
functional operation resumes after a shift.

10  Speed Grade at 1 GHz
========================

The 1 GHz grade is the same slice with ``clk`` at 1.0 ns and ``lite_clk`` at
2.0 ns. It keeps the RTL, outline, macro and pin placement, pin order and scan
chains of release 1.0. ``lite_clk`` is divided from ``clk`` by the lite clock
gate as section 4 describes, and ``lite_phase`` must still be high in every
second core cycle. Every clock runs at 10 ns in ``shift``. RVT cells are
barred, so LVT is the default Vt. Of the 69,299 placed cells, 68,146 are LVT,
1,153 (1.7%) are SLVT and none is RVT. Sign-off gives a setup slack of
+79.5 ps at SS in ``func`` and +907.2 ps in ``shift``, and a hold slack of
+10.8 ps at FF. The figures of this section come from the grade's sign-off run
1ghz-signoff-2 of commit 36decfe and the project's own checks on that layout.
The rest of these notes holds for the grade except for the figures given here.

``make GRADE=1ghz`` builds the grade in ``build/1ghz``, and ``make views
GRADE=1ghz`` writes the files of section 2 to ``build/1ghz/backend/views/``.
The abstract and the three timing models are committed in ``views/1ghz/``.
The abstract equals release 1.0's ``views/websterite_sch.lef`` line for line
apart from its header line, so one floorplan and one pin routing of the chip
serve either grade. The models' libraries are named
``websterite_sch_1ghz_SS``, ``websterite_sch_1ghz_TT`` and
``websterite_sch_1ghz_FF``, and their cell is ``websterite_sch`` as in
release 1.0. The chip therefore reads the grade's models in place of release
1.0's, and never both.

The insertion delays from the ``clk`` pin are given below, as measured by
``make clock-targets GRADE=1ghz`` on the grade's routed layout.

=============== ================ ================ ================ ==========
Clock           SS (ps)          TT (ps)          FF (ps)          Limit (ps)
=============== ================ ================ ================ ==========
``clk``         289.4 to 329.1   223.7 to 251.4   188.9 to 209.8   350
``lite_clk``    296.9 to 307.4   222.4 to 231.2   181.8 to 189.7   420
Skew, both      39.7             29.0             28.1             80
=============== ================ ================ ================ ==========

Sign-off gives a mean arrival of 284.8 ps for ``clk`` and 286.9 ps for
``lite_clk`` at SS. The SS model's earliest and latest clock tree paths put it
at 279.1 ps, which the boundary check uses. The chip must clock the registers
that talk to the block at the grade's mean arrival, about 20 ps later than
release 1.0's (267.1 ps in sign-off, 258.1 ps in the model).

The budgets of section 5 are unchanged in picoseconds, and every port has
3,000 ps in ``shift``. ``make boundary-timing GRADE=1ghz`` times every port as
section 5 describes, against the views in ``views/1ghz/`` at 1,000 ps. The
slack that remains after each budget is given below.

================ ===== =========== =========== ===========
Interface        Dir   Budget (ps) Setup (ps)  Hold (ps)
================ ===== =========== =========== ===========
lite_phase       in    500         259.3       107.9
DMA descriptor   in    500         175.0       87.9
DMA descriptor   out   500         187.4       226.0
DMA source       in    500         218.9       82.6
DMA source       out   500         210.3       205.1
DMA credit       out   500         295.6       98.9
Completion       in    440         112.0       99.7
Completion       out   440         234.8       104.1
Engine feed      in    625         126.9       82.2
Engine feed      out   625         100.4       91.5
Engine digest    in    625         116.3       67.7
Engine digest    out   625         120.3       126.0
AXI4-Lite        in    1,100       511.5       55.8
AXI4-Lite        out   1,100       608.0       141.6
================ ===== =========== =========== ===========

The engine feed outputs keep the least margin. The figures are estimates
where a path ends at an SRAM.

The supply grid is that of release 1.0 except over the four table memories
(``fakeregfile_64x64``), where the M5 straps are at 2.7 um in place of 5.4 um.
The M7 straps, the supply pins and the IR feed points are unchanged, so the
chip's M8 crossings of section 7 serve both grades. The workload run at TT
gives the figures below. The macros' share is sign-off's own figure, which
takes 2.5 mW for each bank and 1.25 mW for each small macro at full load (2 mW
and 1 mW in release 1.0). The worst drop lies at the shadow digest table
(``u_shadow_digests``).

=========================== ================ ================ ======
Figure                      Release 1.0      1 GHz grade      Limit
=========================== ================ ================ ======
Power at TT (mW)            126.7            158.5
Macros' share (mW)          108.2            134.4
Static IR drop, VDD         2.60% (18.2 mV)  2.68% (18.7 mV)  3%
Static IR drop, VSS         2.48% (17.3 mV)  2.62% (18.3 mV)  3%
=========================== ================ ================ ======

Leakage is 3.2 mW, nearly all of it in the macros. The power and the drop rest
on the SRAMs' typical-only figures and are estimates.

Nothing differs at the pins. The abstract, supply pins, resets and scan
chains are those of release 1.0, and ``make scan-flush-routed GRADE=1ghz``
shifts through all 10 chains of the grade's routed netlist with the lengths
and polarities of section 9. A chip that takes the grade in place of release
1.0 must allow for the following:

- The mean clock arrival is about 20 ps later.
- Every port has less slack against its budget (table above).
- Each slice takes 31.8 mW more at full load.

11  Revision 2 (Functional ECO 1)
=================================

Revision 2 adds the write-only register ``QUARANTINE_SET`` at offset 0x01C,
through which the host takes an engine out of service, and its ``ID`` reads
0x5753_0002 (Websterite-SCH Interface, sections 7.8 and 10.2). Revision 1,
releases 1.0 and 1.1, reads 0x5753_0001 and ignores a write to 0x01C, so a
driver reads ``ID`` before it uses the register. Nothing else changes at the
ports: pins, pin order, every other register and every event edge stay as
they were.

Revision 2 is made by an ECO on the routed database of each grade, with the
floorplan, macro and pin placement, clock tree and power grid kept. ``make
eco1-backend`` (with ``GRADE=1ghz`` for the grade) writes the hand-off set to
``build/eco1/backend/views/`` or ``build/1ghz/eco1/backend/views/``, as
section 2 lists it. The abstract and the timing models are committed in
``views/eco1/`` and ``views/1ghz_eco1/``. Each abstract equals its grade's
released abstract line for line apart from the header line, so the chip's
floorplan and pin routing serve either revision. The timing models' libraries
are named ``websterite_sch_eco1_SS`` (TT, FF) and
``websterite_sch_1ghz_eco1_SS`` (TT, FF), with the cell ``websterite_sch``, so
the chip reads one revision's models and never both.

The ECO's figures at the boundary are listed below, from the project's own
checks on the ECO's layouts and the committed views at SS. They differ from
the released ones by less than 1.5 ps.

================================ ================== ==================
Figure                           Release 1.0, rev 2 1 GHz grade, rev 2
================================ ================== ==================
``clk`` insertion delay, SS      272.5 to 302.4 ps  289.5 to 330.2 ps
``lite_clk`` insertion delay, SS 279.5 to 286.9 ps  298.7 to 307.9 ps
Skew over both clocks, SS        29.9 ps            40.7 ps
Least port setup slack at SS     210.4 ps (engine   100.9 ps (engine
                                 digest outputs)    feed outputs)
================================ ================== ==================

The 16 new registers are scan flops on the existing chains, which now hold
1,206 or 1,207 flops each, so a test program must take the new chain lengths
from the ECO's chain file (``scan_chains.txt`` beside its database) in place of
the table of section 9.

12  Revisions 3 and 4
=====================

Revision 3 reads 0x5753_0003 in ``ID`` and behaves as revision 2. It is the
slice laid out again in the same floorplan with 125 sets of spare cells at
800 MHz and 132 on the grade (Websterite-SCH Specification, section 16), so
that a later fix can be made in metal alone. Revision 4 reads 0x5753_0004
and is revision 3 with a ``RELEASE`` write taking effect at H+3 instead of
H+4 (Websterite-SCH Interface, section 2 and its revision table), made on
revision 3's layout without adding, moving or resizing a cell (section 17).
A driver that waits for ``QUARANTINE`` to clear after a release sees it one
cycle earlier in revision 4, and nothing else changes at the ports.

``make rev3-backend`` and ``make eco2-backend`` (with ``GRADE=1ghz`` for the
grade) write the hand-off sets to ``build/rev3/backend/views/`` and
``build/eco2/backend/views/`` (``build/1ghz/...`` for the grade). The
abstracts and timing models are committed in ``views/rev3/``,
``views/1ghz_rev3/``, ``views/eco2/`` and ``views/1ghz_eco2/``. Each abstract
equals its grade's released one apart from the header line, so the chip's
floorplan and pin routing serve every revision. The models' libraries are
named after the grade and revision (``websterite_sch_revision_3_SS`` and
``websterite_sch_ECO_2_SS``, with ``1ghz`` after ``websterite_sch`` for the
grade), so the chip reads one revision's models and never two.

Revision 3's figures at the boundary are listed below, from the project's
own checks on its routed layouts and the committed views at SS (make
signoff-rev3). Its clock tree was built afresh, so its figures differ from
revision 2's by up to 10 ps.

================================ ================== ==================
Figure                           800 MHz, rev 3     1 GHz grade, rev 3
================================ ================== ==================
``clk`` insertion delay, SS      274.3 to 304.9 ps  272.0 to 311.1 ps
``lite_clk`` insertion delay, SS 282.3 to 290.3 ps  269.6 to 279.0 ps
Skew over both clocks, SS        30.7 ps            41.5 ps
Least port setup slack at SS     254.8 ps (engine   138.4 ps (engine
                                 digest outputs)    digest inputs)
================================ ================== ==================

Each chain holds 1,208 or 1,209 flops in revision 3, the 20 spare flops
included, so a test program takes the chain lengths from the revision's
chain file (``scan_chains.txt`` beside its database). Revision 4 keeps the
chains, the clock tree and every cell of revision 3. Three spare flops at
800 MHz and four on the grade now hold copies of registers, and they stay in
their chains. Its boundary figures are revision 3's within 6 ps: ``clk``
insertion at SS 274.4 to 305.0 ps and 272.1 to 311.3 ps, and the least port
setup slack 249.6 ps and 138.4 ps (runs eco2-signoff-3 and
1ghz-eco2-signoff-2, make signoff-eco2). Revision 4 is signed off in both
grades; the worst slew inside the change is 298.1 ps and 282.1 ps at SS,
under the block's limit of 320 ps.

13  Derivative with 16 Banks
============================

``websterite_sch_b16`` is revision 8's function, revision 4's with the mends
of section 16, with 16 source banks (32 KB) in its own slot (Websterite-SCH
Specification, sections 18 and 21). It reads 0x5753_1008 in ``ID``, and
0x5753_1004 before the mends. Its ports, port timing, register map, clocks,
resets and scan ports are revision 4's, and its chunk holds 4 beats (128 bytes), so
the buffer holds 256 chunks of 1,024 beats in all. A DMA channel that feeds
it must spend a chunk credit on job beats 0, 4, 8 and so on, and a channel
that serves both slices must take G from the bank count in ``ID`` bits
[15:8] (Websterite-SCH Interface, section 10.2). The 256 credits after reset
and ``OCCUPANCY``'s reset value 0x0100_0000 are those of the 20-bank slice.
A job longer than 1,024 beats is rejected, and jobs up to 158 beats run at
full load.

The slot is listed below against revision 4's.

======================= ========================= =========================
Item                    Revision 4                Derivative
======================= ========================= =========================
Die                     267.192 x 179.550 um      248.346 x 166.860 um
Core                    262.872 x 175.230 um      244.026 x 162.540 um
Macros                  20 banks, 4 table         16 banks, 4 table
                        memories                  memories
Cell name of the views  ``websterite_sch``        ``websterite_sch_b16``
Scan chains             1,208 to 1,209 flops      1,195 flops each
======================= ========================= =========================

The pins keep their edges, layers and order, spread over the shorter edges
as the table shows. The abstract gives each pin's place.

====== ===== ============================================== ===== ==============
Edge   Layer Interfaces                                     Pins  Length (um)
====== ===== ============================================== ===== ==============
West   M4    DMA, completion; clock and resets at the south 500   166.860
             end
North  M5    engine ports 0 to 3, west to east              564   248.346
East   M4    engine ports 4 to 7, north to south            564   166.860
South  M5    AXI4-Lite and ``irq`` at the west end; scan    128   248.346
====== ===== ============================================== ===== ==============

``make b16-backend`` writes the hand-off set to ``build/b16/backend/views/``
under the derivative's cell name: ``websterite_sch_b16.gds`` (top cell
``websterite_sch_b16``), ``.v``, ``.lef``, ``.spef``, the ``func`` and
``shift`` constraints, and timing models at SS, TT and FF whose library is
``websterite_sch_b16_SS`` and so on. The abstract and the models are
committed in ``views/b16/``. Both slices can therefore stand in one chip
library: the netlists are flat, and the GDS files share only the kit's cells
and the router's via cells, which are named by their shape.

The supply pins are 23 upright M7 straps for each rail, 0.544 um wide and
10.8 um apart, from y = 2.151 to 164.709 um, VDD from x = 4.592 um and VSS
from x = 3.888 um. The chip's M8 straps must cross them as in section 7,
every 20 um for each rail, which gives the 184 feed points of each rail in
signoff/power_sources_b16.toml. The block's grid has M6 straps every 5.4 um,
twice as dense as the 20-bank slice's, which the chip sees only as more
obstruction on M6 inside the outline.

The boundary figures are listed below, from the project's own checks on the
routed layout and the committed views at SS (make signoff-b16).

================================ ==================
Figure                           Derivative
================================ ==================
``clk`` insertion delay, SS      272.6 to 303.9 ps
``lite_clk`` insertion delay, SS 264.3 to 270.5 ps
Skew over both clocks, SS and FF 39.6 ps, 45.0 ps
Least port setup slack at SS     234.7 ps (completion
                                 inputs)
Least port hold slack at SS      48.0 ps (engine
                                 digest inputs)
================================ ==================

14  Revision 5 (Power Recovery)
===============================

Revision 5 reads 0x5753_0005 in ``ID`` and behaves as revision 4 at every
port and register (Websterite-SCH Interface, section 10.2). Its source
banks' and table memories' clocks run only in the cycles that use them,
which takes the power on the workload run from 126.8 mW to 83.2 mW
(Websterite-SCH Specification, section 19). It is laid out again in revision
4's slot: the die, pins, pin order, layers, supply straps and feed points
are those of section 7 and the abstract equals revision 4's apart from its
header line, so the chip's floorplan and routing serve both. The grade and
the derivative take revision 8 (section 16), without the gated clocks.

======================= ============= ============= =================
Slice                   ``ID``        Power,        Run
                                      workload run
======================= ============= ============= =================
Revision 5, 800 MHz     0x5753_0005   83.2 mW       rev5-signoff-2
Revision 4, 800 MHz     0x5753_0004   126.8 mW      eco2-signoff-3
Revision 4, 1 GHz grade 0x5753_0004   159.2 mW      1ghz-eco2-signoff-2
Derivative b16          0x5753_1004   108.6 mW      b16-signoff-2
======================= ============= ============= =================

Each power figure counts the requirements' estimate of 2 mW per bank and 1
mW per table memory on top of the kit's SRAM views, which are typical only,
so all of them are estimates. The static IR drop at that power is 0.89% on
VDD, against 2.59% for revision 4. A chip budget that took revision 4's
figure gains the difference and needs nothing else.

``make rev5-backend`` writes the hand-off set to ``build/rev5/backend/views/``,
and the abstract and timing models are committed in ``views/rev5/``. The
models' libraries are named ``websterite_sch_revision_5_SS`` and so on. The
clock tree is built afresh, and each chain holds 1,208 or 1,209 flops, the
20 spare flops included, as listed in the revision's chain file. The macros
are not on the chains. During scan shift ``scan_en`` opens every memory
clock gate, so the macros see the scan clock as in earlier revisions.

The boundary figures are listed below, from the project's own checks on the
routed layout and the committed views at SS (make signoff-rev5).

================================ ==================
Figure                           Revision 5
================================ ==================
``clk`` insertion delay, SS      281.0 to 313.2 ps
``lite_clk`` insertion delay, SS 285.2 to 298.5 ps
Skew over both clocks, SS and FF 32.2 ps, 28.5 ps
Least port setup slack at SS     283.0 ps (engine
                                 feed outputs)
Least port hold slack at SS      41.1 ps (engine
                                 digest inputs)
================================ ==================

15  Revision 6 (Sampling Exemption)
===================================

Revision 6 reads 0x5753_0006 in ``ID`` and adds ``SAMPLE_RATE.EXEMPT``
(bit 8), with which the host lets descriptor bit 28 exempt a job from
sampling (Websterite-SCH Interface, sections 5.1 and 6.3). With ``EXEMPT``
0, its reset value, it behaves as revision 5 at every port and register.
A driver sets bit 28 only on jobs whose comparison it can forgo, and checks
``ID`` for 0x5753_0006 or 0x5753_0007 before it writes bit 8, which the
other revisions ignore.

It is a metal-only change of revision 5's layout (Websterite-SCH
Specification, section 20): the cells, their places, the clock tree, the
base layers and the layers from V5 up are revision 5's, and only M1 to M5
and their vias change. Pins, abstract, supply straps and feed points are
those of section 14, and the power on the workload run stays at 83.2 mW.
``make rev6-backend`` writes the hand-off set to ``build/rev6/backend/views/``,
and the abstract and timing models are committed in ``views/rev6/``, with
libraries named ``websterite_sch_revision_6_SS`` and so on. The chains are
revision 5's, since the three new registers are spare flops that keep their
places on them.

The boundary figures are listed below, from the project's own checks on the
routed layout and the committed views at SS (make signoff-rev6).

================================ ==================
Figure                           Revision 6
================================ ==================
``clk`` insertion delay, SS      281.0 to 313.2 ps
``lite_clk`` insertion delay, SS 285.7 to 299.4 ps
Skew over both clocks, SS and FF 32.2 ps, 28.2 ps
Least port setup slack at SS     283.0 ps (engine
                                 feed outputs)
Least port hold slack at SS      41.1 ps (engine
                                 digest inputs)
================================ ==================

16  Revisions 7 and 8 (Replay Order and Timer Restart)
======================================================

Revision 7 (0x5753_0007) is revision 6 and revision 8 (0x5753_0008) is
revision 4, each with the mends of the dispatch controller (Websterite-SCH
Specification, section 21). Replays and reruns that wait for an engine now
leave oldest job first, and a pair's primary before its shadow, a waiting copy
can take a released engine whose copy of the job was lost to its quarantine,
and the progress timer runs only while the engine owes a credit or digest at
the ports and restarts at every launch that begins such a debt, so an engine
is no longer quarantined up to the digest judge's wait early, or while it owes
nothing. A driver needs no change for any of them. Revision 7 replaces
revision 6 in the 20-bank slot at 800 MHz, revision 8 replaces revision 4 in
the 1 GHz grade, and the derivative carries revision 8's function (section
13).

Each is laid out again in its slot. Its pins, pin order, outline, supply
straps and feed points are those of the layout that it replaces, and its
abstract equals that layout's apart from the header line, so the chip's
floorplan and routing serve both. The timing models change, so the chip
times the new ones. The constraints now time ``scan_en`` in shift with the
3,000 ps of every port, and derate the SRAMs' setup and hold checks by 10%
as well as their delays.

========================== ============= ====================== =====================
Configuration              ``ID``        Built by               Committed views
========================== ============= ====================== =====================
20-bank slice, 800 MHz     0x5753_0007   ``make rev7-backend``  ``views/rev7/``
1 GHz grade                0x5753_0008   ``make rev8-backend``  ``views/1ghz_rev8/``
Derivative b16             0x5753_1008   ``make b16-backend``   ``views/b16/``
========================== ============= ====================== =====================

Each target writes the whole hand-off set to the ``backend/views/`` folder of
its build folder (``build/rev7``, ``build/1ghz/rev8`` and ``build/b16``).
The models' libraries are named ``websterite_sch_revision_7_SS``,
``websterite_sch_1ghz_revision_8_SS`` and ``websterite_sch_b16_SS``, and so on
for TT and FF. The clock trees and chains are built afresh, as listed in each
revision's chain file.

17  Known Limits
================

- The SRAM views are typical only. Every figure that rests on them, at SS and
  FF, is an estimate, and the constraints derate their delays and their setup
  and hold checks by 10% instead of 5%.
- The DRC deck runs on 98 of the die's 486 windows of the layout, as sign-off samples it,
  and not on the whole layout.
- The epoch of each engine port is one bit, so it tells apart the jobs of one
  release only. The host must reset an engine before it releases the
  engine's quarantine (Websterite-SCH Interface, section 7.6).
- The timing models cannot express the ``lite_phase`` relation between
  ``clk`` and the AXI4-Lite registers. The two-cycle setup of section 5 holds
  only while ``lite_phase`` alternates as section 4 requires.
