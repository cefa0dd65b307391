name,figure,value
ifec,bench_codeword_cycles,62
ifec,bench_latency_cycles,65
ifec,cell_area_um2,6970.33
ifec,core_area_um2,27329
ifec,die_area_um2,28785.4
ifec,excepted_endpoints,0
ifec,exceptions,2
ifec,hold_slack_ns,0.013415
ifec,period_ns,1.2048
ifec,power_mw,40.998
ifec,setup_slack_ns,0.048255
ifec,synth_cells,41419
ifec,timed_endpoints,28114
ifec,wire_length_um,507807
ifec64,bench_codeword_cycles,31
ifec64,bench_latency_cycles,37
ifec64,cell_area_um2,12290.5
ifec64,core_area_um2,37865.4
ifec64,die_area_um2,39576.3
ifec64,excepted_endpoints,0
ifec64,exceptions,1
ifec64,hold_slack_ns,0.011597
ifec64,period_ns,1.2048
ifec64,power_mw,64.8324
ifec64,setup_slack_ns,0.01374
ifec64,synth_cells,75091
ifec64,timed_endpoints,51686
ifec64,wire_length_um,867504
ifec64_leakage,bench_codeword_cycles,31
ifec64_leakage,bench_latency_cycles,37
ifec64_leakage,cell_area_um2,12290.5
ifec64_leakage,core_area_um2,37865.4
ifec64_leakage,die_area_um2,39576.3
ifec64_leakage,excepted_endpoints,0
ifec64_leakage,exceptions,1
ifec64_leakage,hold_slack_ns,0.01234
ifec64_leakage,period_ns,1.2048
ifec64_leakage,power_mw,63.5437
ifec64_leakage,setup_slack_ns,0.010525
ifec64_leakage,synth_cells,75091
ifec64_leakage,timed_endpoints,51686
ifec64_leakage,wire_length_um,867504
ifec_fast,bench_codeword_cycles,62
ifec_fast,bench_latency_cycles,65
ifec_fast,cell_area_um2,7163.17
ifec_fast,core_area_um2,27329
ifec_fast,die_area_um2,28785.4
ifec_fast,excepted_endpoints,0
ifec_fast,exceptions,1
ifec_fast,hold_slack_ns,0.013206
ifec_fast,period_ns,1.0541
ifec_fast,power_mw,46.2619
ifec_fast,setup_slack_ns,0.047911
ifec_fast,synth_cells,42242
ifec_fast,timed_endpoints,34652
ifec_fast,wire_length_um,532766
ifec_fast_leakage,bench_codeword_cycles,62
ifec_fast_leakage,bench_latency_cycles,65
ifec_fast_leakage,cell_area_um2,7163.17
ifec_fast_leakage,core_area_um2,27329
ifec_fast_leakage,die_area_um2,28785.4
ifec_fast_leakage,excepted_endpoints,0
ifec_fast_leakage,exceptions,1
ifec_fast_leakage,hold_slack_ns,0.013215
ifec_fast_leakage,period_ns,1.0541
ifec_fast_leakage,power_mw,45.6266
ifec_fast_leakage,setup_slack_ns,0.023744
ifec_fast_leakage,synth_cells,42242
ifec_fast_leakage,timed_endpoints,34652
ifec_fast_leakage,wire_length_um,532766
ifec_leakage,bench_codeword_cycles,62
ifec_leakage,bench_latency_cycles,65
ifec_leakage,cell_area_um2,6970.33
ifec_leakage,core_area_um2,27329
ifec_leakage,die_area_um2,28785.4
ifec_leakage,excepted_endpoints,0
ifec_leakage,exceptions,2
ifec_leakage,hold_slack_ns,0.013415
ifec_leakage,period_ns,1.2048
ifec_leakage,power_mw,40.8704
ifec_leakage,setup_slack_ns,0.028406
ifec_leakage,synth_cells,41419
ifec_leakage,timed_endpoints,28114
ifec_leakage,wire_length_um,507807
ifec_metal_eco,bench_codeword_cycles,62
ifec_metal_eco,bench_latency_cycles,65
ifec_metal_eco,cell_area_um2,6970.33
ifec_metal_eco,core_area_um2,27329
ifec_metal_eco,die_area_um2,28785.4
ifec_metal_eco,excepted_endpoints,0
ifec_metal_eco,exceptions,1
ifec_metal_eco,hold_slack_ns,0.013427
ifec_metal_eco,period_ns,1.2048
ifec_metal_eco,power_mw,40.6107
ifec_metal_eco,setup_slack_ns,0.028406
ifec_metal_eco,synth_cells,41696
ifec_metal_eco,timed_endpoints,34652
ifec_metal_eco,wire_length_um,507817
ifec_scan_enable,bench_codeword_cycles,62
ifec_scan_enable,bench_latency_cycles,65
ifec_scan_enable,cell_area_um2,6970.33
ifec_scan_enable,core_area_um2,27329
ifec_scan_enable,die_area_um2,28785.4
ifec_scan_enable,excepted_endpoints,0
ifec_scan_enable,exceptions,1
ifec_scan_enable,hold_slack_ns,0.013415
ifec_scan_enable,period_ns,1.2048
ifec_scan_enable,power_mw,40.8704
ifec_scan_enable,setup_slack_ns,0.028406
ifec_scan_enable,synth_cells,41419
ifec_scan_enable,timed_endpoints,34652
ifec_scan_enable,wire_length_um,507807
