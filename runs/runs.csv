run,date,commit,stage reached,WNS,TNS,hold,overflow,DRC count,area,cells,note
002,2026-12-20,ff8978e,2_4_pdn,,,,,,,,PDN-0179 with Metal5 straps over the rails; Metal5 moved to the memory grid and a TopMetal1 pair centred on the lane channel
003,2026-12-20,ff8978e,3_place,0.086,0.000,,,,1219409,76610,RSZ-2008 on core_rst_sync_n in timing-driven placement; reset nets held during global placement
004,2026-12-20,ff8978e,3_place,-0.528,-21.833,,,,1214469,75965,second four-lane placement; supply pins connected; registers pinned at the memories; reset recovery after legalization led to a second repair round
005,2026-12-20,c4c8fd9 with uncommitted RTL,3_place,0.004,0.000,-0.245,,,999088,61478,three lanes; flow check and floorplan check pass; early sign-off PARTIAL with no miss; hold not repaired (ideal clocks)
006,2026-12-20,c4c8fd9 with uncommitted RTL,3_place,,,,,,,,floorplan check fails on a copy with u_lane0 flipped to MX (3 items)
007,2026-12-20,796ae69 with working-tree rcs_cordic.sv and rcs_gold.sv,3_2_scan_stitch,-0.102,-0.161,,,,1015050,63489,eight chains stitched (7 x 1068 to 1069 on core_clk and 677 on fab_clk); port buffers; lane regions released after legalization moved buffers 290 um
008,2026-12-20,796ae69 with working-tree rcs_cordic.sv and rcs_gold.sv,4_cts,-0.011,-0.011,0.029,,,1068785,65955,clock trees; memories stay on the balanced tree with delay cells at their inputs; 341 hold buffers; core_clk flop latency 1.09 to 2.93 ns at slow
009,2026-12-20,796ae69 with working-tree rcs_cordic.sv and rcs_gold.sv,5_1_global_route,-0.167,-3.162,0.041,0,,1077108,67166,no overflow with Metal2 0.65 Metal3 0.5 above 0.15; 700 memory diodes and 209 repair diodes; misses only in the CORDIC output stage
010,2026-12-20,796ae69 with working-tree rcs_cordic.sv and rcs_gold.sv,final,0.046,0.000,-0.013,0,0,1077374,67215,routed in 23 min to 0 violations; two antenna rounds (23 then 2 nets); fill without decap; GDS streamed; OpenRCX parasitics
011,2026-12-20,5ef89e9 (RTL of 37aedcf),3_place,-0.048,-0.383,,,,1021206,63022,CI flow of the current RTL; second repair round without buffering after repair_timing strung 45 buffers on a CORDIC path (-0.901 before)
012,2026-12-20,796ae69 with later rcs_cordic.sv and rcs_gold.sv,final,,,,,,,,own checks on run 010: scan shift and four-state pass; utilization 56.57%; fanout 23 registers above 16; stage balance lane stage 1 at 96.3%
013,2026-12-20,796ae69 with later rcs_cordic.sv and rcs_gold.sv,final (sign-off),-0.302,,-0.029,0,,1077374,67215,full signoff run on run 010: routing lvs antenna grid macros clocks sdc constrained exceptions pass; slack electrical structure crossings equiv rtl gatesim fail; power and ir error; drc not in; ECO stage written
014,2026-12-20,c5ebc00 a4f3135 82ac213,3_place,0.060,0.000,,,,1015766,62477,fanout copies: six CORDIC flag registers merged by synthesis at c5ebc00 (60 pins); rotation-phase register at 17 at a4f3135; fanout check passes at 82ac213 (largest 16)
015,2026-12-20,82ac213,5_1_global_route,-0.891,-27.877,0.061,0,,,68698,back-end margins 0.2 setup 0.06 hold 15% electrical; tree -0.393 ns; 131 rebuffer cells after the tree and 691 at global route strung in chains on the CORDIC output stage; detailed routing stopped
016,2026-12-21,e48f892 and a8c11e4,5_1_global_route,0.151,0.000,0.059,0,,1099675,68393,CORDIC output stage -0.901 ns at global route with seven stages (48 levels); eight stages (micro-rotation 12 alone then rounding) +0.151 ns; decision latency 1122 cycles
017,2026-12-21,73bcbd0 (RTL of a8c11e4),final (sign-off),-0.180,,-0.039,0,0,1099871,68429,routed 0 violations; 1 antenna net left; full signoff on final.odb: slack electrical antenna fail; lvs routing power ir structure crossings equiv gatesim pass; own checks: utilization 53.30% stage balance scan shift xprop pass; fanout 5 registers; ECO +0.053/+0.060 flow extraction and 0 antenna nets
018,2026-12-21,3b20cda,final (sign-off),0.028,0.000,0.055,0,0,1110914,69389,first make signoff from a clean checkout; corner-scaled wire RC; reset synchronizer delays; hold 0.1 slew 40% load 25%; fixed core height; setup hold electrical antenna drc pass; rtl 826 next states differ (one-hot state bit merged); CORDIC stage 1 at 99.7%
019,2026-12-21,a9dd71c (RTL of 4cdfffe),final (sign-off),0.501,0.000,0.043,0,0,1105753,69048,make signoff with the sequencer state kept binary; every check's items pass; with --record and an empty pending list SIGNOFF PASS; own checks pass; utilization 53.18%
020,2026-12-21,c3d52d8 with the CORDIC schedule change,final (sign-off),0.268,0.000,-0.036,0,0,1107564,69057,quadrant step alone in the CORDIC's first stage; CORDIC stages 83.9 to 89.8% (first stage 88.4%); hold -0.036 ns at one lane memory input at fast; record check off by setup slack; not adopted
021,2026-12-21,e1e49aa (RTL of 4266bd4),bench (fab reset phase run),,,,,,,,old RTL passes in zero delay (95 steps); with a 0.4 ns reset skew model it fails 4 steps with a mixed copy; fixed RTL passes 95 steps (19 old/76 new); planted clear_in_flight fault fails it
022,2026-12-21,e1e49aa,final (flow) and sign-off parasitics,-0.663,,-0.001,,,,70314,2:1 outline fixed; floorplan check passes and fails on a shrunk die; stage setup margin 0.4 ns; memory hold margin 0.15 ns put three delay cells on an accumulate path: GR setup -0.142; routed -0.252 (flow); -0.663 on sign-off's parasitics; old ECO left -0.168 (RSZ-0062)
023,2026-12-21,e1e49aa,final (flow) twice,-0.252,,0.011,,,,70314,two clean clones at 6 threads: 3_place 5_1_global_route 5_route odb and final def and v identical byte for byte
024,2026-12-21,f9b0755 (routed from a clean clone of 04b583d),eco (sign-off),0.005,0.000,0.100,,0,1119898,70165,"memory hold margin 0.08 ns; routed -0.641 ns setup on sign-off parasitics (delay cells on accumulate paths), ECO turned 6 delay cells into buffers and added 11 hold buffers; SIGNOFF PASS 30 checks with the lock compared; data paths +0.187 ns; own checks pass; utilization 53.53%; CORDIC stage 1 at 83.5%; views check 0.9 ps"
025,2026-12-21,a10b9ac (clean clone; items at the release 1.0.1 commit),eco (sign-off and --release),0.005,0.000,0.100,,0,1119898,70165,"make signoff from a clean clone in 82 min: SIGNOFF PASS 32 checks, databases equal to run 024 by MD5; --release SIGNOFF PASS 32; extra DRC rules 0 markers in 6 parts; fab reset phase run on the routed netlist 95 of 95 steps, fault fails; power at the modem rate 34.05 mW, 34.05 uJ per subframe; surviving mutant proved to change no output (six proofs, 30 s)"
026,2026-12-22,7191577 (tree to ECO rerun from release 1.0's 3_2_scan_stitch.odb at 4 threads),eco (sign-off timing only),0.239,0.000,0.101,,0,1121052,70178,"flow extraction one SPEF a corner (x1.12 slow, x0.88 fast): 100 worst core_clk endpoints equal to sign-off (0.000 ns; 0.440 ns with the old reading on release 1.0); hold repair keeps 0.3 ns setup, 0.7 ns more at the memory clocks: upper write data hold cells 28 to 6, none below 0.1 ns setup at sign-off after ECO; reset trees sized to 0.4 ns slew: recovery +1.530 ns (release +0.005); ECO repair_design without margins again"
027,2026-12-22,f55c731 (clean clone),eco (sign-off),0.041,0.000,-0.043,0,0,1198224,77918,"first clock-gated build: modem-rate power 6.28 mW (goal 6.81) and 6275 nJ, bench workload 53.53 mW; recovery +1.348 ns; SIGNOFF FAIL: rtl (816 registers, reset-less arrays read as memories), hold -0.043 ns capture at a spare gate SCE, rebuilt and record; flow read m_axis_tready 0.116 ns better than sign-off (port budget reference picked before parasitics); fanout 22 registers above 16"
028,2026-12-22,4e45c96 (--record) and d6b9e0b (--release),eco (sign-off and --release),0.177,0.000,0.067,0,0,1176647,75554,"release 1.1: SIGNOFF PASS 32 checks with --release (lock, rebuilt, record compared); modem-rate power 3.65 mW and 3646 nJ (goals 6.81); bench workload 49.32 mW; recovery +1.913 ns; flow against sign-off 0.000 ns; no hold cell below 0.1 ns setup; 690 spares; ECO put 4 clock buffers after the input buffer bank gate and one at a slow clock pin; fanout 21 registers above 16 (open)"
029,2026-12-22,e6af077 (clean clone from nothing; --record),eco (sign-off),0.303,0.000,0.080,0,0,1186367,75970,"release 1.2 build: register copies of 22 valid and control bits; SIGNOFF FAIL only on rebuilt (views of run 028 committed; the views of this database then gave rebuilt 4 of 4 in a run of that check alone); modem-rate power 3.644 mW and 3644 nJ; bench workload 50.98 mW; recovery +2.364 ns; IR 0.082%; flow against sign-off 0.000 ns; no hold cell below 0.1 ns setup; CTS delayed the input buffer bank gates by 7 and 6 buffers, ECO added none; fanout: 1 register at 17 routed pins (u_lane2/in_high[4], an antenna diode), all copies within 14 functional pins; mutants 28/30 and 16/20, the four control survivors caught by the copy proofs"
030,2026-12-22,8ac92d3 and a07412d,3_place (three placements),-0.065,-0.089,,,,1078303,68239,"fanout judged at placement with the SCD pin and one diode pin per register: 8ac92d3 failed with 11 registers at 17 (lane in_high/in_pilot/high3 copies, two exponent bits); more lane, exponent and phase-load copies left the sequencer's shared pilot and high copies at 20 and 19; one per lane (a07412d) passed, largest 16 (14 functional)"
031,2026-12-22,a07412d (clean clone from nothing; --record),eco (sign-off),0.158,0.000,0.065,0,0,,76475,"second fanout repair built for its views: SIGNOFF FAIL only on rebuilt (views of run 029 committed); modem-rate power 3.870 mW and 3870 nJ; bench workload 51.45 mW; IR 0.074%; flow against sign-off 0.000 ns; fanout within 16 on final.odb (largest 15), eco.odb u_cordic/out_cos[5] 18 (14 antenna diodes, the ECO stage's fanout repair split the net for its diodes and rerouting added five); mutants 28/30 and 17/20; jumpers-first and no-ratio-margin antenna repair tried at global route on its tree database, both left nine diodes on that net"
032,2026-12-22,29f2a39 (clean clone from nothing),eco (cut off in sign-off),0.157,,,,,,,"the build of 29f2a39 in a second clone path: eco.odb u_cordic/out_cos[5] 17 pins (13 diodes), as in run 031; the machine was shut down during its sign-off run, so nothing else was recorded"
033,2026-12-22,29f2a39 (run 031's clone; stages reused),sign-off (cut off),,,,,,,,"sign-off again on run 031's database with its views committed: rebuilt 4 of 4 passed; the machine was shut down before the run ended, so no record was written"
034,2026-12-22,b9f36b6 (clean clone from nothing); 1b190e0 (--record) and 07c95a4 (--release),eco (sign-off and --release),0.137,0.000,0.060,0,0,1197041,76460,"release 1.2: the ECO stage holds nets above the fanout limit only through antenna diodes from repair_design; SIGNOFF PASS 31 checks with --record and 32 with --release (lock, rebuilt 4 of 4, record 18 of 18); fanout none above 16 on final.odb and eco.odb (largest 15), 220 copies at most 15 placed and 14 routed pins; modem-rate power 3.875 mW and 3875 nJ; bench workload 51.44 mW; IR 0.074%; flow against sign-off 0.000 ns; no hold cell below 0.1 ns setup; stage balance 65.5 to 92.8%; mutants 28/30 and 17/20; the first sign-off run (views of run 031) stopped after rebuilt failed, and make signoff ran again at the views commit with every flow stage reused"
035,2026-12-23,f050800 (clean clone from nothing),eco (views stopped),0.231,0.000,0.068,0,0,1273905,80220,"release 1.3 first build: four DMRS parts per lane, block rule, ready after a close; placed fanout FAIL (u_gold/run_x1[2] 17 functional, run_count 16, u_sequencer/bc_valid_copy[0] 15 as a copy); utilization 58.0% of the frozen core; flow figures only, not judged by sign-off"
036,2026-12-23,0787720 (clean clone from nothing),3_place (stopped at the tree),-0.077,,,,,,,"placed fanout FAIL: u_sequencer/bc_valid_copy[1] 15 functional pins (copy bound 14); the Gold selects passed"
037,2026-12-23,491b6e6 (clean clone from nothing); 5f84da5 (--record),eco (sign-off),0.391,0.000,0.091,0,0,1271916,79959,"release 1.3: SIGNOFF FAIL, 30 checks passed, clocks failed on core_clk port skew 0.702 ns (chain 0 begins behind the input buffer's bank gate); utilization 57.9% (band 50 to 56%); modem-rate power 4.055 mW and 4055 nJ, goals 5 of 5; bench workload 53.68 mW; IR 0.085%; fanout none above 16 (largest 15), placed check passes; stage balance 61.4 to 92.0%; mutants 28/30 and 17/20"
038,2026-12-23,9dac5c9 (flow stages to 3_1_spares reused from run 037 by content key); a9ffc5e (--record and --release),eco (sign-off),0.375,0.000,0.097,0,0,1271827,79952,"release 1.3: SIGNOFF PASS, 31 checks; signoff run --release SIGNOFF PASS, 32 checks; chain ends kept off the memory read clock gates, core_clk port skew 0.342 ns (run 037: 0.702); utilization 57.88% (own band 50 to 56%, FAIL); modem-rate power 4.059 mW and 4059 nJ, goals 5 of 5; bench workload 53.70 mW; IR 0.085%; fanout largest 15; stage balance 61.5 to 91.5%; mutants 28/30 and 17/20; fab reset phase on the netlist PASS"
039,2026-12-23,81fa7fb and 07c95a4 (release 1.2),bench (RTL) only,,,,,,,,"back-to-back period by lanes correcting: 1214/926 cycles with none, 1231/943 one, 1248/960 two, 1265/977 all three (symbol 0/4); back-pressure 206 to 257 cycles per subframe; the same on release 1.2; bench copy with a hyp_lanes plusarg, not committed"
