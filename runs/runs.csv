run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-first,2026-12-21,be98b2c + uncommitted RTL,synthesis (3 gate pipelines),0.07,,,,,1071500
synth-pipes2,2026-12-21,be98b2c + uncommitted RTL,synthesis (2 gate pipelines),0.19,,,,,1025000
place-first,2026-12-21,4615c19 + uncommitted flow,global placement,-2.184,-275.673,-0.704,0.097,,1326100
synth-solver-rework,2026-12-21,4615c19 + uncommitted RTL,synthesis (3 gate pipelines),0.17,,,,,985000
synth-short-clock,2026-12-21,98e2068 + uncommitted tools,synthesis (5.963 ns aim),-0.02,,,,,1041935
place-2a,2026-12-21,98e2068 + uncommitted flow,global placement,-1.569,-582.458,-0.691,0.097,,1305506
place-2b,2026-12-21,98e2068 + uncommitted flow,global placement,-1.673,-96.358,-0.698,0.096,,1295904
route-1,2026-12-21,ef8f688 + uncommitted flow,global placement,-0.805,-17.259,-0.668,0.097,,1296405
route-1,2026-12-21,ef8f688 + uncommitted flow,global route,0.000,0.000,0.100,230,,1313899
route-1,2026-12-21,ef8f688 + uncommitted flow,final (extracted),0.721,0.000,0.075,230,0,1314215
pair-1,2026-12-21,ef8f688 + uncommitted flow,final r0 (extracted),-1.154,-3.847,0.071,,0,6251
pair-1,2026-12-21,ef8f688 + uncommitted flow,final mx (extracted),-1.140,-3.734,0.116,,0,6289
route-1,2026-12-21,ef8f688 + uncommitted flow,sign-off timing,0.639,,0.050,,,
route-2,2026-12-21,ef8f688 + uncommitted flow,final (extracted),0.626,0.000,0.014,249,0,1312283
route-2,2026-12-21,ef8f688 + uncommitted flow,sign-off timing,0.565,,0.042,,,
route-2-eco,2026-12-21,ef8f688 + uncommitted flow,final after hold ECO (extracted),0.785,0.000,0.097,217,0,1311067
route-2-eco,2026-12-21,ef8f688 + uncommitted flow,sign-off timing,0.286,,0.082,,,
signoff-1,2026-12-21,ef8f688,sign-off (whole run),0.286,0.000,0.082,0,0,1311067
route-3,2026-12-21,734b1ef + uncommitted flow,synthesis (5.963 ns aim),-0.02,,,,,1044358
route-3,2026-12-21,734b1ef + uncommitted flow,global placement,-1.918,-187.307,-0.680,0.096,,1302064
route-3,2026-12-21,734b1ef + uncommitted flow,global route,0.000,0.000,0.100,359,,1322658
route-3,2026-12-21,734b1ef + uncommitted flow,final after hold ECO (extracted),0.780,0.000,0.097,359,0,1323545
route-3,2026-12-21,734b1ef + uncommitted flow,sign-off timing,0.336,,0.081,,,
signoff-2,2026-12-21,734b1ef,sign-off (whole run),0.336,0.000,0.081,0,0,1320980
pair-signoff-1,2026-12-21,734b1ef,sign-off r0 (whole run),-0.850,-7.534,0.116,,,6073
pair-signoff-1,2026-12-21,734b1ef,sign-off mx (whole run),-0.910,,0.045,,,6060
route-4,2026-12-21,513764b,global placement,-1.918,-187.307,-0.680,0.096,,1299498
route-4,2026-12-21,513764b,global route,0.000,0.000,0.100,219,,1315216
route-4,2026-12-21,513764b,final after hold ECO (extracted),0.689,0.000,0.098,219,0,1316546
route-4,2026-12-21,513764b,sign-off timing,0.324,,0.073,,,
pair-2,2026-12-21,7f52353,final r0 (sign-off timing),1.240,0.000,0.023,,0,
pair-2,2026-12-21,7f52353,check-flat r0 (slow and fast),0.366,0.000,0.018,,,
pair-2,2026-12-21,7f52353,check-flat mx (slow and fast),0.366,0.000,0.018,,,
drc-extra-1,2026-12-21,513764b,DRC with the extra rules (hhe),,,,,0,
release-1,2026-12-21,99181ee,sign-off hhe (whole run),0.324,0.000,0.073,0,0,1316546
release-1,2026-12-21,99181ee,sign-off hhe_pair r0 (whole run),1.240,0.000,0.023,,0,
release-1,2026-12-21,99181ee,sign-off hhe_pair mx (whole run),1.236,0.000,0.023,,0,
eco-1,2026-12-21,75e861e,ECO layout (sign-off timing),-0.010,,0.073,,0,
eco-2,2026-12-21,75e861e + uncommitted ECO script,ECO layout (sign-off timing),0.210,0.000,0.073,,0,
eco-3,2026-12-21,07e6cb0,sign-off hhe_eco (whole run),0.135,0.000,0.073,0,0,1319020
eco-3,2026-12-21,07e6cb0,sign-off hhe_pair r0 on the ECO engine (whole run),1.205,0.000,0.023,,0,
eco-3,2026-12-21,07e6cb0,sign-off hhe_pair mx on the ECO engine (whole run),1.208,0.000,0.023,,0,
north-1,2026-12-21,540b7e3 + uncommitted stack,DRC and LVS of hhe_north (release 1.0 engine),,,,,0,
north-2,2026-12-21,622fd85 + uncommitted stack,DRC and LVS of hhe_north (release 1.1 engine),,,,,0,
drc-extra-2,2026-12-22,b64a4f8,DRC with the extra rules (hhe_eco),,,,,0,
release-1.1,2026-12-22,35a78af,sign-off hhe_eco (whole run),0.135,0.000,0.073,0,0,1319023
release-1.1,2026-12-22,35a78af,sign-off hhe_pair r0 on the ECO engine (whole run),1.205,0.000,0.023,,0,
release-1.1,2026-12-22,35a78af,sign-off hhe_pair mx on the ECO engine (whole run),1.208,0.000,0.023,,0,
pair-eco-1,2026-12-22,abc92d3,sign-off hhe_pair r0 on the ECO engine (whole run),1.205,0.000,0.023,,0,
pair-eco-1,2026-12-22,abc92d3,sign-off hhe_pair mx on the ECO engine (whole run),1.208,0.000,0.023,,0,
fill-1,2026-12-22,db66c59 + uncommitted fill stage,fill of release 1.1 (first complete fill; own extraction with the fill),-0.096,,0.096,,,
fill-1,2026-12-22,db66c59 + uncommitted fill stage,fill with the ECO's nets kept clear (own extraction with the fill),0.081,,0.096,,,
fill-record,2026-12-22,3b947b1 (its layout; run on the tree before it),sign-off hhe_fill --record (whole run),0.135,0.000,0.073,0,0,1319023
pair-fill-record,2026-12-22,001fcbd,sign-off hhe_pair r0 --record on the filled engine (placement slack power exceptions constrained size routing bench),1.262,0.000,0.072,,,371.952
pair-fill-record,2026-12-22,001fcbd,sign-off hhe_pair mx --record on the filled engine (placement slack power exceptions constrained size routing bench),1.258,0.000,0.071,,,350.18
release-1.2,2026-12-22,e3f19c0,release run 1.2: hhe_fill OPEN (tool rows); pair and north not ended,0.135,0.000,0.073,0,,1319023
levels-fill-1,2026-12-22,ff4cc8f,sign-off hhe_pair r0 and mx and hhe_north on the filled engine; DRC not judged (r0 not ended; mx killed for memory; north stopped),1.258,0.000,0.071,,,350.18
levels-fill-2,2026-12-23,a4f8ac6,sign-off hhe_pair r0 DRC alone on the filled engine (patience 3): open on the SRAM grid tool row alone; then levels and record (14 of 14),1.262,,0.072,,,
levels-fill-3,2026-12-23,4687489,sign-off hhe_pair mx DRC alone on the filled engine (patience 3): open on the SRAM grid tool row alone,,,,,,
pair-electrical-1,2026-12-23,ed4fa7d + pending row,sign-off hhe_pair r0 and mx electrical alone with the row keyed to port_buffers: 18 of 19 items pass in both,,,,,,
grant-1,2026-12-23,9b075f8,functional ECO of the memory grant on release 1.1 and fill; sign-off hhe_fill (OPEN on the TM2.c tool row); hhe_pair r0 and mx without DRC; hhe_north LVS alone,0.128,0.000,0.073,,1,1319040
levels-grant-1,2026-12-24,a780524 and 7f4f718,sign-off hhe_pair r0 then mx DRC alone on release 1.3's filled engine (patience 3): each open on the SRAM grid tool row alone,,,,,,
levels-grant-2,2026-12-24,4f9856f,sign-off hhe_north DRC and density alone on release 1.3's filled engine (patience 3): open on the SRAM grid tool row alone,,,,,,
