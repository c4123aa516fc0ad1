# Websterite-SCH

Websterite-SCH is one slice of a compression accelerator's job scheduler and retained-source buffer. It takes job descriptors and source data from the host DMA, holds the source in twenty SRAM banks (40 KB), and streams each job through a 20-to-8 read crossbar to one of eight compression engines. One job in N, and every flagged job, runs on two engines whose digests are compared. A mismatch is settled by a third engine, the disagreeing engine is quarantined, and its jobs are replayed. The block is taken flat from SystemVerilog RTL to GDS on ASAP7 at 800 MHz, with 47,648 cells after synthesis and 24 SRAM macros. A second speed grade of the same RTL runs the core clock at 1 GHz in the same outline, with the same pins, so that the chip can place either grade in the same slot. Revision 2 of both grades adds a register through which the host quarantines an engine (`QUARANTINE_SET`) and reads 0x5753_0002 in `ID`. It is made as a functional ECO on each grade's signed-off layout, with the placement, pins and clock tree kept. Revision 3 lays each grade out again in the same floorplan with spare cells designed in (`ID` 0x5753_0003), and revision 4 is a metal-only ECO on it that brings a `RELEASE` write to the edge at which the core takes it (`ID` 0x5753_0004). The derivative `websterite_sch_b16` is revision 4's function with sixteen banks (32 KB) and 20 macros, laid out afresh in its own smaller outline at 800 MHz with a revised spare plan (`ID` 0x5753_1004). Revision 5 (`ID` 0x5753_0005) is revision 4's function at 800 MHz with each source bank's and table memory's clock gated by its own enable, laid out again in revision 4's slot with the same pins and abstract: it draws 83.2 mW on the workload run where revision 4 drew 126.8 mW. Revision 6 (`ID` 0x5753_0006) is a metal-only ECO on revision 5's routed layout, drawn from its spare cells, that adds `SAMPLE_RATE.EXEMPT`: with it set, a descriptor with bit 28 set and bit 27 clear is not sampled.

![Routed layout](doc/images/routed.png)

The routed layout (267 x 180 um) shows the bank arcs on the north and south, the fifth bank group east of the crossbar and the four table memories in the central band. The picture is made by `make routed-picture readme-pictures`. The 1 GHz grade's routed layout, in doc/images/routed_1ghz.png, is made from build/1ghz/backend/routed.png (`make routed-picture GRADE=1ghz`) and scaled the same way.

## 1 Releases

Release 1.0 is commit d0ceb55. On a clean clone of it, one `make signoff` rebuilt the design from the RTL to the GDS and the hand-off views, ran the whole sign-off beside the locked limits (SIGNOFF PASS, 31 checks passed, frozen, antenna and levels not applicable) and passed all eight of the project's own steps, in 29 minutes. `signoff run signoff/websterite_sch.toml --release` then passed on the same build. The run is recorded as release-1.0 in runs/release.rst and runs/runs.csv.

Release 1.1 adds the 1 GHz grade (`GRADE=1ghz`). Its sign-off configuration is signoff/websterite_sch_1ghz.toml, beside its own locked limits, and its settings that differ from release 1.0 are in flow/grade_1ghz.tcl: LVT is the default Vt in place of the RVT that synthesis chose at 800 MHz, and the M5 straps over the four table memories are twice as dense. The grade signed off in run 1ghz-signoff-2 (runs/grade_1ghz.rst) with the released RTL unchanged. Release 1.0 is rebuilt by the same scripts to the same database.

Release 1.1 is commit c7677cc, with annotated tag v1.1. On one clean clone of it, `make signoff` and `make signoff GRADE=1ghz` each ended in SIGNOFF PASS with 31 checks and all eight own steps passing, and `--release` on each build passed too. Release 1.0's figures did not move. The run is recorded as release-1.1 in runs/release.rst and runs/runs.csv.

Release 1.2 adds revision 2 of both grades, functional ECO 1 on their signed-off layouts: the write-only register `QUARANTINE_SET` (offset 0x01C), through which the host quarantines an engine, and `ID` 0x5753_0002. The RTL change stands as a patch in eco/, and the layouts keep their floorplan, pins, placement and clock tree (section 5). Release 1.2 is commit eaa6c89, with annotated tag v1.2. On one clean clone of it, `make signoff` and `make signoff GRADE=1ghz`, run side by side, each signed off the released layout (SIGNOFF PASS, 31 checks) and its ECO (SIGNOFF PASS, 32 checks) and passed all sixteen own steps. `--release` on each of the four configurations then passed too. Releases 1.0's and 1.1's figures did not move. The run is recorded as release-1.2 in runs/release.rst and runs/runs.csv.

