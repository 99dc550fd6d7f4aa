name,figure,value
stub_router,bench_header_latency_cycles,13
stub_router,bench_stubs_per_frame,1920
stub_router,cell_area_um2,2.75112e+06
stub_router,core_area_um2,5.28355e+06
stub_router,die_area_um2,5.32302e+06
stub_router,excepted_endpoints,6270
stub_router,exceptions,6
stub_router,hold_slack_ns,0.035002
stub_router,max_delays_ns,46.45
stub_router,period_ns,6.45
stub_router,power_mw,125.664
stub_router,setup_slack_ns,0.256588
stub_router,synth_cells,104845
stub_router,timed_endpoints,120925
stub_router,wire_length_um,9.33225e+06
stub_router_175,bench_header_latency_cycles,13
stub_router_175,bench_inner_share_pct,52
stub_router_175,bench_stubs_per_frame,1920
stub_router_175,cell_area_um2,2.77474e+06
stub_router_175,core_area_um2,5.28355e+06
stub_router_175,die_area_um2,5.32302e+06
stub_router_175,excepted_endpoints,6270
stub_router_175,exceptions,6
stub_router_175,hold_slack_ns,0.040001
stub_router_175,max_delays_ns,45.714
stub_router_175,period_ns,5.714
stub_router_175,power_mw,142.371
stub_router_175,setup_slack_ns,0.115765
stub_router_175,synth_cells,105330
stub_router_175,timed_endpoints,120941
stub_router_175,wire_length_um,9.5354e+06
stub_router_eco,bench_header_latency_cycles,13
stub_router_eco,bench_inner_share_pct,52
stub_router_eco,bench_stubs_per_frame,1920
stub_router_eco,cell_area_um2,2.76117e+06
stub_router_eco,core_area_um2,5.28355e+06
stub_router_eco,die_area_um2,5.32302e+06
stub_router_eco,eco_cells_changed,1071
stub_router_eco,excepted_endpoints,6270
stub_router_eco,exceptions,6
stub_router_eco,hold_slack_ns,0.035608
stub_router_eco,max_delays_ns,46.45
stub_router_eco,period_ns,6.45
stub_router_eco,power_mw,125.53
stub_router_eco,setup_slack_ns,0.122884
stub_router_eco,synth_cells,104852
stub_router_eco,timed_endpoints,120941
stub_router_eco,wire_length_um,9.56146e+06
