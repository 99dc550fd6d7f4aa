name,figure,value
stub_router,bench_header_latency_cycles,13
stub_router,bench_stubs_per_frame,1920
stub_router,cell_area_um2,2.76077e+06
stub_router,core_area_um2,5.28355e+06
stub_router,die_area_um2,5.32302e+06
stub_router,excepted_endpoints,6686
stub_router,exceptions,6
stub_router,hold_slack_ns,0.054376
stub_router,max_delays_ns,46.45
stub_router,period_ns,6.45
stub_router,power_mw,125.377
stub_router,setup_slack_ns,0.498679
stub_router,synth_cells,104499
stub_router,timed_endpoints,121290
stub_router,wire_length_um,9.65973e+06
