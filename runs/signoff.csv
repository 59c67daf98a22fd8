name,figure,value
mtr_lookup,bench_cycles,15505
mtr_lookup,bench_latency_cycles,25
mtr_lookup,bench_throughput,0.999
mtr_lookup,cell_area_um2,1431.92
mtr_lookup,core_area_um2,14466.3
mtr_lookup,die_area_um2,14531.4
mtr_lookup,excepted_endpoints,0
mtr_lookup,exceptions,0
mtr_lookup,hold_slack_ns,0.008664
mtr_lookup,period_ns,0.941
mtr_lookup,power_mw,56.3412
mtr_lookup,setup_slack_ns,0.056518
mtr_lookup,synth_cells,6607
mtr_lookup,timed_endpoints,13010
mtr_lookup,wire_length_um,123478
mtr_meter,bench_cycles,15505
mtr_meter,bench_latency_cycles,25
mtr_meter,bench_throughput,0.999
mtr_meter,cell_area_um2,3173.99
mtr_meter,core_area_um2,9336.1
mtr_meter,die_area_um2,9416.25
mtr_meter,excepted_endpoints,0
mtr_meter,exceptions,0
mtr_meter,hold_slack_ns,0.009723
mtr_meter,period_ns,0.941
mtr_meter,power_mw,24.0916
mtr_meter,setup_slack_ns,0.010264
mtr_meter,synth_cells,20151
mtr_meter,timed_endpoints,19108
mtr_meter,wire_length_um,163676
mtr_top,bench_cycles,15505
mtr_top,bench_latency_cycles,25
mtr_top,bench_throughput,0.999
mtr_top,cell_area_um2,4222.53
mtr_top,core_area_um2,60851.1
mtr_top,die_area_um2,60851.1
mtr_top,excepted_endpoints,12
mtr_top,exceptions,2
mtr_top,hold_slack_ns,0.000826
mtr_top,period_ns,0.941
mtr_top,power_mw,159.791
mtr_top,setup_slack_ns,0.015401
mtr_top,synth_cells,18443
mtr_top,timed_endpoints,33719
mtr_top,wire_length_um,279919
