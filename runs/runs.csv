run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
synth-1,synthesis,-1.366,-290.0,,,,564847,,first synthesis of the full RTL at 32 elements: 37201 cells and 5606 flops; slack by ideal clocks and fan-out wires before repair
place-1,place (no setup repair),-1.674,-78.7,-0.427,,,,,first placement of the RTL; output stage decode paths
place-2,place,0.614,0.0,-0.427,,,,,setup repair after placement
place-3,place,0.723,0.0,-0.511,,,672799,55.3,RTL update; 37201 cells; func at the slow corner; shift WNS 4.280
equivalence,place,,,,,,,,"synth vs placed equivalent; RTL vs synth inconclusive (exit 2, 24 min)"
