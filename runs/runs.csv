run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
synth-1,synthesis,-1.366,-290.0,,,,564847,,first synthesis of the full RTL at 32 elements: 37201 cells and 5606 flops; slack by ideal clocks and fan-out wires before repair
place-1,place (no setup repair),-1.674,-78.7,-0.427,,,,,first placement of the RTL; output stage decode paths
place-2,place,0.614,0.0,-0.427,,,,,setup repair after placement
place-3,place,0.723,0.0,-0.511,,,672799,55.3,RTL update; 37201 cells; func at the slow corner; shift WNS 4.280
equivalence,place,,,,,,,,"synth vs placed equivalent; RTL vs synth inconclusive (exit 2, 24 min)"
route-0,cts,0.910,0.0,-0.567,,,,,first clock tree; functional repair only; shift hold fails at SCE
route-1,cts,0.763,0.0,0.093,,,686742,57.0,shift hold repaired after the tree; SRAM clocks four levels up; placement parasitics
route-1,global route,1.005,0.0,0.095,48,,690205,57.2,48 tracks over adjusted capacity on 16 edges at the east die margin
route-1,detailed route,,,,,0,690249,57.2,no antenna violations after repair
route-1,final,0.987,0.0,0.061,,0,690249,57.2,extracted at slow and fast; shift WNS 4.592 and hold 0.089
place-4,place,0.675,0.0,-0.407,,,,55.2,RTL with the output queue head select fixed; 37197 cells; shift WNS 4.310; equivalence proved in four jobs
signoff-1,sign-off,0.921,0.0,0.032,,0,697076,57.2,SIGNOFF FAIL: slew at an output buffer data pin; layout older than the RTL; two unread inputs
route-2,cts,0.949,0.0,0.100,,,688066,56.6,RTL with the output queue fix; placement parasitics; both modes
route-2,global route,0.794,0.0,0.084,68,,689864,56.7,slew and load repaired with a 20% margin; 68 tracks over adjusted capacity on 20 edges at the east die margin
route-2,detailed route,0.855,0.0,0.011,,0,689940,56.7,extracted; hold at the fast corner under the ECO guard
route-2,eco,0.855,0.0,0.128,,0,693039,56.9,442 hold buffers; extracted at slow and fast; shift WNS 4.315 and hold 0.128
signoff-2,sign-off,0.830,0.0,0.116,,0,699867,56.9,SIGNOFF PASS; both modes at slow, typical and fast; DRC and LVS clean
route-3,global route,-2.71,-8.06,,6640,,,,inclusive region for the output stage below the output buffer; congestion and timing far worse; stopped, route-2 kept
signoff-3,sign-off,0.830,0.0,0.116,,0,699867,56.9,make signoff from a clean checkout of 63fde1d; SIGNOFF PASS with record compared; own checks and scan simulation pass
route-4,global route,0.91,0.0,0.10,1,,,,output buffer 40 um off the east edge with a soft blockage in the channel; band 200 um; 348 output stage cells still north of the buffer; port diodes; 4 threads in a separate checkout
route-5,global route,0.90,0.0,0.10,0,,,,channel and a 400 um band sized for the output stage and command logic; 43 output stage cells north of the buffer; 4 threads in a separate checkout
route-6,detailed route,,,,,0,698224,57,committed route-5 floorplan at 8 threads; global route identical to route-5; 938901 um2 with the macros
route-6,eco,0.827,0.0,0.053,,0,698224,57,our extraction at slow and fast; shift setup 5.116 and hold 0.094; nothing to repair above the 0.05 ns guard
signoff-4,sign-off,0.761,0.0,0.066,0,0,698225,56.8,make signoff --record from a clean checkout of 764be1a; SIGNOFF PASS in both modes at slow typical and fast; DRC and LVS clean; views rebuilt equal; own checks and scan simulation pass
release-1,release,0.761,0.0,0.066,0,0,698225,56.8,signoff --release on the build of signoff-4 (clean clone of 764be1a); SIGNOFF PASS with nothing open; record check passed
eco-1,eco change,0.224,0.0,0.053,,0,,,first routed result of the change in our extraction; 627 cone gates and 16 flops in; 414 gates out; 58 spare clusters; 42 isolating buffers; 1237 nets routed
eco-1,eco repair,0.745,0.0,0.053,,0,708899,57.5,setup guard 0.8 ns on new cells only: 23 resized and 3 hold buffers; shift setup 5.103 and hold 0.093
signoff-5,sign-off 1.1,0.612,0.0,0.065,0,0,708899,57.5,make signoff --record from a clean checkout of ceb38df; cwd_rx-eco1 SIGNOFF PASS with frozen and goals; views and GDS rebuilt equal; own checks and scan simulation pass
release-2,release 1.1,0.612,0.0,0.065,0,0,708899,57.5,signoff --release on the build of signoff-5 (clean clone of ceb38df); cwd_rx-eco1 SIGNOFF PASS with nothing open; record check passed
eco-2,eco change,0.345,0.0,0.065,0,0,708899,57.5,metal-only change on 1.1: 8 spare cells rewired; 19 nets routed on Metal2 and Metal3 in a scratch layout with held shapes as blockages; 0 router violations; timing check through the changed nets equal to the sign-off on the worst path
signoff-6,sign-off 1.2,0.345,0.0,0.065,0,0,708899,57.5,make signoff --record from a clean checkout of 990c940; 1.0 and 1.1 DEFs equal to the released ones; cwd_rx-eco2 SIGNOFF PASS with base layers and Via3 to TopMetal2 frozen and goals met; views and GDS rebuilt equal; own checks and scan simulation pass
release-3,release 1.2,0.345,0.0,0.065,0,0,708899,57.5,signoff --release on the build of signoff-6 (clean clone of 990c940); cwd_rx-eco2 SIGNOFF PASS with nothing open; record check passed
signoff-7,sign-off 1.1,0.612,0.0,0.065,0,0,708899,57.5,make signoff-1.1 on the build of signoff-6 (clone of 990c940); 1.0 and 1.1 DEFs equal to the released ones; cwd_rx-eco1 SIGNOFF PASS with record check against signoff-5; own checks and scan simulation pass
power-1a,sign-off 2.0 step 1,0.795,0.0,0.073,0,0,709080,57.0,whole sign-off on the working build of the clock-gated RTL (785569e): 30.10 mW against the 21.0 mW goal; every other check passed but rebuilt (no views yet) and record
power-1b,clock tree 2.0,,,,,,,,own power estimate at the clock tree stage with estimated parasitics: cluster diameter 40/60/120 um gave 31.28/31.01/31.61 mW and 2235/1661/1261 clock buffers; 60 kept
power-1c,power 2.0 step 3,,,,,,,,sign-off power check on the layout with lane address registers (6f8e78d): 26.15 mW; flow setup +0.659 ns and hold +0.134 ns at routing
signoff-8,sign-off 2.0,0.612,0.0,0.121,0,0,700411,56.9,make signoff --record from a clean checkout of 885074b; 1.0 1.1 and 1.2 DEFs equal to the released ones; cwd_rx-2 SIGNOFF OPEN: every check passed but the power goal (26.15 mW against 21.0; pending); frozen ports pins pin order and outline equal to 1.2; views rebuilt equal; own checks and scan simulation pass
release-4,release 2.0,0.612,0.0,0.121,0,0,700411,56.9,signoff --release on the build of signoff-8 (clean clone of 885074b); SIGNOFF FAIL on the pending power goal alone (26.15 mW against 21.0); record check passed
releases-1,frozen releases,,,,,,,,make releases-check at fa48dc9: function checks of 1.0 1.1 and 1.2 pass; 1.1 proof and 1.2 bad inputs fail as they must; 1.0 bench and flow through placement pass; 21 minutes
speed-1,2.0 at 160 MHz,-0.116,,0.121,,,,,2.0's routed layout (885074b) timed against constraints/cwd_rx_160_func.sdc at the slow corner; only the half-band multiply fails; SRAM reads +0.066 to +0.342; runs/speed-1.rst
speed-2a,route 3.0 flow on 2.0 RTL,0.282,0.0,0.064,0,0,,56.5,2.0's RTL through the 3.0 flow at 6.25 ns with one output bank; own extraction; multiply +0.392; own power 28.82 mW
speed-2b,route 3.0 with MAC stage,0.166,0.0,0.034,0,0,,65,first 3.0 RTL with the further MAC stage; partial sign-off: 29.41 mW; hold 34 ps at scan_in[4] (fast)
speed-2c,route 3.0 with MAC stage,0.144,0.0,0.109,0,0,,65,gate checks and a routed hold guard of 0.1 ns; partial sign-off: 30.26 mW over the goal; clock tree +0.72 mW against 2b
speed-2d,route 3.0,0.112,0.0,0.116,0,0,,63.4,MAC stage taken out (77e9ea5); partial sign-off: 28.89 mW; kept
ci-function-3,function checks 3.0,,,,,,,,sign-off lock design bench coverage mutants on 3.0 sources: bench 91 s; coverage 99.6/98.2; mutants 25 of 30 (bar 26) and 19 of 20 in control
mut3,mutants 3.0 with extra bench,,,,,,,,bench coverage and mutants with tests/top as an extra bench: 26 of 30 caught; at a release the design's own bench alone binds (25 of 30)
signoff-9,sign-off 3.0,0.112,0.0,0.116,0,0,736432,63.4,make signoff --record from a clean checkout of 76dfbc6 in 64 minutes; 1.0 to 2.0 DEFs equal to the released ones; cwd_rx_160 SIGNOFF FAIL on mutants alone (25 of 30; no extra bench yet); 28.888 mW; own checks and scan simulation pass
signoff-10,sign-off 3.0,0.112,0.0,0.116,0,0,736432,63.4,make signoff --record from a clean checkout of b12d4de in 64 minutes; 1.0 to 2.0 DEFs equal to the released ones; cwd_rx_160 SIGNOFF PASS (30 passed) with the frozen table and goals (28.888 mW); mutants 26 of 30 with the extra bench (25 of 30 by the design's bench alone); same final DEF and figures as signoff-9; own checks and scan simulation pass
ci-9,CI 3.0,,,,,,,,make ci through .ci/run on a clean clone of d734845 with an empty HOME: 9 passed 0 failed in 933 s (15.5 minutes) while the end of signoff-10 and release-5 ran beside it; two earlier tries stopped on a race of the parallel steps over the copied sources and on the flow's stages starting side by side, and one on the floorplan check's chain trace (each fixed in its own commit)
release-5,release 3.0,0.112,0.0,0.116,0,0,736432,63.4,signoff --release on the build of signoff-10 (clean clone of b12d4de) in 31 minutes; SIGNOFF FAIL on mutants alone (25 of 30 by the design's bench; the extra bench does not count at a release); record check 16 of 16 passed
releases-2,earlier releases,,,,,,,,make releases-check on a clean clone of d734845: 2.0's function checks enable mutants bench output stage testbench four-state check and flow through placement and the checks of 1.0 1.1 and 1.2 all pass (14 passed 0 failed) in 49 minutes beside release-5
waiting-1,release 3.0.1 checks,,,,,,,,sources of 0b45ed0 with the run waiting on the routed 3.0 layout: signoff --only mutants 26 of 30 and 20 of 20 by the design's bench alone in 902 s; --only bench 12 runs in 92 s; r3-waiting-bad 3 of 3 mutants caught; r3-ready-arrival worst lead 0.010 ns slow and 0.015 ns fast against 0.09 ns
signoff-11,sign-off 3.0.1,0.112,0.0,0.116,0,0,736432,63.4,make signoff --record from a clean checkout of a55b947 in 57 minutes; 1.0 to 2.0 DEFs equal to the released ones and 3.0's final DEF equal to release3/layout.sha256; cwd_rx_160 SIGNOFF PASS (30 passed); mutants 26 of 30 and 20 of 20 by the design's bench alone; bench 110 s with other checks beside it; figures equal to signoff-10; own checks and scan simulation pass
ci-10,CI 3.0.1,,,,,,,,make ci through .ci/run on a clean clone of 2c7beb3 with an empty HOME: 11 passed 0 failed in 862 s (14.4 minutes) beside the end of signoff-11 and the start of release-6
release-6,release 3.0.1,0.112,0.0,0.116,0,0,736432,63.4,signoff --release on the build of signoff-11 (clean clone of a55b947 with 3.0's final DEF) in 26 minutes; SIGNOFF PASS (31 passed); mutants 26 of 30 and 20 of 20 by the design's bench alone; record check 16 of 16 passed
releases-3,earlier releases,,,,,,,,make releases-check on a clean clone of 7727112: 2.0's function checks enable mutants bench output stage testbench four-state check and flow through placement and the checks of 1.0 1.1 and 1.2 all pass (14 passed 0 failed) in 39 minutes beside release-6
compact-1a,place 3.1 (planned floorplan),-0.112,-2.3,,,,706631,68.7,placement in the 2:1 die of 1542049 um2 with placement density 0.70; ideal clocks; worst paths the output banks' reads before the tree's clock lead; 4160 buffers in 1030 nets by repair_design (492 fan-out nets)
compact-1a,route 3.1 (planned floorplan),0.181,0.0,0.106,0,0,738114,70.8,global route 25.9% usage and tightest gcell 90% with no overflow; detailed route 0 violations; signoff --only slack electrical and the layout power and deck groups pass with 29.116 mW and 1.736 m; make r31-ready-arrival fails: out_ready registers 0.129 ns before the mean against 0.09 ns
compact-1b,route 3.1 (area recovery trial),0.178,0.0,0.133,0,0,737612,70.8,own figures; repair_timing -recover_power after the tree taken back (0.027 ns short by the placement estimate) and scan-shift hold margin 0.05 ns saving 407 um2 of hold buffers; not kept; a probe of power recovery on the routed 1a saved 2199 um2 for 0.148 ns of setup and was not kept
compact-1c,route 3.1 (out_ready leaves delayed),0.118,0.0,0.127,0,0,737958,70.8,one buffer ahead of each of ten clock leaves with an out_ready register more than 0.03 ns early (flow/ready_skew.tcl); lead 0.033 ns slow and 0.001 ns fast; the released layout
signoff-12,sign-off 3.1,0.118,0.0,0.127,0,0,737958,70.8,make signoff --record from a clean checkout of 8642364 in 50 minutes; 1.0 to 3.0 DEFs equal to the released ones; cwd_rx_160_compact SIGNOFF PASS (30 passed) with 29.142 mW and 1.735 m of wire; mutants 26 of 30 and 20 of 20 by the design's bench alone; bench 91 s; own checks and scan simulation pass
ci-11,CI 3.1,,,,,,,,make ci through .ci/run on a clean clone of a120f55 with an empty HOME: 11 passed 0 failed in 889 s (14.8 minutes) beside the end of signoff-12 and the start of release-7; ci-flow-31 with the floorplan check and its two bad inputs on 3.1 and the early sign-off on 3.1's placed DEF
release-7,release 3.1,0.118,0.0,0.127,0,0,737958,70.8,signoff --release on the build of signoff-12 (clean clone of 8642364) in 26 minutes; SIGNOFF PASS (31 passed); mutants 26 of 30 and 20 of 20 by the design's bench alone; record check 16 of 16 passed; bench 99 s beside CI and releases-check
releases-4,earlier releases,,,,,,,,make releases-check on a clean clone of d91001d: 3.0's flow through placement with its checks and early sign-off; 2.0's function checks enable mutants bench output stage testbench four-state check and flow; the checks of 1.0 1.1 and 1.2; all pass (15 passed 0 failed) in 42 minutes beside release-7
repair-1a,place 3.2 (first reset mend),-0.109,,,,,,,a separate core reset synchronizer on fabric_clk ANDed after the fabric one; synthesis warned that the two register outputs could pulse the reset of the FIFO's fabric side (SV-265); placed and not routed
repair-1b,route 3.2,0.034,0.0,0.125,0,0,737350,70.7,the reset ports ANDed ahead of the one fabric reset synchronizer; 40098 cells from synthesis; worst setup a read of output bank 1 with its register below the bank; cmd_ready 1.996 ns after a reset port at the slow corner (own); the released layout
signoff-13,sign-off 3.2,0.034,0.0,0.125,0,0,737350,70.7,make signoff --record from a clean checkout of 2e9d5a8 in 40 minutes; 1.0 to 3.1 DEFs equal to the released ones; cwd_rx_160_compact-repair SIGNOFF PASS (30 passed) with 28.702 mW and 1.718 m of wire; mutants 26 of 30 and 19 of 20 by the design's bench alone; own checks and scan simulation pass; 3.2 DEF equal to release32/layout.sha256
ci-12,CI 3.2,,,,,,,,make ci through .ci/run on a clean clone of 2e9d5a8 with an empty HOME: 14 passed 0 failed in 710 s (11.8 minutes) beside the start of signoff-13; the tests of the three repairs pass on 3.2 and fail on 3.1 at their own messages
releases-5,earlier releases,,,,,,,,make releases-check on a clean clone of 14edbe9: 3.1's flow through placement and function checks; 3.0's bench four-state check and flow through placement; 2.0's function checks enable mutants bench output stage testbench four-state check and flow; the checks of 1.0 1.1 and 1.2; all pass (19 passed 0 failed) in 43 minutes beside signoff-13 and release-8
release-8,release 3.2,0.034,0.0,0.125,0,0,737350,70.7,signoff --release on the build of signoff-13 (clean clone of 2e9d5a8) in 18 minutes; SIGNOFF PASS (31 passed); mutants 26 of 30 and 19 of 20 by the design's bench alone; record check 16 of 16 passed; signoff lock in the working checkout passes (35 files)
