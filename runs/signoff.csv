name,figure,value
dbr,bench_cycles_per_output,2
dbr,bench_latency_cycles,23
dbr,cell_area_um2,920567
dbr,core_area_um2,2.29441e+06
dbr,die_area_um2,2.36246e+06
dbr,die_aspect,1.50005
dbr,excepted_endpoints,14618
dbr,exceptions,16
dbr,hold_slack_ns,0.043552
dbr,max_delays_ns,8.695
dbr,period_ns,8.695
dbr,power_mw,59.1626
dbr,setup_slack_ns,0.413418
dbr,synth_cells,54012
dbr,timed_endpoints,44619
dbr,wire_length_um,2.60752e+06
dbr_eco,bench_cycles_per_output,2
dbr_eco,bench_latency_cycles,23
dbr_eco,cell_area_um2,921436
dbr_eco,core_area_um2,2.29441e+06
dbr_eco,die_area_um2,2.36246e+06
dbr_eco,die_aspect,1.50005
dbr_eco,excepted_endpoints,14624
dbr_eco,exceptions,16
dbr_eco,hold_slack_ns,0.043696
dbr_eco,max_delays_ns,8.695
dbr_eco,period_ns,8.695
dbr_eco,power_mw,59.1882
dbr_eco,setup_slack_ns,0.409556
dbr_eco,synth_cells,53444
dbr_eco,timed_endpoints,44637
dbr_eco,wire_length_um,2.62536e+06
