# Websterite-SCH

Websterite-SCH is one slice of a compression accelerator's job scheduler and retained-source buffer. It takes job descriptors and source data from the host DMA, holds the source in twenty SRAM banks (40 KB), and streams each job through a 20-to-8 read crossbar to one of eight compression engines. One job in N, and every flagged job, runs on two engines whose digests are compared. A mismatch is settled by a third engine, the disagreeing engine is quarantined, and its jobs are replayed. The block is taken flat from SystemVerilog RTL to GDS on ASAP7, with about 49,000 cells after synthesis and 24 SRAM macros.

Three configurations are laid out at the current revisions. Revision 7 (`ID` 0x5753_0007) is the 20-bank slice at 800 MHz, with each memory's clock gated by its enable and the host's sampling exemption (`SAMPLE_RATE.EXEMPT`). Revision 8 (`ID` 0x5753_0008) is the 1 GHz grade of the same slot, with revision 4's function. The derivative `websterite_sch_b16` (`ID` 0x5753_1008) is revision 8's function with sixteen banks (32 KB) and 20 macros in its own smaller outline at 800 MHz. Revisions 7 and 8 mend faults that every earlier revision has: replays and reruns that wait for an engine now leave oldest job first and can take a released engine whose copy of the job was lost to its quarantine, and the progress timer runs only on the debt that the ports show and restarts at every launch that begins one. The releases and the revisions that each added are listed in section 1.

![Routed layout of revision 7](doc/images/rev7_routed.png)

The routed layout of revision 7 (267 x 180 um) shows the bank arcs on the north and south, the fifth bank group east of the crossbar and the four table memories in the central band. The picture is made by `make rev7-readme-pictures`, which also draws the spare cells (doc/images/rev7_spares.png). `make rev8-readme-pictures` and `make b16-readme-pictures` draw the 1 GHz grade and the derivative.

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

Release 1.8 replaces the three laid-out configurations with revisions that mend the order of waiting replays and reruns and the progress timer's restart (Specification, section 21): revision 7 of the 20-bank slice at 800 MHz (`ID` 0x5753_0007), revision 8 of the 1 GHz grade (`ID` 0x5753_0008) and the derivative at revision 8's function (`ID` 0x5753_1008), each laid out again in its slot with the same pins and abstract. The constraints now derate the SRAMs' setup and hold checks by 10% and time `scan_en` in shift and in the layout mode. Each configuration's figures were recorded by a whole sign-off run with `--record` in the work tree (runs rev7-record-1, rev8-record-1 and b16-record-1) on layouts that equal the clean clone's by checksum, and then signed off with `--release` in a clean clone beside the locked limits: `make signoff-rev7`, `signoff-rev8` and `signoff-b16` with `SIGNOFF_ARGS=--release` ended in SIGNOFF PASS with 32, 32 and 31 checks, and every own step passed (runs release-1.8-rev7, release-1.8-rev8 and release-1.8-b16, 44 to 49 minutes each). The layouts of releases 1.0 to 1.7 no longer rebuild to their databases at this commit, because the constraints changed. They build at tag v1.7. Release 1.8 has the annotated tag v1.8, and the runs are recorded in runs/release.rst, section 14, and runs/runs.csv.

Release 1.9 mends the progress timer of the three laid-out configurations: it now runs and expires only while the engine owes a credit or a digest as the ports show it, so an engine whose last digest waits to be judged is no longer quarantined although it owes nothing (Specification, section 21.2). Each configuration keeps its revision and `ID` and was laid out again in its slot with the same pins and abstract, and the layout flow's ECO stage now repairs in up to three rounds, each on its own extraction. Each configuration's figures were recorded by a whole sign-off run with `--record` in the work tree (runs rev7-record-2, rev8-record-3 and b16-record-2), and then signed off with `--release` in a clean clone beside the locked limits, on layouts equal to the work tree's by SHA-256: `make signoff-rev7`, `signoff-rev8` and `signoff-b16` with `SIGNOFF_ARGS=--release` ended in SIGNOFF PASS with 32, 32 and 31 checks, and every own step passed (runs release-1.9-rev7, release-1.9-rev8 and release-1.9-b16, 54 to 56 minutes each). Release 1.9 has the annotated tag v1.9, and the runs are recorded in runs/release.rst, section 15, and Revisions 7 and 8: Run Record, section 7.

