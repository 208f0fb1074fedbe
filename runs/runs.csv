stage,run,rtl_commit,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
place,P0a,work tree before c534b52,-108.2,-870.2,,,,,,first placement; a 128-bit free-slot count through 13 full adders and a read-side SEC-DED path
place,P0b,work tree before c534b52,25.8,0.0,,,,,110200,full adder barred in synthesis and 30 ps of synthesis margin for the scan flops
cts,C1,d039cf2+edits,-42.6,-826.1,-2.9,,,,123498,taps included; scan_en setup into clock gates timed at speed; repair gave up early; 14450 hold buffers
cts,C2,d039cf2+edits,27.4,0.0,-4.0,,,,117264,taps included; scan_en setup false path in the flow; HB hold cells freed; hold margin 5 ps; 7940 hold buffers
groute,G1,d039cf2+edits,25.3,0.0,,132,,32477,,platform layer adjustment 0.25; overflow under the centre of the pin band
groute,G2,d039cf2+edits,13.9,0.0,,17,,32470,,M4 and M6 adjustment 0.15
groute,G3,d039cf2+edits,27.9,0.0,,14,,32800,,push and response registers in regions; the placer fenced the band; taken back
groute,G4,c534b52,18.4,0.0,,3,,32388,,soft blockage at 35% in the centre of the pin band
groute,G5,c534b52,45.8,0.0,-4.0,2,,32715,,staging channels at 50% as well
groute,G6,c534b52,,,,7,,,,M5 and M7 adjustment 0.15 as well; taken back
route,R1,c534b52,,,,2,4,32715,,G5 routed; M4 spacing at rd_out[0] of the upper data macros where the columns abut
groute,G7,c534b52,30.1,0.0,,3,,32585,,data macro columns 1.08 um apart; SRAM clocks one level above the leaves
route,L1,c534b52,33.2,0.0,-1.5,3,0,32585,114162,G7 routed; the banks' eight clock pins slowed one branch; port skew failed (responses +53.4 ps)
groute,G8,c534b52,45.0,0.0,,4,,32540,,each SRAM clocked by a buffer of its own
route,L2,c534b52,50.2,0.0,-4.8,4,0,32540,114025,G8 routed; port skew passed (worst 12.6 ps); whole sign-off run
route,L3,c534b52,50.2,0.0,7.3,4,0,32710,116924,L2 with hold repair on the routed wires (2899 cells); port skew passed (worst 12.6 ps)
route,L4,c534b52,17.6,0.0,7.9,5,0,32695,116878,M7 grid straps under M9 with wider V6 pitch; scan outputs buffered; no decap fill; port skew passed (worst 10.7 ps); flow drop 8.0%
signoff,S1,c534b52,,,,,,,,L1 whole run stopped after 8 minutes: the DEF held soft partial placement blockages that sign-off could not read
signoff,S2,c534b52,56.2,0.0,0.1,,1865,,,L2 whole run stopped after 86 minutes in the timing audits (2 GB left); drc markers are the sampled M7.W.2 and V6 counts
signoff,S3,c534b52,33.2,0.0,6.4,,,,,L4 slack electrical power and routing passed; ir and drc not finished
place,P1,7c139be,-14.6,-39.0,,,,,87824,current RTL through placement (make timing-place in its own folder); worst paths u_config.held_q into the ingress queue counts and the accumulator read stage; SLVT 8.2%
place,P2,48920bf,5.3,0.0,,,,30395,89900,frozen RTL; fixed outline 327.78 x 163.89 um; M7 to M9 straps at 10.8 um; ideal clocks; SLVT 10.2%
cts,C3,48920bf,16.3,0.0,5.0,,,30886,,12142 hold buffers
groute,G9,48920bf,40.3,0.0,,2,,31947,,2788 hold buffers; 2 edges over adjusted capacity with free tracks
route,L5,48920bf,48.6,0.0,9.3,2,0,32138,108277,3276 hold buffers on the routed wires; SLVT 0.6%; port skew passed (worst 14.9 ps); make signoff on 1bc4106
signoff,S4,48920bf,56.6,0.0,4.1,,0,,108277,whole run 7047 s; FAIL on stale pending rows and four timing audits past the 60 minute time-out; IR 1.76% VDD 1.49% VSS; 143.6 mW
signoff,S5,48920bf,56.6,0.0,4.1,,0,,108277,whole run with patience 3 about 7400 s; 28 checks pass; FAIL only on record (audit figures missing from runs/signoff.csv; pending)
route,L6,48920bf,42.5,0.0,6.3,28,0,31352,96705,scan chains restitched in leaf order after the tree and scan_en leaves of 64 pins (commit 7db76cf); 7307 hold buffers (1937 at scan inputs); SLVT 1.2%; port skew worst 11.1 ps
signoff,S6,48920bf,44.6,0.0,5.4,,0,15666,96705,make signoff SIGNOFF_FLAGS=--record on a clean clone of d985d94; 27 checks pass; FAIL only on the pending row the run made stale; IR 1.76% VDD 1.49% VSS; 143.3 mW; all 14 figures recorded
eco,E1,48920bf+eco,8.4,0.0,10.4,,0,31569,99046,make eco on 7150e57: 2527 cells added 249 removed 1 moved 5525 nets rerouted; equivalence with the patched RTL passes; own checks pass; whole sign-off not run
signoff,S7,48920bf,44.6,0.0,5.4,,0,15666,96705,make signoff on a clean clone of e0d4c91 without --record; SIGNOFF PASS 29 checks with an empty signoff/pending; own checks all pass; record within 2% on 16 items
signoff,S8,48920bf+eco,19.0,0.0,10.0,,,15884,99046,make signoff-eco SIGNOFF_FLAGS=--record with 8 jobs on 77b7745; the 14 figures of cps_eco recorded in runs/signoff.csv (commit 63a154e); report not kept
signoff,R1E,48920bf+eco,19.0,0.0,10.0,,0,15884,99046,release run: make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 on a clean clone of 63a154e; SIGNOFF PASS cps_eco 30 checks; own checks all pass; IR 1.76% VDD 1.49% VSS; 143.2 mW; 4671 s
signoff,R1F,48920bf,44.6,0.0,5.4,,0,15666,96705,release run: the same make signoff on a clean clone of 63a154e after R1E; SIGNOFF PASS cps 29 checks; own checks all pass; figures of S7 again; IR 1.76% VDD 1.49% VSS; 143.3 mW; 5025 s
place,F0,48920bf+eco,-217.7,-55936.2,-13.6,,,,94944,faster grade at 800 ps: the frozen flow with the faster clock through detailed placement (make fast-timing-place on 1293ff7); ideal clocks and no timing repair yet; worst ingress 1 header queue pointer into ingress 0's queue; SLVT 15.5%
route,F1,48920bf+eco,29.0,0.0,5.1,14,0,31642,100961,faster grade routed by the same flow (make fast-gds on 1293ff7) after the scan_en tree fix; every path group met in the flow; 7668 hold buffers; SLVT 7.9%; port skew worst 14.8 ps; flow about 260 s
signoff,S9,48920bf+eco,23.0,0.0,3.0,,,,100961,signoff run signoff/cps_fast.toml --only slack and electrical on F1; 36 of 36 slack items pass; worst setup rst_n into u_push0.push_valid; worst hold staging 0 write data into a data macro
signoff,S10,48920bf+eco,,,,,,,100961,signoff run signoff/cps_fast.toml --only power ir and grid on F1; 157.9 mW on the workload; IR 1.95% VDD 1.66% VSS with the scaled macro power
signoff,S11,48920bf+eco,23.0,0.0,3.0,,0,15956,100961,signoff run signoff/cps_fast.toml --record with 8 jobs on F1 (commit ad883aa); SIGNOFF PASS 30 checks; 14 figures recorded in runs/signoff.csv; 2881 s
signoff,R2F,48920bf+eco,23.0,0.0,3.0,,0,15956,100961,release 1.1: make signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=fast SIGNOFF_JOBS=8 on a clean clone of 6fafba7; SIGNOFF PASS cps_fast 32 checks (faults 7 of 7 caught; record 16 of 16); own checks all pass; figures of S11 again; IR 1.95% VDD 1.66% VSS; 157.9 mW; 3920 s
signoff,R2E,48920bf+eco,19.0,0.0,10.0,,0,15884,99046,release 1.1: make signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=eco SIGNOFF_JOBS=8 on a clean clone of 6fafba7; SIGNOFF PASS cps_eco 32 checks (faults 7 of 7 caught; rebuilt 6 of 6; record 16 of 16); own checks all pass; figures of R1E again; 3709 s
signoff,R2L,48920bf,44.6,0.0,5.4,,0,15666,96705,release 1.1: make signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=frozen SIGNOFF_JOBS=8 on a clean clone of 6fafba7; SIGNOFF PASS cps 31 checks (faults 5 of 5 caught; rebuilt 6 of 6; record 16 of 16); own checks all pass; figures of R1F again; 3736 s
route,F1r,48920bf+eco,27.1,0.0,5.1,,,15956,100961,two rebuilds of release 1.1's faster grade from commit cd24683 (make fast-gds FAST_DIR=build/fast_rep1 and build/fast_rep2): DEF and netlists equal to F1 byte for byte; route stage line +27.1/+5.1 ps; make fast-path-groups PATHS_STAGE=6_final +29.0 ps
route,F2a,48920bf+eco,19.9,0.0,8.3,,,,,faster grade with the first spare plan (125 clusters of 23 spares by flop density); route stage line; the metal-only patch did not fit it (29 spares beyond 30 um)
route,F2b,48920bf+eco,16.4,0.0,9.0,,,,,111 clusters of 26 spares with more AND2 and AO22; the patch fit (at most 22.3 um) but the floorplan and scan check failed the reach in every unit (channel flops with no spare)
route,F2,48920bf+eco,18.4,0.0,5.6,,,16396,104585,"final spare plan: 134 clusters over each unit's area, staging channels open; floorplan and scan check passes; 6_finish figures"
signoff,S12,48920bf+eco,17.1,0.0,0.7,,0,16396,104585,signoff run signoff/cps_fast.toml --record -j 8 on F2; SIGNOFF PASS 30 checks; hold +0.7 ps at FF on staging 0 write data into a data macro; led to 10 ps hold margin
route,F3,48920bf+eco,23.7,0.0,12.5,,,16522,106436,F2 with hold repair to 10 ps (flow/config_fast.mk); 9431 hold buffers; path groups worst +20.9 ps (accumulator); 6_finish figures
signoff,S13,48920bf+eco,19.7,0.0,11.8,,0,16522,106436,signoff run signoff/cps_fast.toml --record -j 8 on F3 (commit 89ae43f); SIGNOFF PASS 30 checks; 14 figures recorded; 159.1 mW; IR 1.95% VDD 1.65% VSS; port skew 14.8 ps; 2877 s
signoff,FT1,48920bf+eco,,,,,,,,faults-only run of a copy of signoff/cps_fast.toml without release = true on F3: 10 of 10 planted faults caught (427 s)
meco,M1,48920bf+eco+meco,23.7,0.0,12.5,,,16522,106436,make meco on F3: 95 spares used at most 23.6 um from their aim; 185 nets rerouted (95 new); base layers unchanged; changed paths setup +106.2 -> +56.9 ps at SS and hold +32.2 -> +46.8 ps at FF; layers changed M2-M7 and V1-V6
signoff,C1,48920bf+eco+meco,,,,,,,,signoff run signoff/cps_meco.toml --only coverage and mutants: lines 100% branches 99.0% mutants 90% (27 of 30) control 100% (20 of 20)
signoff,FT2,48920bf+eco+meco,,,,,,,,faults-only run of a copy of signoff/cps_meco.toml without release = true on M1: 10 of 10 planted faults caught (430 s)
signoff,M2,48920bf+eco+meco,19.7,0.0,11.7,,0,16522,106436,make signoff-meco SIGNOFF_JOBS=8 on M1: own checks all pass; SIGNOFF FAIL on record alone (no row for cps_meco yet); 30 checks passed; frozen 5 of 5; goals 7 of 7 (0 cells added removed moved resized; 186 nets rerouted)
signoff,M3,48920bf+eco+meco,19.7,0.0,11.7,,0,16522,106436,signoff run signoff/cps_meco.toml --record -j 8 on M1 (commit c43cd9c); SIGNOFF PASS 30 checks; 14 figures recorded; 159.1 mW; IR 1.95% VDD 1.65% VSS; 2769 s
signoff,R3M,48920bf+eco+meco,19.7,0.0,11.7,,0,16522,106436,release 1.2: make signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=meco SIGNOFF_JOBS=8 on a clean clone of 0e41c39; SIGNOFF PASS cps_meco 32 checks (faults 10 of 10 caught; record 16 of 16; rebuilt 6 of 6); own checks all pass; the rebuilt faster grade equal to the base record; 4226 s
signoff,R3L,48920bf,44.6,0.0,5.4,,0,15666,96705,release 1.2: make signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=frozen SIGNOFF_JOBS=8 on a clean clone of 0e41c39; SIGNOFF PASS cps 31 checks (faults 5 of 5 caught; rebuilt 6 of 6; record 16 of 16); own checks all pass; figures of R1F again; 8301 s
signoff,R3F,48920bf+eco,19.7,0.0,11.8,,0,16522,106436,"release 1.2: make signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=""fast fast11"" SIGNOFF_JOBS=8 on a clean clone of 0e41c39; SIGNOFF PASS cps_fast 32 checks (faults 10 of 10 caught; rebuilt 6 of 6; record 16 of 16); own checks all pass; figures of S13 again; fast11-check PASS (6 of 6 delivered views of release 1.1 rebuilt equal); 9102 s"
route,L7,34c9141,32.0,0.0,8.1,,0,18145,109243,make gds on the mended RTL (commit 34c9141; outline check and spare plan of 38d16eb and 4f17d38): 90694 cells at synthesis (79636 before); flow figures from 6_finish and 6_report (design area 33657 um2 less 15512 um2 of macros; 64% of the core); 7323 hold buffers; own checks pass (fpcheck scan reset slvt 2.4% skew)
eco,E2,34c9141+eco,1.8,0.0,8.1,,0,18321,110903,"make eco on L7 with the netlist update kept to the cones (eco/eco_cones.py; 504 changed registers): 0 start cells moved 1766 added 139 removed 3233 nets rerouted (signoff --only frozen,goals); equivalence passes (signoff --only equiv); 7490 hold buffers; make eco-cone-check passes on the update (2795 differences inside) and finds 597 outside on the final netlist, all from routed repair; the first build (whole patched synthesis) moved 17 start cells"
route,F4,34c9141+eco,24.4,0.0,10.4,,0,19024,120079,make fast-gds with 140 spare clusters (3920 spares): 94004 cells at synthesis (82049 before); design area 34536 um2 less macros; 66% of the core; fpcheck passes with the raised counts (staging 1 tenth percentile 104 median 238)
meco,M4,34c9141+eco+meco,24.4,0.0,10.4,,0,19024,120079,make meco on F4: 97 spares used (56 AND2 26 AO22 6 INV 4 AOI21 2 XNOR2 1 NOR2 1 OAI21 1 OR2) at most 20.4 um from their aim and 20.1 um outside the box of their connections; 197 nets rerouted (97 new); base layers unchanged
signoff,S14,34c9141+eco,26.7,0.0,7.2,,0,18850,120079,make signoff-fast SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 on F4 (commit a53853b); SIGNOFF PASS 30 checks; 14 figures recorded; own checks all pass; 162.6 mW; IR 1.95% VDD 1.65% VSS; port skew 10.1 ps; coverage 98.5% lines 97.0% branches; mutants 26 of 30 and 19 of 20; 3923 s (a first start was killed for lack of memory beside a CI run)
signoff,S15,34c9141+eco,26.1,0.0,8.1,,0,18147,110903,make signoff-eco SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 on E2 (commit 04ed3ec); SIGNOFF PASS 30 checks; 14 figures recorded; own checks all pass; goals 6 of 6 (0 moved 1766 added 139 removed 3233 nets rerouted); 145.1 mW; IR 1.76% VDD 1.49% VSS; port skew 12.0 ps; 3394 s
signoff,S16,34c9141,36.8,0.0,8.1,,0,17971,109243,make signoff-frozen SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 on L7 (commit 58739c8); SIGNOFF PASS 29 checks; 14 figures recorded; own checks all pass; 145.4 mW; IR 1.76% VDD 1.49% VSS; port skew 12.4 ps; 3477 s
signoff,S17,34c9141+eco+meco,24.0,0.0,7.2,,0,18850,120079,make signoff-meco SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 on M4 (commit 8366d9c); SIGNOFF PASS 30 checks; 14 figures recorded; own checks all pass (base equal to the record; 360 netlist differences all inside the cones of 64 changed registers); goals 7 of 7 (0 cells added removed moved resized; 200 nets rerouted); 162.6 mW; IR 1.95% VDD 1.65% VSS; port skew 10.1 ps; coverage 98.5% lines 97.0% branches; mutants 26 of 30 and 19 of 20; 4051 s
signoff,S18,41f375b,,,,,,,,make signoff-frozen SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 on the layout rebuilt from commit 41f375b (reply released before its kept line's close remembered); stopped after the mutant check failed: 24 of 30 caught (80%; at least 85) with two survivors in the early-release path; 22 checks had passed by then; no figures recorded
signoff,C2,dffeb4b,,,,,,,,"signoff run signoff/cps.toml --only lock,design,bench,coverage,mutants -j 4: PASS; lines 99.2% branches 98.2%; mutants 26 of 30 (86.7%) and 20 of 20; 439 s"
route,L8,dffeb4b,34.8,0.0,8.9,,0,18034,108735,make gds on commit dffeb4b (a read reply waits for its kept line's close): 90259 cells at synthesis; 7489 hold buffers; flow figures from 6_finish and 6_report
eco,E3,dffeb4b+eco,6.4,0.0,11.0,,0,18209,110391,make eco on L8: 0 start cells moved 1755 added; setup +6.4 ps hold +11.0 ps after repair on the routed wires; 7671 hold buffers; make eco-cone-check passes on the update (2839 differences inside 504 registers) and finds 367 of 3551 outside on the final netlist from routed repair
route,F5a,dffeb4b+eco,26.8,0.0,10.2,,0,19132,122359,make fast-gds on commit dffeb4b with 140 spare clusters (3920 spares): 93985 cells at synthesis; 11333 hold buffers; flow figures from 6_finish and 6_report; the floorplan and scan check failed the spare reach of staging 0 (tenth percentile 104 median 162) and ingress 0 (median 198)
meco,M5a,dffeb4b+eco+meco,-206.9,-9439.9,10.2,,,19132,122359,make meco on F5a with the patch of commit cbb3ef3: 94 spares at most 21.9 um from their aim; the adder's carry taken from a buffered copy arriving at 816 ps and an XNOR2x1 spare with 16 loads
meco,M5b,dffeb4b+eco+meco,-9.1,,10.2,,,19132,122359,make meco on F5a with the shallowest start net of each value taken: worst path into drop_count[49] through an AO22 spare 20.4 um from its aim
meco,M5c,dffeb4b+eco+meco,1.2,0.0,10.2,,,19132,122359,make meco on F5a with the cells on the deepest paths given the nearest spares first (commit 799398d): 94 spares at most 21.7 um from their aim; 198 nets rerouted (94 new); base layers unchanged; make meco-paths +99.8 -> +1.2 ps setup at SS and +23.8 -> +35.8 ps hold at FF into the 64 changed registers
signoff,S19,dffeb4b,45.7,0.0,7.0,,0,17861,108735,make signoff-frozen SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 on L8 (commit cbb3ef3); SIGNOFF PASS 29 checks; 14 figures recorded; own checks all pass; 145.1 mW; IR 1.75% VDD 1.49% VSS; port skew 11.2 ps; coverage 99.2% lines 98.2% branches; mutants 26 of 30 and 20 of 20; 3722 s
signoff,S20,dffeb4b+eco,20.3,0.0,9.3,,0,18035,110391,make signoff-eco SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 on E3 (commit 99954df); SIGNOFF PASS 30 checks; figures recorded; own checks all pass; goals 6 of 6 (0 moved 1755 added 148 removed 3290 nets rerouted); 144.8 mW; IR 1.75% VDD 1.49% VSS; port skew 15.7 ps; coverage 99.2% lines 98.3% branches; mutants 26 of 30 and 20 of 20; 4182 s
route,F5b,dffeb4b+eco,,,,,,,,make fast-gds with staging 0 at 30 clusters (12 in the pin band) and ingress 0 at 11 (9): staging 0's reach still failed (tenth percentile 104 median 156) since its flops lie away from the band
route,F5,dffeb4b+eco,20.3,0.0,10.7,,0,19219,122765,make fast-gds with staging 0 at 32 clusters (3 in the pin band) and ingress 0 at 11 (9) (commit 2e5943d): 147 clusters (4116 spares); 93985 cells at synthesis; 11446 hold buffers; floorplan and scan check passes (staging 0 tenth percentile 151 median 210; ingress 0 163 and 213)
meco,M5d,dffeb4b+eco+meco,0.2,0.0,10.7,,,19219,122765,make meco on F5 with the patch of commit 799398d: 94 spares; an XNOR2x1 spare drove 16 loads with 228 ps of slew
meco,M5,dffeb4b+eco+meco,13.7,0.0,10.7,,,19219,122765,make meco on F5 with patch cells of more than six loads split into copies (commit c7e2c11): 102 spares at most 25.9 um from their aim; 203 nets rerouted (102 new); base layers unchanged; make meco-paths +113.1 -> +29.8 ps setup at SS and +29.9 -> +32.2 ps hold at FF into the 64 changed registers
signoff,S21,dffeb4b+eco,15.0,0.0,12.0,,0,19045,122765,make signoff-fast SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 on F5 (commit 2e5943d); SIGNOFF PASS 30 checks; figures recorded; own checks all pass (floorplan and scan with the raised spare counts); 164.0 mW; IR 1.95% VDD 1.65% VSS; port skew 12.5 ps; coverage 99.2% lines 98.3% branches; mutants 26 of 30 and 20 of 20; 4423 s
signoff,S22,dffeb4b+eco+meco,,,,,,,122765,make signoff-meco SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 on M5 (scripts and views of commit 35d3ce7); SIGNOFF FAIL: 29 passed and electrical failed (slew 0.527 ns on spare_ingress1_08_and2_8/B and 0.516 ns on hold34712/A at SS; 27.2 fF on hold27957/Y against 23.04 at every corner); goals 7 of 7; figures not kept; 4984 s
meco,M6,dffeb4b+eco+meco,20.3,0.0,10.7,,,19219,122765,make meco on F5 with the patch of commit 8fdfcc5 (places of repair and hold buffers read; start nets within 0.6 of their drivers' max_capacitance by estimate): 102 spares at most 28.7 um from their aim; 207 nets rerouted (102 new); base layers unchanged; at most 0.44 of a driver's max_capacitance by estimate; final report with no slew or capacitance miss (slew slack 51.4 ps; capacitance slack 8.5 fF); make meco-paths +113.1 -> +24.3 ps setup at SS and +29.9 -> +30.1 ps hold at FF into the 64 changed registers
signoff,S23,dffeb4b+eco+meco,15.3,0.0,12.0,,0,19045,122765,make signoff-meco SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 on M6 (commit 8fdfcc5); SIGNOFF PASS 30 checks; figures recorded; own checks all pass (base equal to the record; 366 differences inside the cones of 64 registers); goals 7 of 7 (0 added removed moved or resized; 208 nets rerouted); 164.0 mW; IR 1.95% VDD 1.65% VSS; port skew 12.4 ps; coverage 99.2% lines 98.3% branches; mutants 26 of 30 and 20 of 20; 4734 s
signoff,R4L,dffeb4b,45.7,0.0,7.0,,0,17861,108735,release run: clean clone of f651068 outside the project folder; make signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=frozen SIGNOFF_JOBS=8; SIGNOFF PASS 30 checks (lock not applicable there; signoff run --only lock on the same commit inside the project folder: PASS 3 of 3); faults 5 of 5; record 19 of 19; own checks all pass; S19's figures again; 5933 s
signoff,R4E,dffeb4b+eco,20.3,0.0,9.3,,0,18035,110391,release run: clean clone of db88715 inside the project folder; make signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=eco SIGNOFF_JOBS=8; SIGNOFF PASS cps_eco 32 checks (lock 3 of 3; goals 6 of 6; faults 7 of 7; record 19 of 19; rebuilt 6 of 6); own checks all pass; S20's figures again; 5511 s
signoff,R4F,dffeb4b+eco,15.0,0.0,12.0,,0,19045,122765,release run: clean clone of db88715 inside the project folder; make signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=fast SIGNOFF_JOBS=8; SIGNOFF PASS cps_fast 32 checks (lock 3 of 3; faults 10 of 10; record 19 of 19; rebuilt 6 of 6); own checks all pass; S21's figures again; 5788 s
signoff,R4M,dffeb4b+eco+meco,15.3,0.0,12.0,,0,19045,122765,release run: clean clone of db88715 inside the project folder; make signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=meco SIGNOFF_JOBS=8; SIGNOFF PASS cps_meco 32 checks (lock 3 of 3; goals 7 of 7; faults 10 of 10; record 19 of 19; rebuilt 6 of 6); own checks all pass; the rebuilt F5 equal to the base record; S23's figures again; 5193 s
signoff,G1L,dffeb4b,,,,,,,,signoff run signoff/cps.toml --only gatesim -j 6 on L8 rebuilt from commit e573600 (views byte-identical to views/cps; rebuilt 6 of 6): PASS 24 of 24 with park_queued on the synthesized and final netlists from three random starts and all ones; 337 s
signoff,G1E,dffeb4b+eco,,,,,,,,signoff run signoff/cps_eco.toml --only gatesim -j 6 on E3 rebuilt from commit e573600 (views byte-identical to views/cps_eco; rebuilt 6 of 6): PASS 24 of 24 with park_queued on the synthesized and final netlists from three random starts and all ones; 465 s
signoff,G1F,dffeb4b+eco,,,,,,,,signoff run signoff/cps_fast.toml --only gatesim -j 6 on F5 rebuilt from commit e573600 (views byte-identical to views/cps_fast; rebuilt 6 of 6): PASS 24 of 24 with park_queued on the synthesized and final netlists from three random starts and all ones; 452 s
signoff,G1M,dffeb4b+eco+meco,,,,,,,,signoff run signoff/cps_meco.toml --only gatesim -j 6 on M6 rebuilt from commit e573600 (base layers equal the record; views byte-identical to views/cps_meco; rebuilt 6 of 6): PASS 24 of 24 with park_queued on the synthesized and final netlists from three random starts and all ones; 514 s
