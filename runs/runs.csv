run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
r01-16,2026-12-23,1d860e4,synth,3,,,,,6882.6,45983,first synthesis at 16 banks; slack by the synthesis estimate; 11914 registers
r01-20,2026-12-23,1d860e4,synth,0,,,,,7139.7,47672,first synthesis at 20 banks; nearest 50000 so NUM_BANKS is 20; 12046 registers
r02-20,2026-12-23,1d860e4,place,105.0,0.0,-8.5,0,,8599.6,53155,first placement at 20 banks; ideal clocks; SLVT 0.9%
r02-16,2026-12-23,1d860e4,place,-0.3,-0.3,-9.5,0,,8187.5,50875,same flow at 16 banks for comparison; SLVT 1.1%
backend-clock-trunk,2026-12-22,9775ca8,cts,133.0,0.0,15.0,,,6561.7,41977,placeholder controller; three-buffer clock trunk; SRAM clock pins inside the registers' spread; backend_clock_trunk.rst
backend-macro-access,2026-12-22,9775ca8,global_route,176.9,0.0,10.0,0,3040 pins without access,6722.3,43516,placeholder controller; macro y on the row grid left SRAM pins off the M4 tracks; backend_macro_access.rst
backend-first-route,2026-12-23,9775ca8,finish,258.1,0.0,9.7,0,0,6720.9,43805,placeholder controller; clk skew 27.4 ps and insertion 288 ps at SS; backend_first_route.rst
backend-port-buffers,2026-12-23,9775ca8,finish,166.6,0.0,7.3,0,0,6747.2,44144,placeholder controller; buffers on every port after global placement; backend_first_route.rst
backend-via-spacing,2026-12-23,b80731c,finish,221.7,0.0,10.7,0,0,6759.7,44289,placeholder controller; M2 rails over the M1 rails clear sign-off V1.S.3; backend_via_spacing.rst
backend-real20-lvt-tree,2026-12-23,a1d484f,finish,189.8,0.0,9.5,0,0,9492.6,62922,first 20-bank placement (r02-20); clk insertion 343.5 ps at SS within 6.5 ps of the limit; backend_clock_latency.rst
backend-real20-slvt-tree,2026-12-23,945a9c3,finish,191.9,0.0,10.1,0,0,9331.6,61802,rebuilt with M2 rails and port buffers; SLVT clock tree; clk insertion 302.4 ps and skew 30.2 ps at SS; backend_clock_latency.rst
signoff-1,2026-12-23,89a9f05,signoff,195.1,0.0,11.9,0,84,9492.6,62922,whole sign-off FAIL: V1.S.3 84 markers; 60 ports without buffer; structure and crossing entries; mutants 23 of 30; signoff.rst
signoff-2,2026-12-23,4635e2d,signoff,199.7,0.0,5.9,0,0,9331.6,61802,whole sign-off: every check met; failures only from stale pending rows and the unrecorded figures; signoff.rst
signoff-3,2026-12-23,5f29a7f,signoff,199.7,0.0,5.9,0,0,9331.6,61802,whole sign-off with --record: SIGNOFF PASS; signoff.rst
signoff-4,2026-12-23,ac13143,signoff,106.2,0.0,6.2,0,0,9404.6,62582,make signoff from a clean clone with the fixed outline: every check but record passed; one east pin one track off from the outline's new arithmetic moved the whole placement; release.rst
signoff-5,2026-12-23,7c2f7ec,signoff,199.7,0.0,5.9,0,0,9331.6,61802,make signoff with the outline computed on whole sites and rows: SIGNOFF PASS with rebuilt views and 7 planted faults; all 8 own steps pass; release.rst
signoff-6,2026-12-23,8eaee16,signoff,199.7,0.0,5.9,0,0,9331.6,61802,make signoff with the new bench checks: every check but record passed; bench_residency_cycles not yet in runs/signoff.csv; release.rst
release-1.0,2026-12-23,d0ceb55,signoff,199.7,0.0,5.9,0,0,9331.6,61802,release 1.0: make signoff from a clean clone SIGNOFF PASS with 31 checks and 8 own steps; --release on the same build SIGNOFF PASS; release.rst
1ghz-place-1,2026-12-23,9561842,place,92.2,0.0,9.3,0,,8530.4,54186,first placement of the 1 GHz grade: LVT default; every path class met 1.0 ns; grade_1ghz.rst
1ghz-signoff-1,2026-12-23,9561842,signoff,64.6,0.0,11.1,0,0,9914.6,69721,make signoff GRADE=1ghz: 28 checks passed; electrical (feed_credit[6] unbuffered); faults (floorplan.def not copied); record (no rows); grade_1ghz.rst
1ghz-signoff-2,2026-12-23,36decfe,signoff,79.5,0.0,10.8,0,0,9844.9,69299,grade with port buffers restored: SIGNOFF PASS with --record (30 checks) and all 7 own steps; grade_1ghz.rst
1ghz-drc-2-5,2026-12-23,36decfe,drc,,,,,0,,,four more DRC draws (seeds 2 to 5) on the layout of 1ghz-signoff-2: no violation; 259 of 486 windows checked in five draws; grade_1ghz.rst
1.0-drc-2-5,2026-12-23,c7677cc,drc,,,,,0,,,four more DRC draws (seeds 2 to 5) on release 1.0's layout: no violation; 258 of 486 windows checked in five draws; release.rst
release-1.1,2026-12-23,c7677cc,signoff,199.7,0.0,5.9,0,0,9331.6,61802,release 1.1 from one clean clone: make signoff and --release SIGNOFF PASS (31 checks) with figures of release 1.0 unchanged; release.rst
release-1.1-1ghz,2026-12-23,c7677cc,signoff,79.5,0.0,10.8,0,0,9844.9,69299,release 1.1 grade: make signoff GRADE=1ghz and --release SIGNOFF PASS (31 checks) and 8 own steps; release.rst
eco1-trial-1,2026-12-23,uncommitted,eco,,,,,,,,patch by structure: 6245 of 12062 register inputs differ after resynthesis; patch must be found by function; eco1.rst
eco1-trial-2,2026-12-23,uncommitted,eco,,,,,,,,patch by random-pattern function: 10 changed inputs but equiv fails on r_data_q[1:0] (false match); matches must be proved; eco1.rst
eco1-trial-3,2026-12-23,uncommitted,eco,,,,,,,,matches proved against synthesis's netlist: equiv fails on request_q (layout restructured by repair); match the layout's netlist; eco1.rst
eco1-trial-4,2026-12-23,uncommitted,eco,,,,,,,,matches against the layout: equiv passes with 438 cells; ABC for wide cones gives 180; eco1.rst
eco1-trial-5,2026-12-23,uncommitted,eco,-95.8,,,,,,,grade: new loads on a released INVx1 pair; nets fewest cells from a register preferred: +45.8 ps in the layout tool; eco1.rst
eco1-trial-6,2026-12-23,1a7d680,eco,,,-12.1,,,,,release 1.0: sign-off hold miss on a new scan hop and 52 partly extracted nets; hold repair after routing; eco1.rst
eco1-trial-8,2026-12-23,1a7d680,eco,90.3,0.0,5.8,0,,9351.1,61968,release 1.0: escaped register names and scan enable from the neighbour; sign-off frozen/slack/parasitics/power/IR pass; eco1.rst
eco1-signoff-1,2026-12-23,00c806c,signoff,90.3,0.0,5.8,0,0,9351.1,61968,ECO 1 on release 1.0: SIGNOFF PASS with --record (31 checks); 229 added 63 removed 0 moved 818 nets rerouted; eco1.rst
1ghz-eco1-signoff-1,2026-12-23,00c806c,signoff,68.7,0.0,10.8,0,0,9870.4,69515,ECO 1 on the 1 GHz grade: SIGNOFF PASS with --record (31 checks); 266 added 50 removed 0 moved 835 nets rerouted; eco1.rst
release-1.2,2026-12-24,eaa6c89,signoff,199.7,0.0,5.9,0,0,9331.6,61802,release 1.2 from one clean clone: make signoff (side by side with the grade) and --release SIGNOFF PASS (31 checks) with release 1.0's figures unchanged; release.rst
release-1.2-eco1,2026-12-24,eaa6c89,signoff,90.3,0.0,5.8,0,0,9351.1,61968,release 1.2 ECO on release 1.0: make signoff and --release SIGNOFF PASS (32 checks with record) and 8 own steps; mutants 28/30 and 19/20 (mutant 24 caught); release.rst
release-1.2-1ghz,2026-12-24,eaa6c89,signoff,79.5,0.0,10.8,0,0,9844.9,69299,release 1.2 grade: make signoff GRADE=1ghz and --release SIGNOFF PASS (31 checks) with the grade's figures unchanged; release.rst
release-1.2-1ghz-eco1,2026-12-24,eaa6c89,signoff,68.7,0.0,10.8,0,0,9870.4,69515,release 1.2 ECO on the grade: make signoff GRADE=1ghz and --release SIGNOFF PASS (32 checks with record) and 8 own steps; mutants 28/30 and 19/20 (mutant 24 caught); release.rst
eco1-drc-2-3,2026-12-24,eaa6c89,drc,,,,,0,9351.1,61968,ECO on release 1.0: DRC draws --seed 2 and 3 on the release-1.2 layout passed; 217 of 486 windows with the sign-off draw; eco1.rst
1ghz-eco1-drc-2-3,2026-12-24,eaa6c89,drc,,,,,0,9870.4,69515,ECO on the grade: DRC draws --seed 2 and 3 on the release-1.2 layout passed; 211 of 486 windows with the sign-off draw; eco1.rst
rev3-trial-1,2026-12-24,0d94859,finish,119.0,0.0,11.4,0,0,9632.7,64993,revision 3 with 125 spare sets and the released clock-stage margin; layout tool's extraction; rev3.rst
rev3-trial-2,2026-12-24,853d2e5,finish,193.9,0.0,10.4,0,0,9518.1,64439,revision 3 with a 150 ps setup margin after the clock tree; 1 GHz +107.0 ps; rev3.rst
rev3-signoff-1,2026-12-24,a3989d4,signoff,206.9,0.0,6.6,0,0,9518.1,64439,revision 3: 31 checks passed; record failed for want of a row; rev3.rst
1ghz-rev3-signoff-1,2026-12-24,a3989d4,signoff,105.6,0.0,11.6,0,0,10156.0,72370,revision 3 of the grade: 31 checks passed; record failed for want of a row; rev3.rst
eco2-trial-7,2026-12-24,818f61a,finish,185.9,0.0,10.4,0,0,9518.1,64439,ECO 2 at 800 MHz on revision 3: 0 cells added or moved, 381 nets routed on M2-M5, frozen check passed; not signed off; rev3.rst
1ghz-eco2-trial-1,2026-12-24,18040e2,finish,-147.2,-579.6,12.0,0,0,10156.0,72370,ECO 2 on the grade with the stage of trial 7: lite_edge_q through one spare buffer to 12 inputs; rev3.rst
eco2-trial-8,2026-12-24,28a3b1d,finish,172.5,0.0,10.4,0,0,9518.1,64439,ECO 2 with groups of three inputs, copies on spare flops and every untouched net fixed: 213 spares and 3 spare flops, 490 nets; rev3.rst
1ghz-eco2-trial-2,2026-12-24,28a3b1d,finish,18.0,0.0,12.0,0,0,10156.0,72370,ECO 2 on the grade in the same form: 222 spares and 4 spare flops, 411 nets; 5 nets with held wires routed again; rev3.rst
eco2-signoff-1,2026-12-24,b36743a,signoff,186.3,0.0,6.1,0,0,9518.1,64439,ECO 2 at 800 MHz on trial eco2-trial-8: 29 checks passed; electrical failed (slew 45 pins up to 0.70 ns) and faults (ECO 1 fault's patch context); rev3.rst
eco2-trial-9,2026-12-24,c532a4d,finish,186.7,0.0,10.4,0,0,9518.1,64439,ECO 2 with copies fed through spare buffers and slew buffers beside drivers: 221 spares and 3 spare flops, 501 nets; about 56 pins over the slew limit; rev3.rst
1ghz-eco2-trial-3,2026-12-24,c532a4d,finish,0.6,0.0,12.0,0,0,10156.0,72370,ECO 2 on the grade in the same form with the held nets cut back: 229 spares and 4 spare flops, 416 nets; frozen 15 of 15; about 54 pins over the slew limit; rev3.rst
eco2-signoff-2,2026-12-24,c532a4d,signoff,196.1,0.0,6.8,0,0,9518.1,64439,ECO 2 at 800 MHz: SIGNOFF OPEN, 30 checks passed, electrical slew open (54 pins up to 0.46 ns at SS); 0 cells added/removed/moved/resized, 475 nets rerouted, V5 to M9 kept; 8 own steps passed; rev3.rst
1ghz-eco2-signoff-1,2026-12-24,c532a4d,signoff,38.7,0.0,11.7,0,0,10156.0,72370,ECO 2 on the grade: SIGNOFF OPEN, 30 checks passed, electrical slew open (52 pins up to 0.62 ns at SS); 0 cells changed, 421 nets rerouted, V5 to M9 kept; 8 own steps passed; rev3.rst
release-1.3-rev3,2026-12-24,c1d4a32,signoff,206.9,0.0,6.6,0,0,9518.1,64439,release 1.3: revision 3 --release SIGNOFF PASS (32 checks) on a clean clone beside the locked limits; release.rst
release-1.3-1ghz-rev3,2026-12-24,c1d4a32,signoff,105.6,0.0,11.6,0,0,10156.0,72370,release 1.3: revision 3 of the grade --release SIGNOFF PASS (32 checks) and 8 own steps; release.rst
eco2-trial-10,2026-12-24,d1eb2de,eco,181.3,0.0,10.4,0,0,9518.1,64439,stage variant before d1eb2de: spare AND2/OR2 as buffers and slew repair on the routed change (nearest buffer; buffer at the group); 0 pins over 320 ps in the layout tool; 234 spares and 3 flops; 506 nets; rev3.rst 2.4
1ghz-eco2-trial-4,2026-12-24,d1eb2de,eco,-50.3,-106.2,11.9,0,0,10156.0,72370,stage variant of eco2-trial-10: core_reset_q through five buffers; 9 pins over 320 ps; 260 spares and 4 flops; 549 nets; rev3.rst 2.4
eco2-trial-11,2026-12-24,d1eb2de,eco,2.0,0.0,10.4,0,0,9518.1,64439,stage variant: a buffer beside the register for each group; a weak driver's slew buffers 68 um off the way; 3 pins over; 507 nets; rev3.rst 2.4
1ghz-eco2-trial-5,2026-12-24,d1eb2de,eco,52.7,0.0,11.9,0,0,10156.0,72370,stage variant of eco2-trial-11; 4 pins over; 429 nets; rev3.rst 2.4
eco2-trial-12,2026-12-24,d1eb2de,eco,2.0,0.0,10.4,0,0,9518.1,64439,stage variant: a buffer's far loads to a buffer halfway; 3 pins over; 507 nets; rev3.rst 2.4
1ghz-eco2-trial-6,2026-12-24,d1eb2de,eco,52.0,0.0,11.9,0,0,10156.0,72370,stage variant of eco2-trial-12; 1 pin over; 429 nets; rev3.rst 2.4
eco2-trial-13,2026-12-24,d1eb2de,eco,186.2,0.0,10.4,0,0,9518.1,64439,committed stage: a weak driver's buffer on the way to its loads and no second one; 0 pins over; 234 spares and 3 flops; 504 nets; same eco.odb as make eco2-layout; rev3.rst 2.4
1ghz-eco2-trial-7,2026-12-24,d1eb2de,eco,58.6,0.0,11.9,0,0,10156.0,72370,committed stage on the grade; 0 pins over; 246 spares and 4 flops; 426 nets; same eco.odb as make eco2-layout; rev3.rst 2.4
eco2-signoff-3,2026-12-24,d1eb2de,signoff,196.5,0.0,6.7,0,0,9518.1,64439,ECO 2 at 800 MHz with the slew repair on the routed change: SIGNOFF PASS (--record) 31 checks; worst slew 298.1 ps at SS; 0 cells added/removed/moved/resized; 480 nets rerouted; V5 to M9 kept; 12 of 12 faults; 8 own steps passed; rev3.rst 2.5
1ghz-eco2-signoff-2,2026-12-24,d1eb2de,signoff,94.2,0.0,11.7,0,0,10156.0,72370,ECO 2 on the grade with the slew repair: SIGNOFF PASS (--record) 31 checks; worst slew 282.1 ps at SS; 0 cells changed; 431 nets rerouted; V5 to M9 kept; 12 of 12 faults; 8 own steps passed; rev3.rst 2.5
release-1.4-eco2,2026-12-24,c9f1919,signoff,196.5,0.0,6.7,0,0,9518.1,64439,release 1.4: clean clone beside the locked limits; make signoff-eco2 --release SIGNOFF PASS 32 checks and 8 own steps; layout equal to eco2-signoff-3's; release.rst 9
release-1.4-1ghz-eco2,2026-12-24,c9f1919,signoff,94.2,0.0,11.7,0,0,10156.0,72370,release 1.4 on the grade: --release SIGNOFF PASS 32 checks and 8 own steps; layout equal to 1ghz-eco2-signoff-2's; release.rst 9
b16-trial-0,2026-12-25,d372785,synth,,,,,,6891.7,45977,derivative's sources with revision 4's ID 0x5753_0004 at 16 banks: exactly the outline basis; b16.rst 1
b16-trial-1,2026-12-25,d372785,place,134.8,0.0,17.9,,,8337.8,52353,plan variant before d372785: 24 um base pitch and a logic-cell rule that found nothing; 122 spare sets (36 base and 86 dense) 179.8 um2; b16.rst 2.1
b16-trial-2,2026-12-25,d372785,place,134.8,0.0,17.9,,,8337.8,52353,committed spare plan: 183 sets (34 base and 149 dense) 2765 cells 266.1 um2; floorplan check 19 of 19; b16.rst 2.1
b16-trial-3,2026-12-25,d372785,finish,166.8,0.0,6.6,0,0,9282.7,62869,first routed: first global routes 62476 tracks over and none after three extra rounds; 0 router markers; layout tool's extraction; b16.rst 2.2
b16-signoff-1,2026-12-25,d4f9ccc,signoff,177.6,0.0,6.8,0,0,9282.7,62869,layout of b16-trial-3: SIGNOFF FAIL 29 passed; IR 3.587% VDD and 3.808% VSS at the table memories; record wants a row; power 108.3 mW; faults 11 of 11; b16.rst 3.1
b16-trial-4,2026-12-25,1071bae,finish,191.5,0.0,13.2,0,0,9284.9,62550,table memory M5 straps at 2.7 um: own steps pass; sign-off IR alone (--only ir) 3.012% VDD and 3.252% VSS at u_primary_digests; b16.rst 3.2
b16-trial-5,2026-12-25,1071bae,finish,160.5,0.0,13.0,0,0,,,stage variant in a clone: table memories' own grid with M6 straps at 5.4 um joined to M7; sign-off IR alone 10.464% VDD and 10.936% VSS (2.7 um: 10.364% and 10.851%); dropped; b16.rst 3.3
b16-trial-6,2026-12-25,1071bae,finish,133.9,0.0,12.4,0,0,9326.4,63096,stage variant in a clone: core M6 straps at 5.4 um: sign-off IR alone 1.4436% VDD and 1.3461% VSS; 0 router markers; b16.rst 3.3
b16-signoff-2,2026-12-25,4cde894,signoff,147.5,0.0,12.5,0,0,9326.4,63096,SIGNOFF PASS with --record: 30 checks; IR 1.44% VDD 1.35% VSS; power 108.6 mW; mutants 28/30 and 20/20; faults 12 of 12; own steps pass; b16.rst 3.4
release-1.5-b16,2026-12-25,9f55951,signoff,147.5,0.0,12.5,0,0,9326.4,63096,release 1.5: clean clone beside the locked limits; make signoff-b16 --release SIGNOFF PASS 31 checks and 8 own steps; layout equal to b16-signoff-2's; release.rst 10
release-1.5-rebuild,2026-12-25,9f55951,finish,,,,,,,,release 1.5: the eight released layouts rebuilt from an empty build folder to release 1.4's final.odb and final.def (SHA-256) and GDS (apart from dates); not signed off again; release.rst 10
rev5-trial-0,2026-12-25,6048cea,synth,,,,,,6858.9,47889,revision 5's sources: revision 4's RTL with 28 clock gates and ID 0x5753_0005; 131 cells more than revision 4's RTL alone (47758); rev5.rst 1
rev5-trial-1,2026-12-25,6048cea,finish,188.5,0.0,6.7,0,0,9683.4,66180,first routed layout: placement +82.8 ps; first global routes 13447 tracks over and none after four extra rounds; 0 router markers; clk 281.0-313.2 ps and skew 32.2 ps at SS with the 28 macro clock pins; layout tool's extraction; rev5.rst 2
rev5-power-1,2026-12-25,6048cea,signoff,,,,,,,,power and IR checks alone on rev5-trial-1: 83.2 mW against 126.8 mW of revision 4 (macros 64.8 mW); IR 0.89%; rev5.rst 3
rev5-signoff-1,2026-12-25,b9c6dad,signoff,,,,,,9683.4,66180,layout of rev5-trial-1 with --record: SIGNOFF FAIL; gatesim of the run that resets both domains failed in the bench's scan shift window (scan flops shift instead of taking the reset); stopped during the faults check; rev5.rst 4
rev5-signoff-2,2026-12-25,ff2846a,signoff,200.3,0.0,5.9,0,0,9683.4,66180,SIGNOFF PASS with --record: 31 checks; power 83.2 mW (goal 100, own goal 90) against 126.8 mW; IR 0.89% VDD 0.85% VSS; mutants 28/30 and 20/20; faults 14 of 14; frozen ports pins pin order outline against revision 4; rev5.rst 4
release-1.6-rev5,2026-12-25,1bfb084,signoff,200.3,0.0,5.9,0,0,9683.4,66180,release 1.6: clean clone beside the locked limits; make signoff-rev5 --release SIGNOFF PASS 32 checks and 8 own steps; power 83.2 mW; layout equal to rev5-signoff-2's; release.rst 11
release-1.6-rebuild,2026-12-25,1bfb084,finish,,,,,,,,release 1.6: the nine released layouts (releases 1.0 and 1.1, revisions 2 to 4 of both grades, the derivative) rebuilt from an empty build folder to release 1.5's final.odb and final.def (SHA-256) and GDS (apart from dates); not signed off again; release.rst 11
rev6-trial-1,2026-12-25,162d0ca,eco,-5.8,-5.8,6.7,,0,9683.4,66180,stage variant (before the weights): ECO 2's choice of spares; 197 spares and 484 nets; the sampled count's last gates 70 to 140 um from its register; rev6.rst 2.1
rev6-trial-2,2026-12-25,162d0ca,eco,56.9,0.0,6.7,,0,9683.4,66180,stage variant: wires into registers and from old pins under 600 ps weigh four times; 182 spares and 453 nets; rev6.rst 2.1
rev6-trial-3,2026-12-25,162d0ca,eco,-72.2,-366.9,6.7,,0,9683.4,66180,stage variant: every far read under 600 ps buffered beside its driver; nearest free buffer 48 um away; 192 spares and 464 nets; rev6.rst 2.2
rev6-trial-4,2026-12-25,162d0ca,eco,56.9,0.0,6.7,,0,9683.4,66180,the committed stage (trial 2's choice); 182 spares taken (29 as buffers; 10 BUFx4); 0 cells changed; 453 nets; worst slew 295 ps in the layout tool; rev6.rst 2
rev6-signoff-1,2026-12-25,e989178,signoff,100.6,0.0,5.9,,0,9683.4,66180,trial 4's layout before the bench patch with --only logic layout timing decks rebuilt goals: every check that ran passed; goals stopped on the two bench figures; rev6.rst 4.1
rev6-signoff-2,2026-12-25,d010343,signoff,100.6,0.0,5.9,,0,9683.4,66180,SIGNOFF PASS with --record: 31 checks; frozen 15 of 15 against revision 5 (0 cells changed; 421 nets rerouted; V5 to M9 kept); power 83.19 mW; IR 0.89%; worst slew 279.1 ps; mutants 28/30 and 19/20 (survivors proved equivalent); faults 19 of 19; own steps 9 of 9; an equivalence step rebuilt the layout under the run at 09:29 and was dropped, so checks that started after it may have read that layout; rev6.rst 4.4
release-1.7-rev6,2026-12-25,62ad761,signoff,100.6,0.0,5.9,,0,9683.4,66180,release 1.7: clean clone beside the locked limits; make signoff-rev6 --release SIGNOFF PASS 32 checks and 9 own steps in 59 minutes; revision 5 rebuilt first to release 1.6's database; revision 6's final.def equal to rev6-trial-4's; run of record of revision 6; release.rst 12
release-1.7-rebuild,2026-12-25,62ad761,finish,,,,,,,,release 1.7: the ten released layouts (releases 1.0 and 1.1, revisions 2 to 4 of both grades, the derivative, revision 5) rebuilt from an empty build folder to release 1.6's final.odb and final.def (SHA-256) and GDS (apart from dates); 44 committed views equal to those built; not signed off again; release.rst 12
rev7-trial-1,2026-12-25,7ba8af4,finish,185.9,0.0,11.6,,0,9884.6,68214,first layout of revision 7 with the mends and the new constraints at eight threads; layout tool's figures; 0 router markers; 193 spare sets; rev7.rst 3
rev8-trial-1,2026-12-25,7ba8af4,finish,51.3,0.0,10.7,,0,10336.8,73379,first layout of revision 8 (1 GHz grade) at eight threads; -5.0 ps after the tree and +51.3 ps routed in the layout tool; 0 router markers; 125 spare sets; rev7.rst 3
b16-trial-7,2026-12-25,7ba8af4,finish,183.5,0.0,11.7,,0,9468.3,64186,the derivative at revision 8's function at eight threads; layout tool's figures; 0 router markers; 175 spare sets; rev7.rst 3
rev7-timing-1,2026-12-25,7ba8af4,signoff,198.6,,13.0,,,9884.6,68214,rev7-trial-1's layout with --only slack clocks electrical sdc constrained exceptions: all passed; shift setup +1138 ps; exceptions check 26 minutes; rev7.rst 3
rev8-timing-1,2026-12-25,7ba8af4,signoff,79.9,,10.5,,,10336.8,73379,rev8-trial-1's layout with the same checks: all passed; shift setup +912 ps; rev7.rst 3
b16-timing-1,2026-12-25,7ba8af4,signoff,193.8,,12.0,,,9468.3,64186,b16-trial-7's layout with the same checks: all passed; shift setup +1132 ps; rev7.rst 3
rev7-rest-1,2026-12-25,7ba8af4,signoff,,,,,0,9884.6,68214,the other checks but coverage mutants and faults: crossings failed (rst_n and lite_rst_n into the synchronizers unlisted in shift); the rest passed; power 83.3 mW; IR 0.98%; rev7.rst 4
rev8-rest-1,2026-12-25,7ba8af4,signoff,,,,,0,10336.8,73379,the same on revision 8: crossings failed as on revision 7; the rest passed; power 159.5 mW; IR 2.68%; rev7.rst 4
rev7-record-1,2026-12-25,0b4aa81,signoff,198.6,0.0,13.0,,0,9884.6,68214,SIGNOFF PASS with --record in the work tree: 31 checks (record written); power 83.3 mW; IR 0.98%; coverage 100% and 99.1%; mutants 28/30 and 20/20 (survivors 8 and 26 equivalent); faults 20 of 20; rev7.rst 6
rev8-record-1,2026-12-25,0b4aa81,signoff,,,,,,10336.8,73379,whole run with --record beside two others and CI; its main process was killed by the memory limit after 17 checks had passed; not counted; release.rst 14
b16-record-1,2026-12-25,0b4aa81,signoff,193.8,0.0,12.0,,0,9468.3,64186,SIGNOFF PASS with --record in the work tree: 30 checks; power 108.9 mW; IR 1.44%; coverage 100% and 99.0%; mutants 28/30 and 20/20 (survivors 8 and 25 equivalent); faults 14 of 14; rev7.rst 6
rev8-record-2,2026-12-25,7099ffc,signoff,79.9,0.0,10.5,,0,10336.8,73379,SIGNOFF PASS with --record in the work tree: 31 checks; power 159.5 mW; IR 2.68%; coverage 100% and 99.0%; mutants 28/30 and 20/20 (survivors 8 and 26 equivalent); faults 13 of 13; rev7.rst 6
release-1.8-rev7,2026-12-25,7099ffc,signoff,198.6,0.0,13.0,,0,9884.6,68214,release 1.8: clean clone beside the locked limits; layouts built from the RTL at 13e9f0c equal the work tree's by SHA-256; make signoff-rev7 --release SIGNOFF PASS 32 checks and 9 own steps in 49 minutes; run of record of revision 7; release.rst 14
release-1.8-rev8,2026-12-25,9d445b2,signoff,79.9,0.0,10.5,,0,10336.8,73379,release 1.8: same clone; make signoff-rev8 --release SIGNOFF PASS 32 checks and 8 steps (7 own) in 44 minutes; run of record of revision 8; release.rst 14
release-1.8-b16,2026-12-25,7099ffc,signoff,193.8,0.0,12.0,,0,9468.3,64186,release 1.8: same clone; make signoff-b16 --release SIGNOFF PASS 31 checks (frozen not applicable) and 8 steps (7 own) in 47 minutes; run of record of the derivative; release.rst 14
ci-release-1.8,2026-12-25,0b4aa81,ci,,,,,,,,.ci/run on a clean clone with an empty home folder: 8 steps passed in 1431 s beside three sign-off runs; release.rst 14
rev7-trial-2,2026-12-26,9ffd664,finish,178.2,0.0,1.7,,0,9757.8,66794,revision 7 laid out again with the timer on the port debt at eight threads; one ECO round left hold +1.7 ps at FF (scan_in[2] to g_slot[44].tag_q[3]/SI); layout tool's figures; 0 router markers; rev7.rst 7
rev7-slack-2,2026-12-26,9ffd664,signoff,191.3,,-0.9,,,9757.8,66794,rev7-trial-2's layout with --only slack: failed hold/func/FF and hold/shift/FF by 0.86 ps on that path; setup passed; rev7.rst 7
rev7-mutants-2,2026-12-26,9ffd664,signoff,,,,,,,,--only mutants on the RTL of this commit with release 1.8's bench: passed; survivors 8 and 27 (the known equivalent pair) and 97 (port 7's partner credit term; proved equivalent); rev7.rst 7
rev7-trial-3,2026-12-26,8bcd38c,finish,178.2,0.0,12.6,,0,9760.8,66826,ECO in up to three rounds; the second round changed 118 nets and met every target; layout tool's figures; 0 router markers; rev7.rst 7
rev7-slack-3,2026-12-26,8bcd38c,signoff,191.3,,12.2,,,9760.8,66826,rev7-trial-3's layout with --only slack: 36 of 36 passed; rev7.rst 7
rev8-trial-2,2026-12-26,8bcd38c,finish,47.4,0.0,12.4,,0,10394.0,74461,revision 8 laid out again with the timer on the port debt; one ECO round met every target; layout tool's figures; 0 router markers; rev7.rst 7
b16-trial-8,2026-12-26,8bcd38c,finish,139.4,0.0,11.6,,0,9388.0,63440,the derivative laid out again with the timer on the port debt; one ECO round met every target; layout tool's figures; 0 router markers; rev7.rst 7
rev8-record-3,2026-12-26,0994fb5,signoff,58.0,0.0,7.7,,0,10394.0,74461,SIGNOFF PASS with --record in the work tree: 31 checks (record written); 7 own steps passed in 50 minutes; power 159.1 mW; IR 2.69%; coverage 100% and 99.0%; mutants 28/30 and 20/20 (control mutant 97 set aside and redrawn); faults 14 of 14; rev7.rst 7
rev7-record-2,2026-12-26,99060e7,signoff,191.3,0.0,12.2,,0,9760.8,66826,SIGNOFF PASS with --record in the work tree: 31 checks (record written); 8 own steps passed in 51 minutes; power 83.3 mW; IR 0.96%; coverage 100% and 99.1%; mutants 28/30 and 19/20 (survivors 8 and 27 the equivalent pair; 97 equivalent at the ports; not proved by sign-off); faults 21 of 21; rev7.rst 7
b16-record-2,2026-12-26,99060e7,signoff,151.6,0.0,12.8,,0,9388.0,63440,SIGNOFF PASS with --record in the work tree: 30 checks (record written); 7 own steps passed in 52 minutes; power 108.7 mW; IR 1.44%; coverage 100% and 99.0%; mutants 28/30 and 20/20; faults 15 of 15; rev7.rst 7
release-1.9-rev7,2026-12-26,a19d3ab,signoff,191.3,0.0,12.2,,0,9760.8,66826,release 1.9: clean clone beside the locked limits; layouts built from the RTL at 99060e7 equal the work tree's by SHA-256; make signoff-rev7 --release SIGNOFF PASS 32 checks and 8 own steps in 56 minutes; every figure equal to rev7-record-2; release.rst 15
release-1.9-rev8,2026-12-26,57a87a6,signoff,58.0,0.0,7.7,,0,10394.0,74461,release 1.9: same clone; make signoff-rev8 --release SIGNOFF PASS 32 checks and 7 own steps in 54 minutes; every figure equal to rev8-record-3; release.rst 15
release-1.9-b16,2026-12-26,57a87a6,signoff,151.6,0.0,12.8,,0,9388.0,63440,release 1.9: same clone; make signoff-b16 --release SIGNOFF PASS 31 checks (frozen not applicable) and 7 own steps in 54 minutes; every figure equal to b16-record-2; release.rst 15
rev7-trial-4,2026-12-26,dd06651,finish,116.5,0.0,6.2,,0,9893.5,67697,revision 7 laid out again with the held candidate's exclusions read at every edge; 49041 cells after synthesis (+633); the ECO stage ran no repair round; worst setup path in the intake's chunk check; layout tool's figures; 0 router markers; rev7.rst 8
rev8-trial-3,2026-12-26,dd06651,finish,40.7,0.0,8.7,,0,10581.4,75683,revision 8 laid out again with the same mend; 49317 cells after synthesis (+844); one ECO round met every target; worst setup path from PROGRESS_LIMIT into the timers; layout tool's figures; 0 router markers; rev7.rst 8
b16-trial-9,2026-12-26,dd06651,finish,109.0,0.0,11.0,,0,9577.4,65076,the derivative laid out again with the same mend; 47615 cells after synthesis (+844); one ECO round met every target; layout tool's figures; 0 router markers; rev7.rst 8
rev7-slack-4,2026-12-26,dd06651,signoff,128.3,,3.1,,,9893.5,67697,rev7-trial-4's layout with --only slack: 36 of 36 passed; least hold dig_data[497] to g_port[7] pin_data_q[49] at FF; rev7.rst 8
rev8-slack-4,2026-12-26,dd06651,signoff,62.3,,9.4,,,10581.4,75683,rev8-trial-3's layout with --only slack: 36 of 36 passed; rev7.rst 8
b16-slack-4,2026-12-26,dd06651,signoff,121.9,,7.8,,,9577.4,65076,b16-trial-9's layout with --only slack: 36 of 36 passed; rev7.rst 8
rev7-rest-2,2026-12-26,dd06651,signoff,,,,,,9893.5,67697,the layout checks without the bench's: placement size structure grid crossings frozen lvs and equiv passed; stopped after 20 minutes to start the record runs; not counted
rev8-rest-2,2026-12-26,dd06651,signoff,,,,,,10581.4,75683,the same on revision 8: placement size structure grid frozen lvs and equiv passed; stopped with rev7-rest-2; not counted
rev7-record-3,2026-12-26,7537c46,signoff,,,,,0,9893.5,67697,the mend's first form (rev7-trial-4) with --record in the work tree: SIGNOFF PASS with 31 checks and 9 own steps passed in 62 minutes beside rev8-record-4; its record was not kept because the second form replaced the layout; rev7.rst 8
rev8-record-4,2026-12-26,7537c46,signoff,,,,,0,10581.4,75683,the mend's first form (rev8-trial-3) with --record: SIGNOFF FAIL in faults; the clean run of the floorplan check failed on utilization 49.02% against 48% within 1 point; own steps stopped after the four-state check; rev7.rst 8
rev7-trial-5,2026-12-26,ac8b90c,place,,,,,,,,the mend's second form (engines kept from the claim); 49119 cells after synthesis; utilization 48.92%; the floorplan check failed on spare_regions with 169 sets over the control units against 170; rev7.rst 8
rev7-trial-6,2026-12-26,81e7a30,finish,124.7,0.0,10.4,,0,9807.4,67146,the second form with the spare stage's added set over the control units (170 of 170); one ECO round met every target; layout tool's figures; 0 router markers; rev7.rst 8
rev8-trial-4,2026-12-26,ac8b90c,finish,60.6,0.0,5.9,,0,10469.5,73488,the second form on revision 8; 48852 cells after synthesis (465 fewer than the first form); utilization 48.89%; the ECO stage found nothing to repair; layout tool's figures; 0 router markers; rev7.rst 8
b16-trial-10,2026-12-26,81e7a30,finish,174.4,0.0,9.4,,0,9482.6,64515,the second form on the derivative; 47282 cells after synthesis; utilization 48.97%; 162 sets over the control units against 160; layout tool's figures; 0 router markers; rev7.rst 8
rev7-slack-5,2026-12-26,a72c65c,signoff,144.4,,8.1,,,9807.4,67146,rev7-trial-6's layout with --only slack: 36 of 36 passed; rev7.rst 8
rev8-slack-5,2026-12-26,a72c65c,signoff,76.5,,4.5,,,10469.5,73488,rev8-trial-4's layout with --only slack: 36 of 36 passed; rev7.rst 8
b16-slack-5,2026-12-26,a72c65c,signoff,182.6,,7.1,,,9482.6,64515,b16-trial-10's layout with --only slack: 36 of 36 passed; rev7.rst 8
rev7-record-4,2026-12-26,a72c65c,signoff,144.4,0.0,8.1,,0,9807.4,67146,SIGNOFF PASS with --record in the work tree: 31 checks (record written); 8 own steps passed in 50 minutes; power 83.2 mW; IR 1.22%; coverage 100% and 99.1%; mutants 28/30 and 18/20 (survivors 8 and 27 the equivalent pair; control 97 the held role term and 98 port 7's partner term; both equivalent; not proved by sign-off); faults 22 of 22; rev7.rst 8
rev8-record-5,2026-12-26,a72c65c,signoff,76.5,0.0,4.5,,0,10469.5,73488,SIGNOFF PASS with --record in the work tree: 31 checks (record written); power 159.8 mW; IR 2.68%; coverage 100% and 99.1%; mutants 28/30 and 19/20 (control 97 the held role term); faults 15 of 15; own step check-floorplan-routed failed on spare_outputs (a spare flop's scan hop through two inverters) and passed after the check's fix; the other 6 own steps passed; rev7.rst 8
b16-record-3,2026-12-26,4955338,signoff,182.6,0.0,7.1,,0,9482.6,64515,SIGNOFF PASS with --record in the work tree: 30 checks (record written); 7 own steps passed in 45 minutes; power 108.6 mW; IR 1.44%; coverage 100% and 99.1%; mutants 28/30 and 19/20 (control 97 the held role term); faults 16 of 16; rev7.rst 8
release-1.10-rev7,2026-12-26,4955338,signoff,144.4,0.0,8.1,,0,9807.4,67146,release 1.10: clean clone beside the locked limits; layouts built from the RTL at a72c65c equal the work tree's by SHA-256; make signoff-rev7 --release SIGNOFF PASS 32 checks and 8 own steps in 49 minutes; every figure equal to rev7-record-4; release.rst 16
ci-release-1.10,2026-12-26,ddc4f2e,ci,,,,,,,,.ci/run on a clean clone with an empty home folder: 8 steps passed in 1403 s beside two sign-off runs; release.rst 16
release-1.10-rev8,2026-12-26,d6c684f,signoff,76.5,0.0,4.5,,0,10469.5,73488,release 1.10: same clone; make signoff-rev8 --release SIGNOFF PASS 32 checks and 7 own steps in 50 minutes; the routed floorplan check passed with the fixed check; every figure equal to rev8-record-5; release.rst 16
release-1.10-b16,2026-12-26,d6c684f,signoff,182.6,0.0,7.1,,0,9482.6,64515,release 1.10: same clone; make signoff-b16 --release SIGNOFF PASS 31 checks (frozen not applicable) and 7 own steps in 54 minutes; every figure equal to b16-record-3; release.rst 16
base-record-1,2026-12-26,e37c904,signoff,83.1,0.0,7.7,,0,9390.0,62903,release 1.0's configuration at the current constraints with --record in the work tree: 29 checks passed and rebuilt failed on the three timing models (record written); 7 own steps passed after it; power 126.5 mW; IR 2.60%; mutants 28/30 and 19/20 (survivors 8 and 26 the equivalent pair; control 95 port 7's partner term); faults 7 of 7; release.rst 17
eco1-record-1,2026-12-26,e37c904,signoff,47.3,0.0,7.8,,0,9414.5,63108,ECO 1 on that layout with --record in a clone: 30 checks passed and rebuilt failed on the three timing models (record written); 262 cells added and 57 removed; 7 own steps passed in the work tree on a layout equal by SHA-256; power 126.6 mW; mutants 28/30 and 19/20; faults 9 of 9; release.rst 17
base-clean-1,2026-12-27,bdc61d4,signoff,83.1,0.0,7.7,,0,9390.0,62903,clean clone beside the locked limits: make signoff SIGNOFF PASS 31 checks (frozen not applicable) and 7 own steps; final.def equal to the work tree's by SHA-256; every figure equal to base-record-1; release.rst 17
eco1-clean-1,2026-12-27,bdc61d4,signoff,47.3,0.0,7.8,,0,9414.5,63108,same make signoff: SIGNOFF PASS 32 checks and 7 own steps; 16 steps in 123 minutes; every figure equal to eco1-record-1; release.rst 17
ci-acf6b69,2026-12-27,acf6b69,ci,,,,,,,,.ci/run on a clean clone with an empty home folder: 8 steps passed in 1741 s beside the make signoff run; release.rst 17
