run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
001,2026-12-19,pfb_beam,synthesis,-1.312,-79.70,,,,789266,24713
001,2026-12-19,pfb_top,synthesis,-0.070,-0.21,,,,502866,7265
003,2026-12-20,pfb_beam,signoff (routed),0.343,0.00,0.105,0,0,512280,24593
