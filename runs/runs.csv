run,date,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,note
synth-1,2026-12-20,d33510f,synthesis,,,,,,6199.4,"37,526 cells with D = 16, 6,323 registers; area includes the four macros (917 um2)"
place-1,2026-12-20,d33510f,detailed placement,53.6,0.0,6.5,,,6935,"func at the slow corner with ideal clocks; shift WNS +4888 ps; 41,590 instances with 1,826 taps; utilization 51.3%"
cts-1,2026-12-20,5b50e56,clock tree,,,,,,,"clock check PASS: clk insertion 233.7 ps, skew 13.6 ps (slow), 156.1 and 12.1 ps (fast), estimated wires; the tree built with -clk_nets failed it (skew 127.7 ps, 212 misses)"
route-1,2026-12-20,5b50e56,repair round on extracted wires,0.5,0.0,5.4,0,0,,own timing after one repair round; hold is shift at FF; trunk rule written as taper
signoff-full1,2026-12-20,5b50e56,sign-off,2.1,0.0,4.5,0,0,6263.4,"SIGNOFF FAIL on structure, crossings, mutants and record, none of them the layout's; drop 1.58%; 22.4 mW"
route-2,2026-12-20,5b50e56,repair round on extracted wires,8.2,0.0,10.5,0,0,,aclk aimed 15 ps after clk; repairs in both modes at both corners
signoff-round2,2026-12-20,5b50e56,sign-off (slack electrical clocks),8.8,0.0,10.0,,,,"SIGNOFF PARTIAL, 3 of 3 checks passed"
route-3,2026-12-20,5b50e56,repair round on extracted wires,11.6,0.0,11.1,0,0,,"trunk rule 0.16 um wide at 0.072 um spacing, kept by the router; clk insertion 228.8 ps and skew 15.1 ps extracted"
signoff-round3,2026-12-20,5b50e56,sign-off (layout and timing),8.6,0.0,10.6,0,0,6260.8,"SIGNOFF PARTIAL, 12 of 12 checks passed (slack electrical clocks placement grid macros routing drc lvs power ir equiv); drop 1.54%"
route-4,2026-12-20,eaf81f3,repair round on extracted wires,38.7,0.0,11.0,0,0,,"AXI inputs into aclk logic at the port, aclk aligned with clk; clk insertion 239.2 ps and skew 21.2 ps at SS"
signoff-full2,2026-12-20,eaf81f3,sign-off,47.5,0.0,9.4,0,0,6247.5,"SIGNOFF PASS, 28 checks passed; drop 1.45%; 22.4 mW; recorded in runs/signoff.csv"
route-5,2026-12-20,50dee7c,repair round on extracted wires,,,,1,0,,"r3 over exponent, sign and class, injector control field; 1 track of overflow on one M2 gcell edge at global route, 0 violations after detailed routing; clk insertion 224.4 ps and skew 14.8 ps at SS; the own routed timing report was not rerun for this build, and the figures first entered here were a stale report of route-4 (sign-off figures in signoff-full3)"
signoff-full3,2026-12-20,50dee7c,sign-off,53.3,0.0,11.0,0,0,6326.8,SIGNOFF FAIL on record only: the new figure inject_control_cases was not yet in runs/signoff.csv; 28 checks passed; drop 1.56%; 22.8 mW
signoff-full4,2026-12-20,50dee7c,sign-off,53.3,0.0,11.0,0,0,6326.8,"SIGNOFF PASS, 28 checks passed; figures recorded in runs/signoff.csv; drop 1.56%; 22.8 mW"
signoff-full5,2026-12-20,7c9f4fe,project checks before sign-off,,,,,,,"make signoff stopped at the floorplan check: starting utilization 46.61% of the fixed outline, outside the half-point band; the stored r9 of specials was then zeroed at the store instead of masking 264 coefficient bits (46.47%)"
route-6,2026-12-20,8e4215b,repair round on extracted wires,33.3,0.0,10.3,5,0,,"storage term and decoded exponent residues; own routed timing after the ECO (hold at FF); 5 tracks of overflow on 5 gcell edges at global route, 0 violations after detailed routing; 3,478 hold buffers"
signoff-full6,2026-12-20,8e4215b,sign-off,40.7,0.0,5.9,0,0,6349.7,"SIGNOFF PASS, 28 checks passed, figures recorded in runs/signoff.csv; drop 1.66%; 22.5 mW; 97 minutes, most of it compiling the larger testbench"
route-7,2026-12-20,e62cecb,repair round on extracted wires,33.3,0.0,10.3,5,0,,"flow of 9561111 on the design of 8e4215b, rebuilt on a new machine; 3,478 hold buffers (278 um2): 1,929 on scan SI, 473 on port registers"
hold-1,2026-12-20,e62cecb,repair round on extracted wires,39.8,0.0,11.4,,0,,"chains ordered by leaf clock net after the tree (2,810 leaf changes to 549); 2,283 hold buffers"
hold-2,2026-12-20,e62cecb,repair round on extracted wires,41.2,0.0,12.1,,0,,"as hold-1 with the kit's delay cells for hold repair; 2,160 hold cells (135 um2)"
hold-3,2026-12-20,db7bde1,repair round on extracted wires,39.4,0.0,12.3,3,0,,"as hold-2 without the router's padding of narrowly met ends; 1,741 hold cells (118 um2, 253 uW against 709 uW at default activity)"
macro-rows,2026-12-20,db7bde1,repair round on extracted wires,41.6,0.0,11.9,5,0,,"trial: macro with more read loads in the upper row of each column; 0.7% less wire, 2,010 hold cells; not kept"
slack-hold1,2026-12-20,db7bde1,sign-off slack and electrical,50.1,0.0,9.9,,,,"signoff run --only slack,electrical on the layout of hold-3: SIGNOFF PARTIAL, both checks passed"
mutants-1,2026-12-20,9561111,sign-off design bench mutants,,,,,,,"working tree of 9561111 with the gate-enable assertions and the one-cycle core reset over multiplies: mutants 28 of 30 and 20 of 20, same draw; survivors the lost reset of s3_mul_valid and the multiply valid widened to compares"
signoff-full7,2026-12-20,c566f91,sign-off,50.1,0.0,9.9,0,0,6180.3,"SIGNOFF PASS, 30 checks passed, figures recorded in runs/signoff.csv; clean clone, make signoff in 43 minutes; drop 1.66%; 22.1 mW; mutants 28 of 30 and 20 of 20; 1,741 hold cells"
release-1.0,2026-12-20,802f1b4,sign-off with the release bars,50.1,0.0,9.9,0,0,6180.3,"SIGNOFF PASS with --release, 31 checks passed (record 24 of 24, rebuilt 10 of 10); clean clone, make signoff in 36 minutes; CI on a clean clone with an empty HOME passed in 1,092 s"
eco-layout-1,2026-12-20,6714b0a,clock tree,,,,,,,"release 1.1 patch on a copy of the release 1.0 sources: the scan reorder stopped on chain 3, whose hop from u_mul_multiples.s3_select[13] ran through a pair of repair inverters; the patched reorder follows them"
eco-layout-2,2026-12-20,6714b0a,final layout and own checks,61.9,0.0,11.5,,0,,"detailed route at SS and FF; 38,590 synthesized cells, 6,357.6 um2; floorplan check failed on starting utilization 47.03% against 46%, the frozen outline cannot grow; release 1.1 checked at 47%"
eco-layout-3,2026-12-20,6714b0a,final layout and own checks,,,,,0,,"own checks passed; the hand-off abstract moved most signal pins along their edges, because the pin placer follows the netlist; the floorplan now takes every pin from eco/dfu-1.0-pins.def"
eco-layout-4,2026-12-20,6714b0a,final layout and own checks,46.6,0.0,12.3,0,0,,"pins equal to release 1.0, abstract byte-equal; 1,911 hold cells; clock, floorplan, reset, scan shift, scan capture and SLVT checks passed; the committed views of release 1.1"
eco-1,2026-12-20,6714b0a,sign-off,54.4,0.0,12.1,0,0,6276.3,"signoff run signoff/dfu_eco.toml on eco-layout-4, from the working tree before that commit (its bench did not yet require the flip of R30): SIGNOFF FAIL, 30 passed; frozen passed; structure listed s_axi_wdata[11] as unread, record had no row yet; drop 1.44%; 22.31 mW; mutants 28 of 30 and 20 of 20"
signoff-1.1,2026-12-20,14ba07d,sign-off,54.4,0.0,12.1,0,0,6276.3,"SIGNOFF PASS, 31 checks passed, figures recorded in runs/signoff.csv; clean clone, make signoff in 58 minutes; frozen 4 of 4 against the release 1.0 layout; drop 1.44%; 22.31 mW; mutants 28 of 30 and 20 of 20; 1,911 hold cells"
ci-1.1,2026-12-20,8da17d0,continuous integration,,,,,,,".ci/run on a clean clone with an empty HOME: passed in 1,521 s, beside run signoff-1.1 on the same machine"
release-1.1,2026-12-20,9647c37,sign-off with the release bars,54.4,0.0,12.1,0,0,6276.3,"SIGNOFF PASS with --release, 32 checks passed (record 25 of 25, rebuilt 11 of 11, frozen 4 of 4); clean clone, make signoff in 53 minutes"
ci-1.1b,2026-12-20,9647c37,continuous integration,,,,,,,".ci/run on a clean clone with an empty HOME: passed in 1,396 s, beside run release-1.1 on the same machine"
gates-1,2026-12-20,17d8d0f,final layout,60.3,0.0,10.9,7,0,,"gated clock nets weighted 4 and gates at their register centroids, no copies; clock wire 9,171 um drawn (release 1.1: 11,826 um), 215 clock repeaters (222); skew 19.3 ps and insertion 228.9 ps at SS; overflow in tracks after rip-up at global route"
power-1.1,2026-12-20,c869392,power breakdown,,,,,,,"22.450 mW at TT with the workload's activity on the release 1.1 layout, 0.63% over sign-off's 22.3097 mW (the router's extraction, 10.6% more net capacitance); clock network 7.35 mW of the cells' 14.45 mW"
r12-fold-1,2026-12-20,dc6277b,final layout,46.6,0.0,12.3,3,0,6276.3,"release 1.1 folded into the tree: GDS, netlist and SPEF equal to the release 1.1 manifest and every committed text view equal to the rebuilt one; flow's own timing"
r12-fold-2,2026-12-20,4690976,sign-off (lock design frozen rebuilt),,,,,,,"lock 3/3, design 14/14, frozen 4/4 from the committed pins and macros, rebuilt 11/11; no layout of release 1.0"
r12-int1,2026-12-20,a26b0b1,final layout,23.8,0.0,12.2,3,0,,"register file area, gates at their registers, hold recovery at global route; 1,373 hold cells; worst path u_round s9 to s10"
r12-int2,2026-12-20,be95c50 (working tree),final layout,51.9,0.0,11.6,3,0,,"as r12-int1 with the chains stitched again by leaf net (310 leaf hops), repairs aim at 40 ps of setup; 1,330 hold cells"
r12-int4,2026-12-20,be95c50 (working tree),detailed route,55.6,0.0,4.1,,0,,"as r12-int2 with a 15 ps skew limit on the tree: 1,590 hold cells at the detailed route, 771 on scan hops; ECO stage stopped on an unexported variable; not kept"
r12-int8,2026-12-20,5ae5c57 (working tree),final layout,50.9,0.0,6.5,3,0,,recovery also in the ECO stage with a 1 ps guard: 977 hold cells but hold 6.5 ps at FF after rerouting; useful skew 20 ps on the tree built the same tree
r12-intA,2026-12-20,5ae5c57 (working tree),final layout,51.5,0.0,5.8,3,0,,"recovery also in the ECO stage with a 3 ps guard: 1,202 hold cells, hold 5.8 ps at FF (wb_data[63])"
r12-intB,2026-12-20,5ae5c57 (working tree),final layout,52.0,0.0,8.5,3,0,,"recovery in the ECO stage alone, 3 ps guard: 1,268 hold cells, hold 8.5 ps at FF"
r12-intC,2026-12-20,f870b68,final layout,50.9,0.0,11.1,3,0,,"recovery in the first of two ECO rounds, 1 ps guard: 1,015 hold cells"
r12-intD,2026-12-20,f870b68,final layout,54.9,0.0,11.5,3,0,,"as r12-intC with LVT clock buffers: insertion 274.8 ps at SS, 1,091 hold cells, 22.134 mW in the power breakdown; not kept"
r12-intE,2026-12-20,f870b68 (working tree),final layout,51.6,0.0,10.7,3,0,6120.1,recovery in the first of two ECO rounds without guard: 982 hold cells; 22.119 mW in the power breakdown
r12-intF,2026-12-20,f870b68 (working tree),global route,,,,,,,router's power recovery after the setup repair on global routes: no cell changed; not kept
r12-cand-1,2026-12-20,45ed249,final layout,51.6,0.0,10.7,3,0,6120.1,"release 1.2 candidate, equal to r12-intE: 982 hold cells, clock wire 9,376 um and 206 clock repeaters, 22.119 mW in the power breakdown (release 1.1: 22.450 mW)"
signoff-1.2,2026-12-20,0aaf6d2,sign-off,58.1,0.0,8.9,3,0,6120.1,"SIGNOFF OPEN with --record from a clean clone: 29 checks passed, power goal open at 21.976 mW (target 21.8, release 1.1 22.310); make signoff in 53 minutes"
r12-intG,2026-12-20,d7b78cc (working tree),final layout,70.9,0.0,9.7,1,0,6117.3,"gates of low enable duty (multiply, residue rows, generated-residue stage, AXI read) left where placement puts them, only the 37 add-path gates weighted and moved: 827 hold cells, 22.024 mW in the power breakdown"
r12-cand-2,2026-12-20,be51f74,final layout,70.9,0.0,9.7,1,0,6117.3,"release 1.2 candidate, equal to r12-intG; sign-off slack alone (candG): setup +77.3 ps, hold +10.3 ps; clock wire 10,910 um, 211 clock repeaters"
signoff-1.2b,2026-12-20,be51f74,sign-off,77.3,0.0,10.3,1,0,6117.3,"SIGNOFF OPEN with --record from a clean clone: 29 checks passed, power goal open at 21.882 mW (target 21.8, release 1.1 22.310); make signoff in 55 minutes"
ci-1.2,2026-12-20,f1b07e2,continuous integration,,,,,,,".ci/run on a clean clone with an empty HOME: passed in 1,521 s, beside run release-1.2 for its last 12 minutes"
release-1.2,2026-12-20,8bbe4c4,sign-off with the release bars,77.3,0.0,10.3,1,0,6117.3,"SIGNOFF FAIL with --release on a clean clone: 30 checks passed (record 25 of 25, rebuilt 11 of 11, frozen 4 of 4), the power goal failed at 21.882 mW against 21.8 mW, as tb/pending lists it; make signoff in 58 minutes"
ci-1.2b,2026-12-20,d92a768,continuous integration,,,,,,,".ci/run on a clean clone with an empty HOME: passed in 1,477 s, alone on the machine"
slices-1.2,2026-12-21,4fd93df,register slices of release 1.2,,,,,,,"make gate-slices on release 1.2's RTL and power tables: splitting 9 of the 37 high-duty gates estimated at 0.609 mW less; decimal128 operations in 0.562 of the workload's cycles, finite multiplies in 0.101 (slices clocked in 0.880)"
r13-1,2026-12-21,40699fd,final layout,79.1,0.0,10.6,3,0,6139.5,"gates split by format, class and half-enable: 21.504 mW in the power breakdown (release 1.2 22.024), 790 hold cells, insertion 230.2 ps and skew 22.3 ps at SS"
r13-2,2026-12-21,40699fd (working tree),final layout,51.7,0.0,10.7,1,0,6137.4,"as r13-1 with the even-only decode gate near its enable: 21.320 mW, 909 hold cells, ungated clk tree 80 buffers instead of 98"
r13-3,2026-12-21,4b97d41,final layout,75.0,0.0,10.7,2,0,6184.2,"as r13-2 with the multiply term of the s4 sticky removed: synthesis 1,000 cells and 54 um2 larger (46.85% starting utilization, outside the window), 21.312 mW, 987 hold cells; rejected"
signoff-1.3,2026-12-21,9d77c38,sign-off,,,,,,,make signoff SIGNOFF_FLAGS=--record from a clean clone stopped in make layout at the floorplan check: starting utilization 46.85% against 46% +- 0.5% (the r13-3 netlist); sign-off did not run
r13-4,2026-12-21,b18467d,final layout,51.7,0.0,10.7,1,0,6137.4,"make layout with the sticky term restored: layout equal to r13-2 byte for byte; hand-off check failed, the views' AXI input hold at SS 8.5 ps over the flat netlist (tolerance 5 ps), from s_axi_wdata[11]'s buffer 63.6 um from its pin"
r13-5,2026-12-21,b269079,final layout,,,,,,,"a buffer added at the pin of s_axi_wdata[11] in detailed placement, removed again by the repair after the clock tree: hand-off check failed the same way (8.7 ps at SS, 5.1 ps at FF)"
r13-6,2026-12-21,3b46f49,clock tree,,,,,,,"the far buffer taken out before buffer_ports, which buffered the input at its pin; the tree builder's root then branched at once and the trunk script stopped (no driver on the long net)"
r13-7,2026-12-21,1498349,final layout,65.9,0.0,10.7,1,0,6152.8,"release 1.3 layout: make layout passed every check; 21.554 mW in the power breakdown, 716 hold cells, insertion 227.6 ps and skew 23.8 ps at SS, views' AXI input hold within 0.2 ps of the flat netlist, wire 232,258 um"
signoff-1.3b,2026-12-21,691bb5a,sign-off,73.5,0.0,7.8,1,0,6152.8,"SIGNOFF FAIL with --record from a clean clone on the r13-7 layout: 29 checks passed, goals failed on hold_slack_ns 0.0078 (at least 0.008), input paths at FF; power 21.426 mW, setup +73.5 ps; make signoff in 58 minutes"
r13-8,2026-12-21,c7e80ed,final layout,65.9,0.0,10.7,1,0,6154.3,"release 1.3 layout: ECO rounds read the constraints again on the extracted wires and aim 4 ps more hold from clk to aclk; 775 hold cells, 21.554 mW in the power breakdown; sign-off's slack check alone: setup +73.5 ps, hold +9.4 ps"
signoff-1.3c,2026-12-21,6a67693,sign-off,73.5,0.0,9.4,1,0,6154.2,"SIGNOFF PASS with --record from a clean clone on the r13-8 layout: 30 checks passed, power 21.426 mW (goal at most 21.8), setup +73.5 ps at SS, hold +9.4 ps at FF, IR drop 1.40% and 1.27%; make signoff in 56 minutes"
ci-1.3,2026-12-21,6a67693,continuous integration,,,,,,,".ci/run on a clean clone with an empty HOME: passed in 1,407 s, beside run signoff-1.3c"
ci-1.3b,2026-12-21,797893f,continuous integration,,,,,,,".ci/run on a clean clone with an empty HOME: passed in 1,507 s, beside run release-1.3"
release-1.3,2026-12-21,362a6fb,sign-off with the release bars,73.5,0.0,9.4,1,0,6154.2,"SIGNOFF PASS with --release on a clean clone: 31 checks passed (record 25 of 25, rebuilt 11 of 11, frozen 4 of 4, goals 14 of 14), nothing open; make signoff in 59 minutes"
r20-1,2026-12-21,d407b28,final layout,29.8,0.0,10.8,0,0,6167.3,"first layout at 1.08 GHz (925.926 ps) on release 1.3's synthesis netlist: every setup repair from clock repair on ended short of its 40 ps margin, 6,284 SLVT cells (15.14%, release 1.3 1,126), 799 hold cells, 24.370 mW in the power breakdown at 1.08 GHz and 21.729 mW at 960 MHz, wire 232,904 um"
q-r20-1-1080,2026-12-21,d407b28,sign-off timing and power at 1.08 GHz,34.9,0.0,10.0,,,,"signoff run --only timing,power of the 1.08 GHz configuration on r20-1: 9 checks passed, setup +34.885 ps at SS, hold +9.957 ps at FF, power 24.222 mW (budget 24.4)"
q-r20-1-960,2026-12-21,d407b28,sign-off slack and power at 960 MHz,150.6,0.0,10.0,,,,"signoff run --only slack,power of the 960 MHz configuration on r20-1: 2 checks passed, setup +150.63 ps at SS, hold +9.957 ps at FF, power 21.597 mW (budget 21.8)"
r20-2,2026-12-21,25455f1,layout (stopped),,,,,,,"the repair's own power recovery (repair_timing -recover_power 100 -match_cell_footprint) after the repairs at global route and in the ECO rounds: no cell changed at the 40 ps margin at global route; stopped unfinished. A probe on r20-1's global-route database without the footprint match took SLVT cells from 6,284 to 6,250 at a 10 ps margin for 4.7 ps of setup, none at 40 ps"
probe-r20-2,2026-12-21,d0a5e85 (working tree),global route,,,,,,,"the repair's power recovery with -match_cell_footprint and -verbose on r20-1's global-route database after one more global route: no cell changed at the 40 ps or the 10 ps margin, every setup step taken back"
r20-3,2026-12-21,d0a5e85,final layout,29.4,0.0,10.7,0,0,6167.3,"threshold voltage recovery by script after the repairs at global route and in both ECO rounds: 3,938 + 205 + 3 cells made LVT, 2,160 SLVT cells (5.20%), 800 hold cells, 24.242 mW in the power breakdown at 1.08 GHz and 21.612 mW at 960 MHz, wire 233,460 um; the candidate release 2.0 layout"
q-r20-3-1080,2026-12-21,d0a5e85,sign-off timing and power at 1.08 GHz,34.2,0.0,10.0,,,,"signoff run --only timing,power of the 1.08 GHz configuration on r20-3: 9 checks passed, setup +34.242 ps at SS, hold +9.977 ps at FF, power 24.093 mW (budget 24.4)"
q-r20-3-960,2026-12-21,d0a5e85,sign-off slack and power at 960 MHz,150.0,0.0,10.0,,,,"signoff run --only slack,power of the 960 MHz configuration on r20-3: 2 checks passed, setup +149.98 ps at SS, hold +9.977 ps at FF, power 21.479 mW (budget 21.8)"
measure-1.3-1080,2026-12-21,d407b28,sign-off timing at 1.08 GHz,-42.3,-1286,9.4,,,,"signoff run --only timing of the 1.08 GHz configuration on release 1.3's layout (r13d): setup -42.25 ps at SS at 112 endpoints, TNS -1.286 ns; every other timing check passed"
syn1080,2026-12-21,d407b28,synthesis,,,,,,6308.5,"synthesis at the 1.08 GHz target: 38,260 cells, 13.2% SLVT, 6,308.5 um2 as the floorplan counts it, starting utilization 46.67%, outside the window; not used"
nosticky-2.0,2026-12-21,d407b28 (copy),synthesis,,,,,,6333.8,"the s4 sticky's multiply term removed at the 960 MHz target: 39,004 cells (1,023 more), 46.85%, outside the window; the term stays"
signoff-2.0-1080,2026-12-21,08fdb70,sign-off,34.2,0.0,10.0,0,0,6167.3,"make signoff SIGNOFF_NAMES=dfu_1080 SIGNOFF_FLAGS=--record, clean clone: SIGNOFF PASS, 30 checks, power 24.093 mW, IR 1.68%/1.43%, 86 min"
signoff-2.0-960,2026-12-21,08fdb70,sign-off,150.0,0.0,10.0,0,0,6167.3,"make signoff SIGNOFF_NAMES=dfu SIGNOFF_FLAGS=--record, clean clone beside signoff-2.0-1080: SIGNOFF PASS, 30 checks, power 21.479 mW, IR 1.49%/1.28%, 94 min"
ci-2.0,2026-12-21,f85a92f,CI,,,,,,,".ci/run on a clean clone with an empty HOME, beside the two record runs: passed in 1,606 s"
release-2.0,2026-12-21,096a048,sign-off (release),34.2,0.0,10.0,0,0,6167.3,"make signoff SIGNOFF_FLAGS=--release, clean clone, both configurations side by side: SIGNOFF PASS under dfu_1080 and dfu, 31 checks each, record 24 of 24 and 25 of 25, nothing open, 90 min"
ci-2.0b,2026-12-21,9343077,CI,,,,,,,".ci/run on a clean clone with an empty HOME, beside release-2.0: passed in 1,637 s"
ci-2.0c,2026-12-21,16fca07,CI,,,,,,,".ci/run on a clean clone with an empty HOME, alone, on the commit that names release 2.0: passed in 1,506 s"
s21-1,2026-12-21,aa354f7,final layout,29.6,0.0,10.7,0,0,,"spare stage on release 2.0's routed database (5_4_eco) and an ECO round that only adds buffers: 868 spares in 63 clusters, 22 clock and 44 delay buffers on the spare flip-flops, 33 chain buffers, 116 hold buffers (916 hold cells); clk skew 48.5 ps at SS; the first kept layout with spares"
s21-2,2026-12-21,3a3b1c8,final layout,29.6,0.0,10.7,0,0,,"make layout in an empty build folder on a new machine: every DEF from 5_4_eco to 6_2_eco equal to s21-1's, in 12 min 41 s; 24.592 mW in the power breakdown at 1.08 GHz and 21.923 mW at 960 MHz, 0.350 and 0.311 mW over release 2.0's"
r20-4,2026-12-21,096a048,final layout,29.4,0.0,10.7,0,0,,"release 2.0 built again for the cost figures of release 2.1: 24.242 mW and 21.612 mW in the power breakdown, 800 hold cells, wire 233,460 um"
ci-21a,2026-12-21,e0d2d6c,CI,,,,,,,".ci/run on a clean clone with an empty HOME with the flow's targets run side by side, beside two sign-off runs and three layouts: passed in 1,735 s, of which sign-off's bench took 1,548 s"
p21-hb,2026-12-21,3a3b1c8 (working tree),spare stage (stopped),,,,,,,"HB1xp67 delay cells for the early spares: the stage's clock trace stopped on the first one (driven by HB1xp67); dropped"
p21-share4,2026-12-21,3a3b1c8 (working tree),spare stage (stopped),,,,,,,"far spares share a spare clock buffer's branch within 30 um, up to four a branch, buffers up to BUFx16f: four spares late, up to 269.6 ps against 266.8 ps"
p21-share3,2026-12-21,3a3b1c8 (working tree),spare stage (stopped),,,,,,,"up to three spares a branch: three spares late, up to 270.2 ps"
p21-span,2026-12-21,3a3b1c8 (working tree),ECO round after the spares,29.5,0.0,10.7,,,,"shared branches of at most 60 um span: 14 clock and 44 delay buffers, 24.554 mW at 1.08 GHz in the power breakdown, skew 45.7 ps at SS"
s21-3,2026-12-21,1aea474,final layout,29.5,0.0,10.7,0,0,,"p21-span with a net that clocks registers taken first: 13 clock and 39 delay buffers, 98 hold buffers (898 hold cells), 24.532 mW and 21.870 mW in the power breakdown, clk insertion 254.3 ps and skew 46.0 ps at SS, wire 235,636 um; the candidate release 2.1 layout"
p21-leaf3,2026-12-21,1aea474 (working tree),spare stage (stopped),,,,,,,"three spares a net and a window from 12 ps before the earliest register: one spare late"
p21-late40,2026-12-21,1aea474 (working tree),ECO round after the spares,,,,,,,"window to 40 ps after the latest register: 24.522 mW, skew 50.4 ps at SS; dropped"
sig-s21-2-1080,2026-12-21,9651009,sign-off,34.4,0.0,10.0,0,0,6284,"make signoff SIGNOFF_NAMES=dfu_1080 SIGNOFF_FLAGS=--record on a clean clone with layout s21-2: SIGNOFF FAIL, goals 13 of 14: power 24.439 mW over the 24.4 mW budget; every other check passed (29), wire 235,880 um; its figures were not kept. Its 960 MHz twin was stopped for s21-3"
rec-2.1-1080,2026-12-21,909e469,sign-off,34.4,0.0,10.0,0,0,6281.5,"make signoff SIGNOFF_NAMES=dfu_1080 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7, clean clone, layout s21-3: SIGNOFF PASS, 30 checks, power 24.379 mW (budget 24.4), wire 235,636 um, 134 min beside rec-2.1-960 and other runs"
rec-2.1-960,2026-12-21,909e469,sign-off,150.2,0.0,10.0,0,0,6281.5,"make signoff SIGNOFF_NAMES=dfu SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7, clean clone beside rec-2.1-1080: SIGNOFF PASS, 30 checks, power 21.734 mW (budget 21.8), 137 min"
ci-21b,2026-12-21,1ff9bf5,CI,,,,,,,".ci/run on a clean clone with an empty HOME, beside release-2.1: passed in 2,112 s; sign-off's bench compile took 32 min beside the release run's two configurations"
release-2.1,2026-12-21,1ff9bf5,sign-off (release),34.4,0.0,10.0,0,0,6281.5,"make signoff SIGNOFF_FLAGS=--release, clean clone, both configurations side by side: SIGNOFF PASS under dfu_1080 and dfu, 31 checks each, record 24 of 24 and 25 of 25, nothing open, 137 min"
ci-21c,2026-12-21,3f16424,CI,,,,,,,".ci/run on a clean clone with an empty HOME, beside the last 17 minutes of release-2.1, with the flow's targets at a lower priority: passed in 1,877 s; the project's own targets and both early checks ended after 8 minutes, and sign-off's function checks took the whole run, 28 minutes of it compiling the bench"
ci-21d,2026-12-21,3d70ff1,CI,,,,,,,".ci/run on a clean clone with an empty HOME, alone on the machine: passed in 1,761 s, of which sign-off's compile of the bench took 26.5 minutes (18:31:39 to 18:58:10) and the bench, coverage and mutants the rest; over the 25-minute bar"
rm-1,2026-12-22,3361729 (working tree),ECO stage 7_1 on release 2.1 (register mask),-134.0,-358.0,10.7,0,0,,"a copy of the core reset register on spare_c09_dff and two spare NOR2 gates masking the AXI readies, router's extraction at 1.08 GHz: setup -134.0 ps at SS and -44.9 ps at FF on the paths from the copy to the ready pins, one clk period less the 830 ps budget; dropped for the latch"
s22-1,2026-12-22,d88e37a,ECO stage 7_1_ready_mask on release 2.1,0.0,0.0,10.7,0,0,,"release 2.2's layout: the rst_n latch in eight fill cells' place and spare_c07_nor2, spare_c09_nor2 wired in, 9 nets routed again, 0 router violations; router's extraction at 1.08 GHz: latch input 0.0 ps (borrowing 743.7 of 936.3 ps), the readies +129.1 ps, every other endpoint from +29.5 ps at SS, hold +10.7 ps at FF; 898 hold cells, 53.8% final utilization, SLVT 5.22%, clock 254.3 / 46.0 ps at SS as release 2.1"
sig-s22-p1,2026-12-22,d88e37a (working tree),sign-off (slack electrical clocks),0.0,0.0,9.5,,,,"signoff run --only slack,electrical,clocks on the first routing of s22-1: all passed, setup_slack_ns=0 at the latch input in every mode and corner, output_setup 163.8 ps from the latch to s_axi_wready at SS, hold 9.5 ps at FF"
sig-s22-p2,2026-12-22,090f3ca (working tree),sign-off (13 checks),,,,0,0,,"signoff run signoff/dfu_1080.toml --only lock,rebuilt,placement,size,structure,grid,macros,crossings,frozen,routing,exceptions,constrained,sdc on s22-1: all 13 passed, frozen 5 of 5 against release 2.1's routed database"
ci-22a,2026-12-22,49bb7cb,CI,,,,,,,".ci/run on a clean clone with an empty HOME beside both record runs: failed in 1,309 s, because CI's flow make and its function checks ran the stamp of the patched copy at once; the function checks passed (bench 14 of 14, coverage, mutants)"
ci-22b,2026-12-22,4624971,CI,,,,,,,".ci/run on a clean clone with an empty HOME, beside both record runs: passed in 1,233 s"
rec-2.2-1080,2026-12-22,d4c3c9e,sign-off,0.0,0.0,9.5,0,0,6281.7,"make signoff SIGNOFF_NAMES=dfu_1080 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7, clean clone, layout s22-1 rebuilt from scratch: SIGNOFF OPEN, 29 passed, goals open on setup_slack_ns (0 at the rst_n latch input, which borrows; every other endpoint +34.4 ps at SS), latch to s_axi_wready +163.8 ps at SS, hold +9.5 ps at FF, power 24.380 mW (budget 24.4), IR 1.70% / 1.43%, frozen: 1 cell added, none moved, resized or removed, 9 nets rerouted, wire 235,768 um, 73 min from clone to verdict beside rec-2.2-960 and CI"
rec-2.2-960,2026-12-22,d4c3c9e,sign-off,0.0,0.0,9.5,0,0,6281.7,"make signoff SIGNOFF_NAMES=dfu SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7, clean clone beside rec-2.2-1080: SIGNOFF OPEN, 29 passed, goals open on setup_slack_ns (0 at the latch input; every other endpoint +150.2 ps at SS), hold +9.5 ps at FF, power 21.735 mW (budget 21.8), IR 1.51% / 1.28%, 72 min from clone to verdict"
ci-22c,2026-12-22,d7155f3,CI,,,,,,,".ci/run on a clean clone with an empty HOME, beside sig-2.2: passed in 1,320 s"
sig-2.2,2026-12-22,d7155f3,sign-off,0.0,0.0,9.5,0,0,6281.7,"make signoff SIGNOFF_JOBS=7, clean clone, both configurations side by side on the layout rebuilt from scratch: SIGNOFF OPEN under dfu_1080 and dfu, 30 passed each, record 24 of 24 and 25 of 25 against rec-2.2-*, open: goals on setup_slack_ns alone (tb/pending), 75 min from clone to verdict"
sig-2.2b,2026-12-22,6b7b20c,sign-off,0.0,0.0,9.5,0,0,6281.7,"make signoff SIGNOFF_JOBS=5 in the working tree on a replaced machine, the layout rebuilt from scratch (release 2.1's routed DEF byte for byte), both configurations side by side under sign-off 1.6d: SIGNOFF OPEN under dfu_1080 and dfu, 31 passed each, record 24 of 24 and 25 of 25, goals open on setup_slack_ns (0 at the latch input)"
whatif-reg,2026-12-22,2fee3f7,what-if on sig-2.2b,19.7,,10.6,,,,"make ready-register-whatif: an SLVT register at the s_axi_arready port buffer, loaded at every clk edge, in sign-off's own timing sessions at 1.08 GHz; best leaf clknet_leaf_42_clk with an SLVT port buffer: setup +19.7 ps at SS, hold +10.6 ps at FF; the goals of 20 and 8 ps hold together only within about 5 ps of clock, and the readies would change at the mid clk edge; not laid out"
ci-22d,2026-12-22,de5ddb4,CI,,,,,,,".ci/run on a clean clone with an empty HOME, with eco-release-lockstep in it (36 of 36 runs, 1,074,727 results, 9,532 ready compares masked): passed in 1,043 s"
ci-22e,2026-12-22,9f5c6b4,CI,,,,,,,".ci/run on a clean clone with an empty HOME: passed in 1,047 s"