Release 1.10 mends the exclusions of a waiting replay or rerun copy in the three laid-out configurations: while the copy waits, the states of its job's other copies are read from the slot table at every edge, so an engine whose copy of the job was lost to its quarantine can take the copy once it is released, and the copy is no longer given up while such an engine is free (Specification, section 21.1). Each configuration keeps its revision and `ID` and was laid out again in its slot with the same pins and abstract. The layout flow's spare stage now adds sets over the control units where a placement leaves a plan short of its least count, and the floorplan check follows inverters as well as buffers on a spare flop's scan hop. Each configuration's figures were recorded by a whole sign-off run with `--record` in the work tree (runs rev7-record-4, rev8-record-5 and b16-record-3), and then signed off with `--release` in a clean clone beside the locked limits, on layouts equal to the work tree's by SHA-256: `make signoff-rev7`, `signoff-rev8` and `signoff-b16` with `SIGNOFF_ARGS=--release` ended in SIGNOFF PASS with 32, 32 and 31 checks, and every own step passed (runs release-1.10-rev7, release-1.10-rev8 and release-1.10-b16, 49 to 54 minutes each). Release 1.10 has the annotated tag v1.10, and the runs are recorded in runs/release.rst, section 16, and Revisions 7 and 8: Run Record, section 8.

## 2 Targets and Results

The table below lists the specification's targets against the figures of the current configurations, from their release runs release-1.10-rev7, release-1.10-rev8 and release-1.10-b16 and the project's own checks on the same layouts, which give the clock, scan, SLVT and port figures. Where the grade's limit differs, it is given after a slash. Every figure that rests on the SRAMs' typical-only timing views or power figures is an estimate. The figures of releases 1.0 to 1.9 are kept in runs/release.rst, sections 13 to 15.

| Target | Limit | Revision 7, 800 MHz | Revision 8, 1 GHz grade | Derivative b16 |
|---|---|---|---|---|
| Core clock `clk` | 1.25 ns / 1.0 ns | 1.25 ns | 1.0 ns | 1.25 ns |
| Register clock `lite_clk` | 2.5 ns / 2.0 ns, divided from `clk` | 2.5 ns, generated at the lite clock gate | 2.0 ns | 2.5 ns |
| Setup slack, func, SS, 5% OCV, 40 ps uncertainty | at least 0 | +144.4 ps (shift mode +1,144 ps) | +76.5 ps (shift mode +945.1 ps) | +182.6 ps (shift mode +1,134 ps) |
| Hold slack, FF and SS, 10 ps uncertainty | at least 0 | +8.1 ps at FF | +4.5 ps at FF | +7.1 ps at FF |
| Port budgets (DMA 500 ps, completion 440, engines 625, AXI4-Lite 1,100) | met against the mean clock arrival | met, least setup 198.2 ps (engine digest outputs), port skew 13.6 ps | met, least setup 86.8 ps (engine feed outputs), port skew 13.1 ps | met, least setup 248.8 ps (engine feed outputs), port skew 12.1 ps |
| Clock insertion delay, `clk` | at most 350 ps | 262.4 to 296.4 ps at SS, the 28 gated macro clock pins included | 287.9 to 319.0 ps at SS | 270.8 to 299.5 ps at SS |
| Clock insertion delay, `lite_clk` | at most 420 ps | 272.6 to 280.0 ps at SS | 299.4 to 302.2 ps at SS | 281.1 to 287.0 ps at SS |
| Clock skew, both clocks | at most 80 ps | 33.9 ps at SS, 22.3 ps at FF | 31.1 ps at SS, 20.6 ps at FF | 28.7 ps at SS, 27.3 ps at FF |
| Outline, fixed at RTL freeze | die area 47,974 to 47,975 um², 3:2, 48% at the floorplan | the 20-bank slot: die 267.192 x 179.550 um (47,974.3 um²), core 262.872 x 175.230 um, with ports, pins, pin order and outline held to release 1.0's layout; 48.92% | the same slot, held to release 1.1's layout; 48.89% | its own: die 248.346 x 166.860 um (41,439.0 um², the locked goal), core 244.026 x 162.540 um; 48.97% |
| Macro halo | 1.5 um | 24 macros, no cell within 1.5 um | 24 macros, no cell within 1.5 um | 20 macros, no cell within 1.5 um |
| Routing and pin layers | signals on M1 to M7, pins on M4 and M5 | nothing above M7, abstract equal to release 1.9's | nothing above M7, abstract equal to release 1.9's | nothing above M7, abstract equal to release 1.9's |
| Scan | 10 chains, balanced within one flop | 10 chains of 1,213 to 1,214 flops, each shifted through with every macro clock running | 10 chains of 1,213 to 1,214 flops, each shifted through | 10 chains of 1,199 to 1,200 flops, each shifted through |
| SLVT share of cells | at most 25% | 2.5% (1,649 of 67,146) | 4.1% (3,016 of 73,488) | 2.5% (1,644 of 64,515) |
| Static IR drop | at most 3% per rail | 1.22% (8.5 mV) on VDD, 1.20% (8.4 mV) on VSS | 2.68% (18.7 mV) on VDD, 2.61% (18.3 mV) on VSS | 1.44% (10.1 mV) on VDD, 1.34% (9.4 mV) on VSS |
| DRC, LVS, router markers | none beyond a stock block's | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| Worst slew, SS | at most 320 ps | 246.6 ps | 256.3 ps | 256.9 ps |
| Source throughput | at least 32 bytes per cycle | 32.0 | 32.0 | 32.0 |
| Read latency, every bank to every port | at most 5 cycles | 4 | 4 | 4 |
| Standard cells | about 50,000 / at most 100,000 (92,000 for b16) | 49,095 after synthesis, 67,146 placed (2,855 spare cells) | 48,828 after synthesis, 73,488 placed (1,770 spare cells) | 47,262 after synthesis, 64,515 placed (2,600 spare cells) |
| Power on the workload run | at most 100 mW for the 20-bank slice at 800 MHz | 83.2 mW, 64.9 mW of it the macros | 159.8 mW, 134.4 mW of it the macros (not bounded) | 108.6 mW, 91.1 mW of it the macros (not bounded) |

