name,figure,value
skagit_chip,bench_egress_idle_beats,0
skagit_chip,bench_grant_to_header_cycles,7
skagit_chip,bench_ingress_xoff_cycles,0
skagit_chip,cell_area_um2,782511
skagit_chip,core_area_um2,3.70425e+06
skagit_chip,die_area_um2,7.0821e+06
skagit_chip,excepted_endpoints,1002
skagit_chip,exceptions,17
skagit_chip,hold_slack_ns,0.042922
skagit_chip,max_delays_ns,9.76562
skagit_chip,period_ns,9.76562
skagit_chip,power_mw,33.3431
skagit_chip,setup_slack_ns,-0.094239
skagit_chip,synth_cells,28570
skagit_chip,timed_endpoints,52849
skagit_chip,wire_length_um,4.45761e+06
