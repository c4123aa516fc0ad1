..
   ============================================================================
   rev6.rst: revision 6, metal-only ECO 3
   ============================================================================

===============================
Revision 6: Run Record
===============================

Revision 6 is revision 5 with ``SAMPLE_RATE.EXEMPT`` and the sampling
exemption of descriptor bit 28, and ``ID`` 0x5753_0006, made on revision
5's routed database with metal alone (Websterite-SCH Specification,
section 20). The figures marked "layout tool" come from the flow's own
extraction. Rows of runs/runs.csv carry the same names.

1  Patch
========

Revision 6's sources synthesize to 47,835 cells with the 24 macros. The
patch finder compared them with revision 5's routed netlist (66,204 cells,
spares included) and first reported 12 changed register inputs and 3 new
registers. It missed bit 8 of the read data register: that input differs
from revision 5 only while word 1 is being read with ``EXEMPT`` set, a term
that none of the 4,096 random patterns set, so the register's reads back of
``EXEMPT`` would have been lost. The equivalence checks would have failed on
it later, but the finder now proves every register input whose new cone
reads a new register, whatever its signature, and found 13.

::

   eco_patch: 13 changed endpoints, 3 new registers, 83 cells added, 41 dead gates
   spare_map: 83 patch cells rebuilt from 148 spare gates (50 and2, 27 ao22,
              7 aoi21, 35 inv, 4 nand2, 12 nor2, 4 oai21, 9 or2)
   registers on spare flops 3

The rebuilt patch was proved equal to the library patch by ABC's ``cec``
with the new registers' outputs as inputs and their data inputs as outputs.
A first finder run without the check of held nets, on the same netlists,
gave 79 patch cells and 142 spare gates.

2  ECO Trials
=============

Each trial ran the ECO stage on revision 5's routed database as make
rebuilds it, then fill and the final reports, in a few minutes. The stage
compares every cell's master, place and orientation with revision 5's and
stops on any change, and sign-off's frozen table compares the layers from
V5 up. No trial added, removed, moved or resized a cell, and the router
left no marker.

=========================================== ========= ======= ======= ======= ========
Trial                                       Setup SS  Hold FF Spares  Nets    Slew
                                                                      routed  worst
=========================================== ========= ======= ======= ======= ========
rev6-trial-1: ECO 2's choice of spares      -5.8 ps   +6.7 ps 197     484     278 ps
rev6-trial-2: wires into registers and      +56.9 ps  +6.7 ps 182     453     295 ps
from old pins under 600 ps weigh four times
rev6-trial-3: trial 2, with every far read  -72.2 ps  +6.7 ps 192     464     299 ps
under 600 ps buffered beside its driver
rev6-trial-4: trial 2 from the committed    +56.9 ps  +6.7 ps 182     453     295 ps
script
=========================================== ========= ======= ======= ======= ========

2.1  The sampled count's gates lay far from it
----------------------------------------------

Trial 1 missed setup by 5.8 ps on a path that had 434 ps of slack in
revision 5:

::

   Startpoint: u_intake.sample_count_q[0]$_SDFFE_PP0P_
   Endpoint: u_intake.count_sampled$_SDFF_PP0_
   162.56 1097.98 v _079866_/Y (OA332x1_ASAP7_75t_R)
    52.86 1150.83 ^ spare_015_inv_a/Y (INVx1_ASAP7_75t_R)
   110.75 1261.58 ^ spare_015_ao22/Y (AO22x1_ASAP7_75t_R)
   130.38 1391.96 ^ spare_017_and2/Y (AND2x2_ASAP7_75t_R)
    39.07 1431.03 ^ u_intake.count_sampled$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
            -5.76   slack (VIOLATED)

The compare ``_079866_`` stands at (78.2, 7.3) um and ``count_sampled`` at
(104.4, 7.3) um, at the south edge. Its three spare gates stood at (52.5,
52.4) and (51.6, 91.8) um, pulled there by the new ``check_exempt_q`` flop
and by the chain weight, which draws a cone's gates together four times as
hard as to an old pin. The compare's own delay rose from 83 ps to 163 ps
with its new 71 um wire. In trial 2 a wire into a register, and one from an
old pin with less than 600 ps of setup slack in revision 5, weighs as much
as a wire between patch gates. The gates then moved towards the south edge
and setup came to +56.9 ps.

2.2  More buffers beside the compare cost more
----------------------------------------------

