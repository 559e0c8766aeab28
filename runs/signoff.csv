name,figure,value
chol,bench_array_pes,4
chol,bench_supernode_cycles,10339
chol,cell_area_um2,20220
chol,core_area_um2,51160.1
chol,die_area_um2,53173.3
chol,excepted_endpoints,4
chol,exceptions,6
chol,hold_slack_ns,-0.011033
chol,max_delays_ns,1.111
chol,period_ns,1.111
chol,power_mw,196.307
chol,setup_slack_ns,-0.100477
chol,supernode_cycles_x_pes,41356
chol,synth_cells,121502
chol,timed_endpoints,87396
chol,wire_length_um,1.14524e+06
