name,figure,value
klamath_rbm,bench_egress_permille,1000
klamath_rbm,bench_hit_latency_cycles,6
klamath_rbm,bench_ingress_permille,1000
klamath_rbm,bench_refetch_permille,969
klamath_rbm,cell_area_um2,17065.3
klamath_rbm,core_area_um2,49584.1
klamath_rbm,die_area_um2,50500.5
klamath_rbm,excepted_endpoints,4040
klamath_rbm,exceptions,10
klamath_rbm,hold_slack_ns,3.6e-05
klamath_rbm,max_delays_ns,1.176
klamath_rbm,period_ns,1.176
klamath_rbm,power_mw,112.308
klamath_rbm,setup_slack_ns,0.008643
klamath_rbm,synth_cells,119616
klamath_rbm,timed_endpoints,93958
klamath_rbm,wire_length_um,1.28536e+06
klamath_rbm_eco,bench_egress_permille,1000
klamath_rbm_eco,bench_hit_latency_cycles,6
klamath_rbm_eco,bench_ingress_permille,1000
klamath_rbm_eco,bench_refetch_permille,969
klamath_rbm_eco,cell_area_um2,17365
klamath_rbm_eco,core_area_um2,49584.1
klamath_rbm_eco,die_area_um2,50500.5
klamath_rbm_eco,excepted_endpoints,4080
klamath_rbm_eco,exceptions,10
klamath_rbm_eco,hold_slack_ns,-0.01152
klamath_rbm_eco,max_delays_ns,1.176
klamath_rbm_eco,period_ns,1.176
klamath_rbm_eco,power_mw,112.557
klamath_rbm_eco,setup_slack_ns,-0.02792
klamath_rbm_eco,synth_cells,120371
klamath_rbm_eco,timed_endpoints,94038
klamath_rbm_eco,wire_length_um,1.3401e+06
