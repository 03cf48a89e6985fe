name,figure,value
epdcch,bench_drain_cycles,5375
epdcch,bench_lanes,4
epdcch,bench_latency_cycles,7454
epdcch,cell_area_um2,994912
epdcch,core_area_um2,2.85311e+06
epdcch,die_area_um2,2.93236e+06
epdcch,drain_cycles_at_8_lanes,2687.5
epdcch,excepted_endpoints,33668
epdcch,exceptions,9
epdcch,hold_slack_ns,0.022989
epdcch,max_delays_ns,129.28
epdcch,period_ns,7.44
epdcch,power_mw,50.371
epdcch,setup_slack_ns,0.398379
epdcch,synth_cells,40708
epdcch,timed_endpoints,55216
epdcch,wire_length_um,3.61103e+06
