name,figure,value
dbr,bench_cycles_per_output,2
dbr,bench_latency_cycles,23
dbr,cell_area_um2,1.04174e+06
dbr,core_area_um2,2.21096e+06
dbr,die_area_um2,2.27777e+06
dbr,die_aspect,1.5
dbr,excepted_endpoints,14618
dbr,exceptions,16
dbr,hold_slack_ns,-0.072509
dbr,max_delays_ns,8.695
dbr,period_ns,8.695
dbr,power_mw,85.2109
dbr,setup_slack_ns,0.603118
dbr,synth_cells,54012
dbr,timed_endpoints,44219
dbr,wire_length_um,2.75941e+06
