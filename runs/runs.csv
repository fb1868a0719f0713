run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-first,2026-12-23,none,synthesis,0,0,,,,9234.0,40665,DEPTH 64; slack +1 ps by the synthesis estimate of the layout; DEPTH 40 gives 36090 cells
place-first,2026-12-23,none,placement,0,0,-9.5,0,,10556,42804,DEPTH 64; worst setup slack +125.4 ps on estimated wires with ideal clocks; hold before the clock tree; bands 51.6/35.8/52.8% (south/channels/north); area includes taps and macros
route-first,2026-12-24,none,clock tree,0,0,5.2,,,11076,48688,DEPTH 64; placement wires; setup +11.2 ps SS; hold +5.2 ps FF in func and shift; 4680 hold buffers
route-first,2026-12-24,none,global route,0,0,6.0,0,,11210,50977,global-route wires; setup +58.5 ps SS; overflow 924 tracks at the first routes and 0 at the end; 6969 hold buffers
route-first,2026-12-24,none,routed,0,0,6.4,0,0,11210,50977,extracted; setup +84.9 ps SS; hold +6.4 ps FF; sign-off slack 105/105 and electrical 31/31; clk skew 41.4 ps SS; clock slew 43.3 ps SS and 33.5 ps TT; 16 chains of 782-783 flops with 3 lockups
signoff-first,2026-12-24,32b1eac,whole sign-off,0,0,6.4,0,0,11210,50967,SIGNOFF FAIL: structure (lockups unlisted); crossings (synchronizer into a lockup); ir (sources off the straps; then VDD 6.71% VSS 20.05%); gatesim (one run from ones); record
route-second,2026-12-24,24af3ff,routed,0,0,,0,0,,51213,pins off the M5 strap pairs and a 2.0 um / 6.4 um M8-M9 mesh; own checks: MBIST IR at 1.25x VDD 1.51% VSS 1.85% (was 3.20% and 6.81%); all own checks pass
signoff-second,2026-12-24,24af3ff,whole sign-off,0,0,6.2,0,0,,51213,SIGNOFF FAIL: 27 passed; ir VDD 2.98% VSS 3.38% against 2.4% at the macros; record (no runs/signoff.csv)
ir-grid,2026-12-24,f9462b1,routed,,,,0,0,,,macro grid and wider M6/M7; sign-off power and ir only: VDD 1.55% VSS 1.83% at 5.89 mW a macro (was 2.98%/3.38% at 8.89 mW); 2.9% of the die above 100% at global route
hold-buffers,2026-12-24,4e7fed4,routed,91.9,0,6.0,0,0,,47243,chains stitched again by clock-tree leaf and shift hold left out at 65 crossing data pins; hold cells 7146 to 3031 against the baseline of f7238a6; sign-off slack 105/105 with --only slack
eco,2026-12-24,6e2be69,eco,2.5,0,6.1,0,0,,,ECO stage on the routed layout of 24af3ff: nothing to fix; on a damaged copy setup -66.5 ps and hold -4.4 ps repaired to +5.3 and +6.1 ps with no router violations
lockups,2026-12-24,fd7b84d,routed,94.0,0,6.1,0,0,,47176,chain 15 led by one rising TAP flop and a latch into the falling ones; 3 lockups none opening on its capture edge of another clock; scan shift 2057 bits none wrong
signoff-record,2026-12-24,84f062d,whole sign-off,109.0,0,6.1,0,0,18790.8,47176,SIGNOFF PASS 28 passed with --record from a clean clone; own checks hand-off checks and BIST netlist all pass; IR VDD 1.54% VSS 1.87%; 3093 hold cells
release,2026-12-24,c60d26d,whole sign-off,109.0,0,6.1,0,0,18790.8,47176,release 1.0: make signoff RELEASE=1 from a clean clone; SIGNOFF PASS 29 passed with the record compared; own checks hand-off checks and BIST netlist pass
record-1.1,2026-12-24,b2ef5cc,whole sign-off,108.9,0,6.1,0,0,18790.8,47190,revision 2 as an ECO on release 1.0: SIGNOFF PASS rda 28 and rda_eco 29 with --record; frozen 19 added 5 removed 0 moved 41 nets rerouted; ECO own checks did not start (Makefile race) and passed alone
release-1.1,2026-12-24,534e157,whole sign-off,108.9,0,6.1,0,0,18790.8,47190,release 1.1: make signoff RELEASE=1 from a clean clone; SIGNOFF PASS rda 29 and rda_eco 30 with the record compared; make exited 1 on the Makefile race of the ECO own checks
release-1.1b,2026-12-24,b5833f9,whole sign-off,108.9,0,6.1,0,0,18790.8,47190,release 1.1: make signoff RELEASE=1 from a clean clone exit 0 in 6943 s; SIGNOFF PASS rda 29 and rda_eco 30 with the record compared; frozen 7/7 goals 9/9; own checks of both layouts hand-off checks eco-views eco-equiv and BIST netlist pass
grade-baseline,2026-12-25,1503ecc,whole sign-off,4.9,0,6.1,0,0,18790.8,47190,revision 2's routed layout under the speed grade's constraints at 0.833 ns: slack 105/105 and electrical 31/31 pass; worst ret1_ready into a return queue clock gate; closes down to about 0.828 ns
grade-vt,2026-12-25,e7077c4,eco,24.9,0,6.1,0,0,,47190,threshold swaps in place on revision 2's layout: 152 LVT cells to SLVT with no wire changed; own extraction -10.0 ps in the union of modes to +24.9 ps; SLVT 0.66%; the first try stopped on a hold cell taken for a buffer
record-9600,2026-12-25,4ae8a60,whole sign-off,28.6,0,6.1,0,0,18790.8,47190,SIGNOFF PASS rda_9600 29 passed with --record; 87.34 mW; IR VDD 1.72% VSS 2.09%; 76.81 GB/s; own checks hand-off checks BIST netlist and equivalence to revision 2 pass
release-1.2a,2026-12-25,3034613,whole sign-off,28.6,0,6.1,0,0,18790.8,47190,rehearsal clone under /var/cache: make signoff RELEASE=1 SIGNOFF PASS rda 28 rda_eco 29 rda_9600 29 with lock N/A (no locked files beside the clone); every own check passes
release-1.2,2026-12-25,3034613,whole sign-off,28.6,0,6.1,0,0,18790.8,47190,release 1.2: clean clone beside the checkout make signoff RELEASE=1 exit 0 in 6271 s; SIGNOFF PASS rda 29 rda_eco 30 rda_9600 30 with record 19/19 each; three final DEFs byte for byte; every own check hand-off check LEF comparison equivalence and BIST netlist run passes
spare-place,2026-12-25,f23ca7d,eco,,,,0,0,,47835,spare cell base on revision 2's routed layout: 43 clusters of 15 cells (645) on free sites; tie nets routed on M1 to M3 with 49390 nets held; first round 4 clusters failed and were planned again; worst register 19.98 um outside the pin channels; 12 registers in the channels 20.20 to 24.60 um
record-spare,2026-12-25,f23ca7d,whole sign-off,110.1,0,6.1,0,0,18790.8,47835,SIGNOFF PASS rda_spare 29 passed with --record; frozen 6/6; 78.01 mW; IR VDD 1.54% VSS 1.87%; nets rerouted 43 (new tie nets); own checks hand-off checks BIST netlist and equivalence to revision 2 pass
metal-fix,2026-12-25,f23ca7d,eco,94.0,0,6.1,0,0,,47835,revision 3 on the base's spares: spare_37_or and spare_28_or; 8 nets routed on M2 and M3 with every other wire held and the base's free abstract areas blocked; check mode only (flow's extraction); masks M1 V1 M2 V2 M3 V3 M4; a first route without the blockages newly obstructed 4.6 um2 of M3
record-metal,2026-12-25,f23ca7d,whole sign-off,108.9,0,6.1,0,0,18790.8,47835,SIGNOFF PASS rda_metal 29 passed with --record; frozen 14/14 (base_layers and M5 to M9); goals 10/10 (no cell added removed moved or resized; 8 nets rerouted); 78.01 mW; revision 3 bench 68.29 GB/s; mutants 27/30 19/20; own checks hand-off checks mask list BIST netlist and equivalence pass
release-1.3,2026-12-25,cf870a8,whole sign-off,108.9,0,6.1,0,0,18790.8,47835,clean clone make signoff RELEASE=1: five final DEFs byte for byte; SIGNOFF PASS rda 29 rda_eco 30 rda_spare 30 rda_metal 30 with record 19/19 each; the grade's sign-off ended by an out-of-memory kill with five sign-offs side by side; not a release
release-1.3b,2026-12-25,a0bf26f,whole sign-off,108.9,0,6.1,0,0,18790.8,47835,release 1.3: clean clone beside the checkout make signoff RELEASE=1 exit 0 in 15863 s with at most three runs at once; five final DEFs byte for byte; SIGNOFF PASS rda 29 rda_eco 30 rda_9600 30 rda_spare 30 rda_metal 30 with record 19/19 each; every own check hand-off check LEF comparison mask list equivalence and BIST netlist run passes
metal-netlist-bench,2026-12-25,547fef4,netlist bench,,,,,,,47835,revision 3's bench on its final netlist at zero delay in the working folder: 12 runs BENCH PASS; registers run on the base's final netlist BENCH FAIL 67 errors (ID 0x52444102 first); not part of run release-1.3b
release-1.3c,2026-12-25,4d62101,whole sign-off,108.9,0,6.1,0,0,18790.8,47835,release 1.3: clean clone beside the checkout make signoff RELEASE=1 exit 0 in 14558 s with at most three runs at once; five final DEFs byte for byte; SIGNOFF PASS rda 29 rda_eco 30 rda_9600 30 rda_spare 30 rda_metal 30 with record 19/19 each; every own check hand-off check LEF comparison mask list equivalence BIST netlist run and revision 3 netlist bench passes with its faulty twin refused
compact-place,2026-12-26,562d60f,placement,85.8,0,,0,,16854.5,44561,area derivative's first placement in the working folder: 183.6 x 91.8 um at 60.21%; target density 0.6536 from the free rows' 0.5936; bands 61.9/41.9/61.8% (south/channels/north); south band congestion 99th percentile 73.5% with no gcell over 100%; worst class the release head into its count on estimated wires with ideal clocks; area is the die's
record-compact,2026-12-26,562d60f,whole sign-off,115.3,0,2.8,0,0,16854.5,46870,area derivative rda_compact in the working folder with --record: SIGNOFF PASS 29 passed; 63 spare clusters (945 cells) with every control register within 19.04 um; 1571 hold cells against release 1.0's 3129; 77.81 mW; IR VDD 1.87% VSS 1.96%; a clean clone of 562d60f rebuilt its final DEF and the five released ones byte for byte
release-1.4,2026-12-26,c8c3da6,whole sign-off,115.3,0,2.8,0,0,16854.5,46870,release 1.4: clean clone beside the checkout make signoff RELEASE=1 exit 0 in 14975 s with at most three runs at once; six final DEFs byte for byte; SIGNOFF PASS rda 29 rda_eco 30 rda_9600 30 rda_spare 30 rda_metal 30 rda_compact 30 with record 19/19 each; every own check hand-off check equivalence BIST netlist run and netlist bench of the six passes with its faulty twin refused; slack area and cells are the derivative's
synth-r4,2026-12-26,4fe0bd4,synthesis,3,0,,,,9419.1,42093,revision 4 synthesized with revision 3's script and constraints: 1892 cells more than revision 3's 40201 (the late counts of both trackers and the wider cover and start counts); slack by the synthesis estimate
bench-late,2026-12-26,5262209,simulation,,,,,,,,late_overlap in the simulator: fails on revision 3's RTL at DEPTH 64 and 40 (cases 1 and 2; 80 of 576 plain groups and 82 and 79 across the wrap on each subchannel) and passes on revision 4's with all twelve other runs
place-r4,2026-12-26,4785757,placement,95.5,0,17.2,0,,18790.8,45575,rda in the working folder: 55.35% at floorplan in the frozen 359 rows; worst path the late count on estimated wires with ideal clocks; bands 54.1/39.0/55.1% (south/channels/north); area is the die's
place-r4-compact,2026-12-26,4785757,placement,,0,,0,,16854.5,46439,rda_compact in the working folder: 61.71% at floorplan in the frozen 340 rows; target density 0.6741 from the free rows' 0.6141; 975 spare cells in 65 clusters; bands 63.9/41.9/64.2%; floorplan five rows larger refused at 59.94%; area is the die's
record-r4,2026-12-26,4785757,whole sign-off,92.2,0,6.0,0,0,18790.8,49845,rda of revision 4 from a clean clone with make signoff and --record: SIGNOFF PASS 28 passed; 78.42 mW; IR VDD 1.75% VSS 1.92%; 3553 hold cells; final DEF 6bf76b3a byte for byte as in the working folder
record-r4,2026-12-26,4785757,whole sign-off,28.0,0,6.0,0,0,18790.8,49845,rda_9600 of revision 4 in the same run: SIGNOFF PASS 29 passed; 200 cells and one clock gate on SLVT; 87.79 mW; IR VDD 1.96% VSS 2.15%; 76.81 GB/s
record-r4,2026-12-26,4785757,whole sign-off,104.4,0,4.3,0,0,16854.5,48930,rda_compact of revision 4 in the same run: SIGNOFF PASS 29 passed; 975 spare cells in 65 clusters with every control register within 19.30 um; displacement margin check failed (15.0 um plan and 5.73 um move over 20 um); 78.28 mW; IR VDD 1.62% VSS 1.90%
record-r4b,2026-12-27,7b4470f,whole sign-off,92.2,0,6.0,0,0,18790.8,49845,rda of revision 4 from a clean clone with make signoff and --record: SIGNOFF PASS 28 passed; every report figure and the final DEF 6bf76b3a as in record-r4; make signoff exit 0 after 12021 s
record-r4b,2026-12-27,7b4470f,whole sign-off,28.0,0,6.0,0,0,18790.8,49845,rda_9600 of revision 4 in the same run: SIGNOFF PASS 29 passed; final DEF 8e0e32c3 as in record-r4; LEF comparison with rda passed
record-r4b,2026-12-27,7b4470f,whole sign-off,99.2,0,3.2,0,0,16854.5,49361,rda_compact of revision 4 with the spare cover planned at 14.0 um: SIGNOFF PASS 29 passed; 1080 spare cells in 72 clusters with every control register within 19.52 um; displacement margin check passed (14.0 um plan and 5.73 um move); 2018 hold cells; 78.26 mW; IR VDD 1.74% VSS 1.85%; final DEF ccd851ae
