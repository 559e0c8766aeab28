name,figure,value
chol,bench_array_pes,2
chol,bench_supernode_cycles,19654
chol,cell_area_um2,14998
chol,core_area_um2,44510.3
chol,die_area_um2,46389.3
chol,excepted_endpoints,4
chol,exceptions,5
chol,hold_slack_ns,0.002886
chol,max_delays_ns,1.111
chol,period_ns,1.111
chol,power_mw,187.042
chol,setup_slack_ns,0.02355
chol,supernode_cycles_x_pes,39308
chol,synth_cells,95716
chol,timed_endpoints,78064
chol,wire_length_um,1.02721e+06
chol_eco,bench_array_pes,2
chol_eco,bench_supernode_cycles,19632
chol_eco,cell_area_um2,15020.2
chol_eco,core_area_um2,44510.3
chol_eco,die_area_um2,46389.3
chol_eco,eco_cells_changed,337
chol_eco,excepted_endpoints,4
chol_eco,exceptions,5
chol_eco,hold_slack_ns,0.002874
chol_eco,max_delays_ns,1.111
chol_eco,period_ns,1.111
chol_eco,power_mw,187.036
chol_eco,setup_slack_ns,0.022647
chol_eco,supernode_cycles_x_pes,39264
chol_eco,synth_cells,95778
chol_eco,timed_endpoints,78079
chol_eco,wire_length_um,1.0292e+06
