run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth-lanes2,b9f2ee8,synth,-1.393,-215.943,,,,600370,40388,"LANES=2; slack from the path report without wires, layout estimate +0.05 ns; 39105 cells without buffers; 14 macros"
synth-n2,9aa7743,synth,-1.601,-112.657,,,,594270,39565,"RTL after the tracker change; layout estimate +0.14 ns"
F,f98ab01,groute,-0.594,-31.416,0.085,6664,,,58252,"flow of run E on the current netlist; overflow in gcells"
G,d0accc3,groute,-0.224,-2.147,0.065,6681,,,53969,"sign-off aim in every stage, shared tie cells (4141 from 9010)"
G,d0accc3,final,-0.044,-0.172,0.070,,0,820339,54665,"sign-off setup -0.189 on 3 tracker ends; 64 ports without buffer"
H,5708323,groute,-0.481,-33.796,0.069,6495,,,53929,"ports buffered in both directions"
H,5708323,final,-0.158,-3.440,0.102,,0,807820,54179,"sign-off setup -0.091 on 37 bank read ends; electrical pass"
I,fced635,groute,-0.304,-0.321,0.057,6058,,,53547,"bank registers fenced beside their SRAM pins"
I,fced635,final,0.151,0.000,0.087,,0,810173,54390,"sign-off setup +0.237 hold +0.051; slack, electrical, clocks pass"
J,9fc8054,final,0.151,0.000,0.087,,0,810173,54390,"scan enable nets renamed; same layout as I; hand-off and full sign-off"
K,dd7ada7,groute,0.297,0.000,0.083,598,,,53476,"outline sized for 0.82 mm2 of routed cells: die 2673.12 x 1341.90 um"
K,dd7ada7,final,0.218,0.000,0.103,,0,804700,54142,"sign-off setup +0.325 hold +0.091; slack, electrical, clocks pass; utilisation 48.9 %"
K,cd5ed93,signoff,0.325,0.000,0.091,,0,804910,54142,"full sign-off: 29 of 30 passed, record wrote runs/signoff.csv; IR drop 0.13 %"
K,1fac84a,signoff,0.325,0.000,0.091,,0,804910,54142,"full sign-off repeated: SIGNOFF PASS, 30 passed"
rebuild,d522009,signoff,0.337,0.000,0.085,,0,805245,54348,"make signoff from a fresh clone: SIGNOFF PASS, record within 2 %; own clock-skew aim missed (0.220 ns)"
M,1115ce8+,final,0.283,0.000,0.102,690,0,,,"feedthrough pins in bit order, tree without spent skew; register skew 0.226 ns"
P,1115ce8+,groute,,,,669,,,,"wider column gaps (203.5 um) and 100 um side margins; 702 edges and 1123 tracks after repair rounds"
R,1115ce8+,final,0.188,0.000,0.107,669,0,,,"routed clock repair in the flow; register skew 0.167 ns; 620 edges and 916 tracks after repair rounds"
T3,d7ea531-,groute,0.186,0.000,0.083,624,,,,"routability-driven global placement; 392 edges and 519 tracks after repair rounds"
S2,d7ea531,final,0.178,0.000,0.104,,0,,,"T3 with the register file fix; 416 edges and 542 tracks; register skew 0.173 ns"
V,7764fa7,final,0.155,0.000,0.108,,0,805980,,"second routed clock pass; register skew 0.168 ns; 393 edges and 515 tracks after repair rounds"
W,4774869+,signoff,0.098,0.000,0.053,,0,805980,,"V with the cfg_clk reset delay; full sign-off 29 passed, record out of date (layout K's figures); own checks pass"
F1,4774869,final,0.181,0.000,0.105,,0,,,"first final-revision layout in the frozen base outline; 1345 edges and 1880 tracks; register skew 0.189 ns; utilisation 57.1 %"
X,eaacda5,signoff,0.098,0.000,0.053,393,0,805980,,"full sign-off with --record: SIGNOFF PASS, 29 passed; own checks pass (skew 0.168 ns)"
F3,436175a-,signoff,0.229,0.000,0.010,1345,0,940170,,"final revision, full sign-off with --record: SIGNOFF PASS, 30 passed; own utilisation 57.1 % and skew 0.214 ns miss"
release-vaa,436175a,signoff,-0.011,-0.011,,,0,,,"release run from a clean checkout: SIGNOFF FAIL, 29 passed, output setup egr_tdata[99]; own skew 0.185 ns"
release-vaa_final,436175a,signoff,,,-0.019,,,,,"release run from a clean checkout: SIGNOFF FAIL, hold in shift mode at fast, 12 bridge_wdata to cal_wdata paths"
Y,f78cb84,timing,0.313,0.000,0.034,,,,,"base rebuilt with setup repaired to 0.25 ns on the routed block: slack, electrical, clocks pass; skew 0.185 ns"
Z,6d60c40,timing,0.229,0.000,0.092,421,,,,"base with the flow's zero-cycle hold relation on the clk/cfg_clk crossings; sign-off slack, electrical and clock checks pass; register skew 0.192 ns; GR figures are edges after the repair rounds"
F4,6d60c40+,route,-0.158,-0.346,,5898,,,,"final, SRAM ties shared before global placement: lane 1 placed far from its calibration memory, -0.288 ns after the tree repair; GR figure is the first count of gcells; stopped in the last repair stage"
F5,6d60c40+,final,0.205,0.000,0.105,1164,,939000,,"final, SRAM ties shared after global placement: the repair split them again; utilisation 57.0 %; register skew 0.176 ns; GR figure is the first count of gcells"
F6,6d60c40+,final,-0.023,-0.119,0.067,933,,926300,,"final, shared SRAM ties kept under dont_touch: utilisation 56.2 %, more repair buffers and hold cells; worst path scan_en to cfg_clk flops, a flow-only path; register skew 0.182 ns"
F7,6d60c40+,final,0.176,0.000,0.109,1353,,928800,,"final with the crossings' hold relation, ties as committed (one a pin): utilisation 56.4 %, register skew 0.172 ns"
rel11-vaa-make,5910845,signoff,0.229,0.000,0.092,421,0,802600,,"release 1.1 build, clean checkout, make signoff: SIGNOFF PASS, 30 passed; own checks pass but register skew 0.192 ns"
rel11-vaa-release,5910845,signoff,0.229,0.000,0.092,421,0,802600,,"signoff run --release on the release 1.1 build: SIGNOFF PASS, 30 passed"
rel11-final-make,5910845,signoff,0.263,0.000,0.099,1353,0,928886,,"release 1.1 build, make signoff: SIGNOFF FAIL, 30 passed, record failed (power 2.6 % off run F3's figure); own utilisation 56.4 % and skew 0.172 ns miss"
rel11-final-record,5910845,signoff,0.263,0.000,0.099,1353,0,928886,,"full run with --record on the release 1.1 build: SIGNOFF PASS, 30 passed; figures committed in 4a1d8be"
rel11-final-release,4a1d8be,signoff,0.263,0.000,0.099,1353,0,928886,,"signoff run --release on the release 1.1 build after the record commit: SIGNOFF PASS, 31 passed"
rel11b-vaa-make,4a1d8be,signoff,0.229,0.000,0.092,421,0,802600,,"rebuild of release 1.1 on a second machine, clean checkout, empty build, make signoff: SIGNOFF PASS, 30 passed; own checks pass but register skew 0.192 ns; figures equal the first machine's"
rel11b-final-make,4a1d8be,signoff,0.263,0.000,0.099,1353,0,928890,,"same make signoff: SIGNOFF PASS, 31 passed (frozen, record); own utilisation 56.4 % and skew 0.172 ns miss"
rel11b-vaa-release,4a1d8be,signoff,0.229,0.000,0.092,421,0,802600,,"signoff run --release on the rebuild: SIGNOFF PASS, 30 passed"
rel11b-final-release,4a1d8be,signoff,0.263,0.000,0.099,1353,0,928890,,"signoff run --release on the rebuild: SIGNOFF PASS, 31 passed"
ci-f3ffc58,f3ffc58,ci,,,,,,,,"fresh clone, environment cleared but for PATH, PDK_ROOT and PYTHON_EXE, empty HOME: 5 passed, 6 failed (layout steps stopped at the floorplan without FLOW_HOME)"
ci-b31d0af,b31d0af,ci,,,,,,,,"the same on a fresh clone after FLOW_HOME and PDK_ROOT are exported by make: 11 passed, 0 failed, 26.8 minutes on an idle machine"
C1,97890e1+,views,0.101,,0.038,1346,,,,"base: register file registers events, routed repair on the views' RC corners; views' worst over both modes and corners; final revision 0.207 setup, -0.114 hold (shift, fast, rst_n removal); overflow in edges"
C2,97890e1+,views,0.002,,0.091,1265,,,,"C1 with reset removal in the flow's SDC: every stage moved; final revision 0.099 setup, -0.082 hold (shift, fast, scan_in[7])"
C3,97890e1+,views,-0.224,,0.085,,,,,"C2 with chain 7's clk relation in the flow's SDC: clk tree of 16 levels, egress output misses; stopped after the base"
C4,3b76f9d,views,0.101,,0.098,1346,,,,"both relations in the routed repair only: no negative slack at any mode and corner; final revision 0.207 setup, 0.076 hold, overflow 666 edges"
ci-413c332,413c332,ci,,,,,,,,"fresh clone, environment cleared but for PATH, PDK_ROOT and PYTHON_EXE, empty HOME: 11 passed, 0 failed, 25.7 minutes beside two windowed DRC runs"
rel12-vaa-make,3b76f9d,signoff,0.211,0.000,0.091,1346,0,810193,,"release 1.2, clean checkout, empty build, make signoff --record: SIGNOFF PASS, 29 passed; views no negative slack (+0.101/+0.098); own skew 0.181 ns misses"
rel12-final-make,3b76f9d,signoff,0.331,0.000,0.110,666,0,938426,,"same make signoff: SIGNOFF PASS, 30 passed (frozen); views +0.207/+0.076; own utilisation 57.0 % and skew 0.182 ns miss; mutants 29 of 30 (mutant 28 undecided)"
rel12-vaa-release,a5d7424,signoff,0.211,0.000,0.091,1346,0,810193,,"signoff run --release on the release 1.2 build after the record commit: SIGNOFF PASS, 30 passed"
rel12-final-release,a5d7424,signoff,0.331,0.000,0.110,666,0,938426,,"signoff run --release: SIGNOFF PASS, 31 passed (frozen 0 changes, record); mutants 30 of 30, mutant 28 set aside"
gr13-0a,df9f520,groute,,,,1083,,,,"held abstract alone; 1568 tracks; first route 996 edges / 1511 tracks"
gr13-0b,3992a07,groute,0.145,0.000,0.060,914,,,,"held abstract and spare cells; 1424 tracks; middle band 736 tracks, east margin 271"
gr13-1,08dfc93,groute,0.146,0.000,0.085,470,,,,"feedthrough hop nets held through timing-driven placement, west hop repeater; 656 tracks; east margin 532"
gr13-2,19bb705,groute,0.147,0.000,0.082,482,,,,"delay cell as each ftout port buffer; 606 tracks; east margin 267, column gap 2 119"
gr13-3,5fed916,groute,0.347,0.000,0.086,333,,,,"placement holds back the router's capacity; 411 tracks; east margin 216"
gr13-4,c952cf7,groute,0.339,0.000,0.075,154,,,,"eight-cut rail via stacks; 186 tracks; channel A at the middle column's east end 130"
gr13-5,c952cf7,groute,0.232,0.000,0.083,847,,,,"channel ends at the column gaps filled to 55 % (not kept); 1449 tracks"
gr13-final-4,c952cf7,groute,0.231,0.000,0.090,211,,,,"final revision with steps 1 to 4; 230 tracks; south band 70, middle band 33"
rel13-vaa-make,2e5e2c5,signoff,0.317,0.000,0.075,154,0,830736,,"release 1.3 make signoff --record: SIGNOFF PASS, 30 passed (frozen against the held abstract); views +0.143/+0.081; 101 spare clusters, 13378 um2; IR 2.11 %; own checks pass, skew 0.156 ns"
rel13-final-make,2e5e2c5,signoff,0.362,0.000,0.082,211,0,957521,,"same make signoff: SIGNOFF PASS, 30 passed (frozen against the base); views +0.206/+0.107; 105 spare clusters, 13907 um2; IR 2.03 %; own utilisation 58.1 % and skew 0.197 ns miss; mutants 29 of 30"
rel13-vaa-release,a16493a,signoff,0.317,0.000,0.075,154,0,830736,,"signoff run --release after the record commit: SIGNOFF PASS, 31 passed"
rel13-final-release,a16493a,signoff,0.362,0.000,0.082,211,0,957521,,"signoff run --release: SIGNOFF PASS, 31 passed (frozen 0 changes, record); mutants 29 of 30, mutant 28 undecided"
cl1-trial1,6320c92,8_metal,0.059,0.000,0.081,,0,830736,,"working tree before f89bb94, on release 1.3's database, 4 threads: change routed incrementally with the router free; 34 nets changed, 2 of them unlisted (cal_addr[4], ref_count[6]); led to the held-net stage"
cl1-trial2,6320c92,8_metal,-0.837,-6.634,0.082,,0,830736,,"working tree: other nets held; error term as c050 nor2 driving 560 um to _34591_ (1.9 ns, slew 1.94 ns), crossing path from bridge_wdata[0] 0.837 ns over its 8.5 ns bound"
cl1-trial3,6320c92,8_metal,0.062,0.000,0.082,,0,830736,,"working tree: c055 mux2 beside _34591_ instead; 31 nets changed, all listed; Metal1 to Metal5 change"
cl1-trial4,6320c92,8_metal,0.061,0.000,0.082,,0,830736,,"working tree: routes held to Metal4; Metal5 and Via4 change all the same (old wires of existing nets); drift_hold output 0.33 pF over its 0.30 pF limit; dropped"
cl1-trial5,6320c92,8_metal,0.062,0.000,0.082,,0,830736,,"working tree: c044 xor2 buffers drift_hold to the estimator, full layer range; 32 nets, no violation; equivalence with the changed RTL proved; committed as b799b2d"
rel14-vaa-make,0dbb548,signoff,0.317,0.000,0.075,154,0,830736,,"release 1.4 build, make signoff --record: SIGNOFF PASS, 30 passed; release 1.3 layout with change level 1 in metal; frozen 0 cells added/removed/resized/moved, 32 nets rerouted; views +0.142/+0.082; every own check passes"
rel14-final-make,0dbb548,signoff,0.221,0.000,0.087,226,0,967739,,"same make signoff: SIGNOFF PASS, 30 passed (frozen against the base); views +0.206/+0.107; own utilisation 58.7 % and skew 0.195 ns miss; mutants 30 of 30"
rel14-vaa-release,86e769d,signoff,0.317,0.000,0.075,154,0,830736,,"signoff run --release at the base's record commit: SIGNOFF PASS, 31 passed"
rel14-final-release,1b417dd,signoff,0.221,0.000,0.087,226,0,967739,,"signoff run --release at the final revision's record commit: SIGNOFF PASS, 31 passed"
a15-rebuild14,17e2786,groute,0.143,0.000,0.063,255,,963820,,"release 1.4 flow rebuilt (make signoff, both SIGNOFF PASS with release 1.4's figures): final revision at global route 58.46 %; 1,788 hold cells; tree 1,889 buffers, 16 levels; register spread 0.124 ns on placement estimates, 0.481 ns on global routes"
a15-rebuild14-final,17e2786,7_final,-0.056,,0.012,,,967739,,"same, final stage on the views' RC corners: 58.70 %, 2,667 hold cells, register skew 0.195 ns"
a15-t1,17e2786,groute,-0.062,,0.076,725,,945379,,"working copy, placer's own timing repair not kept: 6,712 placer buffers gone, repair after placement and tree put most back as fanout, slew and setup buffers; 57.34 %; 1,100 tracks over; dropped"
a15-t2,17e2786,groute,0.134,0.000,0.089,674,,930299,,"working copy, SRAM ties shared eight to a cell: ties 4,560 to 1,694; 56.43 %; 2,336 hold cells; 1,074 tracks over; kept"
a15-t3,17e2786,groute,0.091,0.000,0.084,1841,,936294,,"working copy, t1 and t2 together: 56.79 %, tree 2,131 buffers, 2,913 tracks over; dropped"
a15-t4,17e2786,groute,0.076,0.000,0.084,1787,,931816,,"working copy, t3 with slack beyond the margin given back as smaller cells after setup repair on global routes: -4,478 um2; 56.52 %"
a15-cts-c1,17e2786,4_cts,0.255,,,,,908016,,"tree stage alone on t2's placement, leaves aimed at 150 ps of slew: tree 27,243 to 23,968 um2, leaves still 5.3 sinks, 12 levels, tree skew 0.153 ns"
a15-cts-c4,17e2786,4_cts,0.118,,,,,908751,,"tree stage alone on t2's placement, leaves at 150 ps and 200 um cluster span: tree 23,021 um2, 14 levels, tree skew 0.169 ns"
a15-cts-c5,17e2786,4_cts,0.201,,,,,914750,,"tree stage alone on t2's placement, 200 um cluster span alone: tree 27,795 um2, 16 levels; no gain"
a15-grt-g1,17e2786,groute,0.134,0.000,0.089,674,,930299,,"global route stage alone on t2's tree, tree evened out on the global routes' estimate before hold repair: the tree repair undid its round (skew 371 to 384 ps); same layout as t2; dropped"
a15-t5,17e2786,groute,0.046,0.000,-0.009,238,,907383,,"working copy, t2 with hold repaired only on the extracted routes after the routed tree repair: 55.04 %, 193 hold cells (hold left for the repair after routing), 296 tracks over; kept"
a15-t5-final,17e2786,7_final,0.026,,0.084,,0,918446,,"same, to the final stage (views' RC corners): 55.71 %, 1,698 hold cells, register skew 0.212 ns"
a15-t6,17e2786,groute,0.163,0.000,-0.507,263,,897878,,"working copy, t7 with tree leaves aimed at 150 ps of slew: 54.46 %"
a15-t6-final,17e2786,7_final,0.030,,0.078,,0,913438,,"same, final stage: 55.40 %, register skew 0.272 ns; dropped for the skew"
a15-t7,17e2786,groute,0.111,0.000,0.001,241,,902111,,"working copy, t5 with slack beyond the margin given back as smaller cells after setup repair on global routes: 54.72 %, 307 tracks over; kept (committed as d904f7a)"
a15-t7-final,17e2786,7_final,0.015,,0.077,,0,912311,,"same, final stage: 55.34 %, 1,992 hold cells, register skew 0.223 ns"
a15-t8-final,17e2786,6_route,,,,,,,,"working copy, t7 with three passes of the routed tree repair: each further round undone, repair's own skew stays at 271 ps; stopped before the repair stage; dropped"
a15-t7-views,d904f7a,views,-0.030,-0.087,0.121,,,912311,,"t7's layout as committed in d904f7a (make final-signoff in the working build): sign-off 30 passed (record not renewed), setup +0.250, hold +0.050; hand-off views func slow -0.030 ns on egress port paths (bank read data to egr_tdata); utilisation 55.4 %, skew 0.223 ns"
a15-t5-views,17e2786,views,0.144,0.000,0.251,,,918446,,"t5's layout: hand-off views func slow +0.144 ns setup (egress port path), hold +0.251 ns at slow"
a15-e2,d904f7a,views,0.021,0.000,,,,913129,,"t7 with the repair on the extracted routes aiming at 0.10 ns instead of 0.05: views func slow +0.021 ns; 55.43 %; dropped for e3"
a15-e3,d904f7a,views,0.147,0.000,,252,0,914666,,"t7 with area given back only beyond 0.10 ns of slack (committed as 21b9e0c): views func slow +0.147 ns, 55.48 %, 1,926 hold cells, register skew 0.212 ns, global route 252 edges / 320 tracks"
rel15-vaa-make,21b9e0c,signoff,0.317,0.000,0.075,154,0,830676,,"release 1.5 build, make signoff --record: SIGNOFF PASS, 30 passed; metal-only stage's DEF digest equal to release 1.4's; record unchanged"
rel15-final-make,21b9e0c,signoff,0.252,0.000,0.083,230,0,914666,,"same make signoff: SIGNOFF PASS, 30 passed (frozen against the base); utilisation 55.5 % (own check passes); views +0.147/+0.062; skew 0.212 ns (own miss); power 47.8 mW; IR 1.94 %; record equal to ccf8b49"
rel15-vaa-release,5ba1d6a,signoff,0.317,0.000,0.075,154,0,830676,,"signoff run --release on the release build: SIGNOFF PASS, 31 passed"
rel15-final-release,ccf8b49,signoff,0.252,0.000,0.083,230,0,914666,,"signoff run --release at the final revision's record commit: SIGNOFF PASS, 31 passed (frozen 0 changes, record)"
rel16-vaa-make,a36ee59,signoff,0.281,0.000,0.093,104,0,824262,,"release 1.6 build, make signoff --record: base laid out from its RTL, SIGNOFF PASS, 30 passed; frozen against the held abstract 0 changes; views +0.132/+0.099; skew 0.167 ns; 50.0 %; mutants 29 of 30 (frame timer survivor)"
rel16-final-make,a36ee59,signoff,0.206,0.000,0.070,281,0,928528,,"same make signoff: SIGNOFF PASS, 30 passed (frozen against the base); utilisation 56.4 % (own miss); views +0.096/+0.084; skew 0.170 ns; power 48.6 mW; IR 2.33 %; mutants 29 of 30"
ci-a36ee59,a36ee59,ci,,,,,,,,"fresh clone, cleared environment, empty HOME: 11 passed, 0 failed, 15.8 minutes beside the release build"
rel16b-vaa-make,f0c9e1d,signoff,0.281,0.000,0.093,104,0,824262,,"repeated release 1.6 build with the extended frametimeout part: SIGNOFF PASS, 30 passed, record equal, mutants 30 of 30"
rel16b-final-make,f0c9e1d,signoff,0.206,0.000,0.070,281,0,928528,,"same build: SIGNOFF PASS, 30 passed, record equal, mutants 30 of 30; utilisation 56.4 % (own miss)"
