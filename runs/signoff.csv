name,figure,value
chol,bench_array_pes,4
chol,bench_supernode_cycles,10339
chol,cell_area_um2,19691.2
chol,core_area_um2,51160.1
chol,die_area_um2,53173.3
chol,excepted_endpoints,4
chol,exceptions,6
chol,hold_slack_ns,-0.014924
chol,max_delays_ns,1.111
chol,period_ns,1.111
chol,power_mw,195.003
chol,setup_slack_ns,-0.091041
chol,supernode_cycles_x_pes,41356
chol,synth_cells,121502
chol,timed_endpoints,87396
chol,wire_length_um,1.12576e+06
