name,figure,value
pinega_bsu,bench_beamspace_latency_cycles,8
pinega_bsu,bench_subcarriers_per_cycle,1
pinega_bsu,cell_area_um2,10737.1
pinega_bsu,core_area_um2,35580.4
pinega_bsu,die_area_um2,36742.2
pinega_bsu,excepted_endpoints,274
pinega_bsu,exceptions,12
pinega_bsu,hold_slack_ns,0.008696
pinega_bsu,max_delays_ns,12
pinega_bsu,period_ns,1
pinega_bsu,power_mw,62.1265
pinega_bsu,setup_slack_ns,0.005781
pinega_bsu,synth_cells,64983
pinega_bsu,timed_endpoints,49913
pinega_bsu,wire_length_um,745882
pinega_bsu_eco,bench_beamspace_latency_cycles,8
pinega_bsu_eco,bench_subcarriers_per_cycle,1
pinega_bsu_eco,cell_area_um2,10626.4
pinega_bsu_eco,core_area_um2,35580.4
pinega_bsu_eco,die_area_um2,36742.2
pinega_bsu_eco,excepted_endpoints,280
pinega_bsu_eco,exceptions,12
pinega_bsu_eco,hold_slack_ns,0.007987
pinega_bsu_eco,max_delays_ns,12
pinega_bsu_eco,period_ns,1
pinega_bsu_eco,power_mw,61.7566
pinega_bsu_eco,setup_slack_ns,0.014896
pinega_bsu_eco,synth_cells,64771
pinega_bsu_eco,timed_endpoints,49983
pinega_bsu_eco,wire_length_um,690782
