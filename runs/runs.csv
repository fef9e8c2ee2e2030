run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,date,commit,note
pipe_place_1,srh_pipe,placement,85.2,0,,0,,5175.2,2026-12-24,13a33c3,ideal clocks; cells with taps and macros
slice_place_1,srh_slice,placement,-106.2,-551.3,,0,,50731.3,2026-12-24,4a94e6a,global-route parasitics; scan_out of pipes 2 and 3
slice_place_2,srh_slice,placement,18.0,0,,0,,,2026-12-25,dadc7e6,global-route parasitics after the scan_out repeaters
pipe_place_2,srh_pipe,placement,-1235.9,-4334159.3,,0,,5232.8,2026-12-24,f020a79-dirty,chains stitched; scan_en buffered by repair_design as one chain
pipe_place_3,srh_pipe,placement,-64.5,-164965.9,,0,,5164.9,2026-12-24,f020a79-dirty,own scan_en tree; single cycle from the port
pipe_place_4,srh_pipe,placement,84.5,0,,0,,5164.7,2026-12-24,f020a79-dirty,scan_en multicycle of ten in the flow SDC
pipe_cts_0a,srh_pipe,clock tree,43.5,0,1.5,,,5806.6,2026-12-24,16fc937-dirty,placement wires; HB cells; chains in placement order; 5159 hold cells
pipe_cts_0b,srh_pipe,clock tree,43.5,0,1.5,,,5645.5,2026-12-24,4a94e6a-dirty,chains by clock leaf; 3581 hold cells
pipe_cts_1,srh_pipe,clock tree,32.2,0,1.5,,,5620.2,2026-12-25,af92ba5,ideal-wire estimate after repair; hold at FF
pipe_grt_1,srh_pipe,global route,5.5,0,10.0,0,,5695.9,2026-12-25,af92ba5,after repair; hold at FF
pipe_route_1,srh_pipe,detailed route,-21.8,-317.6,1.8,0,0,5695.9,2026-12-25,af92ba5,extracted; setup at SS and hold at FF from the flow's own report
pipe_route_2,srh_pipe,detailed route,14.7,0,2.3,0,0,5696.0,2026-12-25,d3ad9a8-dirty,sign-off figures; 30 ps setup margin at global route; IR 0.49% and port buffers failed
pipe_final_1,srh_pipe,final,32.9,0,4.7,0,0,5745.9,2026-12-25,0fb554e-dirty,extracted; M5 straps at 2.7 um; port buffers; whole sign-off run
pipe_grt_2,srh_pipe,global route,30.1,0,10.0,0,,,2026-12-25,ba26b9b,after repair; hold at FF; SRAM grid halo 0.54 um
pipe_final_2,srh_pipe,final,28.2,0,3.2,0,0,5748.2,2026-12-25,9ab4bdf,sign-off figures; SIGNOFF PASS; hold at FF
pipe_eco_1,srh_pipe,eco route,,,,,,,2026-12-25,9ab4bdf,hold ECO at 10 ps margin on extracted wires; 96 buffers; stopped with DRT-1231; not used
slice_cts_1,srh_slice,clock tree,-63.5,-354.1,5.6,,,51129.0,2026-12-25,0fb554e-dirty,placement wires; registers balanced at SS from the root; top flops 38.6 ps early at FF; 3013 hold cells
slice_cts_2,srh_slice,clock tree,-69.4,-413.2,5.6,,,50883.5,2026-12-25,0fb554e-dirty,placement wires; registers tapped from the trunk; +8.1 ps SS and +2.9 ps FF from the pipe flops; 620 hold cells; misses are pipe 3 scan_in
slice_grt_1,srh_slice,global route,-150.8,-1253.9,6.9,0,,50949.8,2026-12-25,0fb554e-dirty,after repair; hold at FF; all 16 misses on scan paths between the west edge and the pipes
slice_route_1,srh_slice,detailed route,,,,0,8676,,2026-12-25,1d7cdc1-dirty,markers after the first of 64 iterations (33 min on 4 threads); second at 5417 when recorded; unfinished
slice_route_2,srh_slice,detailed route,,,,0,0,50949.8,2026-12-25,1d7cdc1,same global route; 12 threads; 24 iterations in 54 min; 511000 um of wire
slice_final_1,srh_slice,final,-91.8,,-0.5,0,0,50949.8,2026-12-25,1850eb6,sign-off figures; SIGNOFF FAIL on slack (functional scan paths; one hold bit at FF); electrical (scan_en unbuffered); IR VSS 34.5%; record
pipe_grt_3,srh_pipe,global route,,,,,,,2026-12-25,e2cb3c6,1:1.6 outline; 2108 port buffers placed at the pins after global placement; overflow not cleared after 21 extra passes; stopped
pipe_route_3,srh_pipe,detailed route,66.4,0,-5.7,0,0,5869.4,2026-12-25,d2a1306,port buffers before global placement; tree with level balancing; extracted; 53.7% utilization; skew 48.1 ps SS
pipe_eco_2,srh_pipe,eco route,65.4,0,8.4,0,0,,2026-12-25,3c365ab,hold ECO trial on pipe_route_3: 276 hold cells on extracted wires; routed clean
pipe_grt_4,srh_pipe,global route,32.1,0,9.7,0,,5840.3,2026-12-25,3c365ab,BUFx2 input port buffers; no level balancing; 53.4% utilization
pipe_eco_3,srh_pipe,eco route,43.4,0,4.4,0,,,2026-12-25,3c365ab,hold ECO stage on pipe_route_4: 111 hold cells; detailed route stopped with DRT-1231 on a locked scan flop's SE pin; not used
pipe_route_4,srh_pipe,detailed route,43.4,0,4.4,0,0,5840.3,2026-12-25,efeeebb,extracted (flow report); 53.4% utilization; skew 44.0 ps SS; rebuilt from the same inputs with byte-identical views
pipe_final_3,srh_pipe,final,51.8,0,2.4,0,0,5840.3,2026-12-25,efeeebb,sign-off figures; SIGNOFF PASS; recorded
slice_place_3,srh_slice,placement,47.1,0,,0,,51426.5,2026-12-25,efeeebb,1:1.6 pipes; 426.816 x 176.04 um; bus repeater trees (2176 BUFx12f); test enables free in the flow SDC
slice_cts_3,srh_slice,clock tree,49.2,0,8.8,,,,2026-12-25,efeeebb,placement wires; pipe pins within 7.5 ps; top flops +9.5 ps SS from the pipe flops; 791 hold cells
slice_grt_2,srh_slice,global route,27.5,0,4.4,0,,,2026-12-25,efeeebb,after repair; hold at FF short of the 20 ps margin; pipe pins spread 37.5 ps and top flops +59 ps on routed-estimate wires
slice_route_3,srh_slice,detailed route,,,,0,1,,2026-12-25,efeeebb,12 threads; 11 iterations; one M3 spacing marker left
slice_final_2,srh_slice,final,,,,0,1,51770.3,2026-12-25,efeeebb,sign-off: slack met in every mode and corner; 1 pin over the model's 150 ps slew; IR 0.59/1.51%; flat hold -31.1 ps FF and skew 105.8 ps
pipe_grt_4,srh_pipe,global route,35.2,0,10.0,0,,,2026-12-25,f833cab,83.808 x 133.38 um; stopped at the detailed-route gate (hold read -21.8 ps after the congestion report's fresh route); gate moved
pipe_final_4,srh_pipe,final,39.6,0,-2.9,0,0,5839.1,2026-12-25,f833cab,sign-off figures; SIGNOFF FAIL on one SRAM input at FF; utilization 52.7%; recorded
pipe_eco_trial_1,srh_pipe,hold ECO,38.9,0,9.1,0,0,5862.4,2026-12-25,912cdfc,scratch copy; 228 hold cells with padding; route clean; FF hold from the per-corner final report; outside the chain
slice_trunk_trial_1,srh_slice,global route,,,,,,,2026-12-25,3698a39,old placement; new trunk; pipe pins 0.4 ps apart; leaves -13.0 to +9.2 ps and SRAMs -6.8 to +5.8 ps from the pipes' flops after the rebalance
slice_place_4,srh_slice,placement,,,,0,,,2026-12-25,3698a39,stopped: DPL-0033 on end caps in the 4.32 um channels with a 1.728 um halo; halo 2.16 um
slice_grt_3,srh_slice,global route,,,,,,,2026-12-25,3698a39,stopped: EST-0104 in repair after the rebalance in the same session; rebalance given a session of its own
slice_grt_4,srh_slice,global route,26.9,0,4.4,0,,,2026-12-25,4e71c42,after repair; pipe pins 4.6 ps apart; top flops +5.4 ps SS and -10.5 ps FF from the pipes' flops
slice_final_3,srh_slice,final,43.5,0,12.7,0,0,52775.9,2026-12-25,4e71c42,sign-off: every design check passes; fails only levels and two stale pending rows; flat insertion 522.9 ps and skew 54.9 ps; flat hold -3.1 ps on the pipe's SRAM input
slice_final_3b,srh_slice,sign-off,43.5,0,12.7,0,0,52775.9,2026-12-26,4266240,whole sign-off again after the pipe's OPEN run; SIGNOFF OPEN srh_slice (28 passed; open: levels); recorded
pipe_eco_1,srh_pipe_eco,kit-update ECO,28.5,0,9.5,0,0,,2026-12-26,30faee0,updated kit; 189 hold cells added (0.70%); route clean in the first attempt; flow extraction figures; built before the last repair.tcl change
pipe_holdeco_1,srh_pipe,hold ECO,,,,,,,2026-12-26,76298e0,first hold ECO in the chain; unset_path_exceptions also dropped the SDC's hold exceptions (7842 false endpoints); stopped during routing
pipe_final_5,srh_pipe,final,39.6,0,0.3,0,0,5858.8,2026-12-26,76298e0,hold ECO in the chain (193 cells); inputs at zero hold margin; SIGNOFF PASS srh_pipe (28 passed); recorded
pipe_eco_2,srh_pipe_eco,kit-update ECO,28.1,0,4.0,0,0,5859.5,2026-12-26,aa1282f,8 of 27332 cells (0.03%); route 75 min at 4 threads; SIGNOFF PASS srh_pipe_eco (29 passed); recorded
slice_grt_5,srh_slice,global route,1.1,0,18.1,0,,,2026-12-26,4590944,rebuilt on the pipe with its hold ECO; RSZ-0064 hold not within margin everywhere; 3253 hold cells at the tree
slice_final_4,srh_slice,final,-18.6,-18.6,-2.8,0,0,52725.9,2026-12-26,4590944,"sign-off fails setup at u_pipe0/hdr_valid, hold on pipe 1's requests and one pipe input's slew (150.6 ps); flat hold -13.8 ps; insertion 516.1 ps; skew 68.7 ps; recorded"
slice_eco_2,srh_slice_eco,kit-update ECO,8.4,0,11.9,0,0,52730.3,2026-12-26,aa1282f,52 of 25430 cells (0.20%); flat under the updated kit setup +33.1 ps and hold +7.3 ps; SIGNOFF PASS srh_slice_eco (30 passed); recorded
release_pipe,srh_pipe,final,33.0,0,2.2,0,0,5857.8,2026-12-26,1906260,make signoff on a clean checkout; SIGNOFF PASS srh_pipe (28 passed); recorded; signoff run --release: SIGNOFF PASS (29 passed)
release_slice,srh_slice,final,38.4,0,5.6,0,0,52690.5,2026-12-26,1906260,"make signoff on a clean checkout; SIGNOFF PASS srh_slice (29 passed); recorded; flat setup +38.4 ps SS, hold +5.6 ps FF; insertion 533.2 ps; skew 82.4 ps; signoff run --release: SIGNOFF PASS (30 passed)"
release_pipe_eco,srh_pipe_eco,kit-update ECO,21.0,0,5.2,0,0,,2026-12-26,1906260,make signoff on a clean checkout; 1 of 27322 cells (0.00%); SIGNOFF PASS srh_pipe_eco (29 passed); recorded; signoff run --release: SIGNOFF PASS (30 passed)
release_slice_eco,srh_slice_eco,kit-update ECO,21.7,0,12.2,0,0,52694,2026-12-26,1906260,make signoff on a clean checkout; 35 of 25105 cells (0.14%); SIGNOFF FAIL srh_slice_eco (29 passed; failed: electrical): slew 443.7 ps at place8768/A and 438.6 ps at hold22726/Y against 320 ps; recorded
trial_slice_eco,srh_slice_eco,kit-update ECO,20.7,0,13.0,0,0,,2026-12-26,83150df,scratch copy of the release build with the ECO's second repair_design pass; 40 of 25105 cells (0.16%); SIGNOFF PASS srh_slice_eco (30 passed; lock not applicable); not recorded
release2_pipe,srh_pipe,final,33.0,0,2.2,0,0,5858,2026-12-26,251a29e,second release run (make signoff on a clean checkout of 8496680; again on the same build after the top's fix); SIGNOFF PASS srh_pipe (28 passed) in both invocations; recorded; signoff run --release: SIGNOFF PASS (29 passed)
release2_slice,srh_slice,final,49.6,0,8.2,0,0,52676,2026-12-26,251a29e,"second release run; top rebuilt by make top-gds after 251a29e; SIGNOFF FAIL srh_slice (28 passed; failed: electrical): slew 161.1 ps at u_pipe1/lst_list[284] against 150 ps; recorded; flat setup +50.0 ps SS, hold +8.2 ps FF; insertion 518.8 ps; skew 66.5 ps"
release2_pipe_eco,srh_pipe_eco,kit-update ECO,21.0,0,5.2,0,0,5858,2026-12-26,251a29e,second release run; 1 of 27322 cells (0.00%); SIGNOFF PASS srh_pipe_eco (29 passed) in both invocations; recorded; signoff run --release: SIGNOFF PASS (30 passed)
release2_slice_eco,srh_slice_eco,kit-update ECO,23.9,0,13.2,0,0,52681,2026-12-26,251a29e,second release run; 39 of 24950 cells added (0.16%); worst slew 135.6 ps; IR 0.59% VDD 1.52% VSS; SIGNOFF PASS srh_slice_eco (30 passed); recorded; signoff run --release: SIGNOFF PASS (31 passed)
trial_slice_repair,srh_slice,repair on extracted wires,50.1,0,8.3,0,0,52676,2026-12-27,3a0aef6,scratch copy of the second release run's routed top (5_route.odb) through route_repair.tcl and final.tcl; 2 pipe inputs buffered (161.1 and 142.9 ps); detailed route 0 markers in 43 min at 7 threads; signoff run --only electrical slack parasitics: all passed; worst slew 133.2 ps at u_pipe3/lst_list[51]; not recorded
release3_pipe,srh_pipe,final,33.0,0,2.2,0,0,5858,2026-12-27,3a0aef6,third release run (make signoff on a clean checkout of 3a0aef6); databases equal to the second run's byte for byte; SIGNOFF PASS srh_pipe (28 passed); recorded; signoff run --release: SIGNOFF PASS (29 passed)
release3_slice,srh_slice,final,30.2,0,-0.9,0,0,52686,2026-12-27,3a0aef6,"third release run; repair on extracted wires buffered 1 pipe input (149.5 ps); SIGNOFF FAIL srh_slice (28 passed; failed: slack): hold -0.9 ps at FF on the arbiter scan path slot_policy[26] to occupied[2]/SI; worst slew 140.1 ps; IR 1.52%; recorded; flat setup +44.5 ps SS, hold -0.9 ps FF; insertion 531.7 ps; skew 82.5 ps"
release3_pipe_eco,srh_pipe_eco,kit-update ECO,21.0,0,5.2,0,0,5858,2026-12-27,3a0aef6,third release run; 1 of 27322 cells (0.00%); SIGNOFF PASS srh_pipe_eco (29 passed); recorded; signoff run --release: SIGNOFF PASS (30 passed)
release3_slice_eco,srh_slice_eco,kit-update ECO,,,,,,,2026-12-27,3a0aef6,third release run; 50 of 25049 cells added before detailed routing; the router was killed by the out-of-memory killer while a scratch route of the top ran beside it; not built or signed off
trial_slice_hold,srh_slice,repair on extracted wires with hold,30.5,0,10.0,0,0,,2026-12-27,e51c7c8,scratch copy of the third release run's routed top (5_route.odb) through route_repair.tcl with hold repair and final.tcl; 9 hold buffers; detailed route 0 markers in 61 min at 4 threads; signoff run --only electrical slack parasitics: all passed but the stale pending row; not recorded
release4_pipe,srh_pipe,final,33.0,0,2.2,0,0,5858,2026-12-27,31d8758,fourth release run (make signoff on a clean checkout of 31d8758); SIGNOFF PASS srh_pipe (28 passed); recorded; signoff run --release: SIGNOFF PASS (29 passed)
release4_slice,srh_slice,final,44.8,0,14.9,0,0,52671,2026-12-27,31d8758,"fourth release run; detailed route 1 marker after its last iteration (peak 36.5 GB); repair on extracted wires: 1 pipe input buffer and 1 hold buffer (FF hold +4.9 to +14.9 ps in the session); route after the repair 0 markers; SIGNOFF PASS srh_slice (29 passed); signoff run --release: SIGNOFF PASS (30 passed); worst slew 140.4 ps; IR 0.64% VDD 1.52% VSS; recorded; flat setup +44.8 ps SS, hold +9.2 ps FF; insertion 496.5 ps; skew 45.9 ps; bus at M4 x 1.12 +121.0 ps"
release4_pipe_eco,srh_pipe_eco,kit-update ECO,21.0,0,5.2,0,0,5858,2026-12-27,31d8758,fourth release run; 1 of 27322 cells (0.00%); one DRT-1231 round in its detailed route; SIGNOFF PASS srh_pipe_eco (29 passed); recorded; signoff run --release: SIGNOFF PASS (30 passed)
release4_slice_eco,srh_slice_eco,kit-update ECO,24.7,0,14.6,0,0,52677,2026-12-27,31d8758,"fourth release run; 47 of 24907 cells changed (46 added, 1 resized; 0.19%); detailed route 0 markers at the first attempt (44 min, 6 threads); SIGNOFF PASS srh_slice_eco (30 passed); signoff run --release: SIGNOFF PASS (31 passed); worst slew 135.1 ps; IR 0.64% VDD 1.52% VSS; recorded; flat setup +24.7 ps SS, hold +10.0 ps FF; insertion 514.4 ps; skew 53.1 ps; hand-off model comparison misses only at the two resets (3067.4 ps on ring_rst_n)"
handoff_bounds,srh_slice_eco,hand-off models,,,,,,,2026-12-27,d063670,"models of d063670 written from the fourth release run's databases; model_compare PASS at every port, resets 20.4 ps pessimistic at SS (rst_n) and 25.4 ps at FF; with HANDOFF_BOUNDS=off FAIL, 3067.4 ps optimistic on ring_rst_n"
top_repeat_a,srh_slice,final,29.5,0,13.7,0,0,52756,2026-12-27,584130c,"build A of the top on the fourth run's pipe build; first detailed route 0 markers after 5 iterations (45 min, peak 21.5 GB); repair on extracted wires 1 pipe input buffer and 5 hold buffers; SIGNOFF PASS srh_slice (29 passed), recorded; IR 0.97% VDD 1.54% VSS; worst slew 139.7 ps; 25792 cells"
top_repeat_b,srh_slice,final,,,,0,0,52756,2026-12-27,584130c,"build B in a second clone; compare_builds.py: all 14 stages identical to build A (GDS differs only in header dates); first route peak 21.6 GB"
release5_pipe,srh_pipe,final,30.4,0,8.4,0,0,5885,2026-12-28,75ea93e,"release run of 75ea93e (REPLACE-C-SID under RFC 9800); hold ECO 191 cells, 0 markers; SIGNOFF PASS srh_pipe (27 passed), recorded; --release PASS (28 passed); synthesized 19856 cells, size PASS; floorplan_pipe FAIL at 53.07% utilization"
release5_slice,srh_slice,final,-6.7,-23.8,15.6,0,0,52649,2026-12-28,75ea93e,"release run of 75ea93e; first route 0 markers (22 min, peak 16.9 GB); repair on extracted wires 5 cells; SIGNOFF FAIL srh_slice: setup -6.7 ps at SS on hdrN_valid into the four pipes (pipe model at a 150 ps input slew; flat +8.6 ps); synthesized 6875 cells, size PASS"
release5_pipe_eco,srh_pipe_eco,kit-update ECO,19.3,0,8.9,0,0,,2026-12-28,75ea93e,"release run of 75ea93e; 13 of 27552 cells; SIGNOFF PASS srh_pipe_eco (29 passed), recorded; --release PASS (30 passed)"
release5_slice_eco,srh_slice_eco,kit-update ECO,-18.8,-73.0,11.2,0,0,,2026-12-28,75ea93e,"release run of 75ea93e; 35 of 24774 cells (30 added, 5 resized; peak 18.7 GB); SIGNOFF FAIL srh_slice_eco: setup -18.8 ps at SS on hdrN_valid, port skew 50.8 ps at FF at u_arbiter.g_queue[1].in_policy[0] (limit 50)"
release6_pipe,srh_pipe,hold ECO,,,,0,,,2026-12-28,220a665,"release run of 220a665; before the hold ECO setup +27.8 ps SS, hold +0.9 ps FF, 52.63% utilization; hold ECO 293 cells; detailed route stopped on DRT-1231 at u_ctrl.valid[5] SI and the retry could not find the cell (escaped name); run ended, nothing signed off"
scratch_pipe_eco_retry,srh_pipe,hold ECO,,,,0,188,,2026-12-28,220a665,"scratch copy of release6's routed pipe: a retry inside the same session found the pin but the second detailed route stalled at 188 markers for 64 iterations; the ECO now routes in its own session"
scratch_top_port_register,srh_slice,repair on extracted wires,,,,0,0,,2026-12-28,220a665,"scratch copy of release5's routed top with port_registers.tcl: u_arbiter.g_queue[1].in_policy[0] moved to clknet_leaf_53_clk_pin; route after repair 0 markers; extracted: +9.5 ps from the registers' mean at SS (was +35.4)"
scratch_pipe_eco_sessions,srh_pipe,hold ECO,,,,0,0,5866,2026-12-28,220a665,"scratch copy of release6's routed pipe with the hold ECO in repair and route sessions: attempt 0 stopped on DRT-1231 at u_ctrl.valid[5] SI, attempt 1 cleared 13 nets of 5 cells and ended with 0 markers; 293 cells added; 52.90% utilization; no hold cell on the hdr_valid stem"
release7_pipe,srh_pipe,final,27.3,0,-2.3,0,0,5866,2026-12-28,67bbefc,"release run of 67bbefc; hold ECO 293 cells, route retried once after DRT-1231 at u_ctrl.valid[5] SI, 0 markers; 52.90% utilization; SIGNOFF FAIL srh_pipe (27 passed): hold -2.3 ps at FF from tw_data[50] (ECO repaired input paths to 0 ps); synthesized 19856 cells, size PASS"
release7_slice,srh_slice,global route,32.0,0,-10.0,0,,,2026-12-28,67bbefc,"release run of 67bbefc; the global route's gate stopped the top: the repair (1270 hold buffers) left u_pipe1/hdr_valid at -9.95 ps of hold at FF, unable to delay the pin further within its 30 ps setup margin (pipe model: setup 85.0 ps SS, hold 104.9 ps FF)"
release7_pipe_eco,srh_pipe_eco,kit-update ECO,21.6,0,1.1,0,0,,2026-12-28,67bbefc,"release run of 67bbefc; 12 of 27350 cells changed (0.04%), no barred cell, 2 macros in place; SIGNOFF PASS srh_pipe_eco (29 passed); --release PASS (30 passed)"
scratch_6035f5d_pipe,srh_pipe,hold ECO,28.6,0,9.1,0,0,,2026-12-28,6035f5d,"copy of the run of 67bbefc's build with the pipe changes of 6035f5d; global route +28.6 ps setup SS, +9.1 ps hold FF; hold ECO 217 cells; route attempts stopped on DRT-1231 at 2, 1 and 1 new pins; a fourth attempt by hand routed to 0 markers; the top was not built on it"
release8_pipe,srh_pipe,final,28.4,0,3.5,0,0,5857,2026-12-28,ba38928,"release run of ba38928; hold ECO 205 cells, route stopped on DRT-1231 in four attempts and routed to 0 markers in the fifth; 52.8% utilization; SIGNOFF PASS srh_pipe (28 passed); --release PASS (29 passed); synthesized 19856 cells"
release8_slice,srh_slice,final,-3.1,-3.1,11.0,0,0,,2026-12-28,ba38928,"release run of ba38928; global-route gate passed (+27.3 ps hold SS, +19.6 ps FF); detailed route and the route after the repair 0 markers; SIGNOFF FAIL srh_slice (28 passed): setup -3.1 ps at SS, u_arbiter.g_queue[3].occupied[0] to u_store.u_policy.u_ram/addr_in[0]; the repair on extracted wires did not repair setup"
release8_pipe_eco,srh_pipe_eco,kit-update ECO,18.4,0,4.0,0,0,,2026-12-28,ba38928,"release run of ba38928; 3 of 27264 cells changed, no barred cell; SIGNOFF PASS srh_pipe_eco (29 passed); --release PASS (30 passed)"
release8_slice_eco,srh_slice_eco,kit-update ECO,18.3,0,9.5,0,0,,2026-12-28,ba38928,"release run of ba38928; 93 of 25286 cells changed (0.37%), no barred cell; SIGNOFF PASS srh_slice_eco (30 passed); --release PASS (31 passed); eco-checks passed (flat worst slack 7.6 ps); model_compare PASS"
scratch_098f486_slice,srh_slice,repair on extracted wires,31.6,0,10.2,0,0,,2026-12-29,098f486,"copy of the release run of ba38928's build from 5_2_route.odb, route_repair.tcl of 098f486: setup repair swapped one cell's threshold voltage, 11 of 25276 cells changed, route 0 markers at the first attempt; signoff (own --out, not recorded): slack PASS, setup +31.5 ps, hold +11.0 ps; levels and record failed because the copy held no pipe sign-off run"
signoff_fb9e2b8_slice,srh_slice,final,31.5,0,11.0,0,0,,2026-12-29,fb9e2b8,"make signoff of fb9e2b8 in the build of the release run of ba38928 (unchanged stages reused, top rebuilt from its clock tree, 4_cts.odb identical); repair on extracted wires: setup -3.1 to +31.6 ps at SS, 11 cells; SIGNOFF PASS srh_slice (29 passed); --release PASS (30 passed); make checks passed"
signoff_fb9e2b8_slice_eco,srh_slice_eco,kit-update ECO,18.3,0,9.5,0,0,,2026-12-29,fb9e2b8,"make signoff of fb9e2b8 as above; 92 of 25286 cells changed (0.36%); SIGNOFF PASS srh_slice_eco (30 passed); eco-checks and model_compare passed; pipe and pipe ECO sign-offs PASS with the figures of ba38928"