Release 1.3 adds revision 3 of both grades, the slice laid out again in the same floorplan with 125 and 132 sets of spare cells designed into the placement (Specification, section 16), and carries revision 4, metal-only ECO 2 on it (section 17), which release 1.3 did not sign off. On a clean clone beside the locked limits, `--release` on revision 3 of each grade ended in SIGNOFF PASS with 32 checks, and the own steps passed. Revision 4 adds, removes, moves and resizes no cell and keeps V5 to M9, and passed every check but the slew limit, which stayed open there (SIGNOFF OPEN in runs eco2-signoff-2 and 1ghz-eco2-signoff-1) and release 1.4 closes. Releases 1.0, 1.1 and revision 2 rebuilt to the same databases, and to the same GDS apart from its dates. Release 1.3 has the annotated tag v1.3, and the runs are recorded as release-1.3 in runs/release.rst and in runs/rev3.rst.

Release 1.4 signs off revision 4, metal-only ECO 2, in both grades. Its ECO stage now also takes free spare AND2x2 and OR2x2 cells as buffers and repairs the slew of the routed change, which the first sign-off runs of revision 4 had found over the limit (runs/rev3.rst, sections 2.4 and 2.5). On a clean clone beside the locked limits, `make signoff-eco2 SIGNOFF_ARGS=--release` ended in SIGNOFF PASS with 32 checks and all eight own steps passing in each grade: no cell added, removed, moved or resized, 480 and 431 nets rerouted, setup +196.5 and +94.2 ps, hold +6.7 and +11.7 ps, worst slew 298.1 and 282.1 ps against 320. Revisions 1 to 3 are unchanged from release 1.3. Release 1.4 has the annotated tag v1.4, and the runs are recorded as release-1.4 in runs/release.rst and runs/runs.csv.

Release 1.5 adds the 16-bank derivative `websterite_sch_b16` (Specification, section 18): revision 4's function at 16 banks with `ID` 0x5753_1004, in its own 248.346 x 166.860 um outline at 800 MHz, with a spare plan of 183 sets of two buffers each and a denser M6 grid. On one clean clone of commit 9f55951 beside the locked limits, with an empty build folder, `make signoff-b16 SIGNOFF_ARGS=--release` ended in SIGNOFF PASS with 31 checks and all eight own steps passing: setup +147.5 ps, hold +12.5 ps, IR drop 1.44%, 108.6 mW. In the same clone every released layout (releases 1.0 and 1.1, revisions 2 to 4 of both grades) was rebuilt to the same `final.odb` and `final.def` as release 1.4's by checksum, and to the same GDS apart from its dates; those were not signed off again. Release 1.5 has the annotated tag v1.5, and the runs are recorded as release-1.5 in runs/release.rst and runs/runs.csv.

Release 1.6 adds revision 5 of the 20-bank slice at 800 MHz (Specification, section 19): revision 4's function with each source bank's and table memory's clock gated by its own enable, `ID` 0x5753_0005, laid out again in revision 4's slot with its pins and abstract. On one clean clone of commit 1bfb084 beside the locked limits, with an empty build folder, `make signoff-rev5 SIGNOFF_ARGS=--release` ended in SIGNOFF PASS with 32 checks and all eight own steps passing: power 83.2 mW on the workload run against the limit of 100 mW and revision 4's 126.8 mW, setup +200.3 ps, hold +5.9 ps, IR drop 0.89%. In the same clone every released layout (releases 1.0 and 1.1, revisions 2 to 4 of both grades and the derivative) was rebuilt to the same `final.odb` and `final.def` as release 1.5's by checksum, and to the same GDS apart from its dates; those were not signed off again. The 1 GHz grade and the derivative stay at revision 4. Release 1.6 has the annotated tag v1.6, and the runs are recorded as release-1.6 in runs/release.rst and runs/runs.csv.

Release 1.7 adds revision 6 (Specification, section 20): metal-only ECO 3 on revision 5's routed layout, drawn from its spare cells, with `SAMPLE_RATE.EXEMPT` and `ID` 0x5753_0006. On one clean clone of commit 62ad761 beside the locked limits, with an empty build folder, `make signoff-rev6 SIGNOFF_ARGS=--release` built revision 5 from the RTL and revision 6 on it and ended in SIGNOFF PASS with 32 checks and all nine own steps passing: no cell added, removed, moved or resized, 421 nets rerouted, V5 to M9 kept, setup +100.6 ps, hold +5.9 ps, 83.19 mW. In the same clone every released layout (releases 1.0 and 1.1, revisions 2 to 4 of both grades, the derivative and revision 5) was rebuilt to the same `final.odb` and `final.def` as release 1.6's by checksum, and to the same GDS apart from its dates; those were not signed off again. Release 1.7 has the annotated tag v1.7, and the runs are recorded as release-1.7 in runs/release.rst and runs/runs.csv.