Trial 2's worst path still ran through ``_079866_`` (157 ps, with spares
about 50 um away). Trial 3 buffered every far read of an old net under
600 ps of slack beside its driver, where ECO 2 buffered those under 300 ps.
It took 11 such buffers in place of 1, but the sets beside the intake and
the register block at the south edge had no free buffer left, and the one
taken for the compare was ``spare_142_buf_b`` at (126.4, 7.6) um, 48 um
away. Setup fell to -72.2 ps on the same paths, and the limit went back to
300 ps. Trial 4 is trial 2 built from the committed script, with the same
figures, and is the layout that was signed off.

3  Testbench
============

Revision 5's bench, patched by eco/rev5/bench.patch and held by the lock,
was first run unchanged on revision 6's RTL. Four runs failed, each only on
``ID`` or on the read-back of ``SAMPLE_RATE``. The bench patch of revision 6
changes these lines of it, and no others:

=========================================== ==========================================
Line                                        Reason
=========================================== ==========================================
``ID_VALUE`` in the bench package,          ``ID`` of revision 6
0x5753_0005 to 0x5753_0006
``expect_register(REG_ID, ...)`` in the     ``ID`` of revision 6
quarantine set test, the same change
Read-back of 0xFFFF_FF05 written to         bit 8 is ``EXEMPT``, read-write
``SAMPLE_RATE`` in the register test,
0x05 to 0x105
The bench's copy of ``SAMPLE_RATE``,        the read-back check and the model see
mask 0xFF to 0x1FF                          ``EXEMPT``
=========================================== ==========================================

The rest of the patch adds the exemption to the model, from the interface
text, and its checks. The register run checks the field (all ones read
0x1FF, byte strobes set and clear ``EXEMPT`` and N apart), mixes of plain,
exempt, flagged and flagged-and-exempt descriptors with three kinds of
rejected descriptors carrying bit 28 at N of 8, 3, 1 and 0 with ``EXEMPT``
1 and at N of 5 and 8 with ``EXEMPT`` 0, the counter across a write of
``EXEMPT`` alone, and seven write cases with descriptors accepted at H+1 to
H+4, in all three orders of the address and data handshakes. Each mix is
judged three ways against a written pattern: the model, a pair dispatch at
the ports and the completion's sampled bit, and ``JOBS_SAMPLED`` is read
after each. Bit 28 is compared on every header beat at the feed ports (25
exempt and 52 other frames with it set). The lite reset run, and the
register run at its end, reset the register interface while a 200-beat
exempt job runs and accept descriptors at the edges around the reset.

Each new check was seen to fail once with the bench broken in a scratch
copy, the RTL unchanged, while the other ten runs passed:

=========================================== =============================
Break in the bench                          Runs that failed
=========================================== =============================
bit 28 ignored                              registers, reset_lite
exempt descriptor advances the counter      registers, reset_lite
exempt descriptor counted in JOBS_SAMPLED   registers, reset_lite
bit 27 not taken into account               registers
exempt descriptor restarts the counter      registers, reset_lite
a write of ``EXEMPT`` restarts the counter  registers, reset_lite
acting edge one early (H+2) or late (H+4)   registers
``EXEMPT`` kept through the lite reset      registers, reset_lite
lite reset one edge early or late           registers, reset_lite
bit 8 read back as in revision 5            registers, reset_lite
=========================================== =============================

All 12 runs pass on revision 6's RTL in 52 s with the build. The workload
run keeps revision 5's figures (32.0 B/cycle, residency 558 cycles, read
latency 4 cycles). Its descriptors draw bits 63:0 at random, so about half
of them carry bit 28 with ``EXEMPT`` 0, which every older run checks too.
The register run grew by about 5,000 cycles to 42,664.

4  Sign-off
===========

4.1  Layout Checks
------------------

Run rev6-signoff-1 (commit e989178) took trial 4's layout before the bench
patch was written, with ``--only logic,layout,timing,decks,rebuilt,goals``.
Every check that ran passed: the frozen table with 15 of 15 items and no
cell changed, slack, electrical, clocks, equivalence and the RTL proof,
power, IR drop, DRC and LVS. Its goals check stopped on the two bench
figures, which a run without the bench does not measure.

4.2  Run of Record
------------------

Run rev6-signoff-2 (commit d010343, ``--record``) took the same layout with
the bench patch and passed every check.

::

   PASS  frozen       15 of 15 items passed, 188 s
   PASS  slack        36 of 36 items passed, 241 s
   PASS  gatesim      24 of 24 items passed, 1054 s
   PASS  mutants      2 of 2 items passed, 1423 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       19 of 19 items passed, 632 s
   SIGNOFF PASS websterite_sch_eco3: 31 passed; not applicable: antenna, levels, record

   slack setup/func/SS | 0.1006 ns (at least 0), u_intake.sample_count_q[0]$_SDFFE_PP0P_/QN to u_intake.sample_count_q[5]$_SDFFE_PP0P_/D
   slack hold/func/FF | 0.005897 ns (at least 0), dig_slot[46] to u_dispatch_control.g_port[6].u_digest_port.pin_slot_q[4]$_DFF_P_/D
   electrical slew/func/SS | 0 pins over; worst spare_014_buf_b/A 0.2791 ns (at most 0.32)
   frozen nets_rerouted 421, cells added, removed, moved, resized 0

