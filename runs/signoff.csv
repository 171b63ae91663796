name,figure,value
bnd,bench_accept_pct,100
bnd,bench_idle_end_ns,2421.1
bnd,bench_idle_start_ns,421.1
bnd,bench_release_pct,99.23
bnd,bench_workload_end_ns,6498.7
bnd,bench_workload_start_ns,3498.7
bnd,cell_area_um2,18577.8
bnd,core_area_um2,144850
bnd,die_area_um2,146545
bnd,excepted_endpoints,16634
bnd,exceptions,21
bnd,hold_slack_ns,-0.069848
bnd,max_delays_ns,9.46
bnd,multicycles,-1
bnd,period_ns,0.68
bnd,power_mw,275.827
bnd,setup_slack_ns,-0.251826
bnd,synth_cells,88758
bnd,timed_endpoints,86604
bnd,wire_length_um,4.09832e+06
