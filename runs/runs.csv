run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
001,detailed placement,38.4,0.0,-10.8,,,9128,55772,first layout of the full RTL; slow corner with ideal clocks; hold before any repair; cells and area exclude 7061 taps and the SRAMs
002,detailed route,35.9,0.0,5.4,61,22,,,first route with the project's clock tree; figures at global route from the flow; 22 spacing violations on the M8 and M9 straps
003,final,39.5,0.0,0.8,54,0,9810,63063,sign-off figures: drc is the router's count and the DRC deck adds 1737 markers in the grid's V6 and M7 via stacks; IR drop 12.1% VDD; setup SS func; hold worst of both modes at SS TT FF (shift FF); overflow counts gcell edges over the flow's 25% reserve with free tracks left; cells and area exclude taps and fillers and the SRAMs
004,final,38.6,0.0,2.2,3,0,9864,64345,grid with M7 straps and the frame table at the east end of the SRAM row; RTL of 266155a; drc is the router's count and the deck shows no V6 or M7 marker in 96 of 480 windows; hold worst of both modes at SS TT FF (shift FF); IR 1.48% VDD and 1.04% VSS from the sign-off check run on an export of that commit
005,final,43.3,0.0,4.6,7,0,9990,65379,"RTL of 8bf0711 (RESTART tags and the cut-frame rules); sign-off figures with extracted parasitics; hold worst of both modes at SS TT FF (FF); overflow counts gcell edges over the flow's 25% reserve with free tracks left; drc is the router's count and the deck found no judged marker in 96 of 480 windows; cells exclude taps, fillers and decaps"
007,final,45.0,0.0,3.2,0,0,9787,62729,"RTL of 8bf0711; scan chains ordered by clock-tree leaf; target density 0.50 and a partial blockage above the SRAM row for global placement; sign-off figures of run 008 with extracted parasitics; hold worst of both modes at SS TT FF (shift FF); overflow counts gcell edges over the flow's 25% reserve; drc is the router's count and the deck found no judged marker in 96 of 480 windows; cells exclude taps, fillers and decaps"
009,detailed route,33.2,0.0,3.8,,0,,,ACK and NAK taken at R1 (commit 9ada7fe); slack check on the routed database without extracted parasitics of the sign-off run; the same flow on the RTL of 8bf0711 gave 45.0; worst path cfg_clk to an event counter in both; hold worst of both modes at SS TT FF (shift FF)
013,final,45.0,0.0,6.8,0,0,9788,62733,post-route ECO on run 007's routes: 4 hold buffers on FF port registers of u_rx_in; sign-off figures of signoff --only slack and electrical on the final layout (no whole run); hold worst of both modes at SS TT FF (FF both modes); overflow from the flow's global route and 0 on the ECO's 8 incremental nets; drc is the router's count; cells exclude taps and fillers and decaps
018,final,47.5,0.0,8.2,2,0,9828,62413,RTL of f51639d (ACK at R1 and the two-row start) at the frozen outline; post-route ECO with 40 ps setup and 8 ps hold margins (7 hold buffers and 33 cells resized); whole sign-off run with extracted parasitics; hold worst of both modes at SS TT FF (FF both modes); overflow counts gcell edges over the flow's 25% reserve (2 on M5 at one spot with free tracks left and 0 short of tracks); drc is the router's count and the deck found no judged marker in 96 of 480 windows; cells exclude taps and fillers
019,final,47.5,0.0,8.2,2,0,9828,62413,make signoff from a clean checkout of f465558 with an empty build folder; the DEF equals run 018's; SIGNOFF PASS with the record; own scripts pass; mutants 100% with the extended rows test
020,final,47.5,0.0,8.2,2,0,9828,62413,release 1.0: signoff --release on the build of run 019 (clean checkout of f465558); SIGNOFF PASS with release true; figures equal to run 019's
021,final,52.7,0.0,8.2,,0,9861,62759,ECO 1 on run 018's routed layout (eco/eco1.patch and make eco1): 344 gates and 2 delay cells added and 18 threshold swaps with no start cell moved; whole sign-off run of signoff/tarazed_llr_eco1.toml with --record on the development build; hold worst of both modes at SS TT FF (FF both modes); overflow not applicable to the incremental routing; drc is the router's count; cells exclude taps and fillers
022,final,52.7,0.0,8.2,,0,9861,62759,release 1.1: make eco1 from a clean checkout of 9acdc9b with an empty build folder; the ECO DEF equals run 021's and release 1.0's DEF equals run 018's; whole runs of both configurations and the release run of the ECO configuration give SIGNOFF PASS; own scripts pass on both layouts
023,final,52.7,0.0,8.2,,0,9861,62759,shift constraints corrected on release 1.1's layout (scan_en's case value on the scan flops' SE pins): the project's own timing now checks all 17042 scan elements in shift mode (37679 setup endpoints at FF against 2657); both released layouts rebuilt exactly from an empty build folder; sign-off timing subset on the development build with the figures of run 022
024,final,52.7,0.0,8.2,,0,9861,62759,release 1.2: make signoff from a clean checkout of 3b86b43 with an empty build folder; both layouts equal their recorded DEF checksums; whole runs of both configurations SIGNOFF PASS with every scene equal to run 022's; own scripts pass on both layouts
025,final,59.1,0.0,8.9,,0,9568,60042,release 1.3: the recovery on release 1.2's routed layout takes out 2742 hold-fix cells and makes 3537 cells smaller and 1165 slower or faster in threshold; hold-fix share 4.48% against 6.12%; power 101.75 mW against 102.23; whole run with the record SIGNOFF OPEN (28 passed) with setup at TT func 1.4 ps under release 1.2 open
026,final,60.7,0.0,8.6,,0,9579,,hold repair on global routes with margins from the estimate table; trial layout of release 1.2's netlist (hold_trial) with hold-fix 4.44% against 6.05% for a control with the release flow; standalone-timer figures; the clock-tree check fails at SS as in the control; no sign-off run
027,final,59.1,0.0,8.9,,0,9568,60042,release 1.3 from clean checkouts of e8c94b4 and f9ce34a: the three layouts equal their recorded DEF checksums; make signoff gives SIGNOFF OPEN on release 1.3 (29 passed; TT setup goal open) and SIGNOFF PASS on releases 1.0 and 1.2; the release run of 1.3 fails on that goal alone; own scripts pass on all three layouts
028,final,59.1,0.0,9.1,,0,9569,60046,release 1.3 (commit 42d36c1): recovery rounds 5 and 6 split the long net of the worst TT path with 2 buffers and lengthen 2 port-input delay cells; setup TT func 201.7 ps against release 1.2 197.1; whole run with the record SIGNOFF PASS (29); release run SIGNOFF PASS as a release (30); make signoff from a clean checkout SIGNOFF PASS on releases 1.3 1.2 and 1.0 with own scripts passing; the first layout of e8c94b4 withdrawn
029,synthesis,,,,,,,49621,tarazed_llr_512 RTL from one source with the released block under a define; released netlists of releases 1.0 and 1.1 unchanged (recorded checksums); derivative workload figures all 100; coverage 100/98.9%; mutants 30/30 20/20 at default and seed 1 and 29/30 19/20 at seed 3; cells are the first synthesis
030,final,68.9,0.0,5.5,,0,10218,66919,tarazed_llr_512 first full pass (layout of 297a5e6 with an uncommitted placement hook); whole run SIGNOFF FAIL with 27 passed and ir (VSS 2.07%) and record failed; own scripts: skew 84.4 ps at SS and five SRAMs under 40 ps ahead; hold-fix 5.21%
031,final,39.6,0.0,7.2,599,0,10134,67159,tarazed_llr_512 at its frozen outline (layout of commit 0264d9a) with its own grid; whole run SIGNOFF FAIL with 28 passed and only the record failed (now pending); IR 0.92/0.96%; own scripts: skew 86.5 ps at SS and 51.9 ps between the trees at FF and three SRAMs under 40 ps ahead; overflow counts tracks over the adjusted capacity with free tracks; released layouts rebuilt to their checksums and released configurations pass lock design and bench on the changed testbench; CI passes
032,testbench,,,,,,,,abort and freed-frame checks of the TX checker against bad inputs: make tx-checks passes on both blocks (6 abort and 4 freed-frame checker cases; a TX sequencer that aborts with up to 8 rows free fails the backpressure run on the abort check alone); the earlier forms fail the derivative's rows and resets runs; check-bench passes on both blocks with mutants 30/30 and 20/20
033,final,84.3,0.0,8.5,547,0,10446,68752,"tarazed_llr_512 clock tree made again for margin (layout G): clock gates split by location, branches balanced by mean arrival, SRAMs on a branch of their own with taps, cfg_clk chain of SLVT buffers, spare cells; own clock figures skew 71.8/59.5/58.2 ps at SS/TT/FF, trees 0.8/2.5/0.1 ps apart, SRAM clocks 47.3 to 52.4 ps ahead; sign-off slack, electrical, structure, placement, equiv, gatesim, routing and ir pass (--only); steps A to F of the run record decided the tree"
034,final,48.7,0.0,6.7,44,0,10167,67683,tarazed_llr_512 read data corridor: western multiplexers at their lanes' heights and capture ranks beside the east edge; read data on M6 over the SRAM block (98.8% of its horizontal wire) and none above it; global routing 44 tracks over the adjusted capacity against 576 for the HEAD flow; sign-off slack and electrical checks pass (setup SS 48.7 ps and hold FF 6.7 ps); whole sign-off run not made
035,final,43.1,0.0,9.8,48,0,10386,68243,"tarazed_llr_512 closing layout (commit a22613f and the record row ec2c904; DEF 41f5ad9): clock tree, spare cells and read data corridor together; hold margins from the estimate tables of three layouts (port inputs 13 ps); whole run with --record SIGNOFF PASS 28 checks (an earlier whole run on commit 19d6e2a read SIGNOFF OPEN with only the record open); own scripts pass: skew 67.8/61.9/62.1 ps, trees 14.4/11.2/5.6 ps apart, SRAM clocks 47.5 to 53.2 ps ahead, hold-fix 5.19%, SLVT 4.7%, scan shift, reset check, power windows 194.6/145.2 mW; hand-off views pass; global routing still 48 tracks over the adjusted capacity (open after three attempts)"
036,release,43.1,0.0,9.8,48,0,10386,68243,release 2.0 (commit ec2c904) from a clean checkout with an empty build folder: the derivative's layout rebuilt to DEF 41f5ad9 and signoff --release gave SIGNOFF PASS as a release with 29 checks (lock and record compared; every figure equal to run 035's but the RTL simulation time); releases 1.0 1.2 and 1.3 rebuilt in the same checkout to their recorded DEF checksums; CI passed in 10 minutes on ec2c904; not signed off by the project while global routing ends 48 tracks over
037,final,47.1,0.0,6.3,0,0,10383,69044,"tarazed_llr_512 closing layout of release 2.1 (commit 8d9fef1 and its record row; DEF 3ddb7f3): T2 register group 0 held in the west strip from lane 2 upwards and rerouting rounds at the end of global routing; first route 25 tracks over and none at the end of the stage after 17 rounds (18 placement guide variants tried, 25 to 11116); port input hold margin 14 ps from the new estimate table; whole run with --record SIGNOFF PASS 28 checks; own scripts pass: skew 70.8/62.5/60.6 ps, trees 8.0/5.3/0.7 ps apart, SRAM clocks 43.5 to 55.7 ps ahead, hold-fix 5.74%, SLVT 6.1%, scan shift, reset check, power windows 195.0/144.6 mW"
038,release,47.1,0.0,6.3,0,0,10383,69044,release 2.1 (commit ec81a67) from a clean checkout with an empty build folder: the derivative rebuilt to DEF 3ddb7f3 (synthesis included) and signoff --release gave SIGNOFF PASS as a release with 29 checks (lock and record compared; every figure equal to run 037 but the RTL simulation time); releases 1.0 1.2 and 1.3 rebuilt in the same checkout to their recorded DEF checksums; hand-off views VIEWS PASS on the same layout; CI passed in 10 minutes 11 seconds on ec81a67
039,testbench,,,,,,,,two-way rates over windows of 40000 cycles after 4000 (plusargs +twoway_cycles and +twoway_warm_up; make bench-run) on the released RTL with the 253-cycle loop and the PCS always ready; seeds 1 to 4: 1518 to 9216 bytes 68.0 to 68.9% at the MAC (76.2 to 78.4% of the beats); 64 to 9216 bytes 67.6 to 68.5% (76.0 to 77.4%); 64 to 247 bytes 99.4 to 99.5%; the peer waited 8.2 to 9.9 cycles on average and at most 68 for the end of its own frame; the sign-off bench step keeps 71% and 63% in its 3000-cycle windows
040,final,38.5,0.0,7.4,0,0,,,"releases 1.4 and 2.2 (commit be3d9f4 and its record rows): five faults at the ports mended in both blocks and the SRAM checks derated; new layouts from make route at six threads; tarazed_llr DEF 94e6ee8 (setup +48.9 ps SS, hold +7.4 ps FF, GR no overflow, hold-fix 6.14%, SLVT 1.2%, area 9786.0 um2, 62603 cells); tarazed_llr_512 DEF ac5b806 (setup +38.5 ps, hold +9.6 ps, first route 48 edges over and none after 25 rerouting rounds, hold-fix 5.48%, SLVT 6.5%, area 10443.8 um2, 68777 cells); whole runs with --record SIGNOFF PASS 28 checks each; own scripts and hand-off views pass on both; two-way windows of 40000 cycles on the new RTL: long 67.8 to 68.5% and mixed 68.9 to 69.3% at the MAC"
041,release,38.5,0.0,7.4,0,0,,,releases 1.4 and 2.2 (commit be3d9f4) from a clean checkout with an empty build folder: both layouts rebuilt to DEF 94e6ee8 and ac5b806 (synthesis included) and signoff --release gave SIGNOFF PASS as a release with 29 checks on each (lock and record compared; every figure equal to run 040 but the RTL simulation time); CI passed in 16 minutes on fb4deaa
042,testbench,,,,,,,,two-way rates with a peer that keeps its rows as the block does (+peer_engine_rows: a start with two rows free; a cut when no row is free; the cut frame sent again once the rest of a 9216-byte frame fits; rows released 7 cycles after the ACK) over windows of 40000 cycles after 4000; RTL of releases 1.4 and 2.2; seeds 1 to 4: 1518 to 9216 bytes 66.1 to 67.1% at the MAC (74.5 to 75.2% of the beats); 64 to 9216 bytes 66.4 to 67.0% (75.0 to 75.6%); 64 to 247 bytes 99.4 to 99.5%; the peer waited 11.1 to 13.4 cycles on average and at most 70; the default peer read as run 040; tarazed_llr_512 100% at the PCS in every window
043,ci,,,,,,,,CI (.ci/run with an empty HOME on a clean clone) passed on c21193c in 14.5 minutes: testbench with the +peer_engine_rows setting and the documents of issue 36