Its figures are compared below with revision 5's run of record.

=============================== ================ ================
Figure                          rev6-signoff-2   rev5-signoff-2
=============================== ================ ================
Setup slack, func, SS           +100.6 ps        +200.3 ps
Setup slack, shift, SS          +1,138 ps        +1,139 ps
Hold slack, FF                  +5.9 ps          +5.9 ps
Worst slew, SS                  279.1 ps         264.4 ps
Port skew, ``clk``, SS          14.7 ps          14.5 ps
IR drop, VDD / VSS              0.89% / 0.85%    0.89% / 0.85%
Power, workload run             83.19 mW         83.2 mW
Cells placed                    66,180           66,180
Cells added, removed, moved,    0                n/a
resized
Nets rerouted                   421              n/a
Coverage, lines / branches      100% / 99.1%     100% / 99.0%
Mutants, all / control          28 of 30 / 19 of 28 of 30 / 20 of
                                20               20
Planted faults                  19 of 19         14 of 14
=============================== ================ ================

Sign-off read setup 43.7 ps better than the layout tool on the same path.
The hold path is revision 5's, on an engine digest input. The worst slew is
on the BUFx4 that a long net of the change drives. The mutant draws differ
from revision 5's because line numbers moved: the two survivors of the
first are revision 4's equivalent pair, and the survivor of the second,
``partner_two | solo_next`` stuck at 1 in port 7's address generator, is the
one that revision 2's draws also drew and sign-off proves equivalent.

Every planted fault failed its named test or check. The exemption's four
failed the register run, a crossbar load ahead of its bank's read failed
revision 5's read assertion in the workload run (``crossbar loads a bank
word without a read``), and the spare left with an open input failed the
floorplan check (``FAIL spare_taken``).

4.3  Own Steps
--------------

``make signoff-rev6`` runs revision 5's eight own steps on the ECO's
layout and the gate check. All nine passed in the work tree on trial 4's
layout: the IR feed points equal the committed file, the scan flush shifts
each of the 10 chains of 1,208 or 1,209 flops with 28 macro clock pins and
none stopped, the four-state reset check passes, the clock targets give
``clk`` 281.0 to 313.2 ps and skew 32.2 ps at SS, the SLVT share is 2.7%,
the routed floorplan check holds 182 spares in use with none open, the port
budgets pass against views/rev6, and the gate check passes 28 of 28.

4.4  An equivalence step that rebuilt the layout
------------------------------------------------

A tenth step first proved the routed netlist against revision 6's RTL with
the project's equivalence tool, through the released flow's own equivalence
target, called with the revision's folder as its build folder. In that
call the released flow's rules took the ECO's ``final.odb`` as their own
target, so make laid revision 6's RTL out afresh in the revision's folder,
without spares, and the tool proved that layout (09:29 to 09:30, during run
rev6-signoff-2). The later picture target then ran the ECO's finish stage
again on the overwritten ``eco.odb``, which gave a ``final.def`` without a
spare cell, and that is how the fault was seen.

The step now runs in a folder of its own. On the ECO's true netlist, rebuilt
to the same ``final.def`` as trial 2 by checksum, the tool ended without an
answer after 8.5 minutes (exit 2, "no relation between the registers was
found"), with the 17 free spare flops among the registers it could not
pair. Sign-off's own checks prove the routed netlist (``equiv`` against the
synthesized netlist and ``rtl`` against the RTL), so the step was dropped,
and CI runs the patch's own proofs on revision 5's routed netlist instead
(``make ci-rev6-proof``). Run rev6-signoff-2 read the same figures as run
rev6-signoff-1, which ran before the fault, but checks that started after
09:30 may have read the wrong layout, so the run of record is the release
run in a clean clone (Closure at the Fixed Outline, Release 1.0, section 12).

5  Spare Plan in Use
====================

The spares taken and left were counted on revision 5's and revision 6's
routed layouts by ``scripts/spare_use.py``, which gives each spare the unit
of its nearest register. Revision 5 holds 195 sets, 177 of them over the
control units (Websterite-SCH Specification, section 19.5). The ECO took
182 spares and left 2,373 free. They are listed below by unit and kind.

