run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,std_area_um2,utilization_pct,note
001,2026-12-20,03f9255,place,-1.24,-23.67,-0.14,1553,,548646,42.8,first placement; outline sized for the two-section netlist; no setup repair; Metal5 lost over the SRAMs in global route
002,2026-12-20,7b435d6+changes,place,0.01,0.00,-0.26,84,,555052,47.2,outline from run 001; Metal5 kept over the SRAMs; setup repair at placement; overflow at the east mouth of strip A's lower channel
003,2026-12-20,7277a1a+changes,place,0.00,0.00,-0.42,0,,555442,48.2,outline from run 002; channels 75.6 um; RTL with the registered table port and early operand selects
004,2026-12-20,7277a1a+changes,place,0.09,0.00,-0.25,0,,559550,48.6,0.75 ns transition limit in the constraints; the electrical repair buffers long wires
005,2026-12-20,7277a1a+changes,place,0.14,0.00,-0.43,10,,561657,48.3,outline derived again from run 004; read registers of strip A's lower pair placed up to 350 um away
006,2026-12-20,7277a1a+changes,place,0.11,0.00,-0.45,85,,562551,48.4,read registers fixed at their SRAM pins in the placement stage; chains still ordered on the old positions
007,2026-12-20,7277a1a+changes,place,0.05,0.00,-0.42,117,,559741,48.2,read registers placed in the scan stage before the chain order; channels still 75.6 um
008,2026-12-20,7277a1a+changes,place,0.24,0.00,-0.43,0,,562058,48.4,channels 90.72 um with the read registers at their SRAM pins; outline 1579.20 x 986.58 um
101,2026-12-20,7277a1a+changes,cts,0.05,0.00,0.05,,,594234,51.6,placement of run 004; 8x buffer trees with 78 early leaf nets delayed; 193 SRAM hold delay cells; setup and hold repair at both corners
102,2026-12-20,7277a1a+changes,route (global),0.03,0.00,0.03,51,,,,run 101's database; 608 SRAM antenna diodes; 51 gcells over capacity in strip A's lower channel; repair on global-route parasitics; stopped in antenna repair (GRT-0232) before detailed routing
103,2026-12-20,b5f5fa6,cts,0.058,0.00,0.050,,,,,placement of run 008 reproduced in a second build folder; tree and repair of run 101 unchanged; clock check passes (clk spread 0.323 ns slow)
104,2026-12-20,e258e17,route (global),-0.389,-0.72,-0.057,107,,,,run 103's database; ten congestion iterations; one antenna round; second hold repair; first attempt stopped in antenna repair with GRT-0232
105,2026-12-20,1e8819a,route (detailed),-0.600,-2.39,-0.054,,178,603725,52.0,run 104's database; 16 router passes on 14 threads; all markers in strip A's lower channel; nominal extraction; GDS streamed
009,2026-12-20,792b6f5,place,0.20,0.00,-0.49,0,,561731,47.4,lower channels 113.40 um; SRAM pairs 3.78 um apart; outline 1589.76 x 994.14 um from run 105's routed area
106,2026-12-20,d3f4e9d,cts,0.197,0.00,0.050,,,596061,50.3,placement of run 009; hold repair keeps 0.3 ns of setup slack; setup margin 0.2 ns; 60 um leaf clusters
107,2026-12-20,d3f4e9d,route (global),0.131,0.00,-0.026,1,,,,run 106's database; slew margin 20%; hold repair with a setup guard; up to three antenna rounds
108,2026-12-20,3e00bd9,route (detailed),-0.008,-0.01,0.049,,0,605375,51.1,run 107's database; clean after 8 router passes; two antenna rounds; routed ECO with unchanged cells locked; nominal extraction (sign-off: -0.100 ns)
109,2026-12-21,d44a92e+changes,route (detailed),0.030,0.00,0.023,0,0,608232,51.3,placement of run 009; tree and global route on capacitance scaled 1.12 (slow) and 0.88 (fast); ECO on global-route estimates; sign-off: setup and hold met; 180 slow pins over 0.75 ns
110,2026-12-21,0981159,route (detailed),-0.083,-0.11,0.028,5,0,606964,51.2,rows 2.6 um off the SRAMs' top and bottom edges; ECO sizes up drivers of slow nets; scaled extraction (sign-off: +0.055 ns setup; +0.055 ns hold)
111,2026-12-21,eab7367,route (detailed),0.109,0.00,0.047,3,4,613552,51.8,layer RC fitted to run 110's extraction; trunk registers get leaf buffers; 7 threads; sign-off: +0.142 ns setup; +0.072 ns hold; 0 slow pins; one clock pin at 169.9 ps; one Metal4 short at SRAM 2
112,2026-12-21,ce679ad,route (detailed),0.132,0.00,0.034,3,0,613714,51.8,ECO on run 111's routes: repair buffer of the marked net taken out; 4 registers with slow clock edges get leaf buffers; sign-off: +0.169 ns setup; +0.061 ns hold; clocks and electrical pass
113,2026-12-21,1f885cf,route (detailed; stopped),-1.994,-17.09,-0.145,143,1521,683254,57.7,final revision (crossfades) from the base grid database; tree 0.6 ns deeper and 1177 early-leaf buffers; timing from global route; area and utilization after the clock tree; worst path the rst_n reset crossing; detailed routing stopped after 7 passes with 1521 violations
114a,2026-12-21,d14a6ea,route (global),-0.494,-2.09,-0.012,30,,668761,56.5,final revision; ramp units on the mixer's stem select; shared tie cells; two gates a tree leaf and trimmed delay chains (12 early leaves); mixer split across SRAM 7 (setup -4.24 ns before repair); utilization at global route
114b,2026-12-21,d6cda58,route (detailed; stopped),-0.239,-0.48,-0.083,104,251,645335,54.5,final revision at placement density 0.76 and a clk port buffer; 104 gcells over capacity in strip A's lower channel; detailed routing stalled near 250 markers and was stopped in its eleventh pass; worst path the rst_n reset crossing
115,2026-12-21,666f731,route (detailed),0.014,0.00,-0.014,4,0,651003,55.0,final revision with a soft blockage in strip A's lower channel; 0 markers after 7 passes; flow figures against the base's reset bound; sign-off: all but electrical (one clock buffer with 16 loads) and exceptions (comment placement)
116,2026-12-21,9853387,route (detailed; ECO),0.014,0.00,-0.014,4,0,651016,55.0,routed ECO gives the 16-load clock buffer a twin; sign-off setup +0.296 ns (mixer); hold +0.008 ns (SRAM 4 write enable); reset crossing +2.28 ns against the final's bound
117a,2026-12-21,2a91c32,sign-off (make signoff),0.169,0.00,0.061,,0,613714,51.8,base revision rebuilt by make -j2 signoff from an empty build folder on a new machine; place and cts and final databases byte-identical to run 112's; own checks pass; SIGNOFF PASS
117b,2026-12-21,2a91c32,sign-off (make signoff),0.296,0.00,0.008,,0,651016,55.0,final revision rebuilt in the same make beside the base; figures equal run 116's; own checks and frozen check pass; mutants 19 of 20 in control logic with the probe bench; SIGNOFF PASS
118a,2026-12-21,2a91c32,release (signoff run --release),0.169,0.00,0.061,,0,613714,51.8,base revision on run 117's layout; SIGNOFF PASS; release DRC ran the main deck of 590 rules (extra rules in run 117); mutants by the own bench alone 29 of 30 and 18 of 20
118b,2026-12-21,2a91c32,release (signoff run --release),0.296,0.00,0.008,,0,651016,55.0,final revision on run 117's layout; SIGNOFF PASS; release DRC ran the main deck of 590 rules (extra rules in run 117); mutants by the own bench alone 29 of 30 and 18 of 20
118c,2026-12-21,2a91c32,sign-off (--record),0.296,0.00,0.008,,0,651016,55.0,final revision on run 117's layout; whole run with --record; SIGNOFF PASS; runs/signoff.csv rewritten with the same values
119,2026-12-21,2aaaeb7+changes,clock tree (trial),-0.167,-0.33,0.051,,,638261,53.9,48 kHz grade trial at 6.7816 ns with the final revision's settings; setup after repair limited by the rst_n crossing bound (fixed in the grade's constraints) and the clock gate enables (+0.007); classes in 119_classes.txt
120,2026-12-21,2aaaeb7,global route (stopped),-1.073,-73.93,-0.085,,,637716,53.8,grade; reset tree built nothing (sourced after global placement); the route stage's second setup repair started at -1.55 ns behind a chain of repair buffers; stopped in detailed routing
121,2026-12-21,2aaaeb7+changes,clock tree,-1.160,-14.21,0.050,,,642152,54.2,grade; reset tree of 543 buffers; the clock tree stage's second repair started at -1.50 ns behind twelve rebuffer cells in a row
122,2026-12-21,4378d84,global route (stopped),0.130,0.00,0.050,,,640454,54.1,grade; chains taken out before the second repair of the clock tree stage (+0.130 ns there); stopped in the global route stage for the next settings
123,2026-12-21,4378d84,global route (failed),-0.920,-79.7,0.058,,,640454,54.1,grade; antenna repair stopped on a reset tree net still held (ODB-0373); EQ state update worst at -0.92 ns on global-route parasitics
124,2026-12-21,e16b1c7,global route (failed),-0.739,-26.52,-0.043,,,641174,54.1,grade; Sklansky carry networks; clock tree stage -0.54 ns behind 32 rebuffer cells; stage script edited while it ran (Tcl error at its end)
125,2026-12-21,f13a1b6,detailed route (stopped),-0.844,-18.73,-0.171,,,640959,54.1,grade; chains taken out after each repair too; crossfade ramp candidate worst (-0.21 ns after the tree); stopped once run 126 showed the ramp change
126,2026-12-21,fe9dc72,sign-off,0.058,0.00,0.014,,,656495,55.4,grade with the ramp change (DR15); sign-off passed every check but the port skew (0.512 ns at the slow corner; a stem shift gate's output routed around an SRAM); DRC not run to its end
127,2026-12-21,34fd6cb,sign-off (--record),0.061,0.00,0.053,,0,659255,55.7,grade; ECO buffers two slow clock gate outputs and repairs hold to 0.1 ns; SIGNOFF PASS in a whole --record run; own checks and frozen check pass
128a,2026-12-21,e16b1c7,sign-off (make signoff-base signoff-final),0.169,0.00,0.061,,0,613714,51.8,base rebuilt from an empty build folder with the grade's flow in place; place and cts and final databases byte-identical to run 117's; own checks pass; SIGNOFF PASS; 83 min 37 s with the final beside it
128b,2026-12-21,e16b1c7,sign-off (make signoff-base signoff-final),0.296,0.00,0.008,,0,651016,55.0,final revision rebuilt in the same make; databases byte-identical to run 117's; own checks and frozen check pass; SIGNOFF PASS
130,2026-12-21,07fe874,release (signoff run --release),0.061,0.00,0.053,,0,659255,55.7,grade on run 127's layout; SIGNOFF PASS (33 passed); record check holds every figure; release DRC ran the main deck of 590 rules; mutants by the own bench alone 29 of 30 and 18 of 20 (survivors 31; 94 and 96; corrected from the run's report)
129a,2026-12-21,fe9dc72,sign-off (make -j2 -k signoff),0.169,0.00,0.061,,0,613714,51.8,base rebuilt with both others from an empty build folder; databases byte-identical to run 117's; SIGNOFF PASS; whole make 147 min 59 s beside other runs
129b,2026-12-21,fe9dc72,sign-off (make -j2 -k signoff),0.296,0.00,0.008,,0,651016,55.0,final revision in the same make; databases byte-identical to run 117's; SIGNOFF PASS
129c,2026-12-21,fe9dc72,sign-off (make -j2 -k signoff),0.058,0.00,0.014,,,656495,55.4,grade in the same make at a commit before run 127's ECO settings; clock tree to detailed route databases byte-identical to run 126's; SIGNOFF FAIL (port skew 0.512 ns; no committed views or recorded figures at that commit)
131a,2026-12-22,ad300e8,sign-off (make -j2 -k signoff),0.169,0.00,0.061,,0,613714,51.8,Release 1.1 make from a fresh clone with an empty build folder and nothing else running; base databases byte-identical to run 117's; own checks pass; SIGNOFF PASS (31 passed); whole make 2 h 2 min 1 s; exit 0
131b,2026-12-22,ad300e8,sign-off (make -j2 -k signoff),0.296,0.00,0.008,,0,651016,55.0,final revision in the same make; databases byte-identical to run 117's; own checks and frozen check pass; SIGNOFF PASS (33 passed)
131c,2026-12-22,ad300e8,sign-off (make -j2 -k signoff),0.061,0.00,0.053,,0,659255,55.7,grade in the same make; clock tree to final databases byte-identical to run 127's; own checks and frozen check pass; record check holds every figure; SIGNOFF PASS (33 passed)
132,2026-12-22,ad300e8,release (signoff run --release),0.061,0.00,0.053,,0,659255,55.7,grade on run 131's layout; SIGNOFF PASS (33 passed); record check holds every figure; release DRC ran the main deck; mutants by the own bench alone 29 of 30 and 18 of 20 (survivors 31; 94 and 96)
133,2026-12-22,50fc4fb,functional ECO on the released final revision (make final-r2),0.291,0.00,0.058,,0,651341,55.0,status bit and INFO 2; 18 cells added (10 patch; 2 tap buffers; 2 scan delay cells; 4 hold delay cells); 0 moved; 42 nets routed again; stage 353 s; sign-off without the function group passed but for the unpatched bench's workload (INFO 0x11 expected)
134,2026-12-22,50fc4fb,functional ECO on the released grade (make grade-r2),0.0615,0.00,0.053,,0,659507,55.7,12 cells added (10 patch; 2 scan delay cells); 0 moved; 30 nets routed again; stage 443 s; sign-off as run 133
135a,2026-12-22,f36e76f,sign-off (signoff run --record),0.291,0.00,0.058,,0,651341,55.0,final revision 2 on run 133's layout with the patched bench; SIGNOFF PASS (32 passed); rows in runs/signoff.csv
135b,2026-12-22,f36e76f,sign-off (signoff run --record),0.0615,0.00,0.053,,0,659507,55.7,grade revision 2 on run 134's layout; SIGNOFF PASS (32 passed); rows in runs/signoff.csv
136,2026-12-22,f36e76f,sign-off (make -j2 -k signoff),,,,,,,,all five from a fresh clone; cut off when the machine was shut down before the base's sign-off ended; final; grade and both revisions 2 had ended SIGNOFF PASS (33 passed) by then; log and build lost; no run time
137a,2026-12-22,848440b,release (signoff run --release),0.291,0.00,0.058,,0,651341,55.0,final revision 2 on run 133's layout (byte-identical to run 136's); SIGNOFF PASS (33 passed); record check holds every figure; main DRC deck; mutants by the own bench alone 29 of 30 and 18 of 20 (survivors 31; 94 and 96)
137b,2026-12-22,848440b,release (signoff run --release),0.0615,0.00,0.053,,0,659507,55.7,grade revision 2 on run 134's layout (byte-identical to run 136's); SIGNOFF PASS (33 passed); record check holds every figure; main DRC deck; mutants 29 of 30 and 18 of 20 (survivors 31; 94 and 96)
138a,2026-12-22,6ca98f7,sign-off (make -j2 -k signoff),0.169,0.00,0.061,,0,613714,51.8,base from a fresh clone on a newly laid machine; databases byte-identical to run 131's; SIGNOFF PASS (30 passed; lock not applicable in the clone); whole make 2 h 21 min 53 s with nothing else running
138b,2026-12-22,6ca98f7,sign-off (make -j2 -k signoff),0.296,0.00,0.008,,0,651016,55.0,final revision in the same make; databases byte-identical to run 131's; SIGNOFF PASS (32 passed; lock not applicable in the clone)
138c,2026-12-22,6ca98f7,sign-off (make -j2 -k signoff),0.0615,0.00,0.053,,0,659255,55.7,grade in the same make; databases byte-identical to run 131's; SIGNOFF PASS (32 passed; lock not applicable in the clone)
138d,2026-12-22,6ca98f7,sign-off (make -j2 -k signoff),0.291,0.00,0.058,,0,651341,55.0,final revision 2 in the same make; frozen check 18 added; 0 removed; 0 moved; 0 resized; 56 nets rerouted; SIGNOFF PASS (32 passed; lock not applicable in the clone)
138e,2026-12-22,6ca98f7,sign-off (make -j2 -k signoff),0.0615,0.00,0.053,,0,659507,55.7,grade revision 2 in the same make; frozen check 12 added; 0 removed; 0 moved; 0 resized; 53 nets rerouted; SIGNOFF PASS (32 passed; lock not applicable in the clone)
139a,2026-12-22,6ca98f7,release (signoff run --release),0.291,0.00,0.058,,0,651341,55.0,final revision 2 on run 138's layout; SIGNOFF PASS (33 passed); record check holds every figure; main DRC deck; mutants by the own bench alone 29 of 30 and 18 of 20 (survivors 31; 94 and 96)
139b,2026-12-22,6ca98f7,release (signoff run --release),0.0615,0.00,0.053,,0,659507,55.7,grade revision 2 on run 138's layout; SIGNOFF PASS (33 passed); record check holds every figure; main DRC deck; mutants 29 of 30 and 18 of 20 (survivors 31; 94 and 96)
140,2026-12-22,5d99516,sign-off (make -j2 -k signoff),0.296,0.00,0.008,,0,,54.96,clean make of the released five on a new machine in the working checkout with other work beside it; every database byte-identical to run 138; final revision; grade; both revisions 2 SIGNOFF PASS (33 passed); base sign-off still running at the time of recording
141,2026-12-22,22f7771,spares (make final-r2-spares),0.013,0.00,0.032,,0,659549,55.7,39 spare clusters of 18 cells (8208 um2; 0.69% of the free core); 156 tie nets routed with every other net held; 0 markers; 0 antenna nets; stage's own timing; first build spread FAIL (214.47 um against 200 um); second build PASS (174.39 um); not pinned
142,2026-12-23,22f7771,metal-only ECO (final revision 3; by hand),-0.378,-0.38,0.032,,0,659549,55.7,stage's own timing; attempts 1 to 3 rerouted the STATUS write net and left 3; 10 and 3 markers; attempt 4 built that decode from spares: 15 spares rewired; 36 nets routed with every other net held; 0 markers; 0 antenna nets; no cell added; moved; removed or resized; setup miss on the new RAMP_DONE path; no sign-off
143,2026-12-23,ab8cfce,layout (make -j2 -k final-r2 grade-r2 gds),,,,,,,,first layouts of the mended RTL; grade ECO stopped (GRT-0703) then 18 to 32 Metal4 shorts with SRAM 3 supply pins; final revision 2 ECO stopped (DPL-0036 on antenna diodes); base sign-off crossings FAIL (flush synchronizer first stage clearing the pointer copies); all layouts discarded
144,2026-12-23,131d182,sign-off (make -j4 -k signoff; SIGNOFF_FLAGS=--record),0.270,0.00,0.049,,0,,,final revision and grade SIGNOFF PASS (32 passed); base SIGNOFF FAIL on recovery -0.093 ns and utilization 52.14%; grade revision 2 SIGNOFF FAIL (ramp_status bench: read in the first ring cycle after a ring reset refused); final revision 2 ECO planner stopped; RTL changed after this run and not laid out
145,2026-12-23,c252f4a,sign-off (make signoff-base; own checks and signoff run --record by hand on the other four),0.502,0.00,0.066,,0,601588,50.79,layouts of the mended RTL (b813dfe); base: shared tie cells; markers stage; base; final revision and final revision 2 SIGNOFF PASS; grade SIGNOFF FAIL (setup -0.074 ns SRAM 5 and 6 read paths; dangling repair buffer place11489 after remove_buffers GRT-0703); grade revision 2 inherits both; SRAM clock trim tried twice and taken out
146,2026-12-24,ac5cde1,sign-off (make signoff-base; own checks and signoff run --record by hand on the other four),0.454,0.00,0.069,0,0,608118,51.34,layouts of the RTL with DR30 (08a6e93); base; final revision and final revision 2 SIGNOFF PASS; grade SIGNOFF FAIL (antenna net16113 ratio 262; utilization 56.26%) with its SRAM read paths met by the ECO's SRAM clock taps; grade revision 2 SIGNOFF FAIL (utilization 56.29%; antenna passes); final ECO hold margin 0.1 ns; revision 2 ECO places new flops and picks their nets and chain places anew; refused buffer removals settled
147,2026-12-24,e9b78ff,sign-off of the grade and grade revision 2 (own checks and signoff run --record by hand),0.225,0.00,0.002,,0,662387,55.92,grade from run 146's detailed route: ECO taps before the repairs and 607 delay cells swapped on the extracted parasitics (4278 um2); antenna repair may leave congestion (DRT-0352 in the first ECO); markers stage antenna rounds; routed hold step (30 delay cells; first layout missed hold at SRAM 5 by 0.206 ns); grade SIGNOFF PASS; grade revision 2 SIGNOFF PASS (setup +0.221 ns; hold +0.002 ns; 55.94%; own clock check FAIL on the routed database: spread 0.557 ns with the SRAM taps); base and final revision ECO and markers reran to the same databases
148,2026-12-25,1e9904e,"bench mutants by hand (signoff run --only design,bench on copies); make -j2 ci; make signoff-base signoff-final signoff-final-r2 from an empty build area",0.454,0.00,0.069,,0,608118,51.34,"lock_frame fourth lock (strobe one edge after an apply edge of the count, waiting table write accepted before the lock; bench of a2723dc); free_phase reset '1 and 4'd10 fail it, 4'd1 fails the second lock, the RTL passes 14 of 14; '1 passes the bench of 9e3027b; base, final revision and final revision 2 rebuilt SIGNOFF PASS (31, 33, 33 passed) with run 146's figures, base and final databases byte-identical to run 146's (md5 40025cec, cdfb10f0); grade rebuild started and not finished in the session, grade and grade revision 2 not signed off again"
