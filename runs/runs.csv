run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
001,2026-12-19,pfb_beam,synthesis,-1.312,-79.70,,,,789266,24713
001,2026-12-19,pfb_top,synthesis,-0.070,-0.21,,,,502866,7265
002,2026-12-19,pfb_beam,detailed placement,0.574,0.00,,,,,
002,2026-12-19,pfb_top,detailed placement,-5.972,-10.47,,,,,
002,2026-12-19,pfb_top,detailed placement (scan bits 26 and 27 on clk_ring),0.124,0.00,,,,,
003,2026-12-20,pfb_beam,signoff (routed),0.343,0.00,0.105,0,0,512280,24593
004,2026-12-20,pfb_beam,signoff groups (routed),0.516,0.00,0.107,0,0,512163,29784
005,2026-12-20,pfb_beam,signoff groups (routed; trunk pin stacks),0.507,0.00,0.090,0,0,512163,29784
006,2026-12-20,pfb_top,global route (first trial of the split pins),,,,165,,,
006,2026-12-20,pfb_top,signoff groups (routed),0.549,0.00,0.118,0,0,242026,11829
006,2026-12-20,pfb_top,signoff groups (routed; clock pins on Metal5 and Metal4),0.466,0.00,0.102,0,0,243240,11856
007,2026-12-20,pfb_beam,signoff from a clean checkout,0.516,0.00,0.107,0,0,512260,24688
008,2026-12-20,pfb_beam,signoff from a clean checkout (SIGNOFF PASS),0.507,0.00,0.090,0,0,512160,24688
008,2026-12-20,pfb_top,signoff from a clean checkout (SIGNOFF PASS),0.320,0.00,0.089,0,0,243420,7258
009,2026-12-20,pfb_beam,routed (clock pins kept clear),0.379,0.00,0.081,,0,,
009,2026-12-20,pfb_top,routed (partition clock pins kept clear),0.282,0.00,0.116,,0,,
010,2026-12-20,pfb_beam,signoff from a clean checkout (SIGNOFF PASS),0.467,0.00,0.118,0,0,557434,27718
010,2026-12-20,pfb_top,signoff from a clean checkout (clocks failed on 1 pin),0.377,0.00,0.139,0,0,242003,7250
011,2026-12-20,pfb_beam,signoff from a clean checkout (SIGNOFF PASS),0.467,0.00,0.118,0,0,557434,27718
011,2026-12-20,pfb_top,signoff from a clean checkout (SIGNOFF PASS),0.381,0.00,0.138,0,0,243240,7250
014,2026-12-20,pfb_top,detailed placement (scan outputs gated),0.781,0.00,,,,,7250
014,2026-12-20,pfb_top,routed (sign-off timing only),0.412,0.00,0.135,0,0,242770,7250
014,2026-12-20,pfb_beam,routed (sign-off timing only),0.475,0.00,0.116,0,0,557290,27718
015,2026-12-20,pfb_beam,release signoff from a clean checkout (SIGNOFF PASS),0.475,0.00,0.116,0,0,557289,27718
015,2026-12-20,pfb_top,release signoff from a clean checkout (SIGNOFF PASS),0.412,0.00,0.135,0,0,242770,7250
016,2026-12-20,pfb_beam,routed (flow reports),0.472,0.00,0.087,,,,27849
017,2026-12-20,pfb_top,routed (trunk landings measured against the partition's routed metal),0.510,0.00,0.109,,0,,
018,2026-12-20,pfb_beam,record signoff with the capture mode (SIGNOFF PASS),0.513,0.00,0.111,0,0,558661,27849
018,2026-12-20,pfb_top,record signoff with the capture mode and corner views (SIGNOFF FAIL: view's test-mode reset arc),-1.685,-5.95,0.137,0,0,243041,7249
018,2026-12-20,pfb_top,record signoff with views at test_mode 0 (SIGNOFF PASS),0.630,0.00,0.140,0,0,243717,7249
019,2026-12-20,pfb_beam,release signoff from a clean checkout (SIGNOFF PASS),0.513,0.00,0.111,0,0,558661,27849
019,2026-12-20,pfb_top,release signoff from a clean checkout (SIGNOFF PASS),0.630,0.00,0.140,0,0,243717,7249
021,2026-12-20,pfb_beam,ECO 1 record signoff on release 1.1's routed database (SIGNOFF PASS),0.510,0.00,0.111,0,0,559822,27890
021,2026-12-20,pfb_top,ECO 1 record signoff on release 1.1's routed database (SIGNOFF PASS),0.167,0.00,0.136,0,0,252080,7519
022,2026-12-21,pfb_beam,release 1.2 signoff of the ECO'd level from a clean checkout (SIGNOFF PASS),0.510,0.00,0.111,0,0,559822,27890
022,2026-12-21,pfb_top,release 1.2 signoff of the ECO'd level from a clean checkout (SIGNOFF PASS),0.167,0.00,0.136,0,0,252080,7519
025,2026-12-21,pfb_beam,ECO 2 record signoff on release 1.2's routed database (SIGNOFF PASS),0.499,0.00,0.112,0,0,563496,28007
025,2026-12-21,pfb_top,ECO 2 record signoff on release 1.2's routed database (the checks that give the main figures),0.475,0.00,0.122,0,0,278574,9160
026,2026-12-21,pfb_beam,release 1.3 signoff after ECO 2 from a clean checkout (SIGNOFF PASS),0.499,0.00,0.112,0,0,563496,28007
026,2026-12-21,pfb_top,release 1.3 signoff after ECO 2 from a clean checkout (SIGNOFF PASS),0.475,0.00,0.122,0,0,278574,9160
028,2026-12-21,pfb_beam,ECO 3 record signoff on release 1.3's routed database (SIGNOFF PASS),0.502,0.00,0.112,0,0,563720,28001
028,2026-12-21,pfb_top,ECO 3 record signoff on release 1.3's routed database (31 checks passed; levels passed after the partition's run),0.526,0.00,0.129,0,0,278540,9173
029,2026-12-21,pfb_beam,release 1.4 signoff after ECO 3 from a clean checkout (SIGNOFF PASS),0.502,0.00,0.112,0,0,563720,28001
029,2026-12-21,pfb_top,release 1.4 signoff after ECO 3 from a clean checkout (SIGNOFF PASS),0.526,0.00,0.129,0,0,278540,9173
