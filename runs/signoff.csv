name,figure,value
kayagum_sar,bench_egress_bits_per_clock,64
kayagum_sar,bench_ingress_bits_per_clock,64
kayagum_sar,bench_transit_cycles,3
kayagum_sar,cell_area_um2,679103
kayagum_sar,core_area_um2,1.01691e+07
kayagum_sar,die_area_um2,1.057e+07
kayagum_sar,excepted_endpoints,13074
kayagum_sar,exceptions,25
kayagum_sar,hold_slack_ns,0.124004
kayagum_sar,max_delays_ns,88.333
kayagum_sar,period_ns,13.333
kayagum_sar,power_mw,122.319
kayagum_sar,setup_slack_ns,1.28321
kayagum_sar,synth_cells,31801
kayagum_sar,timed_endpoints,61456
kayagum_sar,wire_length_um,4.03074e+06
kayagum_sar_90,bench_egress_bits_per_clock,64
kayagum_sar_90,bench_ingress_bits_per_clock,64
kayagum_sar_90,bench_transit_cycles,3
kayagum_sar_90,cell_area_um2,695996
kayagum_sar_90,core_area_um2,1.01691e+07
kayagum_sar_90,die_area_um2,1.057e+07
kayagum_sar_90,excepted_endpoints,13088
kayagum_sar_90,exceptions,25
kayagum_sar_90,hold_slack_ns,0.125305
kayagum_sar_90,max_delays_ns,86.111
kayagum_sar_90,period_ns,11.111
kayagum_sar_90,power_mw,144.942
kayagum_sar_90,setup_slack_ns,0.442635
kayagum_sar_90,synth_cells,32858
kayagum_sar_90,timed_endpoints,61479
kayagum_sar_90,wire_length_um,4.01598e+06
kayagum_sar_90_eco1,bench_egress_bits_per_clock,64
kayagum_sar_90_eco1,bench_ingress_bits_per_clock,64
kayagum_sar_90_eco1,bench_transit_cycles,3
kayagum_sar_90_eco1,cell_area_um2,715624
kayagum_sar_90_eco1,core_area_um2,1.01691e+07
kayagum_sar_90_eco1,die_area_um2,1.057e+07
kayagum_sar_90_eco1,excepted_endpoints,13088
kayagum_sar_90_eco1,exceptions,25
kayagum_sar_90_eco1,hold_slack_ns,0.125474
kayagum_sar_90_eco1,max_delays_ns,86.111
kayagum_sar_90_eco1,period_ns,11.111
kayagum_sar_90_eco1,power_mw,144.946
kayagum_sar_90_eco1,setup_slack_ns,0.442025
kayagum_sar_90_eco1,synth_cells,32858
kayagum_sar_90_eco1,timed_endpoints,61479
kayagum_sar_90_eco1,wire_length_um,4.03115e+06
kayagum_sar_90_eco2,bench_egress_bits_per_clock,64
kayagum_sar_90_eco2,bench_ingress_bits_per_clock,64
kayagum_sar_90_eco2,bench_transit_cycles,3
kayagum_sar_90_eco2,cell_area_um2,715624
kayagum_sar_90_eco2,core_area_um2,1.01691e+07
kayagum_sar_90_eco2,die_area_um2,1.057e+07
kayagum_sar_90_eco2,excepted_endpoints,13088
kayagum_sar_90_eco2,exceptions,25
kayagum_sar_90_eco2,hold_slack_ns,0.125474
kayagum_sar_90_eco2,max_delays_ns,86.111
kayagum_sar_90_eco2,period_ns,11.111
kayagum_sar_90_eco2,power_mw,144.946
kayagum_sar_90_eco2,setup_slack_ns,0.442025
kayagum_sar_90_eco2,synth_cells,32472
kayagum_sar_90_eco2,timed_endpoints,61479
kayagum_sar_90_eco2,wire_length_um,4.03153e+06
kayagum_sar_eco1,bench_egress_bits_per_clock,64
kayagum_sar_eco1,bench_ingress_bits_per_clock,64
kayagum_sar_eco1,bench_transit_cycles,3
kayagum_sar_eco1,cell_area_um2,679641
kayagum_sar_eco1,core_area_um2,1.01691e+07
kayagum_sar_eco1,die_area_um2,1.057e+07
kayagum_sar_eco1,excepted_endpoints,13100
kayagum_sar_eco1,exceptions,25
kayagum_sar_eco1,hold_slack_ns,0.117839
kayagum_sar_eco1,max_delays_ns,88.333
kayagum_sar_eco1,period_ns,13.333
kayagum_sar_eco1,power_mw,122.319
kayagum_sar_eco1,setup_slack_ns,1.28321
kayagum_sar_eco1,synth_cells,32076
kayagum_sar_eco1,timed_endpoints,61485
kayagum_sar_eco1,wire_length_um,4.05831e+06
kayagum_sar_eco2,bench_egress_bits_per_clock,64
kayagum_sar_eco2,bench_ingress_bits_per_clock,64
kayagum_sar_eco2,bench_transit_cycles,3
kayagum_sar_eco2,cell_area_um2,682418
kayagum_sar_eco2,core_area_um2,1.01691e+07
kayagum_sar_eco2,die_area_um2,1.057e+07
kayagum_sar_eco2,excepted_endpoints,13194
kayagum_sar_eco2,exceptions,25
kayagum_sar_eco2,hold_slack_ns,0.118994
kayagum_sar_eco2,max_delays_ns,88.333
kayagum_sar_eco2,period_ns,13.333
kayagum_sar_eco2,power_mw,122.65
kayagum_sar_eco2,setup_slack_ns,0.36184
kayagum_sar_eco2,synth_cells,32275
kayagum_sar_eco2,timed_endpoints,61625
kayagum_sar_eco2,wire_length_um,4.1538e+06