=================== ====== ====== ======= ======= ====== ======= ========
Unit                AND2   AO22   Buffers INV     Flops  Other   All
                                  (BUFx2,
                                  BUFx4)
=================== ====== ====== ======= ======= ====== ======= ========
Register block      6      6      4, 5    6       0      6       33
Intake              8      4      2, 2    6       0      8       30
Dispatch controller 31     16     4, 3    24      3      30      111
Address generators  4      0      1, 0    1       0      0       6
Bank write          1      1      0, 0    0       0      0       2
=================== ====== ====== ======= ======= ====== ======= ========

The sets over the register block held 87 spares before the change and keep
54, among them no AND2 and two BUFx2, two BUFx4 and two OR2x2. Those over
the intake keep 120 of 150, with five AND2. The dispatch controller, whose
registers fill the centre of the die between the intake and the register
block, gave most of the spares and keeps 1,583. No XOR2 or XNOR2 was taken,
and AND2 was the kind most used (50 of the 148 patch gates).

The picture below (``make rev6-readme-pictures``) shows the spares taken in
red and the free ones in green over the macros, with the south edge at the
bottom.

.. image:: ../doc/images/rev6_spares.png

The revised plan gave a second set near the register block so that its
decoders at the south edge would not again be left without a buffer, as in
ECO 2's trial eco2-trial-9, which found none within 30 um of them. The
cells that read ``aw_word_q`` and ``ar_word_q`` are taken as those
decoders, 30 gates. Their nearest free buffer (BUFx2, BUFx4, or a free AND2
or OR2 that the ECO stage takes as one) is compared below.

=============================== ================ ================
Decoders of the register block  Before ECO 3     After ECO 3
=============================== ================ ================
Free buffer within 30 um        30 of 30         8 of 30
Nearest free buffer, worst      22.2 um          54.1 um
Nearest free buffer, best       1.3 um           11.0 um
=============================== ================ ================

The eight that keep one stand at the west end of the register block (x 14
to 17 um), near ``spare_000``. The other 22, at x 69 to 87 um, now reach
``spare_091`` and ``spare_114`` about 50 um away, because this change took
the buffers and AND2 gates of the sets between them (``spare_113``,
``spare_118``, ``spare_124``) for its own register-block and intake logic.
The plan therefore still runs short at the south edge between x 60 and 110
um, where the register block's write decode and the intake's sampling logic
meet. Its trial 3 showed the same shortage from the other side (section
2.2). A later plan should hold at least two sets in each quarter tile of
that strip, and give each set a second AND2 and a second BUFx4 in place of
its XOR2 and XNOR2, which neither ECO 2 nor ECO 3 used.

6  Checks Added
===============

The gate check (``scripts/gate_enables.py``, Specification 19.6) traces
each macro clock pin of a routed netlist back to its clock gate and holds
the gate's enable to the macro's enable pin, through buffers and inverters
of equal parity, and its test enable to ``scan_en``. It passed on revisions
5 and 6 with 28 of 28 gates (20 bank, 8 table), and on revision 5's placed
and floorplan netlists. ``make check-failures`` shows it failing on a small
case netlist with the bank gate's enable moved to the table write enable,
on a bank count above the netlist's and on a missing netlist; on a copy of
revision 5's routed netlist with ``g_bank[5]``'s gate enable moved to
``g_bank[6]``'s net it failed with one failure.

::

   FAIL bank_ram/clk: gate bank_gate enable table_write (port), macro ce_in bank_enable (driven by bank_select/Y)
   gate_enables: FAIL build/ci/failures/moved_enable.v: 3 gates checked of 3 (1 bank, 2 table), 1 failures

The layout log check now fails a stage in which the layout tool reports
cut-off parts of the power grid or joins them by itself. Trial
b16-trial-5's grid stage was rebuilt with that trial's settings into a
scratch folder (3 s, the same DEF as the kept trial by checksum), and the
check failed on its log:

::

   [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) ...
   [INFO PDN-0251] Building again: parts of the grid are cut off.
   [INFO PDN-0255] 2 straps of blocks are lengthened to join parts of the grid.

It passes on the floorplan logs of every released layout and on all 140
layout logs of the build folder. It changes no database, since the log
check is in no stage's inputs.

7  Not Run or Not Judged
========================

* Only the changed lines of the testbench and the new checks were written
  for revision 6; revision 5's runs were not otherwise extended.
* The three spare-choice trials (section 2) were judged in the layout
  tool's extraction; sign-off ran on trial 4's layout only.
* ``spare_use.py`` counts buffers by straight distance from each decoder
  and takes the readers of ``aw_word_q`` and ``ar_word_q`` as the decoders;
  the wire a later change would need was not estimated.
* The 1 GHz grade and the derivative were not changed.
