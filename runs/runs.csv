run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
top_place_1,top,working tree,3_place,-66.1,-70.7,31.5,,,,placeholder partition view; stream stages unconstrained; ctl6 inputs detour round the keep-out
top_place_2,top,working tree,3_place,-32.0,-4101.0,32.4,,,4552,placeholder partition view; stage regions under north pins; synchronous reset fanout and ctl6 ready fail
part_place_1,part,working tree,3_place,26.0,0.0,,,,,four slices (72386 cells); strip flops kept off the M3 straps; chain bands counted from the core edge; write groups -56 ps with ideal forwarded clocks
part_place_2,part,working tree,3_place,47.1,0.0,,,,7736,one slice (41572 cells); core 149.04 x 73.44 um at 68.0%; floorplan check passes; write groups -58 ps with ideal forwarded clocks
part_place_3,part,working tree,3_place,44.7,0.0,,,,7736,41504 cells; as part_place_2 with scan_clk held at 0 in func mode and the functional clocks at 0 in shift mode
part_grt_1,part,working tree,5_1_grt,11.5,0.0,9.4,14,,,stock clock tree without skew bound; scan_clk held at 0 in func mode; write groups -53 ps at SS and -19 ps at FF
part_cts_2,part,working tree,4_cts,1.1,0.0,10.1,,,7945,group spines and forward cells on their own branches; 40 ps skew bound; root muxes at their ports; clock ports buffered; write windows met at SS and FF
part_grt_2,part,working tree,5_1_grt,7.3,0.0,11.7,0,,7997,as part_cts_2; three gcell edges over the adjusted capacity with free tracks; 1626 hold buffers in all
part_route_1,part,working tree,6_final,9.5,0.0,9.6,0,0,7997,extracted SPEF; clk_core +16.8 ps at SS; write skew at most 23.2 ps at SS; read offsets within 3.1 ps of the group mean; sign-off hold fails in shift (-62 ps) and on one scan input (-14 ps)
top_place_3,top,working tree,3_place,-9.3,-9.3,32.4,,,,partition abstract of the stock tree (151.2 x 75.6 um); one end: east configuration bus registers into u_part_7
top_place_4,top,working tree,3_place,26.0,0.0,33.0,,,,bus registers in the hub regions by side; scan swapped before the regions; four top chains stitched
top_place_5,top,working tree,3_place,-282.2,-24880.2,34.4,,,,regional reset stages now asynchronous (no scan twin); repair strung 23 repeaters on u_part_7/seq_abort
top_place_6,top,working tree,3_place,-40.5,-3374.3,34.0,,,,handshake registers by side; hubs into partitions 0 and 7 fail; scan_out bound of one core period spends the repair
top_place_7,top,working tree,3_place,-29.2,-49.1,36.4,,,6742,scan ports bounded by one TSV period without hold; hubs at 0.56 of the way out; write groups -74.2 ps
top_place_8,top,working tree,3_place,16.2,0.0,36.0,,,6789,routed partition views; scan_en tree rebuilt by location (274 buffers); write groups -14.9 ps setup and -17.8 ps hold
top_cts_1,top,working tree,4_cts,-66.0,-96240.4,-6.1,,,,stock tree; partitions on the port's tree and registers behind the root mux share two levels (11 ps credit); SRAMs on register leaves; 9098 hold buffers
top_grt_1,top,working tree,5_1_grt,-357.9,-311161.5,4.3,20,,,repair after global route buffered 28799 nets (21443 for crosstalk over the partitions); not routed in detail
part_route_2,part,working tree,6_final,9.7,0.0,4.3,0,0,8167,shift constraints loaded for hold repair; scan clock driven at each root mux; scan inputs delayed; sign-off hold fails only in shift (-33.2 ps at FF on 74 synchronizer first stages); read offsets -12.0 to +27.8 ps at SS
top_place_9,top,working tree,3_place,-17.2,-1221.8,34.0,,,,partitions' clk_core from the root clock mux; write lanes don't-touch; stage 6 ready into out_data fails
top_cts_2,top,working tree,4_cts,-125.7,-212091.3,8.8,,,,one tree for registers and partition pins (564 to 690 ps at SS; 125 ps skew); 13455 hold buffers; port paths miss setup and hold together; FF hold -9.6
top_grt_2,top,working tree,5_1_grt,-90.1,-152175.1,-3.1,13,,,crosstalk buffering off (2 repair buffers); 13 edges over adjusted capacity with free tracks at (928.0 76.4); 10541 more hold buffers; FF hold -34.9; write groups -26.7/-31.8 SS and -2.2/-10.0 FF
top_cts_3,top,working tree,4_cts,-79.2,-18173.8,8.5,,,,own trunk of 18 BUFx24 on M6/M7 with taps per partition column; partition pins on the column nodes; register taps trimmed to 200 ps after the pin (port registers 190); 575.7 to 674.3 ps at SS (98.6 ps skew); 4889 hold cells with delay cells freed
top_grt_3,top,working tree,5_1_grt,-22.3,-2387.9,-3.2,0,,,as top_cts_3; 544.1 to 641.7 ps at SS (97.6) and 342.1 to 418.8 at FF (76.7); port registers -30.9 to +33.8 ps from the mean at SS; 10343 more hold cells (15232 in all); FF +84.4/+5.3
signoff_part_1,part,295d17e,6_final,8.7,0.0,-33.2,0,0,8131,whole sign-off run: 14 passed; netlist unreadable (cell and net of one name); shift hold on synchronizer first stages
signoff_part_2,part,f07a15d,6_final,9.6,0.0,8.9,0,0,8131,"restricted sign-off runs: slack, power (32.1 mW), ir (0.40%), equiv, rtl, structure, crossings and parasitics pass"
signoff_part_3,part,f07a15d,6_final,9.6,0.0,8.9,0,0,8131,whole sign-off with --record: 26 checks pass; failed only on a stale pending row for the record
signoff_part_4,part,7028d66,6_final,9.6,0.0,8.9,0,0,8196,"whole sign-off run: SIGNOFF PASS, 27 checks passed; 32.13 mW; coverage 99.0/97.1%; mutants 26/30 and 16/20"
top_route_1,top,working tree,6_final,-54.1,-6837.2,-1.8,0,24,,first detailed route; 24 shorts where phy<p>_rst_n left its partition's south pin for the top's synchronizer; FF hold -1.8
top_route_2,top,ff2a99b,6_final,-16.1,-403.9,-28.8,0,0,,partition's core_phy_rst_n; read stage two entries; regional reset release as data; hold -17.9 SS and -28.8 FF on controller write-data inputs
top_eco_1,top,bda49e4,6_final,-23.6,-1515.6,-14.3,0,0,,ECO stage after routing: hold at both corners on extracted wires; write groups -26.7/-26.8 through the views; shift hold -610.5 SS
signoff_part_5,part,b99a821,6_final,9.0,0.0,8.3,0,0,8191,"whole sign-off with --record: SIGNOFF PASS, 26 checks; 32.34 mW; mutants 28/30 and 17/20"
signoff_top_1,top,b99a821,6_final,-30.7,-6024,-21.8,0,0,7708,first whole sign-off: SIGNOFF FAIL; 22 passed; slack clocks parasitics electrical ir mutants record fail; levels passes on the partition's PASS
top_final_8,top,f3d37b8,6_final,-10.8,-62.6,2.9,0,0,,new clock/reset/port structure on the AO22 partition; ctl2_rd_data outputs at SS; shift hold -18.4 SS / -6.2 FF
so_part_q5,part,21415d4,6_final,11.7,0.0,20.5,0,0,,quick sign-off timing and electrical pass after repair margins and no INVx1/INVx2 repair cells
signoff_part_7,part,2abe8c6,6_final,15.2,0.0,7.5,0,0,8262,"whole sign-off with --record: SIGNOFF PASS, 27 checks; 32.2 mW; mutants 28/30 and 17/20"
top_final_11,top,2abe8c6,6_final,-5.9,,-19.7,0,0,,"eye writer taps and keep-out rows cut; flat clk_core SS 624.7 ps insertion, 95.7 ps skew, 152.9 ps pair skew; hold at FF on ctl2_wr_data"
slack_taps_1,top,efa113d,6_final,-28.3,-1110.0,-6.3,,,,sign-off slack check alone: decoder tap and resized tap delay buffers; port registers within 29.4 ps of their mean
slack_skew_2,top,working tree,6_final,-18.3,-6744.0,-18.5,,,,sign-off slack check alone: input taps of stages 4 and 6 20 ps late; dropped
slack_ref_3,top,2d6fc8c,6_final,-29.2,-823.0,-5.8,,,,sign-off slack check alone: final report and ECO read the wires before the constraints; partition 6 ready path left
slack_mux_4,top,working tree,6_final,-28.2,-785.4,-6.6,,,,sign-off slack check alone: hold cells moved off failing registers' muxes (42) with hold repair after
slack_mux_5,top,working tree,6_final,-23.0,-143.6,-2.7,,,,sign-off slack check alone: moved within 30 ps (496) with hold repair after
slack_mux_6,top,824b964,6_final,-9.6,-63.8,-6.8,,,,sign-off slack check alone: moved within 30 ps and no repair after; ready paths met
release_1,part,f72fe44,6_final,15.2,0.0,7.5,24,0,8262,release run: make signoff from a clean clone with --record; SIGNOFF PASS (27 passed); overflow is the global route's final report
release_1,top,f72fe44,6_final,-9.6,-63.8,-27.0,19,0,7878,release run: SIGNOFF OPEN (28 passed; slack open under signoff/pending); clocks pass; flat timing and pair skew fail; overflow is the global route's final report
slack_wires_1,top,working tree,6_final,-8.8,,-5.6,,,,sign-off slack check alone: ECO on the sign-off's extraction in both modes (runs/top_closure_3.rst layout 1)
slack_wires_4,top,working tree,6_final,-3.6,,-5.1,,,,sign-off slack check alone: threshold swaps guarded by hold at FF (layout 4)
slack_wires_8,top,working tree,6_final,-14.0,,4.2,,,,sign-off slack check alone: taps resized and measured again after routing; delay cells barred (layout 8)
slack_wires_9,top,working tree,6_final,-2.0,,0.9,,,,sign-off slack check alone: decoder tap from the north trunk's middle; top rebuilt from placement (layout 9)
slack_wires_13,top,aafbb32,6_final,-0.3,-0.4,1.6,,,,sign-off slack check alone: committed flow rebuilt from placement; shift hold at FF -24.5 (layout 13)
release_2,part,e0a8516,6_final,15.2,0.0,7.5,,0,8262,release run: make signoff from a clean clone with --record; SIGNOFF PASS (27 passed)
release_2,top,e0a8516,6_final,-0.3,-0.4,-24.5,,0,7808,release run: SIGNOFF FAIL (27 passed; clocks port_skew at FF 44.2 ps over 33.3; slack open under signoff/pending); functional hold met; hold figure is shift at FF
slack_wires_14,top,working tree,6_final,-1.3,-5.0,-0.3,,,,sign-off slack and clocks checks alone: decoder tap from the nearer first-level north trunk node; port skew 30.2/23.6/30.4 ps passes; shift hold at FF -20.6 (runs/top_closure_3.rst layout 14)
slack_shift_15,top,working tree,6_final,,,-7.8,,,,sign-off slack check alone: three buffers on the root mux's scan input; core setup at SS met; PHY read inputs meet shift hold (4.6 ps at FF); hold figure is shift at FF on controller inputs into write stages 2 and 3 (top_closure_4 layout 15)
slack_eco_23,top,working tree,6_final,,,-0.09,,,,sign-off slack check alone: the committed ECO (budgets re-read after taps; LVT padding; last hold ends mended); core setup at SS and functional hold met; hold figure is shift at FF on 2 endpoints (top_closure_4 layout 23)
release_3,part,fb06cb2,6_final,15.2,0.0,7.5,,0,8262,release run: make signoff from a clean clone with --record; SIGNOFF PASS (27 passed)
release_3,top,fb06cb2,6_final,,,-0.09,,0,7947,release run: SIGNOFF OPEN (28 passed; slack open under signoff/pending only); core setup at SS and functional hold met; hold figure is shift at FF on 2 endpoints; flat timing passes
slack_taps_24,top,working tree,6_final,-2.7,,-1.6,,,,sign-off slack check alone: LVT tap trees; SRAM clocks at the leaf level; taps aimed at the flat partition insertion; ECO adds tap buffers on extracted wires; timed pair 113.9 ps at SS and 114.5 ps at FF flat; hold figure is shift at FF (top_closure_5 layout 24)
slack_swaps_26,top,working tree,6_final,,,-1.1,,,,"sign-off slack check alone: ECO last threshold swaps after its last route, port buffers included; core setup at SS met; hold figure is shift at FF on 5 controller inputs (top_closure_5 layout 26)"
slack_mend_27,top,working tree,6_final,,,,,,,sign-off slack check alone: hold pads where 20 ps of setup stay; only the write groups' tool rows fail; flat timing fails shift hold at FF by 1.0 ps on 2 controller inputs (top_closure_5 layout 27)
slack_shift_29,top,working tree,6_final,,,,,,,sign-off slack check alone: two buffers on the root mux's scan input; only the write groups' tool rows fail; flat timing and clock-tree report pass (top_closure_5 layout 29)
release_4,part,1f56c5a,6_final,15.2,0.0,7.5,,0,8262,release run: make signoff from a clean clone with --record; SIGNOFF PASS (27 passed)
release_4,top,1f56c5a,6_final,,,,,0,8044,release run: SIGNOFF FAIL only on a pending row that covered nothing (shift hold at FF now met); the top's sign-off run again on the same build after ff19438: SIGNOFF OPEN (28 passed; slack open under the write groups' tool rows only); flat timing and the clock-tree report pass (timed pair 118.3 ps at SS)
layout_31,top,working tree,6_final,-21.4,-50.2,4.5,,,,flow's final report: partition views from the sign-off's extraction; sweep sequencer counter paths split across two taps (top_closure_6 layout 31)
slack_clusters_33,top,working tree,6_final,,,,,,,sign-off slack check alone: critical register clusters on one tap; only the write groups' tool rows fail; flat timing passes; clock-tree report fails timed pair 121.1 ps at SS (top_closure_6 layout 33)
slack_leaves_34,top,working tree,6_final,-0.7,,,,,,sign-off slack check alone: ECO delay buffers on early leaves; setup/func/SS misses by 0.7 ps on one controller input; clock-tree report passes (105.4 ps) (top_closure_6 layout 34)
slack_capture_36,top,working tree,6_final,,,,,,,sign-off slack check alone: ECO last swaps take capture registers too; only the write groups' tool rows fail; flat timing and clock-tree report pass (top_closure_6 layout 36)
slack_scan_enable_37,top,working tree,6_final,,,,,,,sign-off slack and electrical checks alone: ECO sizes up the scan-enable tree's buffers over 250 ps of slew; electrical passes; only the write groups' tool rows fail; flat timing and clock-tree report pass (top_closure_6 layout 37)
release_5,part,d991eb8,6_final,15.2,0.0,7.5,,0,8262,"release run: make signoff from a clean clone with --record; SIGNOFF PASS (27 passed); layout as release_4, views and SPEF from the sign-off's extraction"
release_5,top,d991eb8,6_final,,,,,0,8137,release run: SIGNOFF OPEN (28 passed; slack open under the write groups' tool rows only); flat timing and the clock-tree report pass (timed pair 105.4 ps at SS); layout equals top_closure_6 layout 37
part_launch_12,part,working tree,6_final,11.0,,8.6,,0,8364,make part-abstract with the inputs of run 9 (runs/part_launch_1.rst); the release 1.1 partition layout; forecast and sign-off figures as release_7
top_launch_7,top,working tree,6_final,3.4,,3.6,,,,flow's final report on partition run 12: clk_core setup at SS and hold at FF; sign-off slack check alone: only the write groups' tool rows fail (-1.9 ps setup and -2.6 ps hold at SS); flat timing and clock-tree report pass (runs/top_launch_1.rst layout 7; the release 1.1 top layout)
func_top_8,top,753079e,,,,,,,,sign-off bench gatesim coverage and mutants checks alone (-j 4): all pass; mutants 28 of 30 and 18 of 20 (survivors 0 12 95 104); lines 98.5% and branches 96.6%; the bench's runs 44 s together
release_7,part,753079e,6_final,11.0,0.0,8.6,,0,8364,release run: make signoff from a clean clone with --record; SIGNOFF PASS (27 passed); layout equals part_launch_12; setup and hold figures are the write groups' (clk_core setup +16.0 ps)
release_7,top,753079e,6_final,-1.9,-82.1,-2.6,,0,7988,release run: SIGNOFF FAIL (24 passed; clocks sdc exceptions and constrained in ERROR on the timing audit's 60-minute time-out; slack open under the write groups' tool rows only); layout equals top_launch_7; flat timing and the clock-tree report pass; hand-off failed on an unlisted file and passed at f16eec3
rl8_trial_1,top,working tree,6_final,4.4,,6.2,,,,"new RTL (cf2b06a) on both levels with the constraints of release 1.1: flow's final report clk_core setup at SS and hold at FF; shift hold at FF -35.6 ps on partitions 4 and 5's PHY read inputs (runs/release_8.rst)"
rl8_part_75,part,working tree,6_final,-13.5,-1141.8,43.1,,,,"PHY read inputs holding against data 75 ps ahead of the mean in shift: read setup at SS missed (clk_rstb0); not taken"
rl8_part_50,part,working tree,6_final,9.8,0.0,43.7,,,,"read inputs at 50 ps (ba92981): every clock met; clk_core +11.4 ps; the release 1.2 partition layout"
rl8_trial_3,top,working tree,6_final,-6.1,-33.8,6.8,,,,"on rl8_part_50: shift hold at FF +3.5 ps; clk_core setup missed at SS behind the ECO's hold pads on write stage 6's controller inputs"
rl8_trial_4,top,working tree,6_final,5.3,0.0,4.3,,,,"the ECO's pad check (a62dec5): shift hold +1.0 ps at FF; the release 1.2 top layout"
release_8,part,0856956,6_final,9.7,0.0,7.0,,0,8478,"release run: make signoff in a clean clone with --record; SIGNOFF PASS (26 passed, lock passed apart); layout equals rl8_part_50; setup is the PHY read inputs', hold the write groups' at SS"
release_8,top,0856956,6_final,-1.4,,-5.1,,0,7782,"release run: SIGNOFF OPEN (27 passed; slack open under the write groups' tool rows only); layout equals rl8_trial_4; flat timing, clock trees and lane skew pass; write-window forecast fails as foretold"
wc_trial_a,part,working tree,6_final,-2.5,,-1.3,,,,"forward chain and lanes' port buffers and inverters fixed at the pins: the top's final report with these views on release_8's routed top, worst write-group setup and hold at SS (group 0 -2.5/-0.2, group 1 -1.5/-1.3); runs/write_cells_1.rst"
wc_trial_b,part,working tree,6_final,-1.6,,-2.2,,,,"port buffers under the launch flops in the lowest rows (9e5fba1): group 0 -1.6/-1.6, group 1 -1.1/-2.2, write valid hold -0.6; the release_9 and release_10 partition layout before its ECO"
wc_trial_c,part,working tree,6_final,-2.5,,-1.3,,,,"port buffers beside the flops in any row: group 0 -0.8/-0.8, group 1 -2.5/-1.3; not taken"
wc_trial_d,part,working tree,6_final,-1.0,,-3.2,,,,"C with even segment runs: group 0 -0.2/-3.2, group 1 -1.0/-1.1; not taken"
wc_trial_e,part,working tree,6_final,-3.0,,-2.1,,,,"D with flops moved between segments by placement estimates: group 0 -3.0/-1.5, group 1 -1.1/-2.1; not taken"
wc_trial_f,part,working tree,6_final,-6.4,,-0.4,,,,"flops placed again with inverter and buffer beside them: group 0 -3.0/-0.4, group 1 -6.4/-0.1; not taken"
wc_trial_g,part,working tree,6_final,-5.2,,-1.0,,,,"A with six launch segments: group 0 -4.0/-1.0, group 1 -5.2/-0.8; not taken"
wc_trial_h,part,working tree,6_final,-4.0,,-0.4,,,,"B with the PHY read inputs' shift budget at 56 ps: group 0 -4.0/-0.3, group 1 -3.8/-0.4; read setup at SS -3.5 ps in the flow's report (clk_rstb1); not taken"
release_9,part,9e5fba1,6_final,9.0,0.0,-4.7,,0,8467,"make signoff in a clean clone with --record, stopped after the partition: SIGNOFF FAIL (26 passed; slack failed on hold/shift/FF -4.7 ps on eight PHY read inputs); layout equals wc_trial_b"
release_9,top,9e5fba1,6_final,-1.6,,-2.3,,,,"top's layout beside the partition's sign-off; top's sign-off stopped; its slack check alone: 40 of 42 items pass, open only under the write groups' tool rows (-1.6 ps setup on 203 and -2.3 ps hold on 642 endpoints at SS)"
wc_eco_1,part,d4ec063,6_final,9.0,,2.7,,0,,"the partition ECO on release_9's layout: 14 PHY read inputs took delay cells; the sign-off's slack check alone passes 36 of 36; write groups within 0.03 ps of wc_trial_b on release_9's top"
release_10,part,d4ec063,6_final,9.0,0.0,2.7,,0,8467,"make signoff in a clean clone beside the lock folder with --record; SIGNOFF PASS (27 passed); layout equals wc_eco_1 (wc_trial_b with its 14 delay cells); setup is rec_ready's at SS, hold the PHY read inputs' in shift at FF"
release_10,top,d4ec063,6_final,-1.6,,-2.3,,0,7926,"SIGNOFF FAIL (27 passed; clocks failed on port skew 34.2 ps at SS and 34.9 ps at FF against 33.3; slack open under the write groups' tool rows only); own clock-tree check fails (timed pair 123.0 ps at SS); lane skew and flat timing pass; write-window forecast fails as foretold"
port_trial_1,top,working tree,6_final,-1.6,,-2.3,,,,"release_10's routed top, ECO and final stages only: every leaf measured at SS and FF against the taps' registers' mean, early leaves delayed, the late branch's buffer sized, one round; port registers -16.5/+20.8 ps at SS and -28.8/+18.4 ps at FF (probe on the final extraction); sign-off slack alone: shift hold at FF -0.15 ps on a controller input into write stage 1, else open only under the write groups' tool rows"
port_trial_2,top,working tree,6_final,-1.6,,-2.3,,,,"port_trial_1 with a second round (one more delay buffer on the decoder's nearest leaf): -15.5/+19.9 ps at SS, -23.8/+18.3 ps at FF; own clock-tree check passes (timed pair 108.3 ps at SS); sign-off slack alone: shift hold at FF -0.16 ps on the same input"
port_trial_3,top,working tree,6_final,-1.6,,-2.3,,,,"port_trial_2 with the last hold ends' registers sized (five took SDFHx4); sign-off slack alone: setup +3.2 ps at SS, hold +5.5 ps at FF, shift hold +2.1 ps at FF, open only under the write groups' tool rows; final DEF equals release_11's"
release_11,part,953d377,6_final,9.0,0.0,2.7,,0,8467,"make signoff in a clean clone beside the lock folder with --record; SIGNOFF PASS (27 passed); final DEF equals release_10's"
release_11,top,953d377,6_final,-1.6,,-2.3,,0,7926,"SIGNOFF OPEN (28 passed; slack open under the write groups' tool rows only: -1.6 ps setup, -2.3 ps hold at SS, write valid -0.61 ps); port skew 19.8, 18.7 and 22.4 ps at SS, TT and FF; setup +3.2 ps at SS, hold +5.5 ps at FF, shift hold +2.1 ps at FF; own checks pass but the write-window forecast, which fails as foretold; final DEF equals port_trial_3"
