name,figure,value
chol,bench_array_pes,2
chol,bench_supernode_cycles,19654
chol,cell_area_um2,14808.7
chol,core_area_um2,44510.3
chol,die_area_um2,46389.3
chol,excepted_endpoints,4
chol,exceptions,6
chol,hold_slack_ns,0.003616
chol,max_delays_ns,1.111
chol,period_ns,1.111
chol,power_mw,186.052
chol,setup_slack_ns,-0.071955
chol,supernode_cycles_x_pes,39308
chol,synth_cells,95659
chol,timed_endpoints,63656
chol,wire_length_um,998253