## 3 Hand-off Views

`make rev7-backend`, `make rev8-backend` and `make b16-backend` build each configuration's hand-off set in the backend/views/ folder of its build folder (build/rev7, build/1ghz/rev8, build/b16) from the routed database: the GDS, the flat netlist, the LEF abstract with the pin order that the pin script sets, timing models at SS, TT and FF, the SPEF and the SDC of each mode (func and shift). The abstracts and timing models are committed in views/rev7/, views/1ghz_rev8/ and views/b16/, and every whole sign-off run holds them equal to the ones just built. The derivative's set carries the cell name `websterite_sch_b16` in every file, so that both slices can stand in one chip library. Each abstract equals that of the layout it replaces apart from its header line. doc/integration.rst says how the chip uses them, with the pin order, clock, reset, power, routing and scan details. The views of the earlier revisions stay committed in views/ and its other folders.

## 4 Tools

The sign-off tool `signoff` must be installed, and its configuration is in signoff/. The synthesis, place-and-route, simulation and equivalence tools, their versions and the step that each one runs are described in tools/README.rst. The layout scripts in flow/ and the project's own checks in scripts/ use OpenROAD commands, and the ASAP7 platform is taken from the installed flow scripts. Rumur (Debian package `rumur`) runs the protocol models.

## 5 Building and Testing

The test command runs, for revision 7, the sign-off checks of the lock, design description, testbench, coverage and mutants, the flow through global placement with the spare stage, the early sign-off run on the placed design, the floorplan check and the equivalence check of the placed netlist; for revision 8, the lock, design and testbench checks, the flow with its early run and the floorplan check; and for the derivative, the same as for revision 8:

    make ci

On a clean clone of commit acf6b69 with an empty home folder, `.ci/run` passed its 8 steps in 1,741 s (29.0 minutes) while a sign-off run shared the machine: revision 7's checks 501 s, its flow with the early run 376 s, floorplan check 25 s, equivalence check 24 s, revision 8's checks 68 s, its flow with the early run 339 s, floorplan check 18 s, and the derivative's steps 386 s (run ci-acf6b69).

Each configuration is rebuilt from a clean checkout to GDS and hand-off views, signed off against its configuration in signoff/, and held to the project's own checks (IR feed points, scan flush through every chain, four-state reset check, clock targets, SLVT share, routed floorplan check with the spare items, port budgets against the committed views, and for revision 7 the gate check of the memory clock gates) by one command each:

    make signoff-rev7 THREADS=8
    make signoff-rev8 THREADS=8
    make signoff-b16 THREADS=8

