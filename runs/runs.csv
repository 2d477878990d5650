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
