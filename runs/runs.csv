run,rtl,lanes,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,placement_overflow,grt_overflow,drc,cells,cell_area_um2,record
grid-1,scratch netlist,4,floorplan failed (pin width),,,,,,,,,floorplan-grid.rst
grid-2,scratch netlist,4,floorplan failed (macro overlap),,,,,,,,,floorplan-grid.rst
grid-3,scratch netlist,4,floorplan failed (grid channels),,,,,,,,,floorplan-grid.rst
grid-4,scratch netlist,4,place,-207.3,-284.7,2.8,0.100,,not routed,57396,9167.8,floorplan-grid.rst
grid-5,scratch netlist,4,place,37.6,0.0,-11.0,0.100,,not routed,57292,9141.5,floorplan-grid.rst
synth-4,d2c9521,4,synth,,,,,,,104161,15522.3,first-synthesis.rst
synth-3,d2c9521,3,synth,,,,,,,98431,14759.8,first-synthesis.rst
synth-5,d2c9521,5,synth,,,,,,,106589,16056.1,first-synthesis.rst
place-1,units before d2c9521,4,place,-32.8,-68.6,15.4,0.098,,not routed,117735,18270.1,first-placement.rst
place-2,units before d2c9521,4,place,-46.2,-508.6,15.8,0.099,,not routed,118501,18387.8,first-placement.rst
place-3,d2c9521,4,place,-20.3,-38.9,27.9,0.099,,not routed,118759,18392.5,first-placement.rst
place-4,d2c9521,4,place and timing repair,53.9,0.0,25.0,0.099,,not routed,118108,18281.1,first-placement.rst (used barred cells)
place-lanes3,d2c9521,3,place and timing repair,54.8,0.0,14.6,0.099,,not routed,110548,17376.1,first-synthesis.rst (used barred cells)
place-lanes5,d2c9521,5,place and timing repair,35.2,0.0,23.9,0.099,,not routed,120493,18808.5,first-synthesis.rst (used barred cells)
place-5,d2c9521,4,place and timing repair,35.5,0.0,12.7,0.099,,not routed,118001,18537.3,first-placement.rst (used barred cells)
cts-trial,d2c9521,4,clock tree (trial; outside make),39.1,0.0,9.1,0.099,,not routed,119609,18778.7,first-placement.rst (used barred cells)
place-6,d2c9521,4,place and timing repair,60.9,0.0,12.7,0.099,,not routed,118634,18782.6,first-placement.rst
place-lanes3b,d2c9521,3,place and timing repair,60.1,0.0,19.3,0.099,,not routed,110691,17418.7,first-synthesis.rst
place-lanes5b,d2c9521,5,place and timing repair,39.6,0.0,37.8,0.099,,not routed,120782,18998.7,first-synthesis.rst
cts-1,4baef3d,4,clock tree,43.9,0.0,6.5,,,not routed,127040,19504.3,clock-tree.rst (SRAM lead -160 to +36 ps)
cts-3,4baef3d,4,clock tree,23.9,0.0,6.7,,,not routed,127466,19589.0,clock-tree.rst
cts-4,a87a7d5,3,clock tree,-3.0,-3.0,7.4,,,not routed,124019,19258.1,clock-tree.rst
route-1,a87a7d5,3,"global route failed (GRT-0080, west pins at one point)",,,,,,,,,first-route.rst
route-2,a87a7d5,3,"detailed route, not closing",15.4,0.0,8.4,,1099,1263,125188,19328.9,first-route.rst (global-route figures)
route-3,a87a7d5,3,"global route, stopped on overflow",28.0,0.0,7.1,,347,not routed,,,first-route.rst
route-4,a87a7d5,3,"global route, stopped on overflow",15.3,0.0,8.2,,61,not routed,,,first-route.rst
route-5,a87a7d5,3,"global route, stopped on overflow",35.6,0.0,8.1,,39,not routed,,,first-route.rst
route-6,a87a7d5,3,"global route, stopped on overflow",33.3,0.0,7.2,,9,not routed,,,first-route.rst
route-7,a87a7d5,3,"global route, stopped on overflow",10.7,0.0,6.8,,6,not routed,,,first-route.rst
route-8,a87a7d5,3,"detailed route, not closing",15.4,0.0,3.1,,7,314,,,first-route.rst (global-route figures)
route-9,a87a7d5,3,"final, first sign-off run",17.7,0.0,7.9,,4,1,,,first-route.rst (global-route figures)
route-10,a87a7d5,3,final,9.5,0.0,-7.1,,7,0,,,first-route.rst (global-route figures)
route-11,a87a7d5,3,final,22.1,0.0,6.9,,6,0,132154,19966.2,first-route.rst (extracted after routing; global route +27.6 / +7.3)
cts-7,a87a7d5,3,clock tree,3.5,0.0,7.4,,,not routed,127719,19514.2,clock-tree.rst
clean-1,a87a7d5,3,"final, make finish from a clean checkout of 932895a",26.1,0.0,7.4,,5,0,131797,19901.7,first-route.rst (extracted after routing; hold at FF)
pd4,a87a7d5,3,"final, new power grid",40.0,0.0,6.0,,10,0,131607,19902.7,power-grid.rst (extracted after routing; hold at FF)
pd5,a87a7d5,3,"final, new power grid and SRAM lead retries",11.4,0.0,11.8,,3,0,135596,20086.9,power-grid.rst (extracted after routing; hold at FF)
clean-2,a87a7d5,3,"final, make signoff from a clean checkout of 6833142",11.4,0.0,11.8,,3,0,135596,20086.9,signoff-clean-2.rst (flow report after routing; sign-off setup +15.0 / hold +11.3)
grt-1,a87a7d5,3,"global route from clean-2's clock tree",24.5,0.0,5.0,,3,not routed,,,global-route-overflow.rst
grt-2,a87a7d5,3,"global route, stopped on overflow (reserve over the band)",18.7,0.0,2.1,,33,not routed,,,global-route-overflow.rst
grt-3,a87a7d5,3,"global route (M2 reserve 12%)",22.4,0.0,7.6,,5,not routed,,,global-route-overflow.rst
grt-4,a87a7d5,3,"global route (M4 to M7 reserve 0%)",19.9,0.0,5.5,,2,not routed,,,global-route-overflow.rst
grt-5,a87a7d5,3,"global route, placer aimed at 90% of routing capacity",29.8,0.0,4.8,,1,not routed,,,global-route-overflow.rst (first route 0)
grt-6,a87a7d5,3,"global route (grt-5 and a reserve under the notch)",25.0,0.0,7.2,,6,not routed,,,global-route-overflow.rst
route-12,a87a7d5,3,"detailed route of grt-5",21.8,0.0,6.9,,1,0,132603,19955.7,global-route-overflow.rst (flow report after routing; hold at FF)
closure-1,748e361,3,"final, post-freeze RTL on the fixed outline, output buffers beside their pins",26.4,0.0,12.1,,1,0,146334,21478.6,throughput.rst and signoff-closure.rst (flow report after routing; hold at FF)
closure-2,748e361,3,"final, make signoff from a clean checkout of fd1f89c (clean-5)",34.3,0.0,12.2,,2,0,146402,21499.5,signoff-closure.rst (flow report after routing; sign-off setup +46.5 / hold +11.6)
closure-3,748e361,3,"final, make signoff from a clean checkout of b53c065 (clean-6), same DEF as an in-place build",34.3,0.0,12.2,,2,0,146402,21499.5,signoff-closure.rst (flow report after routing; sign-off setup +46.5 / hold +11.6)
scan-order-1,748e361,3,"final, chains ordered by the clock tree after CTS (in-place build from the tree stage on)",19.8,0.0,11.7,,1,0,130609,20275.9,area-power-recovery.rst (flow report after routing; hold at FF; no sign-off run)
rtl-1,3c9446f,3,"final, parser change and chains by the tree, from synthesis (netlist differs from synthesis at the chain ends)",31.2,0.0,12.6,,1,,128809,20002.5,area-power-recovery.rst (flow report after routing; hold at FF)
spare-1,3c9446f,3,"final, rtl-1 with spare cells and the notch-corner blockage, from the floorplan (netlist differs from synthesis at the chain ends)",24.3,0.0,12.2,,6,,130523,20131.3,area-power-recovery.rst (flow report after routing; hold at FF)
spare-2,3c9446f,3,"final, spare-1 with delay cells for hold repair (netlist differs from synthesis at the chain ends)",23.6,0.0,12.2,,4,,129352,20044.3,area-power-recovery.rst (flow report after routing; hold at FF)
spare-3,3c9446f,3,"final, spare-2 with no spares low in the spine, not kept (netlist differs from synthesis at the chain ends)",32.4,0.0,12.0,,5,,130528,20152.0,area-power-recovery.rst (flow report after routing; hold at FF)
fix-1,3c9446f,3,"final, spare-2 with the chain ends fixed, from the tree stage",27.6,0.0,12.2,,4,0,129289,20058.5,area-power-recovery.rst (flow report after routing; hold at FF; equivalent to synthesis gate to gate)
clean-7,3c9446f,3,"final, make signoff from a clean checkout of 2fd22f3 (fix-1's layout again), stopped after electrical failed at three APB ports",27.6,0.0,12.2,,4,0,129289,20058.5,area-power-recovery.rst (flow report after routing; 18 checks passed and electrical failed when stopped)
fix-2,3c9446f,3,"final, fix-1 with the port inverters kept, from the tree stage",32.3,0.0,12.1,,5,0,129493,20049.6,area-power-recovery.rst (flow report after routing; hold at FF; equivalent to synthesis gate to gate)
clean-8,3c9446f,3,"final, make signoff from a clean checkout of 663677d (release 1.1), fix-2's layout again",32.3,0.0,12.1,,5,0,129493,20049.6,area-power-recovery.rst (flow report after routing; sign-off setup +36.6 / hold +12.0; SIGNOFF OPEN with the three throughput goals)
eco-case-1,3c9446f,3,"final, ECO route of a stand-in edit on release 1.1 (20 nets cut near spare group 68), every other wire held",32.3,0.0,12.1,,,0,129493,20049.6,eco-route.rst (flow report of the ECO database; hold at FF; sign-off frozen and routing passed)
eco-case-2,3c9446f,3,"final, eco-case-1 with spare_g068_or2x2_0 wired into spare_g068_and2x2_0 (22 nets), every other wire held",32.3,0.0,12.1,,,0,129493,20049.6,eco-route.rst (flow report of the ECO database; hold at FF; sign-off frozen and routing passed)
eco-1,release 1.2 patch,3,"ECO edit on release 1.1's final database, comparator inputs moved onto spare group 72 (19 nets); stopped by the wire check: five changed nets had M5 wires",,,,,,,129493,20049.6,retry-limit-eco.rst
eco-2,release 1.2 patch,3,"final, ECO edit re-driving the first inverter after each limit register from spare group 68, ID bits through group 82 (18 nets), routed on M2 to M4 with every other net held",32.3,0.0,12.1,,,0,129493,20049.6,retry-limit-eco.rst (flow report of the ECO database; hold at FF; two nets lose M5 wires and V4 vias)
clean-9,3c9446f + release 1.2 patch,3,"final, make signoff from a clean checkout of f64913c: release 1.1 rebuilt and the ECO applied; release 1.2 sign-off killed for memory and run again by hand (clean-9-eco)",32.3,0.0,12.1,,5,0,129493,20049.6,"retry-limit-eco.rst (sign-off: bam and bam-eco SIGNOFF OPEN with the three throughput goals; setup +36.6, hold +12.0 / +12.0 ps)"
clean-10,3c9446f + release 1.2 patch,3,"stopped, make signoff from a clean checkout of ba0a2dc (sign-offs in turn): release 1.1's sign-off crashed in drc for lack of disk space, which our DRC seed probes had taken for a few minutes; stopped in release 1.2's sign-off",,,,,,,129493,20049.6,retry-limit-eco.rst
drc-17,release 1.2 patch,3,"signoff run signoff/bam_eco.toml --only drc --seed 17 -j 1 on clean-10's ECO database: 6 of the 11 windows that the changed nets cross",,,,,,0,129493,20049.6,retry-limit-eco.rst (drc 3 of 3 in 7975 s)
drc-29,release 1.2 patch,3,"signoff run signoff/bam_eco.toml --only drc --seed 29 -j 1 on clean-10's ECO database: 5 of the 11 windows that the changed nets cross",,,,,,0,129493,20049.6,retry-limit-eco.rst (drc 3 of 3 in 7676 s)
clean-11,3c9446f + release 1.2 patch,3,"final, make signoff from a clean checkout of be15060 (release 1.2): release 1.1 rebuilt and the ECO applied, both sign-offs in turn, then every own check; exit 0 in 3 h 42 min; both final DEFs equal clean-9's",32.3,0.0,12.1,,5,0,129493,20049.6,"retry-limit-eco.rst (sign-off: bam SIGNOFF OPEN 29 passed, bam-eco SIGNOFF OPEN 30 passed, the three throughput goals open; figures in runs/signoff.csv equal clean-9's)"
fp-3,d3fb931 (release 1.2's sources),3,"global route, flow probe of the fourth lane at six threads: the three-lane baseline",20.0,0.0,10.1,,0,,130714,20190.5,record-rate.rst
fp-4,d3fb931 (release 1.2's sources),4,"global route, the same at four lanes: 9 tracks on M6 over bank 6, bank slices pulled out of their channels",4.6,0.0,10.9,,9,,136481,20991.0,record-rate.rst
pv-1,2ce372b (with the third bitmap register),4,"final, make finish at eight threads with the channel floors; its sign-off ran as a preview",15.1,0.0,11.6,,4,0,154677,23719.2,record-rate.rst
r20-1,8d39f8b,4,"final, make finish at seven threads (the release commit's layout); global route 15 tracks one a gcell edge above banks 4 to 7, detailed route 0 violations; views committed from it",31.7,0.0,11.9,,15,0,154034,23484.2,record-rate.rst
clean-12,8d39f8b,4,"stopped, make signoff from a clean checkout of 4ee5a20 at seven threads: final DEF equal to r20-1's; sign-off failed electrical (port_buffers, 15 APB write-data inputs) with every check that had ended passing, then stopped",31.7,0.0,11.9,,15,0,154034,23484.2,record-rate.rst
r20-2,8d39f8b,4,"final, r20-1 rebuilt from the clock tree on with a buffer at each input whose net had none (18 APB write-data and 3 scan inputs at the tree); views committed from it",28.2,0.0,11.4,,11,0,154091,23470.5,record-rate.rst
r20-3,8d39f8b,4,"final, r20-2's flow with the input buffers inserted before the output buffers' move, rebuilt from the tree on at seven threads; every own check passes (floorplan, scan shift of 16 chains, four-state, LEF, timing models at SS and FF, and their failing cases); views committed from it; no whole sign-off yet",5.6,0.0,12.9,,11,0,152389,23324.0,record-rate.rst
r20-2s,8d39f8b,4,"stopped, make signoff on r20-2's build folder (whole sign-off and own checks); not ended, no result used",,,,,,,154091,23470.5,record-rate.rst
r20-3s,8d39f8b,4,"signoff run --only slack,electrical,clocks on r20-3: slack 36 of 36, electrical 13 of 13, clocks not ended",9.5,0.0,12.3,,11,0,152389,23324.0,record-rate.rst
fx2-1,6b4ec2a (hand-back clears in any order only),4,"final, trial layout of the clear change at six threads; scan order first stopped at chain 8 (a CKINVDCx16 on the chain, mended in 510cc22)",13.0,0.0,11.9,,18,0,157684,23719.0,one-parity-clears.rst
rel28,d8e3fae,4,"stopped at global route, 21 tracks over the gate of 20",-7.2,-9.2,11.2,,21,,158356,23804.6,mends-layout.rst
rel29,7dbbdd7,4,"final, gate raised to 40 after 31 tracks; timing model check failed at SS and FF (port buffers 12 and 29 um from rty_data[0] and txr_valid)",16.8,0.0,2.1,,31,0,159548,24085.5,mends-layout.rst
rel30,7dbbdd7,4,"final, port buffers at their pins and firm; views committed from it (394d5f9); floorplan, scan shift, four-state, LEF and SS model checks pass, FF model check fails at txr_valid by 0.6 ps over its tolerance",12.0,0.0,12.7,,27,0,160896,24099.7,mends-layout.rst
clean-13,7dbbdd7,4,"stopped, make signoff from a clean checkout of 394d5f9 at seven threads: layout rebuilt from synthesis, rebuilt 7 of 7, every check ended passed until we stopped it for the mutant fix (mutants would have failed, 23 of 30 in CI)",,,,,27,0,160896,24099.7,mends-layout.rst
clean-14,7dbbdd7,4,"final, make signoff from a clean checkout of ba9093c reusing clean-13's layout stages by content: SIGNOFF PASS, 30 passed; own checks pass but the timing model check at FF (txr_valid hold, 3.6 ps against 3.0); exit 2; 2 h 56 min",7.2,0.0,12.2,,27,0,160896,24099.7,mends-layout.rst
clean-15,7dbbdd7,4,"final, make signoff from a clean checkout of 8bb8ce5 (timing models written with every input timed alone) reusing clean-13's layout stages by content: SIGNOFF PASS, 30 passed; every own check passes, timing models at SS and FF included; exit 0; 2 h 39 min",7.2,0.0,12.2,,27,0,160896,24099.7,mends-layout.rst
rel32,uncommitted,4,"final, the parked stage alone (no marks); own-agreement frames still above 180, superseded",4.5,0.0,12.1,,18,0,160476,24129.9,own-agreement-records.rst
rel32b,688253e,4,"stopped at global route, setup -26.6 ps past the 20 ps floor on the lookup queue to collector spill path",-26.6,,,,,,,,own-agreement-records.rst
rel32c,3d27a0f,4,"stopped at global route, 41 tracks of overflow past the gate of 40 (setup +6.8 ps there)",6.8,0.0,10.9,,41,,,,own-agreement-records.rst
rel32d,3d27a0f,4,"final with the gate at 50; timing model check failed at SS on scan_out[0] (63 ps), port inverter 120 um from its pin",12.5,0.0,11.8,,41,0,163416,24408.8,own-agreement-records.rst
rel32e,3d27a0f,4,"final, port inverters at their pins (aec54e0); views committed from it (3951cd8); LEF, SS and FF model checks pass",12.7,0.0,11.7,,31,0,163663,24358.9,own-agreement-records.rst
clean-16,3d27a0f,4,"final, make signoff from a clean checkout of 0a6ff30 reusing rel32e's stages by content: SIGNOFF FAIL, 29 passed, failed clocks (port-register skew 61.5 ps against 52.1 at the end of scan chain 3); every own check passes; exit 2; 2 h 49 min",25.4,0.0,11.3,,31,0,163663,24358.9,own-agreement-records.rst
rel32f,3d27a0f,4,"final from the clock tree stage with chain ends near the mean arrival (b3bef2c); 12 chain ends swapped; hold tables raised at 8 inputs at SS and 7 at FF (d9d2701); views committed from it (11644aa); LEF, SS and FF model checks pass",15.9,0.0,12.0,,34,0,163243,24319.3,own-agreement-records.rst
clean-17,3d27a0f,4,"final, make signoff from a clean checkout of 11644aa reusing rel32f's stages by content: SIGNOFF PASS, 30 passed, port-register skew 40.1 ps of 52.1; every own check passes; exit 0; 3 h 06 min",27.8,0.0,11.8,,34,0,163243,24319.3,own-agreement-records.rst
