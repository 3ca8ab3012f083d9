run,rtl,die_um,stage,cells,flops,cell_area_um2,utilization,wns_core_clk_ns,tns_ns,hold_ns,overflow,drc,note
place_2010x1435,full RTL first landing,2010 x 1435,detailed placement,58424,7390,987322,0.622,-0.22,-5.41,-0.61,not routed,not routed,outline from the plan; utilization over target
place_2255x1610,full RTL second synthesis,2255 x 1610,detailed placement,64667,7233,975788,0.490,-0.22,-4.47,-0.57,not routed,not routed,outline from the measured area; floorplan check passes
place_rtl2,carrier pipeline stages shortened,2255 x 1610,detailed placement,66476,7479,,0.50,-0.19,-2.40,-0.56,not routed,not routed,after the stage 3/4/8/9 RTL changes
cts_2255x1610,second synthesis (before the pipeline stage fix),2255 x 1610,clock tree and repair,68486,7321,1081025,0.518,0.05,0.00,0.040,not routed,not routed,SRAM clocks fed ahead of their capture flops; core skew 0.72 ns estimated; func setup -1.93 ns on scan_in[0] under the old scan-port budget
grt_2255x1610,second synthesis (before the pipeline stage fix),2255 x 1610,global route (failed),68486,7321,1081025,0.518,,,,57817,not routed,GRT-0116 after 50 iterations; overflow over the inner macro rows
grt_routability,second synthesis (before the pipeline stage fix),2255 x 1610,global route (2 iterations),,,,,,,,35355,not routed,routability-driven global placement; 37315 without it
fp_track_east,carrier pipeline stages shortened,2255 x 1610,detailed placement,,,,0.50,-0.17,-2.12,-0.60,651 (quick route),not routed,track memory column against the east edge
cts_track_east,carrier pipeline stages shortened,2255 x 1610,clock tree and repair,68697,7479,1088057,0.520,0.056,0.00,0.040,not routed,not routed,far leaves moved; core skew 0.53 ns and insertion 2.81 ns estimated; all modes and corners met on placement parasitics
route_track_east,carrier pipeline stages shortened,2255 x 1610,clock tree and mode repair (4_4),,,,,+0.040,0.00,+0.054,not routed at the time of writing,not routed,placement parasitics; core_clk skew 0.850 and insertion 2.978 ns slow (estimate)
grt_track_east,carrier pipeline stages shortened,2255 x 1610,global route and repair,,,,0.53,-1.04,-34.69,-0.07,0,not routed,15% on every layer; clock skew grew on the routed parasitics (core 0.92 ns)
grt_clock_m45,carrier pipeline stages shortened,2255 x 1610,global route (before repair),,,,,-4.40,,-0.52,0,not routed,clock nets on Metal4 and Metal5; core skew 0.77 ns and lane skews under 0.35 ns
route_gains,pipelines register their loop gains,2255 x 1610,global route (running at the stop),,,,,+0.050,0.00,+0.057,171 after the first pass,not routed,clock nets on Metal4 and Metal5; placement parasitics at stage 4_4
route_track_east (detail),carrier pipeline stages shortened,2255 x 1610,detailed route (running at the stop),,,,0.53,-1.04 (global route),-34.7,-0.07,0,25 markers in iteration 8,first detailed route of the new floorplan
route_gains (global route),pipelines register their loop gains,2255 x 1610,global route and repair,70337,,1107809,0.527,-0.70,-5.57,-0.21,0 (10% held back),not routed,clock nets on Metal4 and Metal5; core skew 0.989 ns and latest 2.910 ns slow (estimate)
route_gains (detail),pipelines register their loop gains,2255 x 1610,detailed route (running at the stop),,,,0.527,-0.70 (global route),-5.57,-0.21,0,4 violations in iteration 23,eight threads
clock_macros,pipelines register their loop gains,2255 x 1610,global route and repair,,,,0.527,-0.56,-7.79,+0.04,0 (10% held back),not routed,clock buffers moved off wires that cross a macro; core skew 0.720 ns and latest 2.645 ns slow (estimate)
cts_v4,pipelines register their loop gains,2255 x 1610,global route and repair,,,,,-0.72,-8.97,+0.04,0 (10% held back),not routed,channel buffers at the macro ends: core skew 0.459 ns and latest 2.378 ns slow (estimate)
channel_mouths,pipelines register their loop gains,2255 x 1610,global route and repair,,,1866630,0.53,-0.19,-1.08,+0.04,0 (10% held back),not routed,placement blockages on the four inner macro corners; core skew 0.389 ns and latest 2.349 ns slow (estimate); 30/20/15% held back overflowed by 163
channel_mouths (sign-off),pipelines register their loop gains,2255 x 1610,final (sign-off),,,1112720,0.5286,-0.644,-48.8,-0.073,0,2 DRC markers; 77 open nets; 394 antenna nets,post-route repair ran; router 1 violation after eight passes at seven threads; SIGNOFF FAIL with 21 checks passing
eco_rounds,pipelines register their loop gains,2255 x 1610,final (sign-off),72972,7503,1135909,0.5351,-1.606,-37.1,-0.126,0,0 DRC markers; 0 opens; 0 antenna nets,clean clone through make signoff; two post-route repair rounds and antenna rounds; SIGNOFF OPEN with 25 checks passing (slack; clocks; electrical open)
wire_model,pipelines register their loop gains,2255 x 1610,final (sign-off),74291,,1161007,0.5422,-0.912,-22.3,-1.031 (shift),0,0 DRC markers; 0 opens; 0 antenna nets,clean clone; wire model correlated to extraction; lane registers in their channels; route fix stage; SIGNOFF FAIL with 25 checks passing (slack failed on shift hold; clocks and electrical open); lane skews and Gray buses pass
closure,carrier ka shift in stage 6 (1424772),2307.36 x 1648.08,final (sign-off),73566,7521,1153372,0.5141,-0.080,-0.08,-0.134,0,2 DRC markers; 0 router violations; 0 antenna nets,clean clone; 52% outline; core_clk tree top by the flow; scan legs balanced; window read-back multicycle; clock fanout stage; SIGNOFF FAIL with 24 checks passing (drc; slack; clocks failed against the old pending list; electrical open); partial re-run reads slack and electrical OPEN and clocks PASS
tree_repeaters,carrier ka shift in stage 6 (1424772),2307.36 x 1648.08,global route (after repair),,,1879266,0.51,-0.01,-0.01,-0.05,0,not routed,core_clk tree attempt 3 (e3dad5c; reverted in f91e910): repeaters on spine wires over 300 um; core_clk 3.282 ns insertion and 0.608 ns skew at global route against 2.714 and 0.432 ns for run release on the same placement; stopped at global route
release,carrier ka shift in stage 6 (1424772),2307.36 x 1648.08,final (sign-off),71739,7521,1121903,0.5056,0.135,0.00,0.027 (shift fast),0,0 DRC markers; 0 router violations; 0 antenna nets,clean clone (layout at a7a09d7; sign-off again at 9f63aa0 in a second clone); scan stitch by placement; fanout split in the tree stage; NWell bridges; setup repair by sizing; SIGNOFF PASS with 28 checks; core_clk tree 2.493/0.454 ns passes; utilization 50.56% misses the project bound of 51%
release2,carrier ka shift in stage 6 (1424772),2286.24 x 1632.96,final (sign-off),71810,7521,1124571,0.5159,0.170,0.00,0.003 (func fast),0,0 DRC markers; 0 router violations; 0 antenna nets,clean clone built from nothing (3b93bb8; from 5_7 at 0d700ef after the stage stopped on a top-level return); final outline 3733338 um2; 11 hold delay cells in 5_7; test-mode reset in the bench; SIGNOFF PASS with 28 checks and all seven project steps pass; utilization 51.59%
release3,carrier ka shift in stage 6 (1424772),2286.24 x 1632.96,final (sign-off),71776,7521,1124349,0.5158,0.206,0.00,0.032 (shift fast),0,0 DRC markers; 0 router violations; 0 antenna nets,clean clone built from nothing in one make at b42f13c (the inputs of release2); clock tree channel buffers named in a different order from release2 (handle order; fixed in 8567f5c) so routing differs from release2; 7 hold delay cells in 5_7; SIGNOFF PASS with 28 checks and all seven project steps pass; utilization 51.58%
release4,carrier ka shift in stage 6 (1424772),2286.24 x 1632.96,final (sign-off),71765,7521,1124228,0.5158,0.196,0.00,0.010 (func fast),0,0 DRC markers; 0 router violations; 0 antenna nets,clean clone built from nothing in one make at 8567f5c; database objects ordered by name in every stage; 8 hold delay cells in 5_7; SIGNOFF PASS with 28 checks and all seven project steps pass; utilization 51.58%
base5,carrier ka shift in stage 6 (1424772),2286.24 x 1632.96,final database (not signed off),71765,7521,1124228,0.5158,,,,0,,clean clone built from nothing at b013643 (the flow inputs of 8567f5c); databases from detailed placement to 6_final identical byte for byte to release4; GDS differs only in time stamps; stopped before its sign-off
eco1_trial,ECO 1 patch (8b9a7d4),2286.24 x 1632.96,ECO on release4 (partial sign-off),71767,7521,1124249,0.5158,0.196,0.00,0.010 (func fast),0,0 router violations; 0 antenna nets,ECO 1 on run release4 database: 2 gates added into fill; 8 nets rerouted; frozen 6 of 6; electrical; slack; routing; antenna; equiv and structure pass (first trial at c80f198 passed all but electrical and record)
release5,ECO 1 patch (8b9a7d4),2286.24 x 1632.96,final (sign-off) of release 1.2 and of ECO 1,71767,7521,1124249,0.5158,0.196,0.00,0.010 (func fast),0,0 DRC markers; 0 router violations; 0 antenna nets,clean clone at 8b9a7d4: release 1.2 rebuilt from nothing (byte for byte equal to release4 from detailed placement on) then ECO 1: 2 cells added; 8 nets rerouted; frozen 6 of 6; SIGNOFF PASS on both configurations (28 and 29 checks) and all seven project steps on both; make resumed once after its detailed route stage
release6,ECO 1 patch (8b9a7d4),2286.24 x 1632.96,final (sign-off) of release 1.2 and of ECO 1,71767,7521,1124249,0.5158,0.196,0.00,0.010 (func fast),0,0 DRC markers; 0 router violations; 0 antenna nets,second clean clone at 8b9a7d4 in one uninterrupted make signoff (00:19 to 04:18): SIGNOFF PASS on both configurations and all seven project steps on both; release 1.2 and ECO databases byte for byte equal to release5; figures equal but simulator wall time
release7,release 1.3 RTL with ECO 1 (977fe26 then 5369ff0),2286.24 x 1632.96,final (sign-off) of release 2.0,69113,7521,1123598,0.5156,0.130,0.00,0.032 (shift fast),0,0 DRC markers; 0 router violations; 0 antenna nets,clean clone at 977fe26: spares; shared ties; NWell row cut; first post-route repair stopped with EST-0104 after an SRAM clock feed move; make resumed from that stage at 5369ff0; SIGNOFF PASS (lock not applicable in that folder) and 9 of 9 own steps
release8,release 1.3 RTL with ECO 1 (5369ff0),2286.24 x 1632.96,final (sign-off) of release 2.0,69113,7521,1123598,0.5156,0.130,0.00,0.032 (shift fast),0,0 DRC markers; 0 router violations; 0 antenna nets,clean clone at 5369ff0 in one make signoff from nothing: SIGNOFF PASS (29 checks; lock passing) and 9 of 9 own steps; databases equal to run release7's; 1784 tie cells; 116 spare groups; no NWell bridge
release9,release 2.0 RTL (92a2645) and release 2.1 by eco/eco2.patch (3296bb3),2286.24 x 1632.96,final (sign-off) of release 2.0 and of ECO 2 (release 2.1),69113,7523,1123598,0.5156,0.130,0.00,0.033 (shift fast),0,0 DRC markers; 0 router violations; 0 antenna nets,clone laid at 92a2645 built release 2.0 from nothing (databases equal to release8 byte for byte) and was stopped before sign-off; moved to 3296bb3 where one make signoff reused those stages: SIGNOFF PASS on both configurations (lock passing; frozen: 0 cells added/removed/moved/resized and 75 nets rerouted); own steps 8 of 8 and 10 of 10; 13 spare cells rewired; only Metal1-Metal5 and Via1-Via4 differ
release10,release 2.2 RTL (f096015),2286.24 x 1632.96,stopped in global route,,,,,-1.87 (tree's repair),,,,not routed,clean clone: setup repair strung rebuffer chains of 46 and 39 cells on u_carrier_pipe1 theta_2 paths; 4fb48e1 takes such chains out; stopped
release11,release 2.2 RTL (4fb48e1),2286.24 x 1632.96,stopped in the first post-route repair round,,,,,-1.97 (global route); +0.11 (first post-route repair estimate),,-0.40 (flow constraints),0,4125 router violations after detailed route,clean clone: rebuffer chains taken out; north buffer channel detours at global route (lane_clk2 tree 2.56 ns; 113 hold buffers); first repair round left 4985 router violations after three passes; stopped
release12,release 2.2 RTL (e3e2815),2286.24 x 1632.96,stopped in detailed route,,,,,-3.19 (global route),,-0.39,0,not routed,clean clone: channel exits blocked; lane_clk3 tree 2.57 ns at global route; blockages reverted by 943f377
spread,release 2.2 RTL (e390027 scripts on release11's floorplan),2286.24 x 1632.96,global route (trial),,,,,-0.17 (global route after repair),-1.42,0.03,0,not routed,scratch folder from release11's 2_5_pdn: moved lane cells spread along the channel in 25 um columns at density 0.60; north channel at most 0.68 at placement (release11: 0.97); lane trees 0.96 to 1.08 ns; 6 extra router passes; its stages became run release13's
channel130,release 2.2 RTL (e390027 scripts with 130 um buffer channels),2286.24 x 1632.96,global route (trial),,,,,-0.16 (global route after repair),,0.03,0,not routed,scratch folder from release11's 2_1_floorplan: buffer channels widened from 100 to 130 um as well as spread; no better than spread at global route; floorplan kept
release13,release 2.2 RTL (e390027),2286.24 x 1632.96,final (sign-off) of release 2.2,69297,7530,1124275,0.5158,0.361 (func slow; shift recovery 0.272),0.00,0.034 (shift fast),0,0 DRC markers; 0 router violations; 0 antenna nets,clean clone at e390027 given trial spread's stages through global route (same files and thread counts); detailed route 0 violations in 17 minutes; SIGNOFF PASS (29 checks; lock passing) and 9 of 9 own steps; ID 4f430103 on scan return; pin outline and strap tables equal to release 2.0's
release13b,release 2.2 RTL (a0995e3),2286.24 x 1632.96,global route (rebuild check),,,,,-0.17 (global route after repair),-1.42,0.03,0,not routed,clean clone at a0995e3 built through global route from nothing: databases through 4_4_shift_repair equal to trial spread's byte for byte; global route equal in cells; places; nets and guides (bytes differ); netlist equal but for the clone path