## 2 Targets and Results

The table below lists the specification's targets against the figures of run release-1.0 for release 1.0, of run 1ghz-signoff-2 for the 1 GHz grade, and of runs eco1-signoff-1 and 1ghz-eco1-signoff-1 for revision 2 of each, which run release-1.2 repeated, of run b16-signoff-2 for the 16-bank derivative, of run rev5-signoff-2 for revision 5 and of run release-1.7-rev6 for revision 6 (the project's own checks on the same layouts give the clock, scan, SLVT and port figures). Revisions 3 and 4 are listed in runs/release.rst, sections 8 and 9. Where the grade's limit differs, it is given after a slash. Every figure that rests on the SRAMs' typical-only timing views or power figures is an estimate.

| Target | Limit | Release 1.0 | 1 GHz grade | Revision 2 on release 1.0 | Revision 2 on the grade | Derivative b16 (run b16-signoff-2) | Revision 5 (run rev5-signoff-2) | Revision 6 (run release-1.7-rev6) |
|---|---|---|---|---|---|---|---|---|
| Core clock `clk` | 1.25 ns / 1.0 ns | 1.25 ns | 1.0 ns | 1.25 ns | 1.0 ns | 1.25 ns | 1.25 ns | 1.25 ns |
| Register clock `lite_clk` | 2.5 ns / 2.0 ns, divided from `clk` | 2.5 ns, generated at the lite clock gate | 2.0 ns, generated at the lite clock gate | 2.5 ns | 2.0 ns | 2.5 ns, generated at the lite clock gate | 2.5 ns, generated at the lite clock gate | 2.5 ns, generated at the lite clock gate |
| Setup slack, func, SS, 5% OCV, 40 ps uncertainty | at least 0 | +199.7 ps (shift mode +1,142 ps) | +79.5 ps (shift mode +907.2 ps) | +90.3 ps | +68.7 ps | +147.5 ps (shift mode +1,148 ps) | +200.3 ps (shift mode +1,139 ps) | +100.6 ps (shift mode +1,138 ps) |
| Hold slack, FF and SS, 10 ps uncertainty | at least 0 | +5.9 ps at FF | +10.8 ps at FF | +5.8 ps at FF | +10.8 ps at FF | +12.5 ps at FF | +5.9 ps at FF | +5.9 ps at FF |
| Port budgets (DMA 500 ps, completion 440, engines 625, AXI4-Lite 1,100) | met against the mean clock arrival | met, port skew 12.1 ps | met, port skew 17.0 ps | met, port skew 12.1 ps | met, port skew 13.1 ps | met, least setup 234.7 ps (completion inputs), port skew 15.2 ps | met, least setup 283.0 ps (engine feed outputs), port skew 14.5 ps | met, least setup 283.0 ps (engine feed outputs), port skew 14.7 ps |
| Clock insertion delay, `clk` | at most 350 ps | 272.1 to 302.4 ps at SS | 289.4 to 329.1 ps at SS | 272.5 to 302.4 ps at SS | 289.5 to 330.2 ps at SS | 272.6 to 303.9 ps at SS | 281.0 to 313.2 ps at SS, the 28 gated macro clock pins included | 281.0 to 313.2 ps at SS, revision 5's tree |
| Clock insertion delay, `lite_clk` | at most 420 ps | 279.0 to 281.8 ps at SS | 296.9 to 307.4 ps at SS | 279.5 to 286.9 ps at SS | 298.7 to 307.9 ps at SS | 264.3 to 270.5 ps at SS | 285.2 to 298.5 ps at SS | 285.7 to 299.4 ps at SS |
| Clock skew, both clocks | at most 80 ps | 30.2 ps at SS, 30.6 ps at FF | 39.7 ps at SS, 28.1 ps at FF | 29.9 ps at SS, 30.4 ps at FF | 40.7 ps at SS, 27.7 ps at FF | 39.6 ps at SS, 45.0 ps at FF | 32.2 ps at SS, 28.5 ps at FF | 32.2 ps at SS, 28.2 ps at FF |
| Outline, fixed at RTL freeze | die area 47,974 to 47,975 um², 3:2, 48% at the floorplan | die 267.192 x 179.550 um (47,974.3 um²), core 262.872 x 175.230 um, 48.02% (48.57% with tap cells) | the same outline, 48.07% (48.61% with tap cells) | unchanged | unchanged | its own: die 248.346 x 166.860 um (41,439.0 um², the locked goal), core 244.026 x 162.540 um, 48.03% (48.56% with tap cells) | revision 4's slot, with ports, pins, pin order and outline held to its layout; 48.07% | revision 5's layout, with ports, pins, pin order, outline, placement, base layers and clock tree held to it |
| Macro halo | 1.5 um | 24 macros, no cell within 1.5 um | the same | unchanged | unchanged | 20 macros, no cell within 1.5 um | 24 macros, no cell within 1.5 um | 24 macros, no cell within 1.5 um |
| Routing and pin layers | signals on M1 to M7, pins on M4 and M5 | nothing above M7, all pins on their edge and layer | the same, with an abstract equal to release 1.0's | unchanged, abstract equal to release 1.0's | unchanged, abstract equal to the grade's | nothing above M7, all pins on their edge and layer | nothing above M7, abstract equal to revision 4's apart from its header | nothing above M7, V5 to M9 as in revision 5, abstract equal to revision 5's apart from its header |
| Scan | 10 chains, balanced within one flop | 10 chains of 1,204 to 1,205 flops, each shifted through | the same | 10 chains of 1,206 to 1,207 flops, each shifted through | the same | 10 chains of 1,195 flops, each shifted through | 10 chains of 1,208 to 1,209 flops, each shifted through with every macro clock running | revision 5's 10 chains of 1,208 to 1,209 flops, the new registers' spare flops among them, each shifted through |
| SLVT share of cells | at most 25% | 2.9% (1,798 of 61,802), mostly RVT | 1.7% (1,153 of 69,299), no RVT | 2.9% (1,802 of 61,968) | 1.7% (1,176 of 69,515) | 1.8% (1,166 of 63,096) | 2.7% (1,764 of 66,180) | 2.7% (1,764 of 66,180) |
| Static IR drop | at most 3% per rail | 2.60% (18.2 mV) on VDD, 2.48% (17.3 mV) on VSS | 2.68% (18.7 mV) on VDD, 2.62% (18.3 mV) on VSS | 2.60% on VDD, 2.48% on VSS | 2.68% on VDD, 2.62% on VSS | 1.44% (10.1 mV) on VDD, 1.35% (9.4 mV) on VSS | 0.89% (6.2 mV) on VDD, 0.85% (6.0 mV) on VSS | 0.89% (6.3 mV) on VDD, 0.85% (6.0 mV) on VSS |
| DRC, LVS, router markers | none beyond a stock block's | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| Source throughput | at least 32 bytes per cycle | 32.0 | 32.0 | 32.0 | 32.0 | 32.0 | 32.0 | 32.0 |
| Read latency, every bank to every port | at most 5 cycles | 4 | 4 | 4 | 4 | 4 | 4 | 4 |
| Standard cells | about 50,000 / at most 100,000 | 47,648 after synthesis, 61,802 placed | 47,718 after synthesis, 69,299 placed | 47,482 after synthesis, 61,968 placed (229 added, 63 removed, none moved) | 48,138 after synthesis, 69,515 placed (266 added, 50 removed, none moved) | 45,934 after synthesis, 63,096 placed (2,765 spare cells); at most 92,000 | 47,865 after synthesis, 66,180 placed (2,945 spare cells and 28 memory clock gates) | 47,811 after synthesis, 66,180 placed (none added, removed, moved or resized; 182 spare cells taken into use) |
| Power on the workload run | not bounded; at most 100 mW for revision 5 | 126.7 mW, 108.2 mW of it the macros | 158.5 mW, 134.4 mW of it the macros | 126.7 mW | 158.5 mW | 108.6 mW, 91.1 mW of it the macros | 83.2 mW, 64.8 mW of it the macros (126.8 mW for revision 4) | 83.2 mW, 64.8 mW of it the macros |

