run,level,stage,cells,cell_area_um2,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,note
first-synthesis,tsn_port,synth,85923,1326010,-,-0.45,-,-,-,-,TRAFFIC_CLASSES=8; synthesis estimate; cells without the six SRAMs
first-synthesis,tsn_switch,synth,20828,443577,-,+0.05,-,-,-,-,own logic; partitions as black boxes; cells without the three SRAMs
first-placement,tsn_port,place,-,2134901,79.6,-2.131,-494.774,-0.716,-,-,outline 1072 x 2578 um; area with SRAMs and repair buffers; ideal clocks
first-placement,tsn_switch,place,-,-,64.1,-1.737,-394.453,-0.706,-,-,die 4388 x 2926 um; utilization of the strip rows; ideal clocks
second-synthesis,tsn_port,synth,79254,1237696,-,-0.48,-,-,-,-,TRAFFIC_CLASSES=2; synthesis estimate; cells without the six SRAMs
bench-bring-up,tsn_switch,bench,-,-,-,-,-,-,-,-,10 of 12 runs pass at f3adef0; line_rate_gbps 10.000; express_latency_cycles 17
ci-10ab3e9,tsn_port,place,-,-,-,-1.936,-,-0.715,-,-,CI run on a clean clone; ideal clocks
ci-10ab3e9,tsn_switch,place,-,-,-,-5.459,-,-0.720,-,-,CI run on a clean clone; ideal clocks; not yet diagnosed
first-route,tsn_port,route,80662,2162360,76,+0.002,0,+0.061,1,0,commit 58fbb73; two classes; outline 1123.5 x 2601 um; extracted wires; area with SRAMs
first-route,tsn_switch,groute,21201,-,-,-7.279,-892.463,+0.006,23513,-,commit 58fbb73; detailed routing left out; die 4594 x 3066 um
