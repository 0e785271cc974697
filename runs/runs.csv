run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
synth-1,synthesis,n/a,n/a,n/a,n/a,n/a,14370
floorplan-1,floorplan,n/a,n/a,n/a,n/a,n/a,14084
place-1,detailed placement,33.1,0.0,19.5,0.0118,n/a,13142
place-2,detailed placement (hook crashed),n/a,n/a,n/a,0.1312,n/a,12717
place-3,detailed placement,87.7,0.0,20.1,0.1287,n/a,11684
place-4,detailed placement,65.3,0.0,18.6,0.0948,n/a,11690
cts-1,clock tree (stopped in hold repair),-0.7,-0.9,-346.7,n/a,n/a,13549
route-1,clock tree,58.2,0.0,4.3,n/a,n/a,12381
route-1,global route (detailed route stopped),n/a,0.0,10.0,0,n/a,12417
route-2,detailed route first pass (running),n/a,n/a,n/a,0,27118,12417
place-5,detailed placement,79.2,0.0,20.0,0.0996,n/a,11682
route-3,global route (detailed route stopped at session end),12.9,0.0,7.1,0,n/a,12349
route-4,global route,12.9,0.0,7.1,0,n/a,12277
route-4,detailed route first iteration (stopped),n/a,n/a,n/a,0,26289,12277
route-5,global route (layer adjustments),2.1,0.0,9.5,0,n/a,12275
release-1,final (make signoff; SIGNOFF FAIL on 5 checks),32.0,0.0,-1.3,0,0,12277
route-6,global route (slew margin 10%),12.9,0.0,7.1,0,n/a,12278
eco-1,hold and slew ECO by buffers (detailed route stopped),n/a,n/a,n/a,0,n/a,n/a
eco-2,final (hold ECO by RVT swaps; lvs gds/wires fail),32.0,0.0,5.0,0,0,12277
eco-3,final (hold ECO by RVT swaps; SIGNOFF FAIL on rtl and electrical),32.0,0.0,5.0,0,0,12277
release-2,global route (make signoff of c5618fb),6.6,0.0,9.7,0,n/a,12333
cts-2,clock tree (scan_en tree; SRAM gate buffers),49.1,0.0,9.6,n/a,n/a,12287
cts-3,clock tree (port register skew step),49.1,0.0,9.6,n/a,n/a,12289
route-7,global route (cts-3),4.0,0.0,6.9,0,n/a,12330
eco-4,final report ECO search only (copy of release-2's filled database),31.3,0.0,4.9,0,n/a,n/a
release-2,final (make signoff of c5618fb; SIGNOFF FAIL on 6 checks),31.3,0.0,-1.2,0,0,12333
release-3,final (make signoff of 7308153; sign-off by make signoff of bbb3c80: SIGNOFF PASS),27.8,0.0,0.3,0,0,12330
release-1.0,final (make signoff of 0f9266a with an empty build folder; signoff run --release on its build: SIGNOFF PASS),27.8,0.0,0.3,0,0,12330
repro-1.0,final (make signoff SIGNOFF_FLAGS=--release of 0202b6e with an empty build folder: SIGNOFF PASS),27.8,0.0,0.3,0,0,12330
hold-1,final (make route and make signoff in the working checkout from release-1.0's placement; SIGNOFF FAIL on record alone: wire length 2.1% over release 1.0's record),25.0,0.0,8.5,0,0,12321
hold-2,global route (study: link margin of 18 ps on links through one cell as well; not taken into the flow),0.5,0.0,10.1,0,n/a,12424
release-1.1,final (make signoff SIGNOFF_FLAGS=--release of da7d072 with an empty build folder: SIGNOFF PASS; signoff run --release with the lock: SIGNOFF PASS),25.0,0.0,8.5,0,0,12321
release-1.2,global route (make finish of a8d097e with an empty build folder; flow's reading with the link margin on),0.3,0.0,8.2,0,n/a,12299
release-1.2,final (signoff run --record at c494e37: SIGNOFF FAIL on shift-mode crossings and slack; at 132bf30: SIGNOFF PASS; make signoff SIGNOFF_FLAGS=--release of ec4a6da: SIGNOFF PASS with two own checks failing; of de7e250: SIGNOFF PASS and every own check),26.6,0.0,5.1,0,0,12299
hold-3,final (make finish of 7336567 with an empty build folder: release 1.2's layout again; flow's reading),26.6,0.0,6.3,0,n/a,12299
release-1.3,final (make finish of 4ceb2cd with an empty build folder; make signoff SIGNOFF_FLAGS=--release of 44aa4e2 redid the final stage: SIGNOFF PASS and every own check),26.6,0.0,7.2,0,0,12299
final-report-1,final (make finish of f04763c: final stage alone with the new corner report; same 126 swaps and netlist; flow reading),26.6,0.0,7.1,0,n/a,12299
