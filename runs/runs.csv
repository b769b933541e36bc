run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
lane_place_01,sgr_lane,detailed placement,-1.458,-192.231,not measured,not routed,not routed,1777
lane_place_02,sgr_lane,detailed placement,0.145,0.000,0.013,not routed,not routed,1766
lane_place_03,sgr_lane,detailed placement,0.148,0.000,0.013,not routed,not routed,1937
top_place_01,sgr_top,global placement,-0.646,-78.797,-0.001,not routed,not routed,9773
lane_place_04,sgr_lane,detailed placement,0.154,0.000,0.013,not routed,not routed,1945
top_place_02,sgr_top,detailed placement,-0.001,-0.001,-0.001,not routed,not routed,10037
top_place_03,sgr_top,detailed placement,0.004,0.000,-0.001,not routed,not routed,10034
lane_route_01,sgr_lane,GDS and sign-off,0.071,0.000,-0.005,0,0,2228
top_place_04,sgr_top,detailed placement,0.000,0.000,not measured,not routed,not routed,not measured
top_cts_01,sgr_top,clock tree trials (stopped in repair),-0.120,not measured,-0.103,not routed,not routed,not measured
lane_route_02,sgr_lane,GDS and sign-off,0.127,0.000,-0.031,0,0,2200
top_route_01,sgr_top,global route (stopped with overflow),-0.035,-1.361,0.000,24696,not routed,not measured
lane_route_03,sgr_lane,GDS and sign-off (stopped after timing),not measured,not measured,-0.002,0,0,not measured
lane_route_04,sgr_lane,GDS and sign-off,0.081,0.000,0.003,0,0,2343
top_route_02,sgr_top,global route repair estimate (detailed route stopped in its second pass),-0.071,-1.974,-0.099,0,not routed,not measured
lane_route_05,sgr_lane,GDS and sign-off,0.081,0.000,0.003,0,0,2343
top_route_03,sgr_top,global route (detailed route stopped in its fourth pass),-0.241,not measured,-0.012,0,not routed,not measured
lane_route_06,sgr_lane,GDS and sign-off,0.081,0.000,0.003,0,0,2343
top_route_04,sgr_top,GDS and sign-off,-0.065,-0.354,-0.130,0,22 M7.W.2 markers,12440
top_cts_02,sgr_top,clock tree (stopped for the ring RTL change),-0.025,-0.863,not measured,not routed,not routed,not measured
lane_route_07,sgr_lane,GDS and sign-off,0.081,0.000,0.005,0,0,2396
top_route_05,sgr_top,global route (stopped in the hold fix),-0.238,not measured,not measured,0,not routed,not measured
top_route_06,sgr_top,GDS and sign-off (all but bench coverage mutants gatesim rtl),-0.061,-0.651,-0.010,0,0 judged markers,12459
top_route_07,sgr_top,GDS and sign-off after the ECO (routing drc lvs fail),-0.057,-0.400,0.004,0,24449 Min_Area 35699 V1.M2.EN.2,12507
top_route_08,sgr_top,GDS and sign-off after two ECO passes,-0.044,-0.569,0.008,0,0 judged markers,12537
top_route_09,sgr_top,make signoff from a clean clone (two ECO passes),-0.003,-0.003,0.007,0,0 judged markers,12550
top_route_10,sgr_top,GDS and sign-off before any ECO pass (port buffer band),-0.050,-0.537,-0.015,0,0 judged markers,12551
top_route_11,sgr_top,GDS and sign-off after two ECO passes routing only the touched nets,0.010,0,-0.004,0,0 judged markers,12566
lane_eco_02,sgr_lane,ECO pass with its route in sessions of its own (not signed off),0.080,0,0.007,0,0 violations,not measured
top_route_12,sgr_top,make signoff from a clean clone after two ECO passes with the clock window,0.006,0,0.010,0,0 judged markers,12617
top_route_13,sgr_top,make signoff after two ECO passes on the key change and joint reset mends,-0.030,-0.076,0.006,0,0 judged markers,12772
top_route_14,sgr_top,mended ECO on top_route_13's route database; 420 nets left without guide or wire,0.011,0,-0.012,0,0 judged markers; 420 opens,12738
top_route_15,sgr_top,mended ECO with a full global route; first pass only,-0.006,-0.006,-0.006,0,0 judged markers,12720
top_route_16,sgr_top,make signoff after ECO pass 2 (one field-gate skew stage out; clock window on the extraction),0.0086,0,0.00035,0,0 judged markers,12738
top_route_17,sgr_top,make signoff after ECO pass 3 (hold repair only on pass 2's wires),0.0085,0,0.0092,0,0 judged markers,12739
