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
