run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
lane_synth_lsb8,uncommitted,synthesis,,,,,,4322.1
lane_synth_lsb16,uncommitted,synthesis,,,,,,4503.4
lane_synth_lsb24,uncommitted,synthesis,,,,,,4724.0
lane_place_scan_en,uncommitted,placement,-196.5,-53544.1,-1.3,,,4906.3
lane_place_multicycle,uncommitted,placement,246.2,0.0,-0.5,,,4907.0
lane_place_rtl_update,uncommitted,placement,276.1,0.0,1.0,0,,4860.4
lane_floorplan_turned_macro,uncommitted,floorplan check (3 items fail as intended),,,,,,
lane_place_rtl_update2,uncommitted,placement,269.4,0.0,0.9,,,4887.8
lane_place_lsb24,uncommitted,placement,266.8,0.0,-12.5,,,5201.7
lane_cts_bufx2_hold,uncommitted,clock tree (global route stopped with overflow),229.3,0.0,13.3,,,5990.9
lane_cts_hb_hold,uncommitted,clock tree,229.2,0.0,8.5,,,5754.9
lane_global_route,uncommitted,global route,113.8,0.0,0.2,0,,5821.5
lane_route_two_passes,uncommitted,final (detailed route stopped after 2 passes),90.0,0.0,1.0,0,2202,5821.5
lane_signoff_two_passes,uncommitted,sign-off (FAIL: routing lvs slack clocks electrical ir record),90.0,0.0,-2.7,0,2202,5821.5
lane_cts_bank_buffers,2144313,clock tree,166.4,0.0,8.8,,,5715.9
lane_route_per_layer,2144313,final (clean route in 5 passes),226.8,0.0,-8.6,0,0,5788.2
lane_signoff_clean_route,2144313,sign-off (FAIL: hold slew port_buffers ir record),226.8,0.0,-8.6,0,0,5788.2
lane_global_route_bank_straps,3db42d2,global route (9 edges over; allow_congestion),127.3,0.0,8.3,9,,5903.0
lane_final_bank_straps,3db42d2,final (clean route in 7 passes; ECO found no hold miss),138.0,0.0,1.5,0,0,5903.0
lane_signoff_bank_straps,3db42d2,sign-off (FAIL: slew 26 pins; rest passes),138.0,0.0,1.5,0,0,5903.0
lane_global_route_slew_last,7d5afdf,global route (last slew repair after the hold buffers),127.3,0.0,8.3,9,,5904.7
lane_final_vt_swap_eco,d399d31,final (ECO: 9 Vt swaps for hold; nothing routed again),142.8,0.0,8.2,0,0,5904.7
lane_signoff_vt_swap_eco,d399d31,sign-off (SIGNOFF PASS),142.8,0.0,7.6,0,0,5904.7
lane_final clean run,99c93a7,final (make signoff from empty folders; views equal to the first clean attempt's),142.8,0.0,8.2,,0,5904.7
lane_signoff clean run,99c93a7,sign-off (SIGNOFF PASS; --release SIGNOFF PASS),142.8,0.0,7.6,,0,5904.7
lane_signoff mend,1aa50d8,sign-off (SIGNOFF PASS; lane rebuilt from empty folders; bench on the new arbiter),142.8,0.0,7.6,,0,5904.7
