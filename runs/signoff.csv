name,figure,value
delavan_duc,bench_antenna_msps,245.76
delavan_duc,bench_latency_error_cycles,0
delavan_duc,bench_reprime_cycles,71
delavan_duc,cell_area_um2,12703.1
delavan_duc,core_area_um2,30639
delavan_duc,die_area_um2,31415.8
delavan_duc,excepted_endpoints,660
delavan_duc,exceptions,26
delavan_duc,hold_slack_ns,0.007968
delavan_duc,max_delays_ns,0.72
delavan_duc,period_ns,0.904
delavan_duc,power_mw,111.370
delavan_duc,setup_slack_ns,0.017759
delavan_duc,synth_cells,68902
delavan_duc,timed_endpoints,70862
delavan_duc,wire_length_um,491817
delavan_duc_eco,bench_antenna_msps,245.76
delavan_duc_eco,bench_latency_error_cycles,0
delavan_duc_eco,bench_reprime_cycles,71
delavan_duc_eco,cell_area_um2,12792.9
delavan_duc_eco,core_area_um2,30639
delavan_duc_eco,die_area_um2,31415.8
delavan_duc_eco,excepted_endpoints,660
delavan_duc_eco,exceptions,26
delavan_duc_eco,hold_slack_ns,0.009078
delavan_duc_eco,max_delays_ns,0.72
delavan_duc_eco,period_ns,0.904
delavan_duc_eco,power_mw,111.296
delavan_duc_eco,setup_slack_ns,0.019268
delavan_duc_eco,synth_cells,69467
delavan_duc_eco,timed_endpoints,70802
delavan_duc_eco,wire_length_um,493765