Revision 7 is built in build/rev7 from revision 6's patches (eco/, eco/rev3, eco/eco2, eco/rev5, eco/rev6), the mends (eco/rev7/mends.patch and the bench's eco/rev7/mends_bench.patch) and its `ID` (eco/rev7), with revision 5's spare plan (flow/spare_settings_rev5.tcl); `signoff-rev7` first builds release 1.0's layout, whose ports, pins, pin order and outline the configuration holds revision 7 to. Revision 8 is built in build/1ghz/rev8 from revision 4's patches, the same mends and its `ID` (eco/rev8), with the grade's settings (flow/grade_1ghz.tcl) and revision 3's spare plan, and is held to release 1.1's layout. The derivative is built in build/b16 from revision 4's patches, its own (eco/b16), the mends and its `ID` (eco/rev8/b16_*.patch), with its settings in flow/grade_b16.tcl and its spare plan in flow/spare_settings_b16.tcl. The make files are flow/rev7.mk, flow/rev8.mk and flow/b16.mk, and Specification section 21 gives the plan.

Release 1.0's configuration (revision 1) and its functional ECO 1 (revision 2) at 800 MHz are built from this checkout with the current constraints (Specification, section 21.3), so their layouts are no longer the databases of releases 1.0 and 1.2, and release 1.0's layout is revision 7's slot reference. `make signoff THREADS=8` builds both, signs them off beside the locked limits and runs seven own steps on each (sixteen steps in all). Their records and timing models were written from runs base-record-1 and eco1-record-1. On a clean clone of commit bdc61d4, `make signoff THREADS=8 SIGNOFF_JOBS=5` ended in SIGNOFF PASS with 31 and 32 checks, and all sixteen steps passed in 123 minutes (runs base-clean-1 and eco1-clean-1, runs/release.rst, section 17). The other layouts of releases 1.0 to 1.7 (the 1 GHz grade's releases 1.1 and 1.2, revisions 3 to 6 and the derivative at revision 4) and their ECO scripts and patches stay in the tree, but at this commit they are outside CI and were not run: their records, timing models and ECO exception lists are those of release 1.7's constraints, against which release 1.0's configuration failed its record check at this commit, so `make signoff GRADE=1ghz`, `signoff-rev3`, `signoff-eco2`, `signoff-rev5`, `signoff-rev6` and `ci-released` are not expected to sign them off here. They build and sign off at release 1.7, tag v1.7 (commit b2ce164), with the targets that its README names. Release 1.8's layouts of the three current configurations, with release 1.8's timer and an ECO stage of one round, build and sign off at tag v1.8 (commit f76371e) with the same targets as above. Release 1.9's layouts, with the record of a waiting copy's excluded engines kept from its claim, build and sign off at tag v1.9 (commit b0554bc) with the same targets.

Results repeat exactly only at the same thread count. `SIGNOFF_JOBS` sets the parallel checks of the whole sign-off runs apart from the flow's threads, and `SIGNOFF_ARGS=--release` makes them release runs. `make check-failures` shows each of the project's own checks failing on its bad input. The protocol models of the controller run with `make model` (about twelve minutes on four threads, outside CI).

## 6 Documents

The specification, interface, controller, floorplan note, integration notes and design review are in doc/. The runs that decided something are recorded in runs/, with their table in runs/runs.csv.

## 7 Status

The base RTL is frozen at commit 4b31d1b (Websterite-SCH Specification, section 13), and the outline with it. Every revision changes it only through the patches in eco/, applied to copies in its build folder, and the testbench in tb/ likewise. Revisions 7 and 8 and the derivative are signed off with `--release` in runs release-1.10-rev7, release-1.10-rev8 and release-1.10-b16 (runs/release.rst, section 16, and Revisions 7 and 8: Run Record), and tb/pending, the one list of open items, lists none. The following stay open, estimated or weak:

