name,figure,value
corydon_nle,bench_symbol_cycles,128
corydon_nle,cell_area_um2,8070
corydon_nle,core_area_um2,21041.3
corydon_nle,die_area_um2,22340.6
corydon_nle,excepted_endpoints,463
corydon_nle,exceptions,12
corydon_nle,hold_slack_ns,0.004631
corydon_nle,max_delays_ns,0.889
corydon_nle,period_ns,0.889
corydon_nle,power_mw,64.5302
corydon_nle,setup_slack_ns,0.019584
corydon_nle,synth_cells,53701
corydon_nle,timed_endpoints,27822
corydon_nle,wire_length_um,394021
