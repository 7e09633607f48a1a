name,figure,value
dbr,bench_cycles_per_output,2
dbr,bench_latency_cycles,23
dbr,cell_area_um2,927937
dbr,core_area_um2,2.29441e+06
dbr,die_area_um2,2.36246e+06
dbr,die_aspect,1.50005
dbr,excepted_endpoints,14624
dbr,exceptions,16
dbr,hold_slack_ns,0.067139
dbr,max_delays_ns,8.695
dbr,period_ns,8.695
dbr,power_mw,59.1992
dbr,setup_slack_ns,0.520475
dbr,synth_cells,53444
dbr,timed_endpoints,44637
dbr,wire_length_um,2.60766e+06
