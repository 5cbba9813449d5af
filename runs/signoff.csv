name,figure,value
oleron_lane,bench_chain_rate_pct,99.57
oleron_lane,bench_cycles,2679
oleron_lane,cell_area_um2,3953.24
oleron_lane,core_area_um2,9452.96
oleron_lane,die_area_um2,9885.46
oleron_lane,excepted_endpoints,0
oleron_lane,exceptions,2
oleron_lane,hold_slack_ns,0.007593
oleron_lane,period_ns,1.25
oleron_lane,power_mw,52.9387
oleron_lane,setup_slack_ns,0.142781
oleron_lane,synth_cells,19244
oleron_lane,timed_endpoints,19370
oleron_lane,wire_length_um,245606
oleron_vpu,bench_chain_rate_pct,100
oleron_vpu,bench_cycles,2671
oleron_vpu,cell_area_um2,4736.39
oleron_vpu,core_area_um2,126475
oleron_vpu,die_area_um2,130860
oleron_vpu,excepted_endpoints,4
oleron_vpu,exceptions,8
oleron_vpu,hold_slack_ns,0.010013
oleron_vpu,max_delays_ns,1
oleron_vpu,period_ns,1.25
oleron_vpu,power_mw,437.268
oleron_vpu,setup_slack_ns,0.008289
oleron_vpu,synth_cells,26616
oleron_vpu,timed_endpoints,23817
oleron_vpu,wire_length_um,587872
