run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,c5ac085,synthesis,-1.07,-52.44,,,,1227149,W=3 37586 cells; W=5 45189; W=7 52806; plain report with ideal clocks
002,bc6d53e,placement,-0.188,-1.789,-0.467,,,1405074,clk group +0.606; loop +6.149; reset recovery not yet buffered
002,bc6d53e,routed,0.841,0,0.033,0,0,,flow's own extraction; 3 antenna diodes; 0 router violations
003,bc6d53e,signoff,0.829,0,0.010,0,0,908940,SIGNOFF FAIL: 26 passed; mutants gatesim structure record failed; DRC with extra rules and LVS clean; 57 min
004,95388ff,signoff,0.832,0,0.020,0,0,915261,SIGNOFF OPEN: 28 passed; mutants 25 of 30 open; DRC without extra rules; IR 0.035%; 26 min from a clean build
006,95388ff,mutants,,,,,,,25 of 30 caught in the general draw; 20 of 20 in control; patience 4 left the same 5 undecided
007,1e883ea,handshake,,,,,,,status failed 41 of 1751 captures on the frozen RTL; 0 with the senders' quiet period (next commit)
008,d2d2d6d,bench,,,,,,,sparse_edge 9 and 3 blocks back to back; seam_restart and reset in strip 3 pass; 7 RTL faults fail 6 of them
009,4c058d1,signoff,0.861,0,0.015,0,0,907300,SIGNOFF FAIL only on the pending mutant row: 27 of 30 caught; 28 passed; 24 min from a clean build
010,dddca43,signoff,0.852,0,0.029,0,0,919230,SIGNOFF PASS: 29 passed; mutants 27 of 30 and 20 of 20; IR 0.025%; 57.1 mW; 25 min from a clean build; own checks pass
011,203e639,drc,,,,,0,,DRC with the kit's extra rules on the layout of run 010 (configuration of the next commit): 0 markers; 57 min
012,6524e59,signoff,0.852,0,0.029,0,0,919230,SIGNOFF PASS: 29 passed with the kit's extra DRC rules; figures as run 010; 72 min from a clean build; own checks pass
013,43b071a,grt,0.81,0,0.1,1,,,global route after the register port fix: one Metal2 edge over its reserved capacity by one track; stopped before detailed routing (made between runs 007 and 008)
014,c2dd5d5,routed,0.867,0,0.046,0,0,,Metal2 reserve 0.6: no overflow; flow's own extraction; made between runs 007 and 008
015,dddca43,routed,0.855,0,0.072,0,0,,hold repair margin 0.15 ns; flow's own extraction; made between runs 009 and 010
016,e2ed39c,ci,,,,,,,.ci/run in a fresh clone with an empty HOME: ci 8 passed in 5.2 min
017,e6c2377,ci,,,,,,,.ci/run in a fresh clone with an empty HOME: ci 8 passed in 4.9 min
018,670bb38,ci,,,,,,,.ci/run in a fresh clone with an empty HOME after the handshake testbench refactor: ci 8 passed in 5.4 min
019,100e0ee,bench,,,,,,,workload on the RTL (sign-off bench and simulator): 9216 records bit-exact; 1000 pixels per 1000 cycles; 0 stall cycles; layer differs from the pixel above at 84.1% of pixels
019,100e0ee,gatesim,,,,,,,workload on the routed netlist (simulator) and every bench run on the synthesized and final netlists from 4 starts (sign-off gatesim): pass; 1000 pixels per 1000 cycles; 0 stall cycles
019,100e0ee,goals,,,,,,,signoff --only bench,goals: workload goals pass; SIGNOFF FAIL because the macro and die area goals need the layout checks left out
020,100e0ee,eco,,,,,,,first make eco stopped on a script error before the repair (procedure reading a script variable); mended; no result taken
020,3f8e9ff,eco,0.841,0,0.125,0,0,,routed report with OpenROAD extraction x1.12/x0.88 now equals sign-off's hold (+0.029 before); ECO 199 hold buffers: sign-off hold +0.129 setup +0.852
021,100e0ee,placement,,,,,,,units by connectivity on the placed DEF; vector outputs 1.4 mm and luma writers 0.9 mm from their pins with over 1.4 ns slack; no region set
022,100e0ee,ir,,,,,,,static drop fed at TopMetal2 crossings: 200 um 0.0285%/0.028%; 800 um 0.065%/0.1095%; 1600 um 0.173%/0.287% (VDD/VSS)
023,42d1574,signoff,0.852,0,0.129,0,0,920699,make signoff from an empty build folder with the corrected limits: SIGNOFF PASS 29 checks; IR 0.0285%/0.028% fed at TopMetal2 crossings (200 um); own checks passed
024,42d1574,density,,,,,,,layer densities of the GDS as drawn: Activ 32.2%; Metal1-5 12.8 to 26.2%; TopMetal1 16.5%; GatPoly 22.6% (meets); no fill
025,42d1574,ci,,,,,,,.ci/run in a fresh clone with an empty HOME: ci 8 passed in 6.2 min
026,8de49dc,checks,,,,,,,own checks on bad inputs: floorplan die and utilization; views direction, missing port, setup +30 ps, missing hold arc; loop multicycle and five more exceptions: each fails
027,4e16f81,release,0.852,0,0.129,0,0,920699,make signoff with --release in a clean checkout and an empty build folder: SIGNOFF PASS 30 checks; own checks passed; tagged v1.0
028,ad8d18e,ci,,,,,,,.ci/run in a fresh clone with an empty HOME after the release: ci 8 passed in 5.0 min
029,bb79184,placement,,,,,,,scan twin map in one file for the scan swap and the utilization measurement: placed DEF byte for byte as before; views read-back output unchanged after its arc comparison was shared
030,7838ad6,ci,,,,,,,.ci/run in a fresh clone with an empty HOME after the duplicate clean-up: ci 8 passed in 5.6 min
031,2387321,synthesis,,,,,,717329,units kept apart: 41991 cells 8359 registers (flat 40595); window arrays 10505 read scheduler 7757 clusterer 6611 interpolators 4824
032,9a78dd3,route,0.723,,0.127,0,0,,RTL of 1.0 with the east port hooks (4 threads): east transition worst 0.959 -> 0.084 ns, east slack worst 1.276 -> 1.818 ns; before 0.841/0.125 at 5ef5ec3
033,86c08a8,synthesis,,,,,,,W=3 33395 cells 7694 registers (1.0: 40603/8359); W=5 39515; W=7 44622; bench figures as 1.0 but bench_cycles 10097
034,6bc344d,route,0.819,0,0.086,0,,,frozen RTL in the new outline 2038.40 x 1274.96 um: start utilization 53.09%; grt overflow 0 setup +0.83; flow's routed timing
035,df84134,signoff,0.834,0,0.132,0,0,818050,make signoff --record from an empty build folder: SIGNOFF PASS 29 checks, own checks pass; 33387 cells; die 2038.40 x 1274.96; power 59.09 mW; 98 ECO buffers
036,ff1eeb1,release,0.834,0,0.132,0,0,818050,make signoff --release in a clean checkout: SIGNOFF PASS 30 checks, nothing open, record equal to run 035; tagged v1.1
037,cf8d0f5,ci,,,,,,,.ci/run in a fresh clone with an empty HOME after release 1.1: ci 9 passed in 5.7 min (matcher unit testbench included)
038,d7edd3f,route,0.648,0,0.123,0,,,made before run 034 in a scratch copy of d7edd3f with the changed RTL files of that hour (earlier read scheduler variant, 33856 cells): outline derived at 53.10%; grt overflow 0 setup +0.62; routed flow timing; showed the flow closes in a smaller outline before the freeze
039,e000bdc,synthesis,-1.21,,,,,,made during run 033: matcher sample stage also removed in a scratch copy: 37500 cells (-568) but latest path fraction_x to SAD pair at -1.21 ns; bench passed; not taken
040,162e235,synthesis,,,,,,,made during run 033: line buffer's gated SRAM pin registers with and without the writers' buffer change: 34092 both, 33777 line buffer alone, 33395 writers alone; writers alone taken
041,272a2d4,route,0.819,0,0.086,,,,shared routed-session script: route timing reports, port report and both Liberty views and the LEF rewritten from run 035's database, byte for byte as before
042,3cb80cd,ci,,,,,,,.ci/run in a fresh clone with an empty HOME after the shared routed-session script: ci 9 passed in 5.4 min
043,9bacd9e,power,,,,,,,power by class and unit of 1.1 (run 035's sign-off power output; power group rerun at 9bacd9e gave 59.09 mW in 163 s) and of 1.0 rebuilt at 4e16f81 (57.077 mW): rise +2.01 mW all in the window arrays' band rows (+12.55) against -10.54 elsewhere; gates stop 42.7% of register clock cycles; 2305 ungated flops; idle 23.20 mW (1.0: 30.98); own power script reads 0.2 mW low
044,94b8294,power,0.815,0,0.100,,,,scratch copy of 2ea8f95 with the clusterer's gating alone: 33304 cells; start utilization 53.05%; routed; power group 56.26 mW (59.09); clusterer flops 0.41 mW (2.50); mutants 26/30 and 18/20 (new survivors class_valid reset and intake_row bit 5)
045,12753f3,power,0.569,0,0.121,,,,scratch copy of 2ea8f95 with the assigner/occlusion/register port/strip queue gating alone: 33359 cells; start utilization 53.06%; routed; power group 57.41 mW (59.09); loop +5.61 ns; out_ready into ring gates +0.793 ns; worst setup an SRAM read; mutants 26/30 and 20/20
046,69b3b0a,power,0.680,0,0.116,,,,scratch copy of 9bacd9e with the read scheduler's gating alone: 33352 cells; start utilization 53.05%; routed; power group 54.45 mW (59.09); scheduler flops and gates 0.48 mW (3.61); mutants 26/30 and 19/20 (new survivors g_entry[1].rows reset and held_valid reset)
047,86aae7f,power,0.755,0,0.131,,,,scratch copy of 2ea8f95 with the matcher's gating alone: 33477 cells; start utilization 53.10%; routed; power group 58.98 mW (59.09); matcher flops -0.33 mW, clock tree +0.07 and logic +0.15 elsewhere; mutants 26/30 and 20/20
048,69b3b0a,power,0.793,0,0.066,,,,main with the clusterer's, the assigner side's and the read scheduler's gating together (8 threads): 32202 cells; start utilization 52.70%; routed; power group 50.22 mW (clock 8.57, sequential 23.22, combinational 6.21, macro 12.22)
049,7faeeee,power,0.736,0,0.115,,,,scratch copy of 9bacd9e with the line buffer's and luma writers' gating alone: 33146 cells; start utilization 52.99%; routed; power group 56.17 mW (59.09); trials of nearly the same RTL 55.74 to 56.49 mW; an earlier variant stopped at global route on a one-track overflow in the clusterer's area; removing sram_reading was undone after it left a survivor (a stuck chip select that repeats the same write); mutants 26/30 and 20/20
050,7faeeee,grt,0.17,0,,1,,,all five gating changes on main (8 threads): 31821 cells; start utilization 52.60%; global route left one Metal2 edge one track over capacity at (403 425) um among the clusterer's edge-flag row nets (tightest area 98% of what detailed routing can fill); stopped before detailed routing
051,7faeeee,grt,0.14,0,,3,,,as 050 with the Metal2 reserve of the global route at 0.55 (0.6) from the floorplan on: three edges over capacity at the same place (99%); stopped
052,7faeeee,route,0.689,0,0.130,0,0,,as 051 with a site of placement padding on each side of the clusterer's 264 edge-flag row registers: no overflow (tightest 92%), setup +0.49 at global route; routed with 0 violations; power group 46.62 mW (clock 7.28, sequential 20.88, combinational 6.26, macro 12.21); idle 3.67 mW (own script); wire 2341 mm
053,3dd41ba,signoff,0.689,0,0.130,0,0,811293,make signoff --record from an empty build folder: SIGNOFF PASS 29 checks, own checks pass; 31813 cells; start utilization 52.60%; power 46.62 mW (clock 7.28 sequential 20.88 combinational 6.26 macro 12.21); idle 3.67 mW (own script); 171 ECO buffers; loop +6.20 ns; mutants 28/30 and 17/20; 73.6 min
054,0f6330d,release,0.689,0,0.130,0,0,811293,make signoff --release in a clean checkout: SIGNOFF PASS 30 checks, nothing open, record equal to run 053; own checks pass; idle 3.666 mW; mutants 27/30 and 17/20 by the locked bench; 46 min; tagged v1.2
055,41b5e62,mutants,,,,,,,scratch copy of 2ea8f95 (RTL of 1.1) with the survivor testbench's +test=last_line as extra bench: signoff --only design bench coverage mutants PASS; 27/30 and 20/20; reach mutant 28 caught; 7 min 19 s
056,db0196e,mutants,,,,,,,make survivor-check: three survivor tests pass on the RTL; 8 mutant copies caught; 9 proofs of unobservable mutants proved and 7 control changes refuted; exit 0
057,db0196e,mutants,,,,,,,scratch copy of 6ef5748 (RTL of 1.2) with the survivor testbench's three tests: signoff --only design bench coverage mutants PASS; 28/30 and 18/20 (17/20 before long_strip); 27/30 by the locked bench alone; 7 min 15 s
058,3a82d95,ci,,,,,,,.ci/run in a fresh clone with an empty HOME after release 1.2: ci 10 passed in 5.9 min (survivor testbench included)
059,41b5e62,mutants,,,,,,,make survivor-check on main with the first survivor tests as they were made on the RTL of 1.1 (made before 056): six mutant copies caught; the read scheduler's two proofs failed to elaborate because the gated scheduler needs its clock gates; the harness now reads clock_gate.sv and the cell model, and both then gave their verdicts (proved 122 s, refuted 29 s); the other four passed
060,1d8d48d,mutants,,,,,,,the nine proofs and controls that use the SRAM models after they were merged into one shared model: same verdicts and register counts as run 056
061,0f6330d,route,0.689,,0.130,,,,make port-report on the layout of run 053: east outputs at most 0.092 ns transition, slack at least 1.912 ns (out_layer); ready outputs at most 0.307 ns (ref_next_ready)
062,da9925d,ci,,,,,,,.ci/run in a fresh clone with an empty HOME after the shared SRAM model of the proofs: ci 10 passed in 5.8 min
063,fb9d856,grt,0.44,,,0,,,spare clusters on the 1.2 RTL with grid rows at a pitch of 52 core rows: placement gate first failed on the spares' tied clock pins (gate changed); global route then kept one antenna violation on ref_prev_data[3] among the top cluster row
064,fb9d856,route,0.768,,0.105,0,0,,spare clusters on the 1.2 RTL with rows at a pitch of 48: no overflow or antenna violation; 122 hold ECO buffers; spare-check and floorplan check pass; idle 3.488 mW with 0.2 uW in the spares; flow timing
065,88be0f2,power,0.349,,0.079,0,,,1.2 RTL without the redundant hold selects: 31220 standard cells; 52.38%; workload 46.79 mW; idle 3.83 mW (1.2: 46.62 and 3.67); within trial resolution so the smaller netlist is kept; flow timing
066,8352e31,signoff,0.632,,0.132,0,0,830897,make signoff SIGNOFF_FLAGS=--record from an empty build folder: SIGNOFF PASS 29 checks; own checks pass; 47.21 mW; idle 3.91 mW; 31220 cells; 1100 spare and tie cells; 85.2 min
067,8352e31,eco,0.632,,0.132,,0,830897,make metal-eco with the rehearsal patch (one spare buffer between two seam edge registers) on the base of run 066 and signoff run signoff/lva-eco.toml --record: SIGNOFF PASS 30 checks; frozen 0 cells added removed resized moved; 3 nets rerouted on Metal1 to Metal3; stage 7 s; make metal-eco 1 min 41 s; sign-off 59 min
068,0f6330d,place,,,,,,,make synth place in a clean clone checked out at the tag v1.2: synthesis; placement and the placement gate pass; 52.60% as recorded in run 053
069,1211fd3,ci,,,,,,,.ci/run in a fresh clone with an empty HOME at the 1.3 base: ci 11 passed in 7.6 min
070,ba811b6,release,0.632,,0.132,0,0,830897,make signoff SIGNOFF_FLAGS=--release in a clean checkout with an empty build folder: SIGNOFF PASS 30 checks; record 22 of 22 equal to run 066; own checks pass; tagged v1.3; 44 min
071,19a524b,ci,,,,,,,.ci/run in a fresh clone with an empty HOME after release 1.3: ci 11 passed in 7.8 min
072,88be0f2,signoff,0.632,,0.132,0,0,,1.3 base built before run 066 and judged by 17 sign-off checks (partial: all passed); own scan shift first failed on the 150 spare flops on no chain (trace changed in a88a50f); then shift; spare and floorplan checks and the ECO stage passed
073,96e151e,synthesis,,,,,,,make unit-counts at the 1.2 RTL: 12261 cells in the control units by cell family; the spare mix of the specification is derived from it
074,8352e31,route,,,,,,,make port-report on the layout of run 066: east outputs at most 0.085 ns transition, slack at least 1.788 ns (out_mvx[1]); ref_prev_ready 0.726 ns transition, 2.622 ns slack
075,68fd5a4,release,,,,,,,release run started in a clean checkout of 68fd5a4 and stopped after about a minute, before any check: two figures of the documents (31228 cells, 585 fewer) counted the macros; mended in ba811b6, which run 070 released
076,89fa6fd,ci,,,,,,,.ci/run in a fresh clone with an empty HOME after the spare plan reader was shared by the two checks: ci 11 passed in 7.4 min
077,c474364,eco,0.484,,0.126,,,,five trials of the layer mode patch on the 1.3 base: unnamed nets moved by the router at two inv_1 pins (trials 1 to 3; holding other nets dont_touch changed nothing); setup +0.202 ns with an a21oi_1 driving E's far loads (trial 4); +0.484 ns with an inv_1 and two buf_1 repeaters (trial 5); trial 5's netlist equivalent to the 1.3.1 RTL
078,ef49a48,base,0.632,,0.128,,,,make base rebuilt release 1.3 from commit ba811b6 in 5 min: DEF equal to run 070's; digest check passed and failed on a moved coordinate and a changed GDS byte; extent check passed on the rehearsal and failed on a moved unnamed wire and on TopMetal1
079,9e8680d,signoff,0.485,,0.132,0,0,830897,first whole sign-off of 1.3.1 (--record): SIGNOFF PASS 30 checks; frozen 0 changes and 110 nets rerouted; own checks passed up to make views-check which failed: the view's setup arc of cfg_wdata[12] 25.3 ps off the block's (o21ai_1 as inverter); patch changed in cbb7859
080,465b47b,ci,,,,,,,.ci/run in a fresh clone with an empty HOME: ci 11 passed in 10.2 min (1.3.1 RTL through placement)
081,4811572,signoff,0.493,,0.132,0,0,830897,whole sign-off of 1.3.1 from an empty build folder (--record): base rebuilt and digest passed; SIGNOFF PASS 30 checks; frozen 0 changes and 109 nets rerouted; equiv and rtl passed; power 47.22 mW; all own checks passed (views 12.4 ps)
082,ea11f07,release,0.493,,0.132,0,0,830897,make signoff SIGNOFF_FLAGS=--release in a clean checkout of ea11f07 with an empty build folder: base rebuilt to its digest; SIGNOFF PASS 31 checks nothing open; record 22 of 22; own checks passed; ECO DEF equal to run 081's; tagged v1.3.1 (50 min)
083,74901fa,ci,,,,,,,.ci/run in a fresh clone with an empty HOME after release 1.3.1: ci 11 passed in 8.7 min (1.3.1 RTL through placement, early sign-off of the placed design)
084,53163ae,ci,,,,,,,.ci/run in a fresh clone with an empty HOME at the last change of the documents after release 1.3.1: ci 11 passed in 9.9 min
085,2bc2e4f,route,,,,,,,make port-report on the 1.3.1 layout of run 081: east outputs at most 0.085 ns transition and at least 1.788 ns slack; ref_prev_ready 0.726 ns and 2.623 ns
086,2bc2e4f,checks,,,,,,,the checks that 1.3.1 added or changed seen failing on bad inputs (base digest, extent, patch check and script, spare and scan checks, model, bench on the 1.3 RTL, handshake, four-state, views) and passing on good ones
087,bbc4505,ci,,,,,,,.ci/run in a fresh clone with an empty HOME after the inverter table of the patch script and runs 085 and 086: ci 11 passed in 9.6 min
088,6d33d6a,cts,,,,,,,clock tree trials on the 1.3.1 RTL: spares or the pin gap blockage taken out raise the tree power (8.07 and 8.21 mW against 7.00); the leaf slew aim of 83.6 ps makes it swing with the placement; an aim of 0.15 ns gives 5.68 to 5.97 mW on all three placements
089,6d33d6a,route,0.290,,0.130,0,0,830338,port drivers at every output pin (unchanged flow beside it at 4 threads): outputs over 0.15 ns 20 of 65 before and 0 after (worst 0.092 ns); setup +0.807 before and +0.290 after on out_ready into record_sent (a nor2b_1; the unchanged flow at density 0.621 gives +0.201 on the same path); make port-report seen failing on five bad inputs
090,1434acd,route,0.771,,0.109,0,,,first builds of 1.4 with all changes: setup +0.822 (no port drivers) and +0.064 (drivers; out_ready into record_sent on a nor2b_1) and +0.771 with the repairs' setup margin at 0.6 ns; power 44.97 45.43 45.41 mW, clock 5.86 6.26 6.26 mW
091,2daea39,cts,,,,,,,repeats of run 088's t0 at density 0.621 and 0.619 draw 8.24 and 7.29 mW of clock power against 7.00 (default aim); release 1.3's netlist with the 0.15 ns aim draws 5.90 mW against 8.12
092,f10cd63,bench,,,,,,,copy window bench (DR-54): 35 writes in 22 passes, 203008 records, 8 of 8 runs on the RTL and the synthesized netlist; every mode case alone: 32 of 32; both seen failing on an RTL copy with the newest copy's mode and on swapped expectations; coverage 98.9/97.5%, mutants 28/30 and 18/20 with and without the new benches (27/30 and 17/20 by the design's own bench)
093,fa5d266,signoff,0.780,,0.122,0,3,817358,first whole sign-off of 1.4 (--record from an empty build folder): SIGNOFF FAIL on DRC alone (NW.b 1 and pSD.b 2 between port drivers cut out one by one from the pin gap blockage); 29 checks passed; power 45.41 mW (clock 6.26); own checks not run
094,fa5d266,eco,0.771,,0.109,0,,,rehearsal of the metal-only ECO on the layout of run 093: 3 spares of the new mix (buf_4 of c5_r0; inv_4 and inv_1 of c6_r0), 8 nets rerouted, extent check and spare check pass, sign-off frozen with lva-eco.toml 11 of 11, timing as the base; 2 min 23 s; not released
095,3c29bf1,views,,,,,,,make views-compare on a layout of 3c29bf1 against the rebuilt 1.3 base: pins equal; clk insertion 0.13 ns lower at slow; clock to output up to 0.54 ns earlier; 8 new arcs (cfg_wdata[13:12]); clk pin 25.0 to 81.3 fF; antenna values changed at many pins; obstructions unchanged; seen failing on a moved pin, a changed layer, an unread LEF line, a renamed pin and a missing view
096,3c29bf1,checks,,,,,,,spare check items of the 1.4 review (served clusters, registers in the pin gap, free clock leaves) pass on a 1.4 layout and fail on four bad inputs; one full leaf alone does not fail the leaf rule
097,8973229,eco,0.705,,0.089,0,,,south port drivers cut out of the pin gap blockage one span a row: the clip of the gap has no NW.b or pSD.b marker (run 093: 1 and 2); the hold ECO repairs setup first on the extracted wires: +0.356 to +0.705 ns
098,8973229,signoff,0.705,,0.127,0,0,819274,whole sign-off of release 1.4 (--record from an empty build folder): SIGNOFF PASS 30 checks; own checks passed; power 44.99 mW (clock 5.76), idle 3.15 mW; setup +0.705 (out_ready into the ring slot 1 gate), hold +0.127; layer selection +3.26; loop +6.12; outputs at most 0.087 ns; IR 0.032%; DRC 0 with 862 rules; 103 min
099,200d2ab,release,0.705,,0.127,0,0,819274,release 1.4: make signoff --release in a clean checkout with an empty build folder: SIGNOFF PASS 31 checks, record 22 of 22, own checks passed, final DEF and netlist identical to run 098; 57 min; tagged v1.4
100,686ad30,ci,,,,,,,.ci/run in a fresh clone with an empty HOME (1.4 flow through placement): ci 12 passed in 10.7 min
101,24e83e0,ci,,,,,,,.ci/run in a fresh clone with an empty HOME after the documents of run 098: ci 12 passed in 10.0 min
102,fbf6883,ci,,,,,,,.ci/run in a fresh clone with an empty HOME after the views scripts shared their Liberty pin reader: ci 12 passed in 9.8 min; the port driver script changed after it (run 103)
103,2ebd907,ci,,,,,,,.ci/run in a fresh clone with an empty HOME after the port driver script kept each row's span of drivers as they are fixed: ci 12 passed in 7.8 min; only documents and this row follow
104,61e6f77,bench,,,,,,,copy window bench on a bad RTL copy that hands the copy sender the layer mode 80 ns late: FAIL by the rule for a write before the window alone (workload and random; row_transition and depth_map pass: no write before the window)
105,33b1888,eco,0.705,,0.089,0,,,drive measurement (make eco-drive): x_2[10] to x_3[10] through the inv_1 and inv_4 of c6_r0 in both orders; on 609 um and 76 fF the inv_4 takes 0.149 ns (inv_1 0.386) with 0.151 ns of transition (0.481) and the path 0.307 ns more setup slack; new path report through the moved pins
106,61e6f77,grt,0.71,,,0,,,trace of the open pin gap trial (run 088 t2) at 6d33d6a and 61e6f77: global placement strings 44 buffers on test_mode -> reset select mux at the gap foot -> east queue recovery (-1.47 ns at grt in the 1.3.1 flow); the 1.4 flow's repair after the tree (setup margin 0.6) removes the chain (+0.71 ns at grt with the gap open; +0.73 with the blockage)
107,21e3968,signoff,0.705,,0.127,0,0,819274,whole sign-off of the ECO rehearsal on the 1.4 layout with signoff/lva-eco.toml: first run 30 passed and record failed (no lva-eco figures); --record run SIGNOFF PASS 30 checks; frozen 11/11, cells changed 0, nets rerouted 8; figures as the base; 70 min
108,8cffadf,bench,,,,,,,copy window bench: row_transition and depth_map get offsets 6,9 and 5,8 (a write before the window in every case); 8 of 8 runs on the RTL and the final netlist (39 writes in 26 passes, 249600 records); the 80 ns late copy of run 104 now fails all four cases
109,727f320,ci,,,,,,,.ci/run in a fresh clone with an empty HOME after the copy window offsets (run 108) and the ECO path report: ci 12 passed in 10.6 min; make copy-window and the ECO path report changed after it (run 110)
110,94d65e9,ci,,,,,,,.ci/run in a fresh clone with an empty HOME after make copy-window read its offsets from the block file: ci 12 passed in 11.3 min; only this row and the README's CI sentence follow
111,350d4f6,global route,-0.461,-58.936,0.15,0,,,trial at 144 MHz: release 1.4's netlist and flow with the constraints at 6.944 ns; all 192 failing endpoints take the read data of the six 512 x 32 SRAMs; every other class at least +0.551 ns; loop +4.505 ns; tree-stage runs of the SRAM lead on its placement
112,95a2cc2,signoff,0.294,,0.123,0,,,first flow at 144 MHz with the SRAM lead built as tree skew: 144 MHz 56.37 mW (clock 9.11) and 120 MHz 47.04 mW (clock 7.60) miss their bars; setup +0.917 ns at 120 MHz; --only power clocks slack electrical sdc on both configurations
113,9cf8793,signoff,0.425,,0.127,0,,,SRAMs' own clock tree from the clk pin's buffer (a trunk buf_16 each at the pin buffer and a second halfway) and a 0.2 ns leaf slew aim: 144 MHz 53.94 mW (clock 6.83) and +0.425 ns; 120 MHz 45.01 mW (clock 5.71) and +0.964 ns; --only power clocks slack electrical sdc goals on both configurations
114,95a2cc2,review,,,,,,,review of the 144 MHz plan before the first whole run: DR-76 to DR-84 (2 serious: no 144 MHz sign-off was run; the SRAM lead built as skew inflates the tree)
115,2632964,signoff,0.425,,0.127,0,0,829560,whole sign-off at 144 MHz with signoff/lva-144.toml and --record on a build from an empty folder: SIGNOFF PASS 29 checks; 53.94 mW (clock 6.83); loop +4.980 ns; goals 8 of 8; the make's grade step had done nothing (phony pattern rule) and the run was started by hand
116,2632964,signoff,0.964,,0.127,0,0,829560,whole sign-off at 120 MHz with signoff/lva.toml and --record on the same build, side by side with run 115: SIGNOFF PASS 29 checks; 45.01 mW (clock 5.71); loop +6.369 ns; goals 9 of 9
117,964083f,eco,0.417,,0.116,0,,,ECO rehearsal on the 1.5 layout: release 1.4's patch moved a scan enable net's wires beside c6_r0's inv_1 (extent check failed); rehearsal-1.5.eco with c6_r0's buf_4 passed the ECO stage (6 nets rerouted, no cell changed), the extent and spare checks and the frozen check 11 of 11 with signoff/lva-144-eco.toml
118,d8762f5,release,0.425,,0.127,0,0,829560,release run at 144 MHz: make signoff SIGNOFF_FLAGS=--release in a clean checkout with an empty build folder; SIGNOFF PASS 31 checks, record 22 of 22, nothing open; same final DEF and netlist as run 115; tagged v1.5
119,d8762f5,release,0.964,,0.127,0,0,829560,release run at 120 MHz, side by side with run 118: SIGNOFF PASS 31 checks, record 22 of 22, nothing open
120,d8762f5,ci,,,,,,,.ci/run in a fresh clone with an empty HOME after the record runs: ci 13 passed in 13.4 min (the early sign-off of both grades on the placed design)
121,c4abdf1,signoff,0.425,,0.127,0,0,829560,whole sign-off of the ECO rehearsal of run 117 with signoff/lva-144-eco.toml and --record: SIGNOFF PASS 30 checks; frozen 11 of 11, cells changed 0, nets rerouted 6; figures as the base; 61 min of DRC
122,c75b40a,ci,,,,,,,.ci/run in a fresh clone with an empty HOME after the release records: ci 13 passed in 11.7 min; only records, excerpts, the rehearsal rows of runs/signoff.csv and documents follow it
123,363bbfe,signoff,0.417,,0.116,0,,,after the last read: the flow with the port and clk pin buffer lookups as shared procedures rebuilt from placement (make place cts grt route eco gds, 8 threads) gave the final DEF and netlist digests of release runs 118 and 119
124,363bbfe,ci,,,,,,,.ci/run in a fresh clone with an empty HOME after the last read's mend: ci 13 passed in 11.2 min; only this row and the README's CI sentence follow it
125,f15c4dc,route,0.456,0.000,0.128,0,,,the mended RTL of release 1.6 (stage_advance in the assigner; the copy receiver's settle period of 8 cycles) through make synth place cts grt route eco gds at 8 threads with the settings of release 1.5 in about three minutes; ECO stage 88 nets; signoff run signoff/lva-144.toml --only slack electrical clocks power passed: setup +0.457 hold +0.128 54.08 mW
126,d93ec03,bench,,,,,,,block gap and copy reset benches on the RTL of 9424c5e and on the mended RTL: block gap fails at both widths and periods on the old RTL (named offsets 3 to 10: 3 gaps; random seed 1: 7 or 8 gaps) and passes on the mended; copy reset fails at 6.944 ns on every seed on the old RTL (first copy wrong in 14 to 24 of 105 resets) and passes at 8.333; passes on the mended at both; make fault-check 12 of 12 and 3 of 3 runs fail; make block-gap 12 of 12 and copy-reset 6 of 6 pass; bench coverage mutants with the block gap extra bench 98.9/97.5 93.3/90.0; survivor-check passed
127,d93ec03,signoff,0.457,,0.128,0,0,825033,first record of release 1.6 at 144 MHz (make signoff SIGNOFF_GRADES=144 SIGNOFF_FLAGS=--record in a clone beside the lock with an empty build folder): SIGNOFF PASS 30 checks (lock applicable); 54.07 mW clock 7.06; own checks passed up to make port-report which FAILED: out_mvy[4]'s driver 84.3 um from its pin (bar 75) after the detailed placer's improvement moved its east queue register a row and 13 um west; flow mended in 2fe1bc5 and the records not kept
128,d93ec03,signoff,0.990,,0.128,0,0,825033,first record of release 1.6 at 120 MHz in a second clone of the same commit (same DEF digest): SIGNOFF PASS 30 checks; 45.12 mW clock 5.90; the make stopped at the same port report; records not kept
129,2fe1bc5,signoff,0.435,,0.131,0,0,828992,record of release 1.6 at 144 MHz (make signoff SIGNOFF_GRADES=144 SIGNOFF_FLAGS=--record in a clone beside the lock with an empty build folder): SIGNOFF PASS 30 checks; 54.08 mW clock 7.06 flops 24.50 logic 7.90 SRAMs 14.62; own checks passed; port drivers 0.086 ns and 67.6 um; loop +4.728
130,2fe1bc5,signoff,0.921,,0.131,0,0,828992,record of release 1.6 at 120 MHz in a second clone of the same commit (same DEF digest): SIGNOFF PASS 30 checks; 45.13 mW clock 5.89; own checks passed; loop +6.117
131,07a8a6a,ci,,,,,,,.ci/run in a fresh clone with an empty HOME at the record commit of release 1.6: ci 16 passed in 11.6 min (the block gap and copy reset benches and the fault check added)
132,07a8a6a,release,0.435,,0.131,0,0,828992,release 1.6 at 144 MHz: make signoff SIGNOFF_FLAGS=--release in a clean clone beside the lock with an empty build folder: SIGNOFF PASS 31 checks under the release bars with record 22 of 22 and nothing open; same final DEF and netlist as runs 129 and 130; make exit 0 with every own check; tagged v1.6
133,07a8a6a,release,0.921,,0.131,0,0,828992,release 1.6 at 120 MHz in the same make, side by side with run 132: SIGNOFF PASS 31 checks, record 22 of 22, nothing open
134,7d43f97,ci,,,,,,,.ci/run in a fresh clone with an empty HOME after the release records and the integration notes of 1.6: ci 16 passed in 7.7 min; only the README and this row follow it
135,769010e,ci,,,,,,,.ci/run in a fresh clone with an empty HOME after the last read of the change (the fault check as one make function; the copy reset bench with its copy wait and sender reset sweep as tasks; its six runs print the same lines as before; the function seen failing on a bench that passes): ci 16 passed in 6.6 min
136,befbe11,ci,,,,,,,.ci/run in a fresh clone with an empty HOME after the documents named the whole first block row of a strip that follows a strip of one block row in the full-rate exception: ci 16 passed in 9.4 min
137,2ca978a,ci,,,,,,,.ci/run in a fresh clone with an empty HOME after the last read of the change (the README status points to section Release 1.6 in place of a second account of its runs; the command table points to section Status for the earlier patches' commits; the port driver hook's comment states its rule and bar): ci 16 passed in 9.4 min
