run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),record
synthesis 1,ibc_engine,synthesis,+1 (estimate),,,,,11141.9,runs/synthesis.rst
synthesis 1,ibc_top,synthesis,+4 (estimate),,,,,1985.2,runs/synthesis.rst
synthesis 2,ibc_engine,synthesis,+5 (estimate),,,,,11079.3,runs/synthesis.rst
synthesis 2,ibc_top,synthesis,+5 (estimate),,,,,1974.7,runs/synthesis.rst
placement 1,ibc_engine,global placement (checks failed),+29.8,0.0,+3.9,0.099,,11981,runs/engine_placement_checks.rst
placement 2,ibc_engine,global placement (equivalence failed),+19.9,0.0,+3.6,0.099,,11896,runs/engine_placement_checks.rst
placement 3,ibc_engine,global placement (floorplan check and equivalence failed),+6.6,0.0,+2.2,0.099,,11907,runs/engine_placement_checks.rst
placement 4,ibc_engine,global placement (equivalence failed),+5.9,0.0,+0.6,0.099,,12248,runs/engine_placement_checks.rst
synthesis 3 (COARSE_W 16),ibc_engine,synthesis,,,,,,11344.0,runs/synthesis.rst
placement 5,ibc_engine,global placement (keep-out check failed),-144.2,-1070.7,+3.3,,,12273,runs/engine_placement_fixes.rst
placement 6,ibc_engine,detailed placement,-27.9,-159.2,+3.3,0.094,,12276,runs/engine_placement_fixes.rst
placement 7,ibc_engine,detailed placement,+5.0,0.0,+3.1,0.096,,12355,runs/engine_layout.rst
clock tree try 1,ibc_engine,clock tree (bank pins on the nearest tree net),+21.0,0.0,-57.8,,,,runs/engine_layout.rst
clock tree try 2,ibc_engine,clock tree (bank buffers within 50 um),-65.8,,-22.6,,,,runs/engine_layout.rst
clock tree try 3,ibc_engine,clock tree (one bank branch),+17.6,0.0,-24.3,,,,runs/engine_layout.rst
layout 8,ibc_engine,clock tree,+22.3,0.0,+2.5,,,12532,runs/engine_layout.rst
layout 8,ibc_engine,global route,+12.9,0.0,,15,,12565,runs/engine_layout.rst
layout 8,ibc_engine,GDS,+19.1,0.0,+8.8,15,0,12565,runs/engine_layout.rst
layout 8 sign-off timing,ibc_engine,GDS (sign-off slack),+26.1,0.0,+8.3,,0,12565,runs/engine_layout.rst
placement 0 (scratch views),ibc_top,detailed placement,-1111.1,-156167,,,,,runs/top_layout.rst
placement 2,ibc_top,detailed placement,-1094.0,-667439,,,,,runs/top_layout.rst
layout 5,ibc_top,global route (DRT-0073 on 1586 pins),,,,,,,runs/top_layout.rst
layout 7,ibc_top,global route (GRT-0116 in channel 4),0.0 (clock tree),,-82.0 (clock tree),2810 tracks,,,runs/top_layout.rst
layout 8,ibc_top,GDS,-17.4 (sign-off),-303 (sign-off),-136.7 (sign-off),80 tracks,0,198059,runs/top_layout.rst
layout 10 (trees per leaf),ibc_top,GDS,-123.5 (sign-off),-1933 (sign-off),-167.1 (sign-off),,0,,runs/top_layout.rst
layout 11 (hold repair share 60%),ibc_top,GDS,-108.1 (sign-off),-10450 (sign-off),-81.2 (sign-off),,0,198500,runs/top_layout.rst
layout 12 (spine repeaters every 65 um),ibc_top,GDS,-119.3 (sign-off),-56870 (sign-off),-119.8 (sign-off),,0,,runs/top_layout.rst
layout 14,ibc_top,GDS,-95.7 (sign-off),-5874 (sign-off),-20.0 (sign-off),189 tracks,0,198498,runs/top_layout.rst
signoff 4,ibc_engine,GDS (SIGNOFF PASS),+30.0,0.0,+8.3,0,0,24270,runs/engine_signoff.rst
layout 15,ibc_top,GDS,-26.7 (sign-off),-353 (sign-off),-45.7 FF (sign-off),103 tracks,0,,runs/top_clock_rows.rst
layout 16,ibc_top,global route (stopped: overflow),,,,7000 tracks,,,runs/top_clock_rows.rst
layout 17,ibc_top,GDS,-118.2 (sign-off),-29360 (sign-off),-44.0 FF (sign-off),,0,,runs/top_clock_rows.rst
layout 18,ibc_top,GDS,-440.6 (sign-off),-8855 (sign-off),-41.0 FF (sign-off),,0,,runs/top_clock_rows.rst
layout 19,ibc_top,GDS,-61.4 (sign-off),-4343 (sign-off),-34.5 FF (sign-off),3561 tracks (all with free tracks),0,198399,runs/top_clock_rows.rst
signoff 5 (final RTL),ibc_engine,GDS (SIGNOFF PASS),+30.0,0.0,+8.3,0,0,24270,runs/top_signoff.rst
signoff A,ibc_top,GDS (whole sign-off: gatesim and list faults),-61.4,-4343,-34.5 FF,0,48640 (54 M4.S.2 and 48586 V6.S.1-2-3 in 490 of 2450 windows),236714,runs/top_signoff.rst
signoff B,ibc_top,GDS (whole sign-off but DRC: open),-61.4,-4343,-34.5 FF,0,,236714,runs/top_signoff.rst
flat 1,ibc_top with ibc_engine,GDS (flat timing func SS / FF),-109.1,-50458,-34.6 FF,,,,runs/top_signoff.rst
grid 1,ibc_top,floorplan (drop with the engines only: 1.52% VDD 1.68% VSS),,,,,,,runs/top_power_grid.rst
grid layout 1,ibc_top,clock tree (stopped in cts_post.tcl on the current netlist),,,,,,,runs/top_power_grid.rst
grid layout 2,ibc_top,global route (stopped: overflow; old grid fails on that placement too),,,,3380 tracks,,,runs/top_power_grid.rst
grid route,ibc_top,GDS (run 19's clock tree with the new grid),-56.0 (sign-off),-4002 (sign-off),-24.4 FF (sign-off),3449 tracks (all with free tracks),0,,runs/top_power_grid.rst
signoff grid,ibc_top,GDS (power and IR: 1.62% VDD 1.68% VSS in both workloads),,,,,,,runs/top_power_grid.rst
clock try 1,ibc_top,clock tree (engine pin and row registers on one net; run 19 placement),,,,,,,runs/top_clock_tree.rst
clock try 2,ibc_top,clock tree (a root for each register group; bus names unmatched),-331.5,,+1.3,,,,runs/top_clock_tree.rst
clock try 3,ibc_top,clock tree (bus names matched),-226.3,,+10.2,,,,runs/top_clock_tree.rst
clock try 4,ibc_top,clock tree (north channel apart),-182.5,,+10.0,,,,runs/top_clock_tree.rst
clock try 5,ibc_top,clock tree (AXI tree balanced by the flow),-217.8,,+10.1,,,,runs/top_clock_tree.rst
clock 1,ibc_top,global route (stopped: overflow; top grid of 24c942b),-266.6 (clock tree),,,1360 edges short,,,runs/top_clock_tree.rst
clock try 6,ibc_top,global route (shared delay; clock nets on M5 to M7; clock 1 placement: stopped),-64.6 (clock tree),,+10.1 (clock tree),723 edges short,,,runs/top_clock_tree.rst
clock try 7,ibc_top,global route (run 19 tree on the same placement and grid: stopped),-95.7 (clock tree),,,259 edges short,,,runs/top_clock_tree.rst
clock try 8,ibc_top,global route (run 19 grid),-199.4,,+9.2,308 edges short,,,runs/top_clock_tree.rst
clock try 9,ibc_top,global route (channel roots amid their registers),-38.3,,-4.7,,,,runs/top_clock_tree.rst
clock try 10,ibc_top,global route (taps equalized at the tree step: stopped),-47.8 (clock tree),,,889 edges short,,,runs/top_clock_tree.rst
clock try 11,ibc_top,global route (groups trimmed on global routes),-75.7,,+4.3,356 edges short,,,runs/top_clock_tree.rst
clock try 12,ibc_top,global route (slew repair: 20684 buffers; stopped),-124.1 (clock tree),,,,,,runs/top_clock_tree.rst
clock 2,ibc_top,GDS (run 19 grid; port registers 102 ps off at SS by the router's timer),-165.0 (sign-off),-3478 (sign-off),-76.8 FF (sign-off),390 edges short,0,,runs/top_clock_tree.rst
clock 3,ibc_top,GDS (branch points off the gaps; 66 ps off at SS by the router's timer),-108.3 (global route),,+8.0 (global route),553 edges short,0,,runs/top_clock_tree.rst
clock try 13,ibc_top,global route (taps in the gaps; all leaves fenced: stopped),-32.3 (clock tree),,,379 edges short,,,runs/top_clock_tree.rst
clock try 14,ibc_top,global route (roots in the station fences: stopped),-30.3 (clock tree),,,365 edges short,,,runs/top_clock_tree.rst
clock 4,ibc_top,GDS (port registers 62 ps off at SS in sign-off; 150 over 47 ps; 6 pins over the slew limit),-78.2 (sign-off),-1289 (sign-off),-41.2 FF (sign-off),368 edges short,0,,runs/top_clock_tree.rst
clock try 15,ibc_top,global route (AXI tree in two groups: stopped),-32.1 (clock tree),,,584 edges short,,,runs/top_clock_tree.rst
clock 5,ibc_top,global route (engine views of 01:54; stopped: overflow),-235.7 (clock tree),,,1622 edges short,,,runs/top_clock_tree.rst
clock try 16,ibc_top,clock tree (engine pins delayed to the latest station group; clock 5 placement),-249.8,,+3.4,,,,runs/top_clock_tree.rst
clock 6,ibc_top,global route (current grid and engine views; stopped: overflow),-228.6 (clock tree),,,1395 edges short,,,runs/top_clock_tree.rst
signoff clock 4,ibc_top,GDS (slack clocks electrical; engine views of 01:54),-78.2,-1289,-41.2 FF,,,,runs/top_clock_tree.rst
signoff clock 4 old views,ibc_top,GDS (slack electrical on the engine views before 01:54),-78.7,-1250,-41.3 FF,,,,runs/top_clock_tree.rst
signoff clock 2,ibc_top,GDS (slack electrical),-165.0,-3478,-76.8 FF,,,,runs/top_clock_tree.rst
signoff clock 4 first,ibc_top,GDS (slack clocks electrical: stopped by hand when the engine views were rebuilt),,,,,,,runs/top_clock_tree.rst
drc diagnosis 1 (whole deck),ibc_engine,GDS of sign-off 5 (stopped after 50 min in the device rules),,,,,,,runs/engine_drc_pins.rst
drc diagnosis 2 (routing rules M1 to V9),ibc_engine,GDS of sign-off 5 (stopped after 75 min in the M3 rules),,,,,,,runs/engine_drc_pins.rst
drc diagnosis 3 (M4 rules),ibc_engine,GDS of the engine in the top's layout run 19,,,,,66 M4.S.2 at bank u_mem.g_full[3]; 1622 M4.S.3 to S.5,,runs/engine_drc_pins.rst
clock tree try 5 (default buffers),ibc_engine,clock tree (placement of sign-off 5),+16.3,0.0,+10.1,,,,runs/engine_drc_pins.rst
clock tree try 6 (LVT BUFx12f to x4f),ibc_engine,clock tree (placement of sign-off 5),+16.7,0.0,+10.0,,,,runs/engine_drc_pins.rst
clock tree try 7 (SLVT BUFx12f to x4f),ibc_engine,clock tree (placement of sign-off 5),+16.8,0.0,+10.0,,,,runs/engine_drc_pins.rst
clock tree try 8 (SLVT; M5 clock wire RC),ibc_engine,clock tree (placement of sign-off 5),+16.8,0.0,+10.0,,,,runs/engine_drc_pins.rst
clock tree try 9 (SLVT BUFx16f to x8; BUFx24 root),ibc_engine,clock tree (placement of sign-off 5),+16.7,0.0,+7.1,,,,runs/engine_drc_pins.rst
clock tree try 10 (LVT BUFx16f to x8; BUFx24 root),ibc_engine,clock tree (placement of sign-off 5),+15.8,0.0,+10.0,,,,runs/engine_drc_pins.rst
clock tree try 11 (SLVT; load ratio 0.8),ibc_engine,clock tree (placement of sign-off 5),+20.3,0.0,+10.0,,,,runs/engine_drc_pins.rst
clock tree try 12 (SLVT; clusters of 32),ibc_engine,clock tree (placement of sign-off 5),+16.6,0.0,+0.8,,,,runs/engine_drc_pins.rst
layout 9,ibc_engine,clock tree,+16.8,0.0,+10.0,,,12381,runs/engine_drc_pins.rst
layout 9,ibc_engine,global route,+13.3,0.0,,21,,12500,runs/engine_drc_pins.rst
layout 9,ibc_engine,GDS,+17.7,0.0,+9.2,21,0,12500,runs/engine_drc_pins.rst
signoff 6,ibc_engine,GDS of layout 9 (whole sign-off: all but record passed),+21.7,0.0,+9.3,0,0,24270,runs/engine_drc_pins.rst
drc diagnosis 4 (M4 rules),ibc_engine,GDS of layout 9,,,,,0 M4.S.2; 1814 M4.S.3 to S.5,,runs/engine_drc_pins.rst
layout 10 (setup margin 20 ps),ibc_engine,clock tree,+34.8,0.0,+10.0,,,12381,runs/engine_drc_pins.rst
layout 10 (setup margin 20 ps),ibc_engine,global route,+32.5,0.0,,18,,12501,runs/engine_drc_pins.rst
layout 10 (setup margin 20 ps),ibc_engine,GDS,+36.0,0.0,+9.9,18,0,12501,runs/engine_drc_pins.rst
signoff 7,ibc_engine,GDS of layout 10 (whole sign-off: all but record passed),+42.4,0.0,+9.7,0,0,24270,runs/engine_drc_pins.rst
layout 11 (canonical rebuild),ibc_engine,GDS (same DEF as layout 10),+36.0,0.0,+9.9,18,0,12501,runs/engine_drc_pins.rst
signoff 8 (recorded),ibc_engine,GDS (SIGNOFF PASS),+42.4,0.0,+9.7,0,0,24270,runs/engine_signoff.rst
drc diagnosis 5 (M4 V4 and M5 rules),ibc_engine,GDS of layout 11,,,,,0 M4.S.2; 1874 M4.S.3 to S.5; 58 V4; 440 M5.S.5,,runs/engine_drc_pins.rst
drc diagnosis 6 (M2 V3 V5 M6 V6 rules),ibc_engine,GDS of the engine in the top's layout run 19 and of layout 11,,,,,4 and 3 V5.M6.AUX.2; none in the other sections,,runs/engine_drc_pins.rst
close 1,ibc_top,global route (flow at 5e3601e; stopped: overflow),-270.7 (clock tree),,,1732 edges short,,,runs/top_clock_tree.rst
close 2,ibc_top,GDS (port buffers in the station fences; status stage 1 in channel 5),-38.8 (sign-off),-7792 (sign-off),-35.6 FF (sign-off),0 edges short,,,runs/top_clock_tree.rst
close tries 1 to 6,ibc_top,clock tree (close 2 placement; axi_clk split; HB cells for hold),+3.7,,+10.1,,,,runs/top_clock_tree.rst
close 3,ibc_top,GDS (axi_clk north tree and column chain; HB cells; port registers 74.0/62.1/56.5 ps off),-23.5 (sign-off),-2419 (sign-off),-23.2 FF (sign-off),0 edges short,,,runs/top_clock_tree.rst
close 4,ibc_top,GDS (clock trim on extracted wires at SS; port registers 36.7/49.7/56.2 ps off),-37.4 (sign-off),-4678 (sign-off),-10.5 SS (sign-off),0 edges short,,,runs/top_clock_tree.rst
close 5,ibc_top,GDS (clock trim at SS and FF; port registers 37.8/34.9/43.6 ps off),-40.0 (sign-off),-5619 (sign-off),-16.4 SS (sign-off),0 edges short,,,runs/top_clock_tree.rst
signoff close 5,ibc_top,GDS (clocks: every port skew item passed; port registers 38.6/34.5/43.3 ps off; only the pending row failed),,,,,,,runs/top_clock_tree.rst
close 6,ibc_top,GDS (final step of close 5 again; hold cells released chain by chain),+2.0 (sign-off),,-66.9 SS (sign-off),,,,runs/top_clock_tree.rst
close 7,ibc_top,GDS (hold cells released from register ends; 15 ps margin),-31.4 (sign-off),-1780 (sign-off),-17.5 FF (sign-off),0 edges short,,,runs/top_clock_tree.rst
close 8,ibc_top,GDS (final step of close 5 again; constraints read on extracted wires; 25 ps margin),-37.7 (sign-off),-2437 (sign-off),-16.4 SS (sign-off),0 edges short,,,runs/top_clock_tree.rst
top final,ibc_top,GDS (layout at 8f82469; whole sign-off but DRC),-36.8 (sign-off),-1979 (sign-off),-25.2 SS (sign-off),0 edges short,not run (close 3: pass),3442.9,runs/top_signoff.rst
clock 7,ibc_top,final report (engines' register arrival as target; RVT trees; trim stopped in round 2: west stations 17 ps late at SS and 9 ps early at FF),,,,,,,runs/top_clock_tree.rst
clock 8,ibc_top,final report (SLVT trees but the east stations; trim stopped in round 3: row 3 channel out of reach),,,,,,,runs/top_clock_tree.rst
clock 9,ibc_top,final report (RVT east channel and north trees; trim stopped in round 2: row 0 channel late with no chain),,,,,,,runs/top_clock_tree.rst
clock 9 trim,ibc_top,final report failed (clock trim: 1 group outside after 6 rounds; row 5 channel chain drove its feed wire),,,,,,,runs/top_clock_tree.rst
clock 10,ibc_top,final report (delay cells beside their root; trim stopped in round 2: row 0 channel late),,,,,,,runs/top_clock_tree.rst
clock 11,ibc_top,final report (trim stopped in round 4: row 1 channel at 1.06 of its allowance),,,,,,,runs/top_clock_tree.rst
clock 12,ibc_top,GDS (trim in place after 2 rounds; port registers 27.8/29.0/28.3 ps off; engines' registers 0.8/0.7/1.6 ps after the clk mean),-32.0 (OpenROAD),-1099 (OpenROAD),-9.6 FF (OpenROAD),0 edges short,0 (router),,runs/top_clock_tree.rst
signoff clock 12,ibc_top,GDS (clocks: every port skew item passed; port registers 27.3/28.6/28.1 ps off; only the pending row failed),,,,,,,runs/top_clock_tree.rst
eco 1,ibc_top,GDS (timing ECO on the routed database of release 1.0; 2 rounds of edits),+0.1 (sign-off),0 (sign-off),+0.2 SS (sign-off),0 edges short,not finished (stopped at 402 of 490 windows for the final layout),,runs/top_eco.rst
eco 2,ibc_top,GDS (clock rework and timing ECO; 2 rounds of edits; layout 63e5d42),+0.1 (sign-off),0 (sign-off),+0.3 FF (sign-off),0 edges short,0 outside the stock classes (490 windows at the default seed and 490 at seed 2),3603.1,runs/top_eco.rst
release 1.1,ibc_engine,sign-off with the release bars (clean make signoff at 7afb18d; SIGNOFF PASS),+42.4 (sign-off),0 (sign-off),+9.7 FF (sign-off),0 edges short,0 outside the stock classes (56 windows),4862.5,runs/release_1_1.rst
release 1.1,ibc_top,sign-off with the release bars (clean make signoff at 7afb18d; SIGNOFF PASS; flat timing and project checks pass),+0.1 (sign-off),0 (sign-off),+0.3 FF (sign-off),0 edges short,0 outside the stock classes (490 windows; seed 2 also 0),3603.1,runs/release_1_1.rst
eco1 try 1,ibc_top,timing ECO round 0 (stopped; cones as synthesized),-271.9 (stage tables),,-16.4 FF (stage tables),,0 (router),,runs/eco1.rst
eco1 try 2,ibc_top,timing ECO round 0 (stopped; repair at placement),-72.6 (stage tables),,-21.0 FF (stage tables),,,,runs/eco1.rst
eco1 try 3,ibc_top,timing ECO round 0 (stopped; new clock leaves),-109.6 (stage tables),,-2.3 FF (stage tables),,,,runs/eco1.rst
eco1 try 4,ibc_top,setup repair rounds (stopped; slew and setup repair after the route),-152.1 (in-session timer),,,,,,runs/eco1.rst
eco1 try 5,ibc_top,final report (failed: extraction refused the layout),+0.2 (stage tables),,+0.3 FF (stage tables),,3862 (router),,runs/eco1.rst
eco1 try 6,ibc_top,first route (stopped; padding of four sites),,,,,12006 (router),,runs/eco1.rst
eco1 try 7,ibc_top,timing ECO round 2 (stopped; repair margin 5 ps),-1.0 (stage tables),,+0.3 FF (stage tables),,0 (router),,runs/eco1.rst
eco1 try 8,ibc_top,GDS and sign-off (clocks failed: clock-pin slew 60.5 ps at TT),+0.6 (stage tables),,+0.3 FF (stage tables),,0 (router),,runs/eco1.rst
eco1,ibc_top,GDS and sign-off (SIGNOFF FAIL: clocks slew at TT 60.8 ps on 10 pins; record needs a row; 31 passed; commit eeabbec),+0.3 (sign-off),0 (sign-off),+0.3 FF (sign-off),0 edges short,0 outside the stock classes (490 windows),3715.8,runs/eco1.rst
eco1 try 9,ibc_top,GDS and sign-off checks of figures and clocks (clock-pin slew 56.8 ps at TT; faster flavour of one leaf driver; commit 792c47a),+0.35 (sign-off),0 (sign-off),+0.3 FF (sign-off),,0 (router),3715.8,runs/eco1.rst
release 1.2,ibc_engine,sign-off with the release bars (clean make signoff at 93c3695; SIGNOFF PASS),+42.4 (sign-off),0 (sign-off),+9.7 FF (sign-off),0 edges short,0 outside the stock classes (56 windows),4862.5,runs/release_1_2.rst
release 1.2,ibc_top,sign-off with the release bars (clean make signoff at 93c3695; SIGNOFF PASS; flat timing and project checks pass),+0.1 (sign-off),0 (sign-off),+0.3 FF (sign-off),0 edges short,0 outside the stock classes (490 windows; 5 draws cover 1361),3603.1,runs/release_1_2.rst
release 1.2,ibc_top_eco1,ECO 1 sign-off with the release bars (clean make signoff at 93c3695; SIGNOFF PASS; flat timing and project checks pass),+0.3 (sign-off),0 (sign-off),+0.3 FF (sign-off),0 edges short,0 outside the stock classes (490 windows),3715.8,runs/release_1_2.rst
eco1 drc seed 2,ibc_top_eco1,sign-off DRC alone with --seed 2 on the ECO top of the release 1.2 run (pass; two draws cover 779 windows),,,,,0 outside the stock classes (490 windows),,runs/release_1_2.rst
release 1.1 top shift,ibc_top,final-stage timing ECO of the release 1.1 top with scan_en freed in its own shift constraints (stopped: u_eng0/scan_en -37.6 ps hold FF; constraints moved to ECO 2's own file),+0.1 (router),,-37.6 FF (router),,,,runs/eco2.rst
eco2 run 1,ibc_top,ECO 2 GDS with the first reset patch and per-end hold cells on scan_en (87 ends; timing met after four rounds),+1.9 (router),,+0.6 FF (router),,,,runs/eco2.rst
eco2 run 4,ibc_top,ECO 2 GDS with root padding of scan_en and reused gates (sign-off equiv rtl gatesim fail: BLOCK_COUNT0 counts every cycle),+1.0 (router),,+3.4 FF (router),,,,runs/eco2.rst
eco2 run 5,ibc_top_eco2,ECO 2 GDS and sign-off (no gate reuse),+0.18 (sign-off),0 (sign-off),+3.4 FF (sign-off),,0 outside the stock classes (490 windows),3717.9,runs/eco2.rst
eco2 sign-off,ibc_top_eco2,ECO 2 sign-off of run 5 (SIGNOFF PASS 33 checks; flat timing and eco-checks pass),+0.18 (sign-off),0 (sign-off),+3.4 FF (sign-off),0 edges short,0 outside the stock classes (490 windows),3717.9,runs/eco2.rst
eco2 drc seed 2,ibc_top_eco2,sign-off DRC alone with --seed 2 on the ECO 2 top (pass; two draws cover 778 windows),,,,,0 outside the stock classes (490 windows),,runs/eco2.rst
release 1.3,ibc_engine,sign-off with the release bars (clean make signoff at 4d66fa4; SIGNOFF PASS with the lock compared),+42.4 (sign-off),0 (sign-off),+9.7 FF (sign-off),0 edges short,0 outside the stock classes (56 windows),4862.5,runs/release_1_3.rst
release 1.3,ibc_top,sign-off with the release bars (clean make signoff at 4d66fa4; SIGNOFF PASS with the lock compared; flat timing and project checks pass),+0.1 (sign-off),0 (sign-off),+0.3 FF (sign-off),0 edges short,0 outside the stock classes (490 windows),3603.1,runs/release_1_3.rst
release 1.3,ibc_top_eco1,ECO 1 sign-off with the release bars (clean make signoff at 4d66fa4; SIGNOFF PASS; flat timing and project checks pass),+0.3 (sign-off),0 (sign-off),+0.3 FF (sign-off),0 edges short,0 outside the stock classes (490 windows),3715.8,runs/release_1_3.rst
release 1.3,ibc_top_eco2,ECO 2 sign-off with the release bars (clean make signoff at 4d66fa4; SIGNOFF PASS; flat timing and project checks pass),+0.2 (sign-off),0 (sign-off),+3.4 FF (sign-off),0 edges short,0 outside the stock classes (490 windows; two draws cover 778),3717.9,runs/release_1_3.rst