Both grades run the same testbench. Coverage is 99.8% of lines and 98.8% of branches, and the mutant draws catch 28 of 30 and 20 of 20. Seven planted faults special to this design are each caught in both configurations (sign-off's faults check). The derivative's bench is revision 4's with its own checks of credits, `OCCUPANCY` and a full buffer at 4 beats a chunk (eco/b16/bench.patch): 100% of lines and 99.0% of branches, mutants 28 of 30 and 20 of 20, and 12 of 12 planted faults caught, its `ID` and chunk size among them.

## 3 Hand-off Views

`make views` builds the hand-off set in build/backend/views/ from the routed database: the GDS, the flat netlist, the LEF abstract with the pin order that the pin script sets, timing models at SS, TT and FF, the SPEF and the SDC of each mode (func and shift). The abstract and the three timing models are also committed in views/, and every whole sign-off run holds them equal to the ones just built. The derivative's set (`make b16-backend`, build/b16/backend/views/) carries the cell name `websterite_sch_b16` in every file, so that both slices can stand in one chip library, and its abstract and models are committed in views/b16/. `make views GRADE=1ghz` builds the grade's set in build/1ghz/backend/views/, and its abstract and models are committed in views/1ghz/. The grade's abstract equals release 1.0's. doc/integration.rst says how the chip uses them, with the pin order, clock, reset, power, routing and scan details, and the grade's differences. Revision 2's sets are built by `make eco1-backend` (and `GRADE=1ghz`) in build/eco1/backend/views/ and build/1ghz/eco1/backend/views/, and their abstracts and models are committed in views/eco1/ and views/1ghz_eco1/. Each abstract equals its grade's released one apart from the header line. Revisions 3 and 4 are built by `make rev3-backend` and `make eco2-backend` (and `GRADE=1ghz`), and their abstracts and models are committed in views/rev3/, views/1ghz_rev3/, views/eco2/ and views/1ghz_eco2/, each abstract equal to its grade's released one apart from the header line. Revision 5 is built by `make rev5-backend` in build/rev5/backend/views/, and its abstract and models are committed in views/rev5/, the abstract equal to revision 4's apart from the header line. Revision 6 is built by `make rev6-backend` in build/rev6/backend/views/, and its abstract and models are committed in views/rev6/, the abstract equal to revision 5's apart from the header line.

## 4 Tools

The sign-off tool `signoff` must be installed, and its configuration is in signoff/. The synthesis, place-and-route, simulation and equivalence tools, their versions and the step that each one runs are described in tools/README.rst. The layout scripts in flow/ and the project's own checks in scripts/ use OpenROAD commands, and the ASAP7 platform is taken from the installed flow scripts. Rumur (Debian package `rumur`) runs the protocol models.

## 5 Building and Testing

The test command runs, on the newest layout of each outline (revision 5 in the 20-bank slot and the 16-bank derivative), the sign-off checks of the lock, design description and testbench, the flow through global placement with the spare stage, the early sign-off run on the placed design and the floorplan check, and for revision 5 also coverage, mutants and the equivalence check of the placed netlist:

    make ci

The whole design is rebuilt from a clean checkout to GDS and hand-off views, signed off, and held to the project's own checks (IR feed points, scan flush through every chain, four-state reset check, clock targets, SLVT share, floorplan, port budgets against the committed views) by the following command, which took about 30 minutes and 22 GB at eight threads before revision 2 was added (release 1.1). With revision 2 it also builds and signs off the ECO, and in run release-1.2, side by side with the grade at five parallel checks each, it took 113 minutes:

    make signoff THREADS=8

The 1 GHz grade is built in build/1ghz and signed off against its own configuration by the same command with the grade named, which took 31 minutes before revision 2 and 122 minutes in run release-1.2:

    make signoff GRADE=1ghz THREADS=8

`make signoff` also builds and signs off revision 2 of the grade: the patches in eco/ are applied to copies of the RTL and testbench in the build folder, the patched RTL is synthesized with the released script, the gate-level patch is found against the released layout's netlist (flow/eco_patch.py), and the ECO stage (flow/eco1.tcl) applies it to the released routed database, followed by fill, GDS and views. The ECO's own sign-off configuration (signoff/websterite_sch_eco1.toml, signoff/websterite_sch_1ghz_eco1.toml) holds the frozen table and the ECO's own goals, and the same own steps run on its layout. The ECO alone is built by:

    make eco1-backend THREADS=8

Revision 3 (spare cells) and revision 4 (metal-only ECO 2) are built in build/rev3 and build/eco2 (build/1ghz/rev3 and build/1ghz/eco2 for the grade) from the patches in eco/rev3 and eco/eco2. Revision 3 runs the released flow with the spare stage (flow/spares.tcl, flow/spare_settings.tcl) and a 150 ps setup margin after the clock tree, and revision 4 takes revision 3's spares into use (flow/eco_patch.py, flow/spare_map.py, flow/eco2.tcl). They are built and signed off, with the same own steps, by:

    make signoff-rev3 THREADS=8
    make signoff-eco2 THREADS=8

Each builds its revision first (`signoff-eco2` builds revision 3 as well) and runs the revision's sign-off configuration and the same own steps, the floorplan check with the spare items included. `make signoff-all` runs `signoff`, `signoff-rev3` and `signoff-eco2` of one grade in turn, about three and a half hours at eight threads. The pictures of the spares (doc/images/rev3_spares.png, doc/images/eco2_spares.png, and `_1ghz` for the grade) are made by `make rev3-readme-picture eco2-readme-picture`.

The 16-bank derivative is built in build/b16 from revision 4's patches and those in eco/b16 (the top's bank count and `ID`, and the bench's checks at 16 banks). Its settings that differ are in flow/grade_b16.tcl (the outline, M6 straps at 5.4 um and table memory straps at 2.7 um) and its spare plan in flow/spare_settings_b16.tcl (Specification, section 18). The following command builds it from the RTL to the views, runs its sign-off configuration (signoff/websterite_sch_b16.toml) and the same eight own steps; in the clean clone of release 1.5, with `--release` and side by side with the rebuild of every released layout, it took 53 minutes:

    make signoff-b16 THREADS=8

Revision 5, the power revision (Specification, section 19), is built in build/rev5 from revision 4's patches and those in eco/rev5 (the memory clock gates, their assertions and `ID`, and the bench's added check), with the derivative's spare plan fitted to the slot (flow/spare_settings_rev5.tcl). The following command builds revision 4 first, whose layout fixes revision 5's ports, pins, pin order and outline, then revision 5 from the RTL to the views, and runs its sign-off configuration (signoff/websterite_sch_rev5.toml), the same eight own steps and the structural check of the memory clock gates' enables (Specification, section 19.6):

    make signoff-rev5 THREADS=8

