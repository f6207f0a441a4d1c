run,commit,stage,wns_slow_ns,tns_slow_ns,hold_fast_ns,overflow,drc,cells,area_um2,note
bank_bands_95,f0907d2,global route,0.408,0.000,,10862,,84695,2676586,bank bands 95 um: overflow at the band mouths; see bank_bands.rst
bank_bands_150,f0907d2,global route,0.409,0.000,,0,,84695,2676586,bands 150 um and new layer reserves; global route alone on the same placement
strip_whole_moves,f0907d2,placement,-1.510,-11.735,,,,84695,,repeaters feeding the strip moved whole; see strip_repeaters.rst
strip_split,f0907d2,placement,0.409,0.000,,,,84695,,repeaters with loads on both sides split
macro_abutment,f0907d2,detailed route,,,,0,35,84695,,descriptor bank touching frame-store bank 7; see macro_abutment.rst
descriptor_gap,f0907d2,detailed route,,,,0,0,84695,,two rows between the stacks
strip_rows,e7cd105,final report,,,,0,0,82697,,VDD_SW cut into 963 parts; see strip_rows.rst
filter_bands_150,e7cd105,global route,0.399,0.000,,276,,82578,,overflow at the lower filter band; see filter_bands.rst
filter_bands_200,e7cd105,global route,0.399,0.000,,487,,82578,,wider filter bands
filter_density_30,e7cd105,global route,-0.465,-10.564,,7265,,82578,,density cap in the filter bands; taken out
filter_bands_200_allow,e7cd105,detailed route,,,,487,0,82578,,overflow left to detailed routing: clean in 343 s
first_signoff,f588c63,sign-off,-0.413,-2.639,,0,0,82735,4664233,setup misses on SRAM read paths; 4 pins over 300 fF; see timing_closure.rst
read_registers,7e9767c,sign-off,0.005,0.000,0.074,0,0,80802,4664233,read registers held at their macros' pins; 1 pin at 300.4 fF; IR 0.72%
cap_margin_20,d1f2b99,sign-off (timing),0.018,0.000,0.099,0,,80802,4664233,capacitance met; 2 pins at 2.52 ns slew against 2.51
slew_margin_20,ea8c525,sign-off,0.139,0.000,0.113,0,0,80802,4664233,every layout check passes; IR 0.72% on VDD_SW; open: mutants and gatesim; see signoff_routed.rst
busoff_grown_core,3c3bae6,floorplan,,,,,,81324,,core grown by 522 cells under the utilization rule; the power grid stage stopped on 8 cut-off Metal5 pieces of VDD_SW; see routed_margin.rst
outline_held,51a67fb,sign-off,-0.008,-0.008,0.122,0,0,81324,4664233,outline held; one path from a channel control register misses; routed repair margin 0.15 ns
routed_margin_0.4,51a67fb,sign-off (timing),-0.008,-0.008,0.122,0,,81324,4664233,repair margin 0.4 ns: the repair read the path at +0.55 ns and left it
routed_margin_0.6,51a67fb,sign-off (timing),0.102,0.000,0.122,0,,81324,4664233,repair margin 0.6 ns
routed_margin_0.8,7be5ea9,sign-off (timing),0.359,0.000,0.122,0,,81324,4664233,repair margin 0.8 ns; taken
signoff_frozen,81d2285,sign-off,0.359,0.000,0.122,0,0,81324,4664233,SIGNOFF PASS in every mode; mutants 26 of 30; coverage 96.4% lines; see signoff_frozen.rst
tests_edges,f96d754,mutants,,,,,,,,secondary sample point and resynchronization tests: 23 of 30 drawn mutants caught
tests_reset_judging,e1ebfcd,gate-level,,,,,,,,outputs judged after reset: all 64 gate runs pass; mutants 21 of 30 with these tests alone
busoff_test,e1ebfcd,testbench,,,,,,,,bus-off by dominant bits fails (249 free slots of 256); fixed in e02da77; see busoff_flush.rst
gating_exact_enables,149a1ad,sign-off (slack and clocks),0.168,0.000,0.098,0,,73758,4664233,first clock gating with exact enables: 287 gates; the testbench took twice as long; see clock_gating.rst
gating_register_enables,c92c7ad,sign-off,0.404,0.000,0.111,0,0,82267,4664233,enables from registers: 167 gates and 88.6% of registers gated; 34.0 mW; mutants 25 of 30 before the new checks; see clock_gating.rst
release_1_0,e775f49,sign-off,0.404,0.000,0.111,0,0,82267,4664233,SIGNOFF PASS in make signoff of 700bab4 and in the release run; mutants 26 of 30; coverage 97.1% lines; see release_1_0.rst
eco1_stage,7a61226,sign-off (slack electrical routing drc),0.404,0.000,0.111,,0,,4664233,ECO stage on development edits: 30 cells replaced and 4 gates added; no cell of release 1.0 moved; see eco1_stage.rst
eco1_first_edits,90a146a,sign-off (frozen slack electrical),-0.156,-0.297,,,,81241,4664233,first ECO layout of the fix: new cells kept synthesis's sizes and the routed repair could not mend them; 6 endpoints missed setup; see eco1_record.rst
eco1_repaired,935b32b,sign-off (frozen slack electrical),0.381,0.000,0.070,,,81241,4664233,new logic repaired on placed wires with released cells held; 1527 cells added and 882 removed and none moved; see eco1_record.rst
release_1_1,35e8e97,sign-off,0.381,0.000,0.070,0,0,81226,4664233,SIGNOFF PASS in make signoff of 935b32b (both levels) and in the release run of cangw_eco1 (32 checks); mutants 26 of 30 and 18 of 20; coverage 97.3% lines; see release_1_1.rst
bench_1_1_on_rtl_1_0,b3d7af6,testbench,,,,,,,,release 1.1's overload and short-bit frames runs on release 1.0's RTL: both fail (copies by another frame's route and uncounted drops); see eco1_diagnosis.rst
drc_full_1_0,9b96242,DRC extra rules (six threads),,,,,0,,4664233,release 1.0's layout: main rules and four of six extra parts clean; LU.c and the remaining rules stopped unfinished after 91 min to free cores; see drc_full.rst
drc_full_1_1,935b32b,DRC extra rules (six threads),,,,,0,,4664233,release 1.1's layout: PASS with no marker in 3 h 32 min (LU.c and LU.c1 3 h 26 min); see drc_full.rst
handoff_spef_1_0,d1d64ee,hand-off views,0.404,,0.110,,,,4664233,SPEF corners extracted as sign-off does; equal to its parasitics; old 1.11/0.89 views read setup 60 ps better; see handoff_spef.rst
handoff_spef_1_1,35e8e97,hand-off views,0.381,,0.071,,,,4664233,make eco1-handoff and check-handoff PASS; both SPEF corners equal to the ECO sign-off's parasitics; see handoff_spef.rst
worst_case_1_1,b908937,worst-case testbench run,,,,,,,,make eco1-worst-case: PASS at 15/133/225 cycles a bit (24/6/0 of 48 dropped whole and counted); fails on release 1.0 at 15 cycles; see worst_case.rst
signoff_rebuild_1_1,9129cf6,make signoff (clean checkout),0.381,0.000,0.070,,0,101460,4664233,SIGNOFF PASS cangw (30) and cangw_eco1 (32); worst case and every own check PASS; ECO final DEF identical to 935b32b's; 87 min 42 s; see release_1_1.rst
r12_first_layouts,1a4a132,sign-off (slack),0.425,0.000,-0.007,,,,4664233,release 1.2's first layouts: the routed repair's round undone three times (spacer gaps) and hold short at a frame-store input (fast); working tree over 1a4a132; see r12_layout.rst
r12_spare_clock_gate,1a4a132,placement,,,,,,,,spare flops behind a clock gate with its enable tied low: 435 unclocked spare flops in func; taken out; working tree over 1a4a132; see r12_layout.rst
r12_fill_ends,ac1fda0,sign-off,0.364,0.000,0.107,0,0,103011,4664233,fill cells at the gaps' narrow ends: routed repair kept; 30 checks pass (record not yet written); own domain check fails on the strip's decaps; see r12_layout.rst
r12_reserve_4,10fa2fa,droop estimate,,,,,,,4664233,decap reserve 4% and widest cover: VDD_SW 52.9 mV (54.9 at 10%); worst tile 91.0 mV; 2 of 6 tiles fail; see r12_layout.rst
signoff_r12,10fa2fa,make signoff (clean checkout),0.364,0.000,0.107,,0,103007,4664233,SIGNOFF PASS cangw_r12 (29 checks); own checks pass but the droop estimate (2 of 6 tiles over 54 mV); 75 min 21 s; see release_1_2.rst
drc_full_1_2,10fa2fa,DRC extra rules (six threads),,,,,0,,4664233,release 1.2's layout: PASS with no marker in 74 min (862 rules); see drc_full.rst
handoff_1_2,10fa2fa,hand-off views,0.365,,0.107,,,,4664233,make handoff and check-handoff PASS on release 1.2's layout; spare list read back; both SPEF corners equal to the sign-off's parasitics; see release_1_2.rst
droop_bad_input_1_2,892662c,droop estimate,,,,,,,4664233,release 1.2's layout with tile (2 0)'s 25965 decap cells taken out: tile 125.2 mV against 31.8; the check fails as it must; see release_1_2.rst
release_1_2,892662c,sign-off (release run),0.364,0.000,0.107,,0,103007,4664233,signoff run --release: SIGNOFF PASS cangw_r12 (31 checks; lock frozen goals record among them); release 1.2; see release_1_2.rst
tile_power_1_2,39b9cb8,charge by tile (report),,,,,,103007,4664233,make r12-tile-power on release 1.2's final layout and the power run of the clean make signoff of 10fa2fa: tile (1 0) 93.16 pC; clock tree and registers 86% and the engines' registers half; shares of charge and capacitance 1.72 to 1; a power table of another layout fails it; see r12_layout.rst (What draws it)
ci_af27e9a,af27e9a,make ci (clean clone),,,,,,,,.ci/run PASS in 15 min 39 s with an empty HOME; the ten testbench runs took 49 s (bench-time stays open)
r13_t1,2c5aeb5,droop estimate (trial),,,,15,,,4664233,release 1.2's RTL with the odd front ends' registers in a region east of the central column: 39.38 mW; tile (1 0) 77.6 pC 72.0 mV; 3 of 6 tiles fail; routed repair reads +0.83 ns; see r13_layout.rst
r13_t2,2c5aeb5,sign-off timing and droop (trial),0.209,0.000,0.093,15,,,4664233,engine gates and spare gates with the t1 region: 30.40 mW; tile (1 0) 71.9 pC 67.3 mV; 1 of 6 tiles fails; worst setup u_regs control register to u_copy slot count; see r13_layout.rst
r13_t3,2c5aeb5,detailed routing (stopped),,,,234,35000,,4664233,engine 0's registers alone held in an 850 x 450 um region: global routing overflow and 35000 to 45000 violations in the fifth pass; stopped
r13_t4,8b2fe12,global routing (stopped),,,,237,,,4664233,every gate of the patch with an engine box of 1250 x 700 um holding its registers alone: the engine's logic packed along the box's edge; stopped
r13_t5,8b2fe12,global routing (stopped),,,,4103,,,4664233,as t4 with the logic labelled into the regions: the large box crowded the rest of the core; stopped
r13_v2,8b2fe12,droop estimate (trial),,,,8,,,4664233,every gate of the patch and the odd front ends with their logic east: 28.52 mW; tile (1 0) 64.6 pC 60.8 mV and tile (2 0) 55.9 mV fail; routed repair reads +0.72 ns
r13_fdb2f15,fdb2f15,sign-off timing and droop (trial),-0.118,-0.118,,166,,,4664233,the release 1.3 flow in build/r13: 29.09 mW; every tile within 54 mV (worst (2 0) 53.1 mV; (1 0) 49.5 mV); setup misses on one u_copy path and 4 slew and 5 load pins fail; see r13_layout.rst
r13_repair_rounds,d3e96f0,sign-off timing (trial),-0.118,-0.118,,166,,,4664233,a third routed repair round and rounds for any gain: round 3 undone and the same slack; with area_per_period 20 as well -0.248 ns; both reverted (44024f4)
release_1_3_clean,c0fd876,sign-off (clean make signoff),-0.118,-0.118,0.106,,0,110093,4664233,make signoff on a clean clone in 99 min: SIGNOFF FAIL cangw_r13 (25 passed; failed placement; open mutants slack electrical); droop PASS in every tile (worst 53.1 mV); 29.09 mW; own checks fail on gate placement and domains; see release_1_3.rst
ci_c0fd876,c0fd876,make ci (clean clone),,,,,,,,.ci/run PASS in 26 min with an empty HOME beside the clean make signoff; mutants open by their pending row
handoff_1_3,c0fd876,hand-off views,-0.120,,0.106,,,,4664233,make handoff and check-handoff PASS on release 1.3's layout; 3480 spare list rows read back; both SPEF corners equal to the clean run's sign-off parasitics
release_1_3,c0fd876,sign-off (release run),-0.118,-0.118,0.106,,0,110093,4664233,signoff run --release on build/r13 (the clean run's final DEF byte for byte): SIGNOFF FAIL cangw_r13 (27 passed; failed mutants placement slack electrical; lock goals record frozen pass); see release_1_3.rst
bench_time_1_3,c0fd876,testbench (design and bench only),,,,,,,,ten runs one after the other in one loaded session: release 1.2 47 s; engine gates alone 51 s; front-end host and counter gates alone 57 s; release 1.3 62 s (bench-time stays open)
mutants_patience_1_3,c0fd876,mutants with patience 3 (trial),,,,,,,,25 of 30 caught as with patience 1; survivor 30 (a stage-2 gate enable's reset term) still undecided by the sign-off; proved equal by make mutant-proofs (tests/cases/mutants_r13); pending row cangw_r13:mutants:all
drc_full_1_3,c0fd876,DRC extra rules (six threads),,,,,0,,4664233,release 1.3's layout of c0fd876: PASS with no marker in 79 min (862 rules); see drc_full.rst
r13_eco_first_trial,c0fd876,sign-off slack and electrical (trial),0.094,0.000,0.103,,,,4664233,first ECO trial on c0fd876's layout with an uncommitted script (slew repair of slow late nets only): 4 slew and 3 load pins left; see r13_layout.rst
r13_eco_banded,c0fd876,sign-off slack and electrical (trial),-1.680,-18.07,0.083,,,,4664233,uncommitted working tree: new region edge and banded chains; ECO with sizing by trial: an enlarged inverter legalized 1.1 mm away; see r13_layout.rst
r13s_eco1,8f727e0,sign-off slack electrical placement (trial),0.0506,0.000,0.0886,,,,4664233,build r13s: sectors and one ECO round; placement legal; power 29.19 mW; droop PASS worst tile 53.1 mV; insertion 3.192 ns fails the own check
r13s_eco1_clock,3b30890,sign-off slack and electrical (trial),-0.137,-0.137,0.0889,,,,4664233,build r13s: one ECO round with clock buffers sized; a moved cell's net rerouted from 63 to 94 fF; one pin at 325 fF; see r13_layout.rst
r13s_eco2,eb54265,sign-off slack and electrical (trial),0.0084,0.000,0.0869,,,,4664233,build r13s: two ECO rounds; no slew or load pin over; own insertion check 2.954 ns; final DEF equal to the clean build's
ci_489987b,489987b,make ci (clean clone),,,,,,,,.ci/run PASS in 30 min with an empty HOME; the check of the placed design and its bad input pass (71a6fbc had failed it on a 32-buffer scan enable)
handoff_1_3_eb54265,eb54265,hand-off views,0.0077,,0.0853,,,,4664233,make handoff and check-handoff PASS on release 1.3's final layout (build/r13/eco2); 3480 spare list rows read back; both SPEF corners equal to the clean run's sign-off parasitics
release_1_3_clean_eb54265,eb54265,sign-off (clean make signoff),0.0084,0.000,0.0869,,0,110536,4664233,make signoff in a clean clone (stages kept by content from its build at 63646e0): SIGNOFF OPEN cangw_r13 (28 passed; open mutants); own checks pass but gate placement (2 gates); droop PASS worst tile 53.1 mV; power 29.22 mW; 1 h 55 min
release_1_3_eb54265,eb54265,sign-off (release run),0.0084,0.000,0.0869,,0,110536,4664233,signoff run --release on the clean clone's build: SIGNOFF FAIL cangw_r13 (30 passed; failed mutants only; lock goals and record pass); 50 min
ci_71a6fbc,71a6fbc,make ci (clean clone),,,,,,,,.ci/run FAIL after 15 min: the check of the placed design found four flops whose scan enable passes 32 repair buffers, one more than its walk allowed; fixed in 489987b
release_1_3_clean_63646e0,63646e0,sign-off (clean make signoff; stopped),,,,,,110536,4664233,clean clone built from an empty folder; own check of insertion delay FAIL 3.192 ns (limit 3.0); stopped during the sign-off once it was known; see r13_layout.rst
release_1_3_clean_3b30890,3b30890,sign-off (same clone; stopped),,,,,,,,one ECO round with clock buffers sized; stopped in the sign-off after the trial of the same layout read setup -0.137 ns; see r13_layout.rst
release_1_3_release_oom,eb54265,sign-off (release run; killed),,,,,,,,first release run beside the clean run: killed by the memory limit after its checks up to power had passed; not counted; rerun alone (release_1_3_eb54265)
r14_tree_trials,f67c310,clock tree alone (trial),,,,,,,,release 1.3's placement with the tree builder's settings varied and the placement estimate read: skew limit 0.25 ns 3.029 ns latest sink (8 sinks over 3.0); 0.15 ns 2.863; 0.10 ns 2.852; 0.05 ns 2.794; see r14_faults.rst
r14t,f67c310,sign-off timing (trial),0.138,0.000,0.056,,,,4664233,release 1.3's RTL with release 1.4's tree (skew limit 0.05 ns) in build r14t: before the ECO setup -0.053 ns hold 0.053 ns and latest sink 2.859 ns on the sign-off's parasitics (release 1.3: -0.299 ns and 3.405 ns); after two ECO rounds 2.948 ns
r14_inverter_tree,f67c310,timing ECO round 1 (stopped),0.330,0.000,0.102,,,,4664233,release 1.4's RTL at the 0.05 ns limit without a buffer list: the tree builder chose inverters (an inverter of drive 1 at a gated branch's root) and the sign-off's parasitics read 3.482 ns; the ECO's sizing moved the clock root 324 um in legalization and stopped
r14_clock_sizing,f67c310,timing ECO round 2 (stopped),0.310,0.000,0.121,,,,4664233,buffers named: 2.945 ns as built; the first round's sizing of a tree buffer read 3.040 ns after routing, and the second round's moved a tree buffer 237 um and stopped; the clock tree is held since b759f57
ci_f67c310,f67c310,test command (clean clone),,,,,,,,make ci failed on the mutant bar of cangw_r14 (25 of 30), which had no pending row yet; 460 s to that failure
ci_d651098,d651098,test command (same clone),,,,,,,,make ci passed in 810 s with the clone's build kept from the run before
release_1_4,b759f57,sign-off (make signoff),0.295,0.000,0.096,,0,110621,4664233,make signoff --record in the working checkout on the build kept by content: SIGNOFF OPEN cangw_r14 (29 passed; open mutants); every own check passes; insertion 2.262 to 2.945 ns on the sign-off's parasitics; 29.54 mW; droop PASS worst tile 52.9 mV; 56 min; see release_1_4.rst
release_1_4_clone_layout,b759f57,layout and timing ECO (clean clone),,,,,,,,a clone whose build folder started empty: routed DEF and both ECO rounds' final DEF equal the working build's byte for byte; 17 min for the layout and ECO
drc_full_1_4,b759f57,full DRC deck,,,,,0,,4664233,make drc-full on release 1.4's final layout: 862 rules and no marker in 59 min; a first start beside the sign-off's DRC was stopped for memory
handoff_1_4,b759f57,hand-off views,0.2935,,0.0955,,,,4664233,make handoff and check-handoff PASS on release 1.4's final layout; 3480 spare list rows; both SPEF corners equal to the sign-off's parasitics
ci_98aea83,98aea83,test command (clean clone),,,,,,,,.ci/run with an empty HOME passed in 978 s
release_1_4_release_run,b759f57,sign-off (release run),0.295,0.000,0.096,,0,110621,4664233,signoff run --release on the same build: SIGNOFF FAIL cangw_r14 (30 passed; failed mutants only; lock goals record frozen pass); 50 min
r12_insertion,3ff91ce,insertion delay on sign-off parasitics,,,,,,,,release 1.2's final layout rebuilt and extracted by the sign-off alone: latest sink 2.408 ns (2.299 ns by the router's extraction)
ci_e1dd978,e1dd978,test command (clean clone),,,,,,,,.ci/run with an empty HOME passed in 906 s; the commits after it change documents only
mutants_retry_924bb70,924bb70,sign-off (mutants alone),,,,,,,,signoff run --only mutants with version 1.6d: 25 of 30 caught as before (survivor 30 undecided again); control 18 of 20; 736 s
ci_924bb70,924bb70,test command (clean clone),,,,,,,,.ci/run with an empty HOME passed in 889 s
ci_67138ce,67138ce,test command (clean clone),,,,,,,,.ci/run with an empty HOME passed in 932 s; the commit after it adds this row only
