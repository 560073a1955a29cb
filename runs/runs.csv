run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth-lanes2,b9f2ee8,synth,-1.393,-215.943,,,,600370,40388,"LANES=2; slack from the path report without wires, layout estimate +0.05 ns; 39105 cells without buffers; 14 macros"