- The SRAM views are typical only, so slack on SRAM paths, macro power and IR drop are estimates.
- The DRC deck runs on a sample of 98 of the die's 486 windows of each layout, as sign-off draws it.
- ASAP7 has no antenna rules, so antenna checking is not applicable.
- The one-bit epoch tells apart the jobs of one release only, so the host must reset an engine before releasing its quarantine.
- 1 GHz grade: the engine feed outputs keep 86.8 ps of their 625 ps budget against the grade's views at SS, the least of any interface, setup keeps +76.5 ps, hold at FF +4.5 ps, the worst slew is 256.3 ps against 320 ps, and the IR drop is 2.68% against the limit of 3%.
- Release 1.0's configuration and ECO 1, as `make signoff` builds them at this commit, keep the function of revisions 1 and 2, with the faults that revisions 7 and 8 mend (Specification, section 21), and draw 126.5 and 126.6 mW on the workload run, above the limit of 100 mW that their configurations do not hold (it came with revision 5). Their setup slack is +83.1 and +47.3 ps, hold +7.7 and +7.8 ps (runs base-record-1 and eco1-record-1). `make signoff GRADE=1ghz` and the targets of revisions 3 to 6 were not run at this commit and are not expected to sign off here (section 5).
- The layouts of releases 1.0 to 1.9, which build at their tags, keep a waiting copy's excluded engines from its claim, so there a released engine can stay excluded (Specification, section 21.1).
- Utilization at the floorplan check is 48.92%, 48.89% and 48.97% in the three layouts, within 0.11 points of the check's bound of 49%, so a later change that adds cells to these outlines will need to save area elsewhere.
- The bench's order checks are directed cases: a rerun behind an older replay, two replays, a pair's two replays in both orders with the freeing edge swept over four cycles, and the pipeline model's counterexample 12. They allow the replay up to H+32 of the set, where Interface section 7.8's H+14 does not strictly apply, so the order itself catches the fault. The model checks the order at two jobs.
- The timer sweep runs on engine 0 only. `dig_ready` also falls for a cycle or more after every digest that a port takes, which the interface does not describe, so the bench counts a fall only after four high cycles, and a timer quarantine within about five edges of a digest would show as a fall that never came rather than as a window error.
- The timer checks after a judge wait are directed sweeps: every engine's digest at one edge at limits 1 to 10, judged from port 0 on after a core reset, and engine 0's launch 4, 6 or 8 cycles after its digest waits behind 3 or 7 others, at limits 1 to 6. Debts there come from plain jobs only, with no lockstep pair, no debt of credits alone after the wait and no second held job. While a digest waits to be judged its port drops `dig_ready` for single edges, so these sweeps take the first fall of two or more edges as the timer's, and a port that held `dig_ready` low longer while a digest waits would read as a quarantine.
- The checks of a released engine for waiting pair copies are directed cases in the pair_quarantine run: pairs on engines 0 and 1 or 0 and 7, both lost to the host's quarantine sets in turn, one or both engines released, a full third engine, and an engine whose digest was accepted. Primary and shadow frames look alike at the ports, so the bench takes the first frame of the job after the release as the primary's. The give-up case tells the fault only by its dispatch edge (H+5 against H+7), because the completion record and `STATUS` are the same whichever copy is given up. Quarantines by a discarded digest, the timer or a compare, rerun copies, other engine pairs and the hold-back of younger ready jobs are not covered there, and the bench's order check lets a younger job start first while any engine is starved of credits.
- The bench's model records `STATUS.DISPATCH_STOPPED` once for each stop, while the block raises it again in every cycle of a stop (Interface section 7.7). A test that clears `STATUS` during a stop would report false errors, so the pair_quarantine cases clear it before their sets.
- The read-pipeline fault adds two stages, because one added stage gives a latency of 5 cycles, which the limit allows. Sign-off's faults check cannot take the latency goal as its catcher, so the latency run's own bound catches it.
- The derivative's bench checks of credits, `OCCUPANCY` and a full buffer run at 16 banks only, in its patched copy.
- Mutants: each configuration's draw catches 28 of 30, and its control draw catches 18 of 20 in revision 7 and 19 of 20 in revision 8 and the derivative. The two survivors of each first draw are the known equivalent pair, the clock of slot 62's job information inverted at its clock gate (the tag, start and chunk count load half a cycle early with the same values, read two cycles later at the earliest) and bit 1 of the rerun copy's state stuck at 0 where the claim forms the candidate's exclusions (it only makes a pending rerun copy count as running, and a rerun copy is pending only after both pair copies are done, when no pair copy can be claimed). Each control draw's survivor is the role term stuck at 1 where the held candidate's exclusions are read again (`held_other`): it lets the candidate's own copy count, but that copy is WAIT in every cycle in which the candidate is held, so no engine and no other copy is added. Sign-off did not prove it equivalent. Revision 7's control draw also left port 7's partner credit term stuck at 1 in its address generator, which is equivalent at the ports, because port 7's partner is always a lower port, so port 7 never leads a pair and its advance request does not depend on the term (Functional ECO 1, section 4), and the lockstep run checks that premise. Revision 7's first draw of release 1.8 also left a same-job order term and port 2's feed quarantine term alive, and the bench got a check for each (Revisions 7 and 8: Run Record, section 5).

The status of the earlier revisions, with their own open items, is in the README of release 1.7 and in runs/.