Revision 6, metal-only ECO 3 (Specification, section 20), is built in build/rev6 from revision 5's patches and those in eco/rev6 (the exemption in the RTL, and the bench's changed lines and new checks). Its gate-level patch is found against revision 5's routed netlist and built from revision 5's spare cells (flow/eco_patch.py, flow/spare_map.py, flow/eco3.tcl), with the new registers on spare flops. The following command builds revision 5 first, then the ECO, its GDS and views, and runs its sign-off configuration (signoff/websterite_sch_eco3.toml), revision 5's eight own steps on the ECO's layout and the gate check:

    make signoff-rev6 THREADS=8

The spares that the ECO took and left, by unit and kind, and the nearest free buffer to each decoder of the register block, are reported by `python3 scripts/spare_use.py --def build/rev6/backend/final.def --taken build/rev6/backend/eco3_spares.txt`.

CI takes the newest layout of each outline. For revision 6 it runs the lock, design, testbench, coverage and mutant checks, revision 5's flow through the spare stage with the early sign-off run, the floorplan check and the equivalence check of the placed netlist, and then revision 5's routed layout with the ECO's gate-level patch found against its netlist, each match and each register input that reads a new register proved, and the patch rebuilt from the spare kinds proved equal to it (`make ci-rev6-proof`); for the derivative, its flow through the spare stage with its early run, floorplan check and lock, design and testbench checks. The sign-off of the layouts and the derivative's coverage and mutants run in `make signoff-rev6` and `make signoff-b16`. The steps that CI ran before, for release 1.0, the 1 GHz grade, revisions 2 to 4 and revision 5's coverage and mutants, run outside CI in the following target:

    make ci-released

