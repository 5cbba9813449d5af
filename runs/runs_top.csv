run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,top_cell_area_um2
top_floorplan plan lane 117x104,uncommitted,floorplan,,,,,,3561
top_floorplan lane as placed 120x78,uncommitted,pdn,,,,,,3554
top_check bad input,uncommitted,pdn,,,,,,
top_place latch at segment end,uncommitted,place,-136.0,-671.3,-239.7,0.0998,,4008
top_place latch at lane pin,uncommitted,place,-38.3,-313.7,-239.7,0.0998,,4064
top_cts interim lane view,uncommitted,cts (repair stopped),-4592.7,,,,,
