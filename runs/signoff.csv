name,figure,value
dbr,bench_cycles_per_output,2
dbr,bench_latency_cycles,23
dbr,cell_area_um2,928719
dbr,core_area_um2,2.29441e+06
dbr,die_area_um2,2.36246e+06
dbr,die_aspect,1.50005
dbr,excepted_endpoints,14626
dbr,exceptions,16
dbr,hold_slack_ns,0.051813
dbr,max_delays_ns,8.695
dbr,period_ns,8.695
dbr,power_mw,59.162
dbr,setup_slack_ns,0.454336
dbr,synth_cells,53444
dbr,timed_endpoints,44638
dbr,wire_length_um,2.61302e+06
dbr_mo,bench_cycles_per_output,2
dbr_mo,bench_latency_cycles,23
dbr_mo,cell_area_um2,928719
dbr_mo,core_area_um2,2.29441e+06
dbr_mo,die_area_um2,2.36246e+06
dbr_mo,die_aspect,1.50005
dbr_mo,excepted_endpoints,14628
dbr_mo,exceptions,16
dbr_mo,hold_slack_ns,0.051828
dbr_mo,max_delays_ns,8.695
dbr_mo,period_ns,8.695
dbr_mo,power_mw,59.1633
dbr_mo,setup_slack_ns,0.454336
dbr_mo,synth_cells,53584
dbr_mo,timed_endpoints,44644
dbr_mo,wire_length_um,2.61531e+06
dbr_mo2,bench_cycles_per_output,2
dbr_mo2,bench_latency_cycles,23
dbr_mo2,cell_area_um2,928719
dbr_mo2,core_area_um2,2.29441e+06
dbr_mo2,die_area_um2,2.36246e+06
dbr_mo2,die_aspect,1.50005
dbr_mo2,excepted_endpoints,14564
dbr_mo2,exceptions,16
dbr_mo2,hold_slack_ns,0.051828
dbr_mo2,max_delays_ns,8.695
dbr_mo2,period_ns,8.695
dbr_mo2,power_mw,59.1633
dbr_mo2,setup_slack_ns,0.454336
dbr_mo2,synth_cells,53440
dbr_mo2,timed_endpoints,44580
dbr_mo2,wire_length_um,2.61624e+06