CI ran alone on a clean clone of commit f6b1766 with an empty home folder and passed its 6 steps in 1,031 s: revision 6's checks 328 s, revision 5's flow through the spare stage with the early run 263 s, floorplan check 16 s, equivalence check 15 s, revision 5's routed layout with the ECO's patch and its proofs 118 s, and the derivative's steps 291 s. `make ci-released` passed its 15 steps, revision 5's coverage and mutants now among them, in 1,591 s in the work tree at commit 3c63ec5, whose build folder already held the released layouts. `SIGNOFF_JOBS` sets the parallel checks of the whole sign-off runs apart from the flow's threads, and `SIGNOFF_ARGS=--release` makes them release runs.

Results repeat exactly only at the same thread count. Every make target but the derivative's `b16-*` and `signoff-b16`, revision 5's `rev5-*` and `signoff-rev5` and revision 6's `rev6-*` and `signoff-rev6`, which set their own configuration, takes `GRADE=1ghz`. `make check-failures` shows each of the project's own checks failing on its bad input. The protocol models of the controller run with `make model` (about six minutes, outside CI).

## 6 Documents

The specification, interface, controller, floorplan note, integration notes and design review are in doc/. The runs that decided something are recorded in runs/, with their table in runs/runs.csv.

## 7 Status

