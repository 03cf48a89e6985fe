name,figure,value
epdcch,bench_drain_cycles,5375
epdcch,bench_lanes,4
epdcch,bench_latency_cycles,7454
epdcch,cell_area_um2,1.04768e+06
epdcch,core_area_um2,2.85311e+06
epdcch,die_area_um2,2.93236e+06
epdcch,drain_cycles_at_8_lanes,2687.5
epdcch,excepted_endpoints,33652
epdcch,exceptions,9
epdcch,hold_slack_ns,0.02246
epdcch,max_delays_ns,129.28
epdcch,period_ns,7.44
epdcch,power_mw,66.0474
epdcch,setup_slack_ns,0.364119
epdcch,synth_cells,40708
epdcch,timed_endpoints,55208
epdcch,wire_length_um,3.6285e+06
