name,figure,value
delavan_duc,bench_antenna_msps,245.76
delavan_duc,bench_latency_error_cycles,0
delavan_duc,bench_reprime_cycles,71
delavan_duc,cell_area_um2,12801.6
delavan_duc,core_area_um2,30639
delavan_duc,die_area_um2,31415.8
delavan_duc,excepted_endpoints,660
delavan_duc,exceptions,26
delavan_duc,hold_slack_ns,0.007373
delavan_duc,max_delays_ns,0.72
delavan_duc,period_ns,0.904
delavan_duc,power_mw,111.515
delavan_duc,setup_slack_ns,0.019091
delavan_duc,synth_cells,69467
delavan_duc,timed_endpoints,70798
delavan_duc,wire_length_um,496141