The RTL is frozen at commit 4b31d1b (Websterite-SCH Specification, section 13), and the outline with it. Both grades use it unchanged. Revision 2 changes it only through eco/rtl.patch, applied to a copy. Every sign-off check passes in both grades for revisions 1 to 4, for revisions 5 and 6 and for the 16-bank derivative, and tb/pending, the one list of open items, lists none. The following stay open or estimated for both grades unless marked:

- The SRAM views are typical only, so slack on SRAM paths, macro power and IR drop are estimates.
- The DRC deck runs on a sample of 98 of the die's 486 windows. Four more draws on each layout raised that to 258 windows for release 1.0 and 259 for the 1 GHz grade, with no violation (runs/release.rst, section 6). Two more draws on each revision-2 layout raised it to 217 windows for the ECO on release 1.0 and 211 for the ECO on the grade, with no violation (runs/eco1.rst, section 5).
- Release 1.0: synthesis maps most logic to RVT cells (57,588 of 61,802), against the plan's LVT default. The specification bounds only the SLVT share. The 1 GHz grade bars RVT and follows the plan.
- 1 GHz grade: the engine feed outputs keep 100.4 ps of their 625 ps budget against the grade's views at SS, the least of any interface, and hold at FF keeps +10.8 ps.
- ASAP7 has no antenna rules, so antenna checking is not applicable.
- The one-bit epoch tells apart the jobs of one release only, so the host must reset an engine before releasing its quarantine.
- Two mutants of the fixed draw survive, and both are equivalent at the ports:
  - Mutant 8 (`clock_gate.sv` line 12, the clock inverted at the clock gate of slot 62's job information). The tag, start and chunk count load half a cycle early with the same values, and nothing reads them before the job's dispatch or completion, at least two cycles later.
  - Mutant 26 (`dispatch_control.sv` line 593, bit 1 of the rerun copy's state stuck at 0 where the replay candidate's exclusions are formed). It only makes a pending rerun copy count as running, and a rerun copy is pending only after both pair copies are done, when no pair copy can be claimed.
- Revision 2 (runs eco1-signoff-1, 1ghz-eco1-signoff-1 and release-1.2, runs/eco1.rst and runs/release.rst):
  - Its mutant draws differ from the released ones, because line numbers moved. In run release-1.2 they catch 28 of 30 and 19 of 20 in both ECO configurations; the first runs of record (eco1-signoff-1, 1ghz-eco1-signoff-1) caught 27 of 30, before the test below. Mutants 8 and 26 are the released ones above, now at `dispatch_control.sv` line 594. Mutant 95 (`address_generator.sv` line 221, port 7's advance request with the term `partner_two | solo_next` stuck at 1) survives and is equivalent at the ports: port 7's partner is always a lower port, so while it is paired and not alone it never leads, and when it is alone the term is 1 anyway. Mutant 24 (`dispatch_control.sv` line 774, bit 0 of a replayed copy's role stuck at 0 where the engine table is written) survived the first runs, because no run replayed a shadow copy onto the one engine where the draw planted it. Run registers now replays a shadow copy onto each engine in turn, and the mutant is caught in run release-1.2.
  - The host's quarantine set is tested in run registers, which runs it first and then the register checks, because the bench holds at most twelve runs.
  - The changed register inputs of the gate-level patch are found by random patterns, and the cone matches are proved by truth table or by ABC's equivalence check, not by the project's equivalence tool. Sign-off's equivalence check proves the ECO's whole layout against the patched netlist.
  - In revisions 1 to 3 a `RELEASE` write clears the quarantine bit one edge after the release pulse register loads (H+4), so a digest at that edge is still judged as from a quarantined engine. Revision 4 brings it to H+3, the edge that interface section 2 gives for every write that acts on the core.
- Revision 3 (runs/rev3.rst, Specification section 16) is signed off in both grades (runs rev3-signoff-1 and 1ghz-rev3-signoff-1, and release-1.3 with `--release`): setup +206.9 and +105.6 ps, hold +6.6 and +11.6 ps, `clk` insertion at most 304.9 and 311.1 ps, 125 and 132 spare sets. The routed floorplan check found that the repair after the clock tree had sized up or changed the flavour of four spare flops and buffered three scan hops from them, which leaves them usable; the check accepts that.
- Revision 4, metal-only ECO 2 (runs/rev3.rst, Specification section 17), is signed off in both grades (runs eco2-signoff-3 and 1ghz-eco2-signoff-2, and release-1.4 with `--release`). It adds, removes, moves and resizes no cell, reroutes 480 and 431 nets on M1 to M5 and keeps V5 to M9 and the base layers. Setup at SS is +196.5 and +94.2 ps, hold at FF +6.7 and +11.7 ps, and the worst slew 298.1 and 282.1 ps against the limit of 320 ps. The first sign-off runs (eco2-signoff-2, 1ghz-eco2-signoff-1) broke the slew limit on about 55 pins of each grade, because the spares are the smallest cells and the change's nets between them run up to 125 um; the ECO stage now also takes free spare AND2x2 and OR2x2 cells as buffers, gives each group of a register's inputs a buffer of its own, and buffers the routed change where it is over 300 ps in the layout tool (runs/rev3.rst, section 2.4).
- Spare buffers were the scarce kind in revisions 3 and 4: ECO 2 takes 61 and 71 buffers (37 and 36 of the 125 and 132 BUFx2, the rest AND2x2 and OR2x2 with joined inputs), and on the layout of trial eco2-trial-9 the register block's decoders at the south edge had no free BUFx2, AND2x2 or OR2x2 within 30 um. The later plan of the derivative and revision 5 (Specification, section 18.3) holds two buffers a set, a BUFx2 and a BUFx4, with sets over the chunk allocator and the bank arbiters and a second set near the register block: 183 sets in the derivative and 195 in revision 5, against 125 and 132. Revisions 3 and 4 keep their own plan. ECO 3 (revision 6) is the first change drawn from the new one (Revision 6: Run Record, section 5): it took 182 spares, 29 of them as buffers (10 BUFx4), and left 2,373 free, but before it each of the register block's 30 decoder gates had a free buffer within 22.2 um, and after it 8 of 30 have one within 30 um and the farthest lies 54.1 um away. The register block is left with no free AND2 and six free buffers. A later plan should give the register block and the intake at the south edge more sets, with more buffers a set, since a change inside them draws on the same few sets as its buffers.
- Revision 5 (runs/rev5.rst, Specification section 19) is signed off in run rev5-signoff-2: 83.2 mW against the limit of 100 mW and its own goal of 90 mW, setup +200.3 ps, hold +5.9 ps. The gates' checks are RTL assertions, since the bench sees only the ports, and the gate check of the routed netlist (`make rev5-gate-enables`, Specification 19.6) holds each gate's enable to its macro's enable and its test enable to `scan_en`. The bench never raises `scan_en`, so the gates' test enable is exercised only in the scan flush of the netlists. The 1 GHz grade and the derivative stay at revision 4.
- Revision 6 (Revision 6: Run Record, and Specification, section 20) is signed off with `--release` in run release-1.7-rev6 as a metal-only change of revision 5 (run rev6-signoff-2 in the work tree ran while a faulty own step, since dropped, rebuilt the layout under it): no cell added, removed, moved or resized, 421 nets rerouted by sign-off's count, V5 to M9 and the clock tree unchanged, setup +100.6 ps against revision 5's +200.3 ps, hold +5.9 ps, power 83.2 mW. The worst setup path runs from the sampling counter through revision 5's compare into spare gates up to 50 um away. Revision 5's planted fault of `ID` left at revision 4 cannot be planted under revision 6's patch, which changes the same line, and `ID` left at revision 5 stands in for it.
- The read-pipeline fault adds two stages, because one added stage gives a latency of 5 cycles, which the limit allows. Sign-off's faults check cannot take the latency goal as its catcher, so the latency run's own bound catches it.
- The 16-bank derivative (runs/b16.rst, Specification section 18):
  - It misses two of its plan's aims, both far inside their limits: setup +147.5 ps against +150 ps, and `clk` insertion up to 303.9 ps against 295 ps. The M6 straps at half pitch, which took the IR drop at the table memories from 3.59% to 1.44%, cost about 58 ps of setup in the layout tool.
  - 174 of its 183 spare sets lie over the control units. The crossbar, the write fan-out and the edge strips have only the base sets at a 20 um pitch.
  - Its bench's new credit, `OCCUPANCY` and full-buffer checks run at 16 banks only, in the patched copy.
  - Its two surviving mutants are revision 4's pair (mutants 8 and 25 of its draw, the same two lines as mutants 8 and 26 above).
