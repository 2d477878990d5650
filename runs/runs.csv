stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
global route; one-call clock tree; shares 0.65/0.5/0.15; before repair,-1.404,,-0.733,6352,,
global route; banded clock tree; shares 0.15/0.1/0; after repair,0.213,0.000,0.101,24,,
detailed route 1; no routed repair; flow extraction,0.187,0.000,0.057,6,0,1080980
detailed route 2; port buffers and routed repair; sign-off timing,-0.106,-0.106,0.096,37,0,1083966
detailed route 3; repair margins; sign-off timing,0.020,0.000,0.106,39,0,
detailed route 4; scan_en repaired; sign-off timing,0.021,0.000,0.101,39,0,1084933
whole sign-off 1; 15% outline; layout of detailed route 4,0.021,0.000,0.101,39,0,1084933
detailed route 5; 11% outline; flow extraction,0.230,0.000,0.095,37,0,1087330
detailed route 6; SRAM ties of their own; sign-off timing,0.085,0.000,0.095,48,0,1090926
whole sign-off 2; 11% outline; layout of detailed route 6,0.085,0.000,0.095,48,0,1090926
detailed route 7; second-review RTL; working build; flow extraction,0.218,0.000,0.105,99,0,1100377
detailed route 8; second-review RTL; clean checkout; flow extraction,0.190,0.000,0.108,153,0,1082228
whole sign-off 3; make signoff in a clean checkout; layout of detailed route 8,0.087,0.000,0.095,153,0,1082228
global route; this RTL with kept nets; register file mid-die; after repair,-0.035,,0.226,182,,
global route; register file north-west region; 6 threads; after repair,-0.423,,0.238,0,,
global route; north-west region and read-back holding region; after repair,0.127,,0.264,17,,
global route; north-west region; strip gap 10 um; 8 threads; after repair,0.127,,0.250,1,,
global route; north-west region; strip gap 19.2 um; after repair,0.088,,0.253,0,,
detailed route 9; strip gap 19.2 um; old flow extraction,0.205,0.000,0.099,0,0,
sign-off timing of detailed route 9,0.077,0.000,0.097,0,,
detailed route 10; vias at LEF resistance; corner capacitance,0.063,0.000,0.093,0,0,
detailed route 11; read-back reserve; base of release 1.0; flow extraction,0.113,0.000,0.091,0,0,1098930
recording run on detailed route 11; sign-off,0.147,0.000,0.104,0,,1098930
loop clamp patch on detailed route 11; 99 cells; flow extraction,0.113,0.000,0.091,,0,1099970
lost-fringe flag patch on the loop clamp; 49 cells; flow extraction,0.112,0.000,0.091,,0,1100600
release 1.0; make signoff in a clean checkout of 0881f44; base,0.147,0.000,0.104,0,0,1098930
release 1.0; make signoff in a clean checkout of 0881f44; loop clamp,0.147,0.000,0.104,,0,1099970
release 1.0; make signoff in a clean checkout of 0881f44; loop clamp and lost-fringe flag,0.146,0.000,0.103,,0,1100600
step path checks patch on the lost-fringe flag; 262 cells in balanced XOR trees, before the error history; flow extraction,-0.785,-1.369,0.089,,0,
step path checks patch on the lost-fringe flag; 271 cells; trees in settling order; flow extraction,0.072,0.000,0.089,,0,1105331
step path checks; signoff run --record on the working build; sign-off timing,0.101,0.000,0.102,,0,1105331
release 1.1; make signoff in a clean checkout of 041308a; base,0.147,0.000,0.104,0,0,1098930
release 1.1; make signoff in a clean checkout of 041308a; loop clamp,0.147,0.000,0.104,,0,1099970
release 1.1; make signoff in a clean checkout of 041308a; loop clamp and lost-fringe flag,0.146,0.000,0.103,,0,1100600
release 1.1; make signoff in a clean checkout of 041308a; step path checks,0.101,0.000,0.102,,0,1105331
compact trial 1; base floorplan at 60%; 348 rows; global route after repair,-0.077,,0.100,2,,
compact trial 1; routed; flow extraction,-0.013,-0.013,0.099,,0,1090926
compact trial 2; capture and read-back regions; 346 rows; global route after repair,0.081,,0.100,8,,
compact trial 2; routed; flow extraction,-0.112,-0.300,0.059,,0,1089700
compact trial 3; wider repair margins; global route after repair,0.108,,0.100,1,,
compact trial 3; routed; flow extraction,0.061,0.000,0.080,,0,1087662
compact trial 3a; placement density 0.62; global route after repair,-0.882,,0.100,8,,
compact trial 3b; bands of 15 and 30 um; global route after repair,0.175,,0.100,23,,
compact derivative; signoff run --record on the working build; sign-off timing,0.366,0.000,0.088,,0,1087662
release 1.2; make signoff in a clean checkout of 74a1cd8; base,0.147,0.000,0.104,0,0,1098928
release 1.2; make signoff in a clean checkout of 74a1cd8; loop clamp,0.147,0.000,0.104,,0,1099965
release 1.2; make signoff in a clean checkout of 74a1cd8; loop clamp and lost-fringe flag,0.146,0.000,0.103,,0,1100599
release 1.2; make signoff in a clean checkout of 74a1cd8; step path checks,0.101,0.000,0.102,,0,1105331
release 1.2; make signoff in a clean checkout of 74a1cd8; compact derivative,0.366,0.000,0.088,1,0,1087662
release 1.3; make release in a clean checkout of 3ff13a1; base,0.147,0.000,0.104,0,0,1098928
release 1.3; make release in a clean checkout of 3ff13a1; loop clamp,0.147,0.000,0.104,,0,1099965
release 1.3; make release in a clean checkout of 3ff13a1; loop clamp and lost-fringe flag,0.146,0.000,0.103,,0,1100599
release 1.3; make release in a clean checkout of 3ff13a1; step path checks,0.101,0.000,0.102,,0,1105331
release 1.3; make release in a clean checkout of 3ff13a1; compact derivative,0.366,0.000,0.088,1,0,1087662
release 1.4; make release in a clean checkout of ef68b9d; kit's cell views; base,0.118,0.000,0.081,0,0,1098928
release 1.4; make release in a clean checkout of ef68b9d; kit's cell views; loop clamp,0.118,0.000,0.081,,0,1099965
release 1.4; make release in a clean checkout of ef68b9d; kit's cell views; loop clamp and lost-fringe flag,0.117,0.000,0.085,,0,1100599
release 1.4; make release in a clean checkout of ef68b9d; kit's cell views; step path checks,0.072,0.000,0.084,,0,1105331
release 1.4; make release in a clean checkout of ef68b9d; kit's cell views; compact derivative,0.168,0.000,0.074,1,0,1087662
position wrap; first form, top three bits corrected behind the adders; flow's routed report; base,-0.466,-1.683,0.091,,0,
position wrap; first form, top three bits corrected behind the adders; flow's routed report; compact derivative,-1.720,-12.705,0.080,,0,
position wrap; second form, turns decided by all four samples and both operands; flow's routed report; base,-1.947,-14.498,0.091,,0,
position wrap; top bits of early operands inverted; flow's routed report; base,0.113,0.000,0.091,,0,
position wrap; top bits of early operands inverted; flow's routed report; loop clamp,0.113,0.000,0.091,,0,
position wrap; top bits of early operands inverted; flow's routed report; loop clamp and lost-fringe flag,0.112,0.000,0.091,,0,
position wrap; top bits of early operands inverted; flow's routed report; step path checks,0.073,0.000,0.089,,0,
position wrap; top bits of early operands inverted; flow's routed report; compact derivative,0.061,0.000,0.080,,0,
position wrap; signoff run --record; kit's cell views; base,0.119,0.000,0.081,,0,1099902
position wrap; signoff run --record; kit's cell views; loop clamp,0.119,0.000,0.081,,0,1100940
position wrap; signoff run --record; kit's cell views; loop clamp and lost-fringe flag,0.118,0.000,0.085,,0,1101573
position wrap; signoff run --record; kit's cell views; step path checks,0.073,0.000,0.084,,0,1106305
position wrap; signoff run --record; kit's cell views; compact derivative,0.168,0.000,0.074,,0,1088640
