name,figure,value
ifec,bench_codeword_cycles,62
ifec,bench_latency_cycles,65
ifec,cell_area_um2,6819.58
ifec,core_area_um2,27329
ifec,die_area_um2,28785.4
ifec,excepted_endpoints,0
ifec,exceptions,2
ifec,hold_slack_ns,0.007855
ifec,period_ns,1.2048
ifec,power_mw,40.8439
ifec,setup_slack_ns,0.035701
ifec,synth_cells,41140
ifec,timed_endpoints,28110
ifec,wire_length_um,494198
