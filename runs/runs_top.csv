run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,top_cell_area_um2
top_floorplan plan lane 117x104,uncommitted,floorplan,,,,,,3561
top_floorplan lane as placed 120x78,uncommitted,pdn,,,,,,3554
top_check bad input,uncommitted,pdn,,,,,,
top_place latch at segment end,uncommitted,place,-136.0,-671.3,-239.7,0.0998,,4008
top_place latch at lane pin,uncommitted,place,-38.3,-313.7,-239.7,0.0998,,4064
top_cts interim lane view,uncommitted,cts (repair stopped),-4592.7,,,,,
top_cts lane views of 2144313,3db42d2,cts,24.7,0.0,8.7,,,
top_global_route lane views of 2144313,3db42d2,global route (repair stopped),-39.6,-5037.6,-130.7,0,,
top_cts lane branch lead 150,217a5ad,cts,22.2,0.0,7.2,,,
top_global_route resistance aware,217a5ad,global route (repair on the routed estimate),-4.7,-17.9,-9.4,0,,
top_final,56388d3,final (extracted; 1 router marker),-57.6,-4012.8,-85.1,,1,
top_signoff,56388d3,sign-off (SIGNOFF FAIL: 17 checks pass),-57.6,,-85.0,,1,
top2_cts second build,4e4fc0f,cts (before repair; placement estimate),-95.7,-21295.2,-117.3,,,
top4_cts third build,d41e7f5,cts (placement estimate),22.1,0.0,3.8,,,
top4_global_route third build no repair,6603590,global route (routed estimate; M6 and M7 at 1.5x capacitance),-72.3,-30627.5,-30.2,0,,
top4_eco_before third build,6603590,detailed route (extracted; before the ECO),-16.1,-220.3,-19.8,,0,
top4_eco_repaired third build,6603590,eco repairs (extracted; before its reroute),12.3,0.0,5.7,,,
eco_trial1 first routed top,d41e7f5,eco then final (extracted),9.8,0.0,-49.0,,,
eco_trial2 first routed top resistance aware,b4025d3,eco then final (extracted),1.0,0.0,-44.3,,,
top4_eco1 third build first round,19268bc,eco round 1 then extraction (incremental route: 262 violations),14.2,0.0,-13.7,,262,
top4_eco2_repaired third build,19268bc,eco round 2 repairs (extracted; before its reroute),14.2,0.0,5.2,,,
top4_final third build,19268bc,final (extracted; whole top routed again in round 2),15.6,0.0,5.4,,1,
top4_signoff third build,19268bc,sign-off (slack met in both modes at SS TT FF),15.6,,5.4,,1,
top4_flat third build,19268bc,flat timing func (setup at SS and hold at FF; lanes' own netlists and SPEF),-33.8,-394.7,0.7,,,
top4_eco3_repaired third build,f5658aa,eco round 3 repairs (extracted; before its reroute),15.6,0.0,5.4,,,
top4_final3 third build,f5658aa,final (extracted; straps added and whole top routed again in round 3),7.8,0.0,1.3,,1,
top4_signoff3 third build,f5658aa,sign-off (slack met in both modes at SS TT FF; IR 1.16% and 1.38%),7.8,,1.3,,1,
top4_flat3 third build,f5658aa,flat timing func (setup at SS and hold at FF; lanes' own netlists and SPEF),-29.8,-409.1,-3.9,,,
top_cts fourth build,27d2a0e,cts (placement estimate; 1408 hold buffers),23.0,0.0,7.0,,,
top_gr fourth build,27d2a0e,global route (CUGR; routed estimate; no repair),-45.4,-13197.8,-42.3,766,,
top_route fourth build,27d2a0e,detailed route (extracted; before the ECO),-0.9,-0.9,-90.1,,0,
top_eco fourth build,d225c8a,eco round 1 (extracted after its whole route),-5.5,-27.5,3.9,,0,
top_eco2 fourth build,d225c8a,eco round 2 (extracted after its whole route; before round 3),-10.4,-90.1,6.3,,0,
top_final fourth build,cf5205b,final (extracted; after round 3's threshold-voltage swaps),5.6,0.0,6.3,,0,
top_signoff fourth build,cf5205b,sign-off (slack met in both modes at SS TT FF; IR 1.38%),5.6,,6.3,,0,
top_flat fourth build,cf5205b,flat timing func (setup at SS and hold at FF; lanes' own netlists and SPEF),-130.3,-569.0,1.6,,,
top_cts fifth build,3535532,cts (placement estimate; 629 hold buffers),22.8,0.0,7.2,,,
top_gr fifth build,3535532,global route (CUGR; routed estimate; no repair),-46.5,-16081.7,-35.9,347,,
top_route fifth build,3535532,detailed route (extracted; before the ECO),-12.3,-107.9,-52.8,,0,
top_eco fifth build,3535532,eco round 1 (extracted after its whole route),9.0,0.0,1.1,,0,
top_eco2 fifth build,dc61bcc,eco round 2 (extracted after its whole route; before round 3),-1.4,-1.4,7.6,,0,
top_final fifth build,dc61bcc,final (extracted; after round 3's threshold-voltage swaps),5.7,0.0,7.6,,0,
top_signoff fifth build,dc61bcc,sign-off in make signoff (slack met in both modes at SS TT FF; port skew 41.7 ps; IR 1.38%; 151 slew pins),5.7,,7.6,,0,
top_flat fifth build,dc61bcc,flat timing func (setup at SS and hold at FF; lanes' own netlists and SPEF),5.7,0.0,4.1,,,
top_cts sixth build,9fcddef,cts (placement estimate; 649 hold buffers; 1640 lower-row lane repeaters),14.7,0.0,6.7,,,
top_gr sixth build,9fcddef,global route (CUGR; routed estimate; no repair),-118.2,-16901.1,-48.0,198,,
top_route sixth build,9fcddef,detailed route (extracted; before the ECO),-76.0,-212.2,-74.6,,0,
top_eco sixth build,9fcddef,eco round 1 (extracted after its whole route),-39.7,-84.4,-40.8,,0,
top_eco2 sixth build,0830a30,eco round 2 (extracted after its whole route; before round 3),3.9,0.0,8.2,,0,
top_final sixth build,0830a30,final (extracted; after round 3's threshold-voltage swap),8.1,0.0,8.2,,0,
top_signoff sixth build,0830a30,sign-off in make signoff (slack met in both modes at SS TT FF; port skew 51.7 ps; IR 1.38%; 28 slew pins),8.1,,8.2,,0,
top_flat sixth build,0830a30,flat timing func (setup at SS and hold at SS; lanes' own netlists and SPEF; fails),-13.4,-13.4,-3.0,,,
top_eco3 sixth build,a7773ef,eco round 3 (extracted; 493 nets routed again; before round 4),6.9,0.0,10.0,,0,
top_final sixth build after round 4,819577b,final (extracted; after round 4's threshold-voltage swaps),6.9,0.0,7.4,,0,
top_flat sixth build after round 4,819577b,flat timing func (setup at SS and hold at FF; lanes' own netlists and SPEF; passes),6.9,0.0,3.4,,,
top_cts seventh build,3cefc7e,cts (placement estimate; 1396 hold buffers; 1632 lower-row lane repeaters; 1255 cells raised into the strip),21.2,0.0,6.8,,,
top_gr seventh build,3cefc7e,global route (CUGR; routed estimate; no repair; 183 of 1632 column nets leave their column),-51.7,-11247.5,-20.2,257,,
top_route seventh build,3cefc7e,detailed route (extracted; before the ECO stage),-14.5,-270.6,-40.5,,0,
top_eco seventh build first try,uncommitted,eco round (one pass; extracted; 2 nets left open by a pin swap; 10 slew pins at sign-off),-0.7,-0.7,10.0,,0,
top_eco_1 seventh build,3cefc7e,eco pass 1 (extracted; 1036 nets routed again; 8 slew nets left),0.6,0.0,10.0,,0,
top_eco_2 seventh build,3cefc7e,eco pass 2 (extracted; 95 nets routed again; 2 slew nets left),-1.0,-1.0,9.9,,0,
top_eco_3 seventh build,3cefc7e,eco pass 3 (extracted; 28 nets routed again; 1 slew net left; a fourth pass needed),-0.0,-0.0,10.0,,0,
top_eco_4 seventh build,275e607,eco pass 4 by hand on pass 3's database (extracted; split by place; 8 nets routed again; no slew net),3.3,0.0,10.0,,0,
top_eco_1 check of 893c908,893c908,eco pass 1 on the first clean attempt's route (extracted; 1040 nets routed again; 10 slew nets left),1.8,0.0,9.7,,0,
top_eco_2 check of 893c908,893c908,eco pass 2 (extracted; 82 nets routed again; 1 slew net left),-1.7,-7.3,9.9,,0,
top_eco_3 check of 893c908,893c908,eco pass 3 (extracted; 21 nets routed again; no slew net; pass 4 found nothing to repair),0.3,0.0,9.9,,0,
top_final check of 893c908,893c908,final (after the threshold-voltage round; signoff PASS),5.5,0.0,9.9,,0,
top_cts clean run,99c93a7,cts (make signoff from empty folders; placement estimate; equal to the first clean attempt's),21.2,0.0,6.8,,,
top_gr clean run,99c93a7,global route (CUGR; routed estimate; no repair),-51.7,-11247.5,-20.2,257,,
top_route clean run,99c93a7,detailed route (extracted; route.odb equal to the first clean attempt's),-14.5,-270.6,-40.5,,0,
top_eco_1 clean run,99c93a7,eco pass 1 (extracted; 1040 nets routed again in 35.3 min; 10 slew nets left),1.8,0.0,9.7,,0,
top_eco_2 clean run,99c93a7,eco pass 2 (extracted; 82 nets routed again in 33.5 min; 1 slew net left),-1.7,-7.3,9.9,,0,
top_eco_3 clean run,99c93a7,eco pass 3 (extracted; 21 nets routed again in 33.2 min; no slew net; pass 4 found nothing to repair),0.3,0.0,9.9,,0,
top_final clean run,99c93a7,final (after the threshold-voltage round; final.odb equal to the check of 893c908),5.5,0.0,9.9,,0,
top_signoff clean run,99c93a7,sign-off in make signoff (SIGNOFF PASS; 12 of 12 steps in 25023 s),5.5,0.0,9.9,,0,
top_cts_before_repair mend,1aa50d8,clock tree before repair (new arbiter and reset; 8 flow threads),-68.0,-34948.5,-118.6,,,
top_cts mend,079ab9e,cts (placement estimate; 644 hold buffers; 1165 cells raised into the strip; new arbiter and reset),9.9,0.0,7.3,,,
top_gr mend first run,079ab9e,global route (CUGR; routed estimate; 198 of 1632 column nets leave their column; run stopped to mend the rst_n bound),-103.0,-49893.3,-9.7,224,,
top_cts mend,4567074,cts (placement estimate; 644 hold buffers; rst_n on the ideal clock),22.7,0.0,7.3,,,
top_gr mend,4567074,global route (CUGR; routed estimate; no repair; 199 of 1632 column nets leave their column; 177 pins over a slew or capacitance limit),-85.9,-47593.8,-6.9,216,,
top_route mend,4567074,detailed route (extracted; before the ECO stage; 67 min at 8 threads),-26.0,-414.6,-28.9,,0,
top_eco_1 mend,35d7ee6,eco pass 1 (extracted; 515 cells new or resized; 1055 nets routed again in 48.4 min at 14 threads; 4 slew nets left),0.7,0.0,-3.7,,0,
top_eco_2 mend,35d7ee6,eco pass 2 (extracted; 94 nets routed again in 47.6 min; no slew net; pass 3 found nothing to repair),0.8,0.0,10.0,,0,
top_eco2 mend,35d7ee6,threshold-voltage round (extracted; 2 cells swapped to SLVT; nothing routed again),8.7,0.0,10.0,,,
top_final mend,35d7ee6,final (extracted; after the threshold-voltage round),8.7,0.0,10.0,,0,
top_signoff mend,35d7ee6,sign-off (SIGNOFF PASS; 30 passed; port skew 40.1 ps; IR 1.16% and 1.38%; no slew pin),8.7,0.0,10.0,,0,
top_flat mend,35d7ee6,flat timing func (setup at SS and hold at FF; lanes' own netlists and SPEF; passes),8.7,0.0,3.5,,,
top_cts_before_repair store,0876d09,clock tree before repair (store completion and arbiter changes; 8 flow threads),-57.5,-9501.4,-145.5,,,
top_cts store,0876d09,cts (placement estimate; 1435 hold buffers; 1304 cells raised into the strip),25.7,0.0,6.2,,,
top_gr store,0876d09,global route (CUGR; routed estimate; no repair; 192 of 1632 column nets leave their column; 128 pins over a slew or capacitance limit),-48.7,-14089.7,-6.8,289,,
top_route store,915f3ce,detailed route (extracted; before the ECO stage; 52 min at 14 threads),-12.0,-232.5,-11.8,,0,
top_eco_1 store,915f3ce,eco pass 1 (extracted; 42 slew nets (18 column nets); 564 cells new or resized; 1193 nets routed again in 44.8 min at 14 threads),-5.9,-37.5,8.0,,0,
top_eco_2 store,915f3ce,eco pass 2 (extracted; 8 slew nets; 90 cells new or resized; 204 nets routed again in 41.2 min; 1 slew net left),6.5,0.0,10.0,,0,
top_eco_3 store,915f3ce,eco pass 3 (extracted; 1 slew net; 3 cells new or resized; 4 nets routed again in 41.0 min; pass 4 found nothing to repair),8.3,0.0,10.0,,0,
top_eco2 store,915f3ce,threshold-voltage round (extracted; no cell swapped),8.3,0.0,10.0,,,
top_final store,915f3ce,final (extracted),8.3,0.0,10.0,,0,
top_cts_before_repair launch first,6e42827,clock tree before repair (estimate; run stopped with no repair step after 50 min),-113.1,-35071.2,-122.9,,,
top_cts_before_repair launch,5c5f94e,clock tree before repair (estimate; 8 flow threads),-85.2,-25318.8,-114.3,,,
top_cts launch,5c5f94e,cts (estimate; 1298 hold buffers; port registers at most 29.5 ps from the mean),23.1,0.0,8.9,,,
top_gr launch,5c5f94e,global route (estimate; 207 of 1632 column nets leave their column),-62.3,-23662.8,-3.7,231,,
top_route launch,5c5f94e,detailed route (extracted; before the ECO stage; 51 min at 14 threads),-83.4,-33810.7,-15.5,,0,
top_eco_1 launch,5c5f94e,eco pass 1 repair (on the extraction with estimates for new cells; 32 slew nets; 713 cells new or resized; 352 hold buffers; its detailed route not finished at this commit),7.0,0.0,10.0,,,
