name,figure,value
corydon_nle,bench_symbol_cycles,128
corydon_nle,cell_area_um2,7762.14
corydon_nle,core_area_um2,21041.3
corydon_nle,die_area_um2,22340.6
corydon_nle,excepted_endpoints,457
corydon_nle,exceptions,12
corydon_nle,hold_slack_ns,0.005447
corydon_nle,max_delays_ns,0.889
corydon_nle,period_ns,0.889
corydon_nle,power_mw,79.3331
corydon_nle,setup_slack_ns,0.020211
corydon_nle,synth_cells,52677
corydon_nle,timed_endpoints,27798
corydon_nle,wire_length_um,371324
corydon_nle_1g25,bench_symbol_cycles,128
corydon_nle_1g25,cell_area_um2,7762.14
corydon_nle_1g25,core_area_um2,21041.3
corydon_nle_1g25,die_area_um2,22340.6
corydon_nle_1g25,excepted_endpoints,457
corydon_nle_1g25,exceptions,12
corydon_nle_1g25,hold_slack_ns,0.005447
corydon_nle_1g25,max_delays_ns,0.8
corydon_nle_1g25,period_ns,0.8
corydon_nle_1g25,power_mw,88.1598
corydon_nle_1g25,setup_slack_ns,0.006522
corydon_nle_1g25,synth_cells,52677
corydon_nle_1g25,timed_endpoints,27798
corydon_nle_1g25,wire_length_um,371324
corydon_nle_1g25_eco1,bench_symbol_cycles,128
corydon_nle_1g25_eco1,cell_area_um2,7911.01
corydon_nle_1g25_eco1,core_area_um2,21041.3
corydon_nle_1g25_eco1,die_area_um2,22340.6
corydon_nle_1g25_eco1,excepted_endpoints,481
corydon_nle_1g25_eco1,exceptions,12
corydon_nle_1g25_eco1,hold_slack_ns,0.012998
corydon_nle_1g25_eco1,max_delays_ns,0.8
corydon_nle_1g25_eco1,period_ns,0.8
corydon_nle_1g25_eco1,power_mw,88.4019
corydon_nle_1g25_eco1,setup_slack_ns,0.009689
corydon_nle_1g25_eco1,synth_cells,53026
corydon_nle_1g25_eco1,timed_endpoints,27862
corydon_nle_1g25_eco1,wire_length_um,389372
corydon_nle_eco1,bench_symbol_cycles,128
corydon_nle_eco1,cell_area_um2,7894.95
corydon_nle_eco1,core_area_um2,21041.3
corydon_nle_eco1,die_area_um2,22340.6
corydon_nle_eco1,excepted_endpoints,481
corydon_nle_eco1,exceptions,12
corydon_nle_eco1,hold_slack_ns,0.010597
corydon_nle_eco1,max_delays_ns,0.889
corydon_nle_eco1,period_ns,0.889
corydon_nle_eco1,power_mw,79.4443
corydon_nle_eco1,setup_slack_ns,0.019834
corydon_nle_eco1,synth_cells,53026
corydon_nle_eco1,timed_endpoints,27862
corydon_nle_eco1,wire_length_um,386397
