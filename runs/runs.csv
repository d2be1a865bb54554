run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,commit,note
tile-grid-01,rxbf_tile,power_grid,,,,,,,,uncommitted,strap symmetry check failed; pdngen offsets count to the strap centre
tile-gpl-01,rxbf_tile,global_place,,,,0.0998,,,,uncommitted,stitching stopped; placement had buffered scan_en before the SE check
tile-place-01,rxbf_tile,place,33.7,0,18.1,0.0998,,14578,2866.3,uncommitted,first placement; worst path tracker a1 decrement
tile-place-02,rxbf_tile,place,49.0,0,19.6,0.0986,,14996,2863.8,uncommitted,RTL with two-stage filter sum; 13395 synthesized cells
tile-route-01,rxbf_tile,final,28.6,0,9.0,0,0,16285,3028,uncommitted,first route to GDS at LINE_DEPTH 16; every layout check of sign-off passed; utilization 57.0%
tile-route-02,rxbf_tile,final,27.1,0,9.3,0,0,16095,3010,uncommitted,growth margin 15 to 10%; die 75.06 to 73.44 um; utilization 59.1%
tile-eco-01,rxbf_tile,eco,35.5,0,13.1,0,0,16305,3026,uncommitted,scratch run with the ECO setup margin forced to 35 ps to exercise the ECO round; sign-off routing drc lvs slack clocks clean
tile-route-03,rxbf_tile,final,51.2,0,9.6,0,0,19370,3677,uncommitted,LINE_DEPTH 24; die 80.46 um; utilization 60.0%; recorded sign-off run
top-place-01,rxbf_top,place,19.3,0,22.7,,,9642,1424.8,uncommitted,placed again on the routed tile's views; tile 80.46 um; die 361.26 x 386.64 um; ideal clocks
top-route-01,rxbf_top,final,79.8,0,13.3,0,0,14455,1857.7,uncommitted,tree builder's own clock tree; tile pin spread 25.7 ps SS and 12.9 ps FF; repair removed the ring_rst_n port buffer
top-route-02,rxbf_top,final,65.7,0,12.5,0,0,14587,1884.4,uncommitted,tile clock spines and register roots; tile pin spread 8.7 ps SS and 6.6 ps FF; sign-off setup +66.3 ps hold +11.9 ps
tile-signoff-01,rxbf_tile,signoff,56.8,0,9.1,0,0,18352,3647,b74fce2,whole sign-off PASS
top-route-03,rxbf_top,final,21.3,0,11.0,0,0,15515,1919.7,uncommitted,scan flops after the last tile; M5 straps 0.6 um; M8 straps 0.6 um; scan entries on M6-M7; tile pin spread 8.6 ps SS and 4.7 ps FF
top-signoff-01,rxbf_top,signoff,66.3,0,11.9,0,933,14571,1884,90e53c1,"whole sign-off FAIL: ir 2.69%, drc M6.W.2, equiv/rtl scan inputs"
top-signoff-02,rxbf_top,signoff,12.5,0,13.3,0,0,15515,1919.7,uncommitted,whole sign-off PASS on top-route-03; IR 1.72% VSS; no DRC rule beyond the stock ones
top-route-04,rxbf_top,final,32.2,0,10.1,0,0,14235,,uncommitted,bridge raises armed when the ARM returns; tile pin spread 17.2 ps SS and 12.1 ps FF (clock skew check failed)
top-route-05,rxbf_top,final,57.1,0,11.4,0,0,14412,1865.3,c6fd8a1,spine segments with double width and spacing; tile pin spread 10.2 ps SS and 5.7 ps FF; flat timing setup +29.8 ps
tile-signoff-02,rxbf_tile,signoff,56.8,0,9.1,0,0,18352,3647,c6fd8a1,whole sign-off PASS; same database as tile-signoff-01
top-signoff-03,rxbf_top,signoff,44.8,0,8.6,0,0,14412,1865.3,c6fd8a1,whole sign-off FAIL on record only: figures moved from top-route-03's
top-signoff-04,rxbf_top,signoff,44.8,0,8.6,0,0,14412,1865.3,c6fd8a1,whole sign-off PASS on top-route-05 with its figures recorded; IR 1.85% VSS
rebuild-01,both,signoff,44.8,0,8.6,0,0,,,692e2b4,make signoff from a clean clone: tile and top SIGNOFF PASS with the recorded figures; ten project checks pass; lock not applicable outside the project's folder
tile-signoff-03,rxbf_tile,signoff,56.8,0,9.1,0,0,18352,3647.3,de27b29,whole sign-off PASS of the rebuilt tile with the locked die-area goal
tile-release-01,rxbf_tile,signoff,56.8,0,9.1,0,0,18352,3647.3,de27b29,release run PASS and no bar failed; its planted fault was added during the run and committed in 3454d5a
top-release-01,rxbf_top,signoff,44.8,0,8.6,0,0,14412,1865.3,20548cb,release run PASS in a clone beside the project and no bar failed; no planted fault or dropped run yet
tile-signoff-04,rxbf_tile,signoff,56.8,0,9.1,0,0,18352,3647.3,1718035,release 1.0 rebuild: whole sign-off PASS; fault 1 of 1 caught
top-signoff-05,rxbf_top,signoff,44.8,0,8.6,0,0,14412,1865.3,1718035,release 1.0 rebuild: whole sign-off PASS; faults 7 of 7 caught; mutants 30/30 and 19/20
tile-release-02,rxbf_tile,signoff,56.8,0,9.1,0,0,18352,3647.3,1718035,release 1.0 rebuild: release run PASS
top-release-02,rxbf_top,signoff,44.8,0,8.6,0,0,14412,1865.3,1718035,release 1.0 rebuild: release run PASS; faults 7 of 7 caught
release-1.0,both,signoff,44.8,0,8.6,0,0,,,1718035,clean rebuild beside the project: make signoff and the release runs PASS at both levels; eleven checks and sixteen hand-off checks pass
tile-eco-01,rxbf_tile,eco,50.6,0,9.6,,0,18372,3649.8,uncommitted,release 1.1 ECO: the stage 3 flag flop joined the launch leaf of the worst setup path; flow setup 51.2 to 50.6 ps
tile-eco-02,rxbf_tile,eco,52.5,0,9.7,,0,18372,3649.8,1706287,"flag flops on the clock leaves with the most launch slack; 20 cells added, 0 hold buffers, 43 nets routed again"
tile-eco-signoff-01,rxbf_tile,signoff,57.6,0,9.2,0,0,18372,3649.8,uncommitted,"whole sign-off FAIL: parasitics, power and IR; the mute ANDs and their nets had unescaped brackets in their names"
tile-eco-signoff-02,rxbf_tile,signoff,57.6,0,9.2,0,0,18372,3649.8,3b8ecbf,whole sign-off PASS with plain names; figures recorded; mutants 29/30 and 20/20; faults 2 of 2
top-eco-record-01,rxbf_top,signoff,44.8,0,8.6,0,,14412,1865.3,3b8ecbf,partial run to record the ECO top's figures; power and IR could not run while the tile's run was writing its report
top-eco-record-02,rxbf_top,signoff,44.8,0,8.6,0,,14412,1865.3,3b8ecbf,"power, IR and levels PASS on the ECO tile's run; power recorded"
tile-signoff-05,rxbf_tile,signoff,56.8,0,9.1,0,0,18352,3647.3,3b8ecbf,release 1.1 rebuild: release 1.0 tile whole sign-off PASS
top-signoff-06,rxbf_top,signoff,44.8,0,8.6,0,0,14412,1865.3,3b8ecbf,release 1.1 rebuild: release 1.0 top whole sign-off PASS; faults 7 of 7
tile-eco-signoff-03,rxbf_tile,signoff,57.6,0,9.2,0,0,18372,3649.8,3b8ecbf,release 1.1 rebuild: ECO tile whole sign-off PASS; frozen 0 removed 0 moved; goals pass
top-eco-signoff-01,rxbf_top,signoff,44.8,0,8.6,0,0,14412,1865.3,3b8ecbf,release 1.1 rebuild: ECO top whole sign-off PASS; frozen unchanged; faults 7 of 7; mutants 30/30 and 19/20
tile-eco-release-01,rxbf_tile,signoff,57.6,0,9.2,0,0,18372,3649.8,3b8ecbf,release 1.1 rebuild: ECO tile release run PASS
top-eco-release-01,rxbf_top,signoff,44.8,0,8.6,0,0,14412,1865.3,3b8ecbf,release 1.1 rebuild: ECO top release run PASS; faults 7 of 7
release-1.1,both,signoff,44.8,0,8.6,0,0,,,3b8ecbf,clean rebuild beside the project: release 1.0 and the ECO PASS at both levels (whole and release); eleven checks pass on each tree; case comparison as planned fails (pending)
tile-g40-route-01,rxbf_tile,final,28.6,0,8.4,0,0,18425,3668.4,uncommitted,40 MS/s grade first pass at 781.25 ps; die fixed at 80.46 um; no SLVT; sign-off slack groups
tile-g40-signoff-01,rxbf_tile,signoff,28.1,0,8.7,0,0,18425,3668.4,uncommitted,"whole sign-off PASS on tile-g40-route-01 (recorded, not kept); 3.50 mW"
tile-g40-route-02,rxbf_tile,final,28.1,0,-26.8,0,0,18425,3668.4,uncommitted,clk inputs at a 10% minimum delay in func only; sign-off hold fails in shift at smp_data[37]
tile-g40-route-03,rxbf_tile,final,28.1,0,8.7,0,0,18425,3668.4,uncommitted,minimum input delay in both modes; same layout
tile-g40-route-04,rxbf_tile,final,20.2,0,8.7,0,0,18425,3668.4,uncommitted,"leakage recovery held on the worst path only: 3,369 cells to RVT"
tile-g40-signoff-02,rxbf_tile,signoff,20.2,0,8.7,0,0,18425,3668.4,uncommitted,whole sign-off PASS on tile-g40-route-04; 3.465 mW
tile-g40-route-05,rxbf_tile,final,28.1,0,8.7,0,0,18425,3668.4,de057c1,"leakage recovery held at 25 ps on every path through a swapped cell: 1,156 of 2,375 LVT cells to RVT"
tile-g40-signoff-03,rxbf_tile,signoff,28.1,0,8.7,0,0,18425,3668.4,de057c1,"whole sign-off: every check passed but record, run without --record; 3.468 mW"
top-g40-route-01,rxbf_top,global_route,-56.6,-308.8,10.0,,,,,uncommitted,first pass; scan entries and sample bus into the tiles miss
top-g40-route-02,rxbf_top,final,12.7,0,12.4,0,0,,,uncommitted,tile inputs without hold buffers; sign-off slack groups; flat -25.2 ps
top-g40-route-03,rxbf_top,final,5.0,0,6.3,0,0,,,uncommitted,north registers two clock buffers later; flat -31.7 ps
top-g40-route-04,rxbf_top,final,,,,0,0,,,uncommitted,north clock pins 40 ps sooner at FF; flat -32.1 ps
top-g40-route-05,rxbf_top,final,8.0,0,12.4,0,0,,,uncommitted,north clock 75 ps sooner; flat -24.9 ps
top-g40-route-06,rxbf_top,global_route,-30.2,,,,,,,uncommitted,top registers two buffers later; rst_n bound misses the global route floor
top-g40-route-07,rxbf_top,final,,,,0,0,,,uncommitted,north clock 110 ps sooner; flat -15.0 ps at the scan entries
top-g40-route-08,rxbf_top,global_route,-24.9,,,,,,,uncommitted,setup repaired to 45 ps; rst_n bound misses the global route floor
top-g40-route-09,rxbf_top,final,2.1,0,-0.4,0,0,,,uncommitted,register buffers and the core reset synchroniser by its pin; flat +3.4 / +4.2 ps
top-g40-route-10,rxbf_top,final,13.2,0,13.6,0,0,,,uncommitted,ECO margins 25 / 10 ps; flat +13.0 / +4.2 ps; tile clock pins 8.6 ps apart at FF
top-g40-route-11,rxbf_top,final,,,,0,0,,,uncommitted,register buffers at their loads; tile clock pins 8.3 ps apart at FF
top-g40-route-12,rxbf_top,final,12.5,0,12.6,0,0,15610,,de057c1,spine trim to 6 ps; tile clock pins 4.8 ps at FF; flat +12.6 / +3.9 ps; SLVT 0.3%
top-g40-signoff-01,rxbf_top,signoff,,,,0,,,,66d9311,clean rebuild: whole sign-off of top-g40-route-12 stopped after clocks failed (port registers 97 of 112 over 5% of the period); drc not reached
top-g40-route-13,rxbf_top,final,7.4,0,16.4,0,0,,,uncommitted,one trunk delay buffer; flat +8.3 / +0.5 ps; sign-off slew fails on the scan enable tree (38 pins)
top-g40-route-14,rxbf_top,eco,,,,0,0,,,uncommitted,ECO hold margin 15 ps; stopped at the ECO stage with hold 15.0 ps after the round
top-g40-route-15,rxbf_top,final,,,,0,0,,,uncommitted,ECO round repairs 2 ps beyond its margins; flat +8.1 / +3.5 ps; slew still fails
top-g40-route-16,rxbf_top,final,7.4,0,16.6,0,0,,,4bdcd12,"design rules counted and repaired with the scan ports free; slack, electrical and clocks pass; flat +8.3 / +3.5 ps"
tile-g40-signoff-04,rxbf_tile,signoff,28.1,0,8.7,0,0,18425,3668.4,66d9311,"clean rebuild, first clone: whole sign-off PASS (recorded)"
tile-g40-signoff-05,rxbf_tile,signoff,28.1,0,8.7,0,0,18425,3668.4,4bdcd12,"clean rebuild: whole sign-off PASS, recorded; 3.468 mW; IR 0.24%; mutants 29/30 and 20/20; faults 2 of 2"
top-g40-signoff-02,rxbf_top,signoff,7.4,0,16.6,0,0,16137,2014.6,4bdcd12,"clean rebuild: whole sign-off PASS, recorded; 65.29 mW; IR 1.65% / 2.15%; mutants 30/30 and 19/20; faults 7 of 7; checks 11 of 11 beside"
tile-g40-release-01,rxbf_tile,signoff,28.1,0,8.7,0,0,18425,3668.4,4bdcd12,clean rebuild: release run PASS
top-g40-release-01,rxbf_top,signoff,7.4,0,16.6,0,0,16137,2014.6,4bdcd12,clean rebuild: release run PASS; record 21 of 21; faults 7 of 7; hand-off checks 16 of 16 beside
release-1.2,both,signoff,7.4,0,8.7,0,0,,,4bdcd12,clean rebuild: 40 MS/s grade PASS at both levels (whole and release); eleven checks pass on its tree; releases 1.0 and 1.1 byte-identical to 3b8ecbf's build
tile-eco-power-01,rxbf_tile,signoff,,,,,,,,763f937,"release 1.1 tile, sign-off power alone (make eco-power-run, run before that target was committed): 3.103 mW, the baseline of the breakdown"
tile-lp-route-01,rxbf_tile,final,,,,0,0,,,uncommitted,release 1.1 RTL synthesized again with release 1.1's tree settings: 2.906 mW in sign-off's power
tile-lp-route-02,rxbf_tile,final,,,,0,0,,,uncommitted,"designed tree: BUFx4 to BUFx8, 64-sink clusters within 40 um, 55 ps leaves, 40 ps skew: 2.622 mW"
tile-lp-route-03,rxbf_tile,final,,,,0,0,,,uncommitted,tracker registers behind three clock gates each: 2.364 mW
tile-lp-route-04,rxbf_tile,final,,,,0,0,,,uncommitted,clock gates placed at the centres of their registers: 2.356 mW
tile-lp-route-05,rxbf_tile,final,,,,0,0,,,uncommitted,"leakage recovered above 40 ps of setup: 2.326 mW; rejected beside it: BUFx12f root 2.411 mW, ICGx4 driving registers directly (131 to 246 ps slew)"
tile-lp-route-06,rxbf_tile,final,38.1,0,10.1,0,0,18060,3576.4,2dd554f,"committed build: 1,187 of 2,061 LVT cells to RVT; hold buffers 3 clk inputs, 1,499 shift, 15 functional"
tile-lp-signoff-01,rxbf_tile,signoff,44.0,0,9.6,0,0,18060,3576.4,2dd554f,"whole sign-off in the project's folder PASS with --record (rows not kept; the clean rebuild recorded them); 2.326 mW; faults 2 of 2 after the make fix of 0d76c1f"
top-lp-route-01,rxbf_top,place,,,,,,,,uncommitted,top tree may take BUFx4 to BUFx8: top clock power 3.96 to 2.70 mW in a quick estimate; not routed to the end
top-lp-route-02,rxbf_top,final,,,,0,0,,,uncommitted,"flat full load 54.96 mW; flat +35.3 / +11.6 ps; clock_skew failed: tile clock pins 9.5 ps apart at FF"
top-lp-route-03,rxbf_top,final,47.2,0,9.6,0,0,,,2dd554f,"latest spines to LVT until 6 ps: tile clock pins 5.1 ps at FF; flat +38.1 / +9.6 ps; full load 54.21 mW; checks 11 of 11"
top-lp-signoff-01,rxbf_top,signoff,40.8,0,9.4,0,0,,1934.6,2dd554f,"partial sign-off in the project's folder, all groups but drc, mutants, gatesim, coverage, rtl, faults: 24 passed; 44.29 mW; IR 0.95% / 1.21%"
tile-lp-signoff-02,rxbf_tile,signoff,44.0,0,9.6,0,0,18060,3576.4,763f937,"clean rebuild: whole sign-off PASS, recorded; 2.326 mW (goal 2.79); IR 0.13% / 0.16%; mutants 29/30 and 20/20; faults 2 of 2"
top-lp-signoff-02,rxbf_top,signoff,40.8,0,9.4,0,0,16416,1934.6,763f937,"clean rebuild: whole sign-off PASS, recorded; 44.29 mW (goal 52.1); IR 0.95% / 1.21%; mutants 29/30 and 19/20 (new survivor 6, tracker seed bit); faults 7 of 7; checks 11 of 11 beside, full load 54.21 mW"
tile-lp-release-01,rxbf_tile,signoff,44.0,0,9.6,0,0,18060,3576.4,763f937,clean rebuild: release run PASS; record 16 of 16; faults 2 of 2
top-lp-release-01,rxbf_top,signoff,40.8,0,9.4,0,0,16416,1934.6,763f937,clean rebuild: release run PASS; record 21 of 21; faults 7 of 7; hand-off checks 16 of 16 beside
release-1.3,both,signoff,40.8,0,9.4,0,0,,,763f937,"clean rebuild: low-power build PASS at both levels (whole and release); eleven checks pass with full load 54.21 mW (at most 64.2); releases 1.0, 1.1 and 1.2 byte-identical to 3b8ecbf's and 4bdcd12's builds"
tile-spare-route-01,rxbf_tile,final,36.9,0,9.3,0,0,18409,3618.8,9641269,"36 spare groups of 16 cells fixed in the floorplan after the scan swap; 59.5%; hold buffers 3 clk inputs, 1,220 shift, 8 functional; 576 spares leak 0.6 uW"
top-spare-route-01,rxbf_top,final,54.3,0,11.1,0,0,14864,1852.1,9641269,"12 spare groups (north 3, south 4, crossings 5); repair buffers 10,472 to 8,760; tile clock pins 8.7 / 5.1 ps; flat +36.9 / +9.3 ps; full load 54.29 mW"
tile-spare-signoff-01,rxbf_tile,signoff,42.4,0,9.1,0,0,18409,3618.8,9641269,"whole sign-off in the project's folder PASS with --record; 2.341 mW (goal 2.37); IR 0.16% / 0.17%"
top-spare-signoff-01,rxbf_top,signoff,59.0,0,10.9,0,0,14864,1852.1,9641269,"whole sign-off in the project's folder PASS with --record; 44.30 mW (goal 45.1); checks 11 of 11 beside, full load 54.29 mW"
tile-metal-eco-01,rxbf_tile,eco,25.8,0,9.3,0,0,18409,3618.8,uncommitted,"fix cells taken in logic order: the last two gates in spare_5_0, 13 um from bsum_data[0]; +25.8 ps into it at SS, under the 30 ps floor; not kept"
tile-metal-eco-02,rxbf_tile,eco,36.9,0,9.3,0,0,18409,3618.8,c4b5db9,"the register's two gates take the nearest spares first: 19 spares of 3 groups, 40 nets routed again, no router or antenna violation; +47.3 ps into bsum_data[0]"
tile-metal-signoff-01,rxbf_tile,signoff,42.4,0,9.1,0,0,18409,3618.8,c4b5db9,"whole sign-off in the project's folder PASS with --record; frozen 17 of 17 with 0 cells changed; 2.348 mW; faults 4 of 4"
top-metal-signoff-01,rxbf_top,signoff,41.5,0,10.9,0,0,14864,1852.1,c4b5db9,"whole sign-off in the project's folder PASS with --record; frozen 8 of 8; 44.41 mW; setup +59.0 to +41.5 ps on the tiles' rst_n; 16 of 16 hand-off checks"
tile-spare-signoff-02,rxbf_tile,signoff,42.4,0,9.1,0,0,18409,3618.8,8db320f,"clean rebuild: whole sign-off PASS, recorded; 2.341 mW (goal 2.37); IR 0.16% / 0.17%; mutants 29/30 and 20/20; faults 2 of 2"
top-spare-signoff-02,rxbf_top,signoff,59.0,0,10.9,0,0,14864,1852.1,8db320f,"clean rebuild: whole sign-off PASS, recorded; 44.30 mW (goal 45.1); IR 0.86% / 1.25%; mutants 29/30 and 19/20; faults 7 of 7; checks 11 of 11 beside, full load 54.29 mW"
tile-spare-release-01,rxbf_tile,signoff,42.4,0,9.1,0,0,18409,3618.8,8db320f,clean rebuild: release run PASS; record 16 of 16; faults 2 of 2
top-spare-release-01,rxbf_top,signoff,59.0,0,10.9,0,0,14864,1852.1,8db320f,clean rebuild: release run PASS; record 21 of 21; faults 7 of 7; hand-off checks 16 of 16 beside
tile-metal-signoff-02,rxbf_tile,signoff,42.4,0,9.1,0,0,18409,3618.8,8db320f,"clean rebuild: whole sign-off PASS, recorded; frozen 17 of 17, 0 cells added, removed, moved or resized, 40 nets routed again; 2.348 mW; faults 4 of 4"
top-metal-signoff-02,rxbf_top,signoff,41.5,0,10.9,0,0,14864,1852.1,8db320f,"clean rebuild: whole sign-off PASS, recorded; frozen 8 of 8; 44.41 mW; IR 0.86% / 1.25%; faults 7 of 7; checks 11 of 11 beside, full load 54.45 mW"
tile-metal-release-01,rxbf_tile,signoff,42.4,0,9.1,0,0,18409,3618.8,8db320f,clean rebuild: release run PASS; record 16 of 16; faults 4 of 4
top-metal-release-01,rxbf_top,signoff,41.5,0,10.9,0,0,14864,1852.1,8db320f,clean rebuild: release run PASS; record 21 of 21; faults 7 of 7; hand-off checks 16 of 16 beside
release-1.4,both,signoff,42.4,0,9.1,0,0,,,8db320f,"clean rebuild: spare cells PASS at both levels (whole and release); eleven checks pass, full load 54.29 mW; releases 1.0 to 1.3 byte-identical to their own commits' builds"
release-1.5,both,signoff,41.5,0,9.1,0,0,,,8db320f,"clean rebuild: fix in metal PASS at both levels (whole and release) with 0 cells changed; eleven checks pass; case comparison 757 words by -1 in 15 cases; 13 of 13 tie-gate mutants caught"
tile-area-route-01,rxbf_tile,final,40.0,0,12.9,0,0,18391,3473.5,a86faf8,"synthesis for area with the xp cells let in, 78.30 um die: routed with no router violation (the xp trial route); 1,592 hold buffers, 1,555 of them on shift paths; partial sign-off +47.7 / +11.9 ps, 2.171 mW"
top-area-route-01,rxbf_top,final,39.2,0,11.4,0,0,,1706.1,a86faf8,"tile clock gate block moved 0.270 um off the taps; global route repair buffered 2,854 nets into and over the tiles against crosstalk (2,430 buffers); timing-driven placement kept 5,509 buffers"
top-area-route-02,rxbf_top,global_place,,,,,,,,uncommitted,"crosstalk cures turned off from the floorplan: global placement stopped, scan chain 0 no longer traced through a tile; moved to the global route stage"
top-area-route-03,rxbf_top,final,33.2,0,13.0,0,0,,1561.4,uncommitted,"no crosstalk cures from global routing on: that stage's repair buffered 1 net (6 buffers)"
top-area-route-04,rxbf_top,final,81.7,0,14.7,0,0,,1517.7,611b03f,"timing-driven placement keeps none of its buffers (PLACE_KEEP_REPAIRS = 0)"
tile-area-route-02,rxbf_tile,final,37.7,0,15.6,0,0,18130,3391.7,b201d43,"chains stitched again on the clock tree: shift-path hold buffers 1,548 (90.85 um2) to 124 (7.23 um2), no lockup latch"
tile-area-route-03,rxbf_tile,final,37.4,0,9.7,0,0,,3375.3,uncommitted,"no placement buffers kept (as at the top): 16.4 um2 less, hold at FF +15.6 to +9.7 ps; not kept"
top-area-route-05,rxbf_top,final,49.4,0,15.9,0,0,11277,1453.9,uncommitted,"north input registers clocked 110 ps early: clk-input hold buffers 379 to 44, functional 1,510 to 1,806 (column sample registers), 3.9 um2 less for 36 ps of setup; not kept"
top-area-route-06,rxbf_top,final,85.2,0,15.9,0,0,11326,1457.8,b201d43,"top's own flops ordered again on the tree: shift-path hold buffers 1,107 (74.20 um2) to 60 (3.75 um2)"
tile-area-route-04,rxbf_tile,final,40.1,0,9.6,0,0,18011,3380.2,uncommitted,"setup slack above 40 ps given to area after the tree (repair_timing -recover_power gave nothing): 11.5 um2 less, hold at FF +9.6 ps; with the ECO hold margin at 10 ps the round added 208 buffers back (3,392.3 um2), and the top's setup fell to +38.5 ps on the new views; not kept"
top-area-route-07,rxbf_top,final,55.8,0,16.0,0,0,11497,1469.9,uncommitted,"bands of 8.1 and 13.5 um (die 352.62 x 364.50 um): routed clean, 19 um2 more buffers and 19 ps less setup than at 10.8 and 16.2 um; not kept"
tile-area-route-05,rxbf_tile,final,37.7,0,15.6,0,0,18130,3391.7,2a18281,"ECO round keeps footprints (threshold-voltage swaps and hold buffers only): the same layout as tile-area-route-02; the build of release 2.0"
top-area-route-08,rxbf_top,final,74.8,0,16.1,0,0,11144,1451.1,cbfef78,"bands of 10.8 and 16.2 um (die 352.62 x 369.90 um); flat timing failed at +6.6 ps of hold, ring_in[2] into u_bridge.in_byte[2], which the top reads at +17.6 ps; an ECO hold margin of 15 ps found no miss to repair"
top-area-route-09,rxbf_top,final,66.6,0,12.4,0,0,,1440.1,9d0aa4a,"the bridge's input registers keep 12 ps more hold in the repairs: flat timing +37.7 / +12.4 ps"
top-area-route-10,rxbf_top,final,66.6,0,12.4,0,0,11035,1440.1,cf114b3,"the 16 nets that kept the scan_out ports' names after the stitching are renamed (sign-off's structure check failed on them: drivers that can fight); the same cells and timing as top-area-route-09; the build of release 2.0"
tile-area-signoff-01,rxbf_tile,signoff,47.4,0,15.0,0,0,18130,3391.7,cbfef78,"whole sign-off in the project's folder PASS with --record; 2.158 mW (goal 2.35); die 6,130.9 um2 (goal 6,131); cell area goal 3,440 um2; faults 3 of 3"
top-area-signoff-01,rxbf_top,signoff,75.5,0,11.7,0,0,11035,1440.1,cf114b3,"whole sign-off in the project's folder FAIL on levels alone: the tile's GDS had been merged again (same DEF, new date) after tile-area-signoff-01, so no tile run had judged it and the top's power counted its own cells only (6.04 mW); rows not kept; 29 other groups passed; checks 14 of 14 beside"
tile-area-signoff-02,rxbf_tile,signoff,47.4,0,15.0,0,0,18130,3391.7,c53c19d,"clean rebuild: whole sign-off PASS, recorded (the same rows as tile-area-signoff-01); 2.158 mW (goal 2.35); 3,391.7 um2 (goal 3,440); die 6,130.9 um2 (goal 6,131); IR 0.16% / 0.15%; mutants 29/30 and 20/20; faults 3 of 3"
top-area-signoff-02,rxbf_top,signoff,75.5,0,11.7,0,0,11035,1440.1,c53c19d,"clean rebuild: whole sign-off PASS, recorded; 40.56 mW (goal 44.5); 1,440.1 um2 (goal 1,665); die 130,434.1 um2 (goal 133,300); IR 1.06% / 1.02%; mutants 29/30 and 19/20; faults 7 of 7; checks 14 of 14 beside, flat +37.7 / +12.4 ps, full load 49.32 mW"
tile-area-release-01,rxbf_tile,signoff,47.4,0,15.0,0,0,18130,3391.7,c53c19d,clean rebuild: release run PASS; record 16 of 16; faults 3 of 3
top-area-release-01,rxbf_top,signoff,75.5,0,11.7,0,0,11035,1440.1,c53c19d,clean rebuild: release run PASS; record 21 of 21; faults 7 of 7; hand-off checks 16 of 16 beside
release-2.0,both,signoff,47.4,0,11.7,0,0,,,c53c19d,"clean rebuild: the area build PASS at both levels (whole and release) with the locked area, outline, power and margin goals; 14 checks pass on the shipped stage; releases 1.0 to 1.5 identical in content to their own commits' builds, GDS by layout"
tile-d16-route-01,rxbf_tile,final,38.1,0,13.6,0,0,15320,2779.9,82ccccb,"D16 at LINE_DEPTH 16 on the 71.28 um die: 2,195.9 um2 synthesized, 2,564.2 um2 after the scan swap, 60.9% with margin, so the side stayed; routed with no router violation, 58.7% of the core; the layout that ships"
top-d16-route-01,rxbf_top,final,61.5,0,9.2,0,0,11838,1481.4,uncommitted,"release 2.0's top settings on the D16 tiles: 1,872 hold buffers (119.9 um2), 1,271 of them padding at global routing for 2 ends that missed; over the 1,450 um2 goal"
top-d16-route-02,rxbf_top,final,58.6,0,15.7,0,0,11634,1469.3,uncommitted,"hold repair buffers only the ends that miss, at the tree and global route: the routed ECO round then padded 1,143 buffers for 4 ends"
top-d16-route-03,rxbf_top,final,58.6,0,10.2,0,0,10493,1403.5,uncommitted,"ends that miss only, in the ECO round too: 526 hold buffers; sign-off's hold +8.3 ps on a column link that the flow read at +10.2"
top-d16-route-04,rxbf_top,final,45.5,0,14.3,0,0,10546,1405.7,uncommitted,"hold margins 14 ps (flow) and 12 ps (ECO round): sign-off's hold +8.1 ps into u_tile_5/smp_data[3], whose clk pin sign-off reads 9 ps later than the flow"
top-d16-route-05,rxbf_top,final,90.1,0,14.4,0,0,10707,1416.9,82ccccb,"the tiles' clk pins take the bridge's 12 ps of extra hold uncertainty: sign-off's timing +95.1 / +15.1 ps, 735 hold buffers (53.5 um2) against release 2.0's 1,703 (111.3 um2); the layout that ships"
tile-d16-route-02,rxbf_tile,final,36.9,0,11.1,0,0,,,uncommitted,"trial outside the tree: clock tree buffers held to BUFx6f and BUFx8; free clk tree 66 to 51 buffers, tile power 2.0163 to 2.0008 mW, sign-off hold +13.5 to +10.5 ps; not kept"
tile-d16-signoff-01,rxbf_tile,signoff,45.4,0,13.5,0,0,15320,2779.9,82ccccb,"whole sign-off: every item passed but record, which had no row for the configuration yet"
tile-d16-signoff-02,rxbf_tile,signoff,45.4,0,13.5,0,0,15320,2779.9,82ccccb,"whole sign-off PASS, recorded; 2.016 mW (goal 2.16); 2,779.9 um2 (goal 2,860); die 5,080.8 um2 (goal 5,081); IR 0.14% / 0.13%; mutants 29/30 and 20/20; faults 3 of 3"
top-d16-signoff-01,rxbf_top,signoff,95.1,0,15.1,0,0,10707,1416.9,82ccccb,"whole sign-off PASS, recorded; 38.16 mW (goal 40.6); 1,416.9 um2 (goal 1,450); die 110,933 um2 (goal 112,300); IR 1.31% / 1.29%; mutants 29/30 and 19/20; faults 7 of 7; checks 14 of 14 beside, flat +38.1 / +10.3 ps, full load 46.15 mW, idle 4.1%"
tile-d16-signoff-03,rxbf_tile,signoff,45.4,0,13.5,0,0,15320,2779.9,98b971c,"clean rebuild: whole sign-off PASS, recorded (the same rows as tile-d16-signoff-02); 2.016 mW (goal 2.16); 2,779.9 um2 (goal 2,860); die 5,080.8 um2 (goal 5,081); IR 0.14% / 0.13%; mutants 29/30 and 20/20; faults 3 of 3"
top-d16-signoff-02,rxbf_top,signoff,95.1,0,15.1,0,0,10707,1416.9,98b971c,"clean rebuild: whole sign-off PASS, recorded (the same rows as top-d16-signoff-01); 38.16 mW (goal 40.6); 1,416.9 um2 (goal 1,450); die 110,933 um2 (goal 112,300); IR 1.31% / 1.29%; mutants 29/30 and 19/20; faults 7 of 7; checks 14 of 14 beside, flat +38.1 / +10.3 ps, full load 46.15 mW"
tile-d16-release-01,rxbf_tile,signoff,45.4,0,13.5,0,0,15320,2779.9,98b971c,clean rebuild: release run PASS; record 16 of 16; faults 3 of 3
top-d16-release-01,rxbf_top,signoff,95.1,0,15.1,0,0,10707,1416.9,98b971c,clean rebuild: release run PASS; record 21 of 21; faults 7 of 7; hand-off checks 16 of 16 beside
release-2.0-d16,both,signoff,45.4,0,13.5,0,0,,,98b971c,"clean rebuild: the D16 derivative PASS at both levels (whole and release) with the locked area, outline, power and margin goals; 14 checks pass on the shipped stage; hand-off checks 16 of 16; releases 1.0 to 2.0 identical in content to their own commits' builds, GDS by layout; after a restart emptied the build folder, 25 of 25 bad inputs caught on a rebuilt tree and the case checks passed at f4136f5"
top-area-route-11,rxbf_top,final,55.2,0,14.5,0,,,1531.7,uncommitted,"status count filter on the old counters (binary and Gray registers, three decoders); sign-off's placement and slack only"
top-d16-route-06,rxbf_top,final,81.4,0,11.7,0,,10911,1477.9,uncommitted,"as top-area-route-11; the filter added 96 flops (35.0 um2) and 169 bridge gates (16.5 um2) against the pre-fix D16 top"
top-area-route-12,rxbf_top,final,96.0,0,5.5,0,,11699,1496.4,uncommitted,"count kept in its Gray register alone, stepped through an adder; one decoder after the address mux; hold +5.5 ps into u_tile_8 at FF, under the 8 ps goal"
top-d16-route-07,rxbf_top,final,56.9,0,13.4,0,,10911,1462.9,uncommitted,"as top-area-route-12; the Gray step's adder loop is the worst path and the clock tree stage's repair could not close it (3,805 cells upsized)"
top-area-route-13,rxbf_top,final,101.7,0,11.3,0,,10653,1434.5,uncommitted,"as -12 with the D16 top's hold repair: buffers only where an end misses, tiles' clk pins padded 12 ps; functional hold buffers 1,517 (94.0 um2) to 378 and 246 in the ECO round (41.2 um2)"
top-area-route-14,rxbf_top,final,55.9,0,11.2,0,,10223,1429.1,00df8e3,"Gray step without an adder (parity flop) and the hold repair of -13; the layout that ships in release 2.1"
top-d16-route-08,rxbf_top,final,83.9,0,11.6,0,,10893,1457.1,00df8e3,"as top-area-route-14 on the D16 top; 7.1 um2 over the 1,450 um2 goal (filter and counters +19.0 um2, the rest +21.2 um2); the layout that ships"
tile-area-signoff-03,rxbf_tile,signoff,47.4,0,15.0,0,0,18130,3391.7,00df8e3,"whole sign-off PASS, recorded (the same rows as before); the tile of release 2.0 built again unchanged"
top-area-signoff-03,rxbf_top,signoff,55.9,0,11.2,0,0,10223,1429.1,00df8e3,"whole sign-off PASS, recorded; 40.54 mW (goal 44.5); 1,429.1 um2 (goal 1,665); IR 0.85% / 1.00%; mutants 28/30 and 19/20 (survivor 17 in the Gray step); faults 7 of 7; checks 15 of 15 beside, flat +37.7 / +12.8 ps, full load 49.29 mW, idle 4.0%; hand-off checks 16 of 16"
tile-d16-signoff-04,rxbf_tile,signoff,45.4,0,13.5,0,0,15320,2779.9,00df8e3,"whole sign-off PASS, recorded (the same rows as before); the D16 tile built again unchanged"
top-d16-signoff-03,rxbf_top,signoff,83.9,0,11.6,0,0,10893,1457.1,00df8e3,"whole sign-off OPEN on goals alone: 1,457.1 um2 against 1,450, listed in signoff/pending; recorded; 38.27 mW (goal 40.6); IR 1.26% / 1.51%; mutants 28/30 and 19/20; faults 7 of 7; checks 15 of 15 beside, flat +38.1 / +13.6 ps, full load 46.26 mW, idle 4.0%; hand-off checks 16 of 16"
tile-area-signoff-04,rxbf_tile,signoff,47.4,0,15.0,0,0,18130,3391.7,92e82f9,"clean clone, make signoff: whole sign-off PASS, record compared and passed; figures equal tile-area-signoff-03"
top-area-signoff-04,rxbf_top,signoff,55.9,0,11.2,0,0,10223,1429.1,92e82f9,"clean clone, make signoff: whole sign-off PASS, record compared and passed; figures equal top-area-signoff-03; checks 15 of 15 beside"
tile-d16-signoff-05,rxbf_tile,signoff,45.4,0,13.5,0,0,15320,2779.9,92e82f9,"clean clone, make signoff: whole sign-off PASS, record compared and passed; figures equal tile-d16-signoff-04"
top-d16-signoff-04,rxbf_top,signoff,83.9,0,11.6,0,0,10893,1457.1,92e82f9,"clean clone, make signoff: whole sign-off OPEN on goals alone (cell area 1,457.1 um2 against 1,450, in signoff/pending); figures equal top-d16-signoff-03; checks 15 of 15 beside"
tile-area-release-02,rxbf_tile,signoff,47.4,0,15.0,0,0,18130,3391.7,92e82f9,"clean clone: release run PASS; record 16 of 16; faults 3 of 3"
top-area-release-02,rxbf_top,signoff,55.9,0,11.2,0,0,10223,1429.1,92e82f9,"clean clone: release run PASS; record 21 of 21; faults 7 of 7; hand-off checks 16 of 16 after it, and 16 of 16 for the D16 derivative"
release-2.1,both,signoff,47.4,0,15.0,0,0,,,92e82f9,"clean clone, make signoff: release 2.1 PASS at both levels, whole and release; the D16 tile PASS and its top OPEN on its area goal; 15 checks pass at each top; hand-off checks 16 of 16 each; CI 27 of 27 in 775 s; then 26 of 26 bad inputs caught in each tree and the D16 case checks passed"
top-d16-route-09,rxbf_top,final,60.0,0,10.5,0,,10497,1447.3,56c77d3,"HB* cells kept for hold repair alone (grades/d16_top.cfg); setup repair 97.2 um2 against 132.4, electrical 254.4 against 233.8; 2.7 um2 under the 1,450 um2 goal; the layout that ships"
top-area-route-15,rxbf_top,final,65.7,0,4.2,0,,,1419.7,uncommitted,"release 2.1's top with the HB* setting of top-d16-route-09; hold +4.2 ps at FF, under the 8 ps goal, so not kept; sign-off's placement and slack only"
tile-d16-signoff-06,rxbf_tile,signoff,45.4,0,13.5,0,0,15320,2779.9,56c77d3,"working folder, make d16-signoff: whole sign-off PASS, record 16 of 16; tile built again, figures equal tile-d16-signoff-05"
top-d16-signoff-05,rxbf_top,signoff,60.0,0,10.5,0,0,10497,1447.3,56c77d3,"working folder, --record: every check passed but goals, which asked to remove the pending area row; checks 15 of 15 beside"
top-d16-signoff-06,rxbf_top,signoff,60.0,0,10.5,0,0,10497,1447.3,a466903,"working folder, pending row removed: whole sign-off PASS, record 21 of 21 compared and passed; faults 7 of 7"
