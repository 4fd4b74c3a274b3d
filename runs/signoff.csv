name,figure,value
skagit_chip,bench_egress_idle_beats,0
skagit_chip,bench_grant_to_header_cycles,7
skagit_chip,bench_ingress_xoff_cycles,0
skagit_chip,cell_area_um2,825069
skagit_chip,core_area_um2,3.70425e+06
skagit_chip,die_area_um2,7.0821e+06
skagit_chip,excepted_endpoints,1640
skagit_chip,exceptions,17
skagit_chip,hold_slack_ns,0.044127
skagit_chip,max_delays_ns,9.76562
skagit_chip,period_ns,9.76562
skagit_chip,power_mw,35.3776
skagit_chip,setup_slack_ns,-0.126084
skagit_chip,synth_cells,28428
skagit_chip,timed_endpoints,52739
skagit_chip,wire_length_um,4.24716e+06
