run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-first,2026-12-21,be98b2c + uncommitted RTL,synthesis (3 gate pipelines),0.07,,,,,1071500
synth-pipes2,2026-12-21,be98b2c + uncommitted RTL,synthesis (2 gate pipelines),0.19,,,,,1025000
place-first,2026-12-21,4615c19 + uncommitted flow,global placement,-2.184,-275.673,-0.704,0.097,,1326100
synth-solver-rework,2026-12-21,4615c19 + uncommitted RTL,synthesis (3 gate pipelines),0.17,,,,,985000
