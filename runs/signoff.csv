name,figure,value
rob,bench_head_latency_cycles,6
rob,bench_idle_from_ns,365.7
rob,bench_idle_to_ns,3893.7
rob,bench_in_cycles_per_cell,2
rob,bench_out_cycles_per_cell,2
rob,bench_workload_from_ns,450.4
rob,bench_workload_to_ns,5721.2
rob,cell_area_um2,9035.33
rob,core_area_um2,60074.3
rob,die_area_um2,62255
rob,excepted_endpoints,132
rob,exceptions,8
rob,hold_slack_ns,0.005057
rob,max_delays_ns,11.176
rob,period_ns,1.176
rob,power_mw,112.887
rob,setup_slack_ns,-0.042193
rob,synth_cells,45222
rob,timed_endpoints,42703
rob,wire_length_um,1.09762e+06
