run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
layout-01,2026-12-21,2fd58f3,cts,-38.1,-38.1,9.9,0,,39870,7951,"first netlist without the register block; hold margin 10 ps; 5151 hold buffers; worst path sch_rst_n to dfi_cs_p0"
layout-02,2026-12-21,4a74ff3,cts,-38.2,-38.2,5.8,,,38781,7859,"hold margin 5 ps; 4062 hold buffers; setup unchanged"
layout-03,2026-12-21,8e6dcd5,final,-21.7,-21.7,4.4,1,0,39251,7898,"first netlist routed; M8/M9 strap spacing 1.0 um cleared 12 router markers; worst register path in the issue loop +81 ps"
window-depth-3,2026-12-21,52e3e33,synthesis,-134.7,-2176.9,,,,25804,5770.1,"WINDOW_DEPTH=3 override; register block still a port list; worst path sch_rst_n to dfi_cs_p0, worst register path +13 ps"
window-depth-4,2026-12-21,52e3e33,synthesis,-142.9,-2266.1,,,,31263,6554.9,"WINDOW_DEPTH=4 (planned); register block still a port list; worst path sch_rst_n to dfi_cs_p0, worst register path -14 ps"
window-depth-5,2026-12-21,52e3e33,synthesis,-220.5,-2300.5,,,,36520,7380.9,"WINDOW_DEPTH=5 override; register block still a port list; worst path sch_rst_n to dfi_cs_p0, worst register path -53 ps"
layout-04,2026-12-21,a24c914,final,39.0,0,0.9,0,0,52540,10085,"complete netlist; core 150.12 x 107.19 um; 5226 hold buffers; worst path mapper to queue count through 10 hold buffers"
window-depth-3-full,2026-12-21,533b796,synthesis,-18.8,-58.4,,,,38111,7609.1,"WINDOW_DEPTH=3 override; full RTL; worst path in the arbiter grant update"
window-depth-4-full,2026-12-21,533b796,synthesis,-58.4,-1657.1,,,,42942,8329.6,"WINDOW_DEPTH=4 (planned); full RTL; same netlist as make synth; about 51,500 placed cells estimated"
window-depth-5-full,2026-12-21,533b796,synthesis,-40.2,-596.7,,,,49089,9181.0,"WINDOW_DEPTH=5 override; full RTL; worst path in the arbiter grant update"
layout-05,2026-12-21,a24c914,cts,7.1,0,5.9,,,,,"memory clocks one level up the tree: more hold buffers (6138) and less setup slack; not kept"
layout-06,2026-12-21,c65cba6,final,153.2,0,5.5,3,0,53879,10265,"memory clock buffers fed from the branch above the nearest leaf; every scan port buffered; cfg_clk chain on index 15; 5335 hold buffers; clock-pin slew at TT 45.6 ps by our own reading"
signoff-03,2026-12-21,39e95da,signoff,153.2,0,5.5,0,0,53879,8298.9,"SIGNOFF PASS in all modes at SS, TT and FF; IR 1.87 %; layout-06 database"
layout-07,2026-12-21,890b9a1,final,163.7,0,2.6,0,0,52735,8175.6,"core sized from the frozen netlist at 52 %: 151.092 x 108.000 um; 4386 hold buffers"
signoff-04,2026-12-21,890b9a1,signoff,163.7,0,2.6,0,0,52735,8175.6,"SIGNOFF PASS in all modes at SS, TT and FF on layout-07; IR 1.87 %"
release-01,2026-12-21,00328b9,signoff,163.7,0,2.6,0,0,52735,8175.6,"make signoff from a clean checkout: SIGNOFF PASS (29 checks) and all own checks; netlist and DEF identical to layout-07"
signoff-05,2026-12-21,618cbab,signoff,163.7,0,2.6,0,0,52735,8175.6,"release mode on layout-07 rebuilt: SIGNOFF PASS (29 checks) in 21.7 min; DRC on 39 of 192 windows"
eco-01,2026-12-21,f7b369d,final,163.7,0,5.8,0,0,52735,8175.6,"post-route ECO stage on the layout-07 database: 3 cells resized and none added; sign-off hold at FF from +2.6 to +5.8 ps; the flow's per-corner final report reads +5.77 ps"
layout-08,2026-12-21,b373b64,final,129.6,0,5.7,1,0,48905,7923,"chains reordered by clock leaf after the tree (links across leaves 6536 to 949); memory clock buffers fed at tree depth 2; 1620 hold buffers against 5239; flow figures; one M6 edge over after repair"
layout-09,2026-12-21,45649f3,final,138.7,0,8.0,0,0,48958,7929,"hold margin 8 ps in the flow and the ECO; overflow check before detailed routing; 1673 hold buffers; sign-off slack, electrical and routing pass; hold at FF +8.0 ps (flow +8.75 ps)"
layout-10,2026-12-21,436e749,final,147.5,0,8.2,0,,,,"new arbiter netlist (43,843 cells); overflow stop at memory 7's pin column with PLACE_DENSITY 0.62; partial blockages behind the outer memories gave 398 edges over and were dropped; PLACE_DENSITY 0.58 gave 0; 1823 hold buffers; ECO found nothing to repair"
signoff-06,2026-12-21,8c34b7d,signoff,157.1,0,6.3,0,0,49260,7927.9,"SIGNOFF PASS in all modes at SS, TT and FF on layout-10 with --record; hold goal 6 ps met; IR 1.87 %; DRC on 39 of 192 windows"
release-1.0,2026-12-21,ee71ce9,signoff,157.1,0,6.3,0,0,49260,7927.9,"make signoff SIGNOFF_MODE=--release from a clean checkout: SIGNOFF PASS (29 checks, release mode) and 9 of 9 steps in 39 min; netlist and DEF identical to layout-10"
drc-seeds,2026-12-21,1a00ff3,drc,,,,,0,,,"DRC check alone with seeds 2 to 16 on the layout-10 GDS: 0 violations in every draw; about 79 % of the die area covered together with the default draw"
power-01,2026-12-21,393a63d,signoff,157.1,0,6.3,0,0,49260,7927.9,"release 1.0 power by class from signoff-06: memories' clock pins 34.45 of 56.2 mW; memory ports enabled on 4.84 % of the workload's cycles; 23.3 mW expected with gated memory clocks"
layout-11a,2026-12-21,2fcb924,global route,50.9,,8.0,1,,,,"memory clock gates left as ICGx1: 240 ps of slew at the memory pins and the memories clocked 70 ps after the flops; 2087 hold buffers after the tree; stopped at 1 edge over (figures of the tree stage)"
layout-11b,2026-12-21,8ac94d8,global route,125.0,,8.0,2,,,,"ICGx5 memory gates, BUFx12 tree: 1180 hold buffers after the tree; stopped at 2 edges over beside memory 6's pin column"
layout-11c,2026-12-21,8ac94d8,global route,146.6,,8.0,1,,,,"ICGx5, tree of BUFx4/8/12: stopped at 1 edge over; 100 congestion iterations, PLACE_DENSITY 0.54 (raised to 0.65 by the placer), a full reroute (3 over) and a cut over the memories (97 over) did not clear it"
layout-11d,2026-12-21,a62e95f,final,142.6,0,6.0,0,0,,,"M6 reserve of a fifth: no overflow; memory gates only, BUFx12 tree; 23.23 mW; 1996 hold buffers"
layout-11e,2026-12-21,a62e95f,final,165.0,0,7.8,0,0,,,"as layout-11d with a tree of BUFx4/8/12: 23.06 mW; 2154 hold buffers"
layout-11f,2026-12-21,4a9b1ec,final,204.0,0,7.2,0,0,,,"open row and order table gates, tree of BUFx4/8/12: 22.30 mW (BUFx12: 22.28 mW); list dropped"
layout-11,2026-12-21,4a9b1ec,final,180.1,0,7.7,0,0,50024,7950.8,"open row and order table gates, BUFx12 tree: 22.28 mW, IR 0.61 %; 1812 hold buffers (979 data, 779 scan, 53 memory); ECO resized 1 cell"
signoff-07,2026-12-21,4a9b1ec,signoff,180.1,0,7.7,0,0,50024,7950.8,"SIGNOFF PASS (29 checks) on layout-11 with --record: power 22.28 mW (goal 30), hold at FF +7.7 ps, frozen ports, pins, pin order and outline of release 1.0 unchanged; DRC on 39 of 192 windows"
release-1.1,2026-12-21,f569f2a,signoff,180.1,0,7.7,0,0,50024,7950.8,"make signoff SIGNOFF_MODE=--release from a clean checkout: SIGNOFF PASS (30 checks, release mode, record and frozen included) and 9 of 10 steps; the views step failed on the model hold arc of cpu_req_valid (+4.74 ps at SS, tolerance 2 ps); power 22.28 mW, IR 0.61 %; netlists, DEF and GDS identical to layout-11"
drc-seeds-1.1,2026-12-21,252f9c1,drc,,,,,0,,,"DRC check alone with seeds 2 to 16 on the release 1.1 GDS: 0 violations in every draw; 24,490 to 27,029 stock markers in 13 to 16 rules, not judged"
release-1.1-repeat,2026-12-21,3804d48,signoff,180.1,0,7.7,0,0,50024,7950.8,"release run repeated at a later commit with signoff/pending: SIGNOFF PASS (30 checks, release mode) and 9 of 10 steps, the same model arc failing; DEF and GDS identical to release-1.1"
layout-12,2026-12-21,a95a87f,final,182.7,0,8.2,0,0,51246,8100.6,"release 1.1 netlist with 36 spare groups (714 cells) and every port buffer within 6 um of its pin; corridor spare rows at 37.75/55.05/72.35 um after one gcell edge at capacity beside a group; 2380 hold buffers; ECO given the dont-use list"
signoff-08,2026-12-21,eb1e9a1,signoff,188.9,0,7.4,0,0,51246,8100.6,"SIGNOFF PASS (29 checks) on layout-12 with --record: power 22.28 mW, hold at FF +7.4 ps, IR 0.61 %, frozen ports, pins, pin order and outline of release 1.0 unchanged; DRC on 39 of 192 windows"
release-1.2,2026-12-21,e0ab76e,signoff,188.9,0,7.4,0,0,51246,8100.6,"make signoff SIGNOFF_MODE=--release from a clean checkout: SIGNOFF PASS (30 checks, release mode, record, frozen and goals included) and 11 of 12 steps; the views step failed on the model hold arc of cpu_req_valid (+3.09 ps at TT, +2.35 at FF, +1.73 at SS; tolerance 2 ps); netlists, DEF and GDS identical to layout-12"
drc-seeds-1.2,2026-12-21,e0ab76e,drc,,,,,0,,,"DRC check alone with seeds 2 to 16 on the release 1.2 GDS: 0 violations in every draw; 24,690 to 27,556 stock markers in 13 to 16 rules, not judged"
release-1.2-repeat,2026-12-22,cbb346f,signoff,188.9,0,7.4,0,0,51246,8100.6,"release run repeated at a later commit (records, documents, comments): SIGNOFF PASS (30 checks, release mode) and 11 of 12 steps, the same model arc failing; DEF, netlist and GDS identical to release-1.2; CI 10 passed, 0 failed in 6 min"
metal-01,2026-12-22,d130140,metal,182.7,0,7.3,0,0,51246,8100.6,"release 1.2 rebuilt from e0ab76e (checksums equal) with the identification register patched in metal: 7 spares, 20 nets, routed on M2/M3 in a scratch session holding every other net; 0 router violations; streams differ on V1, M2, V2, M3 only; hold on the patch paths +62.2 ps at FF"
signoff-09,2026-12-22,d130140,signoff,188.9,0,7.4,0,0,51246,8100.6,"SIGNOFF PASS (29 checks) on metal-01 with --record: frozen against release 1.2 (base layers, V3-M9) 0 changes, 20 nets rerouted; equiv against the new RTL netlist; power 22.28 mW; IR 0.61 %"
release-1.2.1,2026-12-22,696554f,signoff,188.9,0,7.4,0,0,51246,8100.6,"make signoff SIGNOFF_MODE=--release from a clean checkout: release 1.2 rebuilt from e0ab76e with its checksums, metal patch as metal-01; SIGNOFF PASS (30 checks, release mode, frozen against release 1.2, equiv against the new RTL netlist, record, goals) and 11 of 12 steps; views failed on the listed cpu_req_valid arc (+1.73/+3.09/+2.35 ps at SS/TT/FF); 34 min"
drc-seeds-1.2.1,2026-12-22,696554f,drc,,,,,0,,,"DRC check alone with seeds 2 to 11 on the release 1.2.1 GDS: 0 violations in every draw; with the default draw about 96 % of the patch changed area reached; 25,186 to 27,419 stock markers, not judged"
release-1.2.1-repeat,2026-12-22,9dc068e,signoff,188.9,0,7.4,0,0,51246,8100.6,"release run repeated at the commit that fixes one bad case pattern: SIGNOFF PASS (30 checks, release mode) and 11 of 12 steps, the same model arc failing; start rebuilt with release 1.2 checksums; patched DEF, netlist and GDS identical to the first run; every bad case failed as it must; 35 min"
trial-01,2026-12-22,792bed0,cts,9.4,0,,,,50103,,"release 1.2.1 RTL at 0.9375 ns with the crossing constraints at every endpoint: placed WNS +17.6 ps, 48452 cells, SLVT 7.39 %; after the tree +9.4 ps, SLVT 1.86 %"
trial-02,2026-12-22,812f2bb,cts,36.3,0,,,,49845,,"release 2.0 RTL at 0.9375 ns: synthesis 44876 cells, 10811 registers, 8566.9 um2; placed WNS +61.5 ps, 48456 cells, SLVT 7.34 %; after the tree +36.3 ps, SLVT 1.74 %; worst path grant_bl32 to the rank zero flags"
trial-03,2026-12-22,9b08005,signoff,52.0,0,7.7,0,0,50693,,"release 2.0 RTL routed at 0.9375 ns with M6 keeping a tenth for global routing (one edge over a memory was over a fifth): 0 router violations; sign-off slack, electrical, power and ir passed: setup SS +52.0 ps, output +87.2, hold FF +7.7; power 25.40 mW at TT; IR 0.61/0.68 %; SLVT 1.71 %; 2,044 hold buffers"
releases-rebuild,2026-12-22,4027a5d,release,,,,,,,,"releases 1.0, 1.1, 1.2 and 1.2.1 built again from their commits on an empty build folder: every compared file equal to flow/releases; release-case refused the altered checksums"
ci-b397a41,2026-12-22,b397a41,ci,61.5,0,,,,48456,,"make ci through .ci/run from a fresh clone with an empty home folder: 12 passed, 0 failed, 405 s"
closure-01,2026-12-22,af4ef48,route,19.2,0,8.2,0,0,,,"chains in clock tree order and shift-register groups gathered on shared leaves: 1,519 hold buffers (61 scan), flow setup SS +19.2 ps; the groups were taken out"
closure-02,2026-12-22,cc551b5,signoff,47.6,0,9.0,0,0,,8103.4,"chains in clock tree order: links across leaves 6,877 to 567, routed hold buffers 2,044 to 1,461 (scan 857 to 57); whole sign-off passed but record (release 1.2.1's figures); power 25.41 mW; scan flush passed"
closure-03,2026-12-22,a702b66,signoff,46.7,0,9.0,0,0,49774,8070.8,"release 2.0 layout: spares beside tie cells of their own (596 of 596 tie nets on M2 and M3), port buffers fixed before the tree's repair; whole sign-off passed with --record: output setup +73.2 ps, power 25.22 mW, IR 0.73 %; 1,085 hold buffers (62 scan); SLVT 1.52 %"
ci-28d932a,2026-12-22,28d932a,ci,61.1,0,,,,48682,,"make ci through .ci/run from a fresh clone with an empty home folder, beside a release run: 12 passed, 0 failed, 550 s"
release-2.0,2026-12-22,2ddd24e,release,46.7,0,9.0,0,0,49774,8070.8,"make signoff SIGNOFF_MODE=--release from a clean checkout of 2ddd24e: SIGNOFF PASS (30 checks, lock and record among them), 13 of 13 own steps; layout byte for byte that of closure-03; 49 min 23 s. The first run at 4cdd3b4 failed the four-state reset check (assertion before the first reset) and the models (rumur not installed)"
ci-44b3e47,2026-12-22,44b3e47,ci,61.1,0,,,,48682,,"make ci through .ci/run from a fresh clone with an empty home folder: 12 passed, 0 failed, 464 s"
handoff-2.0.1,2026-12-23,139a306,views,46.7,0,9.0,0,0,49774,8070.8,"hand-off views on release 2.0's layout with the gate Liberty copies: 10,144 and 759 flops and 16 memory clock pins clocked in every session of every mode and corner, as sign-off's sinks; one hand-off SDC a mode and corner, every compared figure equal at SS, TT and FF; models byte for byte release 2.0's, clock tree arcs within 0.02 ps"
drc-draws-2.0.1,2026-12-23,819a977,drc,,,,,0,49774,,"seeds 12 to 27 of sign-off's DRC deck on release 2.0's stream, two side by side: each 0 violations beyond the stock classes; with the default draw and seeds 2 to 11, 173 of 192 windows checked (90.1 % of the die)"
releases-2026-12-23,2026-12-23,819a977,release,,,,,,,,"make releases on an empty build folder: releases 1.0, 1.1, 1.2, 1.2.1 and 2.0 rebuilt from their commits and matched their checksums, 10 min"
release-2.0.1,2026-12-23,819a977,release,46.7,0,9.0,0,0,49774,8070.8,"make signoff SIGNOFF_MODE=--release from a clean checkout of 819a977: SIGNOFF PASS (30 checks, lock and record among them), 15 of 15 own steps; layout byte for byte that of release 2.0; 48 min 59 s; make release-2.0.1 matched in 116 s"
ci-e821ed3,2026-12-23,e821ed3,ci,61.1,0,,,,48682,,"make ci through .ci/run from a fresh clone with an empty home folder: 12 passed, 0 failed, 503 s"
area-01,2026-12-23,20a8faf,route,16.6,0,6.8,0,0,,,"release 2.0.1's flow on the release 3.0 outline (core 142.128 x 101.520 um, die 14,960 um2, 10 um pin channels; outline and hooks landed in 2b26c63): placed WNS +39.5 ps, +11.0 after the tree; 0 router violations; flow ECO setup +16.6 ps SS, hold +6.8 ps FF; 2,288 hold buffers, six memories' clock gates on one depth-2 tree net; a BUFx12 per pin channel below the root buffer took the count to 1,326"
area-02,2026-12-23,20a8faf,route,28.8,0,8.3,0,0,,,"repair policy runs on the release 3.0 outline (landed in 2b26c63): own repair on global routes sizing failing paths only, hold padded with HB3xp67 and HB4xp67 at missed ends only: 1,326 to 392-604 hold cells; overflow check routes in full; with the 32-group spare grid 604 hold cells, flow ECO setup +28.8 ps SS, hold +8.3 ps FF, 0 router violations"
area-03,2026-12-23,eabde75,signoff,44.6,0,7.1,0,0,49846,8054.8,"release 3.0 layout, make signoff SIGNOFF_MODE=--record: SIGNOFF PASS (29 checks, frozen and goals among them), die 14,960 um2, hold SS/TT/FF +18.1/+10.7/+7.1 ps, 604 hold cells, 25.30 mW, IR 1.13 %, SLVT 6.06 %, 534 of 534 tie nets on M2 and M3; 14 of 15 own steps, the models failed because rumur was not installed on this machine and passed alone once it was; M6 congestion mean 52.0 %, 2,986 gcells at 90 % or more"
drc-draws-3.0,2026-12-23,2fad31e,drc,,,,,0,49846,,"seeds 2 to 33 of sign-off's DRC deck on release 3.0's stream (fc921d18), two to five side by side: each 0 violations beyond the stock classes; with the default draw 151 of 165 windows checked (91.5 % of the die); seeds 2 to 27 alone 89.7 %"
release-3.0,2026-12-23,2fad31e,release,44.6,0,7.1,0,0,49846,8054.8,"make signoff SIGNOFF_MODE=--release from a clean checkout of 2fad31e: SIGNOFF PASS (30 checks, lock, frozen, equiv, goals and record among them), 15 of 15 own steps; layout byte for byte that of area-03; 76 min 54 s beside DRC draws; make release-3.0 matched in 204 s"
releases-2026-12-23b,2026-12-23,833533a,release,,,,,,,,"make releases on an empty build folder: releases 1.0, 1.1, 1.2, 1.2.1, 2.0 and 2.0.1 rebuilt from their commits and matched their checksums, release 3.0 compared again, 25 min beside CI"
ci-833533a,2026-12-23,833533a,ci,46.2,0,,,,48502,,"make ci through .ci/run from a fresh clone with an empty home folder, beside make releases: 12 passed, 0 failed, 894 s"
crossing-01,2026-12-24,0f9538c,rtl,,,,,,,,"make crossing-reset: 2,003 reset points (commit and snapshot sweeps, chains of resets at 0.9375 and 1.25 ns), 0 violations over 3,468 commit_accepted and 54,979 snapshot samples; release 3.0's RTL 2,438 violations, the first form of the exchange (88aa151) 72 in the chain sweep; bench 12 of 12 with release 2.0's ID"
signoff-10a,2026-12-24,3afd2a2,signoff,60.6,0,6.6,0,0,,8023.8,"first form of the crossing repair with ID 0x0000_1310, make signoff SIGNOFF_MODE=--record: SIGNOFF FAIL, 25 passed, bench, gatesim, coverage and mutants failed on the held bench's reads of ID alone; 25.29 mW; layout not kept after the review found DR-94"
signoff-10b,2026-12-24,e3fa40d,global route,,,,3,,,,"second form: the check after repair found 3 gcell edges one track over over memory 6 (tightest area 121 %); sign-off ran on the stale layout and equiv and rtl failed on restart_req and restart_ack; stopped"
route-trials-3.1,2026-12-24,dae6f9e,global route,24.4,0,8.1,0,0,,,"M6 region adjustment in the macro hook 3 edges, before global routing 19 to 33, M6 5 % kept back 3, 100 router iterations 3, M6 nothing kept back 0; that layout routed with 0 violations (post-route ECO's report: setup +24.4 ps SS, hold +8.1 ps FF)"
signoff-10,2026-12-24,b35f80d,signoff,33.4,0,7.8,0,0,49150,7984.6,"release 3.1 layout, make signoff SIGNOFF_MODE=--record: SIGNOFF OPEN, 25 passed, bench, gatesim, coverage and mutants open on the held bench's reads of ID; hold SS/TT/FF +21.1/+12.8/+7.8 ps, 473 hold cells, 25.33 mW, IR 0.59 %, SLVT 6.73 %; 13 of 15 own steps, the spare check failed on one tie net with an M4 jog; scratch copy with release 2.0's ID passed design, bench, coverage and mutants"
release-3.1,2026-12-24,f4ddae4,release,33.4,0,7.8,0,0,49150,7984.6,"release 3.1 is f4ddae4, whose build inputs are b35f80d's; make release-3.1 built it from its commit and matched flow/releases/release-3.1.sha256 in 130 s"
ci-597314e,2026-12-24,597314e,ci,79.9,0,,,,47996,,"make ci through .ci/run from a fresh clone with an empty home folder: 13 passed, 0 failed, 547 s; the sign-off step PARTIAL with bench, coverage and mutants open on signoff/pending; the crossing test and both its cases pass"
drain-activation,2026-12-24,ddd3d26,rtl,,,,,,,,"make drain-activation: 93 enables during and after a drain; drain commands at activation and the edge after it, an ACT-2 up to two edges after; the first command after the drain PREab in every point; the case (none after activation) fails"
drc-draws-3.1,2026-12-24,f4ddae4,drc,,,,,0,49150,,"seeds 2 to 33 of sign-off's DRC deck on release 3.1's stream (f271a858), six side by side: each 0 violations beyond the stock classes; with the default draw of signoff-10, 152 of 165 windows checked (92.1 % of the die)"
ci-b526c88,2026-12-24,b526c88,ci,79.9,0,,,,47996,,"make ci through .ci/run from a fresh clone with an empty home folder: 13 passed, 0 failed, 535 s; the sign-off step PARTIAL with bench, coverage and mutants open on signoff/pending"
reset-order-01,2026-12-24,70ea28d,rtl,,,,,,,,"restart_req given a value from power-up (first fix): make reset-order-xcheck 40 of 40 points pass, release 3.1's RTL fails all 40 on restart_req or restart_ack unknown; crossing-reset 2,003 points 0 violations; exchange 4.70 to 25.61 ns after 240 resets of sch_clk alone (release 3.1: 27.2 to 37.5 ns); a draft whose request followed the inverse of the answer in reset gave 4.8 to 61.9 ns and was not kept"
signoff-11,2026-12-24,9f52758,signoff,42.0,0,6.0,0,0,48997,7966.8,"layout of release 3.2's first fix, make signoff SIGNOFF_MODE=--record: SIGNOFF PASS, 29 passed, nothing pending; hold SS/TT/FF +22.0/+11.7/+6.0 ps, 291 hold cells, 25.39 mW, IR 0.61 %, SLVT 5.4 %; 16 of 16 own steps incl. spares 534 of 534 on M2 and M3; not released after the review found DR-98; a first start with --release --record stopped at once (the record needs a run of its own); DRC draws on its stream stopped after 10 of 32 seeds (each passed) when the layout was dropped"
review-3.2,2026-12-24,b296ed3,rtl,,,,,,,,"review of the first fix: stale restart answer after a sch_clk reset released near cfg_running's rise and a second short reset (42 of 2,196 points at 0.9375 ns, 45 at 1.25 ns; 36 stale answers in 85,846 random resets); second fix (cfg_running one edge earlier): 0 in 3,452 sweep points and 86,134 random resets; crossing-reset 2,577 points 0 violations, its reload case fails 9f52758 with 304 fault lines; reset-order-xcheck 80 of 80; first acknowledge 8 to 23 over 496 pairs; exchange 4.69 to 57.03 ns over 377 resets"
signoff-12,2026-12-24,6f2952b,signoff,58.0,0,5.2,0,0,,7957.6,"second fix's layout; first start at a914b23 stopped at the global route check (2 M4 gcell edges over after repair along a south memory's top), M4 then keeps a fifth back; sign-off FAIL on the goal alone: hold 5.2 ps at FF on a memory address input against 6 ps (flow's extraction 8.6 ps); 28 checks passed, 44,418 synthesised cells, 25.17 mW"
signoff-13,2026-12-24,86b9bd9,signoff,58.0,0,8.6,0,0,49153,7963.8,"release 3.2 layout (second fix, M4 keeps a fifth back, ECO hold to 11 ps), make signoff SIGNOFF_MODE=--record: SIGNOFF PASS, 29 passed, nothing pending; setup outputs +108.1, shift +485.9 ps; hold SS/TT/FF +25.4/+15.1/+8.6 ps; 425 hold cells; 25.17 mW; IR 0.60 %; SLVT 7.1 %; 16 of 16 own steps incl. reset order check 80 of 80 and spares 534 of 534 on M2 and M3"
release-3.2,2026-12-24,e9deca5,release,58.0,0,8.6,0,0,49153,7963.8,"release 3.2 is e9deca5, whose build inputs are 86b9bd9's; make release-3.2 built it from its commit and matched flow/releases/release-3.2.sha256 (DEF, stream and netlist OK)"
ci-b7c48f3,2026-12-24,b7c48f3,ci,,,,,,,,"make ci through .ci/run from a fresh clone with an empty home folder: 14 passed, 0 failed, about 14 minutes beside no other job; front checks, crossing test with its three cases and the reset order check with its case pass"
drc-draws-3.2,2026-12-24,86b9bd9,drc,,,,,0,49153,,"seeds 2 to 33 of sign-off's DRC deck on release 3.2's stream (8d51e89e), five side by side: each 0 violations beyond the stock classes; with the default draw of signoff-13, 151 of 165 windows (91.5 % of the die)"
power-up-netlist-01,2026-12-24,eaba56d,netlist,,,,,,,,"four-state power-up of release 3.2's final netlist around cfg_clk's first edge (make power-up-netlist): 136 of 136 judged points end known (40 outside the window, 96 inside it with the four crossing levels at each power-up value); 5 of 18 listed points inside it with those levels unknown leave ready, dfi_cs_p0 and dfi_address_p0 unknown for good; the case fails; documents corrected, RTL unchanged"
ci-76d3d1d,2026-12-24,76d3d1d,ci,,,,,,,,"make ci through .ci/run from a fresh clone with an empty home folder: 14 passed, 0 failed, about 15 minutes beside no other job"
rotation-groups-01,2026-12-25,f517b75,bench,,,,,,,,"arbiter fault reading a bank group's last grant from bits 3g (tests/cases/arbiter_group_pointer_slice.sed) passed all twelve bench runs; the new round-robin bench tests/rotation_groups_tb.sv fails it at banks 5, 7, 10, 11, 13, 14 and 15 (1,481 to 4,160 cycles) and passes the RTL (waits 52 to 81 cycles); sign-off front checks with it as extra bench: 28 of 30 and 18 of 20 mutants, lines 99.90 %, branches 98.73 %"
ci-1479e23,2026-12-25,1479e23,ci,,,,,,,,"make ci through .ci/run from a fresh clone with an empty home folder: 17 passed, 0 failed, 14 min 28 s beside make signoff; new steps rotation_case, model and packages_case pass"
signoff-14,2026-12-25,1479e23,signoff,58.0,0,8.6,0,0,49153,7963.8,"make signoff from a fresh clone on a machine without rumur and pngquant: the packages step installed both; DEF, stream and netlist match release 3.2's checksums; SIGNOFF PASS (29 passed, lock not applicable in the clone); 17 of 17 steps; 49 min 23 s beside CI"
